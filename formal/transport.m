-- Transport message model

const
  RING: 4;
  WINDOW: 4;
  MSG: 6;
  UNSCHED: 2;
  N_ACK: 2;

  -- Timer values are in units of 20 ticks (RTO 40, inactivity 60, linger 300).
  RTO: 2;
  RETRY_LIMIT: 5;
  RX_TIMEOUT: 3;
  RX_EXPIRIES: 4;
  LINGER: 15;

  LOSS_MAX: 2;
  DUP_MAX: 1;
  CAP: 12;

  -- Planted faults, all false in the committed model
  MERGE_OR: false;
  ACK_ON_CHANGE: false;
  RTO_ALWAYS_BASE: false;
  PROBE_NO_REARM: false;
  ANSWER_NO_CLEAR: false;

type
  Count: 0..MSG;
  Packet: 0..MSG-1;
  Pos: 0..RING-1;
  Map: array [Pos] of boolean;
  Slot: 0..CAP-1;
  Fill: 0..CAP;

  Data: record
    idx: Packet;
    ackreq: boolean;
  end;

  Ack: record
    base: Count;
    grant: Count;
    map: Map;
    done: boolean;
    abort: boolean;
  end;

  TxPhase: enum { TX_LIVE, TX_DONE, TX_ERR };
  RxOutcome: enum { RX_NONE, RX_DONE, RX_ERR };
  LinkState: enum { LINK_UP, LINK_DOWN, LINK_RESTORED };

  Sender: record
    base: Count;
    map: Map;
    grant: Count;
    next: Count;
    mark: Count;
    resend: array [Packet] of boolean;
    retries: 0..RETRY_LIMIT;
    timer: 0..RTO;
  end;

  Receiver: record
    base: Count;
    map: Map;
    grant: Count;
    fresh: 0..N_ACK;
    timer: 0..RX_TIMEOUT;
    expiries: 0..RX_EXPIRIES;
    last: Ack;
  end;

  DoneEntry: record
    count: Count;
    abort: boolean;
    linger: 0..LINGER;
  end;

var
  to_rx: array [Slot] of Data;
  to_rx_n: Fill;
  to_tx: array [Slot] of Ack;
  to_tx_n: Fill;
  msg_pkts: 1..MSG;
  losses: 0..LOSS_MAX;
  dups: 0..DUP_MAX;
  link: LinkState;

  tx_phase: TxPhase;
  tx: Sender;
  tx_completions: 0..2;

  rx_live: boolean;
  rx: Receiver;
  dt_used: boolean;
  dt: DoneEntry;
  rx_completions: 0..2;
  rx_outcome: RxOutcome;

  got: array [Packet] of boolean;

  -- Ghost count of sender timeouts in a row at the grant limit
  held: 0..RETRY_LIMIT+1;

-- Ring helpers

function Packet_at(q: Pos; base: Count): 0..MSG+RING;
begin
  return base + (q + RING - base % RING) % RING;
end;

function In_ring(q: Pos; low: Count; high: 0..MSG+RING): boolean;
begin
  if high <= low then
    return false;
  end;
  if high - low >= RING then
    return true;
  end;
  return (q + RING - low % RING) % RING < high - low;
end;

function Map_key(m: Map): 0..15;
var k: 0..15;
begin
  k := 0;
  for q: Pos do
    if m[q] then
      k := k + (1 << q);
    end;
  end;
  return k;
end;

function Data_key(d: Data): 0..2*MSG;
begin
  return d.idx * 2 + (d.ackreq ? 1 : 0);
end;

function Ack_key(a: Ack): 0..10000;
begin
  return (((a.base * (MSG+1) + a.grant) * 16 + Map_key(a.map)) * 2
          + (a.done ? 1 : 0)) * 2 + (a.abort ? 1 : 0);
end;

function Min(a: 0..MSG+RING; b: 0..MSG+RING): 0..MSG+RING;
begin
  return (a < b) ? a : b;
end;

