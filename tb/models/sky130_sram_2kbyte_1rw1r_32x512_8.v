`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 #(
  parameter NUM_WMASKS = 4,
  parameter DATA_WIDTH = 32,
  parameter ADDR_WIDTH = 9,
  parameter RAM_DEPTH = 1 << ADDR_WIDTH,
  parameter DELAY = 3,
  // kept for instances that set it, although no messages are printed
  parameter VERBOSE = 1,
  parameter T_HOLD = 1
) (
`ifdef USE_POWER_PINS
  inout                       vccd1,
  inout                       vssd1,
`endif
  input                       clk0,
  input                       csb0,
  input                       web0,
  input      [NUM_WMASKS-1:0] wmask0,
  input      [ADDR_WIDTH-1:0] addr0,
  input      [DATA_WIDTH-1:0] din0,
  output reg [DATA_WIDTH-1:0] dout0,
  input                       clk1,
  input                       csb1,
  input      [ADDR_WIDTH-1:0] addr1,
  output reg [DATA_WIDTH-1:0] dout1
);

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;

  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  integer byte_index;

  // input registers
  // the hold time is an intra-assignment delay, so that these blocks have no
  // wait inside and every simulator orders them with the other registers of
  // the edge
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // port 0 write
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
        if (wmask0_reg[byte_index]) begin
          mem[addr0_reg][byte_index*8 +: 8] = din0_reg[byte_index*8 +: 8];
        end
      end
    end
  end

  // port 0 and port 1 reads
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(DELAY) mem[addr0_reg];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #(DELAY) mem[addr1_reg];
    end
  end

endmodule
