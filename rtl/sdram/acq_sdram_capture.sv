// ============================================================================
// acq_sdram_capture.sv : Capture packer, page count and seam table
// ============================================================================

module acq_sdram_capture
  import acq_sdram_pkg::*;
#(
  parameter int CARRIERS = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  // link state: ready once the SDRAM is initialized, lost while clk_dp
  // handles a clk_sdram reset
  input  logic                          link_ready,
  input  logic                          link_lost,

  // configuration and epoch
  input  logic                          capture_enable,
  input  logic [1:0]                    capture_carrier,
  input  logic [CARRIERS-1:0]           carrier_enable,
  input  logic [CARRIERS-1:0][1:0]      carrier_rate,
  input  logic [7:0]                    epoch,
  input  logic                          epoch_restart,
  input  logic                          fault_drain,

  // live matched-filter streams
  input  logic [CARRIERS-1:0]           live_valid,
  input  logic [CARRIERS-1:0]           live_first,
  input  logic [CARRIERS-1:0][47:0]     live_tag,
  input  logic [CARRIERS-1:0][15:0]     live_i,
  input  logic [CARRIERS-1:0][15:0]     live_q,

  // capture FIFO and page queue, write sides
  output logic                          sample_write,
  output logic [31:0]                   sample_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                    sample_level,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          page_write,
  output logic [40:0]                   page_data,
  input  logic [4:0]                    page_level,

  // capture state
  output logic                          capturing,
  output logic [31:0]                   front,
  output logic                          front_filling,
  output logic [31:0]                   seam_head,
  output logic [31:0]                   seam_last,
  output logic [31:0]                   seam_drops,
  output logic [31:0]                   overruns,

  // entry reads for the presenter
  input  logic                          entry_request,
  input  logic [6:0]                    entry_index,
  output logic                          entry_done,
  output seam_entry_t                   entry,

  // segment close, for the presenter's copy
  output logic                          close_valid,
  output logic [31:0]                   close_segment,
  output logic [31:0]                   close_finish,
  output logic [8:0]                    close_last,

  // host latch of one entry
  input  logic                          latch_request,
  input  logic [6:0]                    latch_index,
  output seam_entry_t                   latched,
  output logic                          latched_valid
);

  // --------------------------------------------------------------------------
  // Selected stream
  // --------------------------------------------------------------------------

  logic        stream_valid, stream_first;
  logic [47:0] stream_tag;
  logic [31:0] stream_sample;
  logic        armed, room;
  logic        end_event;
  logic        selected_enable, selected_carrier_enable, selected_restart, selected_drain;
  logic [1:0]  selected_carrier, selected_rate;
  logic [7:0]  selected_epoch;

  // The selection of one carrier's stream is registered, with every input
  // that orders it, to keep the four-way multiplexer off the segment logic.
  always_ff @(posedge clk) begin
    stream_valid            <= live_valid[capture_carrier] && !rst;
    stream_first            <= live_first[capture_carrier];
    stream_tag              <= live_tag[capture_carrier];
    stream_sample           <= {live_i[capture_carrier], live_q[capture_carrier]};
    selected_enable         <= capture_enable;
    selected_carrier_enable <= carrier_enable[capture_carrier];
    selected_restart        <= epoch_restart;
    selected_drain          <= fault_drain;
    selected_carrier        <= capture_carrier;
    selected_rate           <= carrier_rate[capture_carrier];
    selected_epoch          <= epoch;
  end

  assign armed     = selected_enable && selected_carrier_enable && link_ready;
  assign end_event = !selected_enable || !selected_carrier_enable || selected_drain
                     || selected_restart || !link_ready;

  // --------------------------------------------------------------------------
  // Segments
  // --------------------------------------------------------------------------

  seam_entry_t open_entry;
  seam_entry_t close_entry;
  logic [8:0]  fill;
  logic [31:0] page;
  logic        close_now, open_now, take_sample, overrun;
  logic        close_pending, open_pending, tail_pending;
  logic [31:0] close_number;
  logic [31:0] page_after_close;
  logic [31:0] page_plus_one;
  logic [8:0]  fill_now;
  logic        writer_busy;
  logic        writer_close;
  logic        writer_done;

  // The FIFO levels are registered, so the limits leave room for the write
  // of the cycle before. The limits are 508 samples and 12 pages, tested
  // bitwise.
  always_ff @(posedge clk)
    room <= !(sample_level[9] || sample_level[8:2] == 7'h7f)
            && !(page_level[4] || page_level[3:2] == 2'b11);

  always_comb begin
    close_now   = 1'b0;
    open_now    = 1'b0;
    take_sample = 1'b0;
    overrun     = 1'b0;
    if (capturing && (end_event || (stream_valid && stream_first)))
      close_now = 1'b1;
    if (stream_valid && !end_event) begin
      if (capturing && !close_now) begin
        if (room) take_sample = 1'b1;
        else begin
          close_now = 1'b1;
          overrun   = 1'b1;
        end
      end
      if ((!capturing || (close_now && !overrun)) && armed && room) begin
        open_now    = 1'b1;
        take_sample = 1'b1;
      end
    end
  end

  // Page increments are at least two cycles apart, so the registered
  // successor is always current.
  always_ff @(posedge clk)
    page_plus_one <= page + 1'b1;

  assign page_after_close = (close_now && fill != '0) ? page_plus_one : page;
  assign fill_now         = open_now ? 9'd0 : fill;

  // The page steps on a close with a part page and on every whole page.
  always_ff @(posedge clk)
    if (rst || link_lost)
      page <= '0;
    else if ((close_now && fill != '0) || (take_sample && fill_now == 9'(PAGE_SAMPLES - 1)))
      page <= page_plus_one;

  always_ff @(posedge clk)
    if (!rst && !link_lost) begin
      if (close_now) begin
        close_entry        <= open_entry;
        close_entry.closed <= 1'b1;
        close_entry.finish <= page_after_close;
        close_entry.last   <= fill != '0 ? fill : 9'(PAGE_SAMPLES);
        close_number       <= seam_last;
      end

      if (open_now) begin
        open_entry.count   <= stream_tag;
        open_entry.start   <= page_after_close;
        open_entry.finish  <= '0;
        open_entry.last    <= '0;
        open_entry.epoch   <= selected_epoch;
        open_entry.rate    <= selected_rate;
        open_entry.carrier <= selected_carrier;
        open_entry.closed  <= 1'b0;
      end
    end

  always_ff @(posedge clk) begin
    if (rst || link_lost) begin
      capturing     <= 1'b0;
      fill          <= '0;
      seam_head     <= '0;
      seam_last     <= '1;
      seam_drops    <= '0;
      close_pending <= 1'b0;
      open_pending  <= 1'b0;
      tail_pending  <= 1'b0;
    end else begin
      if (close_now) begin
        close_pending <= 1'b1;
        tail_pending  <= fill != '0;
        capturing     <= 1'b0;
        fill          <= '0;
      end

      if (open_now) begin
        capturing    <= 1'b1;
        seam_head    <= seam_head + 1'b1;
        seam_last    <= seam_head;
        if (seam_head >= 32'(SEAM_ENTRIES))
          seam_drops <= seam_drops + 1'b1;
        open_pending <= 1'b1;
      end else if (close_now) begin
        open_pending <= 1'b0;
      end

      if (take_sample) begin
        if (fill_now == 9'(PAGE_SAMPLES - 1)) begin
          fill <= '0;
        end else begin
          fill <= fill_now + 1'b1;
        end
      end

      if (writer_done && writer_close) begin
        close_pending <= 1'b0;
        tail_pending  <= 1'b0;
      end
      if (writer_done && !writer_close && !(open_now))
        open_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (rst)
      overruns <= '0;
    else if (overrun && !link_lost)
      overruns <= overruns + 1'b1;

  assign front         = page;
  assign front_filling = capturing && fill != '0;

  // --------------------------------------------------------------------------
  // Capture FIFO and page queue
  // --------------------------------------------------------------------------

  // A segment's last page is queued only after its entry is closed in the
  // table, so that a replay never reads it as a whole page. It waits in
  // page_data from the close, as the next whole page is at least a page of
  // samples away and the close write takes a few cycles (checked below).
  logic full_page;

  assign full_page = take_sample && fill_now == 9'(PAGE_SAMPLES - 1);

  always_ff @(posedge clk) begin
    sample_write <= take_sample && !rst && !link_lost;
    sample_data  <= stream_sample;
    page_write   <= 1'b0;
    if (!rst && !link_lost) begin
      if (full_page) begin
        page_write <= 1'b1;
        page_data  <= {page, 9'(PAGE_SAMPLES)};
      end else if (writer_done && writer_close && tail_pending) begin
        page_write <= 1'b1;
      end
      if (close_now && fill != '0)
        page_data <= {page, fill};
    end
  end

  // --------------------------------------------------------------------------
  // Table RAM, one DP16KD of 512 x 36
  // --------------------------------------------------------------------------

  logic [35:0] table_ram [512];
  logic        ram_write;
  logic [8:0]  ram_write_address, ram_read_address;
  logic [35:0] ram_write_data, ram_read_data;

  always_ff @(posedge clk)
    if (ram_write)
      table_ram[ram_write_address] <= ram_write_data;

  always_ff @(posedge clk)
    ram_read_data <= table_ram[ram_read_address];

  // --------------------------------------------------------------------------
  // Table sequencer
  // --------------------------------------------------------------------------

  // One operation at a time, each moving the four words of one entry, so a
  // read never sees an entry half written. Writes go first. A close updates
  // the presenter's copy in the cycle of its last word.
  typedef enum logic [1:0] {TABLE_IDLE, TABLE_WRITE, TABLE_READ} table_state_t;

  table_state_t      table_state;
  logic [2:0]        step;
  logic [6:0]        operation_index;
  logic              read_for_host;
  logic [2:0][35:0]  read_words;
  seam_entry_t       write_entry;
  logic              latch_pending;
  logic [6:0]        latch_target;
  logic              entry_pending;
  logic [6:0]        entry_target;

  assign writer_busy = table_state == TABLE_WRITE;
  assign writer_done = writer_busy && step == 3'd3;
  assign write_entry = writer_close ? close_entry : open_entry;

  assign ram_write         = writer_busy;
  assign ram_write_address = {operation_index, step[1:0]};
  assign ram_write_data    = entry_word(write_entry, step[1:0]);
  assign ram_read_address  = {operation_index, step[1:0]};

  always_ff @(posedge clk) begin
    entry_done    <= 1'b0;
    close_valid   <= 1'b0;

    if (rst || link_lost) begin
      table_state   <= TABLE_IDLE;
      step          <= '0;
      latch_pending <= 1'b0;
      entry_pending <= 1'b0;
      latched_valid <= 1'b0;
      latched       <= '0;
    end else begin
      if (latch_request) begin
        latch_pending <= 1'b1;
        latch_target  <= latch_index;
      end
      if (entry_request) begin
        entry_pending <= 1'b1;
        entry_target  <= entry_index;
      end

      case (table_state)
        TABLE_IDLE: begin
          step <= '0;
          if (close_pending || open_pending) begin
            table_state     <= TABLE_WRITE;
            writer_close    <= close_pending;
            operation_index <= close_pending ? close_number[6:0] : seam_last[6:0];
          end else if (entry_pending && !entry_request) begin
            table_state     <= TABLE_READ;
            read_for_host   <= 1'b0;
            operation_index <= entry_target;
            entry_pending   <= 1'b0;
          end else if (latch_pending && !latch_request) begin
            table_state     <= TABLE_READ;
            read_for_host   <= 1'b1;
            operation_index <= latch_target;
            latch_pending   <= 1'b0;
          end
        end

        TABLE_WRITE: begin
          step <= step + 1'b1;
          if (step == 3'd3) begin
            table_state <= TABLE_IDLE;
            if (writer_close) begin
              close_valid   <= 1'b1;
              close_segment <= close_number;
              close_finish  <= close_entry.finish;
              close_last    <= close_entry.last;
            end
          end
        end

        default: begin
          step <= step + 1'b1;
          if (step != 3'd0 && step != 3'd4)
            read_words[2'(step[1:0] - 2'd1)] <= ram_read_data;
          if (step == 3'd4) begin
            table_state <= TABLE_IDLE;
            if (read_for_host) begin
              latched       <= entry_from_words({ram_read_data, read_words[2:0]});
              latched_valid <= seam_head[31:7] != '0 || seam_head[6:0] > operation_index;
            end else begin
              entry_done <= 1'b1;
              entry      <= entry_from_words({ram_read_data, read_words[2:0]});
            end
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && !link_lost) begin
      if (close_now && close_pending)
        $error("%m: segment closed while the previous close is not yet in the table");
      if (full_page && tail_pending)
        $error("%m: a whole page while a last page waits in the queue register");
      if (page_write && page_level >= 5'd16)
        $error("%m: page queue overflow");
    end
`endif

endmodule
