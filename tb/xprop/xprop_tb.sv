// ---------------------------------------------------------------
// xprop_tb.sv  four-state check of the control outputs after reset
// ---------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF = 6.4;
  localparam real FE_HALF   = 16.276;
  localparam real REG_HALF  = 26.0415;
  localparam real RESET_NS  = 300.0;
  localparam int  RUN_CYCLES = 2000;

  logic clk_core = 1'b0;
  logic clk_fe   = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_n    = 1'b0;

  // Data inputs stay unknown while their valid or request is low, so that
  // only the control inputs decide the control outputs.
  logic        ch_valid  = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'bx;
  logic [15:0] reg_addr  = 'x;
  logic [31:0] reg_wdata = 'x;

  wire         sym_valid;
  wire  [31:0] sym_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  pdsch_jd dut (
    .clk_core   (clk_core),
    .clk_fe     (clk_fe),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_n),
    .rst_fe_n   (rst_n),
    .rst_reg_n  (rst_n),
    .des_valid  (1'b0),
    .des_data   ('x),
    .ch_valid   (ch_valid),
    .ch_data    ('x),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (1'b1),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FE_HALF)   clk_fe   = ~clk_fe;
  always #(REG_HALF)  clk_reg  = ~clk_reg;

  // ---------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------
  logic checking = 1'b0;
  int   unknowns = 0;

  always @(posedge clk_core) begin
    if (checking && ($isunknown(sym_valid) || $isunknown(scan_out))) begin
      if (unknowns < 10) begin
        $error("unknown control output at %0t: sym_valid %b scan_out %b", $time, sym_valid, scan_out);
      end
      unknowns++;
    end
  end

  always @(posedge clk_reg) begin
    if (checking && $isunknown(reg_ack)) begin
      if (unknowns < 10) begin
        $error("unknown control output at %0t: reg_ack %b", $time, reg_ack);
      end
      unknowns++;
    end
  end

  // ---------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    do @(posedge clk_reg); while (reg_ack !== 1'b1);
    reg_req   <= 1'b0;
    reg_we    <= 1'bx;
    reg_addr  <= 'x;
    reg_wdata <= 'x;
    do @(posedge clk_reg); while (reg_ack !== 1'b0);
  endtask

  initial begin
    #(RESET_NS) rst_n = 1'b1;

    // Each domain leaves reset on the second edge of its own clock
    repeat (4) @(posedge clk_reg);
    checking = 1'b1;

    // A write and a read of ID show that the handshake runs
    access(1'b1, 16'h0008, 32'h0000_0001);
    access(1'b0, 16'h0000, 'x);
    if (reg_rdata !== 32'h4A44_0100) begin
      $error("XPROP FAIL: ID read as %h", reg_rdata);
      unknowns++;
    end
    repeat (RUN_CYCLES) @(posedge clk_core);

    if (unknowns > 0) begin
      $error("XPROP FAIL: %0d unknown control outputs after reset", unknowns);
      $fatal(1);
    end
    $display("XPROP PASS: sym_valid, reg_ack and scan_out known for %0d clk_core cycles after reset", RUN_CYCLES);
    $finish;
  end

  // Watchdog
  initial begin
    #(RESET_NS + 100_000.0);
    $error("XPROP FAIL: watchdog, the register access never completed");
    $fatal(1);
  end

endmodule
