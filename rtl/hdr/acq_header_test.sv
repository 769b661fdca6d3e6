// ============================================================================
// acq_header_test.sv : Header test scheduler, lanes and decision
// ============================================================================

module acq_header_test
  import acq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  epoch_restart,

  // window complete events
  input  logic [3:0]            done_valid,
  input  logic [3:0][2:0]       done_buffer,
  input  logic [3:0][47:0]      done_tag_last,
  input  logic [3:0][47:0]      done_first,
  input  logic [3:0][23:0]      done_omega,
  input  logic [3:0][15:0]      done_theta,
  input  logic [3:0][35:0]      done_metric,
  input  logic [3:0][26:0]      done_energy,
  input  logic [3:0]            done_protected,
  input  logic [3:0][7:0]       done_epoch,
  input  logic [3:0]            done_replayed,

  // buffer release
  input  logic [3:0]            release_valid,
  input  logic [3:0][2:0]       release_buffer,

  // lane read port
  output logic [9:0]            read_symbol,
  input  logic [3:0][5:0][17:0] read_data,

  // decision return
  output logic [3:0]            result_valid,
  output logic [3:0][2:0]       result_buffer,
  output logic [3:0]            result_lock,
  output logic [3:0][5:0]       result_code,

  // configuration
  input  logic [5:0]            num_codewords,
  input  logic [3:0]            dump_log2,
  input  logic [23:0]           bin_spacing,
  input  logic [15:0]           hdr_threshold,

  // decision words
  output logic                  word_valid,
  input  logic                  word_ready,
  output logic [247:0]          word_bytes,

  // counters
  output logic [3:0][31:0]      locks,
  output logic [3:0][31:0]      rejects
);

  localparam int WINDOWS     = 32;
  localparam int TAG_BITS    = 13;
  localparam int METRIC_BITS = 43;
  localparam int BEST_BITS   = METRIC_BITS + 8;

  // A complete window is decided under its own epoch, so the restart needs
  // no action.
  logic unused_inputs;

  assign unused_inputs = epoch_restart;

  typedef enum logic [1:0] {
    WINDOW_FREE,
    WINDOW_QUEUED,
    WINDOW_DECIDING
  } window_state_t;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // A window keeps the settings present when its first job is placed, for
  // all its jobs and its decision, so the registers can change while
  // windows are queued.

  typedef struct packed {
    logic [5:0]  codewords;
    logic [3:0]  dump_log2;
    logic [23:0] spacing;
    logic [15:0] threshold;
  } header_config_t;

  header_config_t live_config;

  always_ff @(posedge clk)
    live_config <= '{num_codewords, dump_log2, bin_spacing, hdr_threshold};

  // --------------------------------------------------------------------------
  // Window events
  // --------------------------------------------------------------------------

  // Each carrier's event waits in its own register for the single write port
  // of the window tables. A carrier's events come at least eight cycles
  // apart, so a held event is never overwritten before it is written.

  logic [3:0]        held_valid;
  logic [3:0][2:0]   held_buffer;
  logic [3:0][47:0]  held_tag_last;
  logic [3:0][47:0]  held_first;
  logic [3:0][23:0]  held_omega;
  logic [3:0][15:0]  held_theta;
  logic [3:0][31:0]  held_metric;
  logic [3:0][26:0]  held_energy;
  logic [3:0]        held_protected;
  logic [3:0][7:0]   held_epoch;
  logic [3:0]        held_replayed;

  logic [1:0]        pick_carrier;
  logic              ingest;
  logic [3:0][1:0]   ingest_carrier;
  logic [4:0]        ingest_window;

  always_comb begin
    pick_carrier = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (held_valid[c])
        pick_carrier = 2'(c);
  end

  // The carrier select of the held fields reached 562 LUTs beside the table
  // RAMs. Each group of fields takes its own kept copy of the carrier part of
  // ingest_window, loaded from the same pick, so each equals it in every cycle.
  for (genvar group = 0; group < 4; group++) begin : g_ingest
    always_ff @(posedge clk)
      ingest_carrier[group] <= pick_carrier;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (done_valid[c]) begin
        held_buffer[c]    <= done_buffer[c];
        held_tag_last[c]  <= done_tag_last[c];
        held_first[c]     <= done_first[c];
        held_omega[c]     <= done_omega[c];
        held_theta[c]     <= done_theta[c];
        held_metric[c]    <= done_metric[c][35:4];
        held_energy[c]    <= done_energy[c];
        held_protected[c] <= done_protected[c];
        held_epoch[c]     <= done_epoch[c];
        held_replayed[c]  <= done_replayed[c];
      end
    end

    ingest_window  <= {pick_carrier, held_buffer[pick_carrier]};

    if (rst) begin
      held_valid <= '0;
      ingest     <= 1'b0;
    end else begin
      ingest <= |held_valid;
      for (int c = 0; c < 4; c++) begin
        if (done_valid[c])
          held_valid[c] <= 1'b1;
        else if (pick_carrier == 2'(c))
          held_valid[c] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window tables
  // --------------------------------------------------------------------------

  logic [4:0]   scan_address;
  logic [4:0]   found_window;
  logic [4:0]   best_address;
  logic [4:0]   launch_window;

  logic [47:0]  tag_read;
  logic [4:0]   tag_address;
  logic [47:0]  tag_early;
  logic         tag_bypass;
  logic [47:0]  tag_bypass_data;
  logic [23:0]  omega_read;
  logic [156:0] record_read;
  logic [BEST_BITS-1:0] best_read;

  logic         best_write;
  logic [4:0]   best_write_window;
  logic [BEST_BITS-1:0] best_write_data;

  // A read that meets a write to its own entry returns an undefined word on
  // the block RAMs. Every such read is discarded, which the checks at the end
  // of the file confirm for each table, so the tables skip the bypass logic.

  (* ram_style = "block", no_rw_check *) logic [47:0]  tag_table    [WINDOWS];
  (* ram_style = "block", no_rw_check *) logic [23:0]  omega_table  [WINDOWS];
  (* ram_style = "block", no_rw_check *) logic [156:0] record_table [WINDOWS];
  (* ram_style = "block", no_rw_check *) logic [BEST_BITS-1:0] best_table [WINDOWS];

  always_ff @(posedge clk) begin
    if (ingest) begin
      tag_table[ingest_window]    <= held_tag_last[ingest_carrier[0]];
      omega_table[ingest_window]  <= held_omega[ingest_carrier[1]];
      record_table[ingest_window] <= {held_first[ingest_carrier[1]],
                                      held_omega[ingest_carrier[1]],
                                      held_theta[ingest_carrier[2]],
                                      held_metric[ingest_carrier[2]],
                                      held_energy[ingest_carrier[3]],
                                      held_protected[ingest_carrier[3]],
                                      held_replayed[ingest_carrier[3]],
                                      held_epoch[ingest_carrier[3]]};
    end
    tag_early   <= tag_table[tag_address];
    omega_read  <= omega_table[found_window];
    record_read <= record_table[launch_window];
  end

  always_ff @(posedge clk) begin
    if (best_write)
      best_table[best_write_window] <= best_write_data;
    best_read <= best_table[best_address];
  end

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  // Entries 6 and 7 of each carrier have no buffer and stay free.

  window_state_t window_state [WINDOWS];
  logic [4:0]    issued       [WINDOWS];
  logic [4:0]    collected    [WINDOWS];
  logic [1:0]    generation   [WINDOWS];
  logic          has_best     [WINDOWS];
  logic          available    [WINDOWS];
  logic          has_jobs     [WINDOWS];
  logic          issue_free   [WINDOWS];
  logic [4:0]    window_jobs  [WINDOWS];
  logic          config_write;
  logic [4:0]    config_jobs;

  logic          assign_job;
  logic          assign_more;
  logic [4:0]    assign_next;
  logic          collect_job;
  logic [4:0]    collect_window;
  logic [4:0]    collect_count;
  logic [4:0]    collect_jobs;
  logic          collect_best;
  logic          collect_complete;
  logic          finish;
  logic [4:0]    finish_window;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    if (w % 8 < 6) begin : g_buffer
      logic released;

      always_comb begin
        released = 1'b0;
        for (int c = 0; c < 4; c++)
          if (release_valid[c] && {2'(c), release_buffer[c]} == 5'(w))
            released = 1'b1;
      end

      // Whether jobs are left is kept as a flag beside the counts, which keeps
      // the compare off the planner's pick path. A job placed on the window
      // leaves jobs exactly when the planner's shared compare says so, and a
      // new window or its first pick leaves no job issued.
      always_ff @(posedge clk) begin
        if (ingest && ingest_window == 5'(w)) begin
          has_jobs[w]   <= 1'b1;
          issue_free[w] <= 1'b1;
        end else if (assign_job && found_window == 5'(w)) begin
          has_jobs[w]   <= assign_more;
          issue_free[w] <= 1'b0;
        end else if (config_write && found_window == 5'(w)) begin
          has_jobs[w]   <= 1'b1;
        end
      end

      assign available[w] = (window_state[w] == WINDOW_QUEUED) && has_jobs[w];

      always_ff @(posedge clk) begin
        if (rst) begin
          window_state[w] <= WINDOW_FREE;
          generation[w]   <= '0;
        end else if (released) begin
          window_state[w] <= WINDOW_FREE;
        end else if (ingest && ingest_window == 5'(w)) begin
          window_state[w] <= WINDOW_QUEUED;
          generation[w]   <= generation[w] + 2'd1;
        end else if (collect_job && collect_complete && collect_window == 5'(w) &&
                     window_state[w] == WINDOW_QUEUED) begin
          window_state[w] <= WINDOW_DECIDING;
        end else if (finish && finish_window == 5'(w) && window_state[w] == WINDOW_DECIDING) begin
          window_state[w] <= WINDOW_FREE;
        end
      end

      always_ff @(posedge clk) begin
        if (ingest && ingest_window == 5'(w)) begin
          issued[w]    <= '0;
          collected[w] <= '0;
          has_best[w]  <= 1'b0;
        end else begin
          if (config_write && found_window == 5'(w))
            window_jobs[w] <= config_jobs;
          if (assign_job && found_window == 5'(w))
            issued[w] <= assign_next + 5'd1;
          if (collect_job && collect_window == 5'(w)) begin
            collected[w] <= collect_count + 5'd1;
            if (collect_best)
              has_best[w] <= 1'b1;
          end
        end
      end
    end else begin : g_none
      assign window_state[w] = WINDOW_FREE;
      assign issued[w]       = '0;
      assign collected[w]    = '0;
      assign generation[w]   = '0;
      assign has_best[w]     = 1'b0;
      assign available[w]    = 1'b0;
      assign has_jobs[w]     = 1'b0;
      assign issue_free[w]   = 1'b1;
      assign window_jobs[w]  = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Job planner
  // --------------------------------------------------------------------------

  // The next pass is planned while the current one runs. The scan picks the
  // queued window with jobs left and the lowest (tag, carrier), and job j of
  // a window is bin j mod 4 of group j / 4.
  //
  // A pass can read only two windows, one per crossbar port. Windows and
  // passes hold multiples of four jobs, so two are always enough as long as
  // jobs are placed in whole groups. For that reason a window released during
  // its placement is taken out of the plan again, and a pass never starts in
  // the middle of a placement.

  typedef enum logic [2:0] {
    PLAN_SCAN,
    PLAN_PICK,
    PLAN_PREPARE,
    PLAN_ASSIGN,
    PLAN_WAIT,
    PLAN_FULL
  } plan_state_t;

  plan_state_t      plan_state;
  logic [5:0]       scan_index;
  logic             scan_check;
  logic [4:0]       scan_check_window;
  logic             scan_check_available;
  logic             found;
  logic [47:0]      found_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]      tag_lead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             found_gone;
  logic             found_released;
  logic             rescan;
  logic             commit;

  logic [3:0]       plan_count;
  logic [1:0]       plan_ports;
  logic [4:0]       plan_port_window [2];
  logic             assign_port;
  logic [3:0]       assign_base_count;
  logic [1:0]       assign_generation;

  logic [LANES-1:0] slot_live;
  logic [LANES-1:0] slot_port;
  logic [4:0]       slot_window     [LANES];
  logic [1:0]       slot_generation [LANES];
  logic [1:0]       slot_bin        [LANES];
  logic [2:0]       slot_group      [LANES];
  logic [23:0]      slot_omega      [LANES];
  logic [3:0]       slot_dump_log2  [LANES];
  logic [5:0]       slot_codewords  [LANES];

  logic             assign_first;
  logic [4:0]       assign_jobs;
  logic [3:0]       assign_dump_log2;
  logic [5:0]       assign_codewords;
  logic [23:0]      assign_offset [4];
  logic signed [26:0] spacing_1;
  logic signed [26:0] spacing_3;

  logic             running;
  logic             start_idle;
  logic             pass_end;
  logic [LANES-1:0] job_live;
  logic [LANES-1:0] job_port;
  logic [4:0]       pass_port_window [2];
  logic [1:0]       pass_port_live;
  logic [4:0]       job_window     [LANES];
  logic [1:0]       job_generation [LANES];
  logic [1:0]       job_bin        [LANES];
  logic [2:0]       job_group      [LANES];
  logic [23:0]      job_omega      [LANES];
  logic [3:0]       job_dump_log2  [LANES];
  logic [5:0]       job_codewords  [LANES];
  logic [LANES-1:0] slot_released;
  logic [LANES-1:0] job_released;

  always_comb begin
    found_released = 1'b0;
    for (int c = 0; c < 4; c++)
      if (release_valid[c] && {2'(c), release_buffer[c]} == found_window)
        found_released = 1'b1;
  end

  assign scan_address = scan_index[4:0];

  // The tag table is read a cycle ahead of the scan and its output
  // registered, because the tag compare is too long for the block RAM
  // clock-to-output. The scan address after the current one is known: the
  // next in a running scan, else 0, where every scan starts. A tag written in
  // the cycle of its read is taken from the write instead.
  assign tag_address = (plan_state == PLAN_SCAN && !commit && !rst) ? scan_address + 5'd1 : 5'd0;

  always_ff @(posedge clk) begin
    tag_bypass      <= ingest && ingest_window == tag_address;
    tag_bypass_data <= held_tag_last[ingest_carrier[0]];
    tag_read        <= tag_bypass ? tag_bypass_data : tag_early;
  end

  // Tags are compared modulo 2^48, so a carrier's windows keep their order
  // across the wrap of the sample count.
  assign tag_lead = tag_read - found_tag;
  assign assign_job   = (plan_state == PLAN_ASSIGN) && (plan_count != 4'(LANES)) &&
                        (assign_next != assign_jobs) && !found_gone;
  assign assign_more  = (assign_next + 5'd1 != assign_jobs);

  // --------------------------------------------------------------------------
  // Window settings
  // --------------------------------------------------------------------------

  // The planner and the launcher each read their own copy. The planner's
  // copy also holds three times the spacing, which keeps the offsets to one
  // carry chain after the block RAM output.

  typedef struct packed {
    logic [5:0]  codewords;
    logic [3:0]  dump_log2;
    logic [23:0] spacing;
    logic [25:0] spacing_3;
  } plan_config_t;

  typedef struct packed {
    logic [3:0]  dump_log2;
    logic [23:0] spacing;
    logic [15:0] threshold;
  } decide_config_t;

  (* ram_style = "block", no_rw_check *) plan_config_t   plan_config_table   [WINDOWS];
  (* ram_style = "block", no_rw_check *) decide_config_t decide_config_table [WINDOWS];

  logic [25:0]    live_spacing_3;
  plan_config_t   live_plan_config;
  plan_config_t   pick_config;
  logic [15:0]    pick_threshold;
  logic           config_store;
  plan_config_t   config_read;
  plan_config_t   window_config;
  decide_config_t launch_config;

  assign config_write  = (plan_state == PLAN_PICK) && found && available[found_window] &&
                         issue_free[found_window];
  assign config_jobs   = {3'((live_config.codewords + 6'd7) >> 3), 2'b00};
  assign live_spacing_3   = 26'(live_config.spacing) + {live_config.spacing, 1'b0};
  assign live_plan_config = '{live_config.codewords, live_config.dump_log2,
                              live_config.spacing, live_spacing_3};
  assign window_config    = assign_first ? pick_config : config_read;
  assign spacing_1        = 27'(window_config.spacing);
  assign spacing_3        = 27'(window_config.spacing_3);

  // The tables are written a cycle after the pick, from the settings taken
  // there, to keep the window state decode off the block RAM write enables.
  // The found window holds until the next scan.
  always_ff @(posedge clk) begin
    config_store <= config_write && !rst;
    if (config_store) begin
      plan_config_table[found_window]   <= pick_config;
      decide_config_table[found_window] <= '{pick_config.dump_log2, pick_config.spacing,
                                             pick_threshold};
    end
    config_read   <= plan_config_table[found_window];
    launch_config <= decide_config_table[launch_window];
  end

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_PICK) begin
      assign_first   <= issue_free[found_window];
      pick_config    <= live_plan_config;
      pick_threshold <= live_config.threshold;
    end
    if (plan_state == PLAN_PREPARE) begin
      assign_jobs      <= {3'((window_config.codewords + 6'd7) >> 3), 2'b00};
      assign_dump_log2 <= window_config.dump_log2;
      assign_codewords <= window_config.codewords;
      assign_offset[0] <= 24'((-spacing_3) >>> 1);
      assign_offset[1] <= 24'((-spacing_1) >>> 1);
      assign_offset[2] <= 24'(spacing_1 >>> 1);
      assign_offset[3] <= 24'(spacing_3 >>> 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (assign_job && plan_count == 4'(lane))
        slot_live[lane] <= 1'b1;
      else if (slot_released[lane])
        slot_live[lane] <= 1'b0;
    end

    if (assign_job) begin
      slot_port[plan_count[2:0]]       <= assign_port;
      slot_window[plan_count[2:0]]     <= found_window;
      slot_generation[plan_count[2:0]] <= assign_generation;
      slot_bin[plan_count[2:0]]        <= assign_next[1:0];
      slot_group[plan_count[2:0]]      <= assign_next[4:2];
      slot_omega[plan_count[2:0]]      <= omega_read + assign_offset[assign_next[1:0]];
      slot_dump_log2[plan_count[2:0]]  <= assign_dump_log2;
      slot_codewords[plan_count[2:0]]  <= assign_codewords;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_state <= PLAN_SCAN;
      scan_index <= '0;
      scan_check <= 1'b0;
      found      <= 1'b0;
      rescan     <= 1'b0;
      plan_count <= '0;
      plan_ports <= '0;
    end else if (commit) begin
      plan_state <= PLAN_SCAN;
      scan_index <= '0;
      scan_check <= 1'b0;
      found      <= 1'b0;
      rescan     <= ingest;
      plan_count <= '0;
      plan_ports <= '0;
    end else begin
      if (ingest)
        rescan <= 1'b1;

      scan_check           <= (plan_state == PLAN_SCAN) && !scan_index[5];
      scan_check_window    <= scan_address;
      scan_check_available <= available[scan_address];

      case (plan_state)
        PLAN_SCAN: begin
          if (!scan_index[5])
            scan_index <= scan_index + 6'd1;
          if (scan_check && scan_check_available && (!found || tag_lead[47])) begin
            found        <= 1'b1;
            found_window <= scan_check_window;
            found_tag    <= tag_read;
          end
          if (scan_check && scan_check_window == 5'd31)
            plan_state <= PLAN_PICK;
        end

        PLAN_PICK: begin
          found_gone        <= found_released;
          assign_next       <= issued[found_window];
          assign_generation <= generation[found_window];
          assign_port       <= plan_ports[0];
          assign_base_count <= plan_count;

          if (found && available[found_window]) begin
            plan_state                      <= PLAN_PREPARE;
            plan_port_window[plan_ports[0]] <= found_window;
            plan_ports                      <= plan_ports + 2'd1;
          end else begin
            plan_state <= (found || rescan) ? PLAN_SCAN : PLAN_WAIT;
            scan_index <= '0;
            found      <= 1'b0;
            rescan     <= ingest;
          end
        end

        PLAN_PREPARE: begin
          if (found_released)
            found_gone <= 1'b1;
          plan_state <= PLAN_ASSIGN;
        end

        // A job placed in the cycle of its window's release is taken out
        // again with the rest in the next cycle.
        PLAN_ASSIGN: begin
          if (found_released)
            found_gone <= 1'b1;

          if (assign_job) begin
            assign_next <= assign_next + 5'd1;
            plan_count  <= plan_count + 4'd1;
          end else if (found_gone) begin
            plan_count <= assign_base_count;
            plan_ports <= {1'b0, assign_port};
            plan_state <= PLAN_SCAN;
            scan_index <= '0;
            found      <= 1'b0;
            rescan     <= ingest;
          end else if (plan_count == 4'(LANES)) begin
            plan_state <= PLAN_FULL;
          end else begin
            plan_state <= PLAN_SCAN;
            scan_index <= '0;
            found      <= 1'b0;
            rescan     <= ingest;
          end
        end

        PLAN_WAIT: begin
          if (rescan) begin
            plan_state <= PLAN_SCAN;
            scan_index <= '0;
            found      <= 1'b0;
            rescan     <= ingest;
          end
        end

        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Released windows leave the plan and the running jobs
  // --------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot_released[lane] = 1'b0;
      job_released[lane]  = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (release_valid[c] && {2'(c), release_buffer[c]} == slot_window[lane])
          slot_released[lane] = 1'b1;
        if (release_valid[c] && {2'(c), release_buffer[c]} == job_window[lane])
          job_released[lane] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Passes
  // --------------------------------------------------------------------------

  // Passes run back to back, symbol 0 of the next pass following symbol 1023.
  // From idle a pass starts once the plan is full or a complete scan found
  // nothing more.

  always_ff @(posedge clk) begin
    if (rst || commit)
      pass_end <= 1'b0;
    else
      pass_end <= running && (read_symbol == 10'd1022);
  end

  assign start_idle = !running && (plan_count != 4'd0) &&
                      (plan_state == PLAN_FULL || (plan_state == PLAN_WAIT && !rescan));
  assign commit     = start_idle || (pass_end && plan_count != 4'd0 && plan_state != PLAN_ASSIGN);

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      job_live    <= '0;
    end else if (commit) begin
      running     <= 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        job_live[lane] <= (4'(lane) < plan_count) && slot_live[lane] && !slot_released[lane];
    end else begin
      if (running && pass_end)
        running <= 1'b0;
      job_live <= job_live & ~job_released;
    end
  end

  // The symbol address is not cleared at a commit: a pass ends at 1023 and
  // wraps to 0, and an idle sequencer rests at 0, so the address needs no
  // path from the commit logic to the window RAMs of every carrier.
  always_ff @(posedge clk)
    if (rst)
      read_symbol <= '0;
    else if (running)
      read_symbol <= read_symbol + 10'd1;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && commit)
      assert (running ? read_symbol == 10'd1023 : read_symbol == 10'd0)
        else $error("pass committed at symbol %0d", read_symbol);
`endif

  always_ff @(posedge clk) begin
    if (commit) begin
      job_port         <= slot_port;
      pass_port_window <= plan_port_window;
      pass_port_live   <= {plan_ports == 2'd2, plan_ports != 2'd0};
      for (int lane = 0; lane < LANES; lane++) begin
        job_window[lane]     <= slot_window[lane];
        job_generation[lane] <= slot_generation[lane];
        job_bin[lane]        <= slot_bin[lane];
        job_group[lane]      <= slot_group[lane];
        job_omega[lane]      <= slot_omega[lane];
        job_dump_log2[lane]  <= slot_dump_log2[lane];
        job_codewords[lane]  <= slot_codewords[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline control
  // --------------------------------------------------------------------------

  logic [11:1] ctrl_valid;
  logic [9:0]  ctrl_symbol [1:11];
  logic [3:1]  ctrl_first;

  always_ff @(posedge clk) begin
    ctrl_valid[1]  <= running;
    ctrl_symbol[1] <= read_symbol;
    for (int s = 2; s <= 11; s++) begin
      ctrl_valid[s]  <= ctrl_valid[s-1];
      ctrl_symbol[s] <= ctrl_symbol[s-1];
    end
    if (rst)
      ctrl_valid <= '0;
  end

  for (genvar s = 1; s <= 3; s++) begin : g_ctrl_first
    assign ctrl_first[s] = ctrl_valid[s] && (ctrl_symbol[s] == 10'd0);
  end

  // --------------------------------------------------------------------------
  // Crossbar and code table
  // --------------------------------------------------------------------------

  // Symbol n is on read_data in stage 2, reaches the lanes in stage 5 and
  // meets its code bits in stage 8. Each select changes when symbol 0 of a
  // pass reaches its stage.

  logic [1:0][5:0]        port_buffer;
  logic [1:0][3:0]        port_carrier;
  logic                   upper_port;
  logic [1:0][17:0]       port_sample;
  logic [LANES-1:0][17:0] lane_sample;
  logic [35:0]            code_word;
  logic [35:0]            code_bits;

  // The selects are one-hot, and buffers 6 and 7 read buffer 0 as before.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (ctrl_first[1])
        for (int buffer = 0; buffer < 6; buffer++)
          port_buffer[port][buffer] <= (pass_port_window[port][2:0] == 3'(buffer)) ||
                                       (buffer == 0 && pass_port_window[port][2:1] == 2'b11);
      if (ctrl_first[2])
        port_carrier[port] <= 4'(1) << pass_port_window[port][4:3];
    end
    if (ctrl_first[3])
      upper_port <= job_port[LANES / 2];
  end

  acq_hdr_crossbar crossbar (
    .clk          (clk),
    .read_data    (read_data),
    .port_buffer  (port_buffer),
    .port_carrier (port_carrier),
    .upper_port   (upper_port),
    .port_sample  (port_sample),
    .sample       (lane_sample)
  );

  // The code table output is registered again before it fans out to the
  // lanes, because the block RAM's clock-to-output leaves little of the cycle.

  acq_code_rom code_rom (
    .clk  (clk),
    .addr (ctrl_symbol[6]),
    .data (code_word)
  );

  always_ff @(posedge clk)
    code_bits <= code_word;

  // --------------------------------------------------------------------------
  // Window statistics
  // --------------------------------------------------------------------------

  // Each port takes two sums over its window for the decision: the least
  // energy of the eight 128-symbol eighths (floor), and over 32-symbol
  // blocks the L1 norm of the block sum of u(n)^2 (-1)^n (line). Every pass
  // of a window writes the same values, port 1 a cycle after port 0 because
  // the table has one write port. The window of a port is taken in stage
  // 11, where the pass's last writes still see it.

  logic [1:0][4:0]  statistic_window;
  logic [1:0]       statistic_live;
  logic [1:0][16:0] square_i;
  logic [1:0][16:0] square_q;
  logic [1:0][17:0] product_iq;
  logic [1:0][17:0] power;
  logic [1:0][24:0] eighth;
  logic [1:0][24:0] floor;
  logic [1:0][17:0] turned_i;
  logic [1:0][18:0] turned_q;
  logic [1:0][23:0] block_i;
  logic [1:0][23:0] block_q;
  logic [1:0][22:0] magnitude_i;
  logic [1:0][22:0] magnitude_q;
  logic [1:0][23:0] magnitude;
  logic [1:0][27:0] line;
  logic             statistic_write;
  logic [4:0]       statistic_write_window;
  logic [52:0]      statistic_write_data;
  logic [52:0]      statistic_read;

  (* ram_style = "block", no_rw_check *) logic [52:0] statistic_table [WINDOWS];

  function automatic logic [16:0] square(input logic signed [8:0] value);
    logic signed [17:0] wide;
    wide = 18'(value);
    return 17'(wide * wide);
  endfunction

  function automatic logic [17:0] multiply(input logic signed [8:0] left, input logic signed [8:0] right);
    logic signed [17:0] wide_left;
    logic signed [17:0] wide_right;
    wide_left  = 18'(left);
    wide_right = 18'(right);
    return 18'(wide_left * wide_right);
  endfunction

  function automatic logic [22:0] magnitude_of(input logic signed [23:0] value);
    return value[23] ? 23'(-value) : 23'(value);
  endfunction

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (ctrl_valid[11] && ctrl_symbol[11] == 10'd0) begin
        statistic_window[port] <= pass_port_window[port];
        statistic_live[port]   <= pass_port_live[port];
      end

      // stage 5
      square_i[port]   <= square(port_sample[port][17:9]);
      square_q[port]   <= square(port_sample[port][8:0]);
      product_iq[port] <= multiply(port_sample[port][17:9], port_sample[port][8:0]);

      // stage 6
      power[port]    <= 18'(square_i[port]) + 18'(square_q[port]);
      turned_i[port] <= ctrl_symbol[5][0] ? 18'(square_q[port]) - 18'(square_i[port])
                                          : 18'(square_i[port]) - 18'(square_q[port]);
      turned_q[port] <= ctrl_symbol[5][0] ? -{product_iq[port], 1'b0} : {product_iq[port], 1'b0};

      // stage 7
      if (ctrl_valid[6]) begin
        eighth[port]  <= ((ctrl_symbol[6][6:0] == 7'd0) ? 25'd0 : eighth[port]) + 25'(power[port]);
        block_i[port] <= ((ctrl_symbol[6][4:0] == 5'd0) ? 24'd0 : block_i[port]) +
                         24'(signed'(turned_i[port]));
        block_q[port] <= ((ctrl_symbol[6][4:0] == 5'd0) ? 24'd0 : block_q[port]) +
                         24'(signed'(turned_q[port]));
      end

      // stages 8 to 10
      if (ctrl_valid[7] && ctrl_symbol[7][6:0] == 7'd127 &&
          (ctrl_symbol[7][9:7] == 3'd0 || eighth[port] < floor[port]))
        floor[port] <= eighth[port];

      if (ctrl_valid[7] && ctrl_symbol[7][4:0] == 5'd31) begin
        magnitude_i[port] <= magnitude_of(block_i[port]);
        magnitude_q[port] <= magnitude_of(block_q[port]);
      end
      if (ctrl_valid[8] && ctrl_symbol[8][4:0] == 5'd31)
        magnitude[port] <= 24'(magnitude_i[port]) + 24'(magnitude_q[port]);
      if (ctrl_valid[9] && ctrl_symbol[9][4:0] == 5'd31)
        line[port] <= ((ctrl_symbol[9][9:5] == 5'd0) ? 28'd0 : line[port]) + 28'(magnitude[port]);
    end

    // stage 11 and 12
    statistic_write        <= (ctrl_valid[10] && ctrl_symbol[10] == 10'd1023 && statistic_live[0]) ||
                              (ctrl_valid[11] && ctrl_symbol[11] == 10'd1023 && statistic_live[1]);
    statistic_write_window <= (ctrl_symbol[10] == 10'd1023) ? statistic_window[0] : statistic_window[1];
    statistic_write_data   <= (ctrl_symbol[10] == 10'd1023) ? {line[0], floor[0]} : {line[1], floor[1]};

    if (statistic_write)
      statistic_table[statistic_write_window] <= statistic_write_data;
    statistic_read <= statistic_table[launch_window];
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // The per-word metrics are observed by the unit testbench, and all lanes
  // end their jobs together, so lane 0 alone starts the collector.

  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                lane_word_valid;
  logic [LANES-1:0][2:0]           lane_word_index;
  logic [LANES-1:0][47:0]          lane_word_metric;
  logic [LANES-1:0]                lane_best_valid;
  logic [LANES-1:0][47:0]          lane_best_metric;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][TAG_BITS-1:0]  lane_tag;
  logic [LANES-1:0]                lane_best_found;
  logic [LANES-1:0][2:0]           lane_best_index;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Each lane takes its own registered reset, which the flow keeps apart
    // from the other lanes' copies. No job is issued in the cycle it adds.
    logic rst_lane;

    always_ff @(posedge clk)
      rst_lane <= rst;

    acq_hdr_lane #(
      .TAG_BITS (TAG_BITS)
    ) lane_unit (
      .clk           (clk),
      .rst           (rst_lane),
      .issue_valid   (running),
      .issue_symbol  (read_symbol),
      .issue_first   (read_symbol == 10'd0),
      .issue_last    (read_symbol == 10'd1023),
      .job_omega     (job_omega[lane]),
      .job_group     (job_group[lane]),
      .job_dump_log2 (job_dump_log2[lane]),
      .job_codewords (job_codewords[lane]),
      .job_tag       ({job_live[lane], job_window[lane], job_generation[lane],
                       job_bin[lane], job_group[lane]}),
      .sample        (lane_sample[lane]),
      .code_bits     (code_bits),
      .word_valid    (lane_word_valid[lane]),
      .word_index    (lane_word_index[lane]),
      .word_metric   (lane_word_metric[lane]),
      .word_tag      (lane_tag[lane]),
      .best_valid    (lane_best_valid[lane]),
      .best_found    (lane_best_found[lane]),
      .best_index    (lane_best_index[lane]),
      .best_metric   (lane_best_metric[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Result collector
  // --------------------------------------------------------------------------

  // The lanes' best words are merged into the windows' best entries one lane
  // every three cycles, ordered by metric (high), code word (low), bin (low).
  // Results of a window released since its job was planned fail the
  // generation check.

  typedef enum logic [1:0] {
    COLLECT_IDLE,
    COLLECT_SELECT,
    COLLECT_READ,
    COLLECT_MERGE
  } collect_state_t;

  collect_state_t      collect_state;
  logic [2:0]          collect_lane;
  logic [2:0]          metric_lane;
  logic [TAG_BITS-1:0] collect_tag;

  logic                candidate_live;
  logic                candidate_found;
  logic [METRIC_BITS-1:0] candidate_metric;
  logic [5:0]          candidate_code;
  logic [1:0]          candidate_bin;
  logic [1:0]          candidate_generation;
  logic                candidate_current;
  logic                candidate_has_best;
  logic                candidate_better;
  logic [METRIC_BITS-1:0] stored_metric;
  logic [5:0]          stored_code;
  logic [1:0]          stored_bin;

  assign collect_tag = lane_tag[collect_lane];

  // The best entry is read in the select cycle and registered, so the merge
  // compare starts from a flip-flop instead of the block RAM output. Writes
  // come only in merge cycles, so the earlier read returns the same entry.
  always_ff @(posedge clk)
    if (collect_state == COLLECT_READ)
      {stored_metric, stored_code, stored_bin} <= best_read;

  assign candidate_better  = candidate_found &&
                             (!candidate_has_best ||
                              candidate_metric > stored_metric ||
                              (candidate_metric == stored_metric &&
                               (candidate_code < stored_code ||
                                (candidate_code == stored_code && candidate_bin < stored_bin))));

  assign collect_job       = (collect_state == COLLECT_MERGE) && candidate_current;
  assign collect_best      = candidate_better;
  assign collect_complete  = (collect_count + 5'd1 == collect_jobs);
  assign best_write        = collect_job && candidate_better;
  assign best_write_window = collect_window;
  assign best_write_data   = {candidate_metric, candidate_code, candidate_bin};

  always_ff @(posedge clk) begin
    if (collect_state == COLLECT_SELECT) begin
      candidate_live       <= collect_tag[12];
      collect_window       <= collect_tag[11:7];
      candidate_generation <= collect_tag[6:5];
      candidate_bin        <= collect_tag[4:3];
      candidate_code       <= {collect_tag[2:0], lane_best_index[collect_lane]};
      candidate_found      <= lane_best_found[collect_lane];
      candidate_metric     <= lane_best_metric[metric_lane][METRIC_BITS-1:0];
    end

    candidate_current  <= candidate_live &&
                          (window_state[collect_window] == WINDOW_QUEUED) &&
                          (generation[collect_window] == candidate_generation);
    candidate_has_best <= has_best[collect_window];
    collect_count      <= collected[collect_window];
    collect_jobs       <= window_jobs[collect_window];

    if (rst) begin
      collect_state <= COLLECT_IDLE;
    end else begin
      case (collect_state)
        COLLECT_IDLE: begin
          collect_lane <= '0;
          if (lane_best_valid[0])
            collect_state <= COLLECT_SELECT;
        end

        COLLECT_SELECT: collect_state <= COLLECT_READ;

        COLLECT_READ:   collect_state <= COLLECT_MERGE;

        default: begin
          collect_lane  <= collect_lane + 3'd1;
          collect_state <= (collect_lane == 3'(LANES - 1)) ? COLLECT_IDLE : COLLECT_SELECT;
        end
      endcase
    end
  end

  // The metric select takes a kept copy of collect_lane, stepped in its own
  // process by the same states, because the lane index reached 304 LUTs.
  always_ff @(posedge clk)
    if (!rst)
      case (collect_state)
        COLLECT_IDLE:                metric_lane <= '0;
        COLLECT_SELECT, COLLECT_READ: ;
        default:                     metric_lane <= metric_lane + 3'd1;
      endcase

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && collect_state != COLLECT_IDLE)
      assert (metric_lane == collect_lane)
        else $error("metric lane %0d apart from collect lane %0d", metric_lane, collect_lane);
`endif

  // --------------------------------------------------------------------------
  // Decision queue
  // --------------------------------------------------------------------------

  (* ram_style = "block", no_rw_check *) logic [4:0] decide_queue [WINDOWS];
  logic [5:0] decide_head;
  logic [5:0] decide_tail;
  logic       decide_pop;
  logic       decide_empty;
  logic [4:0] queue_early;
  logic       queue_bypass;
  logic [4:0] queue_bypass_window;
  logic [4:0] queue_head;

  assign decide_empty = (decide_head == decide_tail);

  // The head entry is read every cycle, so a pop takes it from a register.
  // Pops are at least three cycles apart, so the head address is steady in
  // the cycle before a pop. A window queued into an empty queue in that
  // cycle is taken from the write instead.
  always_ff @(posedge clk) begin
    queue_early         <= decide_queue[decide_head[4:0]];
    queue_bypass        <= collect_job && collect_complete && decide_tail[4:0] == decide_head[4:0];
    queue_bypass_window <= collect_window;
  end

  assign queue_head = queue_bypass ? queue_bypass_window : queue_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_head <= '0;
      decide_tail <= '0;
    end else begin
      if (collect_job && collect_complete) begin
        decide_queue[decide_tail[4:0]] <= collect_window;
        decide_tail                    <= decide_tail + 6'd1;
      end
      if (decide_pop)
        decide_head <= decide_head + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Decision launch
  // --------------------------------------------------------------------------

  // The best table has one read port. The launcher reads it only while the
  // collector is idle, and a collector starting in that cycle overwrites the
  // read register only after the launcher has used it.

  typedef enum logic [1:0] {
    LAUNCH_IDLE,
    LAUNCH_READ,
    LAUNCH_REQUEST
  } launch_state_t;

  launch_state_t launch_state;
  logic          request_valid;
  logic          request_ready;
  logic [METRIC_BITS-1:0] launch_best;
  logic [5:0]    launch_code;
  logic [1:0]    launch_bin;
  logic [47:0]   launch_first;
  logic [23:0]   launch_omega;
  logic [15:0]   launch_theta;
  logic [31:0]   launch_metric;
  logic [26:0]   launch_energy;
  logic          launch_protected;
  logic          launch_replayed;
  logic [7:0]    launch_epoch;

  always_comb begin
    case (collect_state)
      COLLECT_IDLE:   best_address = launch_window;
      COLLECT_SELECT: best_address = collect_tag[11:7];
      default:        best_address = collect_window;
    endcase
  end

  assign {launch_best, launch_code, launch_bin} = best_read;
  assign {launch_first, launch_omega, launch_theta, launch_metric,
          launch_energy, launch_protected, launch_replayed, launch_epoch} = record_read;

  logic launch_alive;
  logic launch_released;

  always_comb begin
    launch_released = 1'b0;
    for (int c = 0; c < 4; c++)
      if (release_valid[c] && {2'(c), release_buffer[c]} == launch_window)
        launch_released = 1'b1;
  end

  assign decide_pop    = (launch_state == LAUNCH_IDLE) && !decide_empty && request_ready;
  assign request_valid = (launch_state == LAUNCH_REQUEST) && launch_alive;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_state <= LAUNCH_IDLE;
    end else begin
      case (launch_state)
        LAUNCH_IDLE: begin
          if (decide_pop) begin
            launch_window <= queue_head;
            launch_state  <= LAUNCH_READ;
          end
        end

        // A release in the request cycle itself is caught by the decision
        // unit, which watches the releases from then on.
        LAUNCH_READ: begin
          launch_alive <= (window_state[launch_window] == WINDOW_DECIDING) && !launch_released;
          if (collect_state == COLLECT_IDLE)
            launch_state <= LAUNCH_REQUEST;
        end

        default: launch_state <= LAUNCH_IDLE;
      endcase
    end
  end

  acq_hdr_decision decision (
    .clk               (clk),
    .rst               (rst),
    .request_dump_log2 (launch_config.dump_log2),
    .request_threshold (launch_config.threshold),
    .request_spacing   (launch_config.spacing),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_carrier   (launch_window[4:3]),
    .request_buffer    (launch_window[2:0]),
    .request_best      (48'(launch_best)),
    .request_code      (launch_code),
    .request_bin       (launch_bin),
    .request_omega     (launch_omega),
    .request_first     (launch_first),
    .request_theta     (launch_theta),
    .request_metric    (launch_metric),
    .request_energy    (launch_energy),
    .request_floor     (statistic_read[24:0]),
    .request_line      (statistic_read[52:25]),
    .request_protected (launch_protected),
    .request_replayed  (launch_replayed),
    .request_epoch     (launch_epoch),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .finish            (finish),
    .finish_window     (finish_window),
    .result_valid      (result_valid),
    .result_buffer     (result_buffer),
    .result_lock       (result_lock),
    .result_code       (result_code),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_bytes        (word_bytes),
    .locks             (locks),
    .rejects           (rejects)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Table reads that meet a write to the same entry
  logic [47:0] tag_reference;
  logic omega_collide;
  logic plan_config_collide;
  logic launch_collide;
  logic best_collide;

  always_ff @(posedge clk) begin
    tag_reference       <= tag_table[scan_address];
    omega_collide       <= ingest && ingest_window == found_window;
    plan_config_collide <= config_store;
    launch_collide      <= (ingest && ingest_window == launch_window) ||
                           (config_store && found_window == launch_window) ||
                           (statistic_write && statistic_write_window == launch_window);
    best_collide        <= best_write && best_write_window == best_address;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (w % 8 < 6 && window_state[w] == WINDOW_QUEUED)
          assert (has_jobs[w] == (issued[w] == 5'd0 || issued[w] != window_jobs[w]) &&
                  issue_free[w] == (issued[w] == 5'd0))
            else $error("window %0d job flags disagree with its counts", w);
      end
      if (assign_job)
        assert (assign_jobs == window_jobs[found_window])
          else $error("window %0d plans %0d jobs, its count is %0d", found_window, assign_jobs,
                      window_jobs[found_window]);
      if (scan_check && scan_check_available)
        assert (tag_read == tag_reference)
          else $error("tag of window %0d read ahead as %h, table holds %h", scan_check_window,
                      tag_read, tag_reference);
      if (omega_collide)
        assert (!assign_job)
          else $error("omega read of window %0d met its write and was used", found_window);
      if (plan_config_collide)
        assert (!(plan_state == PLAN_PREPARE && !assign_first))
          else $error("settings read of window %0d met its write and were used", found_window);
      if (launch_collide)
        assert (!request_valid)
          else $error("launch reads of window %0d met a write and were used", launch_window);
      if (best_collide)
        assert (!request_valid && collect_state != COLLECT_READ)
          else $error("best entry read met its write and was used");
      if (decide_pop)
        assert (queue_head == decide_queue[decide_head[4:0]])
          else $error("decision queue head read ahead as %0d, queue holds %0d", queue_head,
                      decide_queue[decide_head[4:0]]);
    end
  end

  // A window's floor and line sums are written by a pass after its events
  logic statistic_fresh [WINDOWS];

  always_ff @(posedge clk) begin
    if (statistic_write)
      statistic_fresh[statistic_write_window] <= 1'b1;
    if (ingest)
      statistic_fresh[ingest_window] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < 4; c++) begin
        if (done_valid[c]) begin
          assert (!held_valid[c] && !(ingest && ingest_window[4:3] == 2'(c)))
            else $error("carrier %0d window event overruns the event register", c);
          assert (done_buffer[c] < 3'd6)
            else $error("carrier %0d window event for buffer %0d", c, done_buffer[c]);
        end
      end
      assert (ingest_carrier == {4{ingest_window[4:3]}})
        else $error("ingest carrier copies %h apart from window %0d", ingest_carrier, ingest_window);
      if (ingest) begin
        assert (window_state[ingest_window] == WINDOW_FREE)
          else $error("window %0d completed again before its release", ingest_window);
      end
      if (config_write) begin
        assert (live_config.codewords >= 6'd1 && live_config.codewords <= 6'(CODE_WORDS_MAX))
          else $error("num_codewords %0d outside 1..%0d", live_config.codewords, CODE_WORDS_MAX);
        assert (live_config.dump_log2 >= 4'd3 && live_config.dump_log2 <= 4'd10)
          else $error("dump_log2 %0d outside 3..10", live_config.dump_log2);
      end
      assert (decide_tail - decide_head <= 6'(WINDOWS))
        else $error("decision queue overflow");
      if (plan_state == PLAN_PICK && found && available[found_window]) begin
        assert (plan_ports < 2'd2 && plan_count[1:0] == 2'd0)
          else $error("plan needs a third window or is not in whole groups");
      end
      if (commit) begin
        assert (plan_count[1:0] == 2'd0)
          else $error("pass starts with %0d jobs", plan_count);
        for (int lane = 0; lane < LANES; lane++) begin
          if ((4'(lane) < plan_count) && slot_live[lane] && !slot_released[lane])
            assert (slot_port[lane] == ((lane < LANES / 2) ? 1'b0 : slot_port[LANES / 2]))
              else $error("lane %0d takes port %0d outside its group", lane, slot_port[lane]);
        end
      end
      if (request_valid) begin
        assert (statistic_fresh[launch_window])
          else $error("window %0d decided before a pass wrote its floor and line sums", launch_window);
      end
    end
  end

`endif

endmodule
