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

It runs every check listed in `tests/ci_checks.txt` (lint in Verilator, Icarus and yosys, the unit testbenches and their planted-fault runs, the pin checks, the netlist crossing-cell check, the two-node testbench of both images with its four-state run and a short chip rate run, the planted faults of `tests/cases/faults.csv`, synthesis of both images and the nextpnr pack), six at a time, and ends with one `checks: N passed, N failed` line.
A check listed in `tests/known_misses.txt` is reported as a known miss with its reason and does not fail the run.
`.ci/run` installs what is missing (g++, make, python3, rumur from Debian) and calls `make test`.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the link protocol and the matcher pipeline (rumur, C compiled with `-O2 -mcx16`), outside CI |
| `make synth pack VARIANT=compute\|service` | synthesis (yosys `synth_ecp5 -nowidelut`) and the nextpnr pack of one image |
| `make pnr VARIANT=compute\|service SEED=n` | place and route of one image with `--placer static --router router2 --tmg-ripup`, with the block-RAM plan and every shell cell locked from `constraints/` |
| `make release` | from a clean checkout into an empty build folder: synthesis, both images at seeds 1 to 4 with the frozen shell, the timing, crossing and shell-placement judgement of every run, bitstreams, placement pictures, `coverage-top`, `release-netlist` and `release-rate`, and a record in `build/release/record.txt` |
| `make shell-placement`, `make paired-flops` | the frozen shell placement from a route with a free shell, and the list of shell flops paired differently in the two images |
| `make check-shell-placement SEED=n` | every shell cell on the same site in the routed images of both variants |
| `make coverage-top` | line coverage of the RTL by the two-node testbench, both images merged, with the uncovered lines by unit |
| `make release-netlist` | the two-node smoke test on the netlist that place and route reads, and the Icarus four-state run, both images |
| `make release-rate` | the chip rate and worst-case runs of both images, failing on any missed rate |
| `make pin-table`, `make check-pin-table` | the generated tables of the pin and bank plan, and their check against the LPF |
| `make rate-matcher` | the matcher's full-length rate and worst-case runs |
| `make rate-top VARIANT=compute\|service` | the two-node chip rate run (deposits, send reads, copies, SDRAM efficiency, matcher share, host line load) and the top-level worst-case match |
| `make test-top-long`, `make test-top-faults` | the long two-node cases and the planted faults that are too slow for CI |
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

Release 1.0 is marked at 2639deb, the commit on which `make release` ran from a clean checkout into an empty build folder (`runs/release_1.0.md`).
The run completed every step; its judgement fails on the open rows below, which are listed with their best figures and causes.
Figures come from the runs named beside them, and each run record in `runs/` gives its commit.
`.ci/run` on a clean clone of a6937d0 with CI=true and an empty HOME passed 42 of 42 checks in 12 min 6 s on this 15-core machine, with no known miss; the later commits change documents only.

### Met

