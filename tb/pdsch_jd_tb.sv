// ---------------------------------------------------------------
// pdsch_jd_tb.sv  self-checking top-level testbench
// ---------------------------------------------------------------
`timescale 1ns/1ps

module pdsch_jd_tb;

  // -------------------------------------------------------------
  // Limits, register map and timing
  // -------------------------------------------------------------
  localparam int MAX_SYMBOLS = 512;
  localparam int MAX_UPDATES = 256;
  localparam int MAX_WRITES  = 256;
  localparam int MAX_WORDS   = MAX_SYMBOLS * 15;
  localparam int MAX_GOT     = 32768;
  localparam int MAX_STARTS  = MAX_GOT / 15 + 16;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_SCRAMBLING   = 16'h0004;
  localparam logic [15:0] ADDR_MODULATION   = 16'h0008;
  localparam logic [15:0] ADDR_STATUS       = 16'h000C;
  localparam logic [15:0] ADDR_DROP_COUNT   = 16'h0010;
  localparam logic [15:0] ADDR_LAG_COUNT    = 16'h0014;
  localparam logic [15:0] ADDR_SYMBOL_COUNT = 16'h0018;
  localparam logic [31:0] ID_VALUE          = 32'h4A44_0100;

  localparam int BIT_ZERO_DIAGONAL = 0;
  localparam int BIT_DROPPED       = 1;
  localparam int BIT_LAG           = 2;
  localparam int BIT_CODE_BUSY     = 8;
  localparam int BIT_RUNNING       = 9;

  localparam real FE_PERIOD      = 32.552;
  localparam real REG_PERIOD     = 52.083;
  localparam real CORE_RESET_MIN = 210.0;
  localparam real FE_RESET_MIN   = 140.0;
  localparam real REG_RESET_MIN  = 210.0;
  localparam int  NOMINAL_PERIOD = 128;
  localparam int  SYMBOL_CYCLES  = 326;
  localparam int  ENGINE_BUDGET  = 325;
  localparam real DRIVE_DELAY    = 1.0;
  localparam real WRITE_MARGIN   = 150.0;

  localparam int SOURCE_EXP   = 0;
  localparam int SOURCE_AFTER = 1;
  localparam int SOURCE_LAST  = 2;

  // -------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------
  logic        clk_core;
  logic        clk_fe;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_fe_n;
  logic        rst_reg_n;
  logic        des_valid;
  logic [39:0] des_data;
  logic        ch_valid;
  logic [47:0] ch_data;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        sym_ready;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pdsch_jd dut (
    .clk_core   (clk_core),
    .clk_fe     (clk_fe),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_fe_n   (rst_fe_n),
    .rst_reg_n  (rst_reg_n),
    .des_valid  (des_valid),
    .des_data   (des_data),
    .ch_valid   (ch_valid),
    .ch_data    (ch_data),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (sym_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The bench's variables are public from here on. Without that the
  // simulator's constant propagation can carry a value that one process
  // assigned across a wait, while another process changes the variable.
  /* verilator public_flat_rw_on */

  // -------------------------------------------------------------
  // Verdict
  // -------------------------------------------------------------
  string test_name;
  string hook_run;
  string case_root;
  bit    failed;
  real   deadline_ns;

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL at %0.1f ns in run %s: %s", $realtime, test_name, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns)
        fail($sformatf("watchdog: no verdict after %0.0f ns", deadline_ns));
    end
  end

  // -------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // -------------------------------------------------------------
  // Clocks and cycle counters
  // -------------------------------------------------------------
  real    core_half;
  longint core_cycle;
  longint fe_cycle;
  longint reg_cycle;

  initial begin : core_clock
    real period;
    period = 12.8;
    void'($value$plusargs("period_ns=%f", period));
    core_half = period / 2.0;
    clk_core  = 1'b0;
    #(0.4);
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin : fe_clock
    clk_fe = 1'b0;
    #(1.9);
    forever #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
  end

  initial begin : reg_clock
    clk_reg = 1'b0;
    #(3.7);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_fe)  fe_cycle++;
  always @(posedge clk_reg) reg_cycle++;

  // -------------------------------------------------------------
  // Test case
  // -------------------------------------------------------------
  int n_sym;
  int n_upd;
  int n_reg;
  int n_out;
  int gap_sym;
  int n_after;
  int first_out;
  int frame_len;
  int slot_len;
  int n_last;
  int last_first;
  int n_abandon;

  logic [31:0] meta_word  [16];
  logic [39:0] des_word   [MAX_SYMBOLS * 30];
  logic [47:0] upd_word   [MAX_UPDATES * 5];
  logic [63:0] reg_word   [MAX_WRITES];
  logic [31:0] exp_word   [MAX_WORDS];
  logic [31:0] after_word [MAX_WORDS];
  logic [31:0] last_word  [MAX_WORDS];
  logic [31:0] abandon_word [MAX_SYMBOLS];

  bit sym_frame_start [MAX_SYMBOLS];
  bit sym_slot_start  [MAX_SYMBOLS];
  int sym_slot        [MAX_SYMBOLS];
  int sym_tag         [MAX_SYMBOLS];
  bit sym_abandoned   [MAX_SYMBOLS];
  int sym_words_sent  [MAX_SYMBOLS];

  int upd_symbol   [MAX_UPDATES];
  int upd_tag      [MAX_UPDATES];
  int upd_target   [MAX_UPDATES];
  int upd_previous [MAX_UPDATES];
  int upd_trigger  [MAX_UPDATES];
  int upd_word_at  [MAX_UPDATES];
  int upd_delay    [MAX_UPDATES];
  bit upd_sent     [MAX_UPDATES];

  int          write_symbol  [MAX_WRITES];
  logic [15:0] write_address [MAX_WRITES];
  logic [31:0] write_data    [MAX_WRITES];
  bit          write_done    [MAX_WRITES];

  function automatic int count_words(input string path);
    int    fd;
    int    count;
    int    line_number;
    string line;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return 0;
    end
    count       = 0;
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      text = "";
      for (int k = 0; k < line.len(); k++)
        if (line[k] != " " && line[k] != "\n" && line[k] != "\r" && line[k] != "\t")
          text = {text, line.substr(k, k)};
      if (text.len() == 0)
        continue;
      if (text.len() >= 2 && text.substr(0, 1) == "//") begin
        if (count != 0 || line_number != 1)
          fail($sformatf("%s line %0d: a comment after the first line", path, line_number));
        continue;
      end
      for (int k = 0; k < text.len(); k++)
        if (!((text[k] >= "0" && text[k] <= "9") || (text[k] >= "a" && text[k] <= "f")
              || (text[k] >= "A" && text[k] <= "F")))
          fail($sformatf("%s line %0d: '%s' is not a hex word", path, line_number, text));
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic void expect_count(input string folder, input string file, input int wanted,
                                       input int capacity);
    string path;
    int    count;
    path  = {folder, file};
    count = count_words(path);
    if (count != wanted)
      fail($sformatf("%s holds %0d words, the case says %0d", path, count, wanted));
    if (count > capacity)
      fail($sformatf("%s holds %0d words, more than the bench's %0d", path, count, capacity));
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    count;
    int    slot;
    int    tag;
    int    symbol;
    int    sent;
    int    fd;
    folder = {case_root, "/", name, "/"};

    // meta
    count = count_words({folder, "meta.hex"});
    if (count < 11 || count > 12)
      fail($sformatf("%smeta.hex holds %0d words, 11 or 12 are needed", folder, count));
    $readmemh({folder, "meta.hex"}, meta_word, 0, count - 1);
    n_sym      = int'(meta_word[0]);
    n_upd      = int'(meta_word[1]);
    n_reg      = int'(meta_word[2]);
    n_out      = int'(meta_word[3]);
    gap_sym    = meta_word[4] == 32'hFFFF_FFFF ? -1 : int'(meta_word[4]);
    n_after    = int'(meta_word[5]);
    first_out  = meta_word[6] == 32'hFFFF_FFFF ? -1 : int'(meta_word[6]);
    frame_len  = int'(meta_word[7]);
    slot_len   = int'(meta_word[8]);
    n_last     = int'(meta_word[9]);
    last_first = meta_word[10] == 32'hFFFF_FFFF ? -1 : int'(meta_word[10]);
    n_abandon  = count == 12 ? int'(meta_word[11]) : 0;
    if (n_sym < 4 || n_sym > MAX_SYMBOLS || n_upd > MAX_UPDATES || n_reg > MAX_WRITES
        || n_abandon < 0 || n_abandon > MAX_SYMBOLS)
      fail($sformatf("case %s: %0d symbols, %0d updates, %0d writes, %0d abandoned %s", name,
                     n_sym, n_upd, n_reg, n_abandon, "exceed the bench"));
    if (n_out > 0 && first_out < 0)
      fail($sformatf("case %s has output but no first output symbol", name));

    // words
    expect_count(folder, "des.hex", n_sym * 30, MAX_SYMBOLS * 30);
    expect_count(folder, "upd.hex", n_upd * 5, MAX_UPDATES * 5);
    expect_count(folder, "reg.hex", n_reg, MAX_WRITES);
    expect_count(folder, "exp.hex", n_out * 15, MAX_WORDS);
    expect_count(folder, "exp_after.hex", n_after * 15, MAX_WORDS);
    expect_count(folder, "exp_last.hex", n_last * 15, MAX_WORDS);
    $readmemh({folder, "des.hex"}, des_word, 0, n_sym * 30 - 1);
    if (n_upd > 0)
      $readmemh({folder, "upd.hex"}, upd_word, 0, n_upd * 5 - 1);
    if (n_reg > 0)
      $readmemh({folder, "reg.hex"}, reg_word, 0, n_reg - 1);
    if (n_out > 0)
      $readmemh({folder, "exp.hex"}, exp_word, 0, n_out * 15 - 1);
    if (n_after > 0)
      $readmemh({folder, "exp_after.hex"}, after_word, 0, n_after * 15 - 1);
    if (n_last > 0)
      $readmemh({folder, "exp_last.hex"}, last_word, 0, n_last * 15 - 1);

    // abandoned symbols
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      sym_abandoned[i]  = 1'b0;
      sym_words_sent[i] = 30;
    end
    if (n_abandon > 0) begin
      expect_count(folder, "abandon.hex", n_abandon, MAX_SYMBOLS);
      $readmemh({folder, "abandon.hex"}, abandon_word, 0, n_abandon - 1);
    end else begin
      fd = $fopen({folder, "abandon.hex"}, "r");
      if (fd != 0) begin
        $fclose(fd);
        expect_count(folder, "abandon.hex", 0, MAX_SYMBOLS);
      end
    end
    for (int a = 0; a < n_abandon; a++) begin
      symbol = int'(abandon_word[a][31:16]);
      sent   = int'(abandon_word[a][15:0]);
      if (symbol >= n_sym - 1 || sent < 1 || sent > 29)
        fail($sformatf("case %s: abandoned symbol %0d after %0d words is not in the stream", name,
                       symbol, sent));
      else if (sym_abandoned[symbol])
        fail($sformatf("case %s: symbol %0d is abandoned twice", name, symbol));
      else begin
        sym_abandoned[symbol]  = 1'b1;
        sym_words_sent[symbol] = sent;
      end
    end

    // symbol flags and slot tags
    slot = -1;
    for (int i = 0; i < n_sym; i++) begin
      if (!des_word[i * 30][37])
        fail($sformatf("case %s: symbol %0d does not begin with sym_start", name, i));
      for (int w = 1; w < 30; w++)
        if (des_word[i * 30 + w][37] || des_word[i * 30 + w][35:32] == 4'd0)
          fail($sformatf("case %s: word %0d of symbol %0d is not a plain code word", name, w, i));
      sym_frame_start[i] = des_word[i * 30][39];
      sym_slot_start[i]  = des_word[i * 30][38];
      if (sym_frame_start[i])
        slot = 0;
      else if (sym_slot_start[i] && slot >= 0)
        slot++;
      sym_slot[i] = slot;
      sym_tag[i]  = slot < 0 ? -1 : slot & 3;
    end

    // channel updates
    for (int u = 0; u < n_upd; u++) begin
      upd_symbol[u] = int'(upd_word[u * 5][31:0]);
      for (int w = 1; w <= 4; w++)
        if (upd_word[u * 5 + w][46] != (w == 4))
          fail($sformatf("case %s: update %0d has its last flag on the wrong word", name, u));
      if (upd_symbol[u] < 0 || upd_symbol[u] >= n_sym)
        fail($sformatf("case %s: update %0d is due before symbol %0d", name, u, upd_symbol[u]));
      tag = int'(upd_word[u * 5 + 4][45:44]);
      upd_tag[u]    = tag;
      upd_target[u] = n_sym;
      for (int i = n_sym - 1; i >= upd_symbol[u]; i--)
        if (sym_slot_start[i] && sym_tag[i] == tag)
          upd_target[u] = i;
      upd_previous[u] = -1;
      for (int i = 0; i < upd_target[u] && i < n_sym; i++)
        if (sym_tag[i] == tag && !sym_abandoned[i])
          upd_previous[u] = i;
      upd_trigger[u] = upd_symbol[u];
      upd_word_at[u] = -1;
      upd_delay[u]   = 0;
    end

    // register writes
    for (int r = 0; r < n_reg; r++) begin
      write_symbol[r]  = int'(reg_word[r][63:48]);
      write_address[r] = reg_word[r][47:32];
      write_data[r]    = reg_word[r][31:0];
      if (write_symbol[r] >= n_sym)
        fail($sformatf("case %s: register write %0d is due before symbol %0d", name, r,
                       write_symbol[r]));
    end
    note($sformatf("case %s: %0d symbols, %0d abandoned, %0d updates, %0d writes, %0d outputs %s",
                   name, n_sym, n_abandon, n_upd, n_reg, n_out,
                   $sformatf("from symbol %0d", first_out)));
  endtask

  function automatic logic [31:0] source_word(input int source, input int index);
    case (source)
      SOURCE_EXP:   return exp_word[index];
      SOURCE_AFTER: return after_word[index];
      default:      return last_word[index];
    endcase
  endfunction

  function automatic string source_name(input int source);
    case (source)
      SOURCE_EXP:   return "exp.hex";
      SOURCE_AFTER: return "exp_after.hex";
      default:      return "exp_last.hex";
    endcase
  endfunction

  // -------------------------------------------------------------
  // Soft-symbol output: record and protocol checks
  // -------------------------------------------------------------
  logic [31:0] got_word        [MAX_GOT];
  longint      got_cycle       [MAX_GOT];
  int          got_count;
  longint      out_start_cycle [MAX_STARTS];
  int          out_symbols;
  int          out_symbols_done;
  int          next_code;
  logic [1:0]  symbol_modulation;
  logic        last_valid;
  logic        last_ready;
  logic [31:0] last_data;
  logic [2:0]  core_low;

  // The sample at which rst_core_n is first seen low is not judged, since the
  // reset may not have acted on it yet.
  always @(posedge clk_core) begin : output_monitor
    logic [3:0] code;
    core_cycle++;
    core_low = {core_low[1:0], !rst_core_n};
    if (!(core_low[0] && !core_low[1])
        && ($isunknown(sym_valid) || (sym_valid && $isunknown(sym_data))))
      fail("sym_valid or sym_data is unknown");
    if ((core_low[1] || core_low[2]) && sym_valid)
      fail("sym_valid is high while the core domain is in reset");
    if (core_low == 3'b000 && last_valid && !last_ready) begin
      if (!sym_valid)
        fail("sym_valid fell before its word was taken");
      else if (sym_data != last_data)
        fail($sformatf("sym_data changed from %08h to %08h while held by sym_ready", last_data,
                       sym_data));
    end
    if (sym_valid && sym_ready && !core_low[0]) begin
      code = sym_data[27:24];
      if (got_count >= MAX_GOT)
        fail("more soft-symbol words than the bench can hold");
      if (int'(code) != next_code)
        fail($sformatf("word %08h carries code %0d where code %0d was due", sym_data, code,
                       next_code));
      if (sym_data[28] != (code == 4'd1))
        fail($sformatf("word %08h has sym_start wrong for code %0d", sym_data, code));
      if (sym_data[29] && code != 4'd1)
        fail($sformatf("word %08h has frame_start on code %0d", sym_data, code));
      if (sym_data[31:30] == 2'd3)
        fail($sformatf("word %08h carries modulation 3", sym_data));
      if (code != 4'd1 && sym_data[31:30] != symbol_modulation)
        fail($sformatf("word %08h changes modulation within a symbol", sym_data));
      symbol_modulation    = sym_data[31:30];
      got_word[got_count]  = sym_data;
      got_cycle[got_count] = core_cycle;
      got_count++;
      if (code == 4'd1) begin
        out_start_cycle[out_symbols] = core_cycle;
        out_symbols++;
      end
      if (code == 4'd15)
        out_symbols_done++;
      next_code = code == 4'd15 ? 1 : int'(code) + 1;
    end
    if (core_low[0])
      next_code = 1;
    last_valid = sym_valid;
    last_ready = sym_ready;
    last_data  = sym_data;
  end

  // -------------------------------------------------------------
  // Back-pressure
  // -------------------------------------------------------------
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  int ready_mode;
  int ready_left;
  bit ready_level;

  always @(posedge clk_core) begin : ready_driver
    case (ready_mode)
      READY_HIGH: sym_ready <= 1'b1;
      READY_LOW:  sym_ready <= 1'b0;
      default: begin
        if (ready_left <= 0) begin
          ready_level = !ready_level;
          if (ready_level)
            ready_left = random_range(8, 80);
          else if (random_range(0, 7) == 0)
            ready_left = random_range(200, 280);
          else
            ready_left = random_range(1, 120);
        end
        ready_left--;
        sym_ready <= ready_level;
      end
    endcase
    scan_in <= 8'(random_word());
  end

  // -------------------------------------------------------------
  // Register port: handshake checks and host
  // -------------------------------------------------------------
  logic        last_req;
  logic        last_we;
  logic        last_ack;
  logic [31:0] last_rdata;
  logic [2:0]  reg_low;
  int          core_low_reg;
  int          handshake_exempt;
  int          rdata_exempt;
  int          ack_count;
  int          acks_at_fall;

  always @(posedge clk_reg) begin : register_monitor
    reg_low      = {reg_low[1:0], !rst_reg_n};
    core_low_reg = rst_core_n ? 0 : core_low_reg + 1;
    if (reg_low != 3'b000)
      handshake_exempt = 4;
    else if (handshake_exempt > 0)
      handshake_exempt--;
    if (reg_low != 3'b000 || !rst_core_n)
      rdata_exempt = 6;
    else if (rdata_exempt > 0)
      rdata_exempt--;
    if (!(reg_low[0] && !reg_low[1]) && $isunknown(reg_ack))
      fail("reg_ack is unknown");
    if ((reg_low[1] || reg_low[2]) && reg_ack)
      fail("reg_ack is high while the register port is in reset");
    if (handshake_exempt == 0) begin
      if (reg_ack && !last_ack && !last_req)
        fail("reg_ack rose while reg_req was low");
      if (!reg_ack && last_ack && last_req)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && !last_ack && core_low_reg >= 5)
        fail("reg_ack rose while the core domain was held in reset");
    end
    if (handshake_exempt == 0 && rdata_exempt == 0 && reg_rdata != last_rdata
        && !(last_req && !last_we))
      fail($sformatf("reg_rdata changed from %08h to %08h outside a read", last_rdata,
                     reg_rdata));
    if (reg_ack && !last_ack)
      ack_count++;
    last_req   = reg_req;
    last_we    = reg_we;
    last_ack   = reg_ack;
    last_rdata = reg_rdata;
  end

  bit          reg_lock;
  bit          reg_abort;
  bit          req_raised;
  logic [31:0] shadow_code;
  logic [1:0]  shadow_modulation;
  real         code_ready_ns;
  real         modulation_ack_ns;

  // One host process drives the register port; reg_access hands it a request
  // and waits. An immediate request is driven at once, so that the first
  // clk_reg edge after a reset release samples it.
  bit          host_busy;
  bit          host_write;
  logic [15:0] host_address;
  logic [31:0] host_data;
  bit          host_immediate;
  logic [31:0] host_value;
  bit          host_done;
  real         host_ack_ns;
  real         req_raised_ns;

  initial begin : register_host
    int waited;
    host_busy = 1'b0;
    forever begin
      wait (host_busy);
      host_done  = 1'b0;
      host_value = 32'h0;
      if (host_immediate) begin
        reg_we    = host_write;
        reg_addr  = host_address;
        reg_wdata = host_data;
        reg_req   = 1'b1;
      end else begin
        @(posedge clk_reg);
        while (reg_ack)
          @(posedge clk_reg);
        #(DRIVE_DELAY);
        reg_we    = host_write;
        reg_addr  = host_address;
        reg_wdata = host_data;
        reg_req   = 1'b1;
      end
      req_raised    = 1'b1;
      req_raised_ns = $realtime;
      waited        = 0;
      forever begin
        @(posedge clk_reg);
        if (reg_abort)
          break;
        if (reg_ack) begin
          host_value  = reg_rdata;
          host_done   = 1'b1;
          host_ack_ns = $realtime;
          break;
        end
        waited = (rst_core_n && rst_reg_n) ? waited + 1 : 0;
        if (waited > 80)
          fail($sformatf("no reg_ack for the %s of %04h", host_write ? "write" : "read",
                         host_address));
      end
      #(DRIVE_DELAY);
      reg_req    = 1'b0;
      reg_we     = 1'(random_word());
      reg_addr   = 16'(random_word());
      reg_wdata  = random_word();
      req_raised = 1'b0;
      if (host_done) begin
        waited = 0;
        do begin
          @(posedge clk_reg);
          if (reg_abort)
            break;
          if (++waited > 80)
            fail($sformatf("reg_ack stayed high after the access to %04h", host_address));
        end while (reg_ack);
      end
      // The start state is formed code + 4 clk_core cycles after the write,
      // and a frame must begin at least 150 ns after that.
      if (host_done && host_write) begin
        if (host_address == ADDR_SCRAMBLING) begin
          shadow_code   = host_data & 32'h7FFF;
          code_ready_ns = host_ack_ns + real'((host_data & 32'h7FFF) + 4) * 2.0 * core_half
                          + WRITE_MARGIN;
        end
        if (host_address == ADDR_MODULATION) begin
          modulation_ack_ns = host_ack_ns;
          if (host_data[1:0] != 2'd3)
            shadow_modulation = host_data[1:0];
        end
      end
      host_busy = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit done, input bit immediate = 0);
    while (reg_lock)
      @(posedge clk_reg);
    reg_lock       = 1'b1;
    host_write     = write;
    host_address   = address;
    host_data      = data;
    host_immediate = immediate;
    host_busy      = 1'b1;
    wait (!host_busy);
    value    = host_value;
    done     = host_done;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          done;
    reg_access(1'b1, address, data, value, done);
    if (!done)
      fail($sformatf("the write of %08h to %04h was cut short", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    reg_access(1'b0, address, 32'h0, value, done);
    if (!done)
      fail($sformatf("the read of %04h was cut short", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] wanted,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (wanted & mask))
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, value,
                     wanted, mask));
  endtask

  // -------------------------------------------------------------
  // Input order and the update window
  // -------------------------------------------------------------
  // ordinal gives the place of an input symbol in the output, or -1 where the
  // symbol gives no output, as an abandoned one. A symbol has entered the
  // diagonal stage once the symbol two places before it has started to leave.
  int ordinal [MAX_SYMBOLS];
  bit drop_known;
  int last_stored;

  function automatic bit entered_diagonal(input int symbol);
    if (symbol < 0)
      return 1'b1;
    if (drop_known && symbol > last_stored && symbol < gap_sym)
      return 1'b1;
    if (ordinal[symbol] < 0)
      return 1'b1;
    return out_symbols >= ordinal[symbol] - 1;
  endfunction

  task automatic wait_entered(input int symbol);
    while (!entered_diagonal(symbol))
      @(posedge clk_core);
  endtask

  function automatic void set_order(input int base);
    int place;
    place = base;
    for (int i = 0; i < MAX_SYMBOLS; i++)
      if (first_out >= 0 && i >= first_out && i < n_sym && !sym_abandoned[i])
        ordinal[i] = place++;
      else
        ordinal[i] = -1;
  endfunction

  // -------------------------------------------------------------
  // Channel updates
  // -------------------------------------------------------------
  // One host process drives the channel port from a queue of updates. A
  // guarded update waits until the last symbol of the previous slot with its
  // tag has entered the diagonal stage.
  localparam int QUEUE_DEPTH = 2 * MAX_UPDATES;

  int queue_update  [QUEUE_DEPTH];
  bit queue_guarded [QUEUE_DEPTH];
  int queue_head;
  int queue_tail;
  bit ch_hold;
  bit ch_active;
  bit ch_gaps;

  initial begin : channel_host
    int u;
    queue_head = 0;
    queue_tail = 0;
    ch_active  = 1'b0;
    forever begin
      while (queue_head == queue_tail || ch_hold)
        @(posedge clk_core);
      u = queue_update[queue_head % QUEUE_DEPTH];
      if (queue_guarded[queue_head % QUEUE_DEPTH])
        wait_entered(upd_previous[u]);
      while (ch_hold)
        @(posedge clk_core);
      ch_active = 1'b1;
      for (int w = 1; w <= 4; w++) begin
        @(posedge clk_core);
        #(DRIVE_DELAY);
        ch_valid = 1'b1;
        ch_data  = upd_word[u * 5 + w];
        if (ch_gaps)
          repeat (random_range(0, 2)) begin
            @(posedge clk_core);
            #(DRIVE_DELAY);
            ch_valid = 1'b0;
            ch_data  = {random_word(), random_word()};
          end
      end
      @(posedge clk_core);
      #(DRIVE_DELAY);
      ch_valid    = 1'b0;
      ch_data     = {random_word(), random_word()};
      upd_sent[u] = 1'b1;
      ch_active   = 1'b0;
      queue_head++;
    end
  end

  function automatic int post_update(input int u, input bit guarded);
    queue_update[queue_tail % QUEUE_DEPTH]  = u;
    queue_guarded[queue_tail % QUEUE_DEPTH] = guarded;
    queue_tail++;
    return queue_tail;
  endfunction

  task automatic send_channel(input int u, input bit guarded);
    int ticket;
    ticket = post_update(u, guarded);
    while (queue_head < ticket)
      @(posedge clk_core);
  endtask

  task automatic updates_before(input int symbol);
    int ticket;
    for (int u = 0; u < n_upd; u++)
      if (upd_trigger[u] == symbol && upd_word_at[u] < 0 && !upd_sent[u]) begin
        ticket = post_update(u, 1'b1);
        if (entered_diagonal(upd_previous[u])) begin
          while (queue_head < ticket)
            @(posedge clk_core);
          repeat (upd_delay[u])
            @(posedge clk_core);
        end
      end
  endtask

  function automatic void updates_after(input int symbol, input int word);
    for (int u = 0; u < n_upd; u++)
      if (upd_trigger[u] == symbol && upd_word_at[u] == word && !upd_sent[u])
        void'(post_update(u, 1'b1));
  endfunction

  function automatic bit updates_pending(input int symbol);
    for (int u = 0; u < n_upd; u++)
      if (!upd_sent[u] && upd_target[u] <= symbol && upd_trigger[u] <= symbol)
        return 1'b1;
    return 1'b0;
  endfunction

  // Latest update of each tag among those already sent, for a re-send after a
  // core reset.
  task automatic resend_updates();
    int latest [4];
    for (int t = 0; t < 4; t++)
      latest[t] = -1;
    for (int u = 0; u < n_upd; u++)
      if (upd_sent[u]
          && (latest[upd_tag[u]] < 0 || upd_symbol[u] >= upd_symbol[latest[upd_tag[u]]]))
        latest[upd_tag[u]] = u;
    for (int t = 0; t < 4; t++)
      if (latest[t] >= 0)
        send_channel(latest[t], 1'b0);
  endtask

  function automatic int latest_update(input int tag, input int symbol);
    int found;
    found = -1;
    for (int u = 0; u < n_upd; u++)
      if (upd_tag[u] == tag && upd_symbol[u] <= symbol
          && (found < 0 || upd_symbol[u] >= upd_symbol[found]))
        found = u;
    return found;
  endfunction

  function automatic bit update_lags(input int u);
    int delay [2][2];
    logic [47:0] word;
    for (int a = 0; a < 2; a++)
      for (int p = 0; p < 2; p++)
        delay[a][p] = 0;
    for (int w = 1; w <= 4; w++) begin
      word = upd_word[u * 5 + w];
      delay[int'(word[43])][int'(word[42])] = int'(word[41:36]);
    end
    for (int a = 0; a < 2; a++)
      if (delay[a][0] - delay[a][1] > 15 || delay[a][1] - delay[a][0] > 15)
        return 1'b1;
    return 1'b0;
  endfunction

  // An entry with neither antenna's cross terms and with every path power
  // below 2^24 gives D = 16 (P0 + P1) = 0 on every row.
  function automatic bit update_fades(input int u);
    int                 delay [2][2];
    logic signed [17:0] gain_i;
    logic signed [17:0] gain_q;
    longint             power;
    logic [47:0]        word;
    for (int w = 1; w <= 4; w++) begin
      word   = upd_word[u * 5 + w];
      gain_i = word[17:0];
      gain_q = word[35:18];
      power  = longint'(gain_i) * longint'(gain_i) + longint'(gain_q) * longint'(gain_q);
      if (power >= (longint'(1) << 24))
        return 1'b0;
      delay[int'(word[43])][int'(word[42])] = int'(word[41:36]);
    end
    for (int a = 0; a < 2; a++)
      if (delay[a][0] - delay[a][1] <= 15 && delay[a][1] - delay[a][0] <= 15)
        return 1'b0;
    return 1'b1;
  endfunction

  // First symbol from first to last whose entry gives a zero diagonal, or -1
  function automatic int first_fade(input int first, input int last);
    int u;
    for (int i = first; i <= last; i++) begin
      u = sym_tag[i] < 0 || sym_abandoned[i] ? -1 : latest_update(sym_tag[i], i);
      if (u >= 0 && update_fades(u))
        return i;
    end
    return -1;
  endfunction

  // Stored symbols from first to last whose entry leaves out an antenna's cross
  // terms
  function automatic int lag_symbols(input int first, input int last);
    int count;
    int u;
    count = 0;
    for (int i = first; i <= last; i++) begin
      u = sym_tag[i] < 0 || sym_abandoned[i] ? -1 : latest_update(sym_tag[i], i);
      if (u >= 0 && update_lags(u))
        count++;
    end
    return count;
  endfunction

  // -------------------------------------------------------------
  // Despread stream
  // -------------------------------------------------------------
  int     fe_period        [MAX_SYMBOLS];
  longint first_word_cycle [MAX_SYMBOLS];
  real    first_taken_ns   [MAX_SYMBOLS];
  longint stored_cycle     [MAX_SYMBOLS];
  int     current_symbol;
  int     current_word;
  bit     word_gaps;
  bit     word_spread;
  bit     zero_words;
  bit     stream_stop;
  int     code_wait_skip;

  function automatic logic [39:0] filler_word();
    logic [39:0] word;
    word        = {random_word(), random_word()};
    word[35:32] = 4'd0;
    return word;
  endfunction

  task automatic case_writes(input int symbol);
    for (int r = 0; r < n_reg; r++)
      if (write_symbol[r] == symbol && !write_done[r]) begin
        reg_write(write_address[r], write_data[r]);
        write_done[r] = 1'b1;
      end
  endtask

  task automatic new_pass();
    for (int u = 0; u < n_upd; u++)
      upd_sent[u] = 1'b0;
    for (int r = 0; r < n_reg; r++)
      write_done[r] = 1'b0;
    set_order(out_symbols);
    stream_stop    = 1'b0;
    current_symbol = -1;
    current_word   = 0;
  endtask

  // One host process sends the despread stream; send_symbols hands it a range
  // of symbols and waits.
  bit stream_busy;
  int stream_first;
  int stream_last;

  initial begin : stream_host
    longint next_start;
    bit     abandon;
    int     spread_cycles;
    stream_busy = 1'b0;
    forever begin
      wait (stream_busy);
      next_start = fe_cycle;
      for (int i = stream_first; i <= stream_last && !stream_stop; i++) begin
        while (fe_cycle < next_start)
          @(posedge clk_fe);
        symbol_hook(i);
        if (stream_stop)
          break;
        case_writes(i);
        while ($realtime < modulation_ack_ns + WRITE_MARGIN
               || (sym_frame_start[i] && i != code_wait_skip && $realtime < code_ready_ns))
          @(posedge clk_fe);
        updates_before(i);
        @(posedge clk_fe);
        first_word_cycle[i] = fe_cycle;
        next_start          = fe_cycle + fe_period[i];
        current_symbol      = i;
        abandon             = 1'b0;
        spread_cycles       = 0;
        for (int w = 0; w < 30 && !abandon; w++) begin
          current_word = w;
          // spread words: word w goes out w * period / 30 cycles after the first
          if (word_spread)
            while (spread_cycles < (w * fe_period[i]) / 30) begin
              #(DRIVE_DELAY);
              des_valid = 1'b0;
              des_data  = {random_word(), random_word()};
              @(posedge clk_fe);
              spread_cycles++;
            end
          if (w == 29)
            while (updates_pending(i)) begin
              #(DRIVE_DELAY);
              des_valid = 1'b0;
              @(posedge clk_fe);
            end
          word_hook(i, w, abandon);
          if (abandon)
            break;
          #(DRIVE_DELAY);
          des_valid = 1'b1;
          des_data  = des_word[i * 30 + w];
          @(posedge clk_fe);
          spread_cycles++;
          if (w == 0)
            first_taken_ns[i] = $realtime;
          updates_after(i, w);
          if (zero_words && random_range(0, 9) == 0) begin
            #(DRIVE_DELAY);
            des_valid = 1'b1;
            des_data  = filler_word();
            @(posedge clk_fe);
          end
          if (word_gaps && w < 29)
            repeat (random_range(0, 3) == 0 ? random_range(1, 2) : 0) begin
              #(DRIVE_DELAY);
              des_valid = 1'b0;
              des_data  = {random_word(), random_word()};
              @(posedge clk_fe);
            end
        end
        stored_cycle[i] = core_cycle;
        #(DRIVE_DELAY);
        des_valid    = 1'b0;
        des_data     = {random_word(), random_word()};
        current_word = 30;
      end
      stream_busy = 1'b0;
    end
  end

  task automatic send_symbols(input int first, input int last);
    stream_first = first;
    stream_last  = last;
    stream_busy  = 1'b1;
    wait (!stream_busy);
  endtask

  // -------------------------------------------------------------
  // Output checks
  // -------------------------------------------------------------
  task automatic wait_words(input int count);
    while (got_count < count)
      @(posedge clk_core);
  endtask

  task automatic settle(input int symbols = 3);
    repeat (symbols * SYMBOL_CYCLES)
      @(posedge clk_core);
  endtask

  function automatic void expect_words(input int got_from, input int source, input int from,
                                       input int count, input string what);
    logic [31:0] wanted;
    for (int k = 0; k < count; k++) begin
      wanted = source_word(source, from + k);
      if (got_word[got_from + k] != wanted)
        fail({$sformatf("%s: output word %0d (symbol %0d of %s, code %0d)", what, got_from + k,
                        (from + k) / 15, source_name(source), (from + k) % 15 + 1),
              $sformatf(" is %08h, expected %08h, taken at core cycle %0d",
                        got_word[got_from + k], wanted, got_cycle[got_from + k])});
    end
  endfunction

  // Words got[from..to) must begin exp.hex. The monitor has already seen that
  // every symbol but one cut by a core reset left whole.
  function automatic void expect_prefix(input int from, input int to, input string what);
    if (to - from > n_out * 15)
      fail($sformatf("%s: %0d words, more than exp.hex holds", what, to - from));
    expect_words(from, SOURCE_EXP, 0, to - from, what);
    note($sformatf("%s: %0d words match the start of exp.hex", what, to - from));
  endfunction

  function automatic void expect_total(input int count, input string what);
    if (got_count != count)
      fail($sformatf("%s: %0d soft-symbol words arrived, %0d expected", what, got_count, count));
  endfunction

  // -------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------
  // The pins rise for a moment at time zero so that each asynchronous reset
  // sees an edge even where the simulator starts a pin at 0.
  task automatic power_on_reset();
    #(0.1);
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    rst_reg_n  = 1'b0;
    fork
      #(FE_RESET_MIN)   rst_fe_n   = 1'b1;
      #(CORE_RESET_MIN) rst_core_n = 1'b1;
      #(REG_RESET_MIN)  rst_reg_n  = 1'b1;
    join
    repeat (4)
      @(posedge clk_reg);
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    #(CORE_RESET_MIN);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_fe_reset();
    rst_fe_n = 1'b0;
    #(FE_RESET_MIN);
    rst_fe_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    rst_reg_n = 1'b0;
    reg_abort = 1'b1;
    #(REG_RESET_MIN);
    rst_reg_n = 1'b1;
  endtask

  // Values of the register bank after a core reset
  task automatic expect_reset_registers();
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_SCRAMBLING, 32'h0);
    reg_expect(ADDR_MODULATION, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FEFF);
    reg_expect(ADDR_DROP_COUNT, 32'h0);
    reg_expect(ADDR_LAG_COUNT, 32'h0);
    reg_expect(ADDR_SYMBOL_COUNT, 32'h0);
    shadow_code       = 32'h0;
    shadow_modulation = 2'd0;
  endtask

  // Counters and STATUS once the stream has ended. zero_diagonal is set only
  // where a symbol took an entry that zeroes every diagonal, as no other
  // entry of the cases gives a zero or negative one.
  task automatic expect_final_registers(input int symbols, input int drops, input int lags);
    logic [31:0] status;
    bit          zero;
    zero = first_out >= 0 && first_fade(first_out, n_sym - 1) >= 0;
    reg_expect(ADDR_SYMBOL_COUNT, 32'(symbols));
    reg_expect(ADDR_DROP_COUNT, 32'(drops));
    if (lags >= 0)
      reg_expect(ADDR_LAG_COUNT, 32'(lags));
    reg_read(ADDR_STATUS, status);
    if (status[BIT_ZERO_DIAGONAL] != zero || status[BIT_DROPPED] != (drops != 0)
        || status[BIT_CODE_BUSY]
        || (lags >= 0 && status[BIT_LAG] != (lags != 0))
        || (symbols > 0 && !status[BIT_RUNNING]) || status[31:10] != 0 || status[7:3] != 0)
      fail($sformatf("STATUS reads %08h after %0d symbols, %0d drops and %0d lag symbols", status,
                     symbols, drops, lags));
  endtask

  // -------------------------------------------------------------
  // Hooks into the stream
  // -------------------------------------------------------------
  int     hook_symbol;
  int     hook_word;
  int     stall_start;
  int     short_stall;
  int     cleared_symbols;
  int     symbol_count_base;
  int     fade_symbol;

  task automatic symbol_hook(input int symbol);
    case (hook_run)
      "channel":
        if (symbol == 4 || symbol == first_out - 2)
          reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0200);
      "stall": begin
        if (symbol == stall_start)
          ready_mode = READY_LOW;
        // Ready returns mid-frame: the front end must still drop up to the next frame start
        if (symbol == gap_sym - 4)
          ready_mode = READY_HIGH;
        if (symbol == gap_sym)
          end_long_stall();
        if (symbol == short_stall)
          ready_mode = READY_LOW;
        if (symbol == short_stall + 10)
          ready_mode = READY_HIGH;
      end
      "registers":
        register_checks(symbol);
      "large":
        zero_diagonal_checks(symbol);
      "reset_fe":
        if (symbol == hook_symbol + 4) begin
          reg_expect(ADDR_SCRAMBLING, shadow_code);
          reg_expect(ADDR_MODULATION, 32'(shadow_modulation));
        end
      default: begin
      end
    endcase
  endtask

  task automatic word_hook(input int symbol, input int word, output bit abandon);
    abandon = word >= sym_words_sent[symbol];
    if (test_name == "reset_fe" && symbol == hook_symbol && word == hook_word) begin
      fe_reset_in_symbol(symbol, word);
      abandon = 1'b1;
    end
  endtask

  // -------------------------------------------------------------
  // Run: workload
  // -------------------------------------------------------------
  task automatic report_symbol_cycles();
    longint worst;
    int     counted;
    int     i;
    worst   = 0;
    counted = 0;
    for (int k = 0; k + 1 < n_out; k++) begin
      i = first_out + k;
      if (i + 3 >= n_sym)
        break;
      if (stored_cycle[i + 3] + 16 > out_start_cycle[k])
        continue;
      if (out_start_cycle[k + 1] - out_start_cycle[k] > worst)
        worst = out_start_cycle[k + 1] - out_start_cycle[k];
      counted++;
    end
    if (counted < 4)
      fail($sformatf("only %0d symbol pairs had a backlog, too few for symbol_cycles", counted));
    if (worst > ENGINE_BUDGET)
      fail($sformatf("symbol_cycles is %0d, over the budget of %0d cycles a symbol", worst,
                     ENGINE_BUDGET));
    $display("FIGURE symbol_cycles %0d", worst);
    note($sformatf("symbol_cycles taken over %0d pairs of output symbols", counted));
  endtask

  task automatic run_workload();
    load_case("workload");
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = i < 10 ? 80 : NOMINAL_PERIOD;
    deadline_ns = 1.6 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    new_pass();
    send_symbols(0, n_sym - 1);
    wait_words(n_out * 15);
    settle();
    expect_total(n_out * 15, "workload");
    expect_words(0, SOURCE_EXP, 0, n_out * 15, "workload");
    expect_final_registers(n_out, 0, lag_symbols(first_out, n_sym - 1));
    report_symbol_cycles();
  endtask

  // -------------------------------------------------------------
  // Case slots: the point at which MODULATION applies
  // -------------------------------------------------------------
  localparam int SLOTS_LENGTH = 20;

  function automatic int slot_first(input int slot);
    for (int i = 0; i < n_sym; i++)
      if (sym_slot[i] == slot)
        return i;
    return -1;
  endfunction

  // MODULATION value written last before the first word of an input symbol
  function automatic logic [1:0] case_modulation(input int symbol);
    logic [1:0] value;
    int         latest;
    value  = 2'd0;
    latest = -1;
    for (int r = 0; r < n_reg; r++)
      if (write_address[r] == ADDR_MODULATION && write_symbol[r] <= symbol
          && write_symbol[r] >= latest && write_data[r][1:0] != 2'd3) begin
        value  = write_data[r][1:0];
        latest = write_symbol[r];
      end
    return value;
  endfunction

  // The single MODULATION write of the case during the slot before a slot,
  // which must change the value
  function automatic int slot_write(input int slot);
    int first;
    int next;
    int found;
    int count;
    first = slot_first(slot - 1);
    next  = slot_first(slot);
    found = -1;
    count = 0;
    for (int r = 0; r < n_reg; r++)
      if (write_address[r] == ADDR_MODULATION && write_symbol[r] > first
          && write_symbol[r] <= next) begin
        found = r;
        count++;
      end
    if (first < 0 || next < 0 || count != 1
        || case_modulation(next) == case_modulation(first))
      fail($sformatf("case slots has %0d MODULATION writes for slot %0d, %s", count, slot,
                     "where one that changes the value is needed"));
    return found;
  endfunction

  // A pass of case slots after a power-on reset, with sym_ready high. The
  // write that sets the modulation of the given slot is left to the run.
  task automatic slots_pass_start(input int slot, output int write, output int from);
    hook_run   = "";
    ready_mode = READY_HIGH;
    drop_known = 1'b0;
    load_case("slots");
    if (slot_len != SLOTS_LENGTH || first_out < 0 || slot_first(3) < 0)
      fail($sformatf("case slots has slots of %0d symbols, %0d in all, output from %0d", slot_len,
                     n_sym, first_out));
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    deadline_ns = $realtime + 1.8 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    expect_reset_registers();
    write = slot_write(slot);
    new_pass();
    write_done[write] = 1'b1;
    from = got_count;
  endtask

  task automatic slots_pass_end(input int from, input string what);
    wait_words(from + n_out * 15);
    settle();
    expect_total(from + n_out * 15, what);
    expect_words(from, SOURCE_EXP, 0, n_out * 15, what);
    expect_final_registers(n_out, 0, lag_symbols(first_out, n_sym - 1));
  endtask

  // The write is raised at once rather than on the next clk_reg edge.
  task automatic moved_write(input int write);
    logic [31:0] value;
    bit          done;
    reg_access(1'b1, write_address[write], write_data[write], value, done, 1'b1);
    if (!done)
      fail($sformatf("the write of symbol %0d to %04h was cut short", write_symbol[write],
                     write_address[write]));
    note($sformatf("%04h write of %0d, due before symbol %0d, raised at %0.1f ns, acknowledged %s",
                   write_address[write], write_data[write], write_symbol[write], req_raised_ns,
                   $sformatf("at %0.1f ns", host_ack_ns)));
  endtask

  // -------------------------------------------------------------
  // Runs: mixed, large and channel
  // -------------------------------------------------------------
  task automatic run_stream_case(input string name);
    int from;
    load_case(name);
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    deadline_ns = $realtime + 1.6 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    new_pass();
    from = got_count;
    send_symbols(0, n_sym - 1);
    wait_words(from + n_out * 15);
    settle();
    expect_total(from + n_out * 15, name);
    expect_words(from, SOURCE_EXP, 0, n_out * 15, name);
    expect_final_registers(n_out, 0, lag_symbols(first_out, n_sym - 1));
  endtask

  // Case abandon follows after a power-on reset. Its abandoned symbols end
  // after a few words, and the next symbol comes at the next symbol period.
  // Its last SCRAMBLING_CODE write is raised 1 ns after the first word of
  // the frame before it is due, and must not apply to that frame.
  task automatic run_mixed();
    int from;
    int write;
    int first;
    run_stream_case("mixed");
    note($sformatf("LAG_COUNT matched %0d symbols without cross terms",
                   lag_symbols(first_out, n_sym - 1)));

    // abandoned symbols
    hook_run = "";
    load_case("abandon");
    write = -1;
    for (int r = 0; r < n_reg; r++)
      if (write_address[r] == ADDR_SCRAMBLING)
        write = r;
    first = write < 0 ? -1 : write_symbol[write] - 1;
    if (n_abandon == 0 || first < 1 || !sym_frame_start[first])
      fail("case abandon needs abandoned symbols and a code write due after a frame start");
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    deadline_ns = $realtime + 1.6 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    new_pass();
    write_done[write] = 1'b1;
    from = got_count;
    fork
      send_symbols(0, n_sym - 1);
      begin
        wait (current_symbol == first);
        @(posedge clk_fe);
        if (!des_valid || des_data != des_word[first * 30])
          fail($sformatf("the first word of symbol %0d is not on the port", first));
        #(1.0);
        moved_write(write);
      end
    join
    wait_words(from + n_out * 15);
    settle();
    expect_total(from + n_out * 15, "abandon");
    expect_words(from, SOURCE_EXP, 0, n_out * 15, "abandon");
    expect_final_registers(n_out, 0, lag_symbols(first_out, n_sym - 1));
    note($sformatf("abandon: %0d abandoned symbols, %0d output symbols matched", n_abandon,
                   n_out));
    code_pair_case("mixed, case code_pair");
  endtask

  // Case code_pair follows after a power-on reset with sym_ready high. The
  // write of its second code is raised 0.6 us before the clk_fe edge that
  // takes the first word of frame F and the write of its third 2.0 us after
  // that edge, so that both formings end before F's first symbol is stored.
  // Frame F keeps the code formed when its first word came (the case's
  // write indices say so), and the frames after it take the third code.
  localparam real PAIR_BEFORE_NS = 600.0;
  localparam real PAIR_AFTER_NS  = 2000.0;

  task automatic code_pair_case(input string what);
    int  from;
    int  frame;
    int  early;
    int  late;
    real raised_early;
    real raised_late;
    hook_run   = "";
    ready_mode = READY_HIGH;
    drop_known = 1'b0;
    load_case("code_pair");
    early = -1;
    late  = -1;
    for (int r = 0; r < n_reg; r++)
      if (write_address[r] == ADDR_SCRAMBLING && write_symbol[r] > 0) begin
        if (early < 0)
          early = r;
        else
          late = r;
      end
    frame = early < 0 ? -1 : write_symbol[early] - 1;
    if (late < 0 || frame < 1 || !sym_frame_start[frame] || first_out != 0)
      fail("case code_pair needs two code writes due after a frame start");
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    deadline_ns = $realtime + 1.6 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    new_pass();
    write_done[early] = 1'b1;
    write_done[late]  = 1'b1;
    code_wait_skip    = frame;
    word_spread       = 1'b1;
    from = got_count;
    fork
      send_symbols(0, n_sym - 1);
      begin
        wait (current_symbol == frame - 1 && current_word >= 1);
        #(first_taken_ns[frame - 1] + real'(NOMINAL_PERIOD) * FE_PERIOD - PAIR_BEFORE_NS
          - $realtime);
        moved_write(early);
        raised_early = req_raised_ns;
        wait (current_symbol == frame && current_word >= 1);
        #(first_taken_ns[frame] + PAIR_AFTER_NS - $realtime);
        moved_write(late);
        raised_late = req_raised_ns;
      end
    join
    code_wait_skip = -1;
    word_spread    = 1'b0;
    note($sformatf("%s: frame %0d's first word taken at %0.1f ns, writes raised %0.1f ns %s",
                   what, frame, first_taken_ns[frame], first_taken_ns[frame] - raised_early,
                   $sformatf("before and %0.1f ns after it", raised_late - first_taken_ns[frame])));
    if (first_taken_ns[frame] - raised_early < PAIR_BEFORE_NS - FE_PERIOD - 1.0
        || first_taken_ns[frame] - raised_early > PAIR_BEFORE_NS + FE_PERIOD + 1.0)
      fail($sformatf("%s: frame %0d did not start at the nominal rate", what, frame));
    wait_words(from + n_out * 15);
    settle();
    expect_total(from + n_out * 15, what);
    expect_words(from, SOURCE_EXP, 0, n_out * 15, what);
  endtask

  // STATUS.zero_diagonal is clear until the faded slot reaches the diagonal
  // stage and set once its first symbol has left it.
  task automatic zero_diagonal_checks(input int symbol);
    if (symbol == fade_symbol)
      reg_expect(ADDR_STATUS, 32'h0, 32'h1 << BIT_ZERO_DIAGONAL);
    if (symbol == fade_symbol + 4) begin
      wait_entered(fade_symbol + 1);
      reg_expect(ADDR_STATUS, 32'h1 << BIT_ZERO_DIAGONAL, 32'h1 << BIT_ZERO_DIAGONAL);
    end
  endtask

  task automatic run_large();
    ready_mode = READY_RANDOM;
    ch_gaps    = 1'b1;
    word_gaps  = 1'b1;
    zero_words = 1'b1;
    load_case("large");
    fade_symbol = first_out < 0 ? -1 : first_fade(first_out, n_sym - 1);
    if (fade_symbol < 1 || fade_symbol + 4 >= n_sym)
      fail("case large has no faded slot inside the stream");
    run_stream_case("large");

    // zero_diagonal clears on a write of 1 to its own bit only
    reg_write(ADDR_STATUS, 32'h0000_0306);
    reg_expect(ADDR_STATUS, 32'h1 << BIT_ZERO_DIAGONAL, 32'h1 << BIT_ZERO_DIAGONAL);
    reg_write(ADDR_STATUS, 32'h1 << BIT_ZERO_DIAGONAL);
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << BIT_ZERO_DIAGONAL);
  endtask

  // Updates go out at four offsets from the first symbol of their slot: one
  // slot early, one symbol early, a few core cycles before the first word, and
  // after a few words of that symbol.
  task automatic run_channel();
    int write;
    int from;
    int first;
    load_case("zero");
    for (int u = 0; u < n_upd; u++) begin
      case (u % 4)
        0: upd_trigger[u] = upd_target[u] - slot_len;
        1: upd_trigger[u] = upd_target[u] - 1;
        2: begin
          upd_trigger[u] = upd_target[u];
          upd_delay[u]   = random_range(1, 4);
        end
        default: begin
          upd_trigger[u] = upd_target[u];
          upd_word_at[u] = random_range(3, 12);
        end
      endcase
      if (upd_trigger[u] < 0)
        upd_trigger[u] = 0;
      if (upd_target[u] >= n_sym)
        upd_trigger[u] = upd_symbol[u];
    end
    ready_mode = READY_RANDOM;
    ch_gaps    = 1'b1;
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    deadline_ns = 1.6 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    new_pass();
    send_symbols(0, n_sym - 1);
    wait_words(n_out * 15);
    settle();
    expect_total(n_out * 15, "channel");
    expect_words(0, SOURCE_EXP, 0, n_out * 15, "channel");
    expect_final_registers(n_out, 0, lag_symbols(first_out, n_sym - 1));

    // slot 2's MODULATION write raised 1 ns after the edge that takes the
    // first word of slot 1
    slots_pass_start(2, write, from);
    first = slot_first(1);
    fork
      send_symbols(0, n_sym - 1);
      begin
        wait (current_symbol == first);
        @(posedge clk_fe);
        if (!des_valid || des_data != des_word[first * 30])
          fail($sformatf("the first word of symbol %0d is not on the port", first));
        #(1.0);
        moved_write(write);
      end
    join
    slots_pass_end(from, "channel, case slots");
  endtask

  // -------------------------------------------------------------
  // Run: registers
  // -------------------------------------------------------------
  logic [15:0] unmapped [9] = '{16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h1000, 16'h8000,
                                16'hFFFC, 16'h0002, 16'h0105};

  task automatic register_checks(input int symbol);
    logic [31:0] value;
    logic [31:0] again;
    int          lags;
    int          received;
    if (symbol == 0) begin
      reg_expect(ADDR_ID, ID_VALUE);
      reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FEFF);
    end
    if (symbol == 3) begin
      reg_expect(ADDR_ID, ID_VALUE);
      foreach (unmapped[k])
        reg_expect(unmapped[k], 32'h0);
    end
    if (symbol == 5) begin
      reg_write(16'h1004, shadow_code ^ 32'h0000_0155);
      reg_write(16'h8008, 32'((shadow_modulation + 1) % 3));
      reg_write(16'h0020, 32'hFFFF_FFFF);
      reg_expect(ADDR_SCRAMBLING, shadow_code);
      reg_expect(ADDR_MODULATION, 32'(shadow_modulation));
      reg_expect(ADDR_ID, ID_VALUE);
      reg_expect(ADDR_STATUS, 32'h0000_0200, 32'hFFFF_FEFA);
    end
    if (symbol == 6) begin
      value = shadow_code;
      reg_write(ADDR_SCRAMBLING, 32'h7FFF);
      reg_expect(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100);
      reg_write(ADDR_SCRAMBLING, 32'hFFFF_8000 | value);
      reg_expect(ADDR_SCRAMBLING, value);
    end
    if (symbol == 12)
      reg_expect(ADDR_STATUS, 32'h0000_0200, 32'h0000_0300);
    if (symbol == 8 || symbol == 20) begin
      reg_expect(ADDR_MODULATION, 32'(shadow_modulation));
      reg_write(ADDR_MODULATION, 32'h3);
      reg_expect(ADDR_MODULATION, 32'(shadow_modulation));
      reg_write(ADDR_MODULATION, 32'hFFFF_FFF0 | 32'(shadow_modulation));
      reg_expect(ADDR_MODULATION, 32'(shadow_modulation));
    end
    if (symbol == 10) begin
      reg_expect(ADDR_DROP_COUNT, 32'h0);
      reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
      reg_expect(ADDR_DROP_COUNT, 32'h0);
      reg_read(ADDR_LAG_COUNT, value);
      if (value < 32'(lag_symbols(first_out, symbol - 4))
          || value > 32'(lag_symbols(first_out, symbol)))
        fail($sformatf("LAG_COUNT reads %0d before symbol %0d", value, symbol));
    end
    if (symbol == 30) begin
      received = out_symbols_done;
      reg_read(ADDR_SYMBOL_COUNT, value);
      reg_read(ADDR_SYMBOL_COUNT, again);
      if (value < 32'(received) || again < value || again > 32'(out_symbols))
        fail($sformatf("SYMBOL_COUNT reads %0d then %0d with %0d to %0d symbols received", value,
                       again, received, out_symbols));
    end
    if (symbol == n_sym - 24 && lag_symbols(first_out, symbol - 4) > 0) begin
      lags = lag_symbols(first_out, symbol - 4);
      if (lag_symbols(first_out, n_sym - 1) != lags)
        fail("the case has lag symbols late in the stream, too late for the LAG_COUNT check");
      reg_expect(ADDR_LAG_COUNT, 32'(lags));
      reg_expect(ADDR_STATUS, 32'h0000_0204, 32'h0000_0306);
      reg_write(ADDR_STATUS, 32'h0000_0304);
      reg_expect(ADDR_STATUS, 32'h0000_0200, 32'h0000_0306);
      reg_write(ADDR_STATUS, 32'h0);
      reg_expect(ADDR_STATUS, 32'h0000_0200, 32'h0000_0306);
      reg_write(ADDR_LAG_COUNT, 32'h0);
      reg_expect(ADDR_LAG_COUNT, 32'h0);
    end
    if (symbol == n_sym - 12) begin
      received = out_symbols_done;
      while (out_symbols_done == received)
        @(posedge clk_core);
      cleared_symbols = out_symbols_done;
      reg_write(ADDR_SYMBOL_COUNT, 32'h1234_5678);
      reg_expect(ADDR_SYMBOL_COUNT, 32'h0);
    end
  endtask

  task automatic run_registers();
    load_case("mixed");
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    deadline_ns = 1.6 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    new_pass();
    send_symbols(0, n_sym - 1);
    wait_words(n_out * 15);
    settle();
    expect_total(n_out * 15, "registers");
    expect_words(0, SOURCE_EXP, 0, n_out * 15, "registers");
    expect_final_registers(n_out - cleared_symbols, 0, 0);
    drop_burst();
  endtask

  // -------------------------------------------------------------
  // DROP_COUNT over drops on consecutive clk_fe edges
  // -------------------------------------------------------------
  // With sym_ready held low, frame 0 of the case at the nominal rate fills
  // the history. Then a word with sym_start, slot_start and frame_start on
  // each of BURST_WORDS consecutive clk_fe edges meets the full history or
  // the resynchronisation after a drop, and each one counts.
  localparam int BURST_WORDS  = 100;
  localparam int BURST_SETTLE = 16;

  task automatic drop_burst();
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [31:0] status;
    logic [39:0] word;
    int          from;
    hook_run    = "";
    ready_mode  = READY_LOW;
    deadline_ns = $realtime + 2.0 * frame_len * NOMINAL_PERIOD * FE_PERIOD + 100000.0;
    power_on_reset();
    expect_reset_registers();
    if (frame_len != 24 || !sym_frame_start[0] || first_out != 0)
      fail("the case has no frame of 24 symbols with output from symbol 0");
    new_pass();
    from = got_count;
    send_symbols(0, frame_len - 1);
    reg_read(ADDR_DROP_COUNT, first_read);

    // the burst
    @(posedge clk_fe);
    for (int k = 0; k < BURST_WORDS; k++) begin
      word        = {random_word(), random_word()};
      word[39:37] = 3'b111;
      word[35:32] = 4'(random_range(1, 15));
      #(DRIVE_DELAY);
      des_valid = 1'b1;
      des_data  = word;
      @(posedge clk_fe);
    end
    #(DRIVE_DELAY);
    des_valid = 1'b0;
    des_data  = {random_word(), random_word()};
    repeat (BURST_SETTLE)
      @(posedge clk_fe);

    reg_read(ADDR_DROP_COUNT, second_read);
    reg_read(ADDR_STATUS, status);
    note($sformatf("DROP_COUNT reads %0d before the burst of %0d words and %0d after it",
                   first_read, BURST_WORDS, second_read));
    if (second_read - first_read != 32'(BURST_WORDS))
      fail($sformatf("DROP_COUNT rose from %0d to %0d over a burst of %0d drops", first_read,
                     second_read, BURST_WORDS));
    if (!status[BIT_DROPPED])
      fail($sformatf("STATUS reads %08h after a burst of drops", status));

    // the symbols stored before the drops
    ready_mode = READY_HIGH;
    settle(frame_len);
    if (got_count == from)
      fail("no symbol left after the burst of drops");
    expect_prefix(from, got_count, "registers, after the burst of drops");
  endtask

  // -------------------------------------------------------------
  // Run: stall
  // -------------------------------------------------------------
  // Release the long stall after the last symbol of frame 1 has arrived, find
  // the last stored symbol from DROP_COUNT, and let the engine work off the
  // backlog before the next frame starts, so that the short stall later runs
  // from an empty history.
  task automatic end_long_stall();
    logic [31:0] drops;
    logic [31:0] status;
    ready_mode = READY_HIGH;
    reg_read(ADDR_DROP_COUNT, drops);
    reg_read(ADDR_STATUS, status);
    note($sformatf("after the long stall DROP_COUNT reads %0d and STATUS %08h", drops, status));
    if (drops == 0 || drops > 32'(gap_sym - stall_start))
      fail($sformatf("DROP_COUNT reads %0d after a stall of %0d symbols", drops,
                     gap_sym - stall_start));
    if (!status[BIT_DROPPED])
      fail("STATUS.dropped is clear after a drop");
    last_stored = gap_sym - 1 - int'(drops);
    drop_known = 1'b1;
    for (int i = last_stored + 1; i < gap_sym; i++)
      ordinal[i] = -1;
    for (int i = gap_sym; i < n_sym; i++)
      ordinal[i] = last_stored - first_out + 1 + i - gap_sym;
    while (out_symbols < last_stored - 2 - first_out + 1)
      @(posedge clk_core);
    reg_write(ADDR_STATUS, 32'h0000_0002);
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0002);
    reg_write(ADDR_DROP_COUNT, 32'h0);
    reg_expect(ADDR_DROP_COUNT, 32'h0);
  endtask

  task automatic run_stall();
    int prefix;
    load_case("gap");
    if (gap_sym < 0 || last_first < 0 || first_out != 0)
      fail("case gap has no gap or does not start at symbol 0");
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    stall_start = gap_sym - 21;
    short_stall = gap_sym + frame_len + 2;
    if (stall_start <= last_first || short_stall + 12 >= n_sym)
      fail("case gap is too short for the two stalls");
    deadline_ns = 2.2 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    new_pass();
    send_symbols(0, n_sym - 1);
    prefix = (last_stored - first_out) * 15;
    wait_words(prefix + 15 + n_after * 15);
    settle();
    expect_total(prefix + 15 + n_after * 15, "stall");
    expect_words(0, SOURCE_EXP, 0, prefix, "stall, before the drop");
    expect_words(prefix, SOURCE_LAST, (last_stored - last_first) * 15, 15,
                 "stall, last stored symbol");
    expect_words(prefix + 15, SOURCE_AFTER, 0, n_after * 15, "stall, after the gap");
    note($sformatf("stall: symbols %0d to %0d dropped", last_stored + 1, gap_sym - 1));
    expect_final_registers(out_symbols, 0, -1);
    slots_behind_stall("stall, case slots");
    code_behind_stall("stall, case code_stall");
  endtask

  // Case code_stall after a power-on reset: sym_ready falls at the first word
  // of symbol 27 and stays low for 70 symbol periods, so that the history
  // fills and every symbol from 41 on is dropped. Two code writes land while
  // frame 1's stored symbols wait behind the stall, the second 30 symbol
  // periods after the first one's forming ended; frame 1 keeps the code of
  // its first word. Once sym_ready rises the block sends the stored symbols
  // but the last, which waits for a successor.
  localparam int CODE_STALL_SYMBOL = 27;
  localparam int CODE_STALL_CYCLES = 22750;

  task automatic code_behind_stall(input string what);
    int from;
    hook_run   = "";
    ready_mode = READY_HIGH;
    drop_known = 1'b0;
    load_case("code_stall");
    if (first_out != 0 || n_sym <= CODE_STALL_SYMBOL + 16 || gap_sym >= 0)
      fail($sformatf("case code_stall has %0d symbols and output from %0d", n_sym, first_out));
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    deadline_ns = $realtime + 2.0 * n_sym * NOMINAL_PERIOD * FE_PERIOD
                  + real'(CODE_STALL_CYCLES) * 2.0 * core_half + 60000.0;
    power_on_reset();
    new_pass();
    from        = got_count;
    word_spread = 1'b1;
    fork
      send_symbols(0, n_sym - 1);
      begin
        wait (current_symbol == CODE_STALL_SYMBOL);
        ready_mode = READY_LOW;
        repeat (CODE_STALL_CYCLES)
          @(posedge clk_core);
        ready_mode = READY_HIGH;
      end
    join
    word_spread = 1'b0;
    wait_words(from + n_out * 15);
    settle();
    expect_total(from + n_out * 15, what);
    expect_words(from, SOURCE_EXP, 0, n_out * 15, what);
    note($sformatf("%s: %0d output symbols matched", what, n_out));
  endtask

  // sym_ready falls 4 symbol periods before the first word of slot 2 and
  // stays low for 10, and slot 3's MODULATION write is raised 975 clk_core
  // cycles after the thirtieth word of that first symbol, while it waits
  // behind the stall.
  localparam int SLOTS_STALL_CYCLES = 3250;
  localparam int SLOTS_WRITE_CYCLES = 975;

  task automatic slots_behind_stall(input string what);
    int write;
    int from;
    int first;
    int lead;
    slots_pass_start(3, write, from);
    first = slot_first(2);
    fork
      send_symbols(0, n_sym - 1);
      begin
        wait (current_symbol == first - 4);
        ready_mode = READY_LOW;
        repeat (SLOTS_STALL_CYCLES)
          @(posedge clk_core);
        ready_mode = READY_HIGH;
      end
      begin
        wait (current_symbol == first && current_word == 30);
        while (core_cycle < stored_cycle[first] + SLOTS_WRITE_CYCLES)
          @(posedge clk_core);
        moved_write(write);
      end
    join
    lead = int'(first_word_cycle[first] - first_word_cycle[first - 4]);
    note($sformatf("%s: the stall began %0d clk_fe cycles before symbol %0d", what, lead, first));
    if (lead < 4 * NOMINAL_PERIOD || lead > 4 * NOMINAL_PERIOD + 8)
      fail($sformatf("%s: the stall began %0d clk_fe cycles before slot 2, not 4 symbol periods",
                     what, lead));
    slots_pass_end(from, what);
  endtask

  // -------------------------------------------------------------
  // Runs: reset_core and reset_fe
  // -------------------------------------------------------------
  int mark;

  // A deliberately wrong channel word, last of an update, with full-scale
  // gains and a lag of 40 chips on antenna 0.
  function automatic logic [47:0] wrong_channel_word(input int tag, input int path);
    logic [47:0] word;
    word        = 48'h0;
    word[17:0]  = 18'h1FFFF;
    word[35:18] = 18'h20000;
    word[41:36] = path == 0 ? 6'd40 : 6'd0;
    word[42]    = 1'(path);
    word[43]    = 1'b0;
    word[45:44] = 2'(tag);
    word[46]    = 1'b1;
    return word;
  endfunction

  // rst_core_n falls in the middle of a symbol. Right after the pin rises the
  // core is offered two wrong channel words on its first two edges, which it
  // must ignore; then the latest update of every tag and the register writes
  // go out again.
  task automatic core_reset_in_stream();
    wait (current_symbol == hook_symbol && current_word == hook_word);
    #(3.3);
    ch_hold = 1'b1;
    while (ch_active)
      @(posedge clk_core);
    pulse_core_reset();
    mark     = got_count;
    ch_valid = 1'b1;
    ch_data  = wrong_channel_word(0, 0);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    ch_data = wrong_channel_word(sym_tag[gap_sym], 1);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    ch_valid = 1'b0;
    ch_hold  = 1'b0;
    for (int i = 0; i < gap_sym; i++)
      ordinal[i] = -1;
    for (int i = gap_sym; i < n_sym; i++)
      ordinal[i] = out_symbols + i - gap_sym;
    resend_updates();
    expect_reset_registers();
    for (int r = 0; r < n_reg; r++)
      if (write_symbol[r] < gap_sym && write_done[r])
        reg_write(write_address[r], write_data[r]);
  endtask

  task automatic run_reset_core();
    load_case("gap");
    if (gap_sym < 0)
      fail("case gap has no gap");
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    hook_symbol = gap_sym - frame_len / 2;
    hook_word   = 15;
    deadline_ns = 1.6 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    new_pass();
    fork
      send_symbols(0, n_sym - 1);
      core_reset_in_stream();
    join
    wait_words(mark + n_after * 15);
    settle();
    expect_prefix(0, mark, "reset_core, before the reset");
    expect_total(mark + n_after * 15, "reset_core");
    expect_words(mark, SOURCE_AFTER, 0, n_after * 15, "reset_core, after the reset");
    expect_final_registers(n_after, 0, -1);
  endtask

  // The front-end reset falls in the middle of a symbol. Words keep coming
  // while the pin is low; right after it rises the front end is offered a
  // frame-start symbol on its first two edges, which it must ignore.
  task automatic fe_reset_in_symbol(input int symbol, input int word);
    logic [39:0] fake;
    #(3.0);
    rst_fe_n  = 1'b0;
    des_valid = 1'b1;
    des_data  = des_word[symbol * 30 + word];
    #(FE_RESET_MIN);
    rst_fe_n = 1'b1;
    for (int i = 0; i < gap_sym; i++)
      ordinal[i] = -1;
    for (int k = 0; k < 31; k++) begin
      fake        = des_word[symbol * 30 + (k == 0 ? 0 : k - 1)];
      fake[39:37] = k < 2 ? 3'b111 : 3'b000;
      if (k < 2)
        fake[36:32] = 5'h01;
      else begin
        fake[36]    = (k - 2) < 15;
        fake[35:32] = 4'((k - 2) % 15 + 1);
      end
      if (k > 0) begin
        @(posedge clk_fe);
        #(DRIVE_DELAY);
      end
      des_valid = 1'b1;
      des_data  = fake;
    end
    @(posedge clk_fe);
    #(DRIVE_DELAY);
    des_valid = 1'b0;
  endtask

  task automatic run_reset_fe();
    load_case("gap");
    if (gap_sym < 0)
      fail("case gap has no gap");
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    hook_symbol = gap_sym - frame_len / 2;
    hook_word   = 15;
    deadline_ns = 1.6 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    new_pass();
    send_symbols(0, gap_sym - 1);
    mark = got_count;
    for (int i = gap_sym; i < n_sym; i++)
      ordinal[i] = out_symbols + i - gap_sym;
    send_symbols(gap_sym, n_sym - 1);
    wait_words(mark + n_after * 15);
    settle();
    expect_prefix(0, mark, "reset_fe, before the reset");
    expect_total(mark + n_after * 15, "reset_fe");
    expect_words(mark, SOURCE_AFTER, 0, n_after * 15, "reset_fe, after the reset");
    expect_final_registers(out_symbols, 0, -1);
  endtask

  // -------------------------------------------------------------
  // Run: reset_reg
  // -------------------------------------------------------------
  // rst_reg_n cuts a read of MODULATION or a write that clears SYMBOL_COUNT.
  // The block may have performed the write or dropped it, and SYMBOL_COUNT
  // must show one or the other. A read of ID raised in the first clk_reg cycle
  // after the pin rises must then complete.
  task automatic reg_reset_during_access(input int position, input bit write);
    logic [31:0] value;
    bit          done;
    int          start_count;
    int          symbols;
    reg_abort   = 1'b0;
    start_count = out_symbols_done;
    fork
      reg_access(write, write ? ADDR_SYMBOL_COUNT : ADDR_MODULATION, 32'h0, value, done);
      begin
        wait (req_raised);
        repeat (position)
          @(posedge clk_reg);
        #(5.0);
        pulse_reg_reset();
      end
    join
    wait (rst_reg_n);
    reg_abort = 1'b0;
    reg_access(1'b0, ADDR_ID, 32'h0, value, done, 1'b1);
    if (!done || value != ID_VALUE)
      fail($sformatf("the read of ID raised right after rst_reg_n rose returned %08h", value));
    reg_expect(ADDR_SCRAMBLING, shadow_code);
    reg_expect(ADDR_MODULATION, 32'(shadow_modulation));
    if (write) begin
      reg_read(ADDR_SYMBOL_COUNT, value);
      symbols = out_symbols_done - symbol_count_base;
      if (value <= 32'(out_symbols_done - start_count + 1)) begin
        symbol_count_base = start_count;
        note($sformatf("reset at position %0d: the cut write was performed", position));
      end else if (value < 32'(symbols - 1) || value > 32'(symbols + 1))
        fail($sformatf("SYMBOL_COUNT reads %0d after a cut clear, %0d symbols were sent", value,
                       symbols));
      else
        note($sformatf("reset at position %0d: the cut write was dropped", position));
    end
  endtask

  task automatic run_reset_reg();
    load_case("gap");
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    ready_mode  = READY_RANDOM;
    deadline_ns = 1.6 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
    power_on_reset();
    new_pass();
    symbol_count_base = 0;
    fork
      send_symbols(0, n_sym - 1);
      begin
        wait (current_symbol == frame_len + 6);
        reg_reset_during_access(2, 1'b1);
        wait (current_symbol == frame_len + 12);
        reg_reset_during_access(1, 1'b0);
      end
    join
    wait_words(n_out * 15);
    settle();
    expect_total(n_out * 15, "reset_reg");
    expect_words(0, SOURCE_EXP, 0, n_out * 15, "reset_reg");
    expect_final_registers(n_out - symbol_count_base, 0, lag_symbols(first_out, n_sym - 1));
  endtask

  // -------------------------------------------------------------
  // Short passes for reset_all and reset_cross
  // -------------------------------------------------------------
  // A pass replays symbols 0 to count-1 of the case from a fresh frame start,
  // with its register writes and updates, and checks that the output begins
  // exp.hex.
  task automatic short_pass(input int count, input string what);
    int from;
    new_pass();
    from = got_count;
    send_symbols(0, count - 1);
    wait_words(from + (count - 2 - first_out) * 15);
    settle(2);
    expect_total(from + (count - 2 - first_out) * 15, what);
    expect_words(from, SOURCE_EXP, 0, (count - 2 - first_out) * 15, what);
  endtask

  // -------------------------------------------------------------
  // Run: reset_all
  // -------------------------------------------------------------
  task automatic run_reset_all();
    load_case("gap");
    if (first_out != 0)
      fail("case gap does not give output from symbol 0");
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    deadline_ns = 600000.0;

    // all three together, from a random start
    power_on_reset();
    expect_reset_registers();
    short_pass(10, "reset_all, after all three resets");
    expect_final_registers(8, 0, -1);

    // core alone
    #(7.1);
    pulse_core_reset();
    symbol_count_base = out_symbols_done;
    repeat (4)
      @(posedge clk_reg);
    expect_reset_registers();
    short_pass(10, "reset_all, after rst_core_n");
    expect_final_registers(8, 0, -1);

    // front end alone, then the register port alone while symbols flow
    #(5.3);
    pulse_fe_reset();
    repeat (4)
      @(posedge clk_fe);
    reg_expect(ADDR_SCRAMBLING, shadow_code);
    reg_expect(ADDR_MODULATION, 32'(shadow_modulation));
    fork
      short_pass(10, "reset_all, after rst_fe_n");
      begin
        wait (current_symbol == 5);
        reg_reset_during_access(3, 1'b1);
      end
    join
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_SYMBOL_COUNT, 32'(out_symbols_done - symbol_count_base));
  endtask

  // -------------------------------------------------------------
  // Run: reset_cross
  // -------------------------------------------------------------
  // rst_core_n falls at each clk_reg cycle of a write to SCRAMBLING_CODE, for
  // the minimum length or five times that. The write either lands before the
  // reset, which then clears it, or is held and performed after it.
  task automatic core_reset_across_access(input int position);
    logic [31:0] value;
    bit          done;
    int          start;
    start = ack_count;
    fork
      reg_access(1'b1, ADDR_SCRAMBLING, 32'h0000_0200, value, done);
      begin
        wait (req_raised);
        repeat (position)
          @(posedge clk_reg);
        #(7.0);
        acks_at_fall = ack_count;
        rst_core_n   = 1'b0;
        #(position % 2 == 0 ? CORE_RESET_MIN : 5.0 * CORE_RESET_MIN);
        rst_core_n = 1'b1;
      end
    join
    reg_read(ADDR_SCRAMBLING, value);
    if (acks_at_fall > start && value != 32'h0)
      fail($sformatf("position %0d: SCRAMBLING_CODE reads %08h, %s", position, value,
                     "the reset after the write did not clear it"));
    if (value != 32'h0 && value != 32'h200)
      fail($sformatf("position %0d: SCRAMBLING_CODE reads %08h", position, value));
    if (value == 32'h0)
      note($sformatf("rst_core_n at position %0d cleared the write", position));
    else
      note($sformatf("rst_core_n at position %0d held the write, performed after it", position));
    reg_expect(ADDR_SYMBOL_COUNT, 32'h0);
    reg_expect(ADDR_MODULATION, 32'h0);
  endtask

  // rst_fe_n falls at an offset in clk_fe cycles from the edge that takes the
  // last word of a symbol.
  task automatic fe_reset_near_store(input int symbol, input int offset);
    int from;
    int words;
    new_pass();
    from = got_count;
    fork
      send_symbols(0, symbol);
      begin
        wait (current_symbol == symbol);
        while (fe_cycle < first_word_cycle[symbol] + 30 + offset)
          @(posedge clk_fe);
        #(5.1);
        stream_stop = 1'b1;
        pulse_fe_reset();
      end
    join
    settle(2);
    words = got_count - from;
    expect_prefix(from, got_count, $sformatf("reset_cross, rst_fe_n at offset %0d", offset));
    if (words < 2 * 15)
      fail($sformatf("offset %0d: only %0d words before the front-end reset", offset, words));
  endtask

  task automatic run_reset_cross();
    load_case("gap");
    if (first_out != 0)
      fail("case gap does not give output from symbol 0");
    for (int i = 0; i < n_sym; i++)
      fe_period[i] = NOMINAL_PERIOD;
    deadline_ns = 2500000.0;
    power_on_reset();

    // rst_reg_n at each cycle of an access, with symbols flowing
    symbol_count_base = 0;
    fork
      short_pass(14, "reset_cross, rst_reg_n across accesses");
      begin
        wait (current_symbol >= 6);
        for (int p = 0; p < 10; p++) begin
          reg_reset_during_access(p, p % 2 == 0);
          repeat (3)
            @(posedge clk_reg);
        end
      end
    join

    // rst_core_n at each cycle of an access
    for (int p = 0; p < 10; p++) begin
      core_reset_across_access(p);
      short_pass(6, $sformatf("reset_cross, after rst_core_n at position %0d", p));
    end

    // rst_fe_n around the completion of a symbol, after one that clears the
    // symbols held from the last pass
    pulse_fe_reset();
    for (int offset = -3; offset <= 6; offset++)
      fe_reset_near_store(5, offset);
    short_pass(8, "reset_cross, after the last front-end reset");
    reg_expect(ADDR_ID, ID_VALUE);
  endtask

  // -------------------------------------------------------------
  // Main sequence
  // -------------------------------------------------------------
  initial begin : main
    int seed;

    // pins and bench state at time zero
    rst_core_n        = 1'b1;
    rst_fe_n          = 1'b1;
    rst_reg_n         = 1'b1;
    des_valid         = 1'b0;
    des_data          = 40'h0;
    ch_valid          = 1'b0;
    ch_data           = 48'h0;
    sym_ready         = 1'b1;
    reg_req           = 1'b0;
    reg_we            = 1'b0;
    reg_addr          = 16'h0;
    reg_wdata         = 32'h0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = 8'h0;
    failed            = 1'b0;
    deadline_ns       = 100000.0;
    core_cycle        = 0;
    fe_cycle          = 0;
    reg_cycle         = 0;
    got_count         = 0;
    out_symbols       = 0;
    out_symbols_done  = 0;
    next_code         = 1;
    symbol_modulation = 2'd0;
    last_valid        = 1'b0;
    last_ready        = 1'b0;
    last_data         = 32'h0;
    core_low          = 3'b000;
    ready_mode        = READY_HIGH;
    ready_left        = 0;
    ready_level       = 1'b1;
    last_req          = 1'b0;
    last_we           = 1'b0;
    last_ack          = 1'b0;
    last_rdata        = 32'h0;
    reg_low           = 3'b000;
    core_low_reg      = 0;
    handshake_exempt  = 4;
    rdata_exempt      = 6;
    ack_count         = 0;
    acks_at_fall      = 0;
    reg_lock          = 1'b0;
    reg_abort         = 1'b0;
    req_raised        = 1'b0;
    shadow_code       = 32'h0;
    shadow_modulation = 2'd0;
    code_ready_ns     = 0.0;
    code_wait_skip    = -1;
    modulation_ack_ns = -1.0e9;
    drop_known        = 1'b0;
    last_stored       = -1;
    ch_hold           = 1'b0;
    ch_gaps           = 1'b0;
    word_gaps         = 1'b0;
    word_spread       = 1'b0;
    zero_words        = 1'b0;
    stream_stop       = 1'b0;
    current_symbol    = -1;
    current_word      = 0;
    hook_symbol       = -1;
    hook_word         = -1;
    stall_start       = -1;
    short_stall       = -1;
    cleared_symbols   = 0;
    symbol_count_base = 0;
    fade_symbol       = -1;
    mark              = 0;
    n_sym             = 0;
    n_upd             = 0;
    n_reg             = 0;

    // plusargs
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 32'h1;
    hook_run = test_name;
    note($sformatf("run %s, seed %0d", test_name, seed));

    case (test_name)
      "workload":    run_workload();
      "reset_core":  run_reset_core();
      "reset_fe":    run_reset_fe();
      "reset_reg":   run_reset_reg();
      "reset_all":   run_reset_all();
      "reset_cross": run_reset_cross();
      "stall":       run_stall();
      "channel":     run_channel();
      "mixed":       run_mixed();
      "large":       run_large();
      "registers":   run_registers();
      default:       fail({"unknown run ", test_name});
    endcase

    note($sformatf("%0d soft-symbol words checked", got_count));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  /* verilator public_off */

endmodule
