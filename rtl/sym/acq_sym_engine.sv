// ============================================================================
// acq_sym_engine.sv : Shared derotator, phase detector and loop gains
// ============================================================================

module acq_sym_engine
  import acq_pkg::*;
  import acq_sym_pkg::*;
(
  input  logic                clk,

  input  logic                request_valid,
  input  logic                request_estimate,
  input  logic [1:0]          request_carrier,
  input  logic [2:0]          request_tag,
  input  logic [17:0]         request_sample,
  input  logic [31:0]         request_phase,
  input  logic [9:0]          request_index,
  input  logic [5:0]          request_code,
  input  logic                request_update,
  input  logic                request_pilot,
  input  logic                request_decided,
  input  logic [2:0]          request_gear,

  output logic                result_valid,
  output logic                result_estimate,
  output logic [1:0]          result_carrier,
  output logic [2:0]          result_tag,
  output logic [11:0]         result_y_i,
  output logic [11:0]         result_y_q,
  output logic [12:0]         result_real,
  output logic [12:0]         result_imag,
  output logic [31:0]         result_phase_step,
  output logic [31:0]         result_frequency_step
);

  localparam int LATENCY = 8;

  // --------------------------------------------------------------------------
  // Request fields along the pipeline
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       estimate;
    logic [1:0] carrier;
    logic [2:0] tag;
    logic [1:0] turn;
    logic [5:0] code;
    logic       update;
    logic       pilot;
    logic       decided;
    logic [2:0] gear;
  } info_t;

  logic [LATENCY-1:0] valid;
  info_t              info [LATENCY];

  always_ff @(posedge clk) begin
    valid   <= {valid[LATENCY-2:0], request_valid};
    info[0] <= '{estimate: request_estimate, carrier: request_carrier, tag: request_tag,
                 turn: request_index[1:0], code: request_code, update: request_update,
                 pilot: request_pilot, decided: request_decided, gear: request_gear};
    for (int s = 1; s < LATENCY; s++)
      info[s] <= info[s-1];
  end

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  // k = rnd(phi, 22) mod 1024
  logic [9:0]         mix_address;
  logic [9:0]         code_address;
  logic signed [8:0]  a_i, a_q, b_i, b_q;
  logic [31:0]        mix_word;
  logic [35:0]        code_word;

  always_ff @(posedge clk) begin
    mix_address  <= request_phase[31:22] + 10'(request_phase[21]);
    code_address <= request_index;
    a_i          <= request_sample[17:9];
    a_q          <= request_sample[8:0];
    b_i          <= a_i;
    b_q          <= a_q;
  end

  acq_mix_rom mix_rom (
    .clk  (clk),
    .addr (mix_address),
    .data (mix_word)
  );

  acq_code_rom code_rom (
    .clk  (clk),
    .addr (code_address),
    .data (code_word)
  );

  // --------------------------------------------------------------------------
  // Derotation
  // --------------------------------------------------------------------------

  logic signed [8:0]  m_i, m_q;
  logic signed [15:0] m_cos, m_sin;
  logic               negative;
  logic [35:0]        code_held;
  logic [5:0]         code_index;
  logic               code_pilot;
  logic signed [24:0] p_ic, p_qs, p_qc, p_is;
  logic signed [25:0] sum_i, sum_q;
  logic signed [11:0] y_i, y_q;

  function automatic logic signed [11:0] sat12(input logic signed [25:0] value);
    logic signed [25:0] shifted;
    shifted = value >>> MIX_SHIFT;
    if (shifted > 26'sd2047)
      return 12'sh7ff;
    else if (shifted < -26'sd2048)
      return 12'sh800;
    else
      return shifted[11:0];
  endfunction

  always_ff @(posedge clk) begin
    m_i      <= b_i;
    m_q      <= b_q;
    m_cos    <= mix_word[31:16];
    m_sin    <= mix_word[15:0];
    code_held  <= code_word;
    code_index <= info[1].code;
    code_pilot <= info[1].pilot;
    negative   <= code_pilot ? 1'b0 : code_held[code_index];

    p_ic <= m_i * m_cos;
    p_qs <= m_q * m_sin;
    p_qc <= m_q * m_cos;
    p_is <= m_i * m_sin;

    sum_i <= 26'(p_ic) + 26'(p_qs) + 26'sd4096;
    sum_q <= 26'(p_qc) - 26'(p_is) + 26'sd4096;

    y_i <= sat12(sum_i);
    y_q <= sat12(sum_q);
  end

  // --------------------------------------------------------------------------
  // Correlation with the known symbol b j^turn
  // --------------------------------------------------------------------------

  logic        negative_d, negative_e;
  logic        decision_negative;
  logic [12:0] c_real, c_imag;
  logic [11:0] hold_i, hold_q;

  // Decided payload symbol: b is -1 when Re(y conj(j^turn)) < 0, read from
  // the sums, whose sign the saturation keeps, and handed to the correlation
  // stage below as a code bit. A zero real part decides +1.
  always_comb
    case (info[4].turn)
      2'd0:    decision_negative = sum_i[25];
      2'd1:    decision_negative = sum_q[25];
      2'd2:    decision_negative = !sum_i[25] && |sum_i[24:MIX_SHIFT];
      default: decision_negative = !sum_q[25] && |sum_q[24:MIX_SHIFT];
    endcase

  always_ff @(posedge clk) begin
    negative_d <= negative;
    negative_e <= info[4].decided ? decision_negative : negative_d;
  end

  // The rotation by j^turn and the code sign share one negation per part,
  // which is exact because a 12-bit value never overflows 13 bits.
  always_ff @(posedge clk) begin
    logic signed [12:0] real_part, imag_part;
    logic               real_flip, imag_flip;
    case (info[5].pilot ? 2'd0 : info[5].turn)
      2'd0:    begin real_part = 13'(y_i); imag_part = 13'(y_q); real_flip = 1'b0; imag_flip = 1'b0; end
      2'd1:    begin real_part = 13'(y_q); imag_part = 13'(y_i); real_flip = 1'b0; imag_flip = 1'b1; end
      2'd2:    begin real_part = 13'(y_i); imag_part = 13'(y_q); real_flip = 1'b1; imag_flip = 1'b1; end
      default: begin real_part = 13'(y_q); imag_part = 13'(y_i); real_flip = 1'b1; imag_flip = 1'b0; end
    endcase
    c_real <= (real_flip ^ negative_e) ? -real_part : real_part;
    c_imag <= (imag_flip ^ negative_e) ? -imag_part : imag_part;
    hold_i <= y_i;
    hold_q <= y_q;
  end

  // --------------------------------------------------------------------------
  // Gains
  // --------------------------------------------------------------------------

  logic signed [31:0] error;

  assign error = info[6].update ? 32'(signed'(c_imag)) : '0;

  always_ff @(posedge clk) begin
    result_phase_step     <= '0;
    result_frequency_step <= '0;
    for (int g = 0; g < GEARS; g++)
      if (info[6].gear == 3'(g)) begin
        result_phase_step     <= error <<< GEAR_PHASE_SHIFT[g];
        result_frequency_step <= error <<< GEAR_FREQUENCY_SHIFT[g];
      end
    result_real <= c_real;
    result_imag <= c_imag;
    result_y_i  <= hold_i;
    result_y_q  <= hold_q;
  end

  assign result_valid    = valid[LATENCY-1];
  assign result_estimate = info[LATENCY-1].estimate;
  assign result_carrier  = info[LATENCY-1].carrier;
  assign result_tag      = info[LATENCY-1].tag;

endmodule
