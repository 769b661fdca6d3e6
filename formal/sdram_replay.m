-- =============================================================================
-- sdram_replay.m : SDRAM capture, seam table and replay ordering
-- =============================================================================

-- negative: s/^    if rd_active & w.page >= rd_page + PAGES then$/    if false then/
-- negative: s/^  if rd_page + PAGES <= written_high() then$/  if false then/
-- negative: s/^  undefine table;$/  dp_seen := true;/
-- negative: s/^    rp_closed := true; rp_length := length;$/    rp_length := length;/
-- negative: s/^  owed = 0 & ccount > 0 & !burst & !sd_reset$/  ccount > 0 \& !burst \& !sd_reset/
-- negative: s/^      host_ignored := true;$/      host_addr := p;/
-- negative: s/^  rp = RP_IDLE & replays < REPLAYS & to_sd = SD_NONE & to_dp = DP_NONE$/  replays < REPLAYS \& to_sd = SD_NONE \& to_dp = DP_NONE/
-- negative: s/^  elsif rp = RP_STOPPING then$/  elsif false then/
-- negative: s/^  rd_active & rd_page < completed & rcount < RDEPTH & !burst$/  rd_active \& rd_page <= completed \& rd_page <= LAST \& rcount < RDEPTH \& !burst/
-- negative: s/^    if entry_of(rp_seg + 1) then$/    if true then/
-- negative: s/^  rcount := 0; undefine rfifo;$/  rcount := rcount;/

const
  PAGES    : 2;     -- pages of the circular buffer
  SLOTS    : 2;     -- samples per page
  LAST     : 3;     -- last absolute page capture may fill in one run
  SEGS     : 4;     -- capture segments in one run
  ENTRIES  : 2;     -- seam table entries
  CDEPTH   : 2;     -- capture FIFO, pages
  RDEPTH   : 2;     -- replay FIFO, pages
  REPLAYS  : 2;     -- replay starts in one run
  STOPS    : 1;     -- replay stops by the host in one run
  HOSTS    : 1;     -- host word accesses in one run
  RESETS   : 1;     -- clk_sdram resets in one run
  LAPS     : LAST / PAGES + 1;

type
  apage_t  : 0 .. LAST + 1;                   -- absolute page, lap x PAGES + page
  page_t   : 0 .. PAGES - 1;
  seg_t    : 0 .. SEGS - 1;
  length_t : 0 .. (LAST + 1) * SLOTS;
  sample_t : 0 .. SEGS * LAPS;                 -- 0 never written, else segment and lap
  entry_t  : record seg : seg_t; start : apage_t; closed : boolean; length : length_t; end;
  write_t  : record page : apage_t; seg : seg_t; count : 1 .. SLOTS; end;
  rpage_t  : array [0 .. SLOTS - 1] of sample_t;
  rp_t     : enum { RP_IDLE, RP_RUN, RP_DRAIN, RP_STOPPING };
  to_sd_t  : enum { SD_NONE, SD_START, SD_STOP };
  to_dp_t  : enum { DP_NONE, DP_STOPPED, DP_OVERWRITTEN };

var
  -- clk_dp capture and seam table
  cap_open   : boolean;
  cap_seg    : seg_t;
  cap_page   : apage_t;                        -- page being filled
  cap_fill   : 0 .. SLOTS - 1;
  segs       : 0 .. SEGS;                      -- segments opened, never reset
  table      : array [0 .. ENTRIES - 1] of entry_t;

  -- capture FIFO, one reset for both sides
  cfifo      : array [0 .. CDEPTH - 1] of write_t;
  ccount     : 0 .. CDEPTH;

  -- clk_sdram controller
  mem        : array [page_t] of rpage_t;
  completed  : apage_t;                        -- pages written whole
  burst      : boolean;                        -- write burst between its halves
  owed       : 0 .. 2;                         -- refreshes due
  ticked     : boolean;                        -- refresh timer expired since the last burst start
  rd_active  : boolean;
  rd_page    : apage_t;
  sd_reset   : boolean;
  resets     : 0 .. RESETS;

  -- replay FIFO, one reset for both sides
  rfifo      : array [0 .. RDEPTH - 1] of rpage_t;
  rcount     : 0 .. RDEPTH;

  -- control handshakes
  to_sd      : to_sd_t;
  to_sd_page : apage_t;
  to_dp      : to_dp_t;
  dp_seen    : boolean;                        -- clk_dp has seen the clk_sdram reset

  -- clk_dp replay presenter, with its copy of the current seam entry
  rp         : rp_t;
  rp_seg     : seg_t;
  rp_start   : apage_t;
  rp_closed  : boolean;
  rp_length  : length_t;
  rp_next    : apage_t;
  replays    : 0 .. REPLAYS;
  stops      : 0 .. STOPS;

  -- posted host word access
  host_busy    : boolean;
  host_req     : boolean;
  host_addr    : page_t;
  host_issued  : page_t;
  host_ignored : boolean;
  hosts        : 0 .. HOSTS;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function value(seg : seg_t; page : apage_t) : sample_t;
