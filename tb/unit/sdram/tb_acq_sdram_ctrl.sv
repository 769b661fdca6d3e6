// ============================================================================
// tb_acq_sdram_ctrl.sv : SDRAM controller through the I/O ring
// ============================================================================

module tb_acq_sdram_ctrl;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  WORDS_PER_ROW = 512;
  localparam real REFRESH_NS    = 7_812.5;

  // --------------------------------------------------------------------------
  // Clocks, resets and the I/O ring
  // --------------------------------------------------------------------------

  logic        ref_clk = 1'b0;
  logic        rst_n   = 1'b0;
  logic        clk_sdram, rst_sdram;

  always #20 ref_clk = !ref_clk;

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_ba, sdram_dqm;
  wire  [15:0] sdram_dq;

  logic        core_cke, core_cs_n, core_ras_n, core_cas_n, core_we_n;
  logic [12:0] core_a;
  logic [1:0]  core_ba, core_dqm;
  logic [15:0] core_dq_out, core_dq_in;
  logic        core_dq_oe;

  acq_io io (
    .adc_clk           (1'b0),
    .adc_data          (12'd0),
    .link_clk          (),
    .link_data         (),
    .link_fs           (),
    .sdram_clk         (sdram_clk),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_a           (sdram_a),
    .sdram_ba          (sdram_ba),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq          (sdram_dq),
    .ref_clk           (ref_clk),
    .rst_n             (rst_n),
    .spi_sclk          (1'b0),
    .spi_cs_n          (1'b1),
    .spi_mosi          (1'b0),
    .spi_miso          (),
    .irq_n             (),
    .clk_adc           (),
    .clk_dp            (),
    .clk_sdram         (clk_sdram),
    .clk_link          (),
    .pll_a_locked      (),
    .pll_b_locked      (),
    .adc_hold          (1'b0),
    .rst_adc           (),
    .rst_dp            (),
    .rst_sdram         (rst_sdram),
    .rst_link          (),
    .rst_chip          (),
    .adc_i             (),
    .adc_q             (),
    .core_link_data    (8'd0),
    .core_link_fs      (1'b0),
    .core_spi_sclk     (),
    .core_spi_cs_n     (),
    .core_spi_mosi     (),
    .core_spi_miso     (1'b0),
    .core_irq          (1'b0),
    .core_sdram_cke    (core_cke),
    .core_sdram_cs_n   (core_cs_n),
    .core_sdram_ras_n  (core_ras_n),
    .core_sdram_cas_n  (core_cas_n),
    .core_sdram_we_n   (core_we_n),
    .core_sdram_a      (core_a),
    .core_sdram_ba     (core_ba),
    .core_sdram_dqm    (core_dqm),
    .core_sdram_dq_out (core_dq_out),
    .core_sdram_dq_oe  (core_dq_oe),
    .core_sdram_dq_in  (core_dq_in)
  );

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  logic        init_done;
  logic        command_valid = 1'b0;
  logic        command_ready;
  logic        command_write;
  logic [23:0] command_address;
  logic [9:0]  command_length;
  logic        write_ready;
  logic [15:0] write_data;
  logic        write_mask;
  logic        read_valid;
  logic [15:0] read_data;

  acq_sdram_ctrl dut (
    .clk             (clk_sdram),
    .rst             (rst_sdram),
    .init_done       (init_done),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_write   (command_write),
    .command_address (command_address),
    .command_length  (command_length),
    .write_ready     (write_ready),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .sdram_cke       (core_cke),
    .sdram_cs_n      (core_cs_n),
    .sdram_ras_n     (core_ras_n),
    .sdram_cas_n     (core_cas_n),
    .sdram_we_n      (core_we_n),
    .sdram_a         (core_a),
    .sdram_ba        (core_ba),
    .sdram_dqm       (core_dqm),
    .sdram_dq_out    (core_dq_out),
    .sdram_dq_oe     (core_dq_oe),
    .sdram_dq_in     (core_dq_in)
  );

  // --------------------------------------------------------------------------
  // Board
  // --------------------------------------------------------------------------

  // Every output reaches the SDRAM pins output_delay after the clk_sdram
  // edge (I/O register clock to pad and trace), and read data returns to the
  // FPGA pads return_delay after it leaves the SDRAM.
  real output_delay = 4.0;
  real return_delay = 0.5;

  logic        ram_clk = 1'b0, ram_cke = 1'b0, ram_cs_n = 1'b1, ram_ras_n = 1'b1;
  logic        ram_cas_n = 1'b1, ram_we_n = 1'b1;
  logic [12:0] ram_a = '0;
  logic [1:0]  ram_ba = '0, ram_dqm = 2'b11;
  wire  [15:0] ram_dq;

  logic        fpga_drive, ram_host_drive = 1'b0, ram_drive, fpga_ram_drive = 1'b0;
  logic [15:0] ram_host_value = '0, fpga_ram_value = '0;

  // Each change is copied into its own process and applied after the delay
  // (a transport delay). Verilator takes the right-hand side of a delayed
  // nonblocking assignment when it matures, so that form is not used.
  initial forever begin
    @(sdram_clk);
    fork
      begin
        automatic logic level = sdram_clk;
        #(output_delay) ram_clk = level;
      end
    join_none
  end

  initial forever begin
    @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_a or sdram_ba
      or sdram_dqm);
    fork
      begin
        automatic logic [22:0] pins = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                       sdram_a, sdram_ba, sdram_dqm};
        #(output_delay) {ram_cke, ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n, ram_a, ram_ba, ram_dqm} = pins;
      end
    join_none
  end

  assign fpga_drive = !io.sdram_data[0].tristate_q;
  assign ram_drive  = ram.drive_on;

  initial forever begin
    @(fpga_drive or sdram_dq);
    fork
      begin
        automatic logic [16:0] bus = {fpga_drive, fpga_drive ? sdram_dq : 16'h0000};
        #(output_delay) {ram_host_drive, ram_host_value} = bus;
      end
    join_none
  end

  initial forever begin
    @(ram_drive or ram_dq);
    fork
      begin
        automatic logic [16:0] bus = {ram_drive, ram_drive ? ram_dq : 16'h0000};
        #(return_delay) {fpga_ram_drive, fpga_ram_value} = bus;
      end
    join_none
  end

  assign ram_dq   = ram_host_drive ? ram_host_value : 16'hzzzz;
  assign sdram_dq = fpga_ram_drive ? fpga_ram_value : 16'hzzzz;

  // The controller never owes more than one refresh, so the model allows one
  sdram_model #(.REFRESH_POSTPONE(1)) ram (
    .clk        (ram_clk),
    .cke        (ram_cke),
    .cs_n       (ram_cs_n),
    .ras_n      (ram_ras_n),
    .cas_n      (ram_cas_n),
    .we_n       (ram_we_n),
    .ba         (ram_ba),
    .a          (ram_a),
    .dqm        (ram_dqm),
    .dq         (ram_dq),
    .host_drive (ram_host_drive)
  );

  // --------------------------------------------------------------------------
  // Write data source and read data check
  // --------------------------------------------------------------------------

  logic [15:0] reference [bit [23:0]];
  bit          masked_last [bit [23:0]];
  logic [15:0] write_buffer [8192];
  bit          mask_buffer [8192];
  int          write_head, write_tail;
  logic [15:0] expected [$];
  bit          expected_masked [$];
  int          errors;
  longint      words_written, words_read;
  longint      masked_written, masked_read;

  // The mask is high whenever no word waits, so a DQM that ignores
  // write_ready shows at the pins.
  assign write_data = write_buffer[write_head % 8192];
  assign write_mask = write_head == write_tail || mask_buffer[write_head % 8192];

  always @(posedge clk_sdram) begin
    if (write_ready) begin
      if (write_head == write_tail) begin
        $display("ERROR write_ready with no write data left");
        errors++;
      end
      write_head    <= write_head + 1;
      words_written <= words_written + 1;
      if (write_mask)
        masked_written <= masked_written + 1;
    end
    if (read_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR read word %h with none expected", read_data);
        errors++;
      end else begin
        if (read_data !== expected[0]) begin
          if (errors < 10)
            $display("ERROR %s %h, expected %h", expected_masked[0] ? "masked word written, read" : "read word",
                     read_data, expected[0]);
          errors++;
        end else if (expected_masked[0]) begin
          masked_read <= masked_read + 1;
        end
        void'(expected.pop_front());
        void'(expected_masked.pop_front());
      end
      words_read <= words_read + 1;
    end
  end

  // DQM at the part, from the first command after initialization
  bit     dqm_watch;
  longint dqm_high;

  always @(posedge ram_clk)
    if (dqm_watch && ram_dqm != 2'b00)
      dqm_high++;

  initial begin
    wait (init_done);
    repeat (4) @(posedge ram_clk);
    dqm_watch = 1'b1;
  end

  // Presents one command and returns in the cycle after it is taken. A
  // masked write masks words at random and every word from mask_from on.
  task automatic issue(input bit write, input int bank, input int row, input int column,
                       input int length, input bit masked = 1'b0, input int mask_from = 0);
    logic [23:0] address;
    address = {2'(bank), 13'(row), 9'(column)};
    @(negedge clk_sdram);
    command_valid   = 1'b1;
    command_write   = write;
    command_address = address;
    command_length  = 10'(length);
    do @(posedge clk_sdram); while (!command_ready);
    for (int i = 0; i < length; i++) begin
      logic [23:0] key;
      key = address + 24'(i);
      if (write) begin
        bit mask;
        mask = masked && (i >= mask_from || $urandom_range(0, 3) == 0);
        write_buffer[write_tail % 8192] = 16'($urandom);
        mask_buffer[write_tail % 8192]  = mask;
        if (!mask)
          reference[key] = write_buffer[write_tail % 8192];
        masked_last[key] = mask;
        write_tail++;
      end else begin
        expected.push_back(reference.exists(key) ? reference[key] : 16'hxxxx);
        expected_masked.push_back(masked_last.exists(key) && masked_last[key]);
      end
    end
    @(negedge clk_sdram);
    command_valid = 1'b0;
  endtask

  task automatic drain;
    while (expected.size() != 0 || write_head < write_tail)
      @(posedge clk_sdram);
    repeat (4) @(posedge clk_sdram);
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  int      lengths [3] = '{1, 7, 512};
  realtime start_time, window_start, window_end;
  longint  window_words;
  int      window_refreshes;
  real     megabytes;
  int      stream_length = WORDS_PER_ROW;

  initial begin
    if ($value$plusargs("output_delay=%f", output_delay))
      $display("output delay %0.2f ns", output_delay);
    if ($value$plusargs("return_delay=%f", return_delay))
      $display("return delay %0.2f ns", return_delay);
    if ($value$plusargs("stream_length=%d", stream_length))
      $display("stream bursts of %0d words", stream_length);

    #200 rst_n = 1'b1;
    @(negedge rst_sdram);
    start_time = $realtime;

    // Initialization
    wait (init_done);
    $display("init done %0.1f us after the clk_sdram reset", ($realtime - start_time) / 1000.0);

    // Write then read every bank, bursts of 1, 7 and 512
    for (int bank = 0; bank < 4; bank++)
      foreach (lengths[l]) begin
        int row, column;
        row    = $urandom_range(0, 8191);
        column = lengths[l] == WORDS_PER_ROW ? 0 : $urandom_range(0, WORDS_PER_ROW - lengths[l]);
        issue(1'b1, bank, row, column, lengths[l]);
        issue(1'b0, bank, row, column, lengths[l]);
        drain();
      end
    $display("bursts of 1, 7 and 512 on every bank: %0d words read back", words_read);

    // Masked writes over written rows, full pages cut at a random word and
    // short bursts, each read back
    for (int bank = 0; bank < 4; bank++)
      foreach (lengths[l]) begin
        int row, column;
        row    = $urandom_range(0, 8191);
        column = lengths[l] == WORDS_PER_ROW ? 0 : $urandom_range(0, WORDS_PER_ROW - lengths[l]);
        issue(1'b1, bank, row, column, lengths[l]);
        issue(1'b1, bank, row, column, lengths[l], 1'b1, $urandom_range(1, lengths[l]));
        issue(1'b0, bank, row, column, lengths[l]);
        drain();
      end
    $display("masked: %0d words with DQM high, %0d read back unchanged, DQM high at %0d clock edges",
             masked_written, masked_read, dqm_high);
    if (masked_written == 0 || masked_read != masked_written || dqm_high != masked_written) begin
      $display("ERROR DQM high at %0d clock edges, %0d masked words written, %0d read back unchanged",
               dqm_high, masked_written, masked_read);
      errors++;
    end

    // Back-to-back, alternating read and write on different banks
    for (int i = 0; i < 4; i++)
      issue(1'b1, i, 100 + i, 0, WORDS_PER_ROW);
    for (int i = 0; i < 40; i++) begin
      int length, column;
      length = $urandom_range(1, 64);
      column = $urandom_range(0, WORDS_PER_ROW - length);
      issue(i % 2 == 1, i % 4, 100 + i % 4, column, length);
    end
    drain();
    $display("back-to-back alternating bursts: %0d words read back", words_read);

    // Continuous full-page traffic with refresh, 2 ms, each row written then
    // read back
    window_start     = $realtime;
    window_words     = words_written + words_read;
    window_refreshes = ram.refresh_count;
    for (int i = 0; $realtime - window_start < 2.0e6; i++) begin
      int burst;
      burst = i - i % 2;
      issue(i % 2 == 0, burst % 4, 2000 + burst % 6000, 0, stream_length);
    end
    window_end   = $realtime;
    window_words = words_written + words_read - window_words;
    megabytes    = 2.0 * window_words / (window_end - window_start) * 1000.0;
    drain();
    $display("throughput %0.1f MB/s, %0d words in %0.1f us, %0d refreshes",
             megabytes, window_words, (window_end - window_start) / 1000.0,
             ram.refresh_count - window_refreshes);
    $display("refresh: %0d since initialization, largest gap %0.1f ns, largest lag behind schedule %0.1f ns (interval %0.1f ns)",
             ram.refresh_count, ram.max_refresh_gap, ram.max_refresh_lag, REFRESH_NS);
    if (megabytes < 80.0) begin
      $display("ERROR throughput below 80 MB/s");
      errors++;
    end

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time-out");
    $display("FAIL");
    $finish;
  end

endmodule
