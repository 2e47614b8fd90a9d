// ============================================================================
// crossing_tracker.sv
// Newest crossing announced on any stream
// ============================================================================

module crossing_tracker (
  input  logic            clk,
  input  logic            rst_n,

  // Ring write of each lane and, for a header, the lag that it gives its
  // stream against the lane's copy of the reference
  input  logic [3:0]      write_valid,
  input  logic [3:0]      write_header,
  input  logic [3:0][9:0] write_lag,

  output logic            newest_known,
  output logic [7:0]      newest_tag,
  output logic [8:0]      newest_step
);

  // ==========================================================================
  // Placement of a header
  // ==========================================================================

  // A lane copies the reference one core cycle after this block sets it,
  // and judges a ring write's header against it. The lag that the header
  // gives its stream is that copy less the header's place: the stream's
  // newest crossing plus the header's distance from it (1 to 127 for a
  // newer tag, 128 to 256 for a jump), or the header's tag by the tag rule
  // where the stream holds no crossing or is aged. A header lies ahead of
  // the reference by the negated lag less the steps that the reference has
  // taken since the lane's copy, three by the time the header reaches the
  // reference (the lane stage adds two and the last stage one). The lanes
  // copy the same reference in the same cycle, so the header places of one
  // cycle share it.
  //
  // Before a lane holds a copy of a known reference, its copy is the reset
  // value 0 and the lag is 0 less the header's tag. Such a header is taken
  // by the tag rule against the reference that it meets, and the newer of
  // two by the tag rule: the reference less the tag is the reference plus
  // that lag.

  logic            known_q1;
  logic            known_q2;
  logic [8:0]      step_q;
  logic [3:0]      lane_valid;
  logic [3:0][9:0] lane_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known_q1   <= 1'b0;
      known_q2   <= 1'b0;
      step_q     <= 9'd0;
      lane_valid <= 4'd0;
      lane_lag   <= '0;
    end else begin
      known_q1   <= newest_known;
      known_q2   <= known_q1;
      step_q     <= newest_step;
      lane_valid <= write_valid & write_header;
      lane_lag   <= write_lag;
    end
  end

  // Of two candidates with lags a and b, the second lies further ahead
  // when a - b is positive, and its tag is newer by the tag rule when
  // (a - b) mod 256 lies in 1 to 127.
  function automatic logic further(input logic placed, input logic [11:0] difference);
    return placed ? (~difference[11] & (difference != 12'd0))
                  : (~difference[7] & (difference[7:0] != 8'd0));
  endfunction

  // ==========================================================================
  // Furthest header of each lane pair
  // ==========================================================================

  // A placed header is carried as its lag against the reference of this
  // cycle, or 0 where it lies no further than that reference, which it
  // cannot move. A header taken by the tag rule is carried as its lag.
  logic             lane_placed;
  logic [10:0]      pair_steps;
  logic [1:0]       pair_valid;
  logic             pair_placed;
  logic [1:0][9:0]  pair_lag;

  assign lane_placed = known_q2;
  assign pair_steps  = {2'd0, newest_step} + {2'd0, step_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 2'd0;
      pair_placed <= 1'b0;
      pair_lag    <= '0;
    end else begin
      pair_placed <= lane_placed;
      for (int p = 0; p < 2; p++) begin
        logic [9:0]  lag_first;
        logic [9:0]  lag_second;
        logic [11:0] difference;
        logic [9:0]  chosen;
        logic [10:0] moved;
        lag_first  = lane_lag[2*p];
        lag_second = lane_lag[2*p+1];
        difference = {{2{lag_first[9]}}, lag_first} - {{2{lag_second[9]}}, lag_second};
        chosen = (lane_valid[2*p+1] & (~lane_valid[2*p] | further(lane_placed, difference)))
                 ? lag_second : lag_first;
        moved  = {chosen[9], chosen} + pair_steps;
        pair_valid[p] <= lane_valid[2*p] | lane_valid[2*p+1];
        if (!lane_placed) begin
          pair_lag[p] <= chosen;
        end else if (moved[10]) begin
          pair_lag[p] <= moved[9:0];
        end else begin
          pair_lag[p] <= 10'd0;
        end
      end
    end
  end

  // ==========================================================================
  // Block reference
  // ==========================================================================

  logic [1:0][11:0] ahead_lag;
  logic [11:0]      pair_difference;
  logic             best_second;
  logic             best_valid;
  logic [11:0]      best_lag;
  logic [8:0]       best_step;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [10:0] moved;
    logic [7:0]  tag_lag;
    assign moved        = {pair_lag[p][9], pair_lag[p]} + {2'd0, newest_step};
    assign tag_lag      = pair_lag[p][7:0] + newest_tag;
    assign ahead_lag[p] = pair_placed ? {moved[10], moved} : {{4{tag_lag[7]}}, tag_lag};
  end

  assign pair_difference = ahead_lag[0] - ahead_lag[1];
  assign best_second     = pair_valid[1] & (~pair_valid[0] | further(pair_placed, pair_difference));
  assign best_valid      = pair_valid[0] | pair_valid[1];
  assign best_lag        = best_second ? ahead_lag[1] : ahead_lag[0];
  assign best_step       = 9'd0 - best_lag[8:0];

  // The first header after a reset sets the reference with no step, since
  // the lanes load their lags from it. A header that lies ahead of the
  // reference moves it there: by 1 to 127 for a newer tag, and by up to
  // 256 for a jump, whose place is its stream's newest crossing plus 128
  // to 256. Headers of the same crossing that meet the reference in
  // different cycles then move it once, whichever comes first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_known <= 1'b0;
      newest_tag   <= 8'd0;
      newest_step  <= 9'd0;
    end else if (best_valid && !newest_known) begin
      newest_known <= 1'b1;
      newest_tag   <= newest_tag - best_lag[7:0];
      newest_step  <= 9'd0;
    end else if (best_valid && best_lag[11]) begin
      newest_tag   <= newest_tag - best_lag[7:0];
      newest_step  <= best_step;
    end else begin
      newest_step  <= 9'd0;
    end
  end

endmodule
