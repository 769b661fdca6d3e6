// ============================================================================
// tb_acq_sof_threshold.sv : SOF threshold over the full level range
// ============================================================================

module tb_acq_sof_threshold;
  import acq_pkg::*;

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------

  // +seed=N         random seed
  // +inject=NAME    planted fault that a check must catch: low (the low
  //                 product of A^2 eta is dropped)

  string inject;
  int    seed;
  int    errors = 0;
  int    checks = 0;

  localparam int BLOCK_SAMPLES = 1100;
  localparam int CHECKS_MIN    = 30_000;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             epoch_restart = 1'b0;
  logic             fault_drain = 1'b0;
  logic             buffers_free;
  logic             chan_valid = 1'b0;
  logic [8:0]       chan_i = '0;
  logic [8:0]       chan_q = '0;
  logic [47:0]      chan_tag = '0;
  logic             enable = 1'b0;
  logic [1:0]       rate = '0;
  logic [15:0]      sof_threshold = '0;
  logic [7:0]       epoch = '0;
  logic             replayed = 1'b0;
  logic             done_valid;
  logic [2:0]       done_buffer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]      done_tag_last;
  logic [47:0]      done_first;
  logic [23:0]      done_omega;
  logic [15:0]      done_theta;
  logic [35:0]      done_metric;
  logic [26:0]      done_energy;
  logic             done_protected;
  logic [7:0]       done_epoch;
  logic             done_replayed;
  logic [5:0][17:0] read_data;
  logic             release_valid;
  logic [2:0]       release_buffer;
  logic             release_copy_valid;
  logic [2:0]       release_copy_buffer;
  logic             verdict_valid;
  logic [2:0]       verdict_buffer;
  logic             verdict_late;
  logic [31:0]      count_candidates;
  logic [31:0]      count_drops;
  logic [31:0]      count_merges;
  logic [31:0]      count_overlaps;
  logic [31:0]      count_late;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]       read_symbol = '0;
  logic             result_valid = 1'b0;
  logic [2:0]       result_buffer = '0;
  logic             result_lock = 1'b0;
  logic [5:0]       result_code = '0;

  always #5 clk = ~clk;

  acq_carrier_search dut (.*);

  // --------------------------------------------------------------------------
  // Decision return
  // --------------------------------------------------------------------------

  // Every complete window is rejected 100 cycles later, so that the buffers
  // keep turning over while the levels move.
  int         result_due [$];
  logic [2:0] result_for [$];
  longint     cycle = 0;

  always_ff @(posedge clk) begin
    cycle        <= cycle + 1;
    result_valid <= 1'b0;
    if (done_valid) begin
      result_due.push_back(int'(cycle) + 100);
      result_for.push_back(done_buffer);
    end
    if (result_due.size() != 0 && cycle >= longint'(result_due[0])) begin
      result_valid  <= 1'b1;
      result_buffer <= result_for[0];
      void'(result_due.pop_front());
      void'(result_for.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  // |z|^2 of every sample sent, and the eta that each sample took at its
  // cycle 10, which at the minimum spacing is the next sample's value
  longint energy [$];
  int     eta_taken [$];
  int     sample_count = 0;

  always @(posedge clk)
    if (dut.token[10])
      eta_taken.push_back(int'(sof_threshold));

  function automatic longint level_at(int position);
    longint power = 0;
    for (int n = position - 1023; n <= position; n++)
      if (n >= 0)
        power += energy[n];
    return (power + 512) >>> 10;
  endfunction

  function automatic longint threshold_of(longint level, longint eta);
    return (level * level * eta + (longint'(1) << 19)) >>> 20;
  endfunction

  // --------------------------------------------------------------------------
  // Check at cycle 17
  // --------------------------------------------------------------------------

  // Sample u tests position u - 2, and its thresholds are final from cycle
  // 17.
  int     sample_checked = 0;
  longint level_low      = 1 << 20;
  longint level_high     = 0;

  always @(posedge clk) begin
    if (dut.token[17]) begin
      automatic int     u        = sample_checked;
      automatic longint level    = level_at(u - 2);
      automatic longint single   = threshold_of(level, eta_taken[u]);
      automatic longint doubled  = threshold_of(level, 2 * eta_taken[u]);
      if (u >= 2) begin
        checks++;
        level_low  = (level < level_low) ? level : level_low;
        level_high = (level > level_high) ? level : level_high;
        if (longint'(dut.detector.threshold_single) != single
            || longint'(dut.detector.threshold_double) != doubled) begin
          errors++;
          $error("sample %0d: A %0d eta %0d: threshold %0d, %0d differs from %0d, %0d",
                 u, level, eta_taken[u], dut.detector.threshold_single,
                 dut.detector.threshold_double, single, doubled);
        end
      end
      sample_checked++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic send(int value_i, int value_q, int eta);
    energy.push_back(longint'(value_i * value_i + value_q * value_q));
    chan_valid    <= 1'b1;
    chan_i        <= 9'(value_i);
    chan_q        <= 9'(value_q);
    chan_tag      <= 48'(4 * sample_count + 3);
    sof_threshold <= 16'(eta);
    sample_count++;
    @(posedge clk);
    chan_valid <= 1'b0;
    repeat (7) @(posedge clk);
  endtask

  function automatic int next_eta();
    case ($urandom_range(7))
      0:       return $urandom_range(3);
      1:       return 65535 - $urandom_range(3);
      2, 3:    return 990 + $urandom_range(20);
      default: return $urandom_range(65535);
    endcase
  endfunction

  // Each rail holds its amplitude less a random part of up to jitter, with
  // a random sign. An amplitude of 256 is sent as -256 on every sample.
  task automatic block(int amplitude_i, int amplitude_q, int jitter);
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      automatic int value_i = amplitude_i - $urandom_range(jitter);
      automatic int value_q = amplitude_q - $urandom_range(jitter);
      if (amplitude_i < 256 && $urandom_range(1) == 1)
        value_i = -value_i;
      if (amplitude_q < 256 && $urandom_range(1) == 1)
        value_q = -value_q;
      send(value_i, value_q, next_eta());
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    void'($urandom(seed));

    if (inject == "low")
      force dut.detector.threshold_low = '0;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    enable <= 1'b1;
    @(posedge clk);

    // Levels from 0 to the corner (-256, -256), where W = 2^27 and A = 2^17
    block(0, 0, 0);
    block(3, 3, 0);
    block(4, 3, 0);
    block(16, 16, 0);
    block(22, 23, 0);
    block(45, 45, 0);
    block(64, 64, 0);
    block(90, 90, 40);
    block(181, 181, 0);
    block(255, 255, 0);
    block(256, 255, 0);
    block(256, 256, 0);
    for (int n = 0; n < 20; n++) begin
      automatic int amplitude = $urandom_range(1, 255);
      block(amplitude, amplitude, amplitude / 8);
    end

    repeat (40) @(posedge clk);
    if (checks < CHECKS_MIN || level_low != 0 || level_high != 131072) begin
      errors++;
      $error("%0d thresholds checked over A %0d to %0d, expected %0d over 0 to 131072",
             checks, level_low, level_high, CHECKS_MIN);
    end
    if (errors == 0)
      $display("PASS %0d thresholds checked over A %0d to %0d", checks, level_low, level_high);
    $finish;
  end

endmodule
