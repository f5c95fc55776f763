# Netlist smoke test and four-state run of both images

`make release-netlist` synthesizes both images with `make synth`, runs the four-state run of each image in Icarus, and then runs the `main` case of the two-node testbench on each image's `nic_top.json` under Verilator.
The netlist is the file that place and route reads.
yosys reads it with `read_json`, deletes every empty box, reads the ECP5 cell library in their place and runs `hierarchy -check`, so a module that the JSON lacks or holds only as a box stops the run.
It then removes the PLL and PDPW16KD parameters that hold their library defaults, turns the bidirectional `TRELLIS_IO` back into `BB` and writes Verilog.
The four-state run is of the RTL, with the chip's link ports looped back, and checks 73 control outputs for unknowns over a 250 us window after the PLLs lock.

We first ran the target twice, each time from a clean export into an empty build folder, with the two images side by side at two jobs each:

- at 935ed34, where the chip netlist still holds the shell that was synthesized with it (an export of 5dc9b8e with `mk/test_top.mk` of 935ed34, and no other file that the run reads differs between the two);
- at 0b8316e, where each chip netlist is built around the one shell netlist that both images share.

The target changed after these runs in three ways: the PLL parameters are removed only at their defaults, the four-state run fails if its log names the other image, and the target ends with one summary line per image.
Converted again under the new rule, the four netlists of both runs came out byte-identical to those that were simulated.
The four-state runs of both images were repeated at 43477d4 (73 passed, 0 failed and the planted unknown caught in each, 53 s for both).
The whole target then ran once more, as committed, at 2c5d5d7, whose RTL and synthesis flow are those of 0b8316e.
It took 32 min 23 s and ended with:

```
compute image: four-state run 73 passed, 0 failed, netlist main 100 passed, 0 failed
service image: four-state run 73 passed, 0 failed, netlist main 100 passed, 0 failed
```

## Results

| Commit | Image | Four-state run | Planted unknown | Netlist modules | `main` on the netlist | Simulated | Run time |
|---|---|---|---|---|---|---|---|
| 935ed34 | compute | 73 passed, 0 failed | caught | 12 | 100 passed, 0 failed | 264 us | 247 s |
| 935ed34 | service | 73 passed, 0 failed | caught | 12 | 100 passed, 0 failed | 264 us | 226 s |
| 0b8316e | compute | 73 passed, 0 failed | caught | 12 | 100 passed, 0 failed | 264 us | 219 s |
| 0b8316e | service | 73 passed, 0 failed | caught | 12 | 100 passed, 0 failed | 264 us | 213 s |

At 0b8316e `hierarchy -check` found `\shell_top` below `\nic_top`, with its two `sdram_controller` modules and eight SDRAM byte lanes, and no module missing.
The cell counts of the chip synthesis at 0b8316e, before its shell is replaced by the shared one (yosys `stat`):

| Image | LUT4 | CCU2C | TRELLIS_FF | DP16KD | PDPW16KD |
|---|---|---|---|---|---|
| compute | 31,972 | 4,456 | 29,238 | 164 | 4 |
| service | 32,004 | 4,340 | 27,590 | 142 | 4 |

Lines from the compute netlist run at 0b8316e:

```
node B sdram a: 0 violations, 17 refreshes, 80 read beats, 144 write beats, 0 write bursts cut
1 host retransmissions
100 passed, 0 failed
- Verilator: $finish at 264us; walltime 218.564 s; speed 1.207 us/s
```

Wall times on the shared machine (load average 13 to 23 on 15 cores), compute and service where they differ:

| Step | 935ed34 | 0b8316e |
|---|---|---|
| `make synth` of both images, one after the other | 8 min 11 s | 8 min 59 s |
| Completeness negative and both four-state runs | 1 min 1 s | 53 s |
| Netlist conversion | 14 s | 9 s |
| Verilator build of the netlist at two jobs | 19 min 11 s and 18 min 3 s | 19 min 37 s and 19 min 12 s |
| `main` on the netlist | 4 min 8 s and 3 min 47 s | 3 min 37 s and 3 min 33 s |
| Whole target | 32 min 46 s (55 min of CPU) | 33 min 19 s (57 min of CPU) |

## First netlist build

The first Verilator build of the converted netlist stopped at elaboration:

```
%Error-PINNOTFOUND: build/test_top/netlist/nic_top.v:586847:6: Parameter not found: 'INITVAL_29'
```

The synthesis gives each `PDPW16KD` all 75 of its library parameters, while the SDRAM buffer model of the testbench takes only `REGMODE`.
The older target had never met this, because its last netlist run came before the SDRAM buffers were instantiated as `PDPW16KD`.
The conversion now removes those parameters where they hold the library default, in the same way as the eight PLL parameters, and keeps any other value so that the build fails on it.
The PLL parameters had been removed whatever their value, and are now removed only at their defaults.
Both converted netlists of 935ed34 came out byte-identical under the two rules.

## Checks of the checks

- `make test-top-netlist-negative` converts `tests/cases/netlist_empty_shell.json`, whose shell exists only as an empty box, and must stop with the yosys error that `\shell_top`, referenced by cell `\shell` of `\nic_top`, is not part of the design. It does, in under a second, and it runs in CI.
- The compute netlist of 935ed34, merged with its shell netlist by the shell merge script and with one `sdram_controller` module deleted, failed in the same way. This was a one-off check and is not committed.
- A copy of the same compute netlist with one PLL at `PLL_LOCK_DELAY` 100 kept that parameter in the written Verilog. Its Verilator build was not run.
- The planted unknown (`led[3]` forced to X for 10 ns) was caught in both images, `72 passed, 1 failed`.

## Not run

- Only the `main` case runs on the netlists. The netlist simulation has no cell delays (Verilator ignores the library's specify blocks), so it checks the logic after synthesis and says nothing about timing.
- The netlist build of the testbench leaves out the boundary checker, the arrival monitors, the reset-entry counts and the SDRAM models' reset hook, which reach into the RTL hierarchy.
- The four-state run is of the RTL only. Icarus was not run on a netlist. The SDRAM DQ bus and the RGMII data while `TX_CTL` is low are not among the checked outputs, and no host traffic runs in the window.
- The routed netlists were not simulated.
- `make release` runs this target beside place and route, coverage and the rate runs. Our times were taken without the release's own jobs beside it, so a release will take longer.
- Two separate `make test-top-netlist` calls for the two images, started at once into an empty build folder, would both build the shell netlist. The release target avoids this by synthesizing the images one after the other first.
