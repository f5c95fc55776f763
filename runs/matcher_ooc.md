# Matcher out-of-context timing

We synthesize `tag_matcher` alone with `make ooc-matcher VARIANT=compute|service` and place and route it with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --router router2 --freq 50 --seed 1`.
The target is 67 MHz, a third above the 50 MHz engine clock, and the target fails below it.
Both images now meet it on seed 1.

## Cause

The first routed run of the compute image closed at 60 MHz.
Its worst path left an unexpected-bank entry RAM, whose output has no register, went through the post walker's key compare and ended at the enable of 48 probe flops:

```
Info:   clk-to-q  4.85  4.85 Source g_unexpected[0].u_bank.entry_ram.0.2.DOA7
Info:      setup  0.00  16.67 Source g_unexpected[0].u_bank.probe_stamp_TRELLIS_FF_Q_30.CE
Info: 6.47 ns logic, 10.20 ns routing
```

Taking the compare out of the read-address path brought both images to 64 MHz.
The remaining paths were of two kinds, and both were mostly routing across the die:

- the key compare on the RAM output, feeding the walker state in the same cycle
- the sequencer's state decode and multiplexers, feeding the write and read ports of RAMs in every bank (13.7 ns of routing in a 15.7 ns path in the service image)

## Fix

We pipelined at both causes:

- A walker registers the entry it reads and judges it in the next cycle, while the read of its successor is already issued. That read is dropped when the entry ends the bin, so a bin with entries costs one cycle more.
- Every bank registers the sequencer's write ports and read addresses, keeps its own copy of the walk key, stamp and bins, and keeps its own copy of the sequencer's claim on the tables, which is registered a cycle ahead.
- The walkers are held for the cycle in which the last writes of a commit land, because the writes are now a cycle late.
- The descriptors of all posted banks share one RAM, which removes their 8-way read multiplexer. Before that change the compute image did not finish routing.

An arrival hit now takes 24 cycles from the header being offered to its result in our own sanity run, and the 512-entry colliding walk 535 cycles, against 19 and 530 before.

## Results

| Version | Compute | Service |
|---|---|---|
| compare gating the probe enables | 59.98 MHz | not run |
| compare out of the read-address path | 64.00 MHz | 63.88 MHz |
| entries judged a cycle late, write ports registered, addresses still from the next state | 54.84 MHz | 65.54 MHz |
| addresses from the step register, claim copied in every bank | stopped after 212 router iterations with 65 overused wires | 69.33 MHz |
| walk copies in every bank | stopped after 123 iterations with 382 overused wires | 78.96 MHz |
| shared descriptor RAM | stopped after 165 iterations with 71 overused wires | 65.09 MHz |
| sequencer read addresses registered in the banks (committed) | 72.46 MHz | 71.91 MHz |

The committed version uses:

| Image | LUT4 | CCU2C | Flip-flops | DP16KD | Route time |
|---|---|---|---|---|---|
| compute | 6,624 | 837 | 6,592 | 78 | 4 min 7 s |
| service | 5,322 | 549 | 5,021 | 54 | 2 min 59 s |

The compute image's worst path is now the walker's one-cycle pointer loop, from a key RAM output to the address of the same RAM:

```
Info:   clk-to-q  4.85  4.85 Source g_posted[0].u_bank.key_ram.0.0.DOA8
Info:      setup  0.19  13.80 Source g_posted[0].u_bank.key_ram.0.0.ADB13
Info: 5.46 ns logic, 8.34 ns routing
Info: Max frequency for clock 'clk': 72.46 MHz (PASS at 50.00 MHz)
```

The service image's worst path runs from the claim flop of a posted bank to a registered bin write in an unexpected bank:

```
Info:   clk-to-q  0.46  0.46 Source g_posted[0].u_bank.sequencer_claim_LUT4_Z_D_LUT4_D_C_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_CE.Q
Info:      setup  0.00  13.91 Source g_unexpected[3].u_bank.bin_write_data_q_TRELLIS_FF_Q_8.DI
Info: 2.09 ns logic, 11.82 ns routing
Info: Max frequency for clock 'clk': 71.91 MHz (PASS at 50.00 MHz)
```

## Not checked

- Only seed 1 was run, and the margin is 8% (compute) and 7% (service).
- The runs are out of context, so the paths to and from the engine and the placement next to the frozen shell are not covered.
- The routing runs marked stopped were ended by us once the next change was ready, not by the router.
- The first run used router1 and was stopped during routing, so its placement estimate (41 MHz) is the only figure from it.
