-- =============================================================================
-- link_packets.m : Symbol packet buffer and word queue on one link
-- =============================================================================

-- negative: s/^  p_send     := p_rd;$/  p_send     := p_send;/
-- negative: s/^  tok3 := tok2;$/  tok3 := tok1;/
-- negative: s/^        if rx_have_n \& pin.n <= rx_last_n then$/        if false then/
-- negative: s/^  p_wr - p_rd_dp <= PSLOTS - 2$/  p_wr - p_rd_dp <= PSLOTS - 1/
-- negative: s/^    if w_wr_link != w_send then$/    if w_wr_link != w_send \& p_wr_link = p_send then/
-- negative: s/^  \& isundefined(tok1.src) \& isundefined(tok2.src) \& isundefined(tok3.src)$/  \& true/
-- negative: s/^  startup    := 0;$/  startup    := 2;/
-- negative: s/^  next_n    := 0;$/  next_n    := 0; p_wr := 0;/

-- The link side is one synchronous rule per clk_link cycle, as in the RTL.
-- The byte at link_data reaches the pin register one cycle later, the far
-- end takes it in the cycle after, and the packet is retired one cycle after
-- that, also on the first edge of a link reset. Symbol packets are PBYTES long,
-- which is at least the retire delay, as 200 bytes are in the RTL. A packet
-- completes into its buffer only while at most PSLOTS - 2 packets wait, so
-- the slot being filled is never the one being sent.

const
  PACKETS : 3;     -- symbol packets the carrier starts in one run
  WORDS   : 2;     -- decision words the datapath writes in one run
  PSLOTS  : 2;     -- packet buffer slots
  WSLOTS  : 2;     -- word queue slots
  PBYTES  : 2;     -- bytes of a symbol packet
  WBYTES  : 2;     -- bytes of a word, the last one its CRC
  RESETS  : 2;     -- clk_link resets anywhere in the run
  CLEARS  : 1;     -- clk_dp resets anywhere in the run

type
  gen_t   : 0 .. CLEARS;
  num_t   : 0 .. PACKETS;
  seq_t   : 0 .. WORDS;
  pptr_t  : 0 .. PACKETS;               -- free-running packet slot numbers
  wptr_t  : 0 .. WORDS + CLEARS;        -- free-running word slot numbers
  kind_t  : enum { K_IDLE, K_MARK, K_WORD, K_STATUS, K_PACKET };
  fate_t  : enum { F_NONE, F_COMMITTED, F_DROPPED, F_DISCARDED };
  src_t   : enum { S_WORD, S_PACKET };

  pid_t   : record gen : gen_t; n : num_t; end;
  word_t  : record status : boolean; gen : gen_t; seq : seq_t; end;

  byte_r  : record
    kind  : kind_t;
    first : boolean;
    last  : boolean;
    gen   : gen_t;
    n     : num_t;                      -- packet number or word sequence
  end;

  token_r : record src : src_t; end;

