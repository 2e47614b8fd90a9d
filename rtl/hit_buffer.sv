// ============================================================================
// hit_buffer.sv
// Two stream rings with crossing records and losses
// ============================================================================

module hit_buffer (
  input  logic            clk,
  input  logic            rst_n,

  // Ring writes
  input  logic            write_valid,
  input  logic            write_header,
  input  logic            write_stream,
  input  logic [31:0]     write_data,

  // Reader commands
  input  logic            read_enable,
  input  logic            read_stream,
  input  logic [1:0]      skip_next,
  input  logic [1:0]      skip_all,
  input  logic [1:0]      finish,
  input  logic [1:0][7:0] event_tag,
  input  logic [1:0]      event_stale,
  input  logic [1:0]      event_ready,
  input  logic [1:0]      flush,

  // Newest crossing of the block and its last step, and the lag that the
  // ring write's header gives its stream against the copy of the block's
  // newest crossing
  input  logic            block_known,
  input  logic [7:0]      block_tag,
  input  logic [8:0]      block_step,
  output logic [9:0]      write_lag,

  // Head crossing of each stream, compared with the crossing of each bank
  output logic [1:0]      head_valid,
  output logic [1:0][1:0] head_same,
  output logic [1:0][1:0] head_older,
  output logic [1:0]      head_next,
  output logic [1:0]      head_avail,
  output logic [1:0]      head_hidden,
  output logic [1:0]      event_loss,
  output logic [31:0]     read_data,

  // Age of the entry under each read pointer
  input  logic [8:0]      stamp,
  output logic [1:0]      read_old,

  // Loss reports, chained through the lanes
  input  logic [1:0][7:0] bank_tag,
  input  logic [1:0]      bank_loss_in,
  output logic [1:0]      bank_loss_out,
  input  logic [3:0]      loss_inc_in,
  output logic [3:0]      loss_inc_out
);

  localparam int RECORDS = 8;

  logic [1:0][7:0] stream_write_ptr;
  logic [1:0][7:0] stream_read_ptr;
  logic [1:0]      loss_now;
  logic [1:0]      range_loss;
  logic [1:0][1:0] bank_hit;
  logic [1:0]      stream_jump;
  logic [1:0][9:0] stream_write_lag;

  // ==========================================================================
  // Block reference copy
  // ==========================================================================

  // The reference comes from the tracker at the centre of the die and is
  // registered here before any use.
  logic       block_known_q;
  logic       block_seen;
  logic [7:0] block_tag_q;
  logic [8:0] block_step_q;
  logic       block_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_known_q <= 1'b0;
      block_seen    <= 1'b0;
      block_tag_q   <= 8'd0;
      block_step_q  <= 9'd0;
    end else begin
      block_known_q <= block_known;
      block_seen    <= block_known_q;
      block_tag_q   <= block_tag;
      block_step_q  <= block_step;
    end
  end

  assign block_first = block_known_q & ~block_seen;

  // ==========================================================================
  // Stream rings
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : g_stream

    logic [7:0] write_ptr;
    logic [7:0] read_ptr;
    logic [7:0] record_tag   [RECORDS];
    logic [7:0] record_start [RECORDS];
    logic [3:0] record_count;
    logic [7:0] newest_tag;
    logic       waiting;
    logic [3:0] expire;

    logic       is_stream_write;
    logic       push;
    logic       hit_write;
    logic       read_here;
    logic       has_next;
    logic [7:0] end_ptr;
    logic       avail;
    logic [7:0] read_ptr_inc;
    logic       last;
    logic       full;
    logic       far;
    logic       empty_pop;
    logic       drop;
    logic       pop;
    logic       overwrite;
    logic [7:0] tag_step;
    logic       rewind;
    logic       expiring;
    logic [7:0] newest_next;
    logic [8:0] tag_distance;
    logic [9:0] lag;
    logic [9:0] lag_stepped;
    logic [7:0] lag_load;
    logic       load_behind;
    logic [9:0] lag_loaded;
    logic [10:0] lag_estimate;
    logic       step_push;
    logic       estimate_behind;
    logic       aged;
    logic [10:0] head_age;
    logic       head_aged;
    logic       retire;

    // Head status
    assign has_next     = (record_count >= 4'd2);
    assign end_ptr      = has_next ? record_start[1] : write_ptr;
    assign avail        = (read_ptr != end_ptr);
    assign read_ptr_inc = read_ptr + 8'd1;
    assign last         = has_next & (read_ptr_inc == record_start[1]);
    assign full         = ((write_ptr + 8'd1) == read_ptr);
    assign far          = has_next & (((newest_tag - record_tag[0]) >= 8'd128) | expiring | head_aged | aged);

    // The crossings held behind a header that is not newer than the newest
    // one lie 128 or more behind it, whatever their tags say, so they are
    // dropped one a cycle and hidden from the reader meanwhile. So are the
    // crossings of an aged stream.
    assign expiring      = (expire != 4'd0);
    assign head_valid[s] = (record_count != 4'd0) & ~expiring & ~aged;
    assign head_next[s]  = has_next;
    assign head_avail[s] = avail;
    assign head_hidden[s] = (record_count != 4'd0) & (expiring | aged);

    // Actions this cycle. A flushed stream takes no hit before its next
    // crossing header.
    assign is_stream_write = write_valid & (write_stream == s[0]);
    assign push            = is_stream_write & write_header;
    assign hit_write       = is_stream_write & ~write_header & ~waiting & ~flush[s] & ~retire;
    assign read_here       = read_enable & (read_stream == s[0]);
    assign tag_step        = write_data[7:0] - newest_tag;
    assign newest_next     = push ? write_data[7:0] : newest_tag;

    // A header of an aged stream cannot bring back the crossings held, whose
    // age is lost when the lag is loaded again, so it counts as a rewind.
    assign rewind = push & (record_count != 4'd0) & ((tag_step == 8'd0) | tag_step[7] | aged);

    // A header not newer than the newest lies 128 to 256 crossings on, 256
    // for the same tag (a jump), where the stream is not aged.
    assign tag_distance   = {(tag_step == 8'd0), tag_step};
    assign stream_jump[s] = rewind & ~aged & ~flush[s];

    // ------------------------------------------------------------------------
    // Age against the block's newest crossing
    // ------------------------------------------------------------------------

    // The lag is the block reference of the last cycle less the newest tag
    // of the stream, as a ten-bit signed value. It is exact while below
    // 128, because the reference moves by its steps and the lag follows
    // them. A stream 128 or more behind is aged until a header brings it
    // back.
    // A header of a stream that is not aged moves the lag by the header's
    // distance from the stream's newest, 128 to 256 for a header not newer,
    // and ages the stream if the lag reaches 128. The lag can lie below
    // -128 until the reference reaches the header, by at most two headers,
    // 512 crossings, since a stream writes a word at most every second core
    // cycle and the reference takes a header four core cycles after its
    // ring write. Any other header loads the lag from the reference by the
    // tag rule, read as -127 to 128, and a header 128 behind it ages the
    // stream at once, since that tag is not newer than the reference.
    assign lag_load     = block_tag_q - newest_next;
    assign load_behind  = (lag_load == 8'h80);
    assign lag_loaded   = load_behind ? 10'd128 : {{2{lag_load[7]}}, lag_load};
    assign lag_stepped  = lag + {1'b0, block_step_q};
    assign lag_estimate = {lag_stepped[9], lag_stepped} - {2'd0, tag_distance};
    assign step_push    = push & (record_count != 4'd0) & ~aged & ~block_first;

    // The crossing tracker places the header by the lag that it gives the
    // stream: the estimate for a header that moves the stream on, except a
    // jump of a flushed stream, and otherwise the lag that the reference
    // loads. A header that ages its stream lies 128 or more behind the
    // reference and is given lag 0, which moves nothing. Before the copy
    // holds a known reference, the tracker reads the loaded lag as the
    // header's tag.
    assign estimate_behind     = ~lag_estimate[10] & (lag_estimate[9] | lag_estimate[8] | lag_estimate[7]);
    assign stream_write_lag[s] = (step_push & block_known_q & ~(rewind & flush[s]))
                                 ? (estimate_behind ? 10'd0 : lag_estimate[9:0])
                                 : lag_loaded;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lag  <= 10'd0;
        aged <= 1'b0;
      end else if (step_push) begin
        if (estimate_behind) begin
          aged <= 1'b1;
        end else begin
          lag  <= lag_estimate[9:0];
        end
      end else if (push || block_first) begin
        lag  <= lag_loaded;
        aged <= load_behind;
      end else if (!aged) begin
        lag  <= lag_stepped;
        aged <= ~lag_stepped[9] & (lag_stepped[8] | lag_stepped[7]);
      end
    end

    // The head's age is registered, so the read choice starts from flops.
    // A pop clears it, and a header leaves the reference less the head tag
    // as it was.
    assign head_age = {lag[9], lag} + {3'd0, newest_tag - record_tag[0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_aged <= 1'b0;
      end else begin
        head_aged <= (record_count != 4'd0) & ~pop & ~flush[s] & ~head_age[10] & (head_age[9] | head_age[8] | head_age[7]);
      end
    end

    // The last crossing of an aged stream is emptied, and later hits wait
    // for the next crossing header.
    assign retire = aged & (record_count == 4'd1) & ~push & ~flush[s];

    // A head crossing with no entry left and a later record leaves one
    // cycle after its last read, so the pop never waits for the read choice.
    // A crossing that is dropped while its last entry is read loses nothing.
    assign empty_pop  = has_next & ~avail;
    assign drop       = ((push & (record_count == RECORDS[3:0])) | far) & avail & ~skip_next[s] & ~flush[s];
    assign pop        = skip_next[s] | empty_pop | drop;
    assign overwrite  = hit_write & full & ~(read_here | ((skip_next[s] | skip_all[s]) & avail) | drop);

    assign range_loss[s] = ((drop & ~(read_here & last)) | overwrite) & ~expiring & ~head_aged & ~aged;
    assign loss_now[s]   = (drop & ~(read_here & last)) | overwrite | (retire & avail);

    // Pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr <= 8'd0;
        read_ptr  <= 8'd0;
      end else begin
        if (hit_write) begin
          write_ptr <= write_ptr + 8'd1;
        end
        if (flush[s] || retire) begin
          read_ptr <= write_ptr;
        end else if (overwrite) begin
          read_ptr <= read_ptr_inc;
        end else if (skip_next[s] || drop) begin
          read_ptr <= record_start[1];
        end else if (read_here) begin
          read_ptr <= read_ptr_inc;
        end else if (skip_all[s]) begin
          read_ptr <= write_ptr;
        end
      end
    end

    assign stream_write_ptr[s] = write_ptr;
    assign stream_read_ptr[s]  = read_ptr;

    // Crossing records, head at index 0
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < RECORDS; i++) begin
          record_tag[i]   <= 8'd0;
          record_start[i] <= 8'd0;
        end
        record_count <= 4'd0;
        newest_tag   <= 8'd0;
        waiting      <= 1'b0;
        expire       <= 4'd0;
      end else if (flush[s]) begin
        record_tag[0]   <= write_data[7:0];
        record_start[0] <= write_ptr;
        record_count    <= {3'd0, push};
        waiting         <= ~push;
        expire          <= 4'd0;
        if (push) begin
          newest_tag <= write_data[7:0];
        end
      end else begin
        for (int i = 0; i < RECORDS; i++) begin
          if (push && (pop ? (record_count == 4'(i + 1)) : (record_count == 4'(i)))) begin
            record_tag[i]   <= write_data[7:0];
            record_start[i] <= write_ptr;
          end else if (pop && (i < RECORDS - 1)) begin
            record_tag[i]   <= record_tag[(i + 1) % RECORDS];
            record_start[i] <= record_start[(i + 1) % RECORDS];
          end
        end
        record_count <= record_count + {3'd0, push} - {3'd0, pop} - {3'd0, retire};
        if (push) begin
          newest_tag <= write_data[7:0];
          waiting    <= 1'b0;
        end else if (retire) begin
          waiting    <= 1'b1;
        end
        if (rewind) begin
          expire <= record_count - {3'd0, pop};
        end else if (pop) begin
          expire <= expire - {3'd0, expiring};
        end
      end
    end

    // ------------------------------------------------------------------------
    // Head tag against the bank tags
    // ------------------------------------------------------------------------

    // The comparison is made with the head of the next cycle and registered,
    // so the read choice starts from flops. It matches the reader's bank
    // copy, which is one cycle old as well. Each candidate head is compared
    // on its own and the late pop only selects a result.
    logic take_next;
    logic take_write;

    assign take_next  = pop & ~flush[s];
    assign take_write = flush[s] | (record_count == 4'd0);

    for (genvar b = 0; b < 2; b++) begin : g_compare
      logic [7:0] next_distance;
      logic [7:0] head_distance;
      logic [7:0] write_distance;
      logic       same;
      logic       older;

      assign next_distance  = record_tag[1] - bank_tag[b];
      assign head_distance  = record_tag[0] - bank_tag[b];
      assign write_distance = write_data[7:0] - bank_tag[b];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          same  <= 1'b0;
          older <= 1'b0;
        end else if (take_next) begin
          same  <= (record_tag[1] == bank_tag[b]);
          older <= next_distance[7];
        end else if (take_write) begin
          same  <= (write_data[7:0] == bank_tag[b]);
          older <= write_distance[7];
        end else begin
          same  <= (record_tag[0] == bank_tag[b]);
          older <= head_distance[7];
        end
      end

      assign head_same[s][b]  = same;
      assign head_older[s][b] = older;
    end

    // ------------------------------------------------------------------------
    // Loss range
    // ------------------------------------------------------------------------

    logic       loss_valid;
    logic [7:0] loss_oldest;
    logic [7:0] loss_newest;
    logic [7:0] loss_tag;
    logic       pending;
    logic [7:0] pending_tag;
    logic [7:0] loss_span;
    logic [7:0] event_offset;
    logic       clear;
    logic       clear_event;
    logic       clear_aged;
    logic [7:0] tag_ahead;
    logic       tag_newer;
    logic [7:0] wide_newest;
    logic [7:0] wide_oldest;
    logic [7:0] kept_oldest;
    logic [10:0] loss_age;
    logic [10:0] range_age;
    logic       claim;
    logic       event_lost;
    logic       range_behind;
    logic       lost_here;

    // Behind an empty head crossing the only loss is an overwrite, which
    // removes an entry of the next crossing.
    assign loss_tag = empty_pop ? record_tag[1] : record_tag[0];

    // The range takes a loss one cycle after it happens, so the pending
    // loss is checked on its own against the event's crossing.
    // Tags 128 or more behind the block's newest crossing, or behind the
    // stream's newest after this cycle's header, cannot be told from the
    // same tags one wrap later, so a range never holds them. A stale event
    // leaves the range alone, since its tag says nothing of the crossings
    // that the stream still holds.
    logic [7:0] loss_behind;

    assign loss_behind = newest_next - loss_tag;
    assign loss_age    = {lag[9], lag} + {3'd0, newest_tag - loss_tag};
    assign range_age   = {lag[9], lag} + {3'd0, newest_tag - loss_newest};

    // A range 128 or more behind the block's newest crossing is cleared one
    // cycle late, which keeps the lag's adder off the range update. The
    // flag is not kept for a range that a loss moves in the same cycle.
    // A jump clears the range at once, because every tag in it then lies
    // 128 or more behind the stream's newest crossing, which the tags alone
    // do not show when the jump passes the range's tags by a wrap.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        range_behind <= 1'b0;
      end else begin
        range_behind <= ~pending & ~range_age[10] & (range_age[9] | range_age[8] | range_age[7]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending     <= 1'b0;
        pending_tag <= 8'd0;
      end else begin
        pending     <= range_loss[s] & ~stream_jump[s] & ~loss_behind[7]
                       & (loss_age[10] | ~(loss_age[9] | loss_age[8] | loss_age[7]));
        pending_tag <= loss_tag;
      end
    end

    // Event flag
    // A crossing lost while the stream is on the event of its tag flags
    // that event, whatever the range takes. The crossings dropped after a
    // rewind count only for an event that was ready before the rewind, since
    // a later event of the same tag belongs to the crossing one wrap on.
    // The flag is registered. A stream never finishes an event in the cycle
    // in which it loses hits of the event's crossing, because such a loss
    // needs the head under read or a hidden head, and the reader waits for
    // both.
    assign lost_here = loss_now[s] & (loss_tag == event_tag[s]) & event_ready[s] & ~event_stale[s]
                     & (~expiring | claim);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        claim      <= 1'b0;
        event_lost <= 1'b0;
      end else begin
        if (finish[s]) begin
          claim <= 1'b0;
        end else if (rewind) begin
          claim <= event_ready[s] & ~event_stale[s];
        end
        event_lost <= ~finish[s] & (event_lost | lost_here);
      end
    end

    assign loss_span     = loss_newest - loss_oldest;
    assign event_offset  = event_tag[s] - loss_oldest;
    assign event_loss[s] = (loss_valid & (event_offset <= loss_span)) | (pending & (pending_tag == event_tag[s]))
                         | event_lost;
    assign clear_event   = finish[s] & ~event_stale[s] & ((event_tag[s] - loss_newest) < 8'd128);
    assign clear_aged    = ((newest_tag - loss_newest) >= 8'd128) | aged | range_behind;
    assign clear         = loss_valid & (clear_event | clear_aged);

    // A tag newer than the range's newest extends it upwards even when it
    // lies 128 beyond the oldest, which the clamp below then moves up.
    assign tag_ahead   = pending_tag - loss_newest;
    assign tag_newer   = (tag_ahead != 8'd0) & ~tag_ahead[7];
    assign wide_newest = tag_newer ? pending_tag : loss_newest;
    assign wide_oldest = (~tag_newer & ((pending_tag - loss_oldest) >= 8'd128)) ? pending_tag : loss_oldest;
    assign kept_oldest = ((wide_newest - wide_oldest) >= 8'd128) ? (wide_newest - 8'd127) : wide_oldest;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loss_valid  <= 1'b0;
        loss_oldest <= 8'd0;
        loss_newest <= 8'd0;
      end else if (flush[s] || stream_jump[s]) begin
        loss_valid <= 1'b0;
      end else if (pending) begin
        loss_valid <= 1'b1;
        if (!loss_valid || clear) begin
          loss_oldest <= pending_tag;
          loss_newest <= pending_tag;
        end else begin
          loss_oldest <= kept_oldest;
          loss_newest <= wide_newest;
        end
      end else if (clear) begin
        loss_valid <= 1'b0;
      end
    end

    // Window bank tags inside the range
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [7:0] bank_offset;
      assign bank_offset    = bank_tag[b] - loss_oldest;
      assign bank_hit[b][s] = loss_valid & (bank_offset <= loss_span);
    end

  end

  // ==========================================================================
  // Loss reports
  // ==========================================================================

  logic [1:0] lane_bank_loss;
  logic [1:0] lane_loss_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bank_loss  <= 2'b00;
      lane_loss_count <= 2'd0;
    end else begin
      lane_bank_loss[0] <= |bank_hit[0];
      lane_bank_loss[1] <= |bank_hit[1];
      lane_loss_count   <= {1'b0, loss_now[0]} + {1'b0, loss_now[1]};
    end
  end

  assign write_lag     = stream_write_lag[write_stream];
  assign bank_loss_out = bank_loss_in | lane_bank_loss;
  assign loss_inc_out  = loss_inc_in + {2'd0, lane_loss_count};

  // ==========================================================================
  // Entry age
  // ==========================================================================

  // Each stream keeps its write pointer from the last three stamp ticks,
  // 128 core cycles apart. An entry written before the oldest of them is
  // more than 256 cycles old and is marked old. Any other was written less
  // than 385 cycles ago, so its nine-bit stamp still gives its age. A
  // stream writes fewer than 200 entries in that time, so the pointer
  // distances below never wrap.
  logic tick;

  assign tick = (stamp[6:0] == 7'd0);

  for (genvar s = 0; s < 2; s++) begin : g_age
    logic [2:0][7:0] checkpoint;
    logic [7:0]      entry_distance;
    logic [7:0]      checkpoint_distance;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        checkpoint <= '0;
      end else if (tick) begin
        checkpoint <= {checkpoint[1:0], stream_write_ptr[s]};
      end
    end

    assign entry_distance      = stream_write_ptr[s] - stream_read_ptr[s];
    assign checkpoint_distance = stream_write_ptr[s] - checkpoint[2];
    assign read_old[s]         = (entry_distance > checkpoint_distance);
  end

  // ==========================================================================
  // Ring memory
  // ==========================================================================

  // Port 0 takes the interleaver's hits, port 1 the lane's reads. Address
  // bit 8 selects the stream.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_port_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_512x32 u_sram (
    .clk       (clk),
    .p0_enable (write_valid & ~write_header),
    .p0_write  (1'b1),
    .p0_addr   ({write_stream, stream_write_ptr[write_stream]}),
    .p0_wdata  (write_data),
    .p0_rdata  (write_port_data),
    .p1_enable (read_enable),
    .p1_addr   ({read_stream, stream_read_ptr[read_stream]}),
    .p1_rdata  (read_data)
  );

endmodule
