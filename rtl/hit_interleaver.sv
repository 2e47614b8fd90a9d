// ============================================================================
// hit_interleaver.sv
// Ring write word from the two decoders of a lane
// ============================================================================

module hit_interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        half_edge,
  input  logic [8:0]  stamp,

  input  logic [31:0] a_data,
  input  logic        a_hit,
  input  logic        a_header,
  input  logic        a_word,
  input  logic [31:0] b_data,
  input  logic        b_hit,
  input  logic        b_header,
  input  logic        b_word,

  output logic        write_valid,
  output logic        write_header,
  output logic        write_stream,
  output logic [31:0] write_data,
  output logic [1:0]  word_strobe
);

  // The decoder registers change on clk_half, so both are sampled in the
  // core cycle right after a clk_half edge and never in the one that ends
  // with the next edge.
  logic        take;
  logic        hold_valid;
  logic        hold_header;
  logic [31:0] hold_data;

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take         <= 1'b0;
      hold_valid   <= 1'b0;
      hold_header  <= 1'b0;
      write_valid  <= 1'b0;
      write_header <= 1'b0;
      write_stream <= 1'b0;
      word_strobe  <= 2'b00;
    end else begin
      take <= half_edge;
      if (take) begin
        write_valid  <= a_hit | a_header;
        write_header <= a_header;
        write_stream <= 1'b0;
        hold_valid   <= b_hit | b_header;
        hold_header  <= b_header;
        word_strobe  <= {b_word, a_word};
      end else begin
        write_valid  <= hold_valid;
        write_header <= hold_header;
        write_stream <= 1'b1;
        hold_valid   <= 1'b0;
        word_strobe  <= 2'b00;
      end
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  // Both words were captured at their port three core edges before this
  // one. The stamp is taken here, in the core domain, because a clk_half
  // register sampling the core counter on a shared edge races in simulation.
  // Bit 3 of a hit, the zero above its size, carries the stamp's top bit.
  // A header keeps its tag there.
  logic [8:0] capture_stamp;

  assign capture_stamp = stamp - 9'd3;

  always_ff @(posedge clk) begin
    if (take) begin
      write_data <= {capture_stamp[7:0], a_data[23:4], a_header ? a_data[3] : capture_stamp[8], a_data[2:0]};
      hold_data  <= {capture_stamp[7:0], b_data[23:4], b_header ? b_data[3] : capture_stamp[8], b_data[2:0]};
    end else begin
      write_data <= hold_data;
    end
  end

endmodule
