// ============================================================================
// acq_sof_detector.sv : Differential sum, power, threshold and peak test
// ============================================================================

module acq_sof_detector
  import acq_pkg::*;
  import acq_sof_pkg::*;
(
  input  logic                       clk,
  input  logic                       clear,
  input  logic [TOKEN_LAST:0]        token,
  input  logic [15:0]                sof_threshold,

  // newest sample, held for cycles 1 to 8
  input  logic signed [8:0]          in_i,
  input  logic signed [8:0]          in_q,
  input  logic [47:0]                in_tag,
  input  logic [10:0]                in_index,
  input  logic [3:0]                 in_segment,
  input  logic [AGE_BITS-1:0]        in_age,

  // rounded correlation, held for cycles 11 to 18
  input  logic signed [12:0]         cr_i,
  input  logic signed [12:0]         cr_q,

  // ring sample port
  output logic                       ring_enable,
  output logic                       ring_write,
  output logic [10:0]                ring_index,
  output logic [17:0]                ring_write_data,
  input  logic [17:0]                ring_read_data,

  // one record per sample, decided two samples back, held on the write
  // cycle only
  output logic                       record_write,
  output logic                       record_valid,
  output sample_record_t             record
);

  // --------------------------------------------------------------------------
  // Cover signs
  // --------------------------------------------------------------------------

  function automatic logic sum_negate(int s);
    return SOF_COVER_NEG[s] ^ SOF_COVER_NEG[s-1];
  endfunction

  // Stored product k segments back carries the sign of s = 15 - k. Even k
  // are read from the newest segment's bank, odd k from the other.
  function automatic logic even_negate(int step);
    return sum_negate(13 - 2*step);
  endfunction

  function automatic logic odd_negate(int step);
    return sum_negate(14 - 2*step);
  endfunction

  function automatic int sum_start();
    int count = 0;
    for (int step = 0; step < 7; step++)
      count += int'(even_negate(step)) + int'(odd_negate(step));
    return count;
  endfunction

  // Unsigned value >= limit, decided by the highest bit that differs, so
  // that a constant limit takes a few LUTs and no carry chain
  function automatic logic at_least(logic [AGE_BITS-1:0] value, logic [AGE_BITS-1:0] limit);
    logic result = 1'b1;
    for (int n = 0; n < AGE_BITS; n++)
      if (value[n] != limit[n])
        result = value[n];
    return result;
  endfunction

  // The stored sum also starts with the rounding half of the sum's final
  // shift by two.
  localparam logic NEWEST_NEGATE = sum_negate(15);
  localparam int   SUM_START     = sum_start() + 2;

  // --------------------------------------------------------------------------
  // Ring accesses, cycles 1 to 3
  // --------------------------------------------------------------------------

  // Sample u - 2048 is read from the word that sample u then overwrites.

  logic [17:0] far_sample;
  logic [17:0] near_sample;

  assign ring_enable     = token[1] || token[2] || token[3];
  assign ring_write      = token[3];
  assign ring_index      = token[2] ? {~in_index[10], in_index[9:0]} : in_index;
  assign ring_write_data = {in_i, in_q};

  always_ff @(posedge clk) begin
    if (token[2])
      far_sample <= (in_age >= AGE_BITS'(2048)) ? ring_read_data : '0;
    if (token[3])
      near_sample <= (in_age >= AGE_BITS'(1024)) ? ring_read_data : '0;
  end

  // --------------------------------------------------------------------------
  // Power and energy squares, cycles 1 to 8
  // --------------------------------------------------------------------------

  logic signed [8:0]      square_operand;
  logic signed [17:0]     square;
  logic [ENERGY_BITS-1:0] power;
  logic [ENERGY_BITS-1:0] energy [2];

  always_ff @(posedge clk) begin
    unique case (1'b1)
      token[1]: square_operand <= in_i;
      token[2]: square_operand <= in_q;
      token[3]: square_operand <= far_sample[17:9];
      token[4]: square_operand <= far_sample[8:0];
      token[5]: square_operand <= near_sample[17:9];
      token[6]: square_operand <= near_sample[8:0];
      default:  square_operand <= square_operand;
    endcase
    square <= square_operand * square_operand;
  end

  // |z(u)|^2 goes in on cycles 3 and 4, |z(u-2048)|^2 leaves the energy of
  // u's parity on 5 and 6 and |z(u-1024)|^2 leaves the power on 7 and 8.
  logic                   power_step;
  logic                   power_remove;
  logic                   energy_step;
  logic                   energy_remove;
  logic [ENERGY_BITS-1:0] square_wide;
  logic [ENERGY_BITS-1:0] power_next;
  logic [ENERGY_BITS-1:0] energy_now;
  logic [ENERGY_BITS-1:0] energy_next;

  assign power_step    = token[3] || token[4] || token[7] || token[8];
  assign power_remove  = token[7] || token[8];
  assign energy_step   = token[3] || token[4] || token[5] || token[6];
  assign energy_remove = token[5] || token[6];
  assign square_wide   = ENERGY_BITS'(unsigned'(square));
  assign energy_now    = energy[in_index[0]];

  // removal by inversion, its carry in as a low bit of both operands
  logic [ENERGY_BITS:0] power_sum;
  logic [ENERGY_BITS:0] energy_sum;

  assign power_sum   = {power, 1'b1} + {square_wide ^ {ENERGY_BITS{power_remove}}, power_remove};
  assign energy_sum  = {energy_now, 1'b1} + {square_wide ^ {ENERGY_BITS{energy_remove}}, energy_remove};
  assign power_next  = power_sum[ENERGY_BITS:1];
  assign energy_next = energy_sum[ENERGY_BITS:1];

  // The power register carries the rounding half of the level's shift by
  // ten, 512, from its reset on.

  always_ff @(posedge clk) begin
    if (clear) begin
      power     <= ENERGY_BITS'(512);
      energy[0] <= '0;
      energy[1] <= '0;
    end else begin
      if (power_step)
        power <= power_next;
      if (energy_step)
        energy[in_index[0]] <= energy_next;
    end
  end

  // --------------------------------------------------------------------------
  // Threshold, cycles 9 to 16
  // --------------------------------------------------------------------------

  logic [17:0] level [3];
  logic [17:0] level_now;
  logic [15:0] eta;
  logic [17:0] threshold_x;
  logic [17:0] threshold_y;
  logic [35:0] threshold_product;
  logic [15:0] threshold_low;
  logic [31:0] threshold_single;
  logic [31:0] threshold_double;

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int n = 0; n < 3; n++)
        level[n] <= '0;
    end else if (token[9]) begin
      level[0] <= 18'(power >> 10);
      level[1] <= level[0];
      level[2] <= level[1];
    end

    if (token[10]) begin
      level_now <= level[2];
      eta       <= sof_threshold;
    end

    // A^2 goes back into the multiplier in two parts split at bit 17, low
    // part first. One sample at a time is in cycles 11 to 14, so each
    // operand takes an enable and a plain select.
    if (token[11]) begin
      threshold_x <= level_now;
      threshold_y <= level_now;
    end else if (token[13]) begin
      threshold_x <= {1'b0, threshold_product[16:0]};
      threshold_y <= {2'b0, eta};
    end else if (token[14]) begin
      threshold_x <= threshold_product[34:17];
    end
    threshold_product <= threshold_x * threshold_y;

    // Only bits 32 to 17 of the low product are kept. Both rounding halves
    // are multiples of 2^17, so the bits below can never reach the result.
    if (token[15])
      threshold_low <= threshold_product[32:17];
    if (token[16]) begin
      threshold_single <= 32'((threshold_product[34:0] + 35'(threshold_low) + 35'd4) >> 3);
      threshold_double <= 32'((threshold_product[34:0] + 35'(threshold_low) + 35'd2) >> 2);
    end
  end

  // --------------------------------------------------------------------------
  // Product history reads, cycles 3 to 10
  // --------------------------------------------------------------------------

  // Products pr(u - 64k), k = 1 to 14, sit in a ring of 14 segments, even
  // segments in bank 0 and odd in bank 1, seven per bank. Word 448 + (u mod
  // 64) of bank 0 holds cr(u). pr(u - 896) shares its word with pr(u), so it
  // is read before pr(u) is written.

  logic [8:0]  history_read_address  [2];
  logic [35:0] history_read_data     [2];
  logic        history_read_enable   [2];
  logic [8:0]  history_write_address [2];
  logic [35:0] history_write_data    [2];
  logic        history_write_enable  [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_history
    acq_sof_ram_sdp #(.WIDTH(36), .DEPTH(512)) ram (
      .clk           (clk),
      .write_enable  (history_write_enable[bank]),
      .write_address (history_write_address[bank]),
      .write_data    (history_write_data[bank]),
      .read_enable   (history_read_enable[bank]),
      .read_address  (history_read_address[bank]),
      .read_data     (history_read_data[bank])
    );
  end

  function automatic logic [3:0] segment_back(logic [3:0] segment, int back);
    logic [4:0] value;
    value = {1'b0, segment} + 5'(14 - back);
    return (value >= 5'd14) ? 4'(value - 5'd14) : value[3:0];
  endfunction

  logic [3:0]          read_segment;
  logic [5:0]          read_offset;
  logic [3:0]          even_segment;
  logic [3:0]          odd_segment;
  logic [2:0]          read_step;
  logic                reading;

  always_ff @(posedge clk) begin
    if (token[3]) begin
      read_segment <= in_segment;
      read_offset  <= in_index[5:0];
      even_segment <= segment_back(in_segment, 2);
      odd_segment  <= segment_back(in_segment, 1);
      read_step    <= '0;
    end else begin
      even_segment <= segment_back(even_segment, 2);
      odd_segment  <= segment_back(odd_segment, 2);
      read_step    <= read_step + 3'd1;
    end
    reading <= |token[9:3];
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      history_read_enable[bank]  = 1'b0;
      history_read_address[bank] = '0;
    end

    if (token[3]) begin
      history_read_enable[0]  = 1'b1;
      history_read_address[0] = {3'd7, in_index[5:0]};
    end

    // cycles 4 to 10
    if (reading) begin
      history_read_enable[0]                 = 1'b1;
      history_read_enable[1]                 = 1'b1;
      history_read_address[read_segment[0]]  = {even_segment[3:1], read_offset};
      history_read_address[!read_segment[0]] = {odd_segment[3:1], read_offset};
    end
  end

  // --------------------------------------------------------------------------
  // Stored sum, cycles 5 to 13
  // --------------------------------------------------------------------------

  logic signed [12:0] old_i;
  logic signed [12:0] old_q;
  logic [2:0]         capture_step;
  logic               capturing;
  logic [35:0]        even_word;
  logic [35:0]        odd_word;
  logic               summing;
  logic signed [21:0] stored_i;
  logic signed [21:0] stored_q;
  logic signed [21:0] held_i;
  logic signed [21:0] held_q;

  // Words written before the start are not cleared. The first candidate is
  // at 2,048 and its sum reaches back 960 samples and its correlations 62
  // more, so no metric that is tested ever reads them.

  logic even_flip;
  logic odd_flip;

  always_comb begin
    even_flip = 1'b0;
    odd_flip  = 1'b0;
    for (int step = 0; step < 7; step++) begin
      if (capture_step == 3'(step)) begin
        even_flip = even_negate(step);
        odd_flip  = odd_negate(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token[4]) begin
      old_i <= signed'(history_read_data[0][25:13]);
      old_q <= signed'(history_read_data[0][12:0]);
    end

    capture_step <= read_step;
    capturing    <= reading;

    // cycles 5 to 11, inverted where the cover sign is negative
    if (capturing) begin
      even_word <= history_read_data[read_segment[0]]  ^ {36{even_flip}};
      odd_word  <= history_read_data[!read_segment[0]] ^ {36{odd_flip}};
    end

    summing <= capturing;
  end

  // Negation by inversion, with the missing ones in the starting value.
  // The pair sums are kept apart so that each maps to one carry chain.
  (* keep *) logic signed [18:0] pair_i;
  (* keep *) logic signed [18:0] pair_q;

  assign pair_i = 19'(signed'(even_word[35:18])) + 19'(signed'(odd_word[35:18]));
  assign pair_q = 19'(signed'(even_word[17:0]))  + 19'(signed'(odd_word[17:0]));

  // The sum restarts from its starting value as it is handed on, on cycle
  // 13, which is before the next sample's first pair on its cycle 6. The
  // restart maps to the register's own set and reset.
  always_ff @(posedge clk) begin
    if (clear || token[13]) begin
      stored_i <= 22'(SUM_START);
      stored_q <= 22'(SUM_START);
    end else if (summing) begin
      stored_i <= stored_i + 22'(pair_i);
      stored_q <= stored_q + 22'(pair_q);
    end

    if (token[13]) begin
      held_i <= stored_i;
      held_q <= stored_q;
    end
  end

  // --------------------------------------------------------------------------
  // Differential product, cycles 11 to 17
  // --------------------------------------------------------------------------

  logic signed [12:0] new_i;
  logic signed [12:0] new_q;
  logic signed [12:0] prev_i;
  logic signed [12:0] prev_q;
  logic signed [12:0] product_x;
  logic signed [12:0] product_y;
  logic signed [25:0] product;
  logic signed [25:0] product_sum;
  logic signed [17:0] stored_new_i;
  logic signed [17:0] stored_new_q;
  logic [3:0]         write_segment;
  logic [5:0]         write_offset;

  always_ff @(posedge clk) begin
    if (token[11]) begin
      new_i         <= cr_i;
      new_q         <= cr_q;
      prev_i        <= old_i;
      prev_q        <= old_q;
      write_segment <= read_segment;
      write_offset  <= read_offset;
    end

    // new_i prev_i, new_q prev_q, new_q prev_i, new_i prev_q
    if (|token[15:12]) begin
      product_x <= (token[13] || token[14]) ? new_q : new_i;
      product_y <= (token[13] || token[15]) ? prev_q : prev_i;
    end
    product <= product_x * product_y;

    if (token[14] || token[16])
      product_sum <= product + 26'sd128;
    if (token[15])
      stored_new_i <= 18'((product_sum + product) >>> 8);
    if (token[17])
      stored_new_q <= 18'((product_sum - product) >>> 8);
  end

  // cr(u) and pr(u) into the history
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      history_write_enable[bank]  = 1'b0;
      history_write_address[bank] = {write_segment[3:1], write_offset};
      history_write_data[bank]    = {stored_new_i, stored_new_q};
    end

    if (token[12]) begin
      history_write_enable[0]  = 1'b1;
      history_write_address[0] = {3'd7, write_offset};
      history_write_data[0]    = {10'd0, new_i, new_q};
    end

    if (token[18])
      history_write_enable[write_segment[0]] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Differential sum and metric, cycles 16 to 23
  // --------------------------------------------------------------------------

  logic signed [21:0]         total_i;
  logic signed [21:0]         total_q;
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;
  logic signed [17:0]         metric_x;
  logic signed [35:0]         metric_square;
  logic [METRIC_BITS-1:0]     metric_partial;
  logic [METRIC_BITS-1:0]     metric;

  // the total already holds the rounding half
  function automatic logic signed [SUM_BITS-1:0] round_saturate(logic signed [21:0] value);
    logic signed [21:0] rounded;
    rounded = value >>> 2;
    if (rounded[21:17] != {5{rounded[21]}})
      return rounded[21] ? -18'sd131072 : 18'sd131071;
    return 18'(rounded);
  endfunction

  always_ff @(posedge clk) begin
    if (token[16])
      total_i <= NEWEST_NEGATE ? held_i - 22'(stored_new_i) : held_i + 22'(stored_new_i);
    if (token[18])
      total_q <= NEWEST_NEGATE ? held_q - 22'(stored_new_q) : held_q + 22'(stored_new_q);

    if (token[19]) begin
      sum_i <= round_saturate(total_i);
      sum_q <= round_saturate(total_q);
    end

    if (token[20] || token[21])
      metric_x <= token[21] ? sum_q : sum_i;
    metric_square <= metric_x * metric_x;

    if (token[22])
      metric_partial <= unsigned'(metric_square);
    if (token[23])
      metric <= metric_partial + unsigned'(metric_square);
  end

  // --------------------------------------------------------------------------
  // Carried sample fields, cycles 8 to 24
  // --------------------------------------------------------------------------

  logic [17:0]            carry_sample [2];
  logic [47:0]            carry_tag    [2];
  logic [ENERGY_BITS-1:0] carry_energy [2];
  logic                   carry_ready  [2];

  always_ff @(posedge clk) begin
    if (token[8]) begin
      carry_sample[0] <= {in_i, in_q};
      carry_tag[0]    <= in_tag;
      carry_energy[0] <= energy[in_index[0]];
      carry_ready[0]  <= at_least(in_age, AGE_BITS'(CANDIDATE_START + 2));
    end
    if (token[16]) begin
      carry_sample[1] <= carry_sample[0];
      carry_tag[1]    <= carry_tag[0];
      carry_energy[1] <= carry_energy[0];
      carry_ready[1]  <= carry_ready[0];
    end
  end

  // --------------------------------------------------------------------------
  // Peak test and record, cycles 17 to 24
  // --------------------------------------------------------------------------

  // M(u) is compared with M(u-1) and M(u-2) once. Position t = u - 2 is a
  // peak when M(t) beat both of its own predecessors and neither M(t+1)
  // beat M(t) nor M(t+2) beat M(t). The histories are M(u-1) and the
  // comparison bits of u-1 and u-2 from cycle 17 on, whatever the spacing.

  logic [METRIC_BITS-1:0]     metric_history [2];
  logic [1:0]                 beats          [2];
  logic signed [SUM_BITS-1:0] sum_history_i  [2];
  logic signed [SUM_BITS-1:0] sum_history_q  [2];
  logic                       above_single;
  logic                       above_double;
  logic                       beats_last;
  logic                       beats_before;

  assign beats_last   = metric > metric_history[0];
  assign beats_before = metric > metric_history[1];

  always_ff @(posedge clk) begin
    if (token[17]) begin
      above_single <= metric_history[1] >= METRIC_BITS'(threshold_single);
      above_double <= metric_history[1] >= METRIC_BITS'(threshold_double);
    end

    if (clear) begin
      metric_history[0] <= '0;
      metric_history[1] <= '0;
      beats[0] <= '0;
      beats[1] <= '0;
    end else if (token[24]) begin
      metric_history[0] <= metric;
      metric_history[1] <= metric_history[0];
      beats[0]          <= {beats_before, beats_last};
      beats[1]          <= beats[0];
      sum_history_i[0]  <= sum_i;
      sum_history_q[0]  <= sum_q;
      sum_history_i[1]  <= sum_history_i[0];
      sum_history_q[1]  <= sum_history_q[0];
    end

  end

  // The record goes straight into the queue RAM on cycle 24, and counts as
  // queued from cycle 25.
  always_comb begin
    record.sample       = carry_sample[1];
    record.tag          = carry_tag[1];
    record.energy       = carry_energy[1];
    record.peak         = carry_ready[1] && beats[1] == 2'b11 && !beats[0][0] && !beats_before;
    record.above_single = above_single;
    record.above_double = above_double;
    record.metric       = metric_history[1];
    record.sum_i        = sum_history_i[1];
    record.sum_q        = sum_history_q[1];
  end

  assign record_write = token[RECORD_CYCLE - 1];
  assign record_valid = token[RECORD_CYCLE];

endmodule