begin
  return 1 + seg * LAPS + page / PAGES;
end;

function written_high() : 0 .. LAST + 1;
begin
  if burst then return cfifo[0].page; endif;
  if completed = 0 then return 0; endif;
  return completed - 1;
end;

function entry_of(seg : seg_t) : boolean;
begin
  return !isundefined(table[seg % ENTRIES].seg) & table[seg % ENTRIES].seg = seg;
end;

function pages_of(e : entry_t) : length_t;
begin
  return (e.length + SLOTS - 1) / SLOTS;
end;

procedure push_page(page : apage_t; seg : seg_t; count : 1 .. SLOTS);
begin
  cfifo[ccount].page  := page;
  cfifo[ccount].seg   := seg;
  cfifo[ccount].count := count;
  ccount := ccount + 1;
end;

procedure flush_replay();
begin
  rcount := 0; undefine rfifo;
end;

procedure presenter_idle();
begin
  rp := RP_IDLE;
  undefine rp_seg; undefine rp_start; undefine rp_closed; undefine rp_length; undefine rp_next;
end;

procedure load_entry(seg : seg_t);
begin
  rp_seg    := seg;
  rp_start  := table[seg % ENTRIES].start;
  rp_closed := table[seg % ENTRIES].closed;
  rp_length := table[seg % ENTRIES].length;
end;

-- -----------------------------------------------------------------------------
-- clk_dp capture
-- -----------------------------------------------------------------------------

-- a new segment starts on a page boundary and drops the oldest seam entry
rule "capture start"
  !cap_open & segs < SEGS & cap_page <= LAST & !dp_seen
==>
  table[segs % ENTRIES].seg    := segs;
  table[segs % ENTRIES].start  := cap_page;
  table[segs % ENTRIES].closed := false;
  table[segs % ENTRIES].length := 0;
  cap_seg  := segs;
  cap_open := true;
  segs     := segs + 1;
end;

rule "capture sample"
  cap_open & cap_page <= LAST & (cap_fill < SLOTS - 1 | (ccount < CDEPTH & !sd_reset))
==>
  if cap_fill = SLOTS - 1 then
    push_page(cap_page, cap_seg, SLOTS);
    cap_page := cap_page + 1;
    cap_fill := 0;
  else
    cap_fill := cap_fill + 1;
  endif;
end;

-- the segment's length is written at the close, before its last page is
-- queued, and the presenter's copy of the entry is updated in the same cycle
rule "capture stop"
  cap_open & (cap_fill = 0 | (ccount < CDEPTH & !sd_reset))
==>
  var length : length_t;
begin
  length := (cap_page - table[cap_seg % ENTRIES].start) * SLOTS + cap_fill;
  table[cap_seg % ENTRIES].closed := true;
  table[cap_seg % ENTRIES].length := length;
  if rp != RP_IDLE & rp_seg = cap_seg then
    rp_closed := true; rp_length := length;
  endif;
  if cap_fill > 0 then
    push_page(cap_page, cap_seg, cap_fill);
    cap_page := cap_page + 1;
    cap_fill := 0;
  endif;
  cap_open := false;
  undefine cap_seg;
end;

-- -----------------------------------------------------------------------------
-- clk_dp replay presenter
-- -----------------------------------------------------------------------------

ruleset p : page_t do
  rule "replay start"
  rp = RP_IDLE & replays < REPLAYS & to_sd = SD_NONE & to_dp = DP_NONE
  ==>
    var front  : apage_t;
    var offset : page_t;
    var a      : apage_t;
    var found  : boolean;
  begin
    replays := replays + 1;
    front := cap_page;
    if cap_open & cap_fill > 0 then front := cap_page + 1; endif;
    found := false;

    -- the latest page of that index below the capture front
    if front > 0 then
      offset := (front - 1 + PAGES - p) % PAGES;
      if front > offset then
        a := front - 1 - offset;
        for e : 0 .. ENTRIES - 1 do
          if !isundefined(table[e].seg) & !found then
            if table[e].start <= a & (!table[e].closed | a < table[e].start + pages_of(table[e])) then
              found := true;
              load_entry(table[e].seg);
            endif;
          endif;
        endfor;
      endif;
    endif;

    if found then
      rp         := RP_RUN;
      rp_next    := a;
      to_sd      := SD_START;
      to_sd_page := a;
    endif;
  end;
