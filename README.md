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
| `runs/` | records of the runs that decided something, with report excerpts and placement pictures |

## Building and testing

The test command is

    make test

It runs every check listed in `tests/ci_checks.txt` (lint in Verilator, Icarus and yosys, the unit testbenches and their planted-fault runs, the pin and crossing checks, the planted faults of `tests/cases/faults.csv`, synthesis of both images and the nextpnr pack), six at a time, and ends with one `checks: N passed, N failed` line.
A check listed in `tests/known_misses.txt` is reported as a known miss with its reason and does not fail the run.
`.ci/run` installs what is missing (g++, make, python3, rumur from Debian) and calls `make test`.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the link protocol and the matcher pipeline (rumur, C compiled with `-O2 -mcx16`), outside CI |
| `make synth pack VARIANT=compute\|service` | synthesis (yosys `synth_ecp5 -nowidelut`) and the nextpnr pack of one image |
| `make pnr VARIANT=compute\|service SEED=n` | place and route of one image with `--placer static --router router2` |
| `make release` | both images at seeds 1 to 4, the timing and crossing judgement of every run, the bitstreams and the placement pictures |
| `make rate-matcher` | the matcher's full-length rate and worst-case runs |

Outputs go under `build/`, which may be a link to a cache folder.
The tools are the ones on the machine: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12 and Debian's rumur.

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | shared package, crossing cells (reset synchronizer, level and pulse synchronizers, request-acknowledge bridge, unit-reset Gray FIFO), CRC |
| `rtl/shell` | clock and reset unit, register interconnect, link ports, host port, SDRAM controllers, shell top |
| `rtl/engine` | queue-pair engine, DMA channels, packet buffers, completion unit, engine top, and the tag matcher in `matcher/` |
| `rtl/top` | chip top |
| `constraints` | LPF, pin plan, crossing bounds |
| `model` | Murphi models (`murphi/`) and the C++ reference model of one node (`ref/`) |
| `tb` | testbenches, behavioural models of the ECP5 cells used (`primitives/`), SDRAM and RGMII host models (`models/`) |
| `tests/cases` | test inputs written here, planted-fault table |
| `scripts`, `syn`, `mk` | checks, synthesis file lists and make fragments |

## Status

Figures come from the runs named beside them, and each run record in `runs/` gives its commit.
`.ci/run` on a clean clone of 83e8d6e with CI=true and an empty HOME passed 30 of 30 checks in 12 min 46 s on this 15-core machine; the later commits of this landing change documents only.

### Met

| Target | Figure | Run |
|---|---|---|
| Worst-case match against a full list within 12 us (600 cycles) | 546 cycles compute, 545 service | `make rate-matcher` at 0068133 (`runs/matcher_rate.md`) |
| Arrival and post within 46.5 cycles at 1.074 M per second, 256 waiting messages | arrival 37.4 and post 21.4 cycles (compute), 35.4 and 21.4 (service) | same |
| Service image with 255 stale receives ahead of every match | arrival 35.1 cycles | same |
| Matcher out of context at 67 MHz or more | 69.6 and 75.1 MHz compute (seeds 1, 2), 83.6, 83.1 and 75.2 MHz service (seeds 1 to 3) | `make ooc-matcher` at 3059206 (`runs/matcher_ooc.md`) |
| Engine out of context at 67 MHz | 71.1 MHz compute, 76.0 MHz service | `make ooc-engine` before the engine fixes |
| Link physical layer at 75 MHz with a third in hand | receive 131 to 143 MHz, local 140 to 151 MHz | `make pnr-link-phy` (specification, link physical layer) |
| Link trained within 100 us of the peer clock returning | 36 to 46 us | `make test-link` |
| SDRAM controller efficiency of at least 67.4% on the rate mix | 94.3% | `make test-sdram` |
| Pin plan: 175 of 259 pins, LVDS25 on banks 7 and 2, LVCMOS33 elsewhere, receive clocks on PCLK pairs | checked against the Trellis database | `make check-pins` |
| Shell netlist free of the variant | byte-identical under the service define | `make check-shell-variant-free` |
| Both images synthesize and pack for the LFE5U-85F-7 CABGA554 | compute 168 of 208 DP16KD, service 146 | `make pack` |
| Main path end to end over two nodes at full width | host send on node A deposited on node B with both completions | `make test-top` |
| Two-node runs with both ports, unexpected messages, wildcards, truncation, zero length, a corrupted frame, a stopped link clock, host stalls and a reset of each domain | `ci` 224, `mix` 379, `faults` 269, `stall` 299 and `resets` 556 checks passed, 0 failed | `test-top` and its long cases (`resets` at b85755c) |
| Main path on the synthesized netlist | 100 passed, 0 failed, run once before the engine fixes and the reset changes | `make test-top-netlist` |
| No unknown control output after reset (Icarus four-state run of one node) | 73 passed, 0 failed, and the planted unknown caught | `make test-top-fourstate` (in CI) |

### Open

