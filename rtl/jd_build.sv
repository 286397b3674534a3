// ---------------------------------------------------------------
// jd_build.sv  matrix builder, diagonal and matched filter
// ---------------------------------------------------------------
module jd_build (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              abort,
  input  logic              scan_en,
  input  logic              ch_valid,
  input  logic [47:0]       ch_data,
  input  logic [14:0]       scrambling_code,
  input  logic              code_write,
  output logic              code_busy,
  output logic [17:0]       code_state,
  input  logic              period_start,
  input  logic              diag_valid,
  input  logic [11:0]       diag_number,
  input  logic              diag_first,
  input  logic [17:0]       diag_state,
  input  logic [1:0]        diag_tag,
  input  logic [1:0]        diag_modulation,
  input  logic              build_valid,
  input  logic              build_bank,
  input  logic              y_valid,
  input  logic [3:0]        y_index,
  input  logic [33:0]       y_value,
  output logic              mf_write,
  output logic [3:0]        mf_index,
  output logic [23:0]       mf_value,
  output logic [3:0]        lane_write,
  output logic [3:0][8:0]   lane_addr,
  output logic [3:0][31:0]  lane_wdata,
  output logic              diag_done,
  output logic              build_done,
  output logic              zero_diagonal,
  output logic              lag_exceeded
);

  // ---------------------------------------------------------------
  // Stage control and datapath clock
  // ---------------------------------------------------------------
  logic diag_done_q;
  logic build_done_q;
  logic diag_start;
  logic build_start;
  logic diag_finish;
  logic build_finish;
  logic datapath_clk;

  assign diag_start  = period_start && diag_valid && !abort;
  assign build_start = period_start && build_valid && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_done_q  <= 1'b1;
      build_done_q <= 1'b1;
    end else if (abort) begin
      diag_done_q  <= 1'b1;
      build_done_q <= 1'b1;
    end else begin
      if (period_start)
        diag_done_q <= !diag_valid;
      else if (diag_finish)
        diag_done_q <= 1'b1;
      if (period_start)
        build_done_q <= !build_valid;
      else if (build_finish)
        build_done_q <= 1'b1;
    end
  end

  assign diag_done  = diag_done_q;
  assign build_done = build_done_q;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (!rst_n || (period_start || abort || !diag_done_q || !build_done_q)),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ---------------------------------------------------------------
  // Channel table
  // ---------------------------------------------------------------
  logic [1:0][1:0][35:0] entry_gain;
  logic [1:0][1:0][5:0]  entry_delay;

  jd_build_table u_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ch_valid   (ch_valid),
    .ch_data    (ch_data),
    .read_tag   (diag_tag),
    .read_gain  (entry_gain),
    .read_delay (entry_delay)
  );

  // ---------------------------------------------------------------
  // Codes and correlation
  // ---------------------------------------------------------------
  logic                   chips_ready;
  logic [1:0]             term_block;
  logic [3:0]             term_column;
  logic [1:0]             term_group;
  logic [1:0][4:0]        matrix_delta;
  logic [1:0]             matrix_cross;
  logic [3:0][3:0][2:0]   terms;
  logic [3:0]             rho_code;
  logic [4:0]             rho_delta;
  logic                   rho_cross;
  logic signed [5:0]      rho_real;
  logic signed [5:0]      rho_imag;

  jd_corr u_corr (
    .clk              (clk),
    .datapath_clk     (datapath_clk),
    .rst_n            (rst_n),
    .abort            (abort),
    .scrambling_code  (scrambling_code),
    .code_write       (code_write),
    .code_busy        (code_busy),
    .code_state       (code_state),
    .period_start     (period_start),
    .diag_valid       (diag_valid),
    .diag_number      (diag_number),
    .diag_first       (diag_first),
    .diag_state       (diag_state),
    .chips_ready      (chips_ready),
    .term_block       (term_block),
    .term_column      (term_column),
    .term_group       (term_group),
    .matrix_delta     (matrix_delta),
    .matrix_cross     (matrix_cross),
    .terms            (terms),
    .rho_code         (rho_code),
    .rho_delta        (rho_delta),
    .rho_cross        (rho_cross),
    .rho_real         (rho_real),
    .rho_imag         (rho_imag)
  );

  // ---------------------------------------------------------------
  // Gain products and diagonal of the diagonal-stage symbol
  // ---------------------------------------------------------------
  logic [1:0][11:0]   product_real;
  logic [1:0][11:0]   product_imag01;
  logic [1:0][11:0]   product_imag10;
  logic [1:0][4:0]    product_delta;
  logic [1:0]         product_cross;
  logic               diagonal_valid;
  logic signed [19:0] diagonal;
  logic               diagonal_taken;

  jd_build_gain u_gain (
    .clk            (clk),
    .datapath_clk   (datapath_clk),
    .rst_n          (rst_n),
    .abort          (abort),
    .scan_en        (scan_en),
    .start          (diag_start),
    .entry_gain     (entry_gain),
    .entry_delay    (entry_delay),
    .chips_ready    (chips_ready),
    .rho_code       (rho_code),
    .rho_delta      (rho_delta),
    .rho_cross      (rho_cross),
    .rho_real       (rho_real),
    .rho_imag       (rho_imag),
    .product_real   (product_real),
    .product_imag01 (product_imag01),
    .product_imag10 (product_imag10),
    .delta          (product_delta),
    .cross_valid    (product_cross),
    .diagonal_valid (diagonal_valid),
    .diagonal       (diagonal),
    .diagonal_taken (diagonal_taken)
  );

  // ---------------------------------------------------------------
  // Reciprocals
  // ---------------------------------------------------------------
  // The store holds one symbol: the matrix stage reads the reciprocals
  // of its symbol while the divider forms those of the next, so a row
  // is written only once the matrix stage has released it.
  logic               divider_idle;
  logic               estimate_ready;
  logic               divider_done;
  logic [15:0]        quotient;
  logic [4:0]         exponent;
  logic               not_positive;
  logic               result_taken;
  logic [3:0]         recip_row;
  logic [4:0]         recip_released;
  logic [3:0]         recip_index;
  logic [20:0]        recip_word;
  logic [14:0]        recip_clk;
  logic [14:0][20:0]  recip_store;

  assign diagonal_taken = diagonal_valid && divider_idle;
  assign result_taken   = divider_done && estimate_ready && (5'(recip_row) < recip_released);

  jd_build_recip u_recip (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .abort        (abort),
    .start        (diagonal_taken),
    .diagonal     (diagonal),
    .result_taken (result_taken),
    .idle         (divider_idle),
    .done         (divider_done),
    .quotient     (quotient),
    .exponent     (exponent),
    .not_positive (not_positive)
  );

  always_ff @(posedge datapath_clk) begin
    if (diag_start)
      recip_row <= '0;
    else if (result_taken)
      recip_row <= recip_row + 4'd1;
  end

  for (genvar row = 0; row < 15; row++) begin : g_recip
    logic [20:0] value;

    clock_gate u_recip_gate (
      .clk         (clk),
      .enable      (!rst_n || (result_taken && recip_row == 4'(row))),
      .test_enable (scan_en),
      .gated_clk   (recip_clk[row])
    );

    always_ff @(posedge recip_clk[row])
      value <= {exponent, quotient};

    assign recip_store[row] = value;
  end

  assign recip_word = (recip_index < 4'd15) ? recip_store[recip_index] : '0;

  // ---------------------------------------------------------------
  // Matrix stage
  // ---------------------------------------------------------------
  jd_build_matrix u_matrix (
    .clk            (clk),
    .datapath_clk   (datapath_clk),
    .rst_n          (rst_n),
    .abort          (abort),
    .scan_en        (scan_en),
    .start          (build_start),
    .bank           (build_bank),
    .product_real   (product_real),
    .product_imag01 (product_imag01),
    .product_imag10 (product_imag10),
    .product_delta  (product_delta),
    .product_cross  (product_cross),
    .term_block     (term_block),
    .term_column    (term_column),
    .term_group     (term_group),
    .matrix_delta   (matrix_delta),
    .matrix_cross   (matrix_cross),
    .terms          (terms),
    .recip_index    (recip_index),
    .recip_word     (recip_word),
    .recip_released (recip_released),
    .lane_write     (lane_write),
    .lane_addr      (lane_addr),
    .lane_wdata     (lane_wdata),
    .finished       (build_finish)
  );

  // ---------------------------------------------------------------
  // Antenna sums of the diagonal-stage symbol
  // ---------------------------------------------------------------
  logic [14:0]        y_clk;
  logic [14:0][33:0]  y_store;

  for (genvar row = 0; row < 15; row++) begin : g_y
    logic [33:0] value;

    clock_gate u_y_gate (
      .clk         (clk),
      .enable      (!rst_n || (y_valid && y_index == 4'(row))),
      .test_enable (scan_en),
      .gated_clk   (y_clk[row])
    );

    always_ff @(posedge y_clk[row])
      value <= y_value;

    assign y_store[row] = value;
  end

  // ---------------------------------------------------------------
  // Matched-filter estimates
  // ---------------------------------------------------------------
  logic [1:0]   modulation;
  logic         estimate_valid;
  logic [3:0]   estimate_row;
  logic [23:0]  estimate;
  logic [3:0]   mf_count;
  logic         zero_seen;
  logic         zero_pulse;
  logic         lag_pulse;

  always_ff @(posedge datapath_clk) begin
    if (diag_start)
      modulation <= diag_modulation;
  end

  jd_build_estimate u_estimate (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .abort          (abort),
    .start          (result_taken),
    .row            (recip_row),
    .antenna_sum    ((recip_row < 4'd15) ? y_store[recip_row] : 34'd0),
    .quotient       (quotient),
    .exponent       (exponent),
    .modulation     (modulation),
    .ready          (estimate_ready),
    .estimate_valid (estimate_valid),
    .estimate_row   (estimate_row),
    .estimate       (estimate)
  );

  always_ff @(posedge datapath_clk) begin
    if (diag_start) begin
      mf_count  <= '0;
      zero_seen <= 1'b0;
    end else begin
      if (estimate_valid)
        mf_count <= mf_count + 4'd1;
      if (result_taken && not_positive)
        zero_seen <= 1'b1;
    end
  end

  assign diag_finish = estimate_valid && (mf_count == 4'd14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_pulse <= 1'b0;
      lag_pulse  <= 1'b0;
    end else begin
      zero_pulse <= diag_finish && !abort && zero_seen;
      lag_pulse  <= diag_finish && !abort && !(&product_cross);
    end
  end

  assign mf_write      = estimate_valid;
  assign mf_index      = estimate_row;
  assign mf_value      = estimate;
  assign zero_diagonal = zero_pulse;
  assign lag_exceeded  = lag_pulse;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  logic        diag_had_symbol;
  logic        build_period;
  logic [14:0] y_received;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_had_symbol <= 1'b0;
      build_period    <= 1'b0;
      y_received      <= '0;
    end else begin
      if (abort) begin
        diag_had_symbol <= 1'b0;
        build_period    <= 1'b0;
      end else if (period_start) begin
        diag_had_symbol <= diag_valid;
        build_period    <= build_valid;
      end
      if (period_start)
        y_received <= '0;
      else if (y_valid && y_index < 4'd15)
        y_received[y_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!period_start || (diag_done_q && build_done_q))
        else $error("period start while a stage is busy");
      assert (!(period_start && build_valid && !abort) || diag_had_symbol)
        else $error("matrix stage without products from the previous period");
      assert (!(|lane_write) || build_period)
        else $error("lane write in a period without a matrix symbol");
      assert (!(result_taken && !abort) || y_received[recip_row])
        else $error("estimate of a row whose antenna sum has not arrived");
      assert (!(y_valid && !abort) || y_index < 4'd15)
        else $error("antenna sum index out of range");
    end
  end

endmodule
