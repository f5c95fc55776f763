SDRAM_BUILD := $(BUILD)/sdram
SDRAM_SOURCES := rtl/shell/sdram/sdram_pkg.sv rtl/common/reset_sync.sv rtl/common/reset_in_step.sv rtl/common/sync_level.sv \
  rtl/common/cdc_fifo.sv rtl/common/cdc_handshake.sv \
  $(filter-out rtl/shell/sdram/sdram_pkg.sv,$(sort $(wildcard rtl/shell/sdram/*.sv)))

.PHONY: lint-sdram ooc-sdram check-sdram-negative

# The two buffers must be the two block RAMs, and only the crossing FIFOs may use
# LUT RAM (49 cells for their 190 bits).
SDRAM_RAM_CHECK = awk '$$2 == "PDPW16KD" {rams = $$1} $$2 == "TRELLIS_DPR16X4" {lut_rams = $$1} \
  END {print rams + 0 " PDPW16KD, " lut_rams + 0 " LUT RAMs"; exit !(rams == 2 && lut_rams <= 49)}'

# The I/O cells come from the yosys simulation library and the block RAM,
# which has parameters, from the black-box library through slang, as in the
# chip flow.
SDRAM_READ_CELLS = read_verilog -lib -specify +/lattice/cells_sim_ecp5.v; \
  read_slang -v $(shell yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes

# LINT
# Verilator and Icarus see the ECP5 primitives as empty boxes that yosys
# writes from its own library, and Verilator ignores warnings in that file.
# The block RAM box is taken as text from the library that slang reads,
# because yosys writes boxes without their parameters.
lint-sdram:
	mkdir -p $(SDRAM_BUILD)/lint
	yosys -q -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v; \
	  select =BB =OFS1P3BX =ODDRX1F; write_verilog -blackboxes -noattr -selected $(SDRAM_BUILD)/lint/primitives.v"
	sed -n '/^module PDPW16KD/,/^endmodule/p' $(shell yosys-config --datdir)/ecp5/cells_bb.v >> $(SDRAM_BUILD)/lint/primitives.v
	printf '`verilator_config\nlint_off -file "*/primitives.v"\n' > $(SDRAM_BUILD)/lint/primitives.vlt
	verilator --lint-only -Wall $(SDRAM_BUILD)/lint/primitives.vlt $(SDRAM_SOURCES) \
	  $(SDRAM_BUILD)/lint/primitives.v --top-module sdram_controller
	iverilog -g2012 -o $(SDRAM_BUILD)/lint/sdram_controller.vvp -s sdram_controller \
	  $(SDRAM_SOURCES) $(SDRAM_BUILD)/lint/primitives.v
	yosys -q -p "$(SDRAM_READ_CELLS) $(SDRAM_SOURCES) --top sdram_controller; hierarchy -check -top sdram_controller"

# OUT-OF-CONTEXT TIMING
# nextpnr packs I/O registers only into pin-constrained I/O cells, so the
# netlist for this run keeps them as fabric flops and drops the forwarded
# clock. The I/O paths are covered by the budget in the specification.
$(SDRAM_BUILD)/ooc/sdram_controller.json: $(SDRAM_SOURCES) mk/sdram.mk
	mkdir -p $(SDRAM_BUILD)/ooc
	yosys -l $(SDRAM_BUILD)/ooc/yosys.log -q -p "$(SDRAM_READ_CELLS) $(SDRAM_SOURCES) --top sdram_controller; \
	  synth_ecp5 -nowidelut -top sdram_controller; tee -o $(SDRAM_BUILD)/ooc/stat.txt stat; \
	  setattr -unset syn_useioff t:TRELLIS_FF; delete t:ODDRX1F; write_json $@"
	$(SDRAM_RAM_CHECK) $(SDRAM_BUILD)/ooc/stat.txt

# Each seed keeps its own report, so two seeds can run at once.
ooc-sdram: $(SDRAM_BUILD)/ooc/sdram_controller.json
	mkdir -p $(SDRAM_BUILD)/ooc/seed$(SEED)
	printf 'ctx.addClock("clk_memory", 166.67)\nctx.addClock("clk_capture", 166.67)\nctx.addClock("clk_engine", 66.67)\n' \
	  > $(SDRAM_BUILD)/ooc/seed$(SEED)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $(SEED) \
	  --json $< --pre-pack $(SDRAM_BUILD)/ooc/seed$(SEED)/clocks.py \
	  --report $(SDRAM_BUILD)/ooc/seed$(SEED)/report.json --log $(SDRAM_BUILD)/ooc/seed$(SEED)/nextpnr.log
	grep -E 'Max frequency|Max delay' $(SDRAM_BUILD)/ooc/seed$(SEED)/nextpnr.log | tail -9

# The RAM check must refuse a netlist whose buffers fell into flops or LUT RAM.
check-sdram-negative:
	printf '        2   PDPW16KD\n       49   TRELLIS_DPR16X4\n' | $(SDRAM_RAM_CHECK)
	printf '     2262   TRELLIS_FF\n       49   TRELLIS_DPR16X4\n' | { ! $(SDRAM_RAM_CHECK); }
	printf '        1   PDPW16KD\n      177   TRELLIS_DPR16X4\n' | { ! $(SDRAM_RAM_CHECK); }

# The block check, the refresh wait limit and the acknowledge FIFO limit of
# the channel testbench must each fail on their own planted fault.
SDRAM_PLANTED_RUN = ! timeout 120 $(MEMHOST_BUILD)/sdram/sdram_tb +seed=1 +quick

.PHONY: test-sdram-planted

test-sdram-planted:
	$(MAKE) --no-print-directory $(MEMHOST_BUILD)/sdram/sdram_tb
	mkdir -p $(SDRAM_BUILD)
	$(SDRAM_PLANTED_RUN) +plant_block_check > $(SDRAM_BUILD)/planted_block.log 2>&1
	grep -q "request crossing its 1 KB block reached the scheduler" $(SDRAM_BUILD)/planted_block.log
	grep -q "crossing its block acknowledged without failed" $(SDRAM_BUILD)/planted_block.log
	$(SDRAM_PLANTED_RUN) +plant_acknowledge_burst > $(SDRAM_BUILD)/planted_acknowledge.log 2>&1
	grep -q "^FAIL.*acknowledge FIFO held [0-9]* entries, limit" $(SDRAM_BUILD)/planted_acknowledge.log
	$(SDRAM_PLANTED_RUN) +plant_refresh_hold > $(SDRAM_BUILD)/planted_refresh.log 2>&1
	grep -q "^FAIL.*refresh waited [0-9]* cycles, limit" $(SDRAM_BUILD)/planted_refresh.log
	@echo "planted block check, acknowledge burst and refresh hold caught"
