// ============================================================================
// ovd_heads.sv
// Class and flow heads with argmax
// ============================================================================

module ovd_heads (
  input  logic          clk,
  input  logic          reset_n,

  input  logic [6:0]    activation,
  input  logic [2:0]    activation_channel,
  input  logic          activation_valid,
  input  logic [1279:0] head_weight,
  input  logic [319:0]  head_bias,

  output logic          result_valid,
  output logic [4:0]    result_class,
  output logic [15:0]   result_flow_x,
  output logic [15:0]   result_flow_y
);

  // --------------------------------------------------------------------------
  // Activations
  // --------------------------------------------------------------------------

  logic [6:0] activations [8];

  always_ff @(posedge clk) begin
    if (activation_valid) begin
      activations[activation_channel] <= activation;
    end
  end

  // --------------------------------------------------------------------------
  // Output select
  // --------------------------------------------------------------------------

  logic        running;
  logic [4:0]  output_index;
  logic [63:0] select_weight;
  logic [15:0] select_bias;
  logic [4:0]  select_index;
  logic        select_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running      <= 1'b0;
      output_index <= 5'd0;
    end else if (activation_valid && activation_channel == 3'd7) begin
      running      <= 1'b1;
      output_index <= 5'd0;
    end else if (running) begin
      running      <= (output_index != 5'd19);
      output_index <= output_index + 5'd1;
    end
  end

  logic [63:0] weight_choice;
  logic [15:0] bias_choice;

  always_comb begin
    weight_choice = '0;
    bias_choice   = '0;
    for (int k = 0; k < 20; k++) begin
      if (output_index == 5'(k)) begin
        weight_choice = head_weight[64*k +: 64];
        bias_choice   = head_bias[16*k +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    select_weight <= weight_choice;
    select_bias   <= bias_choice;
    select_index  <= output_index;
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic signed [14:0] product [8];
  logic [15:0]        product_bias;
  logic [4:0]         product_index;
  logic               product_valid;

  for (genvar j = 0; j < 8; j++) begin : product_term
    always_ff @(posedge clk) begin
      product[j] <= $signed(select_weight[8*j +: 8]) * $signed({1'b0, activations[j]});
    end
  end

  always_ff @(posedge clk) begin
    product_bias  <= select_bias;
    product_index <= select_index;
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  logic signed [15:0] pair [4];
  logic [15:0]        pair_bias;
  logic [4:0]         pair_index;
  logic               pair_valid;

  for (genvar j = 0; j < 4; j++) begin : pair_term
    always_ff @(posedge clk) begin
      pair[j] <= 16'(product[2*j]) + 16'(product[2*j + 1]);
    end
  end

  always_ff @(posedge clk) begin
    pair_bias  <= product_bias;
    pair_index <= product_index;
  end

  logic signed [17:0] head;
  logic [4:0]         head_index;
  logic               head_valid;

  always_ff @(posedge clk) begin
    head       <= 18'($signed(pair_bias)) + 18'(pair[0]) + 18'(pair[1]) + 18'(pair[2]) + 18'(pair[3]);
    head_index <= pair_index;
  end

  // --------------------------------------------------------------------------
  // Argmax and flow
  // --------------------------------------------------------------------------

  // Logits arrive in index order, so a strict compare keeps the lowest index
  logic signed [17:0] best;
  logic signed [15:0] saturated;

  always_comb begin
    if (head > 18'sd32767) begin
      saturated = 16'sh7fff;
    end else if (head < -18'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = head[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      if (head_index == 5'd0) begin
        best         <= head;
        result_class <= 5'd0;
      end else if (head_index < 5'd18 && head > best) begin
        best         <= head;
        result_class <= head_index;
      end
      if (head_index == 5'd18) begin
        result_flow_x <= saturated;
      end
      if (head_index == 5'd19) begin
        result_flow_y <= saturated;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid  <= 1'b0;
      product_valid <= 1'b0;
      pair_valid    <= 1'b0;
      head_valid    <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      select_valid  <= running;
      product_valid <= select_valid;
      pair_valid    <= product_valid;
      head_valid    <= pair_valid;
      result_valid  <= head_valid && head_index == 5'd19;
    end
  end

endmodule
