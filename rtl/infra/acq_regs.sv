// ============================================================================
// acq_regs.sv : Register file, counters and interrupt
// ============================================================================

module acq_regs
  import acq_pkg::COUNT_BITS, acq_pkg::EPOCH_BITS, acq_pkg::CODE_WORDS,
         acq_pkg::CODE_WORDS_MIN, acq_pkg::CODE_WORDS_MAX, acq_pkg::DUMP_LOG2_DEFAULT,
         acq_pkg::BIN_SPACING_DEFAULT, acq_pkg::HEADER_THRESHOLD_DEFAULT,
         acq_pkg::AGC_TARGET_DEFAULT, acq_pkg::AGC_GAIN_DEFAULT,
         acq_pkg::SOF_THRESHOLD_DEFAULT;
#(
  parameter int CARRIERS = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_chip,

  input  logic                          request_write,
  input  logic                          request_read,
  input  logic [14:0]                   request_address,
  input  logic [31:0]                   request_data,
  output logic [31:0]                   read_data,

  output logic                          link_test,
  output logic [CARRIERS-1:0]           carrier_enable,
  output logic [CARRIERS-1:0]           carrier_enable_next,
  output logic [CARRIERS-1:0][1:0]      carrier_rate,
  output logic [CARRIERS-1:0][31:0]     carrier_ftw,
  output logic [CARRIERS-1:0][15:0]     agc_target,
  output logic [CARRIERS-1:0][15:0]     agc_gain,
  output logic [CARRIERS-1:0][15:0]     sof_threshold,
  output logic [5:0]                    num_codewords,
  output logic [3:0]                    dump_log2,
  output logic [23:0]                   bin_spacing,
  output logic [15:0]                   hdr_threshold,

  input  logic [CARRIERS-1:0][31:0]     count_candidates,
  input  logic [CARRIERS-1:0][31:0]     count_drops,
  input  logic [CARRIERS-1:0][31:0]     count_merges,
  input  logic [CARRIERS-1:0][31:0]     count_overlaps,
  input  logic [CARRIERS-1:0][31:0]     count_locks,
  input  logic [CARRIERS-1:0][31:0]     count_rejects,
  input  logic [CARRIERS-1:0][31:0]     count_late,
  input  logic [CARRIERS-1:0][31:0]     count_locks_ignored,
  input  logic [31:0]                   count_decisions,
  input  logic [31:0]                   count_late_decisions,
  input  logic [31:0]                   count_link_drops,

  input  logic                          sample_valid,
  input  logic [COUNT_BITS-1:0]         sample_count,
  input  logic [EPOCH_BITS-1:0]         epoch,
  input  logic                          epoch_restart,

  input  logic                          clock_fault,
  input  logic                          slip,
  input  logic                          link_reset,
  input  logic                          link_test_active,
  input  logic                          event_clock_fault,
  input  logic                          event_epoch_start,
  input  logic [15:0]                   sdram_dq,

  // PLL lock, asynchronous
  input  logic                          pll_a_locked,
  input  logic                          pll_b_locked,

  // SDRAM capture and replay
  output logic                          capture_enable,
  output logic [1:0]                    capture_carrier,
  output logic                          replay_start,
  output logic                          replay_stop,
  output logic [31:0]                   replay_start_page,
  output logic                          host_go,
  output logic                          host_write,
  output logic [23:0]                   host_address,
  output logic [15:0]                   host_wdata,
  output logic                          seam_latch,
  output logic [6:0]                    seam_index,
  input  logic [4:0]                    sdram_status,
  input  logic [31:0]                   capture_front,
  input  logic [31:0]                   capture_overruns,
  input  logic [31:0]                   seam_head,
  input  logic [31:0]                   seam_drops,
  input  logic [5:0]                    replay_status,
  input  logic [31:0]                   replay_page,
  input  logic [31:0]                   replay_seams,
  input  logic                          replay_done,
  input  logic                          host_busy,
  input  logic                          host_aborted,
  input  logic [15:0]                   host_rdata,
  input  logic [47:0]                   seam_count,
  input  logic [31:0]                   seam_start,
  input  logic [31:0]                   seam_end,
  input  logic [31:0]                   seam_info,

  output logic                          irq,
  output logic                          irq_pending
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE      = 32'h4541_4351;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0003;

  localparam logic [14:0] ADDR_ID               = 15'h000;
  localparam logic [14:0] ADDR_VERSION          = 15'h001;
  localparam logic [14:0] ADDR_CONTROL          = 15'h002;
  localparam logic [14:0] ADDR_STATUS           = 15'h003;
  localparam logic [14:0] ADDR_IRQ_STATUS       = 15'h004;
  localparam logic [14:0] ADDR_EPOCH            = 15'h005;
  localparam logic [14:0] ADDR_COUNT_LO         = 15'h006;
  localparam logic [14:0] ADDR_COUNT_HI         = 15'h007;
  localparam logic [14:0] ADDR_PLL_LOSS         = 15'h008;
  localparam logic [14:0] ADDR_NUM_CODEWORDS    = 15'h010;
  localparam logic [14:0] ADDR_DUMP_LOG2        = 15'h011;
  localparam logic [14:0] ADDR_BIN_SPACING      = 15'h012;
  localparam logic [14:0] ADDR_HDR_THRESHOLD    = 15'h013;
  localparam logic [14:0] ADDR_DECISIONS        = 15'h014;
  localparam logic [14:0] ADDR_LATE_DECISIONS   = 15'h015;
  localparam logic [14:0] ADDR_LINK_DROPS       = 15'h016;
  localparam logic [14:0] ADDR_SDRAM_DQ         = 15'h100;
  localparam logic [14:0] ADDR_SDRAM_STATUS     = 15'h101;
  localparam logic [14:0] ADDR_CAPTURE_CTRL     = 15'h102;
  localparam logic [14:0] ADDR_CAPTURE_FRONT    = 15'h103;
  localparam logic [14:0] ADDR_CAPTURE_OVERRUNS = 15'h104;
  localparam logic [14:0] ADDR_SEAM_HEAD        = 15'h105;
  localparam logic [14:0] ADDR_SEAM_DROPS       = 15'h106;
  localparam logic [14:0] ADDR_REPLAY_CTRL      = 15'h108;
  localparam logic [14:0] ADDR_REPLAY_START     = 15'h109;
  localparam logic [14:0] ADDR_REPLAY_STATUS    = 15'h10A;
  localparam logic [14:0] ADDR_REPLAY_PAGE      = 15'h10B;
  localparam logic [14:0] ADDR_REPLAY_SEAMS     = 15'h10C;
  localparam logic [14:0] ADDR_HOST_ADDR        = 15'h110;
  localparam logic [14:0] ADDR_HOST_WDATA       = 15'h111;
  localparam logic [14:0] ADDR_HOST_CTRL        = 15'h112;
  localparam logic [14:0] ADDR_HOST_RDATA       = 15'h113;
  localparam logic [14:0] ADDR_SEAM_INDEX       = 15'h120;
  localparam logic [14:0] ADDR_SEAM_COUNT_LO    = 15'h121;
  localparam logic [14:0] ADDR_SEAM_COUNT_HI    = 15'h122;
  localparam logic [14:0] ADDR_SEAM_START       = 15'h123;
  localparam logic [14:0] ADDR_SEAM_END         = 15'h124;
  localparam logic [14:0] ADDR_SEAM_INFO        = 15'h125;

  localparam logic [3:0] OFFSET_CTRL          = 4'h0;
  localparam logic [3:0] OFFSET_FTW           = 4'h1;
  localparam logic [3:0] OFFSET_AGC           = 4'h2;
  localparam logic [3:0] OFFSET_SOF_THRESHOLD = 4'h3;
  localparam logic [3:0] OFFSET_CANDIDATES    = 4'h4;
  localparam logic [3:0] OFFSET_DROPS         = 4'h5;
  localparam logic [3:0] OFFSET_MERGES        = 4'h6;
  localparam logic [3:0] OFFSET_OVERLAPS      = 4'h7;
  localparam logic [3:0] OFFSET_LOCKS         = 4'h8;
  localparam logic [3:0] OFFSET_REJECTS       = 4'h9;
  localparam logic [3:0] OFFSET_LATE          = 4'hA;
  localparam logic [3:0] OFFSET_LOCKS_IGNORED = 4'hB;

  localparam int DUMP_LOG2_MIN = 3;
  localparam int DUMP_LOG2_MAX = 10;
  localparam int RATE_MAX      = 2;

  logic          carrier_hit;
  logic [1:0]    carrier_index;
  logic [3:0]    carrier_offset;

  assign carrier_hit    = request_address[14:7] == '0
                          && request_address[6:4] >= 3'd2 && request_address[6:4] <= 3'd5;
  assign carrier_index  = 2'(request_address[6:4] - 3'd2);
  assign carrier_offset = request_address[3:0];

  // --------------------------------------------------------------------------
  // Sample count
  // --------------------------------------------------------------------------

  logic [COUNT_BITS-1:0]    count_total;
  logic [COUNT_BITS-33:0]   count_high_latched;

  always_ff @(posedge clk)
    if (rst || epoch_restart) count_total <= '0;
    else if (sample_valid)    count_total <= sample_count + 1'b1;

  // --------------------------------------------------------------------------
  // PLL lock
  // --------------------------------------------------------------------------

  // Bit 0 is PLL A and bit 1 PLL B. None of these flops takes rst, because a
  // loss of PLL A resets this domain and the loss must outlast that reset.
  logic [1:0]    lock_meta;
  logic [1:0]    lock_sync;
  logic [1:0]    lock_previous;
  logic [1:0]    pll_loss;
  logic [1:0]    pll_loss_clear;
  logic [1:0]    pll_fall;

  always_ff @(posedge clk) begin
    lock_meta <= {pll_b_locked, pll_a_locked};
    lock_sync <= lock_meta;
  end

  assign pll_loss_clear = (request_write && request_address == ADDR_PLL_LOSS)
                          ? request_data[1:0] : 2'b0;

  // rst_chip is released without a synchronizer. A late lock_previous is
  // harmless while the lock is high, and pll_loss can change at the release
  // only if a lock falls in that cycle, when either outcome is correct.
  always_ff @(posedge clk or posedge rst_chip)
    if (rst_chip) begin
      lock_previous <= '0;
      pll_loss      <= '0;
      pll_fall      <= '0;
    end else begin
      lock_previous <= lock_sync;
      pll_loss      <= (pll_loss & ~pll_loss_clear) | (lock_previous & ~lock_sync);
      pll_fall      <= lock_previous & ~lock_sync;
    end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic [31:0]   late_previous, drops_previous;
  logic [1:0]    pll_loss_seen;
  logic [5:0]    irq_status;
  logic [5:0]    irq_events;
  logic [5:0]    irq_clear;
  logic          irq_enable;

  // Every fall of a lock raises its interrupt, also while PLL_LOSS is still
  // set from an earlier loss. pll_loss_seen restarts at 0 with this domain,
  // so a loss still recorded at the end of a clk_dp reset raises it again.
  assign irq_events = {pll_fall | pll_loss & ~pll_loss_seen,
                       count_link_drops != drops_previous,
                       count_late_decisions != late_previous,
                       event_epoch_start,
                       event_clock_fault};

  assign irq_clear = (request_write && request_address == ADDR_IRQ_STATUS)
                     ? request_data[5:0] : 6'b0;

  // The previous values follow the counters through reset, so a counter that
  // is not cleared with this block raises no event at the release.
  always_ff @(posedge clk)
    if (rst) begin
      late_previous  <= count_late_decisions;
      drops_previous <= count_link_drops;
      pll_loss_seen  <= '0;
      irq_status     <= '0;
      irq            <= 1'b0;
      irq_pending    <= 1'b0;
    end else begin
      late_previous  <= count_late_decisions;
      drops_previous <= count_link_drops;
      pll_loss_seen  <= pll_loss;
      irq_status     <= (irq_status & ~irq_clear) | irq_events;
      irq            <= irq_enable && |irq_status;
      irq_pending    <= |irq_status;
    end

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  function automatic logic [31:0] clip(input logic [31:0] value, input int low, input int high);
    if (value < 32'(low))  return 32'(low);
    if (value > 32'(high)) return 32'(high);
    return value;
  endfunction

  logic [1:0] rate_clipped;

  assign rate_clipped = 2'(clip(32'(request_data[2:1]), 0, RATE_MAX));

  // Next carrier enable, for the copies in the core
  always_comb begin
    carrier_enable_next = carrier_enable;
    if (rst)
      carrier_enable_next = '0;
    else if (request_write && carrier_hit && carrier_offset == OFFSET_CTRL)
      carrier_enable_next[carrier_index] = request_data[0];
  end

  always_ff @(posedge clk)
    if (rst) begin
      link_test      <= 1'b0;
      irq_enable     <= 1'b0;
      num_codewords  <= 6'(CODE_WORDS);
      dump_log2      <= 4'(DUMP_LOG2_DEFAULT);
      bin_spacing    <= 24'(BIN_SPACING_DEFAULT);
      hdr_threshold  <= 16'(HEADER_THRESHOLD_DEFAULT);
      carrier_enable <= '0;
      for (int c = 0; c < CARRIERS; c++) begin
        carrier_rate[c]  <= '0;
        carrier_ftw[c]   <= '0;
        agc_target[c]    <= 16'(AGC_TARGET_DEFAULT);
        agc_gain[c]      <= 16'(AGC_GAIN_DEFAULT);
        sof_threshold[c] <= 16'(SOF_THRESHOLD_DEFAULT);
      end
    end else if (request_write) begin
      case (request_address)
        ADDR_CONTROL: begin
          link_test  <= request_data[0];
          irq_enable <= request_data[1];
        end
        ADDR_NUM_CODEWORDS: num_codewords <= 6'(clip(request_data, CODE_WORDS_MIN, CODE_WORDS_MAX));
        ADDR_DUMP_LOG2:     dump_log2     <= 4'(clip(request_data, DUMP_LOG2_MIN, DUMP_LOG2_MAX));
        ADDR_BIN_SPACING:   bin_spacing   <= request_data[23:0];
        ADDR_HDR_THRESHOLD: hdr_threshold <= request_data[15:0];
        default: ;
      endcase

      if (carrier_hit)
        case (carrier_offset)
          OFFSET_CTRL: begin
            carrier_enable[carrier_index] <= request_data[0];
            if (!carrier_enable[carrier_index])
              carrier_rate[carrier_index] <= rate_clipped;
          end
          OFFSET_FTW: carrier_ftw[carrier_index] <= request_data;
          OFFSET_AGC: begin
            agc_target[carrier_index] <= request_data[15:0];
            agc_gain[carrier_index]   <= request_data[31:16];
          end
          OFFSET_SOF_THRESHOLD: sof_threshold[carrier_index] <= request_data[15:0];
          default: ;
        endcase
    end

  // --------------------------------------------------------------------------
  // SDRAM capture and replay
  // --------------------------------------------------------------------------

  // A host access holds its registers while BUSY, and a start is ignored
  // while the last replay is still stopping.
  logic replay_enable;
  logic host_ignored;
  logic host_aborted_seen;
  logic sdram_write;

  assign sdram_write = request_write && request_address[14:8] == 7'h01;

  always_ff @(posedge clk) begin
    replay_start <= 1'b0;
    replay_stop  <= 1'b0;
    host_go      <= 1'b0;
    seam_latch   <= 1'b0;

    if (rst) begin
      capture_enable    <= 1'b0;
      capture_carrier   <= '0;
      replay_enable     <= 1'b0;
      replay_start_page <= '0;
      host_address      <= '0;
      host_wdata        <= '0;
      host_write        <= 1'b0;
      host_ignored      <= 1'b0;
      host_aborted_seen <= 1'b0;
      seam_index        <= '0;
    end else begin
      if (replay_done)
        replay_enable <= 1'b0;
      if (host_aborted)
        host_aborted_seen <= 1'b1;

      if (sdram_write)
        case (request_address)
          ADDR_CAPTURE_CTRL: begin
            capture_enable <= request_data[0];
            if (!capture_enable)
              capture_carrier <= request_data[2:1];
          end
          ADDR_REPLAY_CTRL:
            if (request_data[0] && !replay_enable && !replay_status[5]) begin
              replay_enable <= 1'b1;
              replay_start  <= 1'b1;
            end else if (!request_data[0] && replay_enable) begin
              replay_enable <= 1'b0;
              replay_stop   <= 1'b1;
            end
          ADDR_REPLAY_START: replay_start_page <= request_data;
          ADDR_HOST_ADDR:
            if (host_busy) host_ignored <= 1'b1;
            else           host_address <= request_data[23:0];
          ADDR_HOST_WDATA:
            if (host_busy) host_ignored <= 1'b1;
            else           host_wdata   <= request_data[15:0];
          ADDR_HOST_CTRL:
            if (host_busy) begin
              host_ignored <= 1'b1;
            end else if (request_data[0]) begin
              host_go           <= 1'b1;
              host_write        <= request_data[1];
              host_ignored      <= 1'b0;
              host_aborted_seen <= 1'b0;
            end
          ADDR_SEAM_INDEX: begin
            seam_index <= request_data[6:0];
            seam_latch <= 1'b1;
          end
          default: ;
        endcase
    end
  end

  // --------------------------------------------------------------------------
  // Reads, one cycle after the request
  // --------------------------------------------------------------------------

  // Each region is a table on the low address bits, and the upper bits only
  // pick the region, so an address outside the map still reads zero.
  logic          global_hit;
  logic          sdram_hit;
  logic [1:0]    read_carrier;
  logic [31:0]   global_table  [32];
  logic [31:0]   sdram_table   [64];
  logic [31:0]   carrier_table [16];

  assign global_hit   = request_address[14:5] == '0;
  assign sdram_hit    = request_address[14:6] == 9'h004;
  assign read_carrier = {request_address[6], request_address[4]};

  always_comb begin
    for (int i = 0; i < 32; i++)
      global_table[i] = '0;
    global_table[ADDR_ID[4:0]]              = ID_VALUE;
    global_table[ADDR_VERSION[4:0]]         = VERSION_VALUE;
    global_table[ADDR_CONTROL[4:0]]         = 32'({irq_enable, link_test});
    global_table[ADDR_STATUS[4:0]]          = 32'({lock_sync, link_test_active, link_reset, slip, clock_fault});
    global_table[ADDR_IRQ_STATUS[4:0]]      = 32'(irq_status);
    global_table[ADDR_EPOCH[4:0]]           = 32'(epoch);
    global_table[ADDR_COUNT_LO[4:0]]        = count_total[31:0];
    global_table[ADDR_COUNT_HI[4:0]]        = 32'(count_high_latched);
    global_table[ADDR_PLL_LOSS[4:0]]        = 32'(pll_loss);
    global_table[ADDR_NUM_CODEWORDS[4:0]]   = 32'(num_codewords);
    global_table[ADDR_DUMP_LOG2[4:0]]       = 32'(dump_log2);
    global_table[ADDR_BIN_SPACING[4:0]]     = 32'(bin_spacing);
    global_table[ADDR_HDR_THRESHOLD[4:0]]   = 32'(hdr_threshold);
    global_table[ADDR_DECISIONS[4:0]]       = count_decisions;
    global_table[ADDR_LATE_DECISIONS[4:0]]  = count_late_decisions;
    global_table[ADDR_LINK_DROPS[4:0]]      = count_link_drops;
  end

  always_comb begin
    for (int i = 0; i < 64; i++)
      sdram_table[i] = '0;
    sdram_table[ADDR_SDRAM_DQ[5:0]]          = 32'(sdram_dq);
    sdram_table[ADDR_SDRAM_STATUS[5:0]]      = 32'(sdram_status);
    sdram_table[ADDR_CAPTURE_CTRL[5:0]]      = 32'({capture_carrier, capture_enable});
    sdram_table[ADDR_CAPTURE_FRONT[5:0]]     = capture_front;
    sdram_table[ADDR_CAPTURE_OVERRUNS[5:0]]  = capture_overruns;
    sdram_table[ADDR_SEAM_HEAD[5:0]]         = seam_head;
    sdram_table[ADDR_SEAM_DROPS[5:0]]        = seam_drops;
    sdram_table[ADDR_REPLAY_CTRL[5:0]]       = 32'(replay_enable);
    sdram_table[ADDR_REPLAY_START[5:0]]      = replay_start_page;
    sdram_table[ADDR_REPLAY_STATUS[5:0]]     = 32'(replay_status);
    sdram_table[ADDR_REPLAY_PAGE[5:0]]       = replay_page;
    sdram_table[ADDR_REPLAY_SEAMS[5:0]]      = replay_seams;
    sdram_table[ADDR_HOST_ADDR[5:0]]         = 32'(host_address);
    sdram_table[ADDR_HOST_WDATA[5:0]]        = 32'(host_wdata);
    sdram_table[ADDR_HOST_CTRL[5:0]]         = 32'({host_write, host_aborted_seen, host_ignored, host_busy});
    sdram_table[ADDR_HOST_RDATA[5:0]]        = 32'(host_rdata);
    sdram_table[ADDR_SEAM_INDEX[5:0]]        = 32'(seam_index);
    sdram_table[ADDR_SEAM_COUNT_LO[5:0]]     = seam_count[31:0];
    sdram_table[ADDR_SEAM_COUNT_HI[5:0]]     = 32'(seam_count[47:32]);
    sdram_table[ADDR_SEAM_START[5:0]]        = seam_start;
    sdram_table[ADDR_SEAM_END[5:0]]          = seam_end;
    sdram_table[ADDR_SEAM_INFO[5:0]]         = seam_info;
  end

  always_comb begin
    for (int i = 0; i < 16; i++)
      carrier_table[i] = '0;
    carrier_table[OFFSET_CTRL]          = 32'({carrier_rate[read_carrier], carrier_enable[read_carrier]});
    carrier_table[OFFSET_FTW]           = carrier_ftw[read_carrier];
    carrier_table[OFFSET_AGC]           = {agc_gain[read_carrier], agc_target[read_carrier]};
    carrier_table[OFFSET_SOF_THRESHOLD] = 32'(sof_threshold[read_carrier]);
    carrier_table[OFFSET_CANDIDATES]    = count_candidates[read_carrier];
    carrier_table[OFFSET_DROPS]         = count_drops[read_carrier];
    carrier_table[OFFSET_MERGES]        = count_merges[read_carrier];
    carrier_table[OFFSET_OVERLAPS]      = count_overlaps[read_carrier];
    carrier_table[OFFSET_LOCKS]         = count_locks[read_carrier];
    carrier_table[OFFSET_REJECTS]       = count_rejects[read_carrier];
    carrier_table[OFFSET_LATE]          = count_late[read_carrier];
    carrier_table[OFFSET_LOCKS_IGNORED] = count_locks_ignored[read_carrier];
  end

  always_ff @(posedge clk)
    if (rst)
      count_high_latched <= '0;
    else if (request_read && request_address == ADDR_COUNT_LO)
      count_high_latched <= count_total[COUNT_BITS-1:32];

  always_ff @(posedge clk)
    if (request_read)
      read_data <= global_hit  ? global_table[request_address[4:0]] :
                   carrier_hit ? carrier_table[carrier_offset]       :
                   sdram_hit   ? sdram_table[request_address[5:0]]   : '0;

endmodule
