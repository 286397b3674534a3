--- a/tb/pdsch_jd_tb.sv
+++ b/tb/pdsch_jd_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [15:0] ADDR_DROP_COUNT   = 16'h0010;
   localparam logic [15:0] ADDR_LAG_COUNT    = 16'h0014;
   localparam logic [15:0] ADDR_SYMBOL_COUNT = 16'h0018;
-  localparam logic [31:0] ID_VALUE          = 32'h4A44_0100;
+  localparam logic [31:0] ID_VALUE          = 32'h4A44_0101;
 
   localparam int BIT_ZERO_DIAGONAL = 0;
   localparam int BIT_DROPPED       = 1;
@@ -501,6 +501,7 @@
   localparam int READY_HIGH   = 0;
   localparam int READY_LOW    = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_BENCH  = 3;
 
   int ready_mode;
   int ready_left;
@@ -510,6 +511,8 @@
     case (ready_mode)
       READY_HIGH: sym_ready <= 1'b1;
       READY_LOW:  sym_ready <= 1'b0;
+      READY_BENCH: begin
+      end
       default: begin
         if (ready_left <= 0) begin
           ready_level = !ready_level;
@@ -576,6 +579,56 @@
     last_rdata = reg_rdata;
   end
 
+  // -------------------------------------------------------------
+  // Counters read so far
+  // -------------------------------------------------------------
+  // DROP_COUNT, LAG_COUNT and SYMBOL_COUNT clear on a read, so the bench
+  // sums the values read since the counter was last cleared by a write or a
+  // core reset, and compares the sum with the events seen at the ports.
+  localparam int COUNT_DROP   = 0;
+  localparam int COUNT_LAG    = 1;
+  localparam int COUNT_SYMBOL = 2;
+
+  longint counter_taken   [3];
+  longint counter_written [3];
+
+  function automatic int counter_index(input logic [15:0] address);
+    case (address)
+      ADDR_DROP_COUNT:   return COUNT_DROP;
+      ADDR_LAG_COUNT:    return COUNT_LAG;
+      ADDR_SYMBOL_COUNT: return COUNT_SYMBOL;
+      default:           return -1;
+    endcase
+  endfunction
+
+  function automatic void count_access(input bit write, input logic [15:0] address,
+                                      input logic [31:0] value, input bit done);
+    int index;
+    index = counter_index(address);
+    if (index < 0 || !done)
+      return;
+    if (write) begin
+      counter_written[index] = counter_taken[index];
+      counter_taken[index]   = 0;
+    end else
+      counter_taken[index] += longint'(value);
+  endfunction
+
+  always @(negedge rst_core_n)
+    for (int k = 0; k < 3; k++) begin
+      counter_taken[k]   = 0;
+      counter_written[k] = 0;
+    end
+
+  // The sum of the reads of a counter, this read included, must be wanted
+  task automatic expect_counter_total(input logic [15:0] address, input longint wanted);
+    logic [31:0] value;
+    reg_read(address, value);
+    if (counter_taken[counter_index(address)] != wanted)
+      fail($sformatf("register %04h sums to %0d over its reads, the last %0d; %0d expected",
+                     address, counter_taken[counter_index(address)], value, wanted));
+  endtask
+
   bit          reg_lock;
   bit          reg_abort;
   bit          req_raised;
@@ -684,6 +737,7 @@
     wait (!host_busy);
     value    = host_value;
     done     = host_done;
+    count_access(write, address, value, done);
     reg_lock = 1'b0;
   endtask
 
@@ -1151,17 +1205,18 @@
     shadow_modulation = 2'd0;
   endtask
 
-  // Counters and STATUS once the stream has ended. zero_diagonal is set only
-  // where a symbol took an entry that zeroes every diagonal, as no other
-  // entry of the cases gives a zero or negative one.
+  // Counters and STATUS once the stream has ended, the counts being those
+  // since the last write or core reset. zero_diagonal is set only where a
+  // symbol took an entry that zeroes every diagonal, as no other entry of the
+  // cases gives a zero or negative one.
   task automatic expect_final_registers(input int symbols, input int drops, input int lags);
     logic [31:0] status;
     bit          zero;
     zero = first_out >= 0 && first_fade(first_out, n_sym - 1) >= 0;
