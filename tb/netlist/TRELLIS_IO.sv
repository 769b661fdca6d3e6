// ============================================================================
// TRELLIS_IO.sv : ECP5 pad model for netlist runs in Verilator
// ============================================================================

// Yosys's model tests T against z, which Verilator rejects on a pad, so an
// unconnected T here reads as 0 and enables the driver, as it does there.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : g_input
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'bx;
  end else if (DIR == "BIDIR") begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : g_unknown
    $error("TRELLIS_IO direction %s is not modelled", DIR);
  end

endmodule
