# First place and route of the compute image

This run placed and routed the whole compute image for the first time on the LFE5U-85F, grade 7, CABGA554.
The netlist came from `make synth VARIANT=compute` on the working tree at b4e91a2, while some unit changes were still uncommitted, so the figures below describe that tree and not a landed commit.
The commands were the flow's `pnr` target with `--placer static`, first with the default router and then with `--router router2 --seed 1`.

## Router

The default router (router1) was stopped after 30 minutes of routing with 181,510 of 216,289 arcs still unrouted and its rip-up rate rising.
Router2 finished the same placement in 482 s, after 403 s of placement, so the flow now routes with router2.

## Timing

| Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|
| `clk_engine` | 50 | 52.2 | met |
| `clk_memory` | 125 | 54.4 | missed |
| `clk_capture[0]` | 125 | 130.4 | met |
| `clk_capture[1]` | 125 | 129.1 | met |
| `rgmii_rx_clock` | 125 | 135.2 | met |
| `link0` receive / local | 75 / 75 | 115.6 / 103.7 | met |
| `link1` receive / local | 75 / 75 | 108.6 / 106.0 | met |
| `clk_reference` | 25 | 136.0 | met |

nextpnr's min-delay check reported no hold violation.

The `clk_memory` figure comes from one half-period path.

```
Info: Critical path report for clock '$glbnet$shell.clk_memory' (posedge -> negedge):
Info:   clk-to-q  0.46  0.46 Source shell.clocks.memory_reset_sync.reset_out_TRELLIS_FF_Q.Q
Info:    routing  8.37  8.83 Net shell.reset_memory (62,54) -> (124,72)
Info:                          Sink shell.memory_b.pins.release_falling_TRELLIS_FF_Q.LSR
Info:      setup  0.36  9.19 Source shell.memory_b.pins.release_falling_TRELLIS_FF_Q.LSR
```

The memory reset is released near the centre of the die, and channel B's falling-edge release flop sits at its pins on the lower right.
nextpnr times the reset input of a falling-edge flop against half a period.
The fix (7e94815) takes the reset off the falling-edge stage, which only copies a flop that the reset sets.

The engine clock passes with 4% to spare, far less than the third we keep out of context.
Its worst path runs from the matcher's arrival header register through the posted-log compare into the enable of the waiting header, with 17.0 ns of its 19.2 ns in routing, because the matcher's RAMs are spread over the lower right of the die.

```
Info:   clk-to-q  0.46  0.46 Source engine.matcher.arrival_header_q_TRELLIS_FF_Q_36.Q
Info:    routing  7.89  8.35 Net engine.matcher.arrival_header_q[35] (73,56) -> (93,73)
...
Info:    routing  2.38 19.16 Net engine.matcher.result_kind_..._Z[3] (72,61) -> (73,45)
Info:      setup  0.00 19.16 Source engine.matcher.waiting_header_TRELLIS_FF_Q_64.CE
Info: 2.12 ns logic, 17.03 ns routing
```

`scripts/check_crossings.py` bounded all 41 clock pairs of the routed summary by `constraints/crossings.csv`.
The SDRAM write-data move of channel A (falling `clk_memory` to `clk_capture[0]`) took 5.02 ns against its 5.03 ns bound, which leaves no margin.

## Utilization

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4) | 48,390 | 83,640 |
| TRELLIS_FF | 28,308 | 83,640 |
| TRELLIS_RAMW (LUT RAM) | 851 | 10,455 |
| DP16KD | 168 | 208 |
| TRELLIS_IO | 155 | 365 |
| EHXPLLL | 3 | 4 |

![placement](pictures/compute_first_seed1.png)

The picture is drawn by `scripts/placement_png.py` from the routed netlist: link port 0 orange (left), link port 1 yellow (right), host port green (lower left), SDRAM blue (top and lower right), other shell grey, matcher red, rest of the engine purple.

## Not run

Seeds other than 1, the service image, the frozen-shell flow and `ecppack` were not run on this netlist.
