// ============================================================================
// tb_acq_link.sv : Link words, symbol packets, CRC, test mode and resets
// ============================================================================

`timescale 1ns/1ps

module tb_acq_link;

  logic            clk = 1'b0, rst = 1'b0;
  logic            clk_link = 1'b0, rst_link = 1'b0;
  logic            word_valid = 1'b0, word_ready;
  logic [247:0]    word_bytes = '0;
  logic            status_valid = 1'b0, status_ready;
  logic [7:0]      status_flags = '0, status_epoch = '0;
  logic [47:0]     status_count = '0;
  logic            test_mode = 1'b0;
  logic            link_reset, test_active;
  logic [31:0]     link_drops;
  logic [7:0]      link_data;
  logic            link_fs;

  logic [3:0]             carrier_enable = '0;
  logic                   epoch_restart = 1'b0;
  logic [3:0]             symbol_valid = '0, symbol_first = '0;
  logic [3:0][11:0]       symbol_i = '0, symbol_q = '0;
  logic [3:0][47:0]       symbol_count = '0;
  logic [3:0][7:0]        symbol_epoch = '0;

  acq_link dut (.*);

  // --------------------------------------------------------------------------
  // Clocks, 80 and 75 MHz, both drifting
  // --------------------------------------------------------------------------

  real dp_half = 6.25, link_half = 6.667;

  always #(dp_half)   clk      = !clk;
  always #(link_half) clk_link = !clk_link;

  always #1511 begin
    dp_half   = 6.25  * (1.0 + ($urandom_range(0, 400) - 200.0) / 1.0e4);
    link_half = 6.667 * (1.0 + ($urandom_range(0, 400) - 200.0) / 1.0e4);
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 40) $display("%0t ERROR %s", $time, text);
  endtask

  // --------------------------------------------------------------------------
  // CRC, written bit by bit for the receiver
  // --------------------------------------------------------------------------

  function automatic logic [7:0] crc8(input logic [7:0] bytes [$]);
    logic [7:0] crc = 8'h00;
    foreach (bytes[i])
      for (int b = 7; b >= 0; b--) begin
        logic feedback;
        feedback = crc[7] ^ bytes[i][b];
        crc      = {crc[6:0], 1'b0};
        if (feedback) crc ^= 8'h07;
      end
    return crc;
  endfunction

  // Check value through a chain of the RTL byte update
  logic [7:0] check_chain [10];
  localparam logic [71:0] CHECK_TEXT = "123456789";

  assign check_chain[0] = 8'h00;
  for (genvar i = 0; i < 9; i++) begin : chain
    acq_crc8 step (.crc_in(check_chain[i]), .data(CHECK_TEXT[71 - 8*i -: 8]), .crc_out(check_chain[i+1]));
  end

  // --------------------------------------------------------------------------
  // Expected packets, in the order the queue accepts them
  // --------------------------------------------------------------------------

  typedef struct {
    logic [7:0] bytes [$];
    logic       optional;
  } packet_t;

  packet_t expected [$];
  int      accepted_words = 0, accepted_status = 0, status_sequence = 0;

  always @(posedge clk) begin
    if (rst && (word_ready || status_ready)) fail("queue accepts a transfer during reset");
    if (word_valid && word_ready) begin
      packet_t packet;
      packet.bytes.delete();
      for (int i = 0; i < 31; i++) packet.bytes.push_back(word_bytes[247 - 8*i -: 8]);
      packet.bytes.push_back(crc8(packet.bytes));
      packet.optional = 1'b0;
      expected.push_back(packet);
      accepted_words++;
    end
    if (status_valid && status_ready) begin
      packet_t packet;
      logic [119:0] fields;
      packet.bytes.delete();
      fields = {8'hE0, status_flags, status_epoch, status_count, 40'b0, 8'(status_sequence)};
      for (int i = 0; i < 15; i++) packet.bytes.push_back(fields[119 - 8*i -: 8]);
      packet.bytes.push_back(crc8(packet.bytes));
      packet.optional = 1'b0;
      expected.push_back(packet);
      accepted_status++;
      status_sequence++;
    end
  end

  // A clk_dp reset discards what is queued, though a word that has started
  // can still arrive
  always @(posedge rst) begin
    foreach (expected[i]) expected[i].optional = 1'b1;
    status_sequence = 0;
  end


  // --------------------------------------------------------------------------
  // Far end
  // --------------------------------------------------------------------------

  logic [7:0] current [$];
  logic [7:0] previous [$];
  int         current_length = 0;
  logic       in_packet = 1'b0;
  logic       link_reset_in_packet = 1'b0;
  logic       link_reset_since_previous = 1'b0;
  logic       in_test = 1'b0;
  logic [7:0] test_expected;
  int         test_errors = 0, test_bytes = 0, test_frames = 0;
  int         received = 0, repeats = 0, truncated = 0, skipped = 0;

  always @(posedge rst_link) begin
    link_reset_in_packet      = in_packet;
    link_reset_since_previous = 1'b1;
  end

  function automatic logic same(input logic [7:0] a [$], input logic [7:0] b [$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic packet_done;
    in_packet = 1'b0;
    if (current[0][7:4] == 4'hA) begin
      symbol_packet_done();
      return;
    end
    received++;
    if (current[current.size() - 1] !== crc8(current[0:current.size() - 2]))
      fail($sformatf("CRC error in packet of type %02h", current[0]));
    if (link_reset_since_previous && same(current, previous)) begin
      repeats++;
    end else begin
      while (expected.size() > 0 && expected[0].optional && !same(expected[0].bytes, current)) begin
        void'(expected.pop_front());
        skipped++;
      end
      if (expected.size() == 0) fail($sformatf("unexpected packet of type %02h", current[0]));
      else if (!same(expected[0].bytes, current))
        fail($sformatf("packet of type %02h differs from the expected type %02h",
                       current[0], expected[0].bytes[0]));
      else void'(expected.pop_front());
    end
    previous = current;
    link_reset_since_previous = 1'b0;
  endtask

  logic reset_held = 1'b0;

  always @(negedge clk_link) begin
    // the reset may rise in this very time step, so the marker is checked
    // from the second sample of the reset on
    if (rst_link && reset_held && (link_data !== 8'hFF || link_fs !== 1'b1))
      fail("no abort marker during reset");
    reset_held = rst_link;
    if (rst_link) begin
      if (in_packet && !link_reset_in_packet) fail("packet cut without a link reset");
      if (in_packet) truncated++;
      in_packet = 1'b0;
      in_test   = 1'b0;
    end else if (in_test && !(link_fs && link_data !== 8'h00)) begin
      if (link_fs !== (link_data === 8'h00) || link_data !== test_expected) begin
        if (!(test_expected == 8'h00 && link_data === 8'h00 && !link_fs)) test_errors++;
        else in_test = 1'b0;
      end
      test_bytes++;
      test_expected++;
      if (link_fs) test_frames++;
    end else if (link_fs && link_data === 8'hFF) begin
      // abort marker still in the output register after the release
      if (in_packet) truncated++;
      in_packet = 1'b0;
      in_test   = 1'b0;
    end else if (link_fs) begin
      if (in_packet && !link_reset_in_packet) fail("packet cut by a new frame strobe");
      in_test = 1'b0;
      if (link_data === 8'h00) begin
        in_test       = 1'b1;
        test_expected = 8'h01;
        test_bytes++;
        test_frames++;
      end else begin
        current.delete();
        current.push_back(link_data);
        in_packet            = 1'b1;
        link_reset_in_packet = 1'b0;
        case (link_data[7:4])
          4'hD:    current_length = 32;
          4'hE:    current_length = 16;
          4'hA:    current_length = 200;
          default: begin
            fail($sformatf("unknown packet type %02h", link_data));
            in_packet = 1'b0;
          end
        endcase
      end
    end else if (in_packet) begin
      current.push_back(link_data);
      if (current.size() == current_length) packet_done();
    end else if (link_data !== 8'h00) begin
      fail($sformatf("idle byte %02h", link_data));
    end
  end

  // --------------------------------------------------------------------------
  // Symbol streams of four carriers, 5 Msym/s
  // --------------------------------------------------------------------------

  typedef struct {
    logic [7:0] bytes [$];
    logic       optional;
    logic       dropped;
  } symbol_packet_t;

  symbol_packet_t symbol_expected [4][$];
  logic [7:0]     partial [4][$];
  int             symbol_index [4] = '{0, 0, 0, 0};
  int             symbol_wait [4]  = '{0, 0, 0, 0};
  logic [47:0]    next_count [4]   = '{0, 0, 0, 0};
  logic [7:0]     epoch = 8'h00;
  logic [3:0]     streams_on = '0, enable_request = '0;
  logic           restart_request = 1'b0;
  int             spacing_min = 14, spacing_max = 18;
  int             packets_made = 0;

  // The expected packets follow what the link takes at each edge, and the
  // producer then drives the next values. In reset a first symbol is offered
  // every cycle, so one is taken in the first cycle after the release.
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || !carrier_enable[c] || epoch_restart) begin
        partial[c].delete();
      end
      if (!rst && carrier_enable[c] && symbol_valid[c]) begin
        if (symbol_first[c]) begin
          partial[c].delete();
          partial[c].push_back(8'hA0 + 8'(c));
          partial[c].push_back(symbol_epoch[c]);
          for (int b = 5; b >= 0; b--) partial[c].push_back(symbol_count[c][8*b +: 8]);
        end
        if (partial[c].size() > 0) begin
          partial[c].push_back(symbol_i[c][11:4]);
          partial[c].push_back({symbol_i[c][3:0], symbol_q[c][11:8]});
          partial[c].push_back(symbol_q[c][7:0]);
        end
        if (partial[c].size() == 200) begin
          symbol_packet_t packet;
          packet.bytes    = partial[c];
          packet.optional = 1'b0;
          packet.dropped  = 1'b0;
          symbol_expected[c].push_back(packet);
          partial[c].delete();
          packets_made++;
        end
      end
    end

    carrier_enable <= enable_request;
    epoch_restart  <= restart_request && !rst;
    if (restart_request && !rst) epoch++;
    symbol_valid   <= '0;
    symbol_first   <= '0;
    for (int c = 0; c < 4; c++) begin
      if (rst || !enable_request[c] || (restart_request && !rst)) begin
        symbol_index[c] = 0;
        if (rst) symbol_wait[c] = 0;
      end
      if (streams_on[c] && enable_request[c]) begin
        if (symbol_wait[c] > 0) symbol_wait[c]--;
        else begin
          symbol_valid[c] <= 1'b1;
          symbol_first[c] <= symbol_index[c] == 0;
          symbol_i[c]     <= 12'($urandom);
          symbol_q[c]     <= 12'($urandom);
          symbol_count[c] <= next_count[c];
          symbol_epoch[c] <= epoch;
          next_count[c]  += 48'd8;
          symbol_index[c] = (symbol_index[c] + 1) % 64;
          symbol_wait[c]  = $urandom_range(spacing_min, spacing_max) - 1;
        end
      end
    end
    restart_request = 1'b0;
  end

  // A clk_dp reset discards the packets queued, though the one being sent
  // is completed
  always @(posedge rst)
    for (int c = 0; c < 4; c++)
      foreach (symbol_expected[c][k]) symbol_expected[c][k].optional = 1'b1;

  // --------------------------------------------------------------------------
  // Drops and buffer occupancy, from inside the link
  // --------------------------------------------------------------------------

  int      drops_seen = 0, drops_since_reset = 0, max_waiting = 0;
  realtime link_release = 0;
  logic    link_was_reset = 1'b0;

  always @(negedge rst_link) begin
    link_release   = $realtime;
    link_was_reset = 1'b1;
  end
  always @(posedge rst) drops_since_reset = 0;

  for (genvar c = 0; c < 4; c++) begin : monitor
    always @(posedge clk) begin
      if (dut.carrier[c].packets.drop) begin
        drops_seen++;
        drops_since_reset++;
        if (symbol_expected[c].size() == 0) fail("drop with no packet made");
        else symbol_expected[c][symbol_expected[c].size() - 1].dropped = 1'b1;
        // the buffer is full only while the link is held in reset and for
        // at most one packet time after the release
        if (!rst_link && !(link_was_reset && $realtime - link_release < 25000.0))
          fail($sformatf("carrier %0d packet dropped outside a link reset", c));
      end
      if (int'(dut.carrier[c].packets.waiting) > max_waiting && !rst_link && !link_reset)
        max_waiting = int'(dut.carrier[c].packets.waiting);
    end
  end

  // A word seen by the arbiter before a boundary goes out first
  int word_wait = 0, priority_checks = 0;

  always @(posedge clk_link) begin
    if (!rst_link && |dut.start[3:0]) begin
      priority_checks++;
      if (word_wait >= 1) fail("symbol packet started ahead of a waiting word");
    end
    word_wait = !rst_link && dut.word_pending ? word_wait + 1 : 0;
  end

  // First packet after a link reset, with symbols flowing
  int since_release = -1, first_after_release = 1000;

  always @(negedge rst_link) since_release = 0;

  always @(posedge clk_link)
    if (!rst_link && since_release >= 0) begin
      since_release++;
      if (link_fs && link_data !== 8'hFF) begin
        if (streams_on != 0 && since_release < first_after_release) first_after_release = since_release;
        since_release = -1;
      end
    end

  // --------------------------------------------------------------------------
  // Far end, symbol packets
  // --------------------------------------------------------------------------

  logic [7:0]  last_accepted [4][$];
  logic [3:0]  have_last = '0;
  logic [7:0]  last_epoch [4];
  logic [47:0] last_count [4];
  int          symbol_received = 0, symbol_repeats = 0, symbol_skipped = 0;
  int          symbol_last_byte = 0;
  event        symbol_last_seen;

  task automatic symbol_packet_done;
    int          c;
    logic [47:0] count;
    c = int'(current[0][1:0]);
    for (int b = 0; b < 6; b++) count = {count[39:0], current[2 + b]};
    -> symbol_last_seen;
    // a packet whose count is not above the last one accepted is a repeat
    if (have_last[c] && current[1] == last_epoch[c] && count <= last_count[c]) begin
      symbol_repeats++;
      if (!same(current, last_accepted[c])) fail($sformatf("carrier %0d repeat differs from the last packet", c));
      return;
    end
    while (symbol_expected[c].size() > 0 && (symbol_expected[c][0].optional || symbol_expected[c][0].dropped)
           && !same(symbol_expected[c][0].bytes, current)) begin
      void'(symbol_expected[c].pop_front());
      symbol_skipped++;
    end
    if (symbol_expected[c].size() == 0)
      fail($sformatf("unexpected symbol packet of carrier %0d", c));
    else if (!same(symbol_expected[c][0].bytes, current))
      fail($sformatf("carrier %0d symbol packet differs from the expected one, count %0d", c, count));
    else begin
      if (symbol_expected[c][0].dropped) fail("dropped packet arrived");
      void'(symbol_expected[c].pop_front());
    end
    symbol_received++;
    last_accepted[c] = current;
    have_last[c]     = 1'b1;
    last_epoch[c]    = current[1];
    last_count[c]    = count;
  endtask

  // Occupancy and gaps, from the packer's byte stream
  logic measuring = 1'b0;
  int   busy_bytes = 0, measured_cycles = 0, starts = 0, back_to_back = 0;

  always @(posedge clk_link)
    if (measuring && !rst_link) begin
      measured_cycles++;
      if (dut.byte_beat.valid) busy_bytes++;
      if (dut.go) begin
        starts++;
        if (dut.active) back_to_back++;
      end
    end

  // --------------------------------------------------------------------------
  // Producers
  // --------------------------------------------------------------------------

  int   word_percent = 30, status_percent = 3, burst_left = 0;
  int   sequence_number [4] = '{0, 0, 0, 0};
  logic producers_on = 1'b1;

  // The word producer keeps a word offered through a clk_dp reset, so that a
  // word is waiting in the first cycle after the release.
  always @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
      if (!word_valid && producers_on) begin
        word_valid          <= 1'b1;
        word_bytes          <= {8{$urandom}};
        word_bytes[247:240] <= 8'hD2;
        word_bytes[15:8]    <= 8'(sequence_number[2]);
        sequence_number[2]++;
      end
    end else begin
      if (word_valid && word_ready) word_valid <= 1'b0;
      if (status_valid && status_ready) status_valid <= 1'b0;
      if ((!word_valid || word_ready) && producers_on
          && ($urandom_range(0, 99) < word_percent || burst_left > 0)) begin
        int carrier;
        if (burst_left > 0) burst_left--;
        carrier = $urandom_range(0, 3);
        word_valid <= 1'b1;
        for (int i = 0; i < 31; i++) word_bytes[247 - 8*i -: 8] <= 8'($urandom);
        word_bytes[247:240] <= 8'hD0 + 8'(carrier);
        word_bytes[15:8]    <= 8'(sequence_number[carrier]);
        sequence_number[carrier]++;
      end
      if ((!status_valid || status_ready) && producers_on && $urandom_range(0, 999) < status_percent * 10) begin
        status_valid <= 1'b1;
        status_flags <= 8'($urandom_range(0, 31));
        status_epoch <= 8'($urandom);
        status_count <= {$urandom, $urandom};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The reset synchronizer holds a reset for at least two clock edges
  task automatic link_reset_pulse(input int length);
    rst_link = 1'b1;
    #(length);
    repeat (2) @(posedge clk_link);
    rst_link <= 1'b0;
  endtask

  task automatic dp_reset_pulse(input int length);
    rst = 1'b1;
    #(length);
    @(posedge clk);
    @(negedge clk) rst = 1'b0;
  endtask

  int first_ready_cycles;

  // A link that stops leaves the sequence waiting
  initial begin
    #20ms;
    $display("FAIL tb_acq_link, time-out with %0d errors", errors);
    $fatal(1);
  end
  int cut_at, cut_symbol;

  // LINK_DROPS counts exactly the drops seen inside the link
  task automatic check_drops(input string phase);
    #1000;
    if (link_drops != 32'(drops_since_reset))
      fail($sformatf("%s: LINK_DROPS %0d, %0d drops seen", phase, link_drops, drops_since_reset));
  endtask

  initial begin
    #1;
    rst      = 1'b1;
    rst_link = 1'b1;
    #200;
    @(posedge clk_link) rst_link <= 1'b0;
    #50;
    @(posedge clk) rst <= 1'b0;

    #1;
    if (check_chain[9] !== 8'hF4) fail($sformatf("CRC check value %02h", check_chain[9]));

    // Normal traffic
    #200000;
    if (received < 100) fail("too little traffic");

    // Link resets in mid-traffic
    for (int trial = 0; trial < 60; trial++) begin
      #($urandom_range(300, 6000));
      link_reset_pulse($urandom_range(5, 2000));
    end
    #20000;

    // clk_dp resets in mid-traffic, each followed by a word in its first cycle
    for (int trial = 0; trial < 30; trial++) begin
      #($urandom_range(300, 6000));
      dp_reset_pulse($urandom_range(5, 500));
      if (!word_valid) fail("producer idle after reset");
      first_ready_cycles = 0;
      while (!(word_valid && word_ready)) begin
        @(posedge clk);
        first_ready_cycles++;
      end
      if (first_ready_cycles > 200) fail("first word after reset waited too long");
    end
    #20000;

    // Both at once, and a link reset inside a clk_dp reset
    for (int trial = 0; trial < 10; trial++) begin
      #($urandom_range(300, 6000));
      fork
        dp_reset_pulse($urandom_range(5, 500));
        link_reset_pulse($urandom_range(5, 500));
      join
    end
    #20000;

    // Test mode with words waiting
    test_mode = 1'b1;
    #60000;
    if (!test_active) fail("test mode not reported");
    test_mode = 1'b0;
    #20000;
    if (test_active) fail("test mode still reported");
    if (test_frames < 10) fail("test counter not seen");

    // Test mode across a link reset
    test_mode = 1'b1;
    #10000;
    link_reset_pulse(300);
    #10000;
    test_mode = 1'b0;
    #10000;

    // Symbol packets of four carriers at 5 Msym/s, bursts of 16 words
    word_percent   = 0;
    status_percent = 0;
    #20000;
    enable_request = 4'hF;
    streams_on     = 4'hF;
    #30000;
    measuring = 1'b1;
    repeat (20) begin
      #100000;
      burst_left = 16;
    end
    #50000;
    measuring = 1'b0;
    $display("load: %0d packets made, link busy %0d of %0d cycles (%.1f %%), %0d of %0d starts back to back, at most %0d packets waiting",
             packets_made, busy_bytes, measured_cycles, 100.0 * busy_bytes / measured_cycles,
             back_to_back, starts, max_waiting);
    if (drops_seen != 0 || link_drops != 0) fail("packets dropped at the nominal load");
    if (back_to_back == 0) fail("no packets back to back");
    if (priority_checks < 100) fail("too few symbol packets");
    check_drops("nominal load");

    // Link resets in the middle of symbol packets
    for (int trial = 0; trial < 20; trial++) begin
      cut_at = $urandom_range(9, 198);
      wait (in_packet && current[0][7:4] == 4'hA && current.size() >= cut_at);
      link_reset_pulse($urandom_range(5, 3000));
      #($urandom_range(20000, 40000));
    end
    cut_symbol = truncated;

    // Link resets in bursts of decision words
    for (int trial = 0; trial < 10; trial++) begin
      burst_left = 16;
      cut_at = $urandom_range(2, 31);
      wait (in_packet && current[0][7:4] == 4'hD && current.size() >= cut_at);
      link_reset_pulse($urandom_range(5, 2000));
      #($urandom_range(20000, 40000));
    end

    // Link resets zero to three cycles after the last byte of a packet
    for (int trial = 0; trial < 12; trial++) begin
      @(symbol_last_seen);
      repeat (trial % 4) @(posedge clk_link);
      link_reset_pulse(100);
      #($urandom_range(15000, 30000));
    end
    $display("link resets: %0d packets cut, %0d symbol repeats dropped by the far end, first packet %0d cycles after a release",
             truncated, symbol_repeats, first_after_release);
    if (first_after_release > 10) fail("no packet in the first cycles after a link reset");
    if (symbol_repeats == 0) fail("no repeated symbol packet");
    check_drops("short link resets");

    // A long link reset fills the buffers, and the packets that complete
    // while they are full are dropped
    #($urandom_range(0, 12800));
    link_reset_pulse(250000);
    #600000;
    $display("long link reset: %0d packets dropped, LINK_DROPS %0d", drops_seen, link_drops);
    if (drops_seen == 0) fail("no drop in a long link reset");
    check_drops("long link reset");

    // clk_dp reset with packets queued behind a held link
    rst_link = 1'b1;
    #60000;
    dp_reset_pulse(300);
    #2000;
    @(posedge clk_link) rst_link <= 1'b0;
    #200000;
    check_drops("clk_dp reset with packets queued");

    // clk_dp resets while the link is busy, each followed by a first symbol
    // in the first cycle after the release
    for (int trial = 0; trial < 8; trial++) begin
      #($urandom_range(3000, 30000));
      dp_reset_pulse($urandom_range(5, 500));
      if (symbol_valid !== 4'hF || symbol_first !== 4'hF) fail("no first symbol offered at the clk_dp release");
    end
    #100000;

    // Disable, enable and epoch restarts in the middle of packets
    for (int trial = 0; trial < 8; trial++) begin
      #($urandom_range(3000, 30000));
      if (trial % 2 == 0) begin
        enable_request[trial % 4] = 1'b0;
        #($urandom_range(200, 3000));
        enable_request[trial % 4] = 1'b1;
      end else begin
        restart_request = 1'b1;
      end
    end
    #100000;

    // Drain
    streams_on   = '0;
    producers_on = 1'b0;
    #200000;
    foreach (expected[i]) if (!expected[i].optional) fail("accepted packet never arrived");
    for (int c = 0; c < 4; c++)
      foreach (symbol_expected[c][k])
        if (!symbol_expected[c][k].optional && !symbol_expected[c][k].dropped)
          fail($sformatf("carrier %0d symbol packet never arrived", c));
    check_drops("drain");
    $display("symbol packets: %0d made, %0d received, %0d dropped, %0d repeats, %0d skipped after clk_dp resets",
             packets_made, symbol_received, drops_seen, symbol_repeats, symbol_skipped);

    $display("accepted %0d words and %0d status, received %0d, repeats %0d, truncated %0d, discarded %0d",
             accepted_words, accepted_status, received, repeats, truncated, skipped);
    $display("test counter %0d bytes in %0d frames, %0d byte errors", test_bytes, test_frames, test_errors);
    if (test_errors != 0) fail("test counter errors");
    if (repeats == 0 || truncated == 0) fail("link resets did not cut a packet");
    if (errors != 0) begin
      $display("FAIL tb_acq_link, %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_acq_link");
    $finish;
  end

endmodule
