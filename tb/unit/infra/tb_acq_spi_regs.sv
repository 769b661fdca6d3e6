// ============================================================================
// tb_acq_spi_regs.sv : SPI transactions, register map and resets
// ============================================================================

`timescale 1ns/1ps

module tb_acq_spi_regs;

  localparam int CARRIERS = 4;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic          spi_sclk = 1'b0, spi_cs_n = 1'b0, spi_mosi = 1'b0;
  wire           spi_miso;
  logic          core_spi_sclk, core_spi_cs_n, core_spi_mosi, core_spi_miso;
  logic          ref_clk = 1'b0, rst_n = 1'b1, rst_chip;
  logic          clk = 1'b0, rst = 1'b0;
  logic          request_write, request_read;
  logic [14:0]   request_address;
  logic [31:0]   request_data, read_data;
  logic          irq, irq_pending;
  logic          clock_fault = 1'b0;

  logic                         link_test;
  logic [CARRIERS-1:0]          carrier_enable;
  logic [CARRIERS-1:0]          carrier_enable_next;
  logic [CARRIERS-1:0][1:0]     carrier_rate;
  logic [CARRIERS-1:0][31:0]    carrier_ftw;
  logic [CARRIERS-1:0][15:0]    agc_target, agc_gain, sof_threshold;
  logic [5:0]                   num_codewords;
  logic [3:0]                   dump_log2;
  logic [23:0]                  bin_spacing;
  logic [15:0]                  hdr_threshold;
  logic [CARRIERS-1:0][31:0]    count_candidates, count_drops, count_merges, count_overlaps,
                                count_locks, count_rejects, count_late, count_locks_ignored;
  logic [31:0]                  count_decisions, count_late_decisions, count_link_drops;
  logic                         sample_valid = 1'b0, epoch_restart = 1'b0;
  logic [47:0]                  sample_count = '0;
  logic [7:0]                   epoch = 8'd5;
  logic                         slip = 1'b0, link_reset = 1'b0, link_test_active = 1'b0;
  logic                         event_clock_fault = 1'b0, event_epoch_start = 1'b0;
  logic                         pll_a_locked = 1'b0, pll_b_locked = 1'b0;

  // SDRAM capture and replay, idle
  logic                         capture_enable, replay_start, replay_stop, host_go, host_write;
  logic                         seam_latch;
  logic [1:0]                   capture_carrier;
  logic [31:0]                  replay_start_page;
  logic [23:0]                  host_address;
  logic [15:0]                  host_wdata;
  logic [6:0]                   seam_index;
  logic [4:0]                   sdram_status = '0;
  logic [31:0]                  capture_front = '0, capture_overruns = '0, seam_head = '0, seam_drops = '0;
  logic [5:0]                   replay_status = '0;
  logic [31:0]                  replay_page = '0, replay_seams = '0;
  logic                         replay_done = 1'b0, host_busy = 1'b0, host_aborted = 1'b0;
  logic [15:0]                  host_rdata = '0;
  logic [47:0]                  seam_count = '0;
  logic [31:0]                  seam_start = '0, seam_end = '0, seam_info = '0;

  // The pins pass through the I/O ring as on the board: MOSI through the
  // rising-edge input register, MISO from the SPI unit's own register through
  // the tristate buffer, and the reset pin through its register on the
  // reference. Only clk_dp comes from the testbench, so that it can drift.
  wire  [15:0]   sdram_pins;
  logic [15:0]   sdram_dq;

  pulldown (spi_miso);

  acq_io ring (
    .adc_clk           (1'b0),
    .adc_data          (12'd0),
    .link_clk          (),
    .link_data         (),
    .link_fs           (),
    .sdram_clk         (),
    .sdram_cke         (),
    .sdram_cs_n        (),
    .sdram_ras_n       (),
    .sdram_cas_n       (),
    .sdram_we_n        (),
    .sdram_a           (),
    .sdram_ba          (),
    .sdram_dqm         (),
    .sdram_dq          (sdram_pins),
    .ref_clk           (ref_clk),
    .rst_n             (rst_n),
    .spi_sclk          (spi_sclk),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .irq_n             (),
    .clk_adc           (),
    .clk_dp            (),
    .clk_sdram         (),
    .clk_link          (),
    .pll_a_locked      (),
    .pll_b_locked      (),
    .adc_hold          (1'b0),
    .rst_adc           (),
    .rst_dp            (),
    .rst_sdram         (),
    .rst_link          (),
    .rst_chip          (rst_chip),
    .adc_i             (),
    .adc_q             (),
    .core_link_data    (8'd0),
    .core_link_fs      (1'b0),
    .core_spi_sclk     (core_spi_sclk),
    .core_spi_cs_n     (core_spi_cs_n),
    .core_spi_mosi     (core_spi_mosi),
    .core_spi_miso     (core_spi_miso),
    .core_irq          (irq),
    .core_sdram_cke    (1'b0),
    .core_sdram_cs_n   (1'b1),
    .core_sdram_ras_n  (1'b1),
    .core_sdram_cas_n  (1'b1),
    .core_sdram_we_n   (1'b1),
    .core_sdram_a      (13'd0),
    .core_sdram_ba     (2'd0),
    .core_sdram_dqm    (2'b11),
    .core_sdram_dq_out (16'd0),
    .core_sdram_dq_oe  (1'b0),
    .core_sdram_dq_in  (sdram_dq)
  );

  acq_spi spi (
    .spi_sclk        (core_spi_sclk),
    .spi_cs_n        (core_spi_cs_n),
    .spi_mosi        (core_spi_mosi),
    .spi_miso        (core_spi_miso),
    .rst_chip,
    .clk, .rst, .clock_fault, .irq_pending,
    .request_write, .request_read, .request_address, .request_data, .read_data
  );

  acq_regs regs (.*);

  // --------------------------------------------------------------------------
  // clk_dp, 80 MHz with a drifting phase
  // --------------------------------------------------------------------------

  real dp_half = 6.25;
  bit  steady  = 1'b0;

  always #(dp_half) clk = !clk;
  always #20 ref_clk = !ref_clk;
  always #997 dp_half = steady ? 6.25 : 6.25 * (1.0 + ($urandom_range(0, 200) - 100.0) / 1.0e4);

  // --------------------------------------------------------------------------
  // Counter inputs, each with its own value
  // --------------------------------------------------------------------------

  logic [31:0] running = '0;

  always_comb
    for (int c = 0; c < CARRIERS; c++) begin
      count_candidates[c] = 32'h1000_0004 + 32'(c) * 16;
      count_drops[c]      = 32'h1000_0005 + 32'(c) * 16;
      count_merges[c]     = 32'h1000_0006 + 32'(c) * 16;
      count_overlaps[c]   = 32'h1000_0007 + 32'(c) * 16;
      count_locks[c]      = 32'h1000_0008 + 32'(c) * 16;
      count_rejects[c]    = 32'h1000_0009 + 32'(c) * 16;
      count_late[c]       = (c == 3) ? running : 32'h1000_000A + 32'(c) * 16;
      count_locks_ignored[c] = 32'h1000_000B + 32'(c) * 16;
    end

  assign count_decisions      = 32'h2000_0014;
  assign count_late_decisions = 32'h2000_0015;
  assign count_link_drops     = 32'h2000_0016;

  // --------------------------------------------------------------------------
  // Host side
  // --------------------------------------------------------------------------

  // Host timing at the limits of the interface document, with SCLK at 25 MHz
  // and an even duty cycle. The gap runs from the last falling SCLK edge to
  // the first falling edge of the next transaction.
  real sclk_half  = 20.0;
  real lead       = 20.0;
  real lag        = 10.0;
  real gap        = 120.0;
  real host_delay = 1.0;
  int  errors     = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 40) $display("%0t ERROR %s", $time, text);
  endtask

  function automatic logic mosi_bit(input logic [7:0] tx [], input int k);
    return (k / 8 < tx.size()) ? tx[k / 8][7 - k % 8] : 1'b0;
  endfunction

  // Clocks the given bytes out, stopping after the given number of bits. MOSI
  // changes a host output delay after each falling edge, and MISO is read
  // from the pin at each rising edge.
  task automatic transfer(input logic [7:0] tx [], input int edges, output logic [7:0] rx []);
    rx = new[tx.size()];
    foreach (rx[i]) rx[i] = '0;
    if (spi_miso !== 1'b0) fail("MISO driven while deselected");
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bit(tx, 0);
    #(lead);
    for (int k = 0; k < edges; k++) begin
      if (k > 0) #(sclk_half);
      spi_sclk = 1'b1;
      if (k / 8 < tx.size()) rx[k / 8][7 - k % 8] = spi_miso;
      #(sclk_half);
      spi_sclk = 1'b0;
      spi_mosi <= #(host_delay) mosi_bit(tx, k + 1);
    end
    #(lag);
    spi_cs_n = 1'b1;
    #(gap - lag - lead - sclk_half);
  endtask

  logic [7:0] last_status;

  task automatic check_status(input logic [7:0] status);
    if (status[7:4] !== 4'hA) fail($sformatf("status marker %02h", status));
    last_status = status;
  endtask

  task automatic write_register(input logic [14:0] address, input logic [31:0] value,
                                input int edges = 48);
    logic [7:0] tx [], rx [];
    tx = new[6];
    tx[0] = {1'b0, address[14:8]};
    tx[1] = address[7:0];
    tx[2] = value[31:24];
    tx[3] = value[23:16];
    tx[4] = value[15:8];
    tx[5] = value[7:0];
    transfer(tx, edges, rx);
    check_status(rx[0]);
    for (int i = 1; i < 6; i++)
      if (edges >= 8 * (i + 1) && rx[i] !== 8'h00) fail($sformatf("write byte %0d returned %02h", i, rx[i]));
  endtask

  task automatic read_register(input logic [14:0] address, output logic [31:0] value,
                               input int length = 7, input int edges = -1);
    logic [7:0] tx [], rx [];
    tx = new[length];
    foreach (tx[i]) tx[i] = 8'($urandom);
    tx[0] = {1'b1, address[14:8]};
    tx[1] = address[7:0];
    transfer(tx, edges < 0 ? 8 * length : edges, rx);
    check_status(rx[0]);
    if (rx[1] !== 8'h00 || rx[2] !== 8'h00) fail("nonzero byte before read data");
    value = {rx[3], rx[4], rx[5], rx[6]};
    for (int i = 7; i < length; i++)
      if (rx[i] !== 8'h00) fail($sformatf("extra byte %0d returned %02h", i, rx[i]));
  endtask

  task automatic expect_register(input logic [14:0] address, input logic [31:0] value);
    logic [31:0] got;
    read_register(address, got);
    if (got !== value) fail($sformatf("register %03h read %08h expected %08h", address, got, value));
  endtask

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  logic [31:0] expected [logic [14:0]];

  function automatic logic [14:0] carrier_address(input int c, input int offset);
    return 15'(32'h20 + 32'h10 * c + offset);
  endfunction

  task automatic model_defaults;
    expected.delete();
    expected[15'h000] = 32'h4541_4351;
    expected[15'h001] = 32'h0001_0003;
    expected[15'h002] = 0;
    expected[15'h004] = 0;
    expected[15'h005] = 32'(epoch);
    expected[15'h007] = 0;
    expected[15'h010] = acq_pkg::CODE_WORDS;
    expected[15'h011] = acq_pkg::DUMP_LOG2_DEFAULT;
    expected[15'h012] = acq_pkg::BIN_SPACING_DEFAULT;
    expected[15'h013] = acq_pkg::HEADER_THRESHOLD_DEFAULT;
    expected[15'h014] = count_decisions;
    expected[15'h015] = count_late_decisions;
    expected[15'h016] = count_link_drops;
    for (int c = 0; c < CARRIERS; c++) begin
      expected[carrier_address(c, 0)] = 0;
      expected[carrier_address(c, 1)] = 0;
      expected[carrier_address(c, 2)] = {16'(acq_pkg::AGC_GAIN_DEFAULT), 16'(acq_pkg::AGC_TARGET_DEFAULT)};
      expected[carrier_address(c, 3)] = acq_pkg::SOF_THRESHOLD_DEFAULT;
      for (int offset = 4; offset <= 9; offset++)
        expected[carrier_address(c, offset)] = 32'h1000_0000 + 32'(c) * 16 + 32'(offset);
      if (c != 3) expected[carrier_address(c, 10)] = 32'h1000_000A + 32'(c) * 16;
      expected[carrier_address(c, 11)] = 32'h1000_000B + 32'(c) * 16;
    end
  endtask

  function automatic logic [31:0] clip(input logic [31:0] value, input int low, input int high);
    if (value < 32'(low))  return 32'(low);
    if (value > 32'(high)) return 32'(high);
    return value;
  endfunction

  // Applies a write to the model as the interface document states it
  function automatic void model_write(input logic [14:0] address, input logic [31:0] value);
    int offset;
    case (address)
      15'h002: expected[address] = value & 32'h3;
      15'h010: expected[address] = clip(value, 32, 36);
      15'h011: expected[address] = clip(value, 3, 10);
      15'h012: expected[address] = value & 32'hFF_FFFF;
      15'h013: expected[address] = value & 32'hFFFF;
      default: ;
    endcase
    if (address >= 15'h20 && address < 15'h60) begin
      offset = int'(address[3:0]);
      case (offset)
        0: begin
          if (expected[address][0])
            expected[address] = (expected[address] & 32'h6) | (value & 32'h1);
          else
            expected[address] = (value & 32'h1) | (clip((value >> 1) & 32'h3, 0, 2) << 1);
        end
        1, 2: expected[address] = value;
        3: expected[address] = value & 32'hFFFF;
        default: ;
      endcase
    end
  endfunction

  logic [14:0] writable [$];

  task automatic check_all_registers;
    foreach (expected[address])
      expect_register(address, expected[address]);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic assert_dp_reset;
    rst = 1'b1;
  endtask

  task automatic release_dp_reset;
    @(posedge clk);
    rst <= 1'b0;
    model_defaults();
  endtask

  // --------------------------------------------------------------------------
  // PLL lock
  // --------------------------------------------------------------------------

  // clk_dp cycles, with the loss input and the clear of PLL_LOSS as each edge
  // samples them, and the edge that set irq
  int cycle = 0;
  int loss_cycle [2];
  int clear_cycle [2];
  int irq_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (irq && irq_cycle < 0) irq_cycle = cycle - 1;
    for (int pll = 0; pll < 2; pll++) begin
      if (regs.lock_previous[pll] && !regs.lock_sync[pll]) loss_cycle[pll] = cycle;
      if (regs.pll_loss_clear[pll])                        clear_cycle[pll] = cycle;
    end
  end

  task automatic set_lock(input int pll, input logic level);
    if (pll == 0) pll_a_locked = level;
    else          pll_b_locked = level;
  endtask

  // Drops a lock while clk_dp runs and checks the latency of the loss bit and
  // of its interrupt bit
  task automatic drop_lock(input int pll, input real length);
    int start;
    set_lock(pll, 1'b0);
    start = cycle;
    fork
      #(length) set_lock(pll, 1'b1);
      begin
        wait (regs.pll_loss[pll]);
        if (cycle - start > 4) fail($sformatf("PLL %0d loss bit %0d cycles after LOCK fell", pll, cycle - start));
        @(posedge clk);
        #1;
        if (!regs.irq_status[4 + pll]) fail($sformatf("PLL %0d IRQ bit not set one cycle after the loss bit", pll));
      end
    join
  endtask

  // A second loss while PLL_LOSS still holds the first, with the host's clear
  // of PLL_LOSS placed from 3 cycles before to 3 cycles after the cycle in
  // which the new loss reaches the bit. clk_dp runs at exactly 80 MHz here, so
  // that a write started on a clock edge lands in a known cycle. PLL A is
  // dropped with clk_dp running, which the image never does, to reach its bit
  // of the same logic.
  task automatic repeated_loss_checks(input int pll);
    logic [31:0] loss_bit, irq_bit, value;
    int          start, clear_latency, loss_latency, offset;
    string       name;

    loss_bit = 32'h1 << pll;
    irq_bit  = 32'h10 << pll;
    name     = pll == 0 ? "PLL A" : "PLL B";
    steady   = 1'b1;
    dp_half  = 6.25;
    write_register(15'h002, 32'h2);
    model_write(15'h002, 32'h2);

    // Cycle of the clear from the first edge of its write
    @(posedge clk);
    #1;
    start = cycle;
    clear_cycle[pll] = -1;
    write_register(15'h008, loss_bit);
    clear_latency = clear_cycle[pll] - start;
    if (clear_cycle[pll] < 0) fail($sformatf("%s repeated loss: no clear of PLL_LOSS seen", name));

    for (int step = 0; step < 7; step++) begin
      offset = step - 3;

      // First loss, its interrupt cleared and PLL_LOSS left set
      @(posedge clk);
      #1;
      start = cycle;
      loss_cycle[pll] = -1;
      set_lock(pll, 1'b0);
      #100;
      loss_latency = loss_cycle[pll] - start;
      if (loss_cycle[pll] < 0) fail($sformatf("%s repeated loss: first loss not recorded", name));
      set_lock(pll, 1'b1);
      #100;
      if (!irq) fail($sformatf("%s repeated loss, clear at %0d: irq not asserted for the first loss", name, offset));
      write_register(15'h004, irq_bit);
      #30;
      if (irq) fail($sformatf("%s repeated loss, clear at %0d: irq held after IRQ_STATUS was cleared", name, offset));
      read_register(15'h008, value);
      if (value !== loss_bit)
        fail($sformatf("%s repeated loss, clear at %0d: PLL_LOSS %08h before the second loss", name, offset, value));

      // Second loss against the clear
      @(posedge clk);
      #1;
      start = cycle;
      loss_cycle[pll]  = -1;
      clear_cycle[pll] = -1;
      irq_cycle        = -1;
      fork
        write_register(15'h008, loss_bit);
        begin
          repeat (clear_latency - offset - loss_latency) @(posedge clk);
          #1;
          set_lock(pll, 1'b0);
        end
      join
      #100;

      if (loss_cycle[pll] < 0 || clear_cycle[pll] - loss_cycle[pll] != offset) begin
        fail($sformatf("%s repeated loss: clear meant for %0d, loss in cycle %0d and clear in %0d",
                       name, offset, loss_cycle[pll], clear_cycle[pll]));
      end else begin
        read_register(15'h008, value);
        if (value !== (offset <= 0 ? loss_bit : 32'h0))
          fail($sformatf("%s repeated loss, clear at %0d: PLL_LOSS %08h", name, offset, value));
        read_register(15'h004, value);
        if (value !== irq_bit)
          fail($sformatf("%s repeated loss, clear at %0d: IRQ_STATUS %08h", name, offset, value));
        if (irq_cycle != loss_cycle[pll] + 2)
          fail($sformatf("%s repeated loss, clear at %0d: irq set in cycle %0d, loss in %0d",
                         name, offset, irq_cycle, loss_cycle[pll]));
      end

      set_lock(pll, 1'b1);
      #100;
      write_register(15'h008, loss_bit);
      write_register(15'h004, irq_bit);
      #30;
      if (irq) fail($sformatf("%s repeated loss, clear at %0d: irq held at the end", name, offset));
    end

    $display("%s repeated loss: clear %0d cycles after its write starts, loss %0d cycles after LOCK falls",
             name, clear_latency, loss_latency);
    steady = 1'b0;
  endtask

  task automatic pll_lock_checks;
    int coincided, kept, cleared;
    logic [31:0] value;

    // Levels and a loss of PLL B with the interrupt enabled
    write_register(15'h002, 32'h2);
    model_write(15'h002, 32'h2);
    expect_register(15'h008, 0);
    set_lock(1, 1'b0);
    #100;
    expect_register(15'h003, 32'h10);
    expect_register(15'h008, 32'h2);
    expect_register(15'h004, 32'h20);
    if (!irq) fail("irq not asserted for a PLL B loss");
    set_lock(1, 1'b1);
    #100;
    expect_register(15'h003, 32'h30);
    expect_register(15'h008, 32'h2);
    write_register(15'h008, 32'h0);
    expect_register(15'h008, 32'h2);
    write_register(15'h008, 32'h2);
    expect_register(15'h008, 0);
    write_register(15'h004, 32'h20);
    #30;
    if (irq) fail("irq not released after the PLL B loss is cleared");

    // Latency, and losses of two cycles at every phase of the clock
    for (int trial = 0; trial < 16; trial++) begin
      #(3.1 * trial);
      drop_lock(1, 25.5);
      #100;
      expect_register(15'h008, 32'h2);
      write_register(15'h008, 32'h2);
      write_register(15'h004, 32'h20);
    end
    expect_register(15'h008, 0);
    expect_register(15'h004, 0);

    // Clear while the PLL is still unlocked
    set_lock(1, 1'b0);
    #100;
    write_register(15'h008, 32'h2);
    expect_register(15'h008, 0);
    set_lock(1, 1'b1);
    #100;
    expect_register(15'h008, 0);
    write_register(15'h004, 32'h20);
    expect_register(15'h004, 0);

    // Clear that meets a new loss. The loss must be kept when it reaches the
    // bit in the clear cycle or later, and cleared only when it came earlier.
    coincided = 0;
    kept      = 0;
    cleared   = 0;
    for (int trial = 0; trial < 100; trial++) begin
      loss_cycle[1]  = -1;
      clear_cycle[1] = -1;
      fork
        write_register(15'h008, 32'h2);
        begin
          #(1850.0 + 2.5 * trial);
          set_lock(1, 1'b0);
        end
      join
      #100;
      read_register(15'h008, value);
      if (loss_cycle[1] < 0 || clear_cycle[1] < 0)
        fail($sformatf("clear sweep trial %0d: loss cycle %0d, clear cycle %0d", trial, loss_cycle[1], clear_cycle[1]));
      else if (value !== (loss_cycle[1] >= clear_cycle[1] ? 32'h2 : 32'h0))
        fail($sformatf("clear sweep trial %0d: PLL_LOSS %08h with the loss at cycle %0d and the clear at %0d",
                       trial, value, loss_cycle[1], clear_cycle[1]));
      if (loss_cycle[1] == clear_cycle[1]) coincided++;
      if (value == 32'h2) kept++;
      else                cleared++;
      set_lock(1, 1'b1);
      #100;
      write_register(15'h008, 32'h2);
      write_register(15'h004, 32'h20);
    end
    $display("clear against a new loss: %0d in the same cycle, %0d kept, %0d cleared", coincided, kept, cleared);
    if (coincided == 0 || cleared == 0) fail("clear sweep missed the same-cycle case or the earlier loss");

    repeated_loss_checks(1);
    repeated_loss_checks(0);

    // A loss of PLL A resets clk_dp, here with a loss of PLL B inside it
    write_register(15'h002, 32'h2);
    model_write(15'h002, 32'h2);
    set_lock(0, 1'b0);
    assert_dp_reset();
    #100;
    set_lock(1, 1'b0);
    read_register(15'h008, value);
    if (!last_status[0] || value !== 0) fail($sformatf("read during the PLL A loss: status %02h, %08h", last_status, value));
    set_lock(0, 1'b1);
    set_lock(1, 1'b1);
    #100;
    if (regs.pll_loss !== 2'b11) fail($sformatf("loss bits %b at the end of the clk_dp reset", regs.pll_loss));
    release_dp_reset();
    @(posedge clk);
    #1;
    if (regs.irq_status[5:4] !== 2'b11) fail("PLL IRQ bits not set in the first cycle after the clk_dp reset");
    expect_register(15'h008, 32'h3);
    if (!last_status[1]) fail("read during the PLL A loss not reported");
    if (!last_status[3]) fail("status IRQ_PENDING not set after the PLL A loss");
    expect_register(15'h004, 32'h30);
    expect_register(15'h003, 32'h30);
    if (irq) fail("irq asserted with IRQ_ENABLE at its default");

    // A clk_dp reset alone raises a loss that is still recorded
    write_register(15'h004, 32'h30);
    expect_register(15'h004, 0);
    assert_dp_reset();
    #100;
    release_dp_reset();
    expect_register(15'h004, 32'h30);
    write_register(15'h008, 32'h3);
    write_register(15'h004, 32'h30);
    assert_dp_reset();
    #100;
    release_dp_reset();
    expect_register(15'h008, 0);
    expect_register(15'h004, 0);

    // The chip reset clears the loss bits and records no loss inside it
    drop_lock(1, 30.0);
    expect_register(15'h008, 32'h2);
    rst_n = 1'b0;
    assert_dp_reset();
    #100;
    set_lock(1, 1'b0);
    #100;
    rst_n = 1'b1;
    #100;
    release_dp_reset();
    expect_register(15'h008, 0);
    set_lock(1, 1'b1);
    #100;
    expect_register(15'h008, 0);
    expect_register(15'h004, 0);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] value, value_high, value_low;
  int          executed, dropped;

  initial begin
    #1;
    spi_cs_n = 1'b1;
    rst_n    = 1'b0;
    rst      = 1'b1;
    #100;
    rst_n    = 1'b1;
    #100;
    pll_a_locked = 1'b1;
    pll_b_locked = 1'b1;
    #100;
    release_dp_reset();
    #50;

    // First transaction after power-up is a read
    read_register(15'h000, value);
    if (value !== 32'h4541_4351) fail($sformatf("ID %08h", value));
    if (last_status[3:0] !== 4'b0000) fail($sformatf("first status %02h", last_status));

    // Map defaults, unmapped addresses and read-only registers
    check_all_registers();
    expect_register(15'h008, 0);
    expect_register(15'h017, 0);
    expect_register(15'h02C, 0);
    expect_register(15'h060, 0);
    expect_register(15'h7FFF, 0);
    write_register(15'h000, 32'hFFFF_FFFF);
    write_register(15'h014, 32'hFFFF_FFFF);
    write_register(15'h024, 32'hFFFF_FFFF);
    check_all_registers();

    // Writes with clipping, extra bytes and back-to-back traffic
    foreach (expected[address]) if (address inside {15'h002, [15'h010:15'h013]}) writable.push_back(address);
    for (int c = 0; c < CARRIERS; c++)
      for (int offset = 0; offset < 4; offset++) writable.push_back(carrier_address(c, offset));
    for (int i = 0; i < 300; i++) begin
      logic [14:0] address;
      address = writable[$urandom_range(0, writable.size() - 1)];
      value   = $urandom_range(0, 3) == 0 ? 32'($urandom_range(0, 50)) : $urandom;
      write_register(address, value);
      model_write(address, value);
      if (last_status[1]) fail("back-to-back write reported dropped");
      if ($urandom_range(0, 3) == 0) expect_register(address, expected[address]);
    end
    foreach (writable[i]) expect_register(writable[i], expected[writable[i]]);

    write_register(15'h010, 40);       model_write(15'h010, 40);
    write_register(15'h011, 0);        model_write(15'h011, 0);
    write_register(15'h020, 32'h0);    model_write(15'h020, 32'h0);
    write_register(15'h020, 32'h7);    model_write(15'h020, 32'h7);
    write_register(15'h020, 32'h3);    model_write(15'h020, 32'h3);
    expect_register(15'h010, 36);
    expect_register(15'h011, 3);
    expect_register(15'h020, 32'h5);
    if (carrier_rate[0] !== 2'd2 || !carrier_enable[0]) fail("carrier 0 port values");

    read_register(15'h001, value, 12);
    write_register(15'h013, 32'h1234, 64);
    model_write(15'h013, 32'h1234);
    expect_register(15'h013, 32'h1234);

    // Counter read while it increments every cycle
    for (int i = 0; i < 20; i++) begin
      logic [31:0] earliest;
      earliest = running;
      read_register(carrier_address(3, 10), value);
      if (value < earliest || value > running)
        fail($sformatf("running counter read %0d outside %0d..%0d", value, earliest, running));
    end

    // Sample count latch
    @(posedge clk);
    sample_count <= 48'h0001_FFFF_FFF0;
    sample_valid <= 1'b1;
    @(posedge clk);
    sample_valid <= 1'b0;
    expect_register(15'h007, 0);
    read_register(15'h006, value_low);
    read_register(15'h007, value_high);
    if ({value_high[15:0], value_low} !== 48'h0001_FFFF_FFF1)
      fail($sformatf("count %04h%08h", value_high[15:0], value_low));
    if (value_high[31:16] !== 0) fail("COUNT_HI upper bits");
    @(posedge clk);
    epoch_restart <= 1'b1;
    @(posedge clk);
    epoch_restart <= 1'b0;
    expect_register(15'h007, 32'h1);
    expect_register(15'h006, 0);
    expect_register(15'h007, 0);

    // Interrupts, status byte and write-one-to-clear, from CONTROL cleared
    // because the random writes above can leave IRQ_ENABLE set
    write_register(15'h002, 0);
    model_write(15'h002, 0);
    if (!irq_pending && irq) fail("irq without status");
    @(posedge clk);
    event_clock_fault <= 1'b1;
    @(posedge clk);
    event_clock_fault <= 1'b0;
    #30;
    if (irq) fail("irq while disabled");
    expect_register(15'h004, 32'h1);
    if (last_status[3] !== 1'b1) fail("status IRQ_PENDING not set");
    write_register(15'h002, 32'h2);
    model_write(15'h002, 32'h2);
    #30;
    if (!irq) fail("irq not asserted when enabled");
    write_register(15'h004, 32'h1);
    #30;
    if (irq) fail("irq not released after clear");
    expect_register(15'h004, 0);
    fork
      write_register(15'h004, 32'h2);
      begin
        @(posedge clk iff request_write);
        event_epoch_start <= 1'b1;
        @(posedge clk);
        event_epoch_start <= 1'b0;
      end
    join
    expect_register(15'h004, 32'h2);
    write_register(15'h004, 32'h2);
    expect_register(15'h004, 0);
    clock_fault = 1'b1;
    slip        = 1'b1;
    expect_register(15'h003, 32'h33);
    if (last_status[2] !== 1'b1) fail("status CLOCK_FAULT not set");
    clock_fault = 1'b0;
    slip        = 1'b0;
    expect_register(15'h003, 32'h30);

    pll_lock_checks();

    // SCLK pulses while another device is selected, ending at the shortest
    // time from a falling edge to chip select
    for (int i = 0; i < 40; i++) begin
      #20 spi_sclk = 1'b1;
      #20 spi_sclk = 1'b0;
    end
    #(lag);
    expect_register(15'h000, 32'h4541_4351);
    if (last_status[1]) fail("foreign SCLK pulses reported as dropped");

    // Short transactions
    write_register(15'h021, 32'hDEAD_BEEF, 20);
    expect_register(15'h021, expected[15'h021]);
    if (!last_status[1]) fail("short write not reported");
    read_register(15'h000, value, 7, 20);
    expect_register(15'h000, 32'h4541_4351);
    if (!last_status[1]) fail("short read not reported");
    expect_register(15'h000, 32'h4541_4351);
    if (last_status[1]) fail("drop reported twice");
    spi_cs_n = 1'b0;
    #50 spi_cs_n = 1'b1;
    #200;
    expect_register(15'h000, 32'h4541_4351);
    if (last_status[1]) fail("empty chip select pulse reported");

    // Write during a clk_dp reset, then a write first after the reset
    write_register(15'h031, 32'h1111_2222);
    model_write(15'h031, 32'h1111_2222);
    assert_dp_reset();
    #100;
    write_register(15'h031, 32'h3333_4444);
    if (!last_status[0]) fail("status DP_RESET not set during reset");
    release_dp_reset();
    write_register(15'h041, 32'h5555_6666);
    model_write(15'h041, 32'h5555_6666);
    if (!last_status[1]) fail("write during reset not reported");
    if (last_status[0]) fail("status DP_RESET after release");
    expect_register(15'h031, 0);
    expect_register(15'h041, 32'h5555_6666);

    // Chip reset with a write during it, then a read first
    write_register(15'h012, 32'h77);
    rst_n = 1'b0;
    assert_dp_reset();
    #100;
    write_register(15'h012, 32'h99);
    if (last_status[3:0] !== 4'b0001) fail($sformatf("status during chip reset %02h", last_status));
    rst_n = 1'b1;
    #40;
    release_dp_reset();
    read_register(15'h012, value);
    if (value !== acq_pkg::BIN_SPACING_DEFAULT) fail($sformatf("BIN_SPACING after chip reset %08h", value));
    if (last_status[3:0] !== 4'b0000) fail($sformatf("status after chip reset %02h", last_status));

    // Requests that meet the end of a clk_dp reset
    executed = 0;
    dropped  = 0;
    for (int trial = 0; trial < 120; trial++) begin
      logic [31:0] marker;
      marker = 32'h0A00_0000 + 32'(trial);
      assert_dp_reset();
      fork
        write_register(15'h051, marker);
        begin
          #(1900 + 2 * trial);
          release_dp_reset();
        end
      join
      read_register(15'h051, value);
      if (last_status[1]) begin
        dropped++;
        if (value !== 0) fail($sformatf("dropped write took effect, %08h", value));
      end else begin
        executed++;
        if (value !== marker) fail($sformatf("write reported done but read %08h", value));
      end
    end
    $display("writes at reset release: %0d executed, %0d dropped", executed, dropped);
    if (executed == 0 || dropped == 0) fail("release sweep missed one outcome");

    // Reads at the same boundary
    executed = 0;
    dropped  = 0;
    for (int trial = 0; trial < 120; trial++) begin
      assert_dp_reset();
      fork
        read_register(15'h000, value);
        begin
          #(500 + 2 * trial);
          release_dp_reset();
        end
      join
      if (value !== 32'h4541_4351 && value !== 0) fail($sformatf("read at release returned %08h", value));
      expect_register(15'h000, 32'h4541_4351);
      if (value === 0) begin
        dropped++;
        if (!last_status[1]) fail("read returned zero but was not reported");
      end else begin
        executed++;
        if (last_status[1]) fail("read returned data but was reported");
      end
    end
    $display("reads at reset release: %0d executed, %0d dropped", executed, dropped);
    if (executed == 0 || dropped == 0) fail("read sweep missed one outcome");

    // SCLK beyond the limit, so the read data arrive late
    sclk_half = 2.0;
    read_register(15'h000, value);
    sclk_half = 20.0;
    if (value !== 0) fail("late read returned data");
    expect_register(15'h000, 32'h4541_4351);
    if (!last_status[1]) fail("late read not reported");

    $display("registers checked, %0d errors", errors);
    if (errors != 0) begin
      $display("FAIL tb_acq_spi_regs, %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_acq_spi_regs");
    $finish;
  end

  always @(posedge clk) running <= running + 1'b1;

  // A request that is never issued would leave the sequence waiting for ever
  initial begin
    #20ms;
    $display("FAIL tb_acq_spi_regs, time-out, %0d errors before it", errors);
    $fatal(1);
  end

endmodule
