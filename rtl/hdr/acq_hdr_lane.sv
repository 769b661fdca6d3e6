// ============================================================================
// acq_hdr_lane.sv : Correlation lane, eight code words per job
// ============================================================================

module acq_hdr_lane
  import acq_pkg::*;
#(
  parameter int TAG_BITS = 13
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  issue_valid,
  input  logic [9:0]            issue_symbol,
  input  logic                  issue_first,
  input  logic                  issue_last,

  input  logic [23:0]           job_omega,
  input  logic [2:0]            job_group,
  input  logic [3:0]            job_dump_log2,
  input  logic [5:0]            job_codewords,
  input  logic [TAG_BITS-1:0]   job_tag,

  input  logic [17:0]           sample,
  input  logic [35:0]           code_bits,

  output logic                  word_valid,
  output logic [2:0]            word_index,
  output logic [47:0]           word_metric,
  output logic [TAG_BITS-1:0]   word_tag,

  output logic                  best_valid,
  output logic                  best_found,
  output logic [2:0]            best_index,
  output logic [47:0]           best_metric
);

  localparam int STAGES = 9;

  // A job holds at most 128 dumps of at most 2^35 each, so its metrics fit
  // in 43 bits. The ports keep 48.
  localparam int METRIC_BITS = 43;

  // --------------------------------------------------------------------------
  // Phasor table
  // --------------------------------------------------------------------------

  // The quarter turns of the 32-entry table are folded into the quarter count
  // together with j^-(n mod 4), which leaves the first eight entries. That is
  // exact only while entry i+8 is entry i turned by j, checked here.

  function automatic bit table_is_quarter_symmetric();
    for (int i = 0; i < 32; i++)
      if (PHASOR_COS[(i + 8) % 32] != -PHASOR_SIN[i] || PHASOR_SIN[(i + 8) % 32] != PHASOR_COS[i])
        return 1'b0;
    for (int i = 0; i < 8; i++)
      if (PHASOR_COS[i] < 0 || PHASOR_SIN[i] < 0 || PHASOR_COS[i] > 15 || PHASOR_SIN[i] > 15)
        return 1'b0;
    return 1'b1;
  endfunction

  if (!table_is_quarter_symmetric()) begin : g_table_check
    $error("PHASOR_COS and PHASOR_SIN are not quarter-turn symmetric");
  end

  logic [3:0] octant_cos [8];
  logic [3:0] octant_sin [8];

  for (genvar i = 0; i < 8; i++) begin : g_octant
    assign octant_cos[i] = 4'(PHASOR_COS[i]);
    assign octant_sin[i] = 4'(PHASOR_SIN[i]);
  end

  // --------------------------------------------------------------------------
  // Symbol pipeline control
  // --------------------------------------------------------------------------

  // Symbols 0 and 1023 are decoded once for all lanes and travel as flags.

  logic [STAGES:1] stage_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]      stage_symbol [1:STAGES];
  logic [STAGES:1] stage_zero;
  logic [STAGES:1] stage_end;
  logic [STAGES:1] stage_first;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    stage_valid[1]  <= issue_valid;
    stage_symbol[1] <= issue_symbol;
    stage_zero[1]   <= issue_first;
    stage_end[1]    <= issue_last;
    for (int s = 2; s <= STAGES; s++) begin
      stage_valid[s]  <= stage_valid[s-1];
      stage_symbol[s] <= stage_symbol[s-1];
      stage_zero[s]   <= stage_zero[s-1];
      stage_end[s]    <= stage_end[s-1];
    end
    if (rst)
      stage_valid <= '0;
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_first
    assign stage_first[s] = stage_valid[s] && stage_zero[s];
  end

  // --------------------------------------------------------------------------
  // Phase accumulator and phasor lookup
  // --------------------------------------------------------------------------

  // The accumulator starts at 2^18, so bits [23:19] are phi rounded at bit 19.

  logic [23:0] omega;
  logic [23:0] phase;
  logic [4:0]  phase_index;
  logic [3:0]  rot_cos;
  logic [3:0]  rot_sin;
  logic [1:0]  quarter_5;

  assign phase_index = phase[23:19];

  always_ff @(posedge clk) begin
    if (stage_first[2])
      omega <= job_omega;

    if (stage_valid[3])
      phase <= stage_first[3] ? 24'h040000 : phase + omega;

    rot_cos   <= octant_cos[phase_index[2:0]];
    rot_sin   <= octant_sin[phase_index[2:0]];
    quarter_5 <= phase_index[4:3] + stage_symbol[4][1:0];
  end

  // --------------------------------------------------------------------------
  // Derotation
  // --------------------------------------------------------------------------

  // y = u (c - js) is formed as sums of four binary-weighted terms, each
  // picked from {0, uI, uQ, uI + uQ} (I rail) or {0, uQ, -uI, uQ - uI}
  // (Q rail) by bit j of c and s.

  function automatic logic signed [9:0] term(input logic c_bit, input logic s_bit,
                                             input logic signed [9:0] c_only,
                                             input logic signed [9:0] s_only,
                                             input logic signed [9:0] both);
    case ({c_bit, s_bit})
      2'b10:   return c_only;
      2'b01:   return s_only;
      2'b11:   return both;
      default: return '0;
    endcase
  endfunction

  logic signed [9:0]  in_i, in_q, in_sum, in_diff, in_neg;
  logic [3:0]         term_cos, term_sin;
  logic [1:0]         quarter_6, quarter_7, quarter_8;
  logic signed [13:0] term_i [4];
  logic signed [13:0] term_q [4];
  logic signed [13:0] pair_i [2];
  logic signed [13:0] pair_q [2];
  logic signed [13:0] rotated_i, rotated_q;
  logic               negate_i, negate_q;

  always_ff @(posedge clk) begin
    in_i      <= 10'(signed'(sample[17:9]));
    in_q      <= 10'(signed'(sample[8:0]));
    in_sum    <= 10'(signed'(sample[17:9])) + 10'(signed'(sample[8:0]));
    in_diff   <= 10'(signed'(sample[8:0])) - 10'(signed'(sample[17:9]));
    in_neg    <= -10'(signed'(sample[17:9]));
    term_cos  <= rot_cos;
    term_sin  <= rot_sin;
    quarter_6 <= quarter_5;

    for (int j = 0; j < 4; j++) begin
      term_i[j] <= 14'(term(term_cos[j], term_sin[j], in_i, in_q, in_sum)) <<< j;
      term_q[j] <= 14'(term(term_cos[j], term_sin[j], in_q, in_neg, in_diff)) <<< j;
    end
    quarter_7 <= quarter_6;

    pair_i[0] <= term_i[0] + term_i[1];
    pair_i[1] <= term_i[2] + term_i[3];
    pair_q[0] <= term_q[0] + term_q[1];
    pair_q[1] <= term_q[2] + term_q[3];
    quarter_8 <= quarter_7;

    // j^-q swaps the rails for odd q, and its signs go to the accumulators
    rotated_i <= quarter_8[0] ? pair_q[0] + pair_q[1] : pair_i[0] + pair_i[1];
    rotated_q <= quarter_8[0] ? pair_i[0] + pair_i[1] : pair_q[0] + pair_q[1];
    negate_i  <= quarter_8[1];
    negate_q  <= quarter_8[1] ^ quarter_8[0];
  end

  // --------------------------------------------------------------------------
  // Code bits
  // --------------------------------------------------------------------------

  logic [2:0] group;
  logic [7:0] code_8;

  always_ff @(posedge clk) begin
    if (stage_first[7])
      group <= job_group;

    case (group)
      3'd0:    code_8 <= code_bits[7:0];
      3'd1:    code_8 <= code_bits[15:8];
      3'd2:    code_8 <= code_bits[23:16];
      3'd3:    code_8 <= code_bits[31:24];
      default: code_8 <= {4'b0000, code_bits[35:32]};
    endcase
  end

  // --------------------------------------------------------------------------
  // Dump configuration of the job
  // --------------------------------------------------------------------------

  // The dump length of a job takes effect with its symbol 0 in stage 8. The
  // previous job's last symbol is a dump for every length.

  logic [3:0]  dump_log2;
  logic [9:0]  dump_mask;
  logic [2:0]  job_shift;
  logic [23:0] job_bias;
  logic [5:0]  codewords_running;

  always_ff @(posedge clk) begin
    if (stage_first[7]) begin
      dump_log2 <= job_dump_log2;
      dump_mask <= 10'((11'd1 << job_dump_log2) - 11'd1);
    end
    if (stage_first[8]) begin
      job_shift         <= (dump_log2 > 4'd4) ? 3'(dump_log2 - 4'd4) : 3'd0;
      job_bias          <= (dump_log2 > 4'd4) ? 24'd1 << (dump_log2 - 4'd5) : 24'd0;
      codewords_running <= job_codewords;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  logic               dump;
  logic               dump_last;
  logic               dump_first;
  logic signed [23:0] acc_i [8];
  logic signed [23:0] acc_q [8];
  logic signed [23:0] sum_i [8];
  logic signed [23:0] sum_q [8];
  logic signed [23:0] held_i [8];
  logic signed [23:0] held_q [8];

  // The dump flags are registered a stage early because they reset all 384
  // accumulator flip-flops of the lane.

  logic dump_next;

  assign dump_next = stage_valid[8] && ((stage_symbol[8] & dump_mask) == dump_mask) && !rst;

  always_ff @(posedge clk) begin
    dump       <= dump_next;
    dump_last  <= stage_valid[8] && stage_end[8] && !rst;
    dump_first <= stage_symbol[8] == dump_mask;
  end

  // Each pair of code words takes kept copies of the dump and of the stage 9
  // valid, loaded from the same next values, so that no enable of the lane
  // reaches more than about 100 flip-flops. The copies equal their sources in
  // every cycle, and each has a process of its own, because synthesis folds
  // the equal bits of one register even when it is kept.
  localparam int PAIRS = 4;

  logic [PAIRS-1:0] dump_pair;
  logic [PAIRS-1:0] valid_pair;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      dump_pair[pair]  <= dump_next;
      valid_pair[pair] <= stage_valid[8] && !rst;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_acc
    logic flip_i, flip_q;

    assign flip_i   = code_8[k] ^ negate_i;
    assign flip_q   = code_8[k] ^ negate_q;
    assign sum_i[k] = acc_i[k] + (24'(rotated_i) ^ {24{flip_i}}) + 24'(flip_i);
    assign sum_q[k] = acc_q[k] + (24'(rotated_q) ^ {24{flip_q}}) + 24'(flip_q);

    always_ff @(posedge clk) begin
      if (rst) begin
        acc_i[k] <= '0;
        acc_q[k] <= '0;
      end else if (valid_pair[k/2]) begin
        acc_i[k] <= dump_pair[k/2] ? '0 : sum_i[k];
        acc_q[k] <= dump_pair[k/2] ? '0 : sum_q[k];
      end

      if (dump_pair[k/2]) begin
        held_i[k] <= sum_i[k];
        held_q[k] <= sum_q[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job tag
  // --------------------------------------------------------------------------

  logic [TAG_BITS-1:0] tag_running;
  logic [2:0]          group_running;
  logic [2:0]          group_result;
  logic [5:0]          codewords_result;

  always_ff @(posedge clk) begin
    if (stage_first[9]) begin
      tag_running   <= job_tag;
      group_running <= job_group;
    end
    if (dump_last) begin
      word_tag         <= tag_running;
      group_result     <= group_running;
      codewords_result <= codewords_running;
    end
  end

  // --------------------------------------------------------------------------
  // Dump and square
  // --------------------------------------------------------------------------

  // The eight dumps leave one per cycle after a dump. With S >= 8 the next
  // dump never comes before word 7 has been read.

  logic               serial_run;
  logic [2:0]         serial_word;
  logic               serial_last;
  logic               serial_first;
  logic [2:0]         serial_shift;
  logic [23:0]        serial_bias;

  always_ff @(posedge clk) begin
    if (dump) begin
      serial_shift <= job_shift;
      serial_bias  <= job_bias;
    end

    if (rst) begin
      serial_run <= 1'b0;
    end else if (dump) begin
      serial_run  <= 1'b1;
      serial_word <= 3'd0;
      serial_last  <= dump_last;
      serial_first <= dump_first;
    end else if (serial_run) begin
      serial_word <= serial_word + 3'd1;
      if (serial_word == 3'd7)
        serial_run <= 1'b0;
    end
  end

  logic               read_valid, round_valid, square_valid, total_valid;
  logic               read_last, round_last, square_last, total_last;
  logic               read_first, round_first, square_first, total_first;
  logic [2:0]         read_word, round_word, square_word, total_word;
  logic [2:0]         read_shift;
  logic [23:0]        read_bias;
  logic signed [23:0] read_i, read_q;
  logic signed [23:0] biased_i, biased_q;
  logic signed [17:0] round_i, round_q;
  logic signed [35:0] product_i, product_q;
  logic [35:0]        square_i, square_q;
  logic [35:0]        total;

  assign biased_i  = read_i + read_bias;
  assign biased_q  = read_q + read_bias;
  assign product_i = round_i * round_i;
  assign product_q = round_q * round_q;

  always_ff @(posedge clk) begin
    read_valid <= serial_run && !rst;
    read_last  <= serial_last;
    read_first <= serial_first;
    read_word  <= serial_word;
    read_shift <= serial_shift;
    read_bias  <= serial_bias;
    read_i     <= held_i[serial_word];
    read_q     <= held_q[serial_word];

    round_valid <= read_valid && !rst;
    round_last  <= read_last;
    round_first <= read_first;
    round_word  <= read_word;
    round_i     <= 18'(biased_i >>> read_shift);
    round_q     <= 18'(biased_q >>> read_shift);

    square_valid <= round_valid && !rst;
    square_last  <= round_last;
    square_first <= round_first;
    square_word  <= round_word;
    square_i     <= product_i;
    square_q     <= product_q;

    total_valid <= square_valid && !rst;
    total_last  <= square_last;
    total_first <= square_first;
    total_word  <= square_word;
    total       <= square_i + square_q;
  end

  // --------------------------------------------------------------------------
  // Metrics
  // --------------------------------------------------------------------------

  // Word k of the job is at the head of the ring when its square arrives. The
  // job's first dump adds to zero instead of the ring, so the ring needs no
  // reset and the lane's reset stays a small net.

  logic [METRIC_BITS-1:0] ring [8];
  logic [METRIC_BITS-1:0] metric_base;
  logic [METRIC_BITS-1:0] metric_next;
  logic [METRIC_BITS-1:0] word_value;
  logic [METRIC_BITS-1:0] best_value;

  assign metric_base = total_first ? '0 : ring[0];
  assign metric_next = metric_base + METRIC_BITS'(total);
  assign word_metric = 48'(word_value);
  assign best_metric = 48'(best_value);

  // The ring's two halves shift on kept copies of total_valid, loaded from
  // its next value, which keeps its enable to 172 flip-flops each.
  logic [1:0] shift_half;

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk)
      shift_half[half] <= square_valid && !rst;
  end

  always_ff @(posedge clk) begin
    if (shift_half[0])
      for (int k = 0; k < 4; k++)
        ring[k] <= ring[k+1];
    if (shift_half[1]) begin
      for (int k = 4; k < 7; k++)
        ring[k] <= ring[k+1];
      ring[7] <= metric_next;
    end

    word_valid  <= total_valid && total_last && !rst;
    word_index  <= total_word;
    word_value  <= metric_next;
  end

  // --------------------------------------------------------------------------
  // Best word of the job
  // --------------------------------------------------------------------------

  logic word_eligible;

  assign word_eligible = ({group_result, word_index} < codewords_result);

  always_ff @(posedge clk) begin
    best_valid <= word_valid && (word_index == 3'd7) && !rst;

    if (word_valid && word_eligible &&
        (word_index == 3'd0 || !best_found || word_value > best_value)) begin
      best_value  <= word_value;
      best_index  <= word_index;
    end

    if (word_valid)
      best_found <= word_eligible || (best_found && word_index != 3'd0);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && stage_valid[8]) begin
      assert (dump_log2 >= 4'd3 && dump_log2 <= 4'd10)
        else $error("dump_log2 %0d outside 3..10", dump_log2);
    end
    if (!rst && stage_valid[1]) begin
      assert (stage_zero[1] == (stage_symbol[1] == 10'd0) && stage_end[1] == (stage_symbol[1] == 10'd1023))
        else $error("symbol flags disagree with symbol %0d", stage_symbol[1]);
    end
    if (!rst && total_valid) begin
      assert (metric_next >= metric_base)
        else $error("word metric overflows %0d bits", METRIC_BITS);
    end
    if (!rst) begin
      assert (dump_pair == {PAIRS{dump}} && valid_pair == {PAIRS{stage_valid[9]}}
              && shift_half == {2{total_valid}})
        else $error("dump, valid or ring shift copies apart from their sources");
    end
    if (!rst && dump && serial_run) begin
      assert (serial_word == 3'd7)
        else $error("dump at word %0d overruns the squarer", serial_word);
    end
  end
`endif

endmodule
