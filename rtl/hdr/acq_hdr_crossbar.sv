// ============================================================================
// acq_hdr_crossbar.sv : Window buffer ports and lane select, three stages
// ============================================================================

module acq_hdr_crossbar
  import acq_pkg::*;
(
  input  logic                        clk,

  input  logic [3:0][5:0][17:0]       read_data,
  input  logic [1:0][5:0]             port_buffer,
  input  logic [1:0][3:0]             port_carrier,
  input  logic                        upper_port,

  output logic [1:0][17:0]            port_sample,
  output logic [LANES-1:0][17:0]      sample
);

  localparam int PORTS = 2;

  // The buffer and carrier selects come in one-hot, so each stage is an
  // AND-OR of few inputs. A case on a coded select maps to far more LUTs.

  // --------------------------------------------------------------------------
  // Buffer select, one per port and carrier
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][3:0][17:0] picked;

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        logic [17:0] word;
        word = '0;
        for (int buffer = 0; buffer < 6; buffer++)
          word |= read_data[carrier][buffer] & {18{port_buffer[port][buffer]}};
        picked[port][carrier] <= word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Carrier select
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][17:0] port_word;

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      logic [17:0] word;
      word = '0;
      for (int carrier = 0; carrier < 4; carrier++)
        word |= picked[port][carrier] & {18{port_carrier[port][carrier]}};
      port_word[port] <= word;
    end
  end

  assign port_sample = port_word;

  // --------------------------------------------------------------------------
  // Lane select
  // --------------------------------------------------------------------------

  // A pass places its jobs in whole groups of four lanes, the first window's
  // from lane 0 on port 0, so only the upper group can take port 1.

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      sample[lane] <= (lane >= LANES / 2) ? port_word[upper_port] : port_word[0];
  end

endmodule
