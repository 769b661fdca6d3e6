// ============================================================================
// tb_acq_clock_monitor.sv : Clock faults, hold, validation and release
// ============================================================================

`timescale 1ns/1ps

module tb_acq_clock_monitor;

  import acq_pkg::ADC_BITS, acq_pkg::COUNT_BITS, acq_pkg::EPOCH_BITS;

  localparam int      CARRIERS      = 4;
  localparam int      DRAIN_CYCLES  = 128;
  localparam realtime ADC_PERIOD    = 25.0;
  localparam realtime DP_PERIOD     = 12.5;
  localparam realtime STOP_PLANNED  = 1037.5;
  localparam realtime STOP_LIMIT    = 1100.0;
  localparam realtime EDGE_LIMIT    = 10000.0;
  localparam realtime WINDOW_MIN    = 999900.0;
  localparam realtime RELEASE_SLACK = 1000.0;
  // 20 divided periods of edge timing before a validation window may open
  localparam realtime SPAN_REARM    = 8000.0;

  logic                        clk_adc = 1'b0, clk = 1'b0;
  logic                        rst = 1'b1, rst_pin = 1'b1, adc_reset_extra = 1'b0;
  logic                        rst_adc;
  logic [ADC_BITS-1:0]         adc_i = '0, adc_q = '0;

  logic                        sample_valid, epoch_restart, adc_slip;
  logic signed [ADC_BITS-1:0]  sample_i, sample_q;
  logic [COUNT_BITS-1:0]       sample_count;
  logic [EPOCH_BITS-1:0]       epoch;

  logic                        slip_injected = 1'b0;
  logic [CARRIERS-1:0]         buffers_free = '1;
  logic                        hold, fault_event, fault_drain, slip_seen;
  logic                        status_valid, status_ready = 1'b0;
  logic [7:0]                  status_flags;
  logic [EPOCH_BITS-1:0]       status_epoch;
  logic [COUNT_BITS-1:0]       status_count;

  // --------------------------------------------------------------------------
  // Units: ADC reset as in the I/O ring, ADC input, monitor, registers
  // --------------------------------------------------------------------------

  acq_reset_sync #(.STAGES(2)) adc_reset (
    .clk  (clk_adc),
    .arst (rst_pin || adc_reset_extra || hold),
    .rst  (rst_adc)
  );

  acq_adc_input adc (
    .clk_adc            (clk_adc),
    .rst_adc            (rst_adc),
    .adc_i              (adc_i),
    .adc_q              (adc_q),
    .clk                (clk),
    .rst                (rst),
    .hold               (hold),
    .sample_valid       (sample_valid),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_count       (sample_count),
    .epoch              (epoch),
    .epoch_restart      (epoch_restart),
    .epoch_restart_next (),
    .slip               (adc_slip)
  );

  acq_clock_monitor #(.CARRIERS(CARRIERS)) monitor (
    .clk_adc       (clk_adc),
    .rst_adc       (rst_adc),
    .clk           (clk),
    .rst           (rst),
    .slip          (adc_slip || slip_injected),
    .sample_valid  (sample_valid),
    .sample_count  (sample_count),
    .epoch         (epoch),
    .epoch_restart (epoch_restart),
    .buffers_free  (buffers_free),
    .hold          (hold),
    .fault_event   (fault_event),
    .fault_drain   (fault_drain),
    .slip_seen     (slip_seen),
    .status_valid  (status_valid),
    .status_ready  (status_ready),
    .status_flags  (status_flags),
    .status_epoch  (status_epoch),
    .status_count  (status_count)
  );

  logic                           request_write = 1'b0, request_read = 1'b0;
  logic [14:0]                    request_address = '0, address_next = '0;
  logic [31:0]                    request_data = '0, read_data;
  logic                           irq, irq_pending;
  logic [CARRIERS-1:0][31:0]      zero_counts = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  acq_regs #(.CARRIERS(CARRIERS)) regs (
    .clk                  (clk),
    .rst                  (rst),
    .rst_chip             (rst),
    .request_write        (request_write),
    .request_read         (request_read),
    .request_address      (request_address),
    .request_address_next (address_next),
    .request_data         (request_data),
    .read_data            (read_data),
    .link_test            (),
    .carrier_enable       (),
    .carrier_rate         (),
    .carrier_ftw          (),
    .agc_target           (),
    .agc_gain             (),
    .sof_threshold        (),
    .num_codewords        (),
    .dump_log2            (),
    .bin_spacing          (),
    .hdr_threshold        (),
    .count_candidates     (zero_counts),
    .count_drops          (zero_counts),
    .count_merges         (zero_counts),
    .count_overlaps       (zero_counts),
    .count_locks          (zero_counts),
    .count_rejects        (zero_counts),
    .count_late           (zero_counts),
    .count_decisions      ('0),
    .count_late_decisions ('0),
    .count_link_drops     ('0),
    .sample_valid         (sample_valid),
    .sample_count         (sample_count),
    .epoch                (epoch),
    .epoch_restart        (epoch_restart),
    .clock_fault          (hold),
    .slip                 (slip_seen),
    .link_reset           (1'b0),
    .link_test_active     (1'b0),
    .event_clock_fault    (fault_event),
    .event_epoch_start    (epoch_restart),
    .sdram_dq             ('0),
    .pll_a_locked         (1'b1),
    .pll_b_locked         (1'b1),
    .irq                  (irq),
    .irq_pending          (irq_pending)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(DP_PERIOD / 2.0) clk = !clk;

  // ADC edges follow an ideal time base scaled by adc_scale, plus a sine
  // wander and uniform jitter as in the top-level drift run.
  real     adc_scale  = 1.0;
  real     wander_ps  = 0.0;
  real     wander_us  = 0.0;
  real     jitter_ps  = 0.0;
  bit      adc_enable = 1'b0;
  bit      adc_active = 1'b0;
  realtime last_rise  = 0.0;
  longint  adc_edges  = 0;

  function automatic real wander_at(realtime now);
    if (wander_ps == 0.0 || wander_us == 0.0)
      return 0.0;
    return wander_ps / 1000.0 * $sin(2.0 * 3.14159265358979 * now / (wander_us * 1000.0));
  endfunction

  function automatic real jitter();
    if (jitter_ps == 0.0)
      return 0.0;
    return jitter_ps / 1000.0 * (real'($urandom_range(20000, 0)) / 10000.0 - 1.0);
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  initial begin
    realtime ideal;
    forever begin
      wait (adc_enable);
      adc_active = 1'b1;
      ideal = $ceil($realtime / DP_PERIOD) * DP_PERIOD + 3.1;
      while (adc_enable) begin
        wait_until(ideal + wander_at(ideal) + jitter());
        clk_adc   = 1'b1;
        last_rise = $realtime;
        adc_edges++;
        wait_until(ideal + ADC_PERIOD * adc_scale / 2.0 + wander_at(ideal) + jitter());
        clk_adc = 1'b0;
        ideal   = ideal + ADC_PERIOD * adc_scale;
      end
      adc_active = 1'b0;
    end
  end

  always @(posedge clk_adc)
    {adc_i, adc_q} <= 24'(adc_edges * 24'h9E3779);

  // --------------------------------------------------------------------------
  // Link, two to forty cycles per status word
  // --------------------------------------------------------------------------

  logic [63:0] words_received [$];
  logic [63:0] words_expected [$];
  int          link_wait = 0;

  always @(posedge clk) begin
    status_ready <= 1'b0;
    if (status_valid && !status_ready) begin
      if (link_wait == 0) begin
        status_ready <= 1'b1;
        words_received.push_back({status_flags, status_epoch, status_count});
        link_wait = $urandom_range(2, 40);
      end else
        link_wait--;
    end
  end

  // --------------------------------------------------------------------------
  // Checks on every cycle
  // --------------------------------------------------------------------------

  int      errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 30) $display("%0t ERROR %s", $time, text);
  endtask

  longint  cycle = 0;
  logic    hold_last = 1'b0;
  logic [CARRIERS-1:0] free_last = '1;
  longint  hold_cycle = -1;
  realtime hold_time = 0.0, release_time = 0.0, indication_time = 0.0;
  int      faults = 0, releases = 0, drains = 0, epoch_starts = 0;
  int      fault_allowed = 0;
  logic [2:0] expected_causes = '0;
  longint  samples_in_epoch = 0;
  int      model_epoch = 0;
  bit      model_fresh = 1'b1;
  bit      waiting_epoch = 1'b0;
  longint  divided_in_hold = 0;

  always @(posedge hold) hold_time = $realtime;

  int spans_checked = 0;
  int windows_checked = 0;

  always @(posedge clk) begin
    if (monitor.span_check)
      spans_checked++;
    if (monitor.window_end)
      windows_checked++;
  end

  always @(posedge clk) begin
    cycle++;

    if (rst) begin
      model_epoch      = 0;
      model_fresh      = 1'b1;
      waiting_epoch    = 1'b1;
      samples_in_epoch = 0;
    end

    if (monitor.indication)
      indication_time = $realtime;

    if (sample_valid)
      samples_in_epoch++;

    // flag, status bit and fault word
    if (fault_event !== (hold && !hold_last) && !rst)
      fail($sformatf("fault_event %b with hold %b after %b", fault_event, hold, hold_last));
    if (hold && !hold_last) begin
      faults++;
      hold_cycle = cycle;
      if (fault_allowed == 0)
        fail("fault flagged where none may be");
      else
        fault_allowed--;
      words_expected.push_back({3'b000, 1'b0, expected_causes, 1'b1, EPOCH_BITS'(model_epoch),
                                COUNT_BITS'(samples_in_epoch)});
    end

    // the hold stops reads and clears both sides of the FIFO
    if (hold && hold_last) begin
      if (sample_valid)
        fail("sample read while the ADC path is held");
      if (!adc.fifo.rd_in_reset || !adc.fifo.wr_in_reset)
        fail("ADC FIFO not held on both sides");
    end

    if (fault_drain) begin
      drains++;
      if (cycle - hold_cycle != DRAIN_CYCLES)
        fail($sformatf("fault_drain %0d cycles after the hold, expected %0d", cycle - hold_cycle,
                       DRAIN_CYCLES));
    end

    // release only after a clean window and with every buffer free
    if (!hold && hold_last) begin
      releases++;
      release_time  = $realtime;
      waiting_epoch = 1'b1;
      if (free_last != '1)
        fail($sformatf("released with buffers_free %b", free_last));
      if (drains != faults)
        fail("released before fault_drain");
      if ($realtime - indication_time < WINDOW_MIN)
        fail($sformatf("released %.1f us after the last fault indication",
                       ($realtime - indication_time) / 1000.0));
    end

    if (epoch_restart) begin
      epoch_starts++;
      if (!waiting_epoch)
        fail("epoch start without a release");
      if (!model_fresh)
        model_epoch = (model_epoch + 1) % 256;
      model_fresh      = 1'b0;
      waiting_epoch    = 1'b0;
      samples_in_epoch = 0;
      if (32'(epoch) != model_epoch)
        fail($sformatf("epoch %0d, expected %0d", epoch, model_epoch));
      words_expected.push_back({8'h10, EPOCH_BITS'(model_epoch), COUNT_BITS'(0)});
    end

    hold_last = hold;
    free_last = buffers_free;
  end

  // The divider keeps running while the ADC domain is in reset
  always @(posedge clk_adc)
    if (rst_adc && hold && monitor.divider == 4'd0)
      divided_in_hold++;

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // The address is registered as in the SPI block, because the register
  // file keeps copies loaded from its next value.
  always_ff @(posedge clk)
    request_address <= address_next;

  // Stimulus changes on the falling edge, away from the design's edge
  task automatic register_write(input logic [14:0] address, input logic [31:0] value);
    @(negedge clk);
    address_next    = address;
    @(negedge clk);
    request_write   = 1'b1;
    request_data    = value;
    @(negedge clk);
    request_write   = 1'b0;
  endtask

  task automatic register_read(input logic [14:0] address, output logic [31:0] value);
    @(negedge clk);
    address_next    = address;
    @(negedge clk);
    request_read    = 1'b1;
    @(negedge clk);
    request_read    = 1'b0;
    value           = read_data;
  endtask

  task automatic inject_slip();
    @(negedge clk);
    slip_injected = 1'b1;
    @(negedge clk);
    slip_injected = 1'b0;
  endtask

  task automatic check_status(input logic fault, input string when);
    logic [31:0] value;
    register_read(15'h003, value);
    if (value[0] !== fault)
      fail($sformatf("STATUS 0x%08x %s", value, when));
    register_read(15'h004, value);
    if (fault && !value[0])
      fail($sformatf("IRQ_STATUS 0x%08x without CLOCK_FAULT %s", value, when));
    if (fault && !irq)
      fail($sformatf("irq low %s", when));
    register_write(15'h004, 32'h3);
  endtask

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic run_for(input realtime ns);
    #(ns);
  endtask

  task automatic start_clock();
    adc_enable = 1'b1;
    wait (adc_active);
  endtask

  task automatic stop_clock();
    adc_enable = 1'b0;
    wait (!adc_active);
  endtask

  // The slowest stop to flag ends on an edge that toggles the divided clock
  task automatic stop_clock_on_transition();
    wait (monitor.divider == 4'd7);
    wait (monitor.divider == 4'd8);
    stop_clock();
  endtask

  // One fault with these causes may come from now on
  int faults_before;

  task automatic allow_fault(input logic [2:0] causes);
    faults_before   = faults;
    expected_causes = causes;
    fault_allowed   = 1;
  endtask

  // Waits for the allowed fault and returns its delay from 'since'
  task automatic expect_fault(input realtime since, input realtime limit, input string what,
                              output realtime delay);
    realtime deadline;
    deadline = $realtime + limit + 20000.0;
    while (faults == faults_before && $realtime < deadline)
      @(posedge clk);
    delay = hold_time - since;
    if (faults == faults_before) begin
      fail($sformatf("%s not flagged", what));
      fault_allowed = 0;
    end else begin
      $display("%-34s flagged after %10.1f ns (limit %.0f ns)", what, delay, limit);
      if (delay > limit)
        fail($sformatf("%s flagged after %.1f ns", what, delay));
      check_status(1'b1, {"after ", what});
    end
  endtask

  // Waits for the release and the epoch start after it
  task automatic expect_release(input realtime back, input realtime earliest, input realtime latest,
                                input string what);
    int releases_before;
    releases_before = releases;
    while (releases == releases_before && $realtime < latest + 50000.0)
      @(posedge clk);
    if (releases == releases_before) begin
      fail($sformatf("%s: no release", what));
      return;
    end
    $display("%-34s released %10.1f us after the clock came back", what, (release_time - back) / 1000.0);
    if (release_time < earliest || release_time > latest)
      fail($sformatf("%s: released at %.1f us, expected %.1f to %.1f us", what, release_time / 1000.0,
                     earliest / 1000.0, latest / 1000.0));
    run_for(2000.0);
    if (waiting_epoch)
      fail($sformatf("%s: no epoch start after the release", what));
  endtask

  // Returns the clock and expects the release one window after it
  task automatic return_and_release(input string what);
    realtime back;
    adc_scale = 1.0;
    if (!adc_enable) start_clock();
    back = $realtime;
    expect_release(back, back + WINDOW_MIN, back + 1.0e6 + SPAN_REARM + RELEASE_SLACK, what);
  endtask

  // The checks must have run meanwhile, every span and every window
  task automatic expect_quiet(input realtime ns, input string what);
    int faults_before;
    int spans_before;
    int windows_before;
    faults_before  = faults;
    spans_before   = spans_checked;
    windows_before = windows_checked;
    run_for(ns);
    if (faults != faults_before)
      fail($sformatf("%s raised a fault", what));
    else
      $display("%-34s no fault in %.1f ms, %0d spans and %0d windows checked", what, ns / 1.0e6,
               spans_checked - spans_before, windows_checked - windows_before);
    if (spans_checked - spans_before < int'(ns / 400.0) - 25
        || windows_checked - windows_before < int'(ns / 1.0e6) - 1)
      fail($sformatf("%s: spans or windows not checked", what));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  realtime delay;
  realtime since;
  int      released;

  initial begin
    void'($urandom(7));

    // power-up, the ADC clock starting 200 us after the reset
    run_for(100.0);
    rst_pin = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    run_for(200000.0);
    start_clock();
    register_write(15'h002, 32'h2);
    expect_quiet(2.5e6, "late start and nominal clock");
    check_status(1'b0, "with a nominal clock");

    // Tolerated wander, jitter and offsets. The wander starts and ends at a
    // zero of the sine, so it adds no phase step.
    wander_us = 300.0;
    wait_until($ceil($realtime / 150000.0) * 150000.0);
    wander_ps = 25000.0;
    jitter_ps = 400.0;
    expect_quiet(4.95e6, "drift-run wander and jitter");
    wait_until($ceil($realtime / 150000.0) * 150000.0);
    wander_ps = 0.0;
    jitter_ps = 0.0;
    adc_scale = 1.0 - 45.0e-6;
    expect_quiet(3.0e6, "clock 45 ppm fast");
    adc_scale = 1.0 + 45.0e-6;
    expect_quiet(3.0e6, "clock 45 ppm slow");
    adc_scale = 1.0;

    // stopped clock, release held by a busy buffer
    allow_fault(3'b001);
    stop_clock_on_transition();
    since = last_rise;
    expect_fault(since, STOP_LIMIT, "stopped clock", delay);
    if (delay > STOP_PLANNED)
      fail($sformatf("stopped clock flagged after %.1f ns, planned %.1f ns", delay, STOP_PLANNED));
    run_for(20000.0);
    buffers_free = 4'b1011;
    divided_in_hold = 0;
    released = releases;
    start_clock();
    since = $realtime;
    run_for(1.3e6);
    if (releases != released)
      fail("released with a busy buffer");
    if (divided_in_hold < 2400)
      fail($sformatf("divider ran %0d periods in the hold", divided_in_hold));
    buffers_free = '1;
    expect_release(since, $realtime, $realtime + 100.0, "stopped clock, buffer busy");
    check_status(1'b0, "after the release");

    // frequency errors
    run_for(300000.0);
    allow_fault(3'b010);
    adc_scale = 1.01;
    expect_fault($realtime, EDGE_LIMIT, "clock 1 % slow", delay);
    return_and_release("clock 1 % slow");

    run_for(300000.0);
    allow_fault(3'b010);
    adc_scale = 1.0 / 1.005;
    expect_fault($realtime, EDGE_LIMIT, "clock 0.5 % fast", delay);
    return_and_release("clock 0.5 % fast");

    run_for(300000.0);
    allow_fault(3'b010);
    adc_scale = 1.005;
    expect_fault($realtime, EDGE_LIMIT, "clock 0.5 % slow", delay);
    return_and_release("clock 0.5 % slow");

    // long-term check at 80 ppm, flagged at the end of a window
    run_for(300000.0);
    allow_fault(3'b010);
    adc_scale = 1.0 - 80.0e-6;
    expect_fault($realtime, 2.01e6, "clock 80 ppm fast", delay);
    return_and_release("clock 80 ppm fast");

    run_for(300000.0);
    allow_fault(3'b010);
    adc_scale = 1.0 + 80.0e-6;
    expect_fault($realtime, 2.01e6, "clock 80 ppm slow", delay);
    return_and_release("clock 80 ppm slow");

    // FIFO slip
    run_for(300000.0);
    allow_fault(3'b100);
    since = $realtime;
    inject_slip();
    expect_fault(since, 4.0 * DP_PERIOD, "FIFO slip", delay);
    if (!slip_seen)
      fail("STATUS.SLIP clear after a slip");
    return_and_release("FIFO slip");
    if (slip_seen)
      fail("STATUS.SLIP set in the new epoch");

    // faults during validation restart it
    run_for(300000.0);
    released = releases;
    allow_fault(3'b001);
    stop_clock();
    expect_fault(last_rise, STOP_LIMIT, "stop before a broken validation", delay);
    run_for(5000.0);
    start_clock();
    run_for(600000.0);
    stop_clock();
    run_for(3000.0);
    start_clock();
    run_for(500000.0);
    adc_scale = 1.01;
    run_for(20000.0);
    adc_scale = 1.0;
    run_for(200000.0);
    inject_slip();
    since = $realtime;
    if (releases != released)
      fail("released during a broken validation");
    expect_release(since, since + WINDOW_MIN, since + 1.0e6 + SPAN_REARM + RELEASE_SLACK, "validation broken, from the slip");

    // clk_adc reset alone
    run_for(300000.0);
    allow_fault(3'b000);
    since = $realtime;
    adc_reset_extra = 1'b1;
    run_for(100.0);
    adc_reset_extra = 1'b0;
    expect_fault(since, 4.0 * DP_PERIOD, "clk_adc reset alone", delay);
    return_and_release("clk_adc reset alone");

    // clk_dp reset with no ADC clock, flagged after 1 ms
    run_for(300000.0);
    stop_clock();
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    since = $realtime;
    allow_fault(3'b001);
    register_write(15'h002, 32'h2);
    expect_fault(since, 1.001e6, "no ADC clock after a clk_dp reset", delay);
    if (delay < 0.999e6)
      fail("absent clock flagged before 1 ms");
    return_and_release("no ADC clock after a clk_dp reset");

    run_for(20000.0);
    if (words_received.size() != words_expected.size())
      fail($sformatf("%0d status words, expected %0d", words_received.size(), words_expected.size()));
    foreach (words_expected[index])
      if (index < words_received.size() && words_received[index] !== words_expected[index])
        fail($sformatf("status word %0d flags 0x%02x epoch %0d count %0d, expected 0x%02x %0d %0d", index,
                       words_received[index][63:56], words_received[index][55:48],
                       words_received[index][47:0], words_expected[index][63:56],
                       words_expected[index][55:48], words_expected[index][47:0]));

    $display("faults %0d releases %0d epoch starts %0d status words %0d", faults, releases, epoch_starts,
             words_received.size());
    if (errors != 0) begin
      $display("FAIL tb_acq_clock_monitor, %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_acq_clock_monitor");
    $finish;
  end

endmodule
