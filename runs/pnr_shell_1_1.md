# Shell placement of release 1.1

All runs: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 --tmg-ripup`, the LPF, the block-RAM plan and `scripts/floorplan.py` with `SHELL_PLACEMENT=free` (every shell unit free in its rectangle, the engine free), on clean clones of the commits named, six to eight runs side by side with simulations beside them.
Figures are from `scripts/check_timing.py` and `scripts/check_crossings.py`; every routed run listed met all 33 crossing pairs and every clock not named.

## Channel A rectangle

At release 1.0 channel A's worst path ran through a scheduler LUT that the frozen placement held at X 43 while the rest of the path sat at X 74 (`clk_memory` 123.7 MHz on compute seed 4).
The channel's rectangle was a band of 8 rows across 87 columns, so the placer spread the scheduler along the edge.
`constraints/region_plan.csv` now holds only the pin stages in the band (X 20 to 106, Y 2 to 9) and the scheduler, buffers, crossing FIFOs, registers and boundary slice in X 46 to 82, Y 2 to 21, in the middle of the pin span and over the channel's two block RAMs in row 22.

| Run (811be34 and the new rectangle) | `clk_engine` MHz | `clk_memory` MHz | router2 iterations |
|---|---|---|---|
| compute seed 1 | 51.3 | 148.7 | 202 |
| compute seed 2 | 50.5 | 136.4 | 89 |
| compute seed 3 | 56.6 | 138.8 | 160 |
| compute seed 4 | 57.4 | 133.5 | 59 |
| service seed 1 | 63.0 | 152.9 | 79 |
| service seed 2 | 59.6 | 144.2 | 58 |

`clk_memory` gained 10 to 25 MHz, and all four compute seeds routed with the shell free, where trial 6 of `runs/pnr_frozen_shell.md` had two of four diverge.

## Register decode shared across the die

With the link layer and engine changes of release 1.1 (51b4844) the same flow gave compute seed 2 at `clk_engine` 49.95 MHz and seed 3 at 52.6 MHz; seeds 1 and 4 diverged (below).
The worst `clk_engine` path of seed 3 (19.0 ns) ran from the register interconnect's address register at X 30 through a LUT named for the clock unit's access decode, across to link port 1 at X 107, back to X 32, to X 62 and to link port 1 again at X 114.
The shell was synthesized flat, and synthesis had shared the address decode of the clock unit and link port 1, two units at opposite sides of the die.
The link ports, the host port, the clock unit and the register interconnect are now kept as modules of their own (`mk/flow.mk`, e2ca1f9), so each unit decodes its own address beside its registers.
slang flattens every module unless it reads with `--keep-hierarchy`, so a source attribute alone did nothing; each synthesis read now keeps all modules and the flow marks the ones to keep.
The shell grew from 13,405 to 13,905 LUT4.

| Run (e2ca1f9) | `clk_engine` MHz | `clk_memory` MHz | router2 iterations |
|---|---|---|---|
| compute seed 1 | 59.5 | 124.6 (missed) | 75 |
| compute seed 2 | 61.1 | 130.0 | 58 |
| compute seed 3 | | | stopped at iteration 143, 1,248 overused wires and rising |
| compute seed 4 | 58.4 | 136.6 | 72 |
| compute seed 1, no rip-up | 59.5 | 124.6 (missed) | 75, the same route |
| compute seed 2, no rip-up | 51.6 | 140.6 | 67 |

Seed 4 became the frozen shell placement (`make shell-placement` at e2ca1f9), because its smaller margin (`clk_engine` 16.8%, `clk_memory` 9.3%) is the larger of the two clean seeds.
Its worst `clk_engine` path is the engine-domain reset root, from the clock unit at X 17 into link port 1's register logic at X 108 (15.1 ns of routing, 17.1 ns in all), and its worst `clk_memory` path lies inside channel B (7.3 ns).
The paired-flop list, rebuilt from the same netlists, is empty, because no LUT now feeds shell flops that the two images pair differently.

## Where router2 diverges

Every diverging run followed one course.
Overuse fell to a residue of 20 to 300 wires within 20 to 45 iterations and stayed there while the wire count kept growing, then rose again (compute seed 3 at e2ca1f9: 57 overused wires at iteration 60, 236 at 120, 1,248 at 143; seed 1 at 51b4844: 305 at 30, 1,353 at 60, 2,294 at 70).
The router2 congestion maps of compute seed 1 at 811be34 (`--router2-heatmap`, one map per iteration) put the residue in the engine's centre, X 42 to 57 and Y 53 to 78, between the matcher banks of block-RAM rows 46, 70 and 82 (16 overused wires on one tile at iteration 20, one or two per tile on 11 to 15 tiles from iteration 100 on); that run cleared it at iteration 202.
Where the residue stays, the detours that router2's rising costs force lengthen engine nets until they fail `clk_engine`, and timing-driven rip-up then tears up 89 to 442 failing nets per iteration (`tmgfail` in the log), which feeds the overuse.
Without rip-up the seeds that converged did so in about the same number of iterations, and rip-up never triggered on a run whose engine met timing (seed 1 gave the same route with and without it).
The divergence is therefore a routing-demand limit in the matcher region, made worse by rip-up once `clk_engine` is marginal; the flow keeps rip-up because it closed `clk_memory` on a frozen service run at release 1.0.

## Frozen runs

The first release 1.1 run (`make release` on a clean clone of edf111d) placed both images with the shell locked from this placement.
The service image met every clock, hold and all 33 crossing pairs on seeds 1 to 4 (`clk_engine` 54.5 to 62.6 MHz, `clk_memory` 136.6 to 139.9 MHz).
In the compute image seed 1 diverged in router2 (2,569 overused wires at iteration 85, stopped at 45 minutes), and seeds 2, 3 and 4 stopped after four minutes in the annealing refinement that follows the static placer:

    terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
      what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)

Seed 6 stopped the same way and seed 5 passed the refinement.
Neither `--no-tmdriv` nor leaving the engine without a region changed it, and the HeAP placer refused the pre-bound I/O cells.
Each service route also had one shell flop off its frozen site: a byte-lane reset flop of channel A moved from SLICEC.FF1 to SLICEB.FF1 of its tile.
The packer pairs its constant-0 cell and its constant-1 cell each with one flop through DI, chosen by netlist order: channel A's memory-reset synchronizer and a link 0 FIFO flop in the compute image, that byte-lane reset flop and an engine flop in the service image.
The pair is one cluster rooted at the constant cell, so a locked shell flop under a free root moved with it, and the refinement's cluster moves could bind a site twice.
`scripts/floorplan.py` now binds such a constant cell to the LUT site of its flop's slice half (44d0401).

| Compute run with the constant cells bound (edf111d netlist) | `clk_engine` MHz | `clk_memory` MHz | router2 |
|---|---|---|---|
| seed 1 | | | 925 overused wires at iteration 300, rising; stopped |
| seed 2 | | | 110 overused wires at iteration 106; stopped for the release run |
| seed 3 | 51.5 | 137.4 | converged, every clock and crossing met |
| seed 4 | 51.5 | 127.5 | converged, every clock and crossing met |

Every compute seed passed the refinement, and placements of both images had all 36,427 shell cells on their frozen sites.
Seed 1 still diverges, so the compute image commits seed 4, the seed of its shell source route.
