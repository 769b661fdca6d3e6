// ============================================================================
// acq_carrier_search.sv : SOF search, ring and window buffers of a carrier
// ============================================================================

module acq_carrier_search
  import acq_pkg::*;
  import acq_sof_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               epoch_restart,

  // clock fault
  input  logic               fault_drain,
  output logic               buffers_free,

  // channel stream
  input  logic               chan_valid,
  input  logic [8:0]         chan_i,
  input  logic [8:0]         chan_q,
  input  logic [47:0]        chan_tag,

  // configuration
  input  logic               enable,
  input  logic [1:0]         rate,
  input  logic [15:0]        sof_threshold,
  input  logic [7:0]         epoch,
  input  logic               replayed,

  // window complete event
  output logic               done_valid,
  output logic [2:0]         done_buffer,
  output logic [47:0]        done_tag_last,
  output logic [47:0]        done_first,
  output logic [23:0]        done_omega,
  output logic [15:0]        done_theta,
  output logic [35:0]        done_metric,
  output logic [26:0]        done_energy,
  output logic               done_protected,
  output logic [7:0]         done_epoch,
  output logic               done_replayed,

  // lane read port
  input  logic [9:0]         read_symbol,
  output logic [5:0][17:0]   read_data,

  // decision return
  input  logic               result_valid,
  input  logic [2:0]         result_buffer,
  input  logic               result_lock,
  input  logic [5:0]         result_code,
  output logic               release_valid,
  output logic [2:0]         release_buffer,
  output logic               release_copy_valid,
  output logic [2:0]         release_copy_buffer,
  output logic               verdict_valid,
  output logic [2:0]         verdict_buffer,
  output logic               verdict_late,

  // counters
  output logic [31:0]        count_candidates,
  output logic [31:0]        count_drops,
  output logic [31:0]        count_merges,
  output logic [31:0]        count_overlaps,
  output logic [31:0]        count_late
);

  // --------------------------------------------------------------------------
  // Enable and epoch
  // --------------------------------------------------------------------------

  // Clearing enable acts as a restart and holds the search clear.
  logic enabled;
  logic restart;
  logic clear;

  always_ff @(posedge clk)
    enabled <= rst ? 1'b0 : enable;

  assign restart = epoch_restart || (enabled && !enable);
  assign clear   = rst || restart || !enable;

  // No sample of the old epoch follows a fault, so any that came would be
  // dropped until the restart.
  logic faulted;

  always_ff @(posedge clk)
    if (clear)
      faulted <= 1'b0;
    else if (fault_drain)
      faulted <= 1'b1;

  // --------------------------------------------------------------------------
  // Decision return
  // --------------------------------------------------------------------------

  // The header test sends a result from across the die in its commit cycle,
  // so the result is registered here and reaches the window records one
  // cycle later. The window control waits for that cycle before it reads
  // the verdict of a release.
  logic       returned_valid;
  logic [2:0] returned_buffer;
  logic       returned_lock;
  logic [5:0] returned_code;

  always_ff @(posedge clk) begin
    returned_valid  <= result_valid && !rst;
    returned_buffer <= result_buffer;
    returned_lock   <= result_lock;
    returned_code   <= result_code;
  end

  // --------------------------------------------------------------------------
  // Sample schedule
  // --------------------------------------------------------------------------

  logic [TOKEN_LAST:0] token;
  logic [TOKEN_LAST:1] token_delayed;

  assign token = {token_delayed, chan_valid && !clear && !faulted};

  always_ff @(posedge clk)
    token_delayed <= clear ? '0 : token[TOKEN_LAST-1:0];

  // A sample in the schedule holds off the fault rules. Registered, it
  // still covers the record's write into the queue.
  logic sample_busy;

  always_ff @(posedge clk)
    sample_busy <= |token;

  // --------------------------------------------------------------------------
  // Newest sample, held for cycles 1 to 8
  // --------------------------------------------------------------------------

  logic signed [8:0]   held_i;
  logic signed [8:0]   held_q;
  logic [47:0]         held_tag;
  logic [10:0]         held_index;
  logic [3:0]          held_segment;
  logic [AGE_BITS-1:0] held_age;
  position_t           next_index;
  logic [3:0]          next_segment;
  logic [AGE_BITS-1:0] next_age;

  always_ff @(posedge clk) begin
    if (clear) begin
      next_index   <= '0;
      next_segment <= '0;
      next_age     <= '0;
    end else if (token[0]) begin
      held_i       <= chan_i;
      held_q       <= chan_q;
      held_tag     <= chan_tag;
      held_index   <= next_index[10:0];
      held_segment <= next_segment;
      held_age     <= next_age;
      next_index   <= next_index + POSITION_BITS'(1);
      if (next_index[5:0] == 6'd63)
        next_segment <= (next_segment == 4'd13) ? 4'd0 : next_segment + 4'd1;
      if (next_age != '1)
        next_age <= next_age + AGE_BITS'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Detection
  // --------------------------------------------------------------------------

  logic signed [12:0] cr_i;
  logic signed [12:0] cr_q;

  acq_sof_correlator correlator (
    .clk          (clk),
    .token        (token),
    .sample_valid (chan_valid),
    .in_i         (chan_i),
    .in_q         (chan_q),
    .in_index     (next_index[5:0]),
    .cr_i         (cr_i),
    .cr_q         (cr_q)
  );

  logic           ring_sample_enable;
  logic           ring_sample_write;
  logic [10:0]    ring_sample_index;
  logic [17:0]    ring_sample_write_data;
  logic [17:0]    ring_sample_read_data;
  logic           record_write;
  logic           record_valid;
  sample_record_t record;

  acq_sof_detector detector (
    .clk             (clk),
    .clear           (clear),
    .token           (token),
    .sof_threshold   (sof_threshold),
    .in_i            (held_i),
    .in_q            (held_q),
    .in_tag          (held_tag),
    .in_index        (held_index),
    .in_segment      (held_segment),
    .in_age          (held_age),
    .cr_i            (cr_i),
    .cr_q            (cr_q),
    .ring_enable     (ring_sample_enable),
    .ring_write      (ring_sample_write),
    .ring_index      (ring_sample_index),
    .ring_write_data (ring_sample_write_data),
    .ring_read_data  (ring_sample_read_data),
    .record_write    (record_write),
    .record_valid    (record_valid),
    .record          (record)
  );

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  logic        ring_copy_enable;
  logic [9:0]  ring_copy_even_address;
  logic [9:0]  ring_copy_odd_address;
  logic [17:0] ring_copy_even;
  logic [17:0] ring_copy_odd;

  acq_sof_ring ring (
    .clk               (clk),
    .sample_enable     (ring_sample_enable),
    .sample_write      (ring_sample_write),
    .sample_index      (ring_sample_index),
    .sample_write_data (ring_sample_write_data),
    .sample_read_data  (ring_sample_read_data),
    .copy_enable       (ring_copy_enable),
    .copy_address_even (ring_copy_even_address),
    .copy_address_odd  (ring_copy_odd_address),
    .copy_even         (ring_copy_even),
    .copy_odd          (ring_copy_odd)
  );

  // --------------------------------------------------------------------------
  // Window control and store
  // --------------------------------------------------------------------------

  logic        live_valid;
  logic [5:0]  live_mask;
  logic [10:0] live_index [6];
  logic [17:0] live_sample;
  logic        copy_request;
  logic [2:0]  copy_buffer;
  logic [10:0] copy_start;
  logic [10:0] copy_count;
  logic        copy_protected;
  position_t   copy_first;
  logic [5:0]  copy_cancel;
  position_t   copy_sample;
  logic [5:0]  copy_busy;

  acq_window_control control (
    .clk              (clk),
    .rst              (rst),
    .restart          (restart),
    .rate             (rate),
    .epoch            (epoch),
    .replayed         (replayed),
    .fault_drain      (fault_drain),
    .sample_busy      (sample_busy),
    .buffers_free     (buffers_free),
    .record_write     (record_write),
    .record_valid     (record_valid),
    .record           (record),
    .live_valid       (live_valid),
    .live_mask        (live_mask),
    .live_index       (live_index),
    .live_sample      (live_sample),
    .copy_request     (copy_request),
    .copy_buffer      (copy_buffer),
    .copy_start       (copy_start),
    .copy_count       (copy_count),
    .copy_protected   (copy_protected),
    .copy_first       (copy_first),
    .copy_cancel      (copy_cancel),
    .copy_busy        (copy_busy),
    .done_valid       (done_valid),
    .done_buffer      (done_buffer),
    .done_tag_last    (done_tag_last),
    .done_first       (done_first),
    .done_omega       (done_omega),
    .done_theta       (done_theta),
    .done_metric      (done_metric),
    .done_energy      (done_energy),
    .done_protected   (done_protected),
    .done_epoch       (done_epoch),
    .done_replayed    (done_replayed),
    .result_valid     (returned_valid),
    .result_buffer    (returned_buffer),
    .result_lock      (returned_lock),
    .result_code      (returned_code),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .release_copy_valid  (release_copy_valid),
    .release_copy_buffer (release_copy_buffer),
    .verdict_valid    (verdict_valid),
    .verdict_buffer   (verdict_buffer),
    .verdict_late     (verdict_late),
    .count_candidates (count_candidates),
    .count_drops      (count_drops),
    .count_merges     (count_merges),
    .count_overlaps   (count_overlaps),
    .count_late       (count_late)
  );

  acq_window_store store (
    .clk               (clk),
    .clear             (rst || restart),
    .live_valid        (live_valid),
    .live_mask         (live_mask),
    .live_index        (live_index),
    .live_sample       (live_sample),
    .copy_request      (copy_request),
    .copy_buffer       (copy_buffer),
    .copy_start        (copy_start),
    .copy_count        (copy_count),
    .copy_protected    (copy_protected),
    .copy_first        (copy_first),
    .copy_cancel       (copy_cancel),
    .copy_busy         (copy_busy),
    .ring_enable       (ring_copy_enable),
    .ring_address_even (ring_copy_even_address),
    .ring_address_odd  (ring_copy_odd_address),
    .ring_even         (ring_copy_even),
    .ring_odd          (ring_copy_odd),
    .read_symbol       (read_symbol),
    .read_data         (read_data),
    .copy_sample       (copy_sample)
  );

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(token[0] && |token[7:1]))
        else $error("channel samples closer than eight cycles");
      assert (!(faulted && chan_valid))
        else $error("channel sample after the fault drain");

      // Sample s is overwritten by sample s + 2048, three cycles after it
      // arrives, so a copy read must be within 2,048 of the next arrival.
      if (ring_copy_enable)
        assert (POSITION_BITS'(next_index - copy_sample) <= POSITION_BITS'(RING_SAMPLES))
          else $error("ring copy of sample %0d after it was overwritten", copy_sample);
    end
  end
`endif

endmodule
