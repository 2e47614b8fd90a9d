// ============================================================================
// coordinate.sv
// Global eta and phi of a lane's hit
// ============================================================================

module coordinate (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pipe_valid,
  input  logic        pipe_marker,
  input  logic        pipe_event,
  input  logic        pipe_loss,
  input  logic [31:0] pipe_data,
  input  logic        pipe_old,
  input  logic [7:0]  eta_base,
  input  logic [7:0]  phi_base,

  output logic        tok_valid,
  output logic        tok_marker,
  output logic        tok_event,
  output logic        tok_loss,
  output logic [23:0] tok_hit,
  output logic [8:0]  tok_stamp,
  output logic        tok_old,
  output logic [7:0]  tok_eta,
  output logic [7:0]  tok_phi
);

  // ==========================================================================
  // Alignment with the map entry
  // ==========================================================================

  logic        align_valid;
  logic        align_marker;
  logic        align_event;
  logic        align_loss;
  logic [31:0] align_data;
  logic        align_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid  <= 1'b0;
      align_marker <= 1'b0;
      align_event  <= 1'b0;
      align_loss   <= 1'b0;
      tok_valid    <= 1'b0;
      tok_marker   <= 1'b0;
      tok_event    <= 1'b0;
      tok_loss     <= 1'b0;
    end else begin
      align_valid  <= pipe_valid;
      align_marker <= pipe_marker;
      align_event  <= pipe_event;
      align_loss   <= pipe_loss;
      tok_valid    <= align_valid;
      tok_marker   <= align_marker;
      tok_event    <= align_event;
      tok_loss     <= align_loss;
    end
  end

  // ==========================================================================
  // Global coordinates
  // ==========================================================================

  always_ff @(posedge clk) begin
    align_data <= pipe_data;
    align_old  <= pipe_old;
    tok_old    <= align_old;
    tok_stamp  <= {align_data[3], align_data[31:24]};
    tok_hit    <= {align_data[23:4], 1'b0, align_data[2:0]};
    tok_eta    <= eta_base + {2'b00, align_data[15:10]};
    tok_phi    <= phi_base + {2'b00, align_data[9:4]};
  end

endmodule
