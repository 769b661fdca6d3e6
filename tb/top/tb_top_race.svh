// ============================================================================
// tb_top_race.svh : Decision word against the release verdict
// ============================================================================

// The netlist smoke run leaves these monitors out, because the nets they
// watch are renamed or folded by synthesis.
`ifndef NETLIST_SIM

  // A window's state runs from its complete event to its verdict. A lock
  // committed for it owes a word, which leaves the header test in commit
  // order. A late verdict must find no commit and no word, and an in-time
  // one a commit and, for a lock, its word gone or owed. Verdicts follow
  // the releases in order, three cycles later, or in the release cycle
  // itself for an orphan.
  localparam longint VERDICT_DELAY = 3;

  typedef struct {
    bit committed;
    bit locked;
    bit word_left;
  } race_window_t;

  typedef struct {
    int carrier;
    int buffer;
  } race_owed_t;

  typedef struct {
    int     buffer;
    longint cycle;
  } race_release_t;

  race_window_t  race_windows [4][6];
  race_owed_t    race_owed [$];
  race_release_t race_releases [4][$];
  longint        race_cycle;
  int            race_verdicts;
  int            race_late;

  logic [3:0]      race_done;
  logic [3:0][2:0] race_done_buffer;
  logic [3:0]      race_release;
  logic [3:0][2:0] race_release_buffer;
  logic [3:0]      race_verdict;
  logic [3:0][2:0] race_verdict_buffer;
  logic [3:0]      race_verdict_late;

  for (genvar carrier = 0; carrier < 4; carrier++) begin : race_taps
    assign race_done[carrier]           = dut.core.carriers[carrier].search.done_valid;
    assign race_done_buffer[carrier]    = dut.core.carriers[carrier].search.done_buffer;
    assign race_release[carrier]        = dut.core.carriers[carrier].search.release_valid;
    assign race_release_buffer[carrier] = dut.core.carriers[carrier].search.release_buffer;
    assign race_verdict[carrier]        = dut.core.carriers[carrier].search.verdict_valid;
    assign race_verdict_buffer[carrier] = dut.core.carriers[carrier].search.verdict_buffer;
    assign race_verdict_late[carrier]   = dut.core.carriers[carrier].search.verdict_late;
  end

  always @(posedge dut.clk_dp) begin
    race_cycle++;
    if (dut.rst_dp) begin
      foreach (race_windows[carrier, buffer])
        race_windows[carrier][buffer] = '{default: 1'b0};
      race_owed.delete();
      foreach (race_releases[carrier])
        race_releases[carrier].delete();
    end else begin

      // words leave in commit order
      if (dut.core.header_test.word_valid && dut.core.header_test.word_ready) begin
        if (race_owed.size() == 0)
          check(1'b0, "decision word left the header test with no lock committed");
        else begin
          race_owed_t owed;
          owed = race_owed.pop_front();
          race_windows[owed.carrier][owed.buffer].word_left = 1'b1;
        end
      end

      for (int carrier = 0; carrier < 4; carrier++) begin
        logic [2:0] buffer;

        if (race_done[carrier])
          race_windows[carrier][race_done_buffer[carrier]] = '{default: 1'b0};
        if (race_release[carrier])
          race_releases[carrier].push_back('{buffer: int'(race_release_buffer[carrier]), cycle: race_cycle});

        // verdict against the oldest release
        if (race_verdict[carrier]) begin
          race_window_t window;
          buffer = race_verdict_buffer[carrier];
          window = race_windows[carrier][buffer];
          race_verdicts++;
          if (race_releases[carrier].size() == 0)
            check(1'b0, $sformatf("carrier %0d verdict for buffer %0d with no release", carrier, buffer));
          else begin
            race_release_t released;
            released = race_releases[carrier].pop_front();
            check(released.buffer == int'(buffer) && (race_cycle - released.cycle == 0
                                                      || race_cycle - released.cycle == VERDICT_DELAY),
                  $sformatf("carrier %0d verdict for buffer %0d, %0d cycles after the release of buffer %0d",
                            carrier, buffer, race_cycle - released.cycle, released.buffer));
          end
          if (race_verdict_late[carrier]) begin
            race_late++;
            check(!window.committed && !window.word_left,
                  {$sformatf("carrier %0d buffer %0d counted late, but ", carrier, buffer),
                   window.word_left ? string'("its decision word left") : string'("its decision was committed")});
          end else
            check(window.committed && (!window.locked || window.word_left || owed_word(carrier, int'(buffer))),
                  {$sformatf("carrier %0d buffer %0d in time, but ", carrier, buffer),
                   window.committed ? string'("its lock sent no decision word") : string'("no decision was committed")});
          race_windows[carrier][buffer] = '{default: 1'b0};
        end
        if (race_releases[carrier].size() != 0 && race_cycle - race_releases[carrier][0].cycle > VERDICT_DELAY) begin
          check(1'b0, $sformatf("carrier %0d release of buffer %0d has no verdict after %0d cycles", carrier,
                                race_releases[carrier][0].buffer, VERDICT_DELAY));
          void'(race_releases[carrier].pop_front());
        end

        // commits
        if (dut.core.header_test.result_valid[carrier]) begin
          buffer = dut.core.header_test.result_buffer[carrier];
          race_windows[carrier][buffer].committed = 1'b1;
          race_windows[carrier][buffer].locked    = dut.core.header_test.result_lock[carrier];
          if (dut.core.header_test.result_lock[carrier])
            race_owed.push_back('{carrier: carrier, buffer: int'(buffer)});
        end
      end
    end
  end

  function automatic bit owed_word(int carrier, int buffer);
    foreach (race_owed[index])
      if (race_owed[index].carrier == carrier && race_owed[index].buffer == buffer)
        return 1'b1;
    return 1'b0;
  endfunction

`endif