endruleset;

rule "present page"
  rp = RP_RUN & rcount > 0 & !(rp_closed & rp_length <= (rp_next - rp_start) * SLOTS)
==>
  var valid : 0 .. SLOTS;
begin
  valid := SLOTS;
  if rp_closed & rp_length - (rp_next - rp_start) * SLOTS < SLOTS then
    valid := rp_length - (rp_next - rp_start) * SLOTS;
  endif;
  for s : 0 .. SLOTS - 1 do
    if s < valid then
      assert rfifo[0][s] = value(rp_seg, rp_next)
        "replayed sample is not the captured sample that its count names";
    endif;
  endfor;
  for i : 0 .. RDEPTH - 2 do rfifo[i] := rfifo[i + 1]; endfor;
  undefine rfifo[RDEPTH - 1];
  rcount  := rcount - 1;
  rp_next := rp_next + 1;
end;

-- at a seam the carrier drains under the old segment before the next one
rule "segment end"
  rp = RP_RUN & rp_closed & rp_length <= (rp_next - rp_start) * SLOTS & to_sd = SD_NONE
==>
  if rp_seg + 1 < segs then
    if entry_of(rp_seg + 1) then
      load_entry(rp_seg + 1);
      assert rp_start = rp_next "seam entry does not follow the last page";
      rp := RP_DRAIN;
    else
      rp := RP_STOPPING;                     -- seam entry lost
      to_sd := SD_STOP;
    endif;
  else
    rp := RP_STOPPING;                       -- end of the recorded data
    to_sd := SD_STOP;
  endif;
end;

rule "carrier drained"
  rp = RP_DRAIN
==>
  rp := RP_RUN;
end;

rule "host stops replay"
  (rp = RP_RUN | rp = RP_DRAIN) & stops < STOPS & to_sd = SD_NONE
==>
  stops := stops + 1;
  rp    := RP_STOPPING;
  to_sd := SD_STOP;
end;

rule "replay stopped"
  to_dp = DP_STOPPED
==>
  assert rp = RP_STOPPING "stop acknowledged while no stop was asked";
  flush_replay();
  presenter_idle();
  to_dp := DP_NONE;
end;

-- an overwrite found while a stop is already asked waits for its acknowledge
rule "replay overwritten"
  to_dp = DP_OVERWRITTEN
==>
  if rp = RP_RUN | rp = RP_DRAIN then
    flush_replay();
    presenter_idle();
  elsif rp = RP_STOPPING then
  else
    error "overwrite report in a state that does not expect it";
  endif;
  to_dp := DP_NONE;
end;

-- -----------------------------------------------------------------------------
-- Posted host word access
-- -----------------------------------------------------------------------------

-- address writes are ignored while BUSY, so the request holds still across
-- the crossing
ruleset p : page_t do
  rule "host writes address"
    (hosts < HOSTS | host_busy) & !(host_busy & host_ignored) & host_addr != p
  ==>
    if host_busy then
      host_ignored := true;
    else
      host_addr := p;
    endif;
  end;
endruleset;

rule "host sets go"
  hosts < HOSTS & !host_busy
==>
  hosts       := hosts + 1;
  host_busy   := true;
  host_req    := true;
  host_issued := host_addr;
end;

-- -----------------------------------------------------------------------------
-- clk_sdram controller
-- -----------------------------------------------------------------------------

rule "refresh timer"
  !ticked & owed < 2 & !sd_reset
==>
  owed   := owed + 1;
  ticked := true;
end;

rule "refresh"
  owed > 0 & !burst & !sd_reset
==>
  owed := owed - 1;
end;

rule "host access"
  host_req & owed = 0 & !burst & !sd_reset
==>
  assert host_addr = host_issued "host access took an address written after its go";
  host_req  := false;
  host_busy := false;
end;

rule "replay start reaches clk_sdram"
  to_sd = SD_START & to_dp = DP_NONE & !sd_reset
==>
  assert !rd_active "replay start while the reader runs";
  rd_active := true;
  rd_page   := to_sd_page;
  to_sd     := SD_NONE;
  undefine to_sd_page;
  -- the start page was found against a capture front that is older now
  if rd_page + PAGES <= written_high() then
    rd_active := false;
    undefine rd_page;
    to_dp := DP_OVERWRITTEN;
  endif;
