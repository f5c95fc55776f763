HOST_BUILD := $(BUILD)/host
HOST_PACKAGES := rtl/common/nic_pkg.sv rtl/shell/host/host_pkg.sv
HOST_SOURCES := $(HOST_PACKAGES) rtl/common/reset_sync.sv rtl/common/sync_level.sv rtl/common/cdc_fifo.sv \
	$(filter-out $(HOST_PACKAGES),$(sort $(wildcard rtl/shell/host/*.sv)))
HOST_PRIMITIVES := tb/primitives/IDDRX1F.sv tb/primitives/ODDRX1F.sv
HOST_SANITY_TB ?= $(HOST_BUILD)/host_sanity_tb.sv

.PHONY: host-lint host-synth host-sim ooc-host

$(HOST_BUILD):
	mkdir -p $@

# LINT
# The unit is linted alone, so the shared package has parameters that only
# other units use.
host-lint: | $(HOST_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/nic_pkg.sv"\n' > $(HOST_BUILD)/lint.vlt
	verilator --lint-only -Wall --top-module host_port $(HOST_BUILD)/lint.vlt $(HOST_SOURCES) $(HOST_PRIMITIVES)
	iverilog -g2012 -s host_port -o $(HOST_BUILD)/lint.vvp $(HOST_SOURCES) $(HOST_PRIMITIVES)
	yosys -q -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang --top host_port $(HOST_SOURCES)"

# SYNTHESIS
host-synth: | $(HOST_BUILD)
	yosys -l $(HOST_BUILD)/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
		read_slang --top host_port $(HOST_SOURCES); synth_ecp5 -top host_port; stat; \
		select -assert-count 4 t:DP16KD; select -assert-count 5 t:IDDRX1F; select -assert-count 6 t:ODDRX1F" > /dev/null

# SANITY SIMULATION
host-sim: | $(HOST_BUILD)
	test -f $(HOST_SANITY_TB) || { echo "missing testbench $(HOST_SANITY_TB)"; exit 1; }
	iverilog -g2012 -s host_sanity_tb -o $(HOST_BUILD)/sanity.vvp $(HOST_SOURCES) $(HOST_PRIMITIVES) $(HOST_SANITY_TB)
	vvp -n $(HOST_BUILD)/sanity.vvp | tee $(HOST_BUILD)/sanity.log
	grep -q '^[0-9]* passed, 0 failed$$' $(HOST_BUILD)/sanity.log

# OUT-OF-CONTEXT TIMING
# The I/O cells need pins, which an out-of-context run does not have, so they
# are removed after synthesis and their paths are left to the I/O budget.
ooc-host: | $(HOST_BUILD)
	yosys -l $(HOST_BUILD)/ooc_synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
		read_slang --top host_port $(HOST_SOURCES); synth_ecp5 -top host_port; \
		delete t:IDDRX1F t:ODDRX1F; setundef -undriven -zero; write_json $(HOST_BUILD)/ooc.json" > /dev/null
	printf 'ctx.addClock("clk_engine", 67)\nctx.addClock("clk_memory", 167)\nctx.addClock("rgmii_rx_clock", 167)\n' \
		> $(HOST_BUILD)/ooc_clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed $(SEED) \
		--json $(HOST_BUILD)/ooc.json --pre-pack $(HOST_BUILD)/ooc_clocks.py \
		--report $(HOST_BUILD)/ooc_report.json --log $(HOST_BUILD)/ooc_pnr.log
