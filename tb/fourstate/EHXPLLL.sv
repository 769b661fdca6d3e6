// ============================================================================
// EHXPLLL.sv : ECP5 PLL model for the Icarus four-state run
// ============================================================================

// The project's model needs associative arrays and Verilator timing, which
// Icarus 13 lacks. This one keeps its output periods and LOCK delay, starts
// every output at phase 0, and has no unlock hook.
module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam integer LOCK_CYCLES = 64;

  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  // --------------------------------------------------------------------------
  // Reference measurement and lock
  // --------------------------------------------------------------------------

  realtime reference_edge;
  realtime reference_period;
  realtime vco_period;
  integer  stable_cycles;
  reg      running;

  initial begin
    reference_edge   = 0.0;
    reference_period = 0.0;
    vco_period       = 0.0;
    stable_cycles    = 0;
    running          = 1'b0;
    LOCK             = 1'b0;
  end

  always @(posedge CLKI) begin : measure
    realtime period;
    period = $realtime - reference_edge;
    reference_edge = $realtime;
    if (reference_period > 0.0 && period > 0.999 * reference_period && period < 1.001 * reference_period)
      stable_cycles = stable_cycles + 1;
    else
      stable_cycles = 0;
    reference_period = period;
    if (!running && stable_cycles >= 4) begin
      vco_period = period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      running    = 1'b1;
    end
    LOCK <= running && stable_cycles >= LOCK_CYCLES;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // --------------------------------------------------------------------------
  // Output clocks
  // --------------------------------------------------------------------------

  function automatic integer divider(input integer index);
    case (index)
      0:       divider = CLKOP_DIV;
      1:       divider = CLKOS_DIV;
      2:       divider = CLKOS2_DIV;
      default: divider = CLKOS3_DIV;
    endcase
  endfunction

  function automatic bit enabled(input integer index);
    case (index)
      0:       enabled = CLKOP_ENABLE  == "ENABLED";
      1:       enabled = CLKOS_ENABLE  == "ENABLED";
      2:       enabled = CLKOS2_ENABLE == "ENABLED";
      default: enabled = CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // Edges are placed at absolute times from the start, so rounding to the
  // time precision never accumulates into a frequency error.
  reg [3:0] clock_out;

  for (genvar index = 0; index < 4; index++) begin : gen_output
    initial begin : run
      realtime start;
      realtime half_period;
      integer  edge_number;
      clock_out[index] = 1'b0;
      if (enabled(index)) begin
        wait (running);
        start       = $realtime;
        half_period = vco_period * divider(index) / 2.0;
        edge_number = 0;
        forever begin
          #(start + edge_number * half_period - $realtime);
          clock_out[index] = !edge_number[0];
          edge_number      = edge_number + 1;
        end
      end
    end
  end

  assign CLKOP  = clock_out[0];
  assign CLKOS  = clock_out[1];
  assign CLKOS2 = clock_out[2];
  assign CLKOS3 = clock_out[3];

endmodule