function Max(a: 0..MSG+RING; b: 0..MSG+RING): 0..MSG+RING;
begin
  return (a > b) ? a : b;
end;

-- Channel as a sorted multiset

procedure Put_data(d: Data);
var k: Fill;
    t: Data;
begin
  if link = LINK_DOWN then
    return;
  end;
  assert to_rx_n < CAP "data channel overflow";
  to_rx[to_rx_n] := d;
  k := to_rx_n;
  to_rx_n := to_rx_n + 1;
  while k > 0 & Data_key(to_rx[k-1]) > Data_key(to_rx[k]) do
    t := to_rx[k-1];
    to_rx[k-1] := to_rx[k];
    to_rx[k] := t;
    k := k - 1;
  end;
end;

procedure Take_data(i: Slot);
var j: Fill;
begin
  j := i;
  while j + 1 < to_rx_n do
    to_rx[j] := to_rx[j+1];
    j := j + 1;
  end;
  to_rx_n := to_rx_n - 1;
  undefine to_rx[to_rx_n];
end;

procedure Put_ack(a: Ack);
var k: Fill;
    t: Ack;
begin
  if link = LINK_DOWN then
    return;
  end;
  assert to_tx_n < CAP "ack channel overflow";
  to_tx[to_tx_n] := a;
  k := to_tx_n;
  to_tx_n := to_tx_n + 1;
  while k > 0 & Ack_key(to_tx[k-1]) > Ack_key(to_tx[k]) do
    t := to_tx[k-1];
    to_tx[k-1] := to_tx[k];
    to_tx[k] := t;
    k := k - 1;
  end;
end;

procedure Take_ack(i: Slot);
var j: Fill;
begin
  j := i;
  while j + 1 < to_tx_n do
    to_tx[j] := to_tx[j+1];
    j := j + 1;
  end;
  to_tx_n := to_tx_n - 1;
  undefine to_tx[to_tx_n];
end;

-- Receiver

procedure Rx_ack(done: boolean);
var a: Ack;
begin
  a.base := rx.base;
  a.grant := rx.grant;
  a.map := rx.map;
  a.done := done;
  a.abort := false;

  -- Suppress an unchanged ack when the fault is planted
  if ACK_ON_CHANGE then
    if !isundefined(rx.last.base) & rx.last = a then
      return;
    end;
    rx.last := a;
  end;

  Put_ack(a);
  rx.fresh := 0;
end;

procedure Rx_complete(abort: boolean);
begin
  rx_completions := rx_completions + 1;
  rx_outcome := abort ? RX_ERR : RX_DONE;
  dt_used := true;
  dt.count := abort ? rx.base : msg_pkts;
  dt.abort := abort;
  dt.linger := LINGER;
  rx_live := false;
  undefine rx;
end;

procedure Rx_data(d: Data);
var a: Ack;
    dup: boolean;
    done: boolean;
begin
  -- Answer from the done table
  if !rx_live & dt_used then
    a.base := dt.count;
    a.grant := dt.count;
    for q: Pos do
      a.map[q] := false;
    end;
    a.done := true;
    a.abort := dt.abort;
    Put_ack(a);
    return;
  end;

  -- Allocate a slot
  if !rx_live then
    rx_live := true;
    rx.base := 0;
    for q: Pos do
      rx.map[q] := false;
    end;
    rx.grant := Min(UNSCHED, msg_pkts);
    rx.fresh := 0;
    rx.timer := RX_TIMEOUT;
    rx.expiries := 0;
  end;

  -- Execute
  assert d.idx < rx.base | d.idx < rx.grant "data packet beyond the grant";
  assert d.idx < rx.base + RING "data packet beyond the ring";
  dup := d.idx < rx.base | rx.map[d.idx % RING];
  if !dup then
    rx.map[d.idx % RING] := true;
    got[d.idx] := true;
    if rx.fresh < N_ACK then
      rx.fresh := rx.fresh + 1;
    end;
  end;

  -- Re-arm on new data and on a probe, which at the grant limit is a duplicate
  if !dup | (d.ackreq & !PROBE_NO_REARM) then
    rx.timer := RX_TIMEOUT;
    rx.expiries := 0;
  end;

  -- Normalize
  while rx.base < msg_pkts & rx.map[rx.base % RING] do
    rx.map[rx.base % RING] := false;
    rx.base := rx.base + 1;
  end;
  done := rx.base = msg_pkts;

  -- Decide
  if done | rx.fresh >= N_ACK | d.ackreq | dup then
    Rx_ack(done);
  end;
  if done then
    Rx_complete(false);
  end;
