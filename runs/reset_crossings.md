# Reset-crossing check of every domain reset

Until 6ceb604 the reset-crossing check judged the host reset only, because its table named the scope with a `domain` row.
The crossings of the engine, memory, Ethernet and link resets were counted and never failed, and they are the same hazard that the in-step host reset removed.
The table has lost its `domain` kind.
The scope is now every reset cause of every flop minus the causes of the board row (`master_request`, on `chip_reset_engine`), which are `reset_button_n` and the three PLL `LOCK` outputs.
PLL-lock crossings into the global registers stay counted out of scope.

The two host-FIFO waivers became two rows that cover every `cdc_fifo` side, read and write.
Their destination refers back to the source's instance (`(.+)\.read_(state_low|up)` into `\1\.(read|fetch|fetched)_[a-z_]+`), so a hand-off between two FIFOs, or from outside a FIFO, is never waived by them.

## Before the mend

We ran the new check on the flop-level netlists of 6ceb604 (`make build/cdc3/compute/nic_top.json` and service, 5.3 s and 5.2 s per check run) and on the compute netlist of 0976610 through `make check-reset-crossings-before`.
Both images of 6ceb604 give the same counts:

```
scope: shell.clocks.host_reset_sync.reset_out (in step with clk_engine)
scope: shell.clocks.soft_hold[0] (in step with clk_reference)
FAIL unguarded shell.clocks.engine_reset_sync.stages -> shell.host.u_executor.state, cause shell.clocks.soft_hold[0] (asynchronous to clk_engine), 4 of 4 bit pairs unguarded
FAIL unguarded shell.clocks.engine_reset_sync.stages -> shell.link0.register_read_data, cause shell.clocks.soft_hold[0] (asynchronous to clk_engine), 32 of 32 bit pairs unguarded
FAIL unguarded shell.memory_a.read_buffer.entry_valid -> shell.memory_a.read_data_fifo.write_pointer, cause shell.clocks.soft_hold[2] (asynchronous to shell.clk_memory), 5 of 5 bit pairs unguarded
ok   waived shell.memory_b.read_data_fifo.write_state_low -> shell.memory_b.read_data_fifo.write_pointer, cause shell.clocks.soft_hold[2] (asynchronous to shell.clk_memory), 5 of 5 bit pairs unguarded, table line 4
out of scope: cause shell.clocks.pll_lower_left.LOCK, 0 groups in step, 24 asynchronous
not checked: 2280 register pairs into flops without a reset, 2120 of them from a cause in scope
reset crossings: 49 guarded, 469 waived, 779 failed, 72 out of scope
```

| Cause | Reset | Guarded | Waived | Failed |
|---|---|---|---|---|
| `host_reset_sync.reset_out` | host | 49 | 21 | 0 |
| `soft_hold[0]` | engine | 0 | 182 | 448 |
| `soft_hold[2]` | memory, both channels | 0 | 136 | 148 |
| `soft_hold[3]` | Ethernet receive | 0 | 10 | 6 |
| `soft_hold[4]` | Ethernet transmit | 0 | 16 | 9 |
| `soft_hold[6]`, `soft_hold[8]` | link 0 and link 1 local | 0 | 26 each | 29 each |
| `retrain_reset` of each port | link local, by a retrain | 0 | 26 each | 29 each |
| `soft_hold[5]`, `soft_hold[7]` | link 0 and link 1 receive | 0 | 0 | 13 each |
| `receive_hold` of each port | link receive, by a retrain | 0 | 0 | 13 each |
| each PLL `LOCK` | out of scope | | | 24 counted |

Every failed group is a hand-off across a unit or FIFO boundary, or a reset read as data:

