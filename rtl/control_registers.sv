// ============================================================================
// control_registers.sv
// Configuration, status counters and module map access
// ============================================================================

module control_registers #(
  parameter int WINDOWS = 16
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             map_req,
  output logic             map_we,
  output logic [7:0]       map_addr,
  output logic [31:0]      map_wdata,
  input  logic             map_ack,
  input  logic [31:0]      map_rdata,
  output logic [7:0]       stream_enable,
  input  logic [7:0]       stream_silent,
  input  logic [2:0]       compared_inc,
  input  logic [2:0]       accepted_inc,
  input  logic [3:0]       loss_inc,
  input  logic             event_closed,
  input  logic [3:0]       lat_valid,
  input  logic [3:0][7:0]  lat_cycles
);

  localparam logic [15:0] ADDR_STREAM_ENABLE  = 16'h0100;
  localparam logic [15:0] ADDR_STREAM_SILENT  = 16'h0101;
  localparam logic [15:0] ADDR_COMPARED_HITS  = 16'h0102;
  localparam logic [15:0] ADDR_ACCEPTED_HITS  = 16'h0103;
  localparam logic [15:0] ADDR_LOSS_COUNT     = 16'h0104;
  localparam logic [15:0] ADDR_EVENT_COUNT    = 16'h0105;
  localparam logic [15:0] ADDR_MAX_LATENCY    = 16'h0106;
  localparam logic [15:0] ADDR_IDENTIFICATION = 16'h0107;

  localparam logic [23:0] IDENTIFICATION = 24'h524F49;

  logic [31:0]      compared_hits;
  logic [31:0]      accepted_hits;
  logic [31:0]      loss_count;
  logic [31:0]      event_count;
  logic [7:0]       max_latency;

  logic [2:0]       compared_step;
  logic [2:0]       accepted_step;
  logic [3:0]       loss_step;
  logic             event_step;
  logic [3:0]       latency_valid;
  logic [3:0][7:0]  latency_cycles;

  logic             map_access;
  logic             map_busy;
  logic             register_write;
  logic [31:0]      register_value;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  assign map_access     = reg_addr[15:8] == 8'h00;
  assign register_write = reg_req & reg_we & ~map_access;

  always_comb begin
    case (reg_addr)
      ADDR_STREAM_ENABLE:  register_value = {24'd0, stream_enable};
      ADDR_STREAM_SILENT:  register_value = {24'd0, stream_silent};
      ADDR_COMPARED_HITS:  register_value = compared_hits;
      ADDR_ACCEPTED_HITS:  register_value = accepted_hits;
      ADDR_LOSS_COUNT:     register_value = loss_count;
      ADDR_EVENT_COUNT:    register_value = event_count;
      ADDR_MAX_LATENCY:    register_value = {24'd0, max_latency};
      ADDR_IDENTIFICATION: register_value = {IDENTIFICATION, 8'(WINDOWS)};
      default:             register_value = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Answer and module map access
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_ack  <= 1'b0;
      map_req  <= 1'b0;
      map_busy <= 1'b0;
    end else begin
      map_req <= reg_req & map_access;
      if (reg_req && map_access) begin
        map_busy <= 1'b1;
      end else if (map_ack) begin
        map_busy <= 1'b0;
      end
      reg_ack <= (reg_req & ~map_access) | (map_busy & map_ack);
    end
  end

  always_ff @(posedge clk_core) begin
    if (reg_req && map_access) begin
      map_we    <= reg_we;
      map_addr  <= reg_addr[7:0];
      map_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reg_req && !map_access) begin
      reg_rdata <= register_value;
    end else if (map_busy && map_ack) begin
      reg_rdata <= map_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Stream enables
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_enable <= 8'hFF;
    end else if (register_write && reg_addr == ADDR_STREAM_ENABLE) begin
      stream_enable <= reg_wdata[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Increments are registered first because they come from far units
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      compared_step  <= '0;
      accepted_step  <= '0;
      loss_step      <= '0;
      event_step     <= 1'b0;
      latency_valid  <= '0;
    end else begin
      compared_step  <= compared_inc;
      accepted_step  <= accepted_inc;
      loss_step      <= loss_inc;
      event_step     <= event_closed;
      latency_valid  <= lat_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    latency_cycles <= lat_cycles;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      compared_hits <= '0;
      accepted_hits <= '0;
      loss_count    <= '0;
      event_count   <= '0;
    end else begin
      compared_hits <= compared_hits + 32'(compared_step);
      accepted_hits <= accepted_hits + 32'(accepted_step);
      loss_count    <= loss_count + 32'(loss_step);
      event_count   <= event_count + 32'(event_step);
    end
  end

  // --------------------------------------------------------------------------
  // Worst latency
  // --------------------------------------------------------------------------

  // The largest sample of a cycle is registered before it is compared with
  // the held maximum, which keeps each stage to two comparators.
  logic [3:0][7:0] latency_masked;
  logic [7:0]      latency_pair_low;
  logic [7:0]      latency_pair_high;
  logic [7:0]      latency_peak;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      latency_masked[l] = latency_valid[l] ? latency_cycles[l] : 8'd0;
    end
  end

  assign latency_pair_low  = latency_masked[1] > latency_masked[0] ? latency_masked[1] : latency_masked[0];
  assign latency_pair_high = latency_masked[3] > latency_masked[2] ? latency_masked[3] : latency_masked[2];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      latency_peak <= '0;
    end else begin
      latency_peak <= latency_pair_high > latency_pair_low ? latency_pair_high : latency_pair_low;
    end
  end

  // A write clears the register, and the peak taken in that cycle is dropped
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      max_latency <= '0;
    end else if (register_write && reg_addr == ADDR_MAX_LATENCY) begin
      max_latency <= '0;
    end else if (latency_peak > max_latency) begin
      max_latency <= latency_peak;
    end
  end

endmodule
