// ============================================================================
// module_map.sv
// Module map copies, lane lookups and ring access
// ============================================================================

module module_map (
  input  logic            clk,
  input  logic            rst_n,

  // Lane lookups
  input  logic [3:0][7:0] lookup_module,
  input  logic [3:0]      lookup_enable,
  output logic [3:0][7:0] eta_base,
  output logic [3:0][7:0] phi_base,

  // Ring access
  input  logic            map_req,
  input  logic            map_we,
  input  logic [7:0]      map_addr,
  input  logic [31:0]     map_wdata,
  output logic            map_hold,
  output logic            map_ack,
  output logic [31:0]     map_rdata
);

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // The hold cycle stops every lane's read, so no lookup reaches the copies
  // in the cycle after it, when the access takes port 0 of both.
  logic access;
  logic reply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_hold <= 1'b0;
      reply    <= 1'b0;
      map_ack  <= 1'b0;
    end else begin
      map_hold <= map_req;
      reply    <= access;
      map_ack  <= reply;
    end
  end

  // Port 0 of both copies is driven from access, so it carries no
  // asynchronous clear. A clear between edges could change the address of
  // a write that the macros are about to register. The cleared map_hold
  // brings it to 0 at the first edge of a reset.
  always_ff @(posedge clk) begin
    access <= map_hold;
  end

  // ==========================================================================
  // Copies
  // ==========================================================================

  logic [31:0] copy_a_port0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] copy_a_port1;
  logic [31:0] copy_b_port0;
  logic [31:0] copy_b_port1;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256x32 u_copy_a (
    .clk       (clk),
    .p0_enable (access | lookup_enable[0]),
    .p0_write  (access & map_we),
    .p0_addr   (access ? map_addr : lookup_module[0]),
    .p0_wdata  (map_wdata),
    .p0_rdata  (copy_a_port0),
    .p1_enable (lookup_enable[1]),
    .p1_addr   (lookup_module[1]),
    .p1_rdata  (copy_a_port1)
  );

  sram_256x32 u_copy_b (
    .clk       (clk),
    .p0_enable ((access & map_we) | lookup_enable[2]),
    .p0_write  (access & map_we),
    .p0_addr   (access ? map_addr : lookup_module[2]),
    .p0_wdata  (map_wdata),
    .p0_rdata  (copy_b_port0),
    .p1_enable (lookup_enable[3]),
    .p1_addr   (lookup_module[3]),
    .p1_rdata  (copy_b_port1)
  );

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  // Lane 0's register also returns the ring read, since lane 0 has no
  // lookup in the access cycle.
  logic [31:0] entry_0;
  logic [15:0] entry_1;
  logic [15:0] entry_2;
  logic [15:0] entry_3;

  always_ff @(posedge clk) begin
    entry_0 <= copy_a_port0;
    entry_1 <= copy_a_port1[31:16];
    entry_2 <= copy_b_port0[31:16];
    entry_3 <= copy_b_port1[31:16];
  end

  assign eta_base[0] = entry_0[31:24];
  assign phi_base[0] = entry_0[23:16];
  assign eta_base[1] = entry_1[15:8];
  assign phi_base[1] = entry_1[7:0];
  assign eta_base[2] = entry_2[15:8];
  assign phi_base[2] = entry_2[7:0];
  assign eta_base[3] = entry_3[15:8];
  assign phi_base[3] = entry_3[7:0];
  assign map_rdata   = entry_0;

endmodule