- Engine reset (448): the answers of the engine blocks, both SDRAM engine ports and the link layers into the register interconnect and the link ports' register responders, `engine_reset_sync` read as data by the executor, the engine channel, the link ports and the FIFO step flops, the host boundary slices into the executor, the channel and the activity counter, `link_up` into `led`, and up flags of one SDRAM FIFO gating another FIFO of the same controller.
- Memory reset (148): the SDRAM scheduler and the read and write buffers into the memory sides of their FIFOs, and each channel's `memory_reset` read as data by the FIFO step flops.
- Ethernet resets (15): the receive MAC into `u_rx_crossing` and the transmit MAC into `u_tx_crossing`, and each domain's reset read as data.
- Link local causes (29 per cause): the transmit side into the transmit FIFO, the deframer into the receive FIFO and `local_reset_sync` read as data.
- Link receive causes (13 per cause): `elastic.read_valid` into the deframer on `clk_link_local`.

The 469 waived groups all lie inside one FIFO instance.
At 0976610 the same check gives 0 guarded, 474 waived, 891 failed and 72 out of scope, 112 of the failures for the host reset's `soft_hold[1]`, with the executor's `state` into `master_request` and `host_request_valid` among them.

## After the mend

We merged the domain-reset mend (e4f750d, 058bd67 and 4a1e0c8) into a scratch copy of this branch, built both flop-level netlists and ran `make check-reset-crossings` and `make test-reset-crossings-negative` there.
Every domain reset except the link receive resets now comes from a `reset_in_step` flop, so each cause in scope that has crossings is in step with the destination's clock.

A first run on an earlier state of the mend left 48 groups unguarded in each image, all of them answers of the engine's register blocks (`block_request`, and `register_acknowledge`, `register_read_data` and `register_error` of the completions, DMA, matcher and queue-pair blocks) into the register interconnect.
The interconnect ignores those answers while `reset_engine` is high, but the engine clears the blocks through its own `reset_sync` of `reset_engine` (`reset_stages` in `engine_top`), so forcing `engine_reset_sync.reset_out` never showed the sources in reset.
The check now lets flops that can only rise asynchronously take the value their reset gives them when it decides whether a source is held, and still evaluates the destination with the cause alone.
The 48 groups became guarded, the counts of 6ceb604 and 0976610 did not change, and a new case in the small design shows a gate on the local copy still failing.

```
scope: shell.clocks.engine_reset_sync.reset_out (in step with clk_engine)
scope: shell.memory_a.memory_reset.reset_out (in step with shell.clk_memory)
ok   guarded shell.host.u_executor.state -> shell.host.u_channel.master_request, cause shell.clocks.host_reset_sync.reset_out (in step with clk_engine), 4 bit pairs
ok   guarded shell.host.u_executor.state -> shell.host.u_channel.host_request_valid, cause shell.clocks.host_reset_sync.reset_out (in step with clk_engine), 4 bit pairs
out of scope: cause shell.clocks.pll_lower_left.LOCK, 0 groups in step, 33 asynchronous
reset crossings: 831 guarded, 256 waived, 0 failed, 99 out of scope
```

| | 6ceb604, compute | 6ceb604, service | mended, compute | mended, service |
|---|---|---|---|---|
| Groups guarded | 49 | 49 | 831 | 831 |
| Groups waived | 469 | 469 | 256 | 256 |
| Groups failed | 779 | 779 | 0 | 0 |
| Groups out of scope (PLL lock) | 72 | 72 | 99 | 99 |
| Register pairs into flops without a reset (from a cause in scope) | 2,280 (2,120) | 1,930 (1,770) | 2,293 (2,113) | 1,943 (1,763) |

On main at d9e1d2a, where the SDRAM memory core, the SDRAM engine port and the Ethernet receive MAC take local reset copies again and the crossing FIFOs gate with the in-step flops, `make check-reset-crossings` gives the same 831 guarded, 256 waived and 0 failed groups in both images.

