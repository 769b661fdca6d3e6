// ============================================================================
// tb_acq_header_test.sv : Self-checking header test unit testbench
// ============================================================================

module tb_acq_header_test;
  import acq_pkg::*;

  localparam int MAX_WINDOWS = 96;
  localparam int MAX_CYCLES  = 2_000_000;

  // --------------------------------------------------------------------------
  // Clock, reset and options
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  string case_dir;
  bit    drain;
  bit    reverse;
  bit    sequence_by_order;
  bit    wrap;
  int    threshold_percent;
  int    line_rejects;
  int    gap;
  int    reset_at;
  int    resets_done;
  int    epoch_every;
  int    stall_percent;
  int    kill_window;
  int    kill_delay;
  int    release_delay;
  int    spacing;
  int    seed;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                  epoch_restart = 1'b0;
  logic [3:0]            done_valid;
  logic [3:0][2:0]       done_buffer;
  logic [3:0][47:0]      done_tag_last;
  logic [3:0][47:0]      done_first;
  logic [3:0][23:0]      done_omega;
  logic [3:0][15:0]      done_theta;
  logic [3:0][35:0]      done_metric;
  logic [3:0][26:0]      done_energy;
  logic [3:0]            done_protected;
  logic [3:0][7:0]       done_epoch;
  logic [3:0]            done_replayed = '0;
  logic [3:0]            release_valid;
  logic [3:0][2:0]       release_buffer;
  logic [9:0]            read_symbol;
  logic [3:0][5:0][17:0] read_data;
  logic [3:0]            result_valid;
  logic [3:0][2:0]       result_buffer;
  logic [3:0]            result_lock;
  logic [3:0][5:0]       result_code;
  logic [5:0]            num_codewords;
  logic [3:0]            dump_log2;
  logic [23:0]           bin_spacing;
  logic [15:0]           hdr_threshold;
  logic                  word_valid;
  logic                  word_ready;
  logic [247:0]          word_bytes;
  logic [3:0][31:0]      locks;
  logic [3:0][31:0]      rejects;

  acq_header_test dut (.*);

  // --------------------------------------------------------------------------
  // Window buffers, read two cycles after the address
  // --------------------------------------------------------------------------

  logic [17:0] buffer_memory [4][6][2048];
  logic [9:0]  read_address;

  always_ff @(posedge clk) begin
    read_address <= read_symbol;
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 6; b++)
        read_data[c][b] <= buffer_memory[c][b][{read_address, 1'b0}];
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  int           windows;
  int           codewords;
  int           log2_dump;
  int           window_carrier   [MAX_WINDOWS];
  int           window_buffer    [MAX_WINDOWS];
  logic [47:0]  window_tag       [MAX_WINDOWS];
  logic [47:0]  window_first     [MAX_WINDOWS];
  logic [23:0]  window_omega     [MAX_WINDOWS];
  logic [15:0]  window_theta     [MAX_WINDOWS];
  logic [35:0]  window_metric    [MAX_WINDOWS];
  logic [26:0]  window_energy    [MAX_WINDOWS];
  logic         window_protected [MAX_WINDOWS];
  logic [7:0]   window_epoch     [MAX_WINDOWS];
  logic [17:0]  window_samples   [MAX_WINDOWS][2048];
  logic [47:0]  expect_metric    [MAX_WINDOWS][CODE_WORDS_MAX][4];
  logic         expect_lock      [MAX_WINDOWS];
  int           expect_code      [MAX_WINDOWS];
  int           expect_bin       [MAX_WINDOWS];
  logic [247:0] expect_word      [MAX_WINDOWS];

  function automatic int open_file(string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s/%s", case_dir, name);
    return fd;
  endfunction

  task automatic read_case();
    int    fd;
    int    count;
    string key;
    logic [47:0] value;
    logic [47:0] m0, m1, m2, m3;
    string word_text;
    int    lock, code, bin;

    fd = open_file("config.txt");
    while ($fscanf(fd, "%s %h", key, value) == 2) begin
      case (key)
        "num_codewords": num_codewords = 6'(value);
        "dump_log2":     dump_log2     = 4'(value);
        "bin_spacing":   bin_spacing   = 24'(value);
        "hdr_threshold": hdr_threshold = 16'(value);
        default:         $fatal(1, "unknown configuration key %s", key);
      endcase
    end
    $fclose(fd);
    codewords = int'(num_codewords);
    log2_dump = int'(dump_log2);

    fd      = open_file("windows.txt");
    windows = 0;
    forever begin
      int carrier, buffer, protected_flag;
      logic [47:0] tag, first;
      logic [23:0] omega;
      logic [15:0] theta;
      logic [35:0] metric;
      logic [26:0] energy;
      logic [7:0]  epoch;
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h", carrier, buffer, tag, first, omega,
                      theta, metric, energy, protected_flag, epoch);
      if (count != 10)
        break;
      if (windows == MAX_WINDOWS)
        $fatal(1, "more than %0d windows", MAX_WINDOWS);
      window_carrier[windows]   = carrier;
      window_buffer[windows]    = buffer;
      window_tag[windows]       = tag;
      window_first[windows]     = first;
      window_omega[windows]     = omega;
      window_theta[windows]     = theta;
      window_metric[windows]    = metric;
      window_energy[windows]    = energy;
      window_protected[windows] = protected_flag[0];
      window_epoch[windows]     = epoch;
      for (int i = 0; i < 2048; i++) begin
        logic [17:0] word;
        if ($fscanf(fd, "%h", word) != 1)
          $fatal(1, "window %0d ends at sample %0d", windows, i);
        window_samples[windows][i] = word;
      end
      windows++;
    end
    $fclose(fd);

    fd = open_file("metrics.txt");
    for (int w = 0; w < windows; w++)
      for (int k = 0; k < codewords; k++) begin
        if ($fscanf(fd, "%h %h %h %h", m0, m1, m2, m3) != 4)
          $fatal(1, "metrics.txt ends at window %0d word %0d", w, k);
        expect_metric[w][k][0] = m0;
        expect_metric[w][k][1] = m1;
        expect_metric[w][k][2] = m2;
        expect_metric[w][k][3] = m3;
      end
    $fclose(fd);

    fd = open_file("decisions.txt");
    for (int w = 0; w < windows; w++) begin
      if ($fscanf(fd, "%d %h %h %s", lock, code, bin, word_text) != 4)
        $fatal(1, "decisions.txt ends at window %0d", w);
      expect_lock[w] = (lock != 0);
      expect_code[w] = code;
      expect_bin[w]  = bin;
      expect_word[w] = '0;
      if (lock != 0 && $sscanf(word_text, "%h", expect_word[w]) != 1)
        $fatal(1, "decisions.txt window %0d has no word", w);
    end
    $fclose(fd);
  endtask

  // --------------------------------------------------------------------------
  // Decision rule at another threshold
  // --------------------------------------------------------------------------

  // With +threshold_percent the case's HDR_THRESHOLD is scaled and every
  // window's lock is found again from the case's metrics, with the floor and
  // line sums taken here from the window's own samples. Only locks that turn
  // into rejects can be checked, because the case holds no word for others.

  task automatic rescale_threshold();
    automatic int          scaled    = (int'(hdr_threshold) * threshold_percent) / 100;
    automatic logic [15:0] threshold = 16'((scaled > 65535) ? 65535 : scaled);
    automatic int          shift     = (log2_dump > 4) ? 2 * (log2_dump - 4) : 0;
    for (int w = 0; w < windows; w++) begin
      automatic longint      energy = longint'(window_energy[w]);
      automatic longint      best   = 0;
      automatic longint      floor  = -1;
      automatic longint      line   = 0;
      automatic bit          base, lock;
      for (int k = 0; k < codewords; k++)
        for (int n = 0; n < 4; n++)
          if (longint'(expect_metric[w][k][n]) > best)
            best = longint'(expect_metric[w][k][n]);
      for (int e = 0; e < 8; e++) begin
        automatic longint sum = 0;
        for (int n = 128 * e; n < 128 * e + 128; n++) begin
          automatic longint u_i = longint'(signed'(window_samples[w][2 * n][17:9]));
          automatic longint u_q = longint'(signed'(window_samples[w][2 * n][8:0]));
          sum += u_i * u_i + u_q * u_q;
        end
        if (floor < 0 || sum < floor)
          floor = sum;
      end
      for (int b = 0; b < 32; b++) begin
        automatic longint v_i = 0;
        automatic longint v_q = 0;
        for (int n = 32 * b; n < 32 * b + 32; n++) begin
          automatic longint u_i  = longint'(signed'(window_samples[w][2 * n][17:9]));
          automatic longint u_q  = longint'(signed'(window_samples[w][2 * n][8:0]));
          automatic longint sign = (n % 2 == 0) ? 1 : -1;
          v_i += sign * (u_i * u_i - u_q * u_q);
          v_q += sign * 2 * u_i * u_q;
        end
        line += ((v_i < 0) ? -v_i : v_i) + ((v_q < 0) ? -v_q : v_q);
      end
      base = energy > 0 && 16 * (best << shift) >= longint'(threshold) * energy && 16 * floor >= energy;
      lock = base && (2 * line < energy || 16 * (best << shift) >= 4 * longint'(threshold) * energy);
      if (base && !lock)
        line_rejects++;
      if (lock && !expect_lock[w])
        $fatal(1, "window %0d locks at threshold %0d, which the case cannot check", w, threshold);
      expect_lock[w] = lock;
    end
    hdr_threshold = threshold;
  endtask

  // --------------------------------------------------------------------------
  // Drain: every buffer of every carrier complete at once
  // --------------------------------------------------------------------------

  // The case's windows are laid over all 24 buffers in turn. Tags follow the
  // slot order, so byte 0 and the sequence number of each expected word are
  // rewritten for the window's new carrier and place.

  task automatic spread_over_buffers();
    automatic int source [24];
    automatic int carrier_words [4] = '{0, 0, 0, 0};
    for (int slot = 0; slot < 24; slot++)
      source[slot] = slot % windows;
    for (int slot = 23; slot >= 0; slot--) begin
      automatic int w = source[slot];
      window_first[slot]     = window_first[w];
      window_omega[slot]     = window_omega[w];
      window_theta[slot]     = window_theta[w];
      window_metric[slot]    = window_metric[w];
      window_energy[slot]    = window_energy[w];
      window_protected[slot] = window_protected[w];
      window_epoch[slot]     = window_epoch[w];
      window_samples[slot]   = window_samples[w];
      expect_metric[slot]    = expect_metric[w];
      expect_lock[slot]      = expect_lock[w];
      expect_code[slot]      = expect_code[w];
      expect_bin[slot]       = expect_bin[w];
      expect_word[slot]      = expect_word[w];
    end
    for (int slot = 0; slot < 24; slot++) begin
      window_carrier[slot] = slot % 4;
      window_buffer[slot]  = slot / 4;
      window_tag[slot]     = 48'h100000 + 48'(slot);
      if (expect_lock[slot]) begin
        expect_word[slot][247:240] = 8'hD0 + 8'(slot % 4);
        expect_word[slot][7:0]     = 8'(carrier_words[slot % 4]);
        carrier_words[slot % 4]++;
      end
    end
    windows = 24;
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  int  errors;
  int  occupant        [4][6];
  bit  seen_metric     [MAX_WINDOWS][CODE_WORDS_MAX][4];
  bit  decided         [MAX_WINDOWS];
  bit  killed          [MAX_WINDOWS];
  int  released_count;
  int  word_queue      [$];
  int  words_sent      [4];
  int  expect_locks    [4];
  int  expect_rejects  [4];
  int  metrics_checked;
  int  results_checked;
  int  words_checked;
  int  event_number    [MAX_WINDOWS];
  int  events_done;
  bit  worded          [MAX_WINDOWS];
  longint cycle;
  longint first_done_cycle;
  longint last_done_cycle;
  longint last_result_cycle;
  int  passes;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Words of one carrier must leave in the order of their windows' tags,
  // compared modulo 2^48, for every two windows whose events came in that
  // order too.
  function automatic bit tag_before(logic [47:0] earlier, logic [47:0] later);
    logic [47:0] step;
    step = earlier - later;
    return step[47];
  endfunction

  task automatic check_order(int w);
    for (int v = 0; v < windows; v++)
      if (v != w && window_carrier[v] == window_carrier[w] && event_number[v] >= 0 &&
          event_number[v] < event_number[w] && tag_before(window_tag[v], window_tag[w]) &&
          !killed[v] && expect_lock[v] && !worded[v])
        fail($sformatf("carrier %0d word of window %0d left before the word of window %0d",
                       window_carrier[w], w, v));
    worded[w] = 1'b1;
  endtask

  int  rollbacks;
  logic [3:0] last_plan_count;
  logic       last_commit;
  bit  place_kill;
  bit  place_kill_done;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && dut.commit)
      passes <= passes + 1;
    last_plan_count <= dut.plan_count;
    last_commit     <= dut.commit;
    if (!rst && dut.plan_count < last_plan_count && !last_commit)
      rollbacks <= rollbacks + 1;
  end

  // With +place_kill the first window seen half placed in a plan is released
  // while its remaining jobs are being placed.
  always @(posedge clk) begin
    if (!rst && place_kill && !place_kill_done && dut.assign_job && dut.plan_count[1:0] == 2'd1) begin
      automatic int c = int'(dut.found_window[4:3]);
      automatic int b = int'(dut.found_window[2:0]);
      kill_request[c][b] = 1'b1;
      place_kill_done    = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Lane metrics
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    always @(posedge clk) begin
      if (!rst && dut.lane_word_valid[lane]) begin
        automatic logic [12:0] tag    = dut.lane_tag[lane];
        automatic int          c      = int'(tag[11:10]);
        automatic int          b      = int'(tag[9:7]);
        automatic int          bin    = int'(tag[4:3]);
        automatic int          code   = 8 * int'(tag[2:0]) + int'(dut.lane_word_index[lane]);
        automatic int          w      = (b < 6) ? occupant[c][b] : -1;
        if (tag[12] && w >= 0 && !killed[w] && code < codewords) begin
          if (seen_metric[w][code][bin])
            fail($sformatf("window %0d word %0d bin %0d metric seen twice", w, code, bin));
          seen_metric[w][code][bin] = 1'b1;
          metrics_checked++;
          if (dut.lane_word_metric[lane] !== expect_metric[w][code][bin])
            fail($sformatf("window %0d word %0d bin %0d metric %h, expected %h", w, code, bin,
                           dut.lane_word_metric[lane], expect_metric[w][code][bin]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // No live job on a released buffer
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst && dut.running && release_valid == '0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int c = int'(dut.job_window[lane][4:3]);
        automatic int b = int'(dut.job_window[lane][2:0]);
        if (dut.job_live[lane] && (b > 5 || occupant[c][b] < 0))
          fail($sformatf("lane %0d runs a job on free buffer %0d of carrier %0d", lane, b, c));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Settings changed while windows are queued
  // --------------------------------------------------------------------------

  // With +scramble the settings take random values whenever every queued
  // window has had its first job placed, and get their case values back as
  // soon as a window event comes, before that window can be placed.

  logic [5:0]  case_codewords;
  logic [3:0]  case_dump_log2;
  logic [23:0] case_spacing;
  logic [15:0] case_threshold;
  bit          scramble;
  int          quiet_cycles;
  int          scrambled_cycles;

  always @(posedge clk) begin
    automatic bit all_placed = 1'b1;
    for (int w = 0; w < 32; w++)
      if (int'(dut.window_state[w]) == 1 && dut.issued[w] == 5'd0)
        all_placed = 1'b0;
    if (|done_valid || |dut.held_valid || dut.ingest)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    if (scramble && !rst) begin
      if (all_placed && quiet_cycles > 4 && !(|done_valid)) begin
        num_codewords <= 6'($urandom_range(36, 1));
        dump_log2     <= 4'($urandom_range(10, 3));
        bin_spacing   <= 24'($urandom);
        hdr_threshold <= 16'($urandom);
        scrambled_cycles++;
      end else begin
        num_codewords <= case_codewords;
        dump_log2     <= case_dump_log2;
        bin_spacing   <= case_spacing;
        hdr_threshold <= case_threshold;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results, releases and words
  // --------------------------------------------------------------------------

  int release_wait [4][6];
  bit kill_request [4][6];

  always @(posedge clk) begin
    release_valid <= '0;
    if (!rst) begin
      for (int c = 0; c < 4; c++) begin
        if (result_valid[c]) begin
          automatic int b = int'(result_buffer[c]);
          automatic int w = (b < 6) ? occupant[c][b] : -1;
          last_result_cycle <= cycle;
          if (w < 0 || killed[w] || decided[w]) begin
            fail($sformatf("unexpected result carrier %0d buffer %0d", c, b));
          end else begin
            decided[w] = 1'b1;
            results_checked++;
            if (result_lock[c] !== expect_lock[w] ||
                (expect_lock[w] && int'(result_code[c]) != expect_code[w]))
              fail($sformatf("window %0d result lock %0d code %0d, expected %0d %0d", w,
                             result_lock[c], result_code[c], expect_lock[w], expect_code[w]));
            for (int k = 0; k < codewords; k++)
              for (int n = 0; n < 4; n++)
                if (!seen_metric[w][k][n])
                  fail($sformatf("window %0d decided without metric of word %0d bin %0d", w, k, n));
            if (result_lock[c])
              word_queue.push_back(w);
            release_wait[c][b] = release_delay;
          end
        end
      end

      // one release per carrier and cycle
      for (int c = 0; c < 4; c++) begin
        automatic bit sent = 1'b0;
        for (int b = 0; b < 6; b++) begin
          if (!sent && kill_request[c][b]) begin
            kill_request[c][b] = 1'b0;
            if (occupant[c][b] >= 0 && !decided[occupant[c][b]]) begin
              killed[occupant[c][b]] = 1'b1;
              release_valid[c]  <= 1'b1;
              release_buffer[c] <= 3'(b);
              occupant[c][b]    = -1;
              released_count++;
              sent = 1'b1;
            end else begin
              fail($sformatf("carrier %0d buffer %0d decided before its release", c, b));
            end
          end
          if (!sent && release_wait[c][b] > 0) begin
            release_wait[c][b]--;
            if (release_wait[c][b] == 0) begin
              release_valid[c]  <= 1'b1;
              release_buffer[c] <= 3'(b);
              occupant[c][b]    = -1;
              released_count++;
              sent = 1'b1;
            end
          end
        end
      end

      if (word_valid && word_ready) begin
        if (word_queue.size() == 0) begin
          fail("decision word without a locked result");
        end else begin
          automatic int w = word_queue.pop_front();
          automatic logic [247:0] expected = expect_word[w];
          check_order(w);
          if (sequence_by_order)
            expected[7:0] = 8'(words_sent[window_carrier[w]]);
          words_sent[window_carrier[w]]++;
          words_checked++;
          if (word_bytes !== expected)
            fail($sformatf("window %0d word\n    %h\n  expected\n    %h", w, word_bytes, expected));
        end
      end
    end
  end

  always @(posedge clk) begin
    epoch_restart <= !rst && epoch_every > 0 && (cycle % epoch_every == epoch_every - 1);
  end

  always @(posedge clk) begin
    word_ready <= ($urandom_range(99) >= stall_percent);
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  bit abort_injection;
  bit injecting;

  task automatic complete_window(int w);
    automatic int c = window_carrier[w];
    automatic int b = window_buffer[w];
    while (occupant[c][b] >= 0 && !abort_injection)
      @(posedge clk);
    if (abort_injection)
      return;
    for (int i = 0; i < 2048; i++)
      buffer_memory[c][b][i] = window_samples[w][i];
    occupant[c][b]       = w;
    event_number[w]      = events_done;
    events_done++;
    done_valid[c]       <= 1'b1;
    done_buffer[c]      <= 3'(b);
    done_tag_last[c]    <= window_tag[w];
    done_first[c]       <= window_first[w];
    done_omega[c]       <= window_omega[w];
    done_theta[c]       <= window_theta[w];
    done_metric[c]      <= window_metric[w];
    done_energy[c]      <= window_energy[w];
    done_protected[c]   <= window_protected[w];
    done_epoch[c]       <= window_epoch[w];
    if (first_done_cycle < 0)
      first_done_cycle = cycle;
    last_done_cycle = cycle;
    if (expect_lock[w])
      expect_locks[c]++;
    else
      expect_rejects[c]++;
    @(posedge clk);
    done_valid[c] <= 1'b0;
  endtask

  // Windows go in file order, or in reverse order with a gap, so that each
  // new window has an earlier tag than the ones already running.

  task automatic inject_all();
    automatic int next_free [4] = '{0, 0, 0, 0};
    injecting = 1'b1;
    for (int n = 0; n < windows && !abort_injection; n++) begin
      automatic int w = reverse ? windows - 1 - n : n;
      automatic int c = window_carrier[w];
      while (cycle < next_free[c] && !abort_injection)
        @(posedge clk);
      complete_window(w);
      next_free[c] = int'(cycle) + spacing;
      if (w == kill_window && !abort_injection) begin
        fork
          begin
            automatic int victim = w;
            repeat (kill_delay) @(posedge clk);
            if (!abort_injection)
              kill_request[window_carrier[victim]][window_buffer[victim]] = 1'b1;
          end
        join_none
      end
      if (reverse)
        repeat (gap) @(posedge clk);
    end
    injecting = 1'b0;
  endtask

  task automatic clear_scoreboard();
    word_queue.delete();
    released_count = 0;
    events_done    = 0;
    for (int c = 0; c < 4; c++) begin
      expect_locks[c]   = 0;
      expect_rejects[c] = 0;
      words_sent[c]     = 0;
      for (int b = 0; b < 6; b++) begin
        occupant[c][b]     = -1;
        release_wait[c][b] = 0;
        kill_request[c][b] = 1'b0;
      end
    end
    for (int w = 0; w < windows; w++) begin
      decided[w]      = 1'b0;
      killed[w]       = 1'b0;
      worded[w]       = 1'b0;
      event_number[w] = -1;
      for (int k = 0; k < CODE_WORDS_MAX; k++)
        for (int n = 0; n < 4; n++)
          seen_metric[w][k][n] = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=DIR");
    if (!$value$plusargs("stall=%d", stall_percent))   stall_percent = 0;
    if (!$value$plusargs("kill=%d", kill_window))      kill_window   = -1;
    if ($test$plusargs("kill_first"))                  kill_window   = -2;
    if (!$value$plusargs("kill_delay=%d", kill_delay)) kill_delay    = 3000;
    if (!$value$plusargs("release=%d", release_delay)) release_delay = 40;
    if (!$value$plusargs("spacing=%d", spacing))       spacing       = 8;
    if (!$value$plusargs("gap=%d", gap))               gap           = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))     reset_at      = 0;
    if (!$value$plusargs("epoch_every=%d", epoch_every)) epoch_every = 0;
    if (!$value$plusargs("seed=%d", seed))             seed          = 1;
    reverse           = $test$plusargs("reverse");
    place_kill        = $test$plusargs("place_kill");
    sequence_by_order = reverse || place_kill;
    void'($urandom(seed));

    done_valid        = '0;
    release_valid     = '0;
    errors            = 0;
    metrics_checked   = 0;
    results_checked   = 0;
    words_checked     = 0;
    passes            = 0;
    rollbacks         = 0;
    place_kill_done   = 1'b0;
    resets_done       = 0;
    cycle             = 0;
    first_done_cycle  = -1;
    last_result_cycle = 0;
    abort_injection   = 1'b0;

    read_case();
    case_codewords = num_codewords;
    case_dump_log2 = dump_log2;
    case_spacing   = bin_spacing;
    case_threshold = hdr_threshold;
    scramble       = $test$plusargs("scramble");
    scrambled_cycles = 0;
    quiet_cycles     = 0;
    clear_scoreboard();
    drain = $test$plusargs("drain");
    if (drain)
      spread_over_buffers();

    line_rejects = 0;
    if (!$value$plusargs("threshold_percent=%d", threshold_percent))
      threshold_percent = 0;
    if (threshold_percent > 0) begin
      rescale_threshold();
      case_threshold    = hdr_threshold;
      sequence_by_order = 1'b1;
      $display("HDR_THRESHOLD %0d, %0d windows rejected by the line rule alone", hdr_threshold, line_rejects);
    end

    // With +wrap the tags run across the wrap of the 48-bit sample count,
    // the middle window's tag becoming 0.
    wrap = $test$plusargs("wrap");
    if (wrap) begin
      automatic logic [47:0] shift = -window_tag[windows / 2];
      for (int w = 0; w < windows; w++)
        window_tag[w] = window_tag[w] + shift;
    end

    // the window of lowest (tag, carrier) runs first, so its release hits running jobs
    if (kill_window == -2) begin
      kill_window = 0;
      for (int w = 1; w < windows; w++)
        if (window_tag[w] < window_tag[kill_window] ||
            (window_tag[w] == window_tag[kill_window] && window_carrier[w] < window_carrier[kill_window]))
          kill_window = w;
    end

    // a withheld lock moves the sequence numbers of the carrier's later words
    if (kill_window >= 0 && expect_lock[kill_window]) begin
      for (int w = 0; w < windows; w++)
        if (expect_lock[w] && window_carrier[w] == window_carrier[kill_window] &&
            window_tag[w] > window_tag[kill_window])
          expect_word[w][7:0] = expect_word[w][7:0] - 8'd1;
    end
    $display("case %s: %0d windows, K %0d, S %0d", case_dir, windows, codewords, 1 << log2_dump);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // A reset in mid-traffic drops everything, and the windows are completed
    // again from the first cycle after the reset.
    if (reset_at > 0) begin
      fork
        inject_all();
      join_none
      while (cycle < reset_at)
        @(posedge clk);
      abort_injection = 1'b1;
      rst            <= 1'b1;
      done_valid     <= '0;
      repeat (3) @(posedge clk);
      while (injecting)
        @(posedge clk);
      clear_scoreboard();
      abort_injection = 1'b0;
      resets_done++;
      rst <= 1'b0;
    end

    fork
      inject_all();
      begin
        while (cycle < MAX_CYCLES) begin
          automatic bit all_done = 1'b1;
          @(posedge clk);
          for (int w = 0; w < windows; w++)
            if (!decided[w] && !killed[w])
              all_done = 1'b0;
          if (all_done && !injecting && word_queue.size() == 0 && released_count == windows)
            break;
        end
      end
    join

    repeat (2200) @(posedge clk);

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    for (int w = 0; w < windows; w++) begin
      if (!killed[w] && !decided[w])
        fail($sformatf("window %0d never decided", w));
      if (killed[w] && decided[w])
        fail($sformatf("released window %0d was decided", w));
    end
    if (word_queue.size() != 0)
      fail($sformatf("%0d decision words missing", word_queue.size()));
    if (windows == 0 || metrics_checked == 0 || results_checked == 0)
      fail("nothing was checked");
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < windows; w++)
        if (killed[w] && window_carrier[w] == c) begin
          if (expect_lock[w]) expect_locks[c]--; else expect_rejects[c]--;
        end
      if (int'(locks[c]) != expect_locks[c] || int'(rejects[c]) != expect_rejects[c])
        fail($sformatf("carrier %0d LOCKS %0d REJECTS %0d, expected %0d %0d", c, locks[c],
                       rejects[c], expect_locks[c], expect_rejects[c]));
    end

    if (reset_at > 0 && resets_done != 1)
      fail("the reset in mid-traffic did not happen");
    if (place_kill && rollbacks == 0)
      fail("no placement was rolled back");
    if (scramble && scrambled_cycles == 0)
      fail("the settings were never changed");
    if (scramble)
      $display("settings scrambled in %0d cycles", scrambled_cycles);
    $display("checked %0d metrics, %0d results, %0d decision words, %0d placements rolled back",
             metrics_checked, results_checked, words_checked, rollbacks);
    $display("passes %0d, cycles from first window to last result %0d (%0.1f us at 80 MHz), from last window %0d (%0.1f us)",
             passes, last_result_cycle - first_done_cycle,
             real'(last_result_cycle - first_done_cycle) / 80.0,
             last_result_cycle - last_done_cycle,
             real'(last_result_cycle - last_done_cycle) / 80.0);
    if (errors == 0)
      $display("PASS %s", case_dir);
    else
      $display("FAIL %s: %0d errors", case_dir, errors);
    $finish;
  end

endmodule
