-- Data link layer messages of the transmit path: TLPs with sequence numbers,
-- Ack, Nak, UpdateFC and infinite credit, over a link that corrupts TLPs and
-- loses DLLPs. The sequence space is cut to 8 with at most 3 TLPs
-- outstanding, which keeps the modulo compare of the real 4096 and 2048.

const
  TLP_COUNT : 5;       -- TLPs the transmitter sends in all
  SEQ_MOD : 8;
  MAX_OUTSTANDING : 3;
  RX_BUFFER : 2;       -- receive buffer of the partner, in header credits
  CHANNEL : 3;
  TLP_ERRORS : 2;      -- corrupted TLPs the link may produce
  DLLP_LOSSES : 2;
  CREDIT_MOD : 8;      -- the 8-bit header credit field, cut down

type
  seq_t : 0..SEQ_MOD-1;
  count_t : 0..TLP_COUNT;
  credit_t : 0..CREDIT_MOD-1;
  dllp_kind_t : enum { ACK, NAK, UPDATE_FC };
  tlp_t : record
    seq : seq_t;
    data : 0..TLP_COUNT-1;   -- which TLP of the stream this is
    bad : boolean;           -- LCRC fails at the receiver
  end;
  dllp_t : record
    kind : dllp_kind_t;
    seq : seq_t;
    credit : credit_t;
  end;

var
  -- TRANSMITTER
  next_tlp : count_t;              -- next new TLP of the stream
  acked : count_t;                 -- TLPs purged from the retry buffer
  replaying : boolean;
  replay_next : count_t;           -- next TLP to resend in a replay
  credit_limit : credit_t;
  credit_consumed : credit_t;
  infinite : boolean;
  -- RECEIVER (link partner)
  expected : count_t;              -- TLPs accepted in order
  held : 0..RX_BUFFER;             -- accepted TLPs not yet consumed
  allocated : credit_t;            -- credits granted so far, modulo
  nak_sent : boolean;              -- a Nak is outstanding (one per error)
  -- CHANNELS
  tlp_queue : array [0..CHANNEL-1] of tlp_t;
  tlp_count : 0..CHANNEL;
  dllp_queue : array [0..CHANNEL-1] of dllp_t;
  dllp_count : 0..CHANNEL;
  tlp_errors : 0..TLP_ERRORS;
  dllp_losses : 0..DLLP_LOSSES;
  idle_phase : boolean;            -- toggles once all is done, so that only a stuck state stutters

function seq_of(n : count_t) : seq_t;
begin
  return n % SEQ_MOD;
end;

function credit_ok() : boolean;
var
  margin : -CREDIT_MOD..2 * CREDIT_MOD;
begin
  if infinite then
    return true;
  end;
  -- the header credit compare: (limit - (consumed + 1)) mod 2^w <= 2^(w-1)
  margin := credit_limit + CREDIT_MOD;
  margin := margin - credit_consumed - 1;
  return (margin % CREDIT_MOD) <= CREDIT_MOD / 2;
end;

procedure push_tlp(n : count_t);
begin
  if tlp_count < CHANNEL then
    tlp_queue[tlp_count].seq := seq_of(n);
    tlp_queue[tlp_count].data := n;
    tlp_queue[tlp_count].bad := false;
    tlp_count := tlp_count + 1;
  end;
end;

procedure push_dllp(kind : dllp_kind_t; seq : seq_t; credit : credit_t);
begin
  if dllp_count < CHANNEL then
    dllp_queue[dllp_count].kind := kind;
    dllp_queue[dllp_count].seq := seq;
    dllp_queue[dllp_count].credit := credit;
    dllp_count := dllp_count + 1;
  end;
end;

procedure pop_tlp();
begin
  for i : 0..CHANNEL-2 do
    tlp_queue[i] := tlp_queue[i+1];
  end;
  undefine tlp_queue[CHANNEL-1];
  tlp_count := tlp_count - 1;
end;

procedure pop_dllp();
begin
  for i : 0..CHANNEL-2 do
    dllp_queue[i] := dllp_queue[i+1];
  end;
  undefine dllp_queue[CHANNEL-1];
  dllp_count := dllp_count - 1;
end;

-- distance from the oldest unacknowledged sequence number, modulo
function distance(seq : seq_t) : 0..SEQ_MOD-1;
var
  d : 0..2 * SEQ_MOD;
begin
  d := seq + SEQ_MOD;
  d := d - seq_of(acked);
  return d % SEQ_MOD;
end;

function before(seq : seq_t) : seq_t;
begin
  return (seq + SEQ_MOD - 1) % SEQ_MOD;
end;

function behind(seq : seq_t) : 0..SEQ_MOD-1;
var
  d : 0..2 * SEQ_MOD;
begin
  d := seq_of(expected) + SEQ_MOD;
  d := d - seq;
  return d % SEQ_MOD;
