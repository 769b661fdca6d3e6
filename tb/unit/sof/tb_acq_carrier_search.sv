// ============================================================================
// tb_acq_carrier_search.sv : Carrier search against the model's vectors
// ============================================================================

module tb_acq_carrier_search;
  import acq_pkg::*;

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------

  // +case=DIR       vector folder
  // +delay=N        result N cycles after its window completes, 0 for random
  // +gaps=0|1       minimum sample spacing, or random extra gaps
  // +seed=N         random seed
  // +replay=MODE    reset, restart or enable: the case is run to +replay_at
  //                 (default half way), the reset is applied, and the whole
  //                 case is run again from the first cycle after it, where
  //                 it must match the vectors once more
  // +inject=NAME    planted fault that a check must catch: spacing (samples
  //                 seven cycles apart), copy (ring copies never start),
  //                 stall (the window rules take no more samples), verdict
  //                 (no verdict follows a release), late (every verdict late)
  //
  // A case with a fault.txt ends in a clock fault. Its last pass is followed
  // by fault_drain, then by epoch_restart and the whole case once more, which
  // ends in the fault again.

  string case_dir;
  string inject;
  string replay;
  int    replay_at;
  int    pass = 1;
  logic  between = 1'b0;
  int    orphans_expected = 0;
  logic [5:0] withheld = '0;
  int    orphans_released = 0;
  longint counter_base [string];
  int    result_delay;
  int    gap_mode;
  int    seed;
  int    errors;

  localparam int RESULT_DELAY_MAX = 72_000;       // 0.9 ms at 80 MHz, inside the 1 ms bound

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             epoch_restart = 1'b0;
  logic             fault_drain = 1'b0;
  logic             buffers_free;
  logic             chan_valid = 1'b0;
  logic [8:0]       chan_i = '0;
  logic [8:0]       chan_q = '0;
  logic [47:0]      chan_tag = '0;
  logic             enable = 1'b0;
  logic [1:0]       rate = '0;
  logic [15:0]      sof_threshold = '0;
  logic [7:0]       epoch = '0;
  logic             replayed = 1'b0;
  logic             done_valid;
  logic [2:0]       done_buffer;
  logic [47:0]      done_tag_last;
  logic [47:0]      done_first;
  logic [23:0]      done_omega;
  logic [15:0]      done_theta;
  logic [35:0]      done_metric;
  logic [26:0]      done_energy;
  logic             done_protected;
  logic [7:0]       done_epoch;
  logic             done_replayed;
  logic [9:0]       read_symbol = '0;
  logic [5:0][17:0] read_data;
  logic             result_valid = 1'b0;
  logic [2:0]       result_buffer = '0;
  logic             result_lock = 1'b0;
  logic [5:0]       result_code = '0;
  logic             release_valid;
  logic [2:0]       release_buffer;
  logic             verdict_valid;
  logic [2:0]       verdict_buffer;
  logic             verdict_late;
  // the header test's copy, checked against the release inside the unit
  /* verilator lint_off UNUSEDSIGNAL */
  logic             release_copy_valid;
  logic [2:0]       release_copy_buffer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]      count_candidates;
  logic [31:0]      count_drops;
  logic [31:0]      count_merges;
  logic [31:0]      count_overlaps;
  logic [31:0]      count_late;

  always #5 clk = ~clk;

  acq_carrier_search dut (.*);

  // --------------------------------------------------------------------------
  // Vector files
  // --------------------------------------------------------------------------

  typedef struct {
    logic [2:0]  buffer;
    logic [47:0] tag_last;
    logic [47:0] first;
    logic [23:0] omega;
    logic [15:0] theta;
    logic [35:0] metric;
    logic [26:0] energy;
    logic        protect;
    logic [7:0]  epoch;
  } event_t;

  typedef struct {
    logic [2:0] buffer;
    logic       given;
    logic       lock;
    logic [5:0] code;
  } result_t;

  typedef struct {
    logic [47:0] tag;
    logic [2:0]  buffer;
    logic        late;
  } release_t;

  logic [47:0] sample_tag [$];
  logic [17:0] sample_word [$];
  int          tag_index [logic [47:0]];
  event_t      expected [$];
  result_t     results [$];
  release_t    expected_releases [$];
  string       counter_name [$];
  longint      counter_value [$];
  int          config_value [string];

  typedef struct {
    logic [2:0]  buffer;
    logic [47:0] tag_last;
    int          delay;             // ADC sample periods from the fault to the result
    logic        held;
  } fault_window_t;

  logic          fault_case = 1'b0;
  logic [47:0]   fault_count;
  int            fault_pending = -1;
  logic [5:0]    fault_discard = '0;
  fault_window_t fault_windows [$];

  function automatic int open_file(string name);
    int handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s/%s", case_dir, name);
    return handle;
  endfunction

  task automatic read_vectors();
    int    handle;
    int    fields;
    string key;
    string line;
    logic [47:0] tag;
    logic [15:0] v_i, v_q, r_i, r_q;
    event_t expect_event;
    result_t result;
    string lock_text, code_text;
    longint value;
    int number;

    handle = open_file("config.txt");
    while ($fgets(line, handle)) begin
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "%s %h", key, number) != 2)
        $fatal(1, "config.txt: unparsed line '%s'", line);
      config_value[key] = number;
    end
    $fclose(handle);

    handle = open_file("chan_in.txt");
    while ($fgets(line, handle)) begin
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "%h %h %h %h %h", tag, v_i, v_q, r_i, r_q) != 5)
        $fatal(1, "chan_in.txt: unparsed line '%s'", line);
      tag_index[tag] = sample_tag.size();
      sample_tag.push_back(tag);
      sample_word.push_back({v_i[8:0], v_q[8:0]});
    end
    $fclose(handle);

    handle = open_file("events.txt");
    while ($fgets(line, handle)) begin
      if (line.len() <= 1)
        continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h", expect_event.buffer,
                       expect_event.tag_last, expect_event.first, expect_event.omega,
                       expect_event.theta, expect_event.metric, expect_event.energy,
                       expect_event.protect, expect_event.epoch);
      if (fields != 9)
        $fatal(1, "events.txt: unparsed line '%s'", line);
      expected.push_back(expect_event);
    end
    $fclose(handle);

    // buffer, lock, code; '-' for a result that is withheld
    handle = open_file("results.txt");
    while ($fgets(line, handle)) begin
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "%h %s %s", result.buffer, lock_text, code_text) != 3)
        $fatal(1, "results.txt: unparsed line '%s'", line);
      result.given = lock_text != "-";
      result.lock  = result.given ? lock_text.atohex() != 0 : 1'b0;
      result.code  = result.given ? 6'(code_text.atohex()) : '0;
      results.push_back(result);
    end
    $fclose(handle);

    // tag of the releasing channel sample, buffer, late
    handle = open_file("releases.txt");
    while ($fgets(line, handle)) begin
      release_t expect_release;
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "%h %h %h", expect_release.tag, expect_release.buffer,
                  expect_release.late) != 3)
        $fatal(1, "releases.txt: unparsed line '%s'", line);
      expected_releases.push_back(expect_release);
    end
    $fclose(handle);

    handle = open_file("counters.txt");
    while ($fgets(line, handle)) begin
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "%s %h", key, value) != 2)
        $fatal(1, "counters.txt: unparsed line '%s'", line);
      counter_name.push_back(key);
      counter_value.push_back(value);
    end
    $fclose(handle);

    if (sample_tag.size() == 0)
      $fatal(1, "%s: no channel samples", case_dir);

    // count, pending predictions, discarded buffers, then the complete
    // windows freed at the fault or held until their results
    handle = $fopen({case_dir, "/fault.txt"}, "r");
    if (handle != 0) begin
      fault_case = 1'b1;
      while ($fgets(line, handle)) begin
        fault_window_t window;
        logic [2:0] buffer;
        if (line.len() <= 1)
          continue;
        if ($sscanf(line, "count %h", fault_count) == 1)
          continue;
        if ($sscanf(line, "pending %h", fault_pending) == 1)
          continue;
        if ($sscanf(line, "discard %h", buffer) == 1) begin
          fault_discard[buffer] = 1'b1;
          continue;
        end
        if ($sscanf(line, "%s %h %h %h", key, window.buffer, window.tag_last, window.delay) != 4
            || !(key == "freed" || key == "held"))
          $fatal(1, "fault.txt: unparsed line '%s'", line);
        window.held = key == "held";
        fault_windows.push_back(window);
      end
      $fclose(handle);
      if (sample_tag[sample_tag.size() - 1] >= fault_count)
        $fatal(1, "chan_in.txt holds a sample at or after the fault count %h", fault_count);
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycle count
  // --------------------------------------------------------------------------

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Window events against events.txt
  // --------------------------------------------------------------------------

  typedef struct {
    longint     due;
    logic [2:0] buffer;
    logic       lock;
    logic [5:0] code;
  } scheduled_t;

  typedef struct {
    logic [2:0] buffer;
    int         start;
  } window_check_t;

  int            event_count = 0;
  scheduled_t    pending_results [$];
  logic          fault_armed = 1'b0;
  logic          fault_on = 1'b0;
  scheduled_t    held_results [int];
  longint        done_cycle [6];
  longint        result_cycle [6] = '{default: -1};
  window_check_t pending_windows [$];
  logic [5:0]    released_late_expected = '0;

  always @(posedge clk) begin
    if (done_valid) begin
      event_t     expect_event;
      result_t    result;
      scheduled_t scheduled;
      int         last;

      done_cycle[done_buffer] = cycle;
      if (between) begin
        $error("buffer %0d completed after the reset", done_buffer);
        errors++;
      end else if (fault_on) begin
        $error("buffer %0d completed after the fault drain", done_buffer);
        errors++;
      end else if (event_count >= expected.size()) begin
        $error("event %0d: buffer %0d tag_last %h not in events.txt", event_count, done_buffer,
               done_tag_last);
        errors++;
      end else begin
        expect_event = expected[event_count];
        if (done_buffer !== expect_event.buffer || done_tag_last !== expect_event.tag_last
            || done_first !== expect_event.first || done_omega !== expect_event.omega
            || done_theta !== expect_event.theta || done_metric !== expect_event.metric
            || done_energy !== expect_event.energy || done_protected !== expect_event.protect
            || done_epoch !== expect_event.epoch) begin
          $error("event %0d differs\n  rtl   %h %h %h %h %h %h %h %h %h\n  model %h %h %h %h %h %h %h %h %h",
                 event_count,
                 done_buffer, done_tag_last, done_first, done_omega, done_theta, done_metric,
                 done_energy, done_protected, done_epoch,
                 expect_event.buffer, expect_event.tag_last, expect_event.first,
                 expect_event.omega, expect_event.theta, expect_event.metric,
                 expect_event.energy, expect_event.protect, expect_event.epoch);
          errors++;
        end
      end

      // decision return, in completion order
      if (event_count < results.size()) begin
        result = results[event_count];
        if (result.buffer !== done_buffer) begin
          $error("results.txt line %0d is for buffer %0d, event is buffer %0d", event_count,
                 result.buffer, done_buffer);
          errors++;
        end
        withheld[done_buffer] = !result.given;
        if (result.given && fault_armed && held_index(done_buffer, done_tag_last) >= 0) begin
          held_results[held_index(done_buffer, done_tag_last)] =
            '{due: 0, buffer: done_buffer, lock: result.lock, code: result.code};
        end else if (result.given) begin
          scheduled.due    = cycle + ((result_delay > 0) ? result_delay
                                                         : 1 + $urandom_range(RESULT_DELAY_MAX - 1));
          scheduled.buffer = done_buffer;
          scheduled.lock   = result.lock;
          scheduled.code   = result.code;
          pending_results.push_back(scheduled);
        end
      end

      // window contents through the lane read port
      if (!tag_index.exists(done_tag_last)) begin
        $error("event %0d: tag_last %h is no channel sample", event_count, done_tag_last);
        errors++;
      end else begin
        last = tag_index[done_tag_last];
        pending_windows.push_back('{buffer: done_buffer, start: last - (WINDOW_SAMPLES - 1)});
      end
      event_count++;
    end
  end

  function automatic int held_index(logic [2:0] buffer, logic [47:0] tag_last);
    foreach (fault_windows[n])
      if (fault_windows[n].held && fault_windows[n].buffer == buffer
          && fault_windows[n].tag_last == tag_last)
        return n;
    return -1;
  endfunction

  // one result per cycle, earliest due first
  always @(posedge clk) begin
    int pick;
    result_valid <= 1'b0;
    pick = -1;
    foreach (pending_results[n])
      if (pending_results[n].due <= cycle && (pick < 0 || pending_results[n].due < pending_results[pick].due))
        pick = n;
    if (pick >= 0) begin
      result_valid  <= 1'b1;
      result_buffer <= pending_results[pick].buffer;
      result_lock   <= pending_results[pick].lock;
      result_code   <= pending_results[pick].code;
      result_cycle[pending_results[pick].buffer] = cycle + 1;
      pending_results.delete(pick);
    end
  end

  // --------------------------------------------------------------------------
  // Window contents
  // --------------------------------------------------------------------------

  // Even samples through the lane read port, two cycles of latency; odd
  // samples from the bank itself, which no port reads.

  function automatic logic [17:0] odd_word(int buffer, int address);
    case (buffer)
      0: return dut.store.g_buffer[0].odd_bank.memory[address];
      1: return dut.store.g_buffer[1].odd_bank.memory[address];
      2: return dut.store.g_buffer[2].odd_bank.memory[address];
      3: return dut.store.g_buffer[3].odd_bank.memory[address];
      4: return dut.store.g_buffer[4].odd_bank.memory[address];
      default: return dut.store.g_buffer[5].odd_bank.memory[address];
    endcase
  endfunction

  int            windows_checked = 0;
  logic          reader_flush = 1'b0;
  logic          reading = 1'b0;
  window_check_t reading_window;
  int            reading_symbol;
  logic [1:0]    check_valid = '0;
  int            check_symbol [2];
  logic [1:0]    check_last = '0;

  // The address goes out on one edge, the RAM takes it on the next and the
  // output register on the one after.
  always @(posedge clk) begin
    check_valid     <= {check_valid[0], reading};
    check_last      <= {check_last[0], reading && reading_symbol == HEADER_SYMBOLS - 1};
    check_symbol[0] <= reading_symbol;
    check_symbol[1] <= check_symbol[0];

    if (check_valid[1] && !reader_flush) begin
      int          sample;
      logic [17:0] word;
      sample = reading_window.start + 2 * check_symbol[1];
      word   = read_data[reading_window.buffer];
      if (word !== sample_word[sample]) begin
        $error("buffer %0d symbol %0d: read %h, channel sample %h", reading_window.buffer,
               check_symbol[1], word, sample_word[sample]);
        errors++;
      end
      word = odd_word(reading_window.buffer, check_symbol[1]);
      if (word !== sample_word[sample + 1]) begin
        $error("buffer %0d odd sample %0d: %h, channel sample %h", reading_window.buffer,
               check_symbol[1], word, sample_word[sample + 1]);
        errors++;
      end
      if (check_last[1]) begin
        windows_checked++;
        void'(pending_windows.pop_front());
      end
    end

    if (reader_flush) begin
      reading     <= 1'b0;
      check_valid <= '0;
      pending_windows.delete();
    end else if (reading) begin
      if (reading_symbol == HEADER_SYMBOLS - 1)
        reading <= 1'b0;
      reading_symbol <= reading_symbol + 1;
      read_symbol    <= 10'(reading_symbol + 1);
    end else if (pending_windows.size() != 0 && check_valid == '0) begin
      reading        <= 1'b1;
      reading_window <= pending_windows[0];
      reading_symbol <= 0;
      read_symbol    <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Releases
  // --------------------------------------------------------------------------

  int releases = 0;
  int releases_late = 0;
  int queue_most = 0;

  always @(posedge clk)
    if (int'(dut.control.fifo_fill) > queue_most)
      queue_most = int'(dut.control.fifo_fill);

  // After the fault drain only the complete windows of fault.txt are
  // released, each once, never late and never before its result. A result
  // that came before the drain frees its buffer within DRAIN_CYCLES of the
  // pulse, a later one within RELEASE_CYCLES of itself.
  localparam int DRAIN_CYCLES   = 600;
  localparam int RELEASE_CYCLES = 16;

  // Each release gets one verdict, in order, with the late flag of the
  // model's release or 0 after a fault or a reset. An orphan's verdict is
  // in its release cycle, so both are checked in one process.
  typedef struct {
    logic [2:0] buffer;
    logic       late;
  } verdict_t;

  verdict_t verdicts_expected [$];

  bit     fault_released [int];
  longint fault_cycle;
  longint drain_cycles_most = 0;

  always @(posedge clk) begin
    if (release_valid && fault_on) begin
      int     found;
      longint limit;
      found = -1;
      foreach (fault_windows[n])
        if (found < 0 && fault_windows[n].buffer == release_buffer && !fault_released.exists(n))
          found = n;
      if (found < 0) begin
        $error("buffer %0d released after the fault drain, but it held no complete window",
               release_buffer);
        errors++;
      end else begin
        fault_released[found] = 1'b1;
        limit = fault_cycle + DRAIN_CYCLES;
        if (result_cycle[release_buffer] > limit - RELEASE_CYCLES)
          limit = result_cycle[release_buffer] + RELEASE_CYCLES;
        verdicts_expected.push_back('{buffer: release_buffer, late: 1'b0});
        if (result_cycle[release_buffer] <= done_cycle[release_buffer]) begin
          $error("buffer %0d released after the fault drain before its result", release_buffer);
          errors++;
        end else if (cycle > limit) begin
          $error("buffer %0d released %0d cycles after its result", release_buffer,
                 cycle - result_cycle[release_buffer]);
          errors++;
        end
      end
      foreach (pending_windows[n])
        if (pending_windows[n].buffer == release_buffer) begin
          $error("buffer %0d released before its contents were read", release_buffer);
          errors++;
        end
    end else if (release_valid && between) begin
      orphans_released++;
      verdicts_expected.push_back('{buffer: release_buffer, late: 1'b0});
      if (replay == "reset") begin
        $error("release of buffer %0d after the reset", release_buffer);
        errors++;
      end
    end else if (release_valid) begin
      withheld[release_buffer] = 1'b0;
      if (releases >= expected_releases.size()) begin
        $error("release %0d of buffer %0d not in releases.txt", releases, release_buffer);
        errors++;
      end else begin
        verdicts_expected.push_back('{buffer: release_buffer, late: expected_releases[releases].late});
        if (dut.control.current.tag !== expected_releases[releases].tag
            || release_buffer !== expected_releases[releases].buffer) begin
          $error("release %0d differs: rtl %h %0d, model %h %0d", releases,
                 dut.control.current.tag, release_buffer,
                 expected_releases[releases].tag, expected_releases[releases].buffer);
          errors++;
        end
      end
      releases++;
      foreach (pending_windows[n])
        if (pending_windows[n].buffer == release_buffer) begin
          $error("buffer %0d released before its contents were read", release_buffer);
          errors++;
        end
    end

    if (rst) begin
      verdicts_expected.delete();
    end else if (verdict_valid) begin
      if (verdicts_expected.size() == 0) begin
        $error("verdict for buffer %0d without a release", verdict_buffer);
        errors++;
      end else begin
        verdict_t expect_verdict;
        expect_verdict = verdicts_expected.pop_front();
        if (verdict_buffer !== expect_verdict.buffer || verdict_late !== expect_verdict.late) begin
          $error("verdict differs: rtl buffer %0d late %0d, expected buffer %0d late %0d",
                 verdict_buffer, verdict_late, expect_verdict.buffer, expect_verdict.late);
          errors++;
        end
      end
      releases_late += int'(verdict_late);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int minimum_spacing;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=DIR");
    if (!$value$plusargs("delay=%d", result_delay))
      result_delay = 2000;
    if (!$value$plusargs("gaps=%d", gap_mode))
      gap_mode = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    if (!$value$plusargs("replay=%s", replay))
      replay = "";
    void'($urandom(seed));
    errors = 0;
    read_vectors();

    rate          = 2'(config_value["rate"]);
    sof_threshold = 16'(config_value["sof_threshold"]);
    epoch         = config_value.exists("epoch") ? 8'(config_value["epoch"]) : 8'd0;
    minimum_spacing = (inject == "spacing") ? 7 : 8 << rate;

    // tags must advance by the decimation, as the window's first count is
    // derived from its last
    for (int n = 1; n < sample_tag.size(); n++)
      if (sample_tag[n] - sample_tag[n-1] != 48'(DECIMATION[rate]))
        $fatal(1, "chan_in.txt line %0d: tag step is not the decimation", n + 1);

    if (inject == "copy")
      force dut.store.copy_pending = '0;
    if (inject == "verdict")
      force dut.control.verdict_valid = 1'b0;
    if (inject == "late")
      force dut.control.verdict_late = 1'b1;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    enable <= config_value.exists("enable") ? config_value["enable"] != 0 : 1'b1;
    @(posedge clk);

    if (!$value$plusargs("replay_at=%d", replay_at))
      replay_at = sample_tag.size() / 2;

    if (replay != "") begin
      feed(replay_at);
      disturb();
      pass = 2;
    end
    fault_armed = fault_case;
    feed(sample_tag.size());
    if (fault_case) begin
      clock_fault();
      new_epoch();
      feed(sample_tag.size());
      clock_fault();
    end
    repeat (200) @(posedge clk);
    finish_case();
  end

  // Channel samples 0 to count - 1 at the minimum spacing, plus random gaps
  task automatic feed(int count);
    int spacing;
    for (int n = 0; n < count; n++) begin
      if (inject == "stall" && n == 3000)
        force dut.control.fifo_pop = 1'b0;
      chan_valid <= 1'b1;
      chan_i     <= sample_word[n][17:9];
      chan_q     <= sample_word[n][8:0];
      chan_tag   <= sample_tag[n];
      @(posedge clk);
      chan_valid <= 1'b0;
      spacing = minimum_spacing;
      if (gap_mode != 0 && $urandom_range(3) == 0)
        spacing += $urandom_range(40);
      if (gap_mode != 0 && $urandom_range(999) == 0)
        spacing += $urandom_range(3000);
      repeat (spacing - 1) @(posedge clk);
    end
  endtask

  // Reset in mid-traffic. Complete windows not yet released are decided and
  // released after a restart or a disable, with no prediction, and are lost
  // in a reset. Once the results in flight have arrived, the reset is
  // applied again and the first sample of the replay comes in the first
  // cycle after it ends.
  task automatic apply_reset();
    case (replay)
      "reset": begin
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
      end
      "restart": begin
        epoch_restart <= 1'b1;
        @(posedge clk);
        epoch_restart <= 1'b0;
      end
      "enable": begin
        enable <= 1'b0;
        repeat (3) @(posedge clk);
        enable <= 1'b1;
      end
      default: $fatal(1, "unknown +replay=%s", replay);
    endcase
  endtask

  task automatic disturb();
    repeat (20) @(posedge clk);
    between          <= 1'b1;
    reader_flush     <= 1'b1;
    orphans_expected  = (replay == "reset") ? 0 : event_count - releases;
    if (replay == "enable") begin
      enable <= 1'b0;
      @(posedge clk);
    end else begin
      apply_reset();
    end
    reader_flush <= 1'b0;

    // A withheld result still comes, late, after a restart or a disable.
    if (replay != "reset")
      for (int b = 0; b < 6; b++)
        if (withheld[b])
          pending_results.push_back('{due: cycle + result_delay + b, buffer: 3'(b), lock: 1'b0, code: '0});
    withheld = '0;
    while (pending_results.size() != 0)
      @(posedge clk);
    repeat (100) @(posedge clk);
    if (orphans_released != orphans_expected) begin
      $error("%0d windows released after the reset, %0d were complete", orphans_released,
             orphans_expected);
      errors++;
    end
    event_count = 0;
    releases    = 0;
    between    <= 1'b0;
    if (replay == "enable") begin
      enable <= 1'b1;
    end else begin
      apply_reset();
    end
    counter_base["CANDIDATES"] = (replay == "reset") ? 0 : count_candidates;
    counter_base["DROPS"]      = (replay == "reset") ? 0 : count_drops;
    counter_base["MERGES"]     = (replay == "reset") ? 0 : count_merges;
    counter_base["OVERLAPS"]   = (replay == "reset") ? 0 : count_overlaps;
    counter_base["LATE"]       = (replay == "reset") ? 0 : count_late;
  endtask

  // --------------------------------------------------------------------------
  // Clock fault
  // --------------------------------------------------------------------------

  // The pulse comes one to four cycles after the wait that follows the last
  // strobe, while that sample is still in the schedule. Held results come
  // their delay in ADC sample periods (two cycles each) after it.
  task automatic clock_fault();
    longint     deadline;
    int         drain_cycles;
    logic [5:0] complete_mask;

    repeat (gap_mode != 0 ? $urandom_range(1, 4) : 1) @(posedge clk);
    fault_drain <= 1'b1;
    fault_on    <= 1'b1;
    fault_cycle  = cycle;
    fault_released.delete();
    @(posedge clk);
    fault_drain <= 1'b0;

    deadline = cycle + DRAIN_CYCLES;
    foreach (fault_windows[n]) begin
      if (!fault_windows[n].held)
        continue;
      if (!held_results.exists(n)) begin
        $error("held window of buffer %0d, tag_last %h, never completed", fault_windows[n].buffer,
               fault_windows[n].tag_last);
        errors++;
        continue;
      end
      held_results[n].due = fault_cycle + 2 * fault_windows[n].delay;
      pending_results.push_back(held_results[n]);
      if (held_results[n].due + RELEASE_CYCLES > deadline)
        deadline = held_results[n].due + RELEASE_CYCLES;
    end
    held_results.delete();

    drain_cycles = 0;
    while (dut.control.drain_pending !== 1'b0 || drain_cycles == 0) begin
      @(posedge clk);
      drain_cycles++;
    end
    if (drain_cycles > drain_cycles_most)
      drain_cycles_most = drain_cycles;

    // the model's state at the fault
    complete_mask = '0;
    foreach (fault_windows[n])
      complete_mask[fault_windows[n].buffer] = 1'b1;
    if (drain_filling !== fault_discard || drain_complete !== complete_mask
        || drain_predictions != fault_pending) begin
      $error("at the fault drain: filling %b, complete %b, %0d predictions; model %b, %b, %0d",
             drain_filling, drain_complete, drain_predictions, fault_discard, complete_mask,
             fault_pending);
      errors++;
    end

    while (fault_released.size() < fault_windows.size() && cycle <= deadline + 8)
      @(posedge clk);
    repeat (8) @(posedge clk);
    if (fault_released.size() != fault_windows.size()) begin
      $error("%0d of %0d complete windows released after the fault drain", fault_released.size(),
             fault_windows.size());
      errors++;
    end
    if (dut.control.predicted !== '0 || dut.control.alive !== '0) begin
      $error("after the fault: predictions %b, buffers %b", dut.control.predicted, dut.control.alive);
      errors++;
    end
    repeat (100) begin
      if (buffers_free !== 1'b1) begin
        $error("buffers_free low with every buffer released");
        errors++;
        break;
      end
      @(posedge clk);
    end
    check_counts();
  endtask

  logic [5:0] drain_filling;
  logic [5:0] drain_complete;
  int         drain_predictions;

  always @(posedge clk)
    if (dut.control.drain_now) begin
      drain_filling     = dut.control.alive & dut.control.filling;
      drain_complete    = dut.control.alive & ~dut.control.filling;
      drain_predictions = $countones(dut.control.predicted);
    end

  // Until the last release buffers_free stays low, from two cycles after
  // the pulse.
  always @(posedge clk)
    if (fault_on && cycle > fault_cycle + 2 && fault_released.size() < fault_windows.size()
        && buffers_free !== 1'b0) begin
      $error("buffers_free with %0d complete windows still held",
             fault_windows.size() - fault_released.size());
      errors++;
    end

  // New epoch: every buffer is free, so the restart starts the carrier as
  // at enable, and the case runs again with the counters going on.
  task automatic new_epoch();
    epoch_restart <= 1'b1;
    @(posedge clk);
    epoch_restart <= 1'b0;
    fault_on      <= 1'b0;
    event_count = 0;
    releases    = 0;
    counter_base["CANDIDATES"] = count_candidates;
    counter_base["DROPS"]      = count_drops;
    counter_base["MERGES"]     = count_merges;
    counter_base["OVERLAPS"]   = count_overlaps;
    counter_base["LATE"]       = count_late;
    pass++;
  endtask

  // --------------------------------------------------------------------------
  // Counters and verdict
  // --------------------------------------------------------------------------

  task automatic check_counts();
    longint value;
    while (pending_windows.size() != 0)
      @(posedge clk);
    repeat (HEADER_SYMBOLS + 8) @(posedge clk);

    if (releases != expected_releases.size()) begin
      $error("%0d releases, releases.txt has %0d", releases, expected_releases.size());
      errors++;
    end
    if (verdicts_expected.size() != 0) begin
      $error("%0d releases without a verdict", verdicts_expected.size());
      errors++;
    end
    if (event_count != expected.size()) begin
      $error("%0d window events, events.txt has %0d", event_count, expected.size());
      errors++;
    end
    if (counter_name.size() == 0) begin
      $error("counters.txt has no counters");
      errors++;
    end
    foreach (counter_name[n]) begin
      case (counter_name[n])
        "CANDIDATES": value = count_candidates;
        "DROPS":      value = count_drops;
        "MERGES":     value = count_merges;
        "OVERLAPS":   value = count_overlaps;
        "LATE",
        "LATE_DECISIONS": value = count_late;
        default: begin
          $error("counters.txt: unknown counter %s", counter_name[n]);
          errors++;
          continue;
        end
      endcase
      if (counter_base.exists(counter_name[n]))
        value -= counter_base[counter_name[n]];
      else if (counter_name[n] == "LATE_DECISIONS" && counter_base.exists("LATE"))
        value -= counter_base["LATE"];
      if (value != counter_value[n]) begin
        $error("counter %s: rtl %0d, model %0d", counter_name[n], value, counter_value[n]);
        errors++;
      end
    end
  endtask

  task automatic finish_case();
    check_counts();

    $display("%s: %0d samples, %0d events, %0d windows read, %0d releases (%0d late), candidates %0d drops %0d merges %0d overlaps %0d late %0d, record queue at most %0d",
             case_dir, sample_tag.size(), event_count, windows_checked, releases, releases_late,
             count_candidates, count_drops, count_merges, count_overlaps, count_late, queue_most);
    if (replay != "")
      $display("replay after %s at sample %0d: %0d complete windows released after it",
               replay, replay_at, orphans_released);
    if (fault_case)
      $display("clock fault at count %h: %0d filling windows dropped, %0d complete windows freed, rules applied at most %0d cycles after the pulse",
               fault_count, $countones(fault_discard), fault_windows.size(), drain_cycles_most);
    if (errors == 0)
      $display("PASS %s", case_dir);
    else
      $display("FAIL %s: %0d errors", case_dir, errors);
    $finish;
  endtask

endmodule
