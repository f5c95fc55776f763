# Release 1.2 run

`make release` on a clean clone of 47b0273, with an empty `build` folder, on this 15-core machine with a `.ci/run` and other simulations beside it for part of the time: 55 min 50 s of wall time.
It ran synthesis of both images, then place and route of both images at seeds 1 to 4 (eight runs side by side, each stopped after 45 minutes), `coverage-top`, `release-netlist` and `release-rate` side by side, then the judgement, bitstreams and pictures.
Both images are placed with the frozen shell of `constraints/shell_placement.csv` (SHA-256 d8ebe4fe…, from the compute image with a free shell, seed 2 at 489eec9, `runs/pnr_shell_1_2.md`) and `--placer static --router router2 --tmg-ripup`; no allow-fail or allow-unconstrained option is used.
The committed seeds are 2 (compute) and 1 (service).
The RTL is that of the defect mends of `runs/pin_defects_1_2.md`.

    release-synth 0
    coverage-top 0
    release-netlist 0
    release-pnr 0
    release-rate 0
    release-judgement 0
    release-bitstream 0
    release-pictures 0

    compute: PASS, committed seed 2 meets, seeds meeting every check: 1 2 3, shell cells on the seeds routed in both images: same
    service: PASS, committed seed 1 meets, seeds meeting every check: 1 3, shell cells on the seeds routed in both images: same

The judgement passed for both images, and `ecppack` packed the five runs that meet it (compute seeds 1, 2 and 3, service seeds 1 and 3).

## Place and route

| Image, seed | Route | `clk_engine` (50) | `clk_memory` (125) | Other clocks | Hold | Crossings |
|---|---|---|---|---|---|---|
| compute 1 | routed in 698 s | 54.1 | 127.1 | met | met | 33 of 33 |
| compute 2 (committed) | routed in 769 s | 50.4 | 130.3 | met | met | 33 of 33 |
| compute 3 | routed in 748 s | 50.7 | 134.0 | met | met | 33 of 33 |
| compute 4 | stopped at 45 min, router2 at 2,323 overused wires (iteration 335, rising) | | | | | |
| service 1 (committed) | routed in 572 s | 60.2 | 139.2 | met | met | 33 of 33 |
| service 2 | routed in 583 s | 59.6 | 124.6 (missed) | met | met | 33 of 33 |
| service 3 | routed in 600 s | 56.9 | 136.5 | met | met | 33 of 33 |
| service 4 | routed in 579 s | 59.7 | 124.4 (missed) | met | met | 33 of 33 |

The other clocks of every routed run: capture clocks 346 to 602 MHz (125), `rgmii_rx_clock` 151.5 to 171.1 MHz (125), link receive and local clocks 84.8 to 112.0 MHz (75), reference clock 133.3 to 150.2 MHz (25).
No routed run's post-route report carries a hold line, and every one is whole (`scripts/check_timing.py`).

The two `clk_memory` misses lie in SDRAM channel B's scheduler, between locked shell cells, so only their routing differs from the other runs:

    service 2: shell.memory_b.scheduler.next_write -> write_buffer.storage.write_enable carry -> scheduler.next_write: 8.02 ns, 1.83 ns logic, 6.19 ns routing
    service 4: shell.memory_b.scheduler.next_bank -> event_read -> scheduler.command: 8.04 ns, 1.71 ns logic, 6.33 ns routing

The worst `clk_engine` path of the committed compute seed (19.8 ns) runs from the queue-pair engine's send-state RAM through three LUTs of the work address to a work-memory RAM address pin, 8.6 ns of it on the last net.
Compute seed 4 diverged as in the trials: overuse fell to 28 wires at iteration 65 and rose while timing-driven rip-up tore up failing nets.

## Frozen shell

    seed 1 shell: shell cells: 36630 at the same site, 0 moved, 0 and 0 in one image only
    seed 2 shell: shell cells: 36630 at the same site, 0 moved, 0 and 0 in one image only
    seed 3 shell: shell cells: 36630 at the same site, 0 moved, 0 and 0 in one image only

Seed 4 was not compared, because the compute run did not finish.

## Other release steps

| Step | Result |
|---|---|
| `coverage-top` | 1,776 of 1,920 line points, 92.5% (both images merged) |
| `release-netlist` | netlist `main` 100 passed, 0 failed and four-state 73 passed, 0 failed, in both images |
| `release-rate`, compute | deposits 2.207 and 2.210 Gb/s, send reads 2.205 and 2.213 Gb/s, copies 0.441 and 0.442 Gb/s, host line 59.9 and 60.0% host to chip and 33.7 and 33.6% chip to host per entry (61% and 35%), worst-case match 536 cycles; 0 targets missed in both runs |
| `release-rate`, service | deposits 2.207 and 2.210 Gb/s, send reads 2.210 and 2.217 Gb/s, copies 0.441 and 0.442 Gb/s, host line 60.1 and 59.9% and 33.4 and 33.6%, worst-case match 535 cycles; 0 targets missed in both runs |
| SDRAM channels, per node | bounce writes 0.106 to 0.113 Gb/s on each channel; each channel written at 1.47 to 1.50 Gb/s and read at 1.34 to 1.36 Gb/s; 0 violations |

## Pictures

`runs/pictures/compute_47b0273_seed2.png` and `runs/pictures/service_47b0273_seed1.png`, drawn by `scripts/placement_png.py` from the routes of the committed seeds.