end;

-- TRANSMITTER RULES

ruleset credit_mode : boolean do
startstate "start"
  next_tlp := 0;
  acked := 0;
  replaying := false;
  replay_next := 0;
  credit_limit := RX_BUFFER;
  credit_consumed := 0;
  infinite := credit_mode;
  expected := 0;
  held := 0;
  allocated := RX_BUFFER;
  nak_sent := false;
  tlp_count := 0;
  dllp_count := 0;
  tlp_errors := 0;
  dllp_losses := 0;
  idle_phase := false;
  undefine tlp_queue;
  undefine dllp_queue;
end;
end;

rule "send new TLP"
  !replaying & next_tlp < TLP_COUNT & next_tlp - acked < MAX_OUTSTANDING
  & credit_ok() & tlp_count < CHANNEL
==>
begin
  push_tlp(next_tlp);
  credit_consumed := (credit_consumed + 1) % CREDIT_MOD;
  next_tlp := next_tlp + 1;
end;

-- A replay resends stored TLPs; their credits were debited at the first send.
rule "resend in replay"
  replaying & tlp_count < CHANNEL
==>
begin
  push_tlp(replay_next);
  replay_next := replay_next + 1;
  if replay_next = next_tlp then
    replaying := false;
  end;
end;

rule "replay timeout"
  !replaying & acked < next_tlp
==>
begin
  replaying := true;
  replay_next := acked;
end;

rule "receive DLLP"
  dllp_count > 0
==>
var
  d : dllp_t;
  purge_to : count_t;
begin
  d := dllp_queue[0];
  pop_dllp();
  switch d.kind
  case ACK, NAK:
    -- an Ack or Nak names the last TLP received in order
    if distance((d.seq + 1) % SEQ_MOD) <= next_tlp - acked then
      purge_to := acked + distance((d.seq + 1) % SEQ_MOD);
      acked := purge_to;
      if replaying & replay_next < acked then
        replay_next := acked;
      end;
      if replaying & replay_next = next_tlp then
        replaying := false;
      end;
    else
      -- only a sequence number older than the oldest outstanding is expected here
      assert (distance((d.seq + 1) % SEQ_MOD) > SEQ_MOD - 1 - MAX_OUTSTANDING) "Ack or Nak of a TLP never sent";
    end;
    if d.kind = NAK & acked < next_tlp then
      replaying := true;
      replay_next := acked;
    end;
  case UPDATE_FC:
    if !infinite then
      credit_limit := d.credit;
    end;
  end;
end;

-- RECEIVER RULES

rule "receive TLP"
  tlp_count > 0
==>
var
  t : tlp_t;
begin
  t := tlp_queue[0];
  pop_tlp();
  if t.bad then
    if !nak_sent then
      push_dllp(NAK, before(seq_of(expected)), 0);
      nak_sent := true;
    end;
  elsif t.seq = seq_of(expected) then
    assert (t.data = expected) "TLP data out of order";
    assert (infinite | held < RX_BUFFER) "receive buffer overrun";
    expected := expected + 1;
    if !infinite then
      held := held + 1;
    end;
    nak_sent := false;
  else
    -- a duplicate from a replay is acknowledged again; a gap is a lost TLP
    if behind(t.seq) <= MAX_OUTSTANDING then
      push_dllp(ACK, before(seq_of(expected)), 0);
    else
      if !nak_sent then
        push_dllp(NAK, before(seq_of(expected)), 0);
        nak_sent := true;
      end;
    end;
  end;
end;

rule "send Ack"
  expected > 0 & dllp_count < CHANNEL
==>
begin
  push_dllp(ACK, before(seq_of(expected)), 0);
end;

rule "consume and send UpdateFC"
  held > 0 & dllp_count < CHANNEL
==>
begin
  held := held - 1;
  allocated := (allocated + 1) % CREDIT_MOD;
  push_dllp(UPDATE_FC, 0, allocated);
end;

-- LINK FAULTS

rule "corrupt TLP"
  tlp_count > 0 & tlp_errors < TLP_ERRORS & !tlp_queue[0].bad
==>
begin
  tlp_queue[0].bad := true;
  tlp_errors := tlp_errors + 1;
end;

rule "lose DLLP"
  dllp_count > 0 & dllp_losses < DLLP_LOSSES
==>
begin
  pop_dllp();
  dllp_losses := dllp_losses + 1;
end;

rule "finished"
  expected = TLP_COUNT & acked = TLP_COUNT & tlp_count = 0 & dllp_count = 0
==>
begin
  idle_phase := !idle_phase;
end;

-- PROPERTIES

invariant "purged only after delivery"
  acked <= expected;

invariant "outstanding within the window"
  next_tlp - acked <= MAX_OUTSTANDING;

invariant "delivered only what was sent"
  expected <= next_tlp;
