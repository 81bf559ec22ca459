-- Host link replay and credit model

const
  REPLAY: 2;
  SEQ_MOD: 3;
  LINK_CAP: 2;
  CLASSES: 2;
  CREDITS: 1;
  TAG_MOD: 4;
  CRC_MAX: 2;
  RETRAIN_MAX: 1;

  -- Planted fault, false in the committed model
  NO_REPLAY_TIMER: false;

type
  Dir: 0..1;
  Seq: 0..SEQ_MOD-1;
  Class: scalarset(CLASSES);
  Tag: 0..TAG_MOD-1;
  Depth: 0..REPLAY;
  Fill: 0..LINK_CAP;

  Payload: record
    class: Class;
    tag: Tag;
  end;

  Flit: record
    data: boolean;
    seq: Seq;
    pay: Payload;
    ack: Seq;
    nak: boolean;
    bad: boolean;
  end;

  Transmitter: record
    first: Seq;
    count: Depth;
    sent: Depth;
    buf: array [0..REPLAY-1] of Payload;
  end;

  Receiver: record
    expect: Seq;
    nak_sent: boolean;
    nak_due: boolean;
    ack_due: boolean;
  end;

var
  link: array [Dir] of array [0..LINK_CAP-1] of Flit;
  fill: array [Dir] of Fill;
  tx: array [Dir] of Transmitter;
  rx: array [Dir] of Receiver;

  credit: array [Class] of 0..CREDITS;
  held: array [Class] of 0..CREDITS;
  owed: array [Class] of 0..CREDITS;
  next_tag: Tag;
  expect_tag: Tag;

  crc_errors: 0..CRC_MAX;
  retrains: 0..RETRAIN_MAX;

-- Direction 0 carries transactions to the host. Direction 1 carries the
-- host's credit returns in DATA flits, so they are replayed like data.

function Other(d: Dir): Dir;
begin
  return 1 - d;
end;

function Seq_add(s: Seq; n: 0..SEQ_MOD): Seq;
begin
  return (s + n) % SEQ_MOD;
end;

procedure Put_flit(d: Dir; f: Flit);
begin
  assert fill[d] < LINK_CAP "link overflow";
  link[d][fill[d]] := f;
  fill[d] := fill[d] + 1;
end;

-- Build a flit carrying the opposite receiver's ack and NAK

procedure Stamp(d: Dir; var f: Flit);
begin
  f.ack := (rx[Other(d)].expect + SEQ_MOD - 1) % SEQ_MOD;
  f.nak := rx[Other(d)].nak_due;
  f.bad := false;
  rx[Other(d)].nak_due := false;
  rx[Other(d)].ack_due := false;
end;

procedure Send_data(d: Dir; p: Payload);
var f: Flit;
begin
  f.data := true;
  f.seq := Seq_add(tx[d].first, tx[d].sent);
  f.pay := p;
  Stamp(d, f);
  Put_flit(d, f);
  tx[d].sent := tx[d].sent + 1;
end;

-- Transmitter side of an arriving ack

procedure Take_ack(d: Dir; ack: Seq; nak: boolean);
var n: 0..SEQ_MOD;
begin
  n := (ack + SEQ_MOD + 1 - tx[d].first) % SEQ_MOD;
  assert n <= tx[d].count "ack for a flit never sent";

  -- Release acknowledged entries
  for k := 1 to REPLAY do
    if k <= n then
      for j := 0 to REPLAY - 2 do
        tx[d].buf[j] := tx[d].buf[j+1];
      end;
      undefine tx[d].buf[REPLAY-1];
    end;
  end;
  tx[d].first := Seq_add(tx[d].first, n);
  tx[d].count := tx[d].count - n;

  -- An ack during a replay also releases entries not yet resent
  tx[d].sent := (tx[d].sent > n) ? tx[d].sent - n : 0;

  -- Replay from ack+1
  if nak then
    tx[d].sent := 0;
  end;
end;

-- Receiver side of an arriving DATA flit

procedure Accept(d: Dir; p: Payload);
begin
  if d = 0 then
    assert p.tag = expect_tag "transaction out of order, lost or repeated";
    assert held[p.class] < CREDITS "host buffer overrun";
    held[p.class] := held[p.class] + 1;
    expect_tag := (expect_tag + 1) % TAG_MOD;
  else
    assert credit[p.class] < CREDITS "credit above its limit";
    credit[p.class] := credit[p.class] + 1;
  end;
end;

procedure Receive(d: Dir; f: Flit);
begin
  if f.bad then
    if !rx[d].nak_sent then
      rx[d].nak_sent := true;
      rx[d].nak_due := true;
    end;
    return;
  end;

  Take_ack(Other(d), f.ack, f.nak);

  if f.data then
    if f.seq = rx[d].expect then
      Accept(d, f.pay);
      rx[d].expect := Seq_add(rx[d].expect, 1);
      rx[d].nak_sent := false;
    elsif !rx[d].nak_sent then
      rx[d].nak_sent := true;
      rx[d].nak_due := true;
    end;
    rx[d].ack_due := true;
  end;