var
  -- clk_dp: packet writer
  pbuf       : array [0 .. PSLOTS - 1] of array [0 .. PBYTES - 1] of pid_t;
  p_wr       : pptr_t;
  p_rd_dp    : pptr_t;                  -- read pointer seen in clk_dp
  filling    : boolean;
  fill_id    : pid_t;
  fill_bytes : 0 .. PBYTES;
  started    : 0 .. PACKETS;
  next_n     : num_t;
  fate       : array [gen_t] of array [0 .. PACKETS - 1] of fate_t;
  drops      : 0 .. PACKETS;

  -- clk_dp: word writer
  wq         : array [0 .. WSLOTS - 1] of word_t;
  w_wr       : wptr_t;
  w_rd_dp    : wptr_t;
  written    : 0 .. WORDS;
  next_seq   : seq_t;

  -- clk_dp: reset and clear handshake
  gen        : gen_t;
  clears     : 0 .. CLEARS;
  clear_req  : boolean;
  ack_dp     : boolean;
  restart    : boolean;                 -- new-epoch status word owed

  -- clk_link: read pointers are never reset, send pointers follow them in reset
  p_rd       : pptr_t;
  w_rd       : wptr_t;
  p_send     : pptr_t;
  w_send     : wptr_t;
  p_wr_meta  : pptr_t;
  p_wr_link  : pptr_t;
  w_wr_meta  : wptr_t;
  w_wr_link  : wptr_t;
  clear_meta : boolean;
  clear_sync : boolean;
  clear_ack  : boolean;
  startup    : 0 .. 2;
  in_reset   : boolean;
  reset_tick : boolean;
  resets     : 0 .. RESETS;

  active     : boolean;                 -- a packet is being read out
  cur        : src_t;
  base       : 0 .. PACKETS + WORDS + CLEARS;
  index      : 0 .. PBYTES;
  data       : byte_r;                  -- link_data register
  pin        : byte_r;                  -- output register at the pin
  tok1       : token_r;                 -- retire delay
  tok2       : token_r;
  tok3       : token_r;
  cleared_gen : gen_t;                  -- generation of the last clear
  word_waiting : boolean;               -- a word was visible during a packet

  -- far end
  rx_open    : boolean;
  rx_kind    : kind_t;
  rx_gen     : gen_t;
  rx_n       : num_t;
  rx_count   : 0 .. PBYTES;
  rx_last_n  : num_t;
  rx_have_n  : boolean;
  rx_last_seq : seq_t;
  rx_have_seq : boolean;
  got_packet : array [gen_t] of array [0 .. PACKETS - 1] of boolean;
  got_word   : array [gen_t] of array [0 .. WORDS - 1] of boolean;

-- -----------------------------------------------------------------------------
-- clk_dp: symbol packets
-- -----------------------------------------------------------------------------

function buffer_open() : boolean;
begin
  return !clear_req & !ack_dp;
end;

rule "first symbol"
  !filling & started < PACKETS & !restart
==>
  filling    := true;
  fill_id.gen := gen;
  fill_id.n  := next_n;
  fill_bytes := 0;
  next_n     := next_n + 1;
  started    := started + 1;
end;

rule "write byte"
  filling & fill_bytes < PBYTES
==>
  pbuf[p_wr % PSLOTS][fill_bytes] := fill_id;
  fill_bytes := fill_bytes + 1;
end;

rule "last symbol, room"
  filling & fill_bytes = PBYTES & buffer_open() &
  p_wr - p_rd_dp <= PSLOTS - 2
==>
  fate[fill_id.gen][fill_id.n] := F_COMMITTED;
  p_wr    := p_wr + 1;
  filling := false;
  undefine fill_id;
end;

rule "last symbol, buffer full"
  filling & fill_bytes = PBYTES &
  !(buffer_open() & p_wr - p_rd_dp <= PSLOTS - 2)
==>
  fate[fill_id.gen][fill_id.n] := F_DROPPED;
  drops   := drops + 1;
  filling := false;
  undefine fill_id;
end;

-- disable or epoch start, the partial packet is not counted
rule "discard partial packet"
  filling
==>
  fate[fill_id.gen][fill_id.n] := F_DISCARDED;
  filling := false;
  undefine fill_id;
end;

rule "sync read pointers"
  p_rd_dp != p_rd | w_rd_dp != w_rd
==>
  p_rd_dp := p_rd;
  w_rd_dp := w_rd;
end;

-- -----------------------------------------------------------------------------
-- clk_dp: words, reset
-- -----------------------------------------------------------------------------

rule "write word"
  written < WORDS & !restart & buffer_open() & w_wr - w_rd_dp < WSLOTS
==>
  wq[w_wr % WSLOTS].status := false;
  wq[w_wr % WSLOTS].gen    := gen;
  wq[w_wr % WSLOTS].seq    := next_seq;
  w_wr     := w_wr + 1;
  written  := written + 1;
  next_seq := next_seq + 1;
