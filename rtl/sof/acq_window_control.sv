// ============================================================================
// acq_window_control.sv : Candidate rules, window records and predictions
// ============================================================================

module acq_window_control
  import acq_pkg::*;
  import acq_sof_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     restart,
  input  logic [1:0]               rate,
  input  logic [7:0]               epoch,
  input  logic                     replayed,

  // clock fault
  input  logic                     fault_drain,
  input  logic                     sample_busy,
  output logic                     buffers_free,

  // one record per channel sample, written a cycle ahead of its valid
  input  logic                     record_write,
  input  logic                     record_valid,
  input  sample_record_t           record,

  // window store
  output logic                     live_valid,
  output logic [5:0]               live_mask,
  output logic [10:0]              live_index [6],
  output logic [17:0]              live_sample,
  output logic                     copy_request,
  output logic [2:0]               copy_buffer,
  output logic [10:0]              copy_start,
  output logic [10:0]              copy_count,
  output logic                     copy_protected,
  output position_t                copy_first,
  output logic [5:0]               copy_cancel,
  input  logic [5:0]               copy_busy,

  // window complete event
  output logic                     done_valid,
  output logic [2:0]               done_buffer,
  output logic [47:0]              done_tag_last,
  output logic [47:0]              done_first,
  output logic [23:0]              done_omega,
  output logic [15:0]              done_theta,
  output logic [35:0]              done_metric,
  output logic [26:0]              done_energy,
  output logic                     done_protected,
  output logic [7:0]               done_epoch,
  output logic                     done_replayed,

  // decision return
  input  logic                     result_valid,
  input  logic [2:0]               result_buffer,
  input  logic                     result_lock,
  input  logic [5:0]               result_code,
  output logic                     release_valid,
  output logic [2:0]               release_buffer,
  output logic                     release_copy_valid,
  output logic [2:0]               release_copy_buffer,
  output logic                     verdict_valid,
  output logic [2:0]               verdict_buffer,
  output logic                     verdict_late,

  // counters
  output logic [31:0]              count_candidates,
  output logic [31:0]              count_drops,
  output logic [31:0]              count_merges,
  output logic [31:0]              count_overlaps,
  output logic [31:0]              count_late
);

  localparam int BUFFERS     = BUFFERS_PER_CARRIER;
  localparam int PREDICTIONS = 4;
  localparam int FIFO_DEPTH  = 16;
  localparam int ENERGY_MAX  = (1 << 27) - 1;
  localparam int LAST_SAMPLE = WINDOW_SAMPLES - 1;
  localparam int DUE_DELAY   = PEAK_HALF_WIDTH + MERGE_SAMPLES;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [2:0] ones6(logic [5:0] value);
    logic [2:0] total = '0;
    for (int n = 0; n < 6; n++)
      total += 3'(value[n]);
    return total;
  endfunction

  function automatic logic [2:0] lowest6(logic [5:0] value);
    for (int n = 0; n < 6; n++)
      if (value[n])
        return 3'(n);
    return 3'd0;
  endfunction

  function automatic logic [1:0] lowest4(logic [3:0] value);
    for (int n = 0; n < 4; n++)
      if (value[n])
        return 2'(n);
    return 2'd0;
  endfunction

  // Unsigned value <= limit, decided by the highest bit that differs. With
  // a constant limit this maps to a few LUTs instead of a carry chain.
  function automatic logic at_most(logic [POSITION_BITS-1:0] value, logic [POSITION_BITS-1:0] limit);
    logic result = 1'b1;
    for (int n = 0; n < POSITION_BITS; n++)
      if (value[n] != limit[n])
        result = limit[n];
    return result;
  endfunction

  // Signed offset within -limit to +limit
  function automatic logic in_range(logic [POSITION_BITS-1:0] offset, int limit);
    return offset[POSITION_BITS-1] ? !at_most(offset, ~POSITION_BITS'(limit))
                                   : at_most(offset, POSITION_BITS'(limit));
  endfunction

  // Twice the frame length of each code word, in samples, zero past the
  // last code word
  function automatic logic [63:0][15:0] frame_table();
    logic [63:0][15:0] value = '0;
    for (int k = 0; k < CODE_WORDS_MAX; k++)
      value[k] = 16'(2 * FRAME_SYMBOLS[k]);
    return value;
  endfunction

  localparam logic [63:0][15:0] FRAME_SAMPLES = frame_table();

  // Window sample 2047 less sample 0, plus the channel delay, in ADC counts
  function automatic logic [15:0] first_offset(logic [1:0] rate_code);
    case (rate_code)
      2'd1:    return 16'(2047 * DECIMATION[1] + CHANNEL_DELAY[1]);
      2'd2:    return 16'(2047 * DECIMATION[2] + CHANNEL_DELAY[2]);
      default: return 16'(2047 * DECIMATION[0] + CHANNEL_DELAY[0]);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------

  // The rules take two cycles for most samples and up to about 35 for a
  // sample with a release, a candidate and a due prediction. The queue
  // absorbs that, and its lag keeps well inside the ring.

  // The queue is a block RAM read every cycle at the head. The record is
  // written one cycle before record_valid, so a record popped at once from
  // an empty queue is already in the head word. The pointers run over 32
  // words, so the head is never the word being written while the queue
  // holds a record.
  (* ram_style = "block", no_rw_check *)
  sample_record_t fifo [2 * FIFO_DEPTH];
  logic [4:0]     fifo_write;
  logic [4:0]     fifo_read;
  logic [4:0]     fifo_fill;
  logic           fifo_pop;
  logic           fifo_any;
  logic           fill_now;
  logic           fifo_overflow;
  sample_record_t fifo_head;
  sample_record_t current;

  // The head word still holds the popped record in the fill step, so only
  // the fields that the fill step reads are loaded at the pop. This keeps the
  // pop's fan-out small. The rest is loaded in the fill step.
  always_ff @(posedge clk) begin
    if (record_write)
      fifo[fifo_write] <= record;
    fifo_head <= fifo[fifo_read];

    if (fifo_pop) begin
      current.sample                 <= fifo_head.sample;
      current.tag[EFFECT_BITS-1:0]   <= fifo_head.tag[EFFECT_BITS-1:0];
      current.energy                 <= fifo_head.energy;
      current.peak                   <= fifo_head.peak;
      current.above_single           <= fifo_head.above_single;
      current.above_double           <= fifo_head.above_double;
    end

    if (fill_now) begin
      current.tag[47:EFFECT_BITS] <= fifo_head.tag[47:EFFECT_BITS];
      current.metric              <= fifo_head.metric;
      current.sum_i               <= fifo_head.sum_i;
      current.sum_q               <= fifo_head.sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fifo_write    <= '0;
      fifo_read     <= '0;
      fifo_fill     <= '0;
      fifo_any      <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      if (record_valid)
        fifo_write <= fifo_write + 5'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 5'd1;
      fifo_fill     <= fifo_fill + 5'(record_valid) - 5'(fifo_pop);
      fifo_any      <= record_valid || fifo_fill > 5'd1 || fifo_fill == 5'd1 && !fifo_pop;
      fifo_overflow <= record_valid && !fifo_pop && fifo_fill == 5'(FIFO_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_ORPHAN,
    STEP_FILL,
    STEP_COMPLETE,
    STEP_RELEASE,
    STEP_RELEASE_WAIT,
    STEP_RELEASE_READ,
    STEP_RELEASE_APPLY,
    STEP_CANDIDATE,
    STEP_PREDICT,
    STEP_DUE_SCAN,
    STEP_SCAN,
    STEP_SCAN_LAST,
    STEP_RULES_PREPARE,
    STEP_PREDICT_RULES,
    STEP_CANDIDATE_RULES
  } step_t;

  step_t step;

  assign fill_now = step == STEP_FILL;

  // window records
  logic [BUFFERS-1:0]     alive;
  logic [BUFFERS-1:0]     filling;
  logic [BUFFERS-1:0]     protect;
  logic [BUFFERS-1:0]     orphan;
  logic [BUFFERS-1:0]     decided;
  logic [BUFFERS-1:0]     lock;
  logic [15:0]            span      [BUFFERS];
  position_t              position  [BUFFERS];
  logic [METRIC_BITS-1:0] metric    [BUFFERS];
  logic [15:0]            theta     [BUFFERS];
  logic [EFFECT_BITS-1:0] effect    [BUFFERS];
  logic [10:0]            fill      [BUFFERS];

  // pending predictions, rank 0 the oldest
  logic [PREDICTIONS-1:0] predicted;
  logic [1:0]             predict_rank     [PREDICTIONS];
  position_t              predict_position [PREDICTIONS];
  logic [15:0]            predict_theta    [PREDICTIONS];
  position_t              predict_due      [PREDICTIONS];
  logic [PREDICTIONS-1:0] due_now;
  logic                   any_due;

  position_t              index;
  logic [2:0]             look;
  logic [2:0]             scan;
  logic                   scan_candidate;
  logic [ENERGY_BITS-1:0] energy_before;
  logic [ENERGY_BITS-1:0] energy_window;
  logic [BUFFERS-1:0]     release_due;
  logic                   theta_wait;
  logic [2:0]             theta_target;
  logic                   scan_clear;
  logic                   chosen_clear;
  logic                   release_halted;

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------

  // Buffers change at least two cycles before a candidate step reads this
  // through candidate_above.
  logic few_free;

  always_ff @(posedge clk)
    few_free <= ones6(~alive) <= 3'(RESERVED_BUFFERS + 1);

  // --------------------------------------------------------------------------
  // Clock fault
  // --------------------------------------------------------------------------

  // The fault rules wait until the last sample of the old epoch has left the
  // detector, the record queue and the sequencer. Filling windows are then
  // dropped and complete ones become orphans, freed by their results alone.
  logic drain_pending;
  logic drain_now;

  assign drain_now = drain_pending && !sample_busy && step == STEP_IDLE && fifo_fill == '0;

  always_ff @(posedge clk) begin
    if (rst || restart || drain_now)
      drain_pending <= 1'b0;
    else if (fault_drain)
      drain_pending <= 1'b1;

    buffers_free <= !(|alive) && !drain_pending;
  end

  // --------------------------------------------------------------------------
  // Record of the buffer in view
  // --------------------------------------------------------------------------

  position_t              look_position;
  logic [METRIC_BITS-1:0] look_metric;
  logic [15:0]            look_theta;

  assign look_position = position[look];
  assign look_metric   = metric[look];
  assign look_theta    = theta[look];

  // --------------------------------------------------------------------------
  // Scan over the buffers and predictions
  // --------------------------------------------------------------------------

  // One buffer and one prediction per cycle against a key position and
  // metric: windows within 2 and 1,000 samples, rejections, overlap
  // cancels, the weakest unprotected filling window and the pending
  // prediction of lowest position within 2. The records are read on one
  // cycle and compared on the next.

  position_t              key_position;
  logic [METRIC_BITS-1:0] key_metric;

  // The due scan and the buffer scan never run together, and the scan
  // count follows the buffer in view during the buffer scan, so the
  // pending positions need one read port.
  position_t slot_position;

  assign slot_position = predict_position[scan[1:0]];

  logic                   view_valid;
  logic [2:0]             view_buffer;
  logic [METRIC_BITS-1:0] view_metric;
  logic                   view_comparable;
  logic                   view_weak;
  logic                   view_slot_valid;
  logic [1:0]             view_slot;
  position_t              view_slot_position;
  logic [1:0]             view_slot_rank;
  position_t              view_offset;
  position_t              view_slot_offset;
  logic                   view_outranks;
  logic                   view_yields;
  logic                   view_below_key;

  // The key's offsets and metric tests are formed as the record is read.
  // No key changes during the buffer scan, so they equal their direct form
  // in the cycle after. view_below_key travels with the weakest window, so
  // the rules need no metric compare of their own.
  always_ff @(posedge clk) begin
    view_valid         <= step == STEP_SCAN;
    view_buffer        <= look;
    view_metric        <= look_metric;
    view_comparable    <= alive[look] && !orphan[look];
    view_weak          <= alive[look] && filling[look] && !protect[look];
    view_slot_valid    <= step == STEP_SCAN && scan_candidate && look < 3'd4 && predicted[look[1:0]];
    view_slot          <= look[1:0];
    view_slot_position <= slot_position;
    view_slot_rank     <= predict_rank[look[1:0]];
    view_offset        <= key_position - look_position;
    view_slot_offset   <= key_position - slot_position;
    view_outranks      <= key_metric < (look_metric >> OVERLAP_SHIFT);
    view_yields        <= look_metric < (key_metric >> OVERLAP_SHIFT);
    view_below_key     <= look_metric < key_metric;
  end

  logic window_near;
  logic window_rival;

  assign window_near  = view_comparable && in_range(view_offset, MERGE_SAMPLES);
  assign window_rival = view_comparable && in_range(view_offset, OVERLAP_SAMPLES);

  logic                   near_any;
  logic                   reject_any;
  logic [BUFFERS-1:0]     cancel_mask;
  logic                   weakest_valid;
  logic [2:0]             weakest;
  logic [METRIC_BITS-1:0] weakest_metric;
  logic                   weakest_below_key;
  logic                   chosen_valid;
  logic [1:0]             chosen_slot;
  position_t              chosen_position;
  logic [1:0]             chosen_rank;
  logic [METRIC_BITS-1:0] chosen_metric;
  logic [15:0]            chosen_theta;

  // Lower position first, then the older prediction
  logic slot_ahead;
  assign slot_ahead = !chosen_valid || signed'(view_slot_position - chosen_position) < 0
                   || view_slot_position == chosen_position && view_slot_rank < chosen_rank;

  logic due_ahead;
  assign due_ahead = !chosen_valid || signed'(slot_position - chosen_position) < 0
                  || slot_position == chosen_position
                     && predict_rank[scan[1:0]] < chosen_rank;

  always_ff @(posedge clk) begin
    if (view_valid) begin
      if (window_near)
        near_any <= 1'b1;
      if (window_rival && view_outranks)
        reject_any <= 1'b1;
      if (window_rival && view_weak && view_yields)
        cancel_mask[view_buffer] <= 1'b1;
      if (view_weak && (!weakest_valid || view_metric < weakest_metric)) begin
        weakest_valid  <= 1'b1;
        weakest        <= view_buffer;
        weakest_metric    <= view_metric;
        weakest_below_key <= view_below_key;
      end
      if (view_slot_valid && in_range(view_slot_offset, MERGE_SAMPLES) && slot_ahead) begin
        chosen_valid    <= 1'b1;
        chosen_slot     <= view_slot;
        chosen_position <= view_slot_position;
        chosen_rank     <= view_slot_rank;
      end
    end

    // due prediction of lowest position, one slot per cycle
    if (step == STEP_DUE_SCAN && due_now[scan[1:0]] && due_ahead) begin
      chosen_valid    <= 1'b1;
      chosen_slot     <= scan[1:0];
      chosen_position <= slot_position;
      chosen_rank     <= predict_rank[scan[1:0]];
      chosen_theta    <= predict_theta[scan[1:0]];
    end

    if (scan_clear) begin
      near_any      <= 1'b0;
      reject_any    <= 1'b0;
      cancel_mask   <= '0;
      weakest_valid <= 1'b0;
    end
    if (chosen_clear)
      chosen_valid <= 1'b0;
  end

  // Buffer counts of the rules, kept with the scan. Each new cancel of a
  // candidate's scan moves them here, so the prepare step reads them from
  // flops instead of counting the cancels behind the last compare.
  typedef struct packed {
    logic       vacant_any;
    logic [2:0] vacant_count;
    logic [2:0] vacant_lowest;
    logic [2:0] slots_taken;
    logic [2:0] cancels;
  } vacancy_t;

  function automatic vacancy_t vacancy_of(
    input logic [BUFFERS-1:0] cancels,
    input logic [BUFFERS-1:0] alive_set,
    input logic [BUFFERS-1:0] filling_set
  );
    vacancy_t vacancy;
    vacancy.vacant_any    = |(~alive_set | cancels);
    vacancy.vacant_count  = ones6(~alive_set | cancels);
    vacancy.vacant_lowest = lowest6(~alive_set | cancels);
    vacancy.slots_taken   = ones6(alive_set & filling_set) - ones6(cancels);
    vacancy.cancels       = ones6(cancels);
    return vacancy;
  endfunction

  vacancy_t vacancy;
  logic     cancel_new;

  assign cancel_new = view_valid && scan_candidate && window_rival && view_weak && view_yields
                   && !cancel_mask[view_buffer];

  always_ff @(posedge clk) begin
    if (scan_clear) begin
      vacancy <= vacancy_of('0, alive, filling);
    end else if (cancel_new) begin
      vacancy.slots_taken <= vacancy.slots_taken - 3'd1;
      vacancy.cancels     <= vacancy.cancels + 3'd1;
      if (alive[view_buffer]) begin
        vacancy.vacant_any   <= 1'b1;
        vacancy.vacant_count <= vacancy.vacant_count + 3'd1;
        if (!vacancy.vacant_any || view_buffer < vacancy.vacant_lowest)
          vacancy.vacant_lowest <= view_buffer;
      end
    end
  end

  // The due compare is registered. Its readers, the candidate, predict and
  // due scan steps, come at least one cycle after any change of index or of
  // predict_due, which change only at a pop and in the release apply step.
  logic [PREDICTIONS-1:0] due_match;

  always_ff @(posedge clk)
    for (int p = 0; p < PREDICTIONS; p++)
      due_match[p] <= predict_due[p] == index;

  always_comb
    for (int p = 0; p < PREDICTIONS; p++)
      due_now[p] = predicted[p] && due_match[p];

  assign any_due = |due_now;

  // --------------------------------------------------------------------------
  // CORDIC of the candidate's sum
  // --------------------------------------------------------------------------

  logic        cordic_start;
  logic        cordic_busy;
  logic        cordic_ready;
  logic [15:0] cordic_theta;

  acq_sof_cordic cordic (
    .clk   (clk),
    .clear (rst || restart),
    .start (cordic_start),
    .in_x  (current.sum_i),
    .in_y  (current.sum_q),
    .busy  (cordic_busy),
    .ready (cordic_ready),
    .theta (cordic_theta)
  );

  // --------------------------------------------------------------------------
  // Tests of the sample in work
  // --------------------------------------------------------------------------

  // Release on the low bits of the tags, which never drift apart by half
  // their range while a window is complete.
  logic [BUFFERS-1:0] release_reached;
  logic [BUFFERS-1:0] complete_now;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic [EFFECT_BITS-1:0] lag;
      lag                = current.tag[EFFECT_BITS-1:0] - effect[b];
      release_reached[b] = alive[b] && !filling[b] && !orphan[b] && !lag[EFFECT_BITS-1];
      complete_now[b]    = alive[b] && filling[b] && fill[b] == 11'(LAST_SAMPLE);
    end
  end

  // Threshold of the candidate, doubled while at most two buffers are free.
  // It is registered, because the candidate step comes at least one cycle
  // after the pop and after any change of few_free.
  logic candidate_above;

  always_ff @(posedge clk)
    candidate_above <= current.peak && (few_free ? current.above_double : current.above_single);

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------

  // Each rule step yields at most one open, a set of cancels and counter
  // steps, applied to the records below. The buffer counts are those after
  // the overlap cancels of a candidate.

  typedef struct packed {
    logic               open;
    logic [2:0]         buffer;
    logic [BUFFERS-1:0] open_mask;
    logic               protect;
    logic               from_prediction;
    logic               cordic;
    logic [BUFFERS-1:0] cancel;
    logic               drop;
    logic               merge;
    logic               reject;
    logic               consume;
    logic [2:0]         overlaps;
  } rules_t;

  function automatic rules_t rules_of(
    input logic                   candidate,
    input logic                   near,
    input logic                   rejected,
    input logic [BUFFERS-1:0]     cancels,
    input logic                   merge_found,
    input vacancy_t               vacancy,
    input logic                   weakest_found,
    input logic [2:0]             weakest_buffer,
    input logic                   weakest_below
  );
    rules_t     rules;
    logic       vacant_any;
    logic       vacant_spare;
    logic [2:0] vacant_lowest;
    logic [2:0] slots_taken;
    logic       predicted_open;

    vacant_any    = vacancy.vacant_any;
    vacant_spare  = vacancy.vacant_count > 3'(RESERVED_BUFFERS);
    vacant_lowest = vacancy.vacant_lowest;
    slots_taken   = vacancy.slots_taken;

    rules          = '0;
    predicted_open = !candidate && !near;
    rules.from_prediction = predicted_open;

    if (candidate) begin
      rules.cordic = 1'b1;
      if (rejected) begin
        rules.reject   = 1'b1;
        rules.overlaps = 3'd1;
      end else begin
        rules.cancel   = cancels;
        rules.overlaps = vacancy.cancels;
        if (merge_found) begin
          rules.consume  = 1'b1;
          rules.merge    = 1'b1;
          predicted_open = 1'b1;
        end else if (slots_taken < 3'(FILLING_SLOTS) && vacant_spare) begin
          rules.open   = 1'b1;
          rules.buffer = vacant_lowest;
        end else if (slots_taken == 3'(FILLING_SLOTS) && weakest_found && weakest_below) begin
          rules.cancel[weakest_buffer] = 1'b1;
          rules.drop                   = 1'b1;
          rules.open                   = 1'b1;
          rules.buffer                 = weakest_buffer;
        end else begin
          rules.drop = 1'b1;
        end
      end
    end

    // a free buffer while a slot is free, else the weakest unprotected
    // filling window, else a drop
    if (predicted_open) begin
      rules.protect = 1'b1;
      if (slots_taken < 3'(FILLING_SLOTS) && vacant_any) begin
        rules.open   = 1'b1;
        rules.buffer = vacant_lowest;
      end else if (weakest_found) begin
        rules.cancel[weakest_buffer] = 1'b1;
        rules.drop                   = 1'b1;
        rules.open                   = 1'b1;
        rules.buffer                 = weakest_buffer;
      end else begin
        rules.drop = 1'b1;
      end
    end

    if (rules.open)
      rules.open_mask[rules.buffer] = 1'b1;
    return rules;
  endfunction

  // The rules are decided a cycle ahead, in the prepare step, so that the
  // rule step loads the records from registers. Nothing they read changes
  // between the two steps: the scan has ended, and no buffer opens, closes
  // or is released in the prepare step.
  rules_t    rules_plan;
  logic      rules_step;
  position_t received;

  always_ff @(posedge clk) begin
    if (step == STEP_RULES_PREPARE) begin
      rules_plan <= rules_of(scan_candidate, near_any, reject_any, cancel_mask, chosen_valid, vacancy,
                             weakest_valid, weakest, weakest_below_key);
      received   <= index - key_position + POSITION_BITS'(WINDOW_SAMPLES / 2 - 1);
    end
  end

  assign rules_step = step == STEP_CANDIDATE_RULES || step == STEP_PREDICT_RULES;

  logic                   open_now;
  logic [BUFFERS-1:0]     open_at;
  logic [2:0]             open_buffer;
  logic                   open_protect;
  logic [METRIC_BITS-1:0] open_metric;
  logic                   open_cordic;
  logic [BUFFERS-1:0]     cancel_now;
  logic                   drop_now;
  logic                   merge_now;
  logic                   reject_now;
  logic                   consume_now;

  assign open_now     = rules_step && rules_plan.open;
  assign open_at      = rules_step ? rules_plan.open_mask : '0;
  assign open_buffer  = rules_step ? rules_plan.buffer : '0;
  assign open_protect = rules_step && rules_plan.protect;
  assign open_metric  = rules_step && rules_plan.from_prediction ? chosen_metric : key_metric;
  assign open_cordic  = rules_step && rules_plan.cordic;
  assign cancel_now   = rules_step ? rules_plan.cancel : '0;
  assign drop_now     = rules_step && rules_plan.drop;
  assign merge_now    = rules_step && rules_plan.merge;
  assign reject_now   = rules_step && rules_plan.reject;
  assign consume_now  = rules_step && rules_plan.consume;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // The release is loaded in the step that chooses the buffer, and span and
  // decided are read one and two cycles after the header test sees it. Every
  // result committed before that cycle has then landed, and none comes later.
  logic release_now;
  logic release_sent;
  logic release_free;
  logic verdict_now;
  logic orphan_release;

  assign orphan_release = step == STEP_ORPHAN;
  assign release_now    = step == STEP_RELEASE && |release_due && !restart || orphan_release;
  assign release_sent   = step == STEP_RELEASE_WAIT || step == STEP_RELEASE_READ;
  assign release_free   = step == STEP_RELEASE_WAIT || orphan_release;
  assign verdict_now    = step == STEP_RELEASE_APPLY || orphan_release;

  // The next sample is taken straight from the last step of this one, so
  // a sample without events takes two cycles.
  logic sample_done;

  assign sample_done  = (step == STEP_CANDIDATE && !candidate_above || step == STEP_PREDICT) && !any_due;
  assign fifo_pop     = (step == STEP_IDLE || sample_done) && fifo_any;
  assign scan_clear   = step == STEP_CANDIDATE || step == STEP_DUE_SCAN;
  assign chosen_clear = step == STEP_FILL || step == STEP_PREDICT || step == STEP_CANDIDATE;

  step_t after_release;
  assign after_release = STEP_CANDIDATE;

  step_t after_sample;
  assign after_sample = any_due ? STEP_DUE_SCAN : fifo_pop ? STEP_FILL : STEP_IDLE;

  always_ff @(posedge clk) begin
    cordic_start <= 1'b0;

    unique case (step)
      STEP_IDLE: begin
        if (fifo_pop) begin
          step <= STEP_FILL;
        end else if (|(orphan & decided & alive)) begin
          look <= lowest6(orphan & decided & alive);
          step <= STEP_ORPHAN;
        end
      end

      STEP_ORPHAN: step <= STEP_IDLE;

      STEP_FILL: begin
        release_due   <= release_reached;
        energy_window <= energy_before;
        energy_before <= current.energy;
        look          <= lowest6(complete_now);
        scan          <= '0;
        if (|complete_now)
          step <= STEP_COMPLETE;
        else if (|release_reached)
          step <= STEP_RELEASE;
        else
          step <= after_release;
      end

      STEP_COMPLETE: step <= |release_due ? STEP_RELEASE : after_release;

      STEP_RELEASE: begin
        scan <= '0;
        if (|release_due) begin
          look                              <= lowest6(release_due);
          release_due[lowest6(release_due)] <= 1'b0;
          step                              <= STEP_RELEASE_WAIT;
        end else begin
          step <= after_release;
        end
      end

      STEP_RELEASE_WAIT:  step <= STEP_RELEASE_READ;
      STEP_RELEASE_READ:  step <= STEP_RELEASE_APPLY;
      STEP_RELEASE_APPLY: step <= release_halted ? STEP_IDLE : STEP_RELEASE;

      STEP_DUE_SCAN: begin
        scan <= scan + 3'd1;
        if (scan == 3'd3) begin
          scan           <= '0;
          look           <= '0;
          scan_candidate <= 1'b0;
          step           <= STEP_SCAN;
        end
      end

      STEP_CANDIDATE: begin
        scan <= '0;
        if (!candidate_above) begin
          step <= after_sample;
        end else if (!cordic_busy && !theta_wait) begin
          cordic_start   <= 1'b1;
          scan_candidate <= 1'b1;
          key_position   <= index - POSITION_BITS'(PEAK_HALF_WIDTH);
          key_metric     <= current.metric;
          look           <= '0;
          step           <= STEP_SCAN;
        end
      end

      STEP_SCAN: begin
        look <= look + 3'd1;
        scan <= scan + 3'd1;
        if (look == 3'(BUFFERS - 1))
          step <= STEP_SCAN_LAST;
      end

      STEP_SCAN_LAST:     step <= STEP_RULES_PREPARE;
      STEP_RULES_PREPARE: step <= scan_candidate ? STEP_CANDIDATE_RULES : STEP_PREDICT_RULES;

      // predictions due on this sample, after its candidate
      STEP_PREDICT: begin
        scan <= '0;
        step <= after_sample;
      end

      STEP_PREDICT_RULES:   step <= STEP_PREDICT;
      STEP_CANDIDATE_RULES: step <= STEP_PREDICT;

      default: step <= STEP_IDLE;
    endcase

    // the key of a due prediction is the one the scan chose
    if (step == STEP_DUE_SCAN && scan == 3'd3)
      key_position <= (due_now[3] && due_ahead) ? slot_position : chosen_position;

    // A release already sent to the header test runs on to its verdict
    // through a restart, because the header test has dropped the window and
    // its buffer would otherwise never be freed.
    if (rst || restart && !release_sent)
      step <= STEP_IDLE;

    if (rst || step == STEP_RELEASE_APPLY)
      release_halted <= 1'b0;
    else if (restart && release_sent)
      release_halted <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Window records
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      // results are kept until the window's effect count
      if (result_valid && result_buffer == 3'(b) && alive[b] && !filling[b] && !decided[b])
        decided[b] <= 1'b1;

      // Lock and span take every result of their buffer, so that their
      // enables hang on one LUT after the header test's commit. They are
      // read only while decided is set, which ignores a result that comes
      // after the buffer is freed.
      if (result_valid && result_buffer == 3'(b)) begin
        lock[b] <= result_lock;
        span[b] <= FRAME_SAMPLES[result_code];
      end

      if (step == STEP_FILL && alive[b] && filling[b]) begin
        fill[b] <= fill[b] + 11'd1;
        if (complete_now[b])
          filling[b] <= 1'b0;
      end

      if (step == STEP_COMPLETE && look == 3'(b))
        effect[b] <= current.tag[EFFECT_BITS-1:0] + EFFECT_BITS'(DECISION_DELAY_COUNTS);

      if (theta_wait && cordic_ready && theta_target == 3'(b))
        theta[b] <= cordic_theta;

      if (release_free && look == 3'(b)) begin
        alive[b]  <= 1'b0;
        orphan[b] <= 1'b0;
      end

      if (cancel_now[b])
        alive[b] <= 1'b0;

      if (open_at[b]) begin
        alive[b]   <= 1'b1;
        filling[b] <= 1'b1;
        protect[b] <= open_protect;
        orphan[b]  <= 1'b0;
        decided[b] <= 1'b0;
        theta[b]   <= chosen_theta;
        fill[b]    <= received[10:0];
      end

      // A restart or a fault drops filling windows. Complete windows are
      // kept until their decision returns, then released with no prediction.
      if ((restart || drain_now) && alive[b]) begin
        if (filling[b])
          alive[b] <= 1'b0;
        else
          orphan[b] <= 1'b1;
      end
    end

    if (theta_wait && cordic_ready)
      theta_wait <= 1'b0;
    if (open_now && open_cordic) begin
      theta_wait   <= 1'b1;
      theta_target <= open_buffer;
    end else if (theta_wait && (cancel_now[theta_target] || open_now && open_buffer == theta_target)) begin
      theta_wait <= 1'b0;
    end

    if (rst || restart || drain_now)
      theta_wait <= 1'b0;
    if (rst) begin
      alive  <= '0;
      orphan <= '0;
    end
  end

  // Position and metric change only when a window opens, and are read for
  // the buffer in view, so they fit a distributed RAM.
  always_ff @(posedge clk) begin
    if (open_now) begin
      position[open_buffer] <= key_position;
      metric[open_buffer]   <= open_metric;
    end
  end

  // --------------------------------------------------------------------------
  // Predictions
  // --------------------------------------------------------------------------

  // A lock predicts its next header at t + 2 L(k), due on the decision
  // sample of t + 2, or at once if that has passed.
  position_t  ahead;
  position_t  ahead_due;
  logic       predict_now;
  logic       predict_full;
  logic [1:0] predict_entry;
  logic       remove_now;
  logic [1:0] remove_slot;

  always_ff @(posedge clk) begin
    if (step == STEP_RELEASE_READ) begin
      ahead     <= look_position + POSITION_BITS'(span[look]);
      ahead_due <= look_position + POSITION_BITS'(span[look]) + POSITION_BITS'(DUE_DELAY);
    end
  end

  assign predict_now   = step == STEP_RELEASE_APPLY && decided[look] && lock[look] && !release_halted;
  assign predict_full  = ones6({2'b00, predicted}) >= 3'(PREDICTIONS);
  assign predict_entry = lowest4(~predicted);
  assign remove_now    = step == STEP_PREDICT_RULES || consume_now;
  assign remove_slot   = chosen_slot;

  // The metric of the chosen prediction is read only by the predicted
  // open, eight or more cycles after the due scan, and neither the chosen
  // slot nor its entry changes in between. It is read from a block RAM at
  // the chosen slot on every cycle.
  (* ram_style = "block", no_rw_check *)
  logic [METRIC_BITS-1:0] predict_metric [PREDICTIONS];

  always_ff @(posedge clk) begin
    if (predict_now && !predict_full)
      predict_metric[predict_entry] <= look_metric;
    chosen_metric <= predict_metric[chosen_slot];
  end

  always_ff @(posedge clk) begin
    if (predict_now && !predict_full) begin
      predict_position[predict_entry] <= ahead;
      predict_theta[predict_entry]    <= look_theta;
    end
    for (int p = 0; p < PREDICTIONS; p++) begin
      if (predict_now && !predict_full && predict_entry == 2'(p)) begin
        predicted[p]    <= 1'b1;
        predict_rank[p] <= 2'(ones6({2'b00, predicted}));
        predict_due[p]  <= (signed'(ahead_due - index) < 0) ? index : ahead_due;
      end
      if (remove_now) begin
        if (remove_slot == 2'(p))
          predicted[p] <= 1'b0;
        else if (predict_rank[p] > predict_rank[remove_slot])
          predict_rank[p] <= predict_rank[p] - 2'd1;
      end
    end
    if (rst || restart || drain_now)
      predicted <= '0;
  end

  // --------------------------------------------------------------------------
  // Store, events and releases
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    live_valid     <= step == STEP_FILL;
    live_mask      <= alive & filling;
    live_sample    <= current.sample;
    live_index     <= fill;

    copy_request   <= open_now;
    copy_buffer    <= open_buffer;
    copy_start     <= 11'(key_position - POSITION_BITS'(WINDOW_SAMPLES / 2 - 2));
    copy_count     <= received[10:0];
    copy_protected <= open_protect;
    copy_first     <= key_position - POSITION_BITS'(WINDOW_SAMPLES / 2 - 2);
    copy_cancel    <= cancel_now | (drain_now ? alive & filling : '0);
    if (open_now)
      copy_cancel[open_buffer] <= 1'b1;

    done_valid     <= step == STEP_COMPLETE;
    if (step == STEP_COMPLETE)
      done_buffer  <= look;
    done_tag_last  <= current.tag;
    done_first     <= current.tag - 48'(first_offset(rate));
    done_theta     <= look_theta;
    done_omega     <= {{5{look_theta[15]}}, look_theta, 3'b000};
    done_metric    <= look_metric;
    done_energy    <= energy_window[ENERGY_BITS-1] ? 27'(ENERGY_MAX) : 27'(energy_window);
    done_protected <= protect[look];
    done_epoch     <= epoch;
    done_replayed  <= replayed;

    // buffers held between strobes, to keep them apart from the scan's
    // copy of the same index
    release_valid  <= release_now;
    if (release_now)
      release_buffer <= orphan_release ? look : lowest6(release_due);

    verdict_valid  <= verdict_now;
    if (verdict_now) begin
      verdict_buffer <= look;
      verdict_late   <= !decided[look] && !orphan_release;
    end

    // A second copy of the release for the header test, which decodes it
    // against all its windows, lanes and its decision in the same cycle. The
    // copy is placed by those loads, so the crossing of the die comes before
    // the register and not after it. The flow keeps it apart from the first.
    release_copy_valid <= release_now;
    if (release_now)
      release_copy_buffer <= orphan_release ? look : lowest6(release_due);

    if (rst || restart) begin
      live_valid   <= 1'b0;
      copy_request <= 1'b0;
      copy_cancel  <= '1;
      done_valid   <= 1'b0;
    end
    if (rst) begin
      release_valid      <= 1'b0;
      release_copy_valid <= 1'b0;
      verdict_valid      <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (step == STEP_CANDIDATE && candidate_above && !cordic_busy && !theta_wait)
      count_candidates <= count_candidates + 32'd1;
    if (drop_now || predict_now && predict_full && !restart)
      count_drops <= count_drops + 32'd1;
    if (merge_now)
      count_merges <= count_merges + 32'd1;
    if (rules_step)
      count_overlaps <= count_overlaps + 32'(rules_plan.overlaps);
    if (step == STEP_RELEASE_APPLY && !decided[look])
      count_late <= count_late + 32'd1;

    if (rst) begin
      count_candidates <= '0;
      count_drops      <= '0;
      count_merges     <= '0;
      count_overlaps   <= '0;
      count_late       <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Sample index of the record in work
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || restart)
      index <= '1;
    else if (fifo_pop)
      index <= index + POSITION_BITS'(1);
  end

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // position of the buffer in view, for the check of its offset
  position_t view_position;

  always_ff @(posedge clk)
    view_position <= look_position;

  // record in work as popped, for the checks of the split load
  sample_record_t popped;
  logic           popped_valid;

  always_ff @(posedge clk) begin
    if (fifo_pop)
      popped <= fifo_head;
    if (rst)
      popped_valid <= 1'b0;
    else if (fifo_pop)
      popped_valid <= 1'b1;
  end

  // registered tests against their direct form, in the steps that read them
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (fifo_any == (fifo_fill != '0))
        else $error("queue flag %0d apart from its fill %0d", fifo_any, fifo_fill);
      if (step == STEP_FILL)
        assert (fifo_head == popped)
          else $error("head word changed before the fill step loaded the record");
      if (popped_valid && step != STEP_IDLE && step != STEP_FILL && step != STEP_ORPHAN)
        assert (current == popped)
          else $error("record in work apart from the popped record in step %s", step.name());
      if (step == STEP_CANDIDATE)
        assert (candidate_above == (current.peak && (few_free ? current.above_double : current.above_single)))
          else $error("registered candidate test apart from its direct form");
      if (step == STEP_CANDIDATE || step == STEP_PREDICT || step == STEP_DUE_SCAN)
        for (int p = 0; p < PREDICTIONS; p++)
          assert (!predicted[p] || due_match[p] == (predict_due[p] == index))
            else $error("registered due test of slot %0d apart from its direct form", p);
      if (view_valid)
        assert (view_offset == key_position - view_position && view_slot_offset == key_position - view_slot_position
                && view_outranks == (key_metric < (view_metric >> OVERLAP_SHIFT))
                && view_yields == (view_metric < (key_metric >> OVERLAP_SHIFT))
                && view_below_key == (view_metric < key_metric))
          else $error("registered key tests of buffer %0d apart from their direct form", view_buffer);
      if (step == STEP_RULES_PREPARE && weakest_valid)
        assert (weakest_below_key == (weakest_metric < key_metric))
          else $error("weakest window's key test apart from its direct form, buffer %0d", weakest);
      if (step == STEP_RULES_PREPARE)
        assert (vacancy == vacancy_of(scan_candidate ? cancel_mask : '0, alive, filling))
          else $error("buffer counts kept with the scan apart from their direct form");
      if (rules_step)
        assert (rules_plan == rules_of(step == STEP_CANDIDATE_RULES, near_any, reject_any, cancel_mask, chosen_valid,
                                       vacancy_of(step == STEP_CANDIDATE_RULES ? cancel_mask : '0, alive, filling),
                                       weakest_valid, weakest, weakest_metric < key_metric))
          else $error("rules decided in the prepare step apart from their direct form in step %s", step.name());
    end
  end

  // metric of the due slot as the due scan saw it
  logic [METRIC_BITS-1:0] due_metric;

  always_ff @(posedge clk)
    if (step == STEP_DUE_SCAN && due_now[scan[1:0]] && due_ahead)
      due_metric <= predict_metric[scan[1:0]];

  // releases sent to the header test, by cycles since
  logic [2:0] sent_valid;
  logic [2:0] sent_buffer [3];

  always_ff @(posedge clk) begin
    sent_valid     <= {sent_valid[1:0], release_valid && !verdict_valid};
    sent_buffer[0] <= release_buffer;
    sent_buffer[1] <= sent_buffer[0];
    sent_buffer[2] <= sent_buffer[1];
    if (rst)
      sent_valid <= '0;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (sent_valid[2])
        assert (verdict_valid && verdict_buffer == sent_buffer[2])
          else $error("no verdict for buffer %0d three cycles after its release", sent_buffer[2]);
      if (verdict_valid && !sent_valid[2])
        assert (release_valid && release_buffer == verdict_buffer)
          else $error("verdict for buffer %0d without its release", verdict_buffer);
      assert (!fifo_overflow)
        else $error("record queue overflow: the window rules fell behind the samples");
      if (step == STEP_COMPLETE)
        assert (!copy_busy[look])
          else $error("buffer %0d complete before its ring copy", look);
      if (step == STEP_SCAN)
        assert (scan == look)
          else $error("scan count %0d apart from buffer %0d in view", scan, look);
      if (step == STEP_FILL)
        assert ((release_reached & (release_reached - 6'd1)) == '0)
          else $error("two buffers released on one sample");
      if (step == STEP_CANDIDATE_RULES)
        assert (!near_any)
          else $error("candidate at %0d within 2 samples of an open window", key_position);
      if (step == STEP_PREDICT_RULES)
        assert (predicted[chosen_slot] && chosen_metric == due_metric)
          else $error("predicted open from slot %0d with a metric other than at its due scan", chosen_slot);
      if (drain_now)
        assert (!record_valid)
          else $error("fault rules applied with a sample record arriving");
      if (open_now)
        assert (received <= POSITION_BITS'(LAST_SAMPLE))
          else $error("window at %0d opened on sample %0d, past its last sample", key_position, index);
      assert (release_copy_valid == release_valid && (!release_valid || release_copy_buffer == release_buffer))
        else $error("header test's copy of the release apart from the release");
    end
  end
`endif

endmodule
