// ============================================================================
// tb_top_pll.svh : Repeated PLL losses seen at irq_n
// ============================================================================

  // The losses come before the first configuration, while the ADC clock is
  // stopped and every carrier is disabled, so the clk_dp resets of PLL A
  // lose no setting of the run.
  bit pll_repeat;

  initial pll_repeat = $test$plusargs("pll_repeat");

  // LOCK to irq_n: PLL_LOSS within 4 clk_dp cycles, then 2 cycles to irq and
  // the output register. A write of IRQ_ENABLE takes 2 us at 25 MHz.
  localparam realtime DP_PERIOD      = 12500.0;
  localparam realtime PLL_IRQ_MAX    = 7.0 * DP_PERIOD;
  localparam realtime ENABLE_IRQ_MAX = 2.5e6;

  int pll_losses [2];

  // --------------------------------------------------------------------------
  // Host steps
  // --------------------------------------------------------------------------

  task automatic pll_enable_irq(string what);
    logic [31:0] value;
    spi_read(REG_CONTROL, value, what);
    spi_write(REG_CONTROL, value | CONTROL_IRQ_ENABLE, what);
  endtask

  task automatic pll_expect(logic [31:0] loss, logic [31:0] irq_bits, string what);
    logic [31:0] value;
    spi_read(REG_PLL_LOSS, value, what);
    check(value == loss, $sformatf("PLL_LOSS 0x%08x %s, expected 0x%08x", value, what, loss));
    spi_read(REG_IRQ_STATUS, value, what);
    check(value == irq_bits, $sformatf("IRQ_STATUS 0x%08x %s, expected 0x%08x", value, what, irq_bits));
  endtask

  // Clears the given IRQ_STATUS bits, then irq_n must be high.
  task automatic pll_clear_irq(logic [31:0] bits, string what);
    spi_write(REG_IRQ_STATUS, bits, what);
    #(100000.0);
    check(irq_n, $sformatf("irq_n %b after the IRQ_STATUS clear %s", irq_n, what));
  endtask

  task automatic pll_check_status(logic [31:0] locked, string what);
    logic [31:0] value;
    spi_read(REG_STATUS, value, what);
    check((value & (STATUS_PLL_A_LOCKED | STATUS_PLL_B_LOCKED)) == locked,
          $sformatf("STATUS 0x%08x %s, locks expected 0x%02x", value, what, locked));
  endtask

  // --------------------------------------------------------------------------
  // Loss of lock
  // --------------------------------------------------------------------------

  // Holds LOCK of one PLL low for length from a reference edge 80 periods
  // ahead, and returns the time at which it falls. The model samples the
  // hold at each reference edge, so the hold is set just after the edge
  // before.
  task automatic pll_schedule_loss(int khz, realtime length, output realtime fall);
    realtime due;
    @(posedge ref_clk);
    due  = $realtime + 80.0 * REF_PERIOD;
    fall = due;
    fork
      begin
        wait_until(due - REF_PERIOD + 1000.0);
        ecp5_sim_pkg::pll_hold_unlocked(khz, 1'b1);
        wait_until(due + length);
        ecp5_sim_pkg::pll_hold_unlocked(khz, 1'b0);
      end
    join_none
  endtask

  // A loss of PLL B pulls irq_n low within PLL_IRQ_MAX of the fall of LOCK.
  // STATUS and PLL_LOSS are read during the loss, unless the host clears
  // PLL_LOSS with a write whose last SCLK rise is clear_offset from the fall.
  task automatic pll_b_loss(string what, realtime clear_offset = 0.0, bit clear = 1'b0);
    realtime     fall;
    realtime     latency;
    logic [31:0] value;

    check(irq_n, $sformatf("irq_n %b before the PLL B loss %s", irq_n, what));
    pll_schedule_loss(PLL_B_KHZ, 1.5e6, fall);
    if (clear) begin
      spi_start_at = fall + clear_offset - SPI_LEAD - 47.0 * 2.0 * SPI_HALF;
      spi_write(REG_PLL_LOSS, PLL_LOSS_B, what);
    end
    wait_until(fall);
    wait_irq(fall, PLL_IRQ_MAX, $sformatf("fall of PLL B lock %s", what), latency);
    pll_losses[1]++;
    if (!clear) begin
      spi_read(REG_STATUS, value, what);
      check((value & (STATUS_PLL_A_LOCKED | STATUS_PLL_B_LOCKED | STATUS_LINK_RESET))
            == (STATUS_PLL_A_LOCKED | STATUS_LINK_RESET),
            $sformatf("STATUS 0x%08x during the PLL B loss %s", value, what));
      spi_read(REG_PLL_LOSS, value, what);
      check(value == PLL_LOSS_B, $sformatf("PLL_LOSS 0x%08x during the PLL B loss %s", value, what));
    end
    wait_until(fall + 1.5e6 + 2.0e6);
    check(!irq_n, $sformatf("irq_n %b after the PLL B loss %s", irq_n, what));
    pll_check_status(STATUS_PLL_A_LOCKED | STATUS_PLL_B_LOCKED, {"after the PLL B loss ", what});
  endtask

  // A loss of PLL A resets clk_dp, which clears IRQ_ENABLE, so irq_n stays
  // high until the host enables the interrupt again, and must then fall.
  task automatic pll_a_loss(string what, realtime clear_offset = 0.0, bit clear = 1'b0);
    realtime     fall;
    realtime     cause;
    realtime     latency;
    logic [31:0] value;

    check(irq_n, $sformatf("irq_n %b before the PLL A loss %s", irq_n, what));
    pll_schedule_loss(PLL_A_KHZ, 2.0e6, fall);
    if (clear) begin
      spi_start_at = fall + clear_offset - SPI_LEAD - 47.0 * 2.0 * SPI_HALF;
      spi_write(REG_PLL_LOSS, PLL_LOSS_A, what);
    end
    wait_until(fall + 500000.0);
    check(irq_n, $sformatf("irq_n %b in the clk_dp reset of the PLL A loss %s", irq_n, what));
    wait_until(fall + 2.0e6 + 3.0e6);
    pll_losses[0]++;
    check(irq_n, $sformatf("irq_n %b after the PLL A loss %s, IRQ_ENABLE at its default", irq_n, what));
    pll_check_status(STATUS_PLL_A_LOCKED | STATUS_PLL_B_LOCKED, {"after the PLL A loss ", what});
    pll_expect(PLL_LOSS_A, IRQ_PLL_A_LOSS, {"after the PLL A loss ", what});
    check(last_status[STATUS_IRQ_PENDING], $sformatf("status byte 0x%02x shows IRQ_PENDING after the PLL A loss %s",
                                                     last_status, what));
    spi_read(REG_CONTROL, value, what);
    cause = $realtime;
    spi_write(REG_CONTROL, value | CONTROL_IRQ_ENABLE, what);
    wait_irq(cause, ENABLE_IRQ_MAX, {"interrupt enabled after the PLL A loss ", what}, latency);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic pll_repeat_checks();
    int kept;
    int erased;
    int switches;
    bit previous;
    realtime last_kept;
    realtime first_erased;
    logic [31:0] value;

    note("repeated PLL losses before the first configuration");
    pll_losses = '{0, 0};
    spi_write(REG_IRQ_STATUS, 32'h3f, "before the PLL losses");
    pll_expect(0, 0, "before the PLL losses");
    pll_enable_irq("before the PLL losses");
    #(100000.0);
    check(irq_n, $sformatf("irq_n %b with IRQ_STATUS clear", irq_n));

    // PLL B: the second loss finds PLL_LOSS still set from the first
    pll_b_loss("1");
    pll_expect(PLL_LOSS_B, IRQ_PLL_B_LOSS, "after PLL B loss 1");
    pll_clear_irq(IRQ_PLL_B_LOSS, "of PLL B loss 1 alone");
    pll_b_loss("2, PLL_LOSS still set");
    pll_expect(PLL_LOSS_B, IRQ_PLL_B_LOSS, "after PLL B loss 2");
    spi_write(REG_PLL_LOSS, PLL_LOSS_B, "after PLL B loss 2");
    pll_clear_irq(IRQ_PLL_B_LOSS, "of PLL B loss 2 and PLL_LOSS");
    pll_expect(0, 0, "after both clears");
    pll_b_loss("3, PLL_LOSS clear");
    pll_expect(PLL_LOSS_B, IRQ_PLL_B_LOSS, "after PLL B loss 3");
    pll_clear_irq(IRQ_PLL_B_LOSS, "of PLL B loss 3 alone");

    // The host's PLL_LOSS clear meets a new loss, its last SCLK rise from
    // 100 ns before to 100 ns after the fall of LOCK in 10 ns steps, which
    // is less than a clk_dp cycle. PLL_LOSS is set before each. A clear
    // executed up to the cycle in which the loss reaches PLL_LOSS leaves the
    // bit set, and a later one clears it, so the bit must read 1 for the
    // early placements and 0 for the late ones, changing once.
    kept         = 0;
    erased       = 0;
    switches     = 0;
    previous     = 1'b1;
    last_kept    = -1.0e9;
    first_erased = 1.0e9;
    for (int step = 0; step <= 20; step++) begin
      realtime offset;
      string   where;
      offset = -100000.0 + 10000.0 * step;
      where  = $sformatf("with the PLL_LOSS clear %.0f ns from the fall", offset / 1000.0);
      spi_read(REG_PLL_LOSS, value, where);
      if (value != PLL_LOSS_B) begin
        check(value == 0, $sformatf("PLL_LOSS 0x%08x before the PLL B loss %s", value, where));
        pll_b_loss({"to set PLL_LOSS again, before the loss ", where});
        pll_clear_irq(IRQ_PLL_B_LOSS, {"before the loss ", where});
      end
      pll_b_loss(where, offset, 1'b1);
      spi_read(REG_IRQ_STATUS, value, where);
      check(value == IRQ_PLL_B_LOSS, $sformatf("IRQ_STATUS 0x%08x after the PLL B loss %s", value, where));
      spi_read(REG_PLL_LOSS, value, where);
      check(value == PLL_LOSS_B || value == 0, $sformatf("PLL_LOSS 0x%08x after the PLL B loss %s", value, where));
      if (value == PLL_LOSS_B) begin
        kept++;
        last_kept = offset;
      end else begin
        erased++;
        if (first_erased > 1.0e8)
          first_erased = offset;
      end
      if ((value == PLL_LOSS_B) != previous)
        switches++;
      previous = value == PLL_LOSS_B;
      pll_clear_irq(IRQ_PLL_B_LOSS, where);
    end
    note($sformatf("PLL B clear sweep: PLL_LOSS kept for %0d clears, up to %.0f ns after the fall of LOCK, and cleared by %0d, from %.0f ns",
                   kept, last_kept / 1000.0, erased, first_erased / 1000.0));
    check(kept > 0 && erased > 0 && switches == 1,
          $sformatf("PLL B clear sweep straddles the loss once: %0d kept, %0d cleared, %0d changes", kept, erased,
                    switches));
    spi_read(REG_PLL_LOSS, value, "after the PLL B sweep");
    if (value != 0)
      spi_write(REG_PLL_LOSS, value, "after the PLL B sweep");
    pll_expect(0, 0, "after the PLL B sweep");

    // PLL A: each loss resets clk_dp, and the second finds PLL_LOSS set
    pll_a_loss("1");
    pll_clear_irq(IRQ_PLL_A_LOSS, "of PLL A loss 1 alone");
    pll_a_loss("2, PLL_LOSS still set");
    spi_write(REG_PLL_LOSS, PLL_LOSS_A, "after PLL A loss 2");
    pll_clear_irq(IRQ_PLL_A_LOSS, "of PLL A loss 2 and PLL_LOSS");
    pll_expect(0, 0, "after both clears");
    pll_a_loss("3, PLL_LOSS clear");
    pll_clear_irq(IRQ_PLL_A_LOSS, "of PLL A loss 3 alone");

    // A PLL_LOSS clear next to a PLL A loss is executed before the reset or
    // dropped in it, and the loss is kept either way.
    for (int step = 0; step <= 4; step++) begin
      realtime offset;
      string   where;
      offset = -100000.0 + 50000.0 * step;
      where  = $sformatf("with the PLL_LOSS clear %.0f ns from the fall", offset / 1000.0);
      pll_a_loss(where, offset, 1'b1);
      pll_clear_irq(IRQ_PLL_A_LOSS, where);
    end
    spi_write(REG_PLL_LOSS, PLL_LOSS_A, "after the PLL A sweep");
    pll_expect(0, 0, "after the PLL A sweep");
    spi_write(REG_CONTROL, 0, "after the PLL losses");
    note($sformatf("repeated PLL losses: %0d of PLL A, %0d of PLL B", pll_losses[0], pll_losses[1]));
  endtask
