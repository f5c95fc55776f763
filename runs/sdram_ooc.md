# SDRAM controller out of context

We ran `make ooc-sdram SEED=n` for seeds 1 to 4 (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 7 --out-of-context --placer static`).
The clocks are constrained to 166.67 MHz on `clk_memory` and `clk_capture` (125 MHz x 4/3) and 66.67 MHz on `clk_engine`.
nextpnr packs I/O registers only on pin-constrained I/O, so this netlist keeps them as fabric flops and drops the ODDRX1F of the forwarded clock.

The final run, on commit e4daf65, fails the 166.67 MHz target on every seed and meets 125 MHz on every seed.
`clk_memory` reaches 152.00, 157.98, 155.13 and 145.94 MHz.
Every worst path now starts inside a crossing FIFO.
On seeds 1 and 3 it runs from the synchronized read pointer of the read data FIFO through its full compare, on seed 2 from the read state of the read request FIFO into the load of the request head, and on seed 4 through the state logic of the acknowledge FIFO.
The next limit behind them is the read of a block RAM, whose clock to output is 5.05 ns in nextpnr's model because yosys maps RAMs without the output register, and which reached 6.23 ns (160.5 MHz) on two seeds of c05270f.

```
Info:   clk-to-q  0.46  0.46 Source acknowledge_fifo.write_read_gray_sync_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
Info:      setup  0.00  6.85 Source acknowledge_fifo.write_next_state_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_B_TREL...
Info: Max frequency for clock  'clk_memory': 145.94 MHz (FAIL at 166.69 MHz)

Info:   clk-to-q  5.05  5.05 Source read_buffer.storage.0.0.DOB2
Info:      setup  0.00  6.23 Source read_buffer.odd_word_TRELLIS_FF_Q_21.M
Info: Max frequency for clock  'clk_memory': 160.54 MHz (FAIL at 166.69 MHz)   (c05270f, seed 1)
```

The first runs failed 125 MHz as well.
There the worst path ran inside `cdc_fifo` from the synchronized read pointer through the full compare to `write_ready` and the write pointer enable, 8.0 to 8.7 ns.
The controller could not shorten it, because it lies between two registers of the FIFO.
`cdc_fifo` now registers its full flag (commit b40cdac), and that path is gone.
We had measured the same change on a local copy of the FIFO (156.3 and 154.7 MHz on seeds 1 and 2 at 4ceeeb9).

Our own changes were measured with a local variant that replaces the FIFOs by registered stand-ins and puts the block RAM reads on a separate clock (seed 1 only).
It gave 159.90 MHz for f1d20b3 and 167.25 MHz for 4ceeeb9, after every command decision went into a register, the timer flags were formed from the load and the old count, and the selection preference and the row scores were registered.
Later commits moved the open-row test of a selected request to the registered row compares of its head, registered the selection inputs and added a second stage before the half-cycle write register, which had reached 3.26 ns against the 3.00 ns half period on seed 2 of 6841eae.

| Commit | `clk_memory` on seeds 1, 2, 3, 4 (MHz) | Worst paths |
|---|---|---|
| f1d20b3 | 123.64 (seed 1 only) | FIFO full flag |
| 4ceeeb9 | 124.27, 117.72, 115.49, 118.84 | FIFO full flag |
| f060341, after the FIFO change | 143.37, 150.47, 139.59, 151.98 | scheduler selection, FIFO full compare |
| 6841eae | 151.01, 153.61, 153.89, 139.96 | FIFO state logic, half-cycle write stage |
| c05270f | 160.54, 148.24, 153.82, 160.62 | block RAM read, FIFO state logic |
| e4daf65 | 152.00, 157.98, 155.13, 145.94 | FIFO full compare and state logic |

`clk_engine` reached 137 to 151 MHz and `clk_capture` 259 to 358 MHz on e4daf65, both passing.
The fixed-phase moves between `clk_memory` and `clk_capture`, which nextpnr does not time, stay inside the limits of the I/O budget on every seed:

```
Info: Max delay posedge clk_capture -> posedge clk_memory : 1.38 ns   (worst, seed 3, limit 6.37 ns)
Info: Max delay negedge clk_memory  -> posedge clk_capture: 2.98 ns   (worst, seed 1, limit 5.03 ns)
```

Utilization on seed 1 is 2,630 LUT4 cells (the five crossing FIFOs and the register bridge included), 2,388 flip-flops, 2 DP16KD and 32 I/O buffers, and the RAM check of the target passed (2 DP16KD, 49 LUT RAM cells).

Not checked here:

- hold, which nextpnr 0.11 does not report for ECP5,
- packing of the I/O registers on real pins, which this run cannot do (small pinned probes packed one DQ bit, four DQ bits and the forwarded clock),
- the routed delays of the half-cycle stage and the fixed-phase moves in the full chip, where the pins are far from the core.
