# Matcher out-of-context timing

We synthesize `tag_matcher` alone with `make ooc-matcher VARIANT=compute|service` and place and route it with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --router router2 --freq 50 --seed 1`, or another seed with `MATCHER_SEED=N`.
The target is 67 MHz, a third above the 50 MHz engine clock, and the make target fails below it.
After the change to the waiting-head order, both images meet it on seeds 1 and 2, and the compute image misses it on seed 3.

## Cause

The first routed run of the compute image closed at 60 MHz.
Its worst path left an unexpected-bank entry RAM, whose output has no register, went through the post walker's key compare and ended at the enable of 48 probe flops:

```
Info:   clk-to-q  4.85  4.85 Source g_unexpected[0].u_bank.entry_ram.0.2.DOA7
Info:      setup  0.00  16.67 Source g_unexpected[0].u_bank.probe_stamp_TRELLIS_FF_Q_30.CE
Info: 6.47 ns logic, 10.20 ns routing
```

Every later worst path was mostly routing across the die.
In turn they ran from the key compare into the walker state, from the sequencer's state decode into the RAM ports of every bank, from a bank's bin RAM through a multiplexer placed 42 columns away into its key RAM, from a single shared copy of the walk key into the compares of all banks (yosys had merged the per-bank copies), and from the arrival key through the four log compares into the sequencer's target registers.

## Fix

We pipelined at each cause:

- A walker registers each entry it reads and judges it in the next cycle, while the read of its successor is already issued. That read is dropped when the entry ends the bin.
- Every bank registers the sequencer's write ports and read addresses and keeps its own copy of the walk key, stamp and bins (the copy block carries the keep attribute) and of the sequencer's claim on its tables.
- A commit holds only the walker of the bank that it reads and writes, for its length and one more cycle while its last writes land.
- The descriptors of all posted banks share one RAM, which removed their 8-way read multiplexer. Before that the compute image did not finish routing.
- The posted tail read is issued from the tail register a cycle after the bin word.
- A logged append is compared with the walking key as it is logged, and the waiting-head compare is registered a cycle early.

In our own sanity run an arrival hit now takes 25 cycles from the header being offered to its result and the 512-entry colliding walk 536 cycles, against 19 and 530 before.

## Results

| Version | Compute, seed 1 | Service, seed 1 |
|---|---|---|
| compare gating the probe enables | 59.98 MHz | not run |
| compare out of the read-address path | 64.00 MHz | 63.88 MHz |
| entries judged a cycle late, write ports registered | 54.84 MHz | 65.54 MHz |
| addresses from the step register, claim copied in every bank | stopped after 212 router iterations, 65 wires overused | 69.33 MHz |
| walk copies in every bank (merged by yosys, as it turned out) | stopped after 123 iterations, 382 wires overused | 78.96 MHz |
| shared descriptor RAM | stopped after 165 iterations, 71 wires overused | 65.09 MHz |
| sequencer read addresses registered in the banks | 72.46 MHz | 71.91 MHz |
| commit holds one bank | 68.86 MHz (seed 3 66.92 MHz) | 71.44 MHz |
| tail read from the register | 69.67 MHz (seed 2 68.73, seed 3 63.53 MHz) | 75.37 MHz |
| walk copies kept apart | 75.46 MHz (seed 3 72.65 MHz) | 67.75 MHz |
| log compares at logging (committed) | 74.81 MHz | 75.19 MHz |

The committed version on three seeds:

| Image | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | Flip-flops | DP16KD | Seed 1 run time |
|---|---|---|---|---|---|---|---|---|
| compute | 74.81 MHz | 68.58 MHz | 75.96 MHz | 6,356 | 837 | 7,420 | 78 | 6 min 48 s |
| service | 75.19 MHz | 69.52 MHz | 67.95 MHz | 4,933 | 549 | 5,333 | 54 | 3 min 50 s |

In both images the worst path on seed 1 is now the post walker's one-cycle pointer loop, from an unexpected entry RAM output to the address of the same bank's entry RAM:

```
Info:   clk-to-q  5.05  5.05 Source g_unexpected[2].u_bank.entry_ram.0.0.DOB14
Info:      setup  0.19  13.37 Source g_unexpected[2].u_bank.entry_ram.0.4.ADB10
Info: 5.88 ns logic, 7.49 ns routing
Info: Max frequency for clock 'clk': 74.81 MHz (PASS at 50.00 MHz)
```

## Waiting-head order

We reran both images after two changes to the waiting heads.
The older head is now walked first when both are due, and a head that starts to wait in the cycle in which a slot is freed is marked for a re-walk.
Both changes add a select and a term to the two re-walk flags, and neither appears on a worst path.

| Version | Compute, seed 1 | Compute, seed 2 | Compute, seed 3 | Service, seed 1 | Service, seed 2 | Service, seed 3 |
|---|---|---|---|---|---|---|
| log compares at logging | 74.81 MHz | 68.58 MHz | 75.96 MHz | 75.19 MHz | 69.52 MHz | 67.95 MHz |
| older head first (0068133) | 77.49 MHz | not run | not run | not run | not run | not run |
| and the wake-up in the cycle of a free (fc42fce, committed) | 69.60 MHz | 75.07 MHz | **66.27 MHz** | 83.56 MHz | 83.05 MHz | 75.23 MHz |

| Image | LUT4 | CCU2C | Flip-flops | DP16KD | Seed 1 run time, synthesis included |
|---|---|---|---|---|---|
| compute | 6,209 | 837 | 7,420 | 78 | 3 min 37 s |
| service | 4,895 | 549 | 5,333 | 54 | 2 min 32 s |

The seed 1 worst path of the compute image is still the post walker's pointer loop:

```
Info:   clk-to-q  5.05  5.05 Source g_unexpected[2].u_bank.entry_ram.0.0.DOB17
Info:      setup  0.19  14.37 Source g_unexpected[2].u_bank.entry_ram.0.1.ADB13
Info: 5.88 ns logic, 8.49 ns routing
```

On seed 3 the compute image closes at 66.27 MHz, 1.1% under the target, and `make ooc-matcher` fails.
Its worst path runs from a posted bank's candidate stamp to the stamp register of the oldest-candidate tree and is almost all routing:

```
Info:   clk-to-q  0.46  0.46 Source g_posted[3].u_bank.candidate_stamp_TRELLIS_FF_Q_20.Q
Info:      setup  0.00  15.09 Source u_posted_oldest.stamp_TRELLIS_FF_Q_187.DI
Info: 2.48 ns logic, 12.61 ns routing
```

Neither change touches that path, and the same seed gave 75.96 MHz before, so we take it for placement spread, which we have not checked further.
It stays listed as a miss until that path is fixed, for example by registering the candidate stamps once more near the tree.

## Not checked

- Before the waiting-head change, the lowest of the six figures (service, seed 3) was 1.4% above the target. After it, the compute image misses the target on seed 3, and seed 4 was not run.
- The runs are out of context, so the paths to and from the rest of the engine and the placement next to the frozen shell are not covered.
- The per-bank copies rely on the keep attribute surviving the engine flow's synthesis, which we checked only in this target.
- The routing runs marked stopped were ended by us once the next change was ready, not by the router.
- The first run used router1 and was stopped during routing, so its placement estimate (41 MHz) is the only figure from it.
