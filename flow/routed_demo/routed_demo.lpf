# =============================================================================
# routed_demo.lpf : Pins and clocks of the routed checks' demonstration
# =============================================================================

FREQUENCY PORT "ref_clk"   25 MHZ;
FREQUENCY PORT "spi_sclk"  25 MHZ;

LOCATE COMP "ref_clk"    SITE "A2"  ; IOBUF PORT "ref_clk"    IO_TYPE=LVCMOS33;
LOCATE COMP "rst_n"      SITE "E10" ; IOBUF PORT "rst_n"      IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_cs_n"   SITE "A10" ; IOBUF PORT "spi_cs_n"   IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_miso"   SITE "C10" ; IOBUF PORT "spi_miso"   IO_TYPE=LVCMOS33;
LOCATE COMP "spi_mosi"   SITE "A11" ; IOBUF PORT "spi_mosi"   IO_TYPE=LVCMOS33;
LOCATE COMP "spi_sclk"   SITE "A12" ; IOBUF PORT "spi_sclk"   IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "status[0]"  SITE "B10" ; IOBUF PORT "status[0]"  IO_TYPE=LVCMOS33;
LOCATE COMP "status[1]"  SITE "C11" ; IOBUF PORT "status[1]"  IO_TYPE=LVCMOS33;
LOCATE COMP "status[2]"  SITE "B11" ; IOBUF PORT "status[2]"  IO_TYPE=LVCMOS33;
LOCATE COMP "status[3]"  SITE "D11" ; IOBUF PORT "status[3]"  IO_TYPE=LVCMOS33;
