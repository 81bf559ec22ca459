# Murphi model runs

The three protocol models were checked with `make model`, using rumur v2025.02.02 and verifiers compiled with `cc -O2 -mcx16` on a 15-thread host. The last run started from an empty `build/model/`. It passed every model, caught all seven planted faults, and took 5 min 23 s in total. The files `transport.txt`, `inbound_pipe.txt`, `hostlink.txt` and `faults.txt` next to this record are copies of `build/model/*.pass` and `build/model/*.caught` from that run.

| Model | States | Rules fired | Verifier time | Limit |
|---|---|---|---|---|
| transport | 2,468,685 | 13,681,624 | 72 s | 300 s |
| inbound_pipe | 179,378 | 1,069,589 | 1 s | 300 s |
| hostlink | 8,581,932 | 31,759,728 | 178 s | 300 s |

The last lines of `make model`:

```
model-faults: inbound-bypass-done: caught (slot completes at most once) after 24366 states, 50174 rules fired in 0s
model-faults: inbound-bypass-points: caught (ack decision differs from the sequential update) after 612 states, 675 rules fired in 0s
model-faults: transport-ack-on-change: caught (no error completion while the link stays up) after 5998 states, 10944 rules fired in 0s
model-faults: transport-merge-or: caught (sender bitmap covers received packets only) after 3214 states, 5796 rules fired in 0s
model-faults: transport-rto-base: caught (ack base beyond the packets sent) after 26630 states, 56577 rules fired in 0s
```

## Host link model over the limit

The first complete host link model passed, but it took 699 s for 33,533,292 states, which is over the five-minute limit. Most of the states came from idle flits that repeat the same ack, sent at any time, and from the two credit classes being told apart. The classes were made a scalarset and an idle flit is now sent only into an empty link and only when it carries a new ack or NAK. The model then took 149 s to 178 s over several runs. It no longer covers an idle flit queued behind other flits, which repeats an ack that is already on its way.

## Errors found while the models were written

The first host link run stopped after 77 states:

```
Assertion failed: formal/hostlink.m:115.3-52: ack for a flit never sent
```

A retrain had set the replay pointer to zero, and an ack for a flit sent before the retrain then arrived. The transmitter rule was changed so that an ack during a replay releases entries that were not resent yet and moves the replay pointer with them.

The first inbound pipeline run stopped after 5,325 states:

```
Assertion failed: formal/inbound_pipe.m:153.3-78: execute result differs from the sequential update
```

The grant was raised in the normalize stage, so a run of same-slot events kept the old grant in execute and dropped a packet that the reference accepted. The grant scheduler now passes the new grant in its event and execute applies it. The model also showed that execute sees a base that lags during such a run. That is safe only because a peer answers a grant no sooner than a round trip later, so the model keeps the grant of the start of a run for packets inside it.

The transport model with the timeout rule as first written (resend packet base) stopped with `ack base beyond the packets sent`. The timeout now probes with packet base-1 when packet base was never sent. The same error appears when the test is made against the sender's grant, which is the condition that the C++ reference model used at the time of this run. Two errors were in the model itself and were fixed there: a data channel of 5 entries overflowed (now 8), and a ring mask subtracted past zero for an ack more than a ring behind.

## Before and after

| Model | Change | States before | States after | Time before | Time after |
|---|---|---|---|---|---|
| hostlink | class symmetry, idle flits only into an empty link | 33,533,292 | 8,581,932 | 699 s | 178 s |
| transport | loss budget 1 raised to 2 | 1,127,939 | 1,975,091 | 27 s | 59 s |
| transport | message length 6 made a choice of 1 to 6 | 1,975,091 | 2,468,685 | 59 s | 72 s |

## Failed or unchecked

- The four scenarios made from counterexamples (`or_merge_stale_bit`, `lost_grant_ack`, `same_slot_back_to_back`, `rto_probe_at_grant_limit`) were run once through the C++ reference model's scenario runner and passed. An earlier run of `rto_probe_at_grant_limit.scn` failed (`expect data S idx=7 flags=ACK_REQ,RETX, got idx=8 flags=ACK_REQ,RETX at cycle 28764`), before the reference model took a probe rule. No scenario has been run on RTL.
- The reference model probes when base has reached its grant, not when base has reached next_new. The transport model shows an error for that condition when a grant-raising ack arrives just before the timeout. No scenario covers that race, because its timing within a cycle depends on the implementation.
- The scenarios were not run against faulty copies of the reference model, so they have not been seen to fail on the faults they were made from.
- The host link counterexamples have no scenario, because the scenario format has no host link commands.
- The round-trip assumption behind the pipeline's environment rule is not checked by any model.
- Every model explores bounded runs only: 2 losses, 1 duplicate and 1 link loss in the transport model, 2 CRC errors and 1 retrain in the host link model. Time in the transport model passes only while the network is empty.
