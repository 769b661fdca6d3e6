// ============================================================================
// tb_top_enable.svh : Carrier disabled and enabled again in mid-traffic
// ============================================================================

  // A case with toggle.txt disables one carrier through SPI while the others
  // run, then enables it again. The model's outputs hold for a disable
  // anywhere from disable_low to disable_high and for an enable at exactly
  // the count named, so the channelizer's first sample is watched at its
  // ports and the run fails on any other. The enable write is timed from the
  // latency measured at the disable, started at the same phase of adc_clk.
  longint      toggle_info [string];
  bit          toggle_on;
  int          toggle_carrier;
  longint      toggle_disable;
  longint      toggle_low;
  longint      toggle_high;
  longint      toggle_enable;
  logic [31:0] toggle_ctrl;
  longint      toggle_disabled_at;
  longint      toggle_enabled_at;
  bit          toggle_last;

  localparam longint TOGGLE_LEAD = 90;           // samples from the write's start to the disable, nominal

  task automatic read_toggle(string path);
    int     fd;
    int     fields;
    string  key;
    longint value;
    string  keys [6] = '{"carrier", "disable", "disable_low", "disable_high", "enable", "ctrl"};
    fd = $fopen(path, "r");
    if (fd == 0)
      return;
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%s %h\n", key, value);
      if (fields == 2)
        toggle_info[key] = value;
      else if (!$feof(fd))
        $fatal(1, "%s: unparsed line after %0d keys", path, toggle_info.num());
    end
    $fclose(fd);
    foreach (keys[index])
      if (!toggle_info.exists(keys[index]))
        $fatal(1, "%s: no %s", path, keys[index]);
`ifdef NETLIST_SIM
    $fatal(1, "%s: the enable run watches the channelizer's ports, which the netlist does not keep", path);
`endif
    toggle_on          = 1'b1;
    toggle_carrier     = int'(toggle_info["carrier"]);
    toggle_disable     = toggle_info["disable"];
    toggle_low         = toggle_info["disable_low"];
    toggle_high        = toggle_info["disable_high"];
    toggle_enable      = toggle_info["enable"];
    toggle_ctrl        = 32'(toggle_info["ctrl"]);
    toggle_disabled_at = -1;
    toggle_enabled_at  = -1;
    toggle_last        = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Channelizer's enable at its ports
  // --------------------------------------------------------------------------

`ifndef NETLIST_SIM
  always @(posedge dut.clk_dp)
    if (toggle_on && !dut.rst_dp && dut.core.adc_input.sample_valid
        && dut.core.enable_channelizer[toggle_carrier] != toggle_last) begin
      toggle_last = dut.core.enable_channelizer[toggle_carrier];
      if (toggle_last)
        toggle_enabled_at = longint'(dut.core.adc_input.sample_count);
      else
        toggle_disabled_at = longint'(dut.core.adc_input.sample_count);
    end
`endif

  // --------------------------------------------------------------------------
  // Disable and enable through SPI
  // --------------------------------------------------------------------------

  task automatic carrier_toggle_checks();
    int unsigned address;
    logic [31:0] ctrl;
    logic [31:0] value;
    longint      start;
    longint      lead;

    address = REG_CARRIER + 32'h10 * toggle_carrier;
    ctrl    = toggle_ctrl;

    // disable, aimed at the middle of the accepted range
    start = toggle_disable - TOGGLE_LEAD;
    wait (samples_sent >= start);
    spi_write(address, ctrl & ~32'h1, "to disable the carrier");
    wait (toggle_disabled_at >= 0 || samples_sent >= toggle_high + 1000);
    check(toggle_disabled_at >= toggle_low && toggle_disabled_at <= toggle_high,
          $sformatf("carrier %0d disabled at count %0d, the case holds for %0d to %0d", toggle_carrier,
                    toggle_disabled_at, toggle_low, toggle_high));
    lead = toggle_disabled_at - start;
    note($sformatf("carrier %0d disabled at count %0d, %0d samples after the write started", toggle_carrier,
                   toggle_disabled_at, lead));
    spi_read(address, value, "after the disable");
    check(value == (ctrl & ~32'h1), $sformatf("carrier %0d CTRL 0x%08x after the disable", toggle_carrier, value));

    // enable, started at the same phase of adc_clk with the measured lead
    start = toggle_enable - lead;
    check(samples_sent < start, $sformatf("carrier %0d enable write due at sample %0d, already %0d sent",
                                          toggle_carrier, start, samples_sent));
    wait (samples_sent >= start);
    spi_write(address, ctrl, "to enable the carrier again");
    wait (toggle_enabled_at >= 0 || samples_sent >= toggle_enable + 1000);
    check(toggle_enabled_at == toggle_enable,
          $sformatf("carrier %0d channelizer's first sample after the enable is count %0d, the case assumes %0d",
                    toggle_carrier, toggle_enabled_at, toggle_enable));
    note($sformatf("carrier %0d enabled at count %0d", toggle_carrier, toggle_enabled_at));
    spi_read(address, value, "after the enable");
    check(value == ctrl, $sformatf("carrier %0d CTRL 0x%08x after the enable", toggle_carrier, value));
    spi_read(REG_COUNT_LO, value, "after the enable");
    check(longint'(value) > toggle_enable,
          $sformatf("COUNT_LO %0d after the enable, past its count %0d", value, toggle_enable));
  endtask
