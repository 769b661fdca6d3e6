// ============================================================================
// acq_channelizer.sv : Carrier NCO, mixer, decimators, matched filter, AGC
// ============================================================================

// The image builds the channelizer with its replay input. The unit testbench
// builds it without, as acq_channelizer at the end of this file.
/* verilator lint_off DECLFILENAME */
module acq_channelizer_replay
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               epoch_restart,

  input  logic               sample_valid,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic [47:0]        sample_count,

  input  logic               enable,
  input  logic [1:0]         rate,
  input  logic [31:0]        ftw,
  input  logic [15:0]        agc_target,
  input  logic [15:0]        agc_gain,

  output logic               chan_valid,
  output logic signed [8:0]  chan_i,
  output logic signed [8:0]  chan_q,
  output logic [47:0]        chan_tag,
  output logic signed [15:0] chan_wide_i,
  output logic signed [15:0] chan_wide_q,

  // live matched-filter stream, for capture
  output logic               live_valid,
  output logic               live_first,
  output logic [47:0]        live_tag,
  output logic signed [15:0] live_i,
  output logic signed [15:0] live_q,

  // replayed stream, taken by the AGC in place of the live one
  input  logic               replay_active,
  input  logic               replay_valid,
  input  logic               replay_first,
  input  logic [47:0]        replay_tag,
  input  logic signed [15:0] replay_i,
  input  logic signed [15:0] replay_q
);

  logic flush;

  assign flush = rst || epoch_restart;

  // --------------------------------------------------------------------------
  // NCO
  // --------------------------------------------------------------------------

  // The accumulator holds phi + 2^21, so its top ten bits are the rounded
  // table index.

  logic [31:0] phase;
  logic [31:0] rom_data;

  always_ff @(posedge clk) begin
    if (flush)
      phase <= 32'h0020_0000;
    else if (sample_valid)
      phase <= phase + ftw;
  end

  acq_mix_rom u_mix_rom (
    .clk  (clk),
    .addr (phase[31:22]),
    .data (rom_data)
  );

  // --------------------------------------------------------------------------
  // Sample acceptance
  // --------------------------------------------------------------------------

  logic               restart_pending;
  logic               run;
  logic               accept;

  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic [47:0]        x_count;
  logic               x_first;
  logic               x_run;
  logic [1:0]         x_rate;
  logic [1:0]         run_rate;

  assign accept = sample_valid && enable;

  always_ff @(posedge clk) begin
    if (flush || !enable)
      restart_pending <= 1'b1;
    else if (sample_valid)
      restart_pending <= 1'b0;

    if (rst)
      run <= 1'b0;
    else if (accept && restart_pending)
      run <= !run;

    if (accept && restart_pending)
      run_rate <= rate;
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      x_i     <= sample_i;
      x_q     <= sample_q;
      x_count <= sample_count;
      x_first <= restart_pending;
      x_run   <= restart_pending ? !run : run;
      x_rate  <= restart_pending ? rate : run_rate;
    end
  end

  // --------------------------------------------------------------------------
  // Mixer
  // --------------------------------------------------------------------------

  // Two multipliers, the I products in the first cycle and the Q products in
  // the second. The table word is held because the ROM follows the phase.

  logic [5:1]         mix_stage;
  logic signed [11:0] mul_a1, mul_a2;
  logic signed [15:0] mul_b1, mul_b2;
  logic signed [15:0] hold_cos, hold_sin;
  logic signed [27:0] prod_1, prod_2;
  logic signed [28:0] sum_i, sum_q;
  logic [47:0]        c2_count, mix_count;
  logic               c2_first, mix_first;
  logic               c2_run, mix_run;
  logic [1:0]         c2_rate, mix_rate;
  logic               mix_valid;
  logic signed [15:0] mix_i, mix_q;

  always_ff @(posedge clk) begin
    if (flush)
      mix_stage <= '0;
    else
      mix_stage <= {mix_stage[4:1], accept};
  end

  always_ff @(posedge clk) begin
    if (mix_stage[1]) begin
      mul_a1   <= x_i;
      mul_b1   <= rom_data[31:16];
      mul_a2   <= x_q;
      mul_b2   <= rom_data[15:0];
      hold_cos <= rom_data[31:16];
      hold_sin <= rom_data[15:0];
    end else begin
      mul_a1   <= x_q;
      mul_b1   <= hold_cos;
      mul_a2   <= x_i;
      mul_b2   <= hold_sin;
    end

    prod_1 <= mul_a1 * mul_b1;
    prod_2 <= mul_a2 * mul_b2;

    sum_i <= 29'(prod_1) + 29'(prod_2);
    sum_q <= 29'(prod_1) - 29'(prod_2);

    if (mix_stage[2]) begin
      c2_count <= x_count;
      c2_first <= x_first;
      c2_run   <= x_run;
      c2_rate  <= x_rate;
    end

    if (mix_stage[4]) begin
      mix_i     <= sat16(sum_i);
      mix_count <= c2_count;
      mix_first <= c2_first;
      mix_run   <= c2_run;
      mix_rate  <= c2_rate;
    end

    if (mix_stage[5])
      mix_q <= sat16(sum_q);
  end

  always_ff @(posedge clk) begin
    mix_valid <= mix_stage[5] && !flush;
  end

  // rnd(v, 13) as ((v >>> 12) + 1) >>> 1 keeps the rounding constant out of
  // the product sum, which would otherwise take a third adder input
  function automatic logic signed [15:0] sat16(input logic signed [28:0] value);
    logic signed [17:0] shifted;
    shifted = (18'(value >>> (MIX_SHIFT - 1)) + 18'sd1) >>> 1;
    if (shifted > 18'sd32767)
      return 16'sh7fff;
    else if (shifted < -18'sd32768)
      return 16'sh8000;
    else
      return shifted[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Half-band decimators
  // --------------------------------------------------------------------------

  logic               hb1_valid, hb1_first, hb1_run;
  logic [1:0]         hb1_rate;
  logic [47:0]        hb1_count;
  logic signed [15:0] hb1_i, hb1_q;

  logic               hb2_valid, hb2_first, hb2_run;
  logic [1:0]         hb2_rate;
  logic [47:0]        hb2_count;
  logic signed [15:0] hb2_i, hb2_q;

  logic               hb3_valid, hb3_first, hb3_run;
  logic [1:0]         hb3_rate;
  logic [47:0]        hb3_count;
  logic signed [15:0] hb3_i, hb3_q;

  acq_chan_halfband #(.PAIRS(3), .SHARED(1'b0)) u_hb1 (
    .clk       (clk),
    .flush     (flush),
    .in_valid  (mix_valid),
    .in_first  (mix_first),
    .in_run    (mix_run),
    .in_rate   (mix_rate),
    .in_count  (mix_count),
    .in_i      (mix_i),
    .in_q      (mix_q),
    .out_valid (hb1_valid),
    .out_first (hb1_first),
    .out_run   (hb1_run),
    .out_rate  (hb1_rate),
    .out_count (hb1_count),
    .out_i     (hb1_i),
    .out_q     (hb1_q)
  );

  acq_chan_halfband #(.PAIRS(6), .SHARED(1'b0)) u_hb2 (
    .clk       (clk),
    .flush     (flush),
    .in_valid  (hb1_valid),
    .in_first  (hb1_first),
    .in_run    (hb1_run),
    .in_rate   (hb1_rate),
    .in_count  (hb1_count),
    .in_i      (hb1_i),
    .in_q      (hb1_q),
    .out_valid (hb2_valid),
    .out_first (hb2_first),
    .out_run   (hb2_run),
    .out_rate  (hb2_rate),
    .out_count (hb2_count),
    .out_i     (hb2_i),
    .out_q     (hb2_q)
  );

  acq_chan_halfband #(.PAIRS(6), .SHARED(1'b1)) u_hb3 (
    .clk       (clk),
    .flush     (flush),
    .in_valid  (hb2_valid && hb2_rate != 2'd0),
    .in_first  (hb2_first),
    .in_run    (hb2_run),
    .in_rate   (hb2_rate),
    .in_count  (hb2_count),
    .in_i      (hb2_i),
    .in_q      (hb2_q),
    .out_valid (hb3_valid),
    .out_first (hb3_first),
    .out_run   (hb3_run),
    .out_rate  (hb3_rate),
    .out_count (hb3_count),
    .out_i     (hb3_i),
    .out_q     (hb3_q)
  );

  // --------------------------------------------------------------------------
  // Matched filter and last half-band
  // --------------------------------------------------------------------------

  logic               direct;
  logic               rrc_valid, rrc_first;
  logic [47:0]        rrc_count;
  logic signed [15:0] rrc_i, rrc_q;

  logic               filter_valid, filter_first, filter_run;
  logic [1:0]         filter_rate;
  logic [47:0]        filter_count;
  logic signed [15:0] filter_i, filter_q;

  assign direct = hb2_valid && hb2_rate == 2'd0;

  // The matched filter's block RAMs can be placed far from the half-bands
  // feeding it, so its input takes a register of its own. This adds one
  // clk_dp cycle and no sample of delay.
  always_ff @(posedge clk) begin
    filter_valid <= (direct || hb3_valid) && !flush;
    if (direct || hb3_valid) begin
      filter_first <= direct ? hb2_first : hb3_first;
      filter_run   <= direct ? hb2_run   : hb3_run;
      filter_rate  <= direct ? hb2_rate  : hb3_rate;
      filter_count <= direct ? hb2_count : hb3_count;
      filter_i     <= direct ? hb2_i     : hb3_i;
      filter_q     <= direct ? hb2_q     : hb3_q;
    end
  end

  acq_chan_matched u_matched (
    .clk       (clk),
    .flush     (flush),
    .in_valid  (filter_valid),
    .in_first  (filter_first),
    .in_run    (filter_run),
    .in_rate   (filter_rate),
    .in_count  (filter_count),
    .in_i      (filter_i),
    .in_q      (filter_q),
    .out_valid (rrc_valid),
    .out_first (rrc_first),
    .out_count (rrc_count),
    .out_i     (rrc_i),
    .out_q     (rrc_q)
  );

  assign live_valid = rrc_valid;
  assign live_first = rrc_first;
  assign live_tag   = rrc_count;
  assign live_i     = rrc_i;
  assign live_q     = rrc_q;

  // --------------------------------------------------------------------------
  // Replay input
  // --------------------------------------------------------------------------

  // Live samples are dropped while a replay holds the AGC, and the first live
  // sample after it restarts the AGC as at enable.
  logic               live_resume;
  logic               agc_valid, agc_first;
  logic [47:0]        agc_count;
  logic signed [15:0] agc_i, agc_q;

  always_ff @(posedge clk)
    if (rst)
      live_resume <= 1'b0;
    else if (replay_active)
      live_resume <= 1'b1;
    else if (rrc_valid)
      live_resume <= 1'b0;

  assign agc_valid = replay_active ? replay_valid : rrc_valid;
  assign agc_first = replay_active ? replay_first : rrc_first || live_resume;
  assign agc_count = replay_active ? replay_tag   : rrc_count;
  assign agc_i     = replay_active ? replay_i     : rrc_i;
  assign agc_q     = replay_active ? replay_q     : rrc_q;

  // --------------------------------------------------------------------------
  // AGC
  // --------------------------------------------------------------------------

  acq_chan_agc u_agc (
    .clk         (clk),
    .flush       (flush),
    .agc_target  (agc_target),
    .agc_gain    (agc_gain),
    .in_valid    (agc_valid),
    .in_first    (agc_first),
    .in_count    (agc_count),
    .in_i        (agc_i),
    .in_q        (agc_q),
    .chan_valid  (chan_valid),
    .chan_i      (chan_i),
    .chan_q      (chan_q),
    .chan_tag    (chan_tag),
    .chan_wide_i (chan_wide_i),
    .chan_wide_q (chan_wide_q)
  );

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic sample_last;

  always_ff @(posedge clk) begin
    sample_last <= sample_valid;
    if (sample_valid && sample_last)
      $error("%m: sample strobes on two cycles in a row");
  end
`endif

endmodule

// ----------------------------------------------------------------------------
// Channelizer without the replay input
// ----------------------------------------------------------------------------

module acq_channelizer
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               epoch_restart,

  input  logic               sample_valid,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic [47:0]        sample_count,

  input  logic               enable,
  input  logic [1:0]         rate,
  input  logic [31:0]        ftw,
  input  logic [15:0]        agc_target,
  input  logic [15:0]        agc_gain,

  output logic               chan_valid,
  output logic signed [8:0]  chan_i,
  output logic signed [8:0]  chan_q,
  output logic [47:0]        chan_tag,
  output logic signed [15:0] chan_wide_i,
  output logic signed [15:0] chan_wide_q
);

  /* verilator lint_off PINCONNECTEMPTY */
  acq_channelizer_replay channelizer (
    .clk           (clk),
    .rst           (rst),
    .epoch_restart (epoch_restart),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_count  (sample_count),
    .enable        (enable),
    .rate          (rate),
    .ftw           (ftw),
    .agc_target    (agc_target),
    .agc_gain      (agc_gain),
    .chan_valid    (chan_valid),
    .chan_i        (chan_i),
    .chan_q        (chan_q),
    .chan_tag      (chan_tag),
    .chan_wide_i   (chan_wide_i),
    .chan_wide_q   (chan_wide_q),
    .live_valid    (),
    .live_first    (),
    .live_tag      (),
    .live_i        (),
    .live_q        (),
    .replay_active (1'b0),
    .replay_valid  (1'b0),
    .replay_first  (1'b0),
    .replay_tag    (48'd0),
    .replay_i      (16'sd0),
    .replay_q      (16'sd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
