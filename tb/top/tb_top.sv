// ============================================================================
// tb_top.sv : Self-checking top-level testbench at the pins
// ============================================================================

module tb_top;

  // Delays computed at run time are intended throughout.
  /* verilator lint_off ZERODLY */

  timeunit 1ps;
  timeprecision 1ps;

  import tb_top_pkg::*;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic        ref_clk;
  logic        rst_n;
  logic        adc_clk;
  logic [11:0] adc_data;
  wire         link_clk;
  wire  [7:0]  link_data;
  wire         link_fs;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq_n;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;

  ehime_acq_top dut (
    .ref_clk     (ref_clk),
    .rst_n       (rst_n),
    .adc_clk     (adc_clk),
    .adc_data    (adc_data),
    .link_clk    (link_clk),
    .link_data   (link_data),
    .link_fs     (link_fs),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq_n       (irq_n),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // --------------------------------------------------------------------------
  // Check tally
  // --------------------------------------------------------------------------

  int passed;
  int failed;
  bit verbose;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      if (verbose)
        $display("%0t ps: pass %s", $realtime, what);
    end else begin
      failed++;
      $display("%0t ps: FAIL %s", $realtime, what);
    end
  endfunction

  function automatic void note(string what);
    $display("%0t ps: %s", $realtime, what);
  endfunction

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------

  string       case_dir;
  int unsigned seed;
  int          first_edge;
  int          first_edge_dp;
  real         wander_ps;
  real         wander_us;
  real         jitter_ps;
  int          stall_cycles;
  string       clock_event;
  real         clock_event_us;
  real         clock_error;
  bit          spi_bad_length;
  string       reset_domain;
  bit          link_test;
  int          corrupt_byte;
  real         latency_limit;
  real         tail_us;
  real         reset_low_ns;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [23:0]  adc_words [];
  logic [23:0]  adc_after [];
  longint       fault_info [string];
  int unsigned  config_address [$];
  int unsigned  config_value [$];
  logic [255:0] expected [4][$];
  int           carrier_rate [4];

  task automatic read_adc(string path, output logic [23:0] samples []);
    int          fd;
    int          fields;
    logic [23:0] word;
    logic [23:0] words [$];
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h\n", word);
      if (fields == 1)
        words.push_back(word);
      else if (!$feof(fd))
        $fatal(1, "%s: unparsed line after %0d samples", path, words.size());
    end
    $fclose(fd);
    samples = new [words.size()];
    foreach (words[index])
      samples[index] = words[index];
  endtask

  // key and hexadecimal value per line
  task automatic read_fault(string path);
    int     fd;
    int     fields;
    string  key;
    longint value;
    string  fault_keys [3] = '{"event", "fault_low", "fault_high"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%s %h\n", key, value);
      if (fields == 2)
        fault_info[key] = value;
      else if (!$feof(fd))
        $fatal(1, "%s: unparsed line after %0d keys", path, fault_info.num());
    end
    $fclose(fd);
    foreach (fault_keys[index])
      if (!fault_info.exists(fault_keys[index]))
        $fatal(1, "%s: no %s", path, fault_keys[index]);
  endtask

  task automatic read_config(string path);
    int          fd;
    int          fields;
    int unsigned address;
    int unsigned value;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h\n", address, value);
      if (fields == 2) begin
        config_address.push_back(address);
        config_value.push_back(value);
      end else if (!$feof(fd) || fields == 1)
        $fatal(1, "%s: unparsed line after %0d writes", path, config_address.size());
    end
    $fclose(fd);
  endtask

  task automatic read_expected(int carrier, string path);
    int           fd;
    int           fields;
    logic [255:0] word;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h\n", word);
      if (fields == 1)
        expected[carrier].push_back(word);
      else if (!$feof(fd))
        $fatal(1, "%s: unparsed line after %0d words", path, expected[carrier].size());
    end
    $fclose(fd);
  endtask

  // The rate of each carrier comes from the last write to its CTRL register.
  function automatic void find_rates();
    foreach (carrier_rate[carrier])
      carrier_rate[carrier] = 0;
    foreach (config_address[index])
      for (int carrier = 0; carrier < 4; carrier++)
        if (config_address[index] == REG_CARRIER + 16 * carrier)
          carrier_rate[carrier] = (config_value[index] >> 1) & 3;
  endfunction

  // --------------------------------------------------------------------------
  // Reference clock and chip reset
  // --------------------------------------------------------------------------

  // A value put in ref_late delays the next rising edge alone, and the edges
  // after it keep the nominal grid.
  realtime ref_late;

  initial begin
    ref_clk  = 1'b0;
    ref_late = 0.0;
    forever begin
      realtime late;
      #(REF_PERIOD / 2.0);
      late     = ref_late;
      ref_late = 0.0;
      if (late > 0.0)
        #(late);
      ref_clk = 1'b1;
      #(REF_PERIOD / 2.0 - late);
      ref_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // ADC source
  // --------------------------------------------------------------------------

  // Rising edge n of adc_clk (counted from 1 when the vector starts, across
  // clock stops) carries the I bits of sample n - adc_edge_offset and the
  // falling edge after it the Q bits. The data change half way between
  // edges, so they follow the clock through its wander, jitter, stalls and
  // frequency errors as a source-synchronous ADC does. After a release from
  // a clock fault the samples come from adc_after.txt, from count 0 on.
  bit          adc_run;
  bit          adc_active;
  bit          adc_after_on;
  longint      adc_edges;
  longint      adc_edge_offset;
  realtime     sample_time [];
  realtime     after_time [];
  longint      samples_sent;
  longint      stop_index;
  longint      event_edge;
  real         period_scale;
  bit          stall_pending;
  bit          adc_abort;
  int          stalls;
  real         stall_offset;
  real         widest_offset;
  realtime     last_edge_time;

  function automatic logic [23:0] adc_word(longint edge_number);
    longint index;
    index = edge_number - adc_edge_offset;
    if (adc_after_on)
      return (index < 0 || index >= longint'(adc_after.size())) ? '0 : adc_after[index];
    if (index < 0 || index >= longint'(adc_words.size()))
      return '0;
    return adc_words[index];
  endfunction

  function automatic longint source_size();
    return adc_after_on ? longint'(adc_after.size()) : longint'(adc_words.size());
  endfunction

  // The wander is a sine, so the clock never gains or loses cycles over a
  // period.
  function automatic real wander_at(realtime now);
    if (wander_ps == 0.0 || wander_us == 0.0)
      return 0.0;
    return wander_ps * $sin(2.0 * 3.14159265358979 * now / (wander_us * 1.0e6));
  endfunction

  function automatic real jitter_sample();
    if (jitter_ps == 0.0)
      return 0.0;
    return jitter_ps * (real'($urandom_range(20000, 0)) / 10000.0 - 1.0);
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  initial begin
    adc_clk       = 1'b0;
    adc_data      = '0;
    adc_active    = 1'b0;
    adc_after_on  = 1'b0;
    adc_edges     = 0;
    samples_sent  = 0;
    stop_index    = -1;
    event_edge    = -1;
    period_scale  = 1.0;
    stall_pending = 1'b0;
    stall_offset  = 0.0;
    stalls        = 0;
    widest_offset = 0.0;
    forever begin
      realtime nominal;
      realtime next_nominal;
      realtime rise_time;
      realtime fall_time;
      realtime next_rise;
      real     recovery;
      longint  index;

      wait (adc_run);
      adc_active = 1'b1;
      nominal    = $realtime + ADC_PERIOD;
      adc_data   = adc_word(adc_edges + 1)[23:12];
      next_rise  = nominal;

      while (adc_run) begin
        if (adc_edges + 1 == event_edge)
          start_clock_event();
        rise_time    = next_rise;
        next_nominal = nominal + ADC_PERIOD * period_scale;
        fall_time    = (nominal + next_nominal) / 2.0 + wander_at(nominal) + stall_offset + jitter_sample();

        // hold the clock for whole cycles, then recover the phase 2 % per cycle
        if (stall_pending) begin
          stall_pending = 1'b0;
          stalls++;
          stall_offset  = stall_offset + real'(stall_cycles) * ADC_PERIOD;
          fall_time     = fall_time + real'(stall_cycles) * ADC_PERIOD;
        end
        recovery     = (stall_offset > 0.02 * ADC_PERIOD) ? 0.02 * ADC_PERIOD : stall_offset;
        stall_offset = stall_offset - recovery;
        next_rise    = next_nominal + wander_at(next_nominal) + stall_offset + jitter_sample();

        if (fall_time - (nominal + next_nominal) / 2.0 > widest_offset)
          widest_offset = fall_time - (nominal + next_nominal) / 2.0;
        if ((nominal + next_nominal) / 2.0 - fall_time > widest_offset)
          widest_offset = (nominal + next_nominal) / 2.0 - fall_time;

        if (fall_time <= rise_time + 1000.0)
          fall_time = rise_time + 1000.0;
        if (next_rise <= fall_time + 1000.0)
          next_rise = fall_time + 1000.0;

        wait_until(rise_time);
        adc_clk = 1'b1;
        adc_edges++;
        last_edge_time = $realtime;

        wait_until((rise_time + fall_time) / 2.0);
        adc_data = adc_word(adc_edges)[11:0];

        wait_until(fall_time);
        adc_clk = 1'b0;
        index   = adc_edges - adc_edge_offset;
        if (index >= 0 && index < source_size()) begin
          if (adc_after_on)
            after_time[index] = $realtime;
          else
            sample_time[index] = $realtime;
          samples_sent = index + 1;
        end
        if (!adc_after_on && stop_index >= 0 && index == stop_index)
          adc_run = 1'b0;

        wait_until((fall_time + next_rise) / 2.0);
        adc_data = adc_word(adc_edges + 1)[23:12];
        nominal  = next_nominal;
      end

      adc_data   = '0;
      adc_active = 1'b0;
    end
  end

  // Stops the clock after the last sample of the vector, which is a clock
  // fault.
  task automatic send_vector(int edge_offset);
    adc_edge_offset = longint'(edge_offset);
    adc_edges       = 0;
    adc_after_on    = 1'b0;
    samples_sent    = 0;
    foreach (sample_time[index])
      sample_time[index] = 0.0;
    adc_abort       = 1'b0;
    adc_run         = 1'b1;
    wait (samples_sent == longint'(adc_words.size()) || adc_abort);
    adc_run = 1'b0;
    wait (!adc_active);
    expect_stop(!adc_abort);
  endtask

  // --------------------------------------------------------------------------
  // ADC FIFO writes and the first samples of an epoch
  // --------------------------------------------------------------------------

  // Writes since the write side last left reset, for the count of a fault
  // word. At a stop the count is also derived from the pins.
  longint fifo_writes;

  always @(posedge dut.clk_adc or posedge dut.core.adc_input.fifo.wr_in_reset)
    if (dut.core.adc_input.fifo.wr_in_reset)
      fifo_writes = 0;
    else if (dut.core.adc_input.fifo.write_accept)
      fifo_writes++;

  // The interface document defines count 0 from the edge that releases the
  // clk_adc reset, so the source takes adc_after.txt from the next edge on,
  // and the first two samples read in the new epoch are checked.
  bit      rebase_armed;
  realtime release_time;
  int      first_checks;
  int      new_epoch;

  always @(negedge dut.rst_adc)
    if (rebase_armed) begin
      rebase_armed    = 1'b0;
      adc_after_on    = 1'b1;
      adc_edge_offset = adc_edges + 1;
      samples_sent    = 0;
      release_time    = $realtime;
      first_checks    = 2;
    end

  always @(posedge dut.clk_dp)
    if (first_checks > 0 && dut.core.adc_input.sample_valid) begin
      check(dut.core.adc_input.sample_count == 48'(2 - first_checks)
            && {dut.core.adc_input.sample_i, dut.core.adc_input.sample_q} == adc_after[2 - first_checks]
            && int'(dut.core.adc_input.epoch) == new_epoch,
            $sformatf("sample %0d of the new epoch read as count %0d, epoch %0d, 0x%03x%03x, sent 0x%06x",
                      2 - first_checks, dut.core.adc_input.sample_count, dut.core.adc_input.epoch,
                      dut.core.adc_input.sample_i, dut.core.adc_input.sample_q, adc_after[2 - first_checks]));
      first_checks--;
    end

  // --------------------------------------------------------------------------
  // SPI host
  // --------------------------------------------------------------------------

  bit      spi_busy;
  realtime spi_last_rise;
  realtime spi_start_at;

  // Shifts bit_count bits of tx (MSB first) and returns what MISO gave at the
  // same rising edges. A bit count below the format cuts the transaction.
  task automatic spi_shift(input logic [7:0] tx [], input int bit_count, output logic [7:0] rx [],
                           input realtime cs_high = CS_HIGH_MIN);
    int byte_count;
    wait (!spi_busy);
    spi_busy   = 1'b1;
    byte_count = (bit_count + 7) / 8;
    rx         = new [byte_count];
    foreach (rx[index])
      rx[index] = '0;

    // a requested start never shortens the host timing of the interface
    wait_until(spi_last_rise + SPI_GAP - SPI_LEAD);
    wait_until(spi_start_at);
    spi_start_at = 0.0;
    spi_cs_n     = 1'b0;
    for (int bit_index = 0; bit_index < bit_count; bit_index++) begin
      spi_mosi = tx[bit_index / 8][7 - bit_index % 8];
      #(bit_index == 0 ? SPI_LEAD : SPI_HALF);
      spi_sclk = 1'b1;
      rx[bit_index / 8][7 - bit_index % 8] = spi_miso;
      spi_last_rise = $realtime;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_TAIL);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(cs_high);
    spi_busy = 1'b0;
  endtask

  logic [7:0] last_status;

  task automatic spi_read(input int unsigned address, output logic [31:0] value, input string what = "");
    logic [7:0] tx [];
    logic [7:0] rx [];
    tx = new [7];
    foreach (tx[index])
      tx[index] = '0;
    tx[0] = 8'h80 | 8'(address >> 8);
    tx[1] = 8'(address);
    spi_shift(tx, 56, rx);
    last_status = rx[0];
    value       = {rx[3], rx[4], rx[5], rx[6]};
    check(rx[0][7:4] == STATUS_MARKER, $sformatf("status marker 0x%02x on read of 0x%03x %s", rx[0], address, what));
  endtask

  task automatic spi_write(input int unsigned address, input logic [31:0] value, input string what = "");
    logic [7:0] tx [];
    logic [7:0] rx [];
    tx = new [6];
    tx[0] = 8'(address >> 8) & 8'h7f;
    tx[1] = 8'(address);
    tx[2] = value[31:24];
    tx[3] = value[23:16];
    tx[4] = value[15:8];
    tx[5] = value[7:0];
    spi_shift(tx, 48, rx);
    last_status = rx[0];
    check(rx[0][7:4] == STATUS_MARKER, $sformatf("status marker 0x%02x on write of 0x%03x %s", rx[0], address, what));
  endtask

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  task automatic configure(string what);
    logic [31:0] value;

    spi_read(REG_ID, value, what);
    check(value == ID_VALUE, $sformatf("ID reads 0x%08x %s", value, what));
    check(!last_status[STATUS_DP_RESET], $sformatf("status 0x%02x shows clk_dp out of reset %s", last_status, what));

    foreach (config_address[index])
      spi_write(config_address[index], config_value[index], what);

    // every register written reads back
    foreach (config_address[index]) begin
      spi_read(config_address[index], value, what);
      check(value == config_value[index],
            $sformatf("register 0x%03x reads 0x%08x, written 0x%08x %s", config_address[index], value,
                      config_value[index], what));
    end
  endtask

  // --------------------------------------------------------------------------
  // Link receiver
  // --------------------------------------------------------------------------

  // Packets are checked as they arrive, decision words against the model per
  // carrier and in order. A cut window marks where the testbench itself reset
  // the link, so a packet that overlaps it may be cut and must come again.
  logic [7:0]   packet [$];
  int           packet_length;
  realtime      packet_start;
  bit           in_test;
  logic [7:0]   test_expect;
  int           test_bytes;
  int           test_errors;
  bit           test_enabled;
  realtime      cut_start;
  realtime      cut_end;
  realtime      words_close;
  int           words_received [4];
  logic [255:0] last_word [4];
  realtime      last_word_end [4];
  int           byte_index;
  realtime      worst_latency;
  int           repeats;
  int           cut_packets;
  int           abort_bytes;
  int           epoch_words;
  event         word_midway;
  event         word_ended;

  `include "tb_top_symbols.svh"
  `include "tb_top_sdram.svh"
  `include "tb_top_race.svh"
  `include "tb_top_enable.svh"
  `include "tb_top_margin.svh"
  `include "tb_top_pass_reset.svh"

  function automatic int length_of(logic [7:0] kind);
    if (kind[7:4] == 4'hD && kind[3:2] == 2'b00) return DECISION_BYTES;
    if (kind == 8'hE0)                           return STATUS_BYTES;
    if (kind[7:4] == 4'hA && kind[3:2] == 2'b00) return SYMBOL_BYTES;
    return 0;
  endfunction

  function automatic bit overlaps_cut(realtime first, realtime last);
    return cut_end >= 0.0 && first <= cut_end && last >= cut_start;
  endfunction

  task automatic finish_decision(logic [7:0] bytes []);
    int           carrier;
    logic [255:0] word;
    logic [47:0]  first_count;
    logic [47:0]  first_step;
    bit           replayed;
    longint       last_count;
    realtime      header_end;
    realtime      latency;

    carrier = int'(bytes[0][1:0]);
    word    = '0;
    for (int index = 0; index < DECISION_BYTES; index++)
      word[255 - 8 * index -: 8] = bytes[index];
    replayed = expected[carrier].size() != 0 && sdram_replayed(expected[carrier][0]);

    // A link reset just after a word's last byte may send it again with the
    // same sequence number, and the receiver discards the copy.
    if (word == last_word[carrier] && last_word_end[carrier] > 0.0) begin
      if (cut_end >= 0.0 && cut_start >= last_word_end[carrier] - 200000.0 && cut_start <= packet_start) begin
        repeats++;
        note($sformatf("carrier %0d word sent again after the link reset, discarded", carrier));
      end else
        check(1'b0, $sformatf("carrier %0d word repeated with no link reset", carrier));
      return;
    end

    // words of one carrier and epoch in the order of their first-symbol
    // counts, compared modulo 2^48
    first_step = word[223 -: 48] - last_word[carrier][223 -: 48];
    if (last_word_end[carrier] > 0.0 && !replayed && !sdram_last_replayed[carrier])
      check(first_step != '0 && !first_step[47],
            $sformatf("carrier %0d decision word for first symbol %0d after the one for %0d", carrier,
                      word[223 -: 48], last_word[carrier][223 -: 48]));

    last_word[carrier]           = word;
    last_word_end[carrier]       = $realtime;
    sdram_last_replayed[carrier] = replayed;
    if (!replayed)
      note_decision_symbols(carrier, word[223 -: 48]);

    // every word of an epoch comes after that epoch's status word
    check(int'(bytes[3]) == link_epoch || replayed, $sformatf("carrier %0d decision word of epoch %0d after the status word of epoch %0d",
                                                  carrier, bytes[3], link_epoch));
    if (after_epoch >= 0 && int'(bytes[3]) == after_epoch && first_word_time[carrier] == 0.0 && !replayed)
      first_word_time[carrier] = $realtime;

    if (words_close >= 0.0 && packet_start > words_close) begin
      check(1'b0, $sformatf("carrier %0d decision word %s after its queue was cleared", carrier,
                            hex_bytes(bytes, DECISION_BYTES)));
      return;
    end

    words_received[carrier]++;
    if (expected[carrier].size() == 0) begin
      check(1'b0, $sformatf("carrier %0d extra decision word %s", carrier, hex_bytes(bytes, DECISION_BYTES)));
      return;
    end
    expected[carrier][0] = sdram_expected_word(word, expected[carrier][0]);
    check(word == expected[carrier][0],
          $sformatf("carrier %0d decision word %0d\n    got      %064x\n    expected %064x",
                    carrier, words_received[carrier] - 1, word, expected[carrier][0]));
    void'(expected[carrier].pop_front());
    if (replayed)
      return;

    // latency from the header's last sample at the ADC pins
    first_count = {bytes[4], bytes[5], bytes[6], bytes[7], bytes[8], bytes[9]};
    last_count  = longint'(first_count) + longint'(CHANNEL_DELAY[carrier_rate[carrier]])
                  + longint'(WINDOW_LAST * DECIMATION[carrier_rate[carrier]]);
    if (after_epoch >= 0 && int'(bytes[3]) == after_epoch)
      header_end = (last_count < longint'(after_time.size())) ? after_time[last_count] : 0.0;
    else
      header_end = (last_count < longint'(sample_time.size())) ? sample_time[last_count] : 0.0;
    if (header_end == 0.0) begin
      check(1'b0, $sformatf("carrier %0d decision word before its header's last sample %0d was sent", carrier, last_count));
      return;
    end
    latency = $realtime - header_end;
    if (latency > worst_latency)
      worst_latency = latency;
    check(latency <= latency_limit,
          $sformatf("carrier %0d decision latency %.1f us from sample %0d", carrier, latency / 1.0e6, last_count));
  endtask

  // Status words against the clock events that the testbench caused, in
  // order. A fault word's count must lie in the expected range.
  typedef struct {
    logic [7:0] flags;
    int         epoch;
    longint     count_low;
    longint     count_high;
  } status_expect_t;

  status_expect_t status_expected [$];
  int             status_sequence;
  int             link_epoch;
  int             after_epoch;
  realtime        first_word_time [4];
  longint         fault_count;
  int             fault_words;
  int             current_epoch;
  logic [31:0]    irq_expected;
  bit             irq_enabled;
  longint         stop_count;

  function automatic void expect_status(logic [7:0] flags, int epoch, longint count_low, longint count_high);
    status_expect_t item;
    item.flags      = flags;
    item.epoch      = epoch;
    item.count_low  = count_low;
    item.count_high = count_high;
    status_expected.push_back(item);
  endfunction

  task automatic finish_status(logic [7:0] bytes []);
    status_expect_t item;
    logic [47:0]    count;
    string          text;

    text  = hex_bytes(bytes, STATUS_BYTES);
    count = {bytes[3], bytes[4], bytes[5], bytes[6], bytes[7], bytes[8]};
    check({bytes[9], bytes[10], bytes[11], bytes[12], bytes[13]} == '0, $sformatf("status word %s, bytes 9 to 13 zero", text));
    check(int'(bytes[14]) == status_sequence, $sformatf("status word %s, sequence number %0d", text, status_sequence));
    status_sequence = (int'(bytes[14]) + 1) % 256;
    if (status_expected.size() == 0) begin
      check(1'b0, $sformatf("status word %s with no clock event", text));
      return;
    end
    item = status_expected.pop_front();
    check(bytes[1] == item.flags && int'(bytes[2]) == item.epoch
          && longint'(count) >= item.count_low && longint'(count) <= item.count_high,
          $sformatf("status word %s, expected flags 0x%02x, epoch %0d, count %0d to %0d", text, item.flags,
                    item.epoch, item.count_low, item.count_high));
    if (bytes[1][0]) begin
      fault_words++;
      fault_count = longint'(count);
      note($sformatf("fault status word, flags 0x%02x, epoch %0d, count %0d", bytes[1], bytes[2], count));
    end

    // A new epoch restarts the sequence numbers, so the far end forgets the
    // last word of every carrier. Every word of the old epoch is sent first.
    if (bytes[1][4]) begin
      epoch_words++;
      link_epoch = int'(bytes[2]);
      foreach (last_word[carrier]) begin
        last_word[carrier]     = '0;
        last_word_end[carrier] = 0.0;
        if (expected[carrier].size() != 0 && !sdram_replayed(expected[carrier][0]))
          check(int'(expected[carrier][0][231:224]) >= link_epoch,
                $sformatf("status word of epoch %0d before carrier %0d's decision word of epoch %0d", link_epoch,
                          carrier, expected[carrier][0][231:224]));
      end
    end
  endtask

  task automatic finish_packet();
    logic [7:0] bytes [];
    logic [7:0] crc;
    int         length;

    length = packet.size();
    bytes  = new [length];
    foreach (packet[index])
      bytes[index] = packet[index];

    crc = (length == SYMBOL_BYTES) ? 8'h00 : crc8(bytes, length - 1);
    if (length != SYMBOL_BYTES && crc != bytes[length - 1] && overlaps_cut(packet_start, $realtime)) begin
      cut_packets++;
      note($sformatf("packet %s cut by the link reset", hex_bytes(bytes, length)));
      return;
    end
    link_packet_done(bytes);

    case (length)
      DECISION_BYTES: begin
        check(crc == bytes[length - 1], $sformatf("decision word CRC 0x%02x, computed 0x%02x, word %s",
                                                  bytes[length - 1], crc, hex_bytes(bytes, length)));
        if (crc == bytes[length - 1])
          finish_decision(bytes);
        else if (expected[bytes[0][1:0]].size() != 0)
          void'(expected[bytes[0][1:0]].pop_front());
      end
      STATUS_BYTES: begin
        check(crc == bytes[length - 1], $sformatf("status word CRC 0x%02x, computed 0x%02x, word %s",
                                                  bytes[length - 1], crc, hex_bytes(bytes, length)));
        if (crc == bytes[length - 1])
          finish_status(bytes);
      end
      SYMBOL_BYTES:
        finish_symbol_packet(bytes);
      default:
        check(1'b0, $sformatf("packet type 0x%02x of %0d bytes", bytes[0], length));
    endcase
  endtask

  task automatic abandon_packet();
    if (overlaps_cut(packet_start, $realtime)) begin
      cut_packets++;
      note($sformatf("packet type 0x%02x cut by the link reset after %0d bytes", packet[0], packet.size()));
    end else
      check(1'b0, $sformatf("packet type 0x%02x cut after %0d of %0d bytes", packet[0], packet.size(), packet_length));
    packet.delete();
    packet_length = 0;
  endtask

  always @(posedge link_clk) begin
    logic [7:0] data;
    logic       frame;

    data  = link_data;
    frame = link_fs;
    if (frame || data != 8'h00)
      byte_index++;
    if (corrupt_byte > 0 && byte_index == corrupt_byte && (frame || data != 8'h00))
      data = data ^ 8'h10;
    data = link_error_flip(data);

    // test counter, entered on a strobe with byte 0x00 and left after 0xFF
    if (in_test) begin
      if (test_expect == 8'h00 && !(frame && data == 8'h00)) begin
        in_test = 1'b0;
      end else begin
        test_bytes++;
        if (data != test_expect || frame != (test_expect == 8'h00))
          test_errors++;
        test_expect = test_expect + 1'b1;
      end
    end

    // abort marker of a link reset: a packet in progress is discarded
    if (frame && data == 8'hFF) begin
      abort_bytes++;
      if (packet_length != 0)
        abandon_packet();
      in_test = 1'b0;
    end else if (!in_test) begin
      if (packet_length != 0 && frame)
        abandon_packet();

      if (packet_length != 0) begin
        packet.push_back(data);
        if (packet_length == DECISION_BYTES && packet.size() == 10)
          -> word_midway;
        if (packet_length == SYMBOL_BYTES && packet.size() == SYMBOL_BYTES / 2)
          -> symbol_midway;
        if (packet.size() == packet_length) begin
          finish_packet();
          packet.delete();
          packet_length = 0;
          -> word_ended;
        end
      end else if (frame && data == 8'h00) begin
        check(test_enabled, "link test counter while LINK_TEST is 0");
        in_test     = 1'b1;
        test_bytes++;
        test_expect = 8'h01;
      end else if (frame) begin
        packet_length = length_of(data);
        packet_start  = $realtime;
        if (packet_length == 0)
          check(1'b0, $sformatf("packet of unknown type 0x%02x", data));
        else
          packet.push_back(data);
      end else if (data != 8'h00) begin
        check(1'b0, $sformatf("byte 0x%02x between packets", data));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Wait for the words due
  // --------------------------------------------------------------------------

  function automatic int words_outstanding();
    int total;
    total = 0;
    foreach (expected[carrier])
      total += expected[carrier].size();
    return total;
  endfunction

  task automatic wait_words(realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while ((words_outstanding() != 0 || symbols_outstanding() != 0) && $realtime < deadline)
      #(1.0e6);
  endtask

  task automatic report_missing(string what);
    foreach (expected[carrier])
      while (expected[carrier].size() != 0) begin
        check(1'b0, $sformatf("carrier %0d decision word missing %s: %064x", carrier, what, expected[carrier][0]));
        void'(expected[carrier].pop_front());
      end
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  `include "tb_top_scenarios.svh"
  `include "tb_top_pll.svh"
  `include "tb_top_watermarks.svh"
  `include "tb_top_defaults.svh"

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    realtime timeout;

    passed = 0;
    failed = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=<directory>");
    if (!$value$plusargs("seed=%d", seed))            seed = 1;
    if (!$value$plusargs("adc_first_edge=%d", first_edge))       first_edge = 3;
    if (!$value$plusargs("adc_first_edge_dp=%d", first_edge_dp)) first_edge_dp = 3;
    if (!$value$plusargs("adc_wander_ps=%f", wander_ps))         wander_ps = 0.0;
    if (!$value$plusargs("adc_wander_us=%f", wander_us))         wander_us = 0.0;
    if (!$value$plusargs("adc_jitter_ps=%f", jitter_ps))         jitter_ps = 0.0;
    if (!$value$plusargs("adc_stall_cycles=%d", stall_cycles))   stall_cycles = 0;
    if (!$value$plusargs("clock_event=%s", clock_event))         clock_event = "";
    if (!$value$plusargs("clock_event_us=%f", clock_event_us))   clock_event_us = 20.0;
    if (!$value$plusargs("clock_error=%f", clock_error))         clock_error = 0.0;
    if (!$value$plusargs("reset_domain=%s", reset_domain))       reset_domain = "";
    if (!$value$plusargs("corrupt_byte=%d", corrupt_byte))       corrupt_byte = 0;
    if (!$value$plusargs("latency_limit_us=%f", latency_limit))  latency_limit = LATENCY_MAX / 1.0e6;
    if (!$value$plusargs("tail_us=%f", tail_us))                 tail_us = 1200.0;
    if (!$value$plusargs("reset_low_ns=%f", reset_low_ns))       reset_low_ns = 1000.0;
    latency_limit  = latency_limit * 1.0e6;
    if (reset_domain == "adc")
      clock_event = "adc_reset";
    spi_bad_length = $test$plusargs("spi_bad_length");
    link_test      = $test$plusargs("link_test");
    void'($urandom(seed));

    read_adc({case_dir, "/adc.txt"}, adc_words);
    if (clock_event != "") begin
      read_adc({case_dir, "/adc_after.txt"}, adc_after);
      read_fault({case_dir, "/fault.txt"});
    end
    read_config({case_dir, "/config.txt"});
    read_toggle({case_dir, "/toggle.txt"});
    for (int carrier = 0; carrier < 4; carrier++) begin
      read_expected(carrier, $sformatf("%s/expected_c%0d.txt", case_dir, carrier));
      read_expected_symbols(carrier, $sformatf("%s/expected_sym_c%0d.txt", case_dir, carrier));
    end
    find_rates();
    sample_time = new [adc_words.size()];
    after_time  = new [adc_after.size()];
    note($sformatf("case %s: %0d samples, %0d config writes, words %0d %0d %0d %0d", case_dir,
                   adc_words.size(), config_address.size(), expected[0].size(), expected[1].size(),
                   expected[2].size(), expected[3].size()));

    // watchdog over the whole run
    timeout = real'(adc_words.size()) * ADC_PERIOD * (reset_domain == "dp" || $test$plusargs("sdram=resets") ? 2.2 : 1.1) + 6.0e9;
    if (clock_event != "")
      timeout += real'(adc_after.size()) * ADC_PERIOD * 1.1 + clock_event_us * 1.0e6 + 3.0e9;
    fork
      begin
        #(timeout);
        check(1'b0, $sformatf("run still going after %.0f us", timeout / 1.0e6));
        finish_run();
      end
    join_none

    spi_sclk      = 1'b0;
    spi_cs_n      = 1'b0;
    spi_mosi      = 1'b0;
    rst_n         = 1'b1;
    spi_busy      = 1'b0;
    spi_last_rise = 0.0;
    spi_start_at  = 0.0;
    adc_run       = 1'b0;
    cut_start     = -1.0;
    cut_end       = -1.0;
    words_close   = -1.0;
    worst_latency = 0.0;
    link_epoch        = 0;
    after_epoch       = -1;
    status_sequence   = 0;
    current_epoch     = 0;
    irq_expected      = 0;
    pll_loss_expected = 0;
    expect_status(FLAG_EPOCH, 0, 0, 0);

    // Power-up. The pins start from the opposite level so that the first
    // asynchronous resets see an edge in simulation, as they see a level in
    // the device.
    #(1000.0);
    spi_cs_n = 1'b1;
    #(1000.0);
    rst_n = 1'b0;
    #(reset_low_ns * 1000.0);
    rst_n = 1'b1;
    #(20.0e6);

    if (pll_repeat)
      pll_repeat_checks();
    if (defaults_run) begin
      register_defaults_checks();
    end else begin
      configure("after chip reset");
      arm_irq("after chip reset");
      if (reset_domain == "dp") begin
        scenario_dp_reset();
      end else begin
        sdram_prepare();
        scenario_busy = 1'b1;
        sdram_busy    = 1'b1;
        fork
          scenario_traffic();
          sdram_traffic();
        join_none
        if (clock_event != "")
          send_fault_vector();
        else
          send_vector(first_edge);
        note($sformatf("vector sent, %0d samples", samples_sent));
        wait_words(tail_us * 1.0e6);
        wait (!scenario_busy && !sdram_busy);
      end
      wait_status(2.0e9);
      report_missing("at the end");
      report_missing_symbols("at the end");
      check_payload_symbols();
      check_counters();
      sdram_final_checks();
    end
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Counters against what the link carried
  // --------------------------------------------------------------------------

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] settled;
    logic [31:0] locks [4];
    logic [31:0] decided;

    // Windows still queued when the vector ends can be decided while the
    // counters are read, so they are read only after DECISIONS has held
    // still for 200 us, longer than one window's test at K = 36, and until
    // it holds still across the reads.
    for (int attempt = 0; attempt < 8; attempt++) begin
      spi_read(REG_DECISIONS, value, "at the end");
      #(200.0e6);
      spi_read(REG_DECISIONS, settled, "at the end");
      if (value != settled)
        continue;
      decided = '0;
      for (int carrier = 0; carrier < 4; carrier++) begin
        spi_read(REG_CARRIER + 32'h10 * carrier + CARRIER_LOCKS, locks[carrier], "at the end");
        spi_read(REG_CARRIER + 32'h10 * carrier + CARRIER_REJECTS, value, "at the end");
        decided += locks[carrier] + value;
      end
      spi_read(REG_DECISIONS, value, "at the end");
      if (value == settled)
        break;
    end
    check(value == settled, "DECISIONS still changing at the end");
    check(value == decided, $sformatf("DECISIONS %0d, LOCKS and REJECTS add to %0d", value, decided));
    for (int carrier = 0; carrier < 4; carrier++)
      check(locks[carrier] == words_received[carrier],
            $sformatf("carrier %0d LOCKS %0d, %0d decision words received", carrier, locks[carrier],
                      words_received[carrier]));
    spi_read(REG_LATE, value, "at the end");
    check(value == 0, $sformatf("LATE_DECISIONS %0d", value));
    for (int carrier = 0; carrier < 4; carrier++) begin
      spi_read(REG_CARRIER + 32'h10 * carrier + CARRIER_LATE, value, "at the end");
      check(value == 0, $sformatf("carrier %0d LATE %0d", carrier, value));
    end
`ifndef NETLIST_SIM
    check(race_verdicts > 0 && race_late == 0 && race_owed.size() == 0,
          $sformatf("%0d release verdicts, %0d late, %0d decision words still owed", race_verdicts, race_late,
                    race_owed.size()));
`endif
    spi_read(REG_LINK_DROPS, value, "at the end");
    check(value == symbol_drops_seen(),
          $sformatf("LINK_DROPS %0d, %0d symbol packets missing at the far end", value, symbol_drops_seen()));
    if (symbols_expected_total > 0)
      check(symbols_received[0] + symbols_received[1] + symbols_received[2] + symbols_received[3] > 0,
            "symbol packets received");
    spi_read(REG_VERSION, value, "at the end");
    check(value == VERSION_VALUE, $sformatf("VERSION 0x%08x", value));
    spi_read(REG_IRQ_STATUS, value, "at the end");
    check(value == irq_expected, $sformatf("IRQ_STATUS 0x%08x, expected 0x%08x", value, irq_expected));
    check(irq_n == !(irq_enabled && irq_expected != 0), $sformatf("irq_n %b at the end", irq_n));
    spi_read(REG_STATUS, value, "at the end");
    check((value & (STATUS_CLOCK_FAULT | STATUS_SLIP)) == STATUS_CLOCK_FAULT,
          $sformatf("STATUS 0x%08x shows the clock fault of the stopped clock and no slip", value));
    check((value & (STATUS_PLL_A_LOCKED | STATUS_PLL_B_LOCKED)) == (STATUS_PLL_A_LOCKED | STATUS_PLL_B_LOCKED),
          $sformatf("STATUS 0x%08x shows both PLLs locked at the end", value));
    spi_read(REG_PLL_LOSS, value, "at the end");
    check(value == pll_loss_expected, $sformatf("PLL_LOSS 0x%08x at the end, expected 0x%08x", value, pll_loss_expected));
    spi_read(REG_EPOCH, value, "at the end");
    check(int'(value) == current_epoch, $sformatf("EPOCH %0d, expected %0d", value, current_epoch));
    spi_read(REG_COUNT_LO, value, "at the end");
    check(longint'(value) == stop_count, $sformatf("COUNT_LO %0d, %0d samples written before the stop", value, stop_count));
    spi_read(REG_COUNT_HI, value, "at the end");
    check(value == 0, $sformatf("COUNT_HI 0x%08x", value));
    if (fault_info.exists("locks_c0"))
      for (int carrier = 0; carrier < 4; carrier++) begin
        spi_read(REG_CARRIER + 32'h10 * carrier + CARRIER_REJECTS, value, "at the end");
        check(longint'(value) == fault_info[$sformatf("rejects_c%0d", carrier)] &&
              longint'(locks[carrier]) == fault_info[$sformatf("locks_c%0d", carrier)],
              $sformatf("carrier %0d LOCKS %0d and REJECTS %0d, the model has %0d and %0d", carrier, locks[carrier],
                        value, fault_info[$sformatf("locks_c%0d", carrier)], fault_info[$sformatf("rejects_c%0d", carrier)]));
      end
    spi_read(REG_BIN_SPACING, value, "at the end");
    spi_read(REG_SDRAM_DQ, value, "at the end");
  endtask

  task automatic finish_run();
    if (widest_offset > 0.0)
      note($sformatf("ADC clock: widest phase offset %.0f ps, %0d stalls", widest_offset, stalls));
    if (worst_latency > 0.0)
      note($sformatf("worst decision latency %.1f us", worst_latency / 1.0e6));
    if (cut_packets > 0 || repeats > 0)
      note($sformatf("link resets: %0d packets cut, %0d repeated words discarded", cut_packets, repeats));
    if (test_enabled || test_bytes > 0)
      note($sformatf("link test: %0d bytes, %0d errors", test_bytes, test_errors));
    report_release_margin();
    report_clock();
    report_link_load();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "top-level testbench failed");
    $finish;
  endtask

endmodule
