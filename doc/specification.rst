==========================
Havelock NIC specification
==========================

The Havelock NIC is a four-port gigabit endpoint for a connectionless RPC
transport carried in IPv4/UDP. It keeps reliability per RPC, not per
connection, for 2,048 inbound and 2,048 outbound RPCs at once. Payloads stay in
host memory and are fetched again for retransmission, so the board has no
external memory. The host SoC reaches the NIC over a source-synchronous LVDS
link that carries memory transactions and the register bus. The device is an
LFE5U-85F-8BG381C.

This guide tells you how the transport behaves on the wire, how the core holds
and updates its state, how the host link and the clocks and resets work, and
how the main sizes and margins follow from the rates. Registers, rings and
top-level ports are in ``doc/interface.rst``, and pins in ``doc/pinout.rst``.
The customer's document is cited as the Havelock NIC requirements and the plan
as the Havelock NIC architecture.

Transport
=========

Frames
------

Every frame is Ethernet II with ethertype 0x0800, an IPv4 header of 20 bytes,
a UDP header and a 16-byte transport header, followed by the payload and the
FCS. All multi-byte wire fields are big-endian. A frame is accepted only when
all of these hold:

* the FCS is good and the frame is 64 to 1,518 bytes long,
* the destination MAC equals LOCAL_MAC (broadcast and multicast are dropped),
* IPv4 version 4, IHL 5, no fragment (MF clear and offset 0), protocol 17,
* the IPv4 header checksum verifies,
* the destination address equals LOCAL_IP and the source address lies in the
  /24 given by SUBNET,
* the UDP destination port equals UDP_PORT,
* the UDP checksum verifies or is 0x0000,
* the transport header has version 1 and type DATA or CONTROL, and its lengths
  agree with the UDP length.

The TTL is not checked. The last octet of the source address is the peer index
(0 to 255), which selects an entry of the peer table. The IPv4 total length and
the UDP length bound the checksums and the payload, and any Ethernet padding
after them is ignored whatever its bytes are. A 64-byte frame therefore carries
a DATA packet with 2 bytes of payload, and a 1,518-byte frame carries 1,456.

Every DATA packet except the last of its message carries exactly 1,456 bytes
(MSS). The byte offset of packet *i* is *i* × 1,456, which the parser and the
frame builder compute as a sum of shifts (1,456 = 1,024 + 256 + 128 + 32 + 16),
never with a multiplier. A message has 1 to 16,777,215 bytes and
ceil(bytes/1,456) packets. A DATA packet whose offset, packet count or payload
length disagrees with these rules is dropped and counted as malformed.

The transport header is laid out as follows.

