// ---------------------------------------------------------------
// jd_build_matrix.sv  matrix entries and lane SRAM writes
// ---------------------------------------------------------------
module jd_build_matrix (
  input  logic                      clk,
  input  logic                      datapath_clk,
  input  logic                      rst_n,
  input  logic                      abort,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic                      bank,

  input  logic [1:0][11:0]          product_real,
  input  logic [1:0][11:0]          product_imag01,
  input  logic [1:0][11:0]          product_imag10,
  input  logic [1:0][4:0]           product_delta,
  input  logic [1:0]                product_cross,

  output logic [1:0]                term_block,
  output logic [3:0]                term_column,
  output logic [1:0]                term_group,
  output logic [1:0][4:0]           matrix_delta,
  output logic [1:0]                matrix_cross,
  input  logic [3:0][3:0][2:0]      terms,

  output logic [3:0]                recip_index,
  input  logic [20:0]               recip_word,
  output logic [4:0]                recip_released,

  output logic [3:0]                lane_write,
  output logic [3:0][8:0]           lane_addr,
  output logic [3:0][31:0]          lane_wdata,
  output logic                      finished
);

  // Blocks in the order they are built; R0 first, so that the
  // reciprocals of this symbol are read before the diagonal stage
  // replaces them.
  localparam logic [1:0] BLOCK_ZERO  = 2'd0;
  localparam logic [1:0] BLOCK_MINUS = 2'd1;
  localparam logic [1:0] BLOCK_PLUS  = 2'd2;

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'h7fff;
    else if (value < -19'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // ---------------------------------------------------------------
  // Products of the matrix symbol
  // ---------------------------------------------------------------
  // Both signs of each part are kept, so that a term j^phase G is a
  // plain selection: Gr, -Gi, -Gr, Gi for the real part and Gi, Gr,
  // -Gi, -Gr for the imaginary part.
  logic                     set_clk;
  logic                     bank_q;
  logic [1:0][2:0][12:0]    part_plus;
  logic [1:0][2:0][12:0]    part_minus;
  logic [3:0][3:0][12:0]    real_choice;
  logic [3:0][3:0][12:0]    imag_choice;

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (!rst_n || start),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    bank_q       <= bank;
    matrix_delta <= product_delta;
    matrix_cross <= product_cross;
    for (int antenna = 0; antenna < 2; antenna++) begin
      part_plus[antenna][0]  <= 13'(signed'(product_real[antenna]));
      part_plus[antenna][1]  <= 13'(signed'(product_imag01[antenna]));
      part_plus[antenna][2]  <= 13'(signed'(product_imag10[antenna]));
      part_minus[antenna][0] <= -13'(signed'(product_real[antenna]));
      part_minus[antenna][1] <= -13'(signed'(product_imag01[antenna]));
      part_minus[antenna][2] <= -13'(signed'(product_imag10[antenna]));
    end
  end

  always_comb begin
    for (int combination = 0; combination < 4; combination++) begin
      logic [12:0] real_plus;
      logic [12:0] real_minus;
      logic [12:0] imag_plus;
      logic [12:0] imag_minus;
      real_plus  = part_plus[combination / 2][0];
      real_minus = part_minus[combination / 2][0];
      imag_plus  = part_plus[combination / 2][1 + combination % 2];
      imag_minus = part_minus[combination / 2][1 + combination % 2];
      real_choice[combination] = {imag_plus, real_minus, imag_minus, real_plus};
      imag_choice[combination] = {real_minus, imag_minus, real_plus, imag_plus};
    end
  end

  // ---------------------------------------------------------------
  // Column order
  // ---------------------------------------------------------------
  // Each column of a block takes four cycles: its sixteen chip terms
  // come four at a time, and its fifteen rows leave four at a time.
  logic       produce_valid;
  logic [1:0] produce_block;
  logic [3:0] produce_column;
  logic [1:0] produce_group;
  logic       produce_last;

  assign produce_last = (produce_block == BLOCK_PLUS) && (produce_column == 4'd14) && (produce_group == 2'd3);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      produce_valid  <= 1'b0;
      produce_block  <= BLOCK_ZERO;
      produce_column <= '0;
      produce_group  <= '0;
    end else if (abort) begin
      produce_valid <= 1'b0;
    end else if (start) begin
      produce_valid  <= 1'b1;
      produce_block  <= BLOCK_ZERO;
      produce_column <= '0;
      produce_group  <= '0;
    end else if (produce_valid) begin
      produce_group <= produce_group + 2'd1;
      if (produce_group == 2'd3) begin
        if (produce_column == 4'd14) begin
          produce_column <= '0;
          produce_block  <= produce_block + 2'd1;
        end else begin
          produce_column <= produce_column + 4'd1;
        end
      end
      if (produce_last)
        produce_valid <= 1'b0;
    end
  end

  assign term_block  = produce_block;
  assign term_column = produce_column;
  assign term_group  = produce_group;

  // ---------------------------------------------------------------
  // Column sums T[m] over the four gain products
  // ---------------------------------------------------------------
  logic       sum_valid;
  logic [1:0] sum_block;
  logic [3:0] sum_column;
  logic [1:0] sum_group;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= produce_valid && !abort;
  end

  always_ff @(posedge datapath_clk) begin
    sum_block  <= produce_block;
    sum_column <= produce_column;
    sum_group  <= produce_group;
  end

  logic [3:0][1:0][14:0] column_sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0][12:0] real_term;
      logic [3:0][12:0] imag_term;
      for (int combination = 0; combination < 4; combination++) begin
        logic [1:0] phase;
        logic       valid;
        phase = terms[i][combination][1:0];
        valid = terms[i][combination][2];
        real_term[combination] = real_choice[combination][phase] & {13{valid}};
        imag_term[combination] = imag_choice[combination][phase] & {13{valid}};
      end
      column_sum[i][0] = 15'(signed'(real_term[0])) + 15'(signed'(real_term[1]))
                       + 15'(signed'(real_term[2])) + 15'(signed'(real_term[3]));
      column_sum[i][1] = 15'(signed'(imag_term[0])) + 15'(signed'(imag_term[1]))
                       + 15'(signed'(imag_term[2])) + 15'(signed'(imag_term[3]));
    end
  end

  // ---------------------------------------------------------------
  // Column sum store
  // ---------------------------------------------------------------
  // Groups 0 to 2 wait in the staging store; with group 3 the whole
  // column moves to the active store, which the rows read for four
  // cycles while the next column is staged.
  logic [2:0]                 stage_clk;
  logic [2:0][3:0][1:0][14:0] staged;
  logic                       active_clk;
  logic [15:0][1:0][14:0]     active;
  logic [1:0]                 active_block;
  logic [3:0]                 active_column;

  for (genvar group = 0; group < 3; group++) begin : g_stage
    logic [3:0][1:0][14:0] value;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (!rst_n || (sum_valid && sum_group == 2'(group))),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[group])
    );

    always_ff @(posedge stage_clk[group])
      value <= column_sum;

    assign staged[group] = value;
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (!rst_n || (sum_valid && sum_group == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active        <= {column_sum, staged[2], staged[1], staged[0]};
    active_block  <= sum_block;
    active_column <= sum_column;
  end

  // ---------------------------------------------------------------
  // Rows, first half of the Walsh sum
  // ---------------------------------------------------------------
  // In cycle t of a column the lanes take the codes 4t to 4t+3, whose
  // signs over chips m[1:0] depend on t alone; the signs over m[3:2]
  // are fixed per lane and applied in the next stage.
  logic       use_valid;
  logic [1:0] use_step;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      use_valid <= 1'b0;
      use_step  <= '0;
    end else if (abort) begin
      use_valid <= 1'b0;
    end else if (sum_valid && sum_group == 2'd3) begin
      use_valid <= 1'b1;
      use_step  <= '0;
    end else if (use_valid) begin
      use_step <= use_step + 2'd1;
      if (use_step == 2'd3)
        use_valid <= 1'b0;
    end
  end

  logic [3:0][1:0][16:0] half_sum;

  always_comb begin
    for (int high = 0; high < 4; high++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [14:0] t0;
        logic signed [14:0] t1;
        logic signed [14:0] t2;
        logic signed [14:0] t3;
        logic signed [15:0] first;
        logic signed [15:0] second;
        t0     = signed'(active[4 * high + 0][part]);
        t1     = signed'(active[4 * high + 1][part]);
        t2     = signed'(active[4 * high + 2][part]);
        t3     = signed'(active[4 * high + 3][part]);
        first  = use_step[1] ? 16'(t0) - 16'(t1) : 16'(t0) + 16'(t1);
        second = use_step[1] ? 16'(t2) - 16'(t3) : 16'(t2) + 16'(t3);
        half_sum[high][part] = use_step[0] ? 17'(first) - 17'(second) : 17'(first) + 17'(second);
      end
    end
  end

  logic                   row_valid;
  logic [1:0]             row_step;
  logic [1:0]             row_block;
  logic [3:0]             row_column;
  logic [3:0][1:0][16:0]  row_half;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= use_valid && !abort;
  end

  always_ff @(posedge datapath_clk) begin
    row_step   <= use_step;
    row_block  <= active_block;
    row_column <= active_column;
    row_half   <= half_sum;
  end

  // ---------------------------------------------------------------
  // Rows, second half of the Walsh sum
  // ---------------------------------------------------------------
  logic                   pair_valid;
  logic [1:0]             pair_step;
  logic [1:0]             pair_block;
  logic [3:0]             pair_column;
  logic [1:0][17:0]       pair_sum;
  logic [1:0][17:0]       pair_diff;
  logic [1:0][17:0]       upper_sum;
  logic [1:0][17:0]       upper_diff;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= row_valid && !abort;
  end

  always_ff @(posedge datapath_clk) begin
    pair_step   <= row_step;
    pair_block  <= row_block;
    pair_column <= row_column;
    for (int part = 0; part < 2; part++) begin
      pair_sum[part]   <= 18'(signed'(row_half[0][part])) + 18'(signed'(row_half[1][part]));
      pair_diff[part]  <= 18'(signed'(row_half[0][part])) - 18'(signed'(row_half[1][part]));
      upper_sum[part]  <= 18'(signed'(row_half[2][part])) + 18'(signed'(row_half[3][part]));
      upper_diff[part] <= 18'(signed'(row_half[2][part])) - 18'(signed'(row_half[3][part]));
    end
  end

  // ---------------------------------------------------------------
  // Lane words and saturation
  // ---------------------------------------------------------------
  // Lane l writes code l + 1 modulo 4 of the four: lanes 0 to 2 take
  // row slot t and lane 3, whose codes are 4, 8 and 12, slot t - 1.
  logic [3:0][31:0] word;
  logic [3:0][7:0]  word_addr;
  logic [3:0]       word_write;

  always_comb begin
    logic [7:0] block_offset;

    case (pair_block)
      BLOCK_MINUS: block_offset = 8'd0;
      BLOCK_PLUS:  block_offset = 8'd15;
      default:     block_offset = 8'd30;
    endcase

    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0]         slot;
      logic [3:0]         row;
      logic signed [18:0] lane_real;
      logic signed [18:0] lane_imag;
      slot = (lane == 3) ? pair_step - 2'd1 : pair_step;
      row  = {slot, 2'(lane)};
      case (lane)
        0: begin
          lane_real = 19'(signed'(pair_sum[0])) - 19'(signed'(upper_sum[0]));
          lane_imag = 19'(signed'(pair_sum[1])) - 19'(signed'(upper_sum[1]));
        end
        1: begin
          lane_real = 19'(signed'(pair_diff[0])) + 19'(signed'(upper_diff[0]));
          lane_imag = 19'(signed'(pair_diff[1])) + 19'(signed'(upper_diff[1]));
        end
        2: begin
          lane_real = 19'(signed'(pair_diff[0])) - 19'(signed'(upper_diff[0]));
          lane_imag = 19'(signed'(pair_diff[1])) - 19'(signed'(upper_diff[1]));
        end
        default: begin
          lane_real = 19'(signed'(pair_sum[0])) + 19'(signed'(upper_sum[0]));
          lane_imag = 19'(signed'(pair_sum[1])) + 19'(signed'(upper_sum[1]));
        end
      endcase
      if (pair_block == BLOCK_ZERO && row == pair_column)
        word[lane] = {11'd0, recip_word};
      else
        word[lane] = {sat16(lane_imag), sat16(lane_real)};
      word_addr[lane]  = 8'(45 * int'(slot)) + block_offset + 8'(pair_column);
      word_write[lane] = pair_valid && !(lane == 3 && pair_step == 2'd0);
    end
  end

  assign recip_index = pair_column;

  // ---------------------------------------------------------------
  // Lane write registers
  // ---------------------------------------------------------------
  // One register stage per lane, to be placed beside its SRAM.
  logic [3:0]       lane_write_q;
  logic [3:0][8:0]  lane_addr_q;
  logic [3:0][31:0] lane_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_write_q <= '0;
    else
      lane_write_q <= abort ? 4'd0 : word_write;
  end

  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_addr_q[lane]  <= {bank_q, word_addr[lane]};
      lane_wdata_q[lane] <= word[lane];
    end
  end

  assign lane_write = lane_write_q;
  assign lane_addr  = lane_addr_q;
  assign lane_wdata = lane_wdata_q;

  // ---------------------------------------------------------------
  // Progress
  // ---------------------------------------------------------------
  logic       running;
  logic [4:0] released;

  assign finished = pair_valid && pair_block == BLOCK_PLUS && pair_column == 4'd14 && pair_step == 2'd3;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      released <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start) begin
      running  <= 1'b1;
      released <= '0;
    end else begin
      if (finished)
        running <= 1'b0;
      if (pair_valid && pair_block == BLOCK_ZERO && pair_step == 2'd3)
        released <= 5'(pair_column) + 5'd1;
    end
  end

  assign recip_released = running ? released : 5'd15;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sum_valid && sum_group == 2'd3) || !use_valid || use_step == 2'd3)
        else $error("column store loaded while its rows are read");
      assert (!(|word_write) || running)
        else $error("lane word outside the matrix stage");
    end
  end

endmodule