| Target | Figure | Run |
|---|---|---|
| Shell placed once and locked in both images | 35,958 shell cells (logic, I/O cells, I/O registers, PLLs, dividers, edge and global buffers) locked from `constraints/shell_placement.csv`; 35,956 on the same site in both routed images (see the open row) | release run, `make check-shell-placement` |
| Every clock met, setup, on the committed seed and one more (service image) | seeds 1 to 4, `clk_engine` 58.8 to 62.4 MHz, `clk_memory` 129.3 to 133.6 MHz, every other clock met | release run (`runs/release_1.0.md`) |
| `clk_engine` 50 MHz in every routed image | compute 54.8 MHz (seed 4), service 58.8 to 62.4 MHz | same |
| Routed crossings within their bounds | service seeds 3 and 4: 33 of 33 clock pairs; every run: the reset request copies (capture clocks 1.4 to 2.5 ns against 8.00 ns, where 2971c2f had 9.0 to 13.7 ns) and the SDRAM I/O transfers (3.22 to 3.88 ns against 5.03, 2.01 to 3.14 ns against 6.37) | same |
| Bitstream packs | `ecppack` of service seeds 1 and 4 and compute seed 4 of the release run | `make bitstream` in the release folder |
| Chip rate: 2.2 Gb/s of deposits, 2.2 Gb/s of send reads and 0.44 Gb/s of copies per node | compute: deposits 2.205 and 2.209 Gb/s, send reads 2.207 and 2.217, copies 0.441 and 0.441; service: 2.207 and 2.207, 2.207 and 2.206, 0.441 and 0.441 (nodes A and B) | `make release-rate` in the release run (`runs/chip_rate.md`) |
| Worst-case match at the top level, from the header reaching the matcher | 536 cycles (10.72 us, compute) and 535 (service) against 600; the second port's header queued a further 503 and 500 cycles | same |
| Line coverage of the RTL by the top-level testbench of at least 90% | 1,764 of 1,909 line points (92.4%), both images merged, uncovered lines by unit in `runs/coverage.md` | `make coverage-top` in the release run |
| Smoke test on the synthesized netlist, both images | `main` 100 passed, 0 failed on the netlist that place and route reads | `make release-netlist` in the release run (`runs/netlist_smoke.md`) |
| No unknown control output after reset (Icarus four-state run, both images) | 73 passed, 0 failed each, and the planted unknown caught | same, and `make test-top-fourstate` in CI |
| Every crossing ends in a listed crossing cell | 475 of 475 crossings in both images, the reset request copies included | `make check-crossing-cells` (in CI) |
| Pin plan: 175 of 259 pins, LVDS on the 2.5 V banks 7 and 2, LVCMOS33 elsewhere, receive clocks on PCLK pairs, fast slew on the 125 MHz outputs | checked against the Trellis database; `doc/pins.rst` generated from the LPF and checked | `make check-pins`, `make check-pin-table` (in CI) |
| Cut send doorbell (review R46) | a doorbell cut before its first whole entry leaves the queue pair off the scheduler | `make test-cut-doorbell` (in CI) |
| Worst-case match against a full list within 12 us (600 cycles) | arrival 546 cycles (compute) and 545 (service); post 561 measured, 587 derived for a full bank | `make rate-matcher` at e31c2af (`runs/matcher_rate.md`) |
| Arrival and post within 46.5 cycles, 256 waiting messages | arrival 37.4 and post 22.3 cycles (compute), 35.5 and 22.3 (service) | `make rate-matcher` at e31c2af |
| Arrival and post within 46.5 cycles with the unexpected list held just below full (1,984 to 2,047 of 2,048 slots) | 2,035 to 2,041 slots allocated; arrival 37.4 and post 25.3 cycles (compute), 35.6 and 25.4 (service) | `make rate-matcher` at e31c2af |
| Service image with 255 stale receives ahead of every match | arrival 35.2 cycles | same |
| Matcher out of context at 67 MHz, every seed | 69.84 to 85.89 MHz (compute) and 76.39 to 91.02 MHz (service) on seeds 1 to 4 | `make ooc-matcher` at e31c2af (`runs/matcher_ooc.md`) |
| Link layer out of context at 67 MHz | 86.38, 86.51, 91.29 and 80.62 MHz on seeds 1 to 4 | `make ooc-link-layer` at 944556b (`runs/link_layer_ooc.md`) |
| SDRAM controller and host port out of context at 167 MHz | SDRAM `clk_memory` 169.5 to 188.9 MHz; host `clk_memory` 172.2 to 187.5 MHz and `rgmii_rx_clock` 172.9 to 208.6 MHz, seeds 1 to 4 | `make ooc-sdram`, `make ooc-host` with the crossing FIFO of 7047a4e (`runs/fifo_ooc.md`) |
| Crossing FIFO out of context at 167 MHz | 177.2 to 215.3 MHz write side, 220.3 to 239.3 MHz read side | `make ooc-fifo` (`runs/fifo_ooc.md`) |
| Link physical layer at 75 MHz with a third in hand | receive 131 to 143 MHz, local 140 to 151 MHz | `make pnr-link-phy` (specification, link physical layer) |
| Link trained within 100 us of the peer clock returning | 36 to 46 us | `make test-link` |
| SDRAM efficiency of at least 67.4% on the rate mix | 94.1 to 95.0% in the controller's testbench; 78 to 85% while busy in the chip rate run | `make test-sdram` at 51098a9, `make rate-top` |
| SDRAM limits | a request crossing its 1 KB block is refused; the acknowledge FIFO holds at most 3 of 16 entries by rate (asserted at 4); the longest refresh wait is 464 cycles measured, 543 derived, against 560 | `make test-sdram` and `make test-sdram-planted` |
| Time-outs of the register interconnect and the host port | an access or engine request unanswered for 32,768 `clk_engine` cycles ends with `TIMEOUT`; a late answer is dropped | `make test-interconnect`, `make test-host` and their negatives |
| Both engines reset together, and power-up | each port raises `PEER_EPOCH` once | `make test-link`, top-level `engines_together` case |
| Shell netlist free of the variant | byte-identical under the service define | `make check-shell-variant-free` |
| Two-node runs of every unit at the top level | `ci` 224, `ecc` 309, `copy` 243, `counters` 878, `took_head` 6,597, `reset_traffic` 313, `engines_together` 250 checks passed (compute), `service` 371 (service image, all eight DMA channels busy at once), 0 failed | `make test-top`, `make test-top-long` (`runs/top_cases.md`) |
| The engine's own testbench, written from the specification | 15 cases per image against the reference model (send, receive, unexpected copies, wildcards, truncation, zero length, back-pressure on every boundary stream, SECDED, completion overflow, register reset values, engine reset in mid-traffic); 15 of 15 cases pass in both images (29,699 and 29,712 checks, 0 failed) after the host-channel fix of 78b9d9e, which the `engine_reset` case found, and the planted run is caught | `make test-engine` and `make test-engine-negative` (in CI) |

