-- Inbound pipeline model

const
  SLOTS: 2;
  RING: 2;
  WINDOW: 2;
  MSG: 3;
  UNSCHED: 1;
  N_ACK: 2;

  -- Planted faults, both true in the committed model
  NM_BYPASS_DONE: true;
  NM_BYPASS_POINTS: true;

type
  Slot: scalarset(SLOTS);
  Count: 0..MSG;
  Packet: 0..MSG-1;
  Pos: 0..RING-1;
  Kind: enum { DATA, GRANT };
  Class: enum { NEW, DUP, DROP, NONE };

  State: record
    base: Count;
    map: array [Pos] of boolean;
    grant: Count;
    count: Count;
    done: boolean;
    acked: Count;
    granted: Count;
  end;

  Event: record
    kind: Kind;
    slot: Slot;
    idx: Packet;
    value: Count;
  end;

  ExReg: record
    valid: boolean;
    ev: Event;
    rdata: State;
  end;

  NmReg: record
    valid: boolean;
    ev: Event;
    st: State;
    class: Class;
  end;

  WbReg: record
    valid: boolean;
    ev: Event;
    st: State;
    class: Class;
    ack: boolean;
    complete: boolean;
  end;

  WrReg: record
    valid: boolean;
    slot: Slot;
    st: State;
  end;

var
  ram: array [Slot] of State;
  ex: ExReg;
  nm: NmReg;
  wb: WbReg;
  wr: WrReg;

  seq: array [Slot] of State;
  advertised: array [Slot] of Count;
  usable: array [Slot] of Count;
  completions: array [Slot] of 0..2;

function Min(a: 0..MSG+RING; b: 0..MSG+RING): 0..MSG+RING;
begin
  return (a < b) ? a : b;
end;

function In_flight(s: Slot): boolean;
begin
  return (ex.valid & ex.ev.slot = s) | (nm.valid & nm.ev.slot = s)
         | (wb.valid & wb.ev.slot = s);
end;

-- A run of back-to-back events for one slot keeps the grant it started
-- with. A packet can use a newer grant only after a round trip through
-- the peer, which is far longer than any such run.
function Usable(s: Slot): Count;
begin
  return In_flight(s) ? usable[s] : advertised[s];
end;

-- Window check, duplicate test and bit set

procedure Execute(var st: State; var class: Class; ev: Event);
begin
  class := NONE;
  if ev.kind = DATA then
    if ev.idx < st.base then
      class := DUP;
    elsif ev.idx >= st.base + RING | ev.idx >= st.grant then
      class := DROP;
    elsif st.map[ev.idx % RING] then
      class := DUP;
    else
      st.map[ev.idx % RING] := true;
      st.count := st.count + 1;
      class := NEW;
    end;
  elsif ev.value > st.grant then
    st.grant := ev.value;
  end;
end;

-- Base advance and decisions

procedure Normalize(var st: State; var ack: boolean; var complete: boolean;
                    class: Class);
var done: boolean;
begin
  while st.base < MSG & st.map[st.base % RING] do
    st.map[st.base % RING] := false;
    st.base := st.base + 1;
  end;

  done := st.base = MSG;
  complete := done & !st.done;
  st.done := done;
  ack := complete | st.count - st.acked >= N_ACK | class = DUP
         | st.grant > st.granted;
  if ack then
    st.acked := st.count;
    st.granted := st.grant;
  end;
end;

procedure Initial(var st: State);
begin
  st.base := 0;
  for q: Pos do
    st.map[q] := false;
  end;
  st.grant := Min(UNSCHED, MSG);
  st.count := 0;
  st.done := false;
  st.acked := 0;
  st.granted := st.grant;
end;

-- Sequential reference for one event

procedure Reference(ev: Event; class: Class; ack: boolean; complete: boolean;
                    written: State);
var st: State;
    ref_class: Class;
    ref_ack: boolean;
    ref_complete: boolean;
begin
  st := seq[ev.slot];
  Execute(st, ref_class, ev);
  Normalize(st, ref_ack, ref_complete, ref_class);
  seq[ev.slot] := st;

  assert class = ref_class "execute result differs from the sequential update";
  assert ack = ref_ack "ack decision differs from the sequential update";
  assert complete = ref_complete "completion differs from the sequential update";
  assert written = st "written state differs from the sequential update";
end;

-- One core_clk cycle

procedure Cycle(valid: boolean; ev: Event);
var ex_out: NmReg;
    nm_out: WbReg;
    src: State;
    st: State;
    s: Slot;
