// ---------------------------------------------------------------
// jd_build_estimate.sv  matched-filter estimate of one row
// ---------------------------------------------------------------
module jd_build_estimate (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              abort,
  input  logic              start,
  input  logic [3:0]        row,
  input  logic [33:0]       antenna_sum,
  input  logic [15:0]       quotient,
  input  logic [4:0]        exponent,
  input  logic [1:0]        modulation,
  output logic              ready,
  output logic              estimate_valid,
  output logic [3:0]        estimate_row,
  output logic [23:0]       estimate
);

  typedef enum logic [1:0] {IDLE, DIGITS, SHIFT_REAL, SHIFT_IMAG} state_t;

  // ---------------------------------------------------------------
  // Products y q, two quotient bits a cycle
  // ---------------------------------------------------------------
  state_t             state;
  logic [2:0]         digit_count;
  logic [15:0]        digits;
  logic [5:0]         shift_q;
  logic [3:0]         row_q;
  logic signed [16:0] real_value;
  logic signed [16:0] imag_value;
  logic signed [18:0] real_triple;
  logic signed [18:0] imag_triple;
  logic signed [32:0] real_product;
  logic signed [32:0] imag_product;

  function automatic logic signed [32:0] accumulate(
    input logic signed [32:0] product,
    input logic [1:0]         digit,
    input logic signed [16:0] value,
    input logic signed [18:0] triple
  );
    logic signed [18:0] addend;
    case (digit)
      2'd1:    addend = 19'(value);
      2'd2:    addend = 19'(value) <<< 1;
      2'd3:    addend = triple;
      default: addend = '0;
    endcase
    return (product <<< 2) + 33'(addend);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      digit_count <= '0;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        DIGITS: begin
          digit_count <= digit_count + 3'd1;
          if (digit_count == 3'd7)
            state <= SHIFT_REAL;
        end
        SHIFT_REAL: state <= SHIFT_IMAG;
        default: begin
          if (start) begin
            state       <= DIGITS;
            digit_count <= '0;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign ready = (state == IDLE) || (state == SHIFT_IMAG);

  always_ff @(posedge clk) begin
    if (start && ready) begin
      digits       <= quotient;
      shift_q      <= 6'd6 + 6'(exponent);
      row_q        <= row;
      real_value   <= signed'(antenna_sum[16:0]);
      imag_value   <= signed'(antenna_sum[33:17]);
      real_triple  <= 19'(signed'(antenna_sum[16:0])) + (19'(signed'(antenna_sum[16:0])) <<< 1);
      imag_triple  <= 19'(signed'(antenna_sum[33:17])) + (19'(signed'(antenna_sum[33:17])) <<< 1);
      real_product <= '0;
      imag_product <= '0;
    end else if (state == DIGITS) begin
      digits       <= digits << 2;
      real_product <= accumulate(real_product, digits[15:14], real_value, real_triple);
      imag_product <= accumulate(imag_product, digits[15:14], imag_value, imag_triple);
    end
  end

  // ---------------------------------------------------------------
  // Scaling and rounding
  // ---------------------------------------------------------------
  // With A = y 2^9 the scaled value is (y q + 2^(6+e)) >> (7+e); it is
  // formed as t = (y q) >> (6+e), then (t + 1) >> 1, which leaves the
  // 12-bit range exactly when t is above 4094 or below -4097.
  logic signed [32:0] shifted;
  logic               part_valid;
  logic               part_imag;
  logic [3:0]         part_row;
  logic               part_over;
  logic               part_under;
  logic [11:0]        part_rounded;

  assign shifted = ((state == SHIFT_REAL) ? real_product : imag_product) >>> shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= (state == SHIFT_REAL || state == SHIFT_IMAG) && !abort;
  end

  always_ff @(posedge clk) begin
    part_imag    <= (state == SHIFT_IMAG);
    part_row     <= row_q;
    part_over    <= (shifted > 33'sd4094);
    part_under   <= (shifted < -33'sd4097);
    part_rounded <= 12'((14'(shifted) + 14'sd1) >>> 1);
  end

  // ---------------------------------------------------------------
  // Saturation and slicing
  // ---------------------------------------------------------------
  logic [11:0] scaled;
  logic [11:0] sliced;
  logic [11:0] sliced_real;

  always_comb begin
    if (part_over)
      scaled = 12'h7ff;
    else if (part_under)
      scaled = 12'h800;
    else
      scaled = part_rounded;
  end

  jd_slicer u_slicer (
    .z          (scaled),
    .modulation (modulation),
    .v          (sliced)
  );

  always_ff @(posedge clk) begin
    if (part_valid && !part_imag)
      sliced_real <= sliced;
    if (part_valid && part_imag) begin
      estimate_row <= part_row;
      estimate     <= {sliced, sliced_real};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      estimate_valid <= 1'b0;
    else
      estimate_valid <= part_valid && part_imag && !abort;
  end

endmodule