end;

-- Sender

procedure Tx_complete(phase: TxPhase);
begin
  assert tx_phase = TX_LIVE "second sender completion";
  tx_completions := tx_completions + 1;
  tx_phase := phase;
  undefine tx;
  held := 0;
end;

procedure Tx_ack(a: Ack);
var merged: Map;
    b: Count;
    old: Count;
    top: 0..MSG;
    p: 0..MSG;
    found: boolean;
begin
  -- Drop acks for a finished message
  if tx_phase != TX_LIVE then
    return;
  end;

  -- Check against what was sent
  assert a.base <= tx.next "ack base beyond the packets sent";
  for q: Pos do
    if a.map[q] then
      assert Packet_at(q, a.base) < tx.next "ack bit for a packet never sent";
    end;
  end;

  if a.abort then
    Tx_complete(TX_ERR);
    return;
  end;
  if a.done then
    assert a.base = msg_pkts & tx.next = msg_pkts "DONE before every packet was sent";
    Tx_complete(TX_DONE);
    return;
  end;

  -- Merge base and bitmap
  b := Max(tx.base, a.base);
  for q: Pos do
    if MERGE_OR then
      merged[q] := tx.map[q] | a.map[q];
    else
      merged[q] := (tx.map[q] & In_ring(q, b, tx.base + RING))
                 | (a.map[q] & In_ring(q, b, a.base + RING));
    end;
  end;
  old := tx.base;
  tx.base := b;
  tx.map := merged;
  if a.grant > tx.grant then
    held := 0;
  end;
  tx.grant := Max(tx.grant, a.grant);

  -- Advance over acknowledged packets
  while tx.base < msg_pkts & tx.map[tx.base % RING] do
    tx.map[tx.base % RING] := false;
    tx.base := tx.base + 1;
  end;
  if tx.base = msg_pkts then
    Tx_complete(TX_DONE);
    return;
  end;
  if tx.base > old then
    tx.retries := 0;
    tx.timer := RTO;
  end;

  -- An ack at the old base answers a probe and clears the count only
  if a.base = old & !ANSWER_NO_CLEAR then
    tx.retries := 0;
  end;
  for i: Packet do
    if i < tx.base then
      tx.resend[i] := false;
    end;
  end;

  -- Find the highest acknowledged packet
  found := false;
  top := tx.base;
  for q: Pos do
    if tx.map[q] & Packet_at(q, tx.base) < msg_pkts then
      found := true;
      top := Max(top, Packet_at(q, tx.base));
    end;
  end;

  -- Request every hole below it once
  if found then
    p := Max(tx.base, tx.mark);
    while p < top do
      if tx.map[p % RING] then
        p := p + 1;
      else
        while p < top & !tx.map[p % RING] do
          tx.resend[p] := true;
          p := p + 1;
        end;
        tx.mark := p;
      end;
    end;
  end;
end;

function Resend_pending(): boolean;
begin
  return exists i: Packet do tx.resend[i] end;
end;

-- Timing