end;

rule "replay stop reaches clk_sdram"
  to_sd = SD_STOP & to_dp = DP_NONE & !sd_reset
==>
  rd_active := false;
  undefine rd_page;
  to_sd := SD_NONE;
  to_dp := DP_STOPPED;
end;

-- a capture burst that would overwrite a page the reader still needs stops
-- the replay first
rule "write burst start"
  owed = 0 & ccount > 0 & !burst & !sd_reset
==>
  alias w : cfifo[0] do
    if rd_active & w.page >= rd_page + PAGES then
      assert to_dp = DP_NONE "overwrite while a message is queued";
      rd_active := false;
      undefine rd_page;
      to_dp := DP_OVERWRITTEN;
    endif;
    mem[w.page % PAGES][0] := value(w.seg, w.page);
  endalias;
  burst  := true;
  ticked := false;
end;

rule "write burst end"
  burst & !sd_reset
==>
  alias w : cfifo[0] do
    for s : 1 .. SLOTS - 1 do
      if s < w.count then mem[w.page % PAGES][s] := value(w.seg, w.page); endif;
    endfor;
    completed := w.page + 1;
  endalias;
  for i : 0 .. CDEPTH - 2 do cfifo[i] := cfifo[i + 1]; endfor;
  undefine cfifo[CDEPTH - 1];
  ccount := ccount - 1;
  burst  := false;
end;

rule "read burst"
  rd_active & rd_page < completed & rcount < RDEPTH & !burst
  & owed = 0 & !sd_reset
==>
  rfifo[rcount] := mem[rd_page % PAGES];
  rcount  := rcount + 1;
  rd_page := rd_page + 1;
  ticked  := false;
end;

-- -----------------------------------------------------------------------------
-- clk_sdram reset
-- -----------------------------------------------------------------------------

-- refresh stops in reset, so the SDRAM contents are not kept
rule "clk_sdram reset"
  resets < RESETS & !sd_reset
==>
  resets    := resets + 1;
  sd_reset  := true;
  burst     := false;
  owed      := 0;
  ticked    := false;
  completed := 0;
  rd_active := false;
  undefine rd_page;
  for pg : page_t do for s : 0 .. SLOTS - 1 do mem[pg][s] := 0; endfor; endfor;
  ccount := 0; undefine cfifo;
  flush_replay();
  to_sd := SD_NONE; undefine to_sd_page;
  to_dp := DP_NONE;
  host_req  := false;
  host_busy := false;
end;

rule "clk_dp sees the clk_sdram reset"
  sd_reset & !dp_seen
==>
  dp_seen := true;
  undefine table;
  cap_open := false; undefine cap_seg;
  cap_page := 0; cap_fill := 0;
  ccount := 0; undefine cfifo;
  flush_replay();
  presenter_idle();
  to_sd := SD_NONE; undefine to_sd_page;
  to_dp := DP_NONE;
end;

rule "clk_sdram reset release"
  sd_reset & dp_seen
==>
  sd_reset := false;
  dp_seen  := false;
end;

-- the only state allowed to stop
rule "finished"
  rp = RP_IDLE & !cap_open & ccount = 0 & !burst & owed = 0 & to_sd = SD_NONE
  & to_dp = DP_NONE & !host_busy & !sd_reset & !dp_seen
==>
end;

-- -----------------------------------------------------------------------------
-- Start and properties
-- -----------------------------------------------------------------------------

startstate
  cap_open := false; undefine cap_seg; cap_page := 0; cap_fill := 0; segs := 0;
  undefine table;
  undefine cfifo; ccount := 0;
  for pg : page_t do for s : 0 .. SLOTS - 1 do mem[pg][s] := 0; endfor; endfor;
  completed := 0; burst := false; owed := 0; ticked := false;
  rd_active := false; undefine rd_page; sd_reset := false; resets := 0;
  undefine rfifo; rcount := 0;
  to_sd := SD_NONE; undefine to_sd_page; to_dp := DP_NONE; dp_seen := false;
  presenter_idle(); replays := 0; stops := 0;
  host_busy := false; host_req := false; host_addr := 0; host_issued := 0;
  host_ignored := false; hosts := 0;
end;

invariant "refresh is never owed twice"
  owed <= 1;

invariant "the reader never runs ahead of the presenter's page"
  rd_active & rp = RP_RUN -> rd_page = rp_next + rcount;