begin
  -- Normalize with its own bypass from the event in write-back
  nm_out.valid := nm.valid;
  if nm.valid then
    s := nm.ev.slot;
    st := nm.st;
    if wb.valid & wb.ev.slot = s then
      if NM_BYPASS_DONE then
        st.done := wb.st.done;
      end;
      if NM_BYPASS_POINTS then
        st.acked := wb.st.acked;
        st.granted := wb.st.granted;
      end;
    end;
    Normalize(st, nm_out.ack, nm_out.complete, nm.class);
    nm_out.ev := nm.ev;
    nm_out.st := st;
    nm_out.class := nm.class;
    if nm_out.complete then
      completions[s] := completions[s] + 1;
    end;
    if nm_out.ack & st.granted > advertised[s] then
      advertised[s] := st.granted;
    end;
  else
    undefine nm_out;
    nm_out.valid := false;
  end;

  -- Execute on the youngest copy of the slot
  ex_out.valid := ex.valid;
  if ex.valid then
    s := ex.ev.slot;
    src := ex.rdata;
    if wr.valid & wr.slot = s then
      src := wr.st;
    end;
    if wb.valid & wb.ev.slot = s then
      src := wb.st;
    end;
    if nm.valid & nm.ev.slot = s then
      src := nm.st;
    end;
    Execute(src, ex_out.class, ex.ev);
    ex_out.ev := ex.ev;
    ex_out.st := src;
  else
    undefine ex_out;
    ex_out.valid := false;
  end;

  -- Read the slot before this cycle's write lands
  if valid then
    usable[ev.slot] := Usable(ev.slot);
    ex.valid := true;
    ex.ev := ev;
    ex.rdata := ram[ev.slot];
  else
    undefine ex;
    ex.valid := false;
  end;

  -- Write back and compare with the sequential update
  if wb.valid then
    ram[wb.ev.slot] := wb.st;
    Reference(wb.ev, wb.class, wb.ack, wb.complete, wb.st);
    wr.valid := true;
    wr.slot := wb.ev.slot;
    wr.st := wb.st;
  else
    undefine wr;
    wr.valid := false;
  end;

  wb := nm_out;
  nm := ex_out;

  for t: Slot do
    if !In_flight(t) then
      undefine usable[t];
    end;
  end;
end;

startstate
begin
  for s: Slot do
    Initial(ram[s]);
    Initial(seq[s]);
    advertised[s] := Min(UNSCHED, MSG);
    undefine usable[s];
    completions[s] := 0;
  end;
  undefine ex;
  ex.valid := false;
  undefine nm;
  nm.valid := false;
  undefine wb;
  wb.valid := false;
  undefine wr;
  wr.valid := false;
end;

rule "idle cycle"
  true
==>
var ev: Event;
begin
  undefine ev;
  Cycle(false, ev);
end;

ruleset s: Slot; i: Packet do
  rule "data event"
    i < Usable(s)
  ==>
  var ev: Event;
  begin
    ev.kind := DATA;
    ev.slot := s;
    ev.idx := i;
    undefine ev.value;
    Cycle(true, ev);
  end;
end;

-- The grant scheduler computes the raise from the written state and
-- issues it only for a slot with room and no raise still in the pipeline.
ruleset s: Slot do
  rule "grant event"
    ram[s].grant < Min(MSG, ram[s].base + WINDOW)
    & !(ex.valid & ex.ev.slot = s & ex.ev.kind = GRANT)
    & !(nm.valid & nm.ev.slot = s & nm.ev.kind = GRANT)
    & !(wb.valid & wb.ev.slot = s & wb.ev.kind = GRANT)
  ==>
  var ev: Event;
  begin
    ev.kind := GRANT;
    ev.slot := s;
    undefine ev.idx;
    ev.value := Min(MSG, ram[s].base + WINDOW);
    Cycle(true, ev);
  end;
end;

invariant "slot completes at most once"
  forall s: Slot do completions[s] <= 1 end;

invariant "pipeline drained means RAM equals the sequential state"
  (!ex.valid & !nm.valid & !wb.valid) -> forall s: Slot do ram[s] = seq[s] end;

cover "same slot in execute and normalize"
  ex.valid & nm.valid & ex.ev.slot = nm.ev.slot;

cover "same slot three events in a row"
  ex.valid & nm.valid & wb.valid & ex.ev.slot = nm.ev.slot & nm.ev.slot = wb.ev.slot;

cover "completion followed by a same-slot event"
  wb.valid & wb.complete & nm.valid & nm.ev.slot = wb.ev.slot;

cover "ring position reused"
  exists s: Slot do ram[s].base > RING end;
