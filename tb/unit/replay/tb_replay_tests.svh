// ============================================================================
// tb_replay_tests.svh : Directed runs of the capture and replay bench
// ============================================================================

  task automatic capture_on(input int carrier);
    write_register(15'h102, 32'((carrier << 1) | 1));
  endtask

  task automatic capture_off();
    write_register(15'h102, 32'd0);
  endtask

  task automatic wait_presented(input int count, input int limit_us);
    int waited;
    while (presented < count && waited < limit_us) begin
      wait_dp(80);
      waited++;
    end
    if (presented < count) fail($sformatf("%0d samples replayed, %0d expected", presented, count));
  endtask

  // capture, then a replay from a page boundary while capture goes on
  task automatic test_basic();
    carrier_on(0, 0);
    capture_on(0);
    wait_front(12);
    start_replay(3);
    wait_presented(256 * 8, 2000);
    stop_replay();
    wait_stopped(100);
    expect_cause(CAUSE_HOST, "host stop");
    $display("check basic: %0d samples replayed from page 3", presented);
  endtask

  // word accesses between capture bursts and refreshes, on the capture's banks
  task automatic test_host();
    logic [15:0] word, written [int unsigned];
    logic [23:0] address;
    carrier_on(0, 0);
    capture_on(0);
    wait_front(4);
    for (int k = 0; k < 40; k++) begin
      address = {15'(capture_front + 200 + ($urandom % 64)), 9'($urandom)};
      word    = 16'($urandom);
      host_access(1'b1, address, word, word);
      written[address] = dut.host_send_data[15:0];
      wait_dp($urandom % 50);
    end
    foreach (written[a]) begin
      host_access(1'b0, 24'(a), 16'd0, word);
      if (word !== written[a]) fail($sformatf("host read %h at %h, written %h", word, a, written[a]));
    end
    $display("check host: %0d words written and read back during capture", written.size());
  endtask

  task automatic read_entry(input int index, output logic [31:0] words [6]);
    write_register(15'h120, 32'(index));
    wait_dp(20);
    for (int k = 0; k < 5; k++) read_register(15'(16'h121 + k), words[k]);
  endtask

  task automatic clock_loss();
    clock_fault = 1'b1;
    live_hold   = 1'b1;
    wait_dp(60);
    @(negedge clk_dp) fault_drain = 1'b1;
    @(negedge clk_dp) fault_drain = 1'b0;
    wait_dp(2000);
    @(negedge clk_dp) begin epoch = epoch + 1'b1; epoch_restart = 1'b1; end
    @(negedge clk_dp) begin epoch_restart = 1'b0; clock_fault = 1'b0; end
    live_hold = 1'b0;
  endtask

  // segments ended by capture toggles and a clock loss, replayed across
  // every seam to the end of the recorded data
  task automatic test_seams();
    logic [31:0] value;
    carrier_on(0, 1);
    capture_on(0);
    wait_front(3);
    clock_loss();
    wait_front(5);
    capture_off();
    wait_dp(300);
    capture_on(0);
    wait_front(7);
    capture_off();
    start_replay(1);
    wait_stopped(4000);
    expect_cause(CAUSE_END, "end of the recorded data");
    read_register(15'h10C, value);
    if (value != 2) fail($sformatf("REPLAY_SEAMS %0d, expected 2", value));
    if (cursor_index != 0 || page_log.exists(cursor_page))
      fail($sformatf("replay ended at sample %0d of page %0d before the end", cursor_index, cursor_page));
    $display("check seams: %0d samples, 2 seams, epochs 0 and 1", presented);
  endtask

  // S4: the presenter's copy learns the short last page of its segment
  task automatic test_s4();
    logic [31:0] words [6];
    logic [31:0] last_page;
    carrier_on(0, 0);
    capture_on(0);
    wait_front(3);
    start_replay(1);
    wait_front(6);
    while (dut.capture.fill != 9'd1) @(posedge clk_dp);
    last_page = capture_front;
    capture_off();
    wait_stopped(2000);
    expect_cause(CAUSE_END, "end of an open segment");
    read_entry(0, words);
    if (words[4][30] !== 1'b1 || words[4][20:12] != 9'd1 || words[3] != last_page + 1)
      fail($sformatf("entry 0: END %0d LAST %0d CLOSED %0d, expected %0d, 1, 1",
                     words[3], words[4][20:12], words[4][30], last_page + 1));
    if (cursor_page != last_page + 1 || cursor_index != 0)
      fail($sformatf("replay stopped at sample %0d of page %0d", cursor_index, cursor_page));
    $display("check s4: last page cut at LAST 1, %0d samples", presented);
  endtask

  // S9: replay from the page being filled waits for its write
  task automatic test_s9();
    carrier_on(0, 0);
    capture_on(0);
    wait_front(5);
    start_replay(capture_front);
    wait_presented(256 * 4, 2000);
    stop_replay();
    wait_stopped(100);
    expect_cause(CAUSE_HOST, "replay behind capture");
    $display("check s9: %0d samples from the page being filled", presented);
  endtask

  // S11: pages left in the replay FIFO never reach the next replay
  task automatic test_s11();
    carrier_on(0, 0);
    capture_on(0);
    wait_front(14);
    start_replay(2);
    wait_presented(100, 1000);
    stop_replay();
    wait_stopped(100);
    start_replay(9);
    wait_presented(300, 1000);
    if (first_tag !== page_log[9][0].tag)
      fail($sformatf("first replayed count %0d, page 9 starts at %0d", first_tag, page_log[9][0].tag));
    stop_replay();
    wait_stopped(100);
    expect_cause(CAUSE_HOST, "second replay");
    $display("check s11: second replay starts at page 9, count %0d", first_tag);
  endtask

  // S6: registers written while BUSY are ignored
  task automatic test_s6();
    logic [15:0] word;
    logic [31:0] value;
    host_access(1'b1, 24'h123456, 16'h0bad, word);
    write_register(15'h110, 32'h00abcd00);
    write_register(15'h111, 32'h00001111);
    write_register(15'h112, 32'h3);
    write_register(15'h110, 32'h00123456);
    write_register(15'h111, 32'h00002222);
    read_register(15'h112, value);
    if (!value[1]) fail("IGNORED not set by writes during BUSY");
    read_register(15'h110, value);
    if (value != 32'h00abcd00) fail($sformatf("HOST_ADDR %h after writes during BUSY", value));
    do read_register(15'h112, value); while (value[0]);
    host_access(1'b0, 24'h00abcd00, 16'd0, word);
    if (word != 16'h1111) fail($sformatf("word %h at the first address, expected 1111", word));
    host_access(1'b0, 24'h123456, 16'd0, word);
    if (word != 16'h0bad) fail($sformatf("word %h at the second address, expected 0bad", word));
    read_register(15'h112, value);
    if (value[1]) fail("IGNORED not cleared by GO");
    $display("check s6: IGNORED set, the access used the address written before GO");
  endtask

  // S7: a start is ignored while the last replay stops
  task automatic test_s7();
    logic [31:0] value;
    carrier_on(0, 0);
    capture_on(0);
    wait_front(4);
    start_replay(1);
    wait_presented(10, 1000);
    stop_replay();
    write_register(15'h108, 32'd1);
    read_register(15'h108, value);
    if (value[0]) fail("ENABLE set while STOPPING");
    wait_stopped(100);
    expect_cause(CAUSE_HOST, "stop before the ignored start");
    start_replay(2);
    wait_presented(300, 1000);
    stop_replay();
    wait_stopped(100);
    $display("check s7: second start ignored while STOPPING, the next one runs");
  endtask

  // S1 (short buffer): capture laps onto the replay's next page
  task automatic test_s1();
    logic [31:0] front;
    carrier_on(0, 0);
    capture_on(0);
    wait_front(10);
    drain_busy = 40_000;
    front      = capture_front;
    start_replay(front - 7);
    wait_stopped(3000);
    expect_cause(CAUSE_OVERWRITTEN, "capture laps the replay");
    drain_busy = 0;
    $display("check s1: OVERWRITTEN, %0d samples presented, none newer", presented);
  endtask

  // S2 (short buffer): the start crosses while capture begins the page's
  // next lap, the crossing held at clk_sdram for a sweep of delays
  task automatic test_s2();
    logic [31:0] front, status;
    int          refused, overwritten, ran;
    carrier_on(0, 0);
    capture_on(0);
    wait_front(10);
    for (int k = 0; k < 8; k++) begin
      front = capture_front;
      force dut.sd_control_pending = 1'b0;
      start_replay(front - 7);
      wait_dp(1500 + 600 * k);
      release dut.sd_control_pending;
      wait_dp(300);
      read_register(15'h10A, status);
      if (status[4]) begin
        stop_replay();
        ran++;
      end
      wait_stopped(1000);
      read_register(15'h10A, status);
      if (status[3:0] == CAUSE_OVERWRITTEN) overwritten++;
      else if (status[3:0] == CAUSE_NOT_FOUND) refused++;
    end
    if (overwritten == 0) fail("no start was stopped by the clk_sdram check");
    $display("check s2: %0d overwritten at once, %0d ran, %0d refused", overwritten, ran, refused);
  endtask

  // S8 (short buffer): host stop swept over the overwrite of the next page
  task automatic test_s8();
    logic [31:0] front, status;
    int          host, overwritten, held;
    bit          met, stopping;
    carrier_on(0, 0);
    capture_on(0);
    wait_front(10);
    for (int k = 0; k < 12; k++) begin
      drain_busy = 40_000;
      front      = capture_front;
      start_replay(front - 7);
      // the reader holds two pages, so capture meets its next page three
      // pages on
      wait_front(front + 3);
      wait_dp(1000 + 250 * k);
      stop_replay();
      wait_stopped(3000);
      read_register(15'h10A, status);
      if (status[3:0] == CAUSE_HOST) host++;
      else if (status[3:0] == CAUSE_OVERWRITTEN) overwritten++;
      else fail($sformatf("CAUSE %0d after a stop at the overwrite", status[3:0]));
      drain_busy = 0;
      wait_dp(400);
    end
    if (host == 0 || overwritten == 0) fail($sformatf("sweep met %0d host and %0d overwrite stops", host, overwritten));

    // The window in which the overwrite report meets the stop is a few
    // cycles wide, narrower than the sweep's step, so the stop is also held
    // at the clk_sdram side of its crossing until the overwrite is reported.
    for (int k = 0; k < 3; k++) begin
      drain_busy = 40_000;
      front      = capture_front;
      start_replay(front - 7);
      wait_dp(200);
      wait_front(front + 2);
      force dut.sd_control_pending = 1'b0;
      stop_replay();
      met      = 0;
      stopping = 0;
      for (int wait_cycles = 0; wait_cycles < 200_000 && !met; wait_cycles++) begin
        @(posedge clk_dp);
        if (dut.notice_pending && dut.notice_data[0]) begin
          met      = 1;
          stopping = dut.presenter.session.name() == "SESSION_STOP_WAIT";
        end
      end
      if (!met || !stopping) fail("the overwrite report did not meet a held stop");
      wait_dp(20 * k);
      release dut.sd_control_pending;
      wait_stopped(3000);
      read_register(15'h10A, status);
      if (status[3:0] == CAUSE_HOST) held += met && stopping;
      else fail($sformatf("CAUSE %0d after an overwrite met a held stop", status[3:0]));
      drain_busy = 0;
      wait_dp(400);
    end

    start_replay(capture_front - 3);
    wait_presented(300, 2000);
    stop_replay();
    wait_stopped(100);
    $display("check s8: %0d stopped by the host, %0d overwritten, %0d overwrites met a held stop, the next start runs",
             host, overwritten, held);
  endtask

  // S10: more than 128 segments start while segment 0 is replayed
  task automatic test_s10();
    logic [31:0] value;
    carrier_on(0, 0);
    capture_on(0);
    wait_front(28);
    capture_off();
    start_replay(0);
    // toggles at the pace of two SPI writes
    for (int k = 0; k < 140; k++) begin
      capture_on(0);
      wait_dp(20);
      capture_off();
      wait_dp(300);
    end
    wait_stopped(3000);
    expect_cause(CAUSE_SEAM_LOST, "seam entry dropped");
    read_register(15'h106, value);
    if (value != 13) fail($sformatf("SEAM_DROPS %0d, expected 13", value));
    read_register(15'h105, value);
    if (value != 141) fail($sformatf("SEAM_HEAD %0d, expected 141", value));
    $display("check s10: SEAM_LOST, 13 entries dropped, %0d samples", presented);
  endtask

  // S3 and a clk_sdram reset in mid-burst with a replay and a host access
  task automatic test_s3();
    logic [31:0] value;
    logic [15:0] word;
    carrier_on(0, 0);
    capture_on(0);
    wait_front(8);
    start_replay(2);
    wait_presented(50, 1000);
    // the access is held at the crossing so that the reset meets it
    force dut.sd_host_pending = 1'b0;
    write_register(15'h110, 32'h00fff000);
    write_register(15'h112, 32'h1);
    while (!dut.scheduler.writing) @(posedge clk_sdram);
    repeat (100) @(posedge clk_sdram);
    pulse_sdram_reset();
    release dut.sd_host_pending;
    wait_dp(400);
    expect_cause(CAUSE_SDRAM_RESET, "clk_sdram reset");
    read_register(15'h112, value);
    if (value[0] || !value[2]) fail($sformatf("HOST_CTRL %h after the reset, ABORTED expected", value));
    read_register(15'h105, value);
    if (value != 0) fail($sformatf("SEAM_HEAD %0d after the reset", value));
    wait_init();
    host_access(1'b1, 24'h7ff000, 16'h5a5a, word);
    host_access(1'b0, 24'h7ff000, 16'h0, word);
    if (word != 16'h5a5a) fail($sformatf("first access after the clk_sdram reset read %h", word));
    wait_front(4);
    start_replay(6);
    wait_stopped(200);
    expect_cause(CAUSE_NOT_FOUND, "page recorded before the reset");
    start_replay(0);
    wait_presented(256 * 2, 2000);
    stop_replay();
    wait_stopped(100);
    $display("check s3: table empty after the reset, replay of page 0 gives the new data");
  endtask

  // clk_dp reset in mid-burst, then the first access and a new capture
  task automatic test_dp_reset();
    logic [31:0] value;
    logic [31:0] entry [6];
    logic [15:0] word;
    logic [15:0] expected;
    logic [47:0] tag;
    int          step;
    int          words_at_reset;
    int          data_errors;
    int          kept_errors;
    carrier_on(0, 0);
    capture_on(0);
    wait_front(6);
    start_replay(1);
    wait_presented(50, 1000);
    read_entry(0, entry);
    step = 4 << entry[4][9:8];
    fill_pages(capture_front, 3);
    while (!dut.scheduler.writing) @(posedge clk_sdram);
    repeat (200) @(posedge clk_sdram);
    words_at_reset = burst_words;
    pulse_dp_reset();
    while (burst_watch) @(posedge clk_sdram);
    if (!burst_ended || fifo_words >= burst_words || data_words != fifo_words || first_masked != fifo_words
        || burst_masked != burst_words - fifo_words || unmasked_after != 0)
      fail($sformatf("DQM in the burst cut by the clk_dp reset: %0d words, %0d supplied, %0d data words, first DQM high at word %0d, %0d with DQM high, %0d with DQM low after it",
                     burst_words, fifo_words, data_words, first_masked, burst_masked, unmasked_after));
    $display("check dp_reset: %0d of %0d burst words supplied with DQM low, %0d with DQM high",
             data_words, burst_words, burst_masked);

    // Page contents after the cut burst. Words before the first DQM-high
    // word hold the live samples of the page, from the stream and the seam
    // entry alone, and the rest keep the filler.
    if (!filled_pages.exists(burst_page) || first_masked < words_at_reset || first_masked % 2 != 0) begin
      fail($sformatf("data in the burst cut by the clk_dp reset not checked: page %0d filled %0d, first DQM high at word %0d, %0d words at the reset",
                     burst_page, filled_pages.exists(burst_page), first_masked, words_at_reset));
    end else begin
      for (int column = 0; column < 512; column++) begin
        word = ram.memory.exists(buffer_key(burst_page, column)) ? ram.memory[buffer_key(burst_page, column)] : 16'hxxxx;
        if (column < first_masked) begin
          tag      = {entry[1][15:0], entry[0]} + 48'(step) * 48'(256 * (burst_page - entry[2]) + column / 2);
          value    = sample_value(0, entry[4][7:0], tag);
          expected = column % 2 == 0 ? value[31:16] : value[15:0];
          if (word !== expected) data_errors++;
          if (word !== expected && data_errors <= 4)
            fail($sformatf("data in the burst cut by the clk_dp reset: page %0d word %0d holds %h, sample of tag %0d gives %h",
                           burst_page, column, word, tag, expected));
        end else if (word !== filler_word(column)) begin
          kept_errors++;
          if (kept_errors <= 4)
            fail($sformatf("masked word in the burst cut by the clk_dp reset: page %0d word %0d holds %h, %h before the burst",
                           burst_page, column, word, filler_word(column)));
        end
      end
      $display("check dp_reset: page %0d holds %0d captured words and %0d words kept, %0d and %0d differ",
               burst_page, first_masked, 512 - first_masked, data_errors, kept_errors);
    end

    wait_dp(50);
    read_register(15'h102, value);
    if (value != 0) fail("CAPTURE_CTRL not cleared by the clk_dp reset");
    host_access(1'b1, 24'h000123, 16'hc0de, word);
    host_access(1'b0, 24'h000123, 16'h0, word);
    if (word != 16'hc0de) fail($sformatf("first access after the clk_dp reset read %h", word));
    carrier_on(0, 0);
    capture_on(0);
    wait_front(5);
    start_replay(1);
    wait_presented(256 * 2, 2000);
    stop_replay();
    wait_stopped(100);
    $display("check dp_reset: capture and replay run again after the reset");
  endtask

  // replays of carrier 1: a rate write while it is enabled is ignored, and
  // its disable stops the replay
  task automatic test_carrier();
    logic [31:0] front;
    carrier_on(1, 1);
    capture_on(1);
    wait_front(8);
    capture_off();
    start_replay(2);
    wait_presented(256, 2000);
    carrier_on(1, 2);
    wait_stopped(4000);
    expect_cause(CAUSE_END, "rate written during the replay");
    front = capture_front + 1;
    capture_on(1);
    wait_front(front + 4);
    start_replay(front + 1);
    wait_dp(1000);
    if (!dut.presenter.active) fail("second replay of carrier 1 not running");
    wait_presented(256, 2000);
    carrier_off(1);
    wait_stopped(2000);
    expect_cause(CAUSE_CARRIER, "carrier disabled during the replay");
    $display("check carrier: replays of carrier 1, %0d samples", presented_total);
  endtask

  task automatic run_test(input string name);
    case (name)
      "basic":    test_basic();
      "host":     test_host();
      "seams":    test_seams();
      "s4":       test_s4();
      "s9":       test_s9();
      "s11":      test_s11();
      "s6":       test_s6();
      "s7":       test_s7();
      "s1":       test_s1();
      "s2":       test_s2();
      "s8":       test_s8();
      "s10":      test_s10();
      "s3":       test_s3();
      "dp_reset": test_dp_reset();
      "carrier":  test_carrier();
      default:    fail($sformatf("unknown test %s", name));
    endcase
  endtask
