// ============================================================================
// acq_io.sv : I/O ring, PLLs and domain resets
// ============================================================================

module acq_io #(
  // PLL sites are nextpnr bel names, read only through the BEL attributes
  /* verilator lint_off UNUSEDPARAM */
  parameter string PLL_A_SITE   = "X1/Y4/EHXPLL_UL",
  parameter string PLL_B_SITE   = "X124/Y94/EHXPLL_LR",
  /* verilator lint_on UNUSEDPARAM */
  parameter int    RESET_STAGES = 2
) (
  // ADC pins
  input  logic        adc_clk,
  input  logic [11:0] adc_data,

  // Decoder link pins
  output logic        link_clk,
  output logic [7:0]  link_data,
  output logic        link_fs,

  // SDRAM pins
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,

  // Host pins
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  // Clocks and resets
  output logic        clk_adc,
  output logic        clk_dp,
  output logic        clk_sdram,
  output logic        clk_link,
  output logic        pll_a_locked,
  output logic        pll_b_locked,
  input  logic        adc_hold,
  output logic        rst_adc,
  output logic        rst_dp,
  output logic        rst_sdram,
  output logic        rst_link,
  output logic        rst_chip,

  // ADC samples (clk_adc)
  output logic [11:0] adc_i,
  output logic [11:0] adc_q,

  // Link bytes (clk_link)
  input  logic [7:0]  core_link_data,
  input  logic        core_link_fs,

  // SPI and interrupt
  output logic        core_spi_sclk,
  output logic        core_spi_cs_n,
  output logic        core_spi_mosi,
  input  logic        core_spi_miso,
  input  logic        core_irq,

  // SDRAM controller side (clk_sdram)
  input  logic        core_sdram_cke,
  input  logic        core_sdram_cs_n,
  input  logic        core_sdram_ras_n,
  input  logic        core_sdram_cas_n,
  input  logic        core_sdram_we_n,
  input  logic [12:0] core_sdram_a,
  input  logic [1:0]  core_sdram_ba,
  input  logic [1:0]  core_sdram_dqm,
  input  logic [15:0] core_sdram_dq_out,
  input  logic        core_sdram_dq_oe,
  output logic [15:0] core_sdram_dq_in
);

  // --------------------------------------------------------------------------
  // PLLs
  // --------------------------------------------------------------------------

  logic clk_ref;
  logic pll_a_feedback;
  logic pll_b_feedback;

  // The reference pin feeds PLL A on its dedicated input. It is not a PCLK
  // pin, so PLL B and the reset register get it through this buffer.
  DCCA reference_buffer (
    .CLKI (ref_clk),
    .CE   (1'b1),
    .CLKO (clk_ref)
  );

  // Sites are fixed because nextpnr gives the reference pin's corner to the
  // PLL that sorts first. Feedback from CLKOS keeps the phase detector at
  // 25 MHz (VCO 25 x 4 x 4 = 400 MHz).
  (* BEL = PLL_A_SITE, ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (4),
    .FEEDBK_PATH   ("INT_OS"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (5),
    .CLKOP_CPHASE  (4),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (4),
    .CLKOS_CPHASE  (3),
    .CLKOS_FPHASE  (0)
  ) pll_a (
    .CLKI          (ref_clk),
    .CLKFB         (pll_a_feedback),
    .CLKINTFB      (pll_a_feedback),
    .CLKOP         (clk_dp),
    .CLKOS         (clk_sdram),
    .CLKOS2        (),
    .CLKOS3        (),
    .LOCK          (pll_a_locked),
    .INTLOCK       (),
    .REFCLK        (),
    .RST           (1'b0),
    .STDBY         (1'b0),
    .PHASESEL0     (1'b0),
    .PHASESEL1     (1'b0),
    .PHASEDIR      (1'b1),
    .PHASESTEP     (1'b1),
    .PHASELOADREG  (1'b1),
    .PLLWAKESYNC   (1'b0),
    .ENCLKOP       (1'b0),
    .ENCLKOS       (1'b0),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0)
  );

  // VCO 25 x 3 x 8 = 600 MHz
  (* BEL = PLL_B_SITE, ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (3),
    .FEEDBK_PATH   ("INT_OP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (8),
    .CLKOP_CPHASE  (7),
    .CLKOP_FPHASE  (0)
  ) pll_b (
    .CLKI          (clk_ref),
    .CLKFB         (pll_b_feedback),
    .CLKINTFB      (pll_b_feedback),
    .CLKOP         (clk_link),
    .CLKOS         (),
    .CLKOS2        (),
    .CLKOS3        (),
    .LOCK          (pll_b_locked),
    .INTLOCK       (),
    .REFCLK        (),
    .RST           (1'b0),
    .STDBY         (1'b0),
    .PHASESEL0     (1'b0),
    .PHASESEL1     (1'b0),
    .PHASEDIR      (1'b1),
    .PHASESTEP     (1'b1),
    .PHASELOADREG  (1'b1),
    .PLLWAKESYNC   (1'b0),
    .ENCLKOP       (1'b0),
    .ENCLKOS       (1'b0),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_n_sampled;

  IFS1P3DX rst_n_reg (
    .SCLK (clk_ref),
    .SP   (1'b1),
    .CD   (1'b0),
    .D    (rst_n),
    .Q    (rst_n_sampled)
  );

  // the SPI unit takes the sampled pin, because the pad can feed only its
  // I/O register
  assign rst_chip = !rst_n_sampled;

  acq_reset_sync #(.STAGES(RESET_STAGES)) adc_reset (
    .clk  (clk_adc),
    .arst (!rst_n_sampled || adc_hold),
    .rst  (rst_adc)
  );

  acq_reset_sync #(.STAGES(RESET_STAGES)) dp_reset (
    .clk  (clk_dp),
    .arst (!rst_n_sampled || !pll_a_locked),
    .rst  (rst_dp)
  );

  acq_reset_sync #(.STAGES(RESET_STAGES)) sdram_reset (
    .clk  (clk_sdram),
    .arst (!rst_n_sampled || !pll_a_locked),
    .rst  (rst_sdram)
  );

  acq_reset_sync #(.STAGES(RESET_STAGES)) link_reset (
    .clk  (clk_link),
    .arst (!rst_n_sampled || !pll_b_locked),
    .rst  (rst_link)
  );

  // --------------------------------------------------------------------------
  // ADC capture
  // --------------------------------------------------------------------------

  assign clk_adc = adc_clk;

  // Q0 holds the bit sampled on the rising edge (I), Q1 the bit of the
  // following falling edge (Q); both change on the next rising edge.
  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : adc_lane
    IDDRX1F adc_ddr (
      .D    (adc_data[bit_index]),
      .SCLK (clk_adc),
      .RST  (1'b0),
      .Q0   (adc_i[bit_index]),
      .Q1   (adc_q[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Decoder link
  // --------------------------------------------------------------------------

  // The output registers are never reset, so the abort marker that the
  // packer holds during a link reset reaches the pins.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : link_lane
    ODDRX1F link_ddr (
      .SCLK (clk_link),
      .RST  (1'b0),
      .D0   (core_link_data[bit_index]),
      .D1   (core_link_data[bit_index]),
      .Q    (link_data[bit_index])
    );
  end

  ODDRX1F link_fs_ddr (
    .SCLK (clk_link),
    .RST  (1'b0),
    .D0   (core_link_fs),
    .D1   (core_link_fs),
    .Q    (link_fs)
  );

  // Low for the first half of each bit and high for the second, so the
  // forwarded rising edge sits in the middle of the bit.
  ODDRX1F link_clk_ddr (
    .SCLK (clk_link),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (link_clk)
  );

  // --------------------------------------------------------------------------
  // SPI and interrupt
  // --------------------------------------------------------------------------

  assign core_spi_sclk = spi_sclk;
  assign core_spi_cs_n = spi_cs_n;

  // MOSI is sampled on the rising edge, and the SPI unit takes it on the
  // falling edge that follows.
  IFS1P3DX spi_mosi_reg (
    .SCLK (spi_sclk),
    .SP   (1'b1),
    .CD   (1'b0),
    .D    (spi_mosi),
    .Q    (core_spi_mosi)
  );

  // core_spi_miso is the SPI unit's falling-edge register, which nextpnr
  // packs into this I/O cell, so it must reach the buffer with no logic.
  // The pin is driven only while chip select is low.
  OBZ spi_miso_pad (
    .I (core_spi_miso),
    .T (spi_cs_n),
    .O (spi_miso)
  );

  OFS1P3BX irq_reg (
    .SCLK (clk_dp),
    .SP   (1'b1),
    .PD   (rst_dp),
    .D    (!core_irq),
    .Q    (irq_n)
  );

  // --------------------------------------------------------------------------
  // SDRAM
  // --------------------------------------------------------------------------

  ODDRX1F sdram_clk_ddr (
    .SCLK (clk_sdram),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sdram_clk)
  );

  // Reset holds the idle command: CKE low, CS_N and the strobes high, DQM high
  OFS1P3DX sdram_cke_reg   (.SCLK(clk_sdram), .SP(1'b1), .CD(rst_sdram), .D(core_sdram_cke),   .Q(sdram_cke));
  OFS1P3BX sdram_cs_reg    (.SCLK(clk_sdram), .SP(1'b1), .PD(rst_sdram), .D(core_sdram_cs_n),  .Q(sdram_cs_n));
  OFS1P3BX sdram_ras_reg   (.SCLK(clk_sdram), .SP(1'b1), .PD(rst_sdram), .D(core_sdram_ras_n), .Q(sdram_ras_n));
  OFS1P3BX sdram_cas_reg   (.SCLK(clk_sdram), .SP(1'b1), .PD(rst_sdram), .D(core_sdram_cas_n), .Q(sdram_cas_n));
  OFS1P3BX sdram_we_reg    (.SCLK(clk_sdram), .SP(1'b1), .PD(rst_sdram), .D(core_sdram_we_n),  .Q(sdram_we_n));

  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : sdram_address
    OFS1P3DX a_reg (.SCLK(clk_sdram), .SP(1'b1), .CD(rst_sdram), .D(core_sdram_a[bit_index]), .Q(sdram_a[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : sdram_bank
    OFS1P3DX ba_reg  (.SCLK(clk_sdram), .SP(1'b1), .CD(rst_sdram), .D(core_sdram_ba[bit_index]),  .Q(sdram_ba[bit_index]));
    OFS1P3BX dqm_reg (.SCLK(clk_sdram), .SP(1'b1), .PD(rst_sdram), .D(core_sdram_dqm[bit_index]), .Q(sdram_dqm[bit_index]));
  end

  // Data, output enable and input registers share the I/O cell's clock and LSR
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : sdram_data
    logic out_q;
    logic tristate_q;
    logic pad_in;

    OFS1P3DX out_reg (
      .SCLK (clk_sdram),
      .SP   (1'b1),
      .CD   (rst_sdram),
      .D    (core_sdram_dq_out[bit_index]),
      .Q    (out_q)
    );

    OFS1P3BX tristate_reg (
      .SCLK (clk_sdram),
      .SP   (1'b1),
      .PD   (rst_sdram),
      .D    (!core_sdram_dq_oe),
      .Q    (tristate_q)
    );

    IFS1P3DX in_reg (
      .SCLK (clk_sdram),
      .SP   (1'b1),
      .CD   (rst_sdram),
      .D    (pad_in),
      .Q    (core_sdram_dq_in[bit_index])
    );

    BB pad (
      .I (out_q),
      .T (tristate_q),
      .O (pad_in),
      .B (sdram_dq[bit_index])
    );
  end

endmodule