| Target | Best figure | Limit or cause | Run |
|---|---|---|---|
| Both images route on every netlist | compute routed once (working tree of b4e91a2), service at 1b16400 and d111257 | router2 does not always converge (compute at 1b16400 and 8c3df36, service at a44b95e and 8c3df36 diverged): the overuse sits at the block-RAM rows (Y 46, 70, 82) where the matcher's wide RAM ports meet; static and heap placers and a row-spreading pre-place script were tried on the compute image | `runs/pnr_compute_first.md`, `runs/pnr_1b16400.md`, `runs/pnr_reset_tree.md` |
| Every clock met in the full chip | service image at d111257 (routed): every clock met except `clk_engine` 49.9 MHz and `clk_memory` 88.4 MHz; first compute route: `clk_engine` 52.2 MHz met, `clk_memory` 54.4 MHz missed | at 1b16400 reset nets released from one central synchronizer crossed the die; with local synchronizers (8c3df36, d111257) `clk_engine` is limited by link port 1's link layer (send table and send-data adder) and `clk_memory` by channel A's local reset reaching its crossing-FIFO state logic along the whole top edge | `runs/pnr_1b16400.md`, `runs/pnr_reset_tree.md` |
| Matcher rate with 2,048 messages waiting (the unexpected list full) | arrival mean 87.8 cycles (compute), 108.5 (service), offers queue | every fresh unexpected message holds its port until a slot frees (about 850 cycles), as the specification requires of a full list; freeing slots to the first waiting head was the first attempt | `make rate-matcher` at fc42fce |
| Routed crossings within their bounds (`constraints/crossings.csv`) | service at d111257: 38 of 41 clock pairs | the channel A write-data move (5.65 ns against 5.03 ns) and the reset requests into the synchronizers of `clk_memory` (8.66 ns) and `clk_capture[1]` (10.87 ns) against 8.00 ns | `runs/pnr_reset_tree.md` |
| Matcher out of context on every seed | compute seed 3 66.27 MHz | routing from a posted bank's candidate stamp into the oldest-candidate tree | `runs/matcher_ooc.md` |
| SDRAM controller out of context at 167 MHz | 145.9 to 158.0 MHz on four seeds (125 MHz met) | the crossing FIFO's state logic and the 5.05 ns block-RAM clock-to-output without the output register | `runs/sdram_ooc.md` |
| Host port out of context at 167 MHz | 148.2 MHz `clk_memory`, 143.4 MHz `rgmii_rx_clock` before the FIFO's full flag was registered, not rerun | crossing FIFO | specification, host port |
| Link layer out of context at 66.7 MHz | 66.4 MHz | one seed only | specification, link layer |
| Shell placed once and frozen for both images | not built | the placement freeze and the compare script do not exist yet | |
| Top-level rate run (2.2 Gb/s of deposits, controller efficiency in the chip) | not built | | |
| Release runs: four seeds of both images, 90% line coverage of the top-level testbench, netlist smoke test and four-state run of the chip, `ecppack` of a timing-clean route | not run for a release | the targets exist (`make release`, `test-top-netlist`, `test-top-fourstate`) but no image meets timing yet | |
| Remote fetch-and-add | not built | such work-queue entries complete with `QUEUE_ERROR` | |

### Known weaknesses

- Hold: nextpnr's min-delay check reported no violation on the routed runs, but nextpnr does not time the transfer between the edge clock and the divided clock inside the gearing cells.
- `scripts/check_crossings.py` bounds the routed delay of every clock pair against `constraints/crossings.csv`. That every crossing path ends in a synchronizer rests on the crossing list in the specification and is not checked on the netlist.
- The crossing FIFO's unit reset is covered by simulation at four clock ratios. A bounded formal check found nothing to step 124 but did not catch the planted fault at depth 120, and the unbounded proof did not converge, so neither is committed.
- The I/O budgets rest on assumed figures, each marked in its section: the RGMII PHY's internal clock delay, the SDRAM device and board figures, the 25 ps DELAYF tap, board termination of the LVDS receive pairs and a CKE pull-down before configuration.
- After an engine reset the link layer keeps quiet for 40 us so that no stale SYNC_ACK can be taken for a new one. That bound rests on a frame-lifetime argument in the specification, not on a proof. When both engines reset together neither side raises `PEER_EPOCH`.
- One training pass of the link takes about 42 us, so only two fit in the 100 us retrain budget. An elastic-buffer overflow is counted but does not start a retrain.
- The host port and the register interconnect have no time-out, so a unit that never answers stalls them. A multi-register write cut by a reset leaves its earlier registers written and answers `BUSY`.
- The SDRAM controller can delay a refresh by about 560 cycles behind two 32-burst requests, assumes its acknowledge FIFO never fills, and does not check that a request stays inside its 1 KB block.
- The engine's own sanity testbench is kept outside the repository, so the engine is covered in CI by the top-level testbench only. The engine's handling of `POST_TOOK_HEAD` has never been exercised. Each receive channel handles one message at a time, so matcher latency adds to every message, and each send reader keeps one read outstanding.
- The Murphi matcher model takes three runs of 83 to 130 s (7 min 25 s together) and does not cover the order in which waiting heads get freed slots. The link model checks two messages with a sequence space of 4 and a window of 2; three messages took 382 s and is not in `make model`.
- The matcher rate runs hold `result_ready` high and free every slot 50 cycles after its `POST_HIT`. Where the commit order cannot be seen at the ports, the matcher testbench infers it.
