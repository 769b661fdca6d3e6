// ============================================================================
// acq_spi.sv : SPI slave and request handshake to clk_dp
// ============================================================================

module acq_spi #(
  parameter int READ_LATENCY = 1
) (
  input  logic          spi_sclk,
  input  logic          spi_cs_n,
  input  logic          spi_mosi,
  output logic          spi_miso,
  input  logic          rst_chip,

  input  logic          clk,
  input  logic          rst,
  input  logic          clock_fault,
  input  logic          irq_pending,

  output logic          request_write,
  output logic          request_read,
  output logic [14:0]   request_address,
  output logic [14:0]   request_address_next,
  output logic [31:0]   request_data,
  input  logic [31:0]   read_data
);

  // --------------------------------------------------------------------------
  // Transaction points, counted in falling SCLK edges
  // --------------------------------------------------------------------------

  localparam logic [5:0] EDGE_STATUS  = 6'd3;
  localparam logic [5:0] EDGE_ADDRESS = 6'd16;
  localparam logic [5:0] EDGE_LOAD    = 6'd24;
  localparam logic [5:0] EDGE_WRITE   = 6'd48;
  localparam logic [5:0] EDGE_READ    = 6'd56;

  // Held in the SPI domain across transactions, written at one edge only
  logic          request_toggle;
  logic          transaction_open;
  logic [14:0]   held_address;
  logic [31:0]   held_data;
  logic          held_write;

  // clk_dp side, read by the SPI domain
  logic          acknowledge;
  logic [31:0]   read_hold;

  // --------------------------------------------------------------------------
  // Shift logic, reset while chip select is high
  // --------------------------------------------------------------------------

  // spi_mosi comes from the input register in the I/O cell, which samples the
  // pin on the rising edge. The shift logic takes it on the following falling
  // edge, which in mode 0 comes after every rising edge, the last one too.

  logic [5:0]    edge_count;
  logic [5:0]    edge_number;
  logic [30:0]   mosi_shift;
  logic [31:0]   mosi_word;
  logic          command_read;
  logic [14:0]   command_address;
  logic          previous_open;
  logic [3:0]    status_meta, status_sync;
  logic [3:0]    status_bits;
  logic [31:0]   read_shift;
  logic [31:0]   read_word;
  logic          read_missed;
  logic          acknowledged;

  assign edge_number  = (edge_count == 6'd63) ? edge_count : edge_count + 1'b1;
  assign mosi_word    = {mosi_shift[30:0], spi_mosi};
  assign acknowledged = status_sync[1] == request_toggle;

  // The acknowledge was sampled two edges before the load, so a late answer
  // returns zeros rather than a stale word.
  assign read_word    = acknowledged ? read_hold : '0;

  always_ff @(negedge spi_sclk or posedge spi_cs_n)
    if (spi_cs_n) begin
      edge_count      <= '0;
      mosi_shift      <= '0;
      command_read    <= 1'b0;
      command_address <= '0;
      previous_open   <= 1'b0;
      status_meta     <= '0;
      status_sync     <= '0;
      status_bits     <= '0;
      read_shift      <= '0;
      read_missed     <= 1'b0;
    end else begin
      edge_count  <= edge_number;
      mosi_shift  <= mosi_word[30:0];
      status_meta <= {irq_pending, clock_fault, acknowledge, rst};
      status_sync <= status_meta;

      if (edge_number == 6'd1)
        previous_open <= transaction_open;

      if (edge_number == EDGE_STATUS)
        status_bits <= {status_sync[3], status_sync[2],
                        previous_open || !acknowledged, status_sync[0]};

      if (edge_number == EDGE_ADDRESS) begin
        command_read    <= mosi_word[15];
        command_address <= mosi_word[14:0];
      end

      // Bit 31 goes straight to the MISO register at the load edge
      if (edge_number == EDGE_LOAD && command_read) begin
        read_shift  <= {read_word[30:0], 1'b0};
        read_missed <= !acknowledged;
      end else
        read_shift <= {read_shift[30:0], 1'b0};
    end

  // --------------------------------------------------------------------------
  // Request issue, kept across transactions
  // --------------------------------------------------------------------------

  logic issue_read, issue_write;

  assign issue_read  = edge_number == EDGE_ADDRESS && mosi_word[15];
  assign issue_write = edge_number == EDGE_WRITE && !command_read;

  // SCLK can toggle for another device while spi_cs_n is high, so the first
  // edge of a transaction is qualified by chip select. The host holds
  // spi_cs_n steady around every SCLK edge.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(negedge spi_sclk or posedge rst_chip)
    if (rst_chip) begin
      request_toggle   <= 1'b0;
      transaction_open <= 1'b0;
    end else begin
      if (issue_read || issue_write)
        request_toggle <= !request_toggle;

      if (edge_count == 6'd0 && !spi_cs_n)
        transaction_open <= 1'b1;
      else if (issue_write || (edge_number == EDGE_READ && command_read && !read_missed))
        transaction_open <= 1'b0;
    end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(negedge spi_sclk)
    if (issue_read) begin
      held_address <= mosi_word[14:0];
      held_write   <= 1'b0;
    end else if (issue_write) begin
      held_address <= command_address;
      held_data    <= mosi_word;
      held_write   <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // MISO output register, packed into the I/O cell
  // --------------------------------------------------------------------------

  // Set while chip select is high, so the first bit of every transaction,
  // which leaves before any SCLK edge, is bit 7 of the status marker. The
  // initial value stands for that set when simulation starts deselected.
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic miso_q = 1'b1;
  /* verilator lint_on PROCASSINIT */

  logic read_bit;

  assign read_bit = (edge_number == EDGE_LOAD) ? read_word[31] : read_shift[31];

  always_ff @(negedge spi_sclk or posedge spi_cs_n)
    if (spi_cs_n)
      miso_q <= 1'b1;
    else
      case (edge_number)
        6'd1:    miso_q <= 1'b0;
        6'd2:    miso_q <= 1'b1;
        6'd3:    miso_q <= 1'b0;
        6'd4:    miso_q <= status_bits[3];
        6'd5:    miso_q <= status_bits[2];
        6'd6:    miso_q <= status_bits[1];
        6'd7:    miso_q <= status_bits[0];
        default: miso_q <= command_read && edge_number >= EDGE_LOAD
                           && edge_number < EDGE_READ && read_bit;
      endcase

  assign spi_miso = miso_q;

  // --------------------------------------------------------------------------
  // clk_dp side
  // --------------------------------------------------------------------------

  // The held fields are stable from the toggle until the next request, and
  // are sampled only after the toggle has crossed two flops.
  logic                     toggle_meta, toggle_sync;
  logic                     toggle_seen;
  logic [READ_LATENCY-1:0]  answer_pipe;

  always_ff @(posedge clk) begin
    toggle_meta <= request_toggle;
    toggle_sync <= toggle_meta;
  end

  // Next request address, for the register file's copies
  assign request_address_next = (!rst && toggle_sync != toggle_seen) ? held_address : request_address;

  always_ff @(posedge clk)
    if (rst) begin
      toggle_seen   <= toggle_sync;
      request_write <= 1'b0;
      request_read  <= 1'b0;
      answer_pipe   <= '0;
    end else begin
      request_write <= 1'b0;
      request_read  <= 1'b0;
      answer_pipe[0] <= request_write || request_read;
      for (int i = 1; i < READ_LATENCY; i++)
        answer_pipe[i] <= answer_pipe[i-1];

      if (toggle_sync != toggle_seen) begin
        toggle_seen     <= toggle_sync;
        request_write   <= held_write;
        request_read    <= !held_write;
        request_address <= held_address;
        request_data    <= held_data;
      end
    end

  always_ff @(posedge clk)
    if (answer_pipe[READ_LATENCY-1])
      read_hold <= read_data;

  // The acknowledge keeps its value through a clk_dp reset, so a request that
  // the reset swallows stays unacknowledged and is reported.
  always_ff @(posedge clk or posedge rst_chip)
    if (rst_chip)
      acknowledge <= 1'b0;
    else if (answer_pipe[READ_LATENCY-1])
      acknowledge <= toggle_seen;

endmodule