function Quiet(): boolean;
begin
  if to_rx_n > 0 | to_tx_n > 0 then
    return false;
  end;
  if tx_phase = TX_LIVE & (Resend_pending() | tx.next < tx.grant | tx.timer = 0) then
    return false;
  end;
  -- A raise may wait any number of timer units once every granted packet
  -- is acknowledged, because the grant scheduler may serve other RPCs first.
  -- The wait is limited to a link that stays up, where no error may happen.
  if rx_live & rx.grant < Min(msg_pkts, rx.base + WINDOW)
     & !(tx_phase = TX_LIVE & tx.base = tx.grant & link = LINK_UP) then
    return false;
  end;
  if rx_live & rx.timer = 0 then
    return false;
  end;
  if dt_used & dt.linger = 0 then
    return false;
  end;
  return tx_phase = TX_LIVE | rx_live | dt_used;
end;

ruleset n: 1..MSG do
  startstate
  begin
    msg_pkts := n;
    undefine to_rx;
    undefine to_tx;
    to_rx_n := 0;
    to_tx_n := 0;
    losses := 0;
    dups := 0;
    link := LINK_UP;

    tx_phase := TX_LIVE;
    tx.base := 0;
    for q: Pos do
      tx.map[q] := false;
    end;
    tx.grant := Min(UNSCHED, msg_pkts);
    tx.next := 0;
    tx.mark := 0;
    for i: Packet do
      tx.resend[i] := false;
    end;
    tx.retries := 0;
    tx.timer := RTO;
    tx_completions := 0;

    rx_live := false;
    undefine rx;
    dt_used := false;
    undefine dt;
    rx_completions := 0;
    rx_outcome := RX_NONE;

    for i: Packet do
      got[i] := false;
    end;
    held := 0;
  end;
end;

-- Sender rules

rule "send new packet"
  tx_phase = TX_LIVE & !Resend_pending() & tx.next < tx.grant
==>
var d: Data;
begin
  d.idx := tx.next;
  d.ackreq := false;
  Put_data(d);
  tx.next := tx.next + 1;
end;

ruleset i: Packet do
  rule "retransmit hole"
    tx_phase = TX_LIVE & tx.resend[i]
    & !(exists j: Packet do j < i & tx.resend[j] end)
  ==>
  var d: Data;
  begin
    assert i < tx.next "retransmit of a packet never sent";
    d.idx := i;
    d.ackreq := false;
    Put_data(d);
    tx.resend[i] := false;
  end;
end;

-- Probe with the last acknowledged packet when nothing beyond the base
-- was sent. The base packet may not be granted yet, and a receiver that
-- has raised its grant would take it as new data and ack ahead of the
-- packets sent.
rule "sender timeout"
  tx_phase = TX_LIVE & tx.timer = 0
==>
var d: Data;
begin
  if tx.base = tx.grant & tx.next = tx.grant then
    held := Min(held + 1, RETRY_LIMIT + 1);
  else
    held := 0;
  end;
  if tx.retries = RETRY_LIMIT then
    Tx_complete(TX_ERR);
  else
    tx.retries := tx.retries + 1;
    if tx.base < tx.next | RTO_ALWAYS_BASE then
      d.idx := tx.base;
    else
      d.idx := tx.base - 1;
    end;
    d.ackreq := true;
    Put_data(d);
    tx.mark := tx.base;
    tx.timer := RTO;
  end;
end;

-- Receiver rules

rule "raise grant"
  rx_live & rx.grant < Min(msg_pkts, rx.base + WINDOW)
==>
begin
  rx.grant := Min(msg_pkts, rx.base + WINDOW);
  Rx_ack(false);
end;

rule "receiver timeout"
  rx_live & rx.timer = 0
==>
begin
  rx.expiries := rx.expiries + 1;
  if rx.expiries = RX_EXPIRIES then
    Rx_complete(true);
  else
    Rx_ack(false);
    rx.timer := RX_TIMEOUT;
  end;
end;

rule "done entry expires"
  dt_used & dt.linger = 0
==>
begin
  dt_used := false;
  undefine dt;
end;

rule "tick"
  Quiet()
==>
begin
  if tx_phase = TX_LIVE then
    tx.timer := tx.timer - 1;
  end;
  if rx_live then
    rx.timer := rx.timer - 1;
  end;
  if dt_used then
    dt.linger := dt.linger - 1;
  end;
