# =============================================================================
# hold_demo.lpf : Pins and clock of the hold demonstration
# =============================================================================

FREQUENCY PORT "clock" 50 MHZ;

LOCATE COMP "clock"  SITE "A2"  ; IOBUF PORT "clock"  IO_TYPE=LVCMOS33;
LOCATE COMP "data"   SITE "B10" ; IOBUF PORT "data"   IO_TYPE=LVCMOS33;
LOCATE COMP "result" SITE "A10" ; IOBUF PORT "result" IO_TYPE=LVCMOS33;
