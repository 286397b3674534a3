// ---------------------------------------------------------------
// jd_build_table.sv  channel table of path gains and delays
// ---------------------------------------------------------------
module jd_build_table (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      ch_valid,
  input  logic [47:0]               ch_data,
  input  logic [1:0]                read_tag,
  output logic [1:0][1:0][35:0]     read_gain,
  output logic [1:0][1:0][5:0]      read_delay
);

  // ---------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------
  logic        word_valid;
  logic [46:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= ch_valid;
  end

  always_ff @(posedge clk)
    word <= ch_data[46:0];

  // ---------------------------------------------------------------
  // Staging per antenna and path
  // ---------------------------------------------------------------
  // The entry is written from the staging one cycle after the last
  // word, once that word has been staged like the others.
  logic [3:0]        stage_clk;
  logic [3:0][41:0]  staged;
  logic              commit;
  logic [1:0]        commit_tag;

  for (genvar slot = 0; slot < 4; slot++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (!rst_n || (word_valid && word[43:42] == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[slot])
    );

    logic [41:0] value;

    always_ff @(posedge stage_clk[slot] or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= word[41:0];
    end

    assign staged[slot] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit     <= 1'b0;
      commit_tag <= '0;
    end else begin
      commit     <= word_valid && word[46];
      commit_tag <= word[45:44];
    end
  end

  // ---------------------------------------------------------------
  // Table entries by slot tag
  // ---------------------------------------------------------------
  logic [3:0]             entry_clk;
  logic [3:0][3:0][41:0]  entry;

  for (genvar tag = 0; tag < 4; tag++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (!rst_n || (commit && commit_tag == 2'(tag))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[tag])
    );

    logic [3:0][41:0] value;

    always_ff @(posedge entry_clk[tag] or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= staged;
    end

    assign entry[tag] = value;
  end

  // ---------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------
  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int path = 0; path < 2; path++) begin
        read_gain[antenna][path]  = entry[read_tag][2 * antenna + path][35:0];
        read_delay[antenna][path] = entry[read_tag][2 * antenna + path][41:36];
      end
    end
  end

endmodule
