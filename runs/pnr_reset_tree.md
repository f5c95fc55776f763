# Reset tree: place and route at 8c3df36 and d111257

We placed and routed the images from clean clones with `make pnr VARIANT=compute|service SEED=1` (`--placer static --router router2`).
8c3df36 holds the SDRAM part of the reset tree and d111257 adds the engine part.
Only the service image at d111257 routed. The other figures are nextpnr's estimates after placement.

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
| d111257 | service | routed, no overused wire from iteration 69, router2 294 s after 516 s of placement |

a44b95e is the parent of 8c3df36 and has no part of the reset tree, so the service image no longer routes even without it.
The compute image did not route at 1b16400 either, where it diverged from 846 overused wires.
We did not run the compute image at d111257, because two runs were the limit and the service image and the baseline came first.

## Timing

The routed service image, before and after, in MHz:

| Clock | Target | 1b16400 service | d111257 service |
|---|---|---|---|
| `clk_engine` | 50 | 47.9 | 49.9 |
| `clk_memory` | 125 | 58.0 | 88.4 |
| `clk_capture[0]` | 125 | 99.3 | 196.4 |
| `clk_capture[1]` | 125 | 131.7 | 368.5 |
| `rgmii_rx_clock` | 125 | 133.0 | 130.8 |
| link 0 receive / local | 75 | 104.6 / 120.8 | 105.3 / 105.7 |
| link 1 receive / local | 75 | 105.2 / 101.7 | 104.7 / 97.6 |

`scripts/check_timing.py` reports 8 passed and 3 failed at d111257 (`clk_engine`, `clk_memory` and the `ERROR:` lines of the log).
No reset net limits a clock any more.
`clk_engine` now ends in link port 1's link layer, through the send table and the send data adder, and `clk_memory` in channel A's crossing FIFO, where the channel's own reset enters the FIFO state logic from 5.47 ns away:

```
Info:   clk-to-q  0.46  0.46 Source shell.memory_a.acknowledge_fifo.write_reset_TRELLIS_FF_Q.Q
Info:    routing  5.47  5.93 Net shell.memory_a.channel_reset_memory (94,33) -> (51,6)
...
Info:      setup  0.00 11.31 Source shell.memory_a.write_request_fifo.advance_LUT4_Z_B_TRELLIS_FF_Q.CE
Info: 1.50 ns logic, 9.81 ns routing
```

Channel A's logic spreads along the whole top edge, so one synchronizer per channel is still too far from part of it.

Estimates after placement, in MHz, for the runs that did not route:

| Clock | Target | a44b95e service | 8c3df36 service | 1b16400 compute | 8c3df36 compute |
|---|---|---|---|---|---|
| `clk_engine` | 50 | 44.8 | 50.6 | 48.0 | 47.9 |
| `clk_memory` | 125 | 69.0 | 79.5 | 83.7 | 70.0 |
| `clk_capture[0]` | 125 | 84.9 | 142.4 | 89.8 | 143.9 |
| `clk_capture[1]` | 125 | 85.4 | 155.0 | 98.6 | 131.8 |

## Crossings

The reset requests now cross the die before their synchronizers instead of after them.
`scripts/check_crossings.py` passes 38 pairs and fails 3 at d111257:

```
FAIL async -> posedge shell.clk_capture[1]: 10.87 ns, bound 8.00 ns (reset or input pin into a synchronizer)
FAIL async -> posedge shell.clk_memory: 8.66 ns, bound 8.00 ns (reset or input pin into a synchronizer)
FAIL negedge shell.clk_memory -> posedge shell.clk_capture[0]: 5.65 ns, bound 5.03 ns (SDRAM write data ...)
```

The first two end in the first flop of a `reset_sync`. We left the table unchanged.
The third was 5.81 ns at 1b16400. One release flop drives the tristate registers of all 32 DQ pins of channel A, which spread along the whole top edge.

## Not checked or still failing

- The compute image has no routed result, and its picture was not drawn. `scripts/placement_png.py` reads the routed netlist, so only `runs/pictures/service_seed1.png` exists.
- The checks fail on the unrouted runs with `missing report.json` and `not a finished route`.
- The routed log of d111257 has no hold-violation line, which `scripts/check_timing.py` looks for.
- The top-level CI case passed at d111257 (224 passed, 0 failed). At 8c3df36 it failed one check (`node B: register 0x1034 reads 0`, the CRC error count), and it failed the same way at a44b95e.
