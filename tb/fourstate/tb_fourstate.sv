// ============================================================================
// tb_fourstate.sv : Unknown control outputs after reset, in Icarus
// ============================================================================

module tb_fourstate;

  timeunit 1ps;
  timeprecision 1ps;

  localparam realtime REF_PERIOD = 40000.0;
  localparam realtime ADC_PERIOD = 25000.0;
  localparam realtime SPI_HALF   = 20000.0;
  localparam realtime SPI_GAP    = 120000.0;
  localparam realtime RESET_MAX  = 20.0e6;

  localparam integer      MAX_SAMPLES  = 200000;
  localparam integer      MAX_WRITES   = 256;
  localparam integer      REPORT_LIMIT = 5;
  localparam logic [31:0] ID_VALUE     = 32'h45414351;
  localparam logic [3:0]  STATUS_MARK  = 4'hA;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  reg         ref_clk;
  reg         rst_n;
  reg         adc_clk;
  reg  [11:0] adc_data;
  wire        link_clk;
  wire [7:0]  link_data;
  wire        link_fs;
  reg         spi_sclk;
  reg         spi_cs_n;
  reg         spi_mosi;
  wire        spi_miso;
  wire        irq_n;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [1:0]  sdram_dqm;
  wire [15:0] sdram_dq;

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
  // Tally
  // --------------------------------------------------------------------------

  integer passed;
  integer failed;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("%0t ps: FAIL %s", $realtime, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Every change of a control output is examined from the end of the reset
  // sequence on, and so is every output when checking starts, so that one
  // stuck unknown since power-up is caught as well.
  localparam integer OUTPUTS = 11;

  reg      checking;
  integer  events   [OUTPUTS];
  integer  unknowns [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  function automatic string output_name(input integer index);
    case (index)
      0:       output_name = "link_fs";
      1:       output_name = "link_data";
      2:       output_name = "link_clk";
      3:       output_name = "spi_miso";
      4:       output_name = "irq_n";
      5:       output_name = "sdram_cke";
      6:       output_name = "sdram_cs_n";
      7:       output_name = "sdram_ras_n";
      8:       output_name = "sdram_cas_n";
      9:       output_name = "sdram_we_n";
      default: output_name = "sdram_clk";
    endcase
  endfunction

  function automatic logic [7:0] output_value(input integer index);
    case (index)
      0:       output_value = {7'd0, link_fs};
      1:       output_value = link_data;
      2:       output_value = {7'd0, link_clk};
      3:       output_value = {7'd0, spi_miso};
      4:       output_value = {7'd0, irq_n};
      5:       output_value = {7'd0, sdram_cke};
      6:       output_value = {7'd0, sdram_cs_n};
      7:       output_value = {7'd0, sdram_ras_n};
      8:       output_value = {7'd0, sdram_cas_n};
      9:       output_value = {7'd0, sdram_we_n};
      default: output_value = {7'd0, sdram_clk};
    endcase
  endfunction

  task automatic examine_outputs();
    logic [7:0] value;
    for (integer index = 0; index < OUTPUTS; index = index + 1) begin
      // MISO is released while chip select is high
      if (index != 3 || spi_cs_n === 1'b0) begin
        value         = output_value(index);
        events[index] = events[index] + 1;
        if ($isunknown(value)) begin
          if (unknowns[index] == 0)
            first_unknown[index] = $realtime;
          unknowns[index] = unknowns[index] + 1;
          if (unknowns[index] <= REPORT_LIMIT)
            $display("%0t ps: unknown %s = %b", $realtime, output_name(index),
                     index == 1 ? value : value[0:0]);
        end
      end
    end
  endtask

  // The outputs are examined 1 ps after a change, because Icarus can show an
  // unknown for no time while the assignments of one instant settle.
  event changed;

  always @(link_fs or link_data or link_clk or spi_miso or spi_cs_n or irq_n or sdram_cke or sdram_cs_n
           or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_clk)
    -> changed;

  initial
    forever begin
      @(changed or posedge checking);
      #1;
      if (checking)
        examine_outputs();
    end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  string       case_dir;
  integer      sample_limit;
  logic [23:0] adc_words [MAX_SAMPLES];
  integer      adc_count;
  logic [31:0] config_address [MAX_WRITES];
  logic [31:0] config_value [MAX_WRITES];
  integer      config_count;

  task automatic read_case();
    integer      fd;
    integer      fields;
    logic [23:0] word;
    logic [31:0] address;
    logic [31:0] value;

    fd = $fopen({case_dir, "/adc.txt"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s/adc.txt", case_dir);
    adc_count = 0;
    while (!$feof(fd) && adc_count < sample_limit) begin
      fields = $fscanf(fd, "%h\n", word);
      if (fields != 1)
        $fatal(1, "%s/adc.txt: unparsed line after %0d samples", case_dir, adc_count);
      adc_words[adc_count] = word;
      adc_count            = adc_count + 1;
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/config.txt"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s/config.txt", case_dir);
    config_count = 0;
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h\n", address, value);
      if (fields != 2 || config_count == MAX_WRITES)
        $fatal(1, "%s/config.txt: unparsed line after %0d writes", case_dir, config_count);
      config_address[config_count] = address;
      config_value[config_count]   = value;
      config_count                 = config_count + 1;
    end
    $fclose(fd);
  endtask

  // --------------------------------------------------------------------------
  // Reference clock and ADC source
  // --------------------------------------------------------------------------

  initial begin
    ref_clk = 1'b0;
    forever #(REF_PERIOD / 2.0) ref_clk = !ref_clk;
  end

  // Sample 0 is on rising edge 3, its I bits around the rising edge and its
  // Q bits around the falling edge, as in the top-level testbench.
  localparam integer FIRST_EDGE = 3;

  bit     adc_run;
  integer samples_sent;

  initial begin : adc_source
    integer edge_number;
    integer index;
    adc_clk      = 1'b0;
    adc_data     = 12'd0;
    samples_sent = 0;
    wait (adc_run);
    for (edge_number = 1; samples_sent < adc_count; edge_number = edge_number + 1) begin
      index = edge_number - FIRST_EDGE;
      adc_data = (index >= 0) ? adc_words[index][23:12] : 12'd0;
      #(ADC_PERIOD / 4.0);
      adc_clk = 1'b1;
      #(ADC_PERIOD / 4.0);
      adc_data = (index >= 0) ? adc_words[index][11:0] : 12'd0;
      #(ADC_PERIOD / 4.0);
      adc_clk = 1'b0;
      if (index >= 0)
        samples_sent = index + 1;
      #(ADC_PERIOD / 4.0);
    end
    adc_data = 12'd0;
  end

  // --------------------------------------------------------------------------
  // SPI host
  // --------------------------------------------------------------------------

  logic [7:0] tx_bytes [8];
  logic [7:0] rx_bytes [8];

  // mode 0, MSB first, at the host timing of the interface
  task automatic spi_shift(input integer byte_count);
    #(SPI_GAP);
    spi_cs_n = 1'b0;
    for (integer bit_index = 0; bit_index < 8 * byte_count; bit_index = bit_index + 1) begin
      spi_mosi = tx_bytes[bit_index / 8][7 - bit_index % 8];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      rx_bytes[bit_index / 8][7 - bit_index % 8] = spi_miso;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  task automatic spi_read(input logic [31:0] address, output logic [31:0] value);
    for (integer index = 0; index < 8; index = index + 1)
      tx_bytes[index] = 8'h00;
    tx_bytes[0] = 8'h80 | address[15:8];
    tx_bytes[1] = address[7:0];
    spi_shift(7);
    value = {rx_bytes[3], rx_bytes[4], rx_bytes[5], rx_bytes[6]};
    check(rx_bytes[0][7:4] === STATUS_MARK, $sformatf("status byte %b on read of 0x%03x", rx_bytes[0], address));
  endtask

  task automatic spi_write(input logic [31:0] address, input logic [31:0] value);
    tx_bytes[0] = address[15:8] & 8'h7f;
    tx_bytes[1] = address[7:0];
    tx_bytes[2] = value[31:24];
    tx_bytes[3] = value[23:16];
    tx_bytes[4] = value[15:8];
    tx_bytes[5] = value[7:0];
    spi_shift(6);
    check(rx_bytes[0][7:4] === STATUS_MARK, $sformatf("status byte %b on write of 0x%03x", rx_bytes[0], address));
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin : main
    logic [31:0] value;
    integer      unchecked;

    passed   = 0;
    failed   = 0;
    checking = 1'b0;
    adc_run  = 1'b0;
    for (integer index = 0; index < OUTPUTS; index = index + 1) begin
      events[index]   = 0;
      unknowns[index] = 0;
    end
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=<directory>");
    if (!$value$plusargs("samples=%d", sample_limit))
      sample_limit = 8000;
    if (sample_limit > MAX_SAMPLES)
      $fatal(1, "+samples=%0d is above %0d", sample_limit, MAX_SAMPLES);
    read_case();
    $display("case %s: %0d samples, %0d config writes", case_dir, adc_count, config_count);

    // power-up with every flop unknown, rst_n low for 1 us
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n    = 1'b0;
    #(1.0e6);
    rst_n = 1'b1;

    // The sequence ends when the clk_dp, clk_sdram and clk_link resets are
    // released. clk_adc leaves reset only once adc_clk runs.
    fork : wait_release
      wait (dut.rst_dp === 1'b0 && dut.rst_sdram === 1'b0 && dut.rst_link === 1'b0);
      #(RESET_MAX);
    join_any
    disable wait_release;
    check(dut.rst_dp === 1'b0 && dut.rst_sdram === 1'b0 && dut.rst_link === 1'b0,
          $sformatf("domain resets released within %.0f us of rst_n, rst_dp %b rst_sdram %b rst_link %b",
                    RESET_MAX / 1.0e6, dut.rst_dp, dut.rst_sdram, dut.rst_link));
    $display("%0t ps: reset sequence ended, checking the control outputs", $realtime);
    checking = 1'b1;

    // host traffic and the case's first samples
    if ($realtime < 21.0e6)
      #(21.0e6 - $realtime);
    spi_read(32'h000, value);
    check(value === ID_VALUE, $sformatf("ID reads 0x%08x", value));
    for (integer index = 0; index < config_count; index = index + 1)
      spi_write(config_address[index], config_value[index]);
    for (integer index = 0; index < config_count; index = index + 1) begin
      spi_read(config_address[index], value);
      check(value === config_value[index], $sformatf("register 0x%03x reads 0x%08x, written 0x%08x",
                                                     config_address[index], value, config_value[index]));
    end
    adc_run = 1'b1;
    wait (samples_sent == adc_count);
    $display("%0t ps: %0d samples sent", $realtime, samples_sent);
    #(20.0e6);
    spi_read(32'h000, value);
    check(value === ID_VALUE, $sformatf("ID reads 0x%08x at the end", value));
    checking = 1'b0;

    // one check per output, which must have been examined at least once
    unchecked = 0;
    $display("output         events  unknown  first unknown");
    for (integer index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknowns[index] != 0)
        $display("%-12s  %7d  %7d  %0t ps", output_name(index), events[index], unknowns[index],
                 first_unknown[index]);
      else
        $display("%-12s  %7d  %7d  -", output_name(index), events[index], unknowns[index]);
      check(events[index] > 0, $sformatf("%s never examined", output_name(index)));
      check(unknowns[index] == 0, $sformatf("%s unknown %0d times after the reset sequence",
                                            output_name(index), unknowns[index]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "four-state run failed");
    $finish;
  end

endmodule
