// ============================================================================
// acq_hdr_crossbar.sv : Window buffer ports and lane select, three stages
// ============================================================================

module acq_hdr_crossbar
  import acq_pkg::*;
(
  input  logic                        clk,

  input  logic [3:0][5:0][17:0]       read_data,
  input  logic [1:0][2:0]             port_buffer,
  input  logic [1:0][1:0]             port_carrier,
  input  logic [LANES-1:0]            lane_port,

  output logic [1:0][17:0]            port_sample,
  output logic [LANES-1:0][17:0]      sample
);

  // --------------------------------------------------------------------------
  // Buffer select, one 6:1 per port and carrier
  // --------------------------------------------------------------------------

  localparam int PORTS = 2;

  logic [PORTS-1:0][3:0][17:0] picked;

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        case (port_buffer[port])
          3'd1:    picked[port][carrier] <= read_data[carrier][1];
          3'd2:    picked[port][carrier] <= read_data[carrier][2];
          3'd3:    picked[port][carrier] <= read_data[carrier][3];
          3'd4:    picked[port][carrier] <= read_data[carrier][4];
          3'd5:    picked[port][carrier] <= read_data[carrier][5];
          default: picked[port][carrier] <= read_data[carrier][0];
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Carrier select
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][17:0] port_word;

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++)
      port_word[port] <= picked[port][port_carrier[port]];
  end

  assign port_sample = port_word;

  // --------------------------------------------------------------------------
  // Lane select
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      sample[lane] <= port_word[lane_port[lane]];
  end

endmodule
