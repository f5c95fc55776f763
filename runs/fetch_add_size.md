# Size limit of the fetch-and-add

The fetch-and-add may grow the engine by at most 720 LUTs and one block RAM, or a tenth of the DMA unit as synthesized in each image if that is lower.
We synthesized the engine of 70acc0b (the sources exported with `git archive`) with its hierarchy kept, once per image, to read the DMA unit's share:

```
yosys -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v; \
  read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes --keep-hierarchy \
  [-DNIC_VARIANT_SERVICE] -f syn/files_engine.f --top engine_top; \
  synth_ecp5 -nowidelut -noflatten -top engine_top; stat -top engine_top"
```

Each run took about 70 s.
We summed the `stat` lines of every module instance under the host channel, the receive, send and copy channels, the four SDRAM arbiters and the DMA register block, which is the DMA unit of the architecture's table.
The receive buffers (`receive[p].channel.ring`) and the transmit buffers (`send[p].channel.reader[r].unit.buffer`) belong to the packet buffers and are taken out.

| Group | Compute LUT4 | Compute DP16KD | Service LUT4 | Service DP16KD |
|---|---|---|---|---|
| host channel | 1,746 | 4 | 1,742 | 4 |
| receive channels | 2,588 | 12 | 2,587 | 12 |
| send channels | 2,310 | 8 | 3,562 | 8 |
| copy channel | 1,341 | 6 | 1,341 | 6 |
| SDRAM arbiters | 1,046 | 0 | 1,170 | 0 |
| DMA registers | 385 | 0 | 417 | 0 |
| DMA unit | 9,416 | 30 | 10,819 | 30 |
| packet buffers in it | 426 | 16 | 638 | 16 |
| DMA unit without them | 8,990 | 14 | 10,181 | 14 |
| a tenth | 899 | 1.4 | 1,018 | 1.4 |

The tenth is above 720 LUTs and one block RAM in both images, so the limit is 720 LUTs and one block RAM for both.
With the hierarchy kept the whole engine has 20,854 LUT4 in the compute image and 20,908 in the service image.
The flat compute engine of the same commit has 18,510, so keeping the hierarchy costs about 11%, and a tenth of a flat DMA unit would be near 800 LUTs, still above the limit.

Not checked: the flat service engine was not synthesized, and the carry cells (2,296 and 2,224 `CCU2C`) and distributed RAM cells (1,192 and 1,516 `TRELLIS_DPR16X4`) are counted apart from the LUTs, as the flow's utilization report does.

## Price of a new arbiter client

At 0afb7ae we synthesized each SDRAM arbiter alone with one client more than the engine gives it, to price the atomic unit as a client of its own:

```
yosys -p "read_slang rtl/common/nic_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/fifo_small.sv \
  rtl/engine/memory_write_arbiter.sv --top memory_write_arbiter -G CLIENTS=6; \
  synth_ecp5 -nowidelut -top memory_write_arbiter; stat"
```

| Arbiter | Clients today | LUT4 today | Clients with the atomic unit | LUT4 |
|---|---|---|---|---|
| write, both images | 5 | 396 | 6 | 501 |
| read, compute | 4 | 114 | 5 | 157 |
| read, service | 6 | 179 | 7 | 270 |

Each channel has one of each, so a client of its own costs 210 LUTs on the write side in both images and 86 (compute) or 182 (service) on the read side.
These figures set the arbiter lines of the specification's size estimate.
