// ============================================================================
// acq_core.sv : Acquisition core between the I/O ring's registers
// ============================================================================

module acq_core
  import acq_pkg::*;
(
  // ADC domain
  input  logic                 clk_adc,
  input  logic                 rst_adc,
  input  logic [ADC_BITS-1:0]  adc_i,
  input  logic [ADC_BITS-1:0]  adc_q,
  output logic                 adc_hold,

  // datapath domain
  input  logic                 clk_dp,
  input  logic                 rst_dp,

  // link domain
  input  logic                 clk_link,
  input  logic                 rst_link,
  output logic [7:0]           link_data,
  output logic                 link_fs,

  // SDRAM domain and pins, through their I/O registers in clk_sdram
  input  logic                 clk_sdram,
  input  logic                 rst_sdram,
  output logic                 sdram_cke,
  output logic                 sdram_cs_n,
  output logic                 sdram_ras_n,
  output logic                 sdram_cas_n,
  output logic                 sdram_we_n,
  output logic [12:0]          sdram_a,
  output logic [1:0]           sdram_ba,
  output logic [1:0]           sdram_dqm,
  output logic [15:0]          sdram_dq_out,
  output logic                 sdram_dq_oe,
  input  logic [15:0]          sdram_dq_in,

  // PLL lock, asynchronous
  input  logic                 pll_a_locked,
  input  logic                 pll_b_locked,

  // host
  input  logic                 rst_chip,
  input  logic                 spi_sclk,
  input  logic                 spi_cs_n,
  input  logic                 spi_mosi,
  output logic                 spi_miso,
  output logic                 irq
);

  localparam int CARRIERS = 4;

  // --------------------------------------------------------------------------
  // Reset copies
  // --------------------------------------------------------------------------

  // The large datapath units take registered copies of rst_dp, one each, so
  // that no single reset net spans the die. They leave reset one cycle after
  // the units on rst_dp, which send them nothing in that cycle. The flow marks
  // the copies keep, because synthesis would otherwise merge them, and each
  // carrier's copy has a process of its own, because synthesis folds the
  // equal bits of one register into one flip-flop even when it is kept.
  logic [CARRIERS-1:0] rst_channelizer;
  logic [CARRIERS-1:0] rst_search;
  logic                rst_header_test;
  logic                rst_symbol_path;

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : reset_copies
    always_ff @(posedge clk_dp) begin
      rst_channelizer[carrier] <= rst_dp;
      rst_search[carrier]      <= rst_dp;
    end
  end

  always_ff @(posedge clk_dp) begin
    rst_header_test <= rst_dp;
    rst_symbol_path <= rst_dp;
  end

  // --------------------------------------------------------------------------
  // Clock fault handshake with the carriers
  // --------------------------------------------------------------------------

  logic                  fault_drain;
  logic [CARRIERS-1:0]   buffers_free;

  // --------------------------------------------------------------------------
  // ADC samples into clk_dp
  // --------------------------------------------------------------------------

  logic                         sample_valid;
  logic signed [ADC_BITS-1:0]   sample_i;
  logic signed [ADC_BITS-1:0]   sample_q;
  logic [COUNT_BITS-1:0]        sample_count;
  logic [EPOCH_BITS-1:0]        epoch;
  logic                         epoch_restart;
  logic                         epoch_restart_next;
  logic                         slip;

  acq_adc_input adc_input (
    .clk_adc            (clk_adc),
    .rst_adc            (rst_adc),
    .adc_i              (adc_i),
    .adc_q              (adc_q),
    .clk                (clk_dp),
    .rst                (rst_dp),
    .hold               (adc_hold),
    .sample_valid       (sample_valid),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_count       (sample_count),
    .epoch              (epoch),
    .epoch_restart      (epoch_restart),
    .epoch_restart_next (epoch_restart_next),
    .slip               (slip)
  );

  // --------------------------------------------------------------------------
  // Epoch restart copies
  // --------------------------------------------------------------------------

  // The units that spread over the die take their own copies of
  // epoch_restart, loaded from its next value, so they act in the same cycle
  // and each copy is placed by its loads. They are kept as the reset copies.
  logic [CARRIERS-1:0] restart_channelizer;
  logic [CARRIERS-1:0] restart_search;
  logic [CARRIERS-1:0] restart_symbols;
  logic                restart_lock_queue;
  logic                restart_replay;

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : restart_copies
    always_ff @(posedge clk_dp) begin
      restart_channelizer[carrier] <= epoch_restart_next;
      restart_search[carrier]      <= epoch_restart_next;
      restart_symbols[carrier]     <= epoch_restart_next;
    end
  end

  always_ff @(posedge clk_dp) begin
    restart_lock_queue <= epoch_restart_next;
    restart_replay     <= epoch_restart_next;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_dp)
    assert ({restart_channelizer, restart_search, restart_symbols, restart_lock_queue, restart_replay}
            == {(3 * CARRIERS + 2){epoch_restart}})
      else $error("epoch restart copies apart from epoch_restart");
