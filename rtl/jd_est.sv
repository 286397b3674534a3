// ---------------------------------------------------------------
// jd_est.sv  estimate banks and broadcast port
// ---------------------------------------------------------------
module jd_est (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             abort,
  input  logic             scan_en,

  // matched-filter estimates of the diagonal symbol
  input  logic             mf_write,
  input  logic [3:0]       mf_index,
  input  logic [23:0]      mf_value,
  input  logic [1:0]       mf_diag,

  // broadcast reads
  input  logic             issue_valid,
  input  logic [2:0]       issue_source,
  input  logic [3:0]       issue_column,
  input  logic             issue_parity,
  input  logic [1:0]       mf_lanes,
  input  logic [1:0]       mf_next,
  output logic [23:0]      broadcast,

  // lane write-back
  input  logic             wb_valid,
  input  logic [1:0]       wb_slot,
  input  logic [1:0]       wb_pass,
  input  logic             wb_parity,
  input  logic [3:0][23:0] wb_data
);

  localparam int unsigned ROWS = 15;

  // Broadcast sources
  localparam logic [2:0] SOURCE_LANES  = 3'd1;
  localparam logic [2:0] SOURCE_NEXT   = 3'd2;
  localparam logic [2:0] SOURCE_FINAL  = 3'd3;
  localparam logic [2:0] SOURCE_BANK_A = 3'd4;
  localparam logic [2:0] SOURCE_BANK_B = 3'd5;

  // ---------------------------------------------------------------
  // Bank storage
  // ---------------------------------------------------------------
  // Every row of every bank has a clock gate of its own, which stands in
  // for the write enable of its flops.
  logic [2:0][ROWS-1:0][23:0] mf_bank;
  logic [ROWS-1:0][23:0]      bank_a;
  logic [ROWS-1:0][23:0]      bank_b;
  logic [ROWS-1:0][2:0]       tag_a;
  logic [ROWS-1:0][2:0]       tag_b;

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    logic        row_written;
    logic        a_clk;
    logic        b_clk;
    logic [23:0] a_value;
    logic [23:0] b_value;
    logic [2:0]  a_tag;
    logic [2:0]  b_tag;

    for (genvar bank = 0; bank < 3; bank++) begin : gen_mf
      logic        mf_clk;
      logic [23:0] mf_value_q;

      clock_gate u_mf_gate (
        .clk         (clk),
        .enable      (!rst_n || (mf_write && (mf_diag == 2'(bank)) && (mf_index == 4'(row)))),
        .test_enable (scan_en),
        .gated_clk   (mf_clk)
      );

      always_ff @(posedge mf_clk)
        mf_value_q <= mf_value;

      assign mf_bank[bank][row] = mf_value_q;
    end

    // Lane l writes row l + 4 s
    assign row_written = wb_valid && (wb_slot == 2'(row / 4));

    clock_gate u_a_gate (
      .clk         (clk),
      .enable      (!rst_n || (row_written && (wb_pass != 2'd2))),
      .test_enable (scan_en),
      .gated_clk   (a_clk)
    );

    clock_gate u_b_gate (
      .clk         (clk),
      .enable      (!rst_n || (row_written && (wb_pass == 2'd2))),
      .test_enable (scan_en),
      .gated_clk   (b_clk)
    );

    always_ff @(posedge a_clk) begin
      a_value <= wb_data[row % 4];
      a_tag   <= {wb_parity, wb_pass};
    end

    always_ff @(posedge b_clk) begin
      b_value <= wb_data[row % 4];
      b_tag   <= {wb_parity, wb_pass};
    end

    assign bank_a[row] = a_value;
    assign bank_b[row] = b_value;
    assign tag_a[row]  = a_tag;
    assign tag_b[row]  = b_tag;
  end

  // ---------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------
  logic [4:0]      select;
  logic [ROWS-1:0] select_row;
  logic [3:0]      select_column;
  logic            select_check;
  logic            select_from_b;
  logic [2:0]      select_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select       <= 5'd0;
      select_check <= 1'b0;
    end else if (abort) begin
      select       <= 5'd0;
      select_check <= 1'b0;
    end else begin
      for (int bank = 0; bank < 3; bank++)
        select[bank] <= issue_valid && (((issue_source == SOURCE_LANES) && (mf_lanes == 2'(bank))) || ((issue_source == SOURCE_NEXT) && (mf_next == 2'(bank))));
      select[3]    <= issue_valid && ((issue_source == SOURCE_FINAL) || (issue_source == SOURCE_BANK_A));
      select[4]    <= issue_valid && (issue_source == SOURCE_BANK_B);
      select_check <= issue_valid && ((issue_source == SOURCE_FINAL) || (issue_source == SOURCE_BANK_A) || (issue_source == SOURCE_BANK_B));
    end
  end

  // Pass that must have written the entry: iteration 3 of the previous
  // symbol for the final decisions, else the iteration before this one
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++)
      select_row[row] <= (issue_column == 4'(row));
    select_column <= issue_column;
    select_from_b <= (issue_source == SOURCE_BANK_B);
    case (issue_source)
      SOURCE_FINAL:  select_tag <= {!issue_parity, 2'd3};
      SOURCE_BANK_A: select_tag <= {issue_parity, 2'd1};
      default:       select_tag <= {issue_parity, 2'd2};
    endcase
  end

  // ---------------------------------------------------------------
  // Broadcast register
  // ---------------------------------------------------------------
  logic [23:0] read_value;
  logic [2:0]  read_tag;

  always_comb begin
    read_value = 24'd0;
    read_tag   = 3'd0;
    for (int row = 0; row < ROWS; row++) begin
      if (select_row[row]) begin
        for (int bank = 0; bank < 3; bank++) begin
          if (select[bank])
            read_value = read_value | mf_bank[bank][row];
        end
        if (select[3])
          read_value = read_value | bank_a[row];
        if (select[4])
          read_value = read_value | bank_b[row];
        read_tag = read_tag | (select_from_b ? tag_b[row] : tag_a[row]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= 24'd0;
    end else begin
      broadcast <= read_value;
      if (select_check && !abort)
        assert (read_tag == select_tag) else $error("jd_est: estimate of column %0d read before its write-back", select_column);
    end
  end

endmodule
