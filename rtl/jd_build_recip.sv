// ---------------------------------------------------------------
// jd_build_recip.sv  reciprocal of one diagonal entry
// ---------------------------------------------------------------
module jd_build_recip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               abort,
  input  logic               start,
  input  logic signed [19:0] diagonal,
  input  logic               result_taken,
  output logic               idle,
  output logic               done,
  output logic [15:0]        quotient,
  output logic [4:0]         exponent,
  output logic               not_positive
);

  typedef enum logic [1:0] {IDLE, TRIPLE, DIGITS, DONE} state_t;

  // ---------------------------------------------------------------
  // Normalisation
  // ---------------------------------------------------------------
  // The diagonal is shifted until its leading one sits at bit 18; its
  // upper 16 bits are then D << (15 - e) or D >> (e - 15).
  logic [4:0]  leading_zeros;
  logic [15:0] normalised;

  always_comb begin
    leading_zeros = 5'd18;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (diagonal[bit_index])
        leading_zeros = 5'(18 - bit_index);
    end
  end

  assign normalised = 16'((diagonal[18:0] << leading_zeros) >> 3);

  // ---------------------------------------------------------------
  // Radix-4 division of 2^31 by the mantissa
  // ---------------------------------------------------------------
  // The remainder starts at 2^15, the part of 2^31 above the 16
  // quotient bits, and each step takes two quotient bits against m,
  // 2m and 3m.
  state_t      state;
  logic [2:0]  digit_count;
  logic [15:0] mantissa;
  logic [17:0] mantissa_triple;
  logic [15:0] remainder;
  logic [15:0] quotient_bits;
  logic        saturate;

  logic [17:0] shifted;
  logic        at_least_one;
  logic        at_least_two;
  logic        at_least_three;
  logic [1:0]  digit;
  logic [15:0] remainder_next;

  assign shifted        = {remainder, 2'b00};
  assign at_least_one   = (shifted >= {2'b00, mantissa});
  assign at_least_two   = (shifted >= {1'b0, mantissa, 1'b0});
  assign at_least_three = (shifted >= mantissa_triple);

  always_comb begin
    if (at_least_three) begin
      digit          = 2'd3;
      remainder_next = 16'(shifted - mantissa_triple);
    end else if (at_least_two) begin
      digit          = 2'd2;
      remainder_next = 16'(shifted - {1'b0, mantissa, 1'b0});
    end else if (at_least_one) begin
      digit          = 2'd1;
      remainder_next = 16'(shifted - {2'b00, mantissa});
    end else begin
      digit          = 2'd0;
      remainder_next = 16'(shifted);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      digit_count <= '0;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= (diagonal <= 20'sd0) ? DONE : TRIPLE;
        end
        TRIPLE: begin
          state       <= DIGITS;
          digit_count <= '0;
        end
        DIGITS: begin
          digit_count <= digit_count + 3'd1;
          if (digit_count == 3'd7)
            state <= DONE;
        end
        DONE: begin
          if (result_taken)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          mantissa     <= normalised;
          exponent     <= (diagonal <= 20'sd0) ? 5'd0 : 5'd18 - leading_zeros;
          not_positive <= (diagonal <= 20'sd0);
          saturate     <= (diagonal <= 20'sd0) || (normalised == 16'h8000);
        end
      end
      TRIPLE: begin
        mantissa_triple <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
        remainder       <= 16'h8000;
      end
      DIGITS: begin
        remainder     <= remainder_next;
        quotient_bits <= {quotient_bits[13:0], digit};
      end
      default: ;
    endcase
  end

  assign idle     = (state == IDLE);
  assign done     = (state == DONE);
  assign quotient = saturate ? 16'hffff : quotient_bits;

endmodule
