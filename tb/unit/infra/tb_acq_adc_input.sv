// ============================================================================
// tb_acq_adc_input.sv : ADC path alignment, epochs, slips and resets
// ============================================================================

`timescale 1ns/1ps

module tb_acq_adc_input;

  import acq_pkg::ADC_BITS, acq_pkg::COUNT_BITS, acq_pkg::EPOCH_BITS;

  // Sample 0 is the vector presented at this rising clk_adc edge after the
  // edge at which the ADC path reset falls.
  localparam int RELEASE_EDGES = 3;

  logic                         clk_adc = 1'b0, clk = 1'b0;
  logic                         rst_adc = 1'b0, rst = 1'b0, hold = 1'b0;
  logic [ADC_BITS-1:0]          adc_i = '0, adc_q = '0;
  logic                         sample_valid, epoch_restart, epoch_restart_next, slip;
  logic signed [ADC_BITS-1:0]   sample_i, sample_q;
  logic [COUNT_BITS-1:0]        sample_count;
  logic [EPOCH_BITS-1:0]        epoch;

  acq_adc_input dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real adc_half = 12.5;
  real dp_half  = 6.25;

  always #(adc_half) clk_adc = !clk_adc;
  always #(dp_half)  clk     = !clk;

  // --------------------------------------------------------------------------
  // ADC vectors, indexed by the clk_adc edge that samples them
  // --------------------------------------------------------------------------

  function automatic logic [23:0] vector(input longint edge_index);
    logic [63:0] mixed;
    mixed = 64'(edge_index) * 64'h9E37_79B9_7F4A_7C15;
    return mixed[47:24];
  endfunction

  longint adc_edge = 0;

  always @(posedge clk_adc) begin
    adc_edge++;
    {adc_i, adc_q} <= vector(adc_edge + 1);
  end

  // --------------------------------------------------------------------------
  // Expected epoch start, taken at the fall of the FIFO reset
  // --------------------------------------------------------------------------

  logic    path_reset;
  longint  base_edge = -1;
  int      expected_epoch = 0;
  logic    after_rst = 1'b1;

  assign path_reset = rst_adc || rst || hold;

  always @(posedge path_reset) begin
    if (rst) begin
      expected_epoch = 0;
      after_rst      = 1'b1;
    end
  end

  always @(negedge path_reset) begin
    base_edge = adc_edge + RELEASE_EDGES;
    if (!after_rst) expected_epoch = (expected_epoch + 1) % 256;
    after_rst = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  int      errors = 0;
  int      samples = 0, epochs_seen = 0, slips_seen = 0;
  longint  expected_count = 0;
  logic    restart_seen = 1'b0;
  logic    valid_last = 1'b0;
  logic    data_lost = 1'b0;
  int      lost_wait = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("%0t ERROR %s", $time, text);
  endtask

  // the core's copies of the restart load epoch_restart_next
  logic    restart_next_last = 1'b0;

  always @(posedge clk) begin
    if (epoch_restart !== restart_next_last)
      fail($sformatf("epoch_restart %b after epoch_restart_next %b", epoch_restart, restart_next_last));
    restart_next_last <= epoch_restart_next;
  end

  always @(posedge clk) begin
    if (epoch_restart) begin
      if (sample_valid) fail("restart and sample in one cycle");
      if (32'(epoch) != expected_epoch)
        fail($sformatf("epoch %0d expected %0d", epoch, expected_epoch));
      restart_seen   = 1'b1;
      expected_count = 0;
      data_lost      = 1'b0;
      lost_wait      = 0;
      epochs_seen++;
    end

    if (sample_valid) begin
      if (valid_last) fail("samples in two consecutive cycles");
      if (!restart_seen) fail("sample before the epoch restart");
      if (sample_count != COUNT_BITS'(expected_count))
        fail($sformatf("count %0d expected %0d", sample_count, expected_count));
      if (32'(epoch) != expected_epoch)
        fail($sformatf("epoch %0d expected %0d", epoch, expected_epoch));
      if (!data_lost && {sample_i, sample_q} !== vector(base_edge + expected_count)) begin
        if (expected_count == 0)
          fail($sformatf("sample 0 is %06h, expected vector of edge %0d (%06h)",
                         {sample_i, sample_q}, base_edge, vector(base_edge)));
        data_lost = 1'b1;
      end
      expected_count++;
      samples++;
    end
    valid_last = sample_valid;

    // A gap in the data must be explained by a slip
    if (data_lost && !slip) begin
      lost_wait++;
      if (lost_wait == 40) fail("samples lost without a slip");
    end
    if (slip) slips_seen++;
    if (rst) restart_seen = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic release_adc_reset;
    @(posedge clk_adc);
    rst_adc <= 1'b0;
  endtask

  task automatic release_dp_reset;
    @(posedge clk);
    rst <= 1'b0;
  endtask

  task automatic run_for(input int ns);
    #(ns);
  endtask

  initial begin
    #1;
    rst_adc = 1'b1;
    rst     = 1'b1;
    #200;
    release_dp_reset();
    #100;
    release_adc_reset();
    run_for(20000);
    if (epochs_seen != 1 || samples < 700) fail("no traffic after power-up");

    // clk_adc reset alone, mid-traffic
    for (int trial = 0; trial < 8; trial++) begin
      #($urandom_range(1, 40));
      rst_adc = 1'b1;
      #($urandom_range(10, 300));
      release_adc_reset();
      run_for($urandom_range(3000, 8000));
    end

    // clk_dp reset alone, mid-traffic
    for (int trial = 0; trial < 8; trial++) begin
      #($urandom_range(1, 40));
      rst = 1'b1;
      #($urandom_range(10, 300));
      release_dp_reset();
      run_for($urandom_range(3000, 8000));
    end

    // Hold alone, as after a clock fault
    for (int trial = 0; trial < 8; trial++) begin
      @(posedge clk);
      hold <= 1'b1;
      #($urandom_range(10, 300));
      @(posedge clk);
      hold <= 1'b0;
      run_for($urandom_range(3000, 8000));
    end

    // Drifting ADC clock, then a fast one that must slip
    for (int trial = 0; trial < 20; trial++) begin
      adc_half = 12.5 * (1.0 + ($urandom_range(0, 2000) - 1000.0) / 1.0e5);
      run_for(2000);
    end
    if (slips_seen != 0) fail("slip within the tolerance");
    adc_half = 12.5 / 1.1;
    run_for(200000);
    if (slips_seen == 0) fail("no slip at 10 percent fast");
    if (!slip) fail("slip flag not sticky");
    adc_half = 12.5;
    @(posedge clk);
    hold <= 1'b1;
    run_for(100);
    @(posedge clk);
    hold <= 1'b0;
    run_for(200);
    if (slip) fail("slip flag not cleared by the path reset");
    run_for(10000);

    $display("samples %0d epochs %0d slip cycles %0d", samples, epochs_seen, slips_seen);
    if (errors != 0) begin
      $display("FAIL tb_acq_adc_input, %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_acq_adc_input");
    $finish;
  end

endmodule
