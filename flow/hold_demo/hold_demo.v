// ============================================================================
// hold_demo.v : Shift register across a clock delayed by LUTs
// ============================================================================

module hold_demo (
  input  wire clock,
  input  wire data,
  output reg  result
);

  wire [8:0] clock_chain;
  wire       late_clock;
  reg        first;
  reg        second;
  reg        late;

  // delay chain
  assign clock_chain[0] = clock;
  assign late_clock     = clock_chain[8];

  genvar stage;
  generate
    for (stage = 0; stage < 8; stage = stage + 1) begin : delay
      (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
        .A(clock_chain[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clock_chain[stage + 1]));
    end
  endgenerate

  // shift register
  // nextpnr-ecp5 0.11.1 relates late_clock to clock by the LUT cell delays
  // alone and takes late_clock as early by that much. It therefore reports
  // hold on the path from late to result, which is safe in the device, and
  // misses the path from second to late, which is not. The demo only needs
  // the report to fire.
  always @(posedge clock)      first  <= data;
  always @(posedge clock)      second <= first;
  always @(posedge late_clock) late   <= second;
  always @(posedge clock)      result <= late;

endmodule