.. list-table:: Transport header
   :header-rows: 1
   :widths: 10 45 45

   * - Bytes
     - DATA
     - CONTROL
   * - 0
     - type 1 in bits 7:4, version 1 in bits 3:0
     - type 2 in bits 7:4, version 1 in bits 3:0
   * - 1
     - flags: bit 0 ACK_REQ, bit 1 RETX, other bits 0
     - 0
   * - 2-3
     - packet index
     - entry count *k* (1 to 63)
   * - 4-7
     - RPC id (the sender's)
     - 0
   * - 8-10
     - byte offset
     - 0
   * - 11-13
     - message length in bytes
     - 0
   * - 14-15
     - message length in packets
     - 0

ACK_REQ asks the receiver to acknowledge at once. RETX marks a retransmission
and changes nothing at the receiver.

Control frames
--------------

Acknowledgments and grants travel together in acknowledgment entries, so there
is one control frame type. A control frame carries *k* entries for one peer
(its IPv4 destination), back to back after the transport header. Each entry is
16 bytes and is followed by a 16-byte bitmap only when its HAS_BITMAP flag is
set. The frame is 62 + 16\ *k* bytes plus 16 for each bitmap. The builder puts
at most 63 entries and 960 bytes of entries and bitmaps into one frame (60 plain
entries or 30 with bitmaps), so a control frame is at most 1,022 bytes long.

.. list-table:: Acknowledgment entry
   :header-rows: 1
   :widths: 12 88

   * - Bytes
     - Field
   * - 0
     - flags: bit 0 HAS_BITMAP, bit 1 ABORT (the receiver failed this RPC),
       bit 2 DONE (the message is complete at the receiver)
   * - 1
     - 0
   * - 2-3
     - base Br: every packet with a lower index was received
   * - 4-7
     - RPC id of the message (the sender's id)
   * - 8-9
     - grant limit G: the sender may send packets with an index below G
   * - 10-15
     - 0

In the bitmap, bit *b* (bit 0 is the LSB) of byte *j* stands for ring
position 8\ *j* + *b*. A set bit means that the packet at that ring position
inside [Br, Br + 128) was received. HAS_BITMAP is set only when a bit is set,
which is the case exactly when holes exist above Br.

Windows and ring positions
--------------------------

Each RPC keeps a 128-bit bitmap indexed by absolute ring position (packet index
mod 128), so no barrel shifter is needed anywhere. Packet *p* is inside the
window of an RPC with base *b* when (*p* − *b*) mod 2\ :sup:`16` < 128. Packet
indices and bases are compared as 16-bit serial numbers, so *x* is ahead of
*y* when (*x* − *y*) mod 2\ :sup:`16` lies in 1 to 32,767. ``ring(a, b)`` is the
set of ring positions of packets *a* to *b* − 1 (at most 128 of them). It is
built from two thermometer codes, T(*b*) and T(*a*), where T(*x*) has the bits
below *x* mod 128 set. It is T(*b*) and not T(*a*) when *a* mod 128 ≤ *b* mod
128, T(*b*) or not T(*a*) otherwise, all ones when *b* − *a* = 128 and empty
when *a* = *b*.

Receiver
--------

The inbound engine handles each DATA event in these steps.

1. Look up (peer, RPC id). On a miss, look up the done table. A done hit
   queues an acknowledgment entry with Br = G = the stored final count, DONE,
   and ABORT if the stored outcome is an abort, and the payload is dropped. A
   miss in both allocates a slot, a receive buffer from the peer's queue and a
   lookup entry. If any of the three is missing, the packet is dropped and
   counted. A new slot starts with base 0, bitmap 0 and grant min(U, message
   packets). A packet whose message length differs from that of its live RPC
   is dropped and counted as malformed.
2. Execute. The packet is in window when (*idx* − base) mod 2\ :sup:`16` < 128,
   *idx* < grant and *idx* < message packets. In window with its bit clear, the
   bit is set and a placement command places the payload. In window with the
   bit set, or behind base, the packet is a duplicate and its payload is
   dropped. Beyond the window or the grant, it is dropped and counted.
3. Normalize. The first zero at or after base becomes the new base, the passed
   bits are cleared, and the slot is done when base equals the message
   packets.
4. Decide. A completion is issued only when done changes from 0 to 1. An
   acknowledgment entry with the current base, bitmap and grant is queued when
   done changes, when 8 new packets have arrived since the last entry, when the
   packet has ACK_REQ, when the packet is a duplicate, on a grant raise, and on
   a receiver timer expiry that does not abort. Duplicates, ACK_REQ packets and
   timer expiries always queue an entry, because the previous one may have been
   lost. One event queues at most one entry.

A message of at most 16 bytes is delivered inline in its completion entry and
is not written to the buffer. The receive buffer is still consumed and
returned.

A new RPC whose message is longer than the receive buffer at the head of its
queue is aborted at once. The test is made once a free slot and a buffer have
been found, before the lookup insert. The RPC takes the buffer but no slot or
lookup entry, the buffer returns in an RX_ERR completion, and the done table
receives (peer, RPC id, 0, abort). The packet is then answered like a done hit,
with DONE and ABORT and Br = G = 0, so the sender ends with TX_ERR without
waiting for a retry.

At completion the slot and its lookup entry are freed at once, and the done
table receives (peer, RPC id, message packets, ok, time stamp). The receiver
timer is armed at allocation and re-armed on every new packet and on every
packet with ACK_REQ, a duplicate included. Either also clears the expiry count.
Each expiry is counted and re-arms the timer. The first three expiries queue an
acknowledgment entry, and the fourth ends the RPC with an RX_ERR completion,
frees the slot, and writes (peer, RPC id, base, abort) to the done table.

The ACK_REQ rule keeps an RPC alive while its sender waits for a grant. Such a
sender has nothing new to send, and its timeout probe is packet B − 1, which
the receiver already holds (see `Sender`_). A sender that has stopped sends no
probe, so its RPC still ends at the fourth expiry, 4 × RX_INACTIVITY after its
last new packet or probe.

Sender
------

A host descriptor allocates an outbound slot and a lookup entry with base 0,
bitmap 0, grant min(U, message packets), next new packet 0 and retransmit mark
0. A descriptor with an invalid peer, a packet count that disagrees with its
byte count, or the key of a live outbound RPC ends at once with TX_ERR. So does
one whose key cannot be inserted into the lookup. A queue engine passes a
descriptor on only while a free outbound slot exists, so running out of slots
delays descriptors instead of failing them.

An arriving entry (Br, R, G) meets the send state (Bs, S) in the merge stage.

* The new base is B = max(Bs, Br), compared as serial numbers.
* The new bitmap is S' = (S and ring(B, Bs + 128)) or (R and ring(B, Br + 128)).
  A bit that stands for a packet outside the new window is cleared, so a stale
  bit can never stand for a packet 128 ahead, and a reordered older entry adds
  nothing.
* The base then advances over consecutive set bits, and the passed bits are
  cleared.
* The grant becomes max(grant, G).
* DONE sets base to the message packets. ABORT ends the RPC with TX_ERR.
* When base equals the message packets, the RPC ends with TX_DONE, and its slot
  and lookup entry are freed.

The encoder stage then requests the missing ranges. A hole [*a*, *b*) is a run
of zeros from a first zero *a* to the first one *b* after it, below the highest
acknowledged packet. Every hole that starts at or after max(B, retransmit
mark) is requested at once, lowest first, and the retransmit mark moves to the
end of the last of them. Masked 128-bit priority encoders find the first zero
from that start, the highest set bit, and the highest zero below it, whose
successor ends the last hole. When no resend was pending, the resend pointer
moves to the first new hole. Resends walk the pointer up to the mark in order,
with RETX set, and skip every packet that is acknowledged by the time it would
be sent. A later entry that still shows a hole does not request it again, so
each hole is requested once per loss episode, and the retransmit timer starts a
new episode.

The retransmit timer is armed at submission and re-armed whenever a packet is
sent, whenever a packet of the RPC has left its port's wire, and whenever an
acknowledgment advances B or raises the grant. That progress also returns the
retry count to 0. A packet is sent when the engine decides it, up to about
27 µs before it leaves the wire when the host answers its payload read at
once, and later when control frames go ahead of it or the read is held back
(see `Sends`_). The re-arm at its departure therefore makes the timer time the
network. A departure re-arms only the RPC that sent the packet, and only while
it is live. An entry whose base Br equals Bs returns the retry count to 0 as
well, but it does not re-arm the timer. Such an entry is the receiver's answer
to a probe while the RPC waits for a grant, and it shows that the receiver
still holds the RPC. An older entry (Br behind Bs) leaves the count as it is,
and so does the entry of a receiver that has lost the RPC and allocated it
afresh, because its base is behind too.

On a port whose link is up, an expiry is not counted while the RPC has sent
nothing yet, while one of its resends still waits for the wire, or while a
packet that it has sent has not left the wire. The timer is then only re-armed.
Such an RPC has been waiting behind other RPCs of its port or for the host, not
for the network, and counting that time ended queued one-packet RPCs with
TX_ERR after 240 µs in the model's goodput driver. Every other expiry
increments the retry count, and over RETRY_LIMIT the RPC ends with TX_ERR. An
RPC therefore ends after RETRY_LIMIT + 1 counted expiries in a row with neither
progress nor an answer, which is how a dead receiver is found. On a port whose
link is down every expiry counts, so the port's RPCs end by timeout.

To tell whether a sent packet has left the wire, the engine keeps a count of
held packets for each RPC. Every send that gives a packet adds one, whatever
the state of its port, and each such packet later comes back from the mover in
exactly one report: a departure once the port's MAC has sent its frame, or a
loss when the port has lost it. A port loses the frames of its transmit memory
whenever its transmit path is reset (``tx_port_rst``, by a link loss,
RESET.GTX, RESET.PORT or a PORT_ENABLE clear, see `Clocks and resets`_), and it drops
every frame that is handed to it while that reset lasts. A departure or a loss
takes one off the held packets. A loss changes nothing else: it neither re-arms
the timer nor counts as progress. The count therefore holds exactly the packets
of the RPC that are still inside the NIC, whatever reset lost the others and
however many losses come between two writes of the slot, and the engine keeps
no record of a port's losses. A slot's held count starts at 0 with its
submission, and neither the departure nor the loss of a frame of an ended RPC
reaches the engine (see `Sends`_), so the frames of an earlier RPC of the slot
do not count. Note that a frame whose payload read outlasts a link loss of its
port still leaves the wire after the link returns and is held until then. Its
RPC's expiries count while the link is down, as every expiry of a down port
does.

A counted expiry that stays within the limit drops the pending resends and
queues one packet as the only resend, with ACK_REQ and RETX. The retransmit
mark is set to B and the timer is re-armed. The packet is B, or B − 1 when B
has reached the grant. Packet B then lies at the grant, which the sender may
not send, and the acknowledgment that raised the grant may have been lost. A
receiver that had raised it would take packet B as new data, and its next
acknowledgment would run ahead of the packets sent. Packet B − 1 is already
acknowledged, so the receiver answers it as a duplicate with its current base
and grant (``tests/cases/rto_probe_at_grant_limit.scn``). This resend is sent
even though it is acknowledged. A resend of a packet that was never sent
counts as its first send.

Scheduling
----------

The grant scheduler and the transmit scheduler are two instances of one
per-port scheduler (``rtl/sched/hv_sched.v``) that serves RPCs shortest
remaining first. The key of an RPC is its remaining packet count (message
packets − base), and ties go to the lower slot index. After every event that
can change the key or the eligibility of an RPC, the engine sends its scheduler
an update (slot, port, remaining, eligible). The scheduler stores the key r(*s*)
of slot *s* as the remaining count when the RPC is eligible and as 0 when it is
not, so a key of 0 always means ineligible.

For each port *p* the scheduler keeps a sorted set S(*p*) of at most 8 entries,
in ascending order of (key, slot), and 16 FIFO lists L(*p*, *c*). The class *c*
of a key is its bit length (1 to 16). The lists are linked through a record per
slot in block RAM, which also holds r(*s*) and the list that the slot is
linked in. A slot that is linked in a list is never in a set.

Operations take effect one at a time, and refills go first. While some set has
fewer than 8 entries and its port has a non-empty list, the head *h* of the
lowest non-empty class of the lowest such port is unlinked. If r(*h*) is not
0, (r(*h*), *h*) enters the set. Otherwise *h* is dropped as stale and counted.
Only then is the next update or serve taken. An update of slot *s* for port *q*
with key *k* takes these steps in order.

1. If *s* is in the set of another port, it leaves that set and the refills
   run. The update then continues as for a slot in no set.
2. If *s* is linked in a list of another port and *k* is not 0, it is unlinked,
   and the other entries of that list keep their order.
3. r(*s*) becomes *k*.
4. If *s* is in S(*q*), it leaves the set and, when *k* is not 0, enters again
   at its new place.
5. If *s* is still linked, it keeps its place in its list and its class is not
   revised. It is compared with a set only when a refill pops it, and it is
   dropped there if its key is 0 by then.
6. Otherwise, when *k* is not 0, *s* enters S(*q*) if the set has fewer than 8
   entries or if (*k*, *s*) sorts before its last entry *d*. A full set then
   moves *d* to the tail of L(*q*, class(r(*d*))). If *s* does not enter, it
   goes to the tail of L(*q*, class(*k*)).

An RPC that cannot proceed therefore never holds a place in a set, and it comes
back with the update that makes it eligible again. The port of an RPC is fixed
while it lives, so steps 1 and 2 only apply to a slot that is reused for a peer
on another port.

A port is served when it has room and a non-empty set, round-robin from the port
after the one served last, so a busy, full or dead port never holds back the
others. The first entry of that port's set is served.

.. list-table:: Scheduler instances
   :header-rows: 1
   :widths: 16 34 22 28

   * - Instance
     - An RPC is eligible when
     - A port has room when
     - A serve
   * - grant (``SERVE_REMOVES`` = 1)
     - grant < min(message packets, base + GRANT_WINDOW)
     - its link is up and its control queue has a free entry
     - removes the entry until the next update of its RPC, and the refills run
   * - transmit (``SERVE_REMOVES`` = 0)
     - a resend is pending, or next new packet < min(grant, base + 128,
       message packets)
     - its data ring can take a 1,518-byte frame besides the frames already
       sent for it, and fewer than 16 of its frames wait for their departure
       (see `Sends`_)
     - changes nothing, and the entry stays until an update moves or removes it

A grant serve enters the inbound engine as a GRANT event. It sets the grant to
min(message packets, base + GRANT_WINDOW) from the base that it meets there and
always queues an acknowledgment entry (see `Inbound pipeline`_). The inbound
engine updates the grant scheduler after an insert, after every well-formed
DATA event and after every GRANT event that raises the grant. The key is 0 at
completion, at abort and after a raise, which leaves the RPC ineligible.

Each scheduler instance keeps its slot records (list links, list port and
class, and the stored key) in 4 EBR, and its sets and list ends in distributed
RAM. Updates enter a 16-entry queue and issue one every second cycle, taking
turns with grant-mode serves. ``upd_ready`` is low while the queue is full and
for the 2,048 cycles after reset in which the slot records are cleared. A
grant-mode serve samples ``port_room`` one cycle before it issues, and
``srv_valid`` follows three cycles after that sample. A serve stops the issue
of the next operation only when its port has slots in its lists, because only
then can a refill follow. A port is not chosen for a serve while a serve of it
is still in flight. A transmit-mode ``srv_valid`` follows its room by one
cycle. Four updates on consecutive cycles, one for each port, are served 8,
11, 14 and 15 cycles after they enter, within the 16 cycles of the latency
budget (see `Response latency`_).

The transmit side has a single scheduler, so the priority of resends over new
data is kept by a resend queue per port in front of it. The queue is a FIFO of
slots, and a slot is in at most one of the four queues at a time. After every
event of an outbound RPC (acknowledgment, timer expiry, sent packet or
submission), its slot is appended to the queue of its port when the RPC has a
resend pending and the slot is not queued yet. When a port can take a frame,
the slot to send for is chosen as follows.

1. While the port's resend queue is not empty, its head is taken off the queue.
   An entry whose slot holds no live RPC, or the RPC of another port, is
   dropped, and the next entry is taken. A slot reused on the same port is
   served for its new RPC.
2. When the queue is empty, the first entry of the port's transmit set is taken.
3. For that slot the outbound engine sends the timeout resend if one is pending,
   else the lowest pending resend, else the next new packet if the RPC may send
   one. When a queue entry yields no packet, step 1 continues with the next
   entry.

A send that leaves a resend pending appends the slot again at the tail. Every
RPC of the port with a resend therefore sends one packet in turn, and all of
them go ahead of new data of any RPC of the port. For the hold rule of the
control queue, data is waiting on a port while its resend queue or its transmit
set is not empty.

The outbound engine takes the chosen slot on ``send_valid`` with ``send_slot``
and ``send_port``, and answers every request it accepts on ``sent_valid`` with
``sent_port``. ``sent_packet`` is clear when the request yielded no packet,
which lets step 1 go on to the next entry. After every event that leaves its RPC
live with a resend pending, the engine asks for the append on ``rq_valid``
(``rq_slot``, ``rq_port``), whether or not the slot is queued already, so the
queue itself must drop a slot that it holds.

A started message that gets neither a new packet nor a packet with ACK_REQ for
4 × RX_INACTIVITY (240 µs) is aborted by its receiver. Its RTO resend, one
packet with ACK_REQ every RTO ahead of new data, keeps the receiver's timer
from running out. This holds while the grant scheduler serves shorter RPCs
first and the message waits at its grant, because the probe re-arms the timer
as a duplicate and its answer clears the sender's retry count. Such a message
waits as long as shorter RPCs keep arriving on its port. When the RPC was
chosen first and its resend sent after it, the goodput driver's 200-packet
messages were aborted in this way.

Timers and constants
--------------------

A tick is TICK_DIV core cycles, and every timeout is 1 to 255 ticks. Each
engine has a timer wheel of 256 buckets (``rtl/timer/hv_timer_wheel.v``). Every
slot owns exactly one entry, so an arm never fails for want of space. The
entries are kept in two banks, even slots in one and odd slots in the other,
and every bucket is one list in each bank. A list is threaded through the
entries of its bank, and a push puts an entry at the front of its list. An
entry holds 34 bits (deadline 13, generation 8, armed, linked, home and a next
pointer of 10 within its bank). An entry is home when its deadline is the next
visit of the bucket that lists it.

Arming a slot whose entry is not linked pushes it onto its bank's list of
bucket (deadline mod 256). Arming a slot whose entry is linked rewrites its
deadline and generation in place and sets armed, and the entry keeps its place
in its list. A cancel only clears armed. Tick *T* is walked once the tick count
has reached *T*, in tick order, and no tick is skipped when a walk overruns.
The walk detaches both lists of bucket *T* mod 256 and visits them in turn,
even list first. When one list ends, the rest of the other list follows.

.. list-table:: Walk of tick T
   :header-rows: 1
   :widths: 30 70

   * - Entry
     - Action
   * - not armed
     - unlinked, no expiry
   * - armed, deadline *T*
     - fires with its slot, generation and deadline, and is unlinked
   * - armed, any other deadline
     - pushed onto its bank's list of bucket (deadline mod 256), which is
       bucket *T* mod 256 again when the entry waits another lap

The expiries of one tick leave in visit order. For example, with even entries
E1 and E2 and odd entries O1, O2 and O3 listed from the front, the walk visits
E1, O1, E2, O2, O3. Within a list the newest push is at the front. Arms of
unlinked slots push in arm order, and walks push the entries that they move on
in visit order, so a list that waits another lap is visited in reverse on the
next one. An arm in place moves nothing.

Arms have priority over the walk, and ``arm_ready`` is low only during the
reset sweep. An arm waits in a four-entry queue of its bank for a cycle that
the walk leaves free in that bank, and a full queue takes the next cycle from
the walk. A long walk therefore delays expiries but never an arm. Note that an
arm in tick *T* of a slot whose entry is still in bucket *T* mod 256 is applied
in place when it comes before the walk of *T* has reached the entry, so a
testbench compares expiries per RPC (see ``model/README.md``).

An entry armed in tick *t* with a timeout of *d* ticks therefore fires in tick
*t* + *d*, and a re-arm moves its deadline. Each wheel uses one timeout, so the
deadlines of a slot never decrease, and its entry is walked at the old deadline
at the latest and then moves on. For the same reason you must not shorten RTO
or RX_INACTIVITY while RPCs are live, because a deadline moved earlier is found
only after a full turn of the 13-bit deadline (8,192 ticks). An expiry enters
its engine as an event with the slot's generation at arming, and the engine
ignores it when the slot has been re-armed or reused since.

.. list-table:: Transport constants and defaults
   :header-rows: 1
   :widths: 30 15 55

   * - Name
     - Default
     - Meaning
   * - MSS
     - 1,456 bytes
     - payload of every packet except the last (fixed)
   * - UNSCHEDULED (U)
     - 8 packets
     - initial grant of a new RPC
   * - GRANT_WINDOW (W)
     - 32 packets
     - grants reach at most W packets beyond base, W ≤ 128
   * - N_ACK
     - 8 packets
     - new packets between acknowledgment entries (fixed)
   * - TICK_DIV
     - 94 cycles
     - one tick is 1.003 µs
   * - RTO
     - 40 ticks
     - sender retransmit timeout
   * - RETRY_LIMIT
     - 5
     - timer expiries allowed before TX_ERR (at most 6)
   * - RX_INACTIVITY
     - 60 ticks
     - receiver timeout, the fourth expiry in a row aborts (fixed)
   * - LINGER
     - 300 ticks
     - lifetime of a done entry
   * - CTRL_HOLD
     - 16 entries, 8 µs
     - control-frame hold limits

The counted expiries of a sender span at most RTO × (RETRY_LIMIT + 1) = 240
ticks after the last entry that returned its retry count to 0, and this span is
less than LINGER. You must keep it so when you change either register. Note
that expiries are not counted while a resend waits for the wire, so a sender
whose port keeps its probe waiting can outlive the receiver's done entry.

Completion and the done table
-----------------------------

Every RPC completes exactly once at each end. Because slots are freed at
completion, a late duplicate can only be recognized by the done table. A done
entry lives for LINGER ticks from its time stamp, and a lookup hit on an older
entry counts as a miss. An entry that failed stores the abort, so a late
duplicate of an aborted RPC is answered with DONE and ABORT and ends its sender
with TX_ERR instead of TX_DONE.

The host must not reuse an RPC id towards the same peer while the receiver may
still hold the old one. After TX_DONE that is LINGER ticks. After TX_ERR it is
LINGER + 4 × RX_INACTIVITY ticks (540 µs by default), because the receiver's
slot can outlive the sender by four inactivity periods. ``doc/interface.rst``
states what happens when this rule is broken.

Control queue and the hold rule
-------------------------------

The inbound engine writes each acknowledgment entry straight into the control
queue of the peer's egress port, within the 1 µs that the specification allows
(Havelock NIC requirements, Response latency). Each port keeps its own queue of
up to 128 live entries in ``hv_port``, in ``core_clk``. The queue takes one
entry in every cycle in which ``cq_full`` is low, and ``cq_ready`` is its
inverse. An entry offered while ``cq_full`` is high is lost and counted
(CTRL_DROP), and a later duplicate or timer expiry repeats it. ``cq_full`` is
high while 128 entries are live, while the ring has no free position, during a
transmit reset of the port, and during a core reset and the 512 cycles after it
in which the queue clears its tables.

A transmit reset keeps the queue and its tables. The queue takes entries again
as soon as the release has passed its two ``core_clk`` flip-flops, because the
receive side of the port may already be delivering events then. No frame starts during the reset. A
frame that was being built when the reset came still takes its entries, which
the writer drops while it is held in reset, so they are lost with the frame.
The entries still queued go out once the port is back.

Entries are written into a ring of 256 positions, 216 bits each with the time
stamp, so the holes that a frame leaves behind the head cost no capacity until
the head passes them. The four ports share one store of 1,024 x 216 bits
(12 EBR), in which each port owns 256 positions and reads its own every fourth
cycle. Every position carries a link to the next entry of the same peer
(1 EBR), and a table of 256 peers keeps the last position of each (1 EBR), so
a port takes 2 EBR of its own. A port built alone, as in its testbench and its
out-of-context run, keeps a 6-EBR store of its own with the same read turns.

The control builder of a port starts a frame at the oldest live entry and
follows the links of its peer, in queue order, until the frame holds 63
entries or 960 bytes of entries and bitmaps, or until it reaches the first
entry queued after the frame started. The MAC sends a ready control frame ahead
of the next data frame. While data frames are waiting, the frame is held until
its peer has CTRL_HOLD entries (16 by default) or its head entry has waited the
CTRL_HOLD age (8 µs by default). Entries for other peers wait behind a held
head, for at most the age limit. When no data frame waits, the frame goes at
once. The hold never delays the queueing of an entry, only its frame. Without
it, acknowledgments take about 59% of a loaded wire at one-packet messages (see
`Port wire load`_).

An entry for another peer behind the head does not release the frame. With 16
peers on a port such an entry is nearly always there, and frames would leave
with about one entry each, 98 byte times for the acknowledgment of one 84-byte
data frame. Because a ready control frame goes first, the direction that falls
behind then sends only control frames and its data stops. Taking every entry
of the head's peer, not only the run behind the head, lets a held frame grow
while the entries of several peers interleave.

The age limit is converted to floor(age × 93.75) core cycles, 750 for the
default of 8 µs. Entries are stamped in steps of 8 cycles, so a frame is
released 0 to 9 cycles after its head entry reaches the limit, never before.
The builder counts the entries of the head's peer by following the links, two
cycles a link, so a frame whose count is already reached when its head comes up
leaves up to 2 × CTRL_HOLD cycles later than in the reference model. An entry
leaves the count of 128 when it is read into its frame, not when the frame
starts.

Control frames and data frames share the port's frame writer, which writes them
into the transmit memory. A data frame is offered only when its whole payload
is buffered, so its beats are written back to back. A control frame released
just after a data frame started waits for the rest of that frame, up to 204
core cycles (2.2 µs) for a 1,518-byte frame. The entries were queued before
this wait, so it does not count against the response limit. The writer starts
a released control frame ahead of any data frame that has not started.

Core records
============

The parser, the engines, the payload mover and the queue engines exchange fixed
records in ``core_clk``. Bit 0 is the LSB. The bit positions are defined once,
as macros in ``rtl/include/hv_defs.vh``, and every unit uses those macros.

.. list-table:: Event record (216 bits), parser to core
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - 2:0
     - kind: 1 DATA, 2 ACK
   * - 4:3
     - port
   * - 12:5
     - peer index
   * - 20:13
     - flags (DATA: header flags byte, ACK: entry flags byte)
   * - 52:21
     - RPC id
   * - 68:53
     - DATA: packet index. ACK: base Br
   * - 92:69
     - DATA: byte offset
   * - 84:69
     - ACK: grant limit G
   * - 116:93
     - DATA: message bytes
   * - 132:117
     - DATA: message packets
   * - 143:133
     - DATA: payload length in bytes (0 to 1,456)
   * - 152:144
     - DATA: receive-FIFO handle, the word address of the first payload word
   * - 212:85
     - ACK: bitmap R, ring position 127 in bit 212
   * - 215:213
     - 0

There is one DATA event per good DATA frame and one ACK event per entry of a
good CONTROL frame.

The receive FIFO of each port is 512 words of 72 bits. A word holds a byte-valid
mask in bits 71:64 and 64 bits of data, with payload byte 0 in bits 7:0. Only the
transport payload of good DATA frames is kept, and each payload starts on a word
boundary. The write pointer is committed at the end of a good frame and rolled
back otherwise. The mover releases space in order with ``rxf_release`` pulses,
one per DATA event, each carrying the word count.

.. list-table:: Control-queue entry (208 bits), inbound engine to control builder
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - 7:0
     - peer
   * - 15:8
     - flags: bit 0 HAS_BITMAP, bit 1 ABORT, bit 2 DONE
   * - 47:16
     - RPC id
   * - 63:48
     - base
   * - 79:64
     - grant
   * - 207:80
     - bitmap

.. list-table:: Placement command (96 bits), inbound engine to payload mover
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - 0
     - 1 place, 0 drop
   * - 2:1
     - port
   * - 11:3
     - receive-FIFO handle
   * - 22:12
     - payload length
   * - 46:23
     - byte offset in the buffer
   * - 62:47
     - buffer handle
   * - 78:63
     - RPC slot
   * - 95:79
     - 0

Every DATA event yields exactly one placement command, in port order, so the
mover can release each receive FIFO in order. A placement with offset 0 and a
length of at most 16 bytes belongs to an inline message. The mover hands its
bytes to the queue engine of the buffer handle instead of writing them to host
memory.

.. list-table:: Completion record (128 bits), engines to queue engine
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - 1:0
     - kind: 0 RX_DONE, 1 TX_DONE, 2 RX_ERR, 3 TX_ERR
   * - 4:2
     - queue
   * - 12:5
     - peer
   * - 44:13
     - RPC id
   * - 68:45
     - message bytes
   * - 84:69
     - buffer handle
   * - 100:85
     - mover sequence of the RPC's last placement
   * - 127:101
     - 0

The mover numbers its placements with a 16-bit count, and the inbound engine
keeps the same count. It reports a sequence number as sent once the last memory
write of that placement has entered the host-link transmit FIFO. A queue engine
releases an RX completion only after its sequence has been reported, and the
completion's own memory write enters the same FIFO later, so the host sees the
payload before the completion. A new slot takes the sequence of the last
placement already issued, so an RPC that placed nothing never waits. TX
completions do not wait, and their sequence field is ignored.

Inbound pipeline
================

The inbound engine (``rtl/inbound/hv_inbound.v``) is one pipeline and the only
writer of inbound state. Every event for a slot passes through it, whether a
DATA event, an insert, a grant raise or a timer expiry. It takes one event a
cycle and has no ready input, so its upstream never waits for it. The lookup,
the done table and the slot and buffer allocation sit upstream and hand the
engine their result as the event's kind. When several sources offer an event in
the same cycle, DATA events go first, then grant raises, then timer expiries.
The layout of the engine's event is given below and as the ``HV_IE_*`` macros of
``rtl/include/hv_defs.vh``.

.. list-table:: Inbound engine event (216 bits)
   :header-rows: 1
   :widths: 14 28 58

   * - Bits
     - Field
     - Used by
   * - 2:0
     - kind
     - 1 DATA, 2 INSERT, 3 INSERT+DATA, 4 GRANT, 5 TIMER, 6 DONE_HIT, 7 NO_SLOT
   * - 13:3
     - slot
     - DATA, INSERT, INSERT+DATA, GRANT, TIMER
   * - 15:14
     - receive port of the frame
     - every kind with a placement (DATA, INSERT+DATA, DONE_HIT, NO_SLOT)
   * - 17:16
     - egress port of the peer
     - INSERT, INSERT+DATA, DONE_HIT
   * - 25:18
     - peer
     - INSERT, INSERT+DATA, DONE_HIT
   * - 33:26
     - header flags
     - DATA, INSERT+DATA
   * - 65:34
     - RPC id
     - INSERT, INSERT+DATA, DONE_HIT
   * - 81:66
     - packet index
     - DATA, INSERT+DATA
   * - 92:82
     - payload length
     - placements
   * - 101:93
     - receive-FIFO handle
     - placements
   * - 117:102
     - message packets
     - INSERT, INSERT+DATA
   * - 141:118
     - message bytes
     - DATA and INSERT+DATA (length check), INSERT, DONE_HIT with reject
   * - 157:142
     - buffer handle
     - INSERT, INSERT+DATA, DONE_HIT with reject
   * - 160:158
     - queue
     - INSERT, INSERT+DATA, DONE_HIT with reject
   * - 176:161
     - final packet count, sent as Br and G
     - DONE_HIT
   * - 184:177
     - generation of the expired arm
     - TIMER
   * - 185
     - stored outcome is an abort
     - DONE_HIT
   * - 186
     - reject, a new RPC longer than its buffer
     - DONE_HIT
   * - 210:187
     - byte offset
     - placements
   * - 215:211
     - 0
     -

An INSERT starts the slot from the event with base 0, bitmap 0 and grant
min(UNSCHEDULED, message packets), and INSERT+DATA then applies the packet as a
DATA event would. A DONE_HIT answers the packet from the event alone with DONE,
Br = G = the final count and ABORT when the outcome is an abort. With reject
set it also gives the RX_ERR completion that returns the buffer. A NO_SLOT event
only gives the drop placement. DONE_HIT and NO_SLOT do not touch the slot RAM.

.. list-table:: Inbound pipeline stages
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - RA
     - The event is registered and its slot addresses the state RAM. The
       initial grant of an insert is formed.
   * - RD
     - The RAM word arrives, and the slot is compared with the older events in
       flight.
   * - PM
     - The carried fields are taken from the youngest older record. The
       window, grant and bit tests are prepared against the newest written
       record and against the records in N1 and N2, whose new bases are not
       known yet.
   * - EX
     - The short loop. Base and bitmap are taken from the youngest older
       record that has been normalized, and the new bit of the event one ahead
       is added. The bit is tested, and the packet is classed as new,
       duplicate or beyond. The free ring positions at or above base and
       below it are formed with the packet's own bit. Expiries are counted
       here and the acknowledgment is decided.
   * - N1
     - The bit of an accepted packet is written into the record, and the
       first hole at or after base is found.
   * - N2
     - Base advances to that hole, and done is tested. The bitmap is left as
       it is. A GRANT event forms the raise min(message packets, new base +
       GRANT_WINDOW), and every other event takes the grant of the youngest
       older record of the slot.
   * - DC
     - Completion, acknowledgment entry, placement, grant-scheduler update,
       timer arm and release are issued, and the record is written.

The bitmap is kept in a form that needs no clearing. Ring position *r* holds
the received flag XOR bit 7 of the packet index that it stands for, which is
the index in [base, base + 128) whose low 7 bits are *r*. When base passes *r*,
the position stands for the packet one ring turn later, whose bit 7 is the
inverse, so its flag reads as 0 without a write. A packet inside the window was
therefore received when the stored bit of its ring position differs from bit 7
of its index, whatever the base of the record, and an INSERT writes zeros for
base 0. From EX to N2 the record holds the bitmap XOR bit 7 of its own base
instead, so that a set bit means received at or above base and not received
below it. EX inverts the bitmap that it takes from N2 when the new base has
passed the ring end, and N2 returns the bitmap to the stored form. DC forms the
bitmap of the acknowledgment entry as the stored bits XOR bit 7 of base,
inverted below base.

Events of one slot may arrive on consecutive cycles, and the pipeline never
stalls. When an event is in EX, the event one ahead of it is in N1 and has not
been normalized. The record in N2 has its new base as a combinational value,
formed from the hole that N1 registered, and its bitmap in a register, because
N2 leaves the bitmap as it is. The record in DC has both in registers. EX takes
base and bitmap from the youngest of these two, or else from the newest
written record (the one written in the cycle before, the two before it, or the
RAM word), and adds the new bit of the event in N1. The other fields (live,
counts, generation, message length) come from the youngest older record,
whether written or not, and an INSERT among the events ahead starts the state
afresh.

The loop from one event of a slot to the next therefore holds EX and N1, with
registers between them in both directions. EX hands N1 the free positions,
which already exclude the packet's own bit, and N1 hands back only the hole and
its found flags. The accept decision reaches the free positions through 16
selects, one for each group of eight ring positions, and the record takes the
accepted bit in N1.

The base used by EX therefore lags the true base by at most the event in N1,
and the result is that of the sequential rules. That event adds at most one
bit, inside the window of the base that EX uses. A packet between that base and
the true base finds its bit set and is a duplicate, as it should be, and a
packet below that base is behind it. No grant that EX tests exceeds that base +
128, so no packet can be taken for a set bit one ring turn back. The new base
of the record in N2 is {high part, hole} or {high part + 1, hole}. PM therefore
compares the packet index, and the index − GRANT_WINDOW, with the old high part
and the two above it. It also tests whether the record in N1 has a free ring
position at or below the low part of each, which tells how they compare with
the hole that N1 finds in the same cycle. EX only picks the results for the
hole that N2 took.

Completions need no bypass of their own. DC gives a completion only when a new
packet completes the message, and only the packet that sets the last bit is new,
so two events of one slot a cycle apart give one completion. A DATA event that
meets a slot whose message is done, or that was aborted, is answered like a done
hit with DONE, Br = G = base and ABORT for an abort. A GRANT or TIMER event that
meets a done slot is dropped.

.. list-table:: Decisions in DC
   :header-rows: 1
   :widths: 26 74

   * - Output
     - Given when
   * - acknowledgment entry
     - the 8th new packet since the last entry, a packet with ACK_REQ, a
       duplicate, a GRANT event, an expiry that does not abort, or a completion,
       one entry at most per event
   * - completion
     - a new packet completes the message (RX_DONE), the 4th expiry in a row
       (RX_ERR), or a DONE_HIT with reject (RX_ERR)
   * - timer arm
     - an insert, a new packet that does not complete the message or a packet
       with ACK_REQ of a live slot, with a new generation, or an expiry that
       does not abort, with the same generation
   * - grant-scheduler update
     - an insert, a well-formed DATA event of a live slot (the completing one
       included, with key 0), a GRANT event that raises the grant (key 0), or
       an abort (key 0)
   * - placement
     - every DATA, INSERT+DATA, DONE_HIT and NO_SLOT event, place only for a
       new packet
   * - release to the lookup and done table
     - completion with the message packets, abort with the base

An expiry counts only when the slot is live and the event's generation equals
the slot's, and a new packet or a packet with ACK_REQ clears the expiry count.
The grant-scheduler update carries eligible = live and grant < message packets
and grant − base < GRANT_WINDOW, and never right after a raise.

Every output is registered and leaves 7 cycles after the clock edge that takes
its event, so a testbench that offers an event in cycle *c* sees the outputs in
cycle *c* + 8. No output waits. Each consumer has a ``*_full`` input instead of
a ready, and an output that meets a full input is lost and counted
(``cnt_cq_lost`` and its companions). The slot RAM is 33 EBR (see `Per-slot
state and lookup tables`_), and the engine keeps no free-slot list, because the
lookup hands out the slots.

The grant is raised in the engine itself. N2 computes the raise from the base
that the GRANT event meets in event order, which is the base of the sequential
rules at that event. The grant carried from PM can miss a raise that was still
in the pipeline, so N2 gives every other event the grant of the youngest older
record of the slot among the one in DC and the five written before it, and the
carried grant only when there is none. Every record therefore leaves N2 with the exact grant.

A DATA event behind a raise tests the raised grant, as the sequential rules
require. When the GRANT event is in N1, the raise is min(message packets, B +
GRANT_WINDOW) for the base B that EX takes, because a GRANT event adds no bit.
When it is in N2 or DC, EX tests the grant that N2 forms. Each test is prepared
as a comparison with every grant that N2 can pick, and the pick is made on
those results, which keeps 16-bit compares out of EX. The Murphi pipeline model
(``formal/README.rst``, Findings and decisions) applies a value computed at
issue from the written state in its execute stage and assumes that no peer
sends against a raise still in the pipeline. It does not check the forwarding
described here.

Outbound engine
===============

The outbound engine (``rtl/outbound/hv_outbound.v``) is one pipeline and the
only writer of outbound state. It takes four kinds of event, in this order of
priority.

.. list-table:: Outbound engine inputs
   :header-rows: 1
   :widths: 30 38 32

   * - Ports
     - Event
     - Taken when
   * - ``ack_valid``, ``ack_slot``, ``ack_event``
     - an acknowledgment entry that the outbound lookup resolved to a slot,
       with its parser event record
     - in every cycle, there is no ready
   * - ``send_valid``, ``send_slot``, ``send_port``
     - a slot that the resend queue or the transmit scheduler chose for a port
     - no acknowledgment arrives and no older event of the slot is unwritten
   * - ``tmo_valid``, ``tmo_slot``, ``tmo_gen``, ``tmo_dep``, ``tmo_lost``
     - a retransmit timer expiry, or with ``tmo_dep`` set the departure of a
       data frame of the slot, which re-arms the timer of a live RPC, takes
       one off its held packets and changes nothing else. With ``tmo_lost``
       set as well it is the loss of such a frame, which only takes one off
       the held packets
     - as a send, and no send is taken
   * - ``sub_valid``, ``sub_slot`` and the descriptor fields
     - a new RPC
     - as an expiry, no expiry is taken, and the last submission was taken 12
       or more cycles before

A send, an expiry or a submission waits while an older event of its slot is in
stages A to Z, so it always reads final state from the RAM, and only
acknowledgments are forwarded. The fixed fields of a slot (peer, port, RPC id,
message length and buffer handle) change only with a submission, and nothing of
its slot is older than a submission. A register that holds the last submission
therefore stands in for the RAM until every event that read the RAM before its
write has passed stage P, which is why submissions are at least 12 cycles
apart. The engine also samples ``port_up``, which decides whether an expiry is
counted, and ``tick_now`` for the timer deadlines.

.. list-table:: Outbound pipeline stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A
     - The event is registered, with the take of each source and its slot held
       apart. The slot of the taken event is selected here and addresses the
       slot RAM, and a submission is copied into the last-submission register.
   * - R
     - The RAM read is in flight, and the slot is compared with the events in
       stages P to W and with the record written one cycle before.
   * - P
     - The RAM word is registered beside the RAM. The fixed fields come from
       the last submission when it is for this slot, and the key of an
       acknowledgment is compared with both. The youngest older source of the
       merge state and of the send state is picked, and when that source is
       three or more events ahead, or the RAM, the thermometer of its base is
       formed here. Br is compared as a serial number with every base that
       the events ahead can leave by the next cycle, and the results are
       registered.
   * - S
     - The merge state (base, grant, bitmap and base thermometer) and the send
       state of the youngest older event are selected, each of the nearer
       events with the thermometer that it carries, and so is the
       registered compare of Br with the base that the event one ahead
       leaves. For a send or an expiry the resend span [max(pointer, base),
       mark) is set up from the RAM word.
   * - F
     - The keep masks of both bitmaps are built from the registered compares,
       with a copy of the controls for every group of 16 bits. The grant is
       clamped to the message, and the pending resends of a send or an expiry
       are formed. The held packets of a send, departure, loss, expiry or
       submission are settled.
   * - X
     - The merge, the one-cycle loop. Base, bitmap, thermometer and grant come
       from the event one ahead or from stage F. The search for the lowest
       pending resend starts.
   * - V
     - Priority encoders find the first zero at or after the base and the
       highest set bit, in ring order. The merged grant is clamped to the
       message.
   * - U
     - The new base and the highest acknowledged packet are formed, and the
       send state of the events two to five ahead is taken from the written
       records. The event kind, the port check of a send, the test of the
       picked resend against the grant and whether a send adds a held packet
       are registered for stage Z.
   * - Z
     - The passed bits are cleared and the send state is settled, with the
       event one ahead forwarded (the second loop): the progress or end of an
       acknowledgment, the packet to send (timeout resend, lowest pending
       resend or new packet), whether an expiry counts, the arm and the
       completion. The compares and increments of the send state are made for
       both the forwarded and the selected state, and the results are picked
       afterwards. An acknowledgment that ends its RPC updates the send state
       as one that does not, because a finished slot's state is read again
       only through its done flag, so the end test drives only the done flag
       and the outputs. It reads its own copy of the new base.
   * - W
     - The record is written. In the next three cycles the pending resends of
       the written state are found again for the scheduler and the resend
       queue, and the byte offset and length of the packet are formed.

Pending resends are not kept in the record. They are the unacknowledged packets
in [max(pointer, base), mark), found again from the written state. Stage Z takes
the done flag with the rest of the send state from the youngest older event of
the slot, so two acknowledgments of one RPC a cycle apart give one completion.
An acknowledgment whose slot is finished or holds another key is counted
(OUT_ACK_UNKNOWN) and changes nothing.

A core reset voids every event in stages A to Q, so nothing that was taken
before the reset comes out after it, however short the reset. The slot RAM is
not cleared. Each word instead carries the number of core resets (modulo 32)
at its write, and a word with an older number reads as a finished slot. Every
slot is therefore idle in the first cycle after a reset, and the engine takes
events at once. The count starts from zero at configuration. A slot left
unwritten across 32 resets would read live again, but after a reset only
slots that were submitted since can be named by an event.

Every output is registered and leaves 13 cycles after the clock edge that takes
its event. No output waits. ``tx_full``, ``ts_full``, ``tm_full``, ``cm_full``
and ``rel_full`` only make the engine count a lost output on ``inc_lost``.

.. list-table:: Outbound engine outputs
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Content
   * - ``tx_*``
     - data packet for the frame builder of the slot's port: slot, peer, RPC
       id, index, flags, byte offset, length, message length and buffer handle
   * - ``sent_valid``, ``sent_port``, ``sent_packet``
     - the outcome of every accepted send request (see `Scheduling`_)
   * - ``ts_*``
     - transmit-scheduler update after an acknowledgment that moves the base,
       the grant or the mark, a counted expiry, a submission or a completion,
       and after a send or any other acknowledgment that leaves the RPC
       ineligible. An acknowledgment that ends an RPC which had sent every
       packet and owed no resend gives no update, because its last send
       already left it ineligible
   * - ``rq_valid``, ``rq_slot``, ``rq_port``
     - append request for the resend queue of the slot's port
   * - ``tm_*``
     - retransmit timer arm with the deadline ``tick_now`` + RTO
   * - ``cm_valid``, ``cm_record``
     - TX_DONE or TX_ERR completion record
   * - ``rel_*``
     - release of the slot and its key to the outbound lookup
   * - ``inc_*``
     - increments of OUT_ACK_UNKNOWN, OUT_RETRANSMIT, OUT_TIMEOUT and
       OUT_ABORT, and the lost-output flags

An RPC is eligible for the transmit scheduler while it is live and has the
timeout resend or another resend pending, or may send a new packet (next new
packet below the grant and the message packets, and less than 128 beyond the
base).

Per-slot state and lookup tables
================================

Each EBR is a DP16KD. The outbound slot RAM and the bucket tables use it as
512 × 36, so a table of *w* bits per row and *d* rows takes ceil(*w*/36)
columns and ceil(*d*/512) banks, and its EBR count is columns × banks. The
outbound slot RAM is 2,048 deep (4 banks, selected by slot bits 10:9). The
inbound slot RAM is mapped by Yosys in 2,048 × 9 mode, so it takes one EBR for
every 9 bits of its record. The bucket tables are read a whole bucket at a
time, so all four ways sit side by side in one 512-deep bank.

.. list-table:: Inbound slot state (2,048 slots)
   :header-rows: 1
   :widths: 40 12 48

   * - Field
     - Bits
     - Notes
   * - live
     - 1
     - the slot holds a live RPC
   * - done
     - 1
     - the message is complete
   * - abort
     - 1
     - the fourth expiry ended the RPC
   * - peer
     - 8
     -
   * - RPC id
     - 32
     - also needed by timer-driven entries
   * - port
     - 2
     - egress port for the acknowledgment entries
   * - queue
     - 3
     - queue of the completion
   * - base
     - 16
     -
   * - bitmap
     - 128
     - absolute ring positions, each the received flag XOR bit 7 of its
       packet index (see `Inbound pipeline`_)
   * - message packets
     - 16
     -
   * - message bytes
     - 24
     -
   * - grant
     - 16
     -
   * - new packets since the last entry
     - 3
     - 0 to 7, the 8th queues an entry
   * - timer generation
     - 8
     -
   * - expiry count
     - 3
     - 0 to 3, the 4th expiry aborts
   * - buffer handle
     - 16
     - entry in the queue engine's table
   * - mover sequence
     - 16
     - of the last placement
   * - total
     - 294
     - 33 columns of 2,048 × 9 = **33 EBR**

.. list-table:: Outbound slot state (2,048 slots)
   :header-rows: 1
   :widths: 40 12 48

   * - Field
     - Bits
     - Notes
   * - RPC id
     - 32
     -
   * - peer
     - 8
     -
   * - port
     - 2
     - from the peer table at submission
   * - base
     - 16
     -
   * - bitmap
     - 128
     - absolute ring positions
   * - next new packet
     - 16
     -
   * - grant
     - 16
     -
   * - retransmit mark
     - 16
     - end of the last requested hole
   * - resend pointer
     - 16
     - a resend is pending while it is below the mark
   * - RTO resend pending
     - 1
     -
   * - retries
     - 3
     - 0 to 7
   * - timer generation
     - 8
     -
   * - message packets
     - 16
     -
   * - message bytes
     - 24
     - gives the length of the last packet
   * - buffer handle
     - 16
     - buffer address and cookie in the queue engine's table, queue in bits
       15:13
   * - done
     - 1
     -
   * - core reset count
     - 5
     - at the write, see `Outbound engine`_
   * - total
     - 324
     - 9 columns (324 bits) × 4 banks = **36 EBR**

A second RAM of 2,048 × 5 beside the record holds the held packets of each slot
(5 bits, more than the 16 frames of a port that can lie between their send and
their report), see `Sender`_. Only sends, expiries, departures, losses and
submissions write it, so acknowledgments do not forward it, and the one write that the read of
such an event can miss is taken from the record written as the event was taken.
Yosys maps the RAM in 2,048 × 9 mode to one EBR, with 4 bits unused, so the
outbound engine takes 37 EBR.

.. list-table:: Lookup and done tables
   :header-rows: 1
   :widths: 28 42 30

   * - Table
     - Entry
     - EBR
   * - lookup table 0 and table 1 (each 512 buckets × 4 ways)
     - valid 1, peer 8, hash bits 23, slot 11 = 43 bits in five 9-bit lanes,
       180 bits a bucket
     - 5 columns × 1 bank = 5 each, 10 for each lookup unit
   * - stash (16 entries)
     - valid 1, peer 8, CRC 32, slot 11 = 52 bits
     - flip-flops, no EBR
   * - done table 0 and table 1 (each 512 buckets × 4 ways, inbound only)
     - a lane of valid 1 and rank 2, then seven lanes of peer 8, hash bits 23,
       final count 16, outcome 1 (0 ok, 1 abort) and time stamp 15, 72 bits a
       way, 288 bits a bucket
     - 8 columns × 1 bank = 8 each, 16

Each lookup unit also keeps the free-slot FIFO of its direction, 2,048 entries
of 11 bits in 2 EBR. Slots that were never used are handed out by a counter
first, so the FIFO starts empty and needs no clearing. An inbound lookup
therefore takes 28 EBR and an outbound one 12.

A lookup unit answers every request 6 cycles after it takes it. After reset it
clears its tables in 512 cycles with ``req_ready`` low. Ticks that fall into
the clearing are not counted towards the forced sweep, because the tables hold
nothing to age, so ``req_ready`` rises after 512 cycles at any tick rate. The
done time stamp is the tick count mod 2\ :sup:`15`, and its sweep is derived under
`Done table`_.

Hash functions
--------------

The key is {peer[7:0], RPC id[31:0]}, 40 bits with the peer in the top byte.
*c* is the CRC-32 with polynomial 0x04C11DB7 and initial value 0xFFFFFFFF,
without reflection or final XOR, fed the key from bit 39 down to bit 0. Each
table takes its bucket number from nine bits of *c*. A way stores the peer and
the other 23 bits of *c* instead of the RPC id. For a fixed peer, *c* is a
one-to-one function of the RPC id, so the peer and these bits identify the key.
A stash entry stores the peer and all of *c*. The reference model uses the same
functions.

.. list-table:: Buckets and stored hash bits
   :header-rows: 1
   :widths: 30 25 45

   * - Table
     - Bucket
     - Stored bits of *c*
   * - lookup table 0
     - *c*\ [8:0]
     - *c*\ [31:9]
   * - lookup table 1
     - *c*\ [24:16]
     - *c*\ [31:25], *c*\ [15:0]
   * - done table 0
     - *c*\ [17:9]
     - *c*\ [31:18], *c*\ [8:0]
   * - done table 1
     - *c*\ [31:23]
     - *c*\ [22:0]

An insert goes to the lookup table whose bucket has fewer valid ways (table 0
on a tie), into its lowest free way. When both buckets are full it goes to the
lowest free stash entry, and when the stash is full the insert fails. Entries
are never moved between tables. A lookup reads both buckets and the stash in
parallel. A slot returned by a delete can be handed out again from the fourth
operation after the delete.

A done entry goes to the done bucket with fewer live entries, table 0 on a tie.
An entry is live while it is valid and younger than LINGER. A done bucket keeps
the insertion order of its ways as a 2-bit rank, and the new entry replaces the
earliest inserted way of the chosen bucket. Entries expire in the order in which
they were inserted, so that way is invalid or expired whenever the bucket has
one. When both buckets are full, the earliest inserted entries of the two
buckets are compared, and the one with the older time stamp is replaced (the
one in table 0 when the stamps are equal). That replacement is counted
(DONE_EVICT). A done lookup checks both buckets.

A bucket is read four cycles before the operation that read it writes it back,
so the lookup takes the writes of the four operations ahead of it from their
write records. Two new RPCs that hash to one bucket on consecutive cycles take
different ways. The same new key twice in a row gets one slot, a delete
followed by a lookup of its key misses, and a completion followed by a lookup
of its key finds the new done entry.

Host queues
===========

Each of the eight queues has a submission ring, a receive-buffer ring and a
completion ring in host memory. Their registers and entry layouts are in
``doc/interface.rst``. One job engine (``hv_host_queue``) serves all eight
queues in turn. It keeps their ring context in distributed RAM and runs one job
at a time: a register write, a descriptor fetch, a consumer update or the start
of a completion batch. A job loads its queue's context, computes in up to
three registered steps and writes the context back. A register write waits for
the job in progress, which is why the register bus pauses after a queue
register write (``doc/interface.rst``, Register bus).

Descriptors are prefetched up to 8 in one memory read, never past the ring end
or the producer index, with at most two reads in flight for each ring. Fetched
submissions wait in one 32-entry FIFO shared by the queues, and each fetched
receive buffer is handed to the core as it arrives (`Receive buffers`_). The
buffer address and cookie of every fetched descriptor go to a buffer table of 4,096 × 72 bits (16 EBR, ``hv_host_table``),
512 entries a queue, and the buffer handle is {queue, entry}. An entry is taken
when its descriptor arrives and freed when its completion entry is written, so
a queue holds at most 512 RPCs in flight across both directions. The full
2,048 in each direction needs traffic spread over all eight queues. The mover
owns the table's read port whenever it asks, and the table answers in the
fourth cycle.

Fetch order
-----------

The engine looks at a queue for a fetch whenever one of its limits may have
moved, and tries its two rings one after the other. Queues are taken round
robin, starting after the queue of the last read, so a look that finds nothing
to fetch does not move the order on.

A submission read takes everything that its ring and its completion ring allow,
up to 8. It waits until that many of the shared FIFO's places are free, where
a read in flight holds the places of its descriptors, and until the read
buffer has room for 50 words, its own 33 and the 17 of a receive-buffer read
of 8. Otherwise the places that the FIFO frees one at a time would go out as
reads of one descriptor, each holding one of the ring's two reads for a whole
round trip. The first queue that waits this way holds
the turn. The engine looks at that queue first, and no other queue issues a
submission read until the holder has issued its own or no longer waits for a
shared limit. Freed places, freed read-buffer room and a released turn wake
only the queues that last waited for one of them. A wake, or a freed shared
limit, that comes while a queue is being looked at keeps it in the order,
because the look may have read its limits before the change.

A receive-buffer read needs room for only 17 words. Submission reads therefore
always leave room for one, and the 16 fetched receive buffers of a queue are
refilled while every queue fetches a burst of submissions
(``runs/line_rate_64/README.md``).

The read buffer of 128 words holds three submission reads of 8 beside a
receive-buffer read of 8, and with four queues busy each queue gets every
fourth read. In the one-packet window of
``wire_at_round_trip`` a submission read took 3.2 to 3.5 µs from its request
to its last word, and each of the four queues was given 9.3 to 10 descriptors
every 5 µs, against the 6.9 frames that its port sends in that time
(``runs/desc_order/README.md``).

Completion ring room
--------------------

A completion never waits for room in its ring, because room is reserved when
the descriptor is fetched. A fetch of *n* descriptors is made only while

   *n* ≤ CQ entries − (CQ_PRODUCER − CQ_CONSUMER) − *u* − *h*,

where *u* is the number of table entries that the queue holds (descriptors
fetched whose completion is not yet written) and *h* is half the completion
ring for a receive-buffer fetch and 0 for a submission fetch. Prefetched
receive buffers therefore never fill more than half of the ring, and
submissions still find room on a small one. A fetch also needs *u* ≤ 504 and
room for its data in the 128-word read buffer.

The one exception is a completion ring that is made smaller while RPCs of its
queue are in flight. Their completions can then meet a full ring and wait in
the completion pool below.

Completion pool
---------------

Completion records wait in a pool of 64 slots (``hv_host_cpl``), kept in
arrival order. A TX record is ready at once. An RX record is ready when the
mover has reported the sequence of the message's last placement as sent (see
`Core records`_). Records are judged oldest first, and a ready one joins its
queue's list, at most one every third cycle. The job engine starts a batch for a queue
with listed records and ring room, and the write-out sends up to 8 entries in
one memory write, never across the ring end. A slot is given back once every
slot before it has been written out. Inline payloads of up to 16 bytes wait in
8 places until their entry is written.

At the peak of 11.9 million completions a second (5.95 million message pairs,
see `Host-link load`_), 64 slots hold 5.4 µs of arrivals. A
ready record waits at most for one mover write of 33 words on the host link
(0.4 µs) before its batch starts, and an RX record also waits for the
placements queued ahead of it in the mover.

Completion backpressure
-----------------------

The pool takes one record a cycle, inbound first, whenever it has a free slot.
``cm_rx_full`` is high while it has none, and ``cm_tx_full`` is high while it
has none or an inbound record is offered in the same cycle. Both are high
during a core reset. Records that the pool refuses wait in the core's
completion queues (`Completions`_), 64 a direction. Once 8 records wait in a
queue, the core stops the events that can produce more records of that
direction at their sources. No record is dropped anywhere on the way.

.. list-table:: Sources stopped by a completion hold
   :header-rows: 1
   :widths: 20 40 40

   * - Direction
     - Held
     - Still running
   * - inbound
     - DATA events at the port arbiter, receiver timer expiries in the wheel
     - grant raises, slot releases, placements already issued
   * - outbound
     - ACK events at the port arbiter, retransmit timer expiries in the wheel
     - submissions, sends

The engines never stall, so every event that has passed the sources when the
hold is raised still reaches the queue. The hold is registered and acts one
cycle after the queue count, and the table below counts the events that can
still arrive.

.. list-table:: Records that can follow a hold
   :header-rows: 1
   :widths: 52 24 24

   * - Position
     - Inbound
     - Outbound
   * - arbiter register and the event picked in the hold's first cycle
     - 2
     - 2
   * - DATA or ACK event queue
     - 8
     - 8
   * - issue register (inbound only)
     - 1
     - 0
   * - lookup request register and the 6 cycles of the lookup
     - 7
     - 7
   * - engine event register
     - 1
     - 1
   * - timer expiry taken in the hold's first cycle
     - 1
     - 1
   * - engine pipeline, up to the completion output register
     - 8
     - 14
   * - **total**
     - **28**
     - **33**

A queue therefore holds at most 8 + 33 = 41 of its 64 records. The simulation
model of ``hv_core_completions`` stops with an error if a record ever meets a
full queue.

A hold cannot deadlock the transport. A record in the pool needs only the
mover's progress on placements that were issued with or before it and the
host link's acceptance of memory writes, and neither waits for a new event.
The mover can wait for one of the 8 inline places, but an inline payload is
handed over only after its record has entered the core's queue. Every record
ahead of that one is a TX record or waits for an earlier sequence, which the
mover has already passed, so the pool drains, the record is written and its
place is freed.

A hold lasts only while the host link takes no completion writes, for example
when the host withholds write credits. Meanwhile DATA events wait in the port
event FIFOs, which drop and count new frames once they are full, and the
senders retransmit. Timer expiries are delayed rather than lost, so a hold
alone never ends an RPC. Acknowledgments of waiting DATA events miss the 1 µs
response latency for as long as the hold lasts, and the reference model, which
does not see the hold, can then disagree with the RTL about timeouts. The done
table keeps aging during a hold. A hold much longer than the 60 µs between
LINGER and the retry span can therefore let a late retransmission open an RPC
that has already ended, which then completes a second time.

Host link
=========

Each direction has ten LVDS data lanes and a forwarded clock at 600 Mb/s a
lane. The lanes use ODDRX2F and IDDRX2F with ECLKSYNCB and CLKDIVF, so each
lane moves 4 bits per 150 MHz cycle. A link word is 40 bits, and lane *l*
carries bits 4\ *l* + 3 to 4\ *l*, bit 4\ *l* + 3 first in time. A flit is 16
link words (640 bits). Link word *k* carries flit bits 639 − 40\ *k* to
600 − 40\ *k*, and word 0 is sent first.

.. list-table:: Flit
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 639:608
     - header
   * - 607:32
     - nine 64-bit payload words, word 0 in 607:544
   * - 31:0
     - CRC-32 over bits 639 to 32, MSB first, polynomial 0x04C11DB7, initial
       value 0xFFFFFFFF, final XOR 0xFFFFFFFF

.. list-table:: Flit header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:30
     - kind: 0 IDLE, 1 DATA, 2 TRAIN, 3 reserved
   * - 29:22
     - sequence number of a sequenced flit, otherwise 0
   * - 21:14
     - ack: the last in-order sequence number received in the other direction
   * - 13
     - NAK: replay from ack + 1
   * - 12
     - RETRAIN_REQ: the sender's receiver is not locked
   * - 11:10
     - credit class returned: 0 write, 1 read request, 2 response (ignored
       when bits 9:4 are 0)
   * - 9:4
     - credits returned, in payload words (0 to 63)
   * - 3:0
     - valid payload words (0 to 9)

Transactions
------------

Transactions ride the payload words of DATA flits as one continuous stream and
may cross flit boundaries. Each starts with a header word. Data words are
little-endian, with byte lane *i* in bits 8\ *i* + 7 to 8\ *i*.

.. list-table:: Transaction header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:60
     - type
   * - 59:52
     - tag, {epoch [7:6], index [5:0]} for memory reads
   * - 51:46
     - length in data words (0 to 32)
   * - 45:43
     - first byte lane (address bits 2:0)
   * - 42:40
     - last byte lane of the last data word
   * - 39:0
     - byte address
   * - 47:32, 31:0
     - register transactions only: register address and data, bits 51:48 are 0

.. list-table:: Transaction types
   :header-rows: 1
   :widths: 26 20 14 40

   * - Type
     - Direction
     - Class
     - Data words
   * - 1 MEM_WRITE
     - NIC to host
     - MW (0)
     - length
   * - 2 MEM_READ
     - NIC to host
     - MR (1)
     - none
   * - 3 REG_READ_RESP
     - NIC to host
     - RR (2)
     - none, data in the header
   * - 8 REG_WRITE
     - host to NIC
     - RW (0)
     - none, data in the header
   * - 9 REG_READ
     - host to NIC
     - RRQ (1)
     - none
   * - 10 READ_COMPLETION
     - host to NIC
     - RC (2)
     - length

A READ_COMPLETION returns all words of one MEM_READ, with the tag and address of
the request. A REG_READ_RESP carries the tag and register address of its request.
The host must apply memory writes in the order they arrive.

Sequence numbers, replay and credits
------------------------------------

A flit is sequenced when its kind is DATA, or when its kind is IDLE and its
credit count (header bits 9:4) is not zero. A DATA flit carries 1 to 9 payload
words. A flit that only returns credits is therefore an IDLE flit with no
payload words, the next sequence number and a non-zero credit count. Every
sequenced flit takes the next 8-bit sequence number and is kept for replay, so
a credit return is never lost to a CRC error and never counted twice. Other
IDLE flits and every TRAIN flit carry sequence number 0 and take none. After a
device reset the first sequenced flit of each direction is number 0, and DATA
and IDLE flits carry ack 255 until their side's receiver has accepted a flit.

Every flit header carries the ack, the NAK bit and RETRAIN_REQ, and a receiver
takes them from any flit with a good CRC. A locked receiver accepts a sequenced
flit only with a good CRC and the expected sequence number. A sequenced flit
that is behind the expected number is a duplicate and is dropped silently. A
bad CRC or a flit ahead of the expected number is dropped and answered with
one NAK. Further errors are not answered until the expected flit arrives or
32 flit times have passed, after which the next error gets another NAK.

The transmitter keeps sequenced flits in a replay buffer of 32 flits, and at
most 30 are unacknowledged at once. It replays from ack + 1 in these cases:

- a header with NAK set arrives,
- the ack has not moved for 1,024 flit times (16,384 ``hl_tx_clk`` cycles)
  while flits are unacknowledged,
- it starts sending DATA and IDLE flits again after TRAIN flits,
- its own receiver locks, the first time or again after a loss of lock.

The replay timer is held at zero while the transmitter sends TRAIN flits and
while its own receiver is not locked, because no ack can arrive then. An ack
that arrives during a replay releases the flits that were not resent yet, and
the replay continues from the new oldest flit. No transaction is therefore lost
or duplicated across a CRC error or a retrain.

Credits count payload words of the receiver's buffer per class, and a
transaction of length *n* needs 1 + *n* words of its class. A flit returns at
most 63 words of one class. Each side returns its whole buffer as credits in
its first DATA or IDLE flits. These can go out before its own receiver has
locked, when the partner's receiver locks first, and are then replayed after
the lock. The NIC's buffers and the credits it returns are these:

.. list-table:: NIC receive buffers
   :header-rows: 1
   :widths: 30 20 50

   * - Class
     - Credits
     - Buffer
   * - RW (0)
     - 256
     - half of the 512-word register FIFO
   * - RRQ (1)
     - 256
     - the other half of the register FIFO
   * - RC (2)
     - 512
     - the 512-word completion FIFO

REG_WRITE and REG_READ share one FIFO so that they reach the register bus in
arrival order, and the two classes together never exceed its 512 words. A
credit is returned when its word leaves the FIFO, that is when the register
bus accepts the request or when a completion word is delivered or dropped. The
NIC writes a flit's transactions into these FIFOs as the flit arrives and keeps
them only when the flit is accepted. A kept flit that overruns a FIFO or
carries an unknown transaction type sets ``hl_fault``, because only a host that
breaks the credit rules can cause it. The NIC issues a memory read only when it
has reserved completion-buffer space for all its data, so read completions
never wait on RC credits.

Training and lock
-----------------

A TRAIN flit has a header and a CRC like any other flit, and its payload is a
fixed pattern.

.. list-table:: TRAIN flit
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 639:608
     - header: kind 2, sequence number 0, ack 0, NAK 0, RETRAIN_REQ set when
       the sender's receiver is not locked (TRAIN-U) and clear when it is
       (TRAIN-L), bits 11:0 zero
   * - 607:600
     - 0x00
   * - 599:560
     - 0x5555555555, the marker, which is link word 1
   * - 559:32
     - 0xCC in every byte
   * - 31:0
     - CRC

Link word 0 is therefore 0x8000000000 for TRAIN-L and 0x8000100000 for
TRAIN-U, and link words 2 to 14 are 0xCCCCCCCCCC. On every lane the 0xC nibbles
fix the bit order within a nibble, and the 0x5 nibbles of the marker fix the
word within the flit.

A receiver trains its lanes in these steps after a device reset. Every step
either passes on to the next one or restarts the scan at step 1, and no step
waits on the lanes without a limit.

1. Wait 1,024 cycles, then step DELAYF through all 128 taps. At each tap, wait
   24 cycles and then watch the lane for 128 cycles (8 flits). The tap passes
   when every nibble equals the nibble one flit earlier. A failing tap is
   watched a second time before it counts as failed. The step ends after the
   last tap, and a delay line that reports its end before the last tap
   restarts the scan.
2. Set DELAYF to the middle of the longest passing run. A run shorter than 8
   taps restarts the scan.
3. Pulse ALIGNWD on each lane until at least 32 of 64 nibbles read 0xC. After
   7 pulses without success the scan restarts.
4. Time the marker on every lane against the earliest lane and delay each lane
   by 7 words minus its arrival (up to 7 words), so that all markers line up.
   Each measurement first waits for a gap between markers and then for the
   first marker. It fails when that wait lasts 64 cycles, because the marker
   never comes or never stops, or when a lane shows no marker within 7 words
   of the earliest one. The step ends when a second complete measurement
   agrees with the first. Two complete measurements that disagree count as
   one failure and are both taken again, and the eighth failure restarts the
   scan.
5. Frame on the marker word and declare lock after 64 consecutive TRAIN flits
   with a good CRC. A flit that fails restarts the count. A marker word that
   is not found within 64 cycles, or 2,048 flits without lock, restart the
   scan.

This takes about 250 µs. A scan that runs while the lanes carry something
other than TRAIN flits cannot lock, and it ends in one of the restarts above.
The receiver therefore locks within 525 µs of the first TRAIN flit: the scan
in progress ends within 38,900 cycles (259 µs, every tap watched twice and
every later step failing at its limit), and the next training takes at most
39,500 cycles (263 µs). The bound assumes that the next training passes
every step, and it grows by 218 µs when the scan in progress reaches step 5
and runs out its 2,048 flits.

A locked receiver loses lock when 4 flits among 256
consecutive flits have a bad CRC, when the forwarded clock stops (no edge seen
for 63 ``hl_tx_clk`` cycles), or when a TRAIN flit arrives whose 0xCC words
are intact but whose marker word is wrong.

After a loss of lock the receiver first keeps its taps, word alignment and
deskew, frames on the marker again and counts 64 good TRAIN flits, restarting
the count at the marker search after any flit that fails. This quick relock
takes about 8 µs. If it has not locked within 128 flit times (13.7 µs), the
receiver repeats steps 3 to 5 with the taps it has, which recovers a word
alignment that a clock stop has shifted, and only when these fail does it run
the full scan. A retrain keeps the sequence numbers, the credits and the
replay buffer, and needs no reset.

RESET.HOST_LINK asserts ``hl_rx_train_rst``, which sends the receiver back to
step 1 of the full scan and marks the partner's receiver as unlocked. The
sequence numbers, the credits, the replay buffers and the FIFOs are kept, as in
any retrain, because the host keeps its own and does not know of the reset.
Both transmitters replay from ack + 1 once the receiver has locked again.

What a transmitter sends depends on its own receiver and on the partner's
receiver, as the last good header from the partner reports it. That header
can be of any kind, and it counts also while the own receiver is framing but
not yet locked. Until the first such header after a device reset, and after
the own receiver has been unlocked for 16,384 flit times, the partner's
receiver is taken to be unlocked.

.. list-table:: Transmitter choice
   :header-rows: 1
   :widths: 30 20 50

   * - Partner's receiver
     - Own receiver
     - Sends
   * - unlocked
     - unlocked
     - TRAIN-U
   * - unlocked
     - locked
     - TRAIN-L
   * - locked
     - unlocked
     - DATA or IDLE, RETRAIN_REQ set
   * - locked
     - locked
     - DATA or IDLE, RETRAIN_REQ clear

When one receiver loses lock, the direction towards the other side keeps
carrying data with RETRAIN_REQ set, and the partner sends TRAIN-L until that
receiver locks again. Only the affected direction stops. While its own
receiver retrains, a transmitter cannot see acks, NAKs or credit returns, so
it sends until its 30 unacknowledged flits or its credits run out, and then
waits. Once the receiver has locked again, both transmitters replay from
ack + 1. The 16,384-flit fallback (1.7 ms) covers both directions failing at
once, because neither side can then decode the other's request.

Tag epoch
---------

Every memory read carries a tag of two fields. The epoch (bits 7:6) is a
2-bit count of core resets that the register block keeps outside
``core_rst``. The index (bits 5:0) names the read among those in flight: 0 to
31 are the mover's payload reads and 32 to 63 the queue engines' descriptor
reads.

The host link keeps two bits for each index in ``core_clk`` (``hl_tags``).
Both are set when the host link takes a read, and both are cleared when it
takes the header of that read's completion from its completion FIFO. A core
reset clears the live bits and leaves the owed bits alone, because the host
still answers the reads that it was sent before the reset. Only ``hl_rx_rst``
clears the owed bits, and it empties the completion FIFO at the same time.
Until the table runs after that reset, every index reads as owed. The core
offers no read whose index is owed (`Host-link transactions`_), so at most one
completion for an index can be on its way, however many core resets have
passed since its read was issued.

When the host link takes the header of a read completion, it delivers the
completion only when its index is live and its epoch is the current one. Any
other completion is dropped word by word, its RC credits are returned, and it
is counted once (HL_STALE_COMPLETIONS). A completion issued before a core
reset can therefore never match a tag reused after it. Completions wait in the
FIFO while ``core_rst`` is asserted. After a core reset, a read whose index is
still owed waits until the old completion has arrived, which is at most the
host's read latency.

Register bus
------------

REG_WRITE and REG_READ become requests on the register bus in ``core_clk``, in
arrival order, and each REG_READ yields one REG_READ_RESP with the same tag and
register address. At most 4 reads wait for their responses at once, and a
fifth read holds the head of the FIFO until a response arrives. Requests wait in the FIFO while
``core_rst`` is asserted, and a core reset drops the responses still owed. The
bus is specified in ``doc/interface.rst``.

A write to RESET with CORE set is the last request that the register block
takes before the reset. It keeps ``rb_req_ready`` low from that write until
``core_rst`` arrives and then for the 512 cycles in which it clears its tables.
No read is therefore owed when the reset begins, and the requests that follow
the write are executed after the reset, each with its response.

Events for the counters
-----------------------

The host link gives the register block one ``core_clk`` pulse per event for
the counters HL_CRC_ERRORS (a flit with a bad CRC while locked),
HL_RETRAINS (a loss of lock of the NIC's receiver), HL_REPLAYS (a replay
started by the NIC's transmitter) and HL_STALE_COMPLETIONS. Events in the link
clocks cross as toggles, which is safe because two events are at least one
flit apart. It also gives ``hl_locked`` and ``hl_partner_locked`` for STATUS.

Core integration
================

The transport core ``hv_core`` (``rtl/core/hv_core.v``) contains every unit
that runs in ``core_clk`` and the glue between them: the register block, both
lookups, both engines, both schedulers, both timer wheels, the payload mover
and the queue engines. The top level ``havelock_top`` adds the clock and reset
controller (instance ``clocks``, whose nets the LPF names), the I/O ring
(``io_ring``), the four ports, the host link and the reset-request adapter.
The glue is kept thin. It routes records, holds them where a unit can refuse
them, and never changes a unit's own rules.

Latencies below are in core cycles, from the cycle in which a record is
offered to the cycle in which the next unit sees it, with no queueing.

.. list-table:: Paths through the core
   :header-rows: 1
   :widths: 44 36 20

   * - Path
     - Glue
     - Latency
   * - port event FIFO to the arbiter register (``mon_ev``)
     - ``hv_core_event_arb``
     - 1
   * - arbiter register to an inbound lookup request
     - ``hv_core_rx_events``
     - 3
   * - inbound lookup, request to result
     - ``hv_lookup``
     - 6
   * - lookup result to an inbound engine event
     - ``hv_core_rx_events``
     - 1
   * - arbiter register to an outbound lookup request
     - ``hv_core_tx_events``
     - 2
   * - outbound lookup result to an ACK event of the engine
     - ``hv_core_tx_events``
     - 1
   * - grant serve to a GRANT event
     - ``hv_core_rx_events``
     - 2
   * - timer expiry to a TIMER event
     - ``hv_core_rx_events``
     - 1
   * - descriptor taken to a submission offered to the engine
     - ``hv_core_tx_events``
     - 10
   * - transmit serve or resend-queue head to a SEND event
     - ``hv_core_tx_send``
     - 1
   * - send request to a fetch request of the mover
     - ``hv_core_tx_send``
     - 6
   * - memory write, read or completion to or from the host link
     - ``hv_core_txn``
     - 0
   * - placement to the mover
     - placement queue in ``hv_core``
     - 1
   * - completion record to a queue engine
     - ``hv_core_completions``
     - 1

From the arbiter register to a control-queue write, an acknowledgment therefore
takes 3 + 6 + 1 + 8 = 18 cycles, against the 3 + 6 + 8 + 2 that the latency
budget allows for arbitration, lookup, engine and queue write.

Port events
-----------

The arbiter takes at most one event a cycle from the four ports, round-robin
from the port after the one served last. A DATA event is offered only while
the inbound path has room and the placement queue is below its hold level,
and an ACK event only while the outbound path has room. Both kinds also wait
while the completion hold of their direction is on (`Completion
backpressure`_). A port whose head cannot go on is passed over, so a held DATA
path never stops acknowledgments. A DATA event
waits for at most three others. While ENABLE is clear, every event is taken.
A DATA event then becomes a drop placement that releases its receive-FIFO
space, and an ACK event is discarded. Neither appears on ``mon_ev``.

Placements wait in a 64-entry queue in front of the mover, which takes them
while its own command FIFO is not full. An inline placement waits in the mover
until its queue engine can take the bytes, and meanwhile the commands behind
it pile up, so the mover's own ``pl_hold`` (at 16 of 32 commands) would stop
acknowledgments for microseconds at a time. DATA events are held instead when
40 placements wait. Between the arbiter and the queue at most 24 DATA events
can be in flight (8 in the DATA event queue, 1 in the issue stage, 6 in the
lookup, 1 in the result stage and 8 in the engine), so the engine never meets
a full queue.

Inbound events
--------------

Each DATA event reads the peer's valid bit, queue and egress port from the
peer-table copy and issues one lookup. The operation is INSERT when the
peer's queue had a receive buffer when the event left the arbiter, and FIND
otherwise, so a new RPC never takes a slot for which no buffer exists. The
lookup results come back in order, and each one is turned into one engine
event.

.. list-table:: Lookup result to inbound engine event
   :header-rows: 1
   :widths: 18 40 22 20

   * - Result
     - Condition
     - Engine event
     - Counter
   * - any
     - ENABLE clear, or peer entry not valid
     - NO_SLOT
     - IN_BAD_PEER for an invalid peer
   * - HIT
     -
     - DATA
     -
   * - DONE
     -
     - DONE_HIT
     - IN_DONE_HIT
   * - NEW
     - a buffer was handed over for the queue, message fits
     - INSERT+DATA
     -
   * - NEW
     - a buffer was handed over, message longer than the buffer
     - DONE_HIT with reject
     - IN_ABORT (from the RX_ERR)
   * - NEW
     - every buffer handed over was used by earlier RPCs
     - NO_SLOT
     - IN_NO_BUFFER
   * - miss
     - FIND, the queue had no buffer
     - NO_SLOT
     - IN_NO_BUFFER
   * - drop
     - no free slot, or both buckets and the stash full
     - NO_SLOT
     - IN_NO_SLOT, IN_NO_LOOKUP

A NEW entry that finds no buffer is deleted again. A rejected one is deleted
with an aborted done entry of count 0, so a retransmission is answered from
the done table with DONE and ABORT. Both deletes go to the lookup ahead of
every other request, which keeps the window in which a later packet could hit
the entry to a few cycles.

The engine takes one event a cycle. A DATA event goes first, then the oldest
grant raise, then a timer expiry, which waits in the wheel.

Inbound lookup requests are served in this order: the deletes above, DATA
events, and slot releases from the engine. Outbound lookup requests are
served as ACK events, the descriptor being checked, and slot releases.

Receive buffers
---------------

The queue engines hand each receive buffer over to the core in the cycle after
the last word of its descriptor arrives, and the hand-over is the ``mon_buf``
record. The core keeps the buffers of each queue in their order of arrival, in
16 places a queue (``hv_core_rx_buffers``), because a queue engine holds at most
16 receive buffers of a queue fetched and not yet used. Every buffer that a new
RPC takes is reported back to the queue engine, which frees its place for the
next fetch.

Each DATA event carries, for every queue, the number of buffers handed over up
to and including the cycle in which it left the arbiter. A new RPC takes the
oldest buffer of its queue when that number is larger than the number of
buffers that earlier RPCs of the queue have taken. A new RPC is therefore
refused only when every buffer that its queue had fetched by that cycle is
already used, however many ports deliver new RPCs to the queue at once. The
testbench's model is given the buffers in the same cycles and order, so both
decide IN_NO_BUFFER alike.

Descriptors
-----------

One descriptor is checked at a time. It is taken only while ENABLE is set and
the outbound lookup has more than 4 free slots, because a freed slot is handed
out again only from the fourth lookup operation after its delete. A
descriptor whose peer entry is not valid, or whose packet count is not
ceil(bytes / 1,456) (checked with a sum of shifts), ends at once with TX_ERR.
So does one whose insert finds the key live or no room. The TX_ERR record goes
to the completion merge, and OUT_REJECT and OUT_ABORT count it.

Sends
-----

The transmit side chooses a slot for a port whenever the port can take a
frame: its link is up, ENABLE is set, the mover's ``port_room`` bit is set,
and no send of the port is on its way. A send is on its way from the choice of
its slot until the engine reports that it gave no packet, or until the cycle
after the fetcher takes the packet, so the mover's room is exact at every
choice. The scheduler takes the engine's update some cycles after a send, so a
serve of the slot that the engine last reported with nothing to send on that
port is dropped before the engine, until an update makes the slot eligible
again. Without that, every one-packet message would cost its port a second
serve and the engine's round trip of about 15 cycles.

The mover counts, for each port, the words that its frames will take in the
port's data ring (58 header bytes and the payload, in 8-byte words) from the
fetch request until the frame is handed to the port. The port reports the free
words of its data ring less the frame that it is writing (``dtx_room``). A
port has room while that count, less the words held for its requests, can take
a 1,518-byte frame (190 words and the writer's spare word), and while fewer
than 16 of its frames lie between the fetch request and their departure.

A port's sends are therefore decided with at most 185 words and 15 frames
ahead of the packet's own frame, counting what is left of the frame on the
wire. At 1,518 bytes that is less than one frame. With 24 byte times of
preamble, FCS and gap a frame, 15 frames that hold 185 words take at most
14.7 µs on the wire, and the packet's own frame at most 12.3 µs more, so a
packet leaves the wire at most about 27 µs after its send. Its payload read of
2 µs overlaps the frames ahead, and control frames, which go ahead of data on
the wire, add their own time. Every frame in the mover's completion buffer
then fits its port's data ring at once, and it waits only while the port's
writer finishes a control frame.

The mover keeps the slot of every frame that it hands to the port in a
16-entry queue for that port, with a flag for each entry that the port has
sent it. The port counts the data frames that its MAC has sent, and each count
flags the oldest entry not yet flagged, so each departure names its slot.
While the port's transmit path is reset (``dtx_down``), every entry of the
queue and every frame handed to the port meanwhile is due for its report at
once: a flagged entry is a departure, and any other is a loss, because the
frames in the transmit memory are lost. The reports leave each queue in order.
Each enters the outbound engine on the expiry input with ``tmo_dep`` set, and a
loss with ``tmo_lost`` set as well, ahead of a waiting expiry, so an expiry of
the same slot meets the re-armed timer. A packet that the engine sends for a
port whose link has gone down meanwhile is fetched and handed to the port like
any other, which drops it, so its loss is reported too.

A send whose RPC ends before its payload is read is dropped, and so is a
fetched frame of an ended RPC that the port has not taken. A table in
``hv_core_tx_live`` holds, for each slot, a 9-bit count of the RPCs of that
slot that have ended (one EBR, written when the engine releases the slot). The
count is read when the engine sends a packet, and the request carries it with
its slot. The mover checks the count again before it reserves the reads of a
request and while it loads the header of a frame for its port, and it watches
the ends of RPCs from the cycle of each check on. A request that fails is
dropped before any read, and a frame that fails is read out of the completion
buffer and discarded. The reads of a request are reserved with it, tags
included, so they leave as soon as its chain of blocks is built, unless the
host link holds them back. A departure or a loss is checked in the same way before it enters the engine. The count
would repeat only after 512 ends of one slot while a request of it is still in
the NIC.

Each port has a resend queue in front of the transmit scheduler, as the
Scheduling section asks. The queues are lists linked through a next pointer
per slot, with a flag per slot that keeps a slot in at most one queue. A slot
is appended whenever the engine reports it with a resend pending (``rq_valid``)
and is not queued yet. A port whose resend queue is not empty shows the
scheduler no room, and its head is taken instead, round-robin over the ports,
in a cycle without a serve. A queue entry that gives no packet frees the port
at once, so the next entry follows. The engine drops an entry whose RPC has
ended or moved to another port.

.. list-table:: Transmit choice
   :header-rows: 1
   :widths: 40 60

   * - Port state
     - Slot sent for
   * - a send on its way, link down, or fetcher full
     - none
   * - resend queue not empty
     - head of the resend queue
   * - resend queue empty
     - first entry of the port's transmit set, through a transmit serve

Each send request waits in a 16-entry queue. Its buffer address is read from
the queue engines' buffer table in a cycle in which the receive mover does
not read it, and the table answers in the fourth cycle. The mover is
instantiated with ``BUF_LATENCY`` = 4 for the same reason.

Host-link transactions
----------------------

Memory writes of the mover and the queue engines pass straight through to the
host link. The source changes only between transactions, found from the
length in each header word, and the two alternate when both wait. Nothing is
buffered, so a word has entered the host-link FIFO in the cycle its source
sees it taken, and the mover's sent sequence stays ahead of every completion
that waits for it. Memory reads are single words and alternate in the same
way. A read whose tag index is owed waits, and a read of the other source can
pass it (`Tag epoch`_). Read completions go to the queue engines when tag bit 5
is set and to the fetcher otherwise.

Completions
-----------

Completions of the inbound engine and the outbound engine wait in their own
queues of 64 records, and a rejected descriptor waits in the descriptor
checker. One record a cycle is offered to the completion pool, inbound first,
then the outbound engine, then rejected descriptors, and it moves on only when
the pool takes it (``cm_rx_full`` or ``cm_tx_full`` low). A record that is
taken is ``mon_cm``. While 8 or more records wait in a queue, ``in_hold`` or
``out_hold`` stops the sources of that direction, as described in `Completion
backpressure`_.

Queues between units
--------------------

Every queue refuses early enough that a unit which must never stall is never
stalled. Where a record can still be lost, the unit that offers it counts the
loss.

.. list-table:: Glue queues
   :header-rows: 1
   :widths: 34 12 18 36

   * - Queue
     - Entries
     - Refuses at
     - A refusal means
   * - DATA and ACK event queues
     - 8 each
     - 6
     - the arbiter passes over that kind
   * - grant raises
     - 16
     - 8
     - the grant scheduler sees no room
   * - grant and transmit scheduler updates
     - 32 each
     - 30
     - the engine counts a lost update
   * - inbound and outbound slot releases
     - 16 each
     - 14
     - the engine counts a lost release
   * - chosen slots
     - 4
     - 2
     - no port is chosen
   * - resend appends
     - 8
     - full
     - the append is lost and is made again at the RPC's next event
   * - send requests
     - 16
     - 14
     - the engine counts a lost send
   * - placements
     - 64
     - 40
     - the arbiter passes over DATA events
   * - inbound and outbound completions
     - 64 each
     - 8 (hold)
     - the sources of that direction are stopped, and the queue never fills

The engines' loss counts have no address in the register map.

Peer table copy
---------------

The data path reads the peer table with a fixed latency, which the register
block's shared read port cannot give. The core therefore keeps a copy that
follows every accepted peer-table write on the register bus, with the register
block's rule that MAC_LO waits for MAC_HI, and clears it after a core reset as
the register block does. Valid, queue and port sit in distributed RAM with
one read port each for the inbound events and the descriptors. The MAC sits in
two block RAMs with one registered read port. A changed fetcher address takes that port at
once, because the fetcher samples the MAC two cycles after it sets the
address. A changed control-builder address goes next, lowest port first, and
idle cycles refresh every reader in turn.

Reset requests
--------------

The register block holds a RESET request for 16 core cycles. The adapter
``hv_core_resets`` samples it in ``clk25``, holds the requested reset for 64
``clk25`` cycles, and asserts it in each domain with a two-flop release. A
core request joins ``core_rst``, a GTX request joins every ``tx_port_rst[p]``,
and a host-link request asserts ``hl_rx_train_rst`` in ``hl_rx_clk``.
RESET.PORT and a clear PORT_ENABLE bit reach the controller's ``rx_hold`` input.
The register block counts the tag epoch from the core reset of the controller
and the adapter together, and only a device reset clears it.

Core counters
-------------

Running totals of the units are turned into one count a step. Where two
sources can count the same register in one cycle (OUT_ACK_UNKNOWN from the
lookup and the engine, OUT_ABORT from the engine and rejected descriptors), a
small pending count keeps both. HL_RETRAINS counts each loss of
``hl_locked``, and HL_CRC_ERRORS, HL_REPLAYS and HL_STALE_COMPLETIONS count
the pulses of the host link (`Events for the counters`_). IN_DUPLICATE has no
event source and reads 0.

The register block keeps the 19 counts in distributed RAM with one adder.
Each event adds to a 5-bit pending count of its counter, and a scan folds one
pending count a cycle into the RAM, so every counter is folded at least once
in 25 cycles. A register read folds its own counter out of turn and returns
that sum, which holds every event up to the fold. A clear zeroes the RAM word
and the pending count together.

Clocks and resets
=================

Every clock follows from a rate, and every crossing between two clocks is
treated as asynchronous, even where nextpnr sees two PLL outputs as related.

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 20 14 30 36

   * - Clock
     - MHz
     - Source
     - Logic
   * - ``clk25``
     - 25
     - board oscillator
     - reset controller, PLL lock monitors
   * - ``core_clk``
     - 93.75
     - PLL_CORE, VCO 750 MHz divided by 8
     - transport core, lookups, schedulers, timers, queue engines, mover,
       register block and tag epoch, control queues, frame builders and
       writers, discard stages, core sides of the crossing FIFOs
   * - ``gtx_clk``
     - 125
     - PLL_CORE, VCO divided by 6
     - MAC transmit, read side of the transmit memory
   * - ``gtx_clk90``
     - 125, 90°
     - PLL_CORE, VCO divided by 6 with phase
     - only the TXC ODDRX1F of each port
   * - ``rx_clk[p]``
     - 125 ± 100 ppm
     - RXC of PHY *p* (PCLKT0_0, PCLKT0_1, PCLKT1_0, PCLKT1_1)
     - MAC receive, parser, write sides of the receive and event FIFOs, in-band
       status decoder
   * - ``hl_tx_eclk``, ``hl_tx_clk``
     - 300, 150
     - PLL_HOST (VCO 600 MHz divided by 2), ECLKSYNCB, CLKDIVF by 2,
       ECLKBRIDGECS across banks 2 and 3
     - flit builder, CRC, replay buffer, ODDRX2F
   * - ``hl_rx_eclk``, ``hl_rx_clk``
     - 300, 150
     - forwarded clock on the PCLKT6_0 pair, ECLKSYNCB, CLKDIVF by 2
     - IDDRX2F, DELAYF, ALIGNWD, deskew, flit check

Every reset is asserted asynchronously and released synchronously through two
flip-flops of its own clock. No port accepts a transfer while the logic behind
it is in reset (its ready is low), and a crossing FIFO is reset as a pair only
in the sequences below.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Asserted by
     - A reset of this domain alone
   * - ``core_rst``
     - device reset, RESET.CORE
     - All transport state, tables, schedulers, timers, queue engines and
       registers return to their reset values, the tag epoch advances, and no
       tag index is live.
       After release the lookups, the done table, the peer table and the
       control queues clear their tables in 512 cycles, and the timer wheels
       and the schedulers clear their slot tables in 2,048 cycles, each with
       its inputs not ready. The receive, event and transmit
       FIFOs and the control queue are reset on both sides with the core, and a
       frame in transmission is cut short with a bad FCS. The MACs and parsers
       keep running and count the frames they cannot deliver. The host link
       keeps its lock and is fenced as described below.
   * - ``gtx_rst``
     - device reset, RESET.GTX
     - Asserts every ``tx_port_rst[p]``.
   * - ``tx_port_rst[p]``
     - ``gtx_rst``, link loss of port *p*, RESET.PORT, PORT_ENABLE clear
     - The MAC transmit and the read side of the transmit memory of port *p*
       reset. In ``core_clk`` the port's frame writer is held in reset, and its
       control queue raises ``cq_full``, so entries for the port are dropped
       and counted. The queue keeps its entries and takes new ones two
       ``core_clk`` cycles after the release. A frame in progress is cut short with a
       bad FCS. The discard stage drops data for the port, and the mover
       reports each frame that the port loses to the outbound engine
       (`Sends`_).
   * - ``rx_rst[p]``
     - device reset, link loss of port *p* (in-band status or RXC),
       RESET.PORT, PORT_ENABLE clear
     - The MAC receive, the parser and the write sides of the receive and event
       FIFOs of port *p* reset, and the drain sequence below runs.
   * - ``rx_por_rst[p]``
     - device reset only
     - The in-band status decoder and the clock-activity toggle of port *p*
       reset, so the port can always see its own recovery.
   * - ``hl_tx_rst``, ``hl_rx_rst``
     - device reset
     - The link restarts training with its sequence numbers, credits and
       FIFOs cleared, as at power-up.
   * - ``hl_rx_train_rst``
     - RESET.HOST_LINK
     - The receive half restarts training from the full scan, and the link
       keeps its sequence numbers, credits, replay buffers and FIFOs, so no
       transaction is lost or repeated. It is meant for bring-up and test, and
       a retrain never needs it.

At a device reset the releases come in this order:

1. ``rst_n_pin`` is high and both PLLs report lock to the reset controller.
2. ``core_rst`` and ``gtx_rst`` are released, and the core clears its tables.
3. ``hl_tx_rst`` and ``hl_rx_rst`` are released, and training starts.
4. ``rx_por_rst[p]`` is released on the first edges of each ``rx_clk[p]``.
5. ``rx_rst[p]`` and ``tx_port_rst[p]`` are released once PORT_ENABLE[p] is set,
   the link has been up for 1,024 ``rx_clk`` cycles, the RXC is active and the
   core has finished clearing (2,048 ``core_clk`` cycles after step 2, the
   schedulers' clear). A loss of RXC restarts the count of link-up cycles, and
   a later loss of link of either kind goes through the same step again.

Loss of a PHY
-------------

A port loses link when its in-band status reports link down or when
``core_clk`` sees no edge of ``rx_alive_toggle[p]`` for 64 cycles. This toggle
is the reset controller's own. It flips every ``rx_clk[p]`` cycle in the
``rx_por_rst[p]`` domain and is sampled through two flip-flops. Both
``rx_rst[p]`` and ``tx_port_rst[p]`` are asserted.

The events of frames already committed to the receive FIFO have been acted on
(bits set, entries queued), so their payload must still reach the host. The core
keeps draining committed frames up to the last committed write pointer that it
has synchronized, and drops only the uncommitted tail. The write side stays in
reset until the read side is empty, and then both pointers are reset together.
The event FIFO follows the same sequence.

On the transmit side, a discard stage in ``core_clk`` sits ahead of each
transmit FIFO. While its port is in reset it accepts and drops the rest of the
current frame and every outstanding read completion for that port, so the single
transmit payload path never waits for a dead port. The port's RPCs then end by
timeout with error completions, while the other ports carry on.

Core reset fence
----------------

The core-to-host FIFO holds only whole transactions, because its write pointer
is committed at the end of each one. At a core reset the write pointer rolls
back over a transaction that is only half written, and the transactions already
committed are still sent. A read request among them is answered after the
reset, and its completion is dropped because its index is no longer live.
The host-to-core FIFO keeps its contents and its core-side pointer through a
core reset, so register accesses that arrive during the reset are executed once
the core has finished clearing. Read completions of reads issued before the
reset are dropped, whether they are in that FIFO or still arriving. The link itself stays locked
throughout.

Clock crossings
---------------

Every crossing has a synchronizer, and its routed delay is bounded by the
project's own crossing report. The bound is less than the destination clock
period for every path into a synchronizer, and the skew between the bits of a
gray pointer is less than the source clock period.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 16 16 32 20 16

   * - From
     - To
     - Signals
     - Synchronizer
     - Bound (ns)
   * - ``rx_clk[p]``
     - ``core_clk``
     - receive FIFO committed write pointer, event FIFO committed pointer
       (stepped one gray count a cycle)
     - gray code, 2 flops
     - delay 10.67, skew 8.0
   * - ``core_clk``
     - ``rx_clk[p]``
     - receive and event FIFO read pointers, drain done
     - gray code, 2 flops
     - delay 8.0, skew 10.67
   * - ``rx_clk[p]`` (``rx_por_rst``)
     - ``core_clk``
     - ``rx_alive_toggle[p]``, in-band link status
     - 2 flops
     - delay 10.67
   * - ``rx_clk[p]``
     - ``core_clk``
     - frame counts for the receive counters, one 4-bit count per result
     - gray code, 2 flops
     - delay 10.67, skew 8.0
   * - ``core_clk``
     - ``gtx_clk``
     - committed frame counts of the data and control rings of the transmit
       memory
     - gray code, 2 flops
     - delay 8.0, skew 10.67
   * - ``gtx_clk``
     - ``core_clk``
     - read pointers of both rings, sent data and control frame counts
     - gray code, 2 flops
     - delay 10.67, skew 8.0
   * - ``hl_rx_clk``
     - ``core_clk``
     - host-to-core FIFO write pointer
     - gray code, 2 flops
     - delay 10.67, skew 6.67
   * - ``core_clk``
     - ``hl_rx_clk``
     - host-to-core FIFO read pointer
     - gray code, 2 flops
     - delay 6.67, skew 10.67
   * - ``core_clk``
     - ``hl_tx_clk``
     - core-to-host FIFO write pointer, freed credit counts
     - gray code, 2 flops
     - delay 6.67, skew 10.67
   * - ``hl_tx_clk``
     - ``core_clk``
     - core-to-host FIFO read pointer
     - gray code, 2 flops
     - delay 10.67, skew 6.67
   * - ``hl_rx_clk``
     - ``hl_tx_clk``
     - ack, NAK, credit returns, lock and partner state
     - request and acknowledge, data held
     - delay 6.67
   * - ``hl_rx_clk``
     - ``hl_tx_clk``
     - forwarded-clock activity toggle
     - 2 flops
     - delay 6.67
   * - ``core_clk``
     - every domain
     - configuration registers
     - request and acknowledge, data held
     - delay of one destination period
   * - ``clk25``
     - every domain
     - reset release
     - 2-flop reset synchronizer
     - delay of one destination period
   * - ``clk25``
     - ``core_clk``
     - assertion of ``core_rst``, counted for the tag epoch
     - 2 flops
     - delay 10.67
   * - every domain
     - ``clk25``
     - reset requests, PLL lock
     - 2 flops
     - delay 40.0
   * - ``clk25``
     - ``hl_tx_eclk``, ``hl_rx_eclk`` (DDR cells)
     - reset of the host-link gearing cells during the start sequence
     - none needed, the edge clock is stopped at the ECLKSYNCB by a register
       of the same ``clk25`` while the reset changes
     - delay of one ``clk25`` period

``gtx_clk90`` drives only output registers and crosses nothing.

Sizes and margins
=================

The figures below use a wire byte time of 8 ns. A frame of *n* bytes occupies
*n* + 20 byte times with its preamble (8) and minimum gap (12).

Port wire load
--------------

A 64-byte data frame takes 84 byte times and a 1,518-byte frame takes 1,538, so
a port carries at most 1,488,095 and 81,274 data frames a second each way. A
control frame with *k* entries and no bitmaps takes 82 + 16\ *k* byte times,
and each bitmap adds 16.

.. list-table:: Wire load of one port with one-packet messages and one peer
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Traffic
     - Frame
     - Data frames a second
     - Control share
     - Wire busy
   * - one way, data wire
     - 64
     - 1,488,095
     - 0%
     - 100%
   * - one way, return wire
     - 64
     - 0
     - 100%
     - 100%
   * - both ways, each wire
     - 64
     - 1,147,500
     - 23%
     - 100%
   * - one way, data wire
     - 1,518
     - 81,274
     - 0%
     - 100%
   * - one way, return wire
     - 1,518
     - 0
     - 100%
     - 6%
   * - both ways, each wire
     - 1,518
     - 76,406
     - 6.0%
     - 100%

With no data frame waiting, every entry leaves at once. One way at 64 bytes the
return wire then carries only control frames, which merge to 82/68 = 1.21
entries each while the previous frame is on the wire, and fill it. The both-ways
rows use the frame sizes of `Goodput`_ below.

Take one-packet 64-byte messages arriving at full line rate on one wire, while
the return wire also carries data frames. Each arriving frame queues one entry,
one every 84 byte times. If a waiting control frame goes ahead of every data
frame, one control frame follows each data frame on the return wire, and it
carries the *k* entries that arrived meanwhile:

   84\ *k* = 84 + 82 + 16\ *k*, so *k* = 166/68 = 2.44.

Control frames then take (82 + 16 × 2.44)/(84 × 2.44) = 59% of the return wire.
The architecture's figure of about 20% is close to the limit of 16/84 = 19%,
which only fully merged frames reach (Havelock NIC architecture, Data path and
rates).

With the hold rule a frame carries *H* entries, and control frames take
(82 + 16\ *H*)/(84\ *H*) of the return wire.

.. list-table:: Control share of the return wire at one-packet 64-byte messages
   :header-rows: 1
   :widths: 60 40

   * - Entries a frame
     - Control share
   * - 2.44 (no hold)
     - 59%
   * - 11.9 (8 µs age limit, default)
     - 27%
   * - 16 (entry limit)
     - 25%
   * - 60 (plain entries in 960 bytes)
     - 21%

At the default, entries arrive every 0.67 µs, so the 8 µs age limit closes a
frame at about 11.9 entries, before the 16-entry limit. A longer age limit would
merge more, but the acknowledgment must still reach the sender well inside its
RTO. Its worst delay is 1 µs to queue, 8 µs of hold, a data frame in progress
(12.3 µs), a control frame of up to 8.3 µs (1,022 bytes) and the sender's
processing, about 30 µs against 40 µs. When entries for many peers interleave on one port, a
frame gathers only the entries of its peer that arrive within the age limit.
With 16 peers on a port the model merges 1.4 entries a frame, and control
frames take 47% of each wire (see `Goodput`_). The wire is then still busy in
both directions, which is line rate as the architecture defines it, but the
goodput is lower.

Goodput
-------

Goodput is message payload delivered per second on one port in one direction,
with both directions carrying the same traffic and one peer per port. Entries
then arrive every 0.87 µs at one-packet 64-byte messages, so a control frame
carries about 9.2 entries (24.9 byte times an entry). At 64
bytes, a message of *n* packets has *n* − 1 full packets and a 2-byte last
packet. At 1,518 bytes every packet is full. Messages of up to 8 packets need
one entry each (at completion), and long messages need one grant entry a packet
and one acknowledgment entry every 8. The arithmetic below assumes no loss.
Entries at 1,518 bytes arrive further apart than the age limit, so each control
frame carries about one entry (98 byte times).

* 1 packet, 64 bytes: 2/(84 + 24.9) = 1.84%, or 18.4 Mb/s.
* 1 packet, 1,518 bytes: 1,456/(1,538 + 98) = 89.0%.
* 2 packets, 64 bytes: 1,458/(1,538 + 84 + 98) = 84.8%.
* 2 packets, 1,518 bytes: 2,912/(3,076 + 98) = 91.7%.
* 8 packets, 64 bytes: 10,194/(10,850 + 98) = 93.1%.
* 8 packets, 1,518 bytes: 11,648/(12,304 + 98) = 93.9%.
* Long messages: 1,456/(1,538 + 100) = 88.9%, because 8 packets need 9 entries
  in 8 frames (7 × 98 + 114 = 800 byte times).

The figures that count are computed by the C++ model's goodput driver with
loss, reordering and duplicates injected at 1%, as the Havelock NIC
requirements ask. The model column gives the range over the four ports and
both directions with seed 1. Its one-packet 64-byte row has one peer a port,
and every other row has 16. With 16 peers a port, one-packet 64-byte messages
reach 1.22% to 1.25%, because each control frame carries only 1.4 entries.

.. list-table:: Data goodput per port and direction
   :header-rows: 1
   :widths: 22 14 22 42

   * - Message
     - Frame
     - Arithmetic, no loss
     - Model at 1% loss (``runs/model_goodput``)
   * - 1 packet
     - 64
     - 1.84%
     - 1.81% to 1.82%
   * - 1 packet
     - 1,518
     - 89.0%
     - 86.1% to 87.8%
   * - 2 packets
     - 64
     - 84.8%
     - 80.3% to 83.3%
   * - 2 packets
     - 1,518
     - 91.7%
     - 88.9% to 90.5%
   * - 8 packets
     - 64
     - 93.1%
     - 89.8% to 92.3%
   * - 8 packets
     - 1,518
     - 93.9%
     - 90.9% to 93.2%
   * - long
     - 64
     - 88.9%
     - 89.0% to 92.3%
   * - long
     - 1,518
     - 88.9%
     - 89.8% to 92.3%

Core payload path and event rate
--------------------------------

The core has one 64-bit payload path in each direction at 93.75 MHz, or 6 Gb/s.
A frame of *n* bytes takes ceil(*n*/8) beats and one cycle of arbitration. Four
ports deliver 4 × 125/(*n* + 20) million frames a second, which gives a load of
57.1% at 64 bytes, 66.2% at 1,518 bytes, and a maximum of 66.4% at 1,513 bytes.
The path is loaded to at most 67% at any frame size.

Four ports deliver at most 5.95 million DATA events a second, 6.3% of the
inbound engine's one event a cycle. ACK events are at most one per 16 wire
bytes, 31.25 million a second for four ports, or 33% of the outbound engine.

Host-link load
--------------

The link carries 40 bits per 150 MHz cycle (6 Gb/s raw). A flit of 16 link
words holds 9 payload words, so 84.4 million payload words a second (5.4 Gb/s)
are left for transactions. A memory write of 1,456 bytes takes 6 transactions
(at most 32 data words each) and 188 words. Descriptors are fetched 8 to a read
and completions written 8 to a write, so each costs 1/8 of a header word.

.. list-table:: Words per message pair (one inbound and one outbound message)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Case
     - NIC to host
     - Host to NIC
     - NIC to host load
     - Host to NIC load
   * - 64 bytes, no batching, no inline
     - 15
     - 13
     - 106%
     - 92%
   * - 64 bytes, batching and inline
     - 9.5
     - 8.625
     - 67%
     - 61%
   * - 1,518 bytes, batching
     - 202.5
     - 194.6
     - 78%
     - 75%

At 64 bytes, the pair rate is taken as 5.95 million a second in each
direction, which is above what the wires allow once acknowledgments are counted,
so the figures are upper bounds. Without batching, NIC to host needs a
payload write (2 words), a completion (5), a receive-buffer read (1), a
descriptor read (1), a payload read (1) and a completion (5), or 15 words. That
is 89.3 million words a second against 84.4 million. The architecture quotes
about 95 million, and both exceed the link. With batching and inline payloads
the inbound message needs 4.25 words and the outbound one 5.25. Host to NIC
carries the descriptor returns (2.125 and 4.125 words), the payload read
completion (2 words) and the doorbell and consumer-index writes, one register
write per 8 entries. At
1,518 bytes the pair rate is 325,098 a second, and the payload writes and read
completions (188 words each) dominate.

Response latency
----------------

An acknowledgment or grant that a DATA packet triggers must be queued at its
port within 1 µs of the packet's last byte at the pins, with every port loaded
(Havelock NIC requirements, Response latency). The budget below counts the
worst queueing at each shared point. Four ports can each deliver an event in the
same cycle, DATA events wait for at most three others at the inbound arbiter,
and a grant raise can wait behind the raises of four DATA events and the
round-robin among four ports.

.. list-table:: Latency budget
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Step
     - Budget, cycles
     - Budget, ns
     - As built, cycles
     - As built, ns
   * - IDDR, MAC, FCS check, checksum fold, event commit
     - 8 ``rx_clk``
     - 64
     - 8 ``rx_clk``
     - 64
   * - event pointer synchronizer
     - 3
     - 32
     - 3
     - 32
   * - event record read (5 words of 36 bits) and handshake
     - 5
     - 53
     - 9
     - 96
   * - arbitration behind three ports
     - 3
     - 32
     - 3
     - 32
   * - lookup and done table
     - 6
     - 64
     - 6
     - 64
   * - inbound pipeline to its registered outputs
     - 8
     - 85
     - 7
     - 75
   * - control-queue write
     - 2
     - 21
     - 1
     - 11
   * - **acknowledgment entry queued**
     -
     - **351**
     -
     - **373**
   * - grant-scheduler update, as above without the queue write
     -
     - 330
     -
     - 363
   * - grant scheduler, worst case
     - 16
     - 171
     - 15
     - 160
   * - grant raise through the pipeline
     - 8
     - 85
     - 7
     - 75
   * - control-queue write
     - 2
     - 21
     - 1
     - 11
   * - **grant entry queued**
     -
     - **607**
     -
     - **608**

The as-built cycles come from the units. The event record read is counted from
the RTL of the port's event FIFO, the lookup, scheduler and engine figures are
those that their testbenches measure, and the arbitration is still a budget
figure. The worst path leaves 392 ns of the 1,000 ns. The control queue is written directly by the engine, never behind a data
frame or the payload path.

The table assumes that no ACK records wait ahead of the DATA record in its
port's event FIFO. As built, one FIFO holds both kinds in arrival order, and
its records are read one at a time, an ACK record in 7 cycles, or 11 with a
bitmap, including the handshake. The entries of a control frame are committed
together at its end. A 64-byte DATA frame that follows a control frame of 16
plain entries (the default CTRL_HOLD) is therefore read about 460 ns later than
the table assumes, and its grant entry is queued after about 1,070 ns. Behind a
frame of 60 plain entries it is about 3.7 µs late, and both entries miss the
limit (``doc/design_review.rst``, S19). These figures are derived from the RTL
and were not measured.

FIFO depths
-----------

.. list-table:: FIFOs
   :header-rows: 1
   :widths: 24 24 8 44

   * - FIFO
     - Size
     - EBR
     - Reason
   * - receive FIFO, per port
     - 512 × 72
     - 2
     - Holds 2.8 full payloads (182 words each) or 512 minimum ones. A full
       payload waits at most for three others on the host link (6.7 µs) plus
       its own 2.2 µs, while 0.73 more frames arrive.
   * - event FIFO, per port
     - 64 records of 8 × 36, at most 63 committed
     - 1
     - A DATA record takes 5 words and an ACK record 3, or 7 with a bitmap.
       While the core takes no event, a port holds 64 records in any mix of
       DATA and ACK, 63 in the FIFO and one in the read side's output
       register. Records are read in 7 to 11 cycles, against one DATA frame
       per 63 cycles or one entry per 12. The plan had separate DATA and ACK FIFOs
       (1 EBR each) so that a burst of entries never delays a DATA event (see
       `Response latency`_).
   * - control queue, per port
     - 128 entries of 208 bits in a ring of 512, at most 256 positions in use
     - 2, and 12 shared
     - Holds a held frame of 16 plus 73 entries that four ports can queue
       during one 1,518-byte frame (12.3 µs at 5.95 million a second). The
       entries of all four queues sit in one store of 1,024 × 216 bits
       (12 EBR), 256 positions a port, which each port reads in every fourth
       cycle. The links and the peer table take one EBR each a port, so four
       queues take 20. A port placed alone keeps a store of its own (6 EBR).
   * - transmit memory, per port
     - 512 × 72, a data ring of 376 words and a control ring of 136
     - 2
     - The data ring holds just under two 1,518-byte frames (190 words each),
       and the control ring one control frame of up to 1,022 bytes behind the
       writer's margin. A frame is sent only when it is complete, because the
       builder back-fills the UDP checksum.
   * - core-to-host write FIFO
     - 512 × 64
     - 2
     - About 6 µs of link traffic.
   * - register FIFO, host to core
     - 512 × 57
     - 2
     - The RW and RRQ credits, 256 words each.
   * - read-completion FIFO, host to core
     - 512 × 65
     - 2
     - The RC credits, 512 words.
   * - replay buffer
     - 32 flits, 16 words of 64 bits each
     - 2
     - At most 30 flits are unacknowledged. They last 3.2 µs, against an
       assumed ack round trip of 1 µs.
   * - mover completion buffer
     - 512 × 72, 64 blocks of 8 words
     - 2
     - See `Read tags and completion buffer`_.

A full retrain (about 250 µs) lasts longer than the receive FIFOs can absorb,
so frames arriving meanwhile are dropped, counted and later retransmitted by
their senders. Because 250 µs exceeds the retry span of 240 µs, an RPC whose
packets all fall into such a retrain can end with an error completion. A quick
relock (about 8 µs, and at most 13.7 µs before the partial retrain) is
absorbed, because a receive FIFO holds about 34 µs of 1,518-byte frames at
line rate.

Read tags and completion buffer
-------------------------------

The host memory round trip is assumed to be 2 µs. This figure is not measured
and must be checked against the host. At 84.4 million words a second, 2 µs
holds 169 words in flight, which is 5.3 reads of 32 words. At 64 bytes the NIC
issues 5.95 million one-word payload reads and 1.49 million descriptor reads a
second, or about 15 in flight. The 6-bit tag index is split. The mover uses
indices 0 to 31 for payload reads (about 12 in flight) and the queue engines
use 32 to 63 for descriptor reads (about 3), so each half covers more than
twice its count. A port may hold 15 frames between the fetch request and their
departure (see `Sends`_), which at 64 bytes is 10 µs of its wire, several round
trips.

The mover's completion buffer holds 512 words (2 EBR) in 64 blocks of 8, three
times the data in flight. It only matches the host's rate to the ports' rate,
because a port has room only while its data ring can take every frame sent
for it, so a complete frame goes to its port at once. A frame holds its blocks
from its reservation for one round trip, the arrival of its payload and its
stream into the port, about 6 µs for a 1,518-byte frame of 25 blocks. The 64
blocks then serve about 0.4 full frames a microsecond against the 0.33 that
four ports send. Requests are served in order, and a request waits while the
blocks or the tags of all its reads are not free, so reads keep flowing up to
a round trip of about 6 µs at 64 bytes and about 4 µs at 1,518 bytes.

Done table
----------

At a peak of 5.95 million completions a second (one-packet 64-byte messages on
four ports, one way) and a linger of 300 µs, 1,785 done entries are live. One
table of 512 buckets × 4 ways would hold them in 2,048 places (87%). A bucket
would then hold a Poisson number of live entries with a mean of 3.49, and an
entry would be replaced before its linger ends whenever four newer entries land
in its bucket. A lost acknowledgment whose sender retries after its done entry
was replaced starts a new RPC, and the message is delivered twice.

The done table therefore has two tables of 512 × 4 (4,096 places, 44%), and
each entry goes to the less loaded of its two buckets. The figures below come
from a Monte Carlo run of the insert rule, run once, with 10\ :sup:`9` inserts
of random keys at 5.95 a tick and a linger of 300 ticks. The same run with one
table gives the first column, which agrees with the Poisson estimate of 46% full
buckets. The model's fill run finds 0.011% replacements with two tables
(``runs/model_fill``).

.. list-table:: Done-table replacement at the peak completion rate
   :header-rows: 1
   :widths: 52 24 24

   * - Share of inserts or entries
     - one table
     - two tables
   * - inserts that find every way of their bucket or buckets live
     - 45.9%
     - 0.010%
   * - entries replaced within 40 µs (the first retry)
     - 0.13%
     - none seen
   * - entries replaced within 240 µs (the retry span)
     - 30.4%
     - 1.7 × 10\ :sup:`−5`
   * - entries replaced before their linger ends (DONE_EVICT)
     - 45.9%
     - 0.010%

At a sustained peak an RPC is therefore delivered twice only when its done
entry is among the 1.7 × 10\ :sup:`−5` replaced within the retry span and its
final acknowledgment is lost as well. The DONE_EVICT counter shows how often
replacement happens. The two tables take 16 EBR, 8 more than one table.

Time stamps are the tick count mod 2\ :sup:`15`. An entry stamped *s* is
younger than LINGER when bit 14 of *s* + LINGER − now − 1 is clear, which is
exact up to an age of LINGER + 16,383 ticks. A sweep clears expired entries.
It visits one bucket number in both tables on every cycle without a request,
and when 8 ticks have passed without a visit it takes a cycle from the requests
(request ready low). A full pass takes at most 4,096 ticks and 512 cycles, so
no valid entry reaches an age of 8,191 + 4,608 = 12,799 ticks, and the test
stays exact just after LINGER was lowered. A changed LINGER applies to the
entries already in the table, but raising it does not bring back an entry that
the sweep has cleared.

Timer wheels
------------

Each wheel holds exactly 2,048 entries, one per slot, so it can never fill,
and a bank holds at most 1,024 of them. Re-arming happens at most once a
packet, or 5.95 million times a second in all, and rewrites an entry in place.
The walk visits every armed entry at least once per timeout, at its deadline
when it fires, or at its old deadline when it was re-armed and then moves on.
With every slot live, a wheel must therefore visit 2,048 / 40 = 51 entries a
tick at the default RTO and 2,048 / 60 = 34 at the default RX_INACTIVITY, in a
tick of 94 cycles.

Each bank reads the next entry of its list in the cycle that decides the
previous one, two cycles after reading it. The banks take turns, so the walk
visits one entry a cycle while both lists of a bucket last and one every two
cycles for the rest of the longer list. An arm takes one cycle of its bank, and
the walk leaves every second cycle of each bank free for them. Arms at up to
one every two cycles per bank therefore cost the walk nothing. That covers the
6 arms a tick at 5.95 Mpps and the re-arm that follows each expiry, which comes
after it and so alternates between the banks as well. When the walk is behind,
the next tick's lists are taken by the last visit or in the next free cycle,
and the next walk starts about 3 cycles after the last visit. The expiry port
passes one expiry a cycle, which matches the walk.

The walk lag is the ``scan_lag`` output, the number of ticks begun whose walk
has not ended. It is 1 while the current tick is walked, and 2 when a walk runs
into the next tick. The sustained load of 51 visits a tick takes about 55
cycles and ends within its tick. The largest load per tick comes from arms made
one a cycle, which put 94 entries into each of 22 consecutive buckets at full
load. Each such tick takes about 97 cycles, so the walk falls behind by about
3 cycles a tick, or about 66 cycles after 22 ticks. It never loses a whole
tick, and the lag stays at most 2. When all 2,048 entries are due in one tick,
the walk of that tick takes 2,048 cycles plus about 20, or 22 ticks. The lag
then peaks at 22, at most 23, and the empty ticks that follow are walked in a
few cycles each. The entries that fire are re-armed one a cycle, which is the
case above one timeout later.

The check against the RTL (``make cmodel-rtl-check``) keeps a number of slots
live, re-arms each one when it fires and re-arms 6 random live slots every
tick, all through the one arm port. It also checks every expiry against the
arms that the slot received. The load rows must keep the lag at 2 or less, and
``make timer-catchup`` must keep the all-due case at 23 or less. The "before"
column is the wheel that visited one entry every four cycles, under the same
check.

.. list-table:: Walk lag, TICK_DIV 94, 3,000 ticks
   :header-rows: 1
   :widths: 16 12 14 14 14 30

   * - Live slots
     - Timeout
     - Highest lag before
     - Highest lag
     - Lag at the end
     - Latest expiry after its tick began
   * - 900
     - 40 ticks
     - 39
     - 2
     - 1
     - 122 cycles
   * - 2,048
     - 40 ticks
     - 91
     - 2
     - 1
     - 161 cycles
   * - 2,048
     - 60 ticks
     - 90
     - 2
     - 1
     - 164 cycles
   * - 2,048, all due at once
     - 40 ticks
     - 109
     - 22
     - 1
     - 2,066 cycles

A lag of 2 makes an expiry up to 2 ticks late, so an RTO of 40 ticks runs for
at most 42 and the retry span of an RPC is at most 6 × 42 = 252 ticks, which is
less than LINGER. An RPC whose expiry falls into the all-due walk loses up to
22 more ticks once, which still leaves its retry span at 274 ticks. A walk that
runs into the next tick makes expiries late but never early and never lost.
The generation that an expiry carries only has to tell apart the arms of one
slot that can be in flight between the wheel and the engine, so 8 bits are
ample.

Lookup stash
------------

With 2,048 live keys the two lookup tables are half full, and a new key finds
both of its buckets full now and then. The model's fill run keeps 2,048 keys
live while retiring a random key and inserting a new one, 10 million times,
with the device's hash and insert policy (``runs/model_fill``). An 8-entry
stash filled up and dropped 37 inserts with random RPC ids and 64 with ids
counted up per peer. A 16-entry stash dropped none, with a high-water mark of
11 and 14, so the stash has 16 entries.

Resources
---------

The LUT budget of each unit is the requirements' unit table. The register block
(with the peer table), the reset controller and the payload mover are not in
that table, and their budget of 1,500 LUTs is an estimate. The planned EBR
follow from the tables above. The requirements' RAM column (136 in all) is an
estimate, not a limit, and the planned count replaces it.

The as-built figures are the TRELLIS_COMB cells and DP16KD blocks that
nextpnr reports when each unit is placed and routed alone, as recorded in its
run record. TRELLIS_COMB counts every logic cell that a LUT site holds, carry
and distributed-RAM cells included, which is what the device's 83,640 counts.
The I/O-ring figure is from a test top whose signature logic is counted too.
The core integration (event arbiter, resend queues and glue) has no run record
yet and is not counted.

.. list-table:: LUT and EBR, budget and as built
   :header-rows: 1
   :widths: 24 7 10 10 10 8 31

   * - Unit
     - Count
     - LUT budget
     - LUTs as built
     - EBR planned
     - EBR as built
     - Run record and notes
   * - port: RGMII MAC with FIFOs and counters, parser and builders, control
       queue
     - 4
     - 14,400
     - 19,192
     - 30
     - 40
     - ``runs/port_timing``, 4,798 LUTs and 13 EBR each, with a control-queue
       store of the port's own. In the whole design the four ports share one
       12-EBR store and take 7 EBR each, 40 in all.
   * - RPC lookup
     - 2
     - 3,000
     - 4,583
     - 36
     - 40
     - ``runs/core_units_ooc`` (Lookup), 2,841 and 28 inbound, 1,742 and 12
       outbound. The free-slot FIFOs (2 EBR each) are here, not in the engines
       as planned.
   * - inbound engine
     - 1
     - 7,000
     - 7,688
     - 38
     - 33
     - ``runs/inbound_loop``, with the bitmap kept without a clear
   * - outbound engine
     - 1
     - 6,500
     - 10,771
     - 38
     - 37
     - ``runs/lost_frames``, with the held-packet RAM and loss reports
   * - grant and transmit schedulers
     - 2
     - 7,000
     - 8,053
     - 4
     - 8
     - ``runs/core_units_ooc`` (second versions), 4,095 and 3,958, 4 EBR each
   * - timer wheels
     - 2
     - 3,000
     - 3,540
     - 8
     - 12
     - ``runs/core_units_ooc`` (two-bank wheel), 2,677 and 4 EBR each. With
       the bucket heads in block RAM, 1,770 and 6 EBR each (127.7 and
       127.4 MHz on seeds 1 and 2).
   * - host link
     - 2
     - 6,000
     - 5,231
     - 8
     - 8
     - ``runs/hostlink_ooc``, receive half 2,991, transmit half 2,240, 4 EBR
       each
   * - host queue engines
     - 8
     - 8,000
     - 7,034
     - 16
     - 16
     - ``runs/line_rate_64`` (``hv_host``, one job engine for the eight queues,
       the buffer table and the completion pool)
   * - register block, reset controller, mover
     - 1
     - 1,500
     - 6,071
     - 2
     - 6
     - ``runs/host_ooc`` (``hv_regs``, 1,730 and 2), ``runs/mover_ooc``
       (4,219 and 2, now 3,985 and 4 with the command FIFO in block RAM),
       ``runs/ioring`` (356 and 0)
   * - **total**
     -
     - **56,400**
     - **72,163**
     - **180**
     - **200**
     -

The budget uses 67% of the device's 83,640 LUTs and the plan 87% of its 208
EBR. As built, the units take 72,163 LUTs, which is 86% of the device and 128%
of the budget, and 200 EBR with the ports' shared control-queue store. The
core integration comes on top, and the whole design packs at 79,489
TRELLIS_COMB and 207 EBR (``make synth pack-check``, ``runs/lost_frames``). The LUT
budget is exceeded by the ports (4,792 over), the lookups (1,583), the inbound
engine (688), the outbound engine (4,271), the schedulers (1,053), the timer
wheels (540) and the register block and mover (4,571). The plan's EBR count is
exceeded by the ports (10 over), the lookups (4), the schedulers (4), the timer
wheels (4) and the register block and mover (4).
