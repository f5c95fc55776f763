# Line coverage of the two-node testbench

`make coverage-top` builds the two-node testbench of both images with `--coverage-line` (short SDRAM power-up, as in `make test-top`), runs ten of the top-level cases four at a time, merges their `coverage.dat` files with `verilator_coverage --write` and reports the merged data with `scripts/coverage_report.py`.
The target fails when any case fails, when a case leaves no data, or when the total is below 90%.
The unit table and the uncovered lines are written to `build/coverage_top/` as `coverage_units.md` and `uncovered_lines.txt`, with the annotated sources in `annotated/`.

## How a line is counted

With `--coverage-line`, Verilator 5.046 puts one counter at the head of every block of statements.
The counters come out as two kinds of point:

- line points for the body of an `always`, `initial`, function or task (`block`), for every case item with `default` included (`case`), and for the arms of an `if` that is part of an `else if` chain (`if`, `elsif`, `else`)
- branch points for the two arms of every other `if`, and for the two arms of every `?:`

A point covers the statements of its block down to the next nested block.
The report counts every line point, and every `if` or `else` branch point that holds statements, because those arms have no line point of their own.
An empty `else` (an `if` written without one) and the `?:` arms are decisions inside a line, so they are printed but not counted.
Continuous assignments, declarations and instance connections get no point, so `rtl/top/nic_top.sv`, which holds only those, does not appear in the table.
The testbench, the SDRAM and RGMII models and the primitive models are switched off with `coverage_off -file "tb/*"`.

The report counts one point per source location (file, line, column and kind).
The copies of a point in other instances, other parameter sets and the other image are merged, so a point is covered when any of them ran it.
Both images were run and merged: the compute image with nine cases and the service image with `service`.

The same merged data counted in other ways:

| Count | Covered | Total | Coverage |
|---|---:|---:|---:|
| line and statement-arm points, merged (the figure) | 1,764 | 1,909 | 92.4% |
| line points only, merged | 946 | 1,017 | 93.0% |
| line and statement-arm points per instance | 2,574 | 2,754 | 93.5% |
| `verilator_coverage` summary, every point per instance | 4,609 | 5,077 | 90.8% |

The first version of the report counted line points only.
We changed it once we saw that the arms of a plain `if` were branch points, because the statements inside them were then not counted at all.
The reset arms of the asynchronous flops are among them.

## Runs

| Commit | Cases | Wall time | Result |
|---|---|---|---|
| b81d525 | all eleven compute cases and `service` | 25 min 31 s | every case passed, 945 of 1,016 line points (93.0%) |
| 8971ca6 | `took_head`, `counters`, `resets`, `ecc`, `ci` and `service` | 22 min 57 s | every case passed, 946 of 1,017 line points (93.0%), 1,758 of 1,909 with the arms (92.1%) |
| 6d3ce59 | the ten below | 23 min 56 s | every case passed, 1,764 of 1,909 points (92.4%) |

Every run was made from a clean `git archive` export of its commit with an empty build folder, on this 15-core machine at a load average of 12 to 22.
The two builds took 1.5 to 2.6 min, side by side.

### Choosing the cases

The first run gave each case's points, which we counted again with the statement arms.
Taken greedily by new points per second of run time, ten of the twelve cases are needed to reach every point that all of them reach:

| Case | Run time at b81d525 (s) | Points covered | New points in greedy order |
|---|---:|---:|---:|
| `ci` | 175 | 1,619 | 1,619 |
| `ecc` | 214 | 1,560 | 47 |
| `counters` | 811 | 1,728 | 68 |
| `reset_traffic` | 472 | 1,566 | 10 |
| `resets` | 737 | 1,561 | 5 |
| `copy` | 299 | 1,582 | 2 |
| `took_head` | 1,153 | 1,532 | 7 |
| `stall` | 188 | 1,531 | 1 |
| `service` (service image) | 364 | 1,637 | 1 |
| `faults` | 397 | 1,540 | 1 |
| `mix` | 327 | 1,619 | 0 |
| `engines_together` | 263 | 1,547 | 0 |

