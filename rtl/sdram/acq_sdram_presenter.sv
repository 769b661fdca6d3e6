// ============================================================================
// acq_sdram_presenter.sv : Replay start, pacing, seams and carrier drain
// ============================================================================

module acq_sdram_presenter
  import acq_sdram_pkg::*;
#(
  parameter int CARRIERS     = 4,
  parameter int PAGES        = BUFFER_PAGES,
  // cycles from the last sample into the AGC to the drain pulse
  parameter int DRAIN_DELAY  = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          link_lost,

  // host
  input  logic                          replay_start,
  input  logic                          replay_stop,
  input  logic [31:0]                   start_page,

  // carriers
  input  logic [CARRIERS-1:0]           carrier_enable,
  input  logic [CARRIERS-1:0][1:0]      carrier_rate,
  input  logic                          clock_fault,
  input  logic                          epoch_restart,
  input  logic [CARRIERS-1:0]           buffers_free,

  // capture state and seam table
  input  logic [31:0]                   front,
  input  logic                          front_filling,
  input  logic [31:0]                   seam_head,
  input  logic [31:0]                   seam_last,
  output logic                          entry_request,
  output logic [6:0]                    entry_index,
  input  logic                          entry_done,
  input  seam_entry_t                   entry,
  input  logic                          close_valid,
  input  logic [31:0]                   close_segment,
  input  logic [31:0]                   close_finish,
  input  logic [8:0]                    close_last,

  // handshakes with clk_sdram
  output logic                          control_send,
  output logic [CONTROL_BITS-1:0]       control_data,
  input  logic                          control_idle,
  input  logic                          notice_pending,
  input  logic [NOTICE_BITS-1:0]        notice_data,
  output logic                          notice_accept,

  // replay FIFO, read side
  input  logic                          fifo_valid,
  input  logic [31:0]                   fifo_data,
  output logic                          fifo_read,
  output logic                          fifo_flush,

  // replayed stream into the carrier
  output logic [CARRIERS-1:0]           replay_active,
  output logic [CARRIERS-1:0]           replay_stream,
  output logic [CARRIERS-1:0]           replay_drain,
  output logic [CARRIERS-1:0]           replay_restart,
  output logic                          replay_valid,
  output logic                          replay_first,
  output logic [47:0]                   replay_tag,
  output logic [15:0]                   replay_i,
  output logic [15:0]                   replay_q,
  output logic [7:0]                    replay_epoch,

  // status
  output logic                          replaying,
  output logic                          stopping,
  output logic [3:0]                    cause,
  output logic [31:0]                   replay_page,
  output logic [31:0]                   replay_seams,
  output logic                          replay_done
);

  localparam int TIMER_BITS = $clog2(DRAIN_DELAY + 1);

  typedef enum logic [3:0] {
    SESSION_IDLE,
    SESSION_LOOKUP,
    SESSION_LOOKUP_WAIT,
    SESSION_JUDGE,
    SESSION_ACCEPT,
    SESSION_RUN,
    SESSION_SEAM_WAIT,
    SESSION_STOP_SEND,
    SESSION_STOP_WAIT
  } session_t;

  typedef enum logic [2:0] {
    CARRIER_LIVE,
    CARRIER_HOLD,
    CARRIER_DRAIN,
    CARRIER_STREAM,
    CARRIER_FAULT
  } carrier_state_t;

  session_t        session;
  carrier_state_t  carrier_state;
  logic            exiting;
  logic [1:0]      carrier;
  logic [TIMER_BITS-1:0] timer;

  seam_entry_t     copy;
  // The segment of the copy, also the candidate of the search. The copy is
  // loaded whole from each candidate's entry before it is used.
  logic [31:0]     copy_segment;
  logic [31:0]     target_page;
  logic [6:0]      remaining;
  logic            judge_dropped, judge_start, judge_covered, judge_carrier;
  logic [47:0]     start_offset;

  logic [31:0]     next_page;
  logic [7:0]      sample_index;
  logic [5:0]      pace;
  logic            stream_first;
  logic            hold_valid;

  // --------------------------------------------------------------------------
  // Conditions
  // --------------------------------------------------------------------------

  logic        active;
  logic        carrier_lost;
  logic        page_boundary;
  logic        segment_over;
  logic        take, present;
  logic        starting, seam_start, stop_start;
  logic        covered;
  logic        next_exists, next_kept;
  logic [31:0] following;
  logic [31:0] head_distance;
  logic        settled;
  logic        last_page;
  logic        beyond_last;
  logic        front_behind;
  logic [31:0] front_span;
  logic        start_after;
  logic [31:0] page_offset;
  logic [3:0]  rate_factor;
  logic [20:0] offset_low;
  logic [16:0] offset_high;
  logic        open_covered;

  assign active        = session == SESSION_RUN || session == SESSION_SEAM_WAIT;
  assign page_boundary = sample_index == '0;
  // one step down while judging, one up otherwise
  assign following     = copy_segment + (session == SESSION_JUDGE ? '1 : 32'd1);
  assign head_distance = seam_head - copy_segment;

  // Registered from the copy, whose carrier and rate are loaded two cycles
  // before the session runs and never change within it. A host change of
  // the carrier's enable or rate stops the replay one cycle later.
  always_ff @(posedge clk)
    carrier_lost <= !carrier_enable[copy.carrier] || carrier_rate[copy.carrier] != copy.rate;

  // A cycle old. A segment that starts meanwhile is met at the next seam.
  // Head minus following within SEAM_ENTRIES is head minus the copy from 1
  // to 129, tested bitwise as a constant compare would take a carry chain.
  always_ff @(posedge clk) begin
    next_exists <= following < seam_head;
    next_kept   <= head_distance != '0 && head_distance[31:8] == '0
                   && (!head_distance[7] || head_distance[6:1] == '0);
  end

  // Front and entry start, each one subtraction that also gives the order
  assign {front_behind, front_span} = {1'b0, front} - {1'b0, target_page};
  assign {start_after, page_offset} = {1'b0, target_page} - {1'b0, entry.start};

  // The rate shift of the offset is two small multiplies, which map to
  // multiplier blocks instead of a barrel shifter in LUTs. The low product
  // ends below the bit where the high one starts, so OR joins them.
  assign rate_factor = 4'd1 << entry.rate;
  assign offset_low  = page_offset[17:0] * rate_factor;
  assign offset_high = page_offset[31:18] * rate_factor;

  // The latest entry starting at or before the page holds it if the page is
  // below its end, or below the front for the open segment. Below front plus
  // the filling page comes from the front subtraction, and the wrap of front
  // plus one is kept.
  assign open_covered = !front_behind && (front_filling ? front != '1 : front_span != '0);
  assign covered      = entry.closed ? target_page < entry.finish : open_covered;

  // sample_index never reaches a whole page, so only the last page limits it
  assign beyond_last = last_page && 9'(sample_index) >= copy.last;

  assign take    = session == SESSION_RUN && carrier_state == CARRIER_STREAM && hold_valid
                   && settled && !(page_boundary && segment_over)
                   && (beyond_last || pace == '0);
  assign present = take && !beyond_last;

  assign fifo_read = fifo_valid && (!hold_valid || take) && !fifo_flush;

  // --------------------------------------------------------------------------
  // Session
  // --------------------------------------------------------------------------

  // a host stop is kept until the session can act on it
  logic [3:0] stop_cause;
  logic       stop_now;
  logic       stop_asked;
  logic       host_stop;

  assign host_stop = replay_stop || stop_asked;

  always_ff @(posedge clk)
    if (rst || session == SESSION_IDLE) stop_asked <= 1'b0;
    else if (replay_stop)               stop_asked <= 1'b1;

  always_comb begin
    stop_now   = 1'b1;
    stop_cause = CAUSE_NONE;
    if (clock_fault)       stop_cause = CAUSE_CLOCK_FAULT;
    else if (carrier_lost) stop_cause = CAUSE_CARRIER;
    else if (host_stop)    stop_cause = CAUSE_HOST;
    else                   stop_now   = 1'b0;
  end

  always_ff @(posedge clk) begin
    control_send  <= 1'b0;
    entry_request <= 1'b0;
    fifo_flush    <= 1'b0;
    replay_done   <= 1'b0;

    if (rst) begin
      session      <= SESSION_IDLE;
      cause        <= CAUSE_NONE;
    end else if (link_lost) begin
      if (session != SESSION_IDLE) begin
        if (session != SESSION_STOP_SEND && session != SESSION_STOP_WAIT)
          cause <= CAUSE_SDRAM_RESET;
        replay_done <= 1'b1;
      end
      session <= SESSION_IDLE;
    end else begin
      case (session)
        // a start met while the last replay still stops is ignored
        SESSION_IDLE:
          if (replay_start && control_idle && carrier_state == CARRIER_LIVE) begin
            cause       <= CAUSE_NONE;
            target_page <= start_page;
            session     <= SESSION_LOOKUP;
          end else if (replay_start) begin
            replay_done <= 1'b1;
          end

        SESSION_LOOKUP: begin
          if (host_stop) begin
            cause       <= CAUSE_HOST;
            replay_done <= 1'b1;
            session     <= SESSION_IDLE;
          end else if (clock_fault) begin
            cause       <= CAUSE_CLOCK_FAULT;
            replay_done <= 1'b1;
            session     <= SESSION_IDLE;
          end else if (seam_head == '0 || front_behind || front_span > 32'(PAGES - 1)) begin
            cause       <= CAUSE_NOT_FOUND;
            replay_done <= 1'b1;
            session     <= SESSION_IDLE;
          end else begin
            entry_request <= 1'b1;
            entry_index   <= seam_last[6:0];
            session       <= SESSION_LOOKUP_WAIT;
          end
        end

        // Newest entry first, so the open segment is met first. Each entry is
        // read whole and judged against the capture state of the cycle it
        // arrives in, and one dropped meanwhile is too old to hold the page.
        SESSION_LOOKUP_WAIT:
          if (host_stop) begin
            cause       <= CAUSE_HOST;
            replay_done <= 1'b1;
            session     <= SESSION_IDLE;
          end else if (entry_done) begin
            judge_dropped <= head_distance[31:8] != '0
                             || (head_distance[7] && head_distance[6:0] != '0);
            judge_start   <= !start_after;
            judge_covered <= covered;
            judge_carrier <= carrier_enable[entry.carrier] && carrier_rate[entry.carrier] == entry.rate;
            start_offset  <= 48'({offset_high, 18'd0} | 35'(offset_low)) << 10;
            session       <= SESSION_JUDGE;
          end

        SESSION_JUDGE:
          if (judge_dropped) begin
            cause       <= CAUSE_NOT_FOUND;
            replay_done <= 1'b1;
            session     <= SESSION_IDLE;
          end else if (judge_start) begin
            if (!judge_covered) begin
              cause       <= CAUSE_NOT_FOUND;
              replay_done <= 1'b1;
              session     <= SESSION_IDLE;
            end else if (!judge_carrier) begin
              cause       <= CAUSE_CARRIER;
              replay_done <= 1'b1;
              session     <= SESSION_IDLE;
            end else begin
              session <= SESSION_ACCEPT;
            end
          end else if (remaining == '0) begin
              cause       <= CAUSE_NOT_FOUND;
              replay_done <= 1'b1;
              session     <= SESSION_IDLE;
          end else begin
            entry_request <= 1'b1;
            entry_index   <= 7'(following);
            session       <= SESSION_LOOKUP_WAIT;
          end

        SESSION_ACCEPT: begin
          control_send <= 1'b1;
          control_data <= {1'b0, target_page};
          session      <= SESSION_RUN;
        end

        SESSION_RUN, SESSION_SEAM_WAIT:
          if (notice_pending && notice_data[0]) begin
            cause       <= CAUSE_OVERWRITTEN;
            replay_done <= 1'b1;
            fifo_flush  <= 1'b1;
            session     <= SESSION_IDLE;
          end else if (stop_now) begin
            cause       <= stop_cause;
            replay_done <= 1'b1;
            session     <= SESSION_STOP_SEND;
          end else if (session == SESSION_RUN) begin
            if (carrier_state == CARRIER_STREAM && page_boundary && segment_over && control_idle) begin
              if (!next_exists) begin
                cause       <= CAUSE_END;
                replay_done <= 1'b1;
                session     <= SESSION_STOP_SEND;
              end else if (!next_kept) begin
                cause       <= CAUSE_SEAM_LOST;
                replay_done <= 1'b1;
                session     <= SESSION_STOP_SEND;
              end else begin
                entry_request <= 1'b1;
                entry_index   <= 7'(following);
                session       <= SESSION_SEAM_WAIT;
              end
            end
          end else if (entry_done) begin
            if (!next_kept) begin
              cause       <= CAUSE_SEAM_LOST;
              replay_done <= 1'b1;
              session     <= SESSION_STOP_SEND;
            end else if (entry.carrier != copy.carrier || entry.rate != copy.rate) begin
              cause       <= CAUSE_END;
              replay_done <= 1'b1;
              session     <= SESSION_STOP_SEND;
            end else begin
              session      <= SESSION_RUN;
            end
          end

        SESSION_STOP_SEND:
          if (control_idle && !notice_pending) begin
            control_send <= 1'b1;
            control_data <= {1'b1, 32'd0};
            session      <= SESSION_STOP_WAIT;
          end

        SESSION_STOP_WAIT:
          if (notice_pending && !notice_data[0]) begin
            fifo_flush <= 1'b1;
            session    <= SESSION_IDLE;
          end

        default: session <= SESSION_IDLE;
      endcase
    end
  end

  // Every notice is taken at once. An overwrite met while stopping is only
  // recorded, and the stop's acknowledge is still awaited.
  assign notice_accept = notice_pending;

  // --------------------------------------------------------------------------
  // Search and copy
  // --------------------------------------------------------------------------

  // seams passed in this replay
  always_ff @(posedge clk)
    if (rst || (session == SESSION_ACCEPT && !link_lost)) replay_seams <= '0;
    else if (seam_start && !link_lost)                    replay_seams <= replay_seams + 1'b1;

  // The search counts down from the newest entry to the oldest kept.
  logic judge_next;

  assign judge_next = session == SESSION_JUDGE && !judge_dropped && !judge_start && remaining != '0;

  always_ff @(posedge clk)
    if (rst) begin
      copy_segment <= '0;
    end else if (!link_lost) begin
      if (session == SESSION_LOOKUP) begin
        copy_segment <= seam_last;
        remaining    <= seam_head[31:7] != '0 ? 7'(SEAM_ENTRIES - 1) : seam_last[6:0];
      end else if (judge_next) begin
        copy_segment <= following;
        remaining    <= remaining - 1'b1;
      end else if (seam_start) begin
        copy_segment <= following;
      end
    end

  // Loaded whole from each entry the session takes, and it follows its
  // segment's close. A load wins over a close in the same cycle.
  logic copy_load, copy_close;

  assign copy_load  = (session == SESSION_LOOKUP_WAIT && entry_done && !host_stop) || seam_start;
  assign copy_close = close_valid && close_segment == copy_segment && session != SESSION_IDLE;

  always_ff @(posedge clk)
    if (rst) begin
      copy <= '0;
    end else if (!link_lost) begin
      if (copy_load) begin
        copy <= entry;
      end else if (copy_close) begin
        copy.closed <= 1'b1;
        copy.finish <= close_finish;
        copy.last   <= close_last;
      end
    end

  // --------------------------------------------------------------------------
  // Carrier sequence
  // --------------------------------------------------------------------------

  assign starting   = session == SESSION_ACCEPT;
  assign seam_start = session == SESSION_SEAM_WAIT && entry_done && next_kept && !stop_now
                      && !(notice_pending && notice_data[0])
                      && entry.carrier == copy.carrier && entry.rate == copy.rate;
  assign stop_start = (active && ((notice_pending && notice_data[0]) || stop_now))
                      || (session == SESSION_RUN && carrier_state == CARRIER_STREAM
                          && page_boundary && segment_over && control_idle
                          && (!next_exists || !next_kept))
                      || (session == SESSION_SEAM_WAIT && entry_done
                          && (!next_kept || entry.carrier != copy.carrier || entry.rate != copy.rate))
                      || link_lost;

  always_ff @(posedge clk) begin
    replay_drain   <= '0;
    replay_restart <= '0;

    if (rst) begin
      carrier_state <= CARRIER_LIVE;
      replay_stream <= '0;
      exiting       <= 1'b0;
      carrier       <= '0;
      timer         <= '0;
      stream_first  <= 1'b0;
    end else begin
      if (timer != '0)
        timer <= timer - 1'b1;

      case (carrier_state)
        CARRIER_LIVE:
          if (starting) begin
            carrier       <= copy.carrier;
            exiting       <= 1'b0;
            timer         <= TIMER_BITS'(DRAIN_DELAY);
            carrier_state <= CARRIER_HOLD;
          end

        CARRIER_HOLD, CARRIER_DRAIN, CARRIER_STREAM: begin
          if (stop_start)
            exiting <= 1'b1;

          if (!carrier_enable[carrier]) begin
            // the search is held clear while its carrier is disabled
            replay_stream <= '0;
            carrier_state <= CARRIER_LIVE;
          end else if (clock_fault) begin
            carrier_state <= CARRIER_FAULT;
          end else begin
            case (carrier_state)
              CARRIER_HOLD:
                if (timer == '0) begin
                  replay_drain[carrier] <= 1'b1;
                  timer                 <= TIMER_BITS'(4);
                  carrier_state         <= CARRIER_DRAIN;
                end

              CARRIER_DRAIN:
                if (timer == '0 && buffers_free[carrier]) begin
                  replay_restart[carrier] <= 1'b1;
                  replay_stream[carrier]  <= !(exiting || stop_start);
                  replay_epoch            <= copy.epoch;
                  stream_first            <= 1'b1;
                  carrier_state           <= (exiting || stop_start) ? CARRIER_LIVE : CARRIER_STREAM;
                end

              default:
                if (stop_start || seam_start) begin
                  timer         <= TIMER_BITS'(DRAIN_DELAY);
                  carrier_state <= CARRIER_HOLD;
                end
            endcase
          end
        end

        default:
          if (epoch_restart || !carrier_enable[carrier]) begin
            replay_stream <= '0;
            carrier_state <= CARRIER_LIVE;
          end
      endcase

      if (present)
        stream_first <= 1'b0;
    end
  end

  always_comb begin
    replay_active = '0;
    if (carrier_state != CARRIER_LIVE)
      replay_active[carrier] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Pacing and tags
  // --------------------------------------------------------------------------

  // The end of the segment is registered, and no sample is taken in the
  // cycle after the page or the copy changes. One subtraction of the page
  // from the end gives both flags, and a difference of one matches end minus
  // one modulo 2^32.
  logic        finish_reached;
  logic [31:0] finish_distance;

  assign {finish_reached, finish_distance} = {1'b0, copy.finish} - {1'b0, next_page};

  always_ff @(posedge clk) begin
    segment_over <= copy.closed && (finish_reached || finish_distance == '0);
    last_page    <= copy.closed && finish_distance == 32'd1;
    settled      <= !(starting || seam_start || close_valid || (take && sample_index == 8'hff));
  end

  always_ff @(posedge clk) begin
    replay_valid <= 1'b0;

    if (rst || link_lost || fifo_flush)
      hold_valid <= 1'b0;
    else if (fifo_read)
      hold_valid <= 1'b1;
    else if (take)
      hold_valid <= 1'b0;

    if (pace != '0)
      pace <= pace - 1'b1;

    if (rst) begin
      next_page    <= '0;
    end else if (session == SESSION_ACCEPT) begin
      next_page    <= target_page;
      sample_index <= '0;
      pace         <= '0;
    end else if (take) begin
      sample_index <= sample_index + 1'b1;
      if (sample_index == 8'hff)
        next_page <= next_page + 1'b1;
      if (present) begin
        replay_valid <= 1'b1;
        replay_first <= stream_first;
        replay_i     <= fifo_data[31:16];
        replay_q     <= fifo_data[15:0];
        pace         <= 6'((8 << copy.rate) - 1);
      end
    end
  end

  // the tag advances after the sample is presented
  always_ff @(posedge clk)
    if (session == SESSION_ACCEPT) replay_tag <= copy.count + start_offset;
    else if (seam_start)           replay_tag <= entry.count;
    else if (replay_valid)         replay_tag <= replay_tag + (48'd4 << copy.rate);

  assign replaying   = active || session == SESSION_ACCEPT;
  assign stopping    = session == SESSION_STOP_SEND || session == SESSION_STOP_WAIT
                       || (session == SESSION_IDLE && carrier_state != CARRIER_LIVE);
  assign replay_page = next_page;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && !link_lost) begin
      if (active && carrier != copy.carrier)
        $error("%m: replay runs on carrier %0d, its copy names carrier %0d", carrier, copy.carrier);
      if (notice_pending && session == SESSION_IDLE)
        $error("%m: notice from clk_sdram with no replay running");
      if (notice_pending && !notice_data[0] && session != SESSION_STOP_WAIT)
        $error("%m: stop acknowledged while no stop was asked");
      if (seam_start && entry.start != next_page)
        $error("%m: seam entry does not follow the last page");
      if (control_send && !control_idle)
        $error("%m: control message sent while the previous one is in flight");
    end
`endif

endmodule
