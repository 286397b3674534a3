// ---------------------------------------------------------------
// jd_ctrl.sv  symbol sequencer and period schedule
// ---------------------------------------------------------------
module jd_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       abort,
  input  logic       scan_en,

  // channel words and registers
  input  logic       ch_valid,
  input  logic       ch_last,
  input  logic [1:0] ch_tag,
  output logic       running,

  // history
  input  logic [4:0] write_count,
  output logic       release_symbol,
  output logic       read_request,
  output logic [3:0] read_slot,
  output logic [3:0] read_word,
  output logic [2:0] read_target,
  input  logic        marker_valid,
  input  logic [11:0] marker_number,
  input  logic        marker_frame_start,
  input  logic        marker_follows,
  input  logic [1:0]  marker_tag,
  input  logic        marker_first,
  input  logic [1:0]  marker_modulation,
  input  logic [17:0] marker_state,

  // diagonal and matrix stages
  output logic        period_start,
  output logic        diag_valid,
  output logic [11:0] diag_number,
  output logic        diag_first,
  output logic [17:0] diag_state,
  output logic [1:0]  diag_tag,
  output logic [1:0]  diag_modulation,
  output logic       build_valid,
  output logic       build_bank,
  input  logic       diag_done,
  input  logic       build_done,

  // lane issue
  output logic       issue_valid,
  output logic [8:0] issue_addr,
  output logic       issue_first,
  output logic       issue_last,
  output logic       issue_isi,
  output logic [1:0] issue_slot,
  output logic [3:0] issue_column,
  output logic [2:0] issue_source,
  output logic       issue_parity,
  output logic [1:0] lanes_modulation,

  // estimate banks
  output logic [1:0] mf_lanes,
  output logic [1:0] mf_next,
  output logic [1:0] mf_diag,
  output logic       wb_valid,
  output logic [1:0] wb_slot,
  output logic [1:0] wb_pass,
  output logic       wb_parity,

  // output FIFO
  input  logic       out_room,
  output logic       out_reserve,
  output logic       lanes_frame_start
);

  // Broadcast sources
  localparam logic [2:0] SOURCE_ZERO   = 3'd0;
  localparam logic [2:0] SOURCE_LANES  = 3'd1;
  localparam logic [2:0] SOURCE_NEXT   = 3'd2;
  localparam logic [2:0] SOURCE_FINAL  = 3'd3;
  localparam logic [2:0] SOURCE_BANK_A = 3'd4;
  localparam logic [2:0] SOURCE_BANK_B = 3'd5;

  // History read targets
  localparam logic [2:0] TARGET_BUILD  = 3'd0;
  localparam logic [2:0] TARGET_MARKER = 3'd5;

  // Period cycle after which the history reads of the period are done
  localparam logic [8:0] READS_DONE = 9'd100;

  // ---------------------------------------------------------------
  // Channel-table entries written since reset
  // ---------------------------------------------------------------
  logic       update_seen;
  logic [1:0] update_tag;
  logic [3:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_seen <= 1'b0;
      update_tag  <= 2'd0;
      written     <= 4'd0;
    end else begin
      update_seen <= ch_valid && ch_last;
      update_tag  <= ch_tag;
      if (update_seen)
        written[update_tag] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // State
  // ---------------------------------------------------------------
  logic       started;
  logic       busy;
  logic [8:0] cycle;
  logic [4:0] next_count;
  logic       marker_have;
  logic       marker_wait;
  logic       next_frame_start;
  logic       next_follows;
  logic [1:0] next_tag;
  logic       parity;

  // symbol in the lanes
  logic       lanes_valid;
  logic [3:0] lanes_slot;
  logic       lanes_has_previous;
  logic       lanes_has_next;

  // symbol in the matrix stage
  logic       matrix_valid;
  logic [3:0] matrix_slot;
  logic       matrix_follows;
  logic       matrix_frame_start;
  logic [1:0] matrix_modulation;

  // symbol in the diagonal stage
  logic [3:0] diag_slot;
  logic       diag_follows;
  logic       diag_frame_start;

  // lane schedule
  logic [1:0] issue_iteration;
  logic [4:0] issue_step;
  logic [7:0] wb_shift;

  // ---------------------------------------------------------------
  // Period hand-over
  // ---------------------------------------------------------------
  logic qualifies;
  logic lanes_idle;
  logic finish;
  logic start;
  logic skip;

  assign qualifies  = next_frame_start && written[next_tag];
  assign lanes_idle = !issue_valid && (wb_shift[6:0] == 7'd0);
  assign finish     = busy && (cycle >= READS_DONE) && diag_done && build_done && lanes_idle;
  assign start      = !abort && marker_have && (started || qualifies) && (!busy || finish) && (!matrix_valid || out_room);
  assign skip       = !abort && marker_have && !started && !qualifies;

  assign release_symbol = (finish && lanes_valid) || skip;
  assign running        = started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      busy         <= 1'b0;
      cycle        <= 9'd0;
      next_count   <= 5'd0;
      marker_have  <= 1'b0;
      marker_wait  <= 1'b0;
      period_start <= 1'b0;
      out_reserve  <= 1'b0;
      lanes_valid  <= 1'b0;
      matrix_valid <= 1'b0;
      diag_valid   <= 1'b0;
    end else if (abort) begin
      started      <= 1'b0;
      busy         <= 1'b0;
      cycle        <= 9'd0;
      next_count   <= 5'd0;
      marker_have  <= 1'b0;
      marker_wait  <= 1'b0;
      period_start <= 1'b0;
      out_reserve  <= 1'b0;
      lanes_valid  <= 1'b0;
      matrix_valid <= 1'b0;
      diag_valid   <= 1'b0;
    end else begin
      period_start <= start;
      out_reserve  <= start && matrix_valid;

      if (start) begin
        started      <= 1'b1;
        busy         <= 1'b1;
        cycle        <= 9'd0;
        lanes_valid  <= matrix_valid;
        matrix_valid <= diag_valid;
        diag_valid   <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy && (cycle != 9'h1FF)) begin
        cycle <= cycle + 9'd1;
      end

      if (start || skip)
        next_count <= next_count + 5'd1;

      if (start || skip)
        marker_have <= 1'b0;
      else if (marker_valid)
        marker_have <= 1'b1;

      if (marker_valid)
        marker_wait <= 1'b0;
      else if (read_request && (read_target == TARGET_MARKER))
        marker_wait <= 1'b1;
    end
  end

  // The symbol records change once a period, at a marker and at start
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (!rst_n || marker_valid || start),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // Marker of the next stored symbol
  always_ff @(posedge record_clk) begin
    if (marker_valid) begin
      next_frame_start <= marker_frame_start;
      next_follows     <= marker_follows;
      next_tag         <= marker_tag;
    end
  end

  // ---------------------------------------------------------------
  // Symbol records
  // ---------------------------------------------------------------
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity          <= 1'b0;
      mf_lanes        <= 2'd0;
      mf_next         <= 2'd1;
      mf_diag         <= 2'd2;
    end else if (start) begin
      parity          <= !parity;
      mf_lanes        <= mf_next;
      mf_next         <= mf_diag;
      mf_diag         <= mf_lanes;
    end
  end

  always_ff @(posedge record_clk) begin
    if (start) begin
      lanes_slot         <= matrix_slot;
      lanes_frame_start  <= matrix_frame_start;
      lanes_modulation   <= matrix_modulation;
      lanes_has_previous <= matrix_follows && lanes_valid;
      lanes_has_next     <= diag_follows;

      matrix_slot        <= diag_slot;
      matrix_follows     <= diag_follows;
      matrix_frame_start <= diag_frame_start;
      matrix_modulation  <= diag_modulation;

      diag_slot          <= next_count[3:0];
      diag_follows       <= next_follows;
      diag_frame_start   <= next_frame_start;
      diag_tag           <= next_tag;
    end
  end

  // The history holds the marker until the next fetch, which waits for start
  always_ff @(posedge record_clk) begin
    if (start) begin
      diag_number     <= marker_number;
      diag_first      <= marker_first;
      diag_state      <= marker_state;
      diag_modulation <= marker_modulation;
    end
  end

  assign build_valid = matrix_valid;
  assign build_bank  = parity;

  // ---------------------------------------------------------------
  // History reads
  // ---------------------------------------------------------------
  logic fetch;

  assign fetch = !abort && (!busy || (cycle >= READS_DONE)) && !marker_have && !marker_wait
                 && (write_count != next_count);

  always_comb begin
    read_request = 1'b0;
    read_slot    = next_count[3:0];
    read_word    = 4'd0;
    read_target  = TARGET_MARKER;
    if (busy && !abort) begin
      if (cycle <= 9'd14) begin
        read_request = diag_valid;
        read_slot    = diag_slot;
        read_word    = 4'(cycle + 9'd1);
        read_target  = TARGET_BUILD;
      end else if ((cycle >= 9'd15) && (cycle <= 9'd18)) begin
        read_request = lanes_valid;
        read_slot    = lanes_slot;
        read_word    = 4'(cycle - 9'd10);
        read_target  = 3'(cycle - 9'd14);
      end else if ((cycle >= 9'd36) && (cycle <= 9'd39)) begin
        read_request = lanes_valid;
        read_slot    = lanes_slot;
        read_word    = 4'(cycle - 9'd27);
        read_target  = 3'(cycle - 9'd35);
      end else if ((cycle >= 9'd66) && (cycle <= 9'd68)) begin
        read_request = lanes_valid;
        read_slot    = lanes_slot;
        read_word    = 4'(cycle - 9'd53);
        read_target  = 3'(cycle - 9'd65);
      end else if ((cycle >= 9'd96) && (cycle <= 9'd99)) begin
        read_request = matrix_valid;
        read_slot    = matrix_slot;
        read_word    = 4'(cycle - 9'd95);
        read_target  = 3'(cycle - 9'd95);
      end
    end
    if (fetch)
      read_request = 1'b1;
  end

  // ---------------------------------------------------------------
  // Lane schedule
  // ---------------------------------------------------------------
  // ISI pass of each row slot, then three iterations over the four slots
  logic       step_valid;
  logic       step_isi;
  logic [1:0] step_iteration;
  logic [1:0] step_slot;
  logic [4:0] step_column;
  logic       step_parity;
  logic       step_has_previous;
  logic       step_has_next;

  always_comb begin
    step_valid        = issue_valid;
    step_isi          = issue_isi;
    step_iteration    = issue_iteration;
    step_slot         = issue_slot;
    step_column       = issue_step;
    step_parity       = parity;
    step_has_previous = lanes_has_previous;
    step_has_next     = lanes_has_next;
    if (start) begin
      step_valid        = matrix_valid;
      step_isi          = 1'b1;
      step_iteration    = 2'd0;
      step_slot         = 2'd0;
      step_column       = 5'd0;
      step_parity       = !parity;
      step_has_previous = matrix_follows && lanes_valid;
      step_has_next     = diag_follows;
    end else if (issue_valid) begin
      if (issue_last) begin
        step_column = 5'd0;
        step_slot   = issue_slot + 2'd1;
        if (issue_slot == 2'd3) begin
          step_isi       = 1'b0;
          step_iteration = issue_iteration + 2'd1;
          step_valid     = (issue_iteration != 2'd3);
        end
      end else begin
        step_column = issue_step + 5'd1;
      end
    end
  end

  logic       step_last;
  logic [3:0] step_bank_column;
  logic [2:0] step_source;
  logic [7:0] step_offset;
  logic [7:0] slot_base;

  assign step_last = step_isi ? (step_column == 5'd29) : (step_column == 5'd14);

  always_comb begin
    step_bank_column = step_column[3:0];
    step_source      = SOURCE_ZERO;
    if (step_isi) begin
      if (step_column < 5'd15) begin
        step_source = step_has_previous ? SOURCE_FINAL : SOURCE_ZERO;
      end else begin
        step_bank_column = 4'(step_column - 5'd15);
        step_source      = step_has_next ? SOURCE_NEXT : SOURCE_ZERO;
      end
    end else begin
      case (step_iteration)
        2'd1:    step_source = SOURCE_LANES;
        2'd2:    step_source = SOURCE_BANK_A;
        default: step_source = SOURCE_BANK_B;
      endcase
    end
  end

  // Row slot s holds its 45 words from 45 s
  always_comb begin
    case (step_slot)
      2'd0:    slot_base = 8'd0;
      2'd1:    slot_base = 8'd45;
      2'd2:    slot_base = 8'd90;
      default: slot_base = 8'd135;
    endcase
  end

  assign step_offset = step_isi ? {3'd0, step_column} : {3'd0, step_column} + 8'd30;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else if (abort)
      issue_valid <= 1'b0;
    else
      issue_valid <= step_valid;
  end

  // The lanes read the bank that the matrix stage filled in the previous period
  always_ff @(posedge clk) begin
    issue_isi       <= step_isi;
    issue_iteration <= step_iteration;
    issue_slot      <= step_slot;
    issue_step      <= step_column;
    issue_first     <= (step_column == 5'd0);
    issue_last      <= step_last;
    issue_column    <= step_bank_column;
    issue_source    <= step_source;
    issue_parity    <= step_parity;
    issue_addr      <= {!step_parity, slot_base + step_offset};
  end

  // ---------------------------------------------------------------
  // Write-back of new estimates
  // ---------------------------------------------------------------
  // The estimate loop takes seven cycles from the bank read, which is one
  // cycle after the issue: the write-back comes eight cycles after the issue.
  logic row_done;

  assign row_done = issue_valid && !issue_isi && issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wb_shift <= 8'd0;
    else if (abort)
      wb_shift <= 8'd0;
    else
      wb_shift <= {wb_shift[6:0], row_done};
  end

  // Row slots end fifteen cycles apart, so one copy of the slot suffices
  always_ff @(posedge clk) begin
    if (row_done) begin
      wb_slot   <= issue_slot;
      wb_pass   <= issue_iteration;
      wb_parity <= issue_parity;
    end
  end

  assign wb_valid = wb_shift[7];

endmodule
