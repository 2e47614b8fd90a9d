// ============================================================================
// hit_decoder.sv
// Hit port register and stream word decoder
// ============================================================================

module hit_decoder (
  input  logic        clk_half,
  input  logic        rst_n,

  input  logic [15:0] hit_word,
  input  logic        hit_word_valid,
  input  logic        stream_enable,

  output logic [31:0] dec_data,
  output logic        dec_hit,
  output logic        dec_header,
  output logic        dec_word
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic [15:0] port_word;
  logic        port_valid;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= hit_word_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    port_word <= hit_word;
  end

  // ==========================================================================
  // Word decode
  // ==========================================================================

  logic       accept;
  logic       is_hit;
  logic       is_module;
  logic       is_crossing;
  logic       started;
  logic [7:0] module_id;

  assign accept      = port_valid & stream_enable;
  assign is_hit      = ~port_word[15];
  assign is_module   = (port_word[15:14] == 2'b10);
  assign is_crossing = (port_word[15:14] == 2'b11);

  // Stream state
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      started   <= 1'b0;
      module_id <= 8'd0;
    end else begin
      if (!stream_enable) begin
        started <= 1'b0;
      end else if (accept && is_crossing) begin
        started <= 1'b1;
      end
      if (accept && is_module) begin
        module_id <= port_word[7:0];
      end
    end
  end

  // Decoder register
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      dec_hit    <= 1'b0;
      dec_header <= 1'b0;
      dec_word   <= 1'b0;
    end else begin
      dec_hit    <= accept & is_hit & started;
      dec_header <= accept & is_crossing;
      dec_word   <= accept;
    end
  end

  // A header carries its tag in bits 7:0. The interleaver adds the capture
  // stamp to a hit in bits 31:24.
  always_ff @(posedge clk_half) begin
    if (accept && is_crossing) begin
      dec_data <= {24'd0, port_word[7:0]};
    end else if (accept && is_hit) begin
      dec_data <= {8'd0, module_id, port_word[14:9], port_word[8:3], 1'b0, port_word[2:0]};
    end
  end

endmodule
