# Frozen shell: floorplan trials and the shell placement

All runs: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2`, the LPF, the block-RAM plan and `scripts/floorplan.py` before placement, on this 15-core machine with eight to ten runs and other jobs beside them.
The RTL is that of de3cbcb (reset request copies, cut-doorbell guard); the flow scripts changed between the trials as described.
Figures are from `scripts/check_timing.py` and `scripts/check_crossings.py` on each route.

## Without regions

Two compute runs with the request copies and no region at all (seeds 1 and 2) gave `clk_memory` 96.0 and 98.4 MHz and `clk_engine` 49.1 and 59.3 MHz.
The worst `clk_memory` path ran from channel A's write buffer at Y 6 to a scheduler LUT pulled to Y 55 and back (3.19 and 2.92 ns of routing), as at 2971c2f.
The reset request crossings now met their bounds (capture clocks 1.4 to 2.5 ns against 8.00 ns, where 2971c2f had 9.0 to 13.7 ns); one `clk_engine` to link 1 receive synchronizer path took 13.74 ns against 13.33 ns.

## Region trials

| Trial | Shell | Engine | Result |
|---|---|---|---|
| 1 | one region, union of five rectangles | one region, two rectangles and every RAM site | the strict legaliser of both placers ran without end (stopped after 20 to 25 min) |
| 2 | one rectangle per unit, the rest in the host rectangle | X 28 to 104, Y 14 to 93 | same |
| 3 | as 2, after the cluster fix | X 32 to 104, Y 14 to 93 | placed in 4 min, wirelength 538,000 to 575,000 against 427,000 to 449,000 without regions; router2 at 14,500 to 16,400 overused wires after 8 to 9 iterations (compute) and 9,000 after 14 (service), falling by a few hundred per iteration; stopped |
| 4 | as 3, link bands narrowed to 18 columns | X 20 to 106 over the links, X 32 to 106 over the host | 24,300 overused wires at iteration 4, the same course as trial 3; stopped |
| 5 | link, SDRAM and host units in rectangles, clock unit and interconnect free | as 4 | the annealing refinement printed nothing for 10 min after its first iteration; stopped |
| 6 | as 5 | free | placed in 4 min, routed; below |

The legaliser of trials 1 and 2 could not finish because some clusters were split between regions: 1,674 feed cells that the packer adds to shell carry chains under its own names, a LUT and the flop it feeds through DI (570 pairs from engine LUTs into shell boundary flops, and pairs between shell units), and distributed RAMs.
`scripts/floorplan.py` now joins each cluster into one group with one region.
Trial 3 shows that an engine rectangle of this size leaves router2 too little room: the engine held 63% of its COMB sites, and the shell's interconnect, held in the host corner, drew nets across it.
The cause of the stall in trial 5 was not found.

## Shell free in its rectangles, engine free (trial 6)

| Run | `clk_engine` MHz | `clk_memory` MHz | Crossings |
|---|---|---|---|
| compute seed 1 | 57.8 | 123.3 | 32 of 33 (`clk_engine` to `rgmii_rx_clock` 9.02 ns against 8.00) |
| compute seed 2 | 51.6 | 122.4 | 33 of 33 |
| compute seeds 3, 4 | | | router2 rose to 6,000 and 8,100 overused wires after 98 and 36 iterations; stopped |
| service seed 1 | 52.6 | 133.3 | 33 of 33, every clock met |
| service seed 2 | 50.6 | 115.5 | 33 of 33 |

The shell placement of service seed 1 became `constraints/shell_placement.csv` (35,958 cells).

## First frozen runs

With that shell locked, the service image met every clock on seed 4 (`clk_engine` 58.8, `clk_memory` 132.8 MHz) and missed `clk_memory` on seeds 1 to 3 (119.6, 115.8 and 122.8 MHz); every crossing met on all four.
The worst `clk_memory` path ran from channel A's core reset flop at X 75 to a counter flop at X 30, both locked, through 7.55 ns of routing, so the same placement routed 17 MHz apart.
Every compute run stopped in the router: `Failed to route arc 0.0 of net 'shell.link1.layer.end_header[23]', from X113/Y13/F1_SLICE to X113/Y13/DI7_SLICE`.
The packer had paired that LUT with another of the flops it feeds, which it does in an order that differs between the images (24 of 14,206 shell flops).
`make paired-flops` now lists them and `scripts/boundary_flops.py` keeps DI only on the flop that sits beside the LUT in the shell placement.
Moving every flop on shared data to M (1,977) instead crashed the packer (segmentation fault after global promotion, on every try).

## Frozen runs with the paired-flop list

With the 12 flops of the list on M (4cce5d9), the compute image routed: seed 4 gave `clk_engine` 54.8 and `clk_memory` 123.7 MHz and 32 of 33 crossings, and seeds 1 to 3 were still above 300 to 1,600 overused wires after 30 to 62 iterations when they were stopped.
The service runs were the same as without the list.
One service run with router2's timing-driven rip-up (`--tmg-ripup`) on seed 1 met `clk_memory` at 129.3 MHz where the same placement routed at 119.6 MHz without it, so the flow now uses it; its one failed crossing, `clk_engine` to `rgmii_rx_clock` at 14.23 ns, is the chip reset of the engine domain into the host port's receive chip-reset synchronizer, a net of two locked flops across the die (6.03 ns on seed 4 of the same placement).
The release run of 2639deb (`runs/release_1.0.md`) repeats these runs with the committed flow.
