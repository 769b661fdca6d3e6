// ============================================================================
// routed_demo.sv : PLL locks and SCLK edges for the routed checks
// ============================================================================

module routed_demo (
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic [3:0] status
);

  // --------------------------------------------------------------------------
  // PLLs on the image's sites
  // --------------------------------------------------------------------------

  logic clk_ref, clk_dp, clk_sdram, clk_link;
  logic pll_a_feedback, pll_b_feedback;
  logic pll_a_locked, pll_b_locked;

  DCCA reference_buffer (.CLKI(ref_clk), .CE(1'b1), .CLKO(clk_ref));

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("INT_OS"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3)
  ) pll_a (
    .CLKI(ref_clk), .CLKFB(pll_a_feedback), .CLKINTFB(pll_a_feedback),
    .CLKOP(clk_dp), .CLKOS(clk_sdram), .CLKOS2(), .CLKOS3(), .LOCK(pll_a_locked), .INTLOCK(), .REFCLK(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7)
  ) pll_b (
    .CLKI(clk_ref), .CLKFB(pll_b_feedback), .CLKINTFB(pll_b_feedback),
    .CLKOP(clk_link), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_b_locked), .INTLOCK(), .REFCLK(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // --------------------------------------------------------------------------
  // Domain resets and lock status
  // --------------------------------------------------------------------------

  logic rst_n_sampled;
  logic pll_a_reset, pll_b_reset;
  logic [1:0] dp_chain = '1, sdram_chain = '1, link_chain = '1;
  logic [1:0] lock_meta, lock_sync;

  IFS1P3DX rst_n_reg (.SCLK(clk_ref), .SP(1'b1), .CD(1'b0), .D(rst_n), .Q(rst_n_sampled));

  assign pll_a_reset = !rst_n_sampled || !pll_a_locked;
  assign pll_b_reset = !rst_n_sampled || !pll_b_locked;

  always_ff @(posedge clk_dp or posedge pll_a_reset)
    if (pll_a_reset) dp_chain <= '1;
    else             dp_chain <= dp_chain << 1;

  always_ff @(posedge clk_sdram or posedge pll_a_reset)
    if (pll_a_reset) sdram_chain <= '1;
    else             sdram_chain <= sdram_chain << 1;

  always_ff @(posedge clk_link or posedge pll_b_reset)
    if (pll_b_reset) link_chain <= '1;
    else             link_chain <= link_chain << 1;

  always_ff @(posedge clk_dp) begin
    lock_meta <= {pll_b_locked, pll_a_locked};
    lock_sync <= lock_meta;
  end

  // --------------------------------------------------------------------------
  // SPI edges
  // --------------------------------------------------------------------------

  // The MOSI register is on the rising edge, the shift logic on the falling
  // edge, and a rising-edge count of the shifted bits feeds the MISO register,
  // which the I/O cell clocks on the inverted SCLK.
  logic       mosi_q;
  logic [7:0] shift;
  logic [2:0] rise_count;
  (* syn_useioff *) logic miso_q = 1'b1;

  IFS1P3DX spi_mosi_reg (.SCLK(spi_sclk), .SP(1'b1), .CD(1'b0), .D(spi_mosi), .Q(mosi_q));

  always_ff @(negedge spi_sclk or posedge spi_cs_n)
    if (spi_cs_n) shift <= '0;
    else          shift <= {shift[6:0], mosi_q};

  always_ff @(posedge spi_sclk)
    rise_count <= rise_count + shift[7] + shift[3];

  always_ff @(negedge spi_sclk or posedge spi_cs_n)
    if (spi_cs_n) miso_q <= 1'b1;
    else          miso_q <= ^shift ^ rise_count[2];

  assign spi_miso = miso_q;
  assign status   = {lock_sync[1] ^ dp_chain[1], lock_sync[0] ^ sdram_chain[1], link_chain[1], ^rise_count};

endmodule
