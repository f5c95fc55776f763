# Reset tree: place and route at 8c3df36 and d111257

We placed and routed the images from clean clones with `make pnr VARIANT=compute|service SEED=1` (`--placer static --router router2`).
8c3df36 holds the SDRAM part of the reset tree and d111257 adds the engine part.
No run of either commit finished routing, so the figures below are nextpnr's estimates after placement, and the only routed figures are those of the service image at 1b16400.

## Cause

At 1b16400 each failing path of the routed service image started at a central reset synchronizer and crossed the die on a net with hundreds of loads:

```
clk_memory:     shell.clocks.memory_reset_sync.reset_out -> Net shell.reset_memory (30,44) -> (54,73) 16.42 ns -> shell.memory_b.registers ... LSR
clk_capture[0]: shell.memory_a.capture_reset.reset_out   -> Net shell.memory_a.reset_capture (21,52) -> (114,0) 9.51 ns -> shell.memory_a.pins.dq_bit[29].dq_buffer$IOL.LSR
clk_engine:     shell.reset_engine_TRELLIS_FF_Q.Q -> Net register_busy (20,54) -> (92,59) 11.81 ns -> 3 LUTs in engine.receive[0].channel -> writer.data_pair ... CE
```

nextpnr times a path into LSR like a data path, so the release of such a net limits its clock.
The same net also made `clk_memory` to `clk_engine` fail its crossing bound (9.62 ns against 8.00 ns), through the `memory_in_reset` synchronizer of channel B.

## Fix

- Each SDRAM controller passes `reset_engine`, `chip_reset_engine`, `reset_memory` and `chip_reset_memory` through a `reset_sync` of its own (8c3df36). The controllers are kept modules, so synthesis keeps the copies apart, and the central nets now drive a few flops each.
- The command, address and DQ I/O registers have no reset, and `reset_capture` drives only the four DQM registers of its channel. The reasons are in `sdram_pins.sv` and in the shell section of the specification.
- The engine synchronizes `reset_engine` once more inside `engine_top` (d111257). We meant to give every engine unit its own pair, but the engine is flattened, and a small yosys test showed four `reset_sync` instances on one clock and one input coming out as a single pair of flops. The engine therefore has one local pair, which the placer can put among its loads.

## Routing

| Commit | Image | Router2 outcome |
|---|---|---|
| 8c3df36 | compute | fewest overused wires 1 at iteration 127, then diverged to 1,241 at iteration 386, stopped after 28 minutes of routing |
| 8c3df36 | service | fewest 771 at iteration 22, then 2,157 at iteration 44, stopped |
| a44b95e | service | fewest 308 at iteration 27, then 815 at iteration 49, stopped |
| d111257 | service | still routing when this record was written |

a44b95e is the parent of 8c3df36 and has no part of the reset tree, so the service image no longer routes even without it.
The compute image did not route at 1b16400 either, where it diverged from 846 overused wires.
We did not run the compute image at d111257, because two runs were the limit and the service image and the baseline came first.

## Timing

Estimates after placement, in MHz.
The first column is the routed result of 1b16400 for reference.

| Clock | Target | 1b16400 service, routed | a44b95e service | 8c3df36 service | d111257 service | 1b16400 compute | 8c3df36 compute |
|---|---|---|---|---|---|---|---|
| `clk_engine` | 50 | 47.9 | 44.8 | 50.6 | 48.5 | 48.0 | 47.9 |
| `clk_memory` | 125 | 58.0 | 69.0 | 79.5 | 71.8 | 83.7 | 70.0 |
| `clk_capture[0]` | 125 | 99.3 | 84.9 | 142.4 | 120.5 | 89.8 | 143.9 |
| `clk_capture[1]` | 125 | 131.7 | 85.4 | 155.0 | 256.6 | 98.6 | 131.8 |
| `rgmii_rx_clock` | 125 | 133.0 | 156.3 | 146.5 | 137.9 | 171.5 | 169.4 |
| link 0 receive / local | 75 | 104.6 / 120.8 | 136.4 / 139.9 | 114.3 / 114.0 | 133.8 / 121.3 | 134.0 / 120.8 | 130.2 / 129.2 |
| link 1 receive / local | 75 | 105.2 / 101.7 | 122.0 / 121.3 | 135.2 / 122.4 | 121.1 / 89.6 | 123.4 / 116.4 | 124.4 / 110.9 |

The capture clocks gain most, because the DQ I/O cells lost their reset net.
`clk_memory` stays far below target in every estimate, and without a routed report we cannot name the path that limits it.
nextpnr prints no critical path before routing.

The reset requests now cross the die before their synchronizers instead of after them.
The estimates for the service image at d111257 against a44b95e:

```
d111257  Max delay <async>                    -> posedge shell.clk_capture[1] : 15.40 ns
d111257  Max delay <async>                    -> posedge shell.clk_memory     : 12.77 ns
d111257  Max delay posedge clk_reference      -> posedge shell.clk_capture[1] : 11.74 ns
a44b95e  Max delay <async>                    -> posedge shell.clk_capture[1] :  5.81 ns
a44b95e  Max delay <async>                    -> posedge shell.clk_memory     :  6.95 ns
```

These paths end in the first flop of a `reset_sync`, and the rows of `constraints/crossings.csv` for them allow 8.00 ns.
We left the table unchanged.

## Not checked or still failing

- `scripts/check_timing.py` and `scripts/check_crossings.py` fail on every run of these commits, with `missing report.json` and `not a finished route`.
- The placement pictures were not drawn, because `scripts/placement_png.py` reads the routed netlist.
- The write-data move of channel A (falling `clk_memory` to `clk_capture[0]`) is estimated at 7.37 ns against 5.03 ns. One release flop drives the tristate registers of all 32 DQ pins, which spread along the whole top edge.
- The top-level CI case failed one check (`node B: register 0x1034 reads 0`, the CRC error count) at 8c3df36 and in the same way at a44b95e.
