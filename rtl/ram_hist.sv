// ---------------------------------------------------------------
// ram_hist.sv  history SRAM, 256 x 32, two clocks
// ---------------------------------------------------------------
module ram_hist (
  input  logic        write_clk,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  // Read data settles after the falling edge of read_clk; the caller registers it
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (write_clk),
    .csb0   (~write),
    .web0   (~write),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~read),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