end;

-- the new epoch's status word enters before any later word or packet
rule "write restart status word"
  restart & buffer_open() & w_wr - w_rd_dp < WSLOTS
==>
  wq[w_wr % WSLOTS].status := true;
  wq[w_wr % WSLOTS].gen    := gen;
  wq[w_wr % WSLOTS].seq    := 0;
  w_wr    := w_wr + 1;
  restart := false;
end;

rule "datapath reset"
  clears < CLEARS
==>
  clears    := clears + 1;
  gen       := gen + 1;
  if filling then
    fate[fill_id.gen][fill_id.n] := F_DISCARDED;
  endif;
  filling   := false;
  undefine fill_id;
  next_n    := 0;
  next_seq  := 0;
  drops     := 0;
  clear_req := true;
  restart   := true;
end;

rule "clear acknowledge seen"
  clear_req & ack_dp != clear_ack
==>
  ack_dp := clear_ack;
  if ack_dp then
    clear_req := false;
  endif;
end;

rule "clear release seen"
  !clear_req & ack_dp & !clear_ack
==>
  ack_dp := false;
end;

-- -----------------------------------------------------------------------------
-- Far end
-- -----------------------------------------------------------------------------

procedure receive();
begin
  switch pin.kind
  case K_MARK:
    rx_open := false;
  case K_IDLE:
    assert !rx_open "gap inside a packet";
  else
    if pin.first then
      rx_open  := true;                   -- a strobe inside a packet discards it
      rx_kind  := pin.kind;
      rx_gen   := pin.gen;
      rx_n     := pin.n;
      rx_count := 0;
    endif;
    assert rx_open "byte outside a packet";
    assert rx_kind = pin.kind & rx_gen = pin.gen & rx_n = pin.n "packet mixes two";
    rx_count := rx_count + 1;
    if pin.last then
      rx_open := false;
      if rx_kind = K_PACKET then
        assert rx_count = PBYTES "symbol packet of wrong length";
      else
        assert rx_count = WBYTES "word of wrong length";
      endif;

      switch rx_kind
      case K_STATUS:
        rx_have_n   := false;
        rx_have_seq := false;
      case K_WORD:
        if rx_have_seq & pin.n = rx_last_seq then
          assert got_word[pin.gen][pin.n] "new word dropped as a repeat";
        else
          assert !got_word[pin.gen][pin.n] "word taken twice";
          got_word[pin.gen][pin.n] := true;
          rx_last_seq := pin.n;
          rx_have_seq := true;
        endif;
      case K_PACKET:
        -- a symbol packet whose count is not above the last one is a repeat
        if rx_have_n & pin.n <= rx_last_n then
          assert got_packet[pin.gen][pin.n] "new packet dropped as a repeat";
        else
          assert !got_packet[pin.gen][pin.n] "packet taken twice";
          for m : 0 .. PACKETS - 1 do
            if m < pin.n & fate[pin.gen][m] = F_COMMITTED then
              assert got_packet[pin.gen][m] "packet skipped";
            endif;
          endfor;
          got_packet[pin.gen][pin.n] := true;
          rx_last_n := pin.n;
          rx_have_n := true;
        endif;
      endswitch;
      undefine rx_kind; undefine rx_gen; undefine rx_n; rx_count := 0;
    endif;
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- clk_link
-- -----------------------------------------------------------------------------

procedure retire();
begin
  if !isundefined(tok3.src) then
    if tok3.src = S_WORD then w_rd := w_rd + 1; else p_rd := p_rd + 1; endif;
  endif;
end;

procedure start(source : src_t);
begin
  active := true;
  cur    := source;
  index  := 0;
  if source = S_WORD then
    base   := w_send;
    w_send := w_send + 1;
    word_waiting := false;
  else
    assert !word_waiting "symbol packet sent ahead of a waiting word";
    base   := p_send;
    p_send := p_send + 1;
    assert pbuf[base % PSLOTS][0].gen >= cleared_gen "stale packet after a clear";
  endif;