`endif

  // --------------------------------------------------------------------------
  // Clock monitor
  // --------------------------------------------------------------------------

  logic                   clock_fault;
  logic                   clock_fault_next;
  logic                   clock_fault_replay;
  logic                   clock_fault_event;
  logic                   slip_seen;
  logic                   status_valid;
  logic                   status_ready;
  logic [7:0]             status_flags;
  logic [EPOCH_BITS-1:0]  status_epoch;
  logic [COUNT_BITS-1:0]  status_count;

  acq_clock_monitor #(.CARRIERS(CARRIERS)) clock_monitor (
    .clk_adc       (clk_adc),
    .rst_adc       (rst_adc),
    .clk           (clk_dp),
    .rst           (rst_dp),
    .slip          (slip),
    .sample_valid  (sample_valid),
    .sample_count  (sample_count),
    .epoch         (epoch),
    .epoch_restart (epoch_restart),
    .buffers_free  (buffers_free),
    .hold          (adc_hold),
    .hold_next     (clock_fault_next),
    .fault_event   (clock_fault_event),
    .fault_drain   (fault_drain),
    .slip_seen     (slip_seen),
    .status_valid  (status_valid),
    .status_ready  (status_ready),
    .status_flags  (status_flags),
    .status_epoch  (status_epoch),
    .status_count  (status_count)
  );

  assign clock_fault = adc_hold;

  // The SDRAM replay lies across the die from the clock monitor and stops its
  // session in the cycle of a fault, so it takes a kept copy of the hold,
  // loaded from the monitor's next value and equal to the hold in every cycle.
  always_ff @(posedge clk_dp)
    clock_fault_replay <= clock_fault_next;

`ifndef SYNTHESIS
  always_ff @(posedge clk_dp)
    assert (clock_fault_replay == clock_fault)
      else $error("replay's copy of the clock fault apart from the hold");
