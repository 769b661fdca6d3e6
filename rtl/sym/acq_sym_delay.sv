// ============================================================================
// acq_sym_delay.sv : Symbol delay of one carrier, 12,288 samples
// ============================================================================

module acq_sym_delay
  import acq_pkg::*;
  import acq_sym_pkg::*;
(
  input  logic                   clk,
  input  logic                   clear,

  input  logic                   write_valid,
  input  logic [17:0]            write_sample,
  input  logic [COUNT_BITS-1:0]  write_tag,
  input  logic [1:0]             rate,

  output logic                   leave_valid,
  output logic [17:0]            leave_sample,
  output logic [COUNT_BITS-1:0]  leave_tag,

  output logic [13:0]            newest_address,
  output logic [COUNT_BITS-1:0]  newest_tag,

  input  logic                   fetch_enable,
  input  logic [13:0]            fetch_address,
  output logic                   fetch_accept,
  output logic [17:0]            fetch_sample
);

  localparam int BANKS = SYMBOL_DELAY / 1024;

  // --------------------------------------------------------------------------
  // Write pointer and fill
  // --------------------------------------------------------------------------

  // The leaving sample is read in the cycle its successor arrives and the
  // new sample is written one cycle later at the same address.

  logic [13:0]            write_address;
  logic                   full;
  logic                   store;
  logic [13:0]            store_address;
  logic [17:0]            store_sample;
  logic                   store_leave;
  logic [COUNT_BITS-1:0]  store_leave_tag;
  logic [COUNT_BITS-1:0]  span;

  // The leaving tag is also taken back by the channel delay, which makes it
  // the count of the sample, so the lock queue needs no adders.
  always_comb
    case (rate)
      2'd1:    span = COUNT_BITS'(SYMBOL_DELAY * DECIMATION[1] + CHANNEL_DELAY[1]);
      2'd2:    span = COUNT_BITS'(SYMBOL_DELAY * DECIMATION[2] + CHANNEL_DELAY[2]);
      default: span = COUNT_BITS'(SYMBOL_DELAY * DECIMATION[0] + CHANNEL_DELAY[0]);
    endcase

  always_ff @(posedge clk) begin
    if (clear) begin
      write_address <= '0;
      full          <= 1'b0;
      store         <= 1'b0;
      store_leave   <= 1'b0;
    end else begin
      store       <= write_valid;
      store_leave <= write_valid && full;
      if (write_valid) begin
        if (write_address == 14'(SYMBOL_DELAY - 1)) begin
          write_address <= '0;
          full          <= 1'b1;
        end else begin
          write_address <= write_address + 14'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      store_address   <= write_address;
      store_sample    <= write_sample;
      store_leave_tag <= write_tag - span;
      newest_address  <= write_address;
      newest_tag      <= write_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [13:0]      read_address;
  logic [BANKS-1:0][17:0] bank_data;
  logic [17:0]      group_data [BANKS/4];

  assign fetch_accept = fetch_enable && !write_valid;
  assign read_address = write_valid ? write_address : fetch_address;

  // Every bank but the addressed one resets its output latch, so the bank
  // select is an OR of the outputs. Reads never meet a write to the same
  // word, so collisions are don't-care.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    (* ram_style = "block", no_rw_check *)
    logic [17:0] memory [1024];

    always_ff @(posedge clk) begin
      if (store && store_address[13:10] == 4'(b))
        memory[store_address[9:0]] <= store_sample;
      if (read_address[13:10] != 4'(b))
        bank_data[b] <= '0;
      else
        bank_data[b] <= memory[read_address[9:0]];
    end
  end

  // The block RAM outputs are slow, so the OR is split over two registered
  // stages of four banks and of three groups.
  logic [17:0]      group_any;

  always_comb begin
    group_any = '0;
    for (int g = 0; g < BANKS / 4; g++)
      group_any |= group_data[g];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < BANKS / 4; g++)
      group_data[g] <= bank_data[4*g] | bank_data[4*g+1] | bank_data[4*g+2] | bank_data[4*g+3];
    fetch_sample <= group_any;
  end

  // --------------------------------------------------------------------------
  // Leaving sample
  // --------------------------------------------------------------------------

  logic                   fetch_leave;
  logic [COUNT_BITS-1:0]  fetch_leave_tag;

  always_ff @(posedge clk) begin
    fetch_leave <= store_leave && !clear;
    leave_valid <= fetch_leave && !clear;
    if (store_leave)
      fetch_leave_tag <= store_leave_tag;
    if (fetch_leave)
      leave_tag <= fetch_leave_tag;
  end

  assign leave_sample = fetch_sample;

endmodule
