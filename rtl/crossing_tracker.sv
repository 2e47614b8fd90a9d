// ============================================================================
// crossing_tracker.sv
// Newest crossing announced on any stream
// ============================================================================

module crossing_tracker (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      write_valid,
  input  logic [3:0]      write_header,
  input  logic [3:0]      write_jump,
  input  logic [3:0][7:0] write_tag,

  output logic            newest_known,
  output logic [7:0]      newest_tag,
  output logic [8:0]      newest_step
);

  function automatic logic newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return (distance != 8'd0) & ~distance[7];
  endfunction

  // ==========================================================================
  // Header capture
  // ==========================================================================

  // A jump is a header that its stream takes as 128 or more crossings on,
  // from a lane whose stream is not aged.
  logic [3:0]      lane_valid;
  logic [3:0]      lane_jump;
  logic [3:0][7:0] lane_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
      lane_jump  <= 4'd0;
      lane_tag   <= '0;
    end else begin
      lane_valid <= write_valid & write_header;
      lane_jump  <= write_valid & write_header & write_jump;
      lane_tag   <= write_tag;
    end
  end

  // A jump that is not newer than the reference lies 128 to 256 crossings
  // beyond it, ahead of any header that moves its stream by the tag rule,
  // so a jump is preferred to such a header in the same cycle.
  function automatic logic take_second(input logic       first_valid,
                                       input logic       first_jump,
                                       input logic [7:0] first_tag,
                                       input logic       second_valid,
                                       input logic       second_jump,
                                       input logic [7:0] second_tag);
    return second_valid & (~first_valid | (second_jump & ~first_jump)
                           | ((second_jump == first_jump) & newer(second_tag, first_tag)));
  endfunction

  // ==========================================================================
  // Newer of each lane pair
  // ==========================================================================

  // A stream's lane judges its header against the reference that held
  // one cycle before the ring write, and the reference takes the header
  // three cycles after it. A jump that the reference made in those three
  // cycles is not in the lane's judgement, so a jump header that meets one
  // counts only as a header: it moves the reference only when it is newer.
  // That is the case of several streams that announce the same jump within
  // a few core cycles.
  logic       apply_jump;
  logic       step_jump_q;
  logic       recent_jump;
  logic [3:0] lane_counts;

  assign recent_jump = apply_jump | newest_step[8] | newest_step[7] | step_jump_q;
  assign lane_counts = lane_jump & {4{~recent_jump}};

  logic [1:0]      pair_valid;
  logic [1:0]      pair_jump;
  logic [1:0][7:0] pair_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 2'd0;
      pair_jump   <= 2'd0;
      pair_tag    <= '0;
      step_jump_q <= 1'b0;
    end else begin
      step_jump_q <= newest_step[8] | newest_step[7];
      for (int p = 0; p < 2; p++) begin
        pair_valid[p] <= lane_valid[2*p] | lane_valid[2*p+1];
        if (take_second(lane_valid[2*p], lane_counts[2*p], lane_tag[2*p],
                        lane_valid[2*p+1], lane_counts[2*p+1], lane_tag[2*p+1])) begin
          pair_jump[p] <= lane_counts[2*p+1];
          pair_tag[p]  <= lane_tag[2*p+1];
        end else begin
          pair_jump[p] <= lane_counts[2*p];
          pair_tag[p]  <= lane_tag[2*p];
        end
      end
    end
  end

  // ==========================================================================
  // Block reference
  // ==========================================================================

  logic       best_second;
  logic       best_valid;
  logic       best_jump;
  logic [7:0] best_tag;
  logic [7:0] best_distance;
  logic [8:0] best_step;

  assign best_second   = take_second(pair_valid[0], pair_jump[0], pair_tag[0],
                                     pair_valid[1], pair_jump[1], pair_tag[1]);
  assign best_valid    = pair_valid[0] | pair_valid[1];
  assign best_jump     = best_second ? pair_jump[1] : pair_jump[0];
  assign best_tag      = best_second ? pair_tag[1] : pair_tag[0];
  assign best_distance = best_tag - newest_tag;
  assign best_step     = {(best_distance == 8'd0), best_distance};
  assign apply_jump    = best_valid & newest_known & best_jump & ~newer(best_tag, newest_tag);

  // The first header after a reset sets the reference with no step, since
  // the lanes load their distances from it. A newer header moves the
  // reference by 1 to 127. A jump that is not newer moves it by 128 to 255,
  // or by 256 to its own tag, since its stream lay at most 127 behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_known <= 1'b0;
      newest_tag   <= 8'd0;
      newest_step  <= 9'd0;
    end else if (best_valid && !newest_known) begin
      newest_known <= 1'b1;
      newest_tag   <= best_tag;
      newest_step  <= 9'd0;
    end else if (best_valid && (best_jump || newer(best_tag, newest_tag))) begin
      newest_tag   <= best_tag;
      newest_step  <= best_step;
    end else begin
      newest_step  <= 9'd0;
    end
  end

endmodule
