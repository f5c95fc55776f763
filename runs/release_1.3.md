# Release 1.3 run

`make release` on a clean clone of 66c4487, with an empty `build` folder, on this 15-core machine with a `.ci/run` beside it during the simulation steps: 61 min 45 s of wall time.
It ran synthesis of both images, then place and route of both images at seeds 1 to 4 (eight runs side by side, each stopped after 45 minutes), `coverage-top`, `release-netlist` and `release-rate` side by side, then the judgement, bitstreams and pictures.
Both images are placed with the frozen shell of `constraints/shell_placement.csv` (SHA-256 413094d4…, from the compute image with a free shell, seed 2 on the netlist of 40afe81, `runs/pnr_shell_1_3.md`) and `--placer static --router router2 --tmg-ripup`; no allow-fail or allow-unconstrained option is used.
The committed seeds are 2 (compute) and 2 (service).
The RTL is that of the in-step host reset (review row R90, `runs/reset_crossings.md`).
No ECO was made, so no ECO scripts or patches exist.

    release-synth 0
    release-pnr 0
    coverage-top 0
    release-netlist 0
    release-rate 0
    release-judgement 0
    release-bitstream 0
    release-pictures 0

    compute: PASS, committed seed 2 meets, seeds meeting every check: 1 2 3 4, shell cells on the seeds routed in both images: same
    service: PASS, committed seed 2 meets, seeds meeting every check: 1 2 3 4, shell cells on the seeds routed in both images: same

The judgement passed for both images on every seed, and `ecppack` packed all eight runs.

## Place and route

| Image, seed | Route | `clk_engine` (50) | `clk_memory` (125) | Other clocks | Hold | Crossings |
|---|---|---|---|---|---|---|
| compute 1 | routed in 714 s | 50.1 | 134.5 | met | met | 33 of 33 |
| compute 2 (committed) | routed in 720 s | 57.0 | 134.9 | met | met | 33 of 33 |
| compute 3 | routed in 663 s | 58.1 | 134.3 | met | met | 33 of 33 |
| compute 4 | routed in 668 s | 57.6 | 129.1 | met | met | 33 of 33 |
| service 1 | routed in 658 s | 61.3 | 127.7 | met | met | 33 of 33 |
| service 2 (committed) | routed in 593 s | 57.3 | 141.9 | met | met | 33 of 33 |
| service 3 | routed in 683 s | 57.8 | 131.7 | met | met | 33 of 33 |
| service 4 | routed in 579 s | 57.9 | 136.4 | met | met | 33 of 33 |

The other clocks of every run: capture clocks 320.9 to 618.0 MHz (125), `rgmii_rx_clock` 152.0 to 176.6 MHz (125), link receive and local clocks 92.9 to 111.2 MHz (75), reference clock 132.3 to 153.3 MHz (25).
No post-route report carries a hold line, and every one is whole (`scripts/check_timing.py`).
Compute seeds 1 and 2 and service seeds 1 and 2 gave the same figures as the trial runs of the same placement, because the runs are deterministic for one netlist and placement.

Compute seed 1 meets `clk_engine` by 0.12 MHz.
The worst `clk_engine` path of the committed compute seed (17.5 ns, 15.4 ns of it routing) runs from the receive channel 0 writer's outstanding count through the deposit buffer's read data of both receive channels back to the writer, with 4.2 ns on one net across the die:

    engine.receive[0].channel.writer.outstanding_next ... -> engine.receive[0].channel.deposits.memory.0.37_DO (80,72) -> (54,30) 4.17 ns
    ... -> engine.receive[0].channel.deposits.read_ready (80,33) -> (79,73) 3.27 ns -> writer DI, 17.54 ns

## Frozen shell

    seed 1 shell: shell cells: 36705 at the same site, 0 moved, 0 and 0 in one image only
    seed 2 shell: shell cells: 36705 at the same site, 0 moved, 0 and 0 in one image only
    seed 3 shell: shell cells: 36705 at the same site, 0 moved, 0 and 0 in one image only
    seed 4 shell: shell cells: 36705 at the same site, 0 moved, 0 and 0 in one image only

## Other release steps

| Step | Result |
|---|---|
| `coverage-top` | 1,779 of 1,923 line points, 92.5% (both images merged) |
| `release-netlist` | netlist `main` 100 passed, 0 failed and four-state 73 passed, 0 failed, in both images |
| `release-rate`, compute | deposits 2.207 and 2.210 Gb/s, send reads 2.205 and 2.213 Gb/s, copies 0.441 and 0.442 Gb/s, host line 59.9 and 60.0% host to chip and 33.7 and 33.6% chip to host per entry (61% and 35%), worst-case match 536 cycles; 0 targets missed in both runs |
| `release-rate`, service | deposits 2.207 and 2.210 Gb/s, send reads 2.210 and 2.217 Gb/s, copies 0.441 and 0.442 Gb/s, host line 60.1 and 59.9% and 33.4 and 33.6%, worst-case match 535 cycles; 0 targets missed in both runs |
| SDRAM channels, per node | bounce writes 0.106 to 0.113 Gb/s on each channel; each channel written at 1.47 to 1.50 Gb/s and read at 1.34 to 1.36 Gb/s; efficiency while busy 79.2 to 82.3% (67.4%) |

The rate figures equal those of release 1.2, because the mend changes no path of the rate run.

## Before and after

| | Release 1.2 (47b0273) | Release 1.3 (66c4487) |
|---|---|---|
| Compute seeds routed and meeting | 1, 2, 3 (seed 4 diverged) | 1, 2, 3, 4 |
| Service seeds meeting | 1, 3 (seeds 2 and 4 missed `clk_memory` at 124.6 and 124.4 MHz) | 1, 2, 3, 4 |
| Committed seeds, `clk_engine` and `clk_memory` | compute 2: 50.4 and 130.3 MHz; service 1: 60.2 and 139.2 MHz | compute 2: 57.0 and 134.9 MHz; service 2: 57.3 and 141.9 MHz |
| Shell cells on the same site | 36,630 of 36,630 on seeds 1 to 3 | 36,705 of 36,705 on seeds 1 to 4 |
| Unguarded host-reset crossings | 115 (netlist of 0976610) | 0 |

## Not run

- The long two-node cases other than `host_reset_access`, `resets`, `reset_edges` and `reset_traffic` (`runs/top_cases.md`), the planted faults of the long cases and the out-of-context runs.
- A second release run to show that the compute image now routes on every seed for reasons other than this netlist and placement.

## Pictures

`runs/pictures/compute_66c4487_seed2.png` and `runs/pictures/service_66c4487_seed2.png`, drawn by `scripts/placement_png.py` from the routes of the committed seeds, and copied to `doc/pictures` for the specification.
