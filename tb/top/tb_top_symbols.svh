// ============================================================================
// tb_top_symbols.svh : Symbol packet checks of tb_top
// ============================================================================

  // --------------------------------------------------------------------------
  // Expected packets
  // --------------------------------------------------------------------------

  // A case without expected_sym files expects no symbol packet at all.
  logic [7:0]  symbol_expected [4][$][];
  bit          symbols_checked;
  int          symbols_expected_total;
  int          symbols_received [4];
  int          symbols_skipped [4];
  int          symbols_repeated;
  logic [7:0]  last_symbol_packet [4][];
  realtime     last_symbol_end [4];
  int          epoch_words_at_reset;
  bit          symbols_after_reset;
  logic [47:0] first_after_reset;

  localparam int      PACKET_SYMBOLS = 64;
  localparam int      HEADER_SYMBOLS = 1024;
  localparam realtime LINK_PERIOD    = 1.0e9 / 75.0e6 * 1.0e3;

  task automatic read_expected_symbols(int carrier, string path);
    int          fd;
    int          fields;
    string       line;
    logic [7:0]  bytes [];

    fd = $fopen(path, "r");
    if (fd == 0)
      return;
    symbols_checked = 1'b1;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 * SYMBOL_BYTES)
        $fatal(1, "%s: short line after %0d packets", path, symbol_expected[carrier].size());
      bytes = new [SYMBOL_BYTES];
      foreach (bytes[index]) begin
        fields = $sscanf(line.substr(2 * index, 2 * index + 1), "%h", bytes[index]);
        if (fields != 1)
          $fatal(1, "%s: unparsed byte %0d after %0d packets", path, index, symbol_expected[carrier].size());
      end
      symbol_expected[carrier].push_back(bytes);
      symbols_expected_total++;
    end
    $fclose(fd);
    note_expected_end(carrier);
  endtask

  function automatic logic [47:0] packet_count(logic [7:0] bytes []);
    return {bytes[2], bytes[3], bytes[4], bytes[5], bytes[6], bytes[7]};
  endfunction

  function automatic bit same_packet(logic [7:0] a [], logic [7:0] b []);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[index])
      if (a[index] !== b[index])
        return 1'b0;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Received packets
  // --------------------------------------------------------------------------

  // Packets of one carrier arrive in count order. A packet may be missing
  // only where the link was held in reset, and each one missing must show in
  // LINK_DROPS. A copy of the last packet is discarded after a link reset.
  task automatic finish_symbol_packet(logic [7:0] bytes []);
    int          carrier;
    logic [47:0] count;

    carrier = int'(bytes[0][1:0]);
    count   = packet_count(bytes);

    if (!symbols_checked) begin
      check(1'b0, $sformatf("carrier %0d symbol packet at count %0d in a case that expects none", carrier, count));
      return;
    end

    if (last_symbol_packet[carrier].size() != 0 && same_packet(bytes, last_symbol_packet[carrier])) begin
      if (cut_end >= 0.0 && cut_start >= last_symbol_end[carrier] - 200000.0 && cut_start <= packet_start) begin
        symbols_repeated++;
        return;
      end
      check(1'b0, $sformatf("carrier %0d symbol packet at count %0d repeated with no link reset", carrier, count));
      return;
    end
    last_symbol_packet[carrier] = bytes;
    last_symbol_end[carrier]    = $realtime;

    // none after a clk_dp reset has emptied the buffers, and the first one
    // of the new epoch after its status word
    if (words_close >= 0.0 && packet_start > words_close) begin
      check(1'b0, $sformatf("carrier %0d symbol packet at count %0d after its buffer was cleared", carrier, count));
      return;
    end
    if (symbols_after_reset) begin
      symbols_after_reset = 1'b0;
      first_after_reset   = count;
      check(epoch_words > epoch_words_at_reset && int'(bytes[1]) == link_epoch,
            $sformatf("carrier %0d first symbol packet after the clk_dp reset, epoch %0d, after the new-epoch status word",
                      carrier, bytes[1]));
    end
    check_packet_grid(carrier, count);

    // skip the packets that a link reset dropped
    while (symbol_expected[carrier].size() != 0
           && packet_count(symbol_expected[carrier][0]) != count
           && cut_end >= 0.0) begin
      symbols_skipped[carrier]++;
      void'(symbol_expected[carrier].pop_front());
    end

    symbols_received[carrier]++;
    if (symbol_expected[carrier].size() == 0) begin
      check(1'b0, $sformatf("carrier %0d extra symbol packet at count %0d", carrier, count));
      return;
    end
    check(same_packet(bytes, symbol_expected[carrier][0]),
          $sformatf("carrier %0d symbol packet %0d\n    got      %s\n    expected %s", carrier,
                    symbols_received[carrier] - 1, hex_bytes(bytes, SYMBOL_BYTES),
                    hex_bytes(symbol_expected[carrier][0], SYMBOL_BYTES)));
    void'(symbol_expected[carrier].pop_front());
  endtask

  function automatic int symbols_outstanding();
    int total;
    total = 0;
    foreach (symbol_expected[carrier])
      total += symbol_expected[carrier].size();
    return total;
  endfunction

  task automatic report_missing_symbols(string what);
    foreach (symbol_expected[carrier])
      if (symbol_expected[carrier].size() != 0) begin
        check(1'b0, $sformatf("carrier %0d: %0d symbol packets missing %s, first at count %0d", carrier,
                              symbol_expected[carrier].size(), what, packet_count(symbol_expected[carrier][0])));
        symbol_expected[carrier].delete();
      end
  endtask

  function automatic int symbol_drops_seen();
    int total;
    total = 0;
    foreach (symbols_skipped[carrier])
      total += symbols_skipped[carrier];
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Symbol grid of the decided frames
  // --------------------------------------------------------------------------

  // With +symbol_grid every packet must lie on the grid of the last decision
  // word of its carrier whose first symbol precedes the packet, and symbol
  // 1,024 of every decided frame must be in a received packet. Use it only in
  // cases where every lock is a frame that the derotator applies.
  bit          symbol_grid;
  longint      decision_firsts [4][$];
  longint      packet_firsts [4][$];
  longint      expected_end [4];
  int          grid_checks;

  function automatic longint symbol_step(int carrier);
    return longint'(2 * DECIMATION[carrier_rate[carrier]]);
  endfunction

  function automatic void note_decision_symbols(int carrier, logic [47:0] first);
    decision_firsts[carrier].push_back(longint'(first));
  endfunction

  function automatic void note_expected_end(int carrier);
    if (symbol_expected[carrier].size() != 0)
      expected_end[carrier] = longint'(packet_count(symbol_expected[carrier][symbol_expected[carrier].size() - 1]))
                              + (longint'(PACKET_SYMBOLS) - 1) * symbol_step(carrier);
  endfunction

  function automatic void check_packet_grid(int carrier, logic [47:0] count);
    longint first;
    longint owner;
    if (!symbol_grid)
      return;
    first = longint'(count);
    packet_firsts[carrier].push_back(first);
    owner = -1;
    foreach (decision_firsts[carrier][index])
      if (decision_firsts[carrier][index] < first)
        owner = decision_firsts[carrier][index];
    if (owner < 0)
      return;
    grid_checks++;
    check((first - owner) % symbol_step(carrier) == 0,
          $sformatf("carrier %0d symbol packet at count %0d off the grid of the frame at count %0d", carrier, first, owner));
  endfunction

  task automatic check_payload_symbols();
    longint target;
    bit     found;
    int     pending;
    if (!symbol_grid)
      return;
    pending = 0;
    foreach (decision_firsts[carrier])
      foreach (decision_firsts[carrier][index]) begin
        target = decision_firsts[carrier][index] + longint'(HEADER_SYMBOLS) * symbol_step(carrier);
        if (target > expected_end[carrier]) begin
          pending++;
          continue;
        end
        found = 1'b0;
        foreach (packet_firsts[carrier][packet_index])
          if (target >= packet_firsts[carrier][packet_index]
              && target <= packet_firsts[carrier][packet_index] + (longint'(PACKET_SYMBOLS) - 1) * symbol_step(carrier)
              && (target - packet_firsts[carrier][packet_index]) % symbol_step(carrier) == 0)
            found = 1'b1;
        check(found, $sformatf("carrier %0d symbol 1024 of the frame at count %0d, count %0d, in a packet", carrier,
                               decision_firsts[carrier][index], target));
      end
    note($sformatf("symbol grid: %0d packets on their frame's grid, %0d frames whose symbol 1024 leaves after the vector",
                   grid_checks, pending));
    check(grid_checks > 0, "symbol grid: packets checked against a decided frame");
  endtask

  // --------------------------------------------------------------------------
  // Link load at the pins
  // --------------------------------------------------------------------------

  // The load is measured from the time every carrier that expects symbols
  // has sent its first packet until the last ADC sample, over the packets
  // that start in that span. +link_occupancy_min=F makes it a check.
  real         occupancy_min;
  bit          load_open;
  bit          load_done;
  realtime     load_start;
  realtime     load_end;
  longint      load_cycles;
  longint      load_bytes;
  int          load_words;
  int          load_packets;
  int          load_adjacent;
  realtime     previous_end;

  function automatic bit every_carrier_streams();
    foreach (symbol_expected[carrier])
      if (symbols_received[carrier] == 0 && (symbol_expected[carrier].size() != 0 || symbols_skipped[carrier] != 0))
        return 1'b0;
    return symbols_checked;
  endfunction

  always @(posedge link_clk) begin
    if (!load_open && !load_done && adc_run && every_carrier_streams()) begin
      load_open  = 1'b1;
      load_start = $realtime;
    end else if (load_open && (!adc_run || samples_sent == longint'(adc_words.size()))) begin
      load_open = 1'b0;
      load_done = 1'b1;
      load_end  = $realtime;
    end
    if (load_open)
      load_cycles++;
  end

  task automatic report_link_load();
    real occupancy;
    if (load_cycles == 0)
      return;
    occupancy = real'(load_bytes) / real'(load_cycles);
    note($sformatf("link load from %.1f to %.1f us: %.2f %% of the clk_link cycles, %0d packets (%0d decision words), %0d of them back to back",
                   load_start / 1.0e6, load_end / 1.0e6, 100.0 * occupancy, load_packets, load_words, load_adjacent));
    if (occupancy_min > 0.0)
      check(occupancy >= occupancy_min, $sformatf("link load %.2f %%, at least %.2f %%", 100.0 * occupancy, 100.0 * occupancy_min));
  endtask

  // --------------------------------------------------------------------------
  // Packets as they complete
  // --------------------------------------------------------------------------

  // Called for every packet received whole. After a link reset the packets
  // are followed until the cut one comes again, and the words that leave
  // before the first symbol packet are counted.
  event        symbol_midway;
  int          packets_done;
  int          words_done;
  bit          release_watch;
  realtime     release_at;
  logic [7:0]  cut_bytes [];
  bit          cut_resent;
  int          ahead_of_cut;
  int          words_ahead_of_cut;
  int          source_ahead_of_cut;
  int          words_before_symbols;
  bit          symbols_after_release;

  function automatic bit starts_with(logic [7:0] bytes [], logic [7:0] prefix []);
    if (bytes.size() < prefix.size())
      return 1'b0;
    foreach (prefix[index])
      if (bytes[index] !== prefix[index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void link_packet_done(logic [7:0] bytes []);
    int length;
    length = bytes.size();
    packets_done++;
    if (length == DECISION_BYTES)
      words_done++;

    if (release_watch && packet_start > release_at) begin
      if (!cut_resent && cut_bytes.size() != 0) begin
        if (starts_with(bytes, cut_bytes) && length == length_of(cut_bytes[0])) begin
          cut_resent = 1'b1;
        end else begin
          ahead_of_cut++;
          if (length != SYMBOL_BYTES)
            words_ahead_of_cut++;
          if (bytes[0] == cut_bytes[0])
            source_ahead_of_cut++;
        end
      end
      if (length == SYMBOL_BYTES)
        symbols_after_release = 1'b1;
      else if (length == DECISION_BYTES && !symbols_after_release)
        words_before_symbols++;
    end

    if (load_open && packet_start >= load_start) begin
      load_bytes += longint'(length);
      load_packets++;
      if (length == DECISION_BYTES)
        load_words++;
      if (packet_start - previous_end < 1.5 * LINK_PERIOD)
        load_adjacent++;
    end
    previous_end = $realtime;
  endfunction

  initial begin
    symbol_grid = $test$plusargs("symbol_grid");
    if (!$value$plusargs("link_occupancy_min=%f", occupancy_min))
      occupancy_min = 0.0;
  end
