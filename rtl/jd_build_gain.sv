// ---------------------------------------------------------------
// jd_build_gain.sv  gain products and diagonal of one symbol
// ---------------------------------------------------------------
module jd_build_gain (
  input  logic                      clk,
  input  logic                      datapath_clk,
  input  logic                      rst_n,
  input  logic                      abort,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [1:0][1:0][35:0]     entry_gain,
  input  logic [1:0][1:0][5:0]      entry_delay,
  input  logic                      chips_ready,

  output logic [3:0]                rho_code,
  output logic [4:0]                rho_delta,
  output logic                      rho_cross,
  input  logic signed [5:0]         rho_real,
  input  logic signed [5:0]         rho_imag,

  output logic [1:0][11:0]          product_real,
  output logic [1:0][11:0]          product_imag01,
  output logic [1:0][11:0]          product_imag10,
  output logic [1:0][4:0]           delta,
  output logic [1:0]                cross_valid,

  output logic                      diagonal_valid,
  output logic signed [19:0]        diagonal,
  input  logic                      diagonal_taken
);

  localparam logic [1:0] SUM_REAL     = 2'd0;
  localparam logic [1:0] SUM_IMAG     = 2'd1;
  localparam logic [1:0] SUM_POWER    = 2'd2;
  localparam logic [1:0] SUM_DIAGONAL = 2'd3;

  function automatic logic signed [11:0] sat12(input logic signed [13:0] value);
    if (value > 14'sd2047)
      return 12'sh7ff;
    else if (value < -14'sd2048)
      return 12'sh800;
    else
      return value[11:0];
  endfunction

  // ---------------------------------------------------------------
  // Entry latch
  // ---------------------------------------------------------------
  logic                    latch_clk;
  logic [1:0][1:0][35:0]   gain;

  clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (!rst_n || start),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    gain <= entry_gain;
    for (int antenna = 0; antenna < 2; antenna++) begin
      logic [6:0] difference;
      difference           = {1'b0, entry_delay[antenna][0]} - {1'b0, entry_delay[antenna][1]};
      delta[antenna]       <= difference[4:0];
      cross_valid[antenna] <= (signed'(difference) >= -7'sd15) && (signed'(difference) <= 7'sd15);
    end
  end

  // ---------------------------------------------------------------
  // Step sequence
  // ---------------------------------------------------------------
  // The gain phase forms eight sums of two 18 x 18 products, X, Y, Q0
  // and Q1 of each antenna, a 6-bit chunk of the multiplier a step.
  // As rho_0,-delta(j, j) is the conjugate of rho_0,delta(j, j), the
  // diagonal phase needs only 2 Gr rho_r + (G10i - G01i) rho_i per
  // antenna on top of 16 (P0 + P1).
  typedef enum logic [1:0] {IDLE, GAIN, SETTLE, DIAGONAL} phase_t;

  logic [1:0] tag_valid;
  logic [1:0] tag_kind [2];
  logic [1:0] tag_antenna;
  logic       capture_valid;
  logic [1:0] capture_kind;
  logic       capture_antenna;

  phase_t      phase;
  logic [2:0]  sum_index;
  logic        product_index;
  logic [1:0]  chunk;
  logic [3:0]  row;
  logic [2:0]  row_step;
  logic        in_flight;
  logic [1:0]  settle_count;

  logic        gain_last;
  logic        row_last;
  logic        row_start;

  assign gain_last = (sum_index == 3'd7) && product_index && (chunk == 2'd2);
  assign row_last  = (row_step == 3'd4);
  assign row_start = !in_flight && !(diagonal_valid && !diagonal_taken);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= IDLE;
      sum_index     <= '0;
      product_index <= 1'b0;
      chunk         <= '0;
      row           <= '0;
      row_step      <= '0;
      settle_count  <= '0;
    end else if (abort) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase         <= GAIN;
            sum_index     <= '0;
            product_index <= 1'b0;
            chunk         <= '0;
          end
        end
        GAIN: begin
          if (chunk == 2'd2) begin
            chunk         <= '0;
            product_index <= !product_index;
            if (product_index)
              sum_index <= sum_index + 3'd1;
          end else begin
            chunk <= chunk + 2'd1;
          end
          if (gain_last) begin
            phase        <= SETTLE;
            settle_count <= '0;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3 && chips_ready) begin
            phase    <= DIAGONAL;
            row      <= '0;
            row_step <= '0;
          end
        end
        DIAGONAL: begin
          if (row_step == 3'd0) begin
            if (row_start)
              row_step <= 3'd1;
          end else if (row_last) begin
            row_step <= 3'd0;
            if (row == 4'd14)
              phase <= IDLE;
            else
              row <= row + 4'd1;
          end else begin
            row_step <= row_step + 3'd1;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // A row is in flight from its first step until its sum is taken.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= 1'b0;
    else if (abort)
      in_flight <= 1'b0;
    else if (phase == DIAGONAL && row_step == 3'd0 && row_start)
      in_flight <= 1'b1;
    else if (capture_valid && capture_kind == SUM_DIAGONAL)
      in_flight <= 1'b0;
  end

  // ---------------------------------------------------------------
  // Correlation requests
  // ---------------------------------------------------------------
  logic rho_antenna;

  assign rho_antenna = (row_step >= 3'd2);
  assign rho_code    = row;
  assign rho_delta   = delta[rho_antenna];
  assign rho_cross   = cross_valid[rho_antenna];

  // ---------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------
  logic               issue;
  logic               issue_first;
  logic               issue_subtract;
  logic [1:0]         issue_position;
  logic signed [18:0] issue_multiplicand;
  logic signed [6:0]  issue_multiplier;
  logic               issue_last;
  logic [1:0]         issue_kind;
  logic               issue_antenna;

  logic [1:0][17:0]   path0;
  logic [1:0][17:0]   path1;
  logic [17:0]        multiplier_word;
  logic [1:0]         sum_kind;
  logic               sum_antenna;
  logic [1:0][12:0]   gain_difference;

  assign sum_antenna = sum_index[2];
  assign sum_kind    = sum_index[1:0];

  always_comb begin
    path0[0] = gain[sum_antenna][0][17:0];
    path0[1] = gain[sum_antenna][0][35:18];
    path1[0] = gain[sum_antenna][1][17:0];
    path1[1] = gain[sum_antenna][1][35:18];
  end

  always_comb begin
    issue              = 1'b0;
    issue_first        = 1'b0;
    issue_subtract     = 1'b0;
    issue_position     = '0;
    issue_multiplicand = '0;
    issue_multiplier   = '0;
    issue_last         = 1'b0;
    issue_kind         = SUM_REAL;
    issue_antenna      = 1'b0;
    multiplier_word    = '0;

    if (phase == GAIN) begin
      case (sum_kind)
        2'd0:    multiplier_word = path1[product_index];
        2'd1:    multiplier_word = path1[!product_index];
        2'd2:    multiplier_word = path0[product_index];
        default: multiplier_word = path1[product_index];
      endcase
      issue              = 1'b1;
      issue_first        = !product_index && (chunk == 2'd0);
      issue_subtract     = (sum_kind == 2'd1) && product_index;
      issue_position     = chunk;
      issue_multiplicand = 19'(signed'((sum_kind == 2'd3) ? path1[product_index] : path0[product_index]));
      case (chunk)
        2'd0:    issue_multiplier = {1'b0, multiplier_word[5:0]};
        2'd1:    issue_multiplier = {1'b0, multiplier_word[11:6]};
        default: issue_multiplier = {multiplier_word[17], multiplier_word[17:12]};
      endcase
      issue_last    = product_index && (chunk == 2'd2);
      issue_kind    = (sum_kind == 2'd0) ? SUM_REAL : (sum_kind == 2'd1) ? SUM_IMAG : SUM_POWER;
      issue_antenna = sum_antenna;
    end else if (phase == DIAGONAL && row_step != 3'd0) begin
      issue            = 1'b1;
      issue_first      = (row_step == 3'd1);
      issue_multiplier = row_step[0] ? 7'(rho_real) : 7'(rho_imag);
      case (row_step)
        3'd1:    issue_multiplicand = 19'(signed'({product_real[0], 1'b0}));
        3'd2:    issue_multiplicand = 19'(signed'(gain_difference[0]));
        3'd3:    issue_multiplicand = 19'(signed'({product_real[1], 1'b0}));
        default: issue_multiplicand = 19'(signed'(gain_difference[1]));
      endcase
      issue_last = row_last;
      issue_kind = SUM_DIAGONAL;
    end
  end

  // ---------------------------------------------------------------
  // Multiply-accumulate
  // ---------------------------------------------------------------
  logic [13:0]        power_sum;
  logic signed [37:0] sum;

  jd_build_mac u_mac (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .issue        (issue && !abort),
    .first        (issue_first),
    .subtract     (issue_subtract),
    .position     (issue_position),
    .multiplicand (issue_multiplicand),
    .multiplier   (issue_multiplier),
    .start_value  ((phase == DIAGONAL) ? 38'({power_sum, 4'b0000}) : 38'd0),
    .sum          (sum)
  );

  // ---------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= '0;
      capture_valid <= 1'b0;
    end else if (abort) begin
      tag_valid     <= '0;
      capture_valid <= 1'b0;
    end else begin
      tag_valid     <= {tag_valid[0], issue && issue_last};
      capture_valid <= tag_valid[1];
    end
  end

  always_ff @(posedge datapath_clk) begin
    tag_kind[0]     <= issue_kind;
    tag_kind[1]     <= tag_kind[0];
    tag_antenna     <= {tag_antenna[0], issue_antenna};
    capture_kind    <= tag_kind[1];
    capture_antenna <= tag_antenna[1];
  end

  // (-Y) >> 24 is the complement of Y >> 24, plus one when the bits
  // shifted out of Y are all zero.
  logic signed [13:0] sum_high;
  logic signed [13:0] sum_high_negated;

  assign sum_high         = sum[37:24];
  assign sum_high_negated = ~sum_high + 14'(sum[23:0] == 24'd0);

  always_ff @(posedge datapath_clk) begin
    if (start)
      power_sum <= '0;
    else if (capture_valid && capture_kind == SUM_POWER)
      power_sum <= power_sum + 14'(sum_high);
    if (capture_valid && capture_kind == SUM_REAL)
      product_real[capture_antenna] <= sat12(sum_high);
    if (capture_valid && capture_kind == SUM_IMAG) begin
      product_imag01[capture_antenna] <= sat12(sum_high);
      product_imag10[capture_antenna] <= sat12(sum_high_negated);
    end
    for (int antenna = 0; antenna < 2; antenna++)
      gain_difference[antenna] <= 13'(signed'(product_imag10[antenna])) - 13'(signed'(product_imag01[antenna]));
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n)
      diagonal_valid <= 1'b0;
    else if (abort || start)
      diagonal_valid <= 1'b0;
    else if (capture_valid && capture_kind == SUM_DIAGONAL)
      diagonal_valid <= 1'b1;
    else if (diagonal_taken)
      diagonal_valid <= 1'b0;
  end

  always_ff @(posedge datapath_clk) begin
    if (capture_valid && capture_kind == SUM_DIAGONAL)
      diagonal <= sum[19:0];
  end

endmodule
