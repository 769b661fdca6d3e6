// ============================================================================
// acq_hdr_decision.sv : Threshold test, decision word and counters
// ============================================================================

module acq_hdr_decision
  import acq_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                request_valid,
  output logic                request_ready,
  input  logic [1:0]          request_carrier,
  input  logic [2:0]          request_buffer,
  input  logic [47:0]         request_best,
  input  logic [5:0]          request_code,
  input  logic [1:0]          request_bin,
  input  logic [23:0]         request_omega,
  input  logic [47:0]         request_first,
  input  logic [15:0]         request_theta,
  input  logic [31:0]         request_metric,
  input  logic [26:0]         request_energy,
  input  logic [24:0]         request_floor,
  input  logic [27:0]         request_line,
  input  logic                request_protected,
  input  logic                request_replayed,
  input  logic [7:0]          request_epoch,
  input  logic [3:0]          request_dump_log2,
  input  logic [15:0]         request_threshold,
  input  logic [23:0]         request_spacing,

  input  logic [3:0]          release_valid,
  input  logic [3:0][2:0]     release_buffer,

  output logic                finish,
  output logic [4:0]          finish_window,

  output logic [3:0]          result_valid,
  output logic [3:0][2:0]     result_buffer,
  output logic [3:0]          result_lock,
  output logic [3:0][5:0]     result_code,

  output logic                word_valid,
  input  logic                word_ready,
  output logic [247:0]        word_bytes,

  output logic [3:0][31:0]    locks,
  output logic [3:0][31:0]    rejects
);

  typedef enum logic [1:0] {
    DECIDE_IDLE,
    DECIDE_PRODUCT,
    DECIDE_TEST,
    DECIDE_COMMIT
  } decide_state_t;

  decide_state_t state;

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  logic [1:0]  carrier;
  logic [2:0]  buffer;
  logic [47:0] best;
  logic [5:0]  code;
  logic [1:0]  bin;
  logic [23:0] omega;
  logic [47:0] first;
  logic [15:0] theta;
  logic [31:0] metric;
  logic [26:0] energy;
  logic [24:0] floor;
  logic [27:0] line;
  logic        protected_window;
  logic        replayed_window;
  logic [7:0]  epoch;
  logic [15:0] threshold;
  logic [23:0] spacing;
  logic        cancelled;

  logic        release_hit;
  logic        release_request;

  assign request_ready   = (state == DECIDE_IDLE);
  assign release_hit     = release_valid[carrier] && (release_buffer[carrier] == buffer);
  assign release_request = release_valid[request_carrier] &&
                           (release_buffer[request_carrier] == request_buffer);

  // --------------------------------------------------------------------------
  // Threshold test
  // --------------------------------------------------------------------------

  // HDR_THRESHOLD * E is formed by shift and add over 16 cycles, because a
  // decision is rare and the multipliers belong to the lanes. Every eighth of
  // the window must also hold at least E / 16, and a window on a line
  // (2 line >= E) must pass four times the threshold.

  logic [3:0]  product_bit;
  logic [42:0] product;
  logic [63:0] scaled;
  logic [2:0]  scale_steps;
  logic        flat;
  logic        on_line;
  logic        lock;

  // The best metric is scaled by 2^(4 + 2 (DUMP_LOG2 - 4)) in the product
  // cycles, four bits at the first and two at each of the next
  // DUMP_LOG2 - 4, which replaces a barrel shifter.
  always_ff @(posedge clk) begin
    if (state == DECIDE_IDLE) begin
      product     <= '0;
      product_bit <= 4'd15;
      scale_steps <= (request_dump_log2 > 4'd4) ? 3'(request_dump_log2 - 4'd4) : 3'd0;
    end else if (state == DECIDE_PRODUCT) begin
      if (product_bit == 4'd15) begin
        scaled <= 64'(best) << 4;
      end else if (scale_steps != 3'd0) begin
        scaled      <= scaled << 2;
        scale_steps <= scale_steps - 3'd1;
      end
      product     <= (product << 1) + (threshold[product_bit] ? 43'(energy) : 43'd0);
      product_bit <= product_bit - 4'd1;
      flat        <= {floor, 4'b0000} >= 29'(energy);
      on_line     <= {line, 1'b0} >= 29'(energy);
    end

    if (state == DECIDE_TEST)
      lock <= (energy != 27'd0) && flat &&
              (scaled >= (on_line ? 64'({product, 2'b00}) : 64'(product)));
  end

  // --------------------------------------------------------------------------
  // Frequency of the best bin
  // --------------------------------------------------------------------------

  // omega0 + ((2b - 3) * Delta >> 1) is built in three of the product cycles.

  logic signed [26:0] offset;
  logic [23:0]        bin_omega;

  always_ff @(posedge clk) begin
    if (state == DECIDE_PRODUCT) begin
      case (product_bit)
        4'd15:   offset <= (bin == 2'd0 || bin == 2'd3) ? 27'(spacing) + 27'({spacing, 1'b0})
                                                       : 27'(spacing);
        4'd14:   offset <= bin[1] ? offset : -offset;
        4'd13:   bin_omega <= omega + 24'(offset >>> 1);
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic fire;
  logic drop;

  assign drop = (state == DECIDE_COMMIT) && (cancelled || release_hit);
  assign fire = (state == DECIDE_COMMIT) && !drop && !(lock && word_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DECIDE_IDLE;
    end else begin
      case (state)
        DECIDE_IDLE: begin
          if (request_valid) begin
            carrier          <= request_carrier;
            buffer           <= request_buffer;
            best             <= request_best;
            code             <= request_code;
            bin              <= request_bin;
            omega            <= request_omega;
            first            <= request_first;
            theta            <= request_theta;
            metric           <= request_metric;
            energy           <= request_energy;
            floor            <= request_floor;
            line             <= request_line;
            protected_window <= request_protected;
            replayed_window  <= request_replayed;
            epoch            <= request_epoch;
            threshold        <= request_threshold;
            spacing          <= request_spacing;
            cancelled        <= release_request;
            state            <= DECIDE_PRODUCT;
          end
        end

        DECIDE_PRODUCT: begin
          if (release_hit)
            cancelled <= 1'b1;
          if (product_bit == 4'd0)
            state <= DECIDE_TEST;
        end

        DECIDE_TEST: begin
          if (release_hit)
            cancelled <= 1'b1;
          state <= DECIDE_COMMIT;
        end

        default: begin
          if (fire || drop)
            state <= DECIDE_IDLE;
        end
      endcase
    end
  end

  assign finish        = fire || drop;
  assign finish_window = {carrier, buffer};

  // --------------------------------------------------------------------------
  // Decision return
  // --------------------------------------------------------------------------

  // The result is presented in the commit cycle itself and withheld when the
  // carrier releases the buffer in that cycle, so a carrier never receives a
  // result at or after its release.

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      result_valid[c]  = fire && (carrier == 2'(c));
      result_buffer[c] = buffer;
      result_lock[c]   = lock;
      result_code[c]   = code;
    end
  end

  // --------------------------------------------------------------------------
  // Decision word and counters
  // --------------------------------------------------------------------------

  // The word register is loaded whenever a commit finds it empty, whether or
  // not the decision is then dropped, so only word_valid waits for the release
  // check. The counters follow one cycle after the commit.

  logic [3:0][7:0] sequence_number;
  logic [247:0]    word_next;
  logic            counted_lock;
  logic            counted_reject;
  logic [1:0]      counted_carrier;

  always_ff @(posedge clk) begin
    if (state == DECIDE_TEST)
      word_next <= {8'hD0 + 8'(carrier),
                    2'b00, code,
                    6'b000000, bin,
                    epoch,
                    first,
                    bin_omega,
                    theta,
                    best,
                    5'b00000, energy,
                    metric,
                    6'b000000, replayed_window, protected_window,
                    sequence_number[carrier]};

    if (state == DECIDE_COMMIT && !word_valid)
      word_bytes <= word_next;

    counted_carrier <= carrier;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid     <= 1'b0;
      counted_lock   <= 1'b0;
      counted_reject <= 1'b0;
    end else begin
      if (fire && lock)
        word_valid <= 1'b1;
      else if (word_ready)
        word_valid <= 1'b0;

      counted_lock   <= fire && lock;
      counted_reject <= fire && !lock;
    end
  end

  // The counters take a registered copy of the reset, which the flow keeps
  // apart, so that the header test's reset stays a small net. The copy
  // clears them one cycle late, which changes no value after the first cycle
  // of a reset, because they only count the flags that the reset clears.
  logic rst_counters;

  always_ff @(posedge clk)
    rst_counters <= rst;

  always_ff @(posedge clk) begin
    if (rst_counters) begin
      sequence_number <= '0;
      locks           <= '0;
      rejects         <= '0;
    end else begin
      if (counted_lock) begin
        sequence_number[counted_carrier] <= sequence_number[counted_carrier] + 8'd1;
        locks[counted_carrier]           <= locks[counted_carrier] + 32'd1;
      end
      if (counted_reject)
        rejects[counted_carrier] <= rejects[counted_carrier] + 32'd1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_counters && !rst)
      assert (!counted_lock && !counted_reject && sequence_number == '0 && locks == '0 && rejects == '0)
        else $error("counters changed in the cycle their reset copy adds");
`endif

endmodule