### Open

| Target | Best figure | Limit or cause | Run |
|---|---|---|---|
| Every clock met in the compute image on the committed seed and one more | seed 4 routed: `clk_engine` 54.8 MHz, `clk_memory` 123.7 MHz (missed), every other clock met; seeds 1 to 3 stopped at 45 minutes with router2 diverging (5,400 to 7,200 overused wires) | with the frozen shell the compute image is past router2's limit on three seeds of four; on seed 4 channel A's scheduler choice runs through a LUT that the shell placement holds 31 tiles from the rest of its path. Attempts: the block-RAM plan (2971c2f), shell regions and the frozen shell, timing-driven rip-up | `runs/release_1.0.md`, `runs/pnr_frozen_shell.md` |
| Hold met in every run | not analysed | nextpnr 0.11 prints no hold analysis for the ECP5, so `scripts/check_timing.py` fails hold on every run | same |
| Every routed crossing within its bound in every run | 32 of 33 clock pairs on compute seed 4 and service seeds 1 and 2: `clk_engine` to `rgmii_rx_clock` 9.95 to 14.23 ns against 8.00 ns | the engine chip reset reaches the host port's receive chip-reset synchronizer across the die; that synchronizer is the one that still takes another domain's synchronized reset instead of a request copy | same |
| Every shell cell on the same site in both images | 35,956 of 35,958 | channel A's command reset flop and link 0's lost-lock flag take their data from the packer's constant cell through DI, and nextpnr moved them off their locked sites | same |
| Engine kept to a region of its own | the engine takes every site that the locked shell leaves | an engine rectangle stalled router2 at 9,000 to 17,000 overused wires on every seed tried, and one trial stalled in the annealing refinement | `runs/pnr_frozen_shell.md` |
| I/O budgets with routed pad figures | SDRAM I/O transfers from the release run; pad and board figures assumed | nextpnr reports no clock-to-pad or pad-to-pad figure for registers in the I/O cells, so the RGMII pin skews and the SDRAM pad delays stay assumed | specification, SDRAM and host port budgets |
| Host line load within the budget | 65 to 66% host to chip and 45 to 48% chip to host in the chip rate run | the budget assumed 58% and 29% | `runs/chip_rate.md` |
| Engine out of context at 67 MHz | service 61.86 MHz (seed 4), 57.0 and 58.0 MHz (seeds 3 and 2); the compute engine alone did not route at b868540 | the host channel writer (staging RAM 74 columns from its logic) and matcher paths; the engine alone is placed without the block-RAM plan of the chip | `make ooc-engine` (`runs/engine_ooc.md`) |
| Remote fetch-and-add | not built | such work-queue entries complete with `QUEUE_ERROR` | |

