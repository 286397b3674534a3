// ---------------------------------------------------------------
// jd_hist.sv  history read pointer, antenna sum, marker decode
// ---------------------------------------------------------------
module jd_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        scan_en,

  // symbol pointers
  input  logic [4:0]  write_pointer,
  output logic [4:0]  read_pointer,
  output logic [4:0]  write_count,
  input  logic        release_symbol,

  // read requests
  input  logic        read_request,
  input  logic [3:0]  read_slot,
  input  logic [3:0]  read_word,
  input  logic [2:0]  read_target,

  // read port 1 of both SRAMs
  output logic        ram_read,
  output logic [7:0]  ram_addr,
  input  logic [31:0] ram_data0,
  input  logic [31:0] ram_data1,

  // antenna sums
  output logic [33:0] y_value,
  output logic        y_build,
  output logic [3:0]  y_index,
  output logic [3:0]  y_lane,

  // marker of word 0
  output logic        marker_valid,
  output logic [11:0] marker_number,
  output logic        marker_frame_start,
  output logic        marker_follows,
  output logic [1:0]  marker_tag,
  output logic        marker_first,
  output logic [1:0]  marker_modulation,
  output logic [17:0] marker_state
);

  localparam logic [2:0] TARGET_BUILD  = 3'd0;
  localparam logic [2:0] TARGET_MARKER = 3'd5;

  // ---------------------------------------------------------------
  // Write pointer from the front end
  // ---------------------------------------------------------------
  logic [4:0] write_gray;

  sync_bits #(.WIDTH(5)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer),
    .q     (write_gray)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++)
      write_count[bit_index] = ^(write_gray >> bit_index);
  end

  // ---------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------
  logic [4:0] read_count;
  logic [4:0] read_count_next;

  assign read_count_next = read_count + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count   <= 5'd0;
      read_pointer <= 5'd0;
    end else if (abort) begin
      read_count   <= 5'd0;
      read_pointer <= 5'd0;
    end else if (release_symbol) begin
      read_count   <= read_count_next;
      read_pointer <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // ---------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------
  // The address register feeds the macro, which takes it at the next edge
  // and gives the word after the falling edge that follows.
  logic       macro_read;
  logic       data_valid;
  logic [2:0] address_target;
  logic [2:0] macro_target;
  logic [2:0] data_target;
  logic [3:0] address_word;
  logic [3:0] macro_word;
  logic [3:0] data_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read   <= 1'b0;
      macro_read <= 1'b0;
      data_valid <= 1'b0;
    end else if (abort) begin
      ram_read   <= 1'b0;
      macro_read <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      ram_read   <= read_request;
      macro_read <= ram_read;
      data_valid <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      ram_addr       <= {read_slot, read_word};
      address_target <= read_target;
      address_word   <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_read) begin
      macro_target <= address_target;
      macro_word   <= address_word;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      data_target <= macro_target;
      data_word   <= macro_word;
    end
  end

  // SRAM read data goes straight into the first flop
  logic [31:0] antenna0;
  logic [31:0] antenna1;

  always_ff @(posedge clk) begin
    antenna0 <= ram_data0;
    antenna1 <= ram_data1;
  end

  // ---------------------------------------------------------------
  // Antenna sum and marker
  // ---------------------------------------------------------------
  logic [16:0] sum_real;
  logic [16:0] sum_imag;

  assign sum_real = {antenna0[15], antenna0[15:0]} + {antenna1[15], antenna1[15:0]};
  assign sum_imag = {antenna0[31], antenna0[31:16]} + {antenna1[31], antenna1[31:16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_build      <= 1'b0;
      y_lane       <= 4'd0;
      marker_valid <= 1'b0;
    end else if (abort) begin
      y_build      <= 1'b0;
      y_lane       <= 4'd0;
      marker_valid <= 1'b0;
    end else begin
      y_build      <= data_valid && (data_target == TARGET_BUILD);
      marker_valid <= data_valid && (data_target == TARGET_MARKER);
      for (int lane = 0; lane < 4; lane++)
        y_lane[lane] <= data_valid && (data_target == 3'(lane + 1));
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      y_value <= {sum_imag, sum_real};
      y_index <= data_word - 4'd1;
    end
  end

  // The marker is read once a symbol
  logic marker_take;
  logic marker_clk;

  assign marker_take = data_valid && (data_target == TARGET_MARKER);

  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (!rst_n || marker_take),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    if (marker_take) begin
      marker_number      <= antenna0[11:0];
      marker_frame_start <= antenna0[13];
      marker_follows     <= antenna0[14];
      marker_tag         <= antenna0[16:15];
      marker_first       <= antenna0[17];
      marker_modulation  <= antenna0[19:18];
      marker_state       <= {antenna1[27:21], antenna0[31:21]};
    end
  end

endmodule
