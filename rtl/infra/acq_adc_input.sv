// ============================================================================
// acq_adc_input.sv : ADC FIFO, sample count and epoch
// ============================================================================

module acq_adc_input
  import acq_pkg::ADC_BITS, acq_pkg::COUNT_BITS, acq_pkg::EPOCH_BITS;
(
  input  logic                         clk_adc,
  input  logic                         rst_adc,
  input  logic [ADC_BITS-1:0]          adc_i,
  input  logic [ADC_BITS-1:0]          adc_q,

  input  logic                         clk,
  input  logic                         rst,
  input  logic                         hold,

  output logic                         sample_valid,
  output logic signed [ADC_BITS-1:0]   sample_i,
  output logic signed [ADC_BITS-1:0]   sample_q,
  output logic [COUNT_BITS-1:0]        sample_count,
  output logic [EPOCH_BITS-1:0]        epoch,
  output logic                         epoch_restart,
  output logic                         epoch_restart_next,
  output logic                         slip
);

  // --------------------------------------------------------------------------
  // FIFO, 512 x 24 in one block RAM
  // --------------------------------------------------------------------------

  // The FIFO is held while any domain behind it is in reset or the clock
  // monitor holds the ADC path, so the write side always restarts at count 0.
  logic                    fifo_reset;
  logic                    wr_ready, wr_in_reset;
  logic                    rd_en, rd_valid, rd_in_reset;
  logic [2*ADC_BITS-1:0]   rd_data;
  logic [9:0]              unused_wr_level, unused_rd_level;

  assign fifo_reset = rst_adc || rst || hold;

  acq_async_fifo #(
    .WIDTH     (2 * ADC_BITS),
    .ADDR_BITS (9)
  ) fifo (
    .rst         (fifo_reset),
    .wr_clk      (clk_adc),
    .wr_en       (1'b1),
    .wr_data     ({adc_i, adc_q}),
    .wr_ready    (wr_ready),
    .wr_in_reset (wr_in_reset),
    .wr_level    (unused_wr_level),
    .rd_clk      (clk),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_in_reset (rd_in_reset),
    .rd_level    (unused_rd_level)
  );

  // --------------------------------------------------------------------------
  // Slip flag
  // --------------------------------------------------------------------------

  logic slip_adc;
  logic slip_meta;

  always_ff @(posedge clk_adc or posedge wr_in_reset)
    if (wr_in_reset)    slip_adc <= 1'b0;
    else if (!wr_ready) slip_adc <= 1'b1;

  always_ff @(posedge clk)
    if (rst) begin
      slip_meta <= 1'b0;
      slip      <= 1'b0;
    end else begin
      slip_meta <= slip_adc;
      slip      <= slip_meta;
    end

  // --------------------------------------------------------------------------
  // Read pacing, count and epoch
  // --------------------------------------------------------------------------

  // Any release of the ADC path other than the first after a clk_dp reset
  // starts a new epoch, whichever reset held it.
  logic                    path_held, path_held_delay;
  logic                    fresh;
  logic                    restart_due;
  logic                    read_last;
  logic [COUNT_BITS-1:0]   count_next;

  assign path_held = rd_in_reset || hold;
  assign rd_en     = rd_valid && !path_held && !restart_due && !read_last;

  // next value of epoch_restart, for the core's copies of it
  assign epoch_restart_next = !rst && restart_due && !path_held;

  always_ff @(posedge clk)
    if (rst) begin
      path_held_delay <= 1'b1;
      fresh           <= 1'b1;
      restart_due     <= 1'b1;
      read_last       <= 1'b0;
      count_next      <= '0;
      epoch           <= '0;
      epoch_restart   <= 1'b0;
      sample_valid    <= 1'b0;
      sample_count    <= '0;
    end else begin
      path_held_delay <= path_held;
      epoch_restart   <= restart_due && !path_held;
      read_last       <= rd_en;
      sample_valid    <= rd_en;

      if (path_held)
        restart_due <= 1'b1;
      else if (restart_due)
        restart_due <= 1'b0;

      if (path_held_delay && !path_held) begin
        if (!fresh)
          epoch <= epoch + 1'b1;
        fresh      <= 1'b0;
        count_next <= '0;
      end

      if (rd_en) begin
        sample_count <= count_next;
        count_next   <= count_next + 1'b1;
      end
    end

  assign sample_i = rd_data[2*ADC_BITS-1:ADC_BITS];
  assign sample_q = rd_data[ADC_BITS-1:0];

endmodule
