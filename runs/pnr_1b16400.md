# Both images at 1b16400: reset nets and routing congestion

We placed and routed both images from a clean clone of 1b16400 with `make pnr VARIANT=compute|service SEED=1` (`--placer static --router router2`).
The commit holds the falling-edge reset fix of the first record but not the later engine and matcher changes.

## Service image

The service image routed in 830 s after 373 s of placement, and it misses three clocks.

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| `clk_engine` | 50 | 47.9 |
| `clk_memory` | 125 | 58.0 |
| `clk_capture[0]` | 125 | 99.3 |
| `clk_capture[1]` | 125 | 131.7 |
| `rgmii_rx_clock` | 125 | 133.0 |
| link receive / local, port 0 | 75 / 75 | 104.6 / 120.8 |
| link receive / local, port 1 | 75 / 75 | 105.2 / 101.7 |

Utilization was 48,040 LUT4, 27,891 flip-flops, 937 LUT-RAM cells and 146 of 208 DP16KD.

Each failing path is a reset net that crosses the die from one central synchronizer:

```
clk_memory:  shell.reset_memory (30,44) -> (54,73) routing 16.42 ns -> shell.memory_b.registers ... LSR
clk_capture: shell.memory_a.reset_capture (21,52) -> (114,0) routing 9.51 ns -> shell.memory_a.pins.dq_bit[29].dq_buffer$IOL.LSR
clk_engine:  shell.reset_engine -> net register_busy (20,54) -> (92,59) routing 11.81 ns, then 3 LUTs in engine.receive[0].channel
             -> engine.receive[0].channel.writer.data_pair ... CE   20.89 ns, of which 19.80 ns routing
```

nextpnr times a path into a flop's LSR like a data path, so the release of a reset that spans the die limits the clock.
The fix gives every region its own reset synchronizer next to its loads and takes the reset off I/O registers that do not need it.
The SDRAM part is in 8c3df36 and the rest follows in `runs/pnr_reset_tree.md`.

`scripts/check_crossings.py` failed two clock pairs: `clk_memory` to `clk_engine` at 9.62 ns against 8.00 ns, and the channel A write-data move at 5.81 ns against 5.03 ns.

## Compute image

The compute image did not route.
Router2 reached 846 overused wires at iteration 59 and then diverged to 2,747 at iteration 73, when we stopped it.
A second run of the same placement with `--router2-heatmap` showed where the overuse sits, summed over 10 x 10 tile blocks at iteration 11:

```
      Y40  Y50  Y60  Y70  Y80
X40    26    6    0  112  475
X50    74   18    4  179  470
X60   204   52   14  373  614
X70   204   64    8  194  654
X80    94    6    0   52  331
X90    64    4    0   50  338
```

The DP16KD sites of the LFE5U-85F lie in four rows, at Y 22, 46, 70 and 82.
In the first routed compute run the matcher's 78 blocks sat 5 in row 22, 25 in row 46, 30 in row 70 and 18 in row 82, with row 46 full.
The overuse follows rows 46, 70 and 82, where the matcher's wide key, descriptor and pointer ports meet, and the lower-right rows carry nearly all of it.
Three more runs of the same netlist did not route either:

| Run | Outcome |
|---|---|
| `--placer static`, second run with `--router2-heatmap` | 1,180 overused wires at iteration 17, 2,508 at iteration 72, stopped |
| `--placer heap --placer-heap-beta 0.75`, to lower the logic density beside the rows | 1,103 at iteration 53, 2,567 at iteration 60, stopped |
| `--placer static` with a pre-place script that holds posted bank ``b`` of the matcher in block-RAM row ``b mod 4`` and the unexpected banks in the other rows | the static placer's strict legalisation had not finished after 20 minutes, stopped |

The compute image therefore has no routed result after the first record, and the routing congestion at the matcher's block-RAM rows stays open.
