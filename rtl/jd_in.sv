// ---------------------------------------------------------------
// jd_in.sv  despread capture, symbol numbering, history writes
// ---------------------------------------------------------------
module jd_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_reset,
  input  logic             des_valid,
  input  logic [39:0]      des_data,
  output logic [1:0]       hist_write,
  output logic [1:0][7:0]  hist_addr,
  output logic [1:0][31:0] hist_data,
  output logic [4:0]       write_pointer,
  input  logic [4:0]       read_pointer,
  input  logic [1:0]       modulation,
  input  logic [17:0]      code_state,
  output logic             drop_toggle
);

  localparam int unsigned WORDS = 30;

  // ---------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------
  logic        in_valid;
  logic [39:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= des_valid;
  end

  always_ff @(posedge clk)
    in_data <= des_data;

  // Despread word fields
  logic [31:0] word_value;
  logic [3:0]  word_code;
  logic        word_antenna;
  logic        word_sym_start;
  logic        word_slot_start;
  logic        word_frame_start;

  assign word_value       = in_data[31:0];
  assign word_code        = in_data[35:32];
  assign word_antenna     = in_data[36];
  assign word_sym_start   = in_data[37];
  assign word_slot_start  = in_data[38];
  assign word_frame_start = in_data[39];

  // ---------------------------------------------------------------
  // History fullness
  // ---------------------------------------------------------------
  logic [4:0] read_gray;
  logic [4:0] read_count;
  logic [4:0] write_count;
  logic       full;

  sync_bits #(.WIDTH(5)) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_pointer),
    .q     (read_gray)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++)
      read_count[bit_index] = ^(read_gray >> bit_index);
  end

  assign full = (write_count[4] != read_count[4]) && (write_count[3:0] == read_count[3:0]);

  // ---------------------------------------------------------------
  // Register values from the core
  // ---------------------------------------------------------------
  // MODULATION and the start state of the last code formed change only at
  // clk_core edges, so two changes lie a whole number of 12.8 ns periods
  // apart, never within 5.8 ns of the 32.552 ns between two samples: two
  // successive samples cannot both mix old and new bits. A value is taken
  // when two successive samples agree. These flops have no reset, so that
  // a front-end reset alone does not lose the core's values.
  logic [19:0] register_sample;
  logic [19:0] register_last;
  logic [1:0]  front_modulation;
  logic [17:0] front_state;

  sync_bits #(.WIDTH(20)) u_register_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({code_state, modulation}),
    .q     (register_sample)
  );

  always_ff @(posedge clk) begin
    register_last <= register_sample;
    if (register_sample == register_last) begin
      front_state      <= register_sample[19:2];
      front_modulation <= register_sample[1:0];
    end
  end

  // ---------------------------------------------------------------
  // Word decisions
  // ---------------------------------------------------------------
  logic       resync;
  logic       counting_discards;
  logic       filling;
  logic [4:0] word_count;
  logic [1:0] marker_pending;

  logic       taken;
  logic       start;
  logic       candidate;
  logic       accept;
  logic       drop;
  logic       counted_discard;
  logic       closing;
  logic       first_word_lost;
  logic       symbol_word;
  logic       stored;
  logic [1:0] data_write;
  logic [1:0] marker_write;

  assign taken           = in_valid && (word_code != 4'd0) && !core_reset;
  assign start           = taken && word_sym_start;
  assign candidate       = !resync || word_frame_start;
  assign accept          = start && candidate && !full;
  assign drop            = start && candidate && full;
  assign counted_discard = start && !candidate && counting_discards;
  assign closing         = !filling && (marker_pending != 2'b00);
  assign symbol_word     = taken && !word_sym_start && filling;
  assign stored          = symbol_word && (word_count == 5'(WORDS - 1));

  // A marker goes out in a cycle without a data write to its SRAM. If a
  // stored symbol's marker is still due when the next symbol starts on that
  // antenna, the marker takes the cycle and the new symbol's first word is lost.
  assign first_word_lost = closing && marker_pending[word_antenna];

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      data_write[antenna]   = (symbol_word || (accept && !first_word_lost)) && (word_antenna == antenna[0]);
      marker_write[antenna] = marker_pending[antenna] && !data_write[antenna] && !core_reset;
    end
  end

  // ---------------------------------------------------------------
  // Synchronisation state
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync            <= 1'b1;
      counting_discards <= 1'b0;
    end else if (core_reset) begin
      resync            <= 1'b1;
      counting_discards <= 1'b0;
    end else if (drop) begin
      resync            <= 1'b1;
      counting_discards <= 1'b1;
    end else if (accept) begin
      resync            <= 1'b0;
      counting_discards <= 1'b0;
    end
  end

  // One change per symbol counted in DROP_COUNT. The core ignores the
  // change that a front-end reset makes, and a core reset clears the level
  // here while the core's synchroniser is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_toggle <= 1'b0;
    else if (core_reset)
      drop_toggle <= 1'b0;
    else if (drop || counted_discard)
      drop_toggle <= !drop_toggle;
  end

  // ---------------------------------------------------------------
  // Symbol and slot numbering
  // ---------------------------------------------------------------
  // Every symbol start counts, abandoned symbols included
  logic [11:0] symbol_number;
  logic [1:0]  slot_tag;
  logic [1:0]  slot_modulation;
  logic [17:0] frame_state;

  always_ff @(posedge clk) begin
    if (start) begin
      if (word_frame_start) begin
        symbol_number <= 12'd0;
        slot_tag      <= 2'd0;
      end else begin
        symbol_number <= symbol_number + 12'd1;
        if (word_slot_start)
          slot_tag <= slot_tag + 2'd1;
      end
    end
  end

  // Slot modulation and the frame's code start state, taken at the first
  // word of the slot and of the frame. Every marker of the frame carries
  // the start state, so the code of a frame is fixed once its first word
  // is taken, however long its symbols wait in the history.
  always_ff @(posedge clk) begin
    if (start && (word_slot_start || word_frame_start))
      slot_modulation <= front_modulation;
    if (start && word_frame_start)
      frame_state <= front_state;
  end

  // ---------------------------------------------------------------
  // Symbol fill
  // ---------------------------------------------------------------
  logic follows_state;
  logic frame_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling        <= 1'b0;
      marker_pending <= 2'b00;
      write_count    <= 5'd0;
      follows_state  <= 1'b0;
      frame_open     <= 1'b0;
    end else if (core_reset) begin
      filling        <= 1'b0;
      marker_pending <= 2'b00;
      write_count    <= 5'd0;
      follows_state  <= 1'b0;
      frame_open     <= 1'b0;
    end else begin
      if (accept)
        filling <= 1'b1;
      else if (drop || stored)
        filling <= 1'b0;

      if (accept)
        marker_pending <= 2'b11;
      else
        marker_pending <= marker_pending & ~marker_write;

      if (stored)
        write_count <= write_count + 5'd1;

      if (drop)
        follows_state <= 1'b0;
      else if (stored)
        follows_state <= 1'b1;

      // A frame whose first symbol was abandoned is still open
      if (stored)
        frame_open <= 1'b0;
      else if (start && word_frame_start)
        frame_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      word_count <= {4'd0, !first_word_lost};
    else if (symbol_word)
      word_count <= word_count + 5'd1;
  end

  // Marker of the symbol being stored. A symbol that starts while another
  // is filling abandons it, so it does not follow its stored predecessor.
  logic [3:0]  marker_slot;
  logic        marker_frame_start;
  logic        marker_first;
  logic        marker_follows;
  logic [1:0][31:0] marker_word;

  always_ff @(posedge clk) begin
    if (accept) begin
      marker_slot        <= write_count[3:0];
      marker_frame_start <= word_frame_start;
      marker_first       <= word_frame_start || frame_open;
      marker_follows     <= follows_state && !filling;
    end
  end

  // Antenna 0's marker holds bits 10:0 of the start state and antenna 1's
  // bits 17:11, above the symbol's fields.
  assign marker_word[0] = {frame_state[10:0], 1'b0, slot_modulation, marker_first, slot_tag,
                           marker_follows, marker_frame_start, 1'b0, symbol_number};
  assign marker_word[1] = {4'd0, frame_state[17:11], 1'b0, slot_modulation, marker_first,
                           slot_tag, marker_follows, marker_frame_start, 1'b0, symbol_number};

  // ---------------------------------------------------------------
  // History SRAM ports
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hist_write <= 2'b00;
    else
      hist_write <= data_write | marker_write;
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (data_write[antenna]) begin
        hist_addr[antenna] <= {write_count[3:0], word_code};
        hist_data[antenna] <= word_value;
      end else if (marker_write[antenna]) begin
        hist_addr[antenna] <= {marker_slot, 4'd0};
        hist_data[antenna] <= marker_word[antenna];
      end
    end
  end

  // ---------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------
  logic [4:0] write_gray;

  // Publish a symbol one cycle after the SRAM has taken its last write,
  // so that the write has finished before the core can read the slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray    <= 5'd0;
      write_pointer <= 5'd0;
    end else if (core_reset) begin
      write_gray    <= 5'd0;
      write_pointer <= 5'd0;
    end else begin
      if (!closing)
        write_gray <= write_count ^ (write_count >> 1);
      write_pointer <= write_gray;
    end
  end

endmodule