### Planted faults and known misses

`tests/known_misses.txt` is empty: every CI check passes.
The known issues of the release are the open rows above and the weaknesses below.
Of the planted faults of the top-level cases, six are caught. Row 10 (the DMA writer's failed acknowledge) survives, because `reset_traffic` accepts either `OK` or `MEMORY_ERROR` for the receive cut by a memory reset. Row 8 (`POST_TOOK_HEAD` routing in `engine_top`) is undecided: its run stopped at the 1,800 s case limit with no failed check, and a clean `took_head` run takes 1,719 s.

### Known weaknesses

- Place and route: the shell is locked from one route of the service image (seed 1 at ca11238), and each image routes the shell's nets anew, so the same locked shell paths routed up to 17 MHz apart (`runs/pnr_frozen_shell.md`). The compute image is close to the limit of router2 with the frozen shell. The engine has no region of its own: an engine rectangle stalled router2 on every seed tried, so the engine takes every site that the locked shell leaves. The placement needs the block-RAM plan, and place and route read a netlist in which 1,056 flops fed across the shell boundary or listed in `constraints/paired_flops.txt` take their data on M (the packer's own form of an unpaired flop); simulation reads the netlist before that change. The paired-flop list comes from one pack of each image, and a shell change needs both lists rebuilt (`make paired-flops`, `make shell-placement`).
- Hold: nextpnr 0.11 prints no hold analysis for the ECP5, so no run checks hold. nextpnr also does not time the edge-to-divided transfer inside the gearing cells; the specification gives that transfer at least 4.17 ns against an assumed 400 MHz design point, and the device's stop, divider reset and restart sequence is not used, so training absorbs the divider phase (`runs/link_phy_gearing.md`). Only the A to B direction is swept for skew.
- Crossings: `make check-crossing-cells` works on the netlist before techmap, lets any logic into a reset synchronizer's reset pin, checks no Gray coding on RAM crossings and does not look at unclocked primitive inputs (PLL and divider resets, ECLK stop) or output pins. `scripts/check_crossings.py` bounds routed delays per clock pair only.
- The crossing FIFO's unit reset and its registered flags rest on simulation at four clock ratios and an argument in the specification. A bounded formal check found nothing to step 124 but did not catch the planted fault at depth 120, and the unbounded proof did not converge, so neither is committed.
- The I/O budgets rest on assumed figures, each marked in its section: the RGMII PHY's internal clock delay, the SDRAM device and board figures (tREF among them), the 25 ps DELAYF tap, board termination of the LVDS receive pairs and a CKE pull-down before configuration. The SDRAM buffers are `PDPW16KD` instances, because yosys cannot infer the output register, and their clock-to-output comes from the Trellis database.
- After an engine reset the link layer keeps quiet for 40 us so that no stale SYNC_ACK can be taken for a new one, a bound that rests on a frame-lifetime argument. A survivor that never heard the peer's epoch 1 (the peer reset within the ACK delay after its handshake, or every epoch-1 frame lost) cannot see the peer's reset, and DATA taken by the lost life can then be delivered again; the interface document states the window.
- One training pass of the link takes about 42 us, so only two fit in the 100 us retrain budget. An elastic-buffer overflow is counted but does not start a retrain.
- A register access or engine request not answered in 32,768 engine cycles ends with `TIMEOUT`, and a timed-out doorbell may still have run. A host reset during the hold after a time-out frees the unit's late acknowledge for the next access. The 11,700-cycle figure for the slowest legitimate access is derived, not measured. A full response slot while the transmit domain is held in reset still stalls the port.
- The matcher's held arrival request bounds a post against a full bank at 587 cycles (derived; 561 and 573 measured), but moves the wait onto arrivals that join the unexpected list: a waiting head measured 598 cycles where it took 122 before. The Murphi matcher model, rerun unchanged at 7540d7c (`make model-matcher`: collide, limits and heads pass with 4.7, 4.9 and 7.5 million states in 7 min 35 s, and its three planted faults are found), does not model the split entry read, the re-read after a commit, the single age test or the held request; these rest on the specification's arguments and the directed cases.
- The receive channel takes one message at a time and was busy 90.5 to 91.6 of the 92.8 cycles a message allows in the chip rate run. A send reader keeps a second read only on the same SDRAM channel. A memory reset while a send reader has two reads outstanding is not tested.
- The chip rate run loads send payloads and buffer fills straight into the SDRAM models, shortens the SDRAM power-up and never writes `CQ_CONSUMER`; it runs one seed and one window. Every bounce slot starts on a 4 KB boundary, so all unexpected-copy traffic lands on channel A, which the specification's even split does not assume.
- The reference model gives send completions no tag or source, writes zero where the RTL writes the receive's tag, source and port in `QUEUE_ERROR` and `LIST_FULL` receive completions (the interface document leaves those fields open), and has no ECC, memory errors, event queue or drop counts; the top-level testbench fills these in.
- The 8-entry link-event FIFO is never filled at the top level, and an access in the first cycle after a reset is checked at the boundary for the memory domain only.
- The engine out of context is placed without the chip's block-RAM plan, so its figures are pessimistic for the chip but are the only engine figures at 67 MHz.
- The interface document states, where requests meet on one address or resource, the outcome read from the RTL, and many of those outcomes have no test (listed in its races section). Found while writing it and left as they are: a stamp preset that meets matcher traffic is acknowledged and dropped; in the service image an unaligned send longer than 4,064 bytes is released before all its payload is read, so a later read failure sends zeros and completes `OK`; a completion already handed to memory can land after a `CQ_SIZE` or `CQ_BASE` write; and a pending `COMPLETION_OVERFLOW` is not cancelled when the host clears the flag or sets the queue up again.
- Line coverage merges every instance and both images and does not judge `?:` arms or empty `else` arms; the 145 uncovered points (reset arms, error paths never driven, unreachable defaults, host-port registers, MDIO, `SCRATCH`, channel B's register block, the matcher's collision logs and re-walks) are listed by unit in `runs/coverage.md`.
- The netlist smoke test runs only the `main` case, without cell delays, and the four-state run sends no host traffic.
- The chip rate bench's host keeps 192 sends ahead per port; every port runs at the link limit, 0.3 to 0.4% above each rate target, on one seed and one window per image. The link layer can send a standalone ACK ahead of a written data frame in the cycle after a frame closes (15 such ACKs, at most 0.06% of a port's wire time); a one-term fix was tried in a private copy only.
- The pad defaults of the pin and bank plan come from one nextpnr 0.11 run read back with ecpunpack, and the board parts (CKE pull-downs, pull-ups on `reset_button_n` and `mdio`, LVDS termination) rest on the RTL and assumed figures.
