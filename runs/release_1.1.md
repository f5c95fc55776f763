# Release 1.1 run

`make release` on a clean clone of 7948252, with an empty `build` folder, on this 15-core machine with other simulations beside it: 62 min 24 s of wall time.
It ran synthesis of both images, then place and route of both images at seeds 1 to 4 (eight runs side by side, each stopped after 45 minutes), `coverage-top`, `release-netlist` and `release-rate` side by side, then the judgement, bitstreams and pictures.
Both images are placed with the frozen shell of `constraints/shell_placement.csv` (SHA-256 2bd6bd48…, from the compute image with a free shell, seed 4 at e2ca1f9) and `--placer static --router router2 --tmg-ripup`; no allow-fail or allow-unconstrained option is used.
The committed seeds are 4 (compute) and 1 (service).

    release-synth 0
    coverage-top 0
    release-netlist 0
    release-pnr 0
    release-rate 0
    release-judgement 0
    release-bitstream 0
    release-pictures 0

    compute: PASS, committed seed 4 meets, seeds meeting every check: 3 4, shell cells on the seeds routed in both images: same
    service: PASS, committed seed 1 meets, seeds meeting every check: 1 2 4, shell cells on the seeds routed in both images: same

The judgement passed for both images, and `ecppack` packed the six runs that meet it (compute seeds 3 and 4, service seeds 1, 2 and 4).
The committed seed of the compute image was changed from 1 to 4 in 7948252, after seed 1 had diverged in router2 in the trials of `runs/pnr_shell_1_1.md`; seed 4 is the seed of the route that the shell placement came from.

## Place and route

| Image, seed | Route | `clk_engine` (50) | `clk_memory` (125) | Other clocks | Hold | Crossings |
|---|---|---|---|---|---|---|
| compute 1 | stopped at 45 min, router2 at 3,083 overused wires (iteration 311, rising) | | | | | |
| compute 2 | stopped at 45 min, 3,559 overused wires (iteration 147, rising) | | | | | |
| compute 3 | routed in 1,241 s | 51.5 | 137.4 | met | met | 33 of 33 |
| compute 4 (committed) | routed in 938 s | 51.5 | 127.5 | met | met | 33 of 33 |
| service 1 (committed) | routed in 822 s | 57.3 | 137.1 | met | met | 33 of 33 |
| service 2 | routed in 793 s | 58.3 | 134.2 | met | met | 33 of 33 |
| service 3 | routed in 765 s | 58.5 | 137.2 | met | met | 32 of 33 |
| service 4 | routed in 766 s | 56.2 | 139.4 | met | met | 33 of 33 |

The other clocks of every routed run: capture clocks 346 to 608 MHz (125), `rgmii_rx_clock` 159.5 to 177.0 MHz (125), link receive and local clocks 81.8 to 117.4 MHz (75), reference clock 133.2 to 153.8 MHz (25).
No routed run's post-route report carries a hold line, and every one is whole (`scripts/check_timing.py`).

    FAIL negedge shell.clk_memory -> posedge shell.clk_capture[0]: 5.16 ns, bound 5.03 ns (SDRAM write data ...)   service 3

That transfer took 3.95 to 4.16 ns on channel A and 3.49 to 4.12 ns on channel B in every other run; it runs between two locked shell cells, so only its routing differs.
The host port's receive chip-reset crossing, which failed three routes of release 1.0 at 9.95 to 14.23 ns, took 1.17 to 1.27 ns against 8.00 ns in every run, and the SDRAM read data 2.21 to 3.81 ns against 6.37 ns.

Compute seeds 1 and 2 diverged in router2 as in the trials of `runs/pnr_shell_1_1.md`: overuse fell to tens of wires and rose again while timing-driven rip-up tore up 882 to 1,254 failing nets per iteration.

## Frozen shell

    seed 3: shell cells: 36427 at the same site, 0 moved, 0 and 0 in one image only
    seed 4: shell cells: 36427 at the same site, 0 moved, 0 and 0 in one image only

The compute route of seed 4 also matches the service routes of seeds 1 and 2 cell for cell (36,427 of 36,427, compared by hand with `scripts/compare_shell.py`).

## Other release steps

| Step | Result |
|---|---|
| `coverage-top` | 1,769 of 1,912 line points, 92.5% (both images merged) |
| `release-netlist` | netlist `main` 100 passed, 0 failed and four-state 73 passed, 0 failed, in both images |
| `release-rate`, compute | deposits 2.207 and 2.210 Gb/s, send reads 2.205 and 2.213 Gb/s, copies 0.441 and 0.442 Gb/s, host line 59.9 and 60.0% host to chip and 33.7 and 33.6% chip to host per entry (61% and 35%), worst-case match 536 cycles; 0 targets missed in both runs |
| `release-rate`, service | deposits 2.207 and 2.210 Gb/s, send reads 2.210 and 2.217 Gb/s, copies 0.441 and 0.442 Gb/s, host line 60.1 and 59.9% and 33.4 and 33.6%, worst-case match 535 cycles; 0 targets missed in both runs |
| SDRAM channels, per node | bounce writes 0.106 to 0.112 Gb/s on channel A and 0.111 to 0.113 Gb/s on channel B; each channel written at 1.47 to 1.50 Gb/s and read at 1.34 to 1.36 Gb/s |

## Pictures

`runs/pictures/compute_7948252_seed4.png` and `runs/pictures/service_7948252_seed1.png`, drawn by `scripts/placement_png.py` from the routes of the committed seeds.
