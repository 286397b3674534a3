// ---------------------------------------------------------------
// jd_out.sv  soft-symbol formatter and output FIFO
// ---------------------------------------------------------------
module jd_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             abort,
  input  logic             scan_en,

  // soft values of iteration 3
  input  logic             wb_valid,
  input  logic [1:0]       wb_slot,
  input  logic [1:0]       wb_pass,
  input  logic [3:0][23:0] soft_value,
  input  logic             frame_start,
  input  logic [1:0]       modulation,

  // room for the next symbol
  input  logic             reserve,
  output logic             room,

  // soft-symbol port
  output logic             sym_valid,
  output logic [31:0]      sym_data,
  input  logic             sym_ready,
  output logic             symbol_sent
);

  localparam int unsigned DEPTH   = 32;
  localparam int unsigned SYMBOL  = 15;
  localparam logic [5:0]  ROOM_AT = 6'(DEPTH - SYMBOL);

  // ---------------------------------------------------------------
  // Staging of one row slot
  // ---------------------------------------------------------------
  logic             capture;
  logic [2:0]       captured;
  logic [3:0][23:0] stage;
  logic             stage_frame_start;
  logic [1:0]       stage_modulation;
  logic [2:0]       stage_left;
  logic [1:0]       stage_position;
  logic             store;
  logic             stage_clk;

  // Lane 3 has no row in slot 3
  assign capture  = wb_valid && (wb_pass == 2'd3);
  assign captured = (wb_slot == 2'd3) ? 3'd3 : 3'd4;
  assign store    = (stage_left != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_left     <= 3'd0;
      stage_position <= 2'd0;
    end else if (abort) begin
      stage_left     <= 3'd0;
      stage_position <= 2'd0;
    end else if (capture) begin
      stage_left     <= captured;
      stage_position <= 2'd0;
    end else if (store) begin
      stage_left     <= stage_left - 3'd1;
      stage_position <= stage_position + 2'd1;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!rst_n || capture),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage             <= soft_value;
    stage_frame_start <= frame_start;
    stage_modulation  <= modulation;
  end

  // ---------------------------------------------------------------
  // Storage with whole-symbol commit
  // ---------------------------------------------------------------
  logic [DEPTH-1:0][26:0] storage;
  logic [5:0]             write_pointer;
  logic [5:0]             commit_pointer;
  logic [5:0]             read_pointer;
  logic [3:0]             word_count;

  // Each entry's clock gate stands in for its write enable
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [26:0] entry_word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (!rst_n || (store && (write_pointer[4:0] == 5'(entry)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_word <= {stage_modulation, stage_frame_start, stage[stage_position]};

    assign storage[entry] = entry_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= 6'd0;
      commit_pointer <= 6'd0;
      word_count     <= 4'd0;
    end else if (abort) begin
      write_pointer  <= commit_pointer;
      word_count     <= 4'd0;
    end else if (store) begin
      write_pointer <= write_pointer + 6'd1;
      if (word_count == 4'(SYMBOL - 1)) begin
        commit_pointer <= write_pointer + 6'd1;
        word_count     <= 4'd0;
      end else begin
        word_count <= word_count + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Words held or promised
  // ---------------------------------------------------------------
  logic [3:0] pending;
  logic [5:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 4'd0;
    else if (abort)
      pending <= 4'd0;
    else if (reserve)
      pending <= 4'(SYMBOL);
    else if (capture)
      pending <= pending - 4'(captured);
  end

  assign held = (write_pointer - read_pointer) + 6'(stage_left) + 6'(sym_valid) + 6'(pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      room <= 1'b0;
    else
      room <= (held <= ROOM_AT);
  end

  // ---------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------
  // sym_ready takes effect at the edge that transfers the word, so that
  // a word is never presented twice.
  logic        take;
  logic        available;
  logic [3:0]  code;
  logic [26:0] head;

  assign take      = !sym_valid || sym_ready;
  assign available = (commit_pointer != read_pointer);
  assign head      = storage[read_pointer[4:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid    <= 1'b0;
      sym_data     <= 32'd0;
      read_pointer <= 6'd0;
      code         <= 4'd1;
      symbol_sent  <= 1'b0;
    end else begin
      symbol_sent <= sym_valid && sym_ready && (sym_data[27:24] == 4'(SYMBOL));
      if (take) begin
        sym_valid <= available;
        if (available) begin
          sym_data     <= {head[26:25], head[24] && (code == 4'd1), (code == 4'd1), code, head[23:0]};
          read_pointer <= read_pointer + 6'd1;
          code         <= (code == 4'(SYMBOL)) ? 4'd1 : code + 4'd1;
        end
      end
    end
  end

endmodule
