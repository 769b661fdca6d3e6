// ============================================================================
// ehime_acq_top.sv : Synthesized netlist under the top-level testbench's name
// ============================================================================

module ehime_acq_top (
  input  logic        adc_clk,
  input  logic [11:0] adc_data,
  output logic        link_clk,
  output logic [7:0]  link_data,
  output logic        link_fs,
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
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n
);

  ehime_acq_top_netlist netlist (
    .adc_clk     (adc_clk),
    .adc_data    (adc_data),
    .link_clk    (link_clk),
    .link_data   (link_data),
    .link_fs     (link_fs),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_a     (sdram_a),
    .sdram_ba    (sdram_ba),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq),
    .ref_clk     (ref_clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq_n       (irq_n)
  );

  // --------------------------------------------------------------------------
  // Internal nets that the testbench reads
  // --------------------------------------------------------------------------

  // The testbench reads these nets of the RTL by hierarchical name. Synthesis
  // flattens the design but keeps the names, so each one is taken from the
  // netlist's net of the same name. Forcing one of them here would not reach
  // the netlist, so the clk_adc reset run cannot use this wrapper.
  logic clk_adc;
  logic clk_dp;
  logic rst_adc;

  assign clk_adc = netlist.\core.clk_adc ;
  assign clk_dp  = netlist.\io.clk_dp ;
  assign rst_adc = netlist.\core.rst_adc ;

  if (1) begin : core
    if (1) begin : adc_input
      logic        sample_valid;
      logic [47:0] sample_count;
      logic [11:0] sample_i;
      logic [11:0] sample_q;
      logic [7:0]  epoch;

      assign sample_valid = netlist.\core.adc_input.sample_valid ;
      assign sample_count = netlist.\core.adc_input.sample_count ;
      assign sample_i     = netlist.\core.adc_input.sample_i ;
      assign sample_q     = netlist.\core.adc_input.sample_q ;
      assign epoch        = netlist.\core.adc_input.epoch ;

      if (1) begin : fifo
        logic wr_in_reset;
        logic write_accept;

        assign wr_in_reset  = netlist.\core.adc_input.fifo.wr_in_reset ;
        assign write_accept = netlist.\core.adc_input.fifo.write_accept ;
      end
    end
  end

  if (1) begin : io
    if (1) begin : adc_reset
      logic [1:0] chain;

      assign chain = netlist.\io.adc_reset.chain ;
    end
  end

endmodule