`endif

  // --------------------------------------------------------------------------
  // SDRAM data pins for board checks
  // --------------------------------------------------------------------------

  // Until the SDRAM controller exists, the DQ pins are read through a
  // register. The bits are synchronized one by one, so a read while the bus
  // changes need not be coherent.
  logic [15:0] sdram_dq_meta;
  logic [15:0] sdram_dq_sync;

  always_ff @(posedge clk_dp) begin
    sdram_dq_meta <= sdram_dq_in;
    sdram_dq_sync <= sdram_dq_meta;
  end

  // --------------------------------------------------------------------------
  // SDRAM capture and replay signals
  // --------------------------------------------------------------------------

  logic                            capture_enable, replay_start, replay_stop, replay_done;
  logic [1:0]                      capture_carrier;
  logic [31:0]                     replay_start_page, capture_front, capture_overruns;
  logic [31:0]                     seam_head, seam_drops, replay_page, replay_seams;
  logic                            host_go, host_write, host_busy, host_aborted, seam_latch;
  logic [23:0]                     host_address;
  logic [15:0]                     host_wdata, host_rdata;
  logic [6:0]                      seam_index;
  logic [4:0]                      sdram_status;
  logic [5:0]                      replay_status;
  logic [47:0]                     seam_count;
  logic [31:0]                     seam_start, seam_end, seam_info;

  logic [CARRIERS-1:0]             live_valid, live_first;
  logic [CARRIERS-1:0][47:0]       live_tag;
  logic [CARRIERS-1:0][15:0]       live_i, live_q;
  logic [CARRIERS-1:0]             replay_active, replay_stream, replay_drain, replay_restart;
  logic                            replay_valid, replay_first;
  logic [47:0]                     replay_tag;
  logic [15:0]                     replay_i, replay_q;
  logic [EPOCH_BITS-1:0]           replay_epoch;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic                          request_write;
  logic                          request_read;
  logic [14:0]                   request_address;
  logic [14:0]                   request_address_next;
  logic [31:0]                   request_data;
  logic [31:0]                   read_data;
  logic                          irq_pending;

  logic                          link_test;
  logic [CARRIERS-1:0]           carrier_enable;
  logic [CARRIERS-1:0]           carrier_enable_next;
  logic [CARRIERS-1:0][1:0]      carrier_rate;
  logic [CARRIERS-1:0][31:0]     carrier_ftw;
  logic [CARRIERS-1:0][15:0]     agc_target;
  logic [CARRIERS-1:0][15:0]     agc_gain;
  logic [CARRIERS-1:0][15:0]     sof_threshold;
  logic [5:0]                    num_codewords;
  logic [3:0]                    dump_log2;
  logic [23:0]                   bin_spacing;
  logic [15:0]                   hdr_threshold;

  logic [CARRIERS-1:0][31:0]     count_candidates;
  logic [CARRIERS-1:0][31:0]     count_drops;
  logic [CARRIERS-1:0][31:0]     count_merges;
  logic [CARRIERS-1:0][31:0]     count_overlaps;
  logic [CARRIERS-1:0][31:0]     count_locks;
  logic [CARRIERS-1:0][31:0]     count_rejects;
  logic [CARRIERS-1:0][31:0]     count_late;
  logic [CARRIERS-1:0][31:0]     count_locks_ignored;
  logic [31:0]                   count_decisions;
  logic [31:0]                   count_late_decisions;
  logic [31:0]                   link_drops;
  logic                          link_reset;
  logic                          link_test_active;

  acq_spi spi (
    .spi_sclk             (spi_sclk),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .rst_chip             (rst_chip),
    .clk                  (clk_dp),
    .rst                  (rst_dp),
    .clock_fault          (clock_fault),
    .irq_pending          (irq_pending),
    .request_write        (request_write),
    .request_read         (request_read),
    .request_address      (request_address),
    .request_address_next (request_address_next),
    .request_data         (request_data),
    .read_data            (read_data)
  );

  acq_regs #(.CARRIERS(CARRIERS)) regs (
    .clk                  (clk_dp),
    .rst                  (rst_dp),
    .rst_chip             (rst_chip),
    .request_write        (request_write),
    .request_read         (request_read),
    .request_address      (request_address),
    .request_address_next (request_address_next),
    .request_data         (request_data),
    .read_data            (read_data),
    .link_test            (link_test),
    .carrier_enable       (carrier_enable),
    .carrier_enable_next  (carrier_enable_next),
    .carrier_rate         (carrier_rate),
    .carrier_ftw          (carrier_ftw),
    .agc_target           (agc_target),
    .agc_gain             (agc_gain),
    .sof_threshold        (sof_threshold),
    .num_codewords        (num_codewords),
    .dump_log2            (dump_log2),
    .bin_spacing          (bin_spacing),
    .hdr_threshold        (hdr_threshold),
    .count_candidates     (count_candidates),
    .count_drops          (count_drops),
    .count_merges         (count_merges),
    .count_overlaps       (count_overlaps),
    .count_locks          (count_locks),
    .count_rejects        (count_rejects),
    .count_late           (count_late),
    .count_locks_ignored  (count_locks_ignored),
    .count_decisions      (count_decisions),
    .count_late_decisions (count_late_decisions),
    .count_link_drops     (link_drops),
    .sample_valid         (sample_valid),
    .sample_count         (sample_count),
    .epoch                (epoch),
    .epoch_restart        (epoch_restart),
    .clock_fault          (clock_fault),
    .slip                 (slip_seen),
    .link_reset           (link_reset),
    .link_test_active     (link_test_active),
    .event_clock_fault    (clock_fault_event),
    .event_epoch_start    (epoch_restart),
    .sdram_dq             (sdram_dq_sync),
    .pll_a_locked         (pll_a_locked),
    .pll_b_locked         (pll_b_locked),
    .capture_enable       (capture_enable),
    .capture_carrier      (capture_carrier),
    .replay_start         (replay_start),
    .replay_stop          (replay_stop),
    .replay_start_page    (replay_start_page),
    .host_go              (host_go),
    .host_write           (host_write),
    .host_address         (host_address),
    .host_wdata           (host_wdata),
    .seam_latch           (seam_latch),
    .seam_index           (seam_index),
    .sdram_status         (sdram_status),
    .capture_front        (capture_front),
    .capture_overruns     (capture_overruns),
    .seam_head            (seam_head),
    .seam_drops           (seam_drops),
    .replay_status        (replay_status),
    .replay_page          (replay_page),
    .replay_seams         (replay_seams),
    .replay_done          (replay_done),
    .host_busy            (host_busy),
    .host_aborted         (host_aborted),
    .host_rdata           (host_rdata),
    .seam_count           (seam_count),
    .seam_start           (seam_start),
    .seam_end             (seam_end),
    .seam_info            (seam_info),
    .irq                  (irq),
    .irq_pending          (irq_pending)
  );

  // --------------------------------------------------------------------------
  // SDRAM capture and replay
  // --------------------------------------------------------------------------

  acq_sdram_replay #(.CARRIERS(CARRIERS)) sdram_replay (
    .clk_dp            (clk_dp),
    .rst_dp            (rst_dp),
    .clk_sdram         (clk_sdram),
    .rst_sdram         (rst_sdram),
    .capture_enable    (capture_enable),
    .capture_carrier   (capture_carrier),
    .replay_start      (replay_start),
    .replay_stop       (replay_stop),
    .replay_start_page (replay_start_page),
    .host_go           (host_go),
    .host_write        (host_write),
    .host_address      (host_address),
    .host_wdata        (host_wdata),
    .seam_latch        (seam_latch),
    .seam_index        (seam_index),
    .sdram_status      (sdram_status),
    .capture_front     (capture_front),
    .capture_overruns  (capture_overruns),
    .seam_head         (seam_head),
    .seam_drops        (seam_drops),
    .replay_status     (replay_status),
    .replay_page       (replay_page),
    .replay_seams      (replay_seams),
    .replay_done       (replay_done),
    .host_busy         (host_busy),
    .host_aborted      (host_aborted),
    .host_rdata        (host_rdata),
    .seam_count        (seam_count),
    .seam_start        (seam_start),
    .seam_end          (seam_end),
    .seam_info         (seam_info),
    .carrier_enable    (carrier_enable),
    .carrier_rate      (carrier_rate),
    .epoch             (epoch),
    .epoch_restart     (restart_replay),
    .fault_drain       (fault_drain),
    .clock_fault       (clock_fault_replay),
    .buffers_free      (buffers_free),
    .live_valid        (live_valid),
    .live_first        (live_first),
    .live_tag          (live_tag),
    .live_i            (live_i),
    .live_q            (live_q),
    .replay_active     (replay_active),
    .replay_stream     (replay_stream),
    .replay_drain      (replay_drain),
    .replay_restart    (replay_restart),
    .replay_valid      (replay_valid),
    .replay_first      (replay_first),
    .replay_tag        (replay_tag),
    .replay_i          (replay_i),
    .replay_q          (replay_q),
    .replay_epoch      (replay_epoch),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_a           (sdram_a),
    .sdram_ba          (sdram_ba),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq_out      (sdram_dq_out),
    .sdram_dq_oe       (sdram_dq_oe),
    .sdram_dq_in       (sdram_dq_in)
  );

  // --------------------------------------------------------------------------
  // Channelizers and carrier searches
  // --------------------------------------------------------------------------

  logic [CARRIERS-1:0]             chan_valid;
  logic [CARRIERS-1:0][8:0]        chan_i;
  logic [CARRIERS-1:0][8:0]        chan_q;
  logic [CARRIERS-1:0][47:0]       chan_tag;

  logic [CARRIERS-1:0]             done_valid;
  logic [CARRIERS-1:0][2:0]        done_buffer;
  logic [CARRIERS-1:0][47:0]       done_tag_last;
  logic [CARRIERS-1:0][47:0]       done_first;
  logic [CARRIERS-1:0][23:0]       done_omega;
  logic [CARRIERS-1:0][15:0]       done_theta;
  logic [CARRIERS-1:0][35:0]       done_metric;
  logic [CARRIERS-1:0][26:0]       done_energy;
  logic [CARRIERS-1:0]             done_protected;
  logic [CARRIERS-1:0][7:0]        done_epoch;
  logic [CARRIERS-1:0]             done_replayed;

  logic [9:0]                      read_symbol;
  logic [CARRIERS-1:0][5:0][17:0]  window_data;

  logic [CARRIERS-1:0]             result_valid;
  logic [CARRIERS-1:0][2:0]        result_buffer;
  logic [CARRIERS-1:0]             result_lock;
  logic [CARRIERS-1:0][5:0]        result_code;
  logic [CARRIERS-1:0]             release_copy_valid;
  logic [CARRIERS-1:0][2:0]        release_copy_buffer;
  logic [CARRIERS-1:0]             verdict_valid;
  logic [CARRIERS-1:0]             verdict_late;

  // Only the header test's copy of the release and the late flag of the
  // verdict are used here. The rest is watched by the top-level testbench.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CARRIERS-1:0]             release_valid;
  logic [CARRIERS-1:0][2:0]        release_buffer;
  logic [CARRIERS-1:0][2:0]        verdict_buffer;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Carrier enable copies
  // --------------------------------------------------------------------------

  // Each channelizer and carrier search takes its own copy of the carrier's
  // enable, loaded from the register's next value, so the copy acts in the
  // same cycle as the register and is placed by its loads. The flow keeps
  // the copies apart.
  logic [CARRIERS-1:0] enable_channelizer;
  logic [CARRIERS-1:0] enable_search;

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : enable_copies
    always_ff @(posedge clk_dp) begin
      enable_channelizer[carrier] <= carrier_enable_next[carrier];
      enable_search[carrier]      <= carrier_enable_next[carrier];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_dp)
    assert ({enable_channelizer, enable_search} == {2{carrier_enable}})
      else $error("carrier enable copies apart from the register");
`endif

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : carriers

    // matched-filter output is kept for the SDRAM capture, not built yet
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [15:0] wide_i;
    logic signed [15:0] wide_q;
    /* verilator lint_on UNUSEDSIGNAL */

    acq_channelizer_replay channelizer (
      .clk           (clk_dp),
      .rst           (rst_channelizer[carrier]),
      .epoch_restart (restart_channelizer[carrier]),
      .sample_valid  (sample_valid),
      .sample_i      (sample_i),
      .sample_q      (sample_q),
      .sample_count  (sample_count),
      .enable        (enable_channelizer[carrier]),
      .rate          (carrier_rate[carrier]),
      .ftw           (carrier_ftw[carrier]),
      .agc_target    (agc_target[carrier]),
      .agc_gain      (agc_gain[carrier]),
      .chan_valid    (chan_valid[carrier]),
      .chan_i        (chan_i[carrier]),
      .chan_q        (chan_q[carrier]),
      .chan_tag      (chan_tag[carrier]),
      .chan_wide_i   (wide_i),
      .chan_wide_q   (wide_q),
      .live_valid    (live_valid[carrier]),
      .live_first    (live_first[carrier]),
      .live_tag      (live_tag[carrier]),
      .live_i        (live_i[carrier]),
      .live_q        (live_q[carrier]),
      .replay_active (replay_active[carrier]),
      .replay_valid  (replay_valid),
      .replay_first  (replay_first),
      .replay_tag    (replay_tag),
      .replay_i      (replay_i),
      .replay_q      (replay_q)
    );

    acq_carrier_search search (
      .clk              (clk_dp),
      .rst              (rst_search[carrier]),
      .epoch_restart    (restart_search[carrier] || replay_restart[carrier]),
      .chan_valid       (chan_valid[carrier]),
      .chan_i           (chan_i[carrier]),
      .chan_q           (chan_q[carrier]),
      .chan_tag         (chan_tag[carrier]),
      .fault_drain      (fault_drain || replay_drain[carrier]),
      .buffers_free     (buffers_free[carrier]),
      .enable           (enable_search[carrier]),
      .rate             (carrier_rate[carrier]),
      .sof_threshold    (sof_threshold[carrier]),
      .epoch            (replay_stream[carrier] ? replay_epoch : epoch),
      .replayed         (replay_stream[carrier]),
      .done_valid       (done_valid[carrier]),
      .done_buffer      (done_buffer[carrier]),
      .done_tag_last    (done_tag_last[carrier]),
      .done_first       (done_first[carrier]),
      .done_omega       (done_omega[carrier]),
      .done_theta       (done_theta[carrier]),
      .done_metric      (done_metric[carrier]),
      .done_energy      (done_energy[carrier]),
      .done_protected   (done_protected[carrier]),
      .done_epoch       (done_epoch[carrier]),
      .done_replayed    (done_replayed[carrier]),
      .read_symbol      (read_symbol),
      .read_data        (window_data[carrier]),
      .result_valid     (result_valid[carrier]),
      .result_buffer    (result_buffer[carrier]),
      .result_lock      (result_lock[carrier]),
      .result_code      (result_code[carrier]),
      .release_valid    (release_valid[carrier]),
      .release_buffer   (release_buffer[carrier]),
      .release_copy_valid  (release_copy_valid[carrier]),
      .release_copy_buffer (release_copy_buffer[carrier]),
      .verdict_valid    (verdict_valid[carrier]),
      .verdict_buffer   (verdict_buffer[carrier]),
      .verdict_late     (verdict_late[carrier]),
      .count_candidates (count_candidates[carrier]),
      .count_drops      (count_drops[carrier]),
      .count_merges     (count_merges[carrier]),
      .count_overlaps   (count_overlaps[carrier]),
      .count_late       (count_late[carrier])
    );
  end

  // --------------------------------------------------------------------------
  // Header test
  // --------------------------------------------------------------------------

  logic          word_valid;
  logic          word_ready;
  logic [247:0]  word_bytes;

  acq_header_test header_test (
    .clk            (clk_dp),
    .rst            (rst_header_test),
    .epoch_restart  (epoch_restart),
    .done_valid     (done_valid),
    .done_buffer    (done_buffer),
    .done_tag_last  (done_tag_last),
    .done_first     (done_first),
    .done_omega     (done_omega),
    .done_theta     (done_theta),
    .done_metric    (done_metric),
    .done_energy    (done_energy),
    .done_protected (done_protected),
    .done_epoch     (done_epoch),
    .done_replayed  (done_replayed),
    .release_valid  (release_copy_valid),
    .release_buffer (release_copy_buffer),
    .read_symbol    (read_symbol),
    .read_data      (window_data),
    .result_valid   (result_valid),
    .result_buffer  (result_buffer),
    .result_lock    (result_lock),
    .result_code    (result_code),
    .num_codewords  (num_codewords),
    .dump_log2      (dump_log2),
    .bin_spacing    (bin_spacing),
    .hdr_threshold  (hdr_threshold),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_bytes     (word_bytes),
    .locks          (count_locks),
    .rejects        (count_rejects)
  );

  // --------------------------------------------------------------------------
  // Decision counters
  // --------------------------------------------------------------------------

  // The steps are registered first, because the decision returns leave the
  // header test with little of the cycle left and cross the die.
  logic [2:0] decided_step;
  logic [2:0] late_step;

  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      decided_step         <= '0;
      late_step            <= '0;
      count_decisions      <= '0;
      count_late_decisions <= '0;
    end else begin
      decided_step         <= 3'($countones(result_valid));
      late_step            <= 3'($countones(verdict_valid & verdict_late));
      count_decisions      <= count_decisions + 32'(decided_step);
      count_late_decisions <= count_late_decisions + 32'(late_step);
    end

  // --------------------------------------------------------------------------
  // Symbol path
  // --------------------------------------------------------------------------

  // A carrier under replay is held disabled here, because replayed frames
  // send decision words but no symbols. The enable is registered because
  // it comes from the register file and the SDRAM presenter and reaches
  // every carrier of the symbol path, which the placer spreads over the
  // device, so it acts one cycle late. A channel sample in the cycle that
  // the enable falls (a replay starting with live samples still in the AGC)
  // is written and then discarded by the carrier's clear in the next cycle.
  // No channel sample can meet a rise, because the channelizer restarts at
  // an enable and a replay ends with its samples drained (asserted below).
  logic [CARRIERS-1:0]                   symbol_enable;

  always_ff @(posedge clk_dp)
    symbol_enable <= carrier_enable & ~replay_active;

