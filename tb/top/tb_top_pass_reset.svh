// ============================================================================
// tb_top_pass_reset.svh : clk_dp reset in a pass of the header test
// ============================================================================

  // With +reset_in_pass the reset-dp scenario holds PLL A unlocked at symbol
  // PASS_RESET_SYMBOL of the first pass that has windows queued behind it,
  // instead of with a word on the link. The lanes' metric rings then hold
  // part of a pass, which the first dump of the next pass must not add.
  localparam int PASS_RESET_SYMBOL = 448;
  localparam int PASS_RESET_BEHIND = 2;        // windows queued behind the pass, at least

  bit         reset_in_pass;
  bit         pass_reset_armed;
  bit         pass_reset_due;
  bit         pass_reset_watch;
  bit         pass_reset_seen;
  bit         reset_pass_running;
  int         reset_pass_symbol;
  int         reset_pass_queued;
  int         reset_pass_behind;
  logic [7:0] reset_pass_rings;

  initial
    reset_in_pass = $test$plusargs("reset_in_pass");

`ifndef NETLIST_SIM
  // Rings that hold an unfinished pass: set by every dump but the last of a
  // pass, cleared by the last. A lane's reset leaves its ring as it is.
  logic [7:0] lane_ring_open = '0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_ring_watch
    always @(posedge dut.clk_dp)
      if (dut.core.header_test.g_lane[lane].lane_unit.total_valid)
        lane_ring_open[lane] <= !dut.core.header_test.g_lane[lane].lane_unit.total_last;
  end

  function automatic int windows_queued(bit behind_only);
    int  count;
    bit  in_pass;
    count = 0;
    for (int window = 0; window < 32; window++) begin
      in_pass = 1'b0;
      for (int lane = 0; lane < 8; lane++)
        if (dut.core.header_test.job_live[lane] && int'(dut.core.header_test.job_window[lane]) == window)
          in_pass = 1'b1;
      if (dut.core.header_test.window_state[window] == 2'd1 && !(behind_only && in_pass))
        count++;
    end
    return count;
  endfunction

  // trigger in the chosen pass
  always @(posedge dut.clk_dp)
    if (pass_reset_armed && !dut.rst_dp && dut.core.header_test.running
        && int'(dut.core.header_test.read_symbol) == PASS_RESET_SYMBOL
        && windows_queued(1'b1) >= PASS_RESET_BEHIND) begin
      pass_reset_armed = 1'b0;
      pass_reset_due   = 1'b1;
    end

  // The header test's reset is registered, so at the falling edge of the
  // cycle in which it first reads high its state is still that of the last
  // cycle before the reset.
  always @(negedge dut.clk_dp)
    if (pass_reset_watch && dut.core.header_test.rst) begin
      pass_reset_watch   = 1'b0;
      pass_reset_seen    = 1'b1;
      reset_pass_running = dut.core.header_test.running;
      reset_pass_symbol  = int'(dut.core.header_test.read_symbol);
      reset_pass_queued  = windows_queued(1'b0);
      reset_pass_behind  = windows_queued(1'b1);
      reset_pass_rings   = lane_ring_open;
    end

  task automatic wait_pass_reset();
    pass_reset_due   = 1'b0;
    pass_reset_seen  = 1'b0;
    pass_reset_armed = 1'b1;
    while (!pass_reset_due && !traffic_over())
      #(10000.0);
    pass_reset_armed = 1'b0;
    check(pass_reset_due, $sformatf("header test at symbol %0d of its pass, with at least %0d windows queued behind it",
                                    PASS_RESET_SYMBOL, PASS_RESET_BEHIND));
    pass_reset_watch = 1'b1;
  endtask

  // A reset that missed the pass would leave every ring closed, and the run
  // would not show the case it exists for.
  task automatic check_pass_reset();
    pass_reset_watch = 1'b0;
    if (pass_reset_seen)
      note($sformatf("header test reset with running %b at symbol %0d, %0d windows queued, %0d behind the pass, rings 0x%02x open",
                     reset_pass_running, reset_pass_symbol, reset_pass_queued, reset_pass_behind, reset_pass_rings));
    check(pass_reset_seen && reset_pass_running && reset_pass_rings == 8'hff && reset_pass_behind >= PASS_RESET_BEHIND,
          $sformatf("clk_dp reset in a pass: reset seen %b, running %b, symbol %0d, rings 0x%02x holding part of the pass, %0d windows behind it",
                    pass_reset_seen, reset_pass_running, reset_pass_symbol, reset_pass_rings, reset_pass_behind));
  endtask
`else
  task automatic wait_pass_reset();
    $fatal(1, "+reset_in_pass watches the header test, which the netlist does not keep");
  endtask

  task automatic check_pass_reset();
  endtask
`endif
