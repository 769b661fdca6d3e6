// ============================================================================
// acq_sdram_pkg.sv : Seam entry, stop causes and buffer sizes
// ============================================================================

package acq_sdram_pkg;

  localparam int PAGE_SAMPLES  = 256;
  localparam int PAGE_WORDS    = 512;
  localparam int BUFFER_PAGES  = 32768;
  localparam int SEAM_ENTRIES  = 128;

  // --------------------------------------------------------------------------
  // Seam entry
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [47:0] count;
    logic [31:0] start;
    logic [31:0] finish;
    logic [8:0]  last;
    logic [7:0]  epoch;
    logic [1:0]  rate;
    logic [1:0]  carrier;
    logic        closed;
  } seam_entry_t;

  // Four 36-bit words of the table RAM
  function automatic logic [35:0] entry_word(input seam_entry_t entry, input logic [1:0] word);
    case (word)
      2'd0:    return entry.count[35:0];
      2'd1:    return {entry.count[47:36], entry.start[23:0]};
      2'd2:    return {entry.start[31:24], entry.epoch, entry.rate, entry.carrier, entry.closed,
                       entry.last, 6'd0};
      default: return {4'd0, entry.finish};
    endcase
  endfunction

  function automatic seam_entry_t entry_from_words(input logic [3:0][35:0] words);
    seam_entry_t entry;
    entry.count   = {words[1][35:24], words[0]};
    entry.start   = {words[2][35:28], words[1][23:0]};
    entry.epoch   = words[2][27:20];
    entry.rate    = words[2][19:18];
    entry.carrier = words[2][17:16];
    entry.closed  = words[2][15];
    entry.last    = words[2][14:6];
    entry.finish  = words[3][31:0];
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Replay stop and refusal causes
  // --------------------------------------------------------------------------

  localparam logic [3:0] CAUSE_NONE        = 4'd0;
  localparam logic [3:0] CAUSE_HOST        = 4'd1;
  localparam logic [3:0] CAUSE_END         = 4'd2;
  localparam logic [3:0] CAUSE_OVERWRITTEN = 4'd3;
  localparam logic [3:0] CAUSE_SEAM_LOST   = 4'd4;
  localparam logic [3:0] CAUSE_NOT_FOUND   = 4'd5;
  localparam logic [3:0] CAUSE_CARRIER     = 4'd6;
  localparam logic [3:0] CAUSE_CLOCK_FAULT = 4'd7;
  localparam logic [3:0] CAUSE_SDRAM_RESET = 4'd8;

  // --------------------------------------------------------------------------
  // Control messages
  // --------------------------------------------------------------------------

  // clk_dp to clk_sdram: {stop, page}
  localparam int CONTROL_BITS = 33;
  // clk_sdram to clk_dp: 1 overwritten, 0 stopped
  localparam int NOTICE_BITS  = 1;
  // host word access: {write, address, data}
  localparam int HOST_BITS    = 41;

endpackage
