// ---------------------------------------------------------------
// jd_lane.sv  complex multiply-accumulate lane
// ---------------------------------------------------------------
module jd_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        scan_en,

  // issue from the sequencer
  input  logic        issue_valid,
  input  logic [8:0]  issue_addr,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic        issue_isi,
  input  logic [1:0]  issue_slot,
  input  logic [3:0]  issue_column,
  input  logic [1:0]  modulation,

  // coefficient SRAM read port
  output logic        ram_read,
  output logic [8:0]  ram_addr,
  input  logic [31:0] ram_data,

  // broadcast estimate and antenna sum
  input  logic [23:0] broadcast,
  input  logic        y_load,
  input  logic [33:0] y_value,

  // results
  output logic [23:0] estimate,
  output logic [23:0] soft_value
);

  // Lane 3 has no row in slot 3
  localparam int          ROWS = (LANE < 3) ? 4 : 3;
  localparam logic [23:0] UNIT = 24'd1;

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------
  logic [7:1] valid;
  logic       lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (!rst_n || (issue_valid || (valid != 7'd0))),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ---------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------
  // Stage 1 holds the SRAM address, stage 3 the coefficient and the
  // broadcast, stage 4 the partial products, stage 5 the product and
  // stage 6 the accumulator; stage 7 is the first scaling stage.
  typedef struct packed {
    logic       first;
    logic       last;
    logic       isi;
    logic [1:0] slot;
    logic       diagonal;
  } control_t;

  control_t [6:1] control;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 7'd0;
    else if (abort)
      valid <= 7'd0;
    else
      valid <= {valid[6:1], issue_valid};
  end

  // Near the SRAM: the macro takes this address at the next edge
  always_ff @(posedge lane_clk) begin
    ram_addr            <= issue_addr;
    control[1].first    <= issue_first;
    control[1].last     <= issue_last;
    control[1].isi      <= issue_isi;
    control[1].slot     <= issue_slot;
    control[1].diagonal <= !issue_isi && (issue_column == 4'(LANE + 4 * issue_slot));
    for (int stage = 2; stage <= 6; stage++)
      control[stage] <= control[stage - 1];
  end

  assign ram_read = valid[1];

  // ---------------------------------------------------------------
  // Coefficient and broadcast registers
  // ---------------------------------------------------------------
  logic [31:0] coefficient;
  logic [23:0] operand;

  always_ff @(posedge lane_clk)
    coefficient <= ram_data;

  // At the diagonal the estimate is replaced by one, so that the
  // multiplier hands the reciprocal word through as its product.
  always_ff @(posedge lane_clk)
    operand <= control[2].diagonal ? UNIT : broadcast;

  // ---------------------------------------------------------------
  // Complex multiply, stage 1: products with each half of the estimate
  // ---------------------------------------------------------------
  logic signed [15:0] coefficient_real;
  logic signed [15:0] coefficient_imag;
  logic signed [6:0]  real_low;
  logic signed [5:0]  real_high;
  logic signed [6:0]  imag_low;
  logic signed [5:0]  imag_high;

  assign coefficient_real = coefficient[15:0];
  assign coefficient_imag = coefficient[31:16];
  assign real_low         = {1'b0, operand[5:0]};
  assign real_high        = operand[11:6];
  assign imag_low         = {1'b0, operand[17:12]};
  assign imag_high        = operand[23:18];

  logic signed [22:0] real_by_real_low;
  logic signed [22:0] imag_by_imag_low;
  logic signed [22:0] real_by_imag_low;
  logic signed [22:0] imag_by_real_low;
  logic signed [22:0] real_by_real_high;
  logic signed [22:0] imag_by_imag_high;
  logic signed [22:0] real_by_imag_high;
  logic signed [22:0] imag_by_real_high;

  assign real_by_real_low  = coefficient_real * real_low;
  assign imag_by_imag_low  = coefficient_imag * imag_low;
  assign real_by_imag_low  = coefficient_real * imag_low;
  assign imag_by_real_low  = coefficient_imag * real_low;
  assign real_by_real_high = coefficient_real * real_high;
  assign imag_by_imag_high = coefficient_imag * imag_high;
  assign real_by_imag_high = coefficient_real * imag_high;
  assign imag_by_real_high = coefficient_imag * real_high;

  logic signed [22:0] partial_real_low;
  logic signed [22:0] partial_real_high;
  logic signed [22:0] partial_imag_low;
  logic signed [22:0] partial_imag_high;

  always_ff @(posedge lane_clk) begin
    partial_real_low  <= real_by_real_low - imag_by_imag_low;
    partial_real_high <= real_by_real_high - imag_by_imag_high;
    partial_imag_low  <= real_by_imag_low + imag_by_real_low;
    partial_imag_high <= real_by_imag_high + imag_by_real_high;
  end

  // ---------------------------------------------------------------
  // Complex multiply, stage 2
  // ---------------------------------------------------------------
  logic signed [28:0] product_real;
  logic signed [28:0] product_imag;

  always_ff @(posedge lane_clk) begin
    product_real <= 29'(partial_real_low) + (29'(partial_real_high) <<< 6);
    product_imag <= 29'(partial_imag_low) + (29'(partial_imag_high) <<< 6);
  end

  // ---------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------
  logic signed [35:0]    accumulator_real;
  logic signed [35:0]    accumulator_imag;
  logic                  y_clk;
  logic signed [33:0]    y_sum;
  logic [ROWS-1:0][71:0] base;
  logic [71:0]           base_selected;
  logic signed [35:0]    start_real;
  logic signed [35:0]    start_imag;
  logic signed [35:0]    previous_real;
  logic signed [35:0]    previous_imag;
  logic signed [35:0]    subtract_real;
  logic signed [35:0]    subtract_imag;
  logic [20:0]           reciprocal;

  clock_gate u_y_gate (
    .clk         (clk),
    .enable      (!rst_n || y_load),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk)
    y_sum <= y_value;

  always_comb begin
    base_selected = base[0];
    for (int row = 1; row < ROWS; row++) begin
      if (control[5].slot == 2'(row))
        base_selected = base[row];
    end
  end

  // The ISI pass starts from y 2^9, each iteration from the row's B
  always_comb begin
    if (control[5].isi) begin
      start_real = 36'(signed'(y_sum[16:0])) <<< 9;
      start_imag = 36'(signed'(y_sum[33:17])) <<< 9;
    end else begin
      start_real = base_selected[35:0];
      start_imag = base_selected[71:36];
    end
  end

  assign previous_real = control[5].first ? start_real : accumulator_real;
  assign previous_imag = control[5].first ? start_imag : accumulator_imag;
  assign subtract_real = control[5].diagonal ? 36'd0 : 36'(product_real);
  assign subtract_imag = control[5].diagonal ? 36'd0 : 36'(product_imag);

  always_ff @(posedge lane_clk) begin
    accumulator_real <= previous_real - subtract_real;
    accumulator_imag <= previous_imag - subtract_imag;
  end

  // Reciprocal word of the row: q in [15:0], e in [20:16]
  always_ff @(posedge lane_clk) begin
    if (control[5].diagonal)
      reciprocal <= {product_imag[4:0], product_real[15:0]};
  end

  // B of the row at the end of its ISI pass, behind a clock gate of its own
  for (genvar row = 0; row < ROWS; row++) begin : gen_base
    logic        base_clk;
    logic [71:0] base_value;

    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (!rst_n || (valid[6] && control[6].isi && control[6].last && (control[6].slot == 2'(row)))),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk)
      base_value <= {accumulator_imag, accumulator_real};

    assign base[row] = base_value;
  end

  // ---------------------------------------------------------------
  // Scaling and slicer
  // ---------------------------------------------------------------
  logic [11:0] soft_real;
  logic [11:0] soft_imag;
  logic [11:0] estimate_real;
  logic [11:0] estimate_imag;

  jd_scale u_scale_real (
    .clk (lane_clk),
    .a   (accumulator_real),
    .q   (reciprocal[15:0]),
    .e   (reciprocal[20:16]),
    .z   (soft_real)
  );

  jd_scale u_scale_imag (
    .clk (lane_clk),
    .a   (accumulator_imag),
    .q   (reciprocal[15:0]),
    .e   (reciprocal[20:16]),
    .z   (soft_imag)
  );

  // The slicer output is registered in the estimate bank
  jd_slicer u_slicer_real (
    .z          (soft_real),
    .modulation (modulation),
    .v          (estimate_real)
  );

  jd_slicer u_slicer_imag (
    .z          (soft_imag),
    .modulation (modulation),
    .v          (estimate_imag)
  );

  assign estimate   = {estimate_imag, estimate_real};
  assign soft_value = {soft_imag, soft_real};

endmodule