Leaving out `mix` and `engines_together` saves 10 minutes of core time.
The wall time is set by `took_head`, which runs for about 20 minutes and is the only case that fills the unexpected list.

### Run at 6d3ce59

```
compute/reset_traffic: exit 0 after 493 s, 313 passed, 0 failed
compute/resets: exit 0 after 748 s, 540 passed, 0 failed
compute/counters: exit 0 after 806 s, 878 passed, 0 failed
compute/faults: exit 0 after 410 s, 267 passed, 0 failed
service/service: exit 0 after 350 s, 371 passed, 0 failed
compute/copy: exit 0 after 308 s, 243 passed, 0 failed
compute/ecc: exit 0 after 237 s, 309 passed, 0 failed
compute/took_head: exit 0 after 1193 s, 6597 passed, 0 failed
compute/stall: exit 0 after 200 s, 299 passed, 0 failed
compute/ci: exit 0 after 186 s, 224 passed, 0 failed
empty else and ?: arms (not counted): 726 of 808 taken
line coverage: 1764 of 1909 points, 92.4% (minimum 90%)
```

| Unit | Line points | Covered | Coverage |
|---|---:|---:|---:|
| `common/cdc_fifo` | 74 | 72 | 97.3% |
| `common/cdc_handshake` | 22 | 20 | 90.9% |
| `common/crc32_d16` | 2 | 2 | 100.0% |
| `common/reset_sync` | 3 | 3 | 100.0% |
| `common/sync_level` | 3 | 3 | 100.0% |
| `engine/completion_unit` | 90 | 89 | 98.9% |
| `engine/copy_channel` | 41 | 37 | 90.2% |
| `engine/dma_registers` | 21 | 21 | 100.0% |
| `engine/dma_writer` | 31 | 29 | 93.5% |
| `engine/engine_top` | 32 | 30 | 93.8% |
| `engine/fifo_block` | 14 | 14 | 100.0% |
| `engine/fifo_small` | 10 | 10 | 100.0% |
| `engine/host_channel` | 57 | 46 | 80.7% |
| `engine/matcher` | 354 | 333 | 94.1% |
| `engine/memory_read_arbiter` | 10 | 10 | 100.0% |
| `engine/memory_write_arbiter` | 14 | 13 | 92.9% |
| `engine/queue_pair_engine` | 119 | 110 | 92.4% |
| `engine/receive_channel` | 37 | 34 | 91.9% |
| `engine/send_channel` | 43 | 41 | 95.3% |
| `engine/send_reader` | 29 | 20 | 69.0% |
| `engine/stream_register` | 10 | 10 | 100.0% |
| `shell/clock_reset` | 28 | 24 | 85.7% |
| `shell/host` | 258 | 211 | 81.8% |
| `shell/link` | 314 | 302 | 96.2% |
| `shell/register_interconnect` | 29 | 21 | 72.4% |
| `shell/sdram` | 240 | 235 | 97.9% |
| `shell/shell_top` | 24 | 24 | 100.0% |
| total | 1909 | 1764 | 92.4% |

### Release 1.2 run at 47b0273

`make coverage-top` in the release run, with the same ten cases: every case passed, 1,776 of 1,920 points (92.5%).
The points added since 6d3ce59 come from later RTL changes, the mends of release 1.2 among them.

