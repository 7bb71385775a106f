// ============================================================================
// ovd_mac_array.sv
// INT8 multiply-accumulate array, eight output channels
// ============================================================================

module ovd_mac_array #(
  parameter int ARRAY_WIDTH = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic [8*ARRAY_WIDTH-1:0] operand,
  input  logic                     operand_valid,
  input  logic                     operand_first,
  input  logic                     operand_last,
  input  logic                     operand_pair,
  input  logic [255:0]             weight_word,

  output logic [255:0]             accumulators,
  output logic                     accumulators_valid
);

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Byte 4 * co + ci of the weight word; at width 2 the word serves two
  // cycles, low channel pair first
  logic signed [15:0] product [8][ARRAY_WIDTH];
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  for (genvar co = 0; co < 8; co++) begin : product_channel
    for (genvar i = 0; i < ARRAY_WIDTH; i++) begin : product_lane
      logic signed [7:0] weight;
      logic signed [7:0] activation;

      if (ARRAY_WIDTH == 4) begin : lane_four
        assign weight = weight_word[8*(4*co + i) +: 8];
      end else begin : lane_two
        assign weight = operand_pair ? weight_word[8*(4*co + 2 + i) +: 8] : weight_word[8*(4*co + i) +: 8];
      end

      assign activation = operand[8*i +: 8];

      always_ff @(posedge clk) begin
        product[co][i] <= weight * activation;
      end
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last  <= operand_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Channel sums
  // --------------------------------------------------------------------------

  localparam int SUM_WIDTH = (ARRAY_WIDTH == 4) ? 18 : 17;

  logic signed [SUM_WIDTH-1:0] sum [8];
  logic                        sum_valid;
  logic                        sum_first;
  logic                        sum_last;

  for (genvar co = 0; co < 8; co++) begin : sum_channel
    logic signed [SUM_WIDTH-1:0] total;

    always_comb begin
      total = '0;
      for (int i = 0; i < ARRAY_WIDTH; i++) begin
        total = total + SUM_WIDTH'(product[co][i]);
      end
    end

    always_ff @(posedge clk) begin
      sum[co] <= total;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= product_first;
    sum_last  <= product_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  logic signed [31:0] accumulator [8];
  logic               accumulator_done;

  for (genvar co = 0; co < 8; co++) begin : accumulate_channel
    always_ff @(posedge clk) begin
      if (sum_valid) begin
        accumulator[co] <= sum_first ? 32'(sum[co]) : accumulator[co] + 32'(sum[co]);
      end
    end

    // Holding register, read by requantize during the next voxel
    always_ff @(posedge clk) begin
      if (accumulator_done) begin
        accumulators[32*co +: 32] <= accumulator[co];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulator_done   <= 1'b0;
      accumulators_valid <= 1'b0;
    end else begin
      accumulator_done   <= sum_valid && sum_last;
      accumulators_valid <= accumulator_done;
    end
  end

endmodule
