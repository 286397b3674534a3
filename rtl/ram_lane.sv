// ---------------------------------------------------------------
// ram_lane.sv  lane coefficient SRAM, 512 x 32
// ---------------------------------------------------------------
module ram_lane (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  // Read data settles after the falling edge; the caller registers it
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~write),
    .web0   (~write),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