-    reg_expect(ADDR_SYMBOL_COUNT, 32'(symbols));
-    reg_expect(ADDR_DROP_COUNT, 32'(drops));
+    expect_counter_total(ADDR_SYMBOL_COUNT, symbols);
+    expect_counter_total(ADDR_DROP_COUNT, drops);
     if (lags >= 0)
-      reg_expect(ADDR_LAG_COUNT, 32'(lags));
+      expect_counter_total(ADDR_LAG_COUNT, lags);
     reg_read(ADDR_STATUS, status);
     if (status[BIT_ZERO_DIAGONAL] != zero || status[BIT_DROPPED] != (drops != 0)
         || status[BIT_CODE_BUSY]
@@ -1187,19 +1242,20 @@
       "channel":
         if (symbol == 4 || symbol == first_out - 2)
           reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0200);
-      "stall": begin
-        if (symbol == stall_start)
-          ready_mode = READY_LOW;
-        // Ready returns mid-frame: the front end must still drop up to the next frame start
-        if (symbol == gap_sym - 4)
-          ready_mode = READY_HIGH;
-        if (symbol == gap_sym)
-          end_long_stall();
-        if (symbol == short_stall)
-          ready_mode = READY_LOW;
-        if (symbol == short_stall + 10)
-          ready_mode = READY_HIGH;
-      end
+      "stall_counters":
+        if (stall_start >= 0) begin
+          if (symbol == stall_start)
+            ready_mode = READY_LOW;
+          // Ready returns mid-frame: the front end must still drop up to the next frame start
+          if (symbol == gap_sym - 4)
+            ready_mode = READY_HIGH;
+          if (symbol == gap_sym)
+            end_long_stall();
+          if (symbol == short_stall)
+            ready_mode = READY_LOW;
+          if (symbol == short_stall + 10)
+            ready_mode = READY_HIGH;
+        end
       "registers":
         register_checks(symbol);
       "large":
@@ -1597,6 +1653,7 @@
     logic [31:0] again;
     int          lags;
     int          received;
+    longint      first;
     if (symbol == 0) begin
       reg_expect(ADDR_ID, ID_VALUE);
       reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FEFF);
@@ -1636,23 +1693,26 @@
       reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
       reg_expect(ADDR_DROP_COUNT, 32'h0);
       reg_read(ADDR_LAG_COUNT, value);
-      if (value < 32'(lag_symbols(first_out, symbol - 4))
-          || value > 32'(lag_symbols(first_out, symbol)))
-        fail($sformatf("LAG_COUNT reads %0d before symbol %0d", value, symbol));
+      if (counter_taken[COUNT_LAG] < lag_symbols(first_out, symbol - 4)
+          || counter_taken[COUNT_LAG] > lag_symbols(first_out, symbol))
+        fail($sformatf("LAG_COUNT sums to %0d before symbol %0d", counter_taken[COUNT_LAG],
+                       symbol));
     end
     if (symbol == 30) begin
       received = out_symbols_done;
       reg_read(ADDR_SYMBOL_COUNT, value);
+      first    = counter_taken[COUNT_SYMBOL];
       reg_read(ADDR_SYMBOL_COUNT, again);
-      if (value < 32'(received) || again < value || again > 32'(out_symbols))
-        fail($sformatf("SYMBOL_COUNT reads %0d then %0d with %0d to %0d symbols received", value,
-                       again, received, out_symbols));
+      if (first < received || counter_taken[COUNT_SYMBOL] > out_symbols)
+        fail($sformatf("SYMBOL_COUNT reads %0d then %0d, sums %0d then %0d, with %0d to %0d %s",
+                       value, again, first, counter_taken[COUNT_SYMBOL], received, out_symbols,
+                       "symbols received"));
     end
     if (symbol == n_sym - 24 && lag_symbols(first_out, symbol - 4) > 0) begin
       lags = lag_symbols(first_out, symbol - 4);
       if (lag_symbols(first_out, n_sym - 1) != lags)
         fail("the case has lag symbols late in the stream, too late for the LAG_COUNT check");
-      reg_expect(ADDR_LAG_COUNT, 32'(lags));
+      expect_counter_total(ADDR_LAG_COUNT, lags);
       reg_expect(ADDR_STATUS, 32'h0000_0204, 32'h0000_0306);
       reg_write(ADDR_STATUS, 32'h0000_0304);
       reg_expect(ADDR_STATUS, 32'h0000_0200, 32'h0000_0306);
@@ -1736,9 +1796,9 @@
     reg_read(ADDR_STATUS, status);
     note($sformatf("DROP_COUNT reads %0d before the burst of %0d words and %0d after it",
                    first_read, BURST_WORDS, second_read));
-    if (second_read - first_read != 32'(BURST_WORDS))
-      fail($sformatf("DROP_COUNT rose from %0d to %0d over a burst of %0d drops", first_read,
-                     second_read, BURST_WORDS));
+    if (second_read != 32'(BURST_WORDS))
+      fail($sformatf("DROP_COUNT reads %0d after a burst of %0d drops, %0d before it", second_read,
+                     BURST_WORDS, first_read));
     if (!status[BIT_DROPPED])
       fail($sformatf("STATUS reads %08h after a burst of drops", status));
 
@@ -1751,40 +1811,163 @@
   endtask
 
   // -------------------------------------------------------------
-  // Run: stall
+  // Counter events from the ports
   // -------------------------------------------------------------
-  // Release the long stall after the last symbol of frame 1 has arrived, find
-  // the last stored symbol from DROP_COUNT, and let the engine work off the
-  // backlog before the next frame starts, so that the short stall later runs
-  // from an empty history.
+  // A frame_start flag on an output symbol that does not start a frame marks
+  // a resumption after a drop: the symbols from there to the next frame start
+  // were offered but never stored. The walk starts at output word walk_from
+  // with symbol first_out of the case.
+  int walk_from;
+  bit sym_dropped [MAX_SYMBOLS];
+
+  function automatic int port_drops();
+    int symbol;
+    int next;
+    int drops;
+    for (int i = 0; i < MAX_SYMBOLS; i++)
+      sym_dropped[i] = 1'b0;
+    symbol = first_out;
+    drops  = 0;
+    for (int k = walk_from; k + 15 <= got_count && symbol >= 0 && symbol < n_sym; k += 15) begin
+      if (got_word[k][29] && !sym_frame_start[symbol]) begin
+        next = symbol;
+        while (next < n_sym && !sym_frame_start[next])
+          next++;
+        for (int i = symbol; i < next; i++)
+          sym_dropped[i] = 1'b1;
+        drops += next - symbol;
+        symbol = next;
+      end
+      symbol++;
+    end
+    return drops;
+  endfunction
+
+  function automatic int stored_lags();
+    int count;
+    void'(port_drops());
+    count = 0;
+    for (int i = first_out; i >= 0 && i < n_sym; i++)
+      if (!sym_dropped[i])
+        count += lag_symbols(i, i);
+    return count;
+  endfunction
+
+  // -------------------------------------------------------------
+  // Run: stall_counters
+  // -------------------------------------------------------------
+  // Release the long stall after the last symbol of frame 1 has arrived, and
+  // let the engine work off the backlog before the next frame starts, so that
+  // the short stall later runs from an empty history. Once the output has run
+  // dry it ends two symbols before the last stored one, which wait for the
+  // symbols after them.
   task automatic end_long_stall();
     logic [31:0] drops;
     logic [31:0] status;
+    int          seen;
     ready_mode = READY_HIGH;
+    do begin
+      seen = out_symbols;
+      repeat (3 * SYMBOL_CYCLES)
+        @(posedge clk_core);
+    end while (out_symbols != seen || out_symbols_done != out_symbols);
+    last_stored = first_out + out_symbols + 1;
     reg_read(ADDR_DROP_COUNT, drops);
     reg_read(ADDR_STATUS, status);
-    note($sformatf("after the long stall DROP_COUNT reads %0d and STATUS %08h", drops, status));
-    if (drops == 0 || drops > 32'(gap_sym - stall_start))
-      fail($sformatf("DROP_COUNT reads %0d after a stall of %0d symbols", drops,
-                     gap_sym - stall_start));
+    note($sformatf("after the long stall DROP_COUNT reads %0d, sums to %0d, and STATUS %08h",
+                   drops, counter_taken[COUNT_DROP], status));
+    if (counter_taken[COUNT_DROP] != gap_sym - 1 - last_stored
+        || counter_taken[COUNT_DROP] > gap_sym - stall_start)
+      fail($sformatf("DROP_COUNT sums to %0d after a stall of %0d symbols, %0d dropped",
+                     counter_taken[COUNT_DROP], gap_sym - stall_start,
+                     gap_sym - 1 - last_stored));
     if (!status[BIT_DROPPED])
       fail("STATUS.dropped is clear after a drop");
-    last_stored = gap_sym - 1 - int'(drops);
     drop_known = 1'b1;
     for (int i = last_stored + 1; i < gap_sym; i++)
       ordinal[i] = -1;
     for (int i = gap_sym; i < n_sym; i++)
       ordinal[i] = last_stored - first_out + 1 + i - gap_sym;
-    while (out_symbols < last_stored - 2 - first_out + 1)
-      @(posedge clk_core);
     reg_write(ADDR_STATUS, 32'h0000_0002);
     reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0002);
     reg_write(ADDR_DROP_COUNT, 32'h0);
     reg_expect(ADDR_DROP_COUNT, 32'h0);
   endtask
 
-  task automatic run_stall();
+  // Reads the counters in turn while the stream runs. The sum of the reads of
+  // SYMBOL_COUNT must lie between the symbols sent sent_before and after each read.
+  bit reader_on;
+  int reads_made;
+
+  task automatic counter_reader();
+    logic [15:0] counters [3] = '{ADDR_DROP_COUNT, ADDR_LAG_COUNT, ADDR_SYMBOL_COUNT};
+    logic [31:0] value;
+    longint      sent_before;
+    for (int k = 0; reader_on; k++) begin
+      sent_before = out_symbols_done - symbol_count_base;
+      reg_read(counters[k % 3], value);
+      reads_made++;
+      if (k % 3 == COUNT_SYMBOL && (counter_taken[COUNT_SYMBOL] < sent_before
+          || counter_taken[COUNT_SYMBOL] > out_symbols_done - symbol_count_base))
+        fail($sformatf("SYMBOL_COUNT sums to %0d, %0d to %0d symbols were sent",
+                       counter_taken[COUNT_SYMBOL], sent_before, out_symbols_done - symbol_count_base));
+      repeat (random_range(20, 400))
+        @(posedge clk_core);
+    end
+  endtask
+
+  // The last word of each symbol is held by sym_ready while SYMBOL_COUNT is
+  // read, and released a number of clk_core cycles after the request that
+  // steps through the access from symbol to symbol, so that symbol_sent meets
+  // the clearing read in one of them. DROP_COUNT and LAG_COUNT are read in
+  // between.
+  localparam int WALK_CYCLES = 30;
+
+  task automatic walk_reads();
+    logic [31:0] value;
+    longint      held;
+    for (int trial = 0; reader_on; trial++) begin
+      do begin
+        @(posedge clk_core);
+        #(DRIVE_DELAY);
+      end while (reader_on && next_code != 15);
+      if (!reader_on)
+        break;
+      sym_ready = 1'b0;
+      while (!(sym_valid && sym_data[27:24] == 4'd15)) begin
+        @(posedge clk_core);
+        #(DRIVE_DELAY);
+      end
+      held = out_symbols_done - symbol_count_base;
+      fork
+        reg_read(ADDR_SYMBOL_COUNT, value);
+        begin
+          wait (req_raised && host_address == ADDR_SYMBOL_COUNT && !host_write);
+          repeat (trial % WALK_CYCLES)
+            @(posedge clk_core);
+          #(DRIVE_DELAY);
+          sym_ready = 1'b1;
+        end
+      join
+      reads_made++;
+      if (counter_taken[COUNT_SYMBOL] != held && counter_taken[COUNT_SYMBOL] != held + 1)
+        fail($sformatf("SYMBOL_COUNT sums to %0d with the last word of symbol %0d held",
+                       counter_taken[COUNT_SYMBOL], held + 1));
+      reg_read(trial % 2 == 0 ? ADDR_LAG_COUNT : ADDR_DROP_COUNT, value);
+      reads_made++;
+    end
+    sym_ready = 1'b1;
+  endtask
+
+  // The stall run on case gap, with the counters read throughout: the long
+  // stall drops symbols. Then, after a core reset, case mixed brings lag
+  // symbols while the last word of each symbol is walked across a read of
+  // SYMBOL_COUNT. Each part ends with one more read of every counter, and the
+  // sums must match the events seen at the ports.
+  task automatic run_stall_counters();
     int prefix;
+    int from;
+    int drops;
     load_case("gap");
     if (gap_sym < 0 || last_first < 0 || first_out != 0)
       fail("case gap has no gap or does not start at symbol 0");
@@ -1794,22 +1977,78 @@
     short_stall = gap_sym + frame_len + 2;
     if (stall_start <= last_first || short_stall + 12 >= n_sym)
       fail("case gap is too short for the two stalls");
-    deadline_ns = 2.2 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 60000.0;
+    deadline_ns = 4.0 * n_sym * NOMINAL_PERIOD * FE_PERIOD + 120000.0;
     power_on_reset();
     new_pass();
-    send_symbols(0, n_sym - 1);
+    walk_from         = 0;
+    symbol_count_base = 0;
+    reads_made        = 0;
+    reader_on         = 1'b1;
+    fork
+      begin
+        send_symbols(0, n_sym - 1);
+        reader_on = 1'b0;
+      end
+      counter_reader();
+    join
     prefix = (last_stored - first_out) * 15;
     wait_words(prefix + 15 + n_after * 15);
     settle();
-    expect_total(prefix + 15 + n_after * 15, "stall");
-    expect_words(0, SOURCE_EXP, 0, prefix, "stall, before the drop");
+    expect_total(prefix + 15 + n_after * 15, "stall_counters");
+    expect_words(0, SOURCE_EXP, 0, prefix, "stall_counters, before the drop");
     expect_words(prefix, SOURCE_LAST, (last_stored - last_first) * 15, 15,
-                 "stall, last stored symbol");
-    expect_words(prefix + 15, SOURCE_AFTER, 0, n_after * 15, "stall, after the gap");
-    note($sformatf("stall: symbols %0d to %0d dropped", last_stored + 1, gap_sym - 1));
-    expect_final_registers(out_symbols, 0, -1);
-    slots_behind_stall("stall, case slots");
-    code_behind_stall("stall, case code_stall");
+                 "stall_counters, last stored symbol");
+    expect_words(prefix + 15, SOURCE_AFTER, 0, n_after * 15, "stall_counters, after the gap");
+    note($sformatf("stall_counters: symbols %0d to %0d dropped", last_stored + 1, gap_sym - 1));
+    drops = port_drops();
+    expect_final_registers(out_symbols, 0, stored_lags());
+    if (counter_written[COUNT_DROP] + counter_taken[COUNT_DROP] != drops)
+      fail($sformatf("DROP_COUNT sums to %0d, %0d symbols were dropped",
+                     counter_written[COUNT_DROP] + counter_taken[COUNT_DROP], drops));
+    note($sformatf("stall_counters: %0d reads sum to %0d symbols and %0d drops", reads_made,
+                   counter_taken[COUNT_SYMBOL], drops));
+
+    // lag symbols and the walk
+    pulse_core_reset();
+    repeat (4)
+      @(posedge clk_reg);
+    expect_reset_registers();
+    load_case("mixed");
+    if (lag_symbols(first_out, n_sym - 1) == 0)
+      fail("case mixed has no lag symbols");
+    for (int i = 0; i < n_sym; i++)
+      fe_period[i] = NOMINAL_PERIOD;
+    stall_start       = -1;
+    short_stall       = -1;
+    drop_known        = 1'b0;
+    last_stored       = -1;
+    from              = got_count;
+    walk_from         = got_count;
+    symbol_count_base = out_symbols_done;
+    reads_made        = 0;
+    ready_mode        = READY_BENCH;
+    reader_on         = 1'b1;
+    new_pass();
+    fork
+      begin
+        send_symbols(0, n_sym - 1);
+        reader_on = 1'b0;
+      end
+      walk_reads();
+    join
+    wait_words(from + n_out * 15);
+    settle();
+    expect_total(from + n_out * 15, "stall_counters, case mixed");
+    expect_words(from, SOURCE_EXP, 0, n_out * 15, "stall_counters, case mixed");
+    expect_final_registers(n_out, port_drops(), stored_lags());
+    note($sformatf("stall_counters: %0d reads sum to %0d symbols and %0d lag symbols", reads_made,
+                   counter_taken[COUNT_SYMBOL], counter_taken[COUNT_LAG]));
+
+    slots_behind_stall("stall_counters, case slots");
+    code_behind_stall("stall_counters, case code_stall");
+
+    // ID last, so that a block with the released counters fails on their sums first
+    reg_expect(ADDR_ID, ID_VALUE);
   endtask
 
   // Case code_stall after a power-on reset: sym_ready falls at the first word
@@ -2030,19 +2269,45 @@
   // -------------------------------------------------------------
   // Run: reset_reg
   // -------------------------------------------------------------
-  // rst_reg_n cuts a read of MODULATION or a write that clears SYMBOL_COUNT.
-  // The block may have performed the write or dropped it, and SYMBOL_COUNT
-  // must show one or the other. A read of ID raised in the first clk_reg cycle
-  // after the pin rises must then complete.
-  task automatic reg_reset_during_access(input int position, input bit write);
+  // Events seen at the ports since the counter was last cleared by a write or
+  // a core reset. Only SYMBOL_COUNT is written in the runs that cut accesses,
+  // and their case has no lag symbols.
+  function automatic longint counter_events(input int index);
+    case (index)
+      COUNT_SYMBOL: return out_symbols_done - symbol_count_base;
+      COUNT_DROP:   return port_drops();
+      default:      return 0;
+    endcase
+  endfunction
+
+  // rst_reg_n cuts a read of MODULATION, a write that clears SYMBOL_COUNT or
+  // a read of a counter, while sym_ready is held low so that no symbol leaves
+  // around the cut. An access that did not complete was either performed or
+  // dropped, and the next read of the counter must show one or the other: a
+  // performed write or read clears it, and the counts of a performed read go
+  // with its lost data. A read of ID raised in the first clk_reg cycle after
+  // the pin rises must then complete.
+  task automatic reg_reset_during_access(input int position, input bit write,
+                                         input logic [15:0] address);
     logic [31:0] value;
     bit          done;
-    int          start_count;
-    int          symbols;
-    reg_abort   = 1'b0;
-    start_count = out_symbols_done;
+    int          index;
+    int          mode;
+    longint      held;
+    string       kind;
+    kind  = "read";
+    index = counter_index(address);
+    if (write)
+      kind = "write";
+    if (write && index != COUNT_SYMBOL)
+      fail($sformatf("a cut write of %04h is not checked", address));
+    mode       = ready_mode;
+    ready_mode = READY_LOW;
+    repeat (8)
+      @(posedge clk_core);
+    reg_abort = 1'b0;
     fork
-      reg_access(write, write ? ADDR_SYMBOL_COUNT : ADDR_MODULATION, 32'h0, value, done);
+      reg_access(write, address, 32'h0, value, done);
       begin
         wait (req_raised);
         repeat (position)
@@ -2051,6 +2316,9 @@
         pulse_reg_reset();
       end
     join
+    if (write && done)
+      symbol_count_base = out_symbols_done;
+    held = index < 0 ? 0 : counter_events(index) - counter_taken[index];
     wait (rst_reg_n);
     reg_abort = 1'b0;
     reg_access(1'b0, ADDR_ID, 32'h0, value, done, 1'b1);
@@ -2058,22 +2326,32 @@
       fail($sformatf("the read of ID raised right after rst_reg_n rose returned %08h", value));
     reg_expect(ADDR_SCRAMBLING, shadow_code);
     reg_expect(ADDR_MODULATION, 32'(shadow_modulation));
-    if (write) begin
-      reg_read(ADDR_SYMBOL_COUNT, value);
-      symbols = out_symbols_done - symbol_count_base;
-      if (value <= 32'(out_symbols_done - start_count + 1)) begin
-        symbol_count_base = start_count;
-        note($sformatf("reset at position %0d: the cut write was performed", position));
-      end else if (value < 32'(symbols - 1) || value > 32'(symbols + 1))
-        fail($sformatf("SYMBOL_COUNT reads %0d after a cut clear, %0d symbols were sent", value,
-                       symbols));
+    if (index >= 0) begin
+      reg_read(address, value);
+      if (held != 0 && value == 32'h0) begin
+        note($sformatf("reset at position %0d: the cut %s of %04h was performed, %0d counts lost",
+                       position, kind, address, held));
+        if (write) begin
+          symbol_count_base    = out_symbols_done;
+          counter_taken[index] = 0;
+        end else
+          counter_taken[index] += held;
+      end else if (longint'(value) == held)
+        note($sformatf("reset at position %0d: the %s of %04h left %0d counts", position, kind,
+                       address, held));
       else
-        note($sformatf("reset at position %0d: the cut write was dropped", position));
+        fail($sformatf("register %04h reads %0d after a cut %s, the counter held %0d", address,
+                       value, kind, held));
     end
+    ready_mode = mode;
   endtask
 
   task automatic run_reset_reg();
+    logic [15:0] counters [3] = '{ADDR_DROP_COUNT, ADDR_LAG_COUNT, ADDR_SYMBOL_COUNT};
+    int          sent;
     load_case("gap");
+    if (lag_symbols(first_out, n_sym - 1) != 0)
+      fail("case gap has lag symbols, which the cut reads of LAG_COUNT do not allow for");
     for (int i = 0; i < n_sym; i++)
       fe_period[i] = NOMINAL_PERIOD;
     ready_mode  = READY_RANDOM;
@@ -2085,16 +2363,28 @@
       send_symbols(0, n_sym - 1);
       begin
         wait (current_symbol == frame_len + 6);
-        reg_reset_during_access(2, 1'b1);
+        reg_reset_during_access(2, 1'b1, ADDR_SYMBOL_COUNT);
         wait (current_symbol == frame_len + 12);
-        reg_reset_during_access(1, 1'b0);
+        reg_reset_during_access(1, 1'b0, ADDR_MODULATION);
+
+        // a cut read of each counter at every clk_reg cycle of the access
+        for (int p = 0; p < 8; p++)
+          foreach (counters[k]) begin
+            sent = out_symbols_done;
+            while (out_symbols_done == sent && current_symbol < n_sym - 6)
+              @(posedge clk_core);
+            reg_reset_during_access(p, 1'b0, counters[k]);
+          end
+        if (current_symbol >= n_sym - 6)
+          fail("the stream ended before the cut reads of the counters");
       end
     join
     wait_words(n_out * 15);
     settle();
     expect_total(n_out * 15, "reset_reg");
     expect_words(0, SOURCE_EXP, 0, n_out * 15, "reset_reg");
-    expect_final_registers(n_out - symbol_count_base, 0, lag_symbols(first_out, n_sym - 1));
+    expect_final_registers(n_out - symbol_count_base, port_drops(),
+                           lag_symbols(first_out, n_sym - 1));
   endtask
 
   // -------------------------------------------------------------
@@ -2152,11 +2442,11 @@
       short_pass(10, "reset_all, after rst_fe_n");
       begin
         wait (current_symbol == 5);
-        reg_reset_during_access(3, 1'b1);
+        reg_reset_during_access(3, 1'b1, ADDR_SYMBOL_COUNT);
       end
     join
     reg_expect(ADDR_ID, ID_VALUE);
-    reg_expect(ADDR_SYMBOL_COUNT, 32'(out_symbols_done - symbol_count_base));
+    expect_counter_total(ADDR_SYMBOL_COUNT, out_symbols_done - symbol_count_base);
   endtask
 
   // -------------------------------------------------------------
@@ -2238,7 +2528,8 @@
       begin
         wait (current_symbol >= 6);
         for (int p = 0; p < 10; p++) begin
-          reg_reset_during_access(p, p % 2 == 0);
+          reg_reset_during_access(p, p % 2 == 0,
+                                  p % 2 == 0 ? ADDR_SYMBOL_COUNT : ADDR_MODULATION);
           repeat (3)
             @(posedge clk_reg);
         end
@@ -2334,6 +2625,9 @@
     cleared_symbols   = 0;
     symbol_count_base = 0;
     fade_symbol       = -1;
+    walk_from         = 0;
+    reader_on         = 1'b0;
+    reads_made        = 0;
     mark              = 0;
     n_sym             = 0;
     n_upd             = 0;
@@ -2355,18 +2649,18 @@
     note($sformatf("run %s, seed %0d", test_name, seed));
 
     case (test_name)
-      "workload":    run_workload();
-      "reset_core":  run_reset_core();
-      "reset_fe":    run_reset_fe();
-      "reset_reg":   run_reset_reg();
-      "reset_all":   run_reset_all();
-      "reset_cross": run_reset_cross();
-      "stall":       run_stall();
-      "channel":     run_channel();
-      "mixed":       run_mixed();
-      "large":       run_large();
-      "registers":   run_registers();
-      default:       fail({"unknown run ", test_name});
+      "workload":       run_workload();
+      "reset_core":     run_reset_core();
+      "reset_fe":       run_reset_fe();
+      "reset_reg":      run_reset_reg();
+      "reset_all":      run_reset_all();
+      "reset_cross":    run_reset_cross();
+      "stall_counters": run_stall_counters();
+      "channel":        run_channel();
+      "mixed":          run_mixed();
+      "large":          run_large();
+      "registers":      run_registers();
+      default:          fail({"unknown run ", test_name});
     endcase
 
     note($sformatf("%0d soft-symbol words checked", got_count));
