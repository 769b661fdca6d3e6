// ============================================================================
// tb_top_defaults.svh : Register defaults after each reset
// ============================================================================

  bit defaults_run;

  initial defaults_run = $test$plusargs("register_defaults");

  // --------------------------------------------------------------------------
  // Documented defaults
  // --------------------------------------------------------------------------

  // PLL_LOSS and IRQ_STATUS are compared apart, because a PLL loss sets them
  // through the clk_dp reset that it causes. STATUS and SDRAM_DQ have no
  // default.
  typedef struct {
    int unsigned address;
    string       name;
    logic [31:0] value;
    logic [31:0] mask;
  } register_default_t;

  register_default_t default_table [$];

  function automatic void add_default(int unsigned address, string name, logic [31:0] value,
                                      logic [31:0] mask = 32'hffff_ffff);
    register_default_t entry;
    entry.address = address;
    entry.name    = name;
    entry.value   = value;
    entry.mask    = mask;
    default_table.push_back(entry);
  endfunction

  function automatic void fill_default_table();
    string carrier_names [12] = '{"CTRL", "FTW", "AGC", "SOF_THRESHOLD", "CANDIDATES", "DROPS", "MERGES",
                                  "OVERLAPS", "LOCKS", "REJECTS", "LATE", "LOCKS_IGNORED"};
    logic [31:0] carrier_values [12] = '{32'h0, 32'h0, 32'h10001000, 32'd1000, 32'h0, 32'h0, 32'h0, 32'h0,
                                         32'h0, 32'h0, 32'h0, 32'h0};

    // global registers
    add_default(32'h000, "ID",             32'h45414351);
    add_default(32'h001, "VERSION",        32'h00010003);
    add_default(32'h002, "CONTROL",        32'h0);
    add_default(32'h005, "EPOCH",          32'h0);
    // COUNT_HI first, because a COUNT_LO read loads it
    add_default(32'h007, "COUNT_HI",       32'h0);
    add_default(32'h006, "COUNT_LO",       32'h0);
    add_default(32'h010, "NUM_CODEWORDS",  32'd35);
    add_default(32'h011, "DUMP_LOG2",      32'd7);
    add_default(32'h012, "BIN_SPACING",    32'd4096);
    add_default(32'h013, "HDR_THRESHOLD",  32'd22000);
    add_default(32'h014, "DECISIONS",      32'h0);
    add_default(32'h015, "LATE_DECISIONS", 32'h0);
    add_default(32'h016, "LINK_DROPS",     32'h0);

    // carrier registers
    for (int carrier = 0; carrier < 4; carrier++)
      foreach (carrier_names[offset])
        add_default(32'h020 + 32'h10 * carrier + offset, $sformatf("carrier %0d %s", carrier, carrier_names[offset]),
                    carrier_values[offset]);

    // SDRAM registers. INIT_DONE and SDRAM_RESET follow clk_sdram's own
    // reset and the part's initialization, which a clk_dp reset restarts.
    add_default(32'h101, "SDRAM_STATUS",     32'h0, 32'hffff_fffc);
    add_default(32'h102, "CAPTURE_CTRL",     32'h0);
    add_default(32'h103, "CAPTURE_FRONT",    32'h0);
    add_default(32'h104, "CAPTURE_OVERRUNS", 32'h0);
    add_default(32'h105, "SEAM_HEAD",        32'h0);
    add_default(32'h106, "SEAM_DROPS",       32'h0);
    add_default(32'h108, "REPLAY_CTRL",      32'h0);
    add_default(32'h109, "REPLAY_START",     32'h0);
    add_default(32'h10A, "REPLAY_STATUS",    32'h0);
    add_default(32'h10B, "REPLAY_PAGE",      32'h0);
    add_default(32'h10C, "REPLAY_SEAMS",     32'h0);
    add_default(32'h110, "HOST_ADDR",        32'h0);
    add_default(32'h111, "HOST_WDATA",       32'h0);
    add_default(32'h112, "HOST_CTRL",        32'h0);
    add_default(32'h113, "HOST_RDATA",       32'h0);
    // the latched entry is read without a SEAM_INDEX write
    add_default(32'h120, "SEAM_INDEX",       32'h0);
    add_default(32'h121, "SEAM_COUNT_LO",    32'h0);
    add_default(32'h122, "SEAM_COUNT_HI",    32'h0);
    add_default(32'h123, "SEAM_START",       32'h0);
    add_default(32'h124, "SEAM_END",         32'h0);
    add_default(32'h125, "SEAM_INFO",        32'h0);
  endfunction

  initial fill_default_table();

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  // Reads every register of the table, and with checked set compares it
  // with its default. Before a reset the count shows that the reset has
  // something to clear.
  task automatic read_defaults(bit checked, string what);
    logic [31:0] value;
    int          differ;

    differ = 0;
    foreach (default_table[index]) begin
      spi_read(default_table[index].address, value, what);
      if ((value & default_table[index].mask) != (default_table[index].value & default_table[index].mask))
        differ++;
      if (checked)
        check((value & default_table[index].mask) == (default_table[index].value & default_table[index].mask),
              $sformatf("%s 0x%08x %s, default 0x%08x", default_table[index].name, value, what,
                        default_table[index].value));
    end
    note($sformatf("%0d of %0d registers with a default differ from it %s", differ, default_table.size(), what));
  endtask

  // PLL_LOSS holds the losses that the reset did not clear, and IRQ_STATUS
  // their interrupt bits. No epoch starts, because the ADC clock is stopped.
  task automatic check_register_defaults(logic [31:0] loss, string what);
    logic [31:0] value;

    read_defaults(1'b1, what);
    spi_read(REG_PLL_LOSS, value, what);
    check(value == loss, $sformatf("PLL_LOSS 0x%08x %s, expected 0x%08x", value, what, loss));
    spi_read(REG_IRQ_STATUS, value, what);
    check(value == pll_irq_bits(loss), $sformatf("IRQ_STATUS 0x%08x %s, expected 0x%08x", value, what,
                                                 pll_irq_bits(loss)));

    // CLOCK_FAULT and SLIP follow the ADC clock, not the reset
    spi_read(REG_STATUS, value, what);
    check((value & ~(STATUS_CLOCK_FAULT | STATUS_SLIP)) == (STATUS_PLL_A_LOCKED | STATUS_PLL_B_LOCKED),
          $sformatf("STATUS 0x%08x %s, both PLLs locked, link out of reset and not testing", value, what));
    check(irq_n, $sformatf("irq_n %b %s, IRQ_ENABLE at its default", irq_n, what));
  endtask

  task automatic wait_dp_release(string what);
    logic [31:0] value;
    realtime     deadline;
    deadline = $realtime + 50.0e6;
    do spi_read(REG_ID, value, what);
    while ((last_status[STATUS_DP_RESET] || value != ID_VALUE) && $realtime < deadline);
    check(!last_status[STATUS_DP_RESET] && value == ID_VALUE,
          $sformatf("ID 0x%08x and status 0x%02x, clk_dp out of reset %s", value, last_status, what));
  endtask

  // --------------------------------------------------------------------------
  // Capture, replay and register writes
  // --------------------------------------------------------------------------

  function automatic logic [31:0] capture_control();
    logic [31:0] value;
    value = '0;
    foreach (config_address[index])
      if (config_address[index] == REG_CAPTURE_CTRL)
        value = config_value[index];
    if (!value[0])
      $fatal(1, "%s/config.txt enables no capture", case_dir);
    return value;
  endfunction

  // The case's configuration, a replay from the fifth page of segment 0 after
  // 0.6 ms, stopped by the host 200 us later, and a second segment. The
  // vector is then cut, so the ADC clock is stopped at the reset.
  task automatic replay_pass(string what);
    logic [31:0] value;
    logic [31:0] start_page;
    logic [15:0] word;
    logic [31:0] control;
    int          faults_before;
    realtime     start;
    realtime     deadline;

    wait_sdram_init(what);
    configure(what);
    faults_before = fault_words;
    fork
      send_vector(first_edge);
    join_none
    // samples_sent keeps the last pass's count until the vector starts
    wait (adc_active);

    while (samples_sent < 24000)
      #(1.0e6);
    spi_write(REG_SEAM_INDEX, 32'h0, what);
    spi_read(REG_SEAM_START, value, what);
    start_page = value + 4;
    spi_write(REG_REPLAY_START, start_page, what);
    spi_write(REG_REPLAY_CTRL, 32'h1, what);
    start = $realtime;
    spi_read(REG_REPLAY_STATUS, value, what);
    check(value[4] && value[3:0] == 4'd0, $sformatf("REPLAY_STATUS 0x%08x after the start %s", value, what));

    wait_until(start + 200.0e6);
    spi_read(REG_REPLAY_PAGE, value, what);
    note($sformatf("REPLAY_PAGE %0d 200 us after the start at page %0d %s", value, start_page, what));
    check(value > start_page && value <= start_page + 8,
          $sformatf("REPLAY_PAGE %0d, from 1 to 8 pages past the start %s", value, what));
    spi_write(REG_REPLAY_CTRL, 32'h0, what);
    deadline = $realtime + 2.0e9;
    do spi_read(REG_REPLAY_STATUS, value, what);
    while ((value[4] || value[5]) && $realtime < deadline);
    check(value == 32'h1, $sformatf("REPLAY_STATUS 0x%08x after the stop %s, CAUSE HOST", value, what));
    spi_read(REG_REPLAY_PAGE, value, what);
    check(value != 0, $sformatf("REPLAY_PAGE %0d after the stop %s, away from its default", value, what));

    // a second segment, latched by SEAM_INDEX
    spi_write(REG_CAPTURE_CTRL, 32'h0, what);
    spi_write(REG_CAPTURE_CTRL, capture_control(), what);
    deadline = $realtime + 100.0e6;
    do spi_read(REG_SEAM_HEAD, value, what);
    while (value < 2 && $realtime < deadline);
    check(value == 2, $sformatf("SEAM_HEAD %0d after capture was enabled again %s", value, what));
    spi_write(REG_SEAM_INDEX, 32'h1, what);

    adc_abort = 1'b1;
    wait (!adc_active);
    deadline = $realtime + 100.0e6;
    while (fault_words == faults_before && $realtime < deadline)
      #(1.0e6);
    check(fault_words == faults_before + 1, $sformatf("fault status word of the stop %s", what));

    // The live words must have come. The replay ended before the model's
    // replayed word was due.
    foreach (expected[carrier]) begin
      logic [255:0] live [$];
      live.delete();
      foreach (expected[carrier][index])
        if (!sdram_replayed(expected[carrier][index]))
          live.push_back(expected[carrier][index]);
      expected[carrier] = live;
    end
    report_missing(what);

    // every other writable register away from its default
    spi_write(REG_CONTROL, CONTROL_IRQ_ENABLE, what);
    spi_write(REG_NUM_CODEWORDS, 32'd32, what);
    spi_write(REG_DUMP_LOG2, 32'd4, what);
    spi_write(REG_BIN_SPACING, 32'd2048, what);
    spi_write(REG_HDR_THRESHOLD, 32'd20000, what);
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (carrier != int'(capture_control()[2:1]))
        spi_write(REG_CARRIER + 32'h10 * carrier, 32'h4, what);
      spi_write(REG_CARRIER + 32'h10 * carrier + CARRIER_FTW, 32'h01000000 * (carrier + 1), what);
      spi_write(REG_CARRIER + 32'h10 * carrier + CARRIER_AGC, 32'h08000800, what);
      spi_write(REG_CARRIER + 32'h10 * carrier + CARRIER_SOF_THRESHOLD, 32'd2000, what);
    end
    host_access(1'b1, 32'h07d000, 16'h5a5a, word, control, what);
    host_access(1'b0, 32'h07d000, '0, word, control, what);
    check(word == 16'h5a5a, $sformatf("host word 0x07d000 reads 0x%04x, 0x5a5a written %s", word, what));
    host_access(1'b1, 32'h07d001, 16'ha5a5, word, control, what);
    read_defaults(1'b0, what);
  endtask

  // Reloads the case's decision words for a pass after a reset, whose first
  // epoch sends its status word when the ADC clock starts again.
  task automatic restart_words();
    status_sequence = 0;
    expect_status(FLAG_EPOCH, 0, 0, 0);
    for (int carrier = 0; carrier < 4; carrier++) begin
      expected[carrier].delete();
      read_expected(carrier, $sformatf("%s/expected_c%0d.txt", case_dir, carrier));
      words_received[carrier] = 0;
      last_word[carrier]      = '0;
      last_word_end[carrier]  = 0.0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic register_defaults_checks();
    check_register_defaults(0, "after power-up");

    replay_pass("before the chip reset");
    note("rst_n low for 1 us");
    rst_n = 1'b0;
    #(1.0e6);
    rst_n = 1'b1;
    pll_loss_expected = 0;
    wait_dp_release("after the chip reset");
    check_register_defaults(0, "after the chip reset");

    restart_words();
    replay_pass("before the PLL A loss");

    // One late reference edge upsets both PLLs, so clk_dp and clk_link are
    // reset and both PLL_LOSS bits are kept.
    note("reference edge 3 ns late");
    @(negedge ref_clk);
    ref_late = 3000.0;
    #(1.0e6);
    check(dut.rst_dp && dut.rst_sdram, $sformatf("late reference edge resets clk_dp and clk_sdram: rst_dp %b, rst_sdram %b",
                                                 dut.rst_dp, dut.rst_sdram));
    pll_loss_expected = PLL_LOSS_A | PLL_LOSS_B;
    status_sequence   = 0;
    wait_dp_release("after the PLL A loss");
    check_register_defaults(pll_loss_expected, "after the PLL A loss");
  endtask
