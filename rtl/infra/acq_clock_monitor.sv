// ============================================================================
// acq_clock_monitor.sv : ADC clock checks, fault hold and release
// ============================================================================

module acq_clock_monitor
  import acq_pkg::COUNT_BITS, acq_pkg::EPOCH_BITS;
#(
  parameter int CARRIERS = 4
) (
  input  logic                    clk_adc,
  input  logic                    rst_adc,

  input  logic                    clk,
  input  logic                    rst,

  input  logic                    slip,
  input  logic                    sample_valid,
  input  logic [COUNT_BITS-1:0]   sample_count,
  input  logic [EPOCH_BITS-1:0]   epoch,
  input  logic                    epoch_restart,
  input  logic [CARRIERS-1:0]     buffers_free,

  output logic                    hold,
  output logic                    hold_next,
  output logic                    fault_event,
  output logic                    fault_drain,
  output logic                    slip_seen,

  output logic                    status_valid,
  input  logic                    status_ready,
  output logic [7:0]              status_flags,
  output logic [EPOCH_BITS-1:0]   status_epoch,
  output logic [COUNT_BITS-1:0]   status_count
);

  // --------------------------------------------------------------------------
  // Limits, in clk_dp cycles and divided periods
  // --------------------------------------------------------------------------

  localparam int STOP_LIMIT     = 80;
  localparam int START_LIMIT    = 80_000;
  localparam int SPAN_PERIODS   = 20;
  localparam int SPAN_LOW       = 638;
  localparam int SPAN_HIGH      = 642;
  localparam int WINDOW_PERIODS = 2_500;
  localparam int WINDOW_LOW     = 79_995;
  localparam int WINDOW_HIGH    = 80_005;

  // The last ADC sample reaches a channelizer in the first hold cycle, its
  // channel sample leaves within 73 cycles and the search schedule ends 25
  // cycles after that, so 128 leaves 30 cycles of margin.
  localparam int DRAIN_CYCLES   = 128;

  // --------------------------------------------------------------------------
  // Divider in clk_adc
  // --------------------------------------------------------------------------

  // Configuration is the divider's only reset, so it keeps running while the
  // ADC path is held and the monitor sees the clock return.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_adc)
    divider <= divider + 1'b1;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic divided_meta, divided_sync, divided_last;
  logic reset_meta, reset_sync;
  logic transition, rising;

  always_ff @(posedge clk) begin
    divided_meta <= divider[3];
    divided_sync <= divided_meta;
    divided_last <= divided_sync;
    reset_meta   <= rst_adc;
    reset_sync   <= reset_meta;
  end

  assign transition = divided_sync != divided_last;
  assign rising     = divided_sync && !divided_last;

  logic indication;

  // --------------------------------------------------------------------------
  // Stopped clock
  // --------------------------------------------------------------------------

  // Until the first transition after a clk_dp reset the limit is 1 ms, so an
  // ADC clock that starts late after power-up is not a fault.
  logic [16:0] quiet_cycles;
  logic        started;
  logic        stopped;

  assign stopped = quiet_cycles >= (started ? 17'(STOP_LIMIT) : 17'(START_LIMIT));

  always_ff @(posedge clk)
    if (rst) begin
      quiet_cycles <= '0;
      started      <= 1'b0;
    end else if (transition) begin
      quiet_cycles <= 17'd1;
      started      <= 1'b1;
    end else if (!stopped) begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Span of the last 20 divided periods
  // --------------------------------------------------------------------------

  // Spans are checked at rising edges only, so a clock that stops is left to
  // the stop check and flagged as stopped. Below that check's limit 20
  // periods span at most 3,200 cycles, so 12-bit stamps never wrap.
  logic [11:0] stamp_now;
  logic [11:0] stamps [SPAN_PERIODS];
  logic [4:0]  stamps_held;
  logic [11:0] span_ahead;
  logic        span_check;
  logic        span_high, span_low;
  logic        span_slow, span_fast;

  // The span is compared a cycle ahead, from the next stamp, because the
  // compare and the fault logic behind it do not fit one cycle across the
  // die. The oldest stamp cannot move in the cycle before a rising edge, and
  // a reset in that cycle clears stamps_held, so the result is exact.
  assign span_ahead = stamp_now + 12'd1 - stamps[SPAN_PERIODS-1];
  assign span_check = rising && stamps_held == 5'(SPAN_PERIODS);
  assign span_slow  = span_check && span_high;
  assign span_fast  = span_check && span_low;

  always_ff @(posedge clk) begin
    span_high <= span_ahead > 12'(SPAN_HIGH);
    span_low  <= span_ahead < 12'(SPAN_LOW);
  end

  always_ff @(posedge clk)
    if (rst) stamp_now <= '0;
    else     stamp_now <= stamp_now + 1'b1;

  always_ff @(posedge clk)
    if (rising) begin
      stamps[0] <= stamp_now;
      for (int i = 1; i < SPAN_PERIODS; i++)
        stamps[i] <= stamps[i-1];
    end

  // The history is kept through a frequency error, so the clock is checked at
  // every edge after it. Only a stop leaves spans that mean nothing.
  always_ff @(posedge clk)
    if (rst || stopped)
      stamps_held <= '0;
    else if (rising && stamps_held != 5'(SPAN_PERIODS))
      stamps_held <= stamps_held + 1'b1;

  // --------------------------------------------------------------------------
  // Long-term windows of 2,500 divided periods
  // --------------------------------------------------------------------------

  logic        window_open;
  logic [11:0] window_periods;
  logic [16:0] window_cycles;
  logic        window_end;
  logic        window_short, window_long;
  logic        window_pass;

  assign window_end   = window_open && rising && window_periods == 12'(WINDOW_PERIODS - 1);
  assign window_short = window_end && window_cycles < 17'(WINDOW_LOW);
  assign window_long  = window_end && window_cycles > 17'(WINDOW_HIGH);
  assign window_pass  = window_end && !indication;

  // A window opens only while spans are checked, so every period of a
  // validation window has passed the edge-timing check.
  always_ff @(posedge clk)
    if (rst || indication || stamps_held != 5'(SPAN_PERIODS))
      window_open <= 1'b0;
    else if (rising)
      window_open <= 1'b1;

  // Windows follow each other without a gap. The cycle count saturates, so a
  // slow clock cannot wrap it before the window ends.
  always_ff @(posedge clk)
    if (rst) begin
      window_periods <= '0;
      window_cycles  <= '0;
    end else if (rising && (!window_open || window_end)) begin
      window_periods <= '0;
      window_cycles  <= 17'd1;
    end else begin
      if (rising)
        window_periods <= window_periods + 1'b1;
      if (window_open && window_cycles != '1)
        window_cycles <= window_cycles + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Fault indications
  // --------------------------------------------------------------------------

  // A clk_adc reset that the hold did not cause is handled as a fault, except
  // from a release until the epoch starts, while the reset is still falling.
  logic releasing;
  logic path_reset;
  logic frequency;

  assign path_reset = reset_sync && !hold && !releasing;
  assign frequency  = span_slow || span_fast || window_short || window_long;
  assign indication = stopped || frequency || slip || path_reset;

  // --------------------------------------------------------------------------
  // Hold, validation and release
  // --------------------------------------------------------------------------

  logic       validated;
  logic       drain_pending;
  logic [6:0] drain_wait;
  logic [2:0] causes;
  logic       hold_release;

  // The next value of hold feeds the SDRAM replay's copy in the core.
  assign hold_release = validated && !indication && !drain_pending && &buffers_free;
  assign hold_next    = !rst && (hold ? !hold_release : indication);

  always_ff @(posedge clk)
    if (rst) begin
      hold          <= 1'b0;
      fault_event   <= 1'b0;
      fault_drain   <= 1'b0;
      validated     <= 1'b0;
      releasing     <= 1'b1;
      drain_pending <= 1'b0;
      drain_wait    <= '0;
      causes        <= '0;
    end else begin
      fault_event <= 1'b0;
      fault_drain <= 1'b0;

      if (!hold) begin
        if (indication) begin
          hold          <= 1'b1;
          fault_event   <= 1'b1;
          validated     <= 1'b0;
          drain_pending <= 1'b1;
          drain_wait    <= 7'(DRAIN_CYCLES - 1);
          causes        <= {slip, frequency, stopped};
        end
      end else begin
        if (indication)
          validated <= 1'b0;
        else if (window_pass)
          validated <= 1'b1;

        if (hold_release) begin
          hold      <= 1'b0;
          validated <= 1'b0;
          releasing <= 1'b1;
        end
      end

      if (drain_pending) begin
        if (drain_wait == '0) begin
          fault_drain   <= 1'b1;
          drain_pending <= 1'b0;
        end else begin
          drain_wait <= drain_wait - 1'b1;
        end
      end

      if (epoch_restart)
        releasing <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Slip flag and samples read in the epoch
  // --------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] samples_read;

  always_ff @(posedge clk)
    if (rst || epoch_restart) begin
      slip_seen    <= 1'b0;
      samples_read <= '0;
    end else begin
      if (slip)
        slip_seen <= 1'b1;
      if (sample_valid)
        samples_read <= sample_count + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Status words, two waiting at most
  // --------------------------------------------------------------------------

  // The fault word leaves a cycle after the flag, once the last read has
  // reached samples_read. It can never meet an epoch start, which needs a
  // cycle without hold before it.
  typedef struct packed {
    logic [4:0]            flags;
    logic [EPOCH_BITS-1:0] epoch;
    logic [COUNT_BITS-1:0] count;
  } status_word_t;

  status_word_t head, tail, incoming;
  logic         head_valid, tail_valid;
  logic         fault_word_due;
  logic         push, pop;

  always_ff @(posedge clk)
    fault_word_due <= fault_event && !rst;

  assign push = fault_word_due || epoch_restart;
  assign pop  = head_valid && status_ready;

  always_comb
    if (fault_word_due)
      incoming = '{flags: {1'b0, causes, 1'b1}, epoch: epoch, count: samples_read};
    else
      incoming = '{flags: 5'b10000, epoch: epoch, count: '0};

  // A third word while two wait is dropped, which needs the link queue
  // stalled across a whole validation.
  always_ff @(posedge clk)
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        head       <= tail;
        head_valid <= tail_valid;
        tail_valid <= 1'b0;
      end
      if (push) begin
        if (!head_valid || (pop && !tail_valid)) begin
          head       <= incoming;
          head_valid <= 1'b1;
        end else if (!tail_valid || pop) begin
          tail       <= incoming;
          tail_valid <= 1'b1;
        end
      end
    end

  assign status_valid = head_valid;
  assign status_flags = {3'b000, head.flags};
  assign status_epoch = head.epoch;
  assign status_count = head.count;

`ifndef SYNTHESIS
  // the early compare against the span of the edge itself
  logic [11:0] span;

  assign span = stamp_now - stamps[SPAN_PERIODS-1];

  always_ff @(posedge clk)
    if (!rst && span_check)
      assert (span_high == (span > 12'(SPAN_HIGH)) && span_low == (span < 12'(SPAN_LOW)))
        else $error("early span compare apart from the span %0d", span);
`endif

endmodule
