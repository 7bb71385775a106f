// ============================================================================
// ovd_requant.sv
// Per-channel scale, shift, rounding, saturation and ReLU
// ============================================================================

module ovd_requant (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [255:0] accumulators,
  input  logic         accumulators_valid,
  input  logic [127:0] requant_scale,
  input  logic [39:0]  requant_shift,

  output logic [6:0]   activation,
  output logic [2:0]   activation_channel,
  output logic         activation_valid
);

  // --------------------------------------------------------------------------
  // Channel select
  // --------------------------------------------------------------------------

  logic               running;
  logic [2:0]         channel;
  logic signed [31:0] select_value;
  logic [15:0]        select_scale;
  logic [4:0]         select_shift;
  logic [2:0]         select_channel;
  logic               select_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      channel <= 3'd0;
    end else if (accumulators_valid) begin
      running <= 1'b1;
      channel <= 3'd0;
    end else if (running) begin
      running <= (channel != 3'd7);
      channel <= channel + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    select_value   <= accumulators[32*channel +: 32];
    select_scale   <= requant_scale[16*channel +: 16];
    select_shift   <= requant_shift[5*channel +: 5];
    select_channel <= channel;
  end

  // --------------------------------------------------------------------------
  // Multiply, 32 x 17 signed as 8 x 8 partial products
  // --------------------------------------------------------------------------

  // Accumulator bytes 0 to 2 are unsigned, byte 3 carries the sign; the scale
  // is unsigned. Partial products are summed over three stages.
  logic [15:0]        partial_low [3];
  logic [15:0]        partial_high [3];
  logic signed [16:0] partial_sign_low;
  logic signed [16:0] partial_sign_high;
  logic [4:0]         partial_shift;
  logic [2:0]         partial_channel;
  logic               partial_valid;

  for (genvar i = 0; i < 3; i++) begin : partial_byte
    always_ff @(posedge clk) begin
      partial_low[i]  <= select_value[8*i +: 8] * select_scale[7:0];
      partial_high[i] <= select_value[8*i +: 8] * select_scale[15:8];
    end
  end

  always_ff @(posedge clk) begin
    partial_sign_low  <= $signed(select_value[31:24]) * $signed({1'b0, select_scale[7:0]});
    partial_sign_high <= $signed(select_value[31:24]) * $signed({1'b0, select_scale[15:8]});
    partial_shift     <= select_shift;
    partial_channel   <= select_channel;
  end

  // Byte rows: value byte i times the whole scale
  logic [23:0]        row_product [3];
  logic signed [24:0] row_sign;
  logic [4:0]         row_shift;
  logic [2:0]         row_channel;
  logic               row_valid;

  for (genvar i = 0; i < 3; i++) begin : row_byte
    always_ff @(posedge clk) begin
      row_product[i] <= 24'(partial_low[i]) + {partial_high[i], 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    row_sign    <= 25'(partial_sign_low) + {partial_sign_high, 8'd0};
    row_shift   <= partial_shift;
    row_channel <= partial_channel;
  end

  // Pairs of byte rows
  logic [32:0]        pair_low;
  logic signed [33:0] pair_high;
  logic [4:0]         pair_shift;
  logic [2:0]         pair_channel;
  logic               pair_valid;

  always_ff @(posedge clk) begin
    pair_low     <= 33'(row_product[0]) + {1'b0, row_product[1], 8'd0};
    pair_high    <= 34'(row_product[2]) + 34'($signed({row_sign, 8'd0}));
    pair_shift   <= row_shift;
    pair_channel <= row_channel;
  end

  // Full product; the low 16 bits pass straight through
  logic signed [48:0] product;
  logic [4:0]         product_shift;
  logic [2:0]         product_channel;
  logic               product_valid;

  always_ff @(posedge clk) begin
    product[15:0]   <= pair_low[15:0];
    product[48:16]  <= 33'(pair_high + $signed({1'b0, pair_low[32:16]}));
    product_shift   <= pair_shift;
    product_channel <= pair_channel;
  end

  // --------------------------------------------------------------------------
  // Shift with round half to even
  // --------------------------------------------------------------------------

  logic signed [48:0] shifted;
  logic [47:0]        half_mask;
  logic [47:0]        below_mask;
  logic               half_bit;
  logic               sticky;
  logic               round_up;
  logic signed [48:0] floored;
  logic               floored_round;
  logic [2:0]         floored_channel;
  logic               floored_valid;

  // With a shift of zero the half mask is empty, so nothing is rounded
  assign shifted    = product >>> product_shift;
  assign half_mask  = (48'd1 << product_shift) >> 1;
  assign below_mask = half_mask - 48'd1;
  assign half_bit   = |(product[47:0] & half_mask);
  assign sticky     = |(product[47:0] & below_mask);
  assign round_up   = half_bit && (sticky || shifted[0]);

  always_ff @(posedge clk) begin
    floored         <= shifted;
    floored_round   <= round_up;
    floored_channel <= product_channel;
  end

  // --------------------------------------------------------------------------
  // Saturate and ReLU
  // --------------------------------------------------------------------------

  // A negative floored value stays at or below zero after rounding, so ReLU
  // makes it zero; only the positive side needs saturation.
  logic       too_large;
  logic [6:0] rounded;

  assign too_large = |floored[47:7];
  assign rounded   = floored[6:0] + 7'(floored_round);

  always_ff @(posedge clk) begin
    if (floored[48]) begin
      activation <= 7'd0;
    end else if (too_large || (floored[6:0] == 7'd127 && floored_round)) begin
      activation <= 7'd127;
    end else begin
      activation <= rounded;
    end
    activation_channel <= floored_channel;
  end

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid     <= 1'b0;
      partial_valid    <= 1'b0;
      row_valid        <= 1'b0;
      pair_valid       <= 1'b0;
      product_valid    <= 1'b0;
      floored_valid    <= 1'b0;
      activation_valid <= 1'b0;
    end else begin
      select_valid     <= running;
      partial_valid    <= select_valid;
      row_valid        <= partial_valid;
      pair_valid       <= row_valid;
      product_valid    <= pair_valid;
      floored_valid    <= product_valid;
      activation_valid <= floored_valid;
    end
  end

endmodule
