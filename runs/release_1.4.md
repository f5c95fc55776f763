# Release 1.4 run

`make release` on a clean clone of 40a4dc8, with an empty `build` folder, on this 15-core machine: 53 min 6 s of wall time, ending in a failed judgement.
Both images are placed with the frozen shell of `constraints/shell_placement.csv` (SHA-256 592c494c…, from the compute image with a free shell, seed 2 on the netlist of a5cc824, `runs/pnr_shell_1_4.md`).
The committed seeds are 1 (compute) and 1 (service).
The RTL holds the in-step domain resets (review row R91, `runs/reset_crossings.md`) and the lane-alignment mend (R92, `runs/link_alignment_search.md`).
The commits after 40a4dc8 add the alignment search case, documents and run records, and change no RTL or constraint.
No ECO was made.

    compute: FAIL, committed seed 1 meets, seeds meeting every check: 1
    service: PASS, committed seed 1 meets, seeds meeting every check: 1 2 4

| Image, seed | Route | `clk_engine` (50) | `clk_memory` (125) | Crossings | Verdict |
|---|---|---|---|---|---|
| compute 1 (committed) | routed in 634 s | 57.1 | 138.2 | 29 of 29 | meets |
| compute 2 | routed in 710 s | 52.6 | 136.6 | 27 of 29 | fails |
| compute 3 | stopped at 45 min, router2 not converging | | | | fails |
| compute 4 | stopped at 45 min, router2 not converging | | | | fails |
| service 1 (committed) | routed in 550 s | 58.2 | 135.7 | 29 of 29 | meets |
| service 2 | routed in 582 s | 54.0 | 131.1 | 29 of 29 | meets |
| service 3 | routed in 562 s | 60.9 | 124.8 | 29 of 29 | fails |
| service 4 | routed in 529 s | 57.4 | 142.4 | 29 of 29 | meets |

No routed run has a hold line.
Compute seed 2 misses the release of the chip reset into link port 1, on the one net `shell.chip_reset_engine` from the clock unit across the die (13.67 and 15.44 ns against 13.33 ns).
The in-step link resets added two loads of that net in each link port.
A frozen trial of the placement from free seed 1 diverged on all four compute seeds, and one of its service seeds missed the same pair (14.60 ns), so the placement was not changed (`runs/pnr_shell_1_4.md`).
Service seed 3 misses `clk_memory` by 0.2 MHz.
Every shell cell sits on the same site in both images on seeds 1 and 2 (36,578 of 36,578); seeds 3 and 4 routed in one image only.

## Other release steps

| Step | Result |
|---|---|
| `coverage-top` | 1,792 of 1,937 line points, 92.5% |
| `release-netlist` | netlist `main` 100 passed, 0 failed and four-state 73 passed, 0 failed, in both images |
| `release-rate`, compute | every target met, as at release 1.3 (deposits 2.206 and 2.207 Gb/s, worst-case match 536 cycles) |
| `release-rate`, service | every rate target met (deposits 2.234 and 2.243 Gb/s, send reads 2.209 and 2.213 Gb/s, copies 0.441 and 0.442 Gb/s), but the run failed its window-close rule |
| `release-bitstream` | the runs that meet were packed: compute 1, service 1, 2 and 4 |

The service rate window opened with 26 and 33 messages waiting to be deposited (node A and B) and closed 200 us after its end with 12 and 16 still waiting, never again at the opening count:

    service: FAIL at 1442.460 us: node A: never again 26 messages waiting to be deposited within 200 us of the window end
    service: FAIL at 1442.460 us: node B: never again 33 messages waiting to be deposited within 200 us of the window end

The window therefore counts up to 14 and 17 messages of backlog that drained in it, so its deposit figures are high by up to 0.029 and 0.035 Gb/s; 2.205 and 2.208 Gb/s remain after that bound, which is derived and not judged by the run.
The window opened 0.1 us earlier than at release 1.3 and at a higher backlog (21 and 25 then).
A diagnostic run of the same image with the window opened after 550 us instead of 350 us missed six targets, among them the host line (61.8% against 61%), and is not a judgement.
The rule is unchanged and this step stays failed.