end;

-- a cycle that would change nothing is left out, so that a link which
-- stops with work left shows as a deadlock
function link_settled() : boolean;
begin
  return pin.kind = K_IDLE & data.kind = K_IDLE & !active & startup = 2
    & isundefined(tok1.src) & isundefined(tok2.src) & isundefined(tok3.src) & !word_waiting
    & clear_meta = clear_req & clear_sync = clear_meta & clear_ack = clear_sync
    & p_wr_meta = p_wr & p_wr_link = p_wr_meta & w_wr_meta = w_wr & w_wr_link = w_wr_meta
    & (clear_sync | (p_wr_link = p_send & w_wr_link = w_send));
end;

rule "link cycle"
  !in_reset & !link_settled()
==>
  receive();
  pin := data;

  -- retire three cycles after the last byte
  retire();
  tok3 := tok2;
  tok2 := tok1;
  undefine tok1;

  -- read out
  if active then
    data.first := index = 0;
    if cur = S_WORD then
      data.kind  := wq[base % WSLOTS].status ? K_STATUS : K_WORD;
      data.gen   := wq[base % WSLOTS].gen;
      data.n     := wq[base % WSLOTS].seq;
      data.last  := index = WBYTES - 1;
    else
      data.kind  := K_PACKET;
      data.gen   := pbuf[base % PSLOTS][index].gen;
      data.n     := pbuf[base % PSLOTS][index].n;
      data.last  := index = PBYTES - 1;
    endif;
    if data.last then
      tok1.src := cur;
      active   := false;
      undefine cur; undefine base; undefine index;
    else
      index := index + 1;
    endif;
  else
    data.kind := K_IDLE;
    undefine data.first; undefine data.last; undefine data.gen; undefine data.n;
  endif;

  if active & startup = 2 & w_wr_link != w_send then
    word_waiting := true;
  endif;

  -- next packet, words first
  if startup < 2 then
    startup := startup + 1;
  elsif !active & !clear_sync & !clear_ack then
    if w_wr_link != w_send then
      start(S_WORD);
    elsif p_wr_link != p_send then
      start(S_PACKET);
    endif;
  endif;

  -- clk_dp reset: empty both queues once nothing is in flight
  if !clear_sync then
    clear_ack := false;
  elsif startup = 2 & !active & data.kind = K_IDLE
  & isundefined(tok1.src) & isundefined(tok2.src) & isundefined(tok3.src)
  then
    p_rd   := p_wr_link;
    p_send := p_wr_link;
    w_rd   := w_wr_link;
    w_send := w_wr_link;
    clear_ack   := true;
    cleared_gen := gen;
    word_waiting := false;
  endif;

  clear_sync := clear_meta;
  clear_meta := clear_req;
  p_wr_link  := p_wr_meta;
  p_wr_meta  := p_wr;
  w_wr_link  := w_wr_meta;
  w_wr_meta  := w_wr;
end;

procedure enter_reset();
begin
  in_reset   := true;
  reset_tick := false;
  resets     := resets + 1;
  active     := false;
  undefine cur; undefine base; undefine index;
  data.kind  := K_MARK;
  undefine data.first; undefine data.last; undefine data.gen; undefine data.n;
  clear_ack  := false;
  clear_meta := false;
  clear_sync := false;
  p_wr_meta  := 0;
  p_wr_link  := 0;
  w_wr_meta  := 0;
  w_wr_link  := 0;
  startup    := 0;
  word_waiting := false;
end;

rule "link reset"
  resets < RESETS & !in_reset
==>
  enter_reset();
end;

-- the far end may or may not have taken the byte at the pin
rule "link reset, pin byte missed"
  resets < RESETS & !in_reset & pin.kind != K_IDLE & pin.kind != K_MARK
==>
  pin.kind := K_MARK;
  undefine pin.first; undefine pin.last; undefine pin.gen; undefine pin.n;
  enter_reset();
