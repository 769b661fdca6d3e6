// ============================================================================
// acq_link_symbols.sv : Symbol packet buffer of one carrier
// ============================================================================

module acq_link_symbols
  import acq_pkg::COUNT_BITS, acq_pkg::EPOCH_BITS;
#(
  parameter int CARRIER = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    buffer_open,
  input  logic                    carrier_enable,
  input  logic                    epoch_restart,

  input  logic                    symbol_valid,
  input  logic                    symbol_first,
  input  logic [11:0]             symbol_i,
  input  logic [11:0]             symbol_q,
  input  logic [COUNT_BITS-1:0]   symbol_count,
  input  logic [EPOCH_BITS-1:0]   symbol_epoch,
  output logic                    drop,

  input  logic                    clk_link,
  input  logic                    rst_link,
  input  logic                    start,
  input  logic                    retire,
  input  logic                    clear,
  output logic                    pending,
  input  logic [7:0]              index,
  output logic [7:0]              read_data
);

  localparam int SLOT_BITS      = 3;
  localparam int SYMBOLS        = 64;
  localparam int HEADER_BYTES   = 8;
  localparam int SYMBOL_BYTES   = 3;
  localparam logic [7:0] TYPE   = 8'hA0 + 8'(CARRIER);

  function automatic logic [SLOT_BITS:0] to_gray(input logic [SLOT_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [SLOT_BITS:0] from_gray(input logic [SLOT_BITS:0] value);
    logic [SLOT_BITS:0] result;
    result[SLOT_BITS] = value[SLOT_BITS];
    for (int i = SLOT_BITS - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Buffer, 8 slots of 256 bytes in one block RAM
  // --------------------------------------------------------------------------

  // Slot pointers are never reset, as in the word queue. A clk_dp reset
  // empties the buffer through the clear handshake, and a clk_link reset
  // moves only the send pointer back to the oldest unretired packet.
  logic [7:0]                    buffer [2**(SLOT_BITS+8)];
  /* verilator lint_off PROCASSINIT */
  logic [SLOT_BITS:0]            write_slot      = '0;
  logic [SLOT_BITS:0]            write_slot_gray = '0;
  logic [SLOT_BITS:0]            read_slot       = '0;
  logic [SLOT_BITS:0]            read_slot_gray  = '0;
  logic [SLOT_BITS:0]            send_slot       = '0;
  /* verilator lint_on PROCASSINIT */

  // --------------------------------------------------------------------------
  // Packet writer, clk_dp
  // --------------------------------------------------------------------------

  logic [SLOT_BITS:0]            read_gray_meta, read_gray_sync;
  logic [SLOT_BITS:0]            waiting;
  logic                          room;
  logic                          filling;
  logic [6:0]                    symbols;
  logic [3:0]                    bytes_left;
  logic [7:0]                    byte_index;
  logic [EPOCH_BITS-1:0]         header_epoch;
  logic [COUNT_BITS-1:0]         header_count;
  logic [23:0]                   symbol_bytes;
  logic [63:0]                   header_bytes;
  logic [7:0]                    write_byte;
  logic                          closing, packet_done, partial_clear;

  always_ff @(posedge clk) begin
    read_gray_meta <= read_slot_gray;
    read_gray_sync <= read_gray_meta;
  end

  // The slot being filled is never one that waits, so a packet completes
  // into the buffer only while at most seven others wait.
  assign waiting       = write_slot - from_gray(read_gray_sync);
  assign room          = waiting < (SLOT_BITS+1)'(2**SLOT_BITS - 1);

  assign closing       = symbols == 7'(SYMBOLS) && bytes_left != 0;
  assign packet_done   = closing && bytes_left == 4'd1;
  assign partial_clear = (!carrier_enable || epoch_restart) && !closing;

  // The first symbol writes the header ahead of its own three bytes
  assign header_bytes  = {TYPE, header_epoch, header_count};
  assign write_byte    = bytes_left > 4'(SYMBOL_BYTES)
                         ? header_bytes[8*(bytes_left - 4'(SYMBOL_BYTES + 1)) +: 8]
                         : symbol_bytes[8*(bytes_left - 1'b1) +: 8];

  always_ff @(posedge clk)
    if (bytes_left != 0)
      buffer[{write_slot[SLOT_BITS-1:0], byte_index}] <= write_byte;

  always_ff @(posedge clk)
    if (rst) begin
      filling    <= 1'b0;
      symbols    <= '0;
      bytes_left <= '0;
      byte_index <= '0;
      drop       <= 1'b0;
    end else begin
      drop <= 1'b0;

      if (bytes_left != 0) begin
        bytes_left <= bytes_left - 1'b1;
        byte_index <= byte_index + 1'b1;
      end

      if (packet_done) begin
        filling <= 1'b0;
        symbols <= '0;
        if (buffer_open && room) begin
          write_slot      <= write_slot + 1'b1;
          write_slot_gray <= to_gray(write_slot + 1'b1);
        end else begin
          drop <= 1'b1;
        end
      end

      // disable and epoch start discard the partial packet, uncounted
      if (partial_clear) begin
        filling    <= 1'b0;
        symbols    <= '0;
        bytes_left <= '0;
      end

      if (carrier_enable && symbol_valid && !closing) begin
        if (symbol_first) begin
          filling      <= 1'b1;
          symbols      <= 7'd1;
          bytes_left   <= 4'(HEADER_BYTES + SYMBOL_BYTES);
          byte_index   <= '0;
          header_epoch <= symbol_epoch;
          header_count <= symbol_count;
          symbol_bytes <= {symbol_i, symbol_q};
        end else if (filling && !partial_clear) begin
          symbols      <= symbols + 1'b1;
          bytes_left   <= 4'(SYMBOL_BYTES);
          symbol_bytes <= {symbol_i, symbol_q};
        end
      end
    end

  // --------------------------------------------------------------------------
  // Packet reader, clk_link
  // --------------------------------------------------------------------------

  logic [SLOT_BITS:0]            write_gray_meta, write_gray_sync;
  logic [SLOT_BITS:0]            write_slot_link;
  logic [SLOT_BITS-1:0]          base;
  logic [7:0]                    buffer_data;

  always_ff @(posedge clk_link)
    if (rst_link) begin
      write_gray_meta <= '0;
      write_gray_sync <= '0;
    end else begin
      write_gray_meta <= write_slot_gray;
      write_gray_sync <= write_gray_meta;
    end

  assign write_slot_link = from_gray(write_gray_sync);

  // The read pointer moves only on registered strobes and never on the reset
  // itself, so a reset asserted near a clock edge cannot tear it.
  always_ff @(posedge clk_link)
    if (clear) begin
      read_slot      <= write_slot_link;
      read_slot_gray <= write_gray_sync;
    end else if (retire) begin
      read_slot      <= read_slot + 1'b1;
      read_slot_gray <= to_gray(read_slot + 1'b1);
    end

  always_ff @(posedge clk_link)
    if (rst_link)
      send_slot <= read_slot;
    else if (clear)
      send_slot <= write_slot_link;
    else if (start) begin
      send_slot <= send_slot + 1'b1;
      base      <= send_slot[SLOT_BITS-1:0];
    end

  always_ff @(posedge clk_link)
    if (rst_link) pending <= 1'b0;
    else          pending <= write_slot_link != send_slot && !start;

  always_ff @(posedge clk_link) begin
    buffer_data <= buffer[{base, index}];
    read_data   <= buffer_data;
  end

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && carrier_enable && symbol_valid)
      assert (bytes_left == 0)
        else $error("carrier %0d symbols closer than the packet writer allows", CARRIER);
`endif

endmodule
