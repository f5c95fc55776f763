# Hold judgement and the release steps

We ran `make hold-demo` and `make test-timing-check` at 7a90bd7 (2.0 s and 1.3 s).
At the same commit we ran `make release-judgement`, `release-bitstream`, `release-pictures` and `release-record` with `BUILD=build/hold/scratch`, on the eight routes of the release 1.0 run at 2639deb.
The route files (`pnr.log`, `report.json`, `nic_top_routed.json`, `nic_top.config`) were linked one by one into fresh seed folders, so the bitstreams were written there and the release folders stayed untouched.
The three steps took 10.2 s, 4.3 s and 7.3 s.

## Cause

nextpnr 0.11 analyses hold after routing, on every endpoint of one clock and of related clocks, but it prints a hold line only when it finds a violation.
The old check looked for a count line that a clean run never prints, so it failed every routed run with "hold not analysed".
It also took any `Max frequency for clock` line and any `Routing complete` as proof of a finished route, and the pre-route report carries the first, so a log cut inside the post-route report would have passed once hold was fixed.

## Fix

`scripts/check_timing.py` now fails on nextpnr's hold count line and on each hold error or warning line.
It reads the report after the last `Routing complete.` and requires its parts in order: every clock's critical path with its logic and routing total, an Fmax line for each of those clocks that agrees with `report.json`, the 20 bins of the slack histogram and `Program finished normally.`
The fixtures are cut from the log of service seed 4 of the release run: `tests/cases/hold_pass` keeps the pre-route Fmax lines, `Routing complete.`, each post-route path header with its total and every later line, and its `report.json` keeps only the `fmax` section.
The spoiled copies insert a hold violation, cut after four Fmax lines and cut after 12 histogram bins, and `hold_unrouted` is cut the same way from compute seed 1, which was stopped in router2.

| Input | Old check | New check |
|---|---|---|
| compute seeds 1 to 3 (stopped) | fail, missing `report.json` | fail, no post-route report |
| compute seed 4 | fail, `clk_memory` 123.7 MHz, hold not analysed | fail, `clk_memory` 123.7 MHz, hold met |
| service seeds 1 to 4 | fail, hold not analysed | pass, hold met |
| `hold_pass` | fail, hold not analysed | pass |
| `hold_violation`, `timing_bad` | fail, hold violations | fail, hold violations |
| `hold_cut` | fail only on hold (the cut is not seen) | fail, cut in the Fmax lines, no histogram |
| `hold_cut_histogram` | fail only on hold (the cut is not seen) | fail, 12 of 20 bins, no normal end |
| `hold_unrouted` | fail, no finished route | fail, no post-route report |
| hold demonstration | fail, hold violations | fail, hold violations |

## Hold demonstration

`tests/cases/hold_demo.sv` crosses between a global clock and the same clock passed through twelve LUT4 cells, and nextpnr prints:

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge clock_chain[12]' -> 'posedge clock$TRELLIS_IO_IN':
    Info: clk-to-clk -2.50 -2.50 Net  (3,69) -> (2,69)
    Info:   clk-skew -1.37 -3.87 Net  (3,69) -> (2,69)
    Info:   clk-to-q  0.38 -3.49 Source launch_late_TRELLIS_FF_Q.Q
    Info:    routing  0.59 -2.89 Net launch_late (3,69) -> (2,69)
    Info:       hold -0.27 -3.16 Source capture_early_TRELLIS_FF_Q.M
    ERROR: Max frequency for posedge clock_chain[12]     -> posedge clock$TRELLIS_IO_IN: -400.64 MHz (FAIL at 25.00 MHz)

The flagged path launches on the delayed clock and captures on the global one, while the path the other way (clock-to-clock +2.50 ns) passes.
The second path is the one whose capture clock arrives late, so nextpnr's related-clock hold result points the wrong way here.
The demonstration shows that the check reads nextpnr's hold line. The image itself has no related clocks (its routes print no clock-to-clock line), so this direction error does not reach its judgement.

Constructions tried, in order:

- Twelve inverters written as logic. Yosys merged them into one LUT and the four flops into two, so no crossing was left.
- Twelve LUT4 instances read by `read_slang`, which refused the `INIT` parameter of the library cell. The demonstration is read by `read_verilog -sv` for that reason.
- The LUT4 chain with only the two crossing pairs. nextpnr printed the same hold line, but the post-route report had no Fmax line because no path stayed within one clock.
- The committed design, which adds one flop per clock after each capture flop so that the post-route report is whole and the check fails on hold and the related-clock Fmax line only.

In a private copy with the two late flops moved onto the global clock, nextpnr routed without an error and `make hold-demo` failed, as it must when no hold line is printed.

## Release record

The record now holds only figure lines written by the steps, under one heading per step.
From the scratch run:

    seed 4 shell: shell cells: 35956 at the same site, 2 moved, 0 and 0 in one image only
    compute seed 4: routed, timing: 10 passed, 2 failed, crossings: 32 passed, 1 failed, fails
    compute: FAIL, committed seed 1 fails, seeds meeting every check: none, shell cells on the seeds routed in both images: moved
    service seed 3: routed, timing: 11 passed, 0 failed, crossings: 33 passed, 0 failed, meets
    service: FAIL, committed seed 1 fails, seeds meeting every check: 3 4, shell cells on the seeds routed in both images: moved
    compute: no run meets its judgement
    service seed 3: bitstream of 2266153 bytes
    service seed 4: bitstream of 2266153 bytes
    compute: picture build/hold/scratch/release/compute.png, compute image, seed 4 (committed seed 1 not routed)
    service: picture build/hold/scratch/release/service.png, service image, seed 1

| Step on the release 1.0 routes | Release 1.0 | Now |
|---|---|---|
| timing | every run fails hold | service seeds 1 to 4 meet setup and hold, compute seed 4 misses `clk_memory` |
| bitstreams | stopped on compute seed 1, three packed by hand | service seeds 3 and 4 packed, the other six listed as failing their judgement |
| pictures | stopped on compute seed 1 | compute from seed 4 with the reason, service from seed 1 |
| record | carried make's recipe text | figure lines only |

## Not run or not checked

- `release-pnr` was run only with `MAKE=false` in place of the route, which checked the per-run status lines (`place and route exit 1 after 0 s`). No route was run.
- The coverage, netlist and rate parts of the record were not exercised, because the scratch folder has no logs of those steps.
- No image passes on these routes, so the passing verdict of the judgement was not seen on real runs.
- `scripts/check_crossings.py` alone still accepts a log cut inside its max-delay lines. In the release the timing check fails such a log first.
- The hold argument within one clock assumes no skew between sinks of one global clock, which the Trellis database cannot confirm.
