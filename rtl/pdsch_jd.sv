// ---------------------------------------------------------------
// pdsch_jd.sv  HS-PDSCH multicode joint detector
// ---------------------------------------------------------------
module pdsch_jd #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        rst_reg_n,

  // despread input
  input  logic        des_valid,
  input  logic [39:0] des_data,

  // channel input
  input  logic        ch_valid,
  input  logic [47:0] ch_data,

  // soft-symbol output
  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        sym_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  logic rst_core_sync_n;
  logic rst_fe_sync_n;
  logic rst_reg_sync_n;
  logic core_reset_fe;
  logic core_reset_reg;
  logic fe_reset_core;
  logic reg_reset_core;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_rst_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fe_sync_n)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // Foreign resets become synchronous clears of the receiving domain
  sync_bits u_core_reset_fe (
    .clk   (clk_fe),
    .rst_n (rst_fe_sync_n),
    .d     (!rst_core_n),
    .q     (core_reset_fe)
  );

  sync_bits u_core_reset_reg (
    .clk   (clk_reg),
    .rst_n (rst_reg_sync_n),
    .d     (!rst_core_n),
    .q     (core_reset_reg)
  );

  sync_bits u_fe_reset_core (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (!rst_fe_n),
    .q     (fe_reset_core)
  );

  sync_bits u_reg_reset_core (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (!rst_reg_n),
    .q     (reg_reset_core)
  );

  // ---------------------------------------------------------------
  // Despread capture and history
  // ---------------------------------------------------------------
  logic [1:0]       hist_write;
  logic [1:0][7:0]  hist_write_addr;
  logic [1:0][31:0] hist_write_data;
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic             drop_toggle;
  logic [1:0]       modulation;
  logic [17:0]      code_state;
  logic             hist_read;
  logic [7:0]       hist_read_addr;
  logic [31:0]      hist_read_data0;
  logic [31:0]      hist_read_data1;

  jd_in u_in (
    .clk           (clk_fe),
    .rst_n         (rst_fe_sync_n),
    .core_reset    (core_reset_fe),
    .des_valid     (des_valid),
    .des_data      (des_data),
    .hist_write    (hist_write),
    .hist_addr     (hist_write_addr),
    .hist_data     (hist_write_data),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .modulation    (modulation),
    .code_state    (code_state),
    .drop_toggle   (drop_toggle)
  );

  ram_hist u_hist_ram0 (
    .write_clk  (clk_fe),
    .write      (hist_write[0]),
    .write_addr (hist_write_addr[0]),
    .write_data (hist_write_data[0]),
    .read_clk   (clk_core),
    .read       (hist_read),
    .read_addr  (hist_read_addr),
    .read_data  (hist_read_data0)
  );

  ram_hist u_hist_ram1 (
    .write_clk  (clk_fe),
    .write      (hist_write[1]),
    .write_addr (hist_write_addr[1]),
    .write_data (hist_write_data[1]),
    .read_clk   (clk_core),
    .read       (hist_read),
    .read_addr  (hist_read_addr),
    .read_data  (hist_read_data1)
  );

  logic [4:0]  write_count;
  logic        release_symbol;
  logic        read_request;
  logic [3:0]  read_slot;
  logic [3:0]  read_word;
  logic [2:0]  read_target;
  logic [33:0] y_value;
  logic        y_valid;
  logic [3:0]  y_index;
  logic [3:0]  y_lane;
  logic        marker_valid;
  logic [11:0] marker_number;
  logic        marker_frame_start;
  logic        marker_follows;
  logic [1:0]  marker_tag;
  logic        marker_first;
  logic [1:0]  marker_modulation;
  logic [17:0] marker_state;

  jd_hist u_hist (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .abort              (fe_reset_core),
    .scan_en            (scan_en),
    .write_pointer      (write_pointer),
    .read_pointer       (read_pointer),
    .write_count        (write_count),
    .release_symbol     (release_symbol),
    .read_request       (read_request),
    .read_slot          (read_slot),
    .read_word          (read_word),
    .read_target        (read_target),
    .ram_read           (hist_read),
    .ram_addr           (hist_read_addr),
    .ram_data0          (hist_read_data0),
    .ram_data1          (hist_read_data1),
    .y_value            (y_value),
    .y_build            (y_valid),
    .y_index            (y_index),
    .y_lane             (y_lane),
    .marker_valid       (marker_valid),
    .marker_number      (marker_number),
    .marker_frame_start (marker_frame_start),
    .marker_follows     (marker_follows),
    .marker_tag         (marker_tag),
    .marker_first       (marker_first),
    .marker_modulation  (marker_modulation),
    .marker_state       (marker_state)
  );

  // ---------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------
  logic        running;
  logic        period_start;
  logic        diag_valid;
  logic [11:0] diag_number;
  logic        diag_first;
  logic [17:0] diag_state;
  logic [1:0]  diag_tag;
  logic [1:0] diag_modulation;
  logic       build_valid;
  logic       build_bank;
  logic       diag_done;
  logic       build_done;
  logic       issue_valid;
  logic [8:0] issue_addr;
  logic       issue_first;
  logic       issue_last;
  logic       issue_isi;
  logic [1:0] issue_slot;
  logic [3:0] issue_column;
  logic [2:0] issue_source;
  logic       issue_parity;
  logic [1:0] lanes_modulation;
  logic       lanes_frame_start;
  logic [1:0] mf_lanes;
  logic [1:0] mf_next;
  logic [1:0] mf_diag;
  logic       wb_valid;
  logic [1:0] wb_slot;
  logic [1:0] wb_pass;
  logic       wb_parity;
  logic       out_room;
  logic       out_reserve;

  jd_ctrl u_ctrl (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .abort              (fe_reset_core),
    .scan_en            (scan_en),
    .ch_valid           (ch_valid),
    .ch_last            (ch_data[46]),
    .ch_tag             (ch_data[45:44]),
    .running            (running),
    .write_count        (write_count),
    .release_symbol     (release_symbol),
    .read_request       (read_request),
    .read_slot          (read_slot),
    .read_word          (read_word),
    .read_target        (read_target),
    .marker_valid       (marker_valid),
    .marker_number      (marker_number),
    .marker_frame_start (marker_frame_start),
    .marker_follows     (marker_follows),
    .marker_tag         (marker_tag),
    .marker_first       (marker_first),
    .marker_modulation  (marker_modulation),
    .marker_state       (marker_state),
    .period_start       (period_start),
    .diag_valid         (diag_valid),
    .diag_number        (diag_number),
    .diag_first         (diag_first),
    .diag_state         (diag_state),
    .diag_tag           (diag_tag),
    .diag_modulation    (diag_modulation),
    .build_valid        (build_valid),
    .build_bank         (build_bank),
    .diag_done          (diag_done),
    .build_done         (build_done),
    .issue_valid        (issue_valid),
    .issue_addr         (issue_addr),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_isi          (issue_isi),
    .issue_slot         (issue_slot),
    .issue_column       (issue_column),
    .issue_source       (issue_source),
    .issue_parity       (issue_parity),
    .lanes_modulation   (lanes_modulation),
    .mf_lanes           (mf_lanes),
    .mf_next            (mf_next),
    .mf_diag            (mf_diag),
    .wb_valid           (wb_valid),
    .wb_slot            (wb_slot),
    .wb_pass            (wb_pass),
    .wb_parity          (wb_parity),
    .out_room           (out_room),
    .out_reserve        (out_reserve),
    .lanes_frame_start  (lanes_frame_start)
  );

  // ---------------------------------------------------------------
  // Matrix and diagonal stages
  // ---------------------------------------------------------------
  logic [14:0]      scrambling_code;
  logic             code_write;
  logic             code_busy;
  logic             mf_write;
  logic [3:0]       mf_index;
  logic [23:0]      mf_value;
  logic [3:0]       lane_write;
  logic [3:0][8:0]  lane_write_addr;
  logic [3:0][31:0] lane_write_data;
  logic             zero_diagonal;
  logic             lag_exceeded;

  jd_build u_build (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .abort            (fe_reset_core),
    .scan_en          (scan_en),
    .ch_valid         (ch_valid),
    .ch_data          (ch_data),
    .scrambling_code  (scrambling_code),
    .code_write       (code_write),
    .code_busy        (code_busy),
    .code_state       (code_state),
    .period_start     (period_start),
    .diag_valid       (diag_valid),
    .diag_number      (diag_number),
    .diag_first       (diag_first),
    .diag_state       (diag_state),
    .diag_tag         (diag_tag),
    .diag_modulation  (diag_modulation),
    .build_valid      (build_valid),
    .build_bank       (build_bank),
    .y_valid          (y_valid),
    .y_index          (y_index),
    .y_value          (y_value),
    .mf_write         (mf_write),
    .mf_index         (mf_index),
    .mf_value         (mf_value),
    .lane_write       (lane_write),
    .lane_addr        (lane_write_addr),
    .lane_wdata       (lane_write_data),
    .diag_done        (diag_done),
    .build_done       (build_done),
    .zero_diagonal    (zero_diagonal),
    .lag_exceeded     (lag_exceeded)
  );

  // ---------------------------------------------------------------
  // Estimate banks and lanes
  // ---------------------------------------------------------------
  logic [23:0]      broadcast;
  logic [3:0][23:0] estimate;
  logic [3:0][23:0] soft_value;

  jd_est u_est (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .abort        (fe_reset_core),
    .scan_en      (scan_en),
    .mf_write     (mf_write),
    .mf_index     (mf_index),
    .mf_value     (mf_value),
    .mf_diag      (mf_diag),
    .issue_valid  (issue_valid),
    .issue_source (issue_source),
    .issue_column (issue_column),
    .issue_parity (issue_parity),
    .mf_lanes     (mf_lanes),
    .mf_next      (mf_next),
    .broadcast    (broadcast),
    .wb_valid     (wb_valid),
    .wb_slot      (wb_slot),
    .wb_pass      (wb_pass),
    .wb_parity    (wb_parity),
    .wb_data      (estimate)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic        ram_read;
    logic [8:0]  ram_addr;
    logic [31:0] ram_data;

    jd_lane #(.LANE(l)) u_lane (
      .clk          (clk_core),
      .rst_n        (rst_core_sync_n),
      .abort        (fe_reset_core),
      .scan_en      (scan_en),
      .issue_valid  (issue_valid),
      .issue_addr   (issue_addr),
      .issue_first  (issue_first),
      .issue_last   (issue_last),
      .issue_isi    (issue_isi),
      .issue_slot   (issue_slot),
      .issue_column (issue_column),
      .modulation   (lanes_modulation),
      .ram_read     (ram_read),
      .ram_addr     (ram_addr),
      .ram_data     (ram_data),
      .broadcast    (broadcast),
      .y_load       (y_lane[l]),
      .y_value      (y_value),
      .estimate     (estimate[l]),
      .soft_value   (soft_value[l])
    );

    ram_lane u_ram (
      .clk        (clk_core),
      .write      (lane_write[l]),
      .write_addr (lane_write_addr[l]),
      .write_data (lane_write_data[l]),
      .read       (ram_read),
      .read_addr  (ram_addr),
      .read_data  (ram_data)
    );
  end

  // ---------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------
  logic symbol_sent;

  jd_out u_out (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .abort       (fe_reset_core),
    .scan_en     (scan_en),
    .wb_valid    (wb_valid),
    .wb_slot     (wb_slot),
    .wb_pass     (wb_pass),
    .soft_value  (soft_value),
    .frame_start (lanes_frame_start),
    .modulation  (lanes_modulation),
    .reserve     (out_reserve),
    .room        (out_room),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .sym_ready   (sym_ready),
    .symbol_sent (symbol_sent)
  );

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------
  jd_regs u_regs (
    .reg_clk         (clk_reg),
    .reg_rst_n       (rst_reg_sync_n),
    .core_reset_reg  (core_reset_reg),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .reg_reset_core  (reg_reset_core),
    .fe_reset_core   (fe_reset_core),
    .scrambling_code (scrambling_code),
    .code_write      (code_write),
    .modulation      (modulation),
    .code_busy       (code_busy),
    .running         (running),
    .zero_diagonal   (zero_diagonal),
    .lag_exceeded    (lag_exceeded),
    .symbol_sent     (symbol_sent),
    .drop_toggle     (drop_toggle)
  );

endmodule
