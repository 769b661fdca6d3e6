// ============================================================================
// acq_sym_carrier.sv : Lock queue, symbol grid and loop state of a carrier
// ============================================================================

module acq_sym_carrier
  import acq_pkg::*;
  import acq_sym_pkg::*;
#(
  parameter int OUTPUT_LATENCY = 24
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic [1:0]             rate,
  input  logic [5:0]             now,

  // locks of the current epoch
  input  logic                   lock_valid,
  input  logic [COUNT_BITS-1:0]  lock_tag_first,
  input  logic [23:0]            lock_omega,
  input  logic [5:0]             lock_code,
  input  logic                   lock_protected,

  // samples leaving the delay
  input  logic                   leave_valid,
  input  logic [17:0]            leave_sample,
  input  logic [COUNT_BITS-1:0]  leave_tag,

  // lock store write, shared by the carriers
  output logic                   store_valid,
  output logic [2:0]             store_slot,

  // feed-forward estimates
  output logic                   job_available,
  output logic [3:0]             job_number,
  input  logic                   job_claim,
  input  logic                   estimate_valid,
  input  logic [3:0]             estimate_number,
  input  logic [15:0]            estimate_theta,
  input  logic                   estimate_usable,
  input  logic                   estimate_weak,

  // shared engine
  output logic                   request_valid,
  input  logic                   request_ready,
  output logic [2:0]             request_tag,
  output logic [17:0]            request_sample,
  output logic [31:0]            request_phase,
  output logic [9:0]             request_index,
  output logic [5:0]             request_code,
  output logic                   request_update,
  output logic                   request_pilot,
  output logic                   request_decided,
  output logic [2:0]             request_gear,
  input  logic                   result_valid,
  input  logic [2:0]             result_tag,
  input  logic [11:0]            result_y_i,
  input  logic [11:0]            result_y_q,
  input  logic [31:0]            result_phase_step,
  input  logic [31:0]            result_frequency_step,

  // symbols
  output logic                   symbol_valid,
  output logic [11:0]            symbol_i,
  output logic [11:0]            symbol_q,
  output logic [COUNT_BITS-1:0]  symbol_count,
  output logic                   symbol_first,

  output logic [31:0]            locks_ignored
);

  // ==========================================================================
  // Lock queue
  // ==========================================================================

  typedef struct packed {
    logic [COUNT_BITS-1:0] tag_first;
    logic [23:0]           omega;
    logic [5:0]            code;
    logic                  protected_lock;
  } lock_t;

  lock_t       entries [PENDING_LOCKS];
  logic [15:0] thetas  [PENDING_LOCKS];
  logic [PENDING_LOCKS-1:0] estimated;
  logic [PENDING_LOCKS-1:0] usable;
  logic [PENDING_LOCKS-1:0] weak_sum;

  // Counts run modulo 16 and are never cleared by a flush, so an estimate
  // that finishes after its lock has left is recognised and dropped.
  logic [3:0]  head, tail, claim;
  logic [3:0]  occupancy;
  logic        empty;
  logic        accept;
  logic        pop;
  logic        stale_pop;
  logic        full_drop;
  logic        inside_drop;
  logic        head_changed;
  lock_t       head_lock;
  lock_t       arriving;

  assign occupancy    = tail - head;
  assign empty        = occupancy == 4'd0;
  assign full_drop    = lock_valid && !clear && occupancy == 4'(PENDING_LOCKS) && !pop;
  assign accept       = lock_valid && !clear && !full_drop;
  assign head_changed = pop || (lock_valid && !clear && empty);
  assign arriving     = '{tag_first: lock_tag_first, omega: lock_omega, code: lock_code,
                          protected_lock: lock_protected};

  assign job_available = claim != tail;
  assign job_number    = claim;
  assign store_valid   = accept;
  assign store_slot    = tail[2:0];

  logic [3:0] estimate_offset;
  assign estimate_offset = estimate_number - head;

  always_ff @(posedge clk) begin
    if (accept) begin
      entries[tail[2:0]]   <= arriving;
      estimated[tail[2:0]] <= 1'b0;
    end
    if (estimate_valid && estimate_offset < occupancy) begin
      thetas[estimate_number[2:0]]    <= estimate_theta;
      estimated[estimate_number[2:0]] <= 1'b1;
      usable[estimate_number[2:0]]    <= estimate_usable;
      weak_sum[estimate_number[2:0]]  <= estimate_weak;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      claim <= '0;
    end else if (clear) begin
      head  <= tail;
      claim <= tail;
    end else begin
      if (pop)
        head <= head + 4'd1;
      if (accept)
        tail <= tail + 4'd1;
      if ((job_claim && job_available) || (pop && claim == head))
        claim <= claim + 4'd1;
    end
  end

  // The head lock is kept in flops, loaded from the entry behind it at a pop
  // or from the arriving lock when it becomes the head. A full queue never
  // meets the second condition, so it needs no full check.
  always_ff @(posedge clk) begin
    if (lock_valid && tail == head + 4'(pop))
      head_lock <= arriving;
    else if (pop)
      head_lock <= entries[3'(head + 4'd1)];
  end

  // ==========================================================================
  // Head of the queue against the leaving samples
  // ==========================================================================

  // A leaving sample first pops every head lock older than itself, then
  // applies a head lock of its own tag. Between samples the heads below the
  // next sample's tag are popped, so the wait at a sample is short. Every
  // comparison is registered, so a step takes two cycles: one to compare
  // and one to act, and a head that changed is compared again.

  logic                   event_compare;
  logic                   event_act;
  logic [17:0]            event_sample;
  logic [COUNT_BITS-1:0]  event_tag;
  logic [5:0]             event_due;
  logic [COUNT_BITS-1:0]  next_tag;
  logic                   next_known;
  logic [COUNT_BITS-1:0]  head_distance;
  logic [COUNT_BITS-1:0]  idle_distance;
  logic                   fresh;
  logic                   head_older;
  logic                   head_match;
  logic                   idle_older;
  logic                   head_estimated;
  logic                   head_usable;
  logic                   head_weak;
  logic                   apply;
  logic                   event_done;

  assign head_distance = event_tag - head_lock.tag_first;
  assign idle_distance = next_tag - head_lock.tag_first;

  always_ff @(posedge clk) begin
    fresh          <= !head_changed;
    head_older     <= !empty && !head_distance[COUNT_BITS-1] && head_distance != '0;
    head_match     <= !empty && head_distance == '0;
    idle_older     <= !empty && next_known && !idle_distance[COUNT_BITS-1] && idle_distance != '0;
    head_estimated <= estimated[head[2:0]];
    head_usable    <= usable[head[2:0]];
    head_weak      <= weak_sum[head[2:0]];
  end

  assign event_done = event_act && fresh && !head_older;
  assign apply      = event_done && head_match;
  assign stale_pop  = fresh && (event_act ? head_older : !event_compare && idle_older);
  assign pop        = !clear && (stale_pop || apply);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      event_compare <= 1'b0;
      event_act     <= 1'b0;
    end else begin
      event_compare <= leave_valid || (event_act && !event_done);
      event_act     <= event_compare;
    end

    if (leave_valid) begin
      event_sample <= leave_sample;
      event_tag    <= leave_tag;
      event_due    <= now + 6'(OUTPUT_LATENCY);
    end
  end

  // ==========================================================================
  // Lock rules
  // ==========================================================================

  logic                   grid_active;
  logic                   due;
  logic [5:0]             in_packet;
  logic [15:0]            offset;
  logic                   offset_odd;
  logic [5:0]             frame_code;
  logic [14:0]            frame_length;
  logic [15:0]            frame_end;
  logic [3:0]             frame_blocks;
  logic                   frame_decided;
  logic                   acquiring;

  logic                   track;
  logic                   restart;
  logic                   reacquire;
  logic                   from_mean;
  logic                   before_end;
  logic [31:0]            start_frequency;
  logic [15:0]            start_theta;

  // loop start
  localparam int HEADER_COUNT_BITS = $clog2(START_HEADERS + 1);

  logic                          starting;
  logic [HEADER_COUNT_BITS-1:0]  start_count;
  logic                          mean_due;
  logic signed [31:0]            mean;

  logic                   near_end;
  assign near_end = 17'(offset) + 17'd2 >= 17'(frame_end);

  always_ff @(posedge clk) begin
    track            <= grid_active && (head_lock.protected_lock ||
                        (near_end && 17'(offset) <= 17'(frame_end) + 17'd2));
    before_end       <= !near_end;
    start_frequency  <= {head_lock.omega, 8'd0};
    start_theta      <= thetas[head[2:0]];
  end

  // In the loop start a lock that would track re-acquires instead until
  // START_HEADERS headers are in the mean.
  assign restart     = !grid_active || (!track && !before_end);
  assign reacquire   = track && starting && start_count < HEADER_COUNT_BITS'(START_HEADERS);
  assign from_mean   = reacquire && start_count != '0;
  assign inside_drop = apply && grid_active && !track && before_end;

  // ==========================================================================
  // Grid
  // ==========================================================================

  logic                   grid_pending;
  logic [17:0]            grid_sample;
  logic [COUNT_BITS-1:0]  grid_tag;
  logic [5:0]             grid_due;

  logic                   move;
  logic                   emit;
  logic [15:0]            frame_index;
  logic                   header;
  logic [10:0]            period_position, period_next;
  logic [3:0]             block, block_next;
  logic                   pilot;
  logic                   decided;
  logic                   update;
  logic [2:0]             gear;

  assign move = due && in_packet == 6'd0 && offset_odd;
  assign emit = grid_active && due && !move;

  always_comb begin
    if (frame_index == 16'(HEADER_SYMBOLS)) begin
      period_next = '0;
      block_next  = '0;
    end else if (period_position == 11'(PILOT_PERIOD - 1)) begin
      period_next = '0;
      block_next  = block + 4'd1;
    end else begin
      period_next = period_position + 11'd1;
      block_next  = block;
    end
  end

  // tests of the frame index
  typedef struct packed {
    logic       header;
    logic       in_frame;
    logic       past_mean;
    logic       mean_start;
    logic       mean_take;
    logic [1:0] band;
    logic       pilot;
  } index_tests_t;

  function automatic index_tests_t index_tests(input logic [15:0] index, input logic [14:0] length,
                                               input logic [3:0] blocks, input logic [10:0] position,
                                               input logic [3:0] block_count);
    index_tests_t tests;
    tests.header     = index < 16'(HEADER_SYMBOLS);
    tests.in_frame   = index < 16'(length);
    tests.past_mean  = index >= 16'(MEAN_SYMBOL);
    tests.mean_start = index == 16'(HEADER_SYMBOLS + 2);
    tests.mean_take  = index == 16'(MEAN_SYMBOL);
    if (index < 16'(GEAR_START[1]))
      tests.band = 2'd0;
    else if (index < 16'(GEAR_START[2]))
      tests.band = 2'd1;
    else if (index < 16'(GEAR_START[3]))
      tests.band = 2'd2;
    else
      tests.band = 2'd3;
    tests.pilot = !tests.header && position >= 11'(PILOT_SPACING) && block_count < blocks;
    return tests;
  endfunction

  // The tests are registered a cycle ahead of the grid step that reads them.
  // Their inputs change only at a grid step, at most every second cycle, and
  // at an applied lock, which comes in the cycle before a grid step and
  // loads the tests of frame index 0 with the new code word.
  index_tests_t index_ahead;

  always_ff @(posedge clk)
    if (apply && !inside_drop)
      index_ahead <= index_tests(16'd0, length_of(head_lock.code), '0, '0, '0);
    else
      index_ahead <= index_tests(frame_index, frame_length, frame_blocks, period_next, block_next);

  assign header  = index_ahead.header;
  assign pilot   = index_ahead.pilot;
  assign decided = frame_decided && index_ahead.past_mean;
  assign update  = !offset_odd && index_ahead.in_frame && (header || pilot || decided);

  // A decided frame has no pilots, so its payload needs no pilot test.
  always_comb begin
    if (frame_decided && !header)
      gear = 3'd6;
    else if (!acquiring)
      gear = 3'd5;
    else if (!header)
      gear = 3'd4;
    else
      gear = {1'b0, index_ahead.band};
  end

  function automatic logic [14:0] length_of(input logic [5:0] code);
    for (int k = 0; k < CODE_WORDS_MAX; k++)
      if (code == 6'(k))
        return 15'(FRAME_SYMBOLS[k]);
    return 15'(FRAME_SYMBOLS[CODE_WORDS_MAX-1]);
  endfunction

  function automatic logic [3:0] blocks_of(input logic [5:0] code);
    for (int k = 0; k < CODE_WORDS_MAX; k++)
      if (code == 6'(k))
        return 4'(PILOT_BLOCKS[k]);
    return '0;
  endfunction

  function automatic logic decided_of(input logic [5:0] code, input logic acquired);
    for (int k = 0; k < CODE_WORDS_MAX; k++)
      if (code == 6'(k))
        return acquired ? PAYLOAD_DECIDED[k] : PAYLOAD_TRACKED[k];
    return 1'b0;
  endfunction

  logic [COUNT_BITS-1:0] decimation;

  always_comb
    case (rate)
      2'd1:    decimation = COUNT_BITS'(DECIMATION[1]);
      2'd2:    decimation = COUNT_BITS'(DECIMATION[2]);
      default: decimation = COUNT_BITS'(DECIMATION[0]);
    endcase

  // ==========================================================================
  // Loop state
  // ==========================================================================

  // Symbol n is derotated by phi(n) = phi(n-1) + f(n-1) + P(n-2), with
  // f(n) = f(n-1) + I(n-2), so the correction of a symbol has two symbol
  // spacings to come back. Corrections sit in two slots by symbol parity.

  logic [31:0]            phase_last;
  logic                   phase_hold;
  logic [31:0]            frequency_last;
  logic [1:0][31:0]       slot_phase;
  logic [1:0][31:0]       slot_frequency;
  logic [1:0]             slot_busy;
  logic                   parity;
  logic [1:0]             generation;

  // symbol handed from the grid to the loop
  logic                   loop_first;
  logic                   loop_second;
  logic [17:0]            loop_sample;
  logic [COUNT_BITS-1:0]  loop_count;
  logic                   loop_packet_start;
  logic [9:0]             loop_index;
  logic [5:0]             loop_code;
  logic                   loop_update;
  logic                   loop_pilot;
  logic                   loop_decided;
  logic                   loop_mean_start;
  logic                   loop_mean_take;
  logic [2:0]             loop_gear;
  logic [5:0]             loop_due;
  logic [31:0]            loop_phase_sum;
  logic [31:0]            loop_frequency_sum;
  logic [31:0]            loop_correction;

  // symbol in the engine
  logic                   flight;
  logic [COUNT_BITS-1:0]  flight_count;
  logic                   flight_packet_start;
  logic [5:0]             flight_due;

  // symbol waiting for its output cycle
  logic                   out_ready;
  logic [11:0]            out_i, out_q;
  logic [COUNT_BITS-1:0]  out_count;
  logic                   out_packet_start;
  logic [5:0]             out_due;

  // mean of the loop start, formed serially from frame symbol 1,026
  localparam int STEP_BITS = $clog2(RECIPROCAL_BITS + 1);

  logic                          mean_start;
  logic                          mean_busy;
  logic                          mean_last;
  logic                          mean_ready;
  logic [STEP_BITS-1:0]          mean_step;
  logic signed [32:0]            mean_difference;
  logic [RECIPROCAL_BITS-1:0]    mean_reciprocal;
  logic signed [33:0]            mean_partial;
  logic signed [33:0]            mean_sum;
  logic                          mean_round;
  logic                          mean_first;

  logic                   result_current;
  logic                   result_symbol;
  assign result_current = result_valid && result_tag[2:1] == generation;
  assign result_symbol  = result_valid && flight;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      grid_active   <= 1'b0;
      grid_pending  <= 1'b0;
      loop_first    <= 1'b0;
      loop_second   <= 1'b0;
      request_valid <= 1'b0;
      flight        <= 1'b0;
      out_ready     <= 1'b0;
      slot_busy     <= '0;
      next_known    <= 1'b0;
      parity        <= 1'b0;
      phase_hold    <= 1'b0;
      starting      <= 1'b0;
      mean_due      <= 1'b0;
      generation    <= rst ? 2'd0 : generation + 2'd1;
    end else begin

      // lock rules at the head
      grid_pending <= event_done;
      if (event_done) begin
        grid_sample <= event_sample;
        grid_tag    <= event_tag;
        grid_due    <= event_due;
      end

      if (apply && !inside_drop) begin
        if (restart || reacquire) begin
          // The first symbol after the lock takes phi = theta, or
          // theta + f when the applied sample is off the grid (n1 = 1).
          phase_last     <= {start_theta, 16'd0};
          phase_hold     <= !grid_active || due;
          frequency_last <= from_mean ? mean : start_frequency;
          slot_phase     <= '0;
          slot_frequency <= '0;
          slot_busy      <= '0;
          generation     <= generation + 2'd1;
          if (!grid_active) begin
            grid_active <= 1'b1;
            due         <= 1'b1;
            in_packet   <= '0;
          end
        end

        // loop start, opened by a weak header only
        if (restart) begin
          starting    <= head_weak;
          start_count <= '0;
        end else if (!reacquire) begin
          starting    <= 1'b0;
        end
        mean_due      <= restart ? head_weak : reacquire;

        frame_code    <= head_lock.code;
        frame_length  <= length_of(head_lock.code);
        frame_end     <= {length_of(head_lock.code), 1'b0};
        frame_blocks  <= blocks_of(head_lock.code);
        frame_decided <= decided_of(head_lock.code, restart || reacquire);
        acquiring     <= restart || reacquire;
        offset        <= '0;
        offset_odd    <= 1'b0;
        frame_index   <= '0;
      end

      // grid
      loop_first <= 1'b0;
      if (grid_pending) begin
        next_tag   <= grid_tag + decimation;
        next_known <= 1'b1;
        offset     <= offset == 16'hffff ? offset : offset + 16'd1;
        offset_odd <= !offset_odd;
        // The frame index (offset + 1) >> 1 is kept in a register of its
        // own, so that no adder sits in front of its tests.
        if (!offset[0])
          frame_index <= frame_index + 16'd1;
        if (grid_active) begin
          due <= !due || move;
          if (emit) begin
            in_packet         <= in_packet + 6'd1;
            period_position   <= period_next;
            block             <= block_next;
            loop_first        <= 1'b1;
            loop_sample       <= grid_sample;
            loop_count        <= grid_tag;
            loop_packet_start <= in_packet == 6'd0;
            loop_index        <= frame_index[9:0];
            loop_code         <= frame_code;
            loop_update       <= update;
            loop_pilot        <= !header && !frame_decided;
            loop_decided      <= !header && frame_decided;
            loop_mean_start   <= mean_due && index_ahead.mean_start;
            loop_mean_take    <= mean_due && index_ahead.mean_take;
            loop_gear         <= gear;
            loop_due          <= grid_due;
          end
        end
      end

      // loop, first cycle
      loop_second <= loop_first;
      if (loop_first) begin
        loop_phase_sum     <= phase_last + (phase_hold ? 32'd0 : frequency_last);
        phase_hold         <= 1'b0;
        loop_frequency_sum <= frequency_last + slot_frequency[parity];
        loop_correction    <= slot_phase[parity];
      end

      // loop, second cycle and the engine request
      if (loop_second) begin
        phase_last             <= loop_phase_sum + loop_correction;
        frequency_last         <= loop_mean_take ? 32'(mean_partial) : loop_frequency_sum;
        slot_phase[parity]     <= '0;
        slot_frequency[parity] <= '0;
        slot_busy[parity]      <= 1'b1;
        parity                 <= !parity;
        request_valid          <= 1'b1;
        request_tag            <= {generation, parity};
        request_sample         <= loop_sample;
        request_phase          <= loop_phase_sum + loop_correction;
        request_index          <= loop_index;
        request_code           <= loop_code;
        request_update         <= loop_update;
        request_pilot          <= loop_pilot;
        request_decided        <= loop_decided;
        request_gear           <= loop_gear;
        flight                 <= 1'b1;
        flight_count           <= loop_count;
        flight_packet_start    <= loop_packet_start;
        flight_due             <= loop_due;
      end else if (request_ready) begin
        request_valid <= 1'b0;
      end

      // A restart discards the corrections still in the engine, not the
      // symbols, which were derotated before it.
      if (result_current) begin
        slot_phase[result_tag[0]]     <= result_phase_step;
        slot_frequency[result_tag[0]] <= result_frequency_step;
        slot_busy[result_tag[0]]      <= 1'b0;
      end

      if (result_symbol) begin
        flight           <= 1'b0;
        out_ready        <= 1'b1;
        out_i            <= result_y_i;
        out_q            <= result_y_q;
        out_count        <= flight_count;
        out_packet_start <= flight_packet_start;
        out_due          <= flight_due;
      end

      if (out_ready && now == out_due && !result_symbol)
        out_ready <= 1'b0;

      // mean taken at frame symbol 1,032
      if (loop_second && loop_mean_take) begin
        mean        <= 32'(mean_partial);
        start_count <= start_count + 1'b1;
        mean_due    <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Mean of the loop start
  // ==========================================================================

  // F is f(1,025), which frequency_last holds when symbol 1,026 enters the
  // loop, and nothing updates f again before symbol 1,032. The product
  // (F - M) R(k) is formed a bit of R per cycle, least significant first,
  // with the partial sum shifted right so that it stays 34 bits wide. The
  // last bit shifted out is bit 15 of the product, which rounds the quotient.
  // The final cycle adds M and leaves the new mean in the partial sum.

  assign mean_start = loop_first && loop_mean_start;
  assign mean_last  = mean_busy && mean_step == STEP_BITS'(RECIPROCAL_BITS);
  assign mean_sum   = mean_partial + (mean_reciprocal[0] ? 34'(mean_difference) : 34'sd0);

  always_ff @(posedge clk) begin
    if (rst || clear || (apply && !inside_drop)) begin
      mean_busy  <= 1'b0;
      mean_ready <= 1'b0;
    end else if (mean_start) begin
      mean_busy  <= 1'b1;
      mean_ready <= 1'b0;
    end else if (mean_last) begin
      mean_busy  <= 1'b0;
      mean_ready <= 1'b1;
    end

    if (mean_start) begin
      mean_difference <= 33'(signed'(frequency_last)) - 33'(mean);
      mean_reciprocal <= RECIPROCAL_BITS'(MEAN_RECIPROCAL[0]);
      for (int k = 1; k <= START_HEADERS; k++)
        if (start_count == HEADER_COUNT_BITS'(k - 1))
          mean_reciprocal <= RECIPROCAL_BITS'(MEAN_RECIPROCAL[k]);
      mean_first      <= start_count == '0;
      mean_partial    <= '0;
      mean_step       <= '0;
    end else if (mean_busy) begin
      mean_step <= mean_step + 1'b1;
      if (mean_last)
        mean_partial <= 34'(mean) + (mean_first ? 34'(mean_difference) : mean_partial) + {33'd0, mean_round};
      else begin
        mean_partial    <= mean_sum >>> 1;
        mean_round      <= mean_sum[0];
        mean_reciprocal <= mean_reciprocal >> 1;
      end
    end
  end

  // ==========================================================================
  // Output at a fixed delay from the leaving sample
  // ==========================================================================

  always_ff @(posedge clk) begin
    symbol_valid <= !rst && !clear && out_ready && now == out_due;
    symbol_i     <= out_i;
    symbol_q     <= out_q;
    symbol_count <= out_count;
    symbol_first <= out_packet_start;
  end

  // ==========================================================================
  // LOCKS_IGNORED
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      locks_ignored <= '0;
    else
      locks_ignored <= locks_ignored + 32'(2'(full_drop) + 2'(!clear && (stale_pop || inside_drop)));
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      if (leave_valid)
        assert (!event_compare && !event_act)
          else $error("sample left the delay while the previous one waits at the head");
      if (apply && restart)
        assert (head_estimated)
          else $error("lock applied before its feed-forward estimate is ready");
      if (apply && restart && head_estimated)
        assert (head_usable)
          else $error("feed-forward estimate was formed while symbols 0 to 63 were not all in the delay");
      if (apply && (restart || reacquire))
        assert (!loop_first && !loop_second)
          else $error("lock restarts the loop during a symbol update");
      if (loop_first)
        assert (!slot_busy[parity])
          else $error("symbol update starts before the correction of two symbols earlier");
      if (loop_second)
        assert (!request_valid && !flight)
          else $error("symbol request while the previous one is in the engine");
      if (result_symbol)
        assert (!out_ready || now == out_due)
          else $error("symbol result before the previous symbol left");
      if (flight && now == flight_due)
        $error("symbol result not back within the output delay");
      if (loop_second && loop_mean_take)
        assert (mean_ready)
          else $error("mean of the loop start not formed by frame symbol %0d", MEAN_SYMBOL);
      if (loop_second && loop_mean_take && mean_ready)
        assert (loop_frequency_sum == 32'(33'(mean) + mean_difference))
          else $error("f changed between frame symbols %0d and %0d", HEADER_SYMBOLS + 1, MEAN_SYMBOL);
      if (apply && reacquire)
        assert (head_estimated && head_usable)
          else $error("lock re-acquires without a usable feed-forward estimate");
      if (grid_pending && grid_active) begin
        assert (frame_index == 16'((17'(offset) + 17'd1) >> 1))
          else $error("frame index %0d apart from offset %0d", frame_index, offset);
        assert (index_ahead == index_tests(16'((17'(offset) + 17'd1) >> 1), frame_length, frame_blocks,
                                           period_next, block_next))
          else $error("registered tests of frame index %0d apart from their direct form", frame_index);
      end
    end
  end
`endif

endmodule
