// ============================================================================
// tb_top_pkg.sv : Constants and helpers of the top-level testbench
// ============================================================================

package tb_top_pkg;

  // --------------------------------------------------------------------------
  // Periods, in ps
  // --------------------------------------------------------------------------

  localparam realtime REF_PERIOD  = 40000.0;
  localparam realtime ADC_PERIOD  = 25000.0;
  localparam realtime SPI_HALF    = 20000.0;
  localparam realtime SPI_LEAD    = 20000.0;
  localparam realtime SPI_TAIL    = 10000.0;
  localparam realtime SPI_GAP     = 120000.0;
  localparam realtime CS_HIGH_MIN = 40000.0;
  localparam realtime LATENCY_MAX = 1.0e9;

  // clock-fault limits at the pins
  localparam realtime STOP_FLAG_MAX  = 1.1e6;
  localparam realtime EDGE_FLAG_MAX  = 10.0e6;
  localparam realtime RELEASE_MIN    = 1.0e9;
  localparam realtime RELEASE_MAX    = 1.1e9;
  localparam realtime REACQUIRE_MAX  = 50.0e9;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam int unsigned ID_VALUE       = 32'h45414351;
  localparam logic [3:0]  STATUS_MARKER  = 4'hA;

  localparam int unsigned REG_ID            = 32'h000;
  localparam int unsigned REG_CONTROL       = 32'h002;
  localparam int unsigned REG_STATUS        = 32'h003;
  localparam int unsigned REG_IRQ_STATUS    = 32'h004;
  localparam int unsigned REG_EPOCH         = 32'h005;
  localparam int unsigned REG_COUNT_LO      = 32'h006;
  localparam int unsigned REG_COUNT_HI      = 32'h007;
  localparam int unsigned REG_PLL_LOSS      = 32'h008;
  localparam int unsigned REG_NUM_CODEWORDS = 32'h010;
  localparam int unsigned REG_VERSION       = 32'h001;
  localparam int unsigned REG_DUMP_LOG2     = 32'h011;
  localparam int unsigned REG_BIN_SPACING   = 32'h012;
  localparam int unsigned REG_HDR_THRESHOLD = 32'h013;
  localparam int unsigned REG_DECISIONS     = 32'h014;
  localparam int unsigned REG_LATE          = 32'h015;
  localparam int unsigned REG_SDRAM_DQ      = 32'h100;
  localparam int unsigned CARRIER_FTW       = 32'h1;
  localparam int unsigned CARRIER_AGC       = 32'h2;
  localparam int unsigned CARRIER_SOF_THRESHOLD = 32'h3;
  localparam int unsigned CARRIER_LOCKS     = 32'h8;
  localparam int unsigned CARRIER_REJECTS   = 32'h9;
  localparam int unsigned CARRIER_LATE      = 32'hA;
  localparam int unsigned VERSION_VALUE     = 32'h00010003;
  localparam int unsigned IRQ_CLOCK_FAULT   = 32'h1;
  localparam int unsigned IRQ_EPOCH_START   = 32'h2;
  localparam int unsigned IRQ_PLL_A_LOSS    = 32'h10;
  localparam int unsigned IRQ_PLL_B_LOSS    = 32'h20;
  localparam int unsigned PLL_LOSS_A        = 32'h1;
  localparam int unsigned PLL_LOSS_B        = 32'h2;
  localparam int unsigned REG_LINK_DROPS    = 32'h016;
  localparam int unsigned REG_CARRIER       = 32'h020;

  // SDRAM capture and replay
  localparam int unsigned REG_SDRAM_STATUS     = 32'h101;
  localparam int unsigned REG_CAPTURE_CTRL     = 32'h102;
  localparam int unsigned REG_CAPTURE_FRONT    = 32'h103;
  localparam int unsigned REG_CAPTURE_OVERRUNS = 32'h104;
  localparam int unsigned REG_SEAM_HEAD        = 32'h105;
  localparam int unsigned REG_SEAM_DROPS       = 32'h106;
  localparam int unsigned REG_REPLAY_CTRL      = 32'h108;
  localparam int unsigned REG_REPLAY_START     = 32'h109;
  localparam int unsigned REG_REPLAY_STATUS    = 32'h10A;
  localparam int unsigned REG_REPLAY_PAGE      = 32'h10B;
  localparam int unsigned REG_REPLAY_SEAMS     = 32'h10C;
  localparam int unsigned REG_HOST_ADDR        = 32'h110;
  localparam int unsigned REG_HOST_WDATA       = 32'h111;
  localparam int unsigned REG_HOST_CTRL        = 32'h112;
  localparam int unsigned REG_HOST_RDATA       = 32'h113;
  localparam int unsigned REG_SEAM_INDEX       = 32'h120;
  localparam int unsigned REG_SEAM_COUNT_LO    = 32'h121;
  localparam int unsigned REG_SEAM_START       = 32'h123;

  localparam int unsigned CONTROL_LINK_TEST  = 32'h1;
  localparam int unsigned CONTROL_IRQ_ENABLE = 32'h2;
  localparam int unsigned STATUS_CLOCK_FAULT = 32'h1;
  localparam int unsigned STATUS_SLIP        = 32'h2;
  localparam int unsigned STATUS_LINK_RESET  = 32'h4;
  localparam int unsigned STATUS_LINK_TEST   = 32'h8;
  localparam int unsigned STATUS_PLL_A_LOCKED = 32'h10;
  localparam int unsigned STATUS_PLL_B_LOCKED = 32'h20;

  localparam int unsigned NUM_CODEWORDS_DEFAULT = 35;

  // status byte bits
  localparam int STATUS_DROPPED     = 1;
  localparam int STATUS_DP_RESET    = 0;
  localparam int STATUS_IRQ_PENDING = 3;

  // --------------------------------------------------------------------------
  // Link packets
  // --------------------------------------------------------------------------

  localparam int DECISION_BYTES = 32;
  localparam int STATUS_BYTES   = 16;
  localparam int SYMBOL_BYTES   = 200;

  // status word flags
  localparam logic [7:0] FLAG_FAULT   = 8'h01;
  localparam logic [7:0] FLAG_STOPPED = 8'h02;
  localparam logic [7:0] FLAG_TIMING  = 8'h04;
  localparam logic [7:0] FLAG_EPOCH   = 8'h10;

  // The samples of the last two edges stay in the capture registers when
  // adc_clk stops, so they are never written to the ADC FIFO.
  localparam longint STOP_UNWRITTEN = 2;

  // rate code to ADC samples per channel sample and channelizer delay
  localparam int DECIMATION    [3] = '{4, 8, 16};
  localparam int CHANNEL_DELAY [3] = '{75, 167, 351};
  localparam int WINDOW_LAST        = 2047;

  function automatic logic [7:0] crc8(input logic [7:0] bytes [], input int count);
    logic [7:0] crc;
    crc = 8'h00;
    for (int index = 0; index < count; index++) begin
      crc = crc ^ bytes[index];
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic string hex_bytes(input logic [7:0] bytes [], input int count);
    string text;
    text = "";
    for (int index = 0; index < count; index++)
      text = {text, $sformatf("%02x", bytes[index])};
    return text;
  endfunction

endpackage
