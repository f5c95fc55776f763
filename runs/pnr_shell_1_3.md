# Shell placement of release 1.3

The in-step host reset changes `clock_reset`, the host port, the register bus master and the shell top, so the shell netlist changed (SHA-256 3b95db73…) and the release 1.2 placement no longer named its cells.
No ECO was tried, because an ECO of the locked shell would have to keep the same sites in both images by hand.
The shell was placed anew by the release 1.2 method: routes of the compute image with every shell unit free in its rectangle, one frozen with `scripts/freeze_shell.py`, then both images placed with the shell locked.
All runs: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 --tmg-ripup`, the LPF, the block-RAM plan and `scripts/floorplan.py`, six to ten runs side by side on clones of the tree.
Figures are from `scripts/check_timing.py` and `scripts/check_crossings.py`; every routed run listed met hold and all 33 crossing pairs.

## Free shell, first set (990345d)

| Compute run, shell free | `clk_engine` MHz | `clk_memory` MHz | router2 |
|---|---|---|---|
| seed 1 | 54.9 | 132.9 | routed at iteration 67, 947,297 wires |
| seed 2 | 56.6 | 136.3 | iteration 59, 944,855 wires |
| seed 3 | 57.2 | 143.2 | iteration 67, 954,391 wires |
| seed 4 | 54.4 | 136.1 | iteration 104, 953,919 wires |
| seed 5 | 53.0 | 129.2 | iteration 59, 949,101 wires |
| seed 6 | 54.9 | 138.4 | iteration 116, 954,552 wires |

Seeds 3 and 2 were frozen and tried.
Every service run stopped before placement, on both placements:

    floorplan: $PACKER_GND cannot go beside shell.memory_a.pins.byte_lane[0].lane_pins.lane_reset_TRELLIS_FF_Q at X48/Y4/SLICEA.K1

The packer pairs its constant-0 cell with the first flop in netlist order that takes 0 on DI.
In the service image that is channel A's byte-lane reset flop, and in all six free compute routes the LUT site beside that flop held a shell cell (a carry cell on seeds 1 to 3, FIFO logic on seeds 4 to 6).
Release 1.2 avoided this only because its source route left that site free.

## Constant LUTs

`scripts/boundary_flops.py` now gives each of the 84 shell flops that take a constant on DI a LUT of its own (`<flop>$constant`), in the free and the locked netlist alike.
The packer pairs each with its flop in both images, and the frozen placement lists it as a shell cell.
After the change the packer's constant cells were paired with engine flops only:

    compute engine.reset_stages_TRELLIS_FF_Q <- $PACKER_GND
    service engine.reset_stages_TRELLIS_FF_Q <- $PACKER_GND

## Free shell, second set (netlist of 40afe81)

| Compute run, shell free | `clk_engine` MHz | `clk_memory` MHz | router2 |
|---|---|---|---|
| seed 1 | 54.3 | 131.8 | iteration 76, 948,650 wires |
| seed 2 | 58.5 | 131.3 | iteration 99, 952,373 wires |
| seed 3 | 58.0 | 115.6 (fails) | iteration 114, 962,716 wires |
| seed 4 | 56.2 | 129.4 | iteration 105, 958,884 wires |
| seed 5 | 53.7 | 143.1 | iteration 50, 949,653 wires |
| seed 6 | | | 633 overused wires at iteration 212 and rising; stopped |

In every routed run the byte-lane reset flop of channel A had its constant LUT beside it (for example X48/Y4/SLICEC.FF1 and .K1 on seed 2).
`make paired-flops` on this netlist names 66 of 14,248 shell flops, all in link port 1.

## Frozen trials

| Placement | Compute | Service |
|---|---|---|
| seed 5 | seed 1: `clk_engine` 49.7 MHz (fails), `clk_memory` 129.5; seed 5 at 1,462 overused wires at iteration 45, stopped when seed 2 was chosen | seed 1: 55.8 and 149.7 MHz; seed 2: 56.0 and 146.0 MHz |
| seed 2 | seed 1: 50.1 and 134.5 MHz; seed 2: 57.0 and 134.9 MHz | seed 1: 61.3 and 127.7 MHz; seed 2: 57.3 and 141.9 MHz |

Seed 2 is the source of the committed placement (SHA-256 413094d4…, 36,705 shell cells), because all four of its trial runs met every clock, and it stays the committed compute seed.
Service seed 2 becomes the committed service seed, because its `clk_memory` margin in the trial (141.9 MHz) is much larger than seed 1's (127.7 MHz).
The release run of the same placement judges seeds 1 to 4 of both images (`runs/release_1.3.md`).

## Not done

- The first-set placements were not tried with the constant LUTs, so the runs do not show how much of the change in routes comes from the LUTs and how much from the seed.
- The constant LUTs take 84 LUT sites beside shell flops, and no run measured their effect on routability alone.
