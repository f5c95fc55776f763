# Reset-crossing check of both images

We ran `make check-reset-crossings`, `make test-reset-crossings-negative` and `make check-reset-crossings-before` one after another in a fresh clone of ce4581e, and then the CROSSINGS group of `tests/ci_checks.txt` through `scripts/run_checks.py`, six at a time.
All passed.

The check looks for board-reset flops that take data on their own clock from a flop whose reset has a cause that theirs lacks.
At 0976610 the only cause of the host reset that the board reset lacks is `soft_hold[1]`, a flop on the reference clock, because the request copy and `host_reset_sync` pass it on asynchronously.
Every hand-off from the host domain into a board-reset flop on `clk_engine` is then asynchronous, and no guard can help.
With the table of ce4581e the check reports 115 unguarded groups in the compute image, among them the executor's `state` into every register of the register bus master and of the engine request channel.

```
scope: shell.clocks.soft_hold[1] (in step with clk_reference)
FAIL unguarded shell.host.u_executor.register_address -> shell.host.u_channel.master_address, cause shell.clocks.soft_hold[1] (asynchronous to clk_engine), 16 of 16 bit pairs unguarded
FAIL unguarded shell.host.u_executor.state -> shell.host.u_channel.host_request_valid, cause shell.clocks.soft_hold[1] (asynchronous to clk_engine), 4 of 4 bit pairs unguarded
FAIL unguarded shell.host.u_executor.state -> shell.host.u_channel.master_request, cause shell.clocks.soft_hold[1] (asynchronous to clk_engine), 4 of 4 bit pairs unguarded
reset crossings: 0 guarded, 23 waived, 115 failed, 1299 out of scope
```

The 115 groups are the same hazard throughout: 34 from the executor into the master and the request channel, 44 from the host boundary slices into the engine's host channel and the request channel, 23 from `reset_host` itself read as logic (through the `host_in_reset` synchronizer and gate into the request channel, the interconnect, the FIFO step flops and the global register block), 11 from the response sender and the transmit FIFO's up flag into the transmit FIFO, two from the host register block's answer into the interconnect and one from the activity counter into `led`.

At ce4581e `reset_host` comes from `reset_in_step` and rises on a `clk_engine` edge, and the master, the request channel, the register block's answer and the two FIFO users refuse work while `host_in_reset`, which is `reset_host`, is high.
The cause in scope is then `host_reset_sync.reset_out`, in step with `clk_engine`, and forcing it high removes the executor from every next-state cone of the master and the request channel.
The register block's answer needs no waiver, because the block answers zero while `in_reset` is high.
The 21 groups left lie inside the two host crossing FIFOs and are waived with the argument in the Reset crossings section of the specification.

```
scope: shell.clocks.host_reset_sync.reset_out (in step with clk_engine)
ok   guarded shell.host.u_executor.state -> shell.host.u_channel.master_request, cause shell.clocks.host_reset_sync.reset_out (in step with clk_engine), 4 bit pairs
ok   guarded shell.host.u_registers.read_value -> shell.registers.master_read_data, cause shell.clocks.host_reset_sync.reset_out (in step with clk_engine), 32 bit pairs
ok   waived shell.host.u_tx_crossing.write_state_low -> shell.host.u_tx_crossing.write_pointer_gray, cause shell.clocks.host_reset_sync.reset_out (in step with clk_engine), 5 of 5 bit pairs unguarded, table line 5
reset crossings: 49 guarded, 21 waived, 0 failed, 1299 out of scope
```

| | 0976610, compute | ce4581e, compute | ce4581e, service |
|---|---|---|---|
| Host-reset cause in scope | `soft_hold[1]`, asynchronous to `clk_engine` | `host_reset_sync.reset_out`, in step | the same |
| Groups guarded | 0 | 49 | 49 |
| Groups waived | 23 | 21 | 21 |
| Groups failed | 115 | 0 | 0 |
| Groups out of scope | 1,299 | 1,299 | 1,299 |
| Register pairs into flops without a reset (from the host reset) | 2,281 (34) | 2,280 (21) | 1,930 (21) |

The three targets took 27.7 s (both netlists and both images), 14.3 s and 15.5 s, and the six checks of the group 35 s together.

As a cross-check of the constant propagation we removed `reset_out` from a copy of the compute netlist, tied its net to 1 and let yosys fold the constants (`opt_expr -full -mux_undef` and `opt_clean`, three times).
A plain cone walk over the result found none of the 49 guarded sources in its destination's next-state cone, and the same walk over the unforced netlist found all 49.
Of the 21 waived groups, 19 still reached their source after the folding.
The walk was a throw-away script and is not committed.

## Out of scope

Crossings of the other causes are counted, not judged.
The counts are the same in both images.

| Cause | Groups, all asynchronous to their destination |
|---|---|
| `soft_hold[0]` (engine) | 630 |
| `soft_hold[2]` (memory) | 284 |
| `soft_hold[6]`, `soft_hold[8]` (link local) and `retrain_reset` of each link port | 55 each |
| `soft_hold[4]` (Ethernet transmit) | 25 |
| each PLL `LOCK` | 24 |
| `soft_hold[3]` (Ethernet receive) | 16 |
| `soft_hold[5]`, `soft_hold[7]` (link receive) and `receive_hold` of each link port | 13 each |

Most are the stopped side of a crossing FIFO, as in the two host FIFOs.
The engine reset is different.
A run with the engine's host channel as the domain row reported 630 unguarded groups, among them `reset_engine` read as logic in `host_engine_channel` and `host_executor` (`domain_in_reset[RESET_ENGINE]` is `reset_engine` itself), the register answers of the link ports and the SDRAM controllers into the interconnect, and the engine sides of the SDRAM crossing FIFOs.
That run was not judged further.

## Not checked

- The service image at 0976610.
- The delay of the reset nets. A guard holds while its cause stays high, and the check does not time how soon the sources clear.
- That a late capture inside the host crossing FIFOs is harmless. It rests on the argument in the specification, and a zero-delay simulation cannot show it.
- Memory write ports and contents, primitive inputs, and clocked primitive outputs other than the I/O flops.
- `make check-reset-crossings-before` needs 0976610 in the clone's history, so a shallow clone fails it.