| Unit | Line points | Covered | Coverage |
|---|---:|---:|---:|
| `common/cdc_fifo` | 74 | 72 | 97.3% |
| `common/cdc_handshake` | 22 | 20 | 90.9% |
| `common/crc32_d16` | 2 | 2 | 100.0% |
| `common/reset_sync` | 3 | 3 | 100.0% |
| `common/sync_level` | 3 | 3 | 100.0% |
| `engine/completion_unit` | 94 | 93 | 98.9% |
| `engine/copy_channel` | 43 | 39 | 90.7% |
| `engine/dma_registers` | 21 | 21 | 100.0% |
| `engine/dma_writer` | 31 | 30 | 96.8% |
| `engine/engine_top` | 32 | 30 | 93.8% |
| `engine/fifo_block` | 14 | 14 | 100.0% |
| `engine/fifo_small` | 10 | 10 | 100.0% |
| `engine/host_channel` | 57 | 46 | 80.7% |
| `engine/matcher` | 354 | 333 | 94.1% |
| `engine/memory_read_arbiter` | 10 | 10 | 100.0% |
| `engine/memory_write_arbiter` | 14 | 13 | 92.9% |
| `engine/queue_pair_engine` | 119 | 110 | 92.4% |
| `engine/receive_channel` | 37 | 34 | 91.9% |
| `engine/send_channel` | 43 | 41 | 95.3% |
| `engine/send_reader` | 29 | 20 | 69.0% |
| `engine/stream_register` | 10 | 10 | 100.0% |
| `shell/clock_reset` | 28 | 24 | 85.7% |
| `shell/host` | 262 | 215 | 82.1% |
| `shell/link` | 314 | 301 | 95.9% |
| `shell/register_interconnect` | 30 | 22 | 73.3% |
| `shell/sdram` | 240 | 236 | 98.3% |
| `shell/shell_top` | 24 | 24 | 100.0% |
| total | 1920 | 1776 | 92.5% |

### Release 1.3 run at 66c4487

`make coverage-top` in the release run, with the same ten cases: every case passed, 1,779 of 1,923 points (92.5%).
The new points are those of `reset_in_step`.

| Unit | Line points | Covered | Coverage |
|---|---:|---:|---:|
| `common/cdc_fifo` | 74 | 72 | 97.3% |
| `common/cdc_handshake` | 22 | 20 | 90.9% |
| `common/crc32_d16` | 2 | 2 | 100.0% |
| `common/reset_in_step` | 3 | 3 | 100.0% |
| `common/reset_sync` | 3 | 3 | 100.0% |
| `common/sync_level` | 3 | 3 | 100.0% |
| `engine/completion_unit` | 94 | 93 | 98.9% |
| `engine/copy_channel` | 43 | 39 | 90.7% |
| `engine/dma_registers` | 21 | 21 | 100.0% |
| `engine/dma_writer` | 31 | 30 | 96.8% |
| `engine/engine_top` | 32 | 30 | 93.8% |
| `engine/fifo_block` | 14 | 14 | 100.0% |
| `engine/fifo_small` | 10 | 10 | 100.0% |
| `engine/host_channel` | 57 | 46 | 80.7% |
| `engine/matcher` | 354 | 333 | 94.1% |
| `engine/memory_read_arbiter` | 10 | 10 | 100.0% |
| `engine/memory_write_arbiter` | 14 | 13 | 92.9% |
| `engine/queue_pair_engine` | 119 | 110 | 92.4% |
| `engine/receive_channel` | 37 | 34 | 91.9% |
| `engine/send_channel` | 43 | 41 | 95.3% |
| `engine/send_reader` | 29 | 20 | 69.0% |
| `engine/stream_register` | 10 | 10 | 100.0% |
| `shell/clock_reset` | 28 | 24 | 85.7% |
| `shell/host` | 262 | 215 | 82.1% |
| `shell/link` | 314 | 301 | 95.9% |
| `shell/register_interconnect` | 30 | 22 | 73.3% |
| `shell/sdram` | 240 | 236 | 98.3% |
| `shell/shell_top` | 24 | 24 | 100.0% |
| total | 1923 | 1779 | 92.5% |

## Uncovered lines

The 145 uncovered points of the run at 6d3ce59 fall into four groups; the 144 of releases 1.2 and 1.3 were not grouped again.
`uncovered_lines.txt` lists each of them with its lines and source text.

**Unreachable defaults (20).**
These are `default` arms of case statements over every state of an enumerated state register, which no legal state reaches.
They are in `completion_unit`, `copy_channel`, `host_channel`, `memory_write_arbiter`, `queue_pair_engine`, `receive_channel`, `send_channel`, `send_reader` (2), the matcher (5, in `tag_matcher`, `posted_bank` and `unexpected_bank`), `host_executor`, `host_mac_rx` (2, an arm and the `if` inside it), `link_phy_receive` and `sdram_scheduler` (2).

