// ============================================================================
// tb_replay.sv : Capture and replay units with the controller and SDRAM
// ============================================================================

module tb_replay #(
  parameter int PAGES = 32768
);

  timeunit 1ns;
  timeprecision 1ps;

  import acq_sdram_pkg::*;

  localparam int CARRIERS = 4;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_dp = 1'b0, clk_sdram = 1'b0;
  logic rst_dp = 1'b1, rst_sdram = 1'b1;

  always #6.25 clk_dp    = !clk_dp;
  always #5.0  clk_sdram = !clk_sdram;

  int errors;

  function automatic void fail(input string message);
    $display("ERROR %0t ns: %s", $realtime, message);
    errors++;
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        request_write = 1'b0, request_read = 1'b0;
  logic [14:0] request_address = '0, address_next = '0;
  logic [31:0] request_data = '0;
  logic [31:0] read_data;

  logic [CARRIERS-1:0]      carrier_enable;
  logic [CARRIERS-1:0][1:0] carrier_rate;

  logic        capture_enable, replay_start, replay_stop, host_go, host_write, seam_latch;
  logic [1:0]  capture_carrier;
  logic [31:0] replay_start_page;
  logic [23:0] host_address;
  logic [15:0] host_wdata, host_rdata;
  logic [6:0]  seam_index;
  logic [4:0]  sdram_status;
  logic [31:0] capture_front, capture_overruns, seam_head, seam_drops, replay_page, replay_seams;
  logic [5:0]  replay_status;
  logic        replay_done, host_busy, host_aborted;
  logic [47:0] seam_count;
  logic [31:0] seam_start, seam_end, seam_info;

  /* verilator lint_off PINMISSING */
  acq_regs #(.CARRIERS(CARRIERS)) regs (
    .clk                  (clk_dp),
    .rst                  (rst_dp),
    .rst_chip             (rst_dp),
    .request_write        (request_write),
    .request_read         (request_read),
    .request_address      (request_address),
    .request_address_next (address_next),
    .request_data         (request_data),
    .read_data            (read_data),
    .link_test            (),
    .carrier_enable       (carrier_enable),
    .carrier_rate         (carrier_rate),
    .carrier_ftw          (),
    .agc_target           (),
    .agc_gain             (),
    .sof_threshold        (),
    .num_codewords        (),
    .dump_log2            (),
    .bin_spacing          (),
    .hdr_threshold        (),
    .count_candidates     ('0),
    .count_drops          ('0),
    .count_merges         ('0),
    .count_overlaps       ('0),
    .count_locks          ('0),
    .count_rejects        ('0),
    .count_late           ('0),
    .count_decisions      ('0),
    .count_late_decisions ('0),
    .count_link_drops     ('0),
    .sample_valid         (1'b0),
    .sample_count         ('0),
    .epoch                (epoch),
    .epoch_restart        (epoch_restart),
    .clock_fault          (clock_fault),
    .slip                 (1'b0),
    .link_reset           (1'b0),
    .link_test_active     (1'b0),
    .event_clock_fault    (1'b0),
    .event_epoch_start    (1'b0),
    .sdram_dq             ('0),
    .pll_a_locked         (1'b1),
    .pll_b_locked         (1'b1),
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
    .irq                  (),
    .irq_pending          ()
  );
  /* verilator lint_on PINMISSING */

  // The address is registered as in the SPI block, because the register
  // file keeps copies loaded from its next value.
  always_ff @(posedge clk_dp)
    request_address <= address_next;

  task automatic write_register(input logic [14:0] address, input logic [31:0] data);
    @(negedge clk_dp);
    address_next    = address;
    @(negedge clk_dp);
    request_write   = 1'b1;
    request_data    = data;
    @(negedge clk_dp);
    request_write   = 1'b0;
  endtask

  task automatic read_register(input logic [14:0] address, output logic [31:0] data);
    @(negedge clk_dp);
    address_next    = address;
    @(negedge clk_dp);
    request_read    = 1'b1;
    @(negedge clk_dp);
    request_read    = 1'b0;
    data            = read_data;
  endtask

  // --------------------------------------------------------------------------
  // Live streams and carrier searches
  // --------------------------------------------------------------------------

  logic [7:0]                epoch = '0;
  logic                      epoch_restart = 1'b0;
  logic                      fault_drain = 1'b0;
  logic                      clock_fault = 1'b0;
  logic [CARRIERS-1:0]       buffers_free = '1;
  logic [CARRIERS-1:0]       live_valid = '0, live_first = '0;
  logic [CARRIERS-1:0][47:0] live_tag;
  logic [CARRIERS-1:0][15:0] live_i, live_q;
  logic                      live_hold = 1'b0;
  int                        drain_busy = 0;

  // Every live sample's value follows from its carrier, epoch and tag, so a
  // replayed sample whose count or epoch is wrong also has the wrong value.
  function automatic logic [31:0] sample_value(input int carrier, input logic [7:0] sample_epoch,
                                               input logic [47:0] tag);
    logic [31:0] mixed;
    mixed = tag[31:0] * 32'h9e37_79b1 ^ {sample_epoch, 22'd0, 2'(carrier)} ^ 32'(tag[47:32]);
    return mixed;
  endfunction

  for (genvar c = 0; c < CARRIERS; c++) begin : streams
    int          timer;
    logic [47:0] next_tag;
    logic        restart_pending = 1'b1;

    always_ff @(posedge clk_dp) begin
      live_valid[c] <= 1'b0;
      if (rst_dp || epoch_restart || !carrier_enable[c]) begin
        restart_pending <= 1'b1;
        timer           <= 20 + 7 * c;
        next_tag        <= 48'd3 + 48'(c);
      end else if (!live_hold) begin
        if (timer == 0) begin
          live_valid[c]   <= 1'b1;
          live_first[c]   <= restart_pending;
          live_tag[c]     <= next_tag;
          {live_i[c], live_q[c]} <= sample_value(c, epoch, next_tag);
          restart_pending <= 1'b0;
          next_tag        <= next_tag + (48'd4 << carrier_rate[c]);
          timer           <= (8 << carrier_rate[c]) - 1;
        end else begin
          timer <= timer - 1;
        end
      end
    end

    // a drain keeps the carrier's buffers busy for a while
    int busy_cycles;
    always_ff @(posedge clk_dp) begin
      if (rst_dp) begin
        buffers_free[c] <= 1'b1;
        busy_cycles     <= 0;
      end else if (fault_drain || replay_drain[c]) begin
        buffers_free[c] <= 1'b0;
        busy_cycles     <= drain_busy > 0 ? drain_busy : 5 + ($urandom % 300);
      end else if (busy_cycles > 0) begin
        busy_cycles <= busy_cycles - 1;
        if (busy_cycles == 1)
          buffers_free[c] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------

  logic [CARRIERS-1:0] replay_active, replay_stream, replay_drain, replay_restart;
  logic                replay_valid, replay_first;
  logic [47:0]         replay_tag;
  logic [15:0]         replay_i, replay_q;
  logic [7:0]          replay_epoch;

  logic        core_cke, core_cs_n, core_ras_n, core_cas_n, core_we_n, core_dq_oe;
  logic [12:0] core_a;
  logic [1:0]  core_ba, core_dqm;
  logic [15:0] core_dq_out, core_dq_in;

  acq_sdram_replay #(.CARRIERS(CARRIERS), .PAGES(PAGES)) dut (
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
    .epoch_restart     (epoch_restart),
    .fault_drain       (fault_drain),
    .clock_fault       (clock_fault),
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
    .sdram_cke         (core_cke),
    .sdram_cs_n        (core_cs_n),
    .sdram_ras_n       (core_ras_n),
    .sdram_cas_n       (core_cas_n),
    .sdram_we_n        (core_we_n),
    .sdram_a           (core_a),
    .sdram_ba          (core_ba),
    .sdram_dqm         (core_dqm),
    .sdram_dq_out      (core_dq_out),
    .sdram_dq_oe       (core_dq_oe),
    .sdram_dq_in       (core_dq_in)
  );

  // --------------------------------------------------------------------------
  // I/O cells and board
  // --------------------------------------------------------------------------

  // The pins are registered in clk_sdram and held idle in reset, as in the
  // I/O ring. sdram_clk is the inverted clk_sdram.
  logic        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_oe;
  logic [12:0] pin_a;
  logic [1:0]  pin_ba, pin_dqm;
  logic [15:0] pin_dq_out;

  always_ff @(posedge clk_sdram or posedge rst_sdram)
    if (rst_sdram) begin
      {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= 5'b01111;
      pin_a      <= '0;
      pin_ba     <= '0;
      pin_dqm    <= 2'b11;
      pin_dq_out <= '0;
      pin_dq_oe  <= 1'b0;
    end else begin
      {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= {core_cke, core_cs_n, core_ras_n, core_cas_n, core_we_n};
      pin_a      <= core_a;
      pin_ba     <= core_ba;
      pin_dqm    <= core_dqm;
      pin_dq_out <= core_dq_out;
      pin_dq_oe  <= core_dq_oe;
    end

  real output_delay = 4.0;
  real return_delay = 0.5;

  logic        ram_clk = 1'b0, ram_cke = 1'b0, ram_cs_n = 1'b1, ram_ras_n = 1'b1;
  logic        ram_cas_n = 1'b1, ram_we_n = 1'b1;
  logic [12:0] ram_a = '0;
  logic [1:0]  ram_ba = '0, ram_dqm = 2'b11;
  wire  [15:0] ram_dq;
  logic        ram_host_drive = 1'b0, fpga_ram_drive = 1'b0;
  logic [15:0] ram_host_value = '0, fpga_ram_value = '0;

  initial forever begin
    @(clk_sdram);
    fork
      begin
        automatic logic level = !clk_sdram;
        #(output_delay) ram_clk = level;
      end
    join_none
  end

  initial forever begin
    @(pin_cke or pin_cs_n or pin_ras_n or pin_cas_n or pin_we_n or pin_a or pin_ba or pin_dqm);
    fork
      begin
        automatic logic [22:0] pins = {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_a, pin_ba, pin_dqm};
        #(output_delay) {ram_cke, ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n, ram_a, ram_ba, ram_dqm} = pins;
      end
    join_none
  end

  initial forever begin
    @(pin_dq_oe or pin_dq_out);
    fork
      begin
        automatic logic [16:0] bus = {pin_dq_oe, pin_dq_oe ? pin_dq_out : 16'h0000};
        #(output_delay) {ram_host_drive, ram_host_value} = bus;
      end
    join_none
  end

  initial forever begin
    @(ram.drive_on or ram_dq);
    fork
      begin
        automatic logic [16:0] bus = {ram.drive_on, ram.drive_on ? ram_dq : 16'h0000};
        #(return_delay) {fpga_ram_drive, fpga_ram_value} = bus;
      end
    join_none
  end

  assign ram_dq = ram_host_drive ? ram_host_value : 16'hzzzz;

  always_ff @(posedge clk_sdram)
    core_dq_in <= fpga_ram_drive ? fpga_ram_value : 16'h0000;

  // The controller never owes more than one refresh, so the model allows one
  sdram_model #(.REFRESH_POSTPONE(1)) ram (
    .clk        (ram_clk),
    .cke        (ram_cke),
    .cs_n       (ram_cs_n),
    .ras_n      (ram_ras_n),
    .cas_n      (ram_cas_n),
    .we_n       (ram_we_n),
    .ba         (ram_ba),
    .a          (ram_a),
    .dqm        (ram_dqm),
    .dq         (ram_dq),
    .host_drive (ram_host_drive)
  );

  // A clk_sdram reset stops refresh, so the part loses its contents and is
  // powered up again by the controller.
  always @(posedge rst_sdram)
    if ($realtime > 0) begin
      ram.memory.delete();
      ram.init_state     = ram.init_state.first();
      ram.first_edge     = -1.0e9;
      ram.init_refreshes = 0;
      ram.refresh_count  = 0;
      ram.last_refresh   = -1.0e9;
      ram.burst_on       = 1'b0;
      for (int b = 0; b < 4; b++) ram.bank_open[b] = 1'b0;
      sdram_resets++;
    end

  int sdram_resets;

  // Write bursts at the part, with the page that each one writes. fifo_words
  // counts the words that the capture FIFO supplied to the last capture
  // burst taken.
  bit          burst_watch;
  bit          burst_ended;
  int          burst_words;
  int          burst_masked;
  int          first_masked;
  int          data_words;
  int          unmasked_after;
  int          fifo_words;
  int unsigned burst_page;
  logic [12:0] open_row [4];

  always @(posedge clk_sdram) begin
    if (dut.scheduler.take_capture)
      fifo_words = 0;
    if (dut.capture_fifo.read_accept)
      fifo_words += 2;
  end

  always @(posedge ram_clk) begin
    logic [3:0] command;
    command = {ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n};
    if (ram_cke && command == 4'b0011)
      open_row[ram_ba] = ram_a;
    if (ram_cke && burst_watch && (command == 4'b0110 || command == 4'b0010)) begin
      burst_watch = 1'b0;
      burst_ended = 1'b1;
    end
    if (ram_cke && command == 4'b0100) begin
      burst_page     = {open_row[ram_ba], ram_ba};
      burst_watch    = 1'b1;
      burst_ended    = 1'b0;
      burst_words    = 0;
      burst_masked   = 0;
      first_masked   = -1;
      data_words     = 0;
      unmasked_after = 0;
    end
    if (burst_watch) begin
      if (ram_dqm == 2'b11) begin
        if (first_masked < 0)
          first_masked = burst_words;
        burst_masked++;
      end else if (first_masked >= 0) begin
        unmasked_after++;
      end else if (ram_dqm == 2'b00 && ram_host_drive) begin
        data_words++;
      end
      burst_words++;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer contents
  // --------------------------------------------------------------------------

  // Page P sits in bank P[1:0], row P[14:2], one word per column
  function automatic logic [23:0] buffer_key(input int unsigned page, input int column);
    return {2'(page), 13'(page >> 2), 9'(column)};
  endfunction

  // A word that a masked burst word must leave in place
  function automatic logic [15:0] filler_word(input int column);
    return 16'hd00f ^ 16'(column * 16'h0101);
  endfunction

  // Fills the pages that hold no word yet, so that a masked word can be
  // told from one written with zeros
  bit filled_pages [int unsigned];

  task automatic fill_pages(input int unsigned first, input int count);
    for (int unsigned page = first; page < first + count; page++) begin
      bit used;
      used = 1'b0;
      for (int column = 0; column < 512; column++)
        used |= ram.memory.exists(buffer_key(page, column));
      if (!used) begin
        for (int column = 0; column < 512; column++)
          ram.memory[buffer_key(page, column)] = filler_word(column);
        filled_pages[page] = 1'b1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  // Samples are logged as capture takes them and grouped by page when their
  // page is queued. A replay from page P must present exactly the samples
  // of pages P, P + 1, ... in order, with their counts and epochs.
  typedef struct packed {
    logic [47:0] tag;
    logic [7:0]  epoch;
    logic [1:0]  carrier;
    logic [31:0] value;
  } logged_t;

  logged_t     taken [$];
  logged_t     page_log [int unsigned][$];
  int unsigned cursor_page;
  int          cursor_index;
  int          presented, presented_total;
  logic [47:0] first_tag;
  logic        first_seen;

  always @(posedge clk_dp) begin
    if (dut.dp_link_rst) begin
      taken.delete();
      page_log.delete();
    end else begin
      if (dut.capture.take_sample) begin
        logged_t entry;
        entry.tag     = dut.capture.stream_tag;
        entry.epoch   = epoch;
        entry.carrier = capture_carrier;
        entry.value   = dut.capture.stream_sample;
        taken.push_back(entry);
      end
      if (dut.capture.page_write) begin
        int unsigned page;
        int          count;
        page  = dut.capture.page_data[40:9];
        count = dut.capture.page_data[8:0];
        page_log[page] = {};
        for (int k = 0; k < count; k++) begin
          if (taken.size() == 0) begin
            fail($sformatf("page %0d queued with %0d samples, only %0d taken", page, count, k));
            break;
          end
          page_log[page].push_back(taken.pop_front());
        end
      end
    end

    if (dut.presenter.starting) begin
      cursor_page  = dut.presenter.target_page;
      cursor_index = 0;
      presented    = 0;
      first_seen   = 1'b0;
    end

    if (replay_valid) begin
      logged_t expected;
      presented++;
      presented_total++;
      if (!first_seen) begin
        first_tag  = replay_tag;
        first_seen = 1'b1;
      end
      if (!page_log.exists(cursor_page) || cursor_index >= page_log[cursor_page].size()) begin
        fail($sformatf("replayed sample %0d of page %0d was never captured", cursor_index, cursor_page));
      end else begin
        expected = page_log[cursor_page][cursor_index];
        if (replay_tag !== expected.tag || replay_epoch !== expected.epoch
            || {replay_i, replay_q} !== expected.value
            || !replay_active[expected.carrier] || !replay_stream[expected.carrier])
          fail($sformatf("replayed sample %0d of page %0d: tag %0d epoch %0d value %h, captured tag %0d epoch %0d value %h",
                         cursor_index, cursor_page, replay_tag, replay_epoch, {replay_i, replay_q},
                         expected.tag, expected.epoch, expected.value));
        if (sample_value(expected.carrier, replay_epoch, replay_tag) !== {replay_i, replay_q})
          fail("replayed value does not belong to its count");
        cursor_index++;
        if (cursor_index == page_log[cursor_page].size()) begin
          cursor_page++;
          cursor_index = 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Carrier sequence checks
  // --------------------------------------------------------------------------

  // No replayed sample between a drain and the restart that follows it, and
  // no restart before the buffers are free.
  logic [CARRIERS-1:0] drained = '0;
  int                  drains, restarts;

  always @(posedge clk_dp)
    if (!rst_dp)
      for (int c = 0; c < CARRIERS; c++) begin
        if (replay_drain[c]) begin
          drained[c] = 1'b1;
          drains++;
        end
        if (replay_restart[c]) begin
          if (!drained[c]) fail($sformatf("carrier %0d restarted without a drain", c));
          if (!buffers_free[c]) fail($sformatf("carrier %0d restarted with a buffer busy", c));
          drained[c] = 1'b0;
          restarts++;
        end
        if (replay_valid && replay_active[c] && drained[c])
          fail($sformatf("replayed sample for carrier %0d while it drains", c));
        if (replay_valid && replay_active[c] && !replay_stream[c])
          fail($sformatf("replayed sample for carrier %0d before its restart", c));
      end

  // --------------------------------------------------------------------------
  // Refresh at the pins
  // --------------------------------------------------------------------------

  int refreshes;
  always @(posedge ram_clk)
    if (ram.init_state == ram.init_state.last() && ram_cke && {ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n} == 4'b0001)
      refreshes++;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic wait_dp(input int cycles);
    repeat (cycles) @(posedge clk_dp);
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int          polls;
    do begin
      wait_dp(2000);
      read_register(15'h101, status);
      polls++;
      if (polls > 400) begin
        fail("INIT_DONE never set");
        return;
      end
    end while (!status[0]);
  endtask

  task automatic carrier_on(input int carrier, input int rate);
    write_register(15'(16'h20 + 16 * carrier), 32'((rate << 1) | 1));
  endtask

  task automatic carrier_off(input int carrier);
    write_register(15'(16'h20 + 16 * carrier), 32'd0);
  endtask

  task automatic wait_front(input int unsigned page);
    while (capture_front < page) wait_dp(64);
  endtask

  task automatic host_access(input bit write, input logic [23:0] address, input logic [15:0] data,
                             output logic [15:0] word);
    logic [31:0] value;
    write_register(15'h110, 32'(address));
    write_register(15'h111, 32'(data));
    write_register(15'h112, {30'd0, write, 1'b1});
    do read_register(15'h112, value); while (value[0]);
    read_register(15'h113, value);
    word = value[15:0];
  endtask

  task automatic start_replay(input int unsigned page);
    write_register(15'h109, page);
    write_register(15'h108, 32'd1);
  endtask

  task automatic stop_replay();
    write_register(15'h108, 32'd0);
  endtask

  task automatic wait_stopped(input int limit_us);
    logic [31:0] status;
    int          waited;
    do begin
      wait_dp(80);
      waited++;
      read_register(15'h10A, status);
    end while ((status[4] || status[5]) && waited < limit_us);
    if (status[4] || status[5]) fail("replay did not stop");
  endtask

  task automatic expect_cause(input logic [3:0] cause, input string what);
    logic [31:0] status;
    read_register(15'h10A, status);
    if (status[3:0] != cause)
      fail($sformatf("%s: CAUSE %0d, expected %0d", what, status[3:0], cause));
    else
      $display("check %s: CAUSE %0d", what, cause);
  endtask

  // holds a reset for a few cycles of its clock
  task automatic pulse_dp_reset();
    @(negedge clk_dp); rst_dp = 1'b1;
    wait_dp(4);
    @(negedge clk_dp); rst_dp = 1'b0;
  endtask

  task automatic pulse_sdram_reset();
    @(negedge clk_sdram); rst_sdram = 1'b1;
    repeat (3) @(posedge clk_sdram);
    @(negedge clk_sdram); rst_sdram = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  `include "tb_replay_tests.svh"

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    wait_dp(10);
    @(negedge clk_dp) rst_dp = 1'b0;
    @(negedge clk_sdram) rst_sdram = 1'b0;
    wait_init();
    run_test(test_name);
    wait_dp(200);
    $display("figures: %0d samples replayed, %0d drains, %0d restarts, %0d refreshes, %0d SDRAM resets",
             presented_total, drains, restarts, refreshes, sdram_resets);
    $display("figures: refresh gap %0.1f ns at most, lag %0.1f ns at most",
             ram.max_refresh_gap, ram.max_refresh_lag);
    if (ram.max_refresh_gap > 7_812.5 + 5_200.0)
      fail($sformatf("refresh gap of %0.1f ns at the pins", ram.max_refresh_gap));
    if (errors == 0) $display("PASS %s", test_name);
    else             $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #(200_000_000);
    fail("time-out");
    $display("FAIL %s: time-out", test_name);
    $finish;
  end

endmodule