`ifndef SYNTHESIS
  always_ff @(posedge clk_dp)
    if (!rst_symbol_path)
      assert ((chan_valid & ~symbol_enable & carrier_enable & ~replay_active) == '0)
        else $error("channel sample in the cycle the symbol path's enable rises: %b", chan_valid);
`endif

  logic [CARRIERS-1:0]                   symbol_valid;
  logic [CARRIERS-1:0]                   symbol_first;
  logic [CARRIERS-1:0][11:0]             symbol_i;
  logic [CARRIERS-1:0][11:0]             symbol_q;
  logic [CARRIERS-1:0][COUNT_BITS-1:0]   symbol_count;
  logic [CARRIERS-1:0][EPOCH_BITS-1:0]   symbol_epoch;

  acq_symbol_path symbol_path (
    .clk                 (clk_dp),
    .rst                 (rst_symbol_path),
    .epoch_restart       (restart_lock_queue),
    .carrier_restart     (restart_symbols),
    .chan_valid          (chan_valid),
    .chan_i              (chan_i),
    .chan_q              (chan_q),
    .chan_tag            (chan_tag),
    .carrier_enable      (symbol_enable),
    .carrier_rate        (carrier_rate),
    .word_valid          (word_valid),
    .word_bytes          (word_bytes),
    .epoch               (epoch),
    .symbol_valid        (symbol_valid),
    .symbol_i            (symbol_i),
    .symbol_q            (symbol_q),
    .symbol_count        (symbol_count),
    .symbol_epoch        (symbol_epoch),
    .symbol_first        (symbol_first),
    .count_locks_ignored (count_locks_ignored)
  );

  // --------------------------------------------------------------------------
  // Link
  // --------------------------------------------------------------------------

  acq_link link (
    .clk            (clk_dp),
    .rst            (rst_dp),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_bytes     (word_bytes),
    .status_valid   (status_valid),
    .status_ready   (status_ready),
    .status_flags   (status_flags),
    .status_epoch   (status_epoch),
    .status_count   (status_count),
    .carrier_enable (carrier_enable),
    .epoch_restart  (epoch_restart),
    .symbol_valid   (symbol_valid),
    .symbol_first   (symbol_first),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .symbol_count   (symbol_count),
    .symbol_epoch   (symbol_epoch),
    .test_mode      (link_test),
    .link_reset     (link_reset),
    .test_active    (link_test_active),
    .link_drops     (link_drops),
    .clk_link       (clk_link),
    .rst_link       (rst_link),
    .link_data      (link_data),
    .link_fs        (link_fs)
  );

endmodule
