// ============================================================================
// acq_window_store.sv : Six window buffers, ring copy and lane read
// ============================================================================

module acq_window_store
  import acq_pkg::*;
  import acq_sof_pkg::*;
(
  input  logic                     clk,
  input  logic                     clear,

  // live samples from the window control
  input  logic                     live_valid,
  input  logic [5:0]               live_mask,
  input  logic [10:0]              live_index [6],
  input  logic [17:0]              live_sample,

  // copy requests, one per opened window
  input  logic                     copy_request,
  input  logic [2:0]               copy_buffer,
  input  logic [10:0]              copy_start,
  input  logic [10:0]              copy_count,
  input  logic                     copy_protected,
  input  position_t                copy_first,
  input  logic [5:0]               copy_cancel,
  output logic [5:0]               copy_busy,

  // ring copy port
  output logic                     ring_enable,
  output logic [9:0]               ring_address_even,
  output logic [9:0]               ring_address_odd,
  input  logic [17:0]              ring_even,
  input  logic [17:0]              ring_odd,

  // lane read port
  input  logic [9:0]               read_symbol,
  output logic [5:0][17:0]         read_data,

  // verification, position of the ring sample read for window sample 2n
  output position_t                copy_sample
);

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // A predicted window can open with up to 1,810 samples received and about
  // 240 to come, so protected requests go first. Any request then waits for
  // at most the copy in progress.

  logic [10:0] request_start [6];
  logic [10:0] request_count [6];
  logic [5:0]  request_urgent;

  always_ff @(posedge clk) begin
    if (copy_request) begin
      request_start[copy_buffer]  <= copy_start;
      request_count[copy_buffer]  <= copy_count;
      request_urgent[copy_buffer] <= copy_protected;
    end
  end

  typedef enum logic [1:0] {COPY_IDLE, COPY_START, COPY_RUN} copy_state_t;

  copy_state_t state;
  logic [2:0]  target;
  logic [2:0]  chosen;
  logic [9:0]  pair;
  logic [9:0]  last_pair;
  logic [10:0] count;
  logic [10:0] pointer;
  logic [10:0] pointer_next;
  logic        swap;
  logic [5:0]  copy_pending;
  logic [5:0]  waiting;
  logic [5:0]  kill;
  logic        abort;
  logic        write_done;
  logic [2:0]  write_target;

  function automatic logic [2:0] lowest6(logic [5:0] value);
    for (int n = 0; n < 6; n++)
      if (value[n])
        return 3'(n);
    return 3'd0;
  endfunction

  // A cancelled or reopened buffer drops its copy, in flight too.
  always_comb begin
    kill = copy_cancel;
    if (copy_request)
      kill[copy_buffer] = 1'b1;
  end

  assign waiting = copy_pending & ~kill;
  assign chosen  = |(waiting & request_urgent) ? lowest6(waiting & request_urgent) : lowest6(waiting);
  assign abort   = kill[target];

  always_ff @(posedge clk) begin
    if (clear) begin
      state        <= COPY_IDLE;
      copy_pending <= '0;
      copy_busy    <= '0;
    end else begin
      copy_pending <= copy_pending & ~copy_cancel;
      copy_busy    <= copy_busy & ~copy_cancel;
      if (write_done)
        copy_busy[write_target] <= 1'b0;
      if (copy_request) begin
        copy_pending[copy_buffer] <= 1'b1;
        copy_busy[copy_buffer]    <= 1'b1;
      end

      unique case (state)
        COPY_IDLE: begin
          if (|waiting) begin
            target <= chosen;
            state  <= COPY_START;
          end
        end

        // one cycle for the request fields to settle into the pointers
        COPY_START: begin
          pair         <= '0;
          count        <= request_count[target];
          last_pair    <= 10'((request_count[target] - 11'd1) >> 1);
          swap         <= request_start[target][0];
          pointer      <= request_start[target];
          pointer_next <= request_start[target] + 11'd1;
          state        <= abort ? COPY_IDLE : COPY_RUN;
        end

        COPY_RUN: begin
          pair         <= pair + 10'd1;
          pointer      <= pointer + 11'd2;
          pointer_next <= pointer_next + 11'd2;
          if (abort) begin
            state <= COPY_IDLE;
          end else if (pair == last_pair) begin
            state                <= COPY_IDLE;
            copy_pending[target] <= 1'b0;
          end
        end

        default: state <= COPY_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Ring reads
  // --------------------------------------------------------------------------

  // Window sample 2n is ring sample start + 2n, in the ring bank of the
  // start's parity, and sample 2n + 1 is in the other bank.

  assign ring_enable       = state == COPY_RUN;
  assign ring_address_even = swap ? pointer_next[10:1] : pointer[10:1];
  assign ring_address_odd  = swap ? pointer[10:1]      : pointer_next[10:1];

  // The copied sample's position serves the ring check in simulation only,
  // so synthesis keeps no table of first positions.
