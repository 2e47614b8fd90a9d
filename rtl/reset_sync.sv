// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Follow the reset pin in test mode so that shifting never clears a chain
  assign rst_n_out = test_mode ? rst_n : stage[1];

endmodule
