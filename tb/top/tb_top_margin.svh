// ============================================================================
// tb_top_margin.svh : Commit distance to each buffer's release
// ============================================================================

`ifndef NETLIST_SIM

  typedef struct {
    int     carrier;
    int     buffer;
    longint margin;
  } margin_entry_t;

  typedef struct {
    int     buffer;
    longint cycle;
    longint commit;
  } margin_release_t;

  longint          margin_cycle;
  longint          margin_commit [4][6];
  margin_release_t margin_pending [4][$];
  margin_entry_t   margin_entries [$];
  int              margin_uncommitted;
  int              margin_orphans;

  // commit and release cycles, from the race monitor taps
  always @(posedge dut.clk_dp) begin
    margin_cycle++;
    if (dut.rst_dp) begin
      foreach (margin_commit[carrier, buffer])
        margin_commit[carrier][buffer] = -1;
      foreach (margin_pending[carrier])
        margin_pending[carrier].delete();
    end else begin
      for (int carrier = 0; carrier < 4; carrier++) begin

        // releases
        if (race_release[carrier]) begin
          int buffer;
          buffer = int'(race_release_buffer[carrier]);
          margin_pending[carrier].push_back('{buffer: buffer, cycle: margin_cycle,
                                              commit: margin_commit[carrier][buffer]});
          margin_commit[carrier][buffer] = -1;
        end

        // An orphan's verdict comes in its release cycle. Its release follows
        // the decision and not the effect count, so it is left out.
        if (race_verdict[carrier] && margin_pending[carrier].size() != 0) begin
          margin_release_t released;
          released = margin_pending[carrier].pop_front();
          if (released.cycle == margin_cycle)
            margin_orphans++;
          else if (released.commit < 0)
            margin_uncommitted++;
          else
            margin_entries.push_back('{carrier: carrier, buffer: released.buffer,
                                       margin: released.cycle - released.commit});
        end

        if (race_done[carrier])
          margin_commit[carrier][int'(race_done_buffer[carrier])] = -1;
        if (dut.core.header_test.result_valid[carrier])
          margin_commit[carrier][int'(dut.core.header_test.result_buffer[carrier])] = margin_cycle;
      end
    end
  end

  // Closest commits and the bounds given by +release_margin_min and
  // +release_margin_max, in clk_dp cycles before R
  task automatic report_release_margin();
    longint lowest;
    longint highest;
    bit     has_lowest;
    bit     has_highest;

    has_lowest  = $value$plusargs("release_margin_min=%d", lowest);
    has_highest = $value$plusargs("release_margin_max=%d", highest);
    if (margin_entries.size() == 0) begin
      if (has_lowest || has_highest)
        check(1'b0, "release margin: no committed decision reached its release");
      return;
    end

    margin_entries.sort() with (item.margin);
    note($sformatf("release margin: %0d releases at the effect count after a commit, %0d without, %0d orphans",
                   margin_entries.size(), margin_uncommitted, margin_orphans));
    for (int index = 0; index < margin_entries.size() && index < 4; index++)
      note($sformatf("  carrier %0d buffer %0d committed in cycle R - %0d", margin_entries[index].carrier,
                     margin_entries[index].buffer, margin_entries[index].margin));
    if (has_lowest)
      check(margin_entries[0].margin >= lowest,
            $sformatf("closest commit R - %0d, the header test bound is R - %0d", margin_entries[0].margin,
                      lowest));
    if (has_highest)
      check(margin_entries[0].margin <= highest,
            $sformatf("closest commit R - %0d, the run must reach R - %0d", margin_entries[0].margin, highest));
  endtask

`else

  task automatic report_release_margin();
  endtask

`endif