`ifndef SYNTHESIS
  position_t request_first [6];

  always_ff @(posedge clk)
    if (copy_request)
      request_first[copy_buffer] <= copy_first;

  assign copy_sample = request_first[target] + POSITION_BITS'({pair, 1'b0});
`else
  assign copy_sample = '0;
`endif

  // --------------------------------------------------------------------------
  // Buffer writes, two cycles behind the reads
  // --------------------------------------------------------------------------

  logic        fetch_valid;
  logic        fetch_last;
  logic [2:0]  fetch_target;
  logic [9:0]  fetch_pair;
  logic        fetch_odd_valid;
  logic        fetch_swap;
  logic        write_valid;
  logic        write_last;
  logic [9:0]  write_pair;
  logic        write_odd_valid;
  logic [17:0] write_even;
  logic [17:0] write_odd;

  always_ff @(posedge clk) begin
    fetch_valid     <= state == COPY_RUN && !abort && !clear;
    fetch_last      <= pair == last_pair;
    fetch_target    <= target;
    fetch_pair      <= pair;
    fetch_odd_valid <= {pair, 1'b1} < count;
    fetch_swap      <= swap;

    write_valid     <= fetch_valid && !kill[fetch_target] && !clear;
    write_last      <= fetch_last;
    write_target    <= fetch_target;
    write_pair      <= fetch_pair;
    write_odd_valid <= fetch_odd_valid;
    write_even      <= fetch_swap ? ring_odd  : ring_even;
    write_odd       <= fetch_swap ? ring_even : ring_odd;
  end

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  // Each buffer is two banks by window-sample parity. Port A takes live
  // samples. Port B writes copied pairs while the buffer fills and serves
  // the lanes once it is complete; the lanes read the even bank only.

  logic [17:0] even_read [6];

  assign write_done = write_valid && write_last && !kill[write_target];

  for (genvar b = 0; b < 6; b++) begin : g_buffer
    logic copy_write;

    assign copy_write = write_valid && write_target == 3'(b) && !kill[b];

    acq_sof_ram_tdp #(.WIDTH(18), .DEPTH(1024)) even_bank (
      .clk          (clk),
      .a_enable     (live_valid && live_mask[b] && !live_index[b][0]),
      .a_write      (1'b1),
      .a_address    (live_index[b][10:1]),
      .a_write_data (live_sample),
      .a_read_data  (),
      .b_enable     (1'b1),
      .b_write      (copy_write),
      .b_address    (copy_write ? write_pair : read_symbol),
      .b_write_data (write_even),
      .b_read_data  (even_read[b])
    );

    acq_sof_ram_tdp #(.WIDTH(18), .DEPTH(1024)) odd_bank (
      .clk          (clk),
      .a_enable     (live_valid && live_mask[b] && live_index[b][0]),
      .a_write      (1'b1),
      .a_address    (live_index[b][10:1]),
      .a_write_data (live_sample),
      .a_read_data  (),
      .b_enable     (copy_write && write_odd_valid),
      .b_write      (1'b1),
      .b_address    (write_pair),
      .b_write_data (write_odd),
      .b_read_data  ()
    );

    always_ff @(posedge clk)
      read_data[b] <= even_read[b];
  end

endmodule