end;

-- Network rules

ruleset i: Slot do
  rule "deliver data"
    i < to_rx_n
  ==>
  var d: Data;
  begin
    d := to_rx[i];
    Take_data(i);
    Rx_data(d);
  end;

  rule "deliver ack"
    i < to_tx_n
  ==>
  var a: Ack;
  begin
    a := to_tx[i];
    Take_ack(i);
    Tx_ack(a);
  end;

  rule "lose data"
    i < to_rx_n & losses < LOSS_MAX
  ==>
  begin
    Take_data(i);
    losses := losses + 1;
  end;

  rule "lose ack"
    i < to_tx_n & losses < LOSS_MAX
  ==>
  begin
    Take_ack(i);
    losses := losses + 1;
  end;

  rule "duplicate data"
    i < to_rx_n & to_rx_n < CAP & dups < DUP_MAX
  ==>
  begin
    Put_data(to_rx[i]);
    dups := dups + 1;
  end;

  rule "duplicate ack"
    i < to_tx_n & to_tx_n < CAP & dups < DUP_MAX
  ==>
  begin
    Put_ack(to_tx[i]);
    dups := dups + 1;
  end;
end;

-- Drop everything in flight and discard whatever is sent until the link returns
rule "link down"
  link = LINK_UP & (tx_phase = TX_LIVE | rx_live)
==>
begin
  link := LINK_DOWN;
  undefine to_rx;
  undefine to_tx;
  to_rx_n := 0;
  to_tx_n := 0;
end;

rule "link up"
  link = LINK_DOWN
==>
begin
  link := LINK_RESTORED;
end;

rule "finished"
  tx_phase != TX_LIVE & !rx_live & !dt_used & to_rx_n = 0 & to_tx_n = 0
==>
begin
end;

-- Properties

invariant "receiver completes at most once"
  rx_completions <= 1;

invariant "sender completes at most once"
  tx_completions <= 1;

invariant "sender base covers received packets only"
  tx_phase = TX_LIVE -> forall i: Packet do i < tx.base -> got[i] end;

invariant "sender bitmap covers received packets only"
  tx_phase = TX_LIVE -> forall q: Pos do
    tx.map[q] -> (Packet_at(q, tx.base) < msg_pkts & got[Packet_at(q, tx.base)])
  end;

invariant "TX_DONE only after RX_DONE"
  tx_phase = TX_DONE -> rx_outcome = RX_DONE;

invariant "no error completion while the link stays up"
  link = LINK_UP -> (tx_phase != TX_ERR & rx_outcome != RX_ERR);

liveness "both sides finish"
  tx_phase != TX_LIVE & !rx_live;

cover "ring position reused"
  tx_phase = TX_LIVE & tx.next > RING;

cover "older ack with a bitmap in flight"
  tx_phase = TX_LIVE & exists i: Slot do
    i < to_tx_n & to_tx[i].base < tx.base & Map_key(to_tx[i].map) != 0
  end;

cover "ABORT answered from the done table"
  exists i: Slot do i < to_tx_n & to_tx[i].abort end;

cover "sender ends with TX_ERR after receiver abort"
  tx_phase = TX_ERR & rx_outcome = RX_ERR;

cover "packet behind the receiver base in flight"
  rx_live & exists i: Slot do i < to_rx_n & to_rx[i].idx < rx.base end;

cover "packet for the done table in flight"
  dt_used & !rx_live & to_rx_n > 0;

cover "probe in flight while the grant is held"
  tx_phase = TX_LIVE & rx_live & tx.base = tx.grant & tx.base < msg_pkts
  & rx.grant < Min(msg_pkts, rx.base + WINDOW)
  & exists i: Slot do i < to_rx_n & to_rx[i].ackreq & to_rx[i].idx < tx.base end;

cover "sender held at its grant for more timeouts than its retry limit"
  tx_phase = TX_LIVE & held = RETRY_LIMIT + 1;
