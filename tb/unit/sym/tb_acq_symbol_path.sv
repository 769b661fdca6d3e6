// ============================================================================
// tb_acq_symbol_path.sv : Symbol path against the model's symbol vectors
// ============================================================================

module tb_acq_symbol_path;
  import acq_pkg::*;

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------

  // +case=DIR         sym vector folder
  // +seed=N           random seed
  // +jitter=0|1       every ADC sample read up to one cycle early or late
  // +gaps=0|1         random extra cycles between ADC samples
  // +ready_max=N      a decision word is taken 0 to N cycles after it rises
  // +scenario=NAME    plain, or disable, fault or reset: the case runs to
  //                   +cut percent of its last tag, the event is applied and
  //                   the whole case runs again (after a disable at tags
  //                   moved above the first run, after a clock fault in the
  //                   next epoch, after a reset from count 0)
  // +cut=P            percent, default 50
  // +latency_max=N    cycles allowed from the write that pushes a sample out
  //                   of the delay to the symbol of that sample
  // +spacing_min=N    cycles allowed between two symbols of one carrier
  // +claims_min=N     lock store reads that met their write in an estimate's
  //                   claim cycle, needed by the end of the run

  localparam int DELAY_SAMPLES = 12_288;
  localparam int DRAIN_CYCLES  = 2_000;
  localparam int HOLD_CYCLES   = 20_000;

  localparam int DECIMATION    [3] = '{4, 8, 16};
  localparam int CHANNEL_DELAY [3] = '{75, 167, 351};

  string  case_dir;
  string  scenario;
  int     seed;
  int     jitter;
  int     gaps;
  int     ready_max;
  int     cut_percent;
  int     latency_max;
  int     spacing_min;
  int     claims_min;
  int     errors = 0;
  longint last_tag;
  longint cut_tag;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              epoch_restart = 1'b0;
  logic [3:0]        carrier_restart;
  logic [3:0]        chan_valid = '0;
  logic [3:0][8:0]   chan_i = '0;
  logic [3:0][8:0]   chan_q = '0;
  logic [3:0][47:0]  chan_tag = '0;
  logic [3:0]        carrier_enable = '0;
  logic [3:0][1:0]   carrier_rate = '0;
  logic              word_valid = 1'b0;
  logic [247:0]      word_bytes = '0;
  logic [7:0]        epoch = '0;
  logic [3:0]        symbol_valid;
  logic [3:0][11:0]  symbol_i;
  logic [3:0][11:0]  symbol_q;
  logic [3:0][47:0]  symbol_count;
  logic [3:0][7:0]   symbol_epoch;
  logic [3:0]        symbol_first;
  logic [3:0][31:0]  count_locks_ignored;

  always #6.25 clk = ~clk;

  assign carrier_restart = {4{epoch_restart}};

  acq_symbol_path dut (.*);

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  typedef struct {
    longint      tag;
    logic [8:0]  v_i;
    logic [8:0]  v_q;
  } sample_t;

  typedef struct {
    longint      count;
    logic [11:0] y_i;
    logic [11:0] y_q;
  } symbol_t;

  typedef struct {
    int          carrier;
    longint      arrival;
    longint      tag_first;
    logic [23:0] omega;
    logic [5:0]  code;
    logic        protect;
    logic [7:0]  epoch;
  } lock_t;

  sample_t samples [4][$];
  symbol_t symbols [4][$];
  lock_t   locks [$];
  int      config_value [string];
  longint  ignored_expected [4];
  logic [3:0] enabled = '0;
  int      rate [4];

  function automatic int open_file(string name, bit required = 1'b1);
    int fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0 && required)
      $fatal(1, "cannot open %s/%s", case_dir, name);
    return fd;
  endfunction

  task automatic load_case();
    int     fd;
    string  key;
    string  name;
    longint value;
    longint tag, count, phase, frequency;
    int     v_i, v_q, y_i, y_q, error, gear;
    lock_t  lock;

    fd = open_file("config.txt");
    while ($fscanf(fd, "%s %h\n", key, value) == 2)
      config_value[key] = int'(value);
    $fclose(fd);
    enabled = 4'(config_value["carriers"]);

    for (int c = 0; c < 4; c++) begin
      if (!enabled[c])
        continue;
      name = $sformatf("rate_c%0d", c);
      rate[c] = config_value[name];
      fd = open_file($sformatf("chan_in_c%0d.txt", c));
      while ($fscanf(fd, "%h %h %h\n", tag, v_i, v_q) == 3)
        samples[c].push_back('{tag, 9'(v_i), 9'(v_q)});
      $fclose(fd);
      fd = open_file($sformatf("symbols_c%0d.txt", c));
      while ($fscanf(fd, "%h %h %h %h %h %h %h\n", count, y_i, y_q, phase, frequency, error, gear) == 7)
        symbols[c].push_back('{count, 12'(y_i), 12'(y_q)});
      $fclose(fd);
    end

    fd = open_file("locks.txt");
    while ($fscanf(fd, "%h %h %h %h %h %h %h\n", lock.carrier, lock.arrival, lock.tag_first,
                   lock.omega, lock.code, lock.protect, lock.epoch) == 7)
      locks.push_back(lock);
    $fclose(fd);

    fd = open_file("counters.txt");
    while ($fscanf(fd, "%s %h\n", key, value) == 2)
      for (int c = 0; c < 4; c++) begin
        name = $sformatf("LOCKS_IGNORED_c%0d", c);
        if (key == name)
          ignored_expected[c] = value;
      end
    $fclose(fd);

    for (int c = 0; c < 4; c++)
      if (enabled[c])
        $display("carrier %0d: rate %0d, %0d samples, %0d symbols, LOCKS_IGNORED %0d",
                 c, rate[c], samples[c].size(), symbols[c].size(), ignored_expected[c]);
    $display("%0d locks", locks.size());
  endtask

  // --------------------------------------------------------------------------
  // Decision words
  // --------------------------------------------------------------------------

  // The header test offers a word by raising word_valid, holds it until the
  // link takes it and drops word_valid for at least one cycle. The bytes
  // are random whenever word_valid is low.

  logic [247:0] word_queue [$];
  int           word_hold = 0;
  int           word_low = 0;
  logic [7:0]   word_sequence [4] = '{default: 8'd0};

  function automatic logic [247:0] random_bytes();
    logic [255:0] bits;
    for (int k = 0; k < 8; k++)
      bits[32*k +: 32] = $urandom;
    return bits[247:0];
  endfunction

  function automatic logic [247:0] decision_word(lock_t lock, longint offset, logic [7:0] epoch_base);
    logic [7:0] bytes [31];
    logic [47:0] tag_first = 48'(lock.tag_first + offset);
    logic [47:0] first_count = tag_first - 48'(CHANNEL_DELAY[rate[lock.carrier]]);
    logic [247:0] word;
    logic [247:0] filler = random_bytes();

    for (int k = 0; k < 31; k++)
      bytes[k] = filler[8*k +: 8];
    bytes[0] = 8'hD0 + 8'(lock.carrier);
    bytes[1] = {2'b00, lock.code};
    bytes[2] = {6'b000000, filler[1:0]};
    bytes[3] = lock.epoch + epoch_base;
    for (int k = 0; k < 6; k++)
      bytes[4 + k] = first_count[8*(5 - k) +: 8];
    bytes[10] = lock.omega[23:16];
    bytes[11] = lock.omega[15:8];
    bytes[12] = lock.omega[7:0];
    bytes[29] = {7'b0000000, lock.protect};
    bytes[30] = word_sequence[lock.carrier];
    word_sequence[lock.carrier] = word_sequence[lock.carrier] + 8'd1;

    for (int k = 0; k < 31; k++)
      word[8*(30 - k) +: 8] = bytes[k];
    return word;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_low   <= 1;
    end else if (word_valid) begin
      if (word_hold == 0) begin
        word_valid <= 1'b0;
        word_bytes <= random_bytes();
        word_low   <= $urandom_range(0, 3);
      end else begin
        word_hold <= word_hold - 1;
      end
    end else if (word_low > 0) begin
      word_low   <= word_low - 1;
      word_bytes <= random_bytes();
    end else if (word_queue.size() > 0) begin
      word_valid <= 1'b1;
      word_bytes <= word_queue.pop_front();
      word_hold  <= $urandom_range(0, ready_max);
    end else begin
      word_bytes <= random_bytes();
    end
  end

  // --------------------------------------------------------------------------
  // Symbol checks
  // --------------------------------------------------------------------------

  // Every symbol is compared in order with the vectors of the running pass.
  // In loose mode (a pass cut by a reset) the pass may stop at any symbol.

  symbol_t expected [4][$];
  int      expected_index [4];
  longint  expected_offset = 0;
  logic [7:0] expected_epoch = '0;
  bit      loose = 1'b0;
  bit      checking = 1'b0;

  longint  write_cycle [4][longint];
  longint  last_symbol_cycle [4];
  longint  last_symbol_count [4];
  longint  spacing_seen = 1 << 30;
  longint  latency_seen = 0;
  longint  symbols_seen = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  always @(posedge clk) begin
    if (checking && !rst) begin
      for (int c = 0; c < 4; c++) begin
        if (symbol_valid[c]) begin
          symbol_t want;
          longint  tag;
          longint  pushed;
          longint  delta;
          logic    first_expected;
          int      step;

          step = DECIMATION[rate[c]];

          symbols_seen++;
          if (!enabled[c] || expected_index[c] >= expected[c].size()) begin
            fail($sformatf("carrier %0d: symbol %0d beyond the %0d of the vectors, count %h",
                           c, expected_index[c], expected[c].size(), symbol_count[c]));
            continue;
          end

          // Value against the model
          want = expected[c][expected_index[c]];
          first_expected = (expected_index[c] % 64) == 0;
          if (symbol_count[c] !== 48'(want.count + expected_offset) || symbol_i[c] !== want.y_i ||
              symbol_q[c] !== want.y_q || symbol_epoch[c] !== expected_epoch ||
              symbol_first[c] !== first_expected)
            fail($sformatf("carrier %0d symbol %0d differs: count %h I %h Q %h epoch %h first %b, expected %h %h %h %h %b",
                           c, expected_index[c], symbol_count[c], symbol_i[c], symbol_q[c],
                           symbol_epoch[c], symbol_first[c], 48'(want.count + expected_offset),
                           want.y_i, want.y_q, expected_epoch, first_expected));

          // Count step, 3 D only at a packet start
          if (expected_index[c] > 0) begin
            delta = longint'(48'(symbol_count[c] - 48'(last_symbol_count[c])));
            if (!(delta == 2 * step || (delta == 3 * step && symbol_first[c])))
              fail($sformatf("carrier %0d symbol %0d: count step %0d, first %b",
                             c, expected_index[c], delta, symbol_first[c]));
          end
          last_symbol_count[c] = symbol_count[c];

          // Spacing of one carrier's symbols
          if (last_symbol_cycle[c] >= 0) begin
            delta = cycle - last_symbol_cycle[c];
            if (delta < spacing_seen)
              spacing_seen = delta;
            if (delta < spacing_min)
              fail($sformatf("carrier %0d symbol %0d: %0d cycles after the previous one",
                             c, expected_index[c], delta));
          end
          last_symbol_cycle[c] = cycle;

          // Latency from the write that pushed the sample out of the delay
          tag = longint'(48'(symbol_count[c] + 48'(CHANNEL_DELAY[rate[c]])));
          pushed = tag + longint'(DELAY_SAMPLES) * step;
          if (!write_cycle[c].exists(pushed)) begin
            fail($sformatf("carrier %0d symbol %0d: sample %h not pushed out yet", c,
                           expected_index[c], tag));
          end else begin
            delta = cycle - write_cycle[c][pushed];
            if (delta > latency_seen)
              latency_seen = delta;
            if (delta > latency_max)
              fail($sformatf("carrier %0d symbol %0d: %0d cycles after the write of tag %h",
                             c, expected_index[c], delta, pushed));
          end
          expected_index[c]++;
        end
      end
    end
  end

  task automatic expect_pass(longint offset, logic [7:0] epoch_value, longint stop_tag);
    for (int c = 0; c < 4; c++) begin
      expected[c].delete();
      expected_index[c] = 0;
      last_symbol_cycle[c] = -1;
      if (!enabled[c])
        continue;
      foreach (symbols[c][n]) begin
        longint tag = symbols[c][n].count + CHANNEL_DELAY[rate[c]];
        if (tag + longint'(DELAY_SAMPLES) * DECIMATION[rate[c]] < stop_tag)
          expected[c].push_back(symbols[c][n]);
      end
    end
    expected_offset = offset;
    expected_epoch = epoch_value;
  endtask

  task automatic check_pass_end(string name);
    for (int c = 0; c < 4; c++)
      if (enabled[c]) begin
        if (loose ? expected_index[c] > expected[c].size() : expected_index[c] != expected[c].size())
          fail($sformatf("%s: carrier %0d gave %0d of %0d symbols", name, c, expected_index[c],
                         expected[c].size()));
        else if (loose)
          $display("%s: carrier %0d gave %0d of %0d symbols", name, c, expected_index[c],
                   expected[c].size());
        else
          $display("%s: carrier %0d gave %0d symbols", name, c, expected_index[c]);
      end
  endtask

  task automatic check_ignored(string name, longint base [4], longint extra [4]);
    for (int c = 0; c < 4; c++)
      if (enabled[c]) begin
        longint got = longint'(count_locks_ignored[c]) - base[c];
        if (got != ignored_expected[c] + extra[c])
          fail($sformatf("%s: carrier %0d LOCKS_IGNORED rose by %0d, expected %0d", name, c, got,
                         ignored_expected[c] + extra[c]));
        else
          $display("%s: carrier %0d LOCKS_IGNORED %0d", name, c, got);
      end
  endtask

  // --------------------------------------------------------------------------
  // Channel streams
  // --------------------------------------------------------------------------

  // Inputs change 1 ns after the clock edge, when cycle holds the number of
  // edges so far, and are taken at the next edge.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // ADC sample n is read at cycle base + 2 n, moved one cycle either way
  // when jitter is on. A channel sample is presented in the cycle of the
  // ADC sample that completed it, so equal tags share a cycle.

  longint schedule_base = 0;

  task automatic present_pass(longint offset, logic [7:0] epoch_base, longint stop_tag,
                              longint extra_lock_tag = -1);
    int     index [4] = '{default: 0};
    int     lock_index [4] = '{default: 0};
    lock_t  own [4][$];
    bit     first = 1'b1;

    foreach (locks[n])
      own[locks[n].carrier].push_back(locks[n]);

    forever begin
      longint tag = -1;
      longint target;
      int     shift;

      for (int c = 0; c < 4; c++)
        if (enabled[c] && index[c] < samples[c].size() && samples[c][index[c]].tag < stop_tag &&
            (tag < 0 || samples[c][index[c]].tag < tag))
          tag = samples[c][index[c]].tag;
      if (tag < 0)
        break;

      // Cycle of this ADC sample
      if (first)
        schedule_base = cycle + 8 - 2 * tag;
      first = 1'b0;
      if (gaps && $urandom_range(0, 7) == 0)
        schedule_base += $urandom_range(1, 6);
      shift = jitter ? $urandom_range(0, 2) - 1 : 0;
      target = schedule_base + 2 * tag + shift - 1;
      step();
      if (cycle < target) begin
        chan_valid = '0;
        for (int c = 0; c < 4; c++) begin
          chan_i[c]   = 9'($urandom);
          chan_q[c]   = 9'($urandom);
          chan_tag[c] = {$urandom, $urandom};
        end
        while (cycle < target)
          step();
      end

      // Samples of this tag, and the locks that arrive with them
      for (int c = 0; c < 4; c++) begin
        if (enabled[c] && index[c] < samples[c].size() && samples[c][index[c]].tag == tag) begin
          sample_t s = samples[c][index[c]];
          chan_valid[c] = 1'b1;
          chan_i[c]     = s.v_i;
          chan_q[c]     = s.v_q;
          chan_tag[c]   = 48'(s.tag + offset);
          write_cycle[c][s.tag + offset] = cycle;
          while (lock_index[c] < own[c].size() && own[c][lock_index[c]].arrival <= tag) begin
            word_queue.push_back(decision_word(own[c][lock_index[c]], offset, epoch_base));
            lock_index[c]++;
          end
          if (c == 0 && index[c] == 20 && extra_lock_tag >= 0) begin
            lock_t stale = own[0][0];
            stale.tag_first = extra_lock_tag;
            stale.epoch = 8'd0;
            word_queue.push_back(decision_word(stale, 0, epoch_base));
          end
          index[c]++;
        end else begin
          chan_valid[c] = 1'b0;
        end
      end
    end

    step();
    chan_valid = '0;
  endtask

  // A lock of carrier 0 one sample after its first lock in the stream
  function automatic lock_t moved_lock();
    lock_t moved;
    longint best = -1;
    foreach (locks[n])
      if (locks[n].carrier == 0 && locks[n].tag_first >= samples[0][0].tag &&
          (best < 0 || locks[n].tag_first < best)) begin
        best = locks[n].tag_first;
        moved = locks[n];
      end
    moved.tag_first = best + DECIMATION[rate[0]];
    moved.epoch = 8'd0;
    return moved;
  endfunction

  // Window sample 0 of the last lock of carrier 0 before the cut
  function automatic longint left_over_tag();
    longint best = samples[0][0].tag;
    foreach (locks[n])
      if (locks[n].carrier == 0 && locks[n].tag_first < cut_tag && locks[n].tag_first > best)
        best = locks[n].tag_first;
    return best;
  endfunction

  // Locks of the pass that have not arrived by stop_tag, in arrival order
  task automatic queue_late_locks(longint stop_tag, logic [7:0] epoch_base, int limit);
    int queued = 0;
    foreach (locks[n])
      if (locks[n].arrival >= stop_tag && locks[n].epoch == 8'd0 && queued < limit) begin
        word_queue.push_back(decision_word(locks[n], 0, epoch_base));
        queued++;
      end
    $display("%0d locks of the held epoch queued", queued);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  longint offset;
  longint ignored_base [4];
  longint no_extra [4] = '{default: 0};
  longint one_extra [4] = '{1, 0, 0, 0};
  logic [7:0] epoch_base;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "+case=DIR is missing");
    if (!$value$plusargs("scenario=%s", scenario))      scenario = "plain";
    if (!$value$plusargs("seed=%d", seed))              seed = 1;
    if (!$value$plusargs("jitter=%d", jitter))          jitter = 1;
    if (!$value$plusargs("gaps=%d", gaps))              gaps = 0;
    if (!$value$plusargs("ready_max=%d", ready_max))    ready_max = 200;
    if (!$value$plusargs("cut=%d", cut_percent))        cut_percent = 50;
    if (!$value$plusargs("latency_max=%d", latency_max)) latency_max = 64;
    if (!$value$plusargs("spacing_min=%d", spacing_min)) spacing_min = 14;
    if (!$value$plusargs("claims_min=%d", claims_min))   claims_min = 0;
    void'($urandom(seed));
    $display("case %s, scenario %s, seed %0d, jitter %0d, gaps %0d, ready_max %0d", case_dir,
             scenario, seed, jitter, gaps, ready_max);

    load_case();
    last_tag = 0;
    for (int c = 0; c < 4; c++)
      if (enabled[c] && samples[c][$].tag > last_tag)
        last_tag = samples[c][$].tag;
    cut_tag = last_tag * cut_percent / 100;
    epoch_base = 8'(config_value["epoch"]);

    epoch = epoch_base;
    for (int c = 0; c < 4; c++)
      carrier_rate[c] = 2'(rate[c]);
    repeat (8) step();
    rst = 1'b0;
    carrier_enable = enabled;
    repeat (8) step();
    checking = 1'b1;

    // First pass, cut short unless plain
    if (scenario == "plain") begin
      expect_pass(0, epoch_base, 1 << 60);
      present_pass(0, epoch_base, 1 << 60);
      repeat (DRAIN_CYCLES) step();
      check_pass_end("pass");
      check_ignored("pass", '{default: 0}, no_extra);
    end else begin
      loose = (scenario == "reset");
      expect_pass(0, epoch_base, cut_tag);
      present_pass(0, epoch_base, cut_tag);
      $display("first pass cut at tag %h", cut_tag);

      if (scenario == "disable") begin
        // Disable and enable again, with a lock of the first pass arriving late
        repeat (DRAIN_CYCLES) step();
        check_pass_end("cut pass");
        carrier_enable = '0;
        repeat ($urandom_range(2, 40)) step();
        carrier_enable = enabled;
        for (int c = 0; c < 4; c++)
          ignored_base[c] = count_locks_ignored[c];
        offset = (cut_tag + 4096) & ~longint'(15);
        expect_pass(offset, epoch_base, 1 << 60);
        present_pass(offset, epoch_base, 1 << 60, left_over_tag());
        repeat (DRAIN_CYCLES) step();
        check_pass_end("pass after enable");
        check_ignored("pass after enable", ignored_base, one_extra);

      end else if (scenario == "fault") begin
        // ADC path held, locks of the held epoch queued, then a new epoch
        queue_late_locks(cut_tag, epoch_base, 4);
        repeat (HOLD_CYCLES) step();
        check_pass_end("pass before the fault");
        for (int c = 0; c < 4; c++)
          ignored_base[c] = count_locks_ignored[c];
        epoch = epoch_base + 8'd1;
        epoch_restart = 1'b1;
        step();
        epoch_restart = 1'b0;
        word_queue.push_back(decision_word(moved_lock(), 0, epoch_base));
        epoch_base = epoch_base + 8'd1;
        expect_pass(0, epoch_base, 1 << 60);
        present_pass(0, epoch_base, 1 << 60);
        repeat (DRAIN_CYCLES) step();
        check_pass_end("pass of the new epoch");
        check_ignored("pass of the new epoch", ignored_base, no_extra);

      end else if (scenario == "reset") begin
        // clk_dp reset a few cycles after the last sample, symbols in flight
        repeat ($urandom_range(0, 40)) step();
        rst = 1'b1;
        word_queue.delete();
        step();
        check_pass_end("pass before the reset");
        loose = 1'b0;
        repeat ($urandom_range(1, 10)) step();
        epoch_base = 8'(config_value["epoch"]);
        epoch = epoch_base;
        for (int c = 0; c < 4; c++)
          word_sequence[c] = 8'd0;
        expect_pass(0, epoch_base, 1 << 60);
        rst = 1'b0;
        repeat (4) step();
        present_pass(0, epoch_base, 1 << 60);
        repeat (DRAIN_CYCLES) step();
        check_pass_end("pass after the reset");
        check_ignored("pass after the reset", '{default: 0}, no_extra);

      end else begin
        $fatal(1, "unknown scenario %s", scenario);
      end
    end

    $display("%0d symbols, closest spacing %0d cycles, longest latency %0d cycles", symbols_seen,
             spacing_seen, latency_seen);
    if (symbols_seen == 0)
      fail("no symbol was output");
    $display("%0d lock store reads met their write, %0d in a claim cycle", dut.store_collisions,
             dut.claim_collisions);
    if (dut.claim_collisions < claims_min)
      fail($sformatf("%0d lock store reads met their write in a claim cycle, %0d needed", dut.claim_collisions,
                     claims_min));
    if (errors == 0)
      $display("PASS %s %s", case_dir, scenario);
    else
      $display("FAIL %s %s: %0d errors", case_dir, scenario, errors);
    $finish;
  end

endmodule
