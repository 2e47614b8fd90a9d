// ============================================================================
// seed_loader.sv
// Seed port, window table writes and slot descriptors
// ============================================================================

module seed_loader #(
  parameter int WINDOWS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] seed_data,
  input  logic        seed_valid,
  output logic        seed_ready,

  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,

  output logic        desc_ready,
  output logic [7:0]  desc_base,
  output logic [7:0]  desc_tag,
  output logic [4:0]  desc_count,
  output logic        desc_stale,
  output logic [1:0]  desc_seq,
  input  logic        desc_release,
  output logic        slots_held
);

  localparam int WINDOW_BITS = $clog2(WINDOWS);
  localparam int SLOT_BITS   = 8 - WINDOW_BITS;
  localparam int SLOTS       = 2 ** SLOT_BITS;

  // ==========================================================================
  // Port stage
  // ==========================================================================

  logic                 accept;
  logic                 start_word;
  logic [4:0]           remaining;
  logic [4:0]           remaining_next;
  logic [4:0]           window_index;
  logic [SLOT_BITS:0]   slots_used;
  logic [SLOT_BITS:0]   slots_used_next;
  logic                 slot_claim;

  assign accept     = seed_valid & seed_ready;
  assign start_word = (remaining == 5'd0);
  assign slot_claim = accept & start_word;

  always_comb begin
    remaining_next = remaining;
    if (accept) begin
      if (start_word)
        remaining_next = seed_data[12:8];
      else
        remaining_next = remaining - 5'd1;
    end
  end

  always_comb begin
    slots_used_next = slots_used;
    if (slot_claim & ~desc_release)
      slots_used_next = slots_used + 1'b1;
    else if (~slot_claim & desc_release)
      slots_used_next = slots_used - 1'b1;
  end

  // Ready is dropped one word ahead, while the next word starts an event
  // and every slot is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_ready   <= 1'b0;
      remaining    <= 5'd0;
      window_index <= 5'd0;
      slots_used   <= '0;
    end else begin
      seed_ready <= ~((remaining_next == 5'd0) & (slots_used_next == (SLOT_BITS + 1)'(SLOTS)));
      remaining  <= remaining_next;
      slots_used <= slots_used_next;
      if (accept) begin
        if (start_word)
          window_index <= 5'd0;
        else
          window_index <= window_index + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Word register
  // ==========================================================================

  logic [31:0]            word_data;
  logic                   word_start;
  logic                   word_window;
  logic                   word_last;
  logic                   word_store;
  logic [WINDOW_BITS-1:0] word_index;

  always_ff @(posedge clk) begin
    word_data <= seed_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_start  <= 1'b0;
      word_window <= 1'b0;
      word_last   <= 1'b0;
      word_store  <= 1'b0;
      word_index  <= '0;
    end else begin
      word_start  <= slot_claim;
      word_window <= accept & ~start_word;
      word_last   <= accept & (start_word ? (seed_data[12:8] == 5'd0) : (remaining == 5'd1));
      word_store  <= accept & ~start_word & (window_index < 5'(WINDOWS));
      word_index  <= window_index[WINDOW_BITS-1:0];
    end
  end

  // ==========================================================================
  // Slot descriptors
  // ==========================================================================

  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOT_BITS-1:0] tail_slot;
  logic [SLOT_BITS-1:0] fill_slot;
  logic [7:0]           previous_tag;
  logic                 previous_seen;
  logic [1:0]           event_seq;
  logic                 start_stale;
  logic [7:0]           tag_step;
  logic [4:0]           start_count;

  logic [SLOTS-1:0]     slot_complete;
  logic [7:0]           slot_tag   [SLOTS];
  logic [4:0]           slot_count [SLOTS];
  logic                 slot_stale [SLOTS];
  logic [1:0]           slot_seq   [SLOTS];

  // Stale when the tag is not newer than the previous event's tag
  assign tag_step    = word_data[7:0] - previous_tag;
  assign start_stale = previous_seen & ((tag_step == 8'd0) | tag_step[7]);
  assign start_count = (word_data[12:8] > 5'(WINDOWS)) ? 5'(WINDOWS) : word_data[12:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot     <= '0;
      tail_slot     <= '0;
      fill_slot     <= '0;
      previous_tag  <= 8'd0;
      previous_seen <= 1'b0;
      event_seq     <= 2'd0;
      slot_complete <= '0;
    end else begin
      if (desc_release) begin
        slot_complete[head_slot] <= 1'b0;
        head_slot                <= head_slot + 1'b1;
      end
      if (word_start) begin
        slot_complete[tail_slot] <= word_last;
        fill_slot                <= tail_slot;
        tail_slot                <= tail_slot + 1'b1;
        previous_tag             <= word_data[7:0];
        previous_seen            <= 1'b1;
        event_seq                <= event_seq + 2'd1;
      end
      if (word_window & word_last)
        slot_complete[fill_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_start) begin
      slot_tag[tail_slot]   <= word_data[7:0];
      slot_count[tail_slot] <= start_count;
      slot_stale[tail_slot] <= start_stale;
      slot_seq[tail_slot]   <= event_seq;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign table_write = word_store;
  assign table_addr  = {fill_slot, word_index};
  assign table_wdata = word_data;

  assign desc_ready  = slot_complete[head_slot];
  assign desc_base   = {head_slot, {WINDOW_BITS{1'b0}}};
  assign desc_tag    = slot_tag[head_slot];
  assign desc_count  = slot_count[head_slot];
  assign desc_stale  = slot_stale[head_slot];
  assign desc_seq    = slot_seq[head_slot];
  assign slots_held  = (slots_used != '0);

endmodule
