// ============================================================================
// acq_link.sv : Word queue, symbol buffers and link packer
// ============================================================================

module acq_link
  import acq_pkg::COUNT_BITS, acq_pkg::EPOCH_BITS;
#(
  parameter int CARRIERS = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    word_valid,
  output logic                    word_ready,
  input  logic [247:0]            word_bytes,

  input  logic                    status_valid,
  output logic                    status_ready,
  input  logic [7:0]              status_flags,
  input  logic [EPOCH_BITS-1:0]   status_epoch,
  input  logic [COUNT_BITS-1:0]   status_count,

  input  logic [CARRIERS-1:0]                  carrier_enable,
  input  logic                                 epoch_restart,
  input  logic [CARRIERS-1:0]                  symbol_valid,
  input  logic [CARRIERS-1:0]                  symbol_first,
  input  logic [CARRIERS-1:0][11:0]            symbol_i,
  input  logic [CARRIERS-1:0][11:0]            symbol_q,
  input  logic [CARRIERS-1:0][COUNT_BITS-1:0]  symbol_count,
  input  logic [CARRIERS-1:0][EPOCH_BITS-1:0]  symbol_epoch,

  input  logic                    test_mode,
  output logic                    link_reset,
  output logic                    test_active,
  output logic [31:0]             link_drops,

  input  logic                    clk_link,
  input  logic                    rst_link,
  output logic [7:0]              link_data,
  output logic                    link_fs
);

  localparam int SLOT_BITS      = 4;
  localparam int INDEX_BITS     = 5;
  localparam int DECISION_LAST  = 30;
  localparam int STATUS_LAST    = 14;
  localparam int STARTUP_CYCLES = 4;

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
  // Queue, 16 slots of 32 bytes in one block RAM
  // --------------------------------------------------------------------------

  // Slot pointers are never reset, only set at power-up. A clk_dp reset
  // empties the queue by moving the read pointer up to the write pointer, and
  // a clk_link reset moves the send pointer back to the read pointer so that
  // a word not yet retired is sent again.
  logic [7:0]                    queue [2**(SLOT_BITS+INDEX_BITS)];
  /* verilator lint_off PROCASSINIT */
  logic [SLOT_BITS:0]            write_slot      = '0;
  logic [SLOT_BITS:0]            write_slot_gray = '0;
  logic [SLOT_BITS:0]            read_slot       = '0;
  logic [SLOT_BITS:0]            read_slot_gray  = '0;
  logic [SLOT_BITS:0]            send_slot       = '0;
  /* verilator lint_on PROCASSINIT */

  // --------------------------------------------------------------------------
  // Queue write, clk_dp
  // --------------------------------------------------------------------------

  logic                          clear_request;
  logic                          clear_ack;
  logic                          packer_test;
  logic                          clear_ack_meta, clear_ack_sync;
  logic [SLOT_BITS:0]            read_gray_meta, read_gray_sync;
  logic [SLOT_BITS:0]            read_slot_dp;
  logic                          queue_open, queue_full;
  logic                          filling, fill_status, fill_last;
  logic [INDEX_BITS-1:0]         fill_index;
  logic [7:0]                    status_sequence;
  logic [119:0]                  status_bytes;
  logic [247:0]                  fill_source;
  logic [7:0]                    fill_byte;

  always_ff @(posedge clk) begin
    clear_ack_meta <= clear_ack;
    clear_ack_sync <= clear_ack_meta;
    read_gray_meta <= read_slot_gray;
    read_gray_sync <= read_gray_meta;
  end

  assign read_slot_dp = from_gray(read_gray_sync);
  assign queue_open   = !clear_request && !clear_ack_sync;
  assign queue_full   = write_slot == {~read_slot_dp[SLOT_BITS], read_slot_dp[SLOT_BITS-1:0]};

  assign status_bytes = {8'hE0, status_flags, status_epoch, status_count, 40'b0, status_sequence};
  assign fill_source  = fill_status ? {status_bytes, 128'b0} : word_bytes;
  assign fill_byte    = fill_source[247 - 8*fill_index -: 8];
  assign fill_last    = fill_index == INDEX_BITS'(fill_status ? STATUS_LAST : DECISION_LAST);

  // A reset that rises while the last byte is written takes the word back
  assign word_ready   = filling && fill_last && !fill_status && !rst;
  assign status_ready = filling && fill_last && fill_status && !rst;

  always_ff @(posedge clk)
    if (filling)
      queue[{write_slot[SLOT_BITS-1:0], fill_index}] <= fill_byte;

  always_ff @(posedge clk)
    if (rst) begin
      clear_request   <= 1'b1;
      filling         <= 1'b0;
      fill_status     <= 1'b0;
      fill_index      <= '0;
      status_sequence <= '0;
    end else begin
      if (clear_request && clear_ack_sync)
        clear_request <= 1'b0;

      if (!filling) begin
        if (queue_open && !queue_full && (status_valid || word_valid)) begin
          filling     <= 1'b1;
          fill_status <= status_valid;
          fill_index  <= '0;
        end
      end else if (fill_last) begin
        filling         <= 1'b0;
        write_slot      <= write_slot + 1'b1;
        write_slot_gray <= to_gray(write_slot + 1'b1);
        if (fill_status)
          status_sequence <= status_sequence + 1'b1;
      end else begin
        fill_index <= fill_index + 1'b1;
      end
    end

  // --------------------------------------------------------------------------
  // Symbol buffers, one per carrier
  // --------------------------------------------------------------------------

  // Sources of the packer: the carriers' buffers, then the word queue
  localparam int WORD          = CARRIERS;
  localparam int SOURCE_BITS   = $clog2(CARRIERS + 1);
  localparam int CARRIER_BITS  = $clog2(CARRIERS);
  localparam int SYMBOL_LAST   = 199;

  logic [CARRIERS-1:0]           drop;
  logic [CARRIERS:0]             start, retire;
  logic [CARRIERS-1:0]           symbol_pending;
  logic                          clear;
  logic [7:0]                    index;
  logic [CARRIERS-1:0][7:0]      symbol_data;

  for (genvar c = 0; c < CARRIERS; c++) begin : carrier
    acq_link_symbols #(.CARRIER(c)) packets (
      .clk            (clk),
      .rst            (rst),
      .buffer_open    (queue_open),
      .carrier_enable (carrier_enable[c]),
      .epoch_restart  (epoch_restart),
      .symbol_valid   (symbol_valid[c]),
      .symbol_first   (symbol_first[c]),
      .symbol_i       (symbol_i[c]),
      .symbol_q       (symbol_q[c]),
      .symbol_count   (symbol_count[c]),
      .symbol_epoch   (symbol_epoch[c]),
      .drop           (drop[c]),
      .clk_link       (clk_link),
      .rst_link       (rst_link),
      .start          (start[c]),
      .retire         (retire[c]),
      .clear          (clear),
      .pending        (symbol_pending[c]),
      .index          (index),
      .read_data      (symbol_data[c])
    );
  end

  // --------------------------------------------------------------------------
  // Dropped packets, clk_dp
  // --------------------------------------------------------------------------

  logic [2:0]                    drop_step;

  always_ff @(posedge clk)
    if (rst) begin
      drop_step  <= '0;
      link_drops <= '0;
    end else begin
      drop_step  <= 3'($countones(drop));
      link_drops <= link_drops + 32'(drop_step);
    end

  // --------------------------------------------------------------------------
  // Link state seen from clk_dp
  // --------------------------------------------------------------------------

  logic       reset_meta, test_meta;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    reset_meta  <= rst_link;
    link_reset  <= reset_meta;
    test_meta   <= packer_test;
    test_active <= test_meta;
  end
  /* verilator lint_on SYNCASYNCNET */

  // --------------------------------------------------------------------------
  // Synchronizers, clk_link
  // --------------------------------------------------------------------------

  // Only link_data and link_fs are reset asynchronously. Everything else in
  // clk_link takes the reset at a clock edge, so the unreset read pointers
  // never move on an edge that the reset straddles.
  logic                          clear_meta, clear_sync;
  logic                          test_mode_meta, test_mode_sync;
  logic [SLOT_BITS:0]            write_gray_meta, write_gray_sync;
  logic [SLOT_BITS:0]            write_slot_link;
  logic [2:0]                    startup;
  logic                          startup_done;

  always_ff @(posedge clk_link)
    if (rst_link) begin
      clear_meta      <= 1'b0;
      clear_sync      <= 1'b0;
      test_mode_meta  <= 1'b0;
      test_mode_sync  <= 1'b0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      startup         <= '0;
    end else begin
      clear_meta      <= clear_request;
      clear_sync      <= clear_meta;
      test_mode_meta  <= test_mode;
      test_mode_sync  <= test_mode_meta;
      write_gray_meta <= write_slot_gray;
      write_gray_sync <= write_gray_meta;
      if (!startup_done)
        startup <= startup + 1'b1;
    end

  // Nothing starts until the write pointers have passed the synchronizers,
  // the request registers and the arbiter after reset, four cycles in all
  assign startup_done    = startup == 3'(STARTUP_CYCLES);
  assign write_slot_link = from_gray(write_gray_sync);

  // --------------------------------------------------------------------------
  // Word queue read pointers, clk_link
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0]          word_base;
  logic                          word_pending;
  logic [7:0]                    queue_data, queue_byte;

  always_ff @(posedge clk_link)
    if (clear) begin
      read_slot      <= write_slot_link;
      read_slot_gray <= write_gray_sync;
    end else if (retire[WORD]) begin
      read_slot      <= read_slot + 1'b1;
      read_slot_gray <= to_gray(read_slot + 1'b1);
    end

  always_ff @(posedge clk_link)
    if (rst_link)
      send_slot <= read_slot;
    else if (clear)
      send_slot <= write_slot_link;
    else if (start[WORD]) begin
      send_slot <= send_slot + 1'b1;
      word_base <= send_slot[SLOT_BITS-1:0];
    end

  always_ff @(posedge clk_link)
    if (rst_link) word_pending <= 1'b0;
    else          word_pending <= write_slot_link != send_slot && !start[WORD];

  always_ff @(posedge clk_link) begin
    queue_data <= queue[{word_base, index[INDEX_BITS-1:0]}];
    queue_byte <= queue_data;
  end

  // --------------------------------------------------------------------------
  // Arbiter, clk_link
  // --------------------------------------------------------------------------

  // Words first, then the carriers in turn. The choice is registered and so
  // up to two cycles old at a boundary. Only a start withdraws a request,
  // and starts are at least 16 cycles apart.
  logic                          next_valid;
  logic [SOURCE_BITS-1:0]        next_source;
  logic [CARRIER_BITS-1:0]       last_carrier;
  logic                          pick_valid;
  logic [SOURCE_BITS-1:0]        pick;

  always_comb begin
    pick_valid = word_pending;
    pick       = SOURCE_BITS'(WORD);
    if (!word_pending)
      for (int step = CARRIERS; step >= 1; step--)
        if (symbol_pending[(int'(last_carrier) + step) % CARRIERS]) begin
          pick_valid = 1'b1;
          pick       = SOURCE_BITS'((int'(last_carrier) + step) % CARRIERS);
        end
  end

  always_ff @(posedge clk_link)
    if (rst_link) begin
      next_valid  <= 1'b0;
      next_source <= SOURCE_BITS'(WORD);
    end else begin
      next_valid  <= pick_valid && start == '0;
      next_source <= pick;
    end

  // --------------------------------------------------------------------------
  // Packer, clk_link
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                   valid;
    logic [SOURCE_BITS-1:0] source;
    logic                   first;
    logic                   last;
    logic                   check;
  } beat_t;

  typedef struct packed {
    logic                   valid;
    logic [SOURCE_BITS-1:0] source;
  } token_t;

  logic                          active, testing;
  logic [SOURCE_BITS-1:0]        source;
  logic [INDEX_BITS-1:0]         word_last;
  logic                          at_last, boundary, hold, go, drained;
  beat_t                         address_beat, read_beat, register_beat, byte_beat;
  token_t                        sent, settled, retiring;
  logic [7:0]                    packet_byte;
  logic [7:0]                    crc, crc_seed, crc_next;
  logic [7:0]                    test_count;

  assign at_last  = source == SOURCE_BITS'(WORD) ? index == 8'(word_last) : index == 8'(SYMBOL_LAST);
  assign boundary = !active || at_last;
  assign hold     = !startup_done || clear_sync || clear_ack || test_mode_sync || testing;
  assign go       = boundary && next_valid && !hold;
  assign drained  = !active && !read_beat.valid && !register_beat.valid && !byte_beat.valid
                    && !sent.valid && !settled.valid && !retiring.valid;
  assign clear    = startup_done && clear_sync && drained && !testing;

  for (genvar s = 0; s <= CARRIERS; s++) begin : strobe
    assign start[s]  = go && next_source == SOURCE_BITS'(s);
    assign retire[s] = retiring.valid && retiring.source == SOURCE_BITS'(s);
  end

  assign address_beat = '{valid:  active,
                          source: source,
                          first:  index == '0,
                          last:   at_last,
                          check:  source == SOURCE_BITS'(WORD) && at_last};

  // Byte addresses
  always_ff @(posedge clk_link)
    if (rst_link) begin
      active       <= 1'b0;
      source       <= SOURCE_BITS'(WORD);
      index        <= '0;
      word_last    <= INDEX_BITS'(DECISION_LAST + 1);
      last_carrier <= CARRIER_BITS'(CARRIERS - 1);
    end else begin
      if (active)
        index <= index + 1'b1;

      // A status word is shorter, which shows in its first byte long
      // before its last address.
      if (byte_beat.valid && byte_beat.first && byte_beat.source == SOURCE_BITS'(WORD)
          && packet_byte[7:4] == 4'hE)
        word_last <= INDEX_BITS'(STATUS_LAST + 1);

      if (boundary)
        active <= go;
      if (go) begin
        source    <= next_source;
        index     <= '0;
        word_last <= INDEX_BITS'(DECISION_LAST + 1);
        if (next_source != SOURCE_BITS'(WORD))
          last_carrier <= CARRIER_BITS'(next_source);
      end
    end

  // Block RAM read, output register, source select
  always_ff @(posedge clk_link)
    if (rst_link) begin
      read_beat     <= '0;
      register_beat <= '0;
      byte_beat     <= '0;
    end else begin
      read_beat     <= address_beat;
      register_beat <= read_beat;
      byte_beat     <= register_beat;
    end

  always_ff @(posedge clk_link)
    packet_byte <= register_beat.source == SOURCE_BITS'(WORD)
                   ? queue_byte : symbol_data[CARRIER_BITS'(register_beat.source)];

  // CRC of words
  assign crc_seed = byte_beat.first ? 8'h00 : crc;

  acq_crc8 check (
    .crc_in  (crc_seed),
    .data    (packet_byte),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk_link)
    if (byte_beat.valid && !byte_beat.check)
      crc <= crc_next;

  // A packet is retired three cycles after its last byte leaves the packer,
  // once that byte has been at the pin for a whole cycle. A reset before
  // then cancels the retirement, so the packet is sent again.
  always_ff @(posedge clk_link)
    if (rst_link) begin
      sent     <= '0;
      settled  <= '0;
      retiring <= '0;
    end else begin
      sent     <= '{valid: byte_beat.valid && byte_beat.last, source: byte_beat.source};
      settled  <= sent;
      retiring <= settled;
    end

  // Clear handshake and test mode
  always_ff @(posedge clk_link)
    if (rst_link) begin
      clear_ack <= 1'b0;
      testing        <= 1'b0;
      test_count     <= '0;
    end else begin
      if (!clear_sync)
        clear_ack <= 1'b0;
      else if (clear)
        clear_ack <= 1'b1;

      if (testing) begin
        test_count <= test_count + 1'b1;
        if (test_count == 8'hFF && !test_mode_sync)
          testing <= 1'b0;
      end else if (test_mode_sync && startup_done && !clear_sync && !clear_ack && drained) begin
        testing    <= 1'b1;
        test_count <= '0;
      end
    end

  assign packer_test = testing;

  // Output register. FS held high with type 0xFF marks the reset, so the far
  // end discards a packet that the reset cut short.
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      link_data <= 8'hFF;
      link_fs   <= 1'b1;
    end else if (testing) begin
      link_data <= test_count;
      link_fs   <= test_count == 8'h00;
    end else if (byte_beat.valid) begin
      link_data <= byte_beat.check ? crc : packet_byte;
      link_fs   <= byte_beat.first;
    end else begin
      link_data <= '0;
      link_fs   <= 1'b0;
    end

endmodule
