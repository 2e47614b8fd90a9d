// ============================================================================
// roi_model.sv
// Transaction-level reference model of the preselector
// ============================================================================

package roi_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int WINDOWS       = 12;
  localparam int SLOT_WINDOWS  = 2 ** $clog2(WINDOWS);
  localparam int TABLE_EVENTS  = 256 / SLOT_WINDOWS;
  localparam int STREAMS       = 8;
  localparam int SILENT_CYCLES = 512;

  localparam logic [7:0] CODE_HEADER  = 8'hF0;
  localparam logic [7:0] CODE_CLOSING = 8'hF1;
  localparam logic [7:0] CODE_EMPTY   = 8'hFF;

  localparam logic [15:0] ADDRESS_ENABLE   = 16'h0100;
  localparam logic [15:0] ADDRESS_SILENT   = 16'h0101;
  localparam logic [15:0] ADDRESS_COMPARED = 16'h0102;
  localparam logic [15:0] ADDRESS_ACCEPTED = 16'h0103;
  localparam logic [15:0] ADDRESS_LOSSES   = 16'h0104;
  localparam logic [15:0] ADDRESS_EVENTS   = 16'h0105;
  localparam logic [15:0] ADDRESS_LATENCY  = 16'h0106;
  localparam logic [15:0] ADDRESS_IDENTITY = 16'h0107;
  localparam logic [31:0] IDENTITY_VALUE   = {24'h524F49, 8'(WINDOWS)};

  typedef enum int {FLAG_CLEAR, FLAG_SET, FLAG_EITHER} flag_rule_t;
  typedef enum int {STATUS_DONE, STATUS_ERROR, STATUS_EITHER} status_rule_t;

  // ==========================================================================
  // Tags, windows and words
  // ==========================================================================

  function automatic bit tag_newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return (difference >= 8'd1) && (difference <= 8'd127);
  endfunction

  function automatic bit tag_older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference >= 8'd128;
  endfunction

  function automatic bit in_window(input logic [7:0] eta, input logic [7:0] phi, input logic [31:0] window);
    logic [7:0] eta_low;
    logic [7:0] eta_high;
    logic [7:0] phi_low;
    logic [7:0] phi_high;
    {eta_low, eta_high, phi_low, phi_high} = window;
    if (eta < eta_low || eta > eta_high) return 0;
    if (phi_low <= phi_high) return (phi >= phi_low) && (phi <= phi_high);
    return (phi >= phi_low) || (phi <= phi_high);
  endfunction

  function automatic logic [15:0] hit_word(input logic [5:0] row, input logic [5:0] column, input logic [2:0] size);
    return {1'b0, row, column, size};
  endfunction

  function automatic logic [15:0] module_word(input logic [7:0] module_id, input logic [5:0] ignored = 6'd0);
    return {2'b10, ignored, module_id};
  endfunction

  function automatic logic [15:0] crossing_word(input logic [7:0] tag, input logic [5:0] ignored = 6'd0);
    return {2'b11, ignored, tag};
  endfunction

  // The bench gives stream s only modules whose three bit groups XOR to s
  function automatic int stream_of_module(input logic [7:0] module_id);
    return int'(module_id[2:0] ^ module_id[5:3] ^ {1'b0, module_id[7:6]});
  endfunction

  // Slot form of a hit: module, row, column, size with a zero above it
  function automatic logic [23:0] hit_slot(input logic [7:0] module_id, input logic [15:0] word);
    return {module_id, word[14:9], word[8:3], 1'b0, word[2:0]};
  endfunction

  function automatic int count_ones(input logic [WINDOWS-1:0] value);
    int total;
    total = 0;
    for (int i = 0; i < WINDOWS; i++) total += int'(value[i]);
    return total;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator, so that the stimulus does not change when the simulator
  // reseeds its own functions on gate netlists.
  class random_source;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low) return low;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Stream, event and ring records
  // ==========================================================================

  class crossing_record;
    logic [7:0]  tag     = '0;
    logic [23:0] hits[$];
    logic [15:0] places[$];
    longint      cycles[$];
    bit          dropped = 0;
    bit          aged_out = 0;
    int          flushed_for = -1;
  endclass

  class stream_state;
    bit             enabled;
    bit             waiting_header;
    logic [7:0]     module_id;
    crossing_record crossings[$];
    longint         last_word_cycle = 0;
    int             lag = 0;
    bit             aged = 0;

    function new();
      enabled        = 1;
      waiting_header = 1;
      module_id      = 8'd0;
    endfunction
  endclass

  class event_record;
    logic [7:0]  tag;
    int          count;
    logic [31:0] windows[$];
    logic [18:0] start_spare;
    flag_rule_t  header_loss;
    flag_rule_t  final_loss;
    bit [7:0]    lossy_streams = '0;
    bit          exact_order   = 0;
    bit          timed_order   = 0;
    string       label;

    int          number           = -1;
    bit          stale            = 0;
    bit          opened           = 0;
    bit          closed           = 0;
    logic [31:0] observed[$];
    bit          header_loss_seen = 0;

    function new(logic [7:0] tag_value, int window_count);
      tag         = tag_value;
      count       = window_count;
      header_loss = FLAG_CLEAR;
      final_loss  = FLAG_CLEAR;
      start_spare = '0;
      label       = "";
    endfunction

    function logic [31:0] start_word();
      return {start_spare, 5'(count), tag};
    endfunction
  endclass

  class ring_packet;
    logic [7:0]   bytes[8];
    int           length;
    status_rule_t status_rule;
    bit           replied              = 0;
    bit           dropped              = 0;
    bit           lost                 = 0;
    bit           for_block            = 0;
    int           reset_count_at_start = 0;
    bit           core_reset_seen      = 0;
    logic [7:0]   reply[8]             = '{default: '0};
    longint       access_core_cycle    = 0;

    function new(logic [1:0] operation, logic [5:0] hop, logic [15:0] address, logic [31:0] data);
      bytes[0]    = {operation, hop};
      bytes[1]    = address[15:8];
      bytes[2]    = address[7:0];
      bytes[3]    = data[31:24];
      bytes[4]    = data[23:16];
      bytes[5]    = data[15:8];
      bytes[6]    = data[7:0];
      bytes[7]    = 8'h00;
      length      = 8;
      status_rule = STATUS_DONE;
    endfunction

    function logic [1:0] operation();
      return bytes[0][7:6];
    endfunction

    function logic [15:0] address();
      return {bytes[1], bytes[2]};
    endfunction

    function logic [31:0] data_sent();
      return {bytes[3], bytes[4], bytes[5], bytes[6]};
    endfunction

    function logic [31:0] data_returned();
      return {reply[3], reply[4], reply[5], reply[6]};
    endfunction

    function bit finished();
      return replied || dropped || lost || !for_block;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class roi_model;
    logic [31:0]  map_entry[256];
    stream_state  streams[STREAMS];
    event_record  taken[$];
    int           events_taken;
    logic [7:0]   previous_tag;
    bit           have_previous;
    logic [7:0]   block_tag;
    bit           block_known;

    // Uplink parser
    int           slot_state;
    event_record  current;

    // Counters since the last core reset
    longint unsigned compared;
    longint unsigned accepted;
    longint unsigned closed_events;
    longint unsigned losses;
    bit              compared_exact;
    bit              losses_exact;
    longint unsigned missing_hits;
    logic [7:0]      missing_streams;
    longint unsigned hit_slots;
    longint unsigned captured_hits;
    bit              sent_hits[logic [23:0]];

    string        errors[$];
    bit           trace = 0;
    longint       now = 0;

    function new();
      foreach (map_entry[i]) map_entry[i] = '0;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets and configuration
    // ------------------------------------------------------------------------

    function void core_reset();
      taken.delete();
      foreach (streams[s]) streams[s] = new();
      events_taken   = 0;
      have_previous  = 0;
      previous_tag   = '0;
      block_known    = 0;
      block_tag      = '0;
      slot_state     = 0;
      current        = null;
      compared       = 0;
      accepted       = 0;
      closed_events  = 0;
      losses         = 0;
      compared_exact = 1;
      losses_exact   = 1;
      missing_hits   = 0;
      missing_streams = '0;
      hit_slots      = 0;
      captured_hits  = 0;
      sent_hits.delete();
    endfunction

    function void set_enables(logic [7:0] mask);
      foreach (streams[s]) begin
        if (mask[s] && !streams[s].enabled) begin
          streams[s].waiting_header = 1;
          streams[s].last_word_cycle = now;
        end
        if (!mask[s]) flush_stream(s);
        streams[s].enabled = mask[s];
      end
    endfunction

    function logic [7:0] enables();
      logic [7:0] mask;
      foreach (streams[s]) mask[s] = streams[s].enabled;
      return mask;
    endfunction

    // A flush reaches the events taken from now on. The events taken
    // before it may have passed the crossings already.
    function void flush_stream(int s);
      foreach (streams[s].crossings[i])
        if (streams[s].crossings[i].flushed_for < 0) streams[s].crossings[i].flushed_for = events_taken;
    endfunction

    function void tick(longint cycle);
      now = cycle;
    endfunction

    function void restart_silence(longint cycle);
      foreach (streams[s]) streams[s].last_word_cycle = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Stream words as their port registers capture them
    // ------------------------------------------------------------------------

    function void capture_word(int s, logic [15:0] word, longint cycle);
      stream_state    stream;
      crossing_record crossing;
      logic [31:0]    entry;
      bit             stepped;
      bit             jump;
      int             step;
      stream = streams[s];
      if (!stream.enabled) return;
      stream.last_word_cycle = cycle;
      if (word[15:14] == 2'b11) begin

        // A header not newer than the newest crossing held drops them all.
        // Crossings 128 or more behind the new one leave the ring.
        // A header of a stream that holds a crossing and is not aged moves
        // the stream on by its distance from the newest: 1 to 127 when
        // newer, and 128 to 256 (256 for the same tag) when not, a jump.
        stepped = stream.crossings.size() > 0 && stream.crossings[$].flushed_for < 0 && !stream.aged;
        jump = stepped && !tag_newer(word[7:0], stream.crossings[$].tag);
        step = stepped ? int'(8'(word[7:0] - stream.crossings[$].tag)) : 0;
        if (jump && step == 0) step = 256;
        if (stream.crossings.size() > 0 && stream.crossings[$].flushed_for < 0
            && !tag_newer(word[7:0], stream.crossings[$].tag))
          flush_stream(s);
        while (stream.crossings.size() > 0 && 8'(word[7:0] - stream.crossings[0].tag) >= 8'd128)
          void'(stream.crossings.pop_front());
        crossing = new();
        crossing.tag = word[7:0];
        stream.crossings.push_back(crossing);
        stream.waiting_header = 0;
        block_header(s, word[7:0], stepped, step, jump);
      end else if (word[15:14] == 2'b10) begin
        stream.module_id = word[7:0];
      end else if (!stream.waiting_header) begin
        crossing = stream.crossings[stream.crossings.size() - 1];
        entry = map_entry[stream.module_id];
        crossing.hits.push_back(hit_slot(stream.module_id, word));
        sent_hits[hit_slot(stream.module_id, word)] = 1;
        captured_hits += 1;
        crossing.places.push_back({entry[31:24] + 8'(word[14:9]), entry[23:16] + 8'(word[8:3])});
        crossing.cycles.push_back(cycle);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Age against the block's newest crossing
    // ------------------------------------------------------------------------

    // Lag loaded by the tag rule, -127 to 128
    function int tag_lag(logic [7:0] reference, logic [7:0] tag);
      logic [7:0] distance;
      distance = reference - tag;
      return (distance == 8'h80) ? 128 : int'($signed(distance));
    endfunction

    // A header of a stream that holds a crossing and is not aged lies at
    // the stream's newest crossing plus its distance from it, 1 to 127, or
    // 128 to 256 for a jump. The block's newest crossing moves there where
    // that lies beyond it, and each stream's lag follows it. Any other
    // header moves it only to a newer tag, and loads its stream's lag by
    // the tag rule, 128 for a tag 128 behind, which ages the stream. The
    // block learns a header a few core cycles after its capture, so the
    // bench keeps its events clear of crossings that are within those
    // cycles of 128 behind. Where a header
    // moves the block's newest crossing, the model's lag is exact at once,
    // and the block's reaches it at the stream's next header.
    function void block_header(int s, logic [7:0] tag, bit stepped, int stream_step, bit jump);
      int step;
      int estimate;
      step = 0;
      if (!block_known) begin
        block_known = 1;
        block_tag = tag;
        foreach (streams[t]) begin
          streams[t].lag = streams[t].crossings.size() > 0 ? tag_lag(tag, streams[t].crossings[$].tag) : 0;
          streams[t].aged = streams[t].lag >= 128;
        end
      end else if (stepped) begin
        if (stream_step > streams[s].lag) begin
          step = stream_step - streams[s].lag;
          block_tag = tag;
        end
      end else if (tag_newer(tag, block_tag)) begin
        step = int'(8'(tag - block_tag));
        block_tag = tag;
      end
      foreach (streams[t]) begin
        if (t == s) begin
          estimate = streams[t].lag + step - stream_step;
          if (stepped && step == 0 && estimate >= 128) begin
            streams[t].aged = 1;
          end else begin
            streams[t].lag = tag_lag(block_tag, tag);
            streams[t].aged = streams[t].lag >= 128;
          end
        end else if (!streams[t].aged) begin
          streams[t].lag += step;
          streams[t].aged = streams[t].lag >= 128;
        end
        age_crossings(t);
      end
    endfunction

    // Crossings 128 or more behind the block's newest leave the ring. An
    // aged stream loses all of them and waits for its next crossing header.
    // The ring counts a loss for each that holds a hit not read, which the
    // bench adds where it makes the case, as for other drops.
    // A crossing with hits whose tag has an open event that is not stale
    // stays in place for the events taken so far, like a flushed one,
    // because that event can be reading it. The bench marks the stream
    // lossy in such an event.
    function void age_crossings(int s);
      stream_state    stream;
      crossing_record crossing;
      int             age;
      int             kept;
      stream = streams[s];
      kept = 0;
      while (kept < stream.crossings.size() && stream.crossings[kept].aged_out) kept++;
      while (stream.crossings.size() > kept) begin
        crossing = stream.crossings[kept];
        age = stream.lag + int'(8'(stream.crossings[$].tag - crossing.tag));
        if (!stream.aged && (stream.crossings.size() == kept + 1 || age < 128)) break;
        if (trace && crossing.hits.size() > 0)
          $display("TRACE stream %0d crossing %02h aged with %0d hits", s, crossing.tag, crossing.hits.size());
        if (crossing.hits.size() > 0 && event_open(crossing.tag)) begin
          crossing.aged_out = 1;
          if (crossing.flushed_for < 0) crossing.flushed_for = events_taken;
          kept++;
        end else begin
          stream.crossings.delete(kept);
        end
        if (stream.crossings.size() == kept) stream.waiting_header = 1;
      end
    endfunction

    function bit event_open(logic [7:0] tag);
      foreach (taken[i]) if (!taken[i].stale && taken[i].tag == tag) return 1;
      return 0;
    endfunction

    // Mark a captured crossing as dropped by its ring
    function void drop_crossing(int s, logic [7:0] tag);
      foreach (streams[s].crossings[i]) begin
        if (streams[s].crossings[i].tag == tag) streams[s].crossings[i].dropped = 1;
      end
    endfunction

    function logic [7:0] silent_expected(longint cycle, output logic [7:0] care);
      logic [7:0] mask;
      longint     age;
      foreach (streams[s]) begin
        age = cycle - streams[s].last_word_cycle;
        mask[s] = age >= SILENT_CYCLES;
        care[s] = streams[s].enabled && (age < SILENT_CYCLES - 40 || age > SILENT_CYCLES + 40);
      end
      return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Seed port
    // ------------------------------------------------------------------------

    function void event_taken(event_record item);
      item.stale     = have_previous && !tag_newer(item.tag, previous_tag);
      previous_tag   = item.tag;
      have_previous  = 1;
      item.number    = events_taken;
      events_taken  += 1;
      taken.push_back(item);
    endfunction

    function int open_events();
      return taken.size();
    endfunction

    // ------------------------------------------------------------------------
    // Uplink words
    // ------------------------------------------------------------------------

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void uplink_word(logic [63:0] word);
      slot(word[31:0], 0);
      slot(word[63:32], 1);
    endfunction

    function void slot(logic [31:0] value, int position);
      logic [7:0] code;
      code = value[31:24];
      case (slot_state)
        0: begin
          if (code != CODE_HEADER || position != 0) begin
            error($sformatf("uplink slot %0d is %08h where an event header was due in the first slot", position, value));
            return;
          end
          if (taken.size() == 0) begin
            error($sformatf("uplink header %08h with no event taken at the seed port", value));
            return;
          end
          current = taken[0];
          current.opened = 1;
          current.header_loss_seen = value[8];
          if (value[23:10] != '0) error($sformatf("header %08h has bits set outside its fields", value));
          if (value[7:0] != current.tag)
            error($sformatf("event %0d header tag %02h, expected %02h", current.number, value[7:0], current.tag));
          if (value[9] != current.stale)
            error($sformatf("event %0d (tag %02h) header stale %0d, expected %0d", current.number, current.tag, value[9], current.stale));
          if (!flag_allowed(current.header_loss, value[8]))
            error($sformatf("event %0d (tag %02h) header loss %0d, expected %s", current.number, current.tag, value[8], current.header_loss.name()));
          slot_state = 1;
        end
        1: begin
          if (code < 8'(WINDOWS)) begin
            current.observed.push_back(value);
            hit_slots += 1;
            if (!sent_hits.exists(value[23:0]))
              error($sformatf("event %0d (tag %02h) hit slot %08h carries a hit that no stream sent since reset",
                              current.number, current.tag, value));
            if (current.observed.size() == WINDOWS * int'(captured_hits) + 1)
              error($sformatf("event %0d (tag %02h) has more hit slots than N times the hits sent since reset",
                              current.number, current.tag));
          end else if (code == CODE_CLOSING) begin
            close_event(value);
            slot_state = (position == 0) ? 2 : 0;
          end else begin
            error($sformatf("event %0d (tag %02h) uplink slot %08h is neither a hit nor its closing", current.number, current.tag, value));
          end
        end
        default: begin
          if (position != 1 || value != {CODE_EMPTY, 24'd0})
            error($sformatf("uplink slot %08h where an empty second slot was due after a closing", value));
          slot_state = 0;
        end
      endcase
    endfunction

    function bit flag_allowed(flag_rule_t rule, logic flag);
      case (rule)
        FLAG_CLEAR: return flag == 1'b0;
        FLAG_SET:   return flag == 1'b1;
        default:    return 1;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Event closing: predict the event's hits and compare
    // ------------------------------------------------------------------------

    // The seed dimension of expected is a power of two, because Verilator 5
    // pushes into every queue up to the index of an array of queues otherwise.
    function void close_event(logic [31:0] closing);
      event_record       item;
      logic [23:0]       hits[STREAMS][$];
      longint            arrivals[STREAMS][$];
      longint            last_arrival[SLOT_WINDOWS];
      longint            arrival;
      logic [WINDOWS-1:0] vectors[STREAMS][$];
      int                copies[STREAMS][$];
      int                expected[SLOT_WINDOWS][STREAMS][$];
      int                cursor[SLOT_WINDOWS][STREAMS];
      bit                nonmatching[STREAMS];
      crossing_record    crossing;
      int                used;
      int                missing;
      int                seed;
      int                s;
      int                found;
      logic [23:0]       hit;
      logic [15:0]       place;
      logic [WINDOWS-1:0] vector;

      item = current;
      used = (item.count < WINDOWS) ? item.count : WINDOWS;
      if (closing[7:0] != item.tag)
        error($sformatf("event %0d closing tag %02h, expected %02h", item.number, closing[7:0], item.tag));
      if (closing[9] != item.stale)
        error($sformatf("event %0d (tag %02h) closing stale %0d, expected %0d", item.number, item.tag, closing[9], item.stale));
      if (closing[15:10] != '0)
        error($sformatf("event %0d closing %08h has bits set outside its fields", item.number, closing));
      if (closing[23:16] != 8'(item.observed.size()))
        error($sformatf("event %0d (tag %02h) closing counts %0d hits, %0d were sent", item.number, item.tag, closing[23:16], item.observed.size()));

      // Each stream passes its crossings older than the tag and reads the
      // crossing of the tag. A stale event moves no stream.
      for (s = 0; s < STREAMS; s++) begin
        nonmatching[s] = 0;
        if (item.stale) continue;
        while (streams[s].crossings.size() > 0 && streams[s].crossings[0].flushed_for >= 0
               && item.number >= streams[s].crossings[0].flushed_for)
          void'(streams[s].crossings.pop_front());
        while (streams[s].crossings.size() > 1 && tag_older(streams[s].crossings[0].tag, item.tag))
          void'(streams[s].crossings.pop_front());

        // The newest crossing stays as the place for later hits, emptied once passed
        if (streams[s].crossings.size() > 0 && tag_older(streams[s].crossings[0].tag, item.tag))
          streams[s].crossings[0] = copy_empty(streams[s].crossings[0]);
        if (streams[s].crossings.size() == 0 || streams[s].crossings[0].tag != item.tag) continue;
        crossing = streams[s].crossings[0];
        if (streams[s].crossings.size() > 1) void'(streams[s].crossings.pop_front());
        else streams[s].crossings[0] = copy_empty(crossing);
        if (crossing.dropped || !streams[s].enabled) continue;
        foreach (crossing.hits[i]) begin
          hit = crossing.hits[i];
          place = crossing.places[i];
          vector = '0;
          for (int w = 0; w < used; w++) vector[w] = in_window(place[15:8], place[7:0], item.windows[w]);
          hits[s].push_back(hit);

          // Order of queue writes without backlog: stream B of a lane one
          // core cycle after stream A, and lanes of one cycle in lane order
          arrivals[s].push_back((crossing.cycles[i] + longint'(s % 2)) * 4 + longint'(s / 2));
          vectors[s].push_back(vector);
          copies[s].push_back(0);
          if (vector == '0) nonmatching[s] = 1;
          for (int w = 0; w < WINDOWS; w++) if (vector[w]) expected[w][s].push_back(hits[s].size() - 1);
        end
      end

      // Every hit slot is the next one of its seed and stream
      foreach (cursor[w, t]) cursor[w][t] = 0;
      foreach (last_arrival[w]) last_arrival[w] = -1;
      foreach (item.observed[i]) begin
        seed = int'(item.observed[i][31:24]);
        hit  = item.observed[i][23:0];
        s    = stream_of_module(hit[23:16]);
        found = -1;
        if (item.lossy_streams[s]) begin
          while (cursor[seed][s] < expected[seed][s].size()) begin
            if (hits[s][expected[seed][s][cursor[seed][s]]] == hit) begin
              found = expected[seed][s][cursor[seed][s]];
              cursor[seed][s] += 1;
              break;
            end
            cursor[seed][s] += 1;
          end
        end else if (cursor[seed][s] < expected[seed][s].size()
                     && hits[s][expected[seed][s][cursor[seed][s]]] == hit) begin
          found = expected[seed][s][cursor[seed][s]];
          cursor[seed][s] += 1;
        end
        if (found < 0) begin
          if (cursor[seed][s] < expected[seed][s].size())
            error($sformatf("event %0d (tag %02h) slot %0d: hit %06h in seed %0d, expected stream %0d hit %06h next",
                            item.number, item.tag, i, hit, seed, s, hits[s][expected[seed][s][cursor[seed][s]]]));
          else
            error($sformatf("event %0d (tag %02h) slot %0d: hit %06h in seed %0d is not a hit of this event's crossing",
                            item.number, item.tag, i, hit, seed));
        end else begin
          copies[s][found] += 1;
          arrival = arrivals[s][found];
          if (item.timed_order && arrival <= last_arrival[seed])
            error($sformatf("event %0d (tag %02h) slot %0d: hit %06h of stream %0d in seed %0d left behind a hit that reached the queue later",
                            item.number, item.tag, i, hit, s, seed));
          if (arrival > last_arrival[seed]) last_arrival[seed] = arrival;
        end
      end

      // Hits that never came, and the counters
      missing = 0;
      for (s = 0; s < STREAMS; s++) begin
        foreach (hits[s][i]) begin
          if (vectors[s][i] == '0) begin
            if (!item.lossy_streams[s]) compared += 1;
            continue;
          end
          if (copies[s][i] == 0) begin
            if (item.lossy_streams[s]) begin
              missing += 1;
              missing_streams[s] = 1'b1;
            end else begin
              error($sformatf("event %0d (tag %02h): stream %0d hit %06h of seeds %04h never came",
                              item.number, item.tag, s, hits[s][i], vectors[s][i]));
            end
          end else begin
            compared += 1;
            accepted += 1;
            if (copies[s][i] != count_ones(vectors[s][i]))
              error($sformatf("event %0d (tag %02h): stream %0d hit %06h came in %0d of its %0d seeds",
                              item.number, item.tag, s, hits[s][i], copies[s][i], count_ones(vectors[s][i])));
          end
        end
        if (item.lossy_streams[s] && nonmatching[s]) begin
          compared_exact = 0;
          losses_exact = 0;
        end
      end
      missing_hits += missing;
      losses += missing;

      // Loss flags and order
      if (!flag_allowed(item.final_loss, closing[8]))
        error($sformatf("event %0d (tag %02h) closing loss %0d, expected %s", item.number, item.tag, closing[8], item.final_loss.name()));
      if (missing > 0 && !closing[8])
        error($sformatf("event %0d (tag %02h) lost %0d hits but closes without the loss flag", item.number, item.tag, missing));
      if (item.header_loss_seen && !closing[8])
        error($sformatf("event %0d (tag %02h) header carries the loss flag and its closing does not", item.number, item.tag));
      if (item.exact_order) check_order(item);

      if (trace) begin
        string seeds;
        seeds = "";
        foreach (item.observed[i]) seeds = {seeds, $sformatf(" %0d", item.observed[i][31:24])};
        $display("TRACE event %0d tag %02h closed: %0d hits, stale %0d, loss %0d/%0d, seeds%s",
                 item.number, item.tag, item.observed.size(), closing[9], item.header_loss_seen, closing[8], seeds);
      end
      item.closed = 1;
      closed_events += 1;
      void'(taken.pop_front());
      current = null;
    endfunction

    function crossing_record copy_empty(crossing_record crossing);
      crossing_record fresh;
      fresh = new();
      fresh.tag = crossing.tag;
      fresh.dropped = 1;
      fresh.aged_out = crossing.aged_out;
      fresh.flushed_for = crossing.flushed_for;
      return fresh;
    endfunction

    // Seed order when every hit of the event is queued before it opens: the
    // lowest seed first, then round robin after the last seed taken
    function void check_order(event_record item);
      int remaining[WINDOWS];
      int pointer;
      int next_seed;
      foreach (remaining[w]) remaining[w] = 0;
      foreach (item.observed[i]) remaining[int'(item.observed[i][31:24])] += 1;
      pointer = WINDOWS - 1;
      foreach (item.observed[i]) begin
        next_seed = -1;
        for (int step = 1; step <= WINDOWS; step++) begin
          if (remaining[(pointer + step) % WINDOWS] > 0) begin
            next_seed = (pointer + step) % WINDOWS;
            break;
          end
        end
        if (next_seed != int'(item.observed[i][31:24])) begin
          if (i == 0)
            error($sformatf("event %0d (tag %02h) slot 0 comes from seed %0d, the lowest seed holding a hit is %0d",
                            item.number, item.tag, item.observed[i][31:24], next_seed));
          else
            error($sformatf("event %0d (tag %02h) slot %0d comes from seed %0d, round robin after seed %0d gives seed %0d",
                            item.number, item.tag, i, item.observed[i][31:24], pointer, next_seed));
          return;
        end
        remaining[next_seed] -= 1;
        pointer = next_seed;
      end
    endfunction
  endclass

endpackage
