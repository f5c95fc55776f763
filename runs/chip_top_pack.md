# Chip top synthesis and pack

We ran `make synth pack VARIANT=compute` and `make synth pack VARIANT=service` (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 7 --pack-only` with `constraints/nic.lpf`).
The first compute runs used a stand-in for the link layer, which had not landed, kept under the build folder and passed in through `FLOW_SHELL_LIST`.
The service run used the link layer RTL as it stood in the working tree shortly before it was committed in 3d082fa, and the last compute run used the committed link layer.

The first pack of the chip top failed:

```
ERROR: Failed to pack flipflop 'shell.sdram_a_cs_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
ERROR: Packing design failed.
```

The shell netlist was flat below `shell_top`, and yosys had merged the chip-select output registers of the two SDRAM channels, which hold the same value.
One flop then drove two pins, and nextpnr can put a flop into one I/O cell only.
The same netlist still held a `$_TBUF_` for MDIO, because `shell_top` keeps its hierarchy and yosys maps a tristate to a pad only at the top.
We now give each `sdram_controller` its own hierarchy in the flow (`setattr -mod -set keep_hierarchy 1 sdram_controller*`) and drive MDIO through an explicit `BB` in the shell.
Both packs then finished with no warning.

Every generated clock is also constrained by net in the LPF.
A test with a misspelt net showed that nextpnr only warns (`net '...' does not exist in design, ignoring clock constraint`), so the pack and place-and-route targets now fail on that message and on an overridden derived constraint.

| Run | LUT4 (logic, carry, RAM) | DFF | DP16KD | I/O | PLL | Result |
|---|---|---|---|---|---|---|
| compute, stand-in link layer, flat shell | | | 82 | 64 | 3 | pack error above |
| compute, stand-in link layer | 41,374 (29,008, 7,548, 3,212) | 23,826 | 160 | 155 | 3 | packs |
| service, link layer from the working tree | 45,320 (30,848, 8,850, 3,748) | 25,687 | 146 | 155 | 3 | packs |
| compute, committed link layer | 45,345 (31,023, 9,216, 3,404) | 28,507 | 168 | 155 | 3 | packs |

The separate netlists of the same runs give the split below (yosys cell counts, a CCU2C is two LUT4 in nextpnr).

| Netlist | LUT4 | CCU2C | LUT RAM (DPR16X4) | DFF | DP16KD |
|---|---|---|---|---|---|
| shell (with the link layer) | 12,977 | 2,248 | 267 | 14,517 | 20 |
| engine, compute | 18,198 | 2,357 | 584 | 11,462 | 148 |
| engine, service | 17,961 | 2,176 | 670 | 11,165 | 126 |

The compute image therefore needs 168 of 208 block RAMs and the service image 146.
Synthesis took 57 to 92 s for the shell, 90 to 123 s for an engine and 168 to 219 s for a chip top, and a pack about 9 s.
In the last compute pack nextpnr placed 48,237 of 83,640 logic cells (57%) and 28,267 flops (33%).

`make check-shell-variant-free` synthesized the shell a second time with `-DNIC_VARIANT_SERVICE`, and the two JSON netlists are byte-identical (34,371,721 bytes, `cmp` clean), so no variant parameter reaches the shell.

## Place and route

We then ran `make pnr VARIANT=compute` on the compute netlist with the committed link layer, on a machine shared with other place-and-route jobs.
With nextpnr's default router (router1, seed 1) the static placer finished in about 10 minutes, but routing stalled:

```
Info: Routing 216046 arcs.
Info:      94000 |    25972      68027 |  454   546 |    185442|     135.28    1805.57|
```

After 30 minutes 185,442 arcs were still unrouted, so we stopped it and made router2 the default of the flow.
With router2 (seed 2) the overuse fell to 781 wires by iteration 32 and then rose again, to 2,714 overused wires at iteration 63 after about 30 minutes of routing, where we stopped it.
Neither router finished, so this image has no routed result yet. Congestion rather than run time looks like the cause, and the placement is the next thing to examine.
The timing estimates after placement already show two failing clocks:

| Clock | Seed 1, placed (MHz) | Seed 2, placed (MHz) | Target (MHz) |
|---|---|---|---|
| `clk_engine` | 52.18 | 51.34 | 50 |
| `clk_memory` | 64.91 | 45.58 | 125 |
| `clk_capture[0]` | 97.89 | 105.99 | 125 |
| `clk_capture[1]` | 135.57 | 92.73 | 125 |
| `clk_link_local[0]`, `[1]` | 126.31, 125.53 | 114.60, 99.15 | 75 |
| `clk_link_rx[0]`, `[1]` | 140.88, 133.17 | 144.18, 134.52 | 75 |
| `rgmii_rx_clock` | 157.78 | 154.80 | 125 |

Placement estimates are not routed figures, and we have not yet looked at the critical paths.
`clk_memory` carries both SDRAM controllers and the Ethernet transmit side, and in the chip top its worst path is far slower than the 115 to 124 MHz that the controller reached out of context.
Not run yet: a finished route, the routed critical paths, the crossing delay check, other seeds, the service image and `ecppack`.
