// ============================================================================
// window_table.sv
// Window table SRAM, seed writes and window reads
// ============================================================================

module window_table (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  sram_256x32 u_sram (
    .clk       (clk),
    .p0_enable (write_enable),
    .p0_write  (write_enable),
    .p0_addr   (write_addr),
    .p0_wdata  (write_data),
    .p0_rdata  (),
    .p1_enable (read_enable),
    .p1_addr   (read_addr),
    .p1_rdata  (read_data)
  );

endmodule
