HOST_BUILD := $(BUILD)/host
HOST_PACKAGES := rtl/common/nic_pkg.sv rtl/shell/host/host_pkg.sv
HOST_SOURCES := $(HOST_PACKAGES) rtl/common/reset_sync.sv rtl/common/reset_in_step.sv rtl/common/sync_level.sv rtl/common/cdc_fifo.sv \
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
# The clocks are 125 MHz plus a third and the engine clock likewise.
HOST_SEED ?= 1

ooc-host:
	mkdir -p $(HOST_BUILD)/seed$(HOST_SEED)
	yosys -l $(HOST_BUILD)/seed$(HOST_SEED)/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
		read_slang --top host_port $(HOST_SOURCES); synth_ecp5 -nowidelut -top host_port; \
		delete t:IDDRX1F t:ODDRX1F; setundef -undriven -zero; write_json $(HOST_BUILD)/seed$(HOST_SEED)/ooc.json" > /dev/null
	printf 'ctx.addClock("clk_engine", 66.67)\nctx.addClock("clk_memory", 166.67)\nctx.addClock("rgmii_rx_clock", 166.67)\n' \
		> $(HOST_BUILD)/seed$(HOST_SEED)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --router router2 \
		--seed $(HOST_SEED) --json $(HOST_BUILD)/seed$(HOST_SEED)/ooc.json --pre-pack $(HOST_BUILD)/seed$(HOST_SEED)/clocks.py \
		--report $(HOST_BUILD)/seed$(HOST_SEED)/report.json --log $(HOST_BUILD)/seed$(HOST_SEED)/pnr.log
	python3 -c "import json, sys; clocks = json.load(open('$(HOST_BUILD)/seed$(HOST_SEED)/report.json'))['fmax']; \
		print(clocks); sys.exit(0 if len(clocks) == 3 and all(c['achieved'] >= c['constraint'] for c in clocks.values()) else 1)"

# REGISTER INTERCONNECT
# The first planted fault lets the interconnect forget a timed-out access, so
# the unit's late acknowledge can answer a later access. The second lets it
# read the units behind the engine reset while that reset is high.
HOST_INTERCONNECT := rtl/shell/register_interconnect.sv tb/common/register_interconnect_tb.sv

.PHONY: test-interconnect test-interconnect-negative

test-interconnect: | $(HOST_BUILD)
	iverilog -g2012 -o $(HOST_BUILD)/interconnect.vvp $(HOST_INTERCONNECT)
	vvp -n $(HOST_BUILD)/interconnect.vvp > $(HOST_BUILD)/interconnect.log; status=$$?; tail -3 $(HOST_BUILD)/interconnect.log; exit $$status
	grep -q "^[0-9]* passed, 0 failed$$" $(HOST_BUILD)/interconnect.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module register_interconnect_tb \
		--Mdir $(HOST_BUILD)/interconnect -o interconnect_tb $(HOST_INTERCONNECT) > $(HOST_BUILD)/interconnect_build.log 2>&1
	$(HOST_BUILD)/interconnect/interconnect_tb > $(HOST_BUILD)/interconnect_verilator.log; status=$$?; \
		tail -3 $(HOST_BUILD)/interconnect_verilator.log; exit $$status
	grep -q "^[0-9]* passed, 0 failed$$" $(HOST_BUILD)/interconnect_verilator.log

test-interconnect-negative: | $(HOST_BUILD)
	sed 's/phase              <= HOLD;/phase              <= IDLE;/' rtl/shell/register_interconnect.sv \
		> $(HOST_BUILD)/interconnect_planted.sv
	! cmp -s rtl/shell/register_interconnect.sv $(HOST_BUILD)/interconnect_planted.sv
	iverilog -g2012 -o $(HOST_BUILD)/interconnect_planted.vvp $(HOST_BUILD)/interconnect_planted.sv \
		tb/common/register_interconnect_tb.sv
	! vvp -n $(HOST_BUILD)/interconnect_planted.vvp > $(HOST_BUILD)/interconnect_planted.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed$$" $(HOST_BUILD)/interconnect_planted.log
	grep -q "not held after the time-out" $(HOST_BUILD)/interconnect_planted.log
	sed "s/assign live = engine_in_reset ? ~ENGINE_SIDE : '1;/assign live = '1;/" rtl/shell/register_interconnect.sv \
		> $(HOST_BUILD)/interconnect_engine_planted.sv
	! cmp -s rtl/shell/register_interconnect.sv $(HOST_BUILD)/interconnect_engine_planted.sv
	iverilog -g2012 -o $(HOST_BUILD)/interconnect_engine_planted.vvp $(HOST_BUILD)/interconnect_engine_planted.sv \
		tb/common/register_interconnect_tb.sv
	! vvp -n $(HOST_BUILD)/interconnect_engine_planted.vvp > $(HOST_BUILD)/interconnect_engine_planted.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed$$" $(HOST_BUILD)/interconnect_engine_planted.log
	grep -q "access open at an engine reset" $(HOST_BUILD)/interconnect_engine_planted.log

# REGISTER BUS ACROSS A HOST RESET
# The master and the interconnect wired as in the shell, with a block that
# executes a write as it acknowledges and host resets swept over the access.
# With +negative the block executes every write twice, which must fail.
REGISTER_BUS_SOURCES := rtl/common/sync_level.sv rtl/shell/host/host_engine_channel.sv rtl/shell/register_interconnect.sv \
	tb/host/register_bus_reset_tb.sv

.PHONY: test-register-bus test-register-bus-negative

test-register-bus: | $(HOST_BUILD)
	iverilog -g2012 -s register_bus_reset_tb -o $(HOST_BUILD)/register_bus.vvp $(REGISTER_BUS_SOURCES)
	timeout 300 vvp -n $(HOST_BUILD)/register_bus.vvp > $(HOST_BUILD)/register_bus.log 2>&1; status=$$?; \
		grep "^FAIL" $(HOST_BUILD)/register_bus.log | head -20; tail -3 $(HOST_BUILD)/register_bus.log; exit $$status
	grep -q "^80 points, 0 with a failed check$$" $(HOST_BUILD)/register_bus.log
	grep -q "^[1-9][0-9]* passed, 0 failed$$" $(HOST_BUILD)/register_bus.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module register_bus_reset_tb \
		--Mdir $(HOST_BUILD)/register_bus -o register_bus_tb $(REGISTER_BUS_SOURCES) > $(HOST_BUILD)/register_bus_build.log 2>&1
	timeout 300 $(HOST_BUILD)/register_bus/register_bus_tb > $(HOST_BUILD)/register_bus_verilator.log 2>&1; status=$$?; \
		tail -3 $(HOST_BUILD)/register_bus_verilator.log; exit $$status
	grep -q "^[1-9][0-9]* passed, 0 failed$$" $(HOST_BUILD)/register_bus_verilator.log

test-register-bus-negative: | $(HOST_BUILD)
	iverilog -g2012 -s register_bus_reset_tb -o $(HOST_BUILD)/register_bus.vvp $(REGISTER_BUS_SOURCES)
	! timeout 300 vvp -n $(HOST_BUILD)/register_bus.vvp +negative > $(HOST_BUILD)/register_bus_negative.log 2>&1
	grep -q "executed at most once (2 times)" $(HOST_BUILD)/register_bus_negative.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed$$" $(HOST_BUILD)/register_bus_negative.log
