// ============================================================================
// scan_flush_tb.sv
// Shift-mode flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // Chain lengths, flop probes and instance names of the netlist under test,
  // written by the flush script
  `include "scan_flush_chains.svh"

  // Every chain compares at least MARGIN bits at its own length, and a
  // delay of up to MAX_LENGTH + MARGIN / 2 can still be measured.
  localparam int MARGIN    = 64;
  localparam int CYCLES    = MAX_LENGTH + MARGIN;
  localparam int SNAPSHOTS = 32;
  localparam int PERIOD_NS = 40;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         clk_ring      = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic         rst_ring_n    = 1'b1;
  logic         test_mode     = 1'b1;
  logic         scan_en       = 1'b1;
  logic [7:0]   scan_in       = '0;
  wire  [7:0]   scan_out;
  logic [127:0] hit_data      = '0;
  logic [7:0]   hit_valid     = '0;
  wire          clk_half_out;
  logic [31:0]  seed_data     = '0;
  logic         seed_valid    = 1'b0;
  wire          seed_ready;
  wire  [63:0]  up_data;
  wire          up_valid;
  wire          clk_quarter_out;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;

  roi_preselector dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .hit_data        (hit_data),
    .hit_valid       (hit_valid),
    .clk_half_out    (clk_half_out),
    .seed_data       (seed_data),
    .seed_valid      (seed_valid),
    .seed_ready      (seed_ready),
    .up_data         (up_data),
    .up_valid        (up_valid),
    .clk_quarter_out (clk_quarter_out),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid)
  );

  // ==========================================================================
  // Patterns and records
  // ==========================================================================

  logic [CYCLES-1:0] pattern    [CHAINS];
  logic [CYCLES-1:0] observed   [CHAINS];
  int                wrong_flop [CHAINS];

  // Pseudo-random bits from a 32-bit xorshift, seeded differently per chain
  task automatic make_patterns;
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[31];
      end
    end
  endtask

  // Before the rising edge of a cycle, flop p of a chain, counted from
  // scan_in without the lockup latches, holds the bit driven p + 1 cycles
  // earlier.
  task automatic check_flops(input int cycle);
    sample_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = chain_length(chain) - 1; index >= 0; index--) begin
        if (flop_state[chain][index] !== pattern[chain][cycle - 1 - index]
            && (wrong_flop[chain] < 0 || index < wrong_flop[chain])) begin
          wrong_flop[chain] = index;
        end
      end
    end
  endtask

  // Delay at which scan_out follows scan_in over the rest of the run, or -1
  function automatic int measured_delay(input int chain);
    int cycle;
    for (int delay = 0; delay <= CYCLES - MARGIN / 2; delay++) begin
      cycle = delay;
      while (cycle < CYCLES && observed[chain][cycle] === pattern[chain][cycle - delay]) begin
        cycle++;
      end
      if (cycle == CYCLES) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each cycle starts at the falling edge. scan_in changes there and
  // scan_out is taken 5 ns before the rising edge, while a lockup latch at
  // the end of a chain is transparent.
  initial begin
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong_flop[chain] = -1;
    end
    $display("shifting %0d cycles of %0d ns through %0d chains", CYCLES, PERIOD_NS, CHAINS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS * 3 / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle >= CYCLES - SNAPSHOTS) begin
        check_flops(cycle);
      end
      #(PERIOD_NS / 8);
      clk_core = 1'b1;
      #(PERIOD_NS / 2);
      clk_core = 1'b0;
    end

    judge();
    $finish;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic judge_chain(input int chain, output bit passed);
    int length;
    int first_wrong;
    bit unknown;
    int delay;

    length      = chain_length(chain);
    first_wrong = -1;
    for (int cycle = CYCLES - 1; cycle >= length; cycle--) begin
      if (observed[chain][cycle] !== pattern[chain][cycle - length]) begin
        first_wrong = cycle;
      end
    end
    passed = first_wrong < 0 && wrong_flop[chain] < 0;

    if (passed) begin
      $display("PASS  chain %0d: %0d flops, scan_out[%0d] follows scan_in[%0d] after %0d cycles",
               chain, length, chain, chain, length);
      return;
    end

    if (first_wrong >= 0) begin
      unknown = observed[chain][first_wrong] !== 1'b0 && observed[chain][first_wrong] !== 1'b1;
      delay   = measured_delay(chain);
      if (unknown) begin
        $display("FAIL  chain %0d: scan_out[%0d] is X at cycle %0d, after a flush of %0d cycles",
                 chain, chain, first_wrong, length);
      end else if (delay >= 0) begin
        $display("FAIL  chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d cycles, the chain has %0d flops",
                 chain, chain, chain, delay, length);
      end else begin
        $display("FAIL  chain %0d: scan_out[%0d] follows scan_in[%0d] at no delay, first wrong bit at cycle %0d",
                 chain, chain, chain, first_wrong);
      end
    end

    if (wrong_flop[chain] >= 0) begin
      $display("FAIL  chain %0d: first flop holding wrong data is %s",
               chain, flop_instance(chain, wrong_flop[chain]));
    end else begin
      $display("FAIL  chain %0d: every listed flop holds the expected data, the fault lies after the last flop",
               chain);
    end
  endtask

  task automatic judge;
    int failed_chains;
    bit passed;

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge_chain(chain, passed);
      if (!passed) begin
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("BENCH PASSED");
    end else begin
      $display("BENCH FAILED in %0d chains", failed_chains);
    end
  endtask

endmodule
