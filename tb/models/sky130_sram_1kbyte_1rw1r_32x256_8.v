// ---------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_32x256_8.v  behavioural model, 256 x 32
// ---------------------------------------------------------------
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:255];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [7:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [7:0]  address1;

  integer    lane;

  // Input registers
  always @(posedge clk0) begin
    select0  <= !csb0;
    write0   <= !web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  always @(posedge clk1) begin
    select1  <= !csb1;
    address1 <= addr1;
  end

  // Port 0 write or read in the low phase
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (mask0[lane])
          memory[address0][8*lane +: 8] <= data0[8*lane +: 8];
      end
    end
    if (select0 && !write0)
      dout0 <= #3 memory[address0];
  end

  // Port 1 read in the low phase
  always @(negedge clk1) begin
    if (select1)
      dout1 <= #3 memory[address1];
  end

endmodule
