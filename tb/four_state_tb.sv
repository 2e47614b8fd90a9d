// ============================================================================
// four_state_tb.sv
// Unknown control outputs after reset, four-state simulation
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Every input is driven to a known value from time zero. The reset pins
  // pass through nets, so that a case file can force one of them.
  logic [127:0] hit_data;
  logic [7:0]   hit_valid;
  logic         clk_core;
  logic         rst_core_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [31:0]  seed_data;
  logic         seed_valid;
  logic         clk_ring;
  logic         rst_ring_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;

  wire          rst_core_pin = rst_core_n;
  wire          rst_ring_pin = rst_ring_n;
  wire          clk_half_out;
  wire  [7:0]   scan_out;
  wire          seed_ready;
  wire  [63:0]  up_data;
  wire          up_valid;
  wire          clk_quarter_out;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;

  roi_preselector dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_pin),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_pin),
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
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD = 13.333;
  localparam real RING_PERIOD = 100.0;
  localparam real INPUT_DELAY = 3.0;
  localparam real RING_DELAY  = 10.0;

  localparam logic [31:0] IDENTITY  = 32'h524F_490C;
  localparam logic [31:0] MAP_ENTRY = 32'h1020_0000;
  localparam int          STREAMS   = 8;
  localparam int          HITS      = 2;
  localparam int          LIMIT_NS  = 12000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(23.0);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Unknown value monitors
  // ==========================================================================

  // Armed once each reset has been held long enough to reach every flop of
  // its domain, and left armed through release and traffic.
  bit core_armed = 0;
  bit ring_armed = 0;
  int unknown_count = 0;
  int check_count = 0;
  int error_count = 0;

  // Signal numbers
  localparam int SEED_READY      = 0;
  localparam int UP_VALID        = 1;
  localparam int UP_DATA         = 2;
  localparam int CLK_HALF_OUT    = 3;
  localparam int CLK_QUARTER_OUT = 4;
  localparam int SCAN_OUT        = 5;
  localparam int RING_OUT_VALID  = 6;
  localparam int RING_OUT_DATA   = 7;
  localparam int SIGNALS         = 8;

  string signal_name[SIGNALS];
  int    signal_unknown[SIGNALS];

  initial begin
    signal_name = '{"seed_ready", "up_valid", "up_data", "clk_half_out", "clk_quarter_out",
                    "scan_out", "ring_out_valid", "ring_out_data"};
    for (int i = 0; i < SIGNALS; i++) signal_unknown[i] = 0;
  end

  function automatic void unknown(int signal, string value);
    unknown_count++;
    signal_unknown[signal]++;
    if (unknown_count <= 20) $display("UNKNOWN at %0t ps: %s = %s", $time, signal_name[signal], value);
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20) $display("ERROR at %0t ps: %s", $time, text);
  endfunction

  // Core-side outputs in the middle of the low phase of clk_core
  always @(negedge clk_core) begin
    if (core_armed) begin
      check_count++;
      if ($isunknown(seed_ready))      unknown(SEED_READY, $sformatf("%b", seed_ready));
      if ($isunknown(up_valid))        unknown(UP_VALID, $sformatf("%b", up_valid));
      if ($isunknown(clk_half_out))    unknown(CLK_HALF_OUT, $sformatf("%b", clk_half_out));
      if ($isunknown(clk_quarter_out)) unknown(CLK_QUARTER_OUT, $sformatf("%b", clk_quarter_out));
      if ($isunknown(scan_out))        unknown(SCAN_OUT, $sformatf("%b", scan_out));
      if (up_valid === 1'b1 && $isunknown(up_data)) unknown(UP_DATA, $sformatf("%h", up_data));
    end
  end

  // Exported clocks in the high phase of clk_core, after the flops have switched
  always @(posedge clk_core) begin
    #(2.0);
    if (core_armed) begin
      if ($isunknown(clk_half_out))    unknown(CLK_HALF_OUT, $sformatf("%b", clk_half_out));
      if ($isunknown(clk_quarter_out)) unknown(CLK_QUARTER_OUT, $sformatf("%b", clk_quarter_out));
    end
  end

  // Ring outputs in the middle of the low phase of clk_ring
  always @(negedge clk_ring) begin
    if (ring_armed) begin
      check_count++;
      if ($isunknown(ring_out_valid)) unknown(RING_OUT_VALID, $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown(RING_OUT_DATA, $sformatf("%h", ring_out_data));
    end
  end

  // ==========================================================================
  // Uplink
  // ==========================================================================

  int          uplink_words = 0;
  int          hit_slots = 0;
  bit          header_seen = 0;
  bit          closing_seen = 0;
  logic [31:0] closing_slot = '0;

  function automatic void uplink_slot(logic [31:0] slot);
    if (slot[31:24] == 8'hF0) begin
      header_seen = 1;
      if (slot[7:0] != 8'h01) fail($sformatf("uplink header %08h, tag 01 expected", slot));
    end else if (slot[31:24] == 8'hF1) begin
      closing_seen = 1;
      closing_slot = slot;
    end else if (slot[31:24] == 8'h00) begin
      hit_slots++;
    end else if (slot != 32'hFF00_0000) begin
      fail($sformatf("uplink slot %08h is neither a hit of seed 0, a header, a closing nor empty", slot));
    end
  endfunction

  always @(negedge clk_quarter_out) begin
    if (core_armed && up_valid === 1'b1 && !$isunknown(up_data)) begin
      uplink_words++;
      uplink_slot(up_data[31:0]);
      uplink_slot(up_data[63:32]);
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [7:0] ring_bytes[$];
  logic [7:0] reply_bytes[$];

  always @(posedge clk_ring) begin
    #(RING_DELAY);
    if (ring_bytes.size() > 0) begin
      ring_in_data  = ring_bytes.pop_front();
      ring_in_valid = 1'b1;
    end else begin
      ring_in_data  = 8'h00;
      ring_in_valid = 1'b0;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_armed && ring_out_valid === 1'b1) reply_bytes.push_back(ring_out_data);
  end

  task automatic ring_packet(logic [1:0] operation, logic [15:0] address, logic [31:0] data);
    ring_bytes.push_back({operation, 6'd0});
    ring_bytes.push_back(address[15:8]);
    ring_bytes.push_back(address[7:0]);
    ring_bytes.push_back(data[31:24]);
    ring_bytes.push_back(data[23:16]);
    ring_bytes.push_back(data[15:8]);
    ring_bytes.push_back(data[7:0]);
    ring_bytes.push_back(8'h00);
  endtask

  // Reply of one packet: operation 11, the data, status done
  task automatic ring_reply(output logic [31:0] data, output logic [7:0] status);
    int waited;
    waited = 0;
    while (reply_bytes.size() < 8 && waited < 60) begin
      @(posedge clk_ring);
      waited++;
    end
    if (reply_bytes.size() < 8) begin
      fail("no ring reply");
      data = 'x;
      status = 'x;
    end else begin
      if (reply_bytes[0] != 8'hC0) fail($sformatf("ring reply byte 0 is %02h, C0 expected", reply_bytes[0]));
      data = {reply_bytes[3], reply_bytes[4], reply_bytes[5], reply_bytes[6]};
      status = reply_bytes[7];
      repeat (8) void'(reply_bytes.pop_front());
    end
  endtask

  // ==========================================================================
  // Hit streams and seed port
  // ==========================================================================

  localparam int SCRIPT = 16;

  logic [15:0] stream_word[STREAMS][SCRIPT];
  int          stream_length[STREAMS];
  int          stream_next[STREAMS];

  always @(posedge clk_half_out) begin
    #(INPUT_DELAY);
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_next[s] < stream_length[s]) begin
        hit_data[16*s +: 16] = stream_word[s][stream_next[s]];
        hit_valid[s] = 1'b1;
        stream_next[s]++;
      end else begin
        hit_data[16*s +: 16] = 16'h0000;
        hit_valid[s] = 1'b0;
      end
    end
  end

  logic [31:0] seed_words[$];
  logic        seed_ready_sample = 1'b0;

  always @(negedge clk_core) seed_ready_sample = seed_ready;

  always @(posedge clk_core) begin
    if (seed_valid && seed_ready_sample === 1'b1) void'(seed_words.pop_front());
    #(INPUT_DELAY);
    seed_valid = seed_words.size() > 0;
    seed_data = (seed_words.size() > 0) ? seed_words[0] : 32'h0;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic [7:0]  status;
    int          waited;

    hit_data      = '0;
    hit_valid     = '0;
    seed_data     = '0;
    seed_valid    = 1'b0;
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    rst_core_n    = 1'b1;
    rst_ring_n    = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      stream_length[s] = 0;
      stream_next[s] = 0;
    end

    fork
      begin
        #(LIMIT_NS * 1.0);
        fail($sformatf("watchdog: still running after %0d ns", LIMIT_NS));
        finish_run();
      end
    join_none

    // Both resets fall with both clocks running, from a high level, so that
    // every asynchronous reset sees a falling edge
    repeat (3) @(posedge clk_ring);
    #(20.0);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;

    // The dividers stop within one clk_quarter period and the synchronizers
    // pass the assertion at once
    repeat (2) @(posedge clk_ring);
    core_armed = 1;
    ring_armed = 1;
    if (seed_ready !== 1'b0) fail("seed_ready is not low in the core reset");
    if (ring_out_valid !== 1'b0) fail("ring_out_valid is not low in the ring reset");
    repeat (6) @(posedge clk_ring);
    #(30.0);
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    #(0.4 * CORE_PERIOD);
    rst_core_n = 1'b1;
    $display("NOTE  at %0t ps: both resets released", $time);

    // Module map entry 0, which every stream uses after reset, then the
    // identification register
    repeat (3) @(posedge clk_ring);
    ring_packet(2'b01, 16'h0000, MAP_ENTRY);
    ring_packet(2'b10, 16'h0107, 32'h0);
    ring_reply(data, status);
    if (status !== 8'h01 || data !== MAP_ENTRY)
      fail($sformatf("map write replied %08h status %02h", data, status));
    ring_reply(data, status);
    if (status !== 8'h01 || data !== IDENTITY)
      fail($sformatf("identification read replied %08h status %02h, %08h expected", data, status, IDENTITY));

    // Event of crossing 1 with one window that takes every hit
    seed_words.push_back({19'd0, 5'd1, 8'h01});
    seed_words.push_back(32'h00FF_00FF);

    // Crossing 1 on every stream, then the header of crossing 2 ends it
    for (int s = 0; s < STREAMS; s++) begin
      stream_word[s][0] = {2'b11, 6'd0, 8'h01};
      for (int h = 0; h < HITS; h++) stream_word[s][1 + h] = {1'b0, 6'(s), 6'(h), 3'(s + h)};
      stream_word[s][1 + HITS] = {2'b11, 6'd0, 8'h02};
      stream_length[s] = HITS + 2;
    end

    waited = 0;
    while (!closing_seen && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (40) @(posedge clk_core);

    if (!header_seen || !closing_seen) fail("the event of crossing 1 was not sent on the uplink");
    else if (hit_slots != STREAMS * HITS || closing_slot[23:16] != 8'(STREAMS * HITS))
      fail($sformatf("uplink carried %0d hit slots and closing %08h, %0d hits sent", hit_slots, closing_slot, STREAMS * HITS));
    finish_run();
  end

  function automatic void finish_run();
    $display("NOTE  %0d samples checked, %0d unknown, %0d uplink words", check_count, unknown_count, uplink_words);
    for (int i = 0; i < SIGNALS; i++)
      if (signal_unknown[i] > 0) $display("NOTE  %s unknown in %0d samples", signal_name[i], signal_unknown[i]);
    if (check_count == 0) fail("no output was sampled");
    if (unknown_count == 0 && error_count == 0)
      $display("FOUR-STATE PASS: no unknown control output after reset");
    else
      $display("FOUR-STATE FAIL: %0d unknown samples, %0d errors", unknown_count, error_count);
    $finish;
  endfunction

endmodule
