// ---------------------------------------------------------------
// jd_build_mac.sv  shared multiply-accumulate of the gain products
// ---------------------------------------------------------------
module jd_build_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic               first,
  input  logic               subtract,
  input  logic [1:0]         position,
  input  logic signed [18:0] multiplicand,
  input  logic signed [6:0]  multiplier,
  input  logic signed [37:0] start_value,
  output logic signed [37:0] sum
);

  // ---------------------------------------------------------------
  // Stage 1: operands
  // ---------------------------------------------------------------
  logic               operand_valid;
  logic               operand_first;
  logic               operand_subtract;
  logic [1:0]         operand_position;
  logic signed [18:0] operand_multiplicand;
  logic signed [6:0]  operand_multiplier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue;
  end

  always_ff @(posedge clk) begin
    operand_first        <= first;
    operand_subtract     <= subtract;
    operand_position     <= position;
    operand_multiplicand <= multiplicand;
    operand_multiplier   <= multiplier;
  end

  // ---------------------------------------------------------------
  // Stage 2: product of one multiplier chunk
  // ---------------------------------------------------------------
  logic               issue_q;
  logic               first_q;
  logic               subtract_q;
  logic [1:0]         position_q;
  logic signed [25:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue_q <= 1'b0;
    else
      issue_q <= operand_valid;
  end

  always_ff @(posedge clk) begin
    first_q    <= operand_first;
    subtract_q <= operand_subtract;
    position_q <= operand_position;
    product_q  <= operand_multiplicand * operand_multiplier;
  end

  // ---------------------------------------------------------------
  // Stage 3: accumulate at chunk position 0, 6 or 12
  // ---------------------------------------------------------------
  logic signed [37:0] addend;
  logic signed [37:0] base;

  always_comb begin
    case (position_q)
      2'd1:    addend = 38'(product_q) <<< 6;
      2'd2:    addend = 38'(product_q) <<< 12;
      default: addend = 38'(product_q);
    endcase
    base = first_q ? start_value : sum;
  end

  always_ff @(posedge clk) begin
    if (issue_q)
      sum <= subtract_q ? base - addend : base + addend;
  end

endmodule
