// ---------------------------------------------------------------
// jd_corr.sv  scrambling chips, chip window and code correlation
// ---------------------------------------------------------------
module jd_corr (
  input  logic                        clk,
  input  logic                        datapath_clk,
  input  logic                        rst_n,
  input  logic                        abort,

  input  logic [14:0]                 scrambling_code,
  input  logic                        code_write,
  output logic                        code_busy,
  output logic [17:0]                 code_state,

  input  logic                        period_start,
  input  logic                        diag_valid,
  input  logic [11:0]                 diag_number,
  input  logic                        diag_first,
  input  logic [17:0]                 diag_state,
  output logic                        chips_ready,

  input  logic [1:0]                  term_block,
  input  logic [3:0]                  term_column,
  input  logic [1:0]                  term_group,
  input  logic [1:0][4:0]             matrix_delta,
  input  logic [1:0]                  matrix_cross,
  output logic [3:0][3:0][2:0]        terms,

  input  logic [3:0]                  rho_code,
  input  logic [4:0]                  rho_delta,
  input  logic                        rho_cross,
  output logic signed [5:0]           rho_real,
  output logic signed [5:0]           rho_imag
);

  localparam logic [1:0] BLOCK_MINUS = 2'd1;
  localparam logic [1:0] BLOCK_PLUS  = 2'd2;

  // ---------------------------------------------------------------
  // Sequence steps
  // ---------------------------------------------------------------
  function automatic logic [17:0] step_x(input logic [17:0] x);
    return {x[7] ^ x[0], x[17:1]};
  endfunction

  function automatic logic [17:0] step_y(input logic [17:0] y);
    return {y[10] ^ y[7] ^ y[5] ^ y[0], y[17:1]};
  endfunction

  // Sixteen steps at once, the chips of one symbol
  function automatic logic [17:0] jump_x(input logic [17:0] x);
    logic [17:0] result;
    result = x;
    for (int step = 0; step < 16; step++)
      result = step_x(result);
    return result;
  endfunction

  function automatic logic [17:0] jump_y(input logic [17:0] y);
    logic [17:0] result;
    result = y;
    for (int step = 0; step < 16; step++)
      result = step_y(result);
    return result;
  endfunction

  // Element i of the result is element i + amount, modulo 16
  function automatic logic [15:0][1:0] rotate(input logic [15:0][1:0] vector, input logic [3:0] amount);
    logic [15:0][1:0] result;
    result = vector;
    if (amount[3])
      result = {result[7:0], result[15:8]};
    if (amount[2])
      result = {result[3:0], result[15:4]};
    if (amount[1])
      result = {result[1:0], result[15:2]};
    if (amount[0])
      result = {result[0], result[15:1]};
    return result;
  endfunction

  // OVSF sign of code c at chip p, 1 for -1
  function automatic logic ovsf_sign(input logic [3:0] code, input logic [3:0] chip);
    return ^(code & {chip[0], chip[1], chip[2], chip[3]});
  endfunction

  // ---------------------------------------------------------------
  // Start state of the code
  // ---------------------------------------------------------------
  // code_state is the start state of the last code formed. The front end
  // takes it at the first word of each frame and stores it in the history
  // with the frame's symbols, so a later forming never changes the code of
  // a frame that is already in the history.
  logic [17:0] form_state;
  logic [14:0] form_count;
  logic        forming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_state <= 18'h00001;
      form_count <= '0;
      forming    <= 1'b0;
      code_state <= 18'h00001;
    end else if (code_write) begin
      form_state <= 18'h00001;
      form_count <= scrambling_code;
      forming    <= 1'b1;
    end else if (forming) begin
      if (form_count == '0) begin
        code_state <= form_state;
        forming    <= 1'b0;
      end else begin
        form_state <= step_x(form_state);
        form_count <= form_count - 15'd1;
      end
    end
  end

  assign code_busy = forming;

  // ---------------------------------------------------------------
  // Chip generation and window
  // ---------------------------------------------------------------
  // Chips are held as phases {zQ, zI ^ zQ}, so that 1+j, -1+j, -1-j
  // and 1-j are 0 to 3 and conj(S) S' is j to the phase difference.
  logic [17:0]      sequence_x;
  logic [17:0]      sequence_y;
  logic [4:0]       chips_left;
  logic [11:0]      chips_number;
  logic             skipping;
  logic             newest_valid;
  logic [15:0][1:0] chips_newest;
  logic [15:0][1:0] chips_middle;
  logic [15:0][1:0] chips_oldest;
  logic             chip_i;
  logic             chip_q;

  assign chip_i = sequence_x[0] ^ sequence_y[0];
  assign chip_q = sequence_x[4] ^ sequence_x[6] ^ sequence_x[15]
                ^ sequence_y[5] ^ sequence_y[6] ^ sequence_y[8] ^ sequence_y[9]
                ^ sequence_y[10] ^ sequence_y[11] ^ sequence_y[12] ^ sequence_y[13]
                ^ sequence_y[14] ^ sequence_y[15];

  // The generator restarts at the first stored symbol of a frame and then
  // jumps one symbol a cycle up to the stored symbol's number, so that the
  // chips of abandoned symbols are skipped.
  assign skipping = (chips_left == 5'd16) && (chips_number != diag_number);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_left   <= '0;
      chips_number <= '0;
      newest_valid <= 1'b0;
    end else if (abort) begin
      chips_left   <= '0;
      newest_valid <= 1'b0;
    end else if (period_start) begin
      chips_left   <= diag_valid ? 5'd16 : 5'd0;
      newest_valid <= diag_valid;
      if (diag_valid && diag_first)
        chips_number <= '0;
    end else if (chips_left != '0) begin
      if (!skipping)
        chips_left <= chips_left - 5'd1;
      if (chips_left == 5'd16)
        chips_number <= chips_number + 12'd1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (period_start && !abort) begin
      if (diag_valid && diag_first) begin
        sequence_x <= diag_state;
        sequence_y <= '1;
      end
    end else if (skipping) begin
      sequence_x <= jump_x(sequence_x);
      sequence_y <= jump_y(sequence_y);
    end else if (chips_left != '0) begin
      sequence_x <= step_x(sequence_x);
      sequence_y <= step_y(sequence_y);
    end
  end

  // The window is cleared at reset: a symbol without a predecessor
  // still builds its R-1 words, which the lanes multiply by zero, and
  // they must not be unknown there.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_newest <= '0;
      chips_middle <= '0;
      chips_oldest <= '0;
    end else if (period_start && !abort) begin
      if (newest_valid) begin
        chips_oldest <= chips_middle;
        chips_middle <= chips_newest;
      end
    end else if ((chips_left != '0) && !skipping) begin
      chips_newest <= {{chip_q, chip_i ^ chip_q}, chips_newest[15:1]};
    end
  end

  assign chips_ready = newest_valid && (chips_left == '0);

  // ---------------------------------------------------------------
  // Column terms of the matrix symbol
  // ---------------------------------------------------------------
  // Chip m of the row code meets window chip s = m + delta, which lies
  // in symbol n+l and carries the column code at p = s mod 16. The
  // column vector holds phase(S_n+l[p]), plus 2 where w_k[p] is -1;
  // each antenna and delta sign picks four of its entries by rotation.
  logic [15:0][1:0]     block_chips;
  logic [15:0][1:0]     column_vector;
  logic [3:0]           column_code;
  logic [3:0][1:0]      row_chips;
  logic [3:0][3:0][2:0] terms_next;

  always_comb begin
    case (term_block)
      BLOCK_MINUS: block_chips = chips_oldest;
      BLOCK_PLUS:  block_chips = chips_newest;
      default:     block_chips = chips_middle;
    endcase
  end

  assign column_code = term_column + 4'd1;

  always_comb begin
    for (int p = 0; p < 16; p++)
      column_vector[p] = block_chips[p] ^ {ovsf_sign(column_code, 4'(p)), 1'b0};
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      row_chips[i] = chips_middle[{term_group, 2'(i)}];
  end

  always_comb begin
    for (int combination = 0; combination < 4; combination++) begin
      logic [4:0]       delta;
      logic [5:0]       first;
      logic [15:0][1:0] rotated;
      delta   = combination[0] ? 5'(-matrix_delta[combination / 2]) : matrix_delta[combination / 2];
      first   = {2'b00, term_group, 2'b00} + {delta[4], delta};
      rotated = rotate(column_vector, first[3:0]);
      for (int i = 0; i < 4; i++) begin
        logic [1:0] span;
        logic       in_block;
        span = 2'((first + 6'(i)) >> 4);
        case (term_block)
          BLOCK_MINUS: in_block = (span == 2'b11);
          BLOCK_PLUS:  in_block = (span == 2'b01);
          default:     in_block = (span == 2'b00);
        endcase
        terms_next[i][combination] = {matrix_cross[combination / 2] && in_block,
                                      rotated[i] - row_chips[i]};
      end
    end
  end

  always_ff @(posedge datapath_clk)
    terms <= terms_next;

  // ---------------------------------------------------------------
  // Diagonal correlation of the newest symbol
  // ---------------------------------------------------------------
  logic [3:0]       row_code;
  logic [15:0][1:0] row_vector;
  logic [15:0][1:0] shifted_vector;
  logic [15:0]      term_inside;
  logic [15:0][1:0] term_phase;
  logic [4:0]       count_plus_one;
  logic [4:0]       count_plus_j;
  logic [4:0]       count_minus_one;
  logic [4:0]       count_minus_j;

  assign row_code = rho_code + 4'd1;

  always_comb begin
    for (int p = 0; p < 16; p++)
      row_vector[p] = chips_newest[p] ^ {ovsf_sign(row_code, 4'(p)), 1'b0};
  end

  always_comb begin
    shifted_vector = rotate(row_vector, rho_delta[3:0]);
    for (int m = 0; m < 16; m++) begin
      logic [1:0] span;
      span           = 2'((6'(m) + {rho_delta[4], rho_delta}) >> 4);
      term_inside[m] = rho_cross && (span == 2'b00);
      term_phase[m]  = shifted_vector[m] - row_vector[m];
    end
  end

  always_comb begin
    count_plus_one  = '0;
    count_plus_j    = '0;
    count_minus_one = '0;
    count_minus_j   = '0;
    for (int m = 0; m < 16; m++) begin
      count_plus_one  = count_plus_one  + 5'(term_inside[m] && term_phase[m] == 2'd0);
      count_plus_j    = count_plus_j    + 5'(term_inside[m] && term_phase[m] == 2'd1);
      count_minus_one = count_minus_one + 5'(term_inside[m] && term_phase[m] == 2'd2);
      count_minus_j   = count_minus_j   + 5'(term_inside[m] && term_phase[m] == 2'd3);
    end
  end

  always_ff @(posedge datapath_clk) begin
    rho_real <= signed'({1'b0, count_plus_one}) - signed'({1'b0, count_minus_one});
    rho_imag <= signed'({1'b0, count_plus_j}) - signed'({1'b0, count_minus_j});
  end

endmodule
