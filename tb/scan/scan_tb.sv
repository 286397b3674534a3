// ---------------------------------------------------------------
// scan_tb.sv  scan shift through all eight chains of the netlist
// ---------------------------------------------------------------
`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS = 8;
  localparam real HALF   = 20.0;
  localparam int  MARGIN = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: every clock at 25 MHz, resets released, chains enabled
  pdsch_jd dut (
    .clk_core   (clk),
    .clk_fe     (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_fe_n   (1'b1),
    .rst_reg_n  (1'b1),
    .des_valid  (1'b0),
    .des_data   ('0),
    .ch_valid   (1'b0),
    .ch_data    ('0),
    .sym_valid  (),
    .sym_data   (),
    .sym_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(HALF) clk = ~clk;

  int          scan_flops;
  int          length [CHAINS];
  logic        history [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int          errors;

  // One shift: the chain ends are read while the clock is low, as the
  // last rising edge left them, and then the new bits go in.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen    = scan_out;
    scan_in = bits;
    @(posedge clk);
  endtask

  function automatic logic [CHAINS-1:0] next_pattern();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      bits[chain] = lfsr[chain][0];
    end
    return bits;
  endfunction

  initial begin
    logic [CHAINS-1:0] seen;
    int total;
    int longest;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("SCAN FAIL: +scan_flops=N (the netlist's scan flops) is missing");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      lfsr[chain]   = 32'h1234_5677 + 32'h0101_0101 * chain;
    end
    errors = 0;

    // Flush zeros through the longest possible chain
    repeat (scan_flops + MARGIN) shift('0, seen);

    // A single one marks each chain's length: it shows at the chain's end
    // as many shifts after it went in as the chain has flops.
    shift('1, seen);
    for (int cycle = 1; cycle <= scan_flops + MARGIN; cycle++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && seen[chain] === 1'b1) begin
          length[chain] = cycle;
        end
      end
    end

    total   = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops", chain, length[chain]);
      if (length[chain] == 0) begin
        $display("SCAN FAIL: chain %0d never passed the marker on", chain);
        errors++;
      end
      total   += length[chain];
      longest  = (length[chain] > longest) ? length[chain] : longest;
    end
    if (total != scan_flops) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist %0d", total, scan_flops);
      errors++;
    end
    if (errors > 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end

    // Pattern: each bit must come out unchanged, one chain length of
    // shifts after it went in; the first bits out are the flushed zeros.
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = next_pattern();
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = (cycle >= length[chain]) ? history[chain][cycle - length[chain]] : 1'b0;
        if (seen[chain] !== expected) begin
          if (errors < 20) begin
            $display("SCAN FAIL: chain %0d gave %b at pattern shift %0d, expected %b",
                     chain, seen[chain], cycle, expected);
          end
          errors++;
        end
        history[chain].push_back(bits[chain]);
      end
    end

    if (errors > 0) begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("SCAN PASS: %0d flops in %0d chains, %0d pattern bits each", total, CHAINS, longest + MARGIN);
    $finish;
  end

endmodule
