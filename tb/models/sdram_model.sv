// ============================================================================
// sdram_model.sv : Behavioural 256 Mbit x16 SDR SDRAM with timing checks
// ============================================================================

module sdram_model #(
  // assumed part figures, nanoseconds
  parameter real POWER_UP_NS      = 100_000.0,
  parameter real T_RCD_NS         = 18.0,
  parameter real T_RP_NS          = 18.0,
  parameter real T_RAS_NS         = 42.0,
  parameter real T_RC_NS          = 66.0,
  parameter real T_RFC_NS         = 66.0,
  parameter real T_WR_NS          = 15.0,
  parameter int  T_MRD_CYCLES     = 2,
  parameter real T_AC_NS          = 5.4,
  parameter real T_OH_NS          = 2.7,
  parameter real T_LZ_NS          = 1.0,
  parameter real T_HZ_NS          = 5.4,
  parameter real T_IS_NS          = 1.5,
  parameter real T_IH_NS          = 0.8,
  parameter real REFRESH_NS       = 7_812.5,
  // refreshes that may be owed at any time, counted from the end of
  // initialization
  parameter int  REFRESH_POSTPONE = 8
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  inout  wire  [15:0] dq,
  // high while the controller side drives DQ, given by the board model
  // because a two-state simulator cannot see a floating bus
  input  logic        host_drive
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real NEVER   = -1.0e9;
  localparam real EPSILON = 0.001;

  typedef enum logic [2:0] {
    POWER_WAIT,
    NEED_PRECHARGE,
    NEED_REFRESH,
    READY
  } init_state_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [15:0]    memory [bit [23:0]];

  init_state_t    init_state = POWER_WAIT;
  int             init_refreshes;
  int             cas_latency;
  int             edge_count;
  int             mode_edge = -1000;
  int             errors;

  realtime        first_edge = NEVER;
  realtime        last_edge  = NEVER;
  realtime        last_input_change;
  bit             command_sampled;

  bit             bank_open     [4];
  logic [12:0]    bank_row      [4];
  realtime        bank_active   [4] = '{4{NEVER}};
  realtime        bank_precharge[4] = '{4{NEVER}};
  realtime        bank_write    [4] = '{4{NEVER}};
  realtime        last_refresh = NEVER;
  realtime        init_end;

  bit             burst_on;
  bit             burst_write;
  bit             burst_wrapped;
  logic [1:0]     burst_bank;
  logic [8:0]     burst_column;

  // read words by the edge from which they are driven
  bit             out_valid [8];
  logic [15:0]    out_word  [8];
  bit             out_driving;
  logic           drive_on;
  logic [15:0]    drive_value;

  // figures read by the testbench
  int             refresh_count;
  realtime        max_refresh_gap;
  realtime        max_refresh_lag;

  assign dq = drive_on ? drive_value : 16'hzzzz;

  function automatic void fail(input string message);
    $display("ERROR sdram_model at %0.1f ns, clock edge %0d: %s", $realtime, edge_count, message);
    errors++;
  endfunction

  function automatic void need(input realtime since, input real figure, input string rule);
    if ($realtime - since < figure - EPSILON)
      fail($sformatf("%s violated, %0.2f ns after the earlier command, %0.2f ns needed",
                     rule, $realtime - since, figure));
  endfunction

  // --------------------------------------------------------------------------
  // Input setup and hold
  // --------------------------------------------------------------------------

  always @(cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm) begin
    if (command_sampled && $realtime - last_edge < T_IH_NS - EPSILON)
      fail($sformatf("tIH violated, command pins changed %0.2f ns after the clock",
                     $realtime - last_edge));
    last_input_change = $realtime;
  end

  always @(drive_on, host_drive)
    if (drive_on && host_drive)
      fail("DQ driven by the controller while the SDRAM drives read data");

  // --------------------------------------------------------------------------
  // Clock edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [3:0] command;
    bit         any_open;
    realtime    latest_precharge;
    realtime    latest_active;

    if (first_edge == NEVER)
      first_edge = $realtime;
    edge_count++;
    command = cke ? {cs_n, ras_n, cas_n, we_n} : 4'b1111;

    // Setup of every pin in use
    if ($realtime - last_input_change < T_IS_NS - EPSILON)
      fail($sformatf("tIS violated, command pins changed %0.2f ns before the clock",
                     $realtime - last_input_change));

    any_open         = 1'b0;
    latest_precharge = NEVER;
    latest_active    = NEVER;
    for (int b = 0; b < 4; b++) begin
      any_open = any_open || bank_open[b];
      if (bank_precharge[b] > latest_precharge) latest_precharge = bank_precharge[b];
      if (bank_active[b] > latest_active)       latest_active    = bank_active[b];
    end

    // Refresh schedule
    if (init_state == READY
        && $realtime - init_end > (refresh_count + REFRESH_POSTPONE + 1) * REFRESH_NS + EPSILON)
      fail($sformatf("refresh overdue, %0d refreshes in %0.1f ns, at most %0d may be owed",
                     refresh_count, $realtime - init_end, REFRESH_POSTPONE));

    // Initialization order
    if (init_state == POWER_WAIT && $realtime - first_edge >= POWER_UP_NS)
      init_state = NEED_PRECHARGE;
    if (init_state == POWER_WAIT && !command[3] && command != 4'b0111)
      fail("command before the power-up wait ended");
    if (!command[3] && command != 4'b0111 && command != 4'b0110
        && !(init_state == NEED_PRECHARGE && command == 4'b0010 && a[10])
        && !(init_state == NEED_REFRESH && (command == 4'b0010 || command == 4'b0001
                                            || command == 4'b0000 && init_refreshes >= 2))
        && init_state != READY && init_state != POWER_WAIT)
      fail("initialization order violated, PRECHARGE ALL, two AUTO REFRESH and the mode register set come first");
    if (command != 4'b1111 && command != 4'b0111 && edge_count - mode_edge < T_MRD_CYCLES)
      fail("tMRD violated, command too soon after the mode register set");

    case (command)
      // ACTIVE
      4'b0011: begin
        if (bank_open[ba])
          fail($sformatf("bank state violated, ACTIVE to bank %0d, which is open", ba));
        need(bank_active[ba],    T_RC_NS,  "tRC");
        need(bank_precharge[ba], T_RP_NS,  "tRP");
        need(last_refresh,       T_RFC_NS, "tRFC");
        bank_open[ba]   = 1'b1;
        bank_row[ba]    = a;
        bank_active[ba] = $realtime;
      end

      // READ and WRITE
      4'b0101, 4'b0100: begin
        if (!bank_open[ba] || a[10])
          fail($sformatf("bank state violated, READ or WRITE to bank %0d, closed or with auto precharge", ba));
        need(bank_active[ba], T_RCD_NS, "tRCD");
        burst_on      = 1'b1;
        burst_write   = !we_n;
        burst_wrapped = 1'b0;
        burst_bank    = ba;
        burst_column  = a[8:0];
      end

      // BURST TERMINATE
      4'b0110:
        burst_on = 1'b0;

      // PRECHARGE
      4'b0010: begin
        if (init_state == NEED_PRECHARGE && a[10])
          init_state = NEED_REFRESH;
        for (int b = 0; b < 4; b++)
          if ((a[10] || ba == 2'(b)) && bank_open[b]) begin
            need(bank_active[b], T_RAS_NS, "tRAS");
            need(bank_write[b],  T_WR_NS,  "tWR");
            bank_open[b]      = 1'b0;
            bank_precharge[b] = $realtime;
          end else if (a[10] || ba == 2'(b)) begin
            bank_precharge[b] = $realtime;
          end
        if (burst_on && (a[10] || ba == burst_bank))
          burst_on = 1'b0;
      end

      // AUTO REFRESH
      4'b0001: begin
        if (any_open || burst_on)
          fail("bank state violated, AUTO REFRESH with a bank open");
        need(latest_precharge, T_RP_NS,  "tRP");
        need(latest_active,    T_RC_NS,  "tRC");
        need(last_refresh,     T_RFC_NS, "tRFC");
        if (init_state == READY) begin
          refresh_count++;
          if (last_refresh != NEVER && $realtime - last_refresh > max_refresh_gap)
            max_refresh_gap = $realtime - last_refresh;
          if ($realtime - init_end - refresh_count * REFRESH_NS > max_refresh_lag)
            max_refresh_lag = $realtime - init_end - refresh_count * REFRESH_NS;
        end else begin
          init_refreshes++;
        end
        last_refresh = $realtime;
      end

      // LOAD MODE REGISTER
      4'b0000: begin
        if (any_open || burst_on)
          fail("bank state violated, mode register set with a bank open");
        need(latest_precharge, T_RP_NS,  "tRP");
        need(last_refresh,     T_RFC_NS, "tRFC");
        // full page, sequential, CL 2 or 3, burst writes, reserved bits 0
        if (a[2:0] != 3'b111 || a[3] || a[6:4] < 3'd2 || a[6:4] > 3'd3 || a[12:7] != '0 || ba != '0)
          fail($sformatf("mode register setting %h not supported, full page, sequential, CL 2 or 3 and burst writes needed",
                         {ba, a}));
        cas_latency = int'(a[6:4]);
        mode_edge   = edge_count;
        if (init_state != READY) begin
          init_state    = READY;
          init_end      = $realtime;
          refresh_count = 0;
        end
      end

      default: ;
    endcase

    // Burst word of this edge
    command_sampled = 1'b1;
    if (burst_on) begin
      if (burst_wrapped)
        fail("full-page burst ran past the end of the row, it was not stopped");
      if (burst_write) begin
        if (!host_drive && dqm != 2'b11)
          fail("write burst word with DQ not driven, the burst was not stopped");
        begin
          logic [23:0] key;
          logic [15:0] word;
          key  = {burst_bank, bank_row[burst_bank], burst_column};
          word = memory.exists(key) ? memory[key] : 16'h0000;
          if (!dqm[0]) word[7:0]  = dq[7:0];
          if (!dqm[1]) word[15:8] = dq[15:8];
          memory[key]            = word;
          bank_write[burst_bank] = $realtime;
        end
      end else begin
        logic [23:0] key;
        key = {burst_bank, bank_row[burst_bank], burst_column};
        out_valid[(edge_count + cas_latency - 1) % 8] = 1'b1;
        out_word [(edge_count + cas_latency - 1) % 8] = memory.exists(key) ? memory[key] : ~key[15:0];
      end
      burst_column++;
      if (burst_column == 9'd0)
        burst_wrapped = 1'b1;
    end

    // Read data, valid from tAC after this edge, the word before held for tOH
    begin
      automatic int          slot;
      automatic bit          valid;
      automatic logic [15:0] word;
      slot  = edge_count % 8;
      valid = out_valid[slot];
      word  = out_word[slot];
      out_valid[slot] = 1'b0;
      if (valid && out_driving)
        fork
          begin
            #(T_OH_NS) drive_value = word ^ 16'h5a5a;
            #(T_AC_NS - T_OH_NS) drive_value = word;
          end
        join_none
      else if (valid)
        fork
          begin
            #(T_LZ_NS) begin drive_on = 1'b1; drive_value = ~word; end
            #(T_AC_NS - T_LZ_NS) drive_value = word;
          end
        join_none
      else if (out_driving)
        fork
          begin
            #(T_OH_NS) drive_value = ~drive_value;
            #(T_HZ_NS - T_OH_NS) drive_on = 1'b0;
          end
        join_none
      out_driving = valid;
    end

    last_edge = $realtime;
    if (errors != 0)
      $fatal(1, "sdram_model: %0d timing or protocol errors", errors);
  end

  initial begin
    drive_on    = 1'b0;
    drive_value = '0;
  end

endmodule
