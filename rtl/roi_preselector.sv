// ============================================================================
// roi_preselector.sv
// Region-of-interest hit preselector, top level
// ============================================================================

module roi_preselector #(
  parameter int WINDOWS = 12
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [127:0] hit_data,
  input  logic [7:0]   hit_valid,
  output logic         clk_half_out,

  input  logic [31:0]  seed_data,
  input  logic         seed_valid,
  output logic         seed_ready,

  output logic [63:0]  up_data,
  output logic         up_valid,
  output logic         clk_quarter_out,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       clk_half;
  logic       clk_quarter;
  logic       clk_ring_int;
  logic       rst_core_sync_n;
  logic       rst_half_sync_n;
  logic       rst_quarter_sync_n;
  logic       rst_ring_sync_n;
  logic       half_edge;
  logic       quarter_edge;
  logic [8:0] stamp;

  clock_reset u_clock_reset (
    .clk_core           (clk_core),
    .clk_ring           (clk_ring),
    .rst_core_n         (rst_core_n),
    .rst_ring_n         (rst_ring_n),
    .test_mode          (test_mode),
    .clk_half           (clk_half),
    .clk_quarter        (clk_quarter),
    .clk_ring_int       (clk_ring_int),
    .rst_core_sync_n    (rst_core_sync_n),
    .rst_half_sync_n    (rst_half_sync_n),
    .rst_quarter_sync_n (rst_quarter_sync_n),
    .rst_ring_sync_n    (rst_ring_sync_n),
    .half_edge          (half_edge),
    .quarter_edge       (quarter_edge),
    .stamp              (stamp)
  );

  assign clk_half_out    = clk_half;
  assign clk_quarter_out = clk_quarter;

  // Chains are stitched in the physical flow
  assign scan_out = 8'h00;

  // ==========================================================================
  // Signals between the unit groups
  // ==========================================================================

  // Stream side to match side
  logic [3:0]       tok_valid;
  logic [3:0]       tok_marker;
  logic [3:0]       tok_event;
  logic [3:0]       tok_loss;
  logic [3:0][23:0] tok_hit;
  logic [3:0][8:0]  tok_stamp;
  logic [3:0]       tok_old;
  logic [3:0][7:0]  tok_eta;
  logic [3:0][7:0]  tok_phi;
  logic [1:0]       bank_loss;

  // Match side to stream side
  logic [3:0][2:0]  match_count;
  logic [1:0]       bank_valid;
  logic [1:0][1:0]  bank_seq;
  logic [1:0][7:0]  bank_tag;
  logic [1:0]       bank_stale;
  logic             slots_held;
  logic             packer_open;
  logic [1:0]       packer_seq;

  // Registers
  logic [7:0]       stream_enable;
  logic [7:0]       stream_silent;
  logic             map_req;
  logic             map_we;
  logic [7:0]       map_addr;
  logic [31:0]      map_wdata;
  logic             map_ack;
  logic [31:0]      map_rdata;
  logic [3:0]       loss_inc;
  logic [2:0]       compared_inc;
  logic [2:0]       accepted_inc;
  logic             event_closed;
  logic [3:0]       lat_valid;
  logic [3:0][7:0]  lat_cycles;

  // ==========================================================================
  // Stream side: decoders, interleavers, hit buffers, lane readers
  // ==========================================================================

  logic [3:0][7:0]  lookup_module;
  logic [3:0]       lookup_enable;
  logic [3:0][7:0]  eta_base;
  logic [3:0][7:0]  phi_base;
  logic             map_hold;
  logic [4:0][1:0]  bank_loss_chain;
  logic [4:0][3:0]  loss_inc_chain;
  logic [3:0]       lane_write_valid;
  logic [3:0]       lane_write_header;
  logic [3:0][9:0]  lane_write_lag;
  logic             block_known;
  logic [7:0]       block_tag;
  logic [8:0]       block_step;

  assign bank_loss_chain[0] = 2'b00;
  assign loss_inc_chain[0]  = 4'd0;
  assign bank_loss          = bank_loss_chain[4];
  assign loss_inc           = loss_inc_chain[4];

  for (genvar l = 0; l < 4; l++) begin : g_lane

    logic [1:0][31:0] dec_data;
    logic [1:0]       dec_hit;
    logic [1:0]       dec_header;
    logic [1:0]       dec_word;
    logic             write_valid;
    logic             write_header;
    logic             write_stream;
    logic [31:0]      write_data;
    logic [1:0]       word_strobe;
    logic             read_enable;
    logic             read_stream;
    logic [1:0]       skip_next;
    logic [1:0]       skip_all;
    logic [1:0]       finish;
    logic [1:0][7:0]  event_tag;
    logic [1:0]       ring_head_valid;
    logic [1:0]       ring_head_next;
    logic [1:0]       ring_head_avail;
    logic [1:0]       ring_head_hidden;
    logic [1:0]       event_loss;
    logic [1:0]       event_stale;
    logic [1:0]       event_ready;
    logic [1:0]       flush;
    logic [1:0][1:0]  ring_head_same;
    logic [1:0][1:0]  ring_head_older;
    logic [31:0]      read_data;
    logic             pipe_valid;
    logic             pipe_marker;
    logic             pipe_event;
    logic             pipe_loss;
    logic [31:0]      pipe_data;
    logic [1:0]       read_old;
    logic             pipe_old;

    hit_decoder u_hit_decoder_a (
      .clk_half       (clk_half),
      .rst_n          (rst_half_sync_n),
      .hit_word       (hit_data[32*l +: 16]),
      .hit_word_valid (hit_valid[2*l]),
      .stream_enable  (stream_enable[2*l]),
      .dec_data       (dec_data[0]),
      .dec_hit        (dec_hit[0]),
      .dec_header     (dec_header[0]),
      .dec_word       (dec_word[0])
    );

    hit_decoder u_hit_decoder_b (
      .clk_half       (clk_half),
      .rst_n          (rst_half_sync_n),
      .hit_word       (hit_data[32*l+16 +: 16]),
      .hit_word_valid (hit_valid[2*l+1]),
      .stream_enable  (stream_enable[2*l+1]),
      .dec_data       (dec_data[1]),
      .dec_hit        (dec_hit[1]),
      .dec_header     (dec_header[1]),
      .dec_word       (dec_word[1])
    );

    hit_interleaver u_hit_interleaver (
      .clk          (clk_core),
      .rst_n        (rst_core_sync_n),
      .half_edge    (half_edge),
      .stamp        (stamp),
      .a_data       (dec_data[0]),
      .a_hit        (dec_hit[0]),
      .a_header     (dec_header[0]),
      .a_word       (dec_word[0]),
      .b_data       (dec_data[1]),
      .b_hit        (dec_hit[1]),
      .b_header     (dec_header[1]),
      .b_word       (dec_word[1]),
      .write_valid  (write_valid),
      .write_header (write_header),
      .write_stream (write_stream),
      .write_data   (write_data),
      .word_strobe  (word_strobe)
    );

    hit_buffer u_hit_buffer (
      .clk           (clk_core),
      .rst_n         (rst_core_sync_n),
      .write_valid   (write_valid),
      .write_header  (write_header),
      .write_stream  (write_stream),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_stream   (read_stream),
      .skip_next     (skip_next),
      .skip_all      (skip_all),
      .finish        (finish),
      .event_tag     (event_tag),
      .event_stale   (event_stale),
      .event_ready   (event_ready),
      .flush         (flush),
      .block_known   (block_known),
      .block_tag     (block_tag),
      .block_step    (block_step),
      .write_lag     (lane_write_lag[l]),
      .head_valid    (ring_head_valid),
      .head_same     (ring_head_same),
      .head_older    (ring_head_older),
      .head_next     (ring_head_next),
      .head_avail    (ring_head_avail),
      .head_hidden   (ring_head_hidden),
      .event_loss    (event_loss),
      .read_data     (read_data),
      .stamp         (stamp),
      .read_old      (read_old),
      .bank_tag      (bank_tag),
      .bank_loss_in  (bank_loss_chain[l]),
      .bank_loss_out (bank_loss_chain[l+1]),
      .loss_inc_in   (loss_inc_chain[l]),
      .loss_inc_out  (loss_inc_chain[l+1])
    );

    assign lookup_module[l] = read_data[23:16];
    assign lane_write_valid[l]  = write_valid;
    assign lane_write_header[l] = write_header;

    lane_reader u_lane_reader (
      .clk           (clk_core),
      .rst_n         (rst_core_sync_n),
      .stream_enable (stream_enable[2*l +: 2]),
      .word_strobe   (word_strobe),
      .stream_silent (stream_silent[2*l +: 2]),
      .bank_valid    (bank_valid),
      .bank_seq      (bank_seq),
      .bank_tag      (bank_tag),
      .bank_stale    (bank_stale),
      .packer_seq    (packer_seq),
      .match_count   (match_count[l]),
      .map_hold      (map_hold),
      .head_valid    (ring_head_valid),
      .head_same     (ring_head_same),
      .head_older    (ring_head_older),
      .head_next     (ring_head_next),
      .head_avail    (ring_head_avail),
      .head_hidden   (ring_head_hidden),
      .event_loss    (event_loss),
      .read_data     (read_data),
      .read_enable   (read_enable),
      .read_stream   (read_stream),
      .skip_next     (skip_next),
      .skip_all      (skip_all),
      .finish        (finish),
      .event_tag     (event_tag),
      .event_stale   (event_stale),
      .event_ready   (event_ready),
      .flush         (flush),
      .lookup_enable (lookup_enable[l]),
      .pipe_valid    (pipe_valid),
      .pipe_marker   (pipe_marker),
      .pipe_event    (pipe_event),
      .pipe_loss     (pipe_loss),
      .pipe_data     (pipe_data),
      .read_old      (read_old),
      .pipe_old      (pipe_old)
    );

    coordinate u_coordinate (
      .clk         (clk_core),
      .rst_n       (rst_core_sync_n),
      .pipe_valid  (pipe_valid),
      .pipe_marker (pipe_marker),
      .pipe_event  (pipe_event),
      .pipe_loss   (pipe_loss),
      .pipe_data   (pipe_data),
      .pipe_old    (pipe_old),
      .eta_base    (eta_base[l]),
      .phi_base    (phi_base[l]),
      .tok_valid   (tok_valid[l]),
      .tok_marker  (tok_marker[l]),
      .tok_event   (tok_event[l]),
      .tok_loss    (tok_loss[l]),
      .tok_hit     (tok_hit[l]),
      .tok_stamp   (tok_stamp[l]),
      .tok_old     (tok_old[l]),
      .tok_eta     (tok_eta[l]),
      .tok_phi     (tok_phi[l])
    );

  end

  // Newest crossing of the block, for the age of every held crossing
  crossing_tracker u_crossing_tracker (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .write_valid  (lane_write_valid),
    .write_header (lane_write_header),
    .write_lag    (lane_write_lag),
    .newest_known (block_known),
    .newest_tag   (block_tag),
    .newest_step  (block_step)
  );

  module_map u_module_map (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .lookup_module (lookup_module),
    .lookup_enable (lookup_enable),
    .eta_base      (eta_base),
    .phi_base      (phi_base),
    .map_req       (map_req),
    .map_we        (map_we),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .map_hold      (map_hold),
    .map_ack       (map_ack),
    .map_rdata     (map_rdata)
  );

  // ==========================================================================
  // Match side: seeds, windows, compare, crossbar, queues, packer
  // ==========================================================================

  logic                             table_write;
  logic [7:0]                       table_write_addr;
  logic [31:0]                      table_write_data;
  logic                             table_read;
  logic [7:0]                       table_read_addr;
  logic [31:0]                      table_read_data;
  logic                             desc_ready;
  logic [7:0]                       desc_base;
  logic [7:0]                       desc_tag;
  logic [4:0]                       desc_count;
  logic                             desc_stale;
  logic [1:0]                       desc_seq;
  logic                             desc_release;
  logic [1:0][WINDOWS-1:0][31:0]    bank_window;
  logic [1:0][WINDOWS-1:0]          bank_enable;
  logic [1:0][WINDOWS-1:0]          bank_wrap;
  logic [3:0]                       head_valid;
  logic [3:0]                       head_marker;
  logic [3:0]                       head_event;
  logic [3:0]                       head_next_event;
  logic [3:0]                       head_loss;
  logic [3:0]                       head_any;
  logic [3:0][WINDOWS-1:0]          head_match;
  logic [3:0][23:0]                 head_hit;
  logic [3:0][8:0]                  head_stamp;
  logic [3:0]                       head_old;
  logic [3:0]                       head_take;
  logic [WINDOWS-1:0][3:0]          queue_offer;
  logic [WINDOWS-1:0][3:0]          queue_write;
  logic [WINDOWS-1:0][3:0]          queue_room_current;
  logic [WINDOWS-1:0][3:0]          queue_room_next;
  logic [WINDOWS-1:0]               queue_holds;
  logic [WINDOWS-1:0][23:0]         queue_head;
  logic [WINDOWS-1:0]               queue_take;
  logic [3:0]                       marker_valid;
  logic [3:0]                       marker_event;
  logic [3:0]                       marker_loss;

  seed_loader #(.WINDOWS(WINDOWS)) u_seed_loader (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .seed_data    (seed_data),
    .seed_valid   (seed_valid),
    .seed_ready   (seed_ready),
    .table_write  (table_write),
    .table_addr   (table_write_addr),
    .table_wdata  (table_write_data),
    .desc_ready   (desc_ready),
    .desc_base    (desc_base),
    .desc_tag     (desc_tag),
    .desc_count   (desc_count),
    .desc_stale   (desc_stale),
    .desc_seq     (desc_seq),
    .desc_release (desc_release),
    .slots_held   (slots_held)
  );

  window_table u_window_table (
    .clk          (clk_core),
    .write_enable (table_write),
    .write_addr   (table_write_addr),
    .write_data   (table_write_data),
    .read_enable  (table_read),
    .read_addr    (table_read_addr),
    .read_data    (table_read_data)
  );

  window_loader #(.WINDOWS(WINDOWS)) u_window_loader (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .desc_ready      (desc_ready),
    .desc_base       (desc_base),
    .desc_tag        (desc_tag),
    .desc_count      (desc_count),
    .desc_stale      (desc_stale),
    .desc_seq        (desc_seq),
    .desc_release    (desc_release),
    .table_read      (table_read),
    .table_read_addr (table_read_addr),
    .table_read_data (table_read_data),
    .tok_valid       (tok_valid),
    .tok_marker      (tok_marker),
    .tok_event       (tok_event),
    .packer_seq      (packer_seq),
    .packer_open     (packer_open),
    .bank_valid      (bank_valid),
    .bank_seq        (bank_seq),
    .bank_tag        (bank_tag),
    .bank_stale      (bank_stale),
    .bank_window     (bank_window),
    .bank_enable     (bank_enable),
    .bank_wrap       (bank_wrap)
  );

  window_compare #(.WINDOWS(WINDOWS)) u_window_compare (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .tok_valid     (tok_valid),
    .tok_marker    (tok_marker),
    .tok_event     (tok_event),
    .tok_loss      (tok_loss),
    .tok_hit       (tok_hit),
    .tok_stamp     (tok_stamp),
    .tok_old       (tok_old),
    .stamp         (stamp),
    .tok_eta       (tok_eta),
    .tok_phi       (tok_phi),
    .bank_window   (bank_window),
    .bank_enable   (bank_enable),
    .bank_wrap     (bank_wrap),
    .event_closed  (event_closed),
    .head_take     (head_take),
    .head_valid    (head_valid),
    .head_marker   (head_marker),
    .head_event    (head_event),
    .head_next_event (head_next_event),
    .head_loss     (head_loss),
    .head_any      (head_any),
    .head_match    (head_match),
    .head_hit      (head_hit),
    .head_stamp    (head_stamp),
    .head_old      (head_old),
    .match_count   (match_count),
    .compared_inc  (compared_inc)
  );

  seed_crossbar #(.WINDOWS(WINDOWS)) u_seed_crossbar (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .head_valid    (head_valid),
    .head_marker   (head_marker),
    .head_event    (head_event),
    .head_next_event (head_next_event),
    .head_loss     (head_loss),
    .head_any      (head_any),
    .head_match    (head_match),
    .head_stamp    (head_stamp),
    .head_old      (head_old),
    .stamp         (stamp),
    .queue_room_current (queue_room_current),
    .queue_room_next    (queue_room_next),
    .queue_offer   (queue_offer),
    .queue_write   (queue_write),
    .head_take     (head_take),
    .marker_valid  (marker_valid),
    .marker_event  (marker_event),
    .marker_loss   (marker_loss),
    .accepted_inc  (accepted_inc),
    .lat_valid     (lat_valid),
    .lat_cycles    (lat_cycles)
  );

  // Queue reset
  // The queues lie at the east edge, far from the core reset synchronizer,
  // so their reset is released by a local stage two core cycles later. No
  // hit reaches the crossbar that early after a reset.
  logic rst_queue_n;

  reset_sync u_queue_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_n_out (rst_queue_n)
  );

  for (genvar q = 0; q < WINDOWS; q++) begin : g_seed
    seed_queue u_queue (
      .clk           (clk_core),
      .rst_n         (rst_queue_n),
      .scan_en       (scan_en),
      .lane_hit      (head_hit),
      .lane_event    (head_event),
      .offer         (queue_offer[q]),
      .write         (queue_write[q]),
      .take          (queue_take[q]),
      .event_closed  (event_closed),
      .room_current  (queue_room_current[q]),
      .room_next     (queue_room_next[q]),
      .holds_current (queue_holds[q]),
      .head_hit      (queue_head[q])
    );
  end

  event_packer #(.WINDOWS(WINDOWS)) u_event_packer (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .quarter_edge  (quarter_edge),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_sync_n),
    .bank_valid    (bank_valid),
    .bank_seq      (bank_seq),
    .bank_tag      (bank_tag),
    .bank_stale    (bank_stale),
    .bank_loss     (bank_loss),
    .marker_valid  (marker_valid),
    .marker_event  (marker_event),
    .marker_loss   (marker_loss),
    .queue_holds   (queue_holds),
    .queue_head    (queue_head),
    .queue_take    (queue_take),
    .packer_seq    (packer_seq),
    .packer_open   (packer_open),
    .event_closed  (event_closed),
    .up_data       (up_data),
    .up_valid      (up_valid)
  );

  // ==========================================================================
  // Register ring and control registers
  // ==========================================================================

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  ring_interface u_ring_interface (
    .clk_ring       (clk_ring_int),
    .rst_ring_n     (rst_ring_sync_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  control_registers #(.WINDOWS(WINDOWS)) u_control_registers (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .map_req       (map_req),
    .map_we        (map_we),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .map_ack       (map_ack),
    .map_rdata     (map_rdata),
    .stream_enable (stream_enable),
    .stream_silent (stream_silent),
    .compared_inc  (compared_inc),
    .accepted_inc  (accepted_inc),
    .loss_inc      (loss_inc),
    .event_closed  (event_closed),
    .lat_valid     (lat_valid),
    .lat_cycles    (lat_cycles)
  );

endmodule
