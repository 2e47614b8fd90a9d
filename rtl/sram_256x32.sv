// ============================================================================
// sram_256x32.sv
// Dual-port 256 x 32 SRAM macro wrapper
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_enable,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (~p1_enable),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
