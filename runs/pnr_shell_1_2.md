# Shell placement of release 1.2

The mends of release 1.2 change the link layer, the link physical layer, the host executor, the frame store, the host port's register block and the register interconnect, so the shell netlist changed (SHA-256 6363cbdc…) and the release 1.1 placement no longer named its cells.
The shell was placed anew by the release 1.1 method: a route of the compute image with every shell unit free in its rectangle, frozen with `scripts/freeze_shell.py`, then both images placed with the shell locked.
All runs: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 --tmg-ripup`, the LPF, the block-RAM plan and `scripts/floorplan.py`, on clean clones, eight to twelve runs side by side with simulations beside them.
Figures are from `scripts/check_timing.py` and `scripts/check_crossings.py`; a routed run listed here met hold and all 33 crossing pairs.

## Free shell (489eec9)

| Compute run, shell free | `clk_engine` MHz | `clk_memory` MHz | router2 |
|---|---|---|---|
| seed 1 | | | 762 overused wires at iteration 172, `clk_engine` failing; stopped |
| seed 2 | 56.3 | 130.0 | converged at iteration 205, 16.6 min |
| seed 3 | 52.2 | 135.4 | converged at iteration 80, 14.2 min |
| seed 4 | | | 5,470 overused wires at iteration 54 and rising; stopped |

`make paired-flops` on this netlist names 66 of 14,248 shell flops, all in link port 1, that the packer pairs with their LUT in one image only.

## Frozen trials

Seed 3 was frozen first, because its `clk_memory` margin (the locked shell's clock) is the larger.
Every service run then stopped before placement:

    floorplan: $PACKER_GND cannot go beside shell.memory_a.pins.byte_lane[0].lane_pins.lane_reset_TRELLIS_FF_Q at X51/Y7/SLICEB.K1

The packer pairs its constant-0 cell with that byte-lane reset flop in the service image only, and the LUT site beside the flop held a carry feed cell of the compute route.
Seed 2's route leaves that site free, so seed 2 is the source of the committed placement (SHA-256 d8ebe4fe…) and the committed compute seed.

The second padding mend of the send streamer (the bytes cleared as the words enter the byte multiplexer, `runs/pin_defects_1_2.md`) was in the tree for the first two trials, and with it no compute run converged.
The free routes had been made with the first form, a registered mask on the output word.

| Trial | Netlist | Shell placement | Compute seeds 1 to 4 | Service seeds 1 to 4 |
|---|---|---|---|---|
| 1 | 8b80496, second padding form | seed 3 | all diverged: 211 overused wires at iteration 47 rising to 1,851 at 79 (seed 1), 3,916 to 3,996 at 36 to 42 (seeds 2 and 3), 60 at 103 rising to 2,337 at 162 (seed 4), 975,000 to 990,000 wires | all stopped at the constant cell |
| 2 | 8b80496, second padding form | seed 2 | all diverged: seed 2 fell to 284 at iteration 33 and rose to 1,693 at 84; the others stayed above 1,000 | all met: `clk_engine` 59.0, 58.2, 54.0, 51.5 MHz, `clk_memory` 138.7, 129.4, 129.7, 130.2 MHz |
| 3 | 489eec9 RTL, output mask, 82-flop list of trial 1 | seed 2 | seeds 1, 2, 3 routed in 87 to 122 iterations on 947,000 to 953,000 wires: `clk_engine` 54.1, 50.4, 50.7 MHz, `clk_memory` 127.1, 130.3, 134.0 MHz; seed 4 at 920 overused wires at iteration 326, stopped | stopped: a link port 1 flop paired otherwise than the 82-flop list says |
| 4 | as trial 3 | seed 3 | seed 2 converged by iteration 62; seeds 3 and 4 at 185 and 276 overused wires at iterations 36 and 32; seed 1 at 2,705 at 15; stopped for the release | not run |

The padding form alone moved the compute routes from divergence to convergence on both placements, with about 30,000 fewer wires, so the release uses the output mask, whose one LUT level before the boundary flop is timed in every run.
Trial 3's service runs show that the paired-flop list must come from the same netlist as the runs, so the committed list is the one written at 489eec9.
`clk_engine` in trial 3 is the smallest margin of the release 1.2 runs: the worst path of compute seed 2 (19.8 ns) runs from the queue-pair engine's send-state RAM through three LUTs of the work address to a work-memory RAM address pin, 8.6 ns of it on the last net.

## Not done

- Trials 1 and 2 ran the second padding form, so they do not show how the placement alone changes routability.
- The constant-cell pairing is still decided by netlist order; the floorplan script stops, as it should, when the LUT site beside the paired flop is taken, and the choice of source seed is what avoided it here.
