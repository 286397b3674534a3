// ---------------------------------------------------------------
// jd_regs.sv  register-port handshake and register bank
// ---------------------------------------------------------------
module jd_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_reset_reg,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_reset_core,
  input  logic        fe_reset_core,
  output logic [14:0] scrambling_code,
  output logic        code_write,
  output logic [1:0]  modulation,
  input  logic        code_busy,
  input  logic        running,
  input  logic        zero_diagonal,
  input  logic        lag_exceeded,
  input  logic        symbol_sent,
  input  logic        drop_toggle
);

  // Register indices, byte address / 4
  localparam logic [2:0] ID              = 3'd0;
  localparam logic [2:0] SCRAMBLING_CODE = 3'd1;
  localparam logic [2:0] MODULATION      = 3'd2;
  localparam logic [2:0] STATUS          = 3'd3;
  localparam logic [2:0] DROP_COUNT      = 3'd4;
  localparam logic [2:0] LAG_COUNT       = 3'd5;
  localparam logic [2:0] SYMBOL_COUNT    = 3'd6;
  localparam logic [2:0] NO_REGISTER     = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h4A44_0100;

  logic        request;
  logic        core_ack;
  logic [31:0] core_rdata;

  // ---------------------------------------------------------------
  // Register-port side, clk_reg
  // ---------------------------------------------------------------
  logic        req_sampled;
  logic        ack_seen;
  logic        take;
  logic        complete;
  logic        hold_we;
  logic [2:0]  hold_index;
  logic [14:0] hold_wdata;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      req_sampled <= 1'b0;
    else
      req_sampled <= reg_req;
  end

  sync_bits u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  assign take     = req_sampled && !request && !reg_ack && !ack_seen && !core_reset_reg;
  assign complete = request && ack_seen && !reg_ack && !core_reset_reg;

  // A core reset drops a request that is not yet acknowledged, which is
  // then taken again after the reset. An acknowledged access finishes its
  // four phases, since the host may still hold reg_req.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take)
        request <= 1'b1;
      else if (core_reset_reg && !reg_ack)
        request <= 1'b0;
      else if (reg_ack && !req_sampled)
        request <= 1'b0;

      if (complete)
        reg_ack <= 1'b1;
      else if (!request && !ack_seen)
        reg_ack <= 1'b0;
    end
  end

  // Held until the request level falls; the core reads them only behind
  // the synchronised request. No register uses write data above bit 14.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_we    <= reg_we;
      hold_wdata <= reg_wdata[14:0];
      if (reg_addr[15:5] == 11'd0 && reg_addr[1:0] == 2'd0)
        hold_index <= reg_addr[4:2];
      else
        hold_index <= NO_REGISTER;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      reg_rdata <= 32'd0;
    else if (complete && !hold_we)
      reg_rdata <= core_rdata;
  end

  // ---------------------------------------------------------------
  // Core side, clk_core
  // ---------------------------------------------------------------
  logic request_seen;
  logic perform;

  sync_bits u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign perform = request_seen && !core_ack && !reg_reset_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_ack <= 1'b0;
    else if (reg_reset_core)
      core_ack <= 1'b0;
    else if (perform)
      core_ack <= 1'b1;
    else if (!request_seen)
      core_ack <= 1'b0;
  end

  // Write strobes
  logic write_access;
  logic write_code;
  logic write_modulation;
  logic write_status;
  logic write_drop_count;
  logic write_lag_count;
  logic write_symbol_count;

  assign write_access       = perform && hold_we;
  assign write_code         = write_access && (hold_index == SCRAMBLING_CODE);
  assign write_modulation   = write_access && (hold_index == MODULATION);
  assign write_status       = write_access && (hold_index == STATUS);
  assign write_drop_count   = write_access && (hold_index == DROP_COUNT);
  assign write_lag_count    = write_access && (hold_index == LAG_COUNT);
  assign write_symbol_count = write_access && (hold_index == SYMBOL_COUNT);

  // Drop events, changes of the synchronised toggle. A front-end reset
  // clears the toggle; the change is judged one cycle late, by when
  // fe_reset_core is up and masks it.
  logic drop_seen;
  logic drop_seen_last;
  logic drop_seen_older;
  logic drop_event;

  sync_bits u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_toggle),
    .q     (drop_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen_last  <= 1'b0;
      drop_seen_older <= 1'b0;
    end else begin
      drop_seen_last  <= drop_seen;
      drop_seen_older <= drop_seen_last;
    end
  end

  assign drop_event = (drop_seen_last != drop_seen_older) && !fe_reset_core;

  // ---------------------------------------------------------------
  // Register bank
  // ---------------------------------------------------------------
  logic [2:0]  status;
  logic [15:0] drop_count;
  logic [15:0] lag_count;
  logic [31:0] symbol_count;

  // The written registers and the read data change only in an access
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (!rst_n || perform),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      code_write <= 1'b0;
    else
      code_write <= write_code;
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambling_code <= 15'd0;
      modulation      <= 2'd0;
    end else begin
      if (write_code)
        scrambling_code <= hold_wdata[14:0];
      if (write_modulation && hold_wdata[1:0] != 2'd3)
        modulation <= hold_wdata[1:0];
    end
  end

  // An event in the cycle of a W1C write keeps its bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status <= 3'd0;
    else
      status <= (status & ~({3{write_status}} & hold_wdata[2:0]))
              | {lag_exceeded, drop_event, zero_diagonal};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count   <= 16'd0;
      lag_count    <= 16'd0;
      symbol_count <= 32'd0;
    end else begin
      if (write_drop_count)
        drop_count <= 16'd0;
      else if (drop_event && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;

      if (write_lag_count)
        lag_count <= 16'd0;
      else if (lag_exceeded && lag_count != 16'hFFFF)
        lag_count <= lag_count + 16'd1;

      if (write_symbol_count)
        symbol_count <= 32'd0;
      else if (symbol_sent)
        symbol_count <= symbol_count + 32'd1;
    end
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (hold_index)
      ID:              read_value = ID_VALUE;
      SCRAMBLING_CODE: read_value = {17'd0, scrambling_code};
      MODULATION:      read_value = {30'd0, modulation};
      STATUS:          read_value = {22'd0, running, code_busy, 5'd0, status};
      DROP_COUNT:      read_value = {16'd0, drop_count};
      LAG_COUNT:       read_value = {16'd0, lag_count};
      SYMBOL_COUNT:    read_value = symbol_count;
      default:         read_value = 32'd0;
    endcase
  end

  // Held while the acknowledge is up; clk_reg reads it behind ack_seen
  always_ff @(posedge access_clk) begin
    if (perform && !hold_we)
      core_rdata <= read_value;
  end

endmodule
