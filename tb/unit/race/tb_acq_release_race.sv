// ============================================================================
// tb_acq_release_race.sv : Decision commit against its buffer's release
// ============================================================================

module tb_acq_release_race;
  import acq_pkg::*;

  string case_dir;
  string inject;
  int    errors = 0;

  // every offset is run and judged, so a miss is reported, not stopped on
  function automatic void fail(string what);
    $display("Error: %s", what);
    errors++;
  endfunction

  // The second window of the case is the one raced. The first is decided
  // early with the model's result and predicts it, so the buffer's previous
  // window holds code word 1 (5,120 symbols). The raced window takes code
  // word 16 (9,396 symbols), so a prediction from the wrong span lands on
  // another sample.
  localparam int         TARGET_EVENT  = 1;
  localparam logic [5:0] TARGET_CODE   = 6'd16;
  localparam int         EARLY_DELAY   = 2000;
  localparam int         VERDICT_DELAY = 3;
  localparam int         RESTART_TAIL  = 2000;

  // --------------------------------------------------------------------------
  // Devices under test
  // --------------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             enable = 1'b0;
  logic [1:0]       rate = '0;
  logic [15:0]      sof_threshold = '0;
  logic             chan_valid = 1'b0;
  logic [8:0]       chan_i = '0;
  logic [8:0]       chan_q = '0;
  logic [47:0]      chan_tag = '0;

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

  logic             release_valid;
  logic [2:0]       release_buffer;
  logic             release_copy_valid;
  logic [2:0]       release_copy_buffer;
  logic             verdict_valid;
  logic [2:0]       verdict_buffer;
  logic             verdict_late;
  logic [31:0]      count_late;
  logic [31:0]      count_drops;
  logic             enable_drop = 1'b0;

  logic [3:0]       result_valid;
  logic [3:0][2:0]  result_buffer;
  logic [3:0]       result_lock;
  logic [3:0][5:0]  result_code;

  logic             request_valid = 1'b0;
  logic             request_ready;
  logic [2:0]       request_buffer = '0;
  logic [5:0]       request_code = '0;
  logic [47:0]      request_first = '0;
  logic [26:0]      request_energy = '0;
  logic             finish;
  logic [4:0]       finish_window;
  logic             word_valid;
  logic [247:0]     word_bytes;

  /* verilator lint_off PINCONNECTEMPTY */
  acq_carrier_search search (
    .clk                 (clk),
    .rst                 (rst),
    .epoch_restart       (1'b0),
    .fault_drain         (1'b0),
    .buffers_free        (),
    .chan_valid          (chan_valid),
    .chan_i              (chan_i),
    .chan_q              (chan_q),
    .chan_tag            (chan_tag),
    .enable              (enable && !enable_drop),
    .rate                (rate),
    .sof_threshold       (sof_threshold),
    .epoch               (8'd0),
    .replayed            (1'b0),
    .done_valid          (done_valid),
    .done_buffer         (done_buffer),
    .done_tag_last       (done_tag_last),
    .done_first          (done_first),
    .done_omega          (done_omega),
    .done_theta          (done_theta),
    .done_metric         (done_metric),
    .done_energy         (done_energy),
    .done_protected      (done_protected),
    .done_epoch          (done_epoch),
    .done_replayed       (done_replayed),
    .read_symbol         (10'd0),
    .read_data           (),
    .result_valid        (result_valid[0]),
    .result_buffer       (result_buffer[0]),
    .result_lock         (result_lock[0]),
    .result_code         (inject == "span" ? 6'd1 : result_code[0]),
    .release_valid       (release_valid),
    .release_buffer      (release_buffer),
    .release_copy_valid  (release_copy_valid),
    .release_copy_buffer (release_copy_buffer),
    .verdict_valid       (verdict_valid),
    .verdict_buffer      (verdict_buffer),
    .verdict_late        (verdict_late),
    .count_candidates    (),
    .count_drops         (count_drops),
    .count_merges        (),
    .count_overlaps      (),
    .count_late          (count_late)
  );

  // A lock needs E > 0 and every eighth at E / 16, and threshold 0 passes
  // any best metric, so the energy alone sets the outcome.
  acq_hdr_decision decision (
    .clk               (clk),
    .rst               (rst),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_carrier   (2'd0),
    .request_buffer    (request_buffer),
    .request_best      (48'd1),
    .request_code      (request_code),
    .request_bin       (2'd1),
    .request_omega     (24'd0),
    .request_first     (request_first),
    .request_theta     (16'd0),
    .request_metric    (32'd0),
    .request_energy    (request_energy),
    .request_floor     (25'd1),
    .request_line      (28'd0),
    .request_protected (1'b0),
    .request_replayed  (1'b0),
    .request_epoch     (8'd0),
    .request_dump_log2 (4'd4),
    .request_threshold (16'd0),
    .request_spacing   (24'd0),
    .release_valid     ({3'b000, release_copy_valid && inject != "blind"}),
    .release_buffer    ({9'd0, release_copy_buffer}),
    .finish            (finish),
    .finish_window     (finish_window),
    .result_valid      (result_valid),
    .result_buffer     (result_buffer),
    .result_lock       (result_lock),
    .result_code       (result_code),
    .word_valid        (word_valid),
    .word_ready        (1'b1),
    .word_bytes        (word_bytes),
    .locks             (),
    .rejects           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  typedef struct {
    logic [2:0]  buffer;
    logic [47:0] tag_last;
    logic [47:0] first;
    logic        protect;
  } event_t;

  logic [47:0] sample_tag [$];
  logic [17:0] sample_word [$];
  event_t      expected [$];
  logic [5:0]  model_code [$];
  logic        model_lock [$];
  int          config_value [string];

  function automatic int open_file(string name);
    int handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s/%s", case_dir, name);
    return handle;
  endfunction

  task automatic read_case();
    int          handle;
    string       line;
    string       key;
    string       lock_text;
    string       code_text;
    int          number;
    logic [2:0]  buffer;
    logic [47:0] tag;
    logic [15:0] v_i, v_q, r_i, r_q;
    logic [23:0] omega;
    logic [15:0] theta;
    logic [35:0] metric;
    logic [26:0] energy;
    logic [7:0]  epoch;
    event_t      record;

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
      sample_tag.push_back(tag);
      sample_word.push_back({v_i[8:0], v_q[8:0]});
    end
    $fclose(handle);

    handle = open_file("events.txt");
    while ($fgets(line, handle)) begin
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h", record.buffer, record.tag_last, record.first,
                  omega, theta, metric, energy, record.protect, epoch) != 9)
        $fatal(1, "events.txt: unparsed line '%s'", line);
      expected.push_back(record);
    end
    $fclose(handle);

    handle = open_file("results.txt");
    while ($fgets(line, handle)) begin
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "%h %s %s", buffer, lock_text, code_text) != 3 || lock_text == "-")
        $fatal(1, "results.txt: unparsed or withheld line '%s'", line);
      model_lock.push_back(lock_text.atohex() != 0);
      model_code.push_back(6'(code_text.atohex()));
    end
    $fclose(handle);

    // the raced window must be a tracked window in the first one's buffer
    if (expected.size() <= TARGET_EVENT + 1 || model_lock.size() <= TARGET_EVENT)
      $fatal(1, "%s: fewer than %0d windows", case_dir, TARGET_EVENT + 2);
    if (!model_lock[0] || FRAME_SYMBOLS[model_code[0]] == FRAME_SYMBOLS[TARGET_CODE]
        || expected[TARGET_EVENT].buffer != expected[0].buffer || !expected[TARGET_EVENT].protect)
      $fatal(1, "%s: window %0d is no tracked window of another frame length", case_dir, TARGET_EVENT);
  endtask

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------

  // Pass 0 withholds the raced decision to find the release cycle and the
  // commit latency. Every later pass replays the case from reset, so the
  // release falls in the same cycle, and commits at one offset from it.

  longint      cycle;
  int          pass_offset;
  bit          calibrating;
  bit          running;
  longint      release_cycle;
  longint      commit_latency;

  int          event_count;
  longint      target_done;
  logic [2:0]  target_buffer;
  logic [47:0] target_tag_last;
  logic [47:0] target_first;
  longint      seen_release;
  longint      seen_commit;
  longint      seen_finish;
  longint      seen_verdict;
  bit          seen_late;
  longint      commit_due;
  int          late_decisions;
  int          target_words;
  int          protected_after;
  logic [47:0] protected_tag;
  logic [31:0] late_before;
  logic [31:0] late_after;

  int          restart_offset;
  longint      seen_restart;
  logic [3:0]  slots_restart;
  logic [3:0]  slots_after;
  logic [31:0] drops_before;
  logic [31:0] drops_after;

  typedef struct {
    longint      due;
    logic [2:0]  buffer;
    logic [5:0]  code;
    logic [47:0] first;
    logic        lock;
    bit          target;
  } request_t;

  request_t requests [$];
  longint   request_sent;

  always @(posedge clk)
    cycle <= rst ? 0 : cycle + 1;

  // --------------------------------------------------------------------------
  // Window events and decision requests
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (running && done_valid) begin
      request_t request;

      // windows up to the raced one follow the model
      if (event_count <= TARGET_EVENT) begin
        if (done_buffer !== expected[event_count].buffer || done_tag_last !== expected[event_count].tag_last
            || done_first !== expected[event_count].first || done_protected !== expected[event_count].protect) begin
          fail($sformatf("offset %0d: window %0d is buffer %0d tag_last %h first %h protected %0d, the model has %0d %h %h %0d",
                 pass_offset, event_count, done_buffer, done_tag_last, done_first, done_protected,
                 expected[event_count].buffer, expected[event_count].tag_last, expected[event_count].first,
                 expected[event_count].protect));
        end
      end

      // predicted windows after the raced release
      if (seen_release >= 0 && done_protected) begin
        protected_after++;
        if (protected_after == 1)
          protected_tag = done_tag_last;
      end

      request.buffer = done_buffer;
      request.first  = done_first;
      request.target = 1'b0;
      if (event_count == 0) begin
        request.due  = cycle + EARLY_DELAY;
        request.lock = model_lock[0];
        request.code = model_code[0];
        requests.push_back(request);
      end else if (event_count == TARGET_EVENT) begin
        target_done     = cycle;
        target_buffer   = done_buffer;
        target_tag_last = done_tag_last;
        target_first    = done_first;
        if (!calibrating) begin
          request.due    = release_cycle + pass_offset - commit_latency;
          request.lock   = 1'b1;
          request.code   = TARGET_CODE;
          request.target = 1'b1;
          commit_due     = release_cycle + pass_offset;
          if (request.due <= cycle)
            $fatal(1, "offset %0d: request due before the window completes", pass_offset);
          requests.push_back(request);
        end
      end else begin
        // later windows are rejected early, so they neither predict nor
        // come late
        request.due  = cycle + EARLY_DELAY;
        request.lock = 1'b0;
        request.code = '0;
        requests.push_back(request);
      end
      event_count++;
    end
  end

  // one request at a time, in due order
  always @(posedge clk) begin
    if (request_valid && request_ready) begin
      request_valid <= 1'b0;
      request_sent   = cycle;
    end else if (!request_valid && requests.size() != 0 && requests[0].due <= cycle + 1) begin
      request_valid  <= 1'b1;
      request_buffer <= requests[0].buffer;
      request_code   <= requests[0].code;
      request_first  <= requests[0].first;
      request_energy <= requests[0].lock ? 27'd1 : 27'd0;
      if (requests[0].target && requests[0].due != cycle + 1)
        $fatal(1, "offset %0d: raced request late for its cycle", pass_offset);
      void'(requests.pop_front());
    end
    if (rst) begin
      request_valid <= 1'b0;
      requests.delete();
    end
  end

  // --------------------------------------------------------------------------
  // Commit, release, verdict and word
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (running) begin
      bit after_target;

      // from the raced window's complete event to its verdict
      after_target = target_done >= 0 && cycle > target_done && seen_verdict < 0;

      if (after_target && result_valid[0] && result_buffer[0] == target_buffer && seen_commit < 0)
        seen_commit = cycle;
      if (after_target && finish && finish_window == {2'd0, target_buffer} && seen_finish < 0)
        seen_finish = cycle;

      // request to commit, from the first window
      if (calibrating && commit_latency < 0 && result_valid[0])
        commit_latency = cycle - request_sent;

      if (after_target && release_valid && release_buffer == target_buffer && seen_release < 0)
        seen_release = cycle;
      if (after_target && verdict_valid && verdict_buffer == target_buffer && seen_verdict < 0) begin
        seen_verdict = cycle;
        seen_late    = verdict_late;
      end
      if (seen_release >= 0 && cycle == seen_release + VERDICT_DELAY - 1)
        late_before = count_late;
      if (seen_release >= 0 && cycle == seen_release + VERDICT_DELAY + 2)
        late_after = count_late;

      // the input of LATE_DECISIONS
      if (verdict_valid && verdict_late)
        late_decisions++;

      if (word_valid && word_bytes[215:168] == target_first && target_done >= 0)
        target_words++;

      // restart, prediction slots and DROPS around it
      if (restart_offset >= 0 && seen_release >= 0) begin
        if (search.restart && seen_restart < 0)
          seen_restart = cycle;
        if (cycle == seen_release)
          drops_before = count_drops;
        if (cycle == seen_release + restart_offset)
          slots_restart = search.control.predicted;
        if (cycle == seen_release + restart_offset + 1)
          slots_after = search.control.predicted;
        if (cycle == seen_release + restart_offset + 4)
          drops_after = count_drops;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Restart near the release
  // --------------------------------------------------------------------------

  // The four prediction slots are filled in the release cycle, and ENABLE is
  // low in cycle R + restart_offset alone. The slots are written at the
  // falling edge, away from the window control's own loads of them.
  always @(negedge clk)
    if (running && restart_offset >= 0 && cycle == release_cycle) begin
      search.control.predicted = '1;
      for (int p = 0; p < 4; p++)
        search.control.predict_rank[p] = 2'(p);
    end

  always @(posedge clk)
    enable_drop <= running && restart_offset >= 0 && cycle == release_cycle + restart_offset - 1;

  // --------------------------------------------------------------------------
  // Passes
  // --------------------------------------------------------------------------

  task automatic run_pass(int offset, bit calibrate, int restart = -1);
    pass_offset     = offset;
    calibrating     = calibrate;
    restart_offset  = restart;
    seen_restart    = -1;
    slots_restart   = '0;
    slots_after     = '1;
    drops_before    = '0;
    drops_after     = '0;
    event_count     = 0;
    target_done     = -1;
    target_buffer   = '1;
    seen_release    = -1;
    seen_commit     = -1;
    seen_finish     = -1;
    seen_verdict    = -1;
    seen_late       = 1'b0;
    commit_due      = -1;
    late_decisions  = 0;
    target_words    = 0;
    protected_after = 0;
    protected_tag   = '0;
    late_before     = '0;
    late_after      = '0;

    rst     <= 1'b1;
    enable  <= 1'b0;
    repeat (4) @(posedge clk);
    rst     <= 1'b0;
    running  = 1'b1;
    repeat (3) @(posedge clk);
    enable  <= 1'b1;
    @(posedge clk);

    // a restart pass stops soon after the restart, where its checks end
    for (int n = 0; n < sample_tag.size(); n++) begin
      if (restart >= 0 && cycle > release_cycle + RESTART_TAIL)
        break;
      chan_valid <= 1'b1;
      chan_i     <= sample_word[n][17:9];
      chan_q     <= sample_word[n][8:0];
      chan_tag   <= sample_tag[n];
      @(posedge clk);
      chan_valid <= 1'b0;
      repeat ((8 << rate) - 1) @(posedge clk);
    end
    repeat (2 * EARLY_DELAY) @(posedge clk);
    running = 1'b0;
  endtask

  // A decision committed before the release cycle is in time, and one
  // due in it or later is dropped. The verdict follows the release by
  // VERDICT_DELAY cycles.
  task automatic judge();
    logic [47:0] own_tag;
    logic [47:0] old_tag;
    bit          applied;
    bit          in_time;
    string       where;
    string       outcome;

    where   = $sformatf("offset %0d", pass_offset);
    own_tag = target_tag_last + 48'(2 * FRAME_SYMBOLS[TARGET_CODE] * DECIMATION[rate]);
    old_tag = target_tag_last + 48'(2 * FRAME_SYMBOLS[model_code[0]] * DECIMATION[rate]);
    in_time = pass_offset <= -1;
    applied = seen_verdict >= 0 && !seen_late;

    if (seen_release != release_cycle || seen_finish != commit_due) begin
      fail($sformatf("%s: release in cycle %0d, decision ends in %0d, the case needs %0d and %0d", where,
                     seen_release, seen_finish, release_cycle, commit_due));
      return;
    end
    if (seen_verdict != seen_release + VERDICT_DELAY)
      fail($sformatf("%s: verdict in cycle %0d, release in %0d", where, seen_verdict, seen_release));

    if (applied) begin
      if (seen_commit != commit_due || late_after != late_before || late_decisions != 0 || count_late != 0
          || target_words != 1 || protected_after == 0 || protected_tag != own_tag)
        fail($sformatf("%s: in time, but commit in cycle %0d, LATE_DECISIONS %0d, LATE %0d, words %0d, next predicted window %h (own span %h, previous %h)",
                       where, seen_commit, late_decisions, count_late, target_words,
                       protected_after == 0 ? 48'd0 : protected_tag, own_tag, old_tag));
    end else begin
      if (seen_commit >= 0 || late_after != late_before + 1 || late_decisions != 1 || count_late != 1
          || target_words != 0 || protected_after != 0)
        fail($sformatf("%s: late, but commit in cycle %0d, LATE %0d to %0d, LATE_DECISIONS %0d, words %0d, predicted windows %0d",
                       where, seen_commit, late_before, late_after, late_decisions, target_words, protected_after));
    end
    if (applied != in_time)
      fail({where, applied ? string'(": in time") : string'(": late"), ", the decision is due ",
            in_time ? string'("before the release cycle") : string'("in or after the release cycle")});

    outcome = applied ? string'("in time") : string'("late");
    $display("%s: decision ends in cycle %0d, release in %0d, verdict in %0d, %s, words %0d, LATE %0d, predicted window %h",
             where, seen_finish, seen_release, seen_verdict, outcome, target_words, count_late,
             protected_after == 0 ? 48'd0 : protected_tag);
  endtask

  // A decision in time at R - 1 with the prediction queue full, and a
  // restart in R + restart_offset. A restart up to R + 2 leaves no prediction
  // and counts no drop, and one in R + 3 comes after the prediction step,
  // which counts the full queue in DROPS. Either way the restart empties the
  // queue.
  task automatic judge_restart();
    string where;
    int    dropped;

    where   = $sformatf("restart R + %0d", restart_offset);
    dropped = restart_offset >= 3 ? 1 : 0;

    if (seen_release != release_cycle || seen_finish != commit_due || seen_restart != release_cycle + restart_offset) begin
      fail($sformatf("%s: release in cycle %0d, decision ends in %0d, restart in %0d, the case needs %0d, %0d and %0d",
                     where, seen_release, seen_finish, seen_restart, release_cycle, commit_due,
                     release_cycle + restart_offset));
      return;
    end
    if (seen_verdict != seen_release + VERDICT_DELAY || seen_late || seen_commit != commit_due
        || late_decisions != 0 || count_late != 0 || target_words != 1)
      fail($sformatf("%s: verdict in cycle %0d late %0d, commit in %0d, LATE_DECISIONS %0d, LATE %0d, words %0d",
                     where, seen_verdict, seen_late, seen_commit, late_decisions, count_late, target_words));
    if (slots_restart != '1 || slots_after != '0 || search.control.predicted != '0 || protected_after != 0)
      fail($sformatf("%s: prediction slots %b in the restart cycle, %b after it, %b at the end, predicted windows %0d",
                     where, slots_restart, slots_after, search.control.predicted, protected_after));
    if (drops_after != drops_before + 32'(dropped))
      fail($sformatf("%s: DROPS %0d to %0d, expected %0s", where, drops_before, drops_after,
                     dropped != 0 ? "one more" : "unchanged"));

    $display("%s: decision ends in cycle %0d, release in %0d, restart in %0d, verdict in %0d, DROPS %0d to %0d, slots %b then %b",
             where, seen_finish, seen_release, seen_restart, seen_verdict, drops_before, drops_after,
             slots_restart, slots_after);
  endtask

  // Comma-separated integers, an empty list allowed
  function automatic void parse_list(string name, string text, ref int values [$]);
    int value;
    while (text.len() != 0) begin
      int comma;
      comma = -1;
      for (int n = 0; n < text.len(); n++)
        if (comma < 0 && text[n] == ",")
          comma = n;
      if (comma < 0)
        comma = text.len();
      if ($sscanf(text.substr(0, comma - 1), "%d", value) != 1)
        $fatal(1, "+%s: unparsed '%s'", name, text);
      values.push_back(value);
      text = comma + 1 < text.len() ? text.substr(comma + 1, text.len() - 1) : "";
    end
  endfunction

  initial begin
    string offset_text;
    string restart_text;
    int    offsets [$];
    int    restarts [$];

    // +inject=blind hides every release from the decision unit, and
    // +inject=span gives every result code word 1.
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=DIR");
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    if (!$value$plusargs("offsets=%s", offset_text))
      offset_text = "-3,-2,-1,0,1";
    if (!$value$plusargs("restarts=%s", restart_text))
      restart_text = "1,2,3";
    read_case();
    parse_list("offsets", offset_text, offsets);
    parse_list("restarts", restart_text, restarts);
    foreach (restarts[n])
      if (restarts[n] < 0)
        $fatal(1, "+restarts: %0d is before the release, which it would move", restarts[n]);

    rate          = 2'(config_value["rate"]);
    sof_threshold = 16'(config_value["sof_threshold"]);
    running       = 1'b0;

    // calibration
    commit_latency = -1;
    run_pass(0, 1'b1);
    release_cycle = seen_release;
    if (release_cycle < 0 || commit_latency < 0 || !seen_late || count_late != 1 || target_words != 0)
      $fatal(1, "calibration: release %0d, commit latency %0d, verdict late %0d, LATE %0d, words %0d",
             release_cycle, commit_latency, seen_late, count_late, target_words);
    $display("calibration: raced window buffer %0d tag_last %h, release in cycle %0d, commit %0d cycles after its request",
             target_buffer, target_tag_last, release_cycle, commit_latency);

    foreach (offsets[n]) begin
      run_pass(offsets[n], 1'b0);
      judge();
    end
    foreach (restarts[n]) begin
      run_pass(-1, 1'b0, restarts[n]);
      judge_restart();
    end

    if (errors == 0)
      $display("PASS %0d offsets, %0d restarts", offsets.size(), restarts.size());
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
