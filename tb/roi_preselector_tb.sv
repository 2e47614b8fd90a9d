// ============================================================================
// roi_preselector_tb.sv
// Self-checking top-level testbench of the preselector
// ============================================================================

`timescale 1ns/1ps

module roi_preselector_tb;
  import roi_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [127:0] hit_data;
  logic [7:0]   hit_valid;
  wire          clk_half_out;
  logic         clk_core;
  logic         rst_core_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic [31:0]  seed_data;
  logic         seed_valid;
  wire          seed_ready;
  wire  [63:0]  up_data;
  wire          up_valid;
  wire          clk_quarter_out;
  logic         clk_ring;
  logic         rst_ring_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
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
  // Run settings
  // ==========================================================================

  localparam real RING_PERIOD   = 100.0;
  localparam real HIT_DELAY     = 3.0;
  localparam real SEED_DELAY    = 1.0;
  localparam real RING_DELAY_NS = 10.0;
  localparam int  RING_LATENCY  = 12;
  localparam int  MAX_ERRORS    = 25;

  real          core_period = 13.333;
  string        test_name   = "smoke";
  int unsigned  test_seed   = 1;
  random_source rng;
  random_source fill;
  roi_model     model;

  function automatic void read_period();
    string text;
    if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint core_cycle = 0;

  initial begin
    read_period();
    clk_core = 1'b0;
    #(core_period);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #(23.0);
    forever begin
      #(RING_PERIOD / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
    if (model != null) model.tick(core_cycle);
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS) $display("ERROR at %0t ps, core cycle %0d: %s", $time, core_cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  at %0t ps, core cycle %0d: %s", $time, core_cycle, text);
  endfunction

  function automatic void drain_model();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
  endfunction

  function automatic void finish_run();
    drain_model();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void give_up(string text);
    fail(text);
    finish_run();
  endfunction

  // ==========================================================================
  // Reset bookkeeping
  // ==========================================================================

  int      core_resets = 0;
  realtime core_release_time = 0;
  bit      core_restart_pending = 0;
  longint  half_edges = 0;
  longint  half_edges_at_release = 0;
  int      core_low_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) core_low_edges++;
    else core_low_edges = 0;
  end

  // ==========================================================================
  // Hit streams
  // ==========================================================================

  int          stream_queue[STREAMS][$];
  int          stage[STREAMS][$];
  logic [15:0] driven_word[STREAMS] = '{default: '0};
  bit          driven_valid[STREAMS] = '{default: 0};
  int          headers_driven[STREAMS] = '{default: 0};

  // Words are captured on the rising clk_half_out edge after the one they
  // follow, as from the deserializers.
  always @(posedge clk_half_out) begin
    half_edges++;
    for (int s = 0; s < STREAMS; s++) begin
      if (!driven_valid[s]) continue;
      if (!rst_core_n) continue;
      if (half_edges - half_edges_at_release <= 2 && core_resets > 1)
        fail($sformatf("bench drove stream %0d in the first clk_half cycles after a reset", s));
      model.capture_word(s, driven_word[s], core_cycle);
    end
    #(HIT_DELAY);
    for (int s = 0; s < STREAMS; s++) begin
      int item;
      item = (stream_queue[s].size() > 0) ? stream_queue[s].pop_front() : -1;
      driven_valid[s] = item >= 0;
      if (item >= 0) begin
        driven_word[s] = 16'(item);
        if (item[15:14] == 2'b11) headers_driven[s]++;
      end else begin
        driven_word[s] = 16'(fill.next());
      end
      hit_data[16*s +: 16] = driven_word[s];
      hit_valid[s] = driven_valid[s];
    end
  end

  function automatic bit streams_idle();
    for (int s = 0; s < STREAMS; s++) if (stream_queue[s].size() > 0 || driven_valid[s]) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Seed port
  // ==========================================================================

  event_record seed_queue[$];
  event_record seed_current;
  int          seed_index = 0;
  bit          seed_ready_sample = 0;
  int          seed_sample_resets = 0;
  int          start_words_taken = 0;

  always @(negedge clk_core) begin
    seed_ready_sample = seed_ready;
    seed_sample_resets = core_resets;
    if (core_low_edges >= 1 && !rst_core_n && seed_ready !== 1'b0)
      fail("seed_ready is high while the core reset is asserted");
  end

  always @(posedge clk_core) begin
    if (seed_valid && seed_current != null) begin
      if (seed_ready_sample && rst_core_n && seed_sample_resets == core_resets) begin
        if (seed_index == 0) begin
          model.event_taken(seed_current);
          start_words_taken++;
          for (int s = 0; s < STREAMS; s++)
            if (model.streams[s].enabled && stream_queue[s].size() == 0 && rst_core_n
                && core_cycle - model.streams[s].last_word_cycle > SILENT_CYCLES - 60)
              note($sformatf("event %02h taken while stream %0d is silent", seed_current.tag, s));
        end
        seed_index++;
        if (seed_index > seed_current.count) seed_current = null;
      end
    end
    #(SEED_DELAY);
    if (seed_current == null && seed_queue.size() > 0) begin
      seed_current = seed_queue.pop_front();
      seed_index = 0;
    end
    if (seed_current != null) begin
      seed_valid = 1'b1;
      seed_data = (seed_index == 0) ? seed_current.start_word() : seed_current.windows[seed_index - 1];
    end else begin
      seed_valid = 1'b0;
      seed_data = fill.next();
    end
  end

  function automatic bit seeds_idle();
    return seed_queue.size() == 0 && seed_current == null;
  endfunction

  // ==========================================================================
  // Uplink
  // ==========================================================================

  bit          uplink_armed = 0;
  longint      uplink_words = 0;

  // Every clk_quarter cycle while the watch is on, with or without a word
  bit          uplink_watch = 0;
  bit          watched_valid[$];
  logic [63:0] watched_word[$];

  initial begin
    logic        sample_valid;
    logic [63:0] sample_data;
    int          sample_resets;
    forever begin
      @(negedge clk_quarter_out);
      if (!uplink_armed) continue;
      sample_valid = up_valid;
      sample_data = up_data;
      sample_resets = core_resets;
      @(posedge clk_quarter_out);
      if (!uplink_armed || sample_resets != core_resets || !rst_core_n) continue;
      if (uplink_watch) begin
        watched_valid.push_back(sample_valid === 1'b1);
        watched_word.push_back(sample_data);
      end
      if (sample_valid === 1'b1) begin
        uplink_words++;
        model.uplink_word(sample_data);
        drain_model();
      end else if (sample_valid !== 1'b0) begin
        fail("up_valid is unknown after reset");
      end
    end
  end

  // ==========================================================================
  // Exported clocks
  // ==========================================================================

  bit      clocks_armed = 0;
  realtime half_rise = 0, half_fall = 0, quarter_rise = 0, quarter_fall = 0;
  bit      half_seen = 0, quarter_seen = 0;
  realtime restart_half = 0, restart_quarter = 0;
  realtime core_assert_time = 0;
  longint  phase_checks = 0;

  always @(posedge clk_half_out) begin
    if (clocks_armed && half_seen && $realtime - half_fall < core_period - 0.05)
      fail($sformatf("clk_half_out low phase of %0.3f ns", $realtime - half_fall));
    if (core_restart_pending && restart_half == 0) restart_half = $realtime;
    if (clocks_armed && !rst_core_n && $realtime - core_assert_time > 7.5 * core_period)
      fail("clk_half_out still rises long after the core reset was asserted");
    half_rise = $realtime;
    half_seen = 1;
  end

  always @(negedge clk_half_out) begin
    if (clocks_armed && half_seen) begin
      phase_checks++;
      if ($realtime - half_rise < core_period - 0.05 || $realtime - half_rise > core_period + 0.05)
        fail($sformatf("clk_half_out high phase of %0.3f ns", $realtime - half_rise));
    end
    half_fall = $realtime;
  end

  longint quarter_edges = 0;

  always @(posedge clk_quarter_out) begin
    quarter_edges++;
    if (clocks_armed && quarter_seen && $realtime - quarter_fall < 2.0 * core_period - 0.05)
      fail($sformatf("clk_quarter_out low phase of %0.3f ns", $realtime - quarter_fall));
    if (core_restart_pending && restart_quarter == 0) restart_quarter = $realtime;
    if (clocks_armed && !rst_core_n && $realtime - core_assert_time > 7.5 * core_period)
      fail("clk_quarter_out still rises long after the core reset was asserted");
    quarter_rise = $realtime;
    quarter_seen = 1;
  end

  always @(negedge clk_quarter_out) begin
    if (clocks_armed && quarter_seen) begin
      phase_checks++;
      if ($realtime - quarter_rise < 2.0 * core_period - 0.05 || $realtime - quarter_rise > 2.0 * core_period + 0.05)
        fail($sformatf("clk_quarter_out high phase of %0.3f ns", $realtime - quarter_rise));
    end
    quarter_fall = $realtime;
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  ring_packet  ring_drive_packet[$];
  int          ring_drive_index[$];
  ring_packet  ring_driven_packet;
  int          ring_driven_index = -1;
  bit          ring_driven_valid = 0;
  logic [7:0]  ring_driven_byte = '0;
  longint      ring_cycle = 0;
  int          ring_release_edges = 0;
  bit          ring_previous_valid = 0;
  bit          ring_discard = 1;
  bit          ring_armed = 0;
  bit          ring_forced = 0;

  bit          predicted_valid[16] = '{default: 0};
  logic [7:0]  predicted_byte[16] = '{default: '0};
  logic [7:0]  predicted_care[16] = '{default: '0};
  ring_packet  predicted_packet[16];
  int          predicted_index[16] = '{default: 0};
  longint      predicted_edge[16] = '{default: -1};

  ring_packet  frame_packet;
  int          frame_count = 0;
  longint      frame_edges[8] = '{default: 0};
  logic [7:0]  frame_bytes[8] = '{default: '0};

  ring_packet  ring_in_flight[$];
  int          block_accesses = 0;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (rst_ring_n) ring_release_edges++;
    else ring_release_edges = 0;
    ring_capture();
    #(RING_DELAY_NS);
    ring_drive_next();
  end

  function automatic void ring_drive_next();
    ring_packet packet;
    int         index;
    if (ring_forced) return;
    if (ring_drive_packet.size() == 0) begin
      packet = null;
      index = -1;
    end else begin
      packet = ring_drive_packet.pop_front();
      index = ring_drive_index.pop_front();
    end
    ring_driven_packet = packet;
    ring_driven_index = index;
    ring_driven_valid = packet != null;
    if (packet != null) begin
      ring_driven_byte = packet.bytes[index];
      if (index == 0) begin
        packet.reset_count_at_start = core_resets;
        packet.core_reset_seen = !rst_core_n;
        if (packet.for_block) ring_in_flight.push_back(packet);
      end
    end else begin
      ring_driven_byte = 8'(fill.next());
    end
    ring_in_data = ring_driven_byte;
    ring_in_valid = ring_driven_valid;
  endfunction

  // The ring node is modelled byte by byte: bytes are taken from the third
  // edge after the ring reset is released and leave twelve cycles later. A
  // run that was under way on the edge before is dropped up to its first gap.
  function automatic void ring_capture();
    int idx;
    bit previous;
    idx = int'(ring_cycle % 16);
    previous = ring_previous_valid;
    ring_previous_valid = ring_driven_valid;
    predicted_edge[idx] = ring_cycle;
    predicted_valid[idx] = 0;
    predicted_byte[idx] = 8'h00;
    predicted_care[idx] = 8'hFF;
    predicted_packet[idx] = null;
    predicted_index[idx] = 0;
    if (ring_release_edges < 3) begin
      if (ring_driven_valid && ring_driven_packet != null) ring_driven_packet.dropped = 1;
      ring_discard = 1;
      frame_count = 0;
      return;
    end
    ring_discard = ring_discard && previous && ring_driven_valid;
    if (ring_discard) begin
      if (ring_driven_packet != null) ring_driven_packet.dropped = 1;
      frame_count = 0;
      return;
    end
    if (!ring_driven_valid) begin
      frame_count = 0;
      return;
    end
    if (frame_count == 8) frame_count = 0;
    if (frame_count == 0) frame_packet = ring_driven_packet;
    if (ring_driven_packet != frame_packet || ring_driven_index != frame_count)
      fail("bench ring framing out of step with its packets");
    predicted_valid[idx] = 1;
    predicted_byte[idx] = ring_driven_byte;
    frame_edges[frame_count] = ring_cycle;
    frame_bytes[frame_count] = ring_driven_byte;
    frame_count++;
    if (frame_count == 3 && frame_packet != null) frame_packet.access_core_cycle = core_cycle;
    if (frame_count == 8) ring_frame_complete();
  endfunction

  function automatic void ring_frame_complete();
    logic [1:0] operation;
    logic [5:0] hop;
    int         first;
    operation = frame_bytes[0][7:6];
    hop = frame_bytes[0][5:0];
    first = int'(frame_edges[0] % 16);
    if (operation != 2'b01 && operation != 2'b10) return;
    if (hop != 0) begin
      predicted_byte[first] = {operation, hop - 6'd1};
      return;
    end
    predicted_byte[first] = 8'hC0;
    for (int i = 0; i < 8; i++) begin
      int at;
      at = int'(frame_edges[i] % 16);
      if (i >= 3) predicted_care[at] = 8'h00;
      predicted_packet[at] = frame_packet;
      predicted_index[at] = i;
    end
  endfunction

  always @(negedge clk_ring) begin
    int     idx;
    longint edge_number;
    edge_number = ring_cycle - (RING_LATENCY - 1);
    idx = int'(edge_number % 16);
    if (ring_armed && edge_number > 0 && predicted_edge[idx] == edge_number) begin
      if (ring_out_valid !== predicted_valid[idx]) begin
        fail($sformatf("ring_out_valid %b, expected %b for the byte taken at ring edge %0d",
                       ring_out_valid, predicted_valid[idx], edge_number));
      end else if (predicted_valid[idx]) begin
        if (((ring_out_data ^ predicted_byte[idx]) & predicted_care[idx]) != 8'h00)
          fail($sformatf("ring_out_data %02h, expected %02h for the byte taken at ring edge %0d",
                         ring_out_data, predicted_byte[idx], edge_number));
        if (predicted_packet[idx] != null) begin
          predicted_packet[idx].reply[predicted_index[idx]] = ring_out_data;
          if (predicted_index[idx] == 7) ring_reply_complete(predicted_packet[idx]);
        end
      end
    end
  end

  always @(negedge rst_ring_n) begin
    for (int i = 0; i < 16; i++) begin
      predicted_valid[i] = 0;
      predicted_packet[i] = null;
    end
    frame_count = 0;
    foreach (ring_in_flight[i]) if (!ring_in_flight[i].replied) ring_in_flight[i].lost = 1;
    ring_in_flight.delete();
    block_accesses = 0;
  end

  function automatic void ring_reply_complete(ring_packet packet);
    status_rule_t rule;
    logic [7:0]   status;
    packet.replied = 1;
    foreach (ring_in_flight[i]) begin
      if (ring_in_flight[i] == packet) begin
        ring_in_flight.delete(i);
        break;
      end
    end
    status = packet.reply[7];
    rule = packet.status_rule;
    if (packet.core_reset_seen || packet.reset_count_at_start != core_resets || !rst_core_n) begin
      packet.core_reset_seen = 1;
      if (rule == STATUS_DONE) rule = STATUS_EITHER;
    end
    case (rule)
      STATUS_DONE:  if (status != 8'h01) fail($sformatf("ring reply to %s of %04h has status %02h, expected done",
                                                         packet.operation() == 2'b01 ? "write" : "read", packet.address(), status));
      STATUS_ERROR: if (status != 8'h02) fail($sformatf("ring reply to access of %04h has status %02h, expected error", packet.address(), status));
      default:      if (status != 8'h01 && status != 8'h02) fail($sformatf("ring reply to access of %04h has status %02h", packet.address(), status));
    endcase
    if (status == 8'h02 && packet.operation() == 2'b10 && packet.data_returned() != packet.data_sent())
      fail($sformatf("ring reply to read of %04h has error and data %08h, its data bytes came as %08h",
                     packet.address(), packet.data_returned(), packet.data_sent()));
    if (status == 8'h01) begin
      block_accesses++;
      if (packet.operation() == 2'b01 && packet.data_returned() != packet.data_sent())
        fail($sformatf("ring reply to write of %04h carries %08h, %08h was written", packet.address(), packet.data_returned(), packet.data_sent()));
    end
  endfunction

  // Queue a packet, cut to length bytes, followed by gap idle cycles
  function automatic void ring_send(ring_packet packet, int gap = 0);
    for (int i = 0; i < packet.length; i++) begin
      ring_drive_packet.push_back(packet);
      ring_drive_index.push_back(i);
    end
    for (int i = 0; i < gap; i++) begin
      ring_drive_packet.push_back(null);
      ring_drive_index.push_back(-1);
    end
  endfunction

  function automatic ring_packet make_packet(logic [1:0] operation, logic [5:0] hop, logic [15:0] address,
                                             logic [31:0] data, int length = 8);
    ring_packet packet;
    packet = new(operation, hop, address, data);
    packet.length = length;
    packet.for_block = (operation == 2'b01 || operation == 2'b10) && hop == 0 && length == 8;
    return packet;
  endfunction

  function automatic void register_written(logic [15:0] address, logic [31:0] data);
    if (address < 16'h0100) model.map_entry[address[7:0]] = data;
    else if (address == ADDRESS_ENABLE) model.set_enables(data[7:0]);
  endfunction

  // ==========================================================================
  // Stimulus planning
  // ==========================================================================

  class planned_hit;
    logic [7:0] eta;
    logic [7:0] phi;
    int         stream;
    int         order;
  endclass

  planned_hit  plan[int][$];
  int          plan_seen[int];
  logic [7:0]  plan_module[STREAMS] = '{default: '0};
  bit          vary_ignored = 0;

  // Upper five module bits of each module set. The low three bits are chosen
  // so that the stream is the XOR of the module's three bit groups, which
  // lets every module bit take both values on every stream.
  localparam int         MODULE_SETS = 8;
  localparam logic [4:0] MODULE_UPPER[MODULE_SETS] = '{5'h00, 5'h1F, 5'h01, 5'h0B, 5'h14, 5'h0E, 5'h13, 5'h18};

  function automatic logic [7:0] module_of(int s, int set);
    logic [4:0] upper;
    upper = MODULE_UPPER[set % MODULE_SETS];
    return {upper, 3'(s) ^ upper[2:0] ^ {1'b0, upper[4:3]}};
  endfunction

  function automatic logic [5:0] ignored_bits();
    return vary_ignored ? 6'(rng.next()) : 6'd0;
  endfunction

  function automatic void push_idle(int s, int cycles);
    repeat (cycles) stage[s].push_back(-1);
  endfunction

  function automatic void push_module(int s, logic [7:0] module_id);
    stage[s].push_back(int'(module_word(module_id, ignored_bits())));
    plan_module[s] = module_id;
  endfunction

  function automatic void push_header(int s, int crossing);
    stage[s].push_back(int'(crossing_word(8'(crossing), ignored_bits())));
  endfunction

  function automatic void push_hit(int s, int crossing, logic [5:0] row, logic [5:0] column, logic [2:0] size);
    planned_hit  item;
    logic [15:0] word;
    logic [31:0] entry;
    word = hit_word(row, column, size);
    stage[s].push_back(int'(word));
    entry = model.map_entry[plan_module[s]];
    item = new();
    item.eta = entry[31:24] + 8'(row);
    item.phi = entry[23:16] + 8'(column);
    item.stream = s;
    item.order = plan_seen.exists(crossing * STREAMS + s) ? plan_seen[crossing * STREAMS + s] : 0;
    plan_seen[crossing * STREAMS + s] = item.order + 1;
    plan[crossing].push_back(item);
  endfunction

  function automatic void push_random_hit(int s, int crossing);
    push_hit(s, crossing, 6'(rng.next()), 6'(rng.next()), 3'(rng.next()));
  endfunction

  // Hits of one crossing with idle cycles between them, idle_percent of the cycles
  function automatic void push_hits(int s, int crossing, int count, int idle_percent = 0);
    for (int i = 0; i < count; i++) begin
      while (idle_percent > 0 && rng.chance(idle_percent)) push_idle(s, 1);
      push_random_hit(s, crossing);
    end
  endfunction

  // A hit that lies in none of the given windows
  function automatic void push_outside_hit(int s, int crossing, event_record item);
    logic [31:0] entry;
    logic [5:0]  row;
    logic [5:0]  column;
    bit          covered;
    entry = model.map_entry[plan_module[s]];
    for (int attempt = 0; attempt < 200; attempt++) begin
      row = 6'(rng.next());
      column = 6'(rng.next());
      covered = 0;
      for (int w = 0; w < item.count && w < WINDOWS; w++)
        if (in_window(entry[31:24] + 8'(row), entry[23:16] + 8'(column), item.windows[w])) covered = 1;
      if (!covered) break;
    end
    push_hit(s, crossing, row, column, 3'(rng.next()));
  endfunction

  // A hit that lies in the given window, where the stream's module reaches it
  function automatic bit push_inside_hit(int s, int crossing, logic [31:0] window);
    logic [31:0] entry;
    logic [7:0]  eta;
    logic [7:0]  phi;
    logic [7:0]  row;
    logic [7:0]  column;
    entry = model.map_entry[plan_module[s]];
    if (window[31:24] > window[23:16]) return 0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      eta = 8'(rng.range(int'(window[31:24]), int'(window[23:16])));
      if (window[15:8] <= window[7:0]) phi = 8'(rng.range(int'(window[15:8]), int'(window[7:0])));
      else phi = window[15:8] + 8'(rng.range(0, 255 - int'(window[15:8]) + int'(window[7:0]) + 1));
      row = eta - entry[31:24];
      column = phi - entry[23:16];
      if (row < 8'd64 && column < 8'd64 && in_window(eta, phi, window)) begin
        push_hit(s, crossing, row[5:0], column[5:0], 3'(rng.next()));
        return 1;
      end
    end
    return 0;
  endfunction

  // The window that covers the 64 x 64 patch of a stream's module, clipped in eta
  function automatic logic [31:0] patch_window(int s);
    logic [31:0] entry;
    logic [7:0]  eta_high;
    entry = model.map_entry[plan_module[s]];
    eta_high = (entry[31:24] > 8'd192) ? 8'd255 : entry[31:24] + 8'd63;
    return {entry[31:24], eta_high, entry[23:16], entry[23:16] + 8'd63};
  endfunction

  // Pad the staged streams to one length, so that their next headers line up
  function automatic void align_stage(logic [7:0] mask = 8'hFF);
    int longest;
    longest = 0;
    for (int s = 0; s < STREAMS; s++) if (mask[s] && stage[s].size() > longest) longest = stage[s].size();
    for (int s = 0; s < STREAMS; s++) if (mask[s]) push_idle(s, longest - stage[s].size());
  endfunction

  function automatic void release_stage();
    for (int s = 0; s < STREAMS; s++) begin
      foreach (stage[s][i]) stream_queue[s].push_back(stage[s][i]);
      stage[s].delete();
    end
  endfunction

  // ==========================================================================
  // Windows and events
  // ==========================================================================

  localparam logic [31:0] WINDOW_NONE = 32'hC840_0000;
  localparam logic [31:0] WINDOW_ALL  = 32'h00FF_00FF;

  function automatic logic [31:0] window_around(logic [7:0] eta, logic [7:0] phi, bit wrap);
    logic [7:0] eta_low, eta_high, phi_low, phi_high;
    int         reach;
    reach = rng.range(0, 1);
    eta_low = (eta >= 8'(reach)) ? eta - 8'(reach) : 8'd0;
    eta_high = (eta <= 8'(255 - reach)) ? eta + 8'(reach) : 8'd255;
    if (!wrap) begin
      reach = rng.range(0, 2);
      phi_low = (phi >= 8'(reach)) ? phi - 8'(reach) : 8'd0;
      phi_high = (phi <= 8'(255 - reach)) ? phi + 8'(reach) : 8'd255;
    end else if (phi < 8'd128) begin
      phi_low = 8'(rng.range(240, 255));
      phi_high = phi + 8'(rng.range(0, 1));
    end else begin
      phi_low = phi - 8'(rng.range(0, 1));
      phi_high = 8'(rng.range(0, 6));
    end
    return {eta_low, eta_high, phi_low, phi_high};
  endfunction

  function automatic int copies_of(event_record item, int crossing);
    int         total;
    planned_hit pool[$];
    total = 0;
    if (!plan.exists(crossing)) return 0;
    pool = plan[crossing];
    foreach (pool[i])
      for (int w = 0; w < item.count && w < WINDOWS; w++)
        if (in_window(pool[i].eta, pool[i].phi, item.windows[w])) total++;
    return total;
  endfunction

  // Windows placed around planned hits of the crossing, trimmed to a copy limit
  function automatic event_record plan_event(int crossing, int copies_limit, int window_count = WINDOWS);
    event_record item;
    planned_hit  target;
    int          pool;
    int          kind;
    item = new(8'(crossing), window_count);
    pool = plan.exists(crossing) ? plan[crossing].size() : 0;
    for (int w = 0; w < window_count; w++) begin
      kind = rng.range(0, 99);
      if (w >= WINDOWS) begin
        item.windows.push_back(rng.chance(50) ? WINDOW_ALL : 32'(rng.next()));
      end else if (pool == 0 || kind >= 95) begin
        item.windows.push_back(WINDOW_NONE | 32'(rng.range(0, 65535)));
      end else if (kind < 70 || w == 0) begin
        target = plan[crossing][rng.range(0, pool - 1)];
        item.windows.push_back(window_around(target.eta, target.phi, 0));
      end else if (kind < 82) begin
        item.windows.push_back(item.windows[rng.range(0, w - 1)]);
      end else begin
        target = plan[crossing][rng.range(0, pool - 1)];
        item.windows.push_back(window_around(target.eta, target.phi, 1));
      end
    end
    for (int w = ((window_count < WINDOWS) ? window_count : WINDOWS) - 1; w >= 0 && copies_of(item, crossing) > copies_limit; w--)
      item.windows[w] = WINDOW_NONE;
    item.start_spare = vary_ignored ? 19'(rng.next()) : 19'd0;
    return item;
  endfunction

  function automatic void push_event(event_record item);
    seed_queue.push_back(item);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_release();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    restart_half = 0;
    restart_quarter = 0;
    core_restart_pending = 1;
    half_edges_at_release = half_edges;
    model.restart_silence(core_cycle);
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  localparam int WORKLOAD_CROSSINGS    = 70;
  localparam int INTERLEAVED_CROSSINGS = 128;

  // Map entries outside every module set, for writes that traffic never sees
  localparam logic [7:0] SPARE_ENTRIES[5] = '{8'h11, 8'h15, 8'h16, 8'h17, 8'h18};

  longint          latency_worst = -1;
  int              latency_phases = 0;
  longint unsigned accepted_at_clear = 0;
  logic [31:0]     pattern[256] = '{default: '0};

  // ==========================================================================
  // Timed steps and tests
  // ==========================================================================

  // The steps live in a class so that Verilator compiles each once instead
  // of inlining it into every caller.
  class bench_steps;

    // ========================================================================
    // Exported clock restart
    // ========================================================================

    // Both clocks restart together two to three core cycles after release
    task check_restart();
      realtime delay;
      int      waited;
      waited = 0;
      while ((restart_half == 0 || restart_quarter == 0) && waited < 20) begin
        @(posedge clk_core);
        waited++;
      end
      #(0.1);
      if (restart_half == 0 || restart_quarter == 0) begin
        fail("the exported clocks did not restart after the core reset");
      end else begin
        delay = restart_half - core_release_time;
        if (restart_half != restart_quarter)
          fail($sformatf("clk_half_out restarted at %0t and clk_quarter_out at %0t", restart_half, restart_quarter));
        if (delay < 2.0 * core_period - 0.05 || delay > 3.0 * core_period + 0.05)
          fail($sformatf("the exported clocks restarted %0.3f ns after the core reset was released", delay));
      end
      core_restart_pending = 0;
    endtask

    // ========================================================================
    // Ring accesses
    // ========================================================================

    task ring_wait(ring_packet packet, int limit = 200);
      int waited;
      waited = 0;
      while (!packet.finished() && waited < limit) begin
        @(posedge clk_ring);
        waited++;
      end
      if (!packet.finished()) fail($sformatf("no ring reply to the access of %04h", packet.address()));
    endtask

    task ring_write(logic [15:0] address, logic [31:0] data, status_rule_t rule = STATUS_DONE);
      ring_packet packet;
      packet = make_packet(2'b01, 6'd0, address, data);
      packet.status_rule = rule;
      ring_send(packet, 5);
      ring_wait(packet);
      if (packet.replied && packet.reply[7] == 8'h01) register_written(address, data);
    endtask

    // Writes back to back, so that each waits on its bytes for the one before
    task ring_write_burst(logic [15:0] addresses[$], logic [31:0] values[$]);
      ring_packet packets[$];
      foreach (addresses[i]) begin
        packets.push_back(make_packet(2'b01, 6'd0, addresses[i], values[i]));
        ring_send(packets[i], 0);
      end
      foreach (packets[i]) begin
        ring_wait(packets[i]);
        if (packets[i].replied && packets[i].reply[7] == 8'h01) register_written(addresses[i], values[i]);
      end
    endtask

    task ring_read(logic [15:0] address, output logic [31:0] data, input status_rule_t rule = STATUS_DONE);
      ring_packet packet;
      packet = make_packet(2'b10, 6'd0, address, 32'(fill.next()));
      packet.status_rule = rule;
      ring_send(packet, 1);
      ring_wait(packet);
      data = packet.replied ? packet.data_returned() : 32'hDEAD_BEEF;
    endtask

    task ring_read_packet(logic [15:0] address, output ring_packet packet);
      packet = make_packet(2'b10, 6'd0, address, 32'(fill.next()));
      ring_send(packet, 1);
      ring_wait(packet);
    endtask

    task expect_register(logic [15:0] address, logic [31:0] expected, string where);
      logic [31:0] value;
      ring_read(address, value);
      if (value !== expected) fail($sformatf("%s: register %04h reads %08h, expected %08h", where, address, value, expected));
    endtask

    // Make the number of completed accesses odd, so that the handshake toggles are high
    task odd_accesses();
      logic [31:0] value;
      if (block_accesses % 2 == 0) ring_read(ADDRESS_IDENTITY, value);
    endtask

    // ========================================================================
    // Waits
    // ========================================================================

    // A module header on every enabled stream ends its silence before events are pushed
    task refresh_streams();
      for (int s = 0; s < STREAMS; s++)
        if (model.streams[s].enabled) stream_queue[s].push_back(int'(module_word(plan_module[s], ignored_bits())));
      wait_cycles(8);
    endtask

    task wait_cycles(int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task wait_streams_idle(int limit = 200000);
      int waited;
      waited = 0;
      while (!streams_idle() && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (!streams_idle()) give_up("stream words were still waiting at the end of a phase");
      wait_cycles(2);
    endtask

    task wait_header_driven(int s, int count, int limit = 200000);
      int waited;
      waited = 0;
      while (headers_driven[s] < count && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
    endtask

    // Every event pushed so far has been sent on the uplink
    task wait_events_closed(string where, int limit = 60000);
      int waited;
      waited = 0;
      while ((!seeds_idle() || model.open_events() > 0) && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      drain_model();
      if (!seeds_idle() || model.open_events() > 0) begin
        if (model.open_events() > 0)
          note($sformatf("oldest open event %0d, tag %02h: header %s, %0d hit slots so far, %0d uplink words in all",
                         model.taken[0].number, model.taken[0].tag, model.taken[0].opened ? "sent" : "not sent",
                         model.taken[0].observed.size(), uplink_words));
        give_up($sformatf("%s: %0d events still open and %0d waiting at the seed port after %0d cycles",
                          where, model.open_events(), seed_queue.size() + (seed_current != null), limit));
      end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Assert the core reset at a given offset after a rising clk_quarter_out
    // edge, and offer a start word while it is asserted
    task core_reset_pulse(real offset, int cycles, int offered_tag);
      core_reset_assert(offset, offered_tag);
      repeat (cycles) @(posedge clk_core);
      #(0.31 * core_period);
      core_release();
    endtask

    task core_reset_assert(real offset, int offered_tag);
      @(posedge clk_quarter_out);
      #(offset);
      core_reset_now(offered_tag);
    endtask

    function void core_reset_now(int offered_tag);
      event_record offered;
      rst_core_n = 1'b0;
      core_resets++;
      core_assert_time = $realtime;
      model.core_reset();
      seed_queue.delete();
      seed_current = null;
      block_accesses = 0;
      for (int s = 0; s < STREAMS; s++) stream_queue[s].delete();
      if (offered_tag >= 0) begin
        offered = new(8'(offered_tag), 2);
        offered.windows.push_back(WINDOW_NONE);
        offered.windows.push_back(WINDOW_NONE);
        push_event(offered);
      end
    endfunction

    // A write and a read sent while the core reset is held cannot start. Both
    // are answered with error, the read returns its data bytes as they came,
    // and the map entry keeps its value.
    task access_in_core_reset(logic [15:0] address, string where);
      ring_packet  write_packet;
      ring_packet  read_packet;
      logic [31:0] kept;
      kept = model.map_entry[address[7:0]];
      core_reset_assert(0.5 * core_period, -1);
      repeat (4) @(posedge clk_ring);
      write_packet = make_packet(2'b01, 6'd0, address, ~kept);
      write_packet.status_rule = STATUS_ERROR;
      read_packet = make_packet(2'b10, 6'd0, address, 32'(fill.next()));
      read_packet.status_rule = STATUS_ERROR;
      ring_send(write_packet, 0);
      ring_send(read_packet, 0);
      ring_wait(write_packet);
      ring_wait(read_packet);
      repeat (3) @(posedge clk_ring);
      @(posedge clk_core);
      #(0.31 * core_period);
      core_release();
      check_restart();
      expect_register(address, kept, where);
      expect_register(ADDRESS_ENABLE, 32'h0000_00FF, where);
    endtask

    // Assert the ring reset some nanoseconds after a rising clk_ring edge
    task ring_reset_assert(real offset = 20.0);
      @(posedge clk_ring);
      #(offset);
      rst_ring_n = 1'b0;
    endtask

    // Release so that the third rising edge after release is the first that takes a byte
    task ring_reset_release(int cycles);
      repeat (cycles) @(posedge clk_ring);
      #(30.0);
      rst_ring_n = 1'b1;
    endtask

    // Both reset pins stay high for a few cycles of every clock before they
    // fall. Every synchronizer output then rises first, so the assertion makes
    // a falling edge on it whatever the flops started with.
    task initial_reset();
      repeat (6) @(posedge clk_ring);
      #(20.0);
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
      core_resets = 1;
      core_assert_time = $realtime;
      release_both();
    endtask

    // Release the ring reset, then the core reset, and arm the monitors
    task release_both();
      repeat (12) @(posedge clk_ring);
      ring_armed = 1;
      repeat (2) @(posedge clk_ring);
      #(30.0);
      rst_ring_n = 1'b1;
      @(posedge clk_core);
      #(0.4 * core_period);
      core_release();
      check_restart();
      uplink_armed = 1;
      clocks_armed = 1;
      wait_cycles(8);
    endtask

    // ========================================================================
    // Register checks
    // ========================================================================

    task latency_clear();
      ring_write(ADDRESS_LATENCY, 32'(rng.next()));
      accepted_at_clear = model.accepted;
    endtask

    // Close a phase that meets the latency rule
    task latency_read(string where);
      logic [31:0] value;
      ring_read(ADDRESS_LATENCY, value);
      latency_phases++;
      if (longint'(value) > latency_worst) latency_worst = longint'(value);
      if (value > 32'd12)
        fail($sformatf("%s: max_latency reads %0d core cycles, the limit is 12", where, value));
      if (model.accepted > accepted_at_clear && value < 32'd10)
        fail($sformatf("%s: max_latency reads %0d core cycles, no hit can reach its queue in under 10", where, value));
      if (model.accepted == accepted_at_clear)
        fail($sformatf("%s: no hit was accepted in the latency phase", where));
      note($sformatf("%s: max_latency %0d core cycles over %0d accepted hits", where, value, model.accepted - accepted_at_clear));
    endtask

    task check_counters(string where);
      logic [31:0] value;
      drain_model();
      if (model.compared_exact) begin
        ring_read(ADDRESS_COMPARED, value);
        if (value != 32'(model.compared)) fail($sformatf("%s: compared_hits %0d, expected %0d", where, value, model.compared));
      end
      ring_read(ADDRESS_ACCEPTED, value);
      if (value != 32'(model.accepted)) fail($sformatf("%s: accepted_hits %0d, expected %0d", where, value, model.accepted));
      ring_read(ADDRESS_EVENTS, value);
      if (value != 32'(model.closed_events)) fail($sformatf("%s: event_count %0d, expected %0d", where, value, model.closed_events));
      ring_read(ADDRESS_LOSSES, value);
      if (model.losses_exact && value != 32'(model.losses))
        fail($sformatf("%s: loss_count %0d, expected %0d", where, value, model.losses));
      if (!model.losses_exact && longint'(value) < longint'(model.losses))
        fail($sformatf("%s: loss_count %0d, at least %0d expected", where, value, model.losses));
    endtask

    task check_silent(string where);
      logic [31:0] value;
      logic [7:0]  expected;
      logic [7:0]  care;
      ring_read(ADDRESS_SILENT, value);
      expected = model.silent_expected(core_cycle, care);
      if (value[31:8] != 0 || ((value[7:0] ^ expected) & care) != 0)
        fail($sformatf("%s: stream_silent %08h, expected %02h in bits %02h", where, value, expected, care));
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    // Module map entries of every module set, and the identification and
    // enable registers
    task setup();
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      initial_reset();
      expect_register(ADDRESS_IDENTITY, IDENTITY_VALUE, "after reset");
      expect_register(ADDRESS_ENABLE, 32'h0000_00FF, "after reset");
      for (int set = 0; set < MODULE_SETS; set++) begin
        for (int s = 0; s < STREAMS; s++) begin
          addresses.push_back(16'(module_of(s, set)));
          values.push_back(32'(rng.next()));
        end
      end
      ring_write_burst(addresses, values);
      for (int s = 0; s < STREAMS; s++) plan_module[s] = module_of(s, 0);
    endtask

    // Module header and first crossing header on every stream of the mask
    task wake_streams(int crossing, logic [7:0] mask = 8'hFF);
      for (int s = 0; s < STREAMS; s++) begin
        if (!mask[s]) continue;
        push_module(s, module_of(s, crossing % MODULE_SETS));
        push_header(s, crossing);
      end
      release_stage();
      wait_streams_idle();
    endtask

    // Crossings with an event each, its windows loaded ahead of the hits. The
    // header of first has been sent.
    task moderate_phase(int first, int count, int hits_low, int hits_high, int idle_percent,
                        int copies_limit, logic [7:0] mask = 8'hFF);
      event_record items[$];
      for (int c = first; c < first + count; c++) begin
        for (int s = 0; s < STREAMS; s++) if (mask[s]) push_hits(s, c, rng.range(hits_low, hits_high), idle_percent);
        align_stage(mask);
        for (int s = 0; s < STREAMS; s++) if (mask[s]) push_header(s, c + 1);
        items.push_back(plan_event(c, copies_limit));
      end
      refresh_streams();
      foreach (items[i]) push_event(items[i]);
      wait_cycles(120);
      release_stage();
    endtask

    // The events drain while every enabled stream sends a module header
    // every 100 clk_half cycles, so that none falls silent
    task wait_events_awake(string where);
      int waited;
      waited = 0;
      while ((!seeds_idle() || model.open_events() > 0) && waited < 60000) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (model.streams[s].enabled && stream_queue[s].size() == 0) begin
            repeat (100) stream_queue[s].push_back(-1);
            stream_queue[s].push_back(int'(module_word(plan_module[s], ignored_bits())));
          end
        end
        @(posedge clk_core);
        waited++;
      end
      wait_events_closed(where, 10);
      wait_streams_idle();
    endtask

    // Streams end their last crossing and the events drain
    task finish_phase(string where, int limit = 60000);
      wait_streams_idle();
      wait_events_closed(where, limit);
    endtask

    task final_checks(string where);
      wait_cycles(640);
      check_counters(where);
      check_silent(where);
      expect_register(ADDRESS_IDENTITY, IDENTITY_VALUE, where);
    endtask

    // Quiet lanes, latency cleared, then crossings with their windows loaded ahead
    task clean_phase(int first, int count, int hits, int idle_percent, int copies_limit, string where);
      event_record items[$];
      wake_streams(first);
      for (int c = first; c < first + count; c++) begin
        for (int s = 0; s < STREAMS; s++) push_hits(s, c, hits, idle_percent);
        align_stage();
        for (int s = 0; s < STREAMS; s++) push_header(s, c + 1);
        items.push_back(plan_event(c, copies_limit));
      end
      foreach (items[i]) push_event(items[i]);
      latency_clear();
      release_stage();
      finish_phase(where);
      latency_read(where);
    endtask

    // ========================================================================
    // Test: smoke
    // ========================================================================

    task test_smoke();
      longint half_before;
      longint quarter_before;
      setup();
      clean_phase(10, 6, 24, 40, 20, "smoke");
      final_checks("smoke end");

      test_mode_check();

      // Functional mode again after a reset of both domains
      clean_phase(20, 3, 20, 30, 16, "smoke after test mode");
      final_checks("smoke after test mode");
    endtask

    // In test mode both exported clocks follow clk_core and every reset
    // synchronizer passes its pin, so a release acts at the next clk_core
    // edge. The ring carries an empty packet byte (operation 00, hop count
    // 42), which leaves unchanged twelve clock cycles after it is taken. The
    // bytes start with the release, because a run under way at release is
    // dropped.
    task test_mode_check();
      longint half_before;
      longint quarter_before;
      int     edges;
      clocks_armed = 0;
      uplink_armed = 0;
      ring_armed = 0;
      ring_forced = 1;
      @(negedge clk_core);
      test_mode = 1'b1;
      ring_in_data = 8'h2A;
      ring_in_valid = 1'b1;
      @(negedge clk_core);
      half_before = half_edges;
      quarter_before = quarter_edges;
      repeat (8) @(negedge clk_core);
      if (half_edges - half_before != 8 || quarter_edges - quarter_before != 8)
        fail($sformatf("test mode: clk_half_out rose %0d and clk_quarter_out %0d times in 8 core cycles",
                       half_edges - half_before, quarter_edges - quarter_before));

      // Both resets, released in the middle of a core cycle
      core_reset_now(-1);
      rst_ring_n = 1'b0;
      repeat (4) @(negedge clk_core);
      if (seed_ready !== 1'b0) fail("test mode: seed_ready is not low in the core reset");
      if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00) fail("test mode: the ring output is not idle in the ring reset");
      ring_in_valid = 1'b0;
      @(negedge clk_core);
      rst_core_n = 1'b1;
      rst_ring_n = 1'b1;
      ring_in_valid = 1'b1;
      @(negedge clk_core);
      if (seed_ready !== 1'b1) fail("test mode: seed_ready is low one core cycle after the core reset was released");
      edges = 1;
      while (ring_out_valid !== 1'b1 && edges < 20) begin
        if (ring_out_data !== 8'h00) fail($sformatf("test mode: ring_out_data is %02h while ring_out_valid is low", ring_out_data));
        @(negedge clk_core);
        edges++;
      end
      if (edges != 12)
        fail($sformatf("test mode: the first ring byte after the ring reset left %0d clock edges after release, 12 expected", edges));
      if (ring_out_data !== 8'h2A) fail($sformatf("test mode: ring_out_data is %02h, 2A was sent", ring_out_data));

      // Back to functional mode with both resets asserted
      core_reset_now(-1);
      rst_ring_n = 1'b0;
      ring_in_valid = 1'b0;
      ring_forced = 0;
      @(negedge clk_core);
      test_mode = 1'b0;
      release_both();
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task test_workload();
      event_record items[$];
      ring_packet  first_read;
      ring_packet  last_read;
      longint      hits;
      longint      cycles;
      setup();
      wake_streams(1);
      for (int c = 1; c <= WORKLOAD_CROSSINGS; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          push_hits(s, c, 63, 0);
          push_header(s, c + 1);
        end
        items.push_back(plan_event(c, 26));
      end
      foreach (items[i]) push_event(items[i]);
      latency_clear();
      release_stage();

      // Measured window between two reads of compared_hits
      wait_header_driven(0, 7);
      ring_read_packet(ADDRESS_COMPARED, first_read);
      wait_header_driven(0, WORKLOAD_CROSSINGS - 3);
      ring_read_packet(ADDRESS_COMPARED, last_read);
      if (!first_read.replied || !last_read.replied || first_read.reply[7] != 8'h01 || last_read.reply[7] != 8'h01) begin
        fail("workload: compared_hits could not be read");
      end else begin
        hits = longint'(last_read.data_returned() - first_read.data_returned());
        cycles = last_read.access_core_cycle - first_read.access_core_cycle;
        $display("FIGURE hits_per_kcycle %0.1f", real'(hits) * 1000.0 / real'(cycles));
        note($sformatf("workload: %0d hits compared in %0d core cycles", hits, cycles));
      end

      finish_phase("workload");
      latency_read("workload");
      final_checks("workload end");
    endtask

    // ========================================================================
    // Test: offset
    // ========================================================================

    task test_offset();
      event_record items[$];
      int          lag[STREAMS];
      int          length;
      logic [31:0] value;
      setup();

      // Drift. Stream B of lanes 0 and 1 changes crossing 10 words after
      // stream A, of lane 2 37 words after, and of lane 3 20 words before,
      // and lanes 2 and 3 alternate crossings of 53 and 73 hits in opposite
      // phase. The streams of the block then drift almost a crossing apart,
      // and a stream waits for the windows of E+2 until every lane has
      // finished E. Such a wait leaves a backlog, which the latency limit
      // exempts, so this part checks the uplink and progress only.
      wake_streams(1);
      lag = '{0, 10, 0, 10, 0, 37, 20, 0};
      for (int s = 0; s < STREAMS; s++) begin
        push_hits(s, 1, 63 + lag[s], 0);
        push_header(s, 2);
      end
      for (int c = 2; c <= 24; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          length = 63;
          if (s >= 4) length = ((c % 2 == 0) == (s % 2 == 0)) ? 73 : 53;
          push_hits(s, c, length, 0);
          push_header(s, c + 1);
        end
      end
      for (int c = 1; c <= 24; c++) items.push_back(plan_event(c, 24));
      foreach (items[i]) push_event(items[i]);
      latency_clear();
      release_stage();
      finish_phase("offset drift");
      ring_read(ADDRESS_LATENCY, value);
      note($sformatf("offset drift: max_latency %0d core cycles, not judged", value));

      // Lag. The two streams of every lane change crossing 10 words apart,
      // with 63 hits each and every crossing triggered ahead of its hits.
      items.delete();
      wake_streams(40);
      for (int s = 1; s < STREAMS; s += 2) push_idle(s, 10);
      for (int c = 40; c < 56; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          push_hits(s, c, 63, 0);
          push_header(s, c + 1);
        end
        items.push_back(plan_event(c, 24));
      end
      foreach (items[i]) push_event(items[i]);
      latency_clear();
      release_stage();
      finish_phase("offset lag");
      latency_read("offset lag");
      final_checks("offset end");
    endtask

    // ========================================================================
    // Test: sparse
    // ========================================================================

    // One crossing in ten is triggered at the input peak. Early events let the
    // streams pass untriggered crossings; late events find their crossing still
    // in the rings after older ones were overwritten.
    task test_sparse();
      event_record item;
      event_record late[$];
      logic [31:0] value;
      setup();
      wake_streams(1);

      // Early events, clean for latency. The part ends with the last
      // triggered crossing, because untriggered crossings after it would
      // overflow the rings.
      for (int c = 1; c <= 25; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          push_hits(s, c, 63, 0);
          push_header(s, c + 1);
        end
      end
      push_event(plan_event(5, 24));
      push_event(plan_event(15, 24));
      push_event(plan_event(25, 24));
      latency_clear();
      release_stage();
      finish_phase("sparse early");
      latency_read("sparse early");
      ring_read(ADDRESS_LOSSES, value);
      if (value != 0) fail($sformatf("sparse: %0d losses while every event came early", value));

      // Late events. Crossings 45 and 55 send every hit of one stream into two
      // queues, which stalls the lanes for a while.
      for (int c = 26; c <= 80; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          push_hits(s, c, 63, 0);
          push_header(s, c + 1);
        end
      end
      push_event(plan_event(35, 20));
      for (int c = 45; c <= 75; c += 10) begin
        item = plan_event(c, 20);
        if (c == 45 || c == 55) begin
          item.windows[0] = patch_window(c % 8);
          item.windows[1] = patch_window(c % 8);
        end
        late.push_back(item);
      end
      release_stage();
      wait_header_driven(0, 45);
      push_event(late[0]);
      wait_header_driven(0, 50);
      push_event(late[1]);
      wait_header_driven(0, 65);
      push_event(late[2]);
      wait_header_driven(0, 77);
      push_event(late[3]);
      finish_phase("sparse late");
      model.losses_exact = 0;
      ring_read(ADDRESS_LOSSES, value);
      if (value == 0) fail("sparse: no loss counted while untriggered crossings overflowed the rings");
      final_checks("sparse end");
    endtask

    // ========================================================================
    // Loss ranges far behind
    // ========================================================================

    // Crossing base is dropped 200 tags behind the newest, where its tag
    // cannot be told from the same tag one wrap later, so it enters no range.
    // The events up to base + 262 follow, and the one of tag base is intact.
    task range_far_behind(int base);
      for (int s = 0; s < STREAMS; s++) begin
        push_header(s, base);
        push_module(s, module_of(s, 3));
        push_hits(s, base, 2, 0);
        push_header(s, base + 100);
        push_hits(s, base + 100, 2, 0);
        push_header(s, base + 200);
        push_hits(s, base + 200, 2, 0);
      end
      release_stage();
      wait_streams_idle();
      wait_cycles(20);
      for (int s = 0; s < STREAMS; s++) model.drop_crossing(s, 8'(base));
      model.losses += STREAMS;
      paced_events(base + 201, base + 263, 8'hFF, base + 200, base + 262, "overrun range far behind");
    endtask

    // Crossing base is dropped by the eighth header after it and enters the
    // range. The range is cleared once the streams' newest crossing lies 128
    // beyond it, with no event in between, and the event of tag base one
    // wrap later is intact.
    task range_ages(int base);
      for (int s = 0; s < STREAMS; s++) begin
        push_header(s, base);
        push_hits(s, base, 3, 0);
      end
      release_stage();
      bare_headers(base + 1, base + 255, 8'hFF);
      for (int s = 0; s < STREAMS; s++) model.drop_crossing(s, 8'(base));
      model.losses += STREAMS;
      paced_events(base + 256, base + 259, 8'hFF, base + 256, base + 258, "overrun range aged");
    endtask

    // Event tag takes twelve full windows, so its hits leave slowly. While it
    // reads, stream 1 sends a header back tags behind, which it takes as
    // 256 - back crossings on. That drops the crossing that the event reads
    // on stream 1, and the block's newest crossing follows the header, so
    // the crossing ages on every other stream too. The streams then catch
    // up. The event closes with the loss flag, and each stream that lost
    // hits of the event counts one loss.
    task rewind_under_event(int tag, int back);
      event_record     item;
      longint unsigned missing_before;
      logic [31:0]     losses_before;
      logic [31:0]     value;
      ring_read(ADDRESS_LOSSES, losses_before);
      missing_before = model.missing_hits;
      refresh_streams();
      item = new(8'(tag), WINDOWS);
      repeat (WINDOWS) item.windows.push_back(WINDOW_ALL);
      item.header_loss = FLAG_EITHER;
      item.final_loss = FLAG_SET;
      item.lossy_streams = 8'hFF;
      model.missing_streams = '0;
      push_event(item);
      wait_cycles(100);
      for (int s = 0; s < STREAMS; s++) begin
        push_header(s, tag);
        push_module(s, module_of(s, 6));
        push_hits(s, tag, 60, 0);
      end
      for (int c = tag - back; c < tag; c++) push_header(1, c);
      for (int s = 0; s < STREAMS; s++) push_header(s, tag + 1);
      release_stage();
      finish_phase($sformatf("overrun rewind %0d behind an open event", back));
      if (!model.missing_streams[1])
        fail($sformatf("overrun: the event of %02h sent every hit of stream 1 although its crossing was dropped", 8'(tag)));
      if (model.missing_streams == 8'h02)
        fail($sformatf("overrun: the event of %02h sent every hit of the other streams although their crossing aged", 8'(tag)));

      // Each dropped crossing is one loss, not one for each hit missed
      model.losses -= model.missing_hits - missing_before;
      model.losses += $countones(model.missing_streams);
      ring_read(ADDRESS_LOSSES, value);
      if (value - losses_before != 32'($countones(model.missing_streams)))
        fail($sformatf("overrun: loss_count grew by %0d when stream 1 went back %0d tags under an open event, with %0d streams short of hits",
                       value - losses_before, back, $countones(model.missing_streams)));
    endtask

    // Stream r holds 200 hits of crossing tag, which event tag takes in
    // twelve full windows, so they leave slowly. Stream r then falls silent,
    // and once it is silent the other streams move the block's newest
    // crossing to tag + 128, which ages stream r while the event reads its
    // crossing. The event closes with the loss flag and the hits read before
    // the drop, and the drop counts one loss. Stream r comes back on a
    // header after the event.
    task silent_ages_under_event(int tag, int r);
      event_record     item;
      longint unsigned missing_before;
      logic [31:0]     losses_before;
      logic [31:0]     value;
      ring_read(ADDRESS_LOSSES, losses_before);
      missing_before = model.missing_hits;
      refresh_streams();
      item = new(8'(tag), WINDOWS);
      repeat (WINDOWS) item.windows.push_back(WINDOW_ALL);
      item.header_loss = FLAG_EITHER;
      item.final_loss = FLAG_SET;
      item.lossy_streams = 8'(1 << r);
      push_event(item);
      wait_cycles(100);
      for (int s = 0; s < STREAMS; s++) begin
        push_module(s, module_of(s, 7));
        push_header(s, tag);
      end
      push_hits(r, tag, 200, 0);

      // Silence of stream r begins about 400 core cycles after the release
      // and is seen 512 cycles later, ahead of the header of tag + 128
      for (int s = 0; s < STREAMS; s++) begin
        if (s == r) continue;
        for (int c = tag + 1; c <= tag + 127; c++) push_header(s, c);
        push_idle(s, 400);
        for (int c = tag + 128; c <= tag + 130; c++) push_header(s, c);
      end
      release_stage();
      finish_phase($sformatf("overrun silent stream %0d aged under an open event", r));
      if (model.missing_hits == missing_before)
        fail($sformatf("overrun: the event of %02h sent every hit of stream %0d although its crossing aged", 8'(tag), r));
      if (model.missing_hits - missing_before == 200)
        fail($sformatf("overrun: the event of %02h sent no hit of stream %0d before its crossing aged", 8'(tag), r));

      // The aged crossing is one loss, not one for each hit missed
      model.losses -= model.missing_hits - missing_before;
      model.losses += 1;
      ring_read(ADDRESS_LOSSES, value);
      if (value - losses_before != 32'd1)
        fail($sformatf("overrun: loss_count grew by %0d when silent stream %0d aged under an open event", value - losses_before, r));
      paced_events(tag + 131, tag + 133, 8'hFF, tag + 131, tag + 132, "overrun silent stream back after ageing");
    endtask

    // ========================================================================
    // Test: overrun
    // ========================================================================

    task test_overrun();
      event_record     item;
      int              tags[5];
      int              crossing;
      longint unsigned missing_before;
      logic [31:0]     losses_before;
      logic [31:0]     value;
      setup();
      wake_streams(10);
      for (int s = 0; s < STREAMS; s++) begin
        push_hits(s, 10, 20, 20);
        push_header(s, 20);
      end
      push_event(plan_event(10, 16));
      wait_cycles(100);
      release_stage();
      wait_streams_idle();

      // Twelve crossings and no event: the headers of 28 to 31 drop 20 to 23
      for (int c = 20; c <= 31; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          push_hits(s, c, 3, 30);
          if (c < 31) push_header(s, c + 1);
        end
      end
      release_stage();
      wait_streams_idle();
      wait_cycles(60);
      for (int s = 0; s < STREAMS; s++) for (int c = 20; c <= 23; c++) model.drop_crossing(s, 8'(c));
      model.losses += 32;
      item = plan_event(22, 8);
      item.header_loss = FLAG_SET;
      item.final_loss = FLAG_SET;
      push_event(item);
      push_event(plan_event(25, 8));
      push_event(plan_event(27, 8));
      push_event(plan_event(29, 8));
      wait_events_closed("overrun dropped crossings");
      check_counters("overrun dropped crossings");

      // Crossing 40 overflows the rings of lanes 0 and 3 after its header has left
      refresh_streams();
      item = new(8'd40, 1);
      item.windows.push_back(WINDOW_ALL);
      item.final_loss = FLAG_SET;
      item.lossy_streams = 8'hC3;
      push_event(item);
      wait_cycles(100);
      for (int s = 0; s < STREAMS; s++) begin
        push_header(s, 40);
        if (item.lossy_streams[s]) push_hits(s, 40, 700, 0);
        push_header(s, 41);
      end
      release_stage();
      finish_phase("overrun overflow");
      if (model.missing_hits == 0) fail("overrun: the rings of lanes 0 and 3 lost no hit");
      note($sformatf("overrun: %0d hits of crossing 40 were overwritten", model.missing_hits));

      // Cleared ranges: tags 22 and 40 come round again and are not flagged
      tags = '{45, 140, 240, 278, 296};
      refresh_streams();
      foreach (tags[i]) begin
        for (int s = 0; s < STREAMS; s++) begin
          push_header(s, tags[i]);
          push_hits(s, tags[i], 12, 30);
        end
        push_event(plan_event(tags[i], 12));
        wait_cycles(60);
        release_stage();
        wait_streams_idle();
        wait_cycles(120);
      end

      // A jump of 128 tags drops crossing 300
      for (int s = 0; s < STREAMS; s++) begin
        push_header(s, 300);
        push_hits(s, 300, 5, 20);
      end
      release_stage();
      wait_streams_idle();
      wait_events_closed("overrun wrapped tags");
      wait_cycles(100);
      for (int s = 0; s < STREAMS; s++) begin
        push_header(s, 428);
        push_hits(s, 428, 10, 20);
        push_header(s, 429);
      end
      release_stage();
      wait_streams_idle();
      wait_cycles(100);
      for (int s = 0; s < STREAMS; s++) model.drop_crossing(s, 8'(300));
      model.losses += 8;
      push_event(plan_event(356, 8));
      push_event(plan_event(428, 12));
      wait_events_closed("overrun tag jump");

      // Stream s overflows its ring in crossings T and T + 1, so its range
      // runs from the first to the second, which the further losses of the
      // second must not narrow. The late event of T has lost that stream's
      // hits and closes with the loss flag. One stream at a time, because the
      // flags are shared by all streams. The ring holds 255 entries, so the
      // 305 hits give exactly 50 losses. Tags below 128 and above serve both
      // halves of the tag range.
      for (int lossy = 0; lossy < STREAMS; lossy++) begin
        crossing = (lossy < 4) ? 520 + 3 * lossy : 640 + 3 * (lossy - 4);
        missing_before = model.missing_hits;
        ring_read(ADDRESS_LOSSES, losses_before);
        refresh_streams();
        for (int s = 0; s < STREAMS; s++) begin
          push_header(s, crossing);
          push_hits(s, crossing, 5, 0);
          push_header(s, crossing + 1);
          push_hits(s, crossing + 1, (s == lossy) ? 300 : 5, 0);
          push_header(s, crossing + 2);
        end
        release_stage();
        wait_streams_idle();
        item = new(8'(crossing), 1);
        item.windows.push_back(WINDOW_ALL);
        item.header_loss = FLAG_SET;
        item.final_loss = FLAG_SET;
        item.lossy_streams = 8'(1 << lossy);
        push_event(item);
        item = plan_event(crossing + 1, 12);
        item.header_loss = FLAG_SET;
        item.final_loss = FLAG_SET;
        item.lossy_streams = 8'(1 << lossy);
        push_event(item);
        wait_events_awake("overrun range of two crossings");
        ring_read(ADDRESS_LOSSES, value);
        if (value - losses_before != 32'd50)
          fail($sformatf("overrun: loss_count grew by %0d while stream %0d overflowed by 50 entries", value - losses_before, lossy));
        if (model.missing_hits - missing_before < 5)
          fail($sformatf("overrun: stream %0d lost %0d hits of crossings %0d and %0d, its 5 hits of the first at least were overwritten",
                         lossy, model.missing_hits - missing_before, crossing, crossing + 1));
      end

      clean_phase(660, 4, 30, 30, 16, "overrun clean");

      // Loss ranges that lie 128 or more behind
      range_far_behind(8'hE0);
      range_ages(8'hE0 + 264);

      // Headers behind the crossing that an open event reads
      rewind_under_event(760, 6);
      rewind_under_event(780, 1);

      // A silent stream aged while an open event reads its crossing
      silent_ages_under_event(800, 2);
      silent_ages_under_event(940, 5);
      final_checks("overrun end");
    endtask

    // ========================================================================
    // Test: queues
    // ========================================================================

    // Stream 7 keeps event E open with slow hits that no window takes, while
    // the other streams run ahead: the queues take E+1, which the packer must
    // then drain in round-robin order, and the streams must not start E+2
    // before E has closed.
    task held_event(int crossing, int next_per_seed, bit exact);
      event_record held;
      event_record next;
      event_record after;
      int          count[WINDOWS];
      int          lane_most[WINDOWS];
      logic [31:0] entry;
      logic [7:0]  eta;
      logic [7:0]  phi;
      planned_hit  pool[$];

      wake_streams(crossing);
      for (int s = 0; s < STREAMS; s++) push_hits(s, crossing, 10, 30);
      held = plan_event(crossing, 16);

      // E+1 windows are points in the patches of streams 0 to 6
      next = new(8'(crossing + 1), WINDOWS);
      for (int w = 0; w < WINDOWS; w++) begin
        entry = model.map_entry[plan_module[w % 7]];
        eta = entry[31:24] + 8'(rng.range(0, 63));
        phi = entry[23:16] + 8'(rng.range(0, 63));
        next.windows.push_back({eta, eta, phi, phi});
      end
      // Lane l finds room for the next event in a queue holding fewer than
      // 4 - l of its entries, so the order check takes at most that many
      for (int s = 0; s < 7; s++) begin
        push_header(s, crossing + 1);
        for (int w = s; w < WINDOWS; w += 7)
          for (int k = 0; k < (exact ? 4 - s / 2 : next_per_seed); k++) void'(push_inside_hit(s, crossing + 1, next.windows[w]));
        for (int k = 0; k < 4; k++) push_outside_hit(s, crossing + 1, next);
        push_header(s, crossing + 2);
        push_hits(s, crossing + 2, 12, 20);
        push_header(s, crossing + 3);
      end

      // Stream 7 trickles; the others send module headers so that none falls silent
      for (int i = 0; i < 6; i++) begin
        align_stage();
        for (int s = 0; s < STREAMS; s++) push_idle(s, 120);
        push_outside_hit(7, crossing, held);
        for (int s = 0; s < 7; s++) push_module(s, plan_module[s]);
      end
      push_header(7, crossing + 1);
      push_header(7, crossing + 2);
      push_header(7, crossing + 3);

      foreach (count[w]) count[w] = 0;
      foreach (lane_most[w]) lane_most[w] = 0;
      pool = plan[crossing + 1];
      foreach (pool[i]) begin
        for (int w = 0; w < WINDOWS; w++) begin
          if (in_window(pool[i].eta, pool[i].phi, next.windows[w])) begin
            count[w]++;
            if (pool[i].stream / 2 > lane_most[w]) lane_most[w] = pool[i].stream / 2;
          end
        end
      end
      next.exact_order = exact;
      foreach (count[w]) if (count[w] > 4 - lane_most[w]) next.exact_order = 0;
      if (exact && !next.exact_order) note("queues: a seed of the held event's successor has too many hits to wait in its queue, order not checked");
      after = plan_event(crossing + 2, 40);

      push_event(held);
      push_event(next);
      push_event(after);
      wait_cycles(120);
      release_stage();
      finish_phase("queues held event");
    endtask

    task test_queues();
      event_record item;
      setup();
      held_event(20, 4, 1);
      held_event(30, 7, 0);

      // Every hit lies in every window: N copies each, four lanes at once
      wake_streams(40);
      item = new(8'd40, WINDOWS);
      for (int w = 0; w < WINDOWS; w++) item.windows.push_back(WINDOW_ALL);
      for (int s = 0; s < STREAMS; s++) begin
        push_hits(s, 40, (s == 3) ? 5 : 6, 0);
        push_header(s, 41);
      end
      push_event(item);
      wait_cycles(120);
      release_stage();
      finish_phase("queues multicast");

      // Bursts into one queue from all lanes in successive crossings
      wake_streams(50);
      for (int c = 50; c < 54; c++) begin
        item = new(8'(c), WINDOWS);
        for (int w = 0; w < WINDOWS; w++) item.windows.push_back(WINDOW_NONE);
        item.windows[c % WINDOWS] = WINDOW_ALL;
        item.windows[(c + 5) % WINDOWS] = {8'h00, 8'h7F, 8'h00, 8'hFF};
        for (int s = 0; s < STREAMS; s++) push_hits(s, c, 14, 10);
        align_stage();
        for (int s = 0; s < STREAMS; s++) push_header(s, c + 1);
        push_event(item);
      end
      wait_cycles(120);
      release_stage();
      finish_phase("queues bursts");

      // Each stream floods the seeds w with w mod 8 = s with every hit, so
      // that each queue fills from one stream while the packer drains it.
      wake_streams(55);
      item = new(8'd55, WINDOWS);
      for (int w = 0; w < WINDOWS; w++) item.windows.push_back(patch_window(w % STREAMS));
      for (int s = 0; s < STREAMS; s++) begin
        push_hits(s, 55, 30, 0);
        push_header(s, 56);
      end
      push_event(item);
      wait_cycles(120);
      release_stage();
      finish_phase("queues floods");

      timed_bursts(60);
      next_event_bursts(80);
      interleaved_events(130);
      clean_phase(130 + INTERLEAVED_CROSSINGS + 2, 5, 30, 30, 18, "queues clean");
      full_queue_events(130 + INTERLEAVED_CROSSINGS + 8);
      four_lanes_one_queue(130 + INTERLEAVED_CROSSINGS + 14);
      next_event_beside_full_queue(130 + INTERLEAVED_CROSSINGS + 20);
      final_checks("queues end");
    endtask

    // One hit from every stream into queue 0 of an empty queue set. The four
    // lanes' hits of each cycle fit together, lane 3 behind three lower
    // offers among them, and leave in the order in which they arrived.
    task four_lanes_one_queue(int crossing);
      event_record item;
      wake_streams(crossing);
      item = new(8'(crossing), 1);
      item.windows.push_back(WINDOW_ALL);
      item.timed_order = 1;
      push_event(item);
      wait_cycles(100);
      for (int s = 0; s < STREAMS; s++) begin
        push_hits(s, crossing, 1, 0);
        push_header(s, crossing + 1);
      end
      release_stage();
      finish_phase("queues four lanes into one queue");
      if (item.observed.size() != STREAMS)
        fail($sformatf("queues: %0d of the %0d hits sent into one queue came", item.observed.size(), STREAMS));
    endtask

    // One point of a stream's module patch, as a window
    function automatic logic [31:0] patch_point(int s);
      logic [31:0] entry;
      logic [7:0]  eta;
      logic [7:0]  phi;
      entry = model.map_entry[plan_module[s]];
      eta = entry[31:24] + 8'(rng.range(0, (entry[31:24] > 8'd192) ? 255 - int'(entry[31:24]) : 63));
      phi = entry[23:16] + 8'(rng.range(0, 63));
      return {eta, eta, phi, phi};
    endfunction

    // Lane 3 floods queue q with hits of E and the other current lanes flood
    // queues of their own, so that each waits on a full queue with a head of
    // E. Lane l has passed E and offers hits of E+1 to q only once q is full.
    // Each place that the packer frees in q then fits exactly one hit, which
    // goes to lane l's hit of E+1 while q holds fewer than four of them, and
    // lane 3 must wait. Each of lanes 0 to 2 takes the part of lane l with
    // every queue. The windows are single points, one per flooding stream,
    // so that no lane offers to another lane's queue.
    task next_event_beside_full_queue(int first);
      event_record item;
      event_record next;
      logic [31:0] spot[4];
      bit          apart;
      int          crossing;
      int          queue;
      int          lane;
      for (int r = 0; r < 3 * WINDOWS; r++) begin
        crossing = first + 3 * r;
        queue = r % WINDOWS;
        lane = 2 - r / WINDOWS;
        wake_streams(crossing);

        // Windows of E and E+1
        do begin
          foreach (spot[l]) spot[l] = patch_point(2 * l);
          apart = 1;
          foreach (spot[l]) for (int other = 0; other < l; other++) if (spot[l] == spot[other]) apart = 0;
        end while (!apart);
        item = new(8'(crossing), WINDOWS);
        next = new(8'(crossing + 1), WINDOWS);
        for (int w = 0; w < WINDOWS; w++) begin
          item.windows.push_back(WINDOW_NONE);
          next.windows.push_back(WINDOW_NONE);
        end
        item.windows[queue] = spot[3];
        next.windows[queue] = spot[lane];
        for (int other = 0; other < 3; other++)
          if (other != lane) item.windows[(queue + 1 + other) % WINDOWS] = spot[other];

        // Floods of E, and lane l's hits of E+1 after q has filled
        for (int k = 0; k < 24; k++) if (!push_inside_hit(6, crossing, spot[3])) fail("queues: a patch point takes no hit");
        for (int other = 0; other < 3; other++)
          if (other != lane)
            for (int k = 0; k < 32; k++)
              if (!push_inside_hit(2 * other, crossing, spot[other])) fail("queues: a patch point takes no hit");
        push_header(2 * lane, crossing + 1);
        push_header(2 * lane + 1, crossing + 1);
        push_idle(2 * lane, 16);
        for (int k = 0; k < 6; k++)
          if (!push_inside_hit(2 * lane, crossing + 1, spot[lane])) fail("queues: a patch point takes no hit");
        align_stage();
        for (int s = 0; s < STREAMS; s++) if (s / 2 != lane) push_header(s, crossing + 1);
        align_stage();
        for (int s = 0; s < STREAMS; s++) begin
          push_header(s, crossing + 2);
          push_idle(s, 20);
        end
        push_event(item);
        push_event(next);
        wait_cycles(120);
        release_stage();
        finish_phase($sformatf("queues next event beside a full queue %0d", queue));
      end
    endtask

    // Four events of N full windows with 12 hits on every stream each, so
    // that every hit goes into every queue and the queues stay full. Lanes
    // that have finished an event offer hits of the next one, which the
    // queues refuse once they hold four of them, while the other lanes still
    // write hits of the current event.
    task full_queue_events(int first);
      event_record item;
      int          first_hit[4];
      int          closing[4];
      int          current;
      bit          started;
      logic [31:0] slot;
      int          idle;
      string       per_event;
      wake_streams(first);
      for (int c = first; c < first + 4; c++) begin
        item = new(8'(c), WINDOWS);
        for (int w = 0; w < WINDOWS; w++) item.windows.push_back(WINDOW_ALL);
        for (int s = 0; s < STREAMS; s++) begin
          push_hits(s, c, 12, 0);
          push_header(s, c + 1);
        end
        push_event(item);
      end
      watched_valid.delete();
      watched_word.delete();
      uplink_watch = 1;
      wait_cycles(120);
      release_stage();
      finish_phase("queues full");
      uplink_watch = 0;

      // Word of each event's first hit slot and of its closing
      foreach (first_hit[e]) begin
        first_hit[e] = -1;
        closing[e] = -1;
      end
      current = -1;
      started = 0;
      foreach (watched_word[i]) begin
        if (!watched_valid[i]) continue;
        for (int position = 0; position < 2; position++) begin
          slot = watched_word[i][32 * position +: 32];
          if (slot[31:24] == CODE_HEADER) begin
            current = int'(slot[7:0] - 8'(first));
            started = 0;
          end else if (current < 0 || current > 3) begin
            continue;
          end else if (slot[31:24] < 8'(WINDOWS) && !started) begin
            first_hit[current] = i;
            started = 1;
          end else if (slot[31:24] == CODE_CLOSING) begin
            closing[current] = i;
          end
        end
      end

      // Every clk_quarter cycle from the first hit slot to the last closing
      // carries a word, the cycles at the event boundaries included
      foreach (first_hit[e]) begin
        if (first_hit[e] < 0 || closing[e] < 0) begin
          fail($sformatf("queues full: event %02h sent no hit slot or no closing while watched", 8'(first + e)));
          return;
        end
      end
      idle = 0;
      per_event = "";
      for (int e = 0; e < 4; e++) begin
        int last;
        int idle_event;
        last = (e < 3) ? first_hit[e + 1] - 1 : closing[e];
        idle_event = 0;
        for (int i = first_hit[e]; i <= last; i++) idle_event += int'(!watched_valid[i]);
        idle += idle_event;
        per_event = {per_event, $sformatf(" %0d", idle_event)};
      end
      if (idle > 0)
        fail($sformatf("queues full: %0d of the %0d clk_quarter cycles from the first hit slot of event %02h to the closing of event %02h carry no uplink word (per event%s)",
                       idle, closing[3] - first_hit[0] + 1, 8'(first), 8'(first + 3), per_event));
    endtask

    // A random set of streams sends one hit each on the same clk_half edge,
    // every twelve clk_half cycles, and one seed per crossing takes every hit.
    // No queue fills, so each queue holds its hits in the order of their
    // writes, and three lanes or more often meet on one queue in one cycle.
    task timed_bursts(int first);
      event_record item;
      logic [7:0]  mask;
      wake_streams(first);
      for (int c = first; c < first + WINDOWS; c++) begin
        item = new(8'(c), WINDOWS);
        for (int w = 0; w < WINDOWS; w++) item.windows.push_back(WINDOW_NONE);
        item.windows[c % WINDOWS] = WINDOW_ALL;
        item.timed_order = 1;
        for (int s = 0; s < STREAMS; s++) push_module(s, module_of(s, rng.range(0, MODULE_SETS - 1)));
        for (int burst = 0; burst < 4; burst++) begin
          mask = (burst == 0) ? 8'hFF : 8'(rng.next());
          for (int s = 0; s < STREAMS; s++) begin
            if (mask[s]) push_random_hit(s, c);
            else push_idle(s, 1);
            push_idle(s, 11);
          end
        end
        for (int s = 0; s < STREAMS; s++) begin
          push_header(s, c + 1);
          push_idle(s, 12);
        end
        push_event(item);
      end
      latency_clear();
      release_stage();
      finish_phase("queues timed bursts");
      latency_read("queues timed bursts");
    endtask

    // The B streams move on to E+1 at once and send one hit each into the
    // queue where the A streams put one hit each of E. Within each kind the
    // lanes come from lane 3 down, a few words apart at random, so lane l
    // always finds l + 1 free places and four entries of the next event fit
    // beside those of E. No hit waits.
    task next_event_bursts(int first_crossing);
      event_record item;
      event_record next;
      int          crossing;
      int          first;
      int          start;
      bit          together;
      wake_streams(first_crossing);
      for (int r = 0; r < 2 * WINDOWS; r++) begin
        crossing = first_crossing + 2 * r;
        item = new(8'(crossing), WINDOWS);
        next = new(8'(crossing + 1), WINDOWS);
        for (int w = 0; w < WINDOWS; w++) begin
          item.windows.push_back(WINDOW_NONE);
          next.windows.push_back(WINDOW_NONE);
        end
        item.windows[r % WINDOWS] = WINDOW_ALL;
        next.windows[r % WINDOWS] = WINDOW_ALL;
        item.timed_order = 1;
        next.timed_order = 1;
        // In the first round for a queue the entries of E take places 0 to
        // 3 and those of E+1 come one word apart into places 4 to 7
        first = rng.range(0, 2);
        together = (r < WINDOWS) || rng.chance(50);
        start = first + 1;
        for (int s = STREAMS - 2; s >= 0; s -= 2) begin
          push_idle(s, start);
          push_random_hit(s, crossing);
          if (!together) start += rng.range(0, 2);
        end
        start = (r < WINDOWS) ? first : first + rng.range(0, 2);
        for (int s = STREAMS - 1; s >= 1; s -= 2) begin
          push_header(s, crossing + 1);
          push_idle(s, start);
          push_random_hit(s, crossing + 1);
          start += (r < WINDOWS) ? 1 : rng.range(0, 1);
        end
        align_stage();
        for (int s = 0; s < STREAMS; s++) push_idle(s, 30);
        for (int s = 0; s < STREAMS; s += 2) push_header(s, crossing + 1);
        align_stage();
        for (int s = 0; s < STREAMS; s++) begin
          push_header(s, crossing + 2);
          push_idle(s, 20);
        end
        push_event(item);
        push_event(next);
      end
      latency_clear();
      release_stage();
      finish_phase("queues next event bursts");
      latency_read("queues next event bursts");
    endtask

    // Each crossing starts with a short burst on every stream, at a random
    // offset per stream, and every window takes about a quarter of the hits.
    // The queues then fill, hold entries of two events at once and give them
    // up from any place. The uplink falls behind, so the crossings come in
    // groups of six, each drained before the next, to keep every stream
    // under eight crossings ahead of its lane.
    task interleaved_events(int first);
      event_record item;
      logic [7:0]  eta;
      logic [7:0]  phi;
      int          lead;
      int          count;
      wake_streams(first);
      for (int c = first; c < first + INTERLEAVED_CROSSINGS; c++) begin
        item = new(8'(c), WINDOWS);
        for (int w = 0; w < WINDOWS; w++) begin
          eta = 8'(rng.range(0, 128));
          phi = 8'(rng.next());
          item.windows.push_back({eta, eta + 8'd127, phi, phi + 8'd127});
        end
        for (int s = 0; s < STREAMS; s++) begin
          lead = rng.range(0, 30);
          count = rng.range(2, 12);
          push_module(s, module_of(s, rng.range(0, MODULE_SETS - 1)));
          push_idle(s, lead);
          push_hits(s, c, count, 0);
          push_idle(s, 180 - lead - count);
          push_header(s, c + 1);
        end
        push_event(item);
        if ((c - first) % 6 == 5 || c == first + INTERLEAVED_CROSSINGS - 1) begin
          release_stage();
          wait_events_awake("queues interleaved events");
        end
      end
    endtask

    // ========================================================================
    // Test: seeds
    // ========================================================================

    // ========================================================================
    // Paced crossings with full-window events
    // ========================================================================

    // Crossings first to last on the streams of the mask, one hit in each
    // crossing that has an event and none in the others, paced below the
    // uplink's rate so that no ring drops a crossing. Events first_event to
    // last_event take one full window each, and the streams start lead
    // cycles after them.
    task paced_events(int first, int last, logic [7:0] mask, int first_event, int last_event, string where,
                      int lead = 0);
      event_record item;
      for (int c = first_event; c <= last_event; c++) begin
        item = new(8'(c), 1);
        item.windows.push_back(WINDOW_ALL);
        push_event(item);
      end
      wait_cycles(lead);
      for (int c = first; c <= last; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (!mask[s]) continue;
          push_header(s, c);
          if (c <= last_event) push_hits(s, c, 1, 0);
          push_idle(s, 16);
        end
      end
      release_stage();
      finish_phase(where);
    endtask

    // Headers first to last with no hit on the streams of the mask
    task bare_headers(int first, int last, logic [7:0] mask);
      for (int c = first; c <= last; c++)
        for (int s = 0; s < STREAMS; s++) if (mask[s]) push_header(s, c);
      release_stage();
      wait_streams_idle();
    endtask

    // ========================================================================
    // Stale events far behind
    // ========================================================================

    // Event base - back is stale, 127 or 128 tags behind base, and base + 1
    // is stale against it. Neither moves a stream, so the regular events
    // base + 2 and base + 3 after them take their 16 hits each.
    task stale_far_behind(int base, int back);
      event_record items[5];
      int          tags[5];
      int          expected;
      tags = '{base, base - back, base + 1, base + 2, base + 3};
      for (int s = 0; s < STREAMS; s++) begin
        push_header(s, base);
        push_module(s, module_of(s, 2));
        push_hits(s, base, 2, 0);
        for (int c = base + 1; c <= base + 3; c++) begin
          push_header(s, c);
          push_hits(s, c, 2, 0);
        end
      end
      release_stage();
      wait_streams_idle();
      foreach (tags[i]) begin
        items[i] = new(8'(tags[i]), 1);
        items[i].windows.push_back(WINDOW_ALL);
        push_event(items[i]);
      end
      wait_cycles(150);
      for (int s = 0; s < STREAMS; s++) begin
        repeat (6) push_module(s, module_of(s, 2));
        push_header(s, base + 4);
      end
      release_stage();
      finish_phase("seeds stale far behind");
      foreach (items[i]) begin
        expected = (i == 1 || i == 2) ? 0 : 2 * STREAMS;
        if (items[i].observed.size() != expected)
          fail($sformatf("seeds: event %02h after a stale event %0d tags behind sent %0d hits, %0d expected",
                         tags[i], back, items[i].observed.size(), expected));
      end
    endtask

    task test_seeds();
      event_record items[$];
      event_record item;
      int          taken_before;
      int          low_cycles;
      int          last;
      logic [31:0] losses_before;
      logic [31:0] value;
      int          first;
      int          count;
      setup();

      // Every stream stays awake on crossing 50 with slow hits
      wake_streams(50);
      for (int s = 0; s < STREAMS; s++) begin
        for (int i = 0; i < 5; i++) begin
          push_idle(s, 150);
          push_random_hit(s, 50);
        end
      end
      release_stage();

      // Crossings from 51 are planned now and sent after the check. Two events
      // go into the banks and the rest fill the table's slots of S windows,
      // so the next start word waits.
      last = 50 + TABLE_EVENTS + 4;
      for (int c = 51; c <= last; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          push_header(s, c);
          push_hits(s, c, 12, 30);
        end
        align_stage();
        if (c == 52) item = plan_event(c, 16, 20);
        else if (c == 53) item = plan_event(c, 16, 0);
        else if (c == 54) item = plan_event(c, 16, 3);
        else item = plan_event(c, 16);
        items.push_back(item);
      end
      for (int s = 0; s < STREAMS; s++) push_header(s, last + 1);
      taken_before = start_words_taken;
      foreach (items[i]) push_event(items[i]);
      wait_cycles(500);
      low_cycles = 0;
      repeat (100) begin
        @(negedge clk_core);
        if (!seed_ready && seed_valid) low_cycles++;
      end
      if (start_words_taken - taken_before != TABLE_EVENTS + 2)
        fail($sformatf("seeds: %0d start words taken with the table full, %0d expected (2 banks and %0d slots)",
                       start_words_taken - taken_before, TABLE_EVENTS + 2, TABLE_EVENTS));
      if (low_cycles != 100) fail($sformatf("seeds: seed_ready high in %0d of 100 cycles with the table full", 100 - low_cycles));
      release_stage();
      finish_phase("seeds full table");

      // Late events: their crossings are in the rings before the events come
      refresh_streams();
      for (int c = 80; c <= 82; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          push_header(s, c);
          push_hits(s, c, 14, 20);
        end
      end
      for (int s = 0; s < STREAMS; s++) push_header(s, 83);
      release_stage();
      wait_streams_idle();
      wait_cycles(100);
      for (int c = 80; c <= 82; c++) push_event(plan_event(c, 14));
      wait_events_closed("seeds late");

      // An event ahead of the streams: the event of crossing 86 is taken
      // before every stream sends 300 hits of crossing 85. Those are skipped
      // as they are written, so no ring fills and nothing is lost.
      ring_read(ADDRESS_LOSSES, losses_before);
      for (int s = 0; s < STREAMS; s++) begin
        push_header(s, 85);
        push_hits(s, 85, 300, 0);
        push_header(s, 86);
        push_hits(s, 86, 12, 20);
        push_header(s, 87);
      end
      push_event(plan_event(86, 14));
      refresh_streams();
      wait_cycles(100);
      release_stage();
      finish_phase("seeds event ahead");
      ring_read(ADDRESS_LOSSES, value);
      if (value != losses_before)
        fail($sformatf("seeds: loss_count went from %0d to %0d while a crossing older than the event was skipped", losses_before, value));

      // Out of order and stale tags: 88 and 90 after 90, and 221 after 91
      for (int c = 90; c <= 92; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          push_header(s, c);
          push_hits(s, c, 12, 20);
        end
      end
      for (int s = 0; s < STREAMS; s++) push_header(s, 93);
      refresh_streams();
      push_event(plan_event(90, 12));
      push_event(plan_event(88, 12));
      push_event(plan_event(90, 12));
      push_event(plan_event(91, 12));
      push_event(plan_event(221, 12));
      push_event(plan_event(92, 12));
      wait_cycles(100);
      release_stage();
      finish_phase("seeds stale");

      // Windows beyond an event's count still hold the windows of the event two
      // before it, which take every hit, and must never match. The events
      // with counts 0, 1, 2, 4 and 8 take every hit in their own windows.
      for (int k = 0; k < 5; k++) begin
        first = 100 + 3 * k;
        count = (k == 0) ? 0 : (1 << (k - 1));
        item = new(8'(first), WINDOWS);
        for (int w = 0; w < WINDOWS; w++) item.windows.push_back(WINDOW_ALL);
        push_event(item);
        item = new(8'(first + 1), WINDOWS);
        for (int w = 0; w < WINDOWS; w++) item.windows.push_back(WINDOW_NONE);
        push_event(item);
        item = new(8'(first + 2), count);
        for (int w = 0; w < count; w++) item.windows.push_back(WINDOW_ALL);
        push_event(item);
        for (int s = 0; s < STREAMS; s++) begin
          push_header(s, first);
          push_header(s, first + 1);
          push_header(s, first + 2);
          push_hits(s, first + 2, 3, 20);
        end
        align_stage();
      end
      for (int s = 0; s < STREAMS; s++) push_header(s, 115);
      refresh_streams();
      wait_cycles(100);
      release_stage();
      finish_phase("seeds windows beyond the count");

      // Tags wrap through zero
      wake_streams(180);
      for (int s = 0; s < STREAMS; s++) begin
        push_hits(s, 180, 10, 20);
        push_header(s, 249);
      end
      push_event(plan_event(180, 10));
      wait_cycles(100);
      release_stage();
      finish_phase("seeds before wrap");
      clean_phase(250, 12, 30, 20, 16, "seeds wrap");

      // Stale events 127 and 128 tags behind
      stale_far_behind(8'h76, 127);
      stale_far_behind(8'h7B, 128);
      final_checks("seeds end");
    endtask

    // ========================================================================
    // Test: streams
    // ========================================================================

    // ========================================================================
    // Crossings held across a tag wrap
    // ========================================================================

    // Stream 3 holds crossings base to base + 3 with three hits each and
    // then stops taking part: disabled, silent, or awake on module headers
    // alone. The other streams go on for 256 crossings, and stream 3 comes
    // back with the tag of base. No hit of its old crossings may leave with
    // the events of the same tags.
    task wrap_hold(int base, string how, int held = 4);
      logic [31:0] losses_before;
      logic [31:0] value;
      for (int c = base; c <= base + held - 1; c++) begin
        push_header(3, c);
        push_hits(3, c, 3, 0);
      end
      for (int s = 0; s < STREAMS; s++) if (s != 3) push_header(s, base);
      release_stage();
      wait_streams_idle();
      ring_read(ADDRESS_LOSSES, losses_before);
      if (how == "disabled") begin
        ring_write(ADDRESS_ENABLE, 32'h0000_00F7);
        paced_events(base + 1, base + 256, 8'hF7, base, base + 255, "streams wrap while disabled");
        ring_write(ADDRESS_ENABLE, 32'h0000_00FF);
      end else if (how == "silent") begin
        bare_headers(base + 1, base + 256, 8'hF7);
        wait_cycles(100);
      end else begin
        for (int i = 0; i < 10; i++) begin
          push_idle(3, 29);
          push_module(3, module_of(3, 1));
        end
        bare_headers(base + 1, base + 256, 8'hF7);
      end

      // Stream 3 returns with the old tag of base, or from silence with
      // base + 260, one tag on from its newest, before the events are taken
      if (how == "silent") begin
        push_header(3, base + 260);
        release_stage();
        wait_streams_idle();
        paced_events(base + 257, base + 260, 8'hF7, base + 256, base + 259, "streams return after a wrap, silent");
      end else if (how == "disabled") begin
        push_header(3, base + 256);
        push_hits(3, base + 256, 2, 0);
        release_stage();
        wait_streams_idle();
        paced_events(base + 257, base + 260, 8'hFF, base + 256, base + 259, "streams return after a wrap, disabled", 100);
      end else begin

        // Awake, stream 3 comes back with the tag of its newest crossing, so
        // no crossing that it holds lies 128 or more behind by its tag
        push_header(3, base + 255 + held);
        push_hits(3, base + 255 + held, 2, 0);
        release_stage();
        wait_streams_idle();
        paced_events(base + 256 + held, base + 259 + held, 8'hFF, base + 255 + held, base + 258 + held,
                     "streams return after a wrap, awake", 100);
      end
      ring_read(ADDRESS_LOSSES, value);

      // Enabled, stream 3 loses its crossings once they lie 128 behind the
      // block's newest crossing
      if (how != "disabled") model.losses += held;
      if (value - losses_before != ((how == "disabled") ? 32'd0 : 32'(held)))
        fail($sformatf("streams: loss_count grew by %0d when stream 3 came back after a wrap, %s", value - losses_before, how));
    endtask

    // The streams of the held set hold crossings base to base + 3 with three
    // hits each while the others announce 256 crossings. They stay silent,
    // stay awake on module headers and announce base + 260 before the
    // events, or announce base + 260 during the event of base + 255. The
    // events of base + 256 to base + 259 carry the other streams' hits
    // alone, and every held crossing counts one loss. Awake, the held
    // streams also send hits of base + 3 long after it aged, which must wait
    // for their next crossing header, so the event of base + 260 has none.
    task wrap_behind_block(int base, string how, logic [7:0] held = 8'h08);
      event_record item;
      logic [31:0] losses_before;
      logic [31:0] value;
      int          losses;
      losses = 4 * $countones(held);
      for (int s = 0; s < STREAMS; s++) push_module(s, module_of(s, 4));
      for (int c = base; c <= base + 3; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (!held[s]) continue;
          push_header(s, c);
          push_hits(s, c, 3, 0);
        end
      end
      release_stage();
      wait_streams_idle();
      ring_read(ADDRESS_LOSSES, losses_before);
      if (how == "during event") begin
        bare_headers(base, base + 254, ~held);
        for (int s = 0; s < STREAMS; s++) begin
          if (held[s]) continue;
          push_header(s, base + 255);
          push_hits(s, base + 255, 1, 0);
        end
        release_stage();
        wait_streams_idle();
        item = full_window_event(base + 255);
        push_event(item);
        wait_cycles(100);
        if (model.open_events() != 1) fail("streams: the event of base + 255 closed before the held streams announced a crossing");
        for (int s = 0; s < STREAMS; s++) begin
          if (!held[s]) continue;
          push_module(s, module_of(s, 4));
          push_header(s, base + 260);
        end
        release_stage();
        wait_streams_idle();
      end else begin
        if (how == "awake") begin
          for (int s = 0; s < STREAMS; s++) begin
            if (!held[s]) continue;
            for (int i = 0; i < 4; i++) begin
              push_idle(s, 119);
              push_module(s, module_of(s, 4));
              if (i == 2) push_hits(s, base + 3, 3, 0);
            end
          end
        end
        bare_headers(base, base + 255, ~held);
        wait_cycles(100);
        if (how == "awake") begin
          for (int s = 0; s < STREAMS; s++) if (held[s]) push_header(s, base + 260);
          release_stage();
          wait_streams_idle();
        end
      end
      paced_events(base + 256, base + 260, ~held, base + 256, base + 259, {"streams held behind the block, ", how});
      if (how == "awake") paced_events(base + 261, base + 261, 8'hFF, base + 260, base + 260, "streams hits of an aged crossing");
      model.losses += losses;
      ring_read(ADDRESS_LOSSES, value);
      if (value - losses_before != 32'(losses))
        fail($sformatf("streams: loss_count grew by %0d while %0d streams held four crossings 256 behind, %s",
                       value - losses_before, $countones(held), how));
    endtask

    // Stream 5 holds crossing base with two hits and falls silent while the
    // others announce four more. It comes back with base + 5 while no event
    // is open, and the event of base still takes its two hits.
    task silent_keeps(int base);
      event_record item;
      logic [31:0] losses_before;
      logic [31:0] value;
      ring_read(ADDRESS_LOSSES, losses_before);
      for (int s = 0; s < STREAMS; s++) begin
        push_header(s, base);
        push_module(s, module_of(s, 5));
        push_hits(s, base, 2, 0);
      end
      align_stage();
      for (int c = base + 1; c <= base + 4; c++) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (s == 5) continue;
          push_idle(s, 80);
          push_header(s, c);
          push_hits(s, c, 1, 0);
        end
      end
      push_idle(5, 350);
      push_module(5, module_of(5, 5));
      push_header(5, base + 5);
      push_hits(5, base + 5, 1, 0);
      release_stage();
      wait_streams_idle();
      if (model.open_events() != 0) fail("streams: an event is open while stream 5 comes back from silence");
      for (int c = base; c <= base + 5; c++) push_event(full_window_event(c));
      wait_cycles(40);
      for (int s = 0; s < STREAMS; s++) begin
        if (s != 5) begin
          push_header(s, base + 5);
          push_hits(s, base + 5, 1, 0);
        end
      end
      align_stage();
      for (int s = 0; s < STREAMS; s++) push_header(s, base + 6);
      release_stage();
      finish_phase("streams silent stream keeps its crossings");
      ring_read(ADDRESS_LOSSES, value);
      if (value != losses_before)
        fail($sformatf("streams: loss_count grew by %0d when stream 5 came back from silence", value - losses_before));
    endtask

    // Stream r holds seven crossings up to tag T and sends T again, a wrap
    // later. The block's newest crossing follows it by 256, so the crossing
    // T of each other stream, one hit, ages. An event of T is taken just
    // after that header and becomes ready while the crossings are still
    // being dropped, one a cycle, so it may close with the loss flag. It
    // must take the two new hits of T and none of the old ones. The drops
    // count 14 losses.
    task rewind_with_event(int tag, int r);
      event_record item;
      logic [31:0] losses_before;
      logic [31:0] value;
      for (int c = tag - 6; c <= tag; c++) begin
        push_header(r, c);
        push_hits(r, c, 2, 0);
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (s == r) continue;
        push_header(s, tag);
        push_hits(s, tag, 1, 0);
      end
      release_stage();
      wait_streams_idle();
      ring_read(ADDRESS_LOSSES, losses_before);
      push_header(r, tag);
      push_hits(r, tag, 2, 0);
      release_stage();
      wait_header_driven(r, headers_driven[r] + 1);
      wait_cycles(2);
      item = new(8'(tag), 1);
      item.windows.push_back(WINDOW_ALL);
      item.final_loss = FLAG_EITHER;
      push_event(item);
      wait_cycles(60);
      for (int s = 0; s < STREAMS; s++) push_header(s, tag + 1);
      release_stage();
      finish_phase("streams rewind with an event waiting");
      model.losses += 14;
      ring_read(ADDRESS_LOSSES, value);
      if (value - losses_before != 32'd14)
        fail($sformatf("streams: loss_count grew by %0d when stream %0d sent a tag a wrap later over seven crossings",
                       value - losses_before, r));
    endtask

    // Every stream announces crossings base to base + 3, stream 3 with three
    // hits in each and the others with one, and stream 3 then sends nothing
    // more. The others send base + 3 + jump, which they take as 128 or more
    // crossings on, since it is not newer than base + 3, and count on to
    // base + 255 with one hit in each. The block's newest crossing follows
    // the jump, so stream 3's crossings lie 252 or more behind it and are
    // dropped. The events of base to base + 3, one wrap on, follow while
    // the others announce those crossings with one hit each, and take none
    // of stream 3's hits. The drops and the crossings that no event takes
    // count losses that the phase checks from below and then takes over.
    task jump_ages_held(int base, int jump);
      logic [31:0] losses_before;
      logic [31:0] value;
      ring_read(ADDRESS_LOSSES, losses_before);
      for (int s = 0; s < STREAMS; s++) begin
        push_module(s, module_of(s, 5));
        for (int c = base; c <= base + 3; c++) begin
          push_header(s, c);
          push_hits(s, c, (s == 3) ? 3 : 1, 0);
        end
      end
      release_stage();
      wait_streams_idle();
      for (int s = 0; s < STREAMS; s++) begin
        if (s == 3) continue;
        for (int c = base + 3 + jump; c <= base + 255; c++) begin
          push_header(s, c);
          push_hits(s, c, 1, 0);
        end
      end
      release_stage();
      wait_streams_idle();
      model.losses_exact = 0;
      for (int c = base + 256; c <= base + 259; c++) push_event(full_window_event(c));
      wait_cycles(40);
      for (int s = 0; s < STREAMS; s++) begin
        if (s == 3) continue;
        for (int c = base + 256; c <= base + 259; c++) begin
          push_header(s, c);
          push_hits(s, c, 1, 0);
        end
        push_header(s, base + 260);
      end
      release_stage();
      finish_phase($sformatf("streams held crossings behind a jump of %0d", jump));
      ring_read(ADDRESS_LOSSES, value);
      if (value - losses_before < 32'd32)
        fail($sformatf("streams: loss_count grew by %0d over a jump of %0d, below the 28 crossings that the jump headers drop and stream 3's 4",
                       value - losses_before, jump));
      model.losses = value;
      model.losses_exact = 1;
    endtask

    // Stream r loses crossing T, whose hit the ninth record drops, so its
    // loss range holds T. It then jumps from T + 8 back to T, 248 crossings
    // on, where the range's tag lies 256 behind its newest crossing, and
    // the range is cleared. The event of the new crossing T takes stream
    // r's two hits and closes with no loss flag.
    task range_behind_jump(int tag, int r);
      event_record item;
      for (int s = 0; s < STREAMS; s++) begin
        push_module(s, module_of(s, 5));
        push_header(s, tag);
      end
      push_hits(r, tag, 1, 0);
      for (int c = tag + 1; c <= tag + 8; c++) push_header(r, c);
      release_stage();
      wait_streams_idle();
      wait_cycles(20);
      model.drop_crossing(r, 8'(tag));
      model.losses += 1;
      push_header(r, tag + 256);
      push_hits(r, tag + 256, 2, 0);
      release_stage();
      wait_streams_idle();
      wait_cycles(20);
      item = full_window_event(tag + 256);
      push_event(item);
      wait_cycles(60);
      for (int s = 0; s < STREAMS; s++) push_header(s, tag + 257);
      release_stage();
      finish_phase("streams loss range behind a jump");
    endtask

    // Every stream sends a crossing header on each clk_half cycle while
    // stream 3 is disabled. The interleaver writes stream 3 a core cycle
    // after stream 2, so when the disable lands on the second core cycle of
    // a clk_half period its flush starts with a header of the stream still
    // on its way into the ring. The caller varies the lead over a ring clock
    // period to reach both cases. Stream 3 then comes back on the next
    // crossing and its events are complete.
    task disable_under_headers(int base, int lead);
      for (int c = base; c <= base + 120; c++)
        for (int s = 0; s < STREAMS; s++) push_header(s, c);
      release_stage();
      wait_cycles(lead);
      ring_write(ADDRESS_ENABLE, 32'h0000_00F7);
      if (stream_queue[3].size() == 0) fail("streams: stream 3 was disabled after its last header");
      wait_streams_idle();
      ring_write(ADDRESS_ENABLE, 32'h0000_00FF);
      for (int s = 0; s < STREAMS; s++) push_module(s, module_of(s, 4));
      paced_events(base + 121, base + 124, 8'hFF, base + 121, base + 123, "streams disabled under headers", 100);
    endtask

    // Stream 0 holds crossing base while the others announce up to
    // base + 120. Stream 4 then moves the block on to base + 129, and stream
    // 0 announces base + 1 the given number of clk_half cycles later, 128
    // behind. Over offsets 0 to 7 the block's step reaches lane 0 after,
    // with and before that header, so the header ages the stream in one of
    // them. The crossings carry no hits, because the model takes the step at
    // the capture of its header and keeps base + 1 where the block drops it.
    // Stream r lies lag crossings behind the others, 118 to 125, and holds
    // no hit. The others then announce base + 128, newer for them, and
    // stream r announces it too, delay clk_half edges later: for stream r a
    // jump of 128. Whichever header the block counts first, its newest
    // crossing ends at base + 128, so the event of that crossing takes all
    // ten hits, three of stream r and one of each other stream, and closes
    // with no loss flag. Events must be newer than the event before, so
    // the event of base + 64, with no hit, comes first. It stays open
    // until stream r passes it with its jump.
    task jump_meets_header(int base, int lag, int r, int delay);
      logic [31:0] losses_before;
      logic [31:0] value;
      for (int s = 0; s < STREAMS; s++) begin
        push_module(s, module_of(s, 5));
        push_header(s, base);
      end
      release_stage();
      wait_streams_idle();
      push_event(full_window_event(base + 64));
      bare_headers(base + 1, base + lag, ~(8'h01 << r));
      wait_cycles(40);
      ring_read(ADDRESS_LOSSES, losses_before);
      for (int s = 0; s < STREAMS; s++) begin
        if (s == r) push_idle(s, delay);
        push_header(s, base + 128);
        push_hits(s, base + 128, (s == r) ? 3 : 1, 0);
      end
      release_stage();
      wait_streams_idle();
      wait_cycles(20);
      push_event(full_window_event(base + 128));
      wait_cycles(60);
      for (int s = 0; s < STREAMS; s++) push_header(s, base + 129);
      release_stage();
      finish_phase($sformatf("streams jump of stream %0d, %0d behind, %0d edges after the others' header",
                             r, lag, delay));
      ring_read(ADDRESS_LOSSES, value);
      if (value != losses_before)
        fail($sformatf("streams: loss_count grew by %0d when stream %0d caught up %0d crossings in one header",
                       value - losses_before, r, lag));
    endtask

    task header_meets_step(int base, int offset);
      logic [31:0] losses_before;
      logic [31:0] value;
      for (int s = 0; s < STREAMS; s++) push_header(s, base);
      release_stage();
      wait_streams_idle();
      ring_read(ADDRESS_LOSSES, losses_before);
      bare_headers(base + 1, base + 120, 8'hFE);
      wait_cycles(40);
      push_header(4, base + 129);
      push_idle(0, offset);
      push_header(0, base + 1);
      release_stage();
      wait_streams_idle();
      wait_cycles(40);
      ring_read(ADDRESS_LOSSES, value);
      if (value != losses_before)
        fail($sformatf("streams: loss_count grew by %0d when stream 0 announced a crossing 128 behind at offset %0d",
                       value - losses_before, offset));
    endtask

    localparam logic [7:0] SILENT_SET = 8'h62;

    task test_streams();
      logic [31:0] value;
      setup();
      clean_phase(60, 5, 30, 30, 16, "streams clean");

      // Stream 2 sends no hit in 65 and skips 66, then is disabled and goes
      // on sending words, which are discarded.
      for (int s = 0; s < STREAMS; s++) if (s != 2) push_hits(s, 65, 16, 30);
      push_header(2, 67);
      align_stage();
      for (int s = 0; s < STREAMS; s++) if (s != 2) push_header(s, 66);
      for (int s = 0; s < STREAMS; s++) if (s != 2) push_hits(s, 66, 16, 30);
      align_stage(8'hFB);
      for (int s = 0; s < STREAMS; s++) if (s != 2) push_header(s, 67);
      refresh_streams();
      push_event(plan_event(65, 12));
      push_event(plan_event(66, 12));
      wait_cycles(100);
      release_stage();
      wait_streams_idle();
      wait_events_closed("streams before disable");
      ring_write(ADDRESS_ENABLE, 32'h0000_00FB);
      moderate_phase(67, 6, 10, 18, 30, 12);
      finish_phase("streams disabled");

      // Streams 1, 5 and 6 fall silent after announcing 74; the others go on
      refresh_streams();
      for (int s = 0; s < STREAMS; s++) push_hits(s, 73, 14, 30);
      align_stage();
      for (int s = 0; s < STREAMS; s++) push_header(s, 74);
      push_event(plan_event(73, 12));
      for (int c = 74; c <= 80; c++) begin
        for (int s = 0; s < STREAMS; s++) if (!SILENT_SET[s]) push_hits(s, c, 30, 50);
        align_stage(~SILENT_SET);
        for (int s = 0; s < STREAMS; s++) if (!SILENT_SET[s]) push_header(s, c + 1);
        push_event(plan_event(c, 12));
      end
      wait_cycles(100);
      release_stage();
      wait_cycles(720);
      check_silent("streams with streams 1, 5 and 6 silent");
      ring_read(ADDRESS_SILENT, value);
      if ((value[7:0] & SILENT_SET) != SILENT_SET) fail($sformatf("streams: stream_silent reads %02h with streams 1, 5 and 6 silent", value[7:0]));
      finish_phase("streams silent");

      // Stream 2 is enabled again: its hits before its first crossing header
      // are dropped. The silent streams come back on crossing 84.
      ring_write(ADDRESS_ENABLE, 32'h0000_00FF);
      for (int i = 0; i < 6; i++) push_random_hit(2, 1000);
      for (int s = 0; s < STREAMS; s++) begin
        push_module(s, module_of(s, 1));
        push_header(s, 84);
      end
      release_stage();
      wait_streams_idle();
      wait_cycles(40);
      check_silent("streams after stream 5 returned");
      moderate_phase(84, 5, 10, 18, 30, 12);
      finish_phase("streams back");

      // Crossings held across a tag wrap
      wrap_hold(90, "disabled");
      wrap_hold(90 + 261, "silent");
      wrap_hold(90 + 2 * 261, "awake", 3);
      for (int r = 0; r < STREAMS; r++) rewind_with_event(90 + 2 * 261 + 272 + 8 * r, r);

      // Every stream comes back from silence with a crossing header
      wait_cycles(700);
      for (int s = 0; s < STREAMS; s++) push_header(s, 960);
      release_stage();
      wait_streams_idle();
      paced_events(961, 963, 8'hFF, 961, 962, "streams back on a header");

      // Crossings held while the block moves on a wrap. Every stream holds
      // in one of the silent cases. In the awake case only streams 3, 5 and
      // 7 move the block's newest crossing, so held stream 1 ages on a core
      // cycle between its own ring writes.
      wrap_behind_block(970, "silent", 8'h55);
      wrap_behind_block(970 + 262, "silent", 8'hAA);
      wrap_behind_block(970 + 2 * 262, "awake", 8'h57);
      wrap_behind_block(970 + 3 * 262, "during event");
      silent_keeps(970 + 4 * 262 + 10);

      // Disable under crossing headers
      for (int i = 0; i < 8; i++) disable_under_headers(970 + 4 * 262 + 20 + 130 * i, 20 + i);

      // Crossing header in the cycle of the block's step
      for (int i = 0; i < 8; i++) header_meets_step(3080 + 140 * i, i);
      for (int s = 0; s < STREAMS; s++) push_header(s, 3080 + 140 * 8);
      release_stage();
      paced_events(3080 + 140 * 8 + 1, 3080 + 140 * 8 + 3, 8'hFF, 3080 + 140 * 8, 3080 + 140 * 8 + 2,
                   "streams after a header in the cycle of the block's step");

      // Crossings held by a silent stream when the others jump 128 or more
      jump_ages_held(4240, 161);
      jump_ages_held(4240 + 384, 128);

      // A loss range behind a jump
      range_behind_jump(4240 + 768, 2);

      // A stream 118 to 125 behind that catches up in one header, a jump
      // for it, with the others' header of the same crossing
      jump_meets_header(5280, 118, 2, 0);
      jump_meets_header(5280 + 130, 125, 2, 0);
      jump_meets_header(5280 + 2 * 130, 121, 5, 1);
      jump_meets_header(5280 + 3 * 130, 125, 6, 2);
      final_checks("streams end");
    endtask

    // ========================================================================
    // Test: registers
    // ========================================================================

    // Every enabled stream sends a module header every 30 clk_half cycles
    // until the given core cycle, so that none falls silent
    task keep_awake(longint last_cycle);
      while (core_cycle < last_cycle) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (model.streams[s].enabled && stream_queue[s].size() == 0) begin
            repeat (29) stream_queue[s].push_back(-1);
            stream_queue[s].push_back(int'(module_word(plan_module[s], ignored_bits())));
          end
        end
        @(posedge clk_core);
      end
    endtask

    // Streams of the mask announce a crossing at once, dropping the idle
    // words that keep them awake
    task announce(int crossing, logic [7:0] mask);
      for (int s = 0; s < STREAMS; s++) begin
        if (!mask[s]) continue;
        while (stream_queue[s].size() > 0 && stream_queue[s][0] == -1) void'(stream_queue[s].pop_front());
        stream_queue[s].push_back(int'(crossing_word(8'(crossing), ignored_bits())));
      end
    endtask

    function longint last_capture(int s);
      crossing_record crossing;
      crossing = model.streams[s].crossings[model.streams[s].crossings.size() - 1];
      return crossing.cycles[crossing.cycles.size() - 1];
    endfunction

    function event_record full_window_event(int crossing);
      event_record item;
      item = new(8'(crossing), 1);
      item.windows.push_back(WINDOW_ALL);
      return item;
    endfunction

    // One hit of stream 0 waits in its ring until the seed words of its
    // crossing are taken, taken cycles after its capture. The queue write
    // follows the last seed word by a fixed delay, which the first call
    // measures (delay below 0) and later calls expect.
    task latency_in_ring(int crossing, int taken, inout int delay, input string where);
      logic [31:0] value;
      longint      captured;
      longint      waited;
      int          expected;
      latency_clear();
      push_header(0, crossing);
      push_module(0, plan_module[0]);
      push_random_hit(0, crossing);
      for (int s = 1; s < STREAMS; s++) push_header(s, crossing);
      release_stage();
      wait_streams_idle();
      captured = last_capture(0);
      keep_awake(captured + longint'(taken) - 2);
      push_event(full_window_event(crossing));
      while (!seeds_idle()) keep_awake(core_cycle + 1);
      waited = core_cycle - captured;
      announce(crossing + 1, 8'hFF);
      wait_events_closed(where);
      wait_streams_idle();
      ring_read(ADDRESS_LATENCY, value);
      if (delay < 0) begin
        delay = int'(value) - int'(waited);
        if (delay < 10 || delay > 40)
          fail($sformatf("%s: max_latency reads %0d core cycles for a hit that waited %0d for its event", where, value, waited));
      end else begin
        expected = int'(waited) + delay;
        if (expected > 255) expected = 255;
        if (value != 32'(expected))
          fail($sformatf("%s: max_latency reads %0d core cycles, expected %0d for a queue write %0d cycles after capture",
                         where, value, expected, int'(waited) + delay));
      end
      note($sformatf("%s: max_latency %0d core cycles, seed words taken %0d cycles after capture", where, value, waited));
    endtask

    // Stream 0 sends six hits of the crossing after first, and the events
    // of both crossings are taken at once. Stream 7 stays in first until
    // held core cycles after the capture. A queue keeps four places for the
    // next event, so the last two hits wait in the match buffer until event
    // first closes.
    task latency_in_buffer(int first, int held, string where);
      logic [31:0] value;
      longint      captured;
      latency_clear();
      for (int s = 0; s < STREAMS; s++) push_header(s, first);
      for (int s = 0; s < STREAMS - 1; s++) push_header(s, first + 1);
      push_module(0, plan_module[0]);
      for (int i = 0; i < 6; i++) push_random_hit(0, first + 1);
      release_stage();
      wait_streams_idle();
      captured = last_capture(0);
      push_event(full_window_event(first));
      push_event(full_window_event(first + 1));
      keep_awake(captured + longint'(held));
      if (model.open_events() != 2)
        fail($sformatf("%s: %0d events open while stream 7 holds the first, expected 2", where, model.open_events()));
      announce(first + 1, 8'h80);
      announce(first + 2, 8'hFF);
      wait_events_closed(where);
      wait_streams_idle();
      ring_read(ADDRESS_LATENCY, value);
      if (value != 32'd255)
        fail($sformatf("%s: max_latency reads %0d core cycles for hits held about %0d cycles, expected 255", where, value, held));
      note($sformatf("%s: max_latency %0d core cycles", where, value));
    endtask

    task latency_saturation();
      int delay;
      delay = -1;
      latency_in_ring(130, 100, delay, "registers latency 100");
      latency_in_ring(132, 230, delay, "registers latency 230");
      latency_in_ring(134, 272 - delay, delay, "registers latency 272");
      latency_in_ring(136, 400 - delay, delay, "registers latency 400");
      latency_in_ring(138, 510 - delay, delay, "registers latency 510");
      latency_in_ring(140, 700 - delay, delay, "registers latency 700");
      latency_in_buffer(142, 300, "registers latency held 300");
      latency_in_buffer(145, 600, "registers latency held 600");
    endtask

    task test_registers();
      logic [31:0] value;
      logic [7:0]  target[4];
      int          fresh_set;
      ring_packet  burst[$];
      setup();
      clean_phase(100, 5, 30, 30, 16, "registers clean");

      // Entries of another module set are written while traffic uses its own
      fresh_set = (100 + 1) % MODULE_SETS;
      foreach (target[i]) target[i] = module_of(i, fresh_set);
      moderate_phase(105, 14, 20, 28, 30, 14);
      for (int s = 0; s < STREAMS; s++) ring_write(16'(module_of(s, fresh_set)), 32'(rng.next()));
      for (int s = 0; s < STREAMS; s += 3)
        expect_register(16'(module_of(s, fresh_set)), model.map_entry[module_of(s, fresh_set)], "registers map read in traffic");

      // Register map
      expect_register(ADDRESS_IDENTITY, IDENTITY_VALUE, "registers");
      expect_register(ADDRESS_ENABLE, 32'h0000_00FF, "registers");
      expect_register(16'h0108, 32'h0, "registers unlisted");
      expect_register(16'h0200, 32'h0, "registers unlisted");
      expect_register(16'hFFFF, 32'h0, "registers unlisted");
      ring_write(16'h0109, 32'h1234_5678);
      expect_register(16'h0109, 32'h0, "registers unlisted after write");
      ring_write(ADDRESS_IDENTITY, 32'h0);
      expect_register(ADDRESS_IDENTITY, IDENTITY_VALUE, "registers identification after write");
      ring_write(ADDRESS_SILENT, 32'hFF);
      ring_write(ADDRESS_COMPARED, 32'h0);
      ring_write(ADDRESS_EVENTS, 32'h0);
      ring_write(ADDRESS_ENABLE, 32'hFFFF_FFFF);
      ring_read(ADDRESS_ENABLE, value);
      if (value[7:0] != 8'hFF) fail($sformatf("registers: stream_enable reads %08h after writing all ones", value));

      // Packets for other nodes, replies, empty and cut packets cause no access
      burst.push_back(make_packet(2'b01, 6'd3, ADDRESS_ENABLE, 32'h0));
      burst.push_back(make_packet(2'b10, 6'd1, ADDRESS_IDENTITY, 32'h0));
      burst.push_back(make_packet(2'b11, 6'd0, ADDRESS_ENABLE, 32'h0));
      burst.push_back(make_packet(2'b00, 6'd0, ADDRESS_ENABLE, 32'h0));
      burst.push_back(make_packet(2'b01, 6'd0, ADDRESS_ENABLE, 32'h0, 4));
      burst.push_back(make_packet(2'b01, 6'd0, 16'(target[0]), 32'h0, 6));
      burst.push_back(make_packet(2'b10, 6'd0, ADDRESS_IDENTITY, 32'h0));
      burst.push_back(make_packet(2'b10, 6'd0, ADDRESS_ENABLE, 32'h0));
      burst.push_back(make_packet(2'b01, 6'd63, 16'(target[1]), 32'h0));
      foreach (burst[i]) ring_send(burst[i], (i == 4 || i == 5) ? 2 : 0);
      foreach (burst[i]) ring_wait(burst[i]);
      if (burst[6].data_returned() != IDENTITY_VALUE) fail("registers: back-to-back read of identification failed");
      if (burst[7].data_returned() != 32'hFF) fail("registers: back-to-back read of stream_enable failed");
      expect_register(ADDRESS_ENABLE, 32'h0000_00FF, "registers after foreign and cut packets");
      expect_register(16'(target[0]), model.map_entry[target[0]], "registers after a cut write");
      expect_register(16'(target[1]), model.map_entry[target[1]], "registers after a forwarded write");

      // Accesses back to back. Each waits on its own bytes until the one
      // before has completed, which takes at most seven clk_ring cycles, so
      // every one is served.
      burst.delete();
      burst.push_back(make_packet(2'b01, 6'd0, 16'(target[2]), 32'h5A5A_0F0F));
      burst.push_back(make_packet(2'b10, 6'd0, ADDRESS_IDENTITY, 32'(fill.next())));
      burst.push_back(make_packet(2'b10, 6'd0, 16'(target[2]), 32'(fill.next())));
      burst.push_back(make_packet(2'b01, 6'd0, 16'(target[3]), 32'hC3C3_A5A5));
      burst.push_back(make_packet(2'b01, 6'd0, ADDRESS_ENABLE, 32'h0000_00FF));
      burst.push_back(make_packet(2'b10, 6'd0, 16'(target[3]), 32'(fill.next())));
      burst.push_back(make_packet(2'b01, 6'd0, 16'(target[2]), 32'h0F0F_5A5A));
      foreach (burst[i]) ring_send(burst[i], 0);
      foreach (burst[i]) begin
        ring_wait(burst[i]);
        if (burst[i].operation() == 2'b01 && burst[i].replied && burst[i].reply[7] == 8'h01)
          register_written(burst[i].address(), burst[i].data_sent());
      end
      if (burst[1].data_returned() != IDENTITY_VALUE) fail("registers: read of identification right behind a write failed");
      if (burst[2].data_returned() != 32'h5A5A_0F0F) fail("registers: read of a map entry right behind a read failed");
      if (burst[5].data_returned() != 32'hC3C3_A5A5) fail("registers: read of a map entry right behind two writes failed");
      expect_register(16'(target[2]), 32'h0F0F_5A5A, "registers write right behind a read");
      finish_phase("registers traffic");

      // Every stream moves to the new set, so that both copies serve new
      // entries. Entries in use are written with their own value and read
      // meanwhile.
      for (int s = 0; s < STREAMS; s++) push_module(s, module_of(s, fresh_set));
      moderate_phase(119, 8, 20, 28, 30, 14);
      for (int s = 0; s < STREAMS; s++) ring_write(16'(module_of(s, fresh_set)), model.map_entry[module_of(s, fresh_set)]);
      for (int s = 0; s < STREAMS; s += 3)
        expect_register(16'(module_of(s, fresh_set)), model.map_entry[module_of(s, fresh_set)], "registers map in use");
      ring_write(16'h0000, model.map_entry[0]);
      finish_phase("registers map in use");

      // max_latency clears on any write
      wait_cycles(20);
      ring_write(ADDRESS_LATENCY, 32'hFFFF_FFFF);
      expect_register(ADDRESS_LATENCY, 32'h0, "registers max_latency after write");

      // max_latency saturates for hits that wait in the ring or the match buffer
      latency_saturation();
      final_checks("registers end");
      access_in_core_reset(16'(target[3]), "registers in core reset");
    endtask

    // ========================================================================
    // Test: reset_core
    // ========================================================================

    // Traffic runs into the core reset. The first ring packet starts in the
    // first clk_ring cycle after release.
    task traffic_into_reset(int first, real offset, int cycles, string where);
      moderate_phase(first, 6, 24, 30, 10, 16, model.enables());
      wait_header_driven(0, headers_driven[0] + 3);
      core_reset_pulse(offset, cycles, first + 20);
      after_reset(where);
    endtask

    // The reset falls while the window loader copies an event into a bank;
    // the first event after the release then uses the same bank.
    task reset_in_window_load(int crossing, string where);
      event_record item;
      for (int s = 0; s < STREAMS; s++) push_hits(s, crossing, 20, 20);
      item = plan_event(crossing, 16);
      for (int s = 0; s < STREAMS; s++) stage[s].delete();
      push_event(item);
      while (!seeds_idle()) @(posedge clk_core);
      wait_cycles(5);
      core_reset_pulse(0.5 * core_period, 30, -1);
      after_reset(where);
    endtask

    // First ring packet in the first clk_ring cycle after release, then the
    // registers that the reset clears
    task after_reset(string where);
      ring_packet packet;
      packet = make_packet(2'b01, 6'd0, 16'h0040, 32'(rng.next()));
      ring_send(packet, 5);
      check_restart();
      ring_wait(packet);
      if (!packet.replied || packet.reply[7] != 8'h01) fail($sformatf("%s: first write after release not served", where));
      else register_written(16'h0040, packet.data_sent());
      expect_register(ADDRESS_ENABLE, 32'h0000_00FF, where);
      expect_register(16'h0040, model.map_entry[64], where);
      expect_register(ADDRESS_COMPARED, 32'h0, where);
      expect_register(ADDRESS_ACCEPTED, 32'h0, where);
      expect_register(ADDRESS_LOSSES, 32'h0, where);
      expect_register(ADDRESS_LATENCY, 32'h0, where);
    endtask

    // Hits before the first crossing header after the reset are dropped
    task resume_after_reset(int crossing);
      for (int s = 0; s < STREAMS; s++) begin
        push_idle(s, 4);
        push_random_hit(s, 2000);
        push_random_hit(s, 2000);
        push_module(s, module_of(s, 0));
        push_random_hit(s, 2000);
        push_header(s, crossing);
      end
      release_stage();
      wait_streams_idle();
    endtask

    // After a core reset the other streams announce crossing base first,
    // which sets the block's newest crossing, and stream r then announces
    // base - 124 with three hits. That crossing lies 124 behind the block's
    // newest, so the event of base - 124, the first after the reset, takes
    // the three hits. A block's newest crossing set 4 or more beyond base
    // would age the stream at once (a header 128 behind).
    task held_behind_first(int base, int r);
      wait_streams_idle();
      wait_events_closed("reset_core before the reset under no traffic");
      core_reset_pulse(0.3 * core_period, 20, -1);
      after_reset("reset_core reset under no traffic");
      for (int s = 0; s < STREAMS; s++) begin
        push_idle(s, (s == r) ? 12 : 4);
        push_module(s, module_of(s, 0));
        if (s == r) begin
          push_header(s, base - 124);
          push_hits(s, base - 124, 3, 0);
        end else begin
          push_header(s, base);
        end
      end
      release_stage();
      wait_streams_idle();
      wait_cycles(40);
      push_event(full_window_event(base - 124));
      wait_cycles(40);
      push_header(r, base - 123);
      release_stage();
      wait_streams_idle();
      for (int s = 0; s < STREAMS; s++) push_header(s, base + 1);
      release_stage();
      finish_phase($sformatf("reset_core stream %0d's first crossing 124 behind the first header", r));
    endtask

    task test_reset_core();
      logic [31:0] value;
      setup();

      // Stream 3 stays quiet and is disabled by the last access before the
      // reset; the reset must bring back 0xFF and no repeated write.
      wake_streams(180, 8'hF7);
      moderate_phase(180, 4, 20, 30, 20, 14, 8'hF7);
      ring_write(ADDRESS_ENABLE, 32'h0000_00F7);
      if (block_accesses % 2 == 0) ring_write(ADDRESS_ENABLE, 32'h0000_00F7);
      traffic_into_reset(184, 0.3 * core_period, 40, "reset_core first");

      // Decoders that kept their old tag would block the lanes with tag 0
      resume_after_reset(205);
      moderate_phase(205, 4, 20, 30, 20, 14);
      finish_phase("reset_core after first");

      // Second reset, last access a read
      ring_read(ADDRESS_IDENTITY, value);
      odd_accesses();
      traffic_into_reset(209, 1.6 * core_period, 25, "reset_core second");
      resume_after_reset(230);
      moderate_phase(230, 3, 20, 30, 20, 14);
      finish_phase("reset_core after second");

      // Third reset, last access a module map write
      ring_write(16'h0030, 32'hA5C3_0F96);
      if (block_accesses % 2 == 0) ring_write(16'h0030, 32'hA5C3_0F96);
      traffic_into_reset(233, 2.7 * core_period, 60, "reset_core third");
      expect_register(16'h0030, 32'hA5C3_0F96, "reset_core map entry written before reset");

      // The first event after this reset has tag 0, so that state left from
      // before the reset cannot pass for its crossing
      resume_after_reset(256);
      moderate_phase(256, 3, 20, 30, 20, 14);
      finish_phase("reset_core after third");

      // Fourth reset in the last core cycle of a clk_quarter period
      traffic_into_reset(259, 3.5 * core_period, 33, "reset_core fourth");
      resume_after_reset(280);

      // Fifth reset while a bank is being loaded
      reset_in_window_load(280, "reset_core window load");
      wait_cycles(20);
      clean_phase(282, 5, 30, 30, 16, "reset_core clean");
      held_behind_first(304, 6);
      final_checks("reset_core end");
      if (phase_checks < 100) fail("reset_core: too few clock phases were measured");
    endtask

    // ========================================================================
    // Test: reset_ring
    // ========================================================================

    // Read back every map entry and register the run has written, back to back
    task read_back(string where, int ambiguous = -1, logic [31:0] other = 32'h0);
      ring_packet reads[$];
      int         entries[$];
      logic [31:0] value;
      int          m;
      foreach (SPARE_ENTRIES[i]) entries.push_back(int'(SPARE_ENTRIES[i]));
      for (int s = 0; s < STREAMS; s++) entries.push_back(int'(module_of(s, 2)));
      for (int s = 0; s < STREAMS; s++) entries.push_back(int'(module_of(s, 3)));
      foreach (entries[i]) begin
        reads.push_back(make_packet(2'b10, 6'd0, 16'(entries[i]), 32'h0));
        ring_send(reads[i], 0);
      end
      foreach (reads[i]) begin
        ring_wait(reads[i]);
        m = entries[i];
        value = reads[i].data_returned();
        if (!reads[i].replied || reads[i].reply[7] != 8'h01) begin
          fail($sformatf("%s: read of map entry %02h not served", where, m));
        end else if (m == ambiguous && (value == pattern[m] || value == other)) begin
          pattern[m] = value;
          model.map_entry[m] = value;
        end else if (value != pattern[m]) begin
          fail($sformatf("%s: module map entry %02h reads %08h, expected %08h", where, m, value, pattern[m]));
        end
      end
      expect_register(ADDRESS_ENABLE, 32'h0000_00FF, where);
      expect_register(ADDRESS_IDENTITY, IDENTITY_VALUE, where);
    endtask

    // A write of a map entry with the ring reset asserted after a given byte
    task reset_in_write(int entry, int after_byte, int extra_cycles, string where);
      ring_packet  packet;
      ring_packet  first;
      logic [31:0] fresh;
      fresh = 32'(rng.next());
      packet = make_packet(2'b01, 6'd0, 16'(entry), fresh);
      packet.status_rule = STATUS_EITHER;
      ring_send(packet, 0);
      @(posedge clk_ring);
      while (!(ring_driven_packet == packet && ring_driven_index == after_byte)) @(posedge clk_ring);
      repeat (extra_cycles + 1) @(posedge clk_ring);
      #(20.0);
      rst_ring_n = 1'b0;
      ring_drive_packet.delete();
      ring_drive_index.delete();
      ring_reset_release(4);
      first = make_packet(2'b10, 6'd0, 16'(entry), 32'h0);
      @(posedge clk_ring);
      @(posedge clk_ring);
      ring_send(first, 1);
      ring_wait(first);
      if (!first.replied || first.reply[7] != 8'h01) begin
        fail($sformatf("%s: first read after the ring reset not served", where));
      end else if (after_byte < 6 && first.data_returned() != pattern[entry]) begin
        fail($sformatf("%s: entry %02h reads %08h, the write was cut before its access", where, entry, first.data_returned()));
      end else if (first.data_returned() != pattern[entry] && first.data_returned() != fresh) begin
        fail($sformatf("%s: entry %02h reads %08h, neither the old %08h nor the new %08h",
                       where, entry, first.data_returned(), pattern[entry], fresh));
      end
      read_back(where, entry, fresh);
    endtask

    // A ring reset released inside a run of back-to-back writes with hop
    // count 5, so that the first byte taken is byte 'position' of a packet.
    // Read from that byte on, each packet is a write with hop count 0 to map
    // entry 37 (entry 45 from byte 6, an unlisted address from byte 7). The
    // run must be dropped up to its gap and the reads behind the gap served.
    task release_in_run(int position, string where);
      ring_packet  run[$];
      ring_packet  packet;
      logic [7:0]  bytes[8];
      int          held;
      ring_write(16'h0037, 32'hA5A5_A5A5);
      ring_write(16'h0045, 32'h5A5A_5A5A);
      bytes = '{8'h45, 8'h12, 8'h34, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      if (position > 0) begin
        bytes[position] = 8'h40;
        if (position < 7) bytes[position + 1] = 8'h00;
        if (position < 6) bytes[position + 2] = 8'h37;
      end
      for (int i = 0; i < 8; i++) begin
        packet = make_packet(2'b01, 6'd5, 16'h1234, 32'h4000_3700);
        packet.bytes = bytes;
        run.push_back(packet);
        ring_send(packet, i == 7 ? 3 : 0);
      end

      // Reset from the second packet on, released inside the run
      while (ring_driven_packet != run[1]) @(posedge clk_ring);
      #(20.0);
      rst_ring_n = 1'b0;
      held = 0;
      forever begin
        @(posedge clk_ring);
        #(30.0);
        held++;
        if (held >= 4 && (ring_driven_index + 2) % 8 == position) break;
      end
      if (ring_driven_packet == null || ring_driven_packet == run[7] || ring_driven_packet == run[6])
        give_up($sformatf("%s: the ring reset could not be released inside the run", where));
      rst_ring_n = 1'b1;

      expect_register(16'h0037, 32'hA5A5_A5A5, where);
      expect_register(16'h0045, 32'h5A5A_5A5A, where);
    endtask

    // A run that ends on the first edge after release, then one idle cycle,
    // so that a read lands on the third edge, the first that takes a byte
    task release_before_packet(string where);
      ring_packet run[$];
      ring_packet read;
      for (int i = 0; i < 4; i++) begin
        run.push_back(make_packet(2'b01, 6'd5, 16'h1234, 32'h4000_3700));
        ring_send(run[i], i == 3 ? 1 : 0);
      end
      read = make_packet(2'b10, 6'd0, 16'h0037, 32'h0);
      ring_send(read, 1);

      while (ring_driven_packet != run[1]) @(posedge clk_ring);
      #(20.0);
      rst_ring_n = 1'b0;
      while (!(ring_driven_packet == run[3] && ring_driven_index == 7)) begin
        @(posedge clk_ring);
        #(30.0);
      end
      rst_ring_n = 1'b1;

      ring_wait(read);
      if (!read.replied || read.reply[7] != 8'h01)
        fail($sformatf("%s: read on the first edge that takes a byte not served", where));
      else if (read.data_returned() != 32'hA5A5_A5A5)
        fail($sformatf("%s: map entry 37 reads %08h, expected A5A5A5A5", where, read.data_returned()));
    endtask

    task test_reset_ring();
      ring_packet  first;
      ring_packet  lost;
      logic [31:0] value;
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      int          crossing;
      setup();
      foreach (SPARE_ENTRIES[i]) begin
        addresses.push_back(16'(SPARE_ENTRIES[i]));
        values.push_back(32'(rng.next()));
      end
      ring_write_burst(addresses, values);
      foreach (pattern[m]) pattern[m] = model.map_entry[m];
      clean_phase(10, 5, 30, 30, 16, "reset_ring clean");

      // Ring reset after a completed max_latency write with the lanes quiet:
      // a repeated access would clear max_latency again.
      if (block_accesses % 2 == 1) ring_read(ADDRESS_IDENTITY, value);
      latency_clear();
      moderate_phase(15, 2, 20, 30, 20, 14);
      finish_phase("reset_ring before first");
      ring_reset_assert();
      lost = make_packet(2'b01, 6'd0, 16'(SPARE_ENTRIES[0]), 32'h0BAD_0BAD);
      ring_send(lost, 0);
      ring_reset_release(12);
      first = make_packet(2'b10, 6'd0, ADDRESS_LATENCY, 32'h0);
      @(posedge clk_ring);
      @(posedge clk_ring);
      ring_send(first, 1);
      ring_wait(first);
      if (!first.replied || first.reply[7] != 8'h01)
        fail("reset_ring: first read after the ring reset not served");
      else if (first.data_returned() < 32'd10)
        fail($sformatf("reset_ring: max_latency reads %0d after the ring reset, the last write was repeated", first.data_returned()));
      if (lost.replied) fail("reset_ring: a packet sent during the ring reset was answered");
      read_back("reset_ring after first");

      // Ring resets in the middle of map writes while traffic runs
      for (int s = 0; s < STREAMS; s++) push_module(s, module_of(s, 3));
      crossing = 17;
      for (int i = 0; i < 4; i++) begin
        moderate_phase(crossing, 8, 24, 30, 30, 14);
        crossing += 8;
        case (i)
          0: reset_in_write(SPARE_ENTRIES[1], 4, 0, "reset_ring before access");
          1: reset_in_write(SPARE_ENTRIES[2], 7, 0, "reset_ring at access");
          2: reset_in_write(SPARE_ENTRIES[3], 7, 3, "reset_ring access in flight");
          default: reset_in_write(SPARE_ENTRIES[4], 7, 9, "reset_ring reply in flight");
        endcase
        finish_phase("reset_ring traffic");
      end

      // A short ring reset after an odd number of accesses, in traffic
      moderate_phase(crossing, 6, 24, 30, 30, 14);
      odd_accesses();
      ring_reset_assert(60.0);
      ring_reset_release(3);
      @(posedge clk_ring);
      @(posedge clk_ring);
      expect_register(ADDRESS_ENABLE, 32'h0000_00FF, "reset_ring short reset");
      finish_phase("reset_ring traffic");

      // Ring resets released inside runs of packets, in traffic
      crossing += 6;
      moderate_phase(crossing, 8, 24, 30, 30, 14);
      for (int position = 0; position < 8; position++)
        release_in_run(position, $sformatf("reset_ring release at byte %0d", position));
      release_before_packet("reset_ring release before a packet");
      finish_phase("reset_ring runs");
      read_back("reset_ring end");
      final_checks("reset_ring end");
    endtask

    // ========================================================================
    // Test: random
    // ========================================================================

    task test_random();
      event_record item;
      logic [31:0] value;
      int          crossing;
      int          hits;
      int          most;
      int          idle;
      int          address;
      bit          short_chunk;
      setup();
      vary_ignored = 1;
      clean_phase(1, 5, 30, 30, 14, "random clean");
      crossing = 6;
      for (int chunk = 0; chunk < 40; chunk++) begin
        short_chunk = rng.chance(25);
        for (int k = 0; k < 6; k++) begin
          most = 0;
          idle = rng.range(0, 40);
          for (int s = 0; s < STREAMS; s++) begin
            hits = (short_chunk || rng.chance(10)) ? rng.range(0, 4) : rng.range(5, 60);
            if (hits > most) most = hits;
            for (int i = 0; i < hits; i++) begin
              if (rng.chance(3)) push_module(s, module_of(s, rng.range(0, MODULE_SETS - 1)));
              while (rng.chance(idle)) push_idle(s, rng.range(1, 3));
              push_random_hit(s, crossing);
            end
          end
          align_stage();
          if (k == 5 || rng.chance(85)) begin
            item = plan_event(crossing, most / 2 + 2, rng.chance(10) ? rng.range(0, 31) : WINDOWS);
            push_event(item);
            if (rng.chance(5)) push_event(plan_event(crossing, 4));
          end
          crossing += rng.chance(90) ? 1 : rng.range(2, 3);
          for (int s = 0; s < STREAMS; s++) push_header(s, crossing);
        end
        refresh_streams();
        release_stage();
        if (rng.chance(50)) ring_read(16'(int'(ADDRESS_COMPARED) + rng.range(0, 5)), value);
        if (rng.chance(40)) begin
          address = rng.range(0, 15);
          expect_register(16'(address), model.map_entry[address], "random map read");
        end
        if (rng.chance(40)) ring_write(16'(rng.range(32, 63)), 32'(rng.next()));
        wait_streams_idle();
      end
      finish_phase("random");
      final_checks("random end");
    endtask

  endclass

  bench_steps steps;

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int unsigned limit_us;
    read_period();
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
    rng = new(test_seed * 7919 + 17);
    fill = new(test_seed * 104729 + 3);
    model = new();
    model.trace = $test$plusargs("trace");
    hit_data = '0;
    hit_valid = '0;
    seed_data = '0;
    seed_valid = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("NOTE  test %s, seed %0d, clk_core period %0.3f ns", test_name, test_seed, core_period);

    limit_us = 3000;
    fork
      begin
        #(real'(limit_us) * 1000.0);
        give_up($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
      end
    join_none

    steps = new();
    case (test_name)
      "smoke":      steps.test_smoke();
      "workload":   steps.test_workload();
      "offset":     steps.test_offset();
      "sparse":     steps.test_sparse();
      "overrun":    steps.test_overrun();
      "queues":     steps.test_queues();
      "seeds":      steps.test_seeds();
      "streams":    steps.test_streams();
      "registers":  steps.test_registers();
      "reset_core": steps.test_reset_core();
      "reset_ring": steps.test_reset_ring();
      "random":     steps.test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    drain_model();
    if (latency_phases > 0) $display("FIGURE latency_cycles %0d", latency_worst);
    else fail("no phase measured the latency");
    note($sformatf("%0d uplink words, %0d events closed, %0d clock phases measured", uplink_words, model.closed_events, phase_checks));
    finish_run();
  end

endmodule
