// ============================================================================
// tb_top_sdram.svh : SDRAM model on the pins, capture and replay runs
// ============================================================================

  // --------------------------------------------------------------------------
  // Board and SDRAM model
  // --------------------------------------------------------------------------

  // Every output reaches the part sdram_output_delay after it leaves the pad
  // register, and read data returns sdram_return_delay after the part drives
  // it. Their sum is the round trip R of the interface's read budget.
  real         sdram_output_delay = 4.0;
  real         sdram_return_delay = 0.5;

  // CKE low deselects the part until the first command.
  bit          ram_clk, ram_cke, ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n;
  bit   [12:0] ram_a;
  bit   [1:0]  ram_ba, ram_dqm;
  wire  [15:0] ram_dq;
  logic        fpga_drive, ram_drive;
  logic        ram_host_drive, fpga_ram_drive;
  logic [15:0] ram_host_value, fpga_ram_value;

  // Transport delays, one process per change. A delayed nonblocking
  // assignment would take its right-hand side when it matures in Verilator.
  initial forever begin
    @(sdram_clk);
    fork
      begin
        automatic logic level = sdram_clk;
        #(sdram_output_delay * 1000.0) ram_clk = level;
      end
    join_none
  end

  initial forever begin
    @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_a or sdram_ba
      or sdram_dqm);
    fork
      begin
        automatic logic [21:0] pins = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                       sdram_a, sdram_ba, sdram_dqm};
        #(sdram_output_delay * 1000.0) {ram_cke, ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n, ram_a, ram_ba,
                                        ram_dqm} = pins;
      end
    join_none
  end

  assign fpga_drive = !dut.io.sdram_data[0].tristate_q;
  assign ram_drive  = ram.drive_on;

  initial forever begin
    @(fpga_drive or sdram_dq);
    fork
      begin
        automatic logic [16:0] bus = {fpga_drive, fpga_drive ? sdram_dq : 16'h0000};
        #(sdram_output_delay * 1000.0) {ram_host_drive, ram_host_value} = bus;
      end
    join_none
  end

  initial forever begin
    @(ram_drive or ram_dq);
    fork
      begin
        automatic logic [16:0] bus = {ram_drive, ram_drive ? ram_dq : 16'h0000};
        #(sdram_return_delay * 1000.0) {fpga_ram_drive, fpga_ram_value} = bus;
      end
    join_none
  end

  assign ram_dq   = ram_host_drive ? ram_host_value : 16'hzzzz;
  assign sdram_dq = fpga_ram_drive ? fpga_ram_value : 16'hzzzz;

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

  // The part's own port variables still see an initial edge at time 0
  // (--x-initial-edge), clock and pins together. Its setup check is held
  // off for that instant only.
  initial begin
    force ram.last_input_change = -1.0e9;
    #(1.0);
    release ram.last_input_change;
  end

  // A clk_sdram reset stops refresh, so the part loses its contents and is
  // powered up again by the controller.
  int sdram_resets;

  always @(posedge dut.rst_sdram)
    if ($realtime > 0.0) begin
      ram.memory.delete();
      ram.init_state     = ram.init_state.first();
      ram.first_edge     = -1.0e9;
      ram.init_refreshes = 0;
      ram.refresh_count  = 0;
      ram.last_refresh   = -1.0e9;
      ram.burst_on       = 1'b0;
      for (int b = 0; b < 4; b++) ram.bank_open[b] = 1'b0;
      burst_watch = 1'b0;
      sdram_resets++;
    end

  // Write bursts as the part sees them, with the page that each one writes.
  // A burst that a clk_sdram reset cuts never reaches BURST TERMINATE or
  // PRECHARGE, so burst_ended stays 0. DQM-high words outside the burst
  // named by masked_burst are counted as stray.
  bit          burst_watch;
  bit          burst_ended;
  int          burst_number;
  int unsigned burst_page;
  int          burst_words;
  int          burst_masked;
  int          first_masked;
  int          unmasked_after;
  int          masked_burst = -1;
  int          stray_masked;
  logic [12:0] open_row [4];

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
      burst_number++;
      burst_page     = 32'({open_row[ram_ba], ram_ba});
      burst_words    = 0;
      burst_masked   = 0;
      first_masked   = -1;
      burst_ended    = 1'b0;
      burst_watch    = 1'b1;
      unmasked_after = 0;
    end
    if (burst_watch) begin
      if (ram_dqm == 2'b11) begin
        if (first_masked < 0)
          first_masked = burst_words;
        burst_masked++;
        if (burst_number != masked_burst)
          stray_masked++;
      end else if (first_masked >= 0) begin
        unmasked_after++;
      end
      burst_words++;
    end
  end

  // Page P sits in bank P[1:0], row P[14:2], one word per column
  function automatic logic [23:0] buffer_key(int unsigned page, int column);
    return {2'(page), 13'(page >> 2), 9'(column)};
  endfunction

  // A word that a masked burst word must leave in place
  function automatic logic [15:0] filler_word(int column);
    return 16'hd00f ^ 16'(column * 16'h0101);
  endfunction

  // Fills the pages that hold no word yet, so that a masked word can be
  // told from one written with zeros
  bit filled_pages [int unsigned];

  task automatic fill_pages(int unsigned first, int count);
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
  // Case
  // --------------------------------------------------------------------------

  string       sdram_scenario;
  longint      sdram_info [string];
  bit          sdram_busy;
  bit          replay_flag_missing;
  int          flag_missing_words;
  bit          sdram_last_replayed [4];

  initial begin
    if (!$value$plusargs("sdram=%s", sdram_scenario))               sdram_scenario = "";
    void'($value$plusargs("sdram_output_delay=%f", sdram_output_delay));
    void'($value$plusargs("sdram_return_delay=%f", sdram_return_delay));
    replay_flag_missing = $test$plusargs("replay_flag_missing");
  end

  task automatic read_sdram_case(string path);
    int     fd;
    int     fields;
    string  key;
    longint value;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%s %h\n", key, value);
      if (fields == 2)
        sdram_info[key] = value;
      else if (!$feof(fd))
        $fatal(1, "%s: unparsed line after %0d keys", path, sdram_info.num());
    end
    $fclose(fd);
  endtask

  function automatic longint sdram_key(string key);
    if (!sdram_info.exists(key))
      $fatal(1, "%s/sdram.txt: no %s", case_dir, key);
    return sdram_info[key];
  endfunction

  // A replayed word carries the flag in byte 29, bit 1, which the model sets.
  function automatic bit sdram_replayed(logic [255:0] word);
    return word[17];
  endfunction

  function automatic logic [255:0] without_flag(logic [255:0] word);
    logic [7:0] bytes [];
    bytes = new [DECISION_BYTES];
    for (int index = 0; index < DECISION_BYTES; index++)
      bytes[index] = word[255 - 8 * index -: 8];
    bytes[29][1] = 1'b0;
    bytes[31]    = crc8(bytes, DECISION_BYTES - 1);
    for (int index = 0; index < DECISION_BYTES; index++)
      word[255 - 8 * index -: 8] = bytes[index];
    return word;
  endfunction

  // With +replay_flag_missing, a replayed word that differs from the model's
  // only in the flag, and so in its CRC, is taken as the model's word and
  // counted, because the image does not set the flag yet.
  function automatic logic [255:0] sdram_expected_word(logic [255:0] received, logic [255:0] word);
    if (replay_flag_missing && sdram_replayed(word) && received == without_flag(word)) begin
      flag_missing_words++;
      return received;
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Host access to the buffer
  // --------------------------------------------------------------------------

  task automatic wait_sdram_init(string what);
    logic [31:0] value;
    realtime     deadline;
    deadline = $realtime + 400.0e6;
    do begin
      spi_read(REG_SDRAM_STATUS, value, what);
      if (!value[0])
        #(10.0e6);
    end while (!value[0] && $realtime < deadline);
    check(value[0] == 1'b1, $sformatf("SDRAM_STATUS 0x%08x shows INIT_DONE %s", value, what));
  endtask

  // BUSY is timed on the level that HOST_CTRL reads, because a poll over SPI
  // takes 2.3 us. It must clear within 6 us of GO.
  realtime busy_rise;
  realtime busy_longest;
  int      busy_count;

  always @(posedge dut.clk_dp)
    if (!dut.rst_dp) begin
      if (dut.core.host_busy && busy_rise < 0.0)
        busy_rise = $realtime;
      if (!dut.core.host_busy && busy_rise >= 0.0) begin
        busy_count++;
        if ($realtime - busy_rise > busy_longest)
          busy_longest = $realtime - busy_rise;
        check($realtime - busy_rise <= 6.0e6, $sformatf("host access BUSY for %.2f us", ($realtime - busy_rise) / 1.0e6));
        busy_rise = -1.0;
      end
    end

  initial busy_rise = -1.0;

  // Posted access, polled until BUSY clears
  task automatic host_access(bit write, int unsigned address, logic [15:0] data, output logic [15:0] word,
                             output logic [31:0] control, input string what);
    logic [31:0] value;
    realtime     start;
    spi_write(REG_HOST_ADDR, address, what);
    if (write)
      spi_write(REG_HOST_WDATA, 32'(data), what);
    spi_write(REG_HOST_CTRL, write ? 32'h3 : 32'h1, what);
    start = $realtime;
    do spi_read(REG_HOST_CTRL, control, what);
    while (control[0] && $realtime - start < 20.0e6);
    check(!control[0], $sformatf("host %s of word 0x%06x: BUSY clear %s", write ? "write" : "read", address, what));
    spi_read(REG_HOST_RDATA, value, what);
    word = value[15:0];
  endtask

  // --------------------------------------------------------------------------
  // Before the vector
  // --------------------------------------------------------------------------

  // Capture starts with channel sample 0, so the SDRAM must be ready first.
  task automatic sdram_prepare();
    if (sdram_scenario == "")
      return;
    read_sdram_case({case_dir, "/sdram.txt"});
    wait_sdram_init("before the vector");
    if (sdram_scenario == "resets") begin
      sdram_reset_run();
      wait_sdram_init("after the resets");
    end
  endtask

  // --------------------------------------------------------------------------
  // clk_sdram and clk_dp resets in mid-burst
  // --------------------------------------------------------------------------

  // Page of a capture burst cut by a clk_dp reset, as the part holds it.
  // The words before the first DQM-high word must be the model's samples
  // of that page, found from the segment's first tag and the case's capture,
  // and the rest must keep the filler.
  task automatic sdram_cut_page(int unsigned page, logic [47:0] segment_tag, int data_words);
    longint      first_tag;
    longint      step;
    longint      offset;
    logic [15:0] word;
    logic [15:0] expected;
    int          sample;
    int          data_errors;
    int          kept_errors;
    int          nonzero;

    if (captured.size() == 0)
      read_capture({case_dir, "/capture.txt"});
    first_tag = sdram_key("seam0_count");
    step      = 4 << sdram_key("seam0_info")[9:8];
    offset    = (longint'(segment_tag) - first_tag) / step + 256 * longint'(page);
    if (!filled_pages.exists(page) || longint'(segment_tag) < first_tag || (longint'(segment_tag) - first_tag) % step != 0
        || data_words < 0 || offset + longint'(data_words) / 2 > longint'(captured.size())) begin
      check(1'b0, $sformatf("page %0d of the cut burst not compared: filled %0d, segment tag %0d, capture from tag %0d every %0d, %0d samples, %0d data words",
                            page, filled_pages.exists(page), segment_tag, first_tag, step, captured.size(), data_words));
      return;
    end

    for (int column = 0; column < 512; column++) begin
      word   = ram.memory.exists(buffer_key(page, column)) ? ram.memory[buffer_key(page, column)] : 16'hxxxx;
      sample = int'(offset) + column / 2;
      if (column < data_words) begin
        expected = column % 2 == 0 ? captured[sample][31:16] : captured[sample][15:0];
        if (expected != 0)
          nonzero++;
        if (word !== expected) begin
          data_errors++;
          if (data_errors <= 4)
            note($sformatf("page %0d word %0d holds 0x%04x, model sample %0d gives 0x%04x", page, column, word, sample,
                           expected));
        end
      end else if (word !== filler_word(column)) begin
        kept_errors++;
        if (kept_errors <= 4)
          note($sformatf("page %0d word %0d holds 0x%04x after DQM high, 0x%04x before the burst", page, column, word,
                         filler_word(column)));
      end
    end
    check(data_errors == 0 && kept_errors == 0 && nonzero > 0,
          $sformatf("SDRAM page %0d after the clk_dp reset: %0d words against the model's samples from %0d, %0d differ, %0d nonzero, %0d masked words, %0d changed",
                    page, data_words, offset, data_errors, nonzero, 512 - data_words, kept_errors));
  endtask

  // PLL A resets clk_dp and clk_sdram together, so each reset is reached
  // alone by forcing its synchronizer. The case's vector runs until both are
  // done, and the run then starts again from a PLL A reset, as reset-dp does.
  task automatic sdram_reset_run();
    logic [31:0] value;
    logic [31:0] control;
    logic [15:0] word;
    int unsigned front;
    int          burst;
    int          words_at_reset;
    logic [31:0] count_low;
    logic [31:0] count_high;
    logic [47:0] segment_tag;
    int          faults_before;
    realtime     deadline;

    faults_before = fault_words;
    fork
      send_vector(first_edge);
    join_none

    // clk_sdram reset with a capture burst at the part and a host read waiting
    do spi_read(REG_CAPTURE_FRONT, front, "before the clk_sdram reset");
    while (front < 8);
    spi_write(REG_HOST_ADDR, 32'h000400, "before the clk_sdram reset");
    @(posedge burst_watch);
    spi_write(REG_HOST_CTRL, 32'h1, "before the clk_sdram reset");
    #(200000.0);
    burst          = burst_number;
    words_at_reset = burst_words;
    check(dut.core.host_busy && burst_watch,
          $sformatf("host read BUSY and capture burst %0d at word %0d as clk_sdram is reset", burst, words_at_reset));
    note($sformatf("clk_sdram reset alone at word %0d of a capture burst, front %0d", words_at_reset, front));
    force dut.io.sdram_reset.chain = '1;
    #(1000.0);
    check({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} == 7'b0111111 && !fpga_drive,
          "sdram pins idle, CKE low and DQ released in the clk_sdram reset");
    #(20000.0);
    check(!burst_ended && burst_number == burst && words_at_reset < 512,
          $sformatf("capture burst %0d cut after %0d words, no BURST TERMINATE", burst, burst_words));
    spi_read(REG_SDRAM_STATUS, value, "during the clk_sdram reset");
    check(value[1:0] == 2'b10, $sformatf("SDRAM_STATUS 0x%08x shows SDRAM_RESET during the reset", value));
    release dut.io.sdram_reset.chain;

    spi_read(REG_HOST_CTRL, control, "after the clk_sdram reset");
    check(!control[0] && control[2], $sformatf("HOST_CTRL 0x%x after the clk_sdram reset, ABORTED expected", control));
    spi_read(REG_SEAM_HEAD, value, "after the clk_sdram reset");
    check(value == 0, $sformatf("SEAM_HEAD %0d after the clk_sdram reset", value));
    spi_read(REG_CAPTURE_FRONT, value, "after the clk_sdram reset");
    check(value == 0, $sformatf("CAPTURE_FRONT %0d after the clk_sdram reset", value));
    spi_write(REG_SEAM_INDEX, 32'h0, "after the clk_sdram reset");
    spi_read(REG_SEAM_COUNT_LO + 4, value, "after the clk_sdram reset");
    check(!value[31], $sformatf("seam entry 0 INFO 0x%08x, VALID clear after the clk_sdram reset", value));
    wait_sdram_init("after the clk_sdram reset");

    // first access, then a page written only before the reset
    host_access(1'b1, 32'h025855, 16'ha5c3, word, control, "after the clk_sdram reset");
    host_access(1'b0, 32'h025855, '0, word, control, "after the clk_sdram reset");
    check(word == 16'ha5c3 && control[3:1] == 3'b000,
          $sformatf("first host access after the clk_sdram reset: wrote 0xa5c3, read 0x%04x, HOST_CTRL 0x%x", word, control));
    spi_write(REG_REPLAY_START, front - 1, "after the clk_sdram reset");
    spi_write(REG_REPLAY_CTRL, 32'h1, "after the clk_sdram reset");
    deadline = $realtime + 100.0e6;
    do spi_read(REG_REPLAY_STATUS, value, "after the clk_sdram reset");
    while ((value[4] || value[5]) && $realtime < deadline);
    check(!value[4] && !value[5] && value[3:0] == 4'd5,
          $sformatf("replay from page %0d, recorded before the reset: REPLAY_STATUS 0x%08x, NOT_FOUND expected", front - 1,
                    value));
    spi_write(REG_REPLAY_CTRL, 32'h0, "after the refused start");

    // capture starts again at page 0
    do spi_read(REG_CAPTURE_FRONT, value, "after the clk_sdram reset");
    while (value < 3);
    spi_read(REG_SEAM_HEAD, value, "after the clk_sdram reset");
    check(value == 1, $sformatf("SEAM_HEAD %0d once capture runs again", value));
    spi_write(REG_SEAM_INDEX, 32'h0, "after the clk_sdram reset");
    spi_read(REG_SEAM_COUNT_LO + 2, value, "after the clk_sdram reset");
    check(value == 0, $sformatf("seam entry 0 START %0d after the clk_sdram reset", value));
    spi_read(REG_SEAM_COUNT_LO + 4, value, "after the clk_sdram reset");
    check(value[31:30] == 2'b10 && value[11:10] == 2'd0,
          $sformatf("seam entry 0 INFO 0x%08x, open segment of carrier 0", value));

    // Tag of the new segment's first sample, and pages ahead of capture
    spi_write(REG_SEAM_INDEX, 32'h0, "before the clk_dp reset");
    spi_read(REG_SEAM_COUNT_LO, count_low, "before the clk_dp reset");
    spi_read(REG_SEAM_COUNT_LO + 1, count_high, "before the clk_dp reset");
    segment_tag = {count_high[15:0], count_low};
    spi_read(REG_CAPTURE_FRONT, front, "before the clk_dp reset");
    fill_pages(front, 3);

    // clk_dp reset alone in a capture burst, with a word written ahead of it
    host_access(1'b1, 32'h032021, 16'hc0de, word, control, "before the clk_dp reset");
    @(posedge burst_watch);
    #(1.0e6);
    burst          = burst_number;
    words_at_reset = burst_words;
    note($sformatf("clk_dp reset alone at word %0d of the capture burst to page %0d", words_at_reset, burst_page));
    force dut.io.dp_reset.chain = '1;
    masked_burst    = burst;
    words_close     = $realtime + 250000.0;
    status_sequence = 0;
    irq_enabled     = 1'b0;
    expect_status(FLAG_EPOCH, 0, 0, 0);
    #(2.0e6);
    release dut.io.dp_reset.chain;
    deadline = $realtime + 10.0e6;
    while (burst_watch && $realtime < deadline)
      #(10000.0);
    note($sformatf("capture burst %0d: %0d words, DQM low to word %0d, %0d with DQM high, %0d with DQM low after them",
                   burst, burst_words, first_masked, burst_masked, unmasked_after));
    check(burst_ended && burst_number == burst && burst_words == 512 && first_masked > words_at_reset
          && first_masked < 512 && first_masked % 2 == 0 && burst_masked == 512 - first_masked && unmasked_after == 0,
          $sformatf("capture burst %0d ran to its end with whole samples before DQM high: ended %b, %0d words, first DQM high at word %0d, %0d words at the reset, %0d with DQM high, %0d with DQM low after them",
                    burst, burst_ended, burst_words, first_masked, words_at_reset, burst_masked, unmasked_after));
    sdram_cut_page(burst_page, segment_tag, first_masked);
    #(3.0e6);

    host_access(1'b0, 32'h032021, '0, word, control, "after the clk_dp reset");
    check(word == 16'hc0de && control[3:1] == 3'b000,
          $sformatf("first host access after the clk_dp reset read 0x%04x, HOST_CTRL 0x%x, 0xc0de written before", word,
                    control));
    check_defaults("after the clk_dp reset alone");
    spi_read(REG_SDRAM_STATUS, value, "after the clk_dp reset");
    check(value == 32'h1, $sformatf("SDRAM_STATUS 0x%08x after the clk_dp reset, INIT_DONE alone", value));
    spi_read(REG_CAPTURE_CTRL, value, "after the clk_dp reset");
    check(value == 0, $sformatf("CAPTURE_CTRL 0x%08x after the clk_dp reset", value));
    spi_read(REG_CAPTURE_FRONT, value, "after the clk_dp reset");
    check(value == 0, $sformatf("CAPTURE_FRONT %0d after the clk_dp reset", value));
    spi_read(REG_SEAM_HEAD, value, "after the clk_dp reset");
    check(value == 0, $sformatf("SEAM_HEAD %0d after the clk_dp reset", value));
    spi_write(REG_SEAM_INDEX, 32'h0, "after the clk_dp reset");
    spi_read(REG_SEAM_COUNT_LO + 4, value, "after the clk_dp reset");
    check(!value[31], $sformatf("seam entry 0 INFO 0x%08x, VALID clear after the clk_dp reset", value));
    spi_read(REG_REPLAY_STATUS, value, "after the clk_dp reset");
    check(value == 0, $sformatf("REPLAY_STATUS 0x%08x after the clk_dp reset", value));
    check(ram.errors == 0, $sformatf("SDRAM model: %0d timing or protocol errors through both resets", ram.errors));

    // stop the vector, then the whole case from a PLL A reset
    foreach (expected[carrier])
      expected[carrier].delete();
    adc_abort = 1'b1;
    wait (!adc_active);
    deadline = $realtime + 100.0e6;
    while (fault_words == faults_before && $realtime < deadline)
      #(1.0e6);
    check(fault_words == faults_before + 1, "fault status word of the stop after the SDRAM resets");
    hold_pll(PLL_A_KHZ, 1'b1);
    #(2.0e6);
    hold_pll(PLL_A_KHZ, 1'b0);
    epoch_words_at_reset = epoch_words;
    symbols_after_reset  = symbols_checked;
    #(3.0e6);
    status_sequence = 0;
    irq_enabled     = 1'b0;
    expect_status(FLAG_EPOCH, 0, 0, 0);
    words_close = -1.0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      read_expected(carrier, $sformatf("%s/expected_c%0d.txt", case_dir, carrier));
      words_received[carrier] = 0;
      last_word[carrier]      = '0;
      last_word_end[carrier]  = 0.0;
      symbol_expected[carrier].delete();
      last_symbol_packet[carrier].delete();
      decision_firsts[carrier].delete();
      packet_firsts[carrier].delete();
      read_expected_symbols(carrier, $sformatf("%s/expected_sym_c%0d.txt", case_dir, carrier));
    end
    configure("after the SDRAM resets");
    arm_irq("after the SDRAM resets");
  endtask

  // --------------------------------------------------------------------------
  // Traffic during the vector
  // --------------------------------------------------------------------------

  task automatic sdram_traffic();
    case (sdram_scenario)
      "":       ;
      "replay", "resets": sdram_replay_run();
      "host":   begin
        sdram_host_run();
        sdram_replay_run();
      end
      default:  $fatal(1, "unknown +sdram=%s", sdram_scenario);
    endcase
    sdram_busy = 1'b0;
  endtask

  realtime replay_start_time;
  realtime replay_stop_time;

  // The replay starts once replay_at samples of the last epoch are sent, and
  // the host stops it when REPLAY_PAGE reaches stop_page.
  task automatic sdram_replay_run();
    logic [31:0] value;
    realtime     deadline;
    bit          last_epoch;

    last_epoch = !fault_info.exists("event");
    while (!(samples_sent >= sdram_key("replay_at") && (last_epoch || adc_after_on)))
      #(1.0e6);
    note($sformatf("replay from page %0d at sample %0d", sdram_key("start_page"), samples_sent));
    spi_write(REG_REPLAY_START, 32'(sdram_key("start_page")), "to start the replay");
    spi_write(REG_REPLAY_CTRL, 32'h1, "to start the replay");
    replay_start_time = $realtime;
    spi_read(REG_REPLAY_STATUS, value, "after the start");
    check(value[4] && value[3:0] == 4'd0, $sformatf("REPLAY_STATUS 0x%08x shows REPLAYING after the start", value));

    deadline = $realtime + 20.0e9;
    do spi_read(REG_REPLAY_PAGE, value, "while replaying");
    while (value < 32'(sdram_key("stop_page")) && $realtime < deadline);
    check(value >= 32'(sdram_key("stop_page")), $sformatf("REPLAY_PAGE %0d reached %0d", value, sdram_key("stop_page")));
    spi_write(REG_REPLAY_CTRL, 32'h0, "to stop the replay");
    replay_stop_time = $realtime;
    spi_read(REG_REPLAY_PAGE, value, "after the stop");
    note($sformatf("replay stopped by the host at page %0d, %.1f us after its start", value,
                   (replay_stop_time - replay_start_time) / 1.0e6));
    check(value <= 32'(sdram_key("stop_page") + 2),
          $sformatf("REPLAY_PAGE %0d at the stop, the model allows %0d to %0d", value, sdram_key("stop_page"),
                    sdram_key("stop_page") + 2));

    deadline = $realtime + 2.0e9;
    do spi_read(REG_REPLAY_STATUS, value, "after the stop");
    while ((value[4] || value[5]) && $realtime < deadline);
    check(!value[4] && !value[5] && value[3:0] == 4'(sdram_key("cause")),
          $sformatf("REPLAY_STATUS 0x%08x after the stop, CAUSE %0d expected", value, sdram_key("cause")));
    spi_read(REG_REPLAY_SEAMS, value, "after the stop");
    check(value == 32'(sdram_key("seams")), $sformatf("REPLAY_SEAMS %0d, %0d expected", value, sdram_key("seams")));
    spi_read(REG_REPLAY_CTRL, value, "after the stop");
    check(value == 0, $sformatf("REPLAY_CTRL 0x%08x after the stop", value));
  endtask

  // --------------------------------------------------------------------------
  // Host accesses during capture
  // --------------------------------------------------------------------------

  // Segment 0 as the model captured it, one sample (two words) per line
  logic [31:0] captured [$];

  task automatic read_capture(string path);
    int          fd;
    int          fields;
    logic [15:0] word_i, word_q;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h\n", word_i, word_q);
      if (fields == 2)
        captured.push_back({word_i, word_q});
      else if (!$feof(fd))
        $fatal(1, "%s: unparsed line after %0d samples", path, captured.size());
    end
    $fclose(fd);
  endtask

  function automatic logic [15:0] captured_word(int unsigned address);
    int unsigned sample;
    sample = 256 * (address >> 9) + ((address & 511) >> 1);
    if (sample >= captured.size())
      return 16'hxxxx;
    return address[0] ? captured[sample][15:0] : captured[sample][31:16];
  endfunction

  // A request meets a burst or an owed refresh when it reaches clk_sdram
  // while the part runs a burst or a refresh waits for its end.
  int host_requests;
  int host_met_burst;
  int host_met_refresh;

  always @(posedge dut.core.sdram_replay.sd_host_pending) begin
    host_requests++;
    if (ram.burst_on || ram.bank_open[0] || ram.bank_open[1] || ram.bank_open[2] || ram.bank_open[3])
      host_met_burst++;
    if (dut.core.sdram_replay.controller.refresh_debt != '0)
      host_met_refresh++;
  end

  // HOST_ADDR writes, and whether BUSY was set when each took effect
  int  address_writes;
  int  address_ignored;
  bit  address_busy;

  always @(posedge dut.clk_dp)
    if (!dut.rst_dp && dut.core.request_write && dut.core.request_address == 15'(REG_HOST_ADDR)) begin
      address_writes++;
      address_busy = dut.core.host_busy;
      if (address_busy)
        address_ignored++;
    end

  // Reads behind the capture front and writes ahead of it, in the bank that
  // capture writes, until the replay is due. Reads return the captured word
  // and writes read back before capture reaches their page, so the replay
  // still presents captured data. A HOST_ADDR write that meets BUSY is
  // ignored, which the GO issued as a capture burst starts brings about.
  task automatic sdram_host_run();
    logic [31:0] value;
    logic [31:0] control;
    logic [15:0] word;
    logic [15:0] data;
    int unsigned front;
    int unsigned address;
    int          accesses;

    read_capture({case_dir, "/capture.txt"});
    do spi_read(REG_CAPTURE_FRONT, value, "before the host accesses");
    while (value < 8);
    note($sformatf("host accesses from capture page %0d", value));

    accesses = 0;
    while (samples_sent < sdram_key("replay_at") - 2000) begin
      spi_read(REG_CAPTURE_FRONT, value, "during the host accesses");
      front = value;
      if (accesses % 4 == 3) begin
        address = ((front + 8) << 9) | ((accesses * 37) & 511);
        data    = 16'h5a00 ^ 16'(accesses);
        host_access(1'b1, address, data, word, control, "during capture");
        host_access(1'b0, address, '0, word, control, "during capture");
        spi_read(REG_CAPTURE_FRONT, value, "during the host accesses");
        check(word == data && value < front + 8,
              $sformatf("host word 0x%06x reads 0x%04x after the host wrote 0x%04x, front %0d", address, word, data, value));
      end else if (accesses % 4 == 1) begin
        address = ((front - 4) << 9) | ((accesses * 37) & 511);
        spi_write(REG_HOST_ADDR, address, "during capture");
        @(posedge ram.burst_on);
        spi_write(REG_HOST_CTRL, 32'h1, "during capture");
        spi_write(REG_HOST_ADDR, address ^ 32'h200, "during BUSY");
        do spi_read(REG_HOST_CTRL, control, "during capture");
        while (control[0]);
        spi_read(REG_HOST_RDATA, value, "during capture");
        check(control[1] == address_busy && !control[2] && value[15:0] === captured_word(address),
              $sformatf("HOST_ADDR written %s BUSY: HOST_CTRL 0x%x, word 0x%06x reads 0x%04x, captured 0x%04x",
                        address_busy ? "during" : "after", control, address, value[15:0], captured_word(address)));
        spi_read(REG_HOST_ADDR, value, "after BUSY");
        check(value == (address_busy ? address : address ^ 32'h200),
              $sformatf("HOST_ADDR 0x%06x, 0x%06x written before GO", value, address));
      end else begin
        address = ((front - 4) << 9) | ((accesses * 37) & 511);
        host_access(1'b0, address, '0, word, control, "during capture");
        check(word === captured_word(address) && control[3:1] == 3'b000,
              $sformatf("host read of word 0x%06x: 0x%04x, HOST_CTRL 0x%x, captured 0x%04x", address, word, control,
                        captured_word(address)));
      end
      accesses++;
    end
    note($sformatf("%0d host accesses, %0d requests met a burst, %0d an owed refresh, %0d of %0d HOST_ADDR writes met BUSY",
                   accesses, host_met_burst, host_met_refresh, address_ignored, address_writes));
    note($sformatf("BUSY %0d times, %.2f us at most", busy_count, busy_longest / 1.0e6));
    check(accesses >= 20 && host_met_burst > 0 && host_met_refresh > 0 && address_ignored > 0,
          $sformatf("host accesses met capture bursts, owed refreshes and BUSY: %0d accesses, %0d, %0d, %0d", accesses,
                    host_met_burst, host_met_refresh, address_ignored));
  endtask

  // --------------------------------------------------------------------------
  // After the vector
  // --------------------------------------------------------------------------

  // The stop at the end of the vector closes the last segment, so every
  // entry and the words listed by the model are final.
  task automatic sdram_final_checks();
    logic [31:0] value;
    logic [31:0] control;
    logic [15:0] word;
    logic [31:0] fields [5];
    string       names [5] = '{"COUNT_LO", "COUNT_HI", "START", "END", "INFO"};
    longint      expected_fields [5];

    check(ram.max_refresh_gap <= 7812.5 + 5200.0,
          $sformatf("refresh interval at the SDRAM pins at most %.1f ns, limit 13,012.5 ns", ram.max_refresh_gap));
    note($sformatf("SDRAM: %0d refreshes, interval %.1f ns at most, lag %.1f ns at most", ram.refresh_count,
                   ram.max_refresh_gap, ram.max_refresh_lag));
    check(stray_masked == 0,
          $sformatf("%0d write words with DQM high outside a burst cut by a clk_dp reset", stray_masked));
    if (sdram_scenario == "")
      return;
    if (flag_missing_words > 0)
      note($sformatf("%0d replayed words without the replayed flag in byte 29, accepted by +replay_flag_missing",
                     flag_missing_words));

    spi_read(REG_SDRAM_STATUS, value, "at the end");
    check(value[4:0] == 5'b00001, $sformatf("SDRAM_STATUS 0x%08x at the end, INIT_DONE alone", value));
    spi_read(REG_SEAM_HEAD, value, "at the end");
    check(value == 32'(sdram_key("seam_head")), $sformatf("SEAM_HEAD %0d, %0d expected", value, sdram_key("seam_head")));
    spi_read(REG_SEAM_DROPS, value, "at the end");
    check(value == 0, $sformatf("SEAM_DROPS %0d", value));
    spi_read(REG_CAPTURE_OVERRUNS, value, "at the end");
    check(value == 0, $sformatf("CAPTURE_OVERRUNS %0d", value));

    for (int index = 0; index < int'(sdram_key("seam_head")); index++) begin
      spi_write(REG_SEAM_INDEX, 32'(index), "at the end");
      expected_fields[0] = sdram_key($sformatf("seam%0d_count", index)) & 64'hFFFF_FFFF;
      expected_fields[1] = sdram_key($sformatf("seam%0d_count", index)) >> 32;
      expected_fields[2] = sdram_key($sformatf("seam%0d_start", index));
      expected_fields[3] = sdram_key($sformatf("seam%0d_end", index));
      expected_fields[4] = sdram_key($sformatf("seam%0d_info", index));
      for (int field_index = 0; field_index < 5; field_index++) begin
        spi_read(REG_SEAM_COUNT_LO + field_index, fields[field_index], "at the end");
        check(longint'(fields[field_index]) == expected_fields[field_index],
              $sformatf("seam entry %0d %s 0x%08x, expected 0x%08x", index, names[field_index], fields[field_index],
                        expected_fields[field_index]));
      end
      if (index == int'(sdram_key("seam_head")) - 1) begin
        spi_read(REG_CAPTURE_FRONT, value, "at the end");
        check(value == fields[3], $sformatf("CAPTURE_FRONT %0d, last entry ends at %0d", value, fields[3]));
      end
    end

    // captured words at the pins of the part, through the host port
    for (int index = 0; index < int'(sdram_key("reads")); index++) begin
      host_access(1'b0, int'(sdram_key($sformatf("read%0d_address", index))), '0, word, control, "at the end");
      check(longint'(word) == sdram_key($sformatf("read%0d_value", index)) && control[3:1] == 3'b000,
            $sformatf("captured word 0x%06x reads 0x%04x, HOST_CTRL 0x%x, model 0x%04x",
                      sdram_key($sformatf("read%0d_address", index)), word, control,
                      sdram_key($sformatf("read%0d_value", index))));
    end
  endtask
