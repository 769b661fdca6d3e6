// ============================================================================
// acq_sdram_scheduler.sv : Host access, capture and replay bursts in clk_sdram
// ============================================================================

module acq_sdram_scheduler
  import acq_sdram_pkg::*;
#(
  parameter int PAGES = BUFFER_PAGES
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     link_rst,
  input  logic                     init_done,

  // controller native port
  output logic                     command_valid,
  input  logic                     command_ready,
  output logic                     command_write,
  output logic [23:0]              command_address,
  output logic [9:0]               command_length,
  input  logic                     write_ready,
  output logic [15:0]              write_data,
  output logic                     write_mask,
  input  logic                     read_valid,
  input  logic [15:0]              read_data,

  // capture FIFO and page queue, read sides
  input  logic                     sample_valid,
  input  logic [31:0]              sample_data,
  input  logic [9:0]               sample_level,
  output logic                     sample_read,
  input  logic                     page_valid,
  input  logic [40:0]              page_data,
  output logic                     page_read,

  // replay FIFO, write side
  output logic                     replay_write,
  output logic [31:0]              replay_data,
  input  logic [9:0]               replay_level,

  // handshakes with clk_dp
  input  logic                     control_pending,
  input  logic [CONTROL_BITS-1:0]  control_data,
  output logic                     control_accept,
  output logic                     notice_send,
  output logic [NOTICE_BITS-1:0]   notice_data,
  input  logic                     notice_idle,
  input  logic                     host_pending,
  input  logic [HOST_BITS-1:0]     host_request,
  output logic                     host_accept,
  output logic [15:0]              host_return,

  // pages written whole, for checks
  output logic [31:0]              completed
);

  localparam int PAGE_BITS = $clog2(PAGES);

  // buffer page to controller address: bank from the low bits, so
  // consecutive pages fall in different banks
  function automatic logic [23:0] page_address(input logic [PAGE_BITS-1:0] page, input logic [8:0] column);
    logic [14:0] index;
    index = 15'(page);
    return {index[1:0], index[14:2], column};
  endfunction

  // --------------------------------------------------------------------------
  // Page queue, show-ahead
  // --------------------------------------------------------------------------

  logic        page_fetch, page_loaded;
  logic [31:0] queued_page;
  logic [8:0]  queued_count;
  logic        take_capture, take_replay, take_host;

  assign queued_page  = page_data[40:9];
  assign queued_count = page_data[8:0];
  assign page_read    = page_valid && !page_loaded && !page_fetch && !link_rst;

  always_ff @(posedge clk)
    if (rst || link_rst) begin
      page_fetch  <= 1'b0;
      page_loaded <= 1'b0;
    end else begin
      page_fetch <= page_read;
      if (page_fetch)
        page_loaded <= 1'b1;
      else if (take_capture)
        page_loaded <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Reader, completed pages and notices
  // --------------------------------------------------------------------------

  logic        reader_active;
  logic [31:0] reader_page;
  logic        writing;
  logic [31:0] writing_page;
  logic [31:0] written_high;
  logic [9:0]  inflight;
  logic        notice_waiting;
  logic        notice_overwritten;
  logic        control_now;
  logic        control_stop;
  logic [31:0] control_page;
  logic        capture_ready, replay_ready, host_waiting;
  logic        host_issued;
  logic        prefer_replay;
  logic        queue_room;
  logic        decide;
  logic        overwrite;
  logic        overwrite_due;
  logic        control_last;
  logic        control_seen;
  logic        start_stale;
  logic [31:0] written_high_held;
  logic [1:0]  taken_recent;
  logic [9:0]  replay_level_held;
  logic [10:0] replay_load;
  logic        completed_any;
  logic [31:0] completed_high;

  // The last page written whole is held, so that no decrement is needed.
  // The count is rebuilt from it, and a count that wrapped to zero has none.
  assign completed    = completed_any ? completed_high + 1'b1 : '0;
  assign written_high = writing ? writing_page : (completed_any ? completed_high : '0);

  // Room for a page: level plus reads in flight plus one page within two
  // pages. The sum keeps its 11-bit wrap, so with pages of 256 samples the
  // bounds on level plus reads are 256 and 1792.
  assign replay_load  = 11'(replay_level_held) + 11'(inflight);
  assign control_stop = control_data[32];
  assign control_page = control_data[31:0];

  // The reader and its notices change only when clk_dp has taken the last
  // notice, so each side sees the other's messages one at a time. The start
  // check is registered from the held request, and a message waits two
  // cycles after a command is taken, so the check sees that command's page.
  assign control_now  = control_pending && control_seen && taken_recent == '0
                        && notice_idle && !notice_waiting && !link_rst;

  always_ff @(posedge clk) begin
    written_high_held <= written_high;
    replay_level_held <= replay_level;
    start_stale       <= control_page + 32'(PAGES) <= written_high_held;
    control_seen      <= control_pending && !control_now;
    taken_recent      <= {taken_recent[0], command_valid};
  end

  // The burst conditions are registered, so each is a cycle old when a
  // command is taken. Commands are at least seven cycles apart, and no
  // command is taken in the two cycles after a control message, so the
  // conditions always reflect the last command and the reader's state.
  always_ff @(posedge clk)
    if (rst || link_rst) begin
      capture_ready <= 1'b0;
      replay_ready  <= 1'b0;
      overwrite_due <= 1'b0;
      control_last  <= 1'b0;
    end else begin
      capture_ready <= page_loaded && !take_capture && sample_level >= 10'(queued_count);
      replay_ready  <= reader_active && !take_replay && !control_now
                       && completed_any && reader_page <= completed_high
                       && (replay_load[10:8] == 3'b000 || replay_load == 11'(PAGE_SAMPLES)
                           || replay_load[10:8] == 3'b111);
      overwrite_due <= queued_page >= reader_page + 32'(PAGES);
      control_last  <= control_now;
    end

  assign host_waiting = host_pending && !host_issued;

  assign decide       = command_ready && init_done && !link_rst && !control_now && !control_last
                        && queue_room;
  assign take_host    = decide && host_waiting;
  assign take_capture = decide && !host_waiting && capture_ready && (!replay_ready || !prefer_replay);
  assign take_replay  = decide && !host_waiting && replay_ready && !take_capture;
  assign overwrite    = take_capture && reader_active && overwrite_due;

  assign control_accept = control_now;

  always_ff @(posedge clk) begin
    notice_send <= 1'b0;

    if (rst || link_rst) begin
      reader_active  <= 1'b0;
      reader_page    <= '0;
      notice_waiting <= 1'b0;
      prefer_replay  <= 1'b0;
    end else begin
      if (control_now) begin
        if (control_stop) begin
          reader_active      <= 1'b0;
          notice_waiting     <= 1'b1;
          notice_overwritten <= 1'b0;
        end else if (start_stale) begin
          // the start page was found against an older capture front
          reader_active      <= 1'b0;
          notice_waiting     <= 1'b1;
          notice_overwritten <= 1'b1;
        end else begin
          reader_active <= 1'b1;
          reader_page   <= control_page;
        end
      end

      if (overwrite) begin
        reader_active      <= 1'b0;
        notice_waiting     <= 1'b1;
        notice_overwritten <= 1'b1;
      end

      if (take_capture) prefer_replay <= 1'b1;
      if (take_replay) begin
        prefer_replay <= 1'b0;
        reader_page   <= reader_page + 1'b1;
      end

      // a notice leaves once the reader's data is all in the replay FIFO
      if (notice_waiting && notice_idle && inflight == '0) begin
        notice_send    <= 1'b1;
        notice_data    <= notice_overwritten;
        notice_waiting <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  logic               host_write;
  logic [23:0]        host_address;
  logic [15:0]        host_word;

  assign host_write   = host_request[40];
  assign host_address = host_request[39:16];
  assign host_word    = host_request[15:0];

  always_comb begin
    command_valid   = take_host || take_capture || take_replay;
    command_write   = 1'b0;
    command_address = '0;
    command_length  = 10'(PAGE_WORDS);
    if (take_host) begin
      command_write   = host_write;
      command_address = page_address(PAGE_BITS'(host_address[23:9]), host_address[8:0]);
      command_length  = 10'd1;
    end else if (take_capture) begin
      command_write   = 1'b1;
      command_address = page_address(queued_page[PAGE_BITS-1:0], '0);
      command_length  = {queued_count, 1'b0};
    end else if (take_replay) begin
      command_address = page_address(reader_page[PAGE_BITS-1:0], '0);
    end
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  // The first sample is read when the command is taken, two cycles before
  // the controller asks for its first word. A link reset during the burst
  // stops the sample reads, and both words of every sample that the FIFO
  // no longer supplies are masked.
  typedef enum logic [1:0] {WRITE_NONE, WRITE_CAPTURE, WRITE_HOST} write_kind_t;

  write_kind_t  write_kind;
  logic [8:0]   samples_left;
  logic         word_odd;
  logic         write_lost;
  logic         sample_held;
  logic [15:0]  host_data_held;
  logic         last_word;

  assign last_word   = write_ready && write_kind == WRITE_CAPTURE && word_odd && samples_left == '0;
  assign sample_read = !link_rst && (take_capture
                       || (write_ready && write_kind == WRITE_CAPTURE && word_odd
                           && samples_left != '0 && !write_lost));

  assign write_mask = write_kind == WRITE_CAPTURE && !sample_held;

  always_comb
    case (write_kind)
      WRITE_CAPTURE: write_data = word_odd ? sample_data[15:0] : sample_data[31:16];
      WRITE_HOST:    write_data = host_data_held;
      default:       write_data = 16'd0;
    endcase

  always_ff @(posedge clk) begin
    if (rst) begin
      write_kind    <= WRITE_NONE;
      writing       <= 1'b0;
      completed_any <= 1'b0;
      write_lost    <= 1'b0;
      sample_held   <= 1'b0;
    end else begin
      if (link_rst) begin
        completed_any <= 1'b0;
        writing       <= 1'b0;
        write_lost    <= 1'b1;
      end

      if (take_capture) begin
        write_kind   <= WRITE_CAPTURE;
        samples_left <= queued_count - 1'b1;
        word_odd     <= 1'b0;
        write_lost   <= 1'b0;
        sample_held  <= sample_read && sample_valid;
        writing      <= 1'b1;
        writing_page <= queued_page;
      end else if (take_host && host_write) begin
        write_kind     <= WRITE_HOST;
        host_data_held <= host_word;
      end

      if (write_ready && write_kind == WRITE_CAPTURE) begin
        word_odd <= !word_odd;
        if (word_odd && samples_left != '0) begin
          samples_left <= samples_left - 1'b1;
          sample_held  <= sample_read && sample_valid;
        end
        if (last_word) begin
          write_kind <= WRITE_NONE;
          writing    <= 1'b0;
          if (!write_lost && !link_rst) begin
            completed_any  <= writing_page != '1;
            completed_high <= writing_page;
          end
        end
      end
      if (write_ready && write_kind == WRITE_HOST)
        write_kind <= WRITE_NONE;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Two reads can be in flight, the data of one arriving after the next is
  // taken. Each entry notes whether the words go to the host or the replay
  // FIFO, and whether a link reset has since dropped them.
  logic [1:0] queue_host, queue_dropped;
  logic [1:0] queue_count;
  logic [9:0] words_seen;
  logic [15:0] word_first;
  logic       read_last;
  logic       replay_written;

  assign queue_room = queue_count != 2'd2;
  assign read_last  = read_valid && (queue_host[0] || words_seen == 10'(PAGE_WORDS - 1));

  always_ff @(posedge clk) begin
    replay_write <= 1'b0;
    host_accept  <= 1'b0;

    if (rst) begin
      queue_count    <= '0;
      words_seen     <= '0;
      inflight       <= '0;
      host_issued    <= 1'b0;
      replay_written <= 1'b0;
    end else begin
      if (read_valid) begin
        words_seen <= read_last ? '0 : words_seen + 1'b1;
        if (queue_host[0]) begin
          if (!queue_dropped[0] && !link_rst) begin
            host_return <= read_data;
            host_accept <= 1'b1;
          end
        end else if (words_seen[0]) begin
          if (!queue_dropped[0] && !link_rst) begin
            replay_write <= 1'b1;
            replay_data  <= {word_first, read_data};
          end
        end else begin
          word_first <= read_data;
        end
      end

      case ({(take_host && !host_write) || take_replay, read_last})
        2'b10: begin
          queue_host[queue_count[0]]    <= take_host;
          queue_dropped[queue_count[0]] <= 1'b0;
          queue_count                <= queue_count + 1'b1;
        end
        2'b01: begin
          queue_host    <= {1'b0, queue_host[1]};
          queue_dropped <= {1'b0, queue_dropped[1]};
          queue_count   <= queue_count - 1'b1;
        end
        2'b11: begin
          queue_host    <= {1'b0, queue_host[1]};
          queue_dropped <= {1'b0, queue_dropped[1]};
          queue_host[!queue_count[1]]    <= take_host;
          queue_dropped[!queue_count[1]] <= 1'b0;
        end
        default: ;
      endcase

      // A sample leaves the count of reads in flight when the FIFO level,
      // registered once more here, shows it.
      replay_written <= replay_write;
      if (take_replay || replay_written)
        inflight <= inflight + (take_replay ? 10'(PAGE_SAMPLES) : 10'd0) - 10'(replay_written);

      // a write is done when its word is taken
      if (take_host)
        host_issued <= 1'b1;
      if (take_host && host_write)
        host_accept <= 1'b1;
      if (host_accept)
        host_issued <= 1'b0;

      if (link_rst) begin
        queue_dropped  <= '1;
        inflight       <= '0;
        replay_written <= 1'b0;
        host_issued   <= 1'b0;
        host_accept   <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && !link_rst) begin
      if (control_now && !control_stop && reader_active)
        $error("%m: replay start while the reader runs");
      if (overwrite && notice_waiting)
        $error("%m: overwrite while a notice is queued");
      if (sample_read && !sample_valid)
        $error("%m: capture FIFO ran dry inside a burst");
      if (read_valid && queue_count == '0)
        $error("%m: read data with no read in flight");
      if (write_ready && write_kind == WRITE_NONE)
        $error("%m: write data asked with no write in flight");
    end
`endif

endmodule
