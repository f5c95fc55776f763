# Shell placement of release 1.4

The in-step domain resets (review row R91) change `clock_reset`, the host port, the register interconnect, the crossing FIFO, the SDRAM channels and the link physical layers, and the lane-alignment mend changes the link receiver, so the shell netlist changed (SHA-256 ddb58414…) and the release 1.3 placement no longer named its cells.
The shell was placed anew by the release 1.3 method: routes of the compute image with every shell unit free in its rectangle, one frozen with `scripts/freeze_shell.py`, then both images placed with the shell locked.
All runs: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 --tmg-ripup`, the LPF, the block-RAM plan and `scripts/floorplan.py`, four runs side by side on clones of the tree.
Figures are from `scripts/check_timing.py` and `scripts/check_crossings.py`, and no routed run listed here has a hold line.

The crossing table now has 29 clock pairs where release 1.3 had 33.
The soft link resets no longer reach the link clocks from `clk_reference`, because each link reset starts from a request flop on `clk_engine` (`request_rx_sync`, `request_local_sync`), so the four pairs from the reference clock to the link receive and local clocks carry no path.

## Free shell (netlist of a5cc824)

| Compute run, shell free | `clk_engine` MHz | `clk_memory` MHz | Crossings | router2 |
|---|---|---|---|---|
| seed 1 | 59.0 | 129.9 | 29 of 29 | routed at iteration 54, 948,353 wires |
| seed 2 | 60.0 | 132.7 | 29 of 29 | iteration 88, 951,308 wires |
| seed 3 | 58.9 | 91.3 (fails) | 29 of 29 | iteration 151, 954,817 wires |
| seed 4 | | | | 3,391 overused wires at iteration 73 and rising; stopped |

Seed 3 misses `clk_memory` on a half-cycle path inside the pins of SDRAM channel B, between two byte-lane flops 5.0 ns of routing apart:

    shell.memory_b.pins.byte_lane[1].lane_pins.data_edge[3] (115,78) -> (114,79) 5.02 ns -> data_falling, 5.48 ns against 4.00 ns

Seed 2 was frozen (SHA-256 592c494c…, 36,578 shell cells), because it had the best `clk_engine` and `clk_memory` of the routed runs.
`make paired-flops` on the same netlist names 66 of 14,270 shell flops, all in link port 1.

## Frozen trials

| Image, seed | `clk_engine` MHz | `clk_memory` MHz | Crossings | router2 |
|---|---|---|---|---|
| compute 1 | 57.1 | 138.2 | 29 of 29 | iteration 98 |
| compute 2 | 52.6 | 136.6 | 27 of 29 | iteration 148 |
| service 1 | 58.2 | 135.7 | 29 of 29 | iteration 58 |
| service 2 | 54.0 | 131.1 | 29 of 29 | iteration 49 |

Compute seed 2 misses the release of the chip reset into link port 1 in two pairs, on the one net `shell.chip_reset_engine` from the clock unit across the die:

    shell.clocks.chip_reset_engine (14,51) -> (108,38) 12.85 ns -> link1.phy.local_reset_sync.reset_out LSR, 13.67 ns against 13.33 ns
    shell.clocks.chip_reset_engine (14,51) -> (108,48) 14.62 ns -> link1.phy.chip_reset_rx_sync.stages LSR, 15.44 ns against 13.33 ns

The same pairs take 9.47 and 9.51 ns on compute seed 1 with the same locked sites, so the miss comes from the route alone.
Seed 1 becomes the committed seed of both images, because it met every clock and every crossing in both trials.
The release run of the same placement judges seeds 1 to 4 of both images.

## Not done

- The chip-reset net into the link ports was not given a local copy in the link port, which would shorten the pairs that compute seed 2 missed. The placement would have had to be made again.
- Free seeds 5 and 6 were not run.
