// ============================================================================
// four_state_sram.v
// Behavioural SRAM macro models for Icarus four-state simulation
// ============================================================================

// The kit's OpenRAM models index their memory in $display before declaring
// it, which Icarus rejects. These models keep their ports and their timing:
// inputs registered at the rising edge, read data driven X one nanosecond
// later and valid 3 ns after the falling edge, writes at the falling edge.
// The memory starts at X and is never initialised.

`timescale 1ns/1ps

// ============================================================================
// 512 x 32
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  four_state_sram_core #(.ADDR_WIDTH(9)) u_core (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

// ============================================================================
// 256 x 32
// ============================================================================

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  four_state_sram_core #(.ADDR_WIDTH(8)) u_core (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

// ============================================================================
// Common array
// ============================================================================

module four_state_sram_core #(
  parameter ADDR_WIDTH = 8
) (
  input                   clk0,
  input                   csb0,
  input                   web0,
  input  [3:0]            wmask0,
  input  [ADDR_WIDTH-1:0] addr0,
  input  [31:0]           din0,
  output reg [31:0]       dout0,
  input                   clk1,
  input                   csb1,
  input  [ADDR_WIDTH-1:0] addr1,
  output reg [31:0]       dout1
);

  localparam DELAY  = 3;
  localparam T_HOLD = 1;

  reg [31:0]           mem [0:(1 << ADDR_WIDTH) - 1];
  reg                  csb0_reg;
  reg                  web0_reg;
  reg [3:0]            wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [31:0]           din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  // Port 0 inputs
  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    #(T_HOLD) dout0 = 32'bx;
  end

  // Port 1 inputs
  always @(posedge clk1) begin
    csb1_reg  = csb1;
    addr1_reg = addr1;
    #(T_HOLD) dout1 = 32'bx;
  end

  // Port 0 write
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0]   = din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8]  = din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] = din0_reg[31:24];
    end
  end

  // Port 0 read
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) dout0 <= #(DELAY) mem[addr0_reg];
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (!csb1_reg) dout1 <= #(DELAY) mem[addr1_reg];
  end

endmodule
