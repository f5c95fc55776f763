# I/O settings that nextpnr 0.11 leaves when the LPF sets none

The LPF gives every port only a site and an `IO_TYPE`, so the drive, slew, pull and termination columns of the pin and bank plan had to come from the tools.
We placed and routed a small test design with nextpnr-ecp5 0.11.1 on the LFE5U-85F, CABGA554, with the same kinds of port as `nic_top`: an LVCMOS33 input, output and bidirectional pin, an LVDS input and an LVDS output, on balls of banks 0, 6 and 7 (P5, P6, B4, W2, E17, C2, K4).
The design is not committed. The repository was at 0f6fe3e.

```
yosys -p "read_verilog top.v; synth_ecp5 -top top -json top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json top.json --lpf top.lpf --textcfg top.config
ecppack top.config top.bit
ecpunpack top.bit unpacked.config
```

## What nextpnr writes

The text configuration holds only these I/O settings:

```
enum: PIOB.BASE_TYPE OUTPUT_LVCMOS33
enum: PIOA.BASE_TYPE BIDIR_LVCMOS33
enum: PIOA.HYSTERESIS ON
enum: PIOA.BASE_TYPE OUTPUT_LVDS
enum: PIOB.PULLMODE NONE
enum: PIOA.PULLMODE NONE
```

Every other setting keeps the bits of an unconfigured pin.
The Trellis tile database gives DOWN as the default of `PULLMODE`, SLOW of `SLEWRATE` and OFF of `DIFFRESISTOR` and the `TERMINATION` settings, and `ecpunpack` decodes the drive of each LVCMOS33 output and bidirectional pin as 8 mA (`enum: PIOB.DRIVE 8`).

## Result

| Standard | Direction | Drive | Slew | Pull | Termination | Hysteresis |
|---|---|---|---|---|---|---|
| LVCMOS33 | input | | | down | none | on |
| LVCMOS33 | output | 8 mA | slow | down | none | |
| LVCMOS33 | bidirectional | 8 mA | slow | down | none | on |
| LVDS | input | | | none on both pins | none | |
| LVDS | output | | | none on both pins | | |

These values are the `DEFAULTS` table of `scripts/pin_table.py`.

## Not checked

- `ecpunpack` names the base type of some pins after an alias that shares its bits (`BIDIR_LVTTL33`, `INPUT_SUBLVDS`), so we took the base types from the text configuration and only the settings that nextpnr did not write from the read-back.
- The chip top itself was not read back, and no check in CI repeats this run, so a new nextpnr that writes other defaults would not be noticed.
- Nothing was measured on a board.
