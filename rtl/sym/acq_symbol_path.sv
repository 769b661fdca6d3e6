// ============================================================================
// acq_symbol_path.sv : Symbol delays, derotators and loops of four carriers
// ============================================================================

module acq_symbol_path
  import acq_pkg::*;
  import acq_sym_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             epoch_restart,
  input  logic [3:0]                       carrier_restart,

  // channel samples
  input  logic [3:0]                       chan_valid,
  input  logic [3:0][8:0]                  chan_i,
  input  logic [3:0][8:0]                  chan_q,
  input  logic [3:0][COUNT_BITS-1:0]       chan_tag,
  input  logic [3:0]                       carrier_enable,
  input  logic [3:0][1:0]                  carrier_rate,

  // decision tap
  input  logic                             word_valid,
  input  logic [247:0]                     word_bytes,
  input  logic [EPOCH_BITS-1:0]            epoch,

  // symbol stream
  output logic [3:0]                       symbol_valid,
  output logic [3:0][11:0]                 symbol_i,
  output logic [3:0][11:0]                 symbol_q,
  output logic [3:0][COUNT_BITS-1:0]       symbol_count,
  output logic [3:0][EPOCH_BITS-1:0]       symbol_epoch,
  output logic [3:0]                       symbol_first,

  output logic [3:0][31:0]                 count_locks_ignored
);

  localparam int CARRIERS = 4;

  logic [5:0] now;

  always_ff @(posedge clk)
    now <= rst ? 6'd0 : now + 6'd1;

  // ==========================================================================
  // Decision tap
  // ==========================================================================

  // Fields of the decision word, byte 0 in [247:240]: carrier (byte 0),
  // code (1), epoch (3), first-symbol count (4 to 9), omega (10 to 12) and
  // the protected flag (byte 29, bit 0).

  logic                   word_valid_q;
  logic                   tap_valid;
  logic [1:0]             tap_carrier;
  logic [5:0]             tap_code;
  logic [EPOCH_BITS-1:0]  tap_epoch;
  logic [COUNT_BITS-1:0]  tap_first;
  logic [23:0]            tap_omega;
  logic                   tap_protected;

  logic                   lock_valid;
  logic [1:0]             lock_carrier;
  logic [COUNT_BITS-1:0]  lock_tag_first;
  logic [23:0]            lock_omega;
  logic [5:0]             lock_code;
  logic                   lock_protected;

  always_ff @(posedge clk) begin
    word_valid_q <= !rst && word_valid;
    tap_valid    <= !rst && word_valid && !word_valid_q;
    if (word_valid && !word_valid_q) begin
      tap_carrier   <= word_bytes[241:240];
      tap_code      <= word_bytes[237:232];
      tap_epoch     <= word_bytes[223:216];
      tap_first     <= word_bytes[215:168];
      tap_omega     <= word_bytes[167:144];
      tap_protected <= word_bytes[8];
    end
  end

  // Only locks of the current epoch and of an enabled carrier are queued.
  // Their first counts meet the leaving tags of the delays, which are taken
  // back by the channel delay.
  always_ff @(posedge clk) begin
    lock_valid     <= !rst && !epoch_restart && tap_valid && tap_epoch == epoch &&
                      carrier_enable[tap_carrier];
    lock_carrier   <= tap_carrier;
    lock_tag_first <= tap_first;
    lock_omega     <= tap_omega;
    lock_code      <= tap_code;
    lock_protected <= tap_protected;
  end

  // ==========================================================================
  // Carriers
  // ==========================================================================

  logic [3:0]                  clear;

  logic [3:0]                  leave_valid;
  logic [3:0][17:0]            leave_sample;
  logic [3:0][COUNT_BITS-1:0]  leave_tag;
  logic [3:0][13:0]            newest_address;
  logic [3:0][COUNT_BITS-1:0]  newest_tag;
  logic [3:0]                  fetch_enable;
  logic [13:0]                 fetch_address;
  logic [3:0]                  fetch_accept;
  logic [3:0][17:0]            fetch_sample;

  logic [3:0]                  store_valid;
  logic [3:0][2:0]             store_slot;
  logic [3:0]                  job_available;
  logic [3:0][3:0]             job_number;
  logic [3:0]                  job_claim;
  logic [4:0]                  job_address;
  logic [COUNT_BITS-1:0]       job_tag_first;
  logic [23:0]                 job_omega;
  logic                        estimate_valid;
  logic [1:0]                  estimate_carrier;
  logic [3:0]                  estimate_number;
  logic [15:0]                 estimate_theta;
  logic                        estimate_usable;
  logic                        estimate_weak;

  logic [3:0]                  symbol_request;
  logic [3:0]                  symbol_grant;
  logic [3:0][2:0]             symbol_tag;
  logic [3:0][17:0]            symbol_sample;
  logic [3:0][31:0]            symbol_phase;
  logic [3:0][9:0]             symbol_index;
  logic [3:0][5:0]             symbol_code;
  logic [3:0]                  symbol_update;
  logic [3:0]                  symbol_pilot;
  logic [3:0]                  symbol_decided;
  logic [3:0][2:0]             symbol_gear;

  logic                        result_valid;
  logic                        result_estimate;
  logic [1:0]                  result_carrier;
  logic [2:0]                  result_tag;
  logic [11:0]                 result_y_i;
  logic [11:0]                 result_y_q;
  logic [12:0]                 result_real;
  logic [12:0]                 result_imag;
  logic [31:0]                 result_phase_step;
  logic [31:0]                 result_frequency_step;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier

    // Each carrier takes its own copy of the restart, placed by its delay.
    assign clear[c] = rst || carrier_restart[c] || !carrier_enable[c];

    acq_sym_delay delay (
      .clk            (clk),
      .clear          (clear[c]),
      .write_valid    (chan_valid[c] && carrier_enable[c]),
      .write_sample   ({chan_i[c], chan_q[c]}),
      .write_tag      (chan_tag[c]),
      .rate           (carrier_rate[c]),
      .leave_valid    (leave_valid[c]),
      .leave_sample   (leave_sample[c]),
      .leave_tag      (leave_tag[c]),
      .newest_address (newest_address[c]),
      .newest_tag     (newest_tag[c]),
      .fetch_enable   (fetch_enable[c]),
      .fetch_address  (fetch_address),
      .fetch_accept   (fetch_accept[c]),
      .fetch_sample   (fetch_sample[c])
    );

    acq_sym_carrier carrier (
      .clk                   (clk),
      .rst                   (rst),
      .clear                 (clear[c]),
      .rate                  (carrier_rate[c]),
      .now                   (now),
      .lock_valid            (lock_valid && lock_carrier == 2'(c)),
      .lock_tag_first        (lock_tag_first),
      .lock_omega            (lock_omega),
      .lock_code             (lock_code),
      .lock_protected        (lock_protected),
      .leave_valid           (leave_valid[c]),
      .leave_sample          (leave_sample[c]),
      .leave_tag             (leave_tag[c]),
      .store_valid           (store_valid[c]),
      .store_slot            (store_slot[c]),
      .job_available         (job_available[c]),
      .job_number            (job_number[c]),
      .job_claim             (job_claim[c]),
      .estimate_valid        (estimate_valid && estimate_carrier == 2'(c)),
      .estimate_number       (estimate_number),
      .estimate_theta        (estimate_theta),
      .estimate_usable       (estimate_usable),
      .estimate_weak         (estimate_weak),
      .request_valid         (symbol_request[c]),
      .request_ready         (symbol_grant[c]),
      .request_tag           (symbol_tag[c]),
      .request_sample        (symbol_sample[c]),
      .request_phase         (symbol_phase[c]),
      .request_index         (symbol_index[c]),
      .request_code          (symbol_code[c]),
      .request_update        (symbol_update[c]),
      .request_pilot         (symbol_pilot[c]),
      .request_decided       (symbol_decided[c]),
      .request_gear          (symbol_gear[c]),
      .result_valid          (result_valid && !result_estimate && result_carrier == 2'(c)),
      .result_tag            (result_tag),
      .result_y_i            (result_y_i),
      .result_y_q            (result_y_q),
      .result_phase_step     (result_phase_step),
      .result_frequency_step (result_frequency_step),
      .symbol_valid          (symbol_valid[c]),
      .symbol_i              (symbol_i[c]),
      .symbol_q              (symbol_q[c]),
      .symbol_count          (symbol_count[c]),
      .symbol_first          (symbol_first[c]),
      .locks_ignored         (count_locks_ignored[c])
    );

    always_ff @(posedge clk)
      symbol_epoch[c] <= epoch;
  end

  // ==========================================================================
  // Lock store
  // ==========================================================================

  // The estimate reads the first count and omega of its job here rather than
  // from the queue of the carrier. Locks reach one carrier at a time, so one
  // write port serves all four.
  (* ram_style = "block", no_rw_check *)
  logic [COUNT_BITS+23:0] lock_store [4 * PENDING_LOCKS];

  logic                   store_write;
  logic [4:0]             store_address;
  logic [COUNT_BITS+23:0] store_data;
  logic                   store_collide;
  logic [COUNT_BITS+23:0] store_read;
  logic                   forward_valid;
  logic [COUNT_BITS+23:0] forward_data;

  assign store_write   = |store_valid;
  assign store_address = {lock_carrier, store_slot[lock_carrier]};
  assign store_data    = {lock_tag_first, lock_omega};
  assign store_collide = store_write && store_address == job_address;

  // A read meets a write to the same entry when a full queue pops its
  // unclaimed head as a lock arrives. The block RAM gives no defined value
  // then, so the written data is registered beside it and replaces the read.
  always_ff @(posedge clk) begin
    if (store_write)
      lock_store[store_address] <= store_data;
    store_read    <= lock_store[job_address];
    forward_valid <= store_collide;
    forward_data  <= store_data;
  end

  assign {job_tag_first, job_omega} = forward_valid ? forward_data : store_read;

`ifndef SYNTHESIS
  // Lock store checks
  logic [COUNT_BITS+23:0] store_shadow [4 * PENDING_LOCKS];
  logic [COUNT_BITS+23:0] claim_expected;
  logic                   claim_check;
  logic                   estimate_collide;
  logic [31:0]            estimate_accepts;
  int unsigned            store_collisions = 0;
  int unsigned            claim_collisions = 0;
  int unsigned            accepts_most     = 0;

  // Every claim must read the entry's latest write, a write in the claim
  // cycle included.
  always_ff @(posedge clk) begin
    if (store_write)
      store_shadow[store_address] <= store_data;
    claim_check    <= !rst && |job_claim;
    claim_expected <= store_collide ? store_data : store_shadow[job_address];
    if (claim_check)
      assert ({job_tag_first, job_omega} == claim_expected)
        else $error("estimate %0d read %h from the lock store, the entry's latest write is %h",
                    estimate_number, {job_tag_first, job_omega}, claim_expected);
  end

  // A claim that met a write belongs to the head just popped, so its
  // estimate must come back to a carrier that drops it. That holds while at
  // most 8 locks reach the carrier from the claim to the estimate.
  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_collide <= 1'b0;
    end else if (|job_claim) begin
      estimate_collide <= store_collide;
      estimate_accepts <= 32'(|(store_valid & job_claim));
    end else begin
      estimate_accepts <= estimate_accepts + 32'(store_valid[estimate_carrier]);
    end

    if (!rst) begin
      store_collisions <= store_collisions + 32'(store_collide);
      claim_collisions <= claim_collisions + 32'(store_collide && |job_claim);
      if (estimate_valid && estimate_accepts > accepts_most)
        accepts_most <= estimate_accepts;
    end
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_collision_check
    always_ff @(posedge clk)
      if (!rst && estimate_valid && estimate_carrier == 2'(c) && estimate_collide)
        assert (g_carrier[c].carrier.estimate_offset >= g_carrier[c].carrier.occupancy)
          else $error("estimate %0d of carrier %0d came from a lock store read that met its write, and was kept",
                      estimate_number, c);
  end

  final
    $display("%m: %0d lock store reads met a write, %0d of them claimed, at most %0d locks queued during an estimate",
             store_collisions, claim_collisions, accepts_most);
`endif

  // ==========================================================================
  // Feed-forward estimates
  // ==========================================================================

  logic        estimate_request;
  logic        estimate_grant;
  logic [17:0] estimate_sample;
  logic [31:0] estimate_phase;
  logic [9:0]  estimate_index;

  acq_sym_estimate estimate (
    .clk              (clk),
    .rst              (rst),
    .job_available    (job_available),
    .job_number       (job_number),
    .job_claim        (job_claim),
    .job_address      (job_address),
    .job_tag_first    (job_tag_first),
    .job_omega        (job_omega),
    .rate             (carrier_rate),
    .newest_address   (newest_address),
    .newest_tag       (newest_tag),
    .fetch_enable     (fetch_enable),
    .fetch_address    (fetch_address),
    .fetch_accept     (fetch_accept),
    .fetch_sample     (fetch_sample),
    .request_valid    (estimate_request),
    .request_ready    (estimate_grant),
    .request_sample   (estimate_sample),
    .request_phase    (estimate_phase),
    .request_index    (estimate_index),
    .result_valid     (result_valid && result_estimate),
    .result_real      (result_real),
    .result_imag      (result_imag),
    .estimate_valid   (estimate_valid),
    .estimate_carrier (estimate_carrier),
    .estimate_number  (estimate_number),
    .estimate_theta   (estimate_theta),
    .estimate_usable  (estimate_usable),
    .estimate_weak    (estimate_weak)
  );

  // ==========================================================================
  // Engine, symbols first by carrier index, estimates in the gaps
  // ==========================================================================

  logic [1:0] chosen;

  always_comb begin
    chosen = 2'd0;
    for (int c = CARRIERS - 1; c >= 0; c--)
      if (symbol_request[c])
        chosen = 2'(c);
  end

  assign symbol_grant   = |symbol_request ? 4'(1) << chosen : '0;
  assign estimate_grant = estimate_request && !(|symbol_request);

  acq_sym_engine engine (
    .clk                   (clk),
    .request_valid         (|symbol_request || estimate_request),
    .request_estimate      (!(|symbol_request)),
    .request_carrier       (chosen),
    .request_tag           (symbol_tag[chosen]),
    .request_sample        (|symbol_request ? symbol_sample[chosen] : estimate_sample),
    .request_phase         (|symbol_request ? symbol_phase[chosen] : estimate_phase),
    .request_index         (|symbol_request ? symbol_index[chosen] : estimate_index),
    .request_code          (|symbol_request ? symbol_code[chosen] : 6'd0),
    .request_update        (symbol_update[chosen]),
    .request_pilot         (|symbol_request && symbol_pilot[chosen]),
    .request_decided       (|symbol_request && symbol_decided[chosen]),
    .request_gear          (symbol_gear[chosen]),
    .result_valid          (result_valid),
    .result_estimate       (result_estimate),
    .result_carrier        (result_carrier),
    .result_tag            (result_tag),
    .result_y_i            (result_y_i),
    .result_y_q            (result_y_q),
    .result_real           (result_real),
    .result_imag           (result_imag),
    .result_phase_step     (result_phase_step),
    .result_frequency_step (result_frequency_step)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    assert (carrier_restart == {CARRIERS{epoch_restart}})
      else $error("carrier restart copies %b apart from the epoch restart", carrier_restart);
`endif

endmodule
