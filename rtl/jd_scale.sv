// ---------------------------------------------------------------
// jd_scale.sv  accumulator to soft value scaling
// ---------------------------------------------------------------
module jd_scale (
  input  logic        clk,
  input  logic [35:0] a,
  input  logic [15:0] q,
  input  logic [4:0]  e,
  output logic [11:0] z
);

  // ---------------------------------------------------------------
  // Stage 1: clamp, product and rounding
  // ---------------------------------------------------------------
  logic signed [35:0] a_value;
  logic               a_high;
  logic               a_low;
  logic signed [27:0] a_clamped;
  logic signed [44:0] product;
  logic signed [47:0] round_bit;
  logic signed [31:0] rounded;
  logic signed [31:0] rounded_q;
  logic [4:0]         e_q;

  assign a_value = signed'(a);
  assign a_high  = !a_value[35] && (a_value[34:27] != 8'h00);
  assign a_low   = a_value[35] && (a_value[34:27] != 8'hff);

  always_comb begin
    if (a_high)
      a_clamped = 28'sh7ff_ffff;
    else if (a_low)
      a_clamped = -28'sh800_0000;
    else
      a_clamped = a_value[27:0];
  end

  // Bits below 2^16 only feed carries, so only the upper 32 are kept.
  assign product   = a_clamped * signed'({1'b0, q});
  assign round_bit = 48'sd1 <<< (6'd15 + 6'(e));
  assign rounded   = 32'((48'(product) + round_bit) >>> 16);

  always_ff @(posedge clk) begin
    rounded_q <= rounded;
    e_q       <= e;
  end

  // ---------------------------------------------------------------
  // Stage 2: shift by e and saturate
  // ---------------------------------------------------------------
  logic signed [31:0] shifted;
  logic               over;
  logic               under;

  assign shifted = rounded_q >>> e_q;
  assign over    = !shifted[31] && (shifted[30:11] != 20'h00000);
  assign under   = shifted[31] && (shifted[30:11] != 20'hfffff);

  always_ff @(posedge clk) begin
    if (over)
      z <= 12'h7ff;
    else if (under)
      z <= 12'h800;
    else
      z <= shifted[11:0];
  end

endmodule
