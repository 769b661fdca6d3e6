// ============================================================================
// acq_sym_estimate.sv : Feed-forward phase of queued locks, shared
// ============================================================================

module acq_sym_estimate
  import acq_pkg::*;
  import acq_sym_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // queued locks
  input  logic [3:0]                       job_available,
  input  logic [3:0][3:0]                  job_number,
  output logic [3:0]                       job_claim,
  output logic [4:0]                       job_address,
  input  logic [COUNT_BITS-1:0]            job_tag_first,
  input  logic [23:0]                      job_omega,
  input  logic [3:0][1:0]                  rate,

  // delay read ports
  input  logic [3:0][13:0]                 newest_address,
  input  logic [3:0][COUNT_BITS-1:0]       newest_tag,
  output logic [3:0]                       fetch_enable,
  output logic [13:0]                      fetch_address,
  input  logic [3:0]                       fetch_accept,
  input  logic [3:0][17:0]                 fetch_sample,

  // shared engine
  output logic                             request_valid,
  input  logic                             request_ready,
  output logic [17:0]                      request_sample,
  output logic [31:0]                      request_phase,
  output logic [9:0]                       request_index,
  input  logic                             result_valid,
  input  logic [12:0]                      result_real,
  input  logic [12:0]                      result_imag,

  // estimates
  output logic                             estimate_valid,
  output logic [1:0]                       estimate_carrier,
  output logic [3:0]                       estimate_number,
  output logic [15:0]                      estimate_theta,
  output logic                             estimate_usable,
  output logic                             estimate_weak
);

  typedef enum logic [3:0] {
    ESTIMATE_IDLE, ESTIMATE_READ, ESTIMATE_DISTANCE, ESTIMATE_ADDRESS, ESTIMATE_FETCH, ESTIMATE_WAIT,
    ESTIMATE_OFFER, ESTIMATE_SUM, ESTIMATE_ANGLE
  } estimate_state_t;

  estimate_state_t        state;
  logic [1:0]             carrier;
  logic [COUNT_BITS-1:0]  tag_first;
  logic [23:0]            omega;
  logic [1:0]             job_rate;
  logic [13:0]            base_address;
  logic [COUNT_BITS-1:0]  base_tag;
  logic [COUNT_BITS-1:0]  distance;
  logic [13:0]            address;
  logic [23:0]            phase;
  logic [6:0]             symbol;
  logic [6:0]             collected;
  logic [1:0]             wait_count;
  logic signed [19:0]     sum_i, sum_q;
  logic                   angle_start;
  logic                   angle_busy;
  logic                   angle_ready;
  logic [15:0]            angle_theta;

  // start gate
  localparam int LEVEL_BITS = $clog2(START_LEVEL + 1);
  localparam logic [2*LEVEL_BITS:0] LEVEL_POWER = (2*LEVEL_BITS+1)'(START_LEVEL) * (2*LEVEL_BITS+1)'(START_LEVEL);

  logic [19:0]             magnitude_i, magnitude_q;
  logic                    above_level;
  logic [LEVEL_BITS-1:0]   square_i, square_q;
  logic [LEVEL_BITS-1:0]   multiplier_i, multiplier_q;
  logic [2*LEVEL_BITS:0]   power;
  logic [4:0]              square_step;

  assign magnitude_i = sum_i[19] ? 20'(-sum_i) : 20'(sum_i);
  assign magnitude_q = sum_q[19] ? 20'(-sum_q) : 20'(sum_q);

  logic [1:0]             pick;
  logic [13:0]            steps;
  logic [14:0]            start_address;

  always_comb begin
    pick = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (job_available[c])
        pick = 2'(c);
  end

  logic                   in_delay;
  logic [COUNT_BITS-1:0]  channel_delay;

  always_comb
    case (job_rate)
      2'd1:    channel_delay = COUNT_BITS'(CHANNEL_DELAY[1]);
      2'd2:    channel_delay = COUNT_BITS'(CHANNEL_DELAY[2]);
      default: channel_delay = COUNT_BITS'(CHANNEL_DELAY[0]);
    endcase

  always_comb
    case (job_rate)
      2'd1:    begin steps = distance[16:3]; in_delay = distance[47:17] == '0; end
      2'd2:    begin steps = distance[17:4]; in_delay = distance[47:18] == '0; end
      default: begin steps = distance[15:2]; in_delay = distance[47:16] == '0; end
    endcase

  assign start_address = 15'(base_address) - 15'(steps);

  assign job_claim      = (state == ESTIMATE_IDLE && |job_available) ? 4'(1) << pick : '0;
  assign job_address    = {pick, job_number[pick][2:0]};
  assign fetch_address  = address;
  assign fetch_enable   = (state == ESTIMATE_FETCH) ? 4'(1) << carrier : '0;
  assign request_valid  = state == ESTIMATE_OFFER;
  assign request_phase  = {phase, 8'd0};
  assign request_index  = 10'(symbol);

  always_ff @(posedge clk) begin
    angle_start    <= 1'b0;
    estimate_valid <= 1'b0;
    if (rst) begin
      state <= ESTIMATE_IDLE;
    end else begin
      case (state)
        ESTIMATE_IDLE: begin
          if (|job_available) begin
            carrier         <= pick;
            estimate_number <= job_number[pick];
            job_rate        <= rate[pick];
            base_address    <= newest_address[pick];
            base_tag        <= newest_tag[pick];
            state           <= ESTIMATE_READ;
          end
        end

        // The lock store is block RAM, so its output is registered first.
        // The first count of a lock lies one channel delay behind its tag.
        ESTIMATE_READ: begin
          tag_first <= job_tag_first;
          omega     <= job_omega;
          base_tag  <= base_tag - channel_delay;
          state     <= ESTIMATE_DISTANCE;
        end

        ESTIMATE_DISTANCE: begin
          distance <= base_tag - tag_first;
          state    <= ESTIMATE_ADDRESS;
        end

        // symbol 0 lies this many samples behind the newest one
        ESTIMATE_ADDRESS: begin
          address   <= start_address[14] ? 14'(start_address + 15'(SYMBOL_DELAY)) : start_address[13:0];
          estimate_usable <= in_delay && steps >= 14'(2 * START_SYMBOLS - 2) && steps < 14'(SYMBOL_DELAY);
          phase     <= '0;
          symbol    <= '0;
          collected <= '0;
          sum_i     <= '0;
          sum_q     <= '0;
          state     <= ESTIMATE_FETCH;
        end

        ESTIMATE_FETCH: begin
          wait_count <= '0;
          if (fetch_accept[carrier])
            state <= ESTIMATE_WAIT;
        end

        ESTIMATE_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            request_sample <= fetch_sample[carrier];
            state          <= ESTIMATE_OFFER;
          end
        end

        ESTIMATE_OFFER: begin
          if (request_ready) begin
            symbol  <= symbol + 7'd1;
            phase   <= phase + omega;
            address <= address >= 14'(SYMBOL_DELAY - 2) ? address - 14'(SYMBOL_DELAY - 2) : address + 14'd2;
            state   <= symbol == 7'(START_SYMBOLS - 1) ? ESTIMATE_SUM : ESTIMATE_FETCH;
          end
        end

        ESTIMATE_SUM: begin
          if (collected == 7'(START_SYMBOLS)) begin
            angle_start  <= 1'b1;
            above_level  <= magnitude_i >= 20'(START_LEVEL) || magnitude_q >= 20'(START_LEVEL);
            square_i     <= LEVEL_BITS'(magnitude_i);
            square_q     <= LEVEL_BITS'(magnitude_q);
            multiplier_i <= LEVEL_BITS'(magnitude_i);
            multiplier_q <= LEVEL_BITS'(magnitude_q);
            power        <= '0;
            square_step  <= '0;
            state        <= ESTIMATE_ANGLE;
          end
        end

        default: begin
          if (!angle_start && angle_ready) begin
            estimate_valid <= 1'b1;
            estimate_weak  <= !above_level && power < LEVEL_POWER;
            state          <= ESTIMATE_IDLE;
          end
        end
      endcase

      // S_I^2 + S_Q^2, a multiplier bit of each per cycle, most significant first
      if (state == ESTIMATE_ANGLE && square_step != 5'(LEVEL_BITS)) begin
        power        <= (power << 1) + (multiplier_i[LEVEL_BITS-1] ? (2*LEVEL_BITS+1)'(square_i) : '0)
                                     + (multiplier_q[LEVEL_BITS-1] ? (2*LEVEL_BITS+1)'(square_q) : '0);
        multiplier_i <= multiplier_i << 1;
        multiplier_q <= multiplier_q << 1;
        square_step  <= square_step + 5'd1;
      end

      if (result_valid) begin
        sum_i     <= sum_i + 20'(signed'(result_real));
        sum_q     <= sum_q + 20'(signed'(result_imag));
        collected <= collected + 7'd1;
      end
    end
  end

  assign estimate_carrier = carrier;
  assign estimate_theta   = angle_theta;

  acq_sof_cordic cordic (
    .clk   (clk),
    .clear (rst),
    .start (angle_start),
    .in_x  (sum_i[17:0]),
    .in_y  (sum_q[17:0]),
    .busy  (angle_busy),
    .ready (angle_ready),
    .theta (angle_theta)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && angle_start)
      assert (sum_i <= 20'sd131071 && sum_i >= -20'sd131072 && sum_q <= 20'sd131071 && sum_q >= -20'sd131072)
        else $error("feed-forward sum beyond 18 bits");

  always_ff @(posedge clk)
    if (!rst && state == ESTIMATE_ANGLE && !angle_start && angle_ready)
      assert (square_step == 5'(LEVEL_BITS))
        else $error("start gate square not formed when the angle is ready");
`endif

endmodule
