// ============================================================================
// clock_reset.sv
// Clock dividers, scan bypass muxes and reset synchronizers
// ============================================================================

module clock_reset (
  input  logic       clk_core,
  input  logic       clk_ring,
  // rst_core_n also feeds the divider stop synchronizer as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       rst_ring_n,
  input  logic       test_mode,
  output logic       clk_half,
  output logic       clk_quarter,
  output logic       clk_ring_int,
  output logic       rst_core_sync_n,
  output logic       rst_half_sync_n,
  output logic       rst_quarter_sync_n,
  output logic       rst_ring_sync_n,
  output logic       half_edge,
  output logic       quarter_edge,
  output logic [8:0] stamp
);

  logic divider_run;
  logic half_q;
  logic quarter_q;
  logic phase_half;
  logic phase_quarter;

  // --------------------------------------------------------------------------
  // Dividers
  // --------------------------------------------------------------------------

  // The dividers carry no reset of their own. The core reset stops them at
  // state 00 after a whole clk_quarter period, so no short pulse leaves.
  sync_bit #(.STAGES(2)) u_run_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (divider_run)
  );

  // Stop clear
  // From any state the dividers reach 00 within three edges while
  // divider_run is low, so clearing them on a fourth such edge changes no
  // clock pulse and no restart. It gives the unreset dividers a known state
  // in four-state simulation.
  logic [2:0] stopped;

  always_ff @(posedge clk_core) begin
    stopped <= {stopped[1:0], ~divider_run};
  end

  logic stop_clear;

  assign stop_clear = &stopped & ~divider_run;

  always_ff @(posedge clk_core) begin
    if (stop_clear) begin
      {half_q, quarter_q} <= 2'b00;
    end else begin
      case ({half_q, quarter_q})
        2'b00: begin
          if (divider_run) begin
            {half_q, quarter_q} <= 2'b11;
          end else begin
            {half_q, quarter_q} <= 2'b00;
          end
        end
        2'b11:   {half_q, quarter_q} <= 2'b01;
        2'b01:   {half_q, quarter_q} <= 2'b10;
        2'b10:   {half_q, quarter_q} <= 2'b00;
        default: {half_q, quarter_q} <= 2'b00;
      endcase
    end
  end

  // Phase copy in the clk_core tree
  // The divider flops sit at the clock root, well ahead of the clk_core
  // leaves, so the strobes come from this copy to avoid hold repair on them.
  always_ff @(posedge clk_core) begin
    if (stop_clear) begin
      {phase_half, phase_quarter} <= 2'b00;
    end else begin
      case ({phase_half, phase_quarter})
        2'b00: begin
          if (divider_run) begin
            {phase_half, phase_quarter} <= 2'b11;
          end else begin
            {phase_half, phase_quarter} <= 2'b00;
          end
        end
        2'b11:   {phase_half, phase_quarter} <= 2'b01;
        2'b01:   {phase_half, phase_quarter} <= 2'b10;
        2'b10:   {phase_half, phase_quarter} <= 2'b00;
        default: {phase_half, phase_quarter} <= 2'b00;
      endcase
    end
  end

  assign half_edge    = ~phase_half & (phase_quarter | divider_run);
  assign quarter_edge = ~phase_half & ~phase_quarter & divider_run;

  // --------------------------------------------------------------------------
  // Clock muxes
  // --------------------------------------------------------------------------

  clock_mux u_half_mux (
    .clk0    (half_q),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_half)
  );

  clock_mux u_quarter_mux (
    .clk0    (quarter_q),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_quarter)
  );

  clock_mux u_ring_mux (
    .clk0    (clk_ring),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_ring_int)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_sync_n)
  );

  reset_sync u_half_reset (
    .clk       (clk_half),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_half_sync_n)
  );

  reset_sync u_quarter_reset (
    .clk       (clk_quarter),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_quarter_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring_int),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ring_sync_n)
  );

  // --------------------------------------------------------------------------
  // Capture stamp
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 9'd1;
    end
  end

endmodule
