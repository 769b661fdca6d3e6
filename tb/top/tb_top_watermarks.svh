// ============================================================================
// tb_top_watermarks.svh : Buffer high-water marks, link and SDRAM rates
// ============================================================================

// The netlist smoke run leaves these monitors out, because the nets they
// watch are renamed or folded by synthesis.
`ifndef NETLIST_SIM

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------

  // +watermarks turns the monitors on. +capture_carrier=N starts capture of
  // carrier N once the SDRAM is ready, and +capture_mbps=F checks the write
  // rate at the SDRAM pins against F MB/s. +sdram_usable_mbps=F sets the
  // SDRAM budget, 140 MB/s by default. +inject=NAME plants a fault that
  // a check below must catch: adc_stall (the ADC FIFO is not read for 20 us),
  // link_stall (carrier 0's symbol packets are not sent for 300 us),
  // capture_stall (no capture burst for 300 us).
  bit      watermarks;
  string   inject;
  int      capture_carrier;
  real     capture_mbps;
  real     usable_mbps;
  realtime inject_at;

  initial begin
    watermarks = $test$plusargs("watermarks");
    if (!$value$plusargs("inject=%s", inject))                 inject = "";
    if (!$value$plusargs("capture_carrier=%d", capture_carrier)) capture_carrier = -1;
    if (!$value$plusargs("capture_mbps=%f", capture_mbps))     capture_mbps = 0.0;
    if (!$value$plusargs("sdram_usable_mbps=%f", usable_mbps)) usable_mbps = 140.0;
    if (!$value$plusargs("inject_at_us=%f", inject_at))        inject_at = 1000.0;
    inject_at = inject_at * 1.0e6;
  end

  // --------------------------------------------------------------------------
  // Buffers watched
  // --------------------------------------------------------------------------

  // The limit is the level at which a buffer loses data or holds its
  // writer. The window buffers and the replay FIFO are full in normal use, so
  // their marks are reported against their depth only.
  localparam int WATCHED = 22;

  string   watch_name  [WATCHED];
  int      watch_depth [WATCHED];
  int      watch_limit [WATCHED];
  int      high_water  [WATCHED];
  realtime high_time   [WATCHED];
  bit      limit_seen  [WATCHED];

  initial begin
    for (int c = 0; c < 4; c++) begin
      watch_name[1 + c]  = $sformatf("SOF record FIFO, carrier %0d", c);
      watch_depth[1 + c] = 16;
      watch_limit[1 + c] = 16;
      watch_name[5 + c]  = $sformatf("window buffers, carrier %0d", c);
      watch_depth[5 + c] = 6;
      watch_limit[5 + c] = 0;
      watch_name[10 + c]  = $sformatf("lock store, carrier %0d", c);
      watch_depth[10 + c] = 8;
      watch_limit[10 + c] = 8;
      watch_name[15 + c]  = $sformatf("symbol packet buffer, carrier %0d (slots)", c);
      watch_depth[15 + c] = 8;
      watch_limit[15 + c] = 8;
    end
    watch_name[0]  = "ADC FIFO (samples)";
    watch_depth[0] = 512;
    watch_limit[0] = 512;
    watch_name[9]  = "header test decision queue";
    watch_depth[9] = 32;
    watch_limit[9] = 32;
    watch_name[14]  = "link word queue (slots)";
    watch_depth[14] = 16;
    watch_limit[14] = 16;
    watch_name[19]  = "capture FIFO (samples)";
    watch_depth[19] = 512;
    watch_limit[19] = 508;
    watch_name[20]  = "capture page FIFO";
    watch_depth[20] = 16;
    watch_limit[20] = 12;
    watch_name[21]  = "replay FIFO (samples)";
    watch_depth[21] = 512;
    watch_limit[21] = 0;
  end

  // --------------------------------------------------------------------------
  // Levels
  // --------------------------------------------------------------------------

  // Each level is taken from both pointers at once, which only a simulation
  // can do, so it is the true occupancy and not either side's delayed view.
  function automatic int fifo_level(logic [9:0] written, logic [9:0] read);
    return int'(10'(written - read));
  endfunction

  function automatic int slot_level(logic [4:0] written, logic [4:0] read, int bits);
    return int'(5'(written - read)) & ((1 << bits) - 1);
  endfunction

  function automatic void take_level(int index, int level);
    if (level <= high_water[index])
      return;
    high_water[index] = level;
    high_time[index]  = $realtime;
    if (watch_limit[index] > 0 && level >= watch_limit[index] && !limit_seen[index]) begin
      limit_seen[index] = 1'b1;
      check(1'b0, $sformatf("%s reached %0d, limit %0d of depth %0d", watch_name[index], level, watch_limit[index],
                            watch_depth[index]));
    end
  endfunction

  function automatic void sample_levels();
    take_level(0, fifo_level(dut.core.adc_input.fifo.wr_binary, dut.core.adc_input.fifo.rd_binary));

    take_level(1, int'(dut.core.carriers[0].search.control.fifo_fill));
    take_level(2, int'(dut.core.carriers[1].search.control.fifo_fill));
    take_level(3, int'(dut.core.carriers[2].search.control.fifo_fill));
    take_level(4, int'(dut.core.carriers[3].search.control.fifo_fill));

    take_level(5, $countones(dut.core.carriers[0].search.control.alive));
    take_level(6, $countones(dut.core.carriers[1].search.control.alive));
    take_level(7, $countones(dut.core.carriers[2].search.control.alive));
    take_level(8, $countones(dut.core.carriers[3].search.control.alive));

    take_level(9, int'(6'(dut.core.header_test.decide_tail - dut.core.header_test.decide_head)));

    take_level(10, int'(dut.core.symbol_path.g_carrier[0].carrier.occupancy));
    take_level(11, int'(dut.core.symbol_path.g_carrier[1].carrier.occupancy));
    take_level(12, int'(dut.core.symbol_path.g_carrier[2].carrier.occupancy));
    take_level(13, int'(dut.core.symbol_path.g_carrier[3].carrier.occupancy));

    take_level(14, slot_level(5'(dut.core.link.write_slot), 5'(dut.core.link.read_slot), 5));

    // the slot being filled counts, because a packet that completes with
    // seven others waiting is dropped
    take_level(15, slot_level(5'(dut.core.link.carrier[0].packets.write_slot), 5'(dut.core.link.carrier[0].packets.read_slot), 4)
                   + int'(dut.core.link.carrier[0].packets.filling));
    take_level(16, slot_level(5'(dut.core.link.carrier[1].packets.write_slot), 5'(dut.core.link.carrier[1].packets.read_slot), 4)
                   + int'(dut.core.link.carrier[1].packets.filling));
    take_level(17, slot_level(5'(dut.core.link.carrier[2].packets.write_slot), 5'(dut.core.link.carrier[2].packets.read_slot), 4)
                   + int'(dut.core.link.carrier[2].packets.filling));
    take_level(18, slot_level(5'(dut.core.link.carrier[3].packets.write_slot), 5'(dut.core.link.carrier[3].packets.read_slot), 4)
                   + int'(dut.core.link.carrier[3].packets.filling));

    take_level(19, fifo_level(dut.core.sdram_replay.capture_fifo.wr_binary, dut.core.sdram_replay.capture_fifo.rd_binary));
    take_level(20, fifo_level(10'(dut.core.sdram_replay.page_fifo.wr_binary), 10'(dut.core.sdram_replay.page_fifo.rd_binary))
                   & 31);
    take_level(21, fifo_level(dut.core.sdram_replay.replay_fifo.wr_binary, dut.core.sdram_replay.replay_fifo.rd_binary));
  endfunction

  // Levels change on either side of a crossing, so every clock samples them
  always @(posedge dut.clk_adc)   if (watermarks) sample_levels();
  always @(posedge dut.clk_dp)    if (watermarks) sample_levels();
  always @(posedge dut.clk_link)  if (watermarks) sample_levels();
  always @(posedge dut.clk_sdram) if (watermarks) sample_levels();

  // --------------------------------------------------------------------------
  // Link occupancy at the pins
  // --------------------------------------------------------------------------

  // Packet bytes are counted by a parser of their own, from the first packet
  // of every carrier that streams symbols to the last ADC sample. The peak is
  // taken over windows of 7,500 clk_link cycles (100 us).
  localparam int  LINK_WINDOW = 7500;
  localparam real LINK_MBPS   = 600.0;

  int      link_left;
  bit      link_open;
  bit      link_closed;
  realtime link_start;
  realtime link_end;
  longint  link_cycles;
  longint  link_bytes;
  int      window_cycles;
  int      window_bytes;
  int      window_peak;

  always @(posedge link_clk)
    if (watermarks) begin
      bit busy;
      busy = 1'b0;
      if (link_fs && link_data == 8'hFF) begin
        link_left = 0;
      end else if (link_left > 0) begin
        busy = 1'b1;
        link_left--;
      end else if (link_fs && length_of(link_data) > 0) begin
        busy      = 1'b1;
        link_left = length_of(link_data) - 1;
      end

      if (!link_open && !link_closed && adc_run && (every_carrier_streams() || !symbols_checked)) begin
        link_open  = 1'b1;
        link_start = $realtime;
      end
      if (link_open) begin
        link_cycles++;
        window_cycles++;
        if (busy) begin
          link_bytes++;
          window_bytes++;
        end
        if (window_cycles == LINK_WINDOW) begin
          if (window_bytes > window_peak)
            window_peak = window_bytes;
          window_cycles = 0;
          window_bytes  = 0;
        end
      end
    end

  // --------------------------------------------------------------------------
  // SDRAM words at the part's pins
  // --------------------------------------------------------------------------

  // A burst moves one word on every edge from its READ or WRITE to the edge
  // before its BURST TERMINATE or PRECHARGE, which is the column count of the
  // burst, so read words are counted where the part takes the column and
  // not CL edges later. Rates are in MB/s of 10^6 bytes, the peak over 1 ms.
  // The capture rate counts only the edges at which the ADC path runs, so
  // that a clock stop and its validation do not lower it.
  localparam longint SDRAM_WINDOW = 100000;

  bit      sdram_open;
  bit      sdram_in_burst;
  bit      sdram_writing;
  realtime sdram_start;
  realtime sdram_end;
  longint  sdram_write_words;
  longint  sdram_read_words;
  longint  sdram_edges;
  longint  sdram_window_words;
  longint  sdram_window_edges;
  longint  sdram_window_peak;
  realtime first_write_time;
  realtime last_write_time;
  longint  writes_at_first;
  longint  running_edges;
  longint  running_at_last;

  always @(posedge ram_clk)
    if (watermarks) begin
      logic [3:0] command;
      command = {ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n};
      if (ram_cke && (command == 4'b0110 || command == 4'b0010))
        sdram_in_burst = 1'b0;
      if (ram_cke && (command == 4'b0100 || command == 4'b0101)) begin
        sdram_in_burst = 1'b1;
        sdram_writing  = command == 4'b0100;
      end

      if (sdram_open) begin
        sdram_edges++;
        sdram_window_edges++;
        if (first_write_time > 0.0 && !dut.core.adc_input.fifo.wr_in_reset)
          running_edges++;
        if (sdram_in_burst) begin
          sdram_window_words++;
          if (sdram_writing) begin
            sdram_write_words++;
            if (first_write_time == 0.0) begin
              first_write_time = $realtime;
              writes_at_first  = sdram_write_words;
            end
            last_write_time = $realtime;
            running_at_last = running_edges;
          end else begin
            sdram_read_words++;
          end
        end
        if (sdram_window_edges == SDRAM_WINDOW) begin
          if (sdram_window_words > sdram_window_peak)
            sdram_window_peak = sdram_window_words;
          sdram_window_edges = 0;
          sdram_window_words = 0;
        end
      end
    end

  function automatic real mbps(longint words, realtime span);
    return span > 0.0 ? 2.0 * real'(words) / (span / 1.0e12) / 1.0e6 : 0.0;
  endfunction

  // --------------------------------------------------------------------------
  // Capture started by the testbench
  // --------------------------------------------------------------------------

  // The SDRAM is ready only about 200 us after reset, after the vector has
  // started, so capture is enabled by an SPI write once INIT_DONE is set
  // rather than from config.txt. Its first sample then follows the write.
  logic [31:0] channel_samples [$];
  longint      full_info [string];
  realtime     capture_on_time;

  task automatic read_full_case(string path);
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
        full_info[key] = value;
      else if (!$feof(fd))
        $fatal(1, "%s: unparsed line after %0d keys", path, full_info.num());
    end
    $fclose(fd);
  endtask

  task automatic read_channel(string path);
    int          fd;
    int          fields;
    logic [15:0] word_i, word_q;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h\n", word_i, word_q);
      if (fields == 2)
        channel_samples.push_back({word_i, word_q});
      else if (!$feof(fd))
        $fatal(1, "%s: unparsed line after %0d samples", path, channel_samples.size());
    end
    $fclose(fd);
  endtask

  initial begin
    #(1.0);
    if (capture_carrier >= 0) begin
      read_full_case({case_dir, "/full.txt"});
      read_channel({case_dir, "/channel.txt"});
      check(longint'(capture_carrier) == full_info["capture_carrier"] && longint'(channel_samples.size()) == full_info["samples"],
            $sformatf("channel.txt holds %0d samples of carrier %0d for capture of carrier %0d", channel_samples.size(),
                      full_info["capture_carrier"], capture_carrier));
      wait (adc_run);
      wait_sdram_init("before capture");
      spi_write(REG_CAPTURE_CTRL, 32'(1 | (capture_carrier << 1)), "to start capture");
      capture_on_time = $realtime;
      note($sformatf("capture of carrier %0d enabled at sample %0d", capture_carrier, samples_sent));
    end
  end

  // Words of the segment at its first, middle and last whole page, read
  // through the host port against the model's channel stream
  task automatic check_capture();
    logic [31:0] value;
    logic [31:0] fields [5];
    logic [31:0] control;
    logic [15:0] word;
    longint      first_sample;
    longint      sample;
    int unsigned pages [3];
    int unsigned offsets [4] = '{0, 1, 256, 511};
    int unsigned address;
    int          reads;
    realtime     deadline;

    deadline = $realtime + 2.0e9;
    do begin
      spi_write(REG_SEAM_INDEX, 32'h0, "after the vector");
      spi_read(REG_SEAM_COUNT_LO + 4, fields[4], "after the vector");
      if (!fields[4][30])
        #(50.0e6);
    end while (!fields[4][30] && $realtime < deadline);
    for (int index = 0; index < 4; index++)
      spi_read(REG_SEAM_COUNT_LO + index, fields[index], "after the vector");
    spi_read(REG_SEAM_HEAD, value, "after the vector");
    check(value == 1 && fields[4][31:30] == 2'b11 && int'(fields[4][11:10]) == capture_carrier && fields[2] == 0,
          $sformatf("one closed segment of carrier %0d from page 0: SEAM_HEAD %0d, INFO 0x%08x, START %0d", capture_carrier,
                    value, fields[4], fields[2]));
    spi_read(REG_CAPTURE_OVERRUNS, value, "after the vector");
    check(value == 0, $sformatf("CAPTURE_OVERRUNS %0d", value));
    spi_read(REG_SEAM_DROPS, value, "after the vector");
    check(value == 0, $sformatf("SEAM_DROPS %0d", value));

    first_sample = (longint'({fields[1][15:0], fields[0]}) - full_info["first_tag"]) / full_info["step"];
    check(first_sample >= 0 && first_sample * full_info["step"] + full_info["first_tag"] == longint'({fields[1][15:0], fields[0]}),
          $sformatf("segment COUNT %0d on the grid of carrier %0d's channel samples", {fields[1][15:0], fields[0]},
                    capture_carrier));
    note($sformatf("capture segment from channel sample %0d, pages %0d to %0d", first_sample, fields[2], fields[3]));

    pages = '{fields[2], (fields[2] + fields[3]) / 2, fields[3] - 2};
    reads = 0;
    foreach (pages[index])
      for (int item = 0; item < 4; item++) begin
        address = (pages[index] << 9) | offsets[item];
        sample  = first_sample + 256 * longint'(int'(pages[index] - fields[2])) + longint'(int'(offsets[item] >> 1));
        host_access(1'b0, address, '0, word, control, "after the vector");
        check(sample < longint'(channel_samples.size())
              && word == (address[0] ? channel_samples[sample][15:0] : channel_samples[sample][31:16]),
              $sformatf("captured word 0x%06x reads 0x%04x, channel sample %0d is 0x%08x", address, word, sample,
                        sample < longint'(channel_samples.size()) ? channel_samples[sample] : 32'hx));
        reads++;
      end
    check(reads == 12, $sformatf("%0d captured words read", reads));
  endtask

  // --------------------------------------------------------------------------
  // Planted faults
  // --------------------------------------------------------------------------

  initial begin
    #(1.0);
    if (inject != "") begin
      wait (adc_run);
      #(inject_at);
      note($sformatf("planted fault %s", inject));
      case (inject)
        "adc_stall": begin
          force dut.core.adc_input.rd_en = 1'b0;
          #(20.0e6);
          release dut.core.adc_input.rd_en;
        end
        "link_stall": begin
          force dut.core.link.carrier[0].packets.pending = 1'b0;
          #(300.0e6);
          release dut.core.link.carrier[0].packets.pending;
        end
        "capture_stall": begin
          force dut.core.sdram_replay.scheduler.capture_ready = 1'b0;
          #(300.0e6);
          release dut.core.sdram_replay.scheduler.capture_ready;
        end
        default: $fatal(1, "unknown +inject=%s", inject);
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Spans and checks at the end of the vector
  // --------------------------------------------------------------------------

  bit watch_done;

  always @(posedge adc_run)
    if (watermarks && !sdram_open) begin
      sdram_open  = 1'b1;
      sdram_start = $realtime;
    end

  // The last sample of the vector closes the spans, before the main sequence
  // reads the counters. A capture check holds sdram_busy, which the main
  // sequence waits on, so that it is counted before the tally.
  always @(negedge adc_run)
    if (watermarks && !watch_done && samples_sent == source_size() && (clock_event == "" || adc_after_on)) begin
      watch_done = 1'b1;
      close_watch();
    end

  task automatic close_watch();
    real capture_rate;

    sdram_open  = 1'b0;
    sdram_end   = $realtime;
    link_open   = 1'b0;
    link_closed = 1'b1;
    link_end    = $realtime;

    check(high_water[0] > 0, "ADC FIFO level seen");
    if (link_cycles > 0)
      note($sformatf("link at the pins from %.1f to %.1f us: %.1f Mb/s (%.2f %% of %.0f Mb/s), peak %.1f Mb/s over 100 us",
                     link_start / 1.0e6, link_end / 1.0e6, 8.0 * real'(link_bytes) / real'(link_cycles) * 75.0,
                     100.0 * real'(link_bytes) / real'(link_cycles), LINK_MBPS, 8.0 * real'(window_peak) / real'(LINK_WINDOW) * 75.0));
    check(link_cycles > 0 && link_bytes > 0, "link occupancy measured");

    note($sformatf("SDRAM at the part's pins from %.1f to %.1f us: writes %.2f MB/s, reads %.2f MB/s, together %.2f MB/s, peak %.2f MB/s over 1 ms, of %.0f MB/s usable",
                   sdram_start / 1.0e6, sdram_end / 1.0e6, mbps(sdram_write_words, sdram_end - sdram_start),
                   mbps(sdram_read_words, sdram_end - sdram_start), mbps(sdram_write_words + sdram_read_words, sdram_end - sdram_start),
                   mbps(sdram_window_peak, real'(SDRAM_WINDOW) * 10000.0), usable_mbps));
    check(mbps(sdram_window_peak, real'(SDRAM_WINDOW) * 10000.0) <= usable_mbps,
          $sformatf("SDRAM peak %.2f MB/s over 1 ms within %.0f MB/s", mbps(sdram_window_peak, real'(SDRAM_WINDOW) * 10000.0),
                    usable_mbps));
    if (capture_mbps > 0.0) begin
      // from the first capture word to the last, less the first word itself
      capture_rate = mbps(sdram_write_words - writes_at_first, real'(running_at_last) * 10000.0);
      note($sformatf("capture writes %.3f MB/s from %.1f to %.1f us, %0d words, %.1f us of it with the ADC path held",
                     capture_rate, first_write_time / 1.0e6, last_write_time / 1.0e6, sdram_write_words,
                     (last_write_time - first_write_time - real'(running_at_last) * 10000.0) / 1.0e6));
      check(capture_rate >= 0.99 * capture_mbps && capture_rate <= 1.01 * capture_mbps,
            $sformatf("capture writes %.3f MB/s at the SDRAM pins, %.1f MB/s within 1 %%", capture_rate, capture_mbps));
    end

    if (capture_carrier >= 0) begin
      sdram_busy = 1'b1;
      fork
        begin
          check_capture();
          sdram_busy = 1'b0;
        end
      join_none
    end
  endtask

  final
    if (watermarks) begin
      $display("high-water marks over the run:");
      for (int index = 0; index < WATCHED; index++)
        $display("  %-44s %5d of %4d  %s", watch_name[index], high_water[index], watch_depth[index],
                 high_water[index] == 0 ? "" : $sformatf("at %.1f us", high_time[index] / 1.0e6));
    end

`endif
