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
