# waipukurau-nic queue-pair engine prototype

This repository holds the FPGA prototype of the node chip's network-interface queue-pair engine, in two images built from one SystemVerilog source: the compute-node image (256 queue pairs, 8 posted-list banks, 6 DMA channels) and the service-node image (1,024 queue pairs, 4 posted-list banks, 8 DMA channels).
Both target one LFE5U-85F, speed grade 7, CABGA554, with two link ports of four LVDS lanes per direction, a gigabit Ethernet host port over RGMII and two 32-bit SDR SDRAM channels.
The firmware and MPI library teams program the images through the host port and verify against `doc/interface.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | design of every unit, internal interfaces, clocks, resets, budgets (with `doc/spec/*.rst`) |
| `doc/interface.rst` | pins, link wire protocol, host-port protocol, node-memory formats, registers, reset behaviour, ordering and races |
| `doc/design_review.rst` | review findings, their fixes and the test or run that covers each |
| `doc/pins.rst` | pin and bank plan: every port's ball, bank, standard and pad settings, board parts, free pins (tables generated from the LPF) |
| `doc/clocks.rst` | clock and reset plan: every clock, its source and buffer, related and asynchronous clocks, crossing bounds, reset sources and order |
| `doc/spec/shell.rst`, Floorplan | block-RAM plan, shell regions, the frozen shell placement and the drawings of `doc/pictures` |
| `runs/` | records of the runs that decided something, with report excerpts and placement pictures |

## Building and testing

The test command is

    make test

It runs every check listed in `tests/ci_checks.txt` (lint in Verilator, Icarus and yosys, the unit testbenches and their planted-fault runs, the pin checks, the netlist crossing-cell and reset-crossing checks, the two-node testbench of both images with its four-state run and a short chip rate run, the planted faults of `tests/cases/faults.csv`, synthesis of both images and the nextpnr pack), six at a time, and ends with one `checks: N passed, N failed` line.
A check listed in `tests/known_misses.txt` is reported as a known miss with its reason and does not fail the run.
`.ci/run` installs what is missing (g++, make, python3, rumur from Debian) and calls `make test`.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the link protocol, the matcher pipeline and remote fetch-and-add (rumur, C compiled with `-O2 -mcx16`), outside CI |
| `make synth pack VARIANT=compute\|service` | synthesis (yosys `synth_ecp5 -nowidelut`) and the nextpnr pack of one image |
| `make pnr VARIANT=compute\|service [SEED=n]` | place and route of one image, by default on its committed seed (`COMMITTED_SEED_compute` and `COMMITTED_SEED_service` in the Makefile, which the release judges and packs too) with `--placer static --router router2 --tmg-ripup`, with the block-RAM plan and every shell cell locked from `constraints/` |
| `make release` | from a clean checkout into an empty build folder: synthesis, both images at seeds 1 to 4 with the frozen shell, `coverage-top`, `release-netlist` and `release-rate`, then the judgement of every run (setup and hold from nextpnr's post-route report, crossings, shell sites in both images), a bitstream of every run that meets it, placement pictures, and a record of figures in `build/release/record.txt` |
| `make shell-placement`, `make paired-flops` | the frozen shell placement from a route with a free shell, and the list of shell flops paired differently in the two images |
| `make check-shell-placement SEED=n` | every shell cell on the same site in the routed images of both variants |
| `make check-shell-hashes` | the frozen shell placement and the shell netlist against the SHA-256 sums of the specification's floorplan section (in CI) |
| `make hold-demo`, `make test-timing-check` | a small design on which nextpnr reports a hold violation, and the timing check on a real and four spoiled logs (in CI) |
| `make coverage-top` | line coverage of the RTL by the two-node testbench, both images merged, with the uncovered lines by unit |
| `make release-netlist` | the two-node smoke test on the netlist that place and route reads, and the Icarus four-state run, both images |
| `make release-rate` | the chip rate and worst-case runs of both images, failing on any missed rate |
| `make pin-table`, `make check-pin-table` | the generated tables of the pin and bank plan, and their check against the LPF |
| `make rate-matcher` | the matcher's full-length rate and worst-case runs |
| `make rate-top VARIANT=compute\|service` | the two-node chip rate run (deposits, send reads, copies, SDRAM efficiency, matcher share, host line load) and the top-level worst-case match |
| `make test-top-long`, `make test-top-faults` | the long two-node cases and the planted faults that are too slow for CI |
| `make test-top-defects-compute`, `make test-top-defects-service` | the short two-node cases of the defects found at the pins, side by side (in CI) |
| `make test-link-retrain`, `make sanity-link-layer-replay`, `make test-register-bus` | retrain triggers late in a retrain (link port bench), acknowledgements that meet the choice of the oldest frame (link layer pair), register accesses across a host-domain reset (interconnect and bus master); each also has a `-before` or `-negative` target that must fail (in CI) |
| `make check-committed-seeds` | the flow's default seed of each image against the release's committed seed, with a negative case (in CI) |
| `make check-reset-crossings` | every hand-off from a flop of any domain reset into a flop on the same clock that the reset does not clear, in the flop-level netlist of both images, with `-before` (the netlists before the in-step host reset and before the in-step domain resets, which must fail) and `test-reset-crossings-negative` (in CI) |
| `make ooc-matcher`, `ooc-engine`, `ooc-link-layer`, `ooc-sdram`, `ooc-host`, `ooc-fifo` | out-of-context place and route of one unit, with a seed variable |

Outputs go under `build/`, which may be a link to a cache folder.
The tools are the ones on the machine: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12 and Debian's rumur.

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | shared package, crossing cells (reset synchronizer, level and pulse synchronizers, request-acknowledge bridge, unit-reset Gray FIFO), CRC |
| `rtl/shell` | clock and reset unit, register interconnect, link ports, host port, SDRAM controllers, shell top |
| `rtl/engine` | queue-pair engine, DMA channels, packet buffers, completion unit, engine top, and the tag matcher in `matcher/` |
| `rtl/top` | chip top |
| `constraints` | LPF, pin plan, crossing bounds and crossing cells, block-RAM plan, shell regions, the frozen shell placement and the paired-flop list (both generated) |
| `model` | Murphi models (`murphi/`) and the C++ reference model of one node (`ref/`) |
| `tb` | testbenches, behavioural models of the ECP5 cells used (`primitives/`), SDRAM and RGMII host models (`models/`) |
| `tests/cases` | test inputs written here, planted-fault table |
| `scripts`, `syn`, `mk` | checks, synthesis file lists and make fragments |

## Status

Release 1.4 ran at 40a4dc8 with `make release` from a clean checkout into an empty build folder (`runs/release_1.4.md`), and its judgement failed: the compute image met every check on its committed seed 1 only, and the service rate run failed its window-close rule. Both are open rows below.
Release 1.4 holds the in-step domain resets (R91, `runs/reset_crossings.md`) and the lane-alignment mend (R92, `runs/link_alignment_search.md`), which changed the shell netlist, so the shell was placed anew (`runs/pnr_shell_1_4.md`).
The commits after 40a4dc8 add the alignment search case, documents, run records and pictures, and change no RTL or constraint.
Release 1.3 (66c4487, `runs/release_1.3.md`), whose judgement passed on all four seeds, 1.2, 1.1 and 1.0 are kept for comparison, and rows below that quote them name them.
`.ci/run` on a clean clone of fc5d56a with CI=true and an empty HOME passed 52 of 53 checks; the miss, the committed-seed negative case, was mended in 40a4dc8 and passes there. The alignment search case and its `-before` target were run alone on the final RTL, and no full `.ci/run` was made on the final commit.

| Release 1.4 figure | Value | Run |
|---|---|---|
| Shell placement | 36,578 shell cells from the compute image with a free shell, seed 2 on the netlist of a5cc824, on the same site in both images on seeds 1 and 2 | release run |
| Compute, committed seed 1 | `clk_engine` 57.1 MHz, `clk_memory` 138.2 MHz, 29 of 29 crossing pairs, no hold line | same |
| Service, committed seed 1, and seeds 2 and 4 | 58.2 and 135.7 MHz; 54.0 and 131.1; 57.4 and 142.4; 29 of 29 crossings each | same |
| Coverage, netlist smoke, four-state | 1,792 of 1,937 points (92.5%); `main` 100 passed and four-state 73 passed in both images | same |
| Every crossing ends in a listed cell | 490 of 490 in both images | `make check-crossing-cells` |
| No domain reset hands run-on logic a partly cleared value (R91) | 831 groups guarded, 256 waived inside crossing FIFOs, 0 failed in both images, where 6ceb604 had 779 failed | `make check-reset-crossings` and its `-before` targets (in CI) |
| Both ports up after a peer retrain during the alignment search (R92) | 0 of 60 points failed, 37 inside the search, worst 52.2 us, where 6ceb604 failed 6 | `make test-link-retrain-search` and its `-before` (in CI) |

The rows of the tables below give release 1.3 figures unless they say otherwise.

### Met

| Target | Figure | Run |
|---|---|---|
| One final shell placement, the same in both images | 36,705 shell cells locked from `constraints/shell_placement.csv`, written from the compute image with a free shell (seed 2 on the netlist of 40afe81); the placement and its shell netlist are fixed by SHA-256 sums in the specification's floorplan section; 36,705 of 36,705 on the same site in both images on seeds 1 to 4 | release run, `make check-shell-placement`, `make check-shell-hashes` (in CI) |
| Every clock, setup and hold, and every crossing bound, compute image, every seed | committed seed 2 (`clk_engine` 57.0 MHz, `clk_memory` 134.9 MHz), seed 1 (50.1 and 134.5 MHz), seed 3 (58.1 and 134.3 MHz) and seed 4 (57.6 and 129.1 MHz) meet every clock, hold and all 33 crossing pairs, each routed in 11 to 12 minutes; the committed seed is the seed of the shell source route | release run (`runs/release_1.3.md`) |
| Every clock, setup and hold, and every crossing bound, service image, every seed | committed seed 2 (`clk_engine` 57.3 MHz, `clk_memory` 141.9 MHz), seed 1 (61.3 and 127.7 MHz), seed 3 (57.8 and 131.7 MHz) and seed 4 (57.9 and 136.4 MHz) meet every clock, hold and all 33 crossing pairs | same |
| Every routed crossing within its bound | 33 of 33 clock pairs in all eight runs | same |
| Hold judged from nextpnr's own report | no hold line in the post-route report of any routed run, and every routed run's post-route report whole; the check fails on a hold line and on a cut report, and nextpnr is shown reporting a hold violation on a small design | release run, `make test-timing-check` and `make hold-demo` (in CI, `runs/hold.md`) |
| Bitstream packs | `ecppack` of all eight routes, which all meet their judgement, by `make release` | release run |
| Chip rate: 2.2 Gb/s of deposits, 2.2 Gb/s of send reads and 0.44 Gb/s of copies per node | compute: deposits 2.207 and 2.210 Gb/s, send reads 2.205 and 2.213, copies 0.441 and 0.442; service: 2.207 and 2.210, 2.210 and 2.217, 0.441 and 0.442 (nodes A and B); 0 targets missed in each image's rate run | `make release-rate` in the release run (`runs/chip_rate.md`, `runs/release_1.3.md`) |
| Worst-case match at the top level, from the header reaching the matcher | 536 cycles (10.72 us, compute) and 535 (service) against 600; the second port's header queued a further 503 and 500 cycles | same |
| Host line within its budget | 59.9 to 60.1% host to chip and 33.4 to 33.7% chip to host per entry at the rate, against 61% and 35% (R69); the testbench host reads 64 completions every 118 us and rings 32-entry doorbells | same |
| Line coverage of the RTL by the top-level testbench of at least 90% | 1,779 of 1,923 line points (92.5%), both images merged; the unit table in `runs/coverage.md` | `make coverage-top` in the release run |
| Smoke test on the synthesized netlist, both images | `main` 100 passed, 0 failed on the netlist that place and route reads | `make release-netlist` in the release run |
| No unknown control output after reset (Icarus four-state run, both images) | 73 passed, 0 failed each, and the planted unknown caught | same, and `make test-top-fourstate` in CI |
| Every crossing ends in a listed crossing cell | 481 of 481 crossings in both images | `make check-crossing-cells` (in CI) |
| No host-domain work taken partly cleared across a host reset (R90) | 0 unguarded host-reset crossings in both images (49 groups guarded by `host_in_reset`, 21 waived inside the two host crossing FIFOs), where the netlist of 0976610 had 115 unguarded, among them the executor into the register bus master and the engine request channel | `make check-reset-crossings` and its `-before` (in CI, `runs/reset_crossings.md`) |
| Pin plan: 175 of 259 pins, LVDS on the 2.5 V banks 7 and 2, LVCMOS33 elsewhere, receive clocks on PCLK pairs, fast slew on the 125 MHz outputs | checked against the Trellis database; `doc/pins.rst` generated from the LPF and checked | `make check-pins`, `make check-pin-table` (in CI) |
| Doorbells of every queue pair (R81) | the entries of doorbells to queue pairs 0, 8, 16, 24, 32, 64, 128, 200 and the count less 8 leave and are posted; before the mend 61 and 65 checks failed | `doorbell_multiples`, `service_doorbell_multiples` (`make test-top-defects-*`, in CI) |
| No stale bounce-slot state after an engine reset (R82) | a 4 KB arrival raced by its receive completes `OK` with its own 4,096 bytes and port, where it took the old slot's 64 bytes | `bounce_reuse`, `service_bounce_reuse` (in CI) |
| Both ports up within 100 us of a retrain trigger late in a retrain (R83) | 36.8 to 50.5 us in the link port bench and 43 to 49 us at the top level, where the port stayed down 238 to 244 us (bench) or for good (top level) | `make test-link-retrain` and its `-before` (in CI), `late_retrain`, `late_retrain_window` in `make test-top-long` |
| A replay never sends an acknowledged frame or an altered copy (R84) | 446 replays equal to their first sending, no acknowledged frame sent, where 6 checks failed | `make sanity-link-layer-replay` and its `-before` (in CI) |
| DATA padding is zero (R85), doorbell address bits checked (R86), ring-full frames counted as dropped (R87) | 0 padding bytes non-zero, every doorbell with bits 10 to 31 other than 16 refused, `FRAMES_DROPPED` +18 and `FRAMES_IGNORED` +0 | `send_padding`, `service_doorbell_address_bits`, `service_host_ring_full` (in CI), `make test-host` |
| A register access executes at most once across a host-domain reset (R88) | 640 checks over 80 points of reset start and length, where 20 writes executed twice | `make test-register-bus` (in CI) |
| The flow's default seed is the committed seed (R89) | both images, from one definition in the Makefile | `make check-committed-seeds` (in CI) |
| Standalone ACK ahead of a written frame (R59) | 0 in the chip rate run and in the link testbench | `ack_ahead` in `make test-link` (in CI), `runs/link_fixes.md` |
| No duplicate delivery after a peer reset (R60) | the link model fails without the DATA gate and passes with it | `make model-link`, `epoch_lost` in `make test-link` (in CI) |
| A send never completes `OK` with unread data (R61, R62) | a failed read after a service send has started aborts it (`link_tx_abort`, link-header bit 6) | `abort` in `make test-link`, `aborted_send` and `aborted_receive` in `make test-engine` (in CI) |
| Stamp preset never acknowledged and dropped (R63), pending `COMPLETION_OVERFLOW` cancelled (R64) | held until the matcher is idle; cancelled at the writer | `stamp_preset`, `overflow_cancel` in `make test-engine` (in CI) |
| Unexpected copies split between the SDRAM channels (R65) | bounce writes 0.106 to 0.113 Gb/s on each channel per node | the chip rate run |
| A reset of each domain alone, with an access in the first cycle after it ends, and memory resets that cut reads (R67) | every domain of the reset table; `service_abort` and `service_abort_late` | `reset_edges`, `reset_traffic`, `reset_reads`, `service_abort`, `service_abort_late` in `make test-top-long` (`runs/top_cases.md`, at release 1.1; `reset_edges`, `reset_traffic`, `resets` and `host_reset_access` rerun on the RTL of release 1.3, the others not) |
| Matcher, link layer, SDRAM controller, host port and crossing FIFO out of context | matcher 69.8 to 85.9 MHz (compute) and 76.4 to 91.0 MHz (service) against 67; link layer 84.4 to 87.5 MHz against 67 (at d1da527); SDRAM and host port above 167 MHz; not rerun after the release 1.2 mends | `make ooc-*` (`runs/matcher_ooc.md`, `runs/link_layer_1_1.md`, `runs/fifo_ooc.md`) |
| Worst-case match against a full list within 12 us (600 cycles), and 46.5 cycles per arrival and post | arrival 546 cycles (compute) and 545 (service); 37.4 and 22.3 cycles with 256 waiting messages | `make rate-matcher` at e31c2af (`runs/matcher_rate.md`) |
| Link trained within 100 us of the peer clock returning | 37.2 us | `make test-link` |
| Time-outs of the register interconnect and the host port | an access or engine request unanswered for 32,768 `clk_engine` cycles ends with `TIMEOUT`; a late answer is dropped | `make test-interconnect`, `make test-host` and their negatives |
| Shell netlist free of the variant | byte-identical under the service define | `make check-shell-variant-free` |

### Open

| Target | Best figure | Limit or cause | Run |
|---|---|---|---|
| Release 1.4 compute judgement: the committed seed and one other meet | committed seed 1 meets; seed 2 misses two chip-reset crossings into link port 1 (13.67 and 15.44 ns against 13.33 ns); seeds 3 and 4 did not route in 45 minutes | the chip-reset net crosses the die to the link ports, and the in-step link resets added loads to it; a placement from another free seed diverged on every compute seed | `runs/release_1.4.md`, `runs/pnr_shell_1_4.md` |
| Release 1.4 service rate run | every rate target met (deposits 2.234 and 2.243 Gb/s), window-close rule failed | the window opened at a backlog of 26 and 33 messages that drained to 12 and 16, so the figures are high by up to 0.035 Gb/s (derived bound 2.205 and 2.208 Gb/s, not judged) | `runs/release_1.4.md` |
| I/O budgets with routed pad figures | SDRAM I/O transfers from the release run; pad and board figures assumed | nextpnr reports no clock-to-pad or pad-to-pad figure for registers in the I/O cells, so the RGMII pin skews and the SDRAM pad delays stay assumed | specification, SDRAM and host port budgets |
| Engine kept to a region of its own | the engine takes every site that the locked shell leaves | an engine rectangle stalled router2 at 9,000 to 17,000 overused wires on every seed tried | `runs/pnr_frozen_shell.md` |
| Engine out of context at 67 MHz | service 61.86 MHz (seed 4), 57.0 and 58.0 MHz (seeds 3 and 2); the compute engine alone did not route at b868540 | the host channel writer (staging RAM 74 columns from its logic) and matcher paths; the engine alone is placed without the block-RAM plan of the chip; `clk_engine` of the committed compute seed is 57.0 MHz in the release 1.3 run, with its worst path from a receive channel writer through the deposit buffers' read data (`runs/release_1.3.md`) | `make ooc-engine` (`runs/engine_ooc.md`) |
| Link-event FIFO filled and overflowed at the top level (R68) | `event_fifo` held none of 12 events while the event writer was held | one memory reset does not hold the writer long enough, and the completion unit queues eight more event requests behind it, so the interface document's loss rule must count both queues | `runs/top_cases.md` |
| Remote fetch-and-add | specified (`doc/spec/fetch_add.rst`, the interface document's Fetch-and-add section, marked not built), model-checked (`make model-fetch-add`), not built | such work-queue entries complete with `QUEUE_ERROR`; the estimate of 1,116 and 1,212 LUTs is above the 720-LUT growth limit, about 730 with four reductions (`runs/fetch_add_size.md`) | `runs/fetch_add_model.md` |

### Planted faults and known misses

`tests/known_misses.txt` is empty: every CI check passes.
The known issues of the release are the open rows above and the weaknesses below.
Of the planted faults of the top-level cases, rows 8 (`took_head`, case limit now 4,200 s), 10 (`reset_traffic` now decides each cut receive's status from the failed acknowledges of its writes) and 14 are caught, and rows 6, 7, 9, 11, 12 and 13 were caught in the release 1.0 record and not run again.
Row 15 (stamp preset) survives: the matcher starts operations while a preset waits but still takes it at its next idle cycle, so the case cannot tell the planted order from the right one.
Row 16 (the send status of an aborted or failed service send) survives `service_abort` (run at 1c20b42): that send still completes `MEMORY_ERROR` without the term, and in `service_abort_late` both terms are true, so no case reaches the line with exactly one of them. Row 17 was not run.

### Known weaknesses

- Place and route: the shell is locked from one route of the compute image (seed 2 on the netlist of a5cc824, `runs/pnr_shell_1_4.md`), and the compute image is near the limit of router2: at release 1.2 about 30,000 more wires (a send-streamer padding form 280 LUT4 larger) made every compute run diverge (`runs/pnr_shell_1_2.md`), and one of six free-shell routes of release 1.3 diverged. In the release 1.3 run all eight seeds routed and met, and compute seed 1 met `clk_engine` by 0.12 MHz. Each image routes the locked shell's nets anew, so a shell path can differ between the images by its routing. The engine has no region of its own. Place and route read a netlist in which the flops fed across the shell boundary take their data on M; simulation reads the netlist before that change. Every shell flop with a constant on DI gets a constant LUT of its own, so the packer's two constant cells, paired by netlist order, go to engine flops; `scripts/floorplan.py` still binds a constant cell beside a locked shell flop so paired (R66), a workaround for a nextpnr 0.11 behaviour (a locked flop moved with its cluster root, and an assertion in the annealing refinement), not a fix of it.
- Reset crossings: every domain reset is in scope of `make check-reset-crossings`, and both images pass it (831 groups guarded, 256 waived, 0 failed, `runs/reset_crossings.md`). The waived groups lie inside the crossing FIFOs, where a late capture of a stopped side's state bit and up flag rests on an argument in the specification, which the check does not show. The check sees structure only and does not time the reset nets, and it counts a source cleared through a local reset copy (`reset_stages`, the SDRAM channels' copies, the receive MAC's copy) as held by its in-step cause under the same untimed assumption. Register pairs into flops without a reset are not judged (2,117 in the compute image and 1,767 in the service image from a cause in scope). A zero-delay simulation cannot show a partial capture, so only the check and the interconnect's engine-reset cases show the mend. The chip reset still asserts asynchronously: each PLL lock has 33 crossings into the global registers, which only the board pin resets, counted and not judged. The link receive domains keep an asynchronous assertion because their clock can stop, and the check finds no logic on a receive clock that runs on through them.
- Retrain: the late-trigger rule retrains both ports after a soft reset of `link_local` alone, where the port would have trained by itself. While the retirement of a frame waits for its body read, the replay timer runs on, so an extra go-back can follow. The late-retrain windows are hit by one point of `late_retrain` and one of `late_retrain_window`, and by chance in the 2 us sweep; "up" at the top level is resolved by register polls to about 2 us.
- After an engine reset the copy channel sweeps its slot table for 2,048 cycles and takes no slot report until then; no case fills the receive channel's report queue during the sweep.
- Hold: nextpnr analyses hold within each clock only and reports a violation only when it finds one; between two related clocks it flagged the safe direction in the demonstration (R58). The SDRAM capture transfers rest on the hold argument of the clock and reset plan, which assumes no skew within one global clock. nextpnr does not time the edge-to-divided transfer inside the gearing cells; the specification gives it at least 4.17 ns against an assumed 400 MHz design point (`runs/link_phy_gearing.md`). Only the A to B direction is swept for skew.
- Crossings: `make check-crossing-cells` works on the netlist before techmap, lets any logic into a reset synchronizer's reset pin, checks no Gray coding on RAM crossings and does not look at unclocked primitive inputs (PLL and divider resets, ECLK stop) or output pins. `scripts/check_crossings.py` bounds routed delays per clock pair only.
- The crossing FIFO's unit reset and its registered flags rest on simulation at four clock ratios and an argument in the specification; the bounded formal check and the unbounded proof are not committed.
- The I/O budgets rest on assumed figures, each marked in its section: the RGMII PHY's internal clock delay, the SDRAM device and board figures (tREF among them), the 25 ps DELAYF tap, board termination of the LVDS receive pairs and a CKE pull-down before configuration.
- The link layer's DATA gate waits for epoch 1 from the peer's current life; its bound (about 7 us after the SYNC_ACK reaches the peer, plus one repeat period per lost frame) is argued, and 2.06 us was measured once. Neither the abort bit nor the ACK hold is in the link model, and the model run with two engine resets (234 s) is not part of `make model-link`. An aborted last frame replayed after a retrain and an aborted message cut by an engine reset are not tested.
- One training pass of the link takes about 42 us, so only two fit in the 100 us retrain budget. An elastic-buffer overflow is counted but does not start a retrain.
- A register access or engine request not answered in 32,768 engine cycles ends with `TIMEOUT`, and a timed-out doorbell may still have run. A stamp preset held through a memory reset can wait about 200 us and then end with `TIMEOUT`, and is still applied; neither this nor a preset against the time-out is tested.
- The matcher's held arrival request bounds a post against a full bank at 587 cycles (derived; 561 and 573 measured), but moves the wait onto arrivals that join the unexpected list. The Murphi matcher model does not model the split entry read, the re-read after a commit, the single age test or the held request.
- The receive channel takes one message at a time and was busy 90.5 to 91.6 of the 92.8 cycles a message allows in the release 1.0 chip rate run. An aligned send over 3 KB in the service image now waits for buffer room instead of starting early; its rate effect was not measured apart from the chip rate run's 256-byte messages.
- The chip rate run loads send payloads and buffer fills straight into the SDRAM models, shortens the SDRAM power-up and never writes `CQ_CONSUMER`; it runs one seed and one window per image. Its host reads completions 64 at a time every 118 us and keeps 192 sends and 192 receives ahead per port, and these values suit this rate. The host-line margin is about one point, and the window-close rule can fail a run whose window opens at a receive-buffer peak.
- The reference model gives send completions no tag or source, writes zero where the RTL writes the receive's tag, source and port in `QUEUE_ERROR` and `LIST_FULL` receive completions (the interface document leaves those fields open), and has no ECC, memory errors, event queue or drop counts; the top-level testbench fills these in.
- The pending-overflow cancel is covered by the engine testbench only: at the top level the completion writer takes the event within a few cycles, and a host write cannot meet it. `reset_reads` relies on the SDRAM model keeping its contents across a memory reset, and `reset_traffic` stretches the power-up wait by forcing the controller's counter from the testbench. Of the long two-node cases (`make test-top-long`) only `resets`, `reset_edges`, `reset_traffic` and `host_reset_access` ran on the RTL of release 1.3, and the planted faults of the long cases (`make test-top-faults`) were not rerun after release 1.1 for most rows. `service_abort_late` cuts the fourth read with a fixed 8 us delay inside a window about 2.5 us wide; it checks which read was open, so a shift makes it fail rather than pass without the abort.
- The engine out of context is placed without the chip's block-RAM plan, so its figures are pessimistic for the chip but are the only engine figures at 67 MHz.
- The interface document states, where requests meet on one address or resource, the outcome read from the RTL, and many of those outcomes have no test (listed in its races section). A completion already handed to memory can land after a `CQ_SIZE` or `CQ_BASE` write.
- Line coverage merges every instance and both images and does not judge `?:` arms or empty `else` arms; the uncovered points are listed by unit in `runs/coverage.md`.
- The netlist smoke test runs only the `main` case, without cell delays, and the four-state run sends no host traffic.
- The pad defaults of the pin and bank plan come from one nextpnr 0.11 run read back with ecpunpack, and the board parts (CKE pull-downs, pull-ups on `reset_button_n` and `mdio`, LVDS termination) rest on the RTL and assumed figures.