| Cause after the mend | Guarded | Waived |
|---|---|---|
| `engine_reset_sync.reset_out` | 470 | 110 |
| `host_reset_sync.reset_out` | 55 | 16 |
| `memory_reset.reset_out`, each channel | 93 | 41 |
| `ethernet_tx_reset_sync.reset_out` | 14 | 9 |
| `u_rx_reset.reset_out` (Ethernet receive) | 8 | 7 |
| `local_reset_sync.reset_out`, each link port | 36 | 16 |
| `elastic_read_reset_sync.reset_out`, each link port | 13 | 0 |

Both images give the same counts.
Every waived group has its source and destination in one `cdc_fifo` instance.
No group has a link receive cause (`soft_hold[5]`, `soft_hold[7]` or a port's `rx_request`), which confirms that no flop on a receive clock runs on through the asynchronous receive reset.
The soft-reset holds and the link request flops are still causes in scope, but every path from them now passes an in-step flop first.
The PLL-lock count grows by nine groups per PLL, the register bus and the Ethernet receive status into the new `ethernet_rx_pending` and `ethernet_rx_wait` flops of `clock_reset`, which the board pin alone resets.
With the planted register bus master the check on the mended RTL reports seven unguarded host-reset groups, all into the master.

## Checks of the check

`make test-reset-crossings-negative` and `make check-reset-crossings-before` passed.
We also ran them against what they must catch:

- The check of 6ceb604 itself, run on the 6ceb604 netlist with its own table, passes with `49 guarded, 21 waived, 0 failed, 1299 out of scope`, so the 6ceb604 half of `check-reset-crossings-before` fails with the old scope.
- The same old check on the new small design reports the second domain's crossings as `out of scope: cause second_request, 0 groups in step, 2 asynchronous`, where the new one fails `second_data -> second_copy`.
- With `.+_side\.pointer` in place of `\1\.pointer` in the back-reference row, the check reports `ok   waived left_side.stopped -> right_side.pointer`, so the negative target fails on its grep for that line.
- With the source's reset evaluated on the cause alone, as before the local-copy change, the check reports `FAIL unguarded copied_data -> held_copy`, so the negative target fails on its grep for the guarded line and on the summary.

## Host reset, release 1.3

The host reset was mended first and checked with a host-only scope, recorded here for its figures.
At 0976610 the soft host reset asserted asynchronously to `clk_engine`, and the check with the table of ce4581e reported 115 unguarded groups in the compute image, among them the executor's `state` into every register of the register bus master and of the engine request channel.
At ce4581e `reset_host` came from `reset_in_step`, and the master, the request channel, the register block's answer and the two FIFO users refused work while it was high.

| | 0976610, compute | ce4581e, compute | ce4581e, service |
|---|---|---|---|
| Host-reset cause in scope | `soft_hold[1]`, asynchronous to `clk_engine` | `host_reset_sync.reset_out`, in step | the same |
| Groups guarded | 0 | 49 | 49 |
| Groups waived | 23 | 21 | 21 |
| Groups failed | 115 | 0 | 0 |

As a cross-check of the constant propagation we removed `reset_out` from a copy of the compute netlist, tied its net to 1 and let yosys fold the constants.
A plain cone walk over the result found none of the 49 guarded sources in its destination's next-state cone, and the same walk over the unforced netlist found all 49.
That walk was a throw-away script and is not committed.

## Not checked

- `make check-reset-crossings` on this branch without the mend fails, with the 779 groups listed above in each image.
- The service image at 0976610.
- The delay of the reset nets. A guard holds while its cause stays high, and the check does not time how soon the sources clear.
- That a late capture inside a crossing FIFO is harmless. It rests on the argument in the specification, and a zero-delay simulation cannot show it.
- Flops without a reset as destinations (2,280 register pairs in the compute image, 2,120 of them from a cause in scope).
- Memory write ports and contents, primitive inputs, and clocked primitive outputs other than the I/O flops.
- `make check-reset-crossings-before` needs 0976610 and 6ceb604 in the clone's history, so a shallow clone fails it.
