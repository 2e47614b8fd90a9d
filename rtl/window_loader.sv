// ============================================================================
// window_loader.sv
// Two window banks loaded from the window table
// ============================================================================

module window_loader #(
  parameter int WINDOWS = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             desc_ready,
  input  logic [7:0]                       desc_base,
  input  logic [7:0]                       desc_tag,
  input  logic [4:0]                       desc_count,
  input  logic                             desc_stale,
  input  logic [1:0]                       desc_seq,
  output logic                             desc_release,

  output logic                             table_read,
  output logic [7:0]                       table_read_addr,
  input  logic [31:0]                      table_read_data,

  input  logic [3:0]                       tok_valid,
  input  logic [3:0]                       tok_marker,
  input  logic [3:0]                       tok_event,
  input  logic [1:0]                       packer_seq,
  input  logic                             packer_open,

  output logic [1:0]                       bank_valid,
  output logic [1:0][1:0]                  bank_seq,
  output logic [1:0][7:0]                  bank_tag,
  output logic [1:0]                       bank_stale,
  output logic [1:0][WINDOWS-1:0][31:0]    bank_window,
  output logic [1:0][WINDOWS-1:0]          bank_enable,
  output logic [1:0][WINDOWS-1:0]          bank_wrap
);

  // ==========================================================================
  // Load start
  // ==========================================================================

  logic       busy;
  logic       load_start;
  logic       load_empty;
  logic       load_bank;

  assign load_start   = ~busy & desc_ready & ~bank_valid[desc_seq[0]];
  assign load_empty   = (desc_count == 5'd0);

  // ==========================================================================
  // Table reads
  // ==========================================================================

  logic       reading;
  logic [7:0] read_base;
  logic [4:0] read_index;
  logic [4:0] read_count;
  logic       read_last;

  assign read_last       = (read_index + 5'd1 == read_count);
  assign table_read      = reading;
  assign table_read_addr = read_base | {3'd0, read_index};

  // SRAM output is registered with no logic in front of it
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= table_read_data;
  end

  logic       issued_valid;
  logic       issued_last;
  logic [4:0] issued_index;
  logic       fill_valid;
  logic       fill_last;
  logic [4:0] fill_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      load_bank    <= 1'b0;
      reading      <= 1'b0;
      read_base    <= 8'd0;
      read_index   <= 5'd0;
      read_count   <= 5'd0;
      issued_valid <= 1'b0;
      issued_last  <= 1'b0;
      issued_index <= 5'd0;
      fill_valid   <= 1'b0;
      fill_last    <= 1'b0;
      fill_index   <= 5'd0;
    end else begin
      if (load_start) begin
        busy       <= ~load_empty;
        load_bank  <= desc_seq[0];
        reading    <= ~load_empty;
        read_base  <= desc_base;
        read_index <= 5'd0;
        read_count <= desc_count;
      end else if (reading) begin
        read_index <= read_index + 5'd1;
        if (read_last)
          reading <= 1'b0;
      end
      if (fill_valid & fill_last)
        busy <= 1'b0;

      issued_valid <= reading;
      issued_last  <= reading & read_last;
      issued_index <= read_index;
      fill_valid   <= issued_valid;
      fill_last    <= issued_last;
      fill_index   <= issued_index;
    end
  end

  assign desc_release = (load_start & load_empty) | (fill_valid & fill_last);

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [WINDOWS-1:0] window_enable;

  for (genvar window = 0; window < WINDOWS; window++) begin : g_enable
    assign window_enable[window] = (5'(window) < desc_count);
  end

  // A bank is held until the packer has opened its event as well, because
  // the packer takes the header tag and loss from the bank.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [3:0] marker_seen;
    logic       bank_start;
    logic       bank_fill;
    logic       bank_done;

    assign bank_start = load_start & (desc_seq[0] == bank[0]);
    assign bank_fill  = fill_valid & (load_bank == bank[0]);
    assign bank_done  = bank_valid[bank] & (&marker_seen) & packer_open & (packer_seq == bank_seq[bank]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        marker_seen       <= 4'd0;
        bank_valid[bank]  <= 1'b0;
        bank_seq[bank]    <= 2'd0;
        bank_tag[bank]    <= 8'd0;
        bank_stale[bank]  <= 1'b0;
        bank_enable[bank] <= '0;
      end else begin
        if (bank_done) begin
          marker_seen      <= 4'd0;
          bank_valid[bank] <= 1'b0;
        end else begin
          marker_seen <= marker_seen | (tok_valid & tok_marker & (bank[0] ? tok_event : ~tok_event));
        end
        if (bank_start) begin
          bank_seq[bank]    <= desc_seq;
          bank_tag[bank]    <= desc_tag;
          bank_stale[bank]  <= desc_stale;
          bank_enable[bank] <= window_enable;
          if (load_empty)
            bank_valid[bank] <= 1'b1;
        end
        if (bank_fill & fill_last)
          bank_valid[bank] <= 1'b1;
      end
    end

    for (genvar window = 0; window < WINDOWS; window++) begin : g_window
      always_ff @(posedge clk) begin
        if (bank_fill & (fill_index == 5'(window))) begin
          bank_window[bank][window] <= read_data;
          bank_wrap[bank][window]   <= (read_data[15:8] > read_data[7:0]);
        end
      end
    end
  end

endmodule