end;

-- the clock runs for at least one cycle of the reset, so the abort marker
-- reaches the pin
rule "link cycle in reset"
  in_reset & !reset_tick
==>
  receive();
  pin        := data;
  reset_tick := true;
  -- the first edge in reset still retires from the last stage
  retire();
  undefine tok1; undefine tok2; undefine tok3;
  p_send     := p_rd;
  w_send     := w_rd;
end;

rule "link reset release"
  in_reset & reset_tick
==>
  in_reset := false;
end;

-- the only state allowed to stop
rule "finished"
  started = PACKETS & !filling & written = WORDS & !restart & !clear_req & !ack_dp
  & p_rd = p_wr & w_rd = w_wr & !in_reset & !active & data.kind = K_IDLE
  & pin.kind = K_IDLE & isundefined(tok1.src) & isundefined(tok2.src) & isundefined(tok3.src)
==>
end;

-- -----------------------------------------------------------------------------
-- Start and properties
-- -----------------------------------------------------------------------------

startstate
  for s : 0 .. PSLOTS - 1 do for b : 0 .. PBYTES - 1 do
    pbuf[s][b].gen := 0; pbuf[s][b].n := 0;
  endfor; endfor;
  p_wr := 0; p_rd_dp := 0; filling := false; undefine fill_id; fill_bytes := 0;
  started := 0; next_n := 0; drops := 0;
  for g : gen_t do for n : 0 .. PACKETS - 1 do
    fate[g][n] := F_NONE; got_packet[g][n] := false;
  endfor; endfor;
  for s : 0 .. WSLOTS - 1 do wq[s].status := false; wq[s].gen := 0; wq[s].seq := 0; endfor;
  w_wr := 0; w_rd_dp := 0; written := 0; next_seq := 0;
  for g : gen_t do for s : 0 .. WORDS - 1 do got_word[g][s] := false; endfor; endfor;
  gen := 0; clears := 0; clear_req := false; ack_dp := false; restart := false;
  p_rd := 0; w_rd := 0; p_send := 0; w_send := 0;
  p_wr_meta := 0; p_wr_link := 0; w_wr_meta := 0; w_wr_link := 0;
  clear_meta := false; clear_sync := false; clear_ack := false;
  startup := 2; in_reset := false; reset_tick := false; resets := 0;
  active := false; undefine cur; undefine base; undefine index;
  data.kind := K_IDLE; pin.kind := K_IDLE;
  undefine tok1; undefine tok2; undefine tok3; cleared_gen := 0; word_waiting := false;
  rx_open := false; rx_count := 0; rx_last_n := 0; rx_have_n := false;
  rx_last_seq := 0; rx_have_seq := false;
end;

function dropped_count() : 0 .. PACKETS;
var total : 0 .. PACKETS;
begin
  total := 0;
  for n : 0 .. PACKETS - 1 do
    if fate[gen][n] = F_DROPPED then total := total + 1; endif;
  endfor;
  return total;
end;

invariant "drop count matches the dropped packets"
  drops = dropped_count();

-- once the link has drained, every committed packet and every word of the
-- current generation has reached the far end exactly once
invariant "no committed packet of the current generation is lost"
  (p_rd = p_wr & !in_reset & !active & data.kind = K_IDLE & pin.kind = K_IDLE
   & isundefined(tok1.src) & isundefined(tok2.src) & isundefined(tok3.src))
  -> forall n : 0 .. PACKETS - 1 do
       fate[gen][n] = F_COMMITTED -> got_packet[gen][n]
     end;

invariant "no word of the current generation is lost"
  (w_rd = w_wr & !restart & !in_reset & !active & data.kind = K_IDLE & pin.kind = K_IDLE
   & isundefined(tok1.src) & isundefined(tok2.src) & isundefined(tok3.src))
  -> forall s : 0 .. WORDS - 1 do
       s < next_seq -> got_word[gen][s]
     end;
