# Release 1.0 run

`make release` on a clean clone of 2639deb, with an empty `build` folder, on this 15-core machine: 53 min 6 s of wall time.
It ran synthesis of both images, then place and route of both images at seeds 1 to 4 (eight runs side by side, each stopped after 45 minutes), `coverage-top`, `release-netlist` and `release-rate` side by side, then the timing, crossing and shell-placement judgements, the bitstreams and the pictures.
The flow places each image with the frozen shell of `constraints/shell_placement.csv` and `--placer static --router router2 --tmg-ripup`; no allow-fail or allow-unconstrained option is used.

    release-synth 0
    coverage-top 0
    release-netlist 0
    release-rate 0
    release-pnr 0
    release-timing 2
    release-shell 2
    release-bitstream 2
    release-pictures 2

The run as a whole fails, on place and route and on hold, as below.
After it, `make bitstream` was run by hand in the same folder for compute seed 4 and service seeds 1 and 4, because the release step stops on the missing compute seed 1; `ecppack` packed all three.

## Place and route

| Image, seed | Route | `clk_engine` (50) | `clk_memory` (125) | Other clocks | Crossings |
|---|---|---|---|---|---|
| compute 1 | stopped at 45 min, router2 at 6,447 overused wires (iteration 42, rising) | | | | |
| compute 2 | stopped, 5,431 overused (iteration 91, rising) | | | | |
| compute 3 | stopped, 7,222 overused (iteration 60, rising) | | | | |
| compute 4 | routed | 54.8 | 123.7 missed | met | 32 of 33 |
| service 1 (committed) | routed | 60.1 | 129.3 | met | 32 of 33 |
| service 2 | routed | 62.4 | 133.6 | met | 32 of 33 |
| service 3 | routed | 59.3 | 130.9 | met | 33 of 33 |
| service 4 | routed | 58.8 | 132.8 | met | 33 of 33 |

The other clocks of every routed run: capture clocks 273 to 729 MHz (125), `rgmii_rx_clock` 183.8 to 195.0 MHz (125), link receive and local clocks 100.4 to 118.7 MHz (75), reference clock 134.3 to 144.1 MHz (25).

    FAIL posedge clk_engine -> posedge rgmii_rx_clock: 13.19 ns, bound 8.00 ns (synchronizer)   compute 4
    FAIL posedge clk_engine -> posedge rgmii_rx_clock: 14.23 ns, bound 8.00 ns (synchronizer)   service 1
    FAIL posedge clk_engine -> posedge rgmii_rx_clock: 9.95 ns, bound 8.00 ns (synchronizer)    service 2

The failing crossing is the chip reset of the engine domain (`shell.chip_reset_engine`, locked at X94/Y72) into the host port's receive chip-reset synchronizer (locked at X19/Y78): one net across the die that routed in 6.0 ns in an earlier run of the same placement.
That synchronizer is the one reset synchronizer that still takes a synchronized reset of another domain rather than a request copy of the clock unit.

nextpnr 0.11 prints no hold analysis for the ECP5, so `scripts/check_timing.py` fails hold on every run ("hold not analysed").
Every run therefore fails the judgement, and the release's timing rule (committed seed and one more, every clock, hold too) is met by neither image.
Setup of every clock and every crossing bound is met by service seeds 3 and 4.

The compute image routed on one seed of four: with the frozen shell, router2 diverged on seeds 1 to 3.
Its `clk_memory` worst path (8.09 ns) is channel A's scheduler choice, through `next_match_LUT4_B_1`, which the shell placement holds at X43/Y4 while the rest of the path sits at X74 (2.28 ns of routing each way).
The wide channel A rectangle (X 20 to 106) let the free run spread the scheduler, and the frozen placement keeps that in both images; in the service runs the same path routed within the period.
In the earlier frozen runs without timing-driven rip-up, service seeds 1 to 3 missed `clk_memory` on channel A's core reset net (7.55 ns of routing between two locked flops).

## Frozen shell

    seed 4: shell cells: 35956 at the same site, 2 moved, 0 and 0 in one image only

The two moved cells are `shell.memory_a.pins.command_reset_TRELLIS_FF_Q` (moved in every run of both images) and `shell.link0.phy.transmit.lost_lock_TRELLIS_FF_Q` (moved in the service image), flops that the packer pairs with its constant cell through DI.
Seeds 1 to 3 had no compute route to compare.

## Other release steps

| Step | Result |
|---|---|
| `coverage-top` | 1,764 of 1,909 line points, 92.4% (both images merged) |
| `release-netlist` | netlist `main` 100 passed, 0 failed and four-state 73 passed, 0 failed, in both images |
| `release-rate`, compute | deposits 2.205 and 2.209 Gb/s, send reads 2.207 and 2.217 Gb/s, copies 0.441 and 0.441 Gb/s, worst-case match 536 cycles; 0 targets missed, 37 and 33 checks passed |
| `release-rate`, service | deposits 2.207 and 2.207 Gb/s, send reads 2.207 and 2.206 Gb/s, copies 0.441 and 0.441 Gb/s, worst-case match 535 cycles; 0 targets missed, 37 and 33 checks passed |

SDRAM I/O transfers in every routed run: falling `clk_memory` to the capture registers 3.22 to 3.88 ns (bound 5.03), capture registers to `clk_memory` 2.01 to 3.14 ns (bound 6.37).

`.ci/run` on a clean clone of e662260 (CI=true, empty HOME) passed 42 of 42 checks in 11 min 13 s; e662260 adds documents to 2639deb.

## Pictures

`runs/pictures/compute_2639deb_seed4.png` and `runs/pictures/service_2639deb_seed1.png`, drawn by `scripts/placement_png.py` from the release routes (the release step drew none, because compute seed 1 did not route).