**Reset arms and resets in mid-traffic (37).**

- `clock_reset`, the three reset arms of the flops on the board reset alone. The testbench asserts that reset from time zero and never again, so no clock edge or reset edge runs them.
- `cdc_fifo` (2), a far side that stops again while this side clears, which takes a second reset during the flush handshake.
- `cdc_handshake` (2), a request still open when its destination domain goes into reset or leaves it.
- Memory domain reset during a transfer: a host read or write that meets it (`host_channel`, 3), a failed copy read and its zero padding (`copy_channel`, 2), a failed write acknowledge (`dma_writer`), a failed or short send read and its padding (`send_reader`, 6), and a write or register access cut at the controller port (`sdram_engine_port`, 2). The cases reset the memory domain while it is idle or in a deposit.
- Host-domain reset during a request: a doorbell entry cut short (`queue_pair_engine`, 3), the padded beats and the orphaned answer of a cut request (`host_engine_channel`, 2), a frame cut in the frame store (`host_frame_store`) and a response frame cut in flight (`host_response_sender`).
- Engine reset during a host request: a memory or doorbell request answered `BUSY` (`host_executor`, 3).
- Link resets during a frame: a message cut by a peer engine reset (`link_layer` and `receive_channel`, 3), a receive side reset under an open frame (`link_phy_deframe`), and a transmit crossing reset that cuts a frame being written (`link_phy_transmit`, 2).

**Error paths never driven (48).**

- Host executor (10): address error, busy target, out-of-order request outside the window, a retransmitted request whose cached answer is a sync, register access that times out or meets a unit in reset, and engine requests that time out (3 arms).
- Host registers: an access to an unmapped address in block 0x2000.
- Host channel (6): a node-memory request outside the memory range, and the drain of its data.
- Queue-pair engine (4): a doorbell with a bad queue pair or no entries, a doorbell that does not fit the free list, and the drain of its entries.
- Host MAC and frame store (9): a full frame buffer or receive entry FIFO, with the frame lost, missed or dropped and counted (8), and a byte that is neither preamble nor start of frame while hunting.
- Link (7): no eye on every lane in centring, alignment that runs through every shift, an unwrap that does not fit, an illegal frame header and the abort it sends, an elastic-buffer overflow, and the retrain after a synchronization that times out.
- Register interconnect (7): an access that no unit answers, held until `TIMEOUT`, refused while held and released.
- Matcher and engine top (4): a re-walk for a waiting head that left in the meantime, and a post refused because its posted bank is full, with the `LIST_FULL` completion that follows.

**Legal behaviour never driven (40).**

- The host port's own registers `MAC_HIGH`, `MAC_LOW`, `CONTROL`, `STATUS`, `MDIO_COMMAND` and `MDIO_STATUS` are never read or written, and no MDIO access is started (17).
- The `SCRATCH` register is never written, and SDRAM channel B's register block at 0x3800 is never accessed (2).
- The matcher's commit-time checks never find a collision: no arrival and post overlap, so the append logs are never written or hit, no waiting head is walked again, no walk is re-read after a commit, and no bank uses all 512 fresh slots (14).
- A zero-length unexpected message is never copied, a host read never crosses a 1 KB block, and no receive or send buffer starts 8 or more bytes into a 32-byte block (4).
- Two send queue pairs are never active on one port at once, a send reader never starves with one job open, and the SDRAM scheduler never reaches its fairness limit (3).

## Not checked

- A covered point shows that its block ran, not that a check looked at the result. The `?:` arms and empty `else` arms are not judged.
- Merging the instances hides a block that runs in one link port, one SDRAM channel or one image only. The per-instance figure above is given for that reason.
- The run times were taken on a loaded machine and moved by up to 14% between runs of the same case.
- `mix` and `engines_together` were run for coverage only once, at b81d525.
