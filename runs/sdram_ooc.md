# SDRAM controller out of context

We ran `make ooc-sdram SEED=n` for seeds 1 to 4 on the controller at commit 4ceeeb9 (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 7 --out-of-context --placer static`).
The clocks are constrained to 166.67 MHz on `clk_memory` and `clk_capture` (125 MHz x 4/3) and 66.67 MHz on `clk_engine`.
nextpnr packs I/O registers only on pin-constrained I/O, so this netlist keeps them as fabric flops and drops the ODDRX1F of the forwarded clock.

The run fails.
`clk_memory` reaches 115 to 124 MHz, below the 166.67 MHz target and also below 125 MHz on every seed.
On every seed the worst path lies inside the read data `cdc_fifo`, on its write side in `clk_memory`.
The synchronized read pointer is converted from Gray code, subtracted from the write pointer and compared for full, and that flag gates `write_ready` and the write pointer enable in the same cycle.

```
Info:   clk-to-q  0.46  0.46 Source read_buffer.entry_ready_...TRELLIS_FF_Q.Q
Info:      logic  0.40  3.00 Source read_buffer.entry_ready_...CCU2C...FCO
Info:    routing  1.16  6.12 Net memory_entry_ready (61,43) -> (69,40)
Info:      setup  0.00  8.05 Source read_data_fifo.write_pointer_TRELLIS_FF_Q_4.CE
Info: 2.67 ns logic, 5.38 ns routing
ERROR: Max frequency for clock  'clk_memory': 124.27 MHz (FAIL at 166.69 MHz)
```

The controller cannot shorten this path, because it lies between two registers of the FIFO.
A registered full flag, formed from the next write pointer and the next synchronized read pointer, removes it.
We tried that change on a local copy of `cdc_fifo` that is not committed, and `clk_memory` then reached 156.3 and 154.7 MHz on seeds 1 and 2.
The worst paths were then the scheduler's PRECHARGE and ACTIVATE decisions and the read-side state logic of the FIFO.

The first committed RTL (f1d20b3, seed 1) gave 123.64 MHz, with the same kind of path inside the acknowledge FIFO.
Its own logic was slower than the FIFOs let us see.
To measure it we ran, on seed 1, a local variant with registered stand-ins for the FIFOs and with the read ports of the two block RAMs on a separate clock.
That variant gave 159.90 MHz for f1d20b3.
For 4ceeeb9 we registered every command decision, formed the timer flags from the load and the old count, registered the selection preference and split the row scores over two cycles, and the same variant then gave 167.25 MHz.
Earlier, before the first commit, the block RAM outputs had gone through logic and the read buffer had used the FIFO ready combinationally. Those paths were fixed first.
The block RAM read itself needs 5.05 ns clock to output in nextpnr's model plus about 1.2 ns of routing, so with inferred block RAM (no output register) `clk_memory` stays near 160 MHz.

| Run | Seed | `clk_memory` (MHz) | Worst path |
|---|---|---|---|
| f1d20b3 | 1 | 123.64 | acknowledge FIFO full flag to its write pointer |
| f1d20b3, registered FIFO stand-ins, block RAM reads on their own clock (local) | 1 | 159.90 | scheduler |
| 4ceeeb9 | 1, 2, 3, 4 | 124.27, 117.72, 115.49, 118.84 | read data FIFO full flag to its write pointer |
| 4ceeeb9, FIFO copy with a registered full flag (local) | 1, 2 | 156.30, 154.73 | scheduler PRECHARGE decision, FIFO read state |
| 4ceeeb9, registered FIFO stand-ins, block RAM reads on their own clock (local) | 1 | 167.25 | scheduler initialization counter |

`clk_engine` reached 110 to 117 MHz and `clk_capture` 243 to 331 MHz, both passing.
The fixed-phase moves between `clk_memory` and `clk_capture`, which nextpnr does not time, stay well inside the limits of the I/O budget (seed 1):

```
Info: Max delay posedge clk_capture -> posedge clk_memory : 1.37 ns   (limit 6.37 ns)
Info: Max delay negedge clk_memory  -> posedge clk_capture: 1.93 ns   (limit 5.03 ns)
```

Utilization on seed 1: 2,656 LUT4 cells (1,632 logic LUT4, 262 CCU2C, 49 LUT RAM cells, five crossing FIFOs and the register bridge included), 2,301 flip-flops, 2 DP16KD and 32 I/O buffers.
The RAM check of the target passed (2 DP16KD, 49 LUT RAM cells).

Not checked here:

- hold, which nextpnr 0.11 does not report for ECP5,
- packing of the I/O registers on real pins, which was tried only on small pinned probes of one DQ bit, four DQ bits and the forwarded clock,
- the full chip, where the FIFO path above will also fail 125 MHz unless `cdc_fifo` changes.
