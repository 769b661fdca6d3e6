// ============================================================================
// acq_sdram_replay.sv : SDRAM capture and replay, both clock domains
// ============================================================================

module acq_sdram_replay
  import acq_sdram_pkg::*;
#(
  parameter int CARRIERS    = 4,
  parameter int PAGES       = BUFFER_PAGES,
  parameter int POWER_UP_PS = 200_000_000
) (
  input  logic                          clk_dp,
  input  logic                          rst_dp,
  input  logic                          clk_sdram,
  input  logic                          rst_sdram,

  // registers (clk_dp)
  input  logic                          capture_enable,
  input  logic [1:0]                    capture_carrier,
  input  logic                          replay_start,
  input  logic                          replay_stop,
  input  logic [31:0]                   replay_start_page,
  input  logic                          host_go,
  input  logic                          host_write,
  input  logic [23:0]                   host_address,
  input  logic [15:0]                   host_wdata,
  input  logic                          seam_latch,
  input  logic [6:0]                    seam_index,

  output logic [4:0]                    sdram_status,
  output logic [31:0]                   capture_front,
  output logic [31:0]                   capture_overruns,
  output logic [31:0]                   seam_head,
  output logic [31:0]                   seam_drops,
  output logic [5:0]                    replay_status,
  output logic [31:0]                   replay_page,
  output logic [31:0]                   replay_seams,
  output logic                          replay_done,
  output logic                          host_busy,
  output logic                          host_aborted,
  output logic [15:0]                   host_rdata,
  output logic [47:0]                   seam_count,
  output logic [31:0]                   seam_start,
  output logic [31:0]                   seam_end,
  output logic [31:0]                   seam_info,

  // carriers (clk_dp)
  input  logic [CARRIERS-1:0]           carrier_enable,
  input  logic [CARRIERS-1:0][1:0]      carrier_rate,
  input  logic [7:0]                    epoch,
  input  logic                          epoch_restart,
  input  logic                          fault_drain,
  input  logic                          clock_fault,
  input  logic [CARRIERS-1:0]           buffers_free,
  input  logic [CARRIERS-1:0]           live_valid,
  input  logic [CARRIERS-1:0]           live_first,
  input  logic [CARRIERS-1:0][47:0]     live_tag,
  input  logic [CARRIERS-1:0][15:0]     live_i,
  input  logic [CARRIERS-1:0][15:0]     live_q,

  output logic [CARRIERS-1:0]           replay_active,
  output logic [CARRIERS-1:0]           replay_stream,
  output logic [CARRIERS-1:0]           replay_drain,
  output logic [CARRIERS-1:0]           replay_restart,
  output logic                          replay_valid,
  output logic                          replay_first,
  output logic [47:0]                   replay_tag,
  output logic [15:0]                   replay_i,
  output logic [15:0]                   replay_q,
  output logic [7:0]                    replay_epoch,

  // I/O cells (clk_sdram)
  output logic                          sdram_cke,
  output logic                          sdram_cs_n,
  output logic                          sdram_ras_n,
  output logic                          sdram_cas_n,
  output logic                          sdram_we_n,
  output logic [12:0]                   sdram_a,
  output logic [1:0]                    sdram_ba,
  output logic [1:0]                    sdram_dqm,
  output logic [15:0]                   sdram_dq_out,
  output logic                          sdram_dq_oe,
  input  logic [15:0]                   sdram_dq_in
);

  // --------------------------------------------------------------------------
  // Link reset
  // --------------------------------------------------------------------------

  // A clk_sdram reset holds the link until clk_dp has seen it, so that clk_dp
  // can end the segment, the replay and the host access before either side
  // runs again. The link reset is the OR of both domains' causes, asserted
  // at once and released into each domain through its own synchronizer.
  logic link_rst;
  logic sdram_hold;
  logic dp_link_rst, sd_link_rst;
  logic dp_seen_meta, dp_seen_sync, dp_seen;

  always_ff @(posedge clk_sdram or posedge rst_sdram)
    if (rst_sdram)    sdram_hold <= 1'b1;
    else if (dp_seen) sdram_hold <= 1'b0;

  // Every synchronizer of the unit ends in a flop whose single load is
  // another flop, so that no logic follows a long hop from it.
  always_ff @(posedge clk_sdram) begin
    dp_seen_meta <= dp_link_rst;
    dp_seen_sync <= dp_seen_meta;
    dp_seen      <= dp_seen_sync;
  end

  assign link_rst = rst_dp || sdram_hold;

  acq_reset_sync dp_link_reset (.clk(clk_dp),    .arst(link_rst), .rst(dp_link_rst));
  acq_reset_sync sd_link_reset (.clk(clk_sdram), .arst(link_rst), .rst(sd_link_rst));

  // --------------------------------------------------------------------------
  // SDRAM state seen in clk_dp
  // --------------------------------------------------------------------------

  logic init_done;
  logic init_meta, init_sync, init_seen;
  logic sdram_in_reset;
  logic link_ready;

  always_ff @(posedge clk_dp) begin
    init_meta <= init_done;
    init_sync <= init_meta;
    init_seen <= init_sync;
  end

  acq_reset_sync sdram_reset_seen (.clk(clk_dp), .arst(rst_sdram), .rst(sdram_in_reset));

  assign link_ready = init_seen && !dp_link_rst;

  // --------------------------------------------------------------------------
  // Capture and seam table (clk_dp)
  // --------------------------------------------------------------------------

  logic        sample_write;
  logic [9:0]  sample_level;
  logic [31:0] sample_data;
  logic        page_write;
  logic [40:0] page_data;
  logic [4:0]  page_level;
  logic        capturing, front_filling;
  logic [31:0] seam_last;
  logic        entry_request, entry_done;
  logic [6:0]  entry_index;
  seam_entry_t entry, latched;
  logic        latched_valid;
  logic        close_valid;
  logic [31:0] close_segment, close_finish;
  logic [8:0]  close_last;

  acq_sdram_capture #(.CARRIERS(CARRIERS)) capture (
    .clk             (clk_dp),
    .rst             (rst_dp),
    .link_ready      (link_ready),
    .link_lost       (dp_link_rst),
    .capture_enable  (capture_enable),
    .capture_carrier (capture_carrier),
    .carrier_enable  (carrier_enable),
    .carrier_rate    (carrier_rate),
    .epoch           (epoch),
    .epoch_restart   (epoch_restart),
    .fault_drain     (fault_drain),
    .live_valid      (live_valid),
    .live_first      (live_first),
    .live_tag        (live_tag),
    .live_i          (live_i),
    .live_q          (live_q),
    .sample_write    (sample_write),
    .sample_data     (sample_data),
    .sample_level    (sample_level),
    .page_write      (page_write),
    .page_data       (page_data),
    .page_level      (page_level),
    .capturing       (capturing),
    .front           (capture_front),
    .front_filling   (front_filling),
    .seam_head       (seam_head),
    .seam_last       (seam_last),
    .seam_drops      (seam_drops),
    .overruns        (capture_overruns),
    .entry_request   (entry_request),
    .entry_index     (entry_index),
    .entry_done      (entry_done),
    .entry           (entry),
    .close_valid     (close_valid),
    .close_segment   (close_segment),
    .close_finish    (close_finish),
    .close_last      (close_last),
    .latch_request   (seam_latch),
    .latch_index     (seam_index),
    .latched         (latched),
    .latched_valid   (latched_valid)
  );

  assign seam_count = latched.count;
  assign seam_start = latched.start;
  assign seam_end   = latched.finish;
  assign seam_info  = {latched_valid, latched.closed, 9'd0, latched.last, latched.carrier,
                       latched.rate, latched.epoch};

  // --------------------------------------------------------------------------
  // Presenter (clk_dp)
  // --------------------------------------------------------------------------

  logic                    control_send, control_idle;
  logic [CONTROL_BITS-1:0] control_data;
  logic                    notice_pending, notice_accept;
  logic [NOTICE_BITS-1:0]  notice_data;
  logic                    replay_fifo_valid, replay_fifo_read, replay_fifo_flush;
  logic [31:0]             replay_fifo_data;
  logic                    replaying, stopping;
  logic [3:0]              cause;

  acq_sdram_presenter #(.CARRIERS(CARRIERS), .PAGES(PAGES)) presenter (
    .clk            (clk_dp),
    .rst            (rst_dp),
    .link_lost      (dp_link_rst),
    .replay_start   (replay_start),
    .replay_stop    (replay_stop),
    .start_page     (replay_start_page),
    .carrier_enable (carrier_enable),
    .carrier_rate   (carrier_rate),
    .clock_fault    (clock_fault),
    .epoch_restart  (epoch_restart),
    .buffers_free   (buffers_free),
    .front          (capture_front),
    .front_filling  (front_filling),
    .seam_head      (seam_head),
    .seam_last      (seam_last),
    .entry_request  (entry_request),
    .entry_index    (entry_index),
    .entry_done     (entry_done),
    .entry          (entry),
    .close_valid    (close_valid),
    .close_segment  (close_segment),
    .close_finish   (close_finish),
    .close_last     (close_last),
    .control_send   (control_send),
    .control_data   (control_data),
    .control_idle   (control_idle),
    .notice_pending (notice_pending),
    .notice_data    (notice_data),
    .notice_accept  (notice_accept),
    .fifo_valid     (replay_fifo_valid),
    .fifo_data      (replay_fifo_data),
    .fifo_read      (replay_fifo_read),
    .fifo_flush     (replay_fifo_flush),
    .replay_active  (replay_active),
    .replay_stream  (replay_stream),
    .replay_drain   (replay_drain),
    .replay_restart (replay_restart),
    .replay_valid   (replay_valid),
    .replay_first   (replay_first),
    .replay_tag     (replay_tag),
    .replay_i       (replay_i),
    .replay_q       (replay_q),
    .replay_epoch   (replay_epoch),
    .replaying      (replaying),
    .stopping       (stopping),
    .cause          (cause),
    .replay_page    (replay_page),
    .replay_seams   (replay_seams),
    .replay_done    (replay_done)
  );

  assign replay_status = {stopping, replaying, cause};
  assign sdram_status  = {stopping, replaying, capturing, sdram_in_reset, init_seen};

  // --------------------------------------------------------------------------
  // Host word access (clk_dp)
  // --------------------------------------------------------------------------

  logic                 host_send, host_idle, host_done;
  logic [HOST_BITS-1:0] host_send_data;
  logic [15:0]          host_done_data;
  logic                 host_pending_dp;
  logic                 host_read_issued;

  assign host_send      = host_go && !host_busy;
  assign host_send_data = {host_write, host_address, host_wdata};
  assign host_busy      = host_pending_dp || !host_idle;

  always_ff @(posedge clk_dp) begin
    host_aborted <= 1'b0;
    if (rst_dp) begin
      host_pending_dp <= 1'b0;
      host_rdata      <= '0;
    end else if (dp_link_rst) begin
      host_aborted    <= host_pending_dp;
      host_pending_dp <= 1'b0;
    end else begin
      if (host_send) begin
        host_pending_dp  <= 1'b1;
        host_read_issued <= !host_write;
      end
      if (host_done) begin
        host_pending_dp <= 1'b0;
        if (host_read_issued)
          host_rdata <= host_done_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic        sd_sample_valid, sd_sample_read;
  logic [31:0] sd_sample_data;
  logic [9:0]  sd_sample_level;
  logic        sd_page_valid, sd_page_read;
  logic [40:0] sd_page_data;
  logic        sd_replay_write;
  logic [31:0] sd_replay_data;
  logic [9:0]  sd_replay_level;
  logic        replay_fifo_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  acq_async_fifo #(.WIDTH(32), .ADDR_BITS(9)) capture_fifo (
    .rst         (link_rst),
    .wr_clk      (clk_dp),
    .wr_en       (sample_write),
    .wr_data     (sample_data),
    .wr_ready    (),
    .wr_in_reset (),
    .wr_level    (sample_level),
    .rd_clk      (clk_sdram),
    .rd_en       (sd_sample_read),
    .rd_data     (sd_sample_data),
    .rd_valid    (sd_sample_valid),
    .rd_in_reset (),
    .rd_level    (sd_sample_level)
  );

  acq_async_fifo #(.WIDTH(41), .ADDR_BITS(4)) page_fifo (
    .rst         (link_rst),
    .wr_clk      (clk_dp),
    .wr_en       (page_write),
    .wr_data     (page_data),
    .wr_ready    (),
    .wr_in_reset (),
    .wr_level    (page_level),
    .rd_clk      (clk_sdram),
    .rd_en       (sd_page_read),
    .rd_data     (sd_page_data),
    .rd_valid    (sd_page_valid),
    .rd_in_reset (),
    .rd_level    ()
  );

  // The replay FIFO is also reset by clk_dp once a stop is acknowledged.
  assign replay_fifo_rst = link_rst || replay_fifo_flush;

  acq_async_fifo #(.WIDTH(32), .ADDR_BITS(9)) replay_fifo (
    .rst         (replay_fifo_rst),
    .wr_clk      (clk_sdram),
    .wr_en       (sd_replay_write),
    .wr_data     (sd_replay_data),
    .wr_ready    (),
    .wr_in_reset (),
    .wr_level    (sd_replay_level),
    .rd_clk      (clk_dp),
    .rd_en       (replay_fifo_read),
    .rd_data     (replay_fifo_data),
    .rd_valid    (replay_fifo_valid),
    .rd_in_reset (),
    .rd_level    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic                    sd_control_pending, sd_control_accept;
  logic [CONTROL_BITS-1:0] sd_control_data;
  logic                    sd_notice_send, sd_notice_idle;
  logic [NOTICE_BITS-1:0]  sd_notice_data;
  logic                    sd_host_pending, sd_host_accept;
  logic [HOST_BITS-1:0]    sd_host_request;
  logic [15:0]             sd_host_return;

  /* verilator lint_off PINCONNECTEMPTY */
  acq_sdram_handshake #(.REQUEST_BITS(CONTROL_BITS), .RETURN_BITS(1)) control_crossing (
    .source_clk   (clk_dp),
    .source_rst   (dp_link_rst),
    .send         (control_send),
    .send_data    (control_data),
    .source_idle  (control_idle),
    .done         (),
    .done_data    (),
    .target_clk   (clk_sdram),
    .target_rst   (sd_link_rst),
    .pending      (sd_control_pending),
    .request_data (sd_control_data),
    .accept       (sd_control_accept),
    .accept_data  (1'b0)
  );

  acq_sdram_handshake #(.REQUEST_BITS(NOTICE_BITS), .RETURN_BITS(1)) notice_crossing (
    .source_clk   (clk_sdram),
    .source_rst   (sd_link_rst),
    .send         (sd_notice_send),
    .send_data    (sd_notice_data),
    .source_idle  (sd_notice_idle),
    .done         (),
    .done_data    (),
    .target_clk   (clk_dp),
    .target_rst   (dp_link_rst),
    .pending      (notice_pending),
    .request_data (notice_data),
    .accept       (notice_accept),
    .accept_data  (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  acq_sdram_handshake #(.REQUEST_BITS(HOST_BITS), .RETURN_BITS(16)) host_crossing (
    .source_clk   (clk_dp),
    .source_rst   (dp_link_rst),
    .send         (host_send),
    .send_data    (host_send_data),
    .source_idle  (host_idle),
    .done         (host_done),
    .done_data    (host_done_data),
    .target_clk   (clk_sdram),
    .target_rst   (sd_link_rst),
    .pending      (sd_host_pending),
    .request_data (sd_host_request),
    .accept       (sd_host_accept),
    .accept_data  (sd_host_return)
  );

  // --------------------------------------------------------------------------
  // Scheduler and controller (clk_sdram)
  // --------------------------------------------------------------------------

  logic        command_valid, command_ready, command_write;
  logic [23:0] command_address;
  logic [9:0]  command_length;
  logic        write_ready, read_valid;
  logic [15:0] write_data, read_data;
  logic        write_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] completed;
  /* verilator lint_on UNUSEDSIGNAL */

  acq_sdram_scheduler #(.PAGES(PAGES)) scheduler (
    .clk             (clk_sdram),
    .rst             (rst_sdram),
    .link_rst        (sd_link_rst),
    .init_done       (init_done),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_write   (command_write),
    .command_address (command_address),
    .command_length  (command_length),
    .write_ready     (write_ready),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .sample_valid    (sd_sample_valid),
    .sample_data     (sd_sample_data),
    .sample_level    (sd_sample_level),
    .sample_read     (sd_sample_read),
    .page_valid      (sd_page_valid),
    .page_data       (sd_page_data),
    .page_read       (sd_page_read),
    .replay_write    (sd_replay_write),
    .replay_data     (sd_replay_data),
    .replay_level    (sd_replay_level),
    .control_pending (sd_control_pending),
    .control_data    (sd_control_data),
    .control_accept  (sd_control_accept),
    .notice_send     (sd_notice_send),
    .notice_data     (sd_notice_data),
    .notice_idle     (sd_notice_idle),
    .host_pending    (sd_host_pending),
    .host_request    (sd_host_request),
    .host_accept     (sd_host_accept),
    .host_return     (sd_host_return),
    .completed       (completed)
  );

  acq_sdram_ctrl #(.POWER_UP_PS(POWER_UP_PS)) controller (
    .clk             (clk_sdram),
    .rst             (rst_sdram),
    .init_done       (init_done),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_write   (command_write),
    .command_address (command_address),
    .command_length  (command_length),
    .write_ready     (write_ready),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_a         (sdram_a),
    .sdram_ba        (sdram_ba),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_oe     (sdram_dq_oe),
    .sdram_dq_in     (sdram_dq_in)
  );

endmodule
