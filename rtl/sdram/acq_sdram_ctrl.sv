// ============================================================================
// acq_sdram_ctrl.sv : SDR SDRAM controller, close-page full-page bursts
// ============================================================================

module acq_sdram_ctrl #(
  parameter int CLOCK_PERIOD_PS = 10_000,
  parameter int CAS_LATENCY     = 3,
  // decision of a read to its first word in the DQ input register
  parameter int CAPTURE_DELAY   = CAS_LATENCY + 3,

  // assumed part figures, picoseconds
  parameter int POWER_UP_PS     = 200_000_000,
  parameter int T_RCD_PS        = 18_000,
  parameter int T_RP_PS         = 18_000,
  parameter int T_RAS_PS        = 42_000,
  parameter int T_RC_PS         = 66_000,
  parameter int T_RFC_PS        = 66_000,
  parameter int T_WR_PS         = 15_000,
  parameter int T_MRD_CYCLES    = 2,
  parameter int REFRESH_PS      = 7_812_500
) (
  input  logic        clk,
  input  logic        rst,
  output logic        init_done,

  // Commands
  input  logic        command_valid,
  output logic        command_ready,
  input  logic        command_write,
  input  logic [23:0] command_address,
  input  logic [9:0]  command_length,

  // Write data and mask, taken in every cycle with write_ready high
  output logic        write_ready,
  input  logic [15:0] write_data,
  input  logic        write_mask,

  // Read data
  output logic        read_valid,
  output logic [15:0] read_data,

  // I/O cells
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [1:0]  sdram_dqm,
  output logic [15:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [15:0] sdram_dq_in
);

  function automatic int cycles(input int picoseconds);
    return (picoseconds + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
  endfunction

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  localparam int POWER_UP  = cycles(POWER_UP_PS);
  localparam int T_RCD     = cycles(T_RCD_PS);
  localparam int T_RP      = cycles(T_RP_PS);
  localparam int T_RFC     = cycles(T_RFC_PS);
  localparam int T_WR      = cycles(T_WR_PS);
  // ACTIVE to PRECHARGE, so that the next ACTIVE also meets tRC
  localparam int T_OPEN    = larger(cycles(T_RAS_PS), cycles(T_RC_PS) - T_RP);
  localparam int REFRESH   = REFRESH_PS / CLOCK_PERIOD_PS;

  // The power-up wait has its own counter, so the command timer is only as
  // wide as the longest command spacing and its zero test stays short.
  localparam int POWER_UP_BITS = $clog2(POWER_UP + 1);
  localparam int TIMER_BITS    = $clog2(larger(larger(T_RP, T_RFC),
                                                larger(larger(T_RCD, T_WR), T_MRD_CYCLES)) + 1);
  localparam int OPEN_BITS     = $clog2(T_OPEN + 1);
  localparam int REFRESH_BITS  = $clog2(REFRESH);

  // burst length full page, sequential, CL, programmed burst writes
  localparam logic [12:0] MODE_WORD = {6'b000000, 3'(CAS_LATENCY), 1'b0, 3'b111};

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_DESELECT  = 4'b1111;
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_STOP      = 4'b0110;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  typedef enum logic [2:0] {
    POWER_UP_WAIT,
    INIT_REFRESH,
    INIT_MODE,
    IDLE,
    ROW_OPEN,
    TRANSFER,
    ROW_CLOSE
  } state_t;

  state_t                   state;
  logic [POWER_UP_BITS-1:0] power_up_timer;
  logic [TIMER_BITS-1:0]    timer;
  logic [OPEN_BITS-1:0]     open_timer;
  logic                     init_refresh_last;
  logic                     burst_write;
  logic [1:0]               burst_bank;
  logic [8:0]               burst_column;
  logic [9:0]               words_left;
  logic                     power_up_done, timer_done, open_done;

  logic [REFRESH_BITS-1:0]  refresh_timer;
  logic [2:0]               refresh_debt;

  logic [3:0]               command;
  logic [12:0]              address;
  logic [1:0]               bank;
  logic                     read_issue;

  assign power_up_done = power_up_timer == '0;
  assign timer_done    = timer == '0;
  assign open_done     = open_timer == '0;

  always_ff @(posedge clk)
    if (rst)                 power_up_timer <= POWER_UP_BITS'(POWER_UP);
    else if (!power_up_done) power_up_timer <= power_up_timer - 1'b1;

  // --------------------------------------------------------------------------
  // Refresh schedule
  // --------------------------------------------------------------------------

  // One refresh falls due every interval. It is issued at the next idle
  // point, and a burst is shorter than an interval, so at most one is ever
  // owed.
  logic refresh_issued;

  always_ff @(posedge clk) begin
    if (rst || !init_done) begin
      refresh_timer <= '0;
      refresh_debt  <= '0;
    end else begin
      if (refresh_timer == REFRESH_BITS'(REFRESH - 1))
        refresh_timer <= '0;
      else
        refresh_timer <= refresh_timer + 1'b1;

      case ({refresh_timer == REFRESH_BITS'(REFRESH - 1), refresh_issued})
        2'b10:   refresh_debt <= refresh_debt + (refresh_debt != '1);
        2'b01:   refresh_debt <= refresh_debt - 1'b1;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Command sequencer
  // --------------------------------------------------------------------------

  always_comb begin
    command        = COMMAND_DESELECT;
    address        = '0;
    bank           = burst_bank;
    command_ready  = 1'b0;
    write_ready    = 1'b0;
    read_issue     = 1'b0;
    refresh_issued = 1'b0;

    case (state)
      POWER_UP_WAIT:
        if (power_up_done) begin
          command     = COMMAND_PRECHARGE;
          address[10] = 1'b1;
        end

      INIT_REFRESH:
        if (timer_done)
          command = COMMAND_REFRESH;

      INIT_MODE:
        if (timer_done) begin
          command = COMMAND_MODE;
          address = MODE_WORD;
          bank    = 2'b00;
        end

      IDLE:
        if (timer_done) begin
          if (refresh_debt != '0) begin
            command        = COMMAND_REFRESH;
            refresh_issued = 1'b1;
          end else begin
            command_ready = 1'b1;
            if (command_valid) begin
              command = COMMAND_ACTIVE;
              address = command_address[21:9];
              bank    = command_address[23:22];
            end
          end
        end

      ROW_OPEN:
        if (timer_done) begin
          command     = burst_write ? COMMAND_WRITE : COMMAND_READ;
          address     = {4'b0000, burst_column};
          write_ready = burst_write;
          read_issue  = !burst_write;
        end

      TRANSFER:
        if (words_left != '0) begin
          command     = COMMAND_NOP;
          write_ready = burst_write;
          read_issue  = !burst_write;
        end else if (!burst_write && open_done) begin
          // the precharge also ends the read burst, CL - 1 cycles before its
          // last word
          command = COMMAND_PRECHARGE;
        end else begin
          command = COMMAND_STOP;
        end

      ROW_CLOSE:
        if (timer_done && open_done)
          command = COMMAND_PRECHARGE;

      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= POWER_UP_WAIT;
      timer             <= '0;
      open_timer        <= '0;
      init_refresh_last <= 1'b0;
      init_done         <= 1'b0;
      burst_write       <= 1'b0;
      burst_bank        <= '0;
      burst_column      <= '0;
      words_left        <= '0;
    end else begin
      if (!timer_done)
        timer <= timer - 1'b1;
      if (!open_done)
        open_timer <= open_timer - 1'b1;

      case (state)
        POWER_UP_WAIT:
          if (power_up_done) begin
            timer <= TIMER_BITS'(T_RP - 1);
            state <= INIT_REFRESH;
          end

        INIT_REFRESH:
          if (timer_done) begin
            timer             <= TIMER_BITS'(T_RFC - 1);
            init_refresh_last <= 1'b1;
            if (init_refresh_last)
              state <= INIT_MODE;
          end

        INIT_MODE:
          if (timer_done) begin
            timer <= TIMER_BITS'(T_MRD_CYCLES - 1);
            state <= IDLE;
          end

        IDLE:
          if (timer_done) begin
            init_done <= 1'b1;
            if (refresh_debt != '0) begin
              timer <= TIMER_BITS'(T_RFC - 1);
            end else if (command_valid) begin
              timer        <= TIMER_BITS'(T_RCD - 1);
              open_timer   <= OPEN_BITS'(T_OPEN - 1);
              burst_write  <= command_write;
              burst_bank   <= command_address[23:22];
              burst_column <= command_address[8:0];
              words_left   <= command_length - 1'b1;
              state        <= ROW_OPEN;
            end
          end

        ROW_OPEN:
          if (timer_done)
            state <= TRANSFER;

        TRANSFER:
          if (words_left != '0) begin
            words_left <= words_left - 1'b1;
          end else if (!burst_write && open_done) begin
            timer <= TIMER_BITS'(T_RP - 1);
            state <= IDLE;
          end else begin
            // the precharge waits tWR after the last write word
            timer <= burst_write ? TIMER_BITS'(larger(T_WR - 2, 0)) : '0;
            state <= ROW_CLOSE;
          end

        ROW_CLOSE:
          if (timer_done && open_done) begin
            timer <= TIMER_BITS'(T_RP - 1);
            state <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  // These feed the I/O cell registers, so every pin moves one cycle later,
  // data and command alike. DQM moves with its word, as the write DQM
  // latency is 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      sdram_cke    <= 1'b0;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_DESELECT;
      sdram_a      <= '0;
      sdram_ba     <= '0;
      sdram_dqm    <= 2'b11;
      sdram_dq_out <= '0;
      sdram_dq_oe  <= 1'b0;
    end else begin
      sdram_cke    <= 1'b1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
      sdram_a      <= address;
      sdram_ba     <= bank;
      sdram_dqm    <= {2{!init_done || (write_ready && write_mask)}};
      sdram_dq_out <= write_data;
      sdram_dq_oe  <= write_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  logic [CAPTURE_DELAY-1:0] capture_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_pipe <= '0;
      read_valid   <= 1'b0;
    end else begin
      capture_pipe <= {capture_pipe[CAPTURE_DELAY-2:0], read_issue};
      read_valid   <= capture_pipe[CAPTURE_DELAY-1];
    end
  end

  always_ff @(posedge clk)
    read_data <= sdram_dq_in;

endmodule
