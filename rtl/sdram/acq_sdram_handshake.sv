// ============================================================================
// acq_sdram_handshake.sv : Request and acknowledge crossing with held data
// ============================================================================

module acq_sdram_handshake #(
  parameter int REQUEST_BITS = 8,
  parameter int RETURN_BITS  = 1
) (
  // source side
  input  logic                    source_clk,
  input  logic                    source_rst,
  input  logic                    send,
  input  logic [REQUEST_BITS-1:0] send_data,
  output logic                    source_idle,
  output logic                    done,
  output logic [RETURN_BITS-1:0]  done_data,

  // destination side
  input  logic                    target_clk,
  input  logic                    target_rst,
  output logic                    pending,
  output logic [REQUEST_BITS-1:0] request_data,
  input  logic                    accept,
  input  logic [RETURN_BITS-1:0]  accept_data
);

  // --------------------------------------------------------------------------
  // Source
  // --------------------------------------------------------------------------

  // The request data is loaded one cycle before the request rises and holds
  // until the acknowledge is back, so the destination may read it directly.
  logic                    request, acknowledge;
  logic                    acknowledge_meta, acknowledge_sync;
  logic                    acknowledge_seen, acknowledge_last;
  logic [REQUEST_BITS-1:0] held_request;
  logic                    launch;
  logic [RETURN_BITS-1:0]  held_return;

  // The synchronizer's last flop loads acknowledge_seen alone. Logic reads
  // only that copy, so a long hop after acknowledge_sync carries no logic
  // delay, whatever the placement.
  always_ff @(posedge source_clk)
    if (source_rst) begin
      acknowledge_meta <= 1'b0;
      acknowledge_sync <= 1'b0;
      acknowledge_seen <= 1'b0;
      acknowledge_last <= 1'b0;
    end else begin
      acknowledge_meta <= acknowledge;
      acknowledge_sync <= acknowledge_meta;
      acknowledge_seen <= acknowledge_sync;
      acknowledge_last <= acknowledge_seen;
    end

  always_ff @(posedge source_clk)
    if (source_rst) begin
      launch  <= 1'b0;
      request <= 1'b0;
    end else begin
      launch <= send && source_idle;
      if (launch)
        request <= 1'b1;
      else if (acknowledge_seen)
        request <= 1'b0;
    end

  always_ff @(posedge source_clk)
    if (send && source_idle)
      held_request <= send_data;

  assign source_idle = !launch && !request && !acknowledge_seen && !acknowledge_last;
  assign done        = acknowledge_seen && !acknowledge_last;
  assign done_data   = held_return;

  // --------------------------------------------------------------------------
  // Destination
  // --------------------------------------------------------------------------

  // The acknowledge crosses from a copy one cycle later, so the flop that
  // the destination's own logic reads is not drawn towards the source side.
  // The request is likewise read only from request_seen, the single load of
  // the synchronizer's last flop.
  logic request_meta, request_sync, request_seen, acknowledge_local;

  always_ff @(posedge target_clk)
    if (target_rst) begin
      request_meta      <= 1'b0;
      request_sync      <= 1'b0;
      request_seen      <= 1'b0;
      acknowledge_local <= 1'b0;
      acknowledge       <= 1'b0;
    end else begin
      request_meta <= request;
      request_sync <= request_meta;
      request_seen <= request_sync;
      acknowledge  <= acknowledge_local;
      if (accept && pending)
        acknowledge_local <= 1'b1;
      else if (!request_seen)
        acknowledge_local <= 1'b0;
    end

  always_ff @(posedge target_clk)
    if (accept && pending)
      held_return <= accept_data;

  assign pending      = request_seen && !acknowledge_local;
  assign request_data = held_request;

endmodule