end;

function Link_idle(): boolean;
begin
  return fill[0] = 0 & fill[1] = 0;
end;

startstate
begin
  for d: Dir do
    undefine link[d];
    fill[d] := 0;
    tx[d].first := 0;
    tx[d].count := 0;
    tx[d].sent := 0;
    undefine tx[d].buf;
    rx[d].expect := 0;
    rx[d].nak_sent := false;
    rx[d].nak_due := false;
    rx[d].ack_due := false;
  end;
  for c: Class do
    credit[c] := CREDITS;
    held[c] := 0;
    owed[c] := 0;
  end;
  next_tag := 0;
  expect_tag := 0;
  crc_errors := 0;
  retrains := 0;
end;

-- Transmit rules

ruleset c: Class do
  rule "send transaction"
    credit[c] > 0 & tx[0].sent = tx[0].count & tx[0].count < REPLAY
    & fill[0] < LINK_CAP
  ==>
  var p: Payload;
  begin
    p.class := c;
    p.tag := next_tag;
    next_tag := (next_tag + 1) % TAG_MOD;
    credit[c] := credit[c] - 1;
    tx[0].buf[tx[0].count] := p;
    tx[0].count := tx[0].count + 1;
    Send_data(0, p);
  end;

  rule "return credit"
    owed[c] > 0 & tx[1].sent = tx[1].count & tx[1].count < REPLAY
    & fill[1] < LINK_CAP
  ==>
  var p: Payload;
  begin
    p.class := c;
    undefine p.tag;
    owed[c] := owed[c] - 1;
    tx[1].buf[tx[1].count] := p;
    tx[1].count := tx[1].count + 1;
    Send_data(1, p);
  end;

  rule "host consumes"
    held[c] > 0
  ==>
  begin
    held[c] := held[c] - 1;
    owed[c] := owed[c] + 1;
  end;
end;

ruleset d: Dir do
  rule "replay flit"
    tx[d].sent < tx[d].count & fill[d] < LINK_CAP
  ==>
  begin
    Send_data(d, tx[d].buf[tx[d].sent]);
  end;

  -- Send an idle flit only into an empty link and only with news, to
  -- keep the state space small. The hardware sends one whenever it has
  -- nothing else to send.
  rule "send idle"
    (rx[Other(d)].ack_due | rx[Other(d)].nak_due) & fill[d] = 0
  ==>
  var f: Flit;
  begin
    f.data := false;
    undefine f.seq;
    undefine f.pay;
    Stamp(d, f);
    Put_flit(d, f);
  end;

  rule "deliver flit"
    fill[d] > 0
  ==>
  var f: Flit;
  begin
    f := link[d][0];
    for j := 0 to LINK_CAP - 2 do
      link[d][j] := link[d][j+1];
    end;
    undefine link[d][LINK_CAP-1];
    fill[d] := fill[d] - 1;
    Receive(d, f);
  end;

  ruleset i: 0..LINK_CAP-1 do
    rule "CRC error"
      i < fill[d] & !link[d][i].bad & crc_errors < CRC_MAX
    ==>
    begin
      link[d][i].bad := true;
      undefine link[d][i].data;
      undefine link[d][i].seq;
      undefine link[d][i].pay;
      undefine link[d][i].ack;
      undefine link[d][i].nak;
      crc_errors := crc_errors + 1;
    end;
  end;

  -- Replay from the oldest entry once nothing is in flight either way,
  -- because a lost NAK or ack would otherwise leave the entry waiting.
  rule "replay timeout"
    !NO_REPLAY_TIMER & tx[d].sent > 0 & tx[d].sent = tx[d].count & Link_idle()
    & !rx[d].ack_due & !rx[d].nak_due
  ==>
  begin
    tx[d].sent := 0;
  end;
end;

-- Drop every flit in flight, keep the transport state, replay from ack+1
rule "retrain"
  retrains < RETRAIN_MAX
==>
begin
  for d: Dir do
    undefine link[d];
    fill[d] := 0;
    tx[d].sent := 0;
    rx[d].nak_sent := false;
    rx[d].nak_due := false;
    rx[d].ack_due := true;
  end;
  retrains := retrains + 1;
end;

invariant "credits within their limit"
  forall c: Class do credit[c] + held[c] + owed[c] <= CREDITS end;

liveness "link drains with every credit back"
  Link_idle() & tx[0].count = 0 & tx[1].count = 0
  & forall c: Class do credit[c] = CREDITS end;

cover "sequence wraps"
  tx[0].first = SEQ_MOD - 1 & tx[0].count = REPLAY;

cover "replay after a NAK"
  tx[0].sent < tx[0].count & fill[0] = 0 & rx[0].nak_sent;

cover "both classes outstanding"
  forall c: Class do credit[c] = 0 end;
