// ============================================================================
// acq_chan_matched.sv : Matched filter engine with the last half-band
// ============================================================================

module acq_chan_matched
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               flush,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_run,
  input  logic [1:0]         in_rate,
  input  logic [47:0]        in_count,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  output logic               out_valid,
  output logic               out_first,
  output logic [47:0]        out_count,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int HB_PAIRS   = 6;
  localparam int HB_LENGTH  = 12;
  localparam int RRC_LENGTH = 25;

  // --------------------------------------------------------------------------
  // Input acceptance
  // --------------------------------------------------------------------------

  // A restart that also lowers the rate can bring the old run's last sample
  // here after the new run's first one. The engine drops such late samples
  // rather than mixing the two runs.

  logic run_current;
  logic take;
  logic take_hb4;
  logic take_direct;

  assign take        = in_valid && (in_first || in_run == run_current);
  assign take_hb4    = take && in_rate == 2'd2;
  assign take_direct = take && in_rate != 2'd2;

  always_ff @(posedge clk) begin
    if (flush)
      run_current <= 1'b0;
    else if (in_valid && in_first)
      run_current <= in_run;
  end

  // --------------------------------------------------------------------------
  // Last half-band write side
  // --------------------------------------------------------------------------

  logic [3:0]         odd_newest;
  logic [3:0]         odd_count;
  logic signed [15:0] even_i [HB_PAIRS];
  logic signed [15:0] even_q [HB_PAIRS];

  logic               odd_next;
  logic               first_pending;
  logic               trigger_hb4;

  assign trigger_hb4 = take_hb4 && !in_first && odd_next;

  always_ff @(posedge clk) begin
    if (take_hb4 && (in_first || !odd_next)) begin
      even_i[0] <= in_i;
      even_q[0] <= in_q;
      for (int k = 1; k < HB_PAIRS; k++) begin
        even_i[k] <= in_first ? '0 : even_i[k-1];
        even_q[k] <= in_first ? '0 : even_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      odd_next      <= 1'b0;
      odd_newest    <= '0;
      odd_count     <= '0;
      first_pending <= 1'b0;
    end else if (take_hb4) begin
      odd_next <= in_first || !odd_next;
      if (in_first) begin
        odd_count     <= '0;
        first_pending <= 1'b1;
      end else if (odd_next) begin
        odd_newest    <= odd_newest + 4'd1;
        first_pending <= 1'b0;
        if (odd_count != 4'(HB_LENGTH))
          odd_count <= odd_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Matched filter write side
  // --------------------------------------------------------------------------

  logic               hb4_done;
  logic signed [15:0] hb4_i;
  logic signed [15:0] hb4_q;
  logic               line_write;
  logic               line_first;
  logic [4:0]         line_newest;
  logic [4:0]         line_count;
  logic               job_first;

  assign line_write = take_direct || (hb4_done && !trigger_hb4);
  assign line_first = take_direct ? in_first : job_first;

  always_ff @(posedge clk) begin
    if (flush) begin
      line_newest <= '0;
      line_count  <= '0;
    end else if (line_write) begin
      line_newest <= line_newest + 5'd1;
      if (line_first)
        line_count <= 5'd1;
      else if (line_count != 5'(RRC_LENGTH))
        line_count <= line_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Job capture
  // --------------------------------------------------------------------------

  logic signed [15:0] centre_i;
  logic signed [15:0] centre_q;
  logic [3:0]         job_newest;
  logic [3:0]         job_depth;
  logic [47:0]        job_count;

  always_ff @(posedge clk) begin
    if (trigger_hb4) begin
      centre_i   <= even_i[HB_PAIRS-1];
      centre_q   <= even_q[HB_PAIRS-1];
      job_newest <= odd_newest + 4'd1;
      job_depth  <= (odd_count == 4'(HB_LENGTH)) ? odd_count : odd_count + 1'b1;
      job_first  <= first_pending;
      job_count  <= in_count;
    end else if (take_direct) begin
      job_first  <= in_first;
      job_count  <= in_count;
    end
  end

  // --------------------------------------------------------------------------
  // Step sequencer
  // --------------------------------------------------------------------------

  // The half-band takes 6 steps on one multiplier per rail and the matched
  // filter 7 steps on two. Each job started from an input toggles the job
  // number, and a half-band result of an older job is dropped, so a job
  // cut short by an abort leaves nothing behind.

  logic               running;
  logic               phase_hb4;
  logic [2:0]         step;
  logic               step_last;
  logic               job_id;

  assign step_last = (step == (phase_hb4 ? 3'd5 : 3'd6));

  always_ff @(posedge clk) begin
    if (flush) begin
      running   <= 1'b0;
      phase_hb4 <= 1'b0;
      step      <= '0;
      job_id    <= 1'b0;
    end else begin
      if (trigger_hb4 || take_direct)
        job_id <= !job_id;

      if (trigger_hb4 || line_write) begin
        running   <= 1'b1;
        phase_hb4 <= trigger_hb4;
        step      <= '0;
      end else if (running) begin
        step <= step + 1'b1;
        if (step_last)
          running <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delay line RAM
  // --------------------------------------------------------------------------

  // The matched filter line is a 32-word ring at addresses 0 to 31 and the
  // half-band odd line a 16-word ring at 32 to 47. Four read ports make four
  // block RAMs holding the same words, one per operand register. The two
  // writes never fall in one cycle, and no job reads while either is written.

  (* ram_style = "block", no_rw_check *)
  logic [31:0] line_ram [64];
  logic [5:0]  write_addr;
  logic [31:0] write_word;

  assign write_addr = trigger_hb4 ? {2'b10, odd_newest + 4'd1} : {1'b0, line_newest + 5'd1};
  assign write_word = (trigger_hb4 || take_direct) ? {in_i, in_q} : {hb4_i, hb4_q};

  always_ff @(posedge clk) begin
    if (trigger_hb4 || line_write)
      line_ram[write_addr] <= write_word;
  end

  // --------------------------------------------------------------------------
  // Tap pair read
  // --------------------------------------------------------------------------

  // Port a takes pairs 0 to 6 and port b pairs 7 to 11 and the centre tap
  // from step 1 on. Taps outside the line read as zero through the output
  // reset of each RAM.

  logic [5:0] a_near_addr, a_far_addr, b_near_addr, b_far_addr;
  logic       a_near_ok, a_far_ok, b_near_ok, b_far_ok;

  assign a_near_addr = phase_hb4 ? {2'b10, job_newest - 4'(step)}
                                 : {1'b0, line_newest - 5'(step)};
  assign a_far_addr  = phase_hb4 ? {2'b10, job_newest - 4'(HB_LENGTH - 1) + 4'(step)}
                                 : {1'b0, line_newest - 5'(RRC_LENGTH - 1) + 5'(step)};
  assign b_near_addr = {1'b0, line_newest - 5'd6 - 5'(step)};
  assign b_far_addr  = {1'b0, line_newest - 5'd18 + 5'(step)};

  assign a_near_ok = phase_hb4 ? 4'(step) < job_depth
                               : 5'(step) < line_count;
  assign a_far_ok  = phase_hb4 ? 4'(HB_LENGTH - 1) - 4'(step) < job_depth
                               : 5'(RRC_LENGTH - 1) - 5'(step) < line_count;
  assign b_near_ok = !phase_hb4 && step != 3'd0 && 5'd6 + 5'(step) < line_count;
  assign b_far_ok  = !phase_hb4 && step != 3'd0 && step <= 3'd5 && 5'd18 - 5'(step) < line_count;

  logic               s0_valid, s0_last, s0_hb4, s0_id;
  logic [31:0]        s0_a_near, s0_a_far, s0_b_near, s0_b_far;
  logic signed [17:0] s0_coef_a, s0_coef_b;
  logic [47:0]        tail_count;
  logic               tail_first;

  always_ff @(posedge clk) begin
    if (!a_near_ok)
      s0_a_near <= '0;
    else
      s0_a_near <= line_ram[a_near_addr];
    if (!a_far_ok)
      s0_a_far <= '0;
    else
      s0_a_far <= line_ram[a_far_addr];
    if (!b_near_ok)
      s0_b_near <= '0;
    else
      s0_b_near <= line_ram[b_near_addr];
    if (!b_far_ok)
      s0_b_far <= '0;
    else
      s0_b_far <= line_ram[b_far_addr];
  end

  always_ff @(posedge clk) begin
    s0_valid <= running && !flush;
    s0_last  <= step_last;
    s0_hb4   <= phase_hb4;
    s0_id    <= job_id;

    if (phase_hb4) begin
      s0_coef_a <= HB2_TAPS[step];
      s0_coef_b <= (step == 3'd0) ? 18'sd65536 : 18'sd0;
    end else begin
      s0_coef_a <= RRC_TAPS_HALF[4'(step)];
      s0_coef_b <= (step == 3'd0) ? '0 : RRC_TAPS_HALF[4'd6 + 4'(step)];
    end

    if (s0_valid && s0_last && !s0_hb4) begin
      tail_first <= job_first;
      tail_count <= job_count;
    end
  end

  // --------------------------------------------------------------------------
  // Pre-add, multiply, accumulate
  // --------------------------------------------------------------------------

  logic               s1_valid, s1_last, s1_hb4, s1_id;
  logic signed [16:0] s1_pre_ai, s1_pre_bi, s1_pre_aq, s1_pre_bq;
  logic signed [17:0] s1_coef_a, s1_coef_b;

  function automatic logic signed [16:0] pre_add(input logic [15:0] a, input logic [15:0] b);
    return 17'($signed(a)) + 17'($signed(b));
  endfunction

  always_ff @(posedge clk) begin
    s1_valid  <= s0_valid && !flush;
    s1_last   <= s0_last;
    s1_hb4    <= s0_hb4;
    s1_id     <= s0_id;
    s1_pre_ai <= pre_add(s0_a_near[31:16], s0_a_far[31:16]);
    s1_pre_aq <= pre_add(s0_a_near[15:0],  s0_a_far[15:0]);
    // port b is idle in the half-band, which takes its centre tap there
    if (s0_hb4) begin
      s1_pre_bi <= 17'(centre_i);
      s1_pre_bq <= 17'(centre_q);
    end else begin
      s1_pre_bi <= pre_add(s0_b_near[31:16], s0_b_far[31:16]);
      s1_pre_bq <= pre_add(s0_b_near[15:0],  s0_b_far[15:0]);
    end
    s1_coef_a <= s0_coef_a;
    s1_coef_b <= s0_coef_b;
  end

  logic               s2_valid, s2_last, s2_hb4, s2_id;
  logic signed [33:0] s2_prod_ai, s2_prod_bi, s2_prod_aq, s2_prod_bq;
  logic               s3_valid, s3_last, s3_hb4, s3_id;
  logic signed [33:0] s3_sum_i, s3_sum_q;
  logic               s4_done, s4_hb4, s4_id;
  logic signed [33:0] acc_i, acc_q;

  always_ff @(posedge clk) begin
    s2_valid   <= s1_valid && !flush;
    s2_last    <= s1_last;
    s2_hb4     <= s1_hb4;
    s2_id      <= s1_id;
    s2_prod_ai <= s1_pre_ai * s1_coef_a;
    s2_prod_bi <= s1_pre_bi * s1_coef_b;
    s2_prod_aq <= s1_pre_aq * s1_coef_a;
    s2_prod_bq <= s1_pre_bq * s1_coef_b;
  end

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid && !flush;
    s3_last  <= s2_last;
    s3_hb4   <= s2_hb4;
    s3_id    <= s2_id;
    s3_sum_i <= s2_prod_ai + s2_prod_bi;
    s3_sum_q <= s2_prod_aq + s2_prod_bq;
  end

  // The accumulators restart from 2^16, the rounding of rnd(., 17), in the
  // cycle the result is taken. Jobs never overlap, so that cycle falls
  // before the first product of the next job.
  always_ff @(posedge clk) begin
    s4_done <= s3_valid && s3_last && !flush;
    s4_hb4  <= s3_hb4;
    s4_id   <= s3_id;

    if (flush || s4_done) begin
      acc_i <= 34'sh1_0000;
      acc_q <= 34'sh1_0000;
    end else if (s3_valid) begin
      acc_i <= acc_i + s3_sum_i;
      acc_q <= acc_q + s3_sum_q;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
    logic signed [16:0] shifted;
    shifted = 17'(value >>> 17);
    if (shifted[16] == shifted[15])
      return shifted[15:0];
    else
      return shifted[16] ? 16'sh8000 : 16'sh7fff;
  endfunction

  assign hb4_done = s4_done && s4_hb4 && s4_id == job_id;
  assign hb4_i    = sat16(acc_i);
  assign hb4_q    = sat16(acc_q);

  always_ff @(posedge clk) begin
    out_valid <= s4_done && !s4_hb4 && !flush;
    if (s4_done && !s4_hb4) begin
      out_i <= hb4_i;
      out_q <= hb4_q;
    end
  end

  assign out_first = tail_first;
  assign out_count = tail_count;

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Within one run, inputs never catch up with a running job or a half-band
  // result on its way to the line. Only a rate change on a fast re-enable can.
  logic hb4_in_flight;

  assign hb4_in_flight = (running && phase_hb4) || (s0_valid && s0_hb4) || (s1_valid && s1_hb4) ||
                         (s2_valid && s2_hb4) || (s3_valid && s3_hb4) || (s4_done && s4_hb4);

  always_ff @(posedge clk) begin
    if (!flush && (trigger_hb4 || line_write) && running)
      $error("%m: matched filter job started before the previous one ended");
    if (!flush && (trigger_hb4 || take_direct) && hb4_in_flight)
      $error("%m: input arrived while a half-band result was in flight");
    if (!flush && s4_done && s3_valid)
      $error("%m: product arrived while the accumulators restart");
  end
`endif

endmodule
