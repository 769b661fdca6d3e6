// ============================================================================
// ehime_acq_top.sv : Four-carrier frame acquisition, board top level
// ============================================================================

module ehime_acq_top (
  // ADC
  input  logic        adc_clk,
  input  logic [11:0] adc_data,

  // decoder link
  output logic        link_clk,
  output logic [7:0]  link_data,
  output logic        link_fs,

  // SDRAM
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

  // host
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n
);

  // --------------------------------------------------------------------------
  // I/O ring
  // --------------------------------------------------------------------------

  logic        clk_adc, clk_dp, clk_sdram, clk_link;
  logic        pll_a_locked, pll_b_locked;
  logic        rst_adc, rst_dp, rst_sdram, rst_link, rst_chip;
  logic        adc_hold;
  logic [11:0] adc_i, adc_q;
  logic [7:0]  core_link_data;
  logic        core_link_fs;
  logic        core_spi_sclk, core_spi_cs_n, core_spi_mosi, core_spi_miso;
  logic        core_irq;

  logic [15:0] sdram_dq_in;
  logic        core_sdram_cke, core_sdram_cs_n, core_sdram_ras_n, core_sdram_cas_n, core_sdram_we_n;
  logic [12:0] core_sdram_a;
  logic [1:0]  core_sdram_ba, core_sdram_dqm;
  logic [15:0] core_sdram_dq_out;
  logic        core_sdram_dq_oe;

  acq_io io (
    .adc_clk           (adc_clk),
    .adc_data          (adc_data),
    .link_clk          (link_clk),
    .link_data         (link_data),
    .link_fs           (link_fs),
    .sdram_clk         (sdram_clk),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_a           (sdram_a),
    .sdram_ba          (sdram_ba),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq          (sdram_dq),
    .ref_clk           (ref_clk),
    .rst_n             (rst_n),
    .spi_sclk          (spi_sclk),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .irq_n             (irq_n),
    .clk_adc           (clk_adc),
    .clk_dp            (clk_dp),
    .clk_sdram         (clk_sdram),
    .clk_link          (clk_link),
    .pll_a_locked      (pll_a_locked),
    .pll_b_locked      (pll_b_locked),
    .adc_hold          (adc_hold),
    .rst_adc           (rst_adc),
    .rst_dp            (rst_dp),
    .rst_sdram         (rst_sdram),
    .rst_link          (rst_link),
    .rst_chip          (rst_chip),
    .adc_i             (adc_i),
    .adc_q             (adc_q),
    .core_link_data    (core_link_data),
    .core_link_fs      (core_link_fs),
    .core_spi_sclk     (core_spi_sclk),
    .core_spi_cs_n     (core_spi_cs_n),
    .core_spi_mosi     (core_spi_mosi),
    .core_spi_miso     (core_spi_miso),
    .core_irq          (core_irq),
    .core_sdram_cke    (core_sdram_cke),
    .core_sdram_cs_n   (core_sdram_cs_n),
    .core_sdram_ras_n  (core_sdram_ras_n),
    .core_sdram_cas_n  (core_sdram_cas_n),
    .core_sdram_we_n   (core_sdram_we_n),
    .core_sdram_a      (core_sdram_a),
    .core_sdram_ba     (core_sdram_ba),
    .core_sdram_dqm    (core_sdram_dqm),
    .core_sdram_dq_out (core_sdram_dq_out),
    .core_sdram_dq_oe  (core_sdram_dq_oe),
    .core_sdram_dq_in  (sdram_dq_in)
  );

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------

  acq_core core (
    .clk_adc     (clk_adc),
    .rst_adc     (rst_adc),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .adc_hold    (adc_hold),
    .clk_dp      (clk_dp),
    .rst_dp      (rst_dp),
    .clk_link    (clk_link),
    .rst_link    (rst_link),
    .link_data   (core_link_data),
    .link_fs     (core_link_fs),
    .clk_sdram    (clk_sdram),
    .rst_sdram    (rst_sdram),
    .sdram_cke    (core_sdram_cke),
    .sdram_cs_n   (core_sdram_cs_n),
    .sdram_ras_n  (core_sdram_ras_n),
    .sdram_cas_n  (core_sdram_cas_n),
    .sdram_we_n   (core_sdram_we_n),
    .sdram_a      (core_sdram_a),
    .sdram_ba     (core_sdram_ba),
    .sdram_dqm    (core_sdram_dqm),
    .sdram_dq_out (core_sdram_dq_out),
    .sdram_dq_oe  (core_sdram_dq_oe),
    .sdram_dq_in (sdram_dq_in),
    .rst_chip    (rst_chip),
    .pll_a_locked (pll_a_locked),
    .pll_b_locked (pll_b_locked),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .irq         (core_irq)
  );

endmodule
