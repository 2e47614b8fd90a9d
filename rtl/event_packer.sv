// ============================================================================
// event_packer.sv
// Event slots, uplink words and uplink register
// ============================================================================

module event_packer #(
  parameter int WINDOWS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         quarter_edge,
  input  logic                         clk_quarter,
  input  logic                         rst_quarter_n,

  input  logic [1:0]                   bank_valid,
  input  logic [1:0][1:0]              bank_seq,
  input  logic [1:0][7:0]              bank_tag,
  input  logic [1:0]                   bank_stale,
  input  logic [1:0]                   bank_loss,

  input  logic [3:0]                   marker_valid,
  input  logic [3:0]                   marker_event,
  input  logic [3:0]                   marker_loss,

  input  logic [WINDOWS-1:0]           queue_holds,
  input  logic [WINDOWS-1:0][23:0]     queue_head,
  output logic [WINDOWS-1:0]           queue_take,

  output logic [1:0]                   packer_seq,
  output logic                         packer_open,
  output logic                         event_closed,

  output logic [63:0]                  up_data,
  output logic                         up_valid
);

  localparam int          SEED_BITS  = $clog2(WINDOWS);
  localparam logic [31:0] EMPTY_SLOT = 32'hFF00_0000;

  // ==========================================================================
  // Event state
  // ==========================================================================

  logic                 gclk;
  logic                 current;
  logic                 event_armed;
  logic [7:0]           event_tag;
  logic                 event_stale;
  logic [7:0]           hit_slots;
  logic [SEED_BITS-1:0] last_seed;
  logic [1:0][3:0]      marker_seen;
  logic [1:0]           marker_lost;

  logic [1:0]           slot_fill;
  logic                 first_closing;
  logic [31:0]          slot_first;
  logic [31:0]          slot_second;
  logic [63:0]          out_word;
  logic                 out_valid;

  assign current = packer_seq[0];

  // ==========================================================================
  // Seed round robin
  // ==========================================================================

  logic [WINDOWS-1:0]   seed_after;
  logic [WINDOWS-1:0]   grant;
  logic [SEED_BITS-1:0] grant_seed;

  always_comb begin
    for (int seed = 0; seed < WINDOWS; seed++)
      seed_after[seed] = (SEED_BITS'(seed) > last_seed);
  end

  // First holding seed after the last one taken, else the first one
  always_comb begin
    logic [WINDOWS-1:0] upper;
    logic               upper_found;
    logic               lower_found;
    upper       = queue_holds & seed_after;
    upper_found = 1'b0;
    lower_found = 1'b0;
    grant       = '0;
    for (int seed = 0; seed < WINDOWS; seed++) begin
      if (upper[seed] & ~upper_found) begin
        grant[seed] = 1'b1;
        upper_found = 1'b1;
      end
    end
    for (int seed = 0; seed < WINDOWS; seed++) begin
      if (queue_holds[seed] & ~upper_found & ~lower_found) begin
        grant[seed] = 1'b1;
        lower_found = 1'b1;
      end
    end
  end

  always_comb begin
    grant_seed = '0;
    for (int seed = 0; seed < WINDOWS; seed++)
      grant_seed |= SEED_BITS'(seed) & {SEED_BITS{grant[seed]}};
  end

  // A taken hit is read from its queue in the next cycle, which splits
  // the arbitration from the data path. The uplink needs at most one hit
  // every two cycles, so the extra cycle costs no rate.
  logic                 take_pending;
  logic [WINDOWS-1:0]   take_grant;
  logic [SEED_BITS-1:0] take_seed;
  logic [23:0]          taken_head [WINDOWS];
  logic [23:0]          taken_hit;

  for (genvar seed = 0; seed < WINDOWS; seed++) begin : g_head
    assign taken_head[seed] = queue_head[seed] & {24{take_grant[seed]}};
  end

  always_comb begin
    taken_hit = '0;
    for (int seed = 0; seed < WINDOWS; seed++)
      taken_hit |= taken_head[seed];
  end

  // ==========================================================================
  // Slot decisions
  // ==========================================================================

  logic [1:0]  current_seq;
  logic [7:0]  current_tag;
  logic [3:0]  current_markers;
  logic        word_ready;
  logic        pair_room;
  logic        arm;
  logic        emit_header;
  logic        emit_hit;
  logic        emit_closing;
  logic        slot_write;
  logic [31:0] new_slot;

  assign current_seq     = current ? bank_seq[1] : bank_seq[0];
  assign current_tag     = current ? bank_tag[1] : bank_tag[0];
  assign current_markers = current ? marker_seen[1] : marker_seen[0];

  // A take needs a free slot behind the hit still pending
  assign word_ready   = (slot_fill == 2'd2) | ((slot_fill == 2'd1) & first_closing);
  assign pair_room    = ~word_ready & ((slot_fill == 2'd0) | ~take_pending);
  assign arm          = ~packer_open & ~event_armed & bank_valid[current] & (current_seq == packer_seq);
  assign emit_header  = event_armed & (slot_fill == 2'd0);
  assign emit_hit     = packer_open & (|queue_holds) & pair_room;
  assign emit_closing = packer_open & (&current_markers) & ~(|queue_holds) & ~take_pending & ~word_ready;
  assign slot_write   = emit_header | take_pending | emit_closing;
  assign event_closed = emit_closing;
  assign queue_take   = grant & {WINDOWS{emit_hit}};

  always_comb begin
    new_slot = {8'hF1, hit_slots, 6'd0, event_stale, marker_lost[current], event_tag};
    if (emit_header)
      new_slot = {8'hF0, 14'd0, bank_stale[current], bank_loss[current], current_tag};
    else if (take_pending)
      new_slot = {(8 - SEED_BITS)'(0), take_seed, taken_hit};
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The gate stays on while a word waits or is shown, so the transfer on
  // the quarter edge and the clear of out_valid after it are never skipped.
  logic gate_enable;

  assign gate_enable = arm | event_armed | packer_open | take_pending | (slot_fill != 2'd0)
                     | out_valid | (|marker_valid);

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Event sequence
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      packer_seq   <= 2'd0;
      packer_open  <= 1'b0;
      event_armed  <= 1'b0;
      event_tag    <= 8'd0;
      event_stale  <= 1'b0;
      hit_slots    <= 8'd0;
      last_seed    <= '0;
      take_pending <= 1'b0;
      take_grant   <= '0;
      take_seed    <= '0;
    end else begin
      take_pending <= emit_hit;
      take_grant   <= queue_take;
      take_seed    <= grant_seed;

      if (arm)
        event_armed <= 1'b1;

      if (emit_header) begin
        event_armed <= 1'b0;
        packer_open <= 1'b1;
        event_tag   <= current_tag;
        event_stale <= bank_stale[current];
        hit_slots   <= 8'd0;
        last_seed   <= SEED_BITS'(WINDOWS - 1);
      end

      if (emit_hit) begin
        hit_slots <= hit_slots + 8'd1;
        last_seed <= grant_seed;
      end

      if (emit_closing) begin
        packer_open <= 1'b0;
        packer_seq  <= packer_seq + 2'd1;
      end
    end
  end

  // Markers of both events in flight, kept per event bit
  for (genvar parity = 0; parity < 2; parity++) begin : g_marker
    logic [3:0] arriving;

    assign arriving = marker_valid & (parity[0] ? marker_event : ~marker_event);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        marker_seen[parity] <= 4'd0;
        marker_lost[parity] <= 1'b0;
      end else if (emit_closing & (current == parity[0])) begin
        marker_seen[parity] <= 4'd0;
        marker_lost[parity] <= 1'b0;
      end else begin
        marker_seen[parity] <= marker_seen[parity] | arriving;
        marker_lost[parity] <= marker_lost[parity] | (|(arriving & marker_loss));
      end
    end
  end

  // ==========================================================================
  // Slot pair and output word
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_fill     <= 2'd0;
      first_closing <= 1'b0;
      out_word      <= 64'd0;
      out_valid     <= 1'b0;
    end else begin
      if (quarter_edge & word_ready) begin
        slot_fill     <= 2'd0;
        first_closing <= 1'b0;
      end else if (slot_write) begin
        if (slot_fill == 2'd0) begin
          slot_fill     <= 2'd1;
          first_closing <= emit_closing;
        end else begin
          slot_fill <= 2'd2;
        end
      end

      if (quarter_edge) begin
        out_valid <= word_ready;
        if (word_ready)
          out_word <= {(slot_fill == 2'd2) ? slot_second : EMPTY_SLOT, slot_first};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (slot_write) begin
      if (slot_fill == 2'd0)
        slot_first <= new_slot;
      else
        slot_second <= new_slot;
    end
  end

  // ==========================================================================
  // Uplink register
  // ==========================================================================

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      up_data  <= 64'd0;
      up_valid <= 1'b0;
    end else begin
      up_data  <= out_word;
      up_valid <= out_valid;
    end
  end

endmodule
