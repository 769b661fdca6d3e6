// ============================================================================
// tb_top_scenarios.svh : Host traffic, resets, clock events and link test
// ============================================================================

  localparam int PLL_A_KHZ = 80000;
  localparam int PLL_B_KHZ = 75000;

  bit scenario_busy;

  // Polls, because the conditions mix several processes' variables.
  task automatic wait_samples(real fraction);
    while (samples_sent < longint'(fraction * real'(adc_words.size())))
      #(1.0e6);
  endtask

  function automatic bit traffic_over();
    return samples_sent == longint'(adc_words.size()) && !adc_run && words_outstanding() == 0;
  endfunction

  // --------------------------------------------------------------------------
  // PLL lock
  // --------------------------------------------------------------------------

  // Every fall of a lock is recorded in PLL_LOSS. A PLL B loss raises its
  // interrupt at once, a PLL A loss only when the clk_dp reset that it
  // causes ends.
  logic [31:0] pll_loss_expected;

  task automatic hold_pll(int khz, bit hold);
    if (hold && khz == PLL_B_KHZ) begin
      pll_loss_expected |= PLL_LOSS_B;
      irq_expected      |= IRQ_PLL_B_LOSS;
    end
    if (hold && khz == PLL_A_KHZ)
      pll_loss_expected |= PLL_LOSS_A;
    ecp5_sim_pkg::pll_hold_unlocked(khz, hold);
  endtask

  function automatic logic [31:0] pll_irq_bits(logic [31:0] loss);
    return ((loss & PLL_LOSS_A) != 0 ? IRQ_PLL_A_LOSS : 0) | ((loss & PLL_LOSS_B) != 0 ? IRQ_PLL_B_LOSS : 0);
  endfunction

  task automatic check_pll_locked(string what);
    logic [31:0] value;
    spi_read(REG_STATUS, value, what);
    check((value & (STATUS_PLL_A_LOCKED | STATUS_PLL_B_LOCKED)) == (STATUS_PLL_A_LOCKED | STATUS_PLL_B_LOCKED),
          $sformatf("STATUS 0x%08x shows both PLLs locked %s", value, what));
  endtask

  // The host reads PLL_LOSS, clears what it read and then the interrupt
  // bits of the losses. In the background irq_n is not checked, because
  // other events of the run may be pending that the host has not yet read.
  task automatic acknowledge_pll_loss(string what, bit check_irq = 1'b1);
    logic [31:0] value;
    logic [31:0] irq_bits;
    spi_read(REG_PLL_LOSS, value, what);
    check(value == pll_loss_expected, $sformatf("PLL_LOSS 0x%08x, expected 0x%08x %s", value, pll_loss_expected, what));
    if (value == 0 && pll_loss_expected == 0)
      return;
    spi_read(REG_IRQ_STATUS, irq_bits, what);
    check((irq_bits & (IRQ_PLL_A_LOSS | IRQ_PLL_B_LOSS)) == pll_irq_bits(pll_loss_expected),
          $sformatf("IRQ_STATUS 0x%08x holds the loss bits of PLL_LOSS 0x%08x %s", irq_bits, pll_loss_expected, what));
    spi_write(REG_PLL_LOSS, pll_loss_expected, what);
    spi_read(REG_PLL_LOSS, value, what);
    check(value == 0, $sformatf("PLL_LOSS 0x%08x after its write-1-to-clear %s", value, what));
    irq_bits          = pll_irq_bits(pll_loss_expected);
    pll_loss_expected = 0;
    if (check_irq)
      clear_irq(irq_bits, what);
    else begin
      spi_write(REG_IRQ_STATUS, irq_bits, what);
      irq_expected &= ~irq_bits;
    end
  endtask

  function automatic void write_bytes(output logic [7:0] tx [], input int unsigned address,
                                      input logic [31:0] value, input int length);
    tx = new [length];
    foreach (tx[index])
      tx[index] = 8'hff;
    tx[0] = 8'(address >> 8) & 8'h7f;
    tx[1] = 8'(address);
    tx[2] = value[31:24];
    tx[3] = value[23:16];
    tx[4] = value[15:8];
    tx[5] = value[7:0];
  endfunction

  function automatic void read_bytes(output logic [7:0] tx [], input int unsigned address, input int length);
    tx = new [length];
    foreach (tx[index])
      tx[index] = 8'h00;
    tx[0] = 8'h80 | 8'(address >> 8);
    tx[1] = 8'(address);
  endfunction

  // --------------------------------------------------------------------------
  // Traffic during the vector
  // --------------------------------------------------------------------------

  task automatic scenario_traffic();
    case (reset_domain)
      "", "dp":  ;
      "spi":     spi_reset_checks();
      "link":    link_reset_checks();
      "link_packets": link_packet_reset_checks();
      "adc":     ;
      default:   $fatal(1, "unknown +reset_domain=%s", reset_domain);
    endcase
    if (spi_bad_length)
      spi_length_checks();
    if (link_test)
      link_test_checks();
    if (toggle_on)
      carrier_toggle_checks();
    scenario_busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // SPI transactions of the wrong length
  // --------------------------------------------------------------------------

  task automatic spi_length_checks();
    logic [7:0]  tx [];
    logic [7:0]  rx [];
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] target;
    int          write_cuts [11] = '{1, 4, 7, 8, 9, 15, 16, 17, 24, 40, 47};
    int          read_cuts  [6]  = '{8, 15, 16, 24, 40, 55};

    wait_samples(0.2);
    note("SPI transactions of the wrong length");
    spi_read(REG_CONTROL, original, "before the length checks");

    // a write one byte long is executed, and MISO gives 0x00 past the format
    target = original ^ CONTROL_IRQ_ENABLE;
    write_bytes(tx, REG_CONTROL, target, 7);
    spi_shift(tx, 56, rx);
    check(rx[0][7:4] == STATUS_MARKER && rx[6] == 8'h00, $sformatf("long write: status 0x%02x, extra byte 0x%02x", rx[0], rx[6]));
    spi_read(REG_CONTROL, value, "after a long write");
    check(value == target, $sformatf("long write executed, CONTROL 0x%08x", value));
    check(!last_status[STATUS_DROPPED], $sformatf("long write not reported dropped, status 0x%02x", last_status));

    // a write cut short is dropped and reported once
    foreach (write_cuts[index]) begin
      write_bytes(tx, REG_CONTROL, value ^ CONTROL_IRQ_ENABLE, 6);
      spi_shift(tx, write_cuts[index], rx);
      if (write_cuts[index] >= 4)
        check(rx[0][7:4] == STATUS_MARKER, $sformatf("write cut at %0d bits: status 0x%02x", write_cuts[index], rx[0]));
      spi_read(REG_CONTROL, target, $sformatf("after a write cut at %0d bits", write_cuts[index]));
      check(target == value, $sformatf("write cut at %0d bits not executed, CONTROL 0x%08x", write_cuts[index], target));
      check(last_status[STATUS_DROPPED], $sformatf("write cut at %0d bits reported dropped, status 0x%02x",
                                                   write_cuts[index], last_status));
    end

    // a transaction without SCLK edges does not hide the dropped one original it
    write_bytes(tx, REG_CONTROL, value ^ CONTROL_IRQ_ENABLE, 6);
    spi_shift(tx, 20, rx);
    spi_shift(tx, 0, rx);
    spi_read(REG_CONTROL, target, "after an empty transaction");
    check(target == value && last_status[STATUS_DROPPED],
          $sformatf("empty transaction after a cut write: CONTROL 0x%08x, status 0x%02x", target, last_status));

    // reads cut short are reported, and the next read is whole
    foreach (read_cuts[index]) begin
      read_bytes(tx, REG_ID, 7);
      spi_shift(tx, read_cuts[index], rx);
      spi_read(REG_ID, target, $sformatf("after a read cut at %0d bits", read_cuts[index]));
      check(target == ID_VALUE, $sformatf("ID 0x%08x after a read cut at %0d bits", target, read_cuts[index]));
      check(last_status[STATUS_DROPPED], $sformatf("read cut at %0d bits reported dropped, status 0x%02x",
                                                   read_cuts[index], last_status));
    end

    // a read two bytes long returns its data and then 0x00
    read_bytes(tx, REG_ID, 9);
    spi_shift(tx, 72, rx);
    check({rx[3], rx[4], rx[5], rx[6]} == ID_VALUE && rx[7] == 8'h00 && rx[8] == 8'h00,
          $sformatf("long read: ID 0x%02x%02x%02x%02x, extra 0x%02x 0x%02x", rx[3], rx[4], rx[5], rx[6], rx[7], rx[8]));
    spi_read(REG_ID, target, "after a long read");
    check(!last_status[STATUS_DROPPED], $sformatf("long read not reported dropped, status 0x%02x", last_status));

    spi_write(REG_CONTROL, original, "to restore CONTROL");
  endtask

  // --------------------------------------------------------------------------
  // SPI reset in mid-transaction, then an access at the first edge
  // --------------------------------------------------------------------------

  // The shift logic is reset by spi_cs_n high. Each cut is followed by a
  // whole read at the shortest timing the interface allows.
  task automatic spi_reset_checks();
    logic [7:0]  tx [];
    logic [7:0]  rx [];
    logic [31:0] original;
    logic [31:0] value;
    int          cuts [8] = '{2, 3, 9, 16, 23, 31, 33, 47};

    wait_samples(0.3);
    note("SPI resets in mid-transaction");
    spi_read(REG_CONTROL, original, "before the SPI resets");
    foreach (cuts[index]) begin
      write_bytes(tx, REG_CONTROL, original ^ CONTROL_IRQ_ENABLE, 6);
      spi_shift(tx, cuts[index], rx);
      spi_read(REG_CONTROL, value, $sformatf("right after a reset at bit %0d", cuts[index]));
      check(value == original, $sformatf("CONTROL 0x%08x after a write reset at bit %0d", value, cuts[index]));
      check(last_status[STATUS_DROPPED], $sformatf("write reset at bit %0d reported dropped, status 0x%02x",
                                                   cuts[index], last_status));

      read_bytes(tx, REG_CONTROL, 7);
      spi_shift(tx, cuts[index] + 8, rx);
      spi_read(REG_ID, value, $sformatf("right after a read reset at bit %0d", cuts[index] + 8));
      check(value == ID_VALUE, $sformatf("ID 0x%08x right after a read reset at bit %0d", value, cuts[index] + 8));
    end
  endtask

  // --------------------------------------------------------------------------
  // clk_link reset through PLL B
  // --------------------------------------------------------------------------

  bit end_reset_done;

  task automatic cut_link(realtime length, bit check_status);
    logic [31:0] value;
    cut_start = $realtime;
    cut_end   = 1.0e18;
    hold_pll(PLL_B_KHZ, 1'b1);
    if (check_status) begin
      #(300000.0);
      check(dut.rst_link && !dut.rst_dp, $sformatf("PLL B loss resets clk_link alone: rst_link %b, rst_dp %b",
                                                   dut.rst_link, dut.rst_dp));
      spi_read(REG_STATUS, value, "during a link reset");
      check((value & STATUS_LINK_RESET) != 0, $sformatf("STATUS 0x%08x shows LINK_RESET during the reset", value));
      check((value & (STATUS_PLL_A_LOCKED | STATUS_PLL_B_LOCKED)) == STATUS_PLL_A_LOCKED,
            $sformatf("STATUS 0x%08x shows PLL B unlocked during its loss", value));
      spi_read(REG_PLL_LOSS, value, "during a PLL B loss");
      check(value == pll_loss_expected, $sformatf("PLL_LOSS 0x%08x during a PLL B loss, expected 0x%08x", value,
                                                  pll_loss_expected));
      check(irq_n == !irq_enabled, $sformatf("irq_n %b during a PLL B loss", irq_n));
    end
    wait_until(cut_start + length);
    hold_pll(PLL_B_KHZ, 1'b0);
    cut_end = $realtime + 400000.0;

    // A cut timed against a packet must return at once, so its host
    // acknowledges the loss in the background.
    if (check_status) begin
      #(2.0e6);
      spi_read(REG_STATUS, value, "after a link reset");
      check((value & STATUS_LINK_RESET) == 0, $sformatf("STATUS 0x%08x shows LINK_RESET clear after the reset", value));
      check_pll_locked("after a PLL B loss");
      acknowledge_pll_loss("after a PLL B loss");
    end else
      fork
        acknowledge_pll_loss("after a PLL B loss", 1'b0);
      join_none
  endtask

  task automatic link_reset_checks();
    logic [31:0] value;
    bit          midway_seen;
    realtime     deadline;

    // in the middle of a decision word
    midway_seen = 1'b0;
    fork
      begin
        @(word_midway);
        midway_seen = 1'b1;
      end
    join_none
    while (!midway_seen && !traffic_over())
      #(100000.0);
    check(midway_seen, "a decision word was on the link to cut");
    if (!midway_seen)
      return;
    note("link reset in the middle of a decision word");
    cut_link(4.0e6, 1'b1);

    // just after the last byte of a later word, which may send it twice
    end_reset_done = 1'b0;
    fork
      begin
        @(word_ended);
        note("link reset right after the last byte of a word");
        cut_link(1.0e6, 1'b0);
        end_reset_done = 1'b1;
      end
    join_none
    deadline = $realtime + real'(adc_words.size()) * ADC_PERIOD + tail_us * 1.0e6;
    while (!end_reset_done && !traffic_over() && $realtime < deadline)
      #(1.0e6);
    check(end_reset_done, "a second decision word came to reset the link after its last byte");
  endtask

  // --------------------------------------------------------------------------
  // clk_link resets in a symbol packet and in a burst of decision words
  // --------------------------------------------------------------------------

  // Decision words that enter the link's queue in clk_dp, for the words that
  // must leave ahead of the symbol packets after a release.
  int words_queued;
  bit cut_first;

  localparam logic [31:0] IRQ_LINK_DROP = 32'h8;

  always @(posedge dut.core.link.clk)
    if (dut.core.link.word_valid && dut.core.link.word_ready)
      words_queued++;

  // Holds the link in reset from the current byte, and returns once the cut
  // packet has come again whole. No packet of its own source may come ahead
  // of it, and with +cut_first no packet at all.
  task automatic cut_packet(realtime length, string what, output int words_waiting);
    int      done_before;
    realtime deadline;

    cut_bytes = new [packet.size()];
    foreach (cut_bytes[index])
      cut_bytes[index] = packet[index];
    done_before           = words_done;
    cut_resent            = 1'b0;
    ahead_of_cut          = 0;
    words_ahead_of_cut    = 0;
    source_ahead_of_cut   = 0;
    words_before_symbols  = 0;
    symbols_after_release = 1'b0;
    note($sformatf("link reset for %.1f us in %s after %0d bytes", length / 1.0e6, what, cut_bytes.size()));
    cut_link(length, 1'b0);
    words_waiting = words_queued - done_before;
    release_at    = $realtime;
    release_watch = 1'b1;

    deadline = $realtime + 100.0e6;
    while (!cut_resent && $realtime < deadline)
      #(100000.0);
    check(cut_bytes.size() != 0 && cut_resent, $sformatf("packet cut in %s sent again whole after the release", what));
    check(source_ahead_of_cut == 0 && (!cut_first || ahead_of_cut == 0),
          $sformatf("after the link reset in %s, %0d packets ahead of the cut one (%0d words), %0d of its own source",
                    what, ahead_of_cut, words_ahead_of_cut, source_ahead_of_cut));
    if (ahead_of_cut > 0)
      note($sformatf("%0d packets (%0d words) left ahead of the packet cut in %s", ahead_of_cut, words_ahead_of_cut, what));
  endtask

  task automatic link_packet_reset_checks();
    logic [31:0] value;
    int          cut_carrier;
    real         symbol_cut_us;
    bit          seen;
    int          waiting;
    realtime     deadline;

    // every carrier streaming, then the middle byte of a symbol packet
    deadline = $realtime + real'(adc_words.size()) * ADC_PERIOD;
    while (!every_carrier_streams() && $realtime < deadline)
      #(1.0e6);
    if (!$value$plusargs("cut_carrier=%d", cut_carrier))
      cut_carrier = -1;
    if (!$value$plusargs("symbol_cut_us=%f", symbol_cut_us))
      symbol_cut_us = 2.0;
    cut_first = $test$plusargs("cut_first");
    seen = 1'b0;
    fork
      forever begin
        @(symbol_midway);
        if (cut_carrier < 0 || packet[0] == 8'hA0 + 8'(cut_carrier)) begin
          seen = 1'b1;
          break;
        end
      end
    join_none
    while (!seen && !traffic_over())
      #(10000.0);
    check(seen, "a symbol packet was on the link to cut");
    if (!seen)
      return;
    cut_packet(symbol_cut_us * 1.0e6, "the middle of a symbol packet", waiting);

    // A decision word of a burst, held long enough that the carriers' buffers
    // fill and the rest of the burst waits in the queue.
    seen = 1'b0;
    fork
      begin
        @(word_midway);
        seen = 1'b1;
      end
    join_none
    while (!seen && !traffic_over())
      #(10000.0);
    check(seen, "a decision word was on the link to cut during the symbol load");
    if (!seen)
      return;
    cut_packet(150.0e6, "a burst of decision words", waiting);
    while (!symbols_after_release && $realtime < release_at + 100.0e6)
      #(100000.0);
    note($sformatf("%0d decision words waited at the release, %0d left ahead of the first symbol packet", waiting,
                   words_before_symbols));
    check(waiting >= 2 && words_before_symbols >= waiting,
          $sformatf("%0d decision words waiting at the release leave before any symbol packet, %0d did", waiting,
                    words_before_symbols));
    release_watch = 1'b0;

    spi_read(REG_LINK_DROPS, value, "after the long link reset");
    note($sformatf("LINK_DROPS %0d after the long link reset", value));
    check(value > 0, $sformatf("LINK_DROPS %0d, packets dropped while the link was held for 150 us", value));
    irq_expected |= IRQ_LINK_DROP;
    check(!irq_n, "irq_n low after the link drops");
    clear_irq(IRQ_LINK_DROP, "after the link drop event is cleared");
  endtask

  // --------------------------------------------------------------------------
  // Link test mode with the far-end counter check
  // --------------------------------------------------------------------------

  task automatic link_test_checks();
    logic [31:0] original;
    logic [31:0] value;
    int          bytes_before;

    wait_samples(0.3);
    note("link test mode for 40 us");
    spi_read(REG_CONTROL, original, "before the link test");
    bytes_before = test_bytes;
    test_enabled = 1'b1;
    spi_write(REG_CONTROL, original | CONTROL_LINK_TEST, "to start the link test");
    #(2.0e6);
    spi_read(REG_STATUS, value, "during the link test");
    check((value & STATUS_LINK_TEST) != 0, $sformatf("STATUS 0x%08x shows LINK_TEST", value));
    #(40.0e6);
    spi_write(REG_CONTROL, original & ~CONTROL_LINK_TEST, "to end the link test");
    #(5.0e6);
    spi_read(REG_STATUS, value, "after the link test");
    check((value & STATUS_LINK_TEST) == 0, $sformatf("STATUS 0x%08x shows LINK_TEST clear", value));
    check(!in_test, "test counter stopped after LINK_TEST cleared");
    test_enabled = 1'b0;
    check(test_bytes - bytes_before >= 2800, $sformatf("link test counter ran for %0d bytes", test_bytes - bytes_before));
    check(test_errors == link_errors, $sformatf("far-end counter check: %0d errors in %0d bytes, %0d planted", test_errors,
                                                test_bytes, link_errors));
  endtask

  // With +link_errors=N the testbench flips one bit of each of N counter
  // bytes between the pins and the far-end check, never on the 0x00 byte
  // that carries the strobe.
  int link_errors;
  int errors_planted;

  initial
    if (!$value$plusargs("link_errors=%d", link_errors))
      link_errors = 0;

  function automatic logic [7:0] link_error_flip(logic [7:0] data);
    if (!in_test || test_expect == 8'h00 || errors_planted >= link_errors)
      return data;
    if (test_bytes % 613 != 97)
      return data;
    errors_planted++;
    return data ^ (8'h01 << (errors_planted % 8));
  endfunction

  // --------------------------------------------------------------------------
  // clk_dp reset through PLL A
  // --------------------------------------------------------------------------

  // One trial of the sweep around the release of clk_dp: a write (or read)
  // whose request is issued at the given offset from PLL A's lock. The
  // request must either execute and be acknowledged or be dropped and
  // reported, never both and never neither.
  realtime pll_a_release_at;

  initial begin
    pll_a_release_at = -1.0;
    forever begin
      wait (pll_a_release_at >= 0.0);
      wait_until(pll_a_release_at);
      hold_pll(PLL_A_KHZ, 1'b0);
      pll_a_release_at = -1.0;
    end
  end

  task automatic dp_trial(bit write, realtime offset, int index, inout int executed, inout int dropped);
    logic [7:0]  tx [];
    logic [7:0]  rx [];
    logic [31:0] value;
    logic [31:0] target;
    realtime     lock_time;
    bit          ran;
    bit          reported;

    // LOCK follows the hold at the next reference edge, so it rises exactly
    // at lock_time.
    @(posedge ref_clk);
    hold_pll(PLL_A_KHZ, 1'b1);
    lock_time        = $realtime + 75.0 * REF_PERIOD;
    pll_a_release_at = lock_time - REF_PERIOD + 1000.0;
    // Targets differ from the default, so a dropped write never reads back as executed.
    target           = 32 + index % 3;
    spi_start_at     = lock_time + offset - SPI_LEAD - (write ? 47.0 : 15.0) * 2.0 * SPI_HALF;
    if (write)
      write_bytes(tx, REG_NUM_CODEWORDS, target, 6);
    else
      read_bytes(tx, REG_ID, 7);
    spi_shift(tx, write ? 48 : 56, rx);
    check(rx[0][7:4] == STATUS_MARKER && rx[0][STATUS_DP_RESET],
          $sformatf("status 0x%02x during the clk_dp reset, trial %0d", rx[0], index));
    wait (pll_a_release_at < 0.0);
    #(3.0e6);

    if (write) begin
      spi_read(REG_NUM_CODEWORDS, value, "after a write at the release");
      ran = value == target;
    end else begin
      ran = {rx[3], rx[4], rx[5], rx[6]} == ID_VALUE;
      check(ran || {rx[3], rx[4], rx[5], rx[6]} == 0,
            $sformatf("read at the release returned 0x%02x%02x%02x%02x", rx[3], rx[4], rx[5], rx[6]));
      spi_read(REG_ID, value, "after a read at the release");
    end
    reported = last_status[STATUS_DROPPED];
    check(ran != reported, $sformatf("%s issued %.0f ns from lock: %s, %s", write ? "write" : "read",
                                     offset / 1000.0, ran ? "executed" : "not executed",
                                     reported ? "reported dropped" : "not reported"));
    if (ran)
      executed++;
    if (reported)
      dropped++;
  endtask

  task automatic check_defaults(string what);
    logic [31:0] value;
    spi_read(REG_ID, value, what);
    check(value == ID_VALUE, $sformatf("ID 0x%08x %s", value, what));
    spi_read(REG_NUM_CODEWORDS, value, what);
    check(value == NUM_CODEWORDS_DEFAULT, $sformatf("NUM_CODEWORDS %0d at its default %s", value, what));
    spi_read(REG_CONTROL, value, what);
    check(value == 0, $sformatf("CONTROL 0x%08x at its default %s", value, what));
    spi_read(REG_EPOCH, value, what);
    check(value == 0, $sformatf("EPOCH %0d %s", value, what));
    for (int carrier = 0; carrier < 4; carrier++) begin
      spi_read(REG_CARRIER + 16 * carrier, value, what);
      check(value == 0, $sformatf("carrier %0d CTRL 0x%08x, disabled %s", carrier, value, what));
    end
    check(irq_n == 1'b1, $sformatf("irq_n released %s", what));
  endtask

  task automatic scenario_dp_reset();
    logic [31:0] value;
    bit          midway_seen;
    realtime     reset_time;
    int          executed;
    int          dropped;
    int          discarded;

    // phase 1, the case's vector until a decision word is on the link, or
    // with +reset_in_pass until a pass of the header test has windows behind it
    midway_seen = 1'b0;
    fork
      send_vector(first_edge);
      begin
        @(word_midway);
        midway_seen = 1'b1;
      end
    join_none
    if (reset_in_pass)
      wait_pass_reset();
    else begin
      while (!(midway_seen && (!symbols_checked || symbols_received[0] + symbols_received[1]
                                                    + symbols_received[2] + symbols_received[3] > 0))
             && !traffic_over())
        #(100000.0);
      check(midway_seen, "a decision word was on the link at the clk_dp reset");
      if (symbols_checked)
        check(symbols_received[0] + symbols_received[1] + symbols_received[2] + symbols_received[3] > 0,
              "symbol packets were flowing at the clk_dp reset");
    end

    note(reset_in_pass ? "clk_dp reset through PLL A in a header-test pass"
                       : "clk_dp reset through PLL A in mid-traffic");
    reset_time  = $realtime;
    words_close = reset_time + 250000.0;
    hold_pll(PLL_A_KHZ, 1'b1);

    // The ADC clock runs on, so the first epoch after the reset starts at
    // its release, with irq_n disabled by the register defaults.
    status_sequence = 0;
    irq_enabled     = 1'b0;
    expect_status(FLAG_EPOCH, 0, 0, 0);
    #(500000.0);
    check(dut.rst_dp && dut.rst_sdram && !dut.rst_link,
          $sformatf("PLL A loss resets clk_dp and clk_sdram: rst_dp %b, rst_sdram %b, rst_link %b", dut.rst_dp,
                    dut.rst_sdram, dut.rst_link));
    if (reset_in_pass)
      check_pass_reset();
    spi_read(REG_ID, value, "during the clk_dp reset");
    check(last_status[STATUS_DP_RESET], $sformatf("status 0x%02x shows DP_RESET", last_status));
    check(value == 0, $sformatf("read during the clk_dp reset returns 0x%08x", value));
    wait_until(reset_time + 5.0e6);
    hold_pll(PLL_A_KHZ, 1'b0);
    #(3.0e6);
    spi_read(REG_ID, value, "after the clk_dp reset");
    check(last_status[STATUS_DROPPED], $sformatf("read during the reset reported dropped, status 0x%02x", last_status));
    check_defaults("after the clk_dp reset");

    // the loss outlives the reset that it caused, with irq_n disabled
    check_pll_locked("after a PLL A loss");
    spi_read(REG_PLL_LOSS, value, "after a PLL A loss");
    check(value == pll_loss_expected, $sformatf("PLL_LOSS 0x%08x after a PLL A loss, expected 0x%08x", value,
                                                pll_loss_expected));
    spi_read(REG_IRQ_STATUS, value, "after a PLL A loss");
    check((value & (IRQ_PLL_A_LOSS | IRQ_PLL_B_LOSS)) == pll_irq_bits(pll_loss_expected)
          && last_status[STATUS_IRQ_PENDING] && irq_n,
          $sformatf("IRQ_STATUS 0x%08x, status 0x%02x, irq_n %b after a PLL A loss", value, last_status, irq_n));

    discarded = words_outstanding();
    foreach (expected[carrier])
      expected[carrier].delete();
    note($sformatf("%0d decision words of the first run were queued or not yet made at the reset", discarded));

    adc_abort = 1'b1;
    wait (!adc_active);
    while (fault_words == 0 && $realtime < reset_time + 100.0e6)
      #(1.0e6);
    check(fault_words == 1, "fault status word of the stop after the clk_dp reset");

    // requests around the release, write and read
    executed = 0;
    dropped  = 0;
    for (int step = 0; step <= 30; step++)
      dp_trial(1'b1, -150000.0 + 15000.0 * step, step, executed, dropped);
    note($sformatf("write sweep: %0d executed, %0d dropped", executed, dropped));
    check(executed > 0 && dropped > 0,
          $sformatf("write sweep straddles the release: %0d executed, %0d dropped", executed, dropped));
    executed = 0;
    dropped  = 0;
    for (int step = 0; step <= 30; step++)
      dp_trial(1'b0, -150000.0 + 15000.0 * step, step, executed, dropped);
    note($sformatf("read sweep: %0d executed, %0d dropped", executed, dropped));
    check(executed > 0 && dropped > 0,
          $sformatf("read sweep straddles the release: %0d executed, %0d dropped", executed, dropped));

    // Phase 2, a clk_dp reset with the ADC clock stopped, then the whole
    // case. The stop held clk_adc in reset, and that reset is released last,
    // so sample 0 is at edge 3 as after power-up.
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
    configure("after the clk_dp reset");
    arm_irq("after the clk_dp reset");
    if (symbols_checked)
      fork
        first_symbols_after_reset();
      join_none
    send_vector(first_edge_dp);
    note($sformatf("vector sent again, %0d samples", samples_sent));
    wait_words(tail_us * 1.0e6);
  endtask

  // The host reads the link counters as soon as the first symbol packet of
  // the new epoch has arrived.
  task automatic first_symbols_after_reset();
    logic [31:0] value;
    realtime     deadline;
    deadline = $realtime + real'(adc_words.size()) * ADC_PERIOD + tail_us * 1.0e6;
    while (symbols_after_reset && $realtime < deadline)
      #(50000.0);
    check(!symbols_after_reset, "a symbol packet after the clk_dp reset");
    if (symbols_after_reset)
      return;
    note($sformatf("first symbol packet after the clk_dp reset at count %0d", first_after_reset));
    spi_read(REG_LINK_DROPS, value, "after the first symbol packet of the new epoch");
    check(value == 0 && !last_status[STATUS_DROPPED] && !last_status[STATUS_DP_RESET],
          $sformatf("first access after the first symbol packet: LINK_DROPS %0d, status 0x%02x", value, last_status));
  endtask

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  realtime irq_fall_time;
  int      epochs_armed;

  always @(negedge irq_n)
    irq_fall_time = $realtime;

  // The epoch-start event of the first epoch is cleared once it is seen, so
  // irq_n falls again at the next event.
  task automatic arm_irq(string what);
    logic [31:0] value;
    check_pll_locked(what);
    spi_read(REG_IRQ_STATUS, value, what);
    check((value & ~IRQ_EPOCH_START) == pll_irq_bits(pll_loss_expected), $sformatf("IRQ_STATUS 0x%08x %s", value, what));
    irq_expected = value;
    acknowledge_pll_loss(what);
    spi_read(REG_CONTROL, value, what);
    spi_write(REG_CONTROL, value | CONTROL_IRQ_ENABLE, what);
    irq_enabled   = 1'b1;
    epochs_armed  = epoch_words;
    fork
      begin
        wait (epoch_words > epochs_armed);
        irq_expected |= IRQ_EPOCH_START;
        #(1.0e6);
        clear_irq(IRQ_EPOCH_START, "after the first epoch start");
      end
    join_none
  endtask

  task automatic clear_irq(logic [31:0] bits, string what);
    spi_write(REG_IRQ_STATUS, bits, what);
    irq_expected &= ~bits;
    #(100000.0);
    check(irq_n == !(irq_enabled && irq_expected != 0), $sformatf("irq_n %b %s", irq_n, what));
  endtask

  // Waits for irq_n to fall after cause and checks the delay against limit.
  task automatic wait_irq(realtime cause, realtime limit, string what, output realtime latency);
    realtime deadline;
    latency  = -1.0;
    deadline = cause + 4.0 * limit + 2.0e6;
    while (irq_n && $realtime < deadline)
      #(20000.0);
    if (irq_n) begin
      check(1'b0, $sformatf("irq_n still high %.2f us after the %s", (deadline - cause) / 1.0e6, what));
      return;
    end
    latency = irq_fall_time - cause;
    check(latency > 0.0 && latency <= limit,
          $sformatf("irq_n falls %.3f us after the %s, limit %.3f us", latency / 1.0e6, what, limit / 1.0e6));
  endtask

  task automatic wait_status(realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (status_expected.size() != 0 && $realtime < deadline)
      #(1.0e6);
    while (status_expected.size() != 0) begin
      check(1'b0, $sformatf("status word missing: flags 0x%02x, epoch %0d, count %0d to %0d", status_expected[0].flags,
                            status_expected[0].epoch, status_expected[0].count_low, status_expected[0].count_high));
      void'(status_expected.pop_front());
    end
  endtask

  // --------------------------------------------------------------------------
  // Clock events
  // --------------------------------------------------------------------------

  realtime stop_latency;
  realtime event_latency;
  realtime epoch_latency;
  realtime return_time;
  realtime release_delay;

  // The clock stop at the end of each vector is a fault whose count is the
  // samples written in the epoch. Without irq_n the word itself is awaited,
  // because a clk_dp reset would discard it from the queue.
  task automatic expect_stop(bit from_count_zero);
    realtime latency;
    stop_count = fifo_writes;
    if (from_count_zero)
      check(fifo_writes == samples_sent - STOP_UNWRITTEN,
            $sformatf("%0d samples written before the stop, %0d sent", fifo_writes, samples_sent));
    check(irq_n || !irq_enabled, "irq_n high until the clock stops");
    expect_status(FLAG_FAULT | FLAG_STOPPED, current_epoch, stop_count, stop_count);
    irq_expected |= IRQ_CLOCK_FAULT;
    if (irq_enabled) begin
      wait_irq(last_edge_time, STOP_FLAG_MAX, "last adc_clk edge", latency);
      if (latency > stop_latency)
        stop_latency = latency;
    end else
      wait_status(50.0e6);
  endtask

  function automatic void start_clock_event();
    case (clock_event)
      "error": period_scale = 1.0 / (1.0 + clock_error);
      "stall": stall_pending = 1'b1;
      default: ;
    endcase
  endfunction

  // The event starts at the edge of the case's event sample. The testbench
  // goes on sending adc.txt (then zeros) while the path is held, and
  // adc_after.txt from count 0 of the new epoch.
  task automatic send_fault_vector();
    logic [31:0] value;
    realtime     cause;
    longint      edges;
    longint      writes;
    int          faults_before;

    adc_edge_offset = longint'(first_edge);
    adc_edges       = 0;
    adc_after_on    = 1'b0;
    samples_sent    = 0;
    adc_abort       = 1'b0;
    event_edge      = fault_info["event"] + longint'(first_edge);
    stop_index      = (clock_event == "stop") ? fault_info["event"] + STOP_UNWRITTEN - 1 : -1;
    new_epoch       = current_epoch + 1;
    faults_before   = fault_words;
    if (clock_event != "stop")
      expect_status(FLAG_FAULT | (clock_event == "adc_reset" ? 8'h00 : FLAG_TIMING), current_epoch,
                    fault_info["fault_low"], fault_info["fault_high"]);
    adc_run = 1'b1;

    case (clock_event)
      "stop": begin
        wait (!adc_run);
        wait (!adc_active);
        cause        = last_edge_time;
        rebase_armed = 1'b1;
        note($sformatf("adc_clk stopped for %.1f us after sample %0d", clock_event_us, samples_sent - 1));
        check(fifo_writes == samples_sent - STOP_UNWRITTEN && fifo_writes == fault_info["event"],
              $sformatf("%0d samples written before the stop, %0d sent", fifo_writes, samples_sent));
        expect_status(FLAG_FAULT | FLAG_STOPPED, current_epoch, fault_info["fault_low"], fault_info["fault_high"]);
        irq_expected |= IRQ_CLOCK_FAULT;
        wait_irq(cause, STOP_FLAG_MAX, "last adc_clk edge", event_latency);
        wait_until(cause + clock_event_us * 1.0e6);
        edges   = adc_edges;
        adc_run = 1'b1;
        wait (adc_edges > edges);
        return_time = last_edge_time;
      end
      "error", "stall": begin
        wait (adc_edges >= event_edge);
        cause        = last_edge_time;
        rebase_armed = 1'b1;
        note($sformatf("adc_clk %s from sample %0d", clock_event == "stall" ?
                       $sformatf("held for %0d cycles", stall_cycles) :
                       $sformatf("off by %.2f %% for %.0f us", 100.0 * clock_error, clock_event_us), fault_info["event"]));
        irq_expected |= IRQ_CLOCK_FAULT;
        wait_irq(cause, EDGE_FLAG_MAX, "start of the clock error", event_latency);
        if (clock_event == "stall") begin
          while (stall_offset > 0.0)
            #(100000.0);
        end else begin
          wait_until(cause + clock_event_us * 1.0e6);
          period_scale = 1.0;
        end
        return_time = $realtime;
      end
      "adc_reset": begin
        wait (adc_edges >= event_edge);
        #(ADC_PERIOD / 4.0);
        cause        = $realtime;
        writes       = fifo_writes;
        rebase_armed = 1'b1;
        note($sformatf("clk_adc reset alone after sample %0d", samples_sent - 1));
        force dut.io.adc_reset.chain = '1;
        #(200000.0);
        release dut.io.adc_reset.chain;
        return_time = cause;
        irq_expected |= IRQ_CLOCK_FAULT;
        wait_irq(cause, STOP_FLAG_MAX, "clk_adc reset", event_latency);
        wait (fault_words > faults_before || status_expected.size() == 0);
        check(fault_count <= writes && fault_count >= writes - 3,
              $sformatf("fault count %0d, %0d samples written before the reset", fault_count, writes));
      end
      default:
        $fatal(1, "unknown +clock_event=%s", clock_event);
    endcase

    // held until validation has passed
    expect_status(FLAG_EPOCH, current_epoch + 1, 0, 0);
    current_epoch++;
    after_epoch = current_epoch;
    spi_read(REG_STATUS, value, "while the ADC path is held");
    check((value & STATUS_CLOCK_FAULT) != 0, $sformatf("STATUS 0x%08x shows the clock fault while held", value));
    clear_irq(IRQ_CLOCK_FAULT, "after the clock fault event is cleared");

    while (!adc_after_on && $realtime < return_time + 2.0 * RELEASE_MAX)
      #(1.0e6);
    check(adc_after_on, $sformatf("ADC path released within %.0f us of the clock's return", 2.0 * RELEASE_MAX / 1.0e6));
    if (!adc_after_on)
      return;
    // The span check rearms 20 divided periods (8 us) after each indication,
    // so validation can start that long before a frequency error ends.
    release_delay = release_time - return_time;
    check(release_delay >= RELEASE_MIN - (clock_event == "error" ? 8.0e6 : 0.0) && release_delay <= RELEASE_MAX,
          $sformatf("ADC path released %.1f us after the clock's return", release_delay / 1.0e6));
    irq_expected |= IRQ_EPOCH_START;
    wait_irq(release_time, 1.0e6, "release of the clk_adc reset", epoch_latency);
    spi_read(REG_STATUS, value, "after the release");
    check((value & STATUS_CLOCK_FAULT) == 0, $sformatf("STATUS 0x%08x shows the clock fault cleared", value));
    spi_read(REG_EPOCH, value, "after the release");
    check(int'(value) == current_epoch, $sformatf("EPOCH %0d after the release, expected %0d", value, current_epoch));
    clear_irq(IRQ_EPOCH_START, "after the epoch-start event is cleared");

    // the new epoch to the end of adc_after.txt
    wait (samples_sent == longint'(adc_after.size()));
    adc_run = 1'b0;
    wait (!adc_active);
    expect_stop(1'b1);
  endtask

  task automatic report_clock();
    if (stop_latency > 0.0)
      note($sformatf("clock stop: irq_n %.3f us after the last adc_clk edge", stop_latency / 1.0e6));
    if (clock_event == "")
      return;
    check(first_checks == 0, $sformatf("%0d of the first two samples of the new epoch read", 2 - first_checks));
    note($sformatf("clock event %s: irq_n %.3f us after its start, release %.1f us after the clock's return",
                   clock_event, event_latency / 1.0e6, release_delay / 1.0e6));
    note($sformatf("epoch start: irq_n %.3f us after the release of the clk_adc reset", epoch_latency / 1.0e6));
    for (int carrier = 0; carrier < 4; carrier++)
      if (first_word_time[carrier] > 0.0) begin
        note($sformatf("carrier %0d: first decision word of the new epoch %.3f ms after the clock's return", carrier,
                       (first_word_time[carrier] - return_time) / 1.0e9));
        check(first_word_time[carrier] - return_time <= REACQUIRE_MAX,
              $sformatf("carrier %0d reacquired within %.0f ms of the clock's return", carrier, REACQUIRE_MAX / 1.0e9));
      end
  endtask
