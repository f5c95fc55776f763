TOP_BUILD := $(BUILD)/test_top
# The service image builds and runs in a folder of its own, so both variants
# can run at once.
TOP_OUT = $(TOP_BUILD)$(if $(filter service,$(VARIANT)),/service)
TOP_DEFINE_compute :=
TOP_DEFINE_service := -DNIC_VARIANT_SERVICE
TOP_RTL = $(shell cat syn/files_shell.f syn/files_engine.f syn/files_top.f 2>/dev/null | awk '!seen[$$0]++')
TOP_PRIMITIVES := $(addprefix tb/primitives/,EHXPLLL.sv ECLKSYNCB.sv CLKDIVF.sv DELAYF.sv IDDRX2F.sv ODDRX2F.sv \
	IDDRX1F.sv ODDRX1F.sv) tb/sdram/sdram_io_cells.sv
TOP_MODELS := tb/models/sdram_device.sv tb/models/rgmii_host.sv
TOP_TB := tb/top/link_channel.sv tb/top/link_monitor.sv tb/top/boundary_checker.sv tb/top/memory_port_monitor.sv \
	tb/top/crossing_monitor.sv tb/top/top_node.sv tb/top/top_tb.sv
TOP_CASES := tests/cases/top_cases.txt
TOP_JOBS ?= 1
TOP_VERILATOR = verilator --binary --timing -j $(TOP_JOBS) -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module top_tb
TOP_SHORT_CASES_compute := ci
TOP_SHORT_CASES_service := service
TOP_SHORT_CASES = $(TOP_SHORT_CASES_$(VARIANT))
TOP_LONG_CASES_compute := mix faults resets stall ecc counters copy took_head reset_traffic reset_reads reset_edges \
	event_fifo engines_together engine_fixes late_retrain late_retrain_window host_reset_access doorbell_address_bits \
	host_ring_full
TOP_LONG_CASES_service := service service_abort service_abort_late service_unaligned
TOP_LONG_CASES = $(TOP_LONG_CASES_$(VARIANT))
TOP_DEFECT_CASES_compute := doorbell_multiples bounce_reuse send_padding
TOP_DEFECT_CASES_service := service_doorbell_multiples service_bounce_reuse service_doorbell_address_bits \
	service_host_ring_full

.PHONY: test-top test-top-long test-top-negative test-top-netlist test-top-fourstate test-top-faults

# SCRIPTS FROM THE REFERENCE MODEL
$(TOP_OUT)/top_script: tb/top/top_script.cpp model/ref/node_model.cpp model/ref/node_model.hpp
	@mkdir -p $(TOP_OUT)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -o $@ tb/top/top_script.cpp model/ref/node_model.cpp

$(TOP_OUT)/%.script: $(TOP_OUT)/top_script $(TOP_CASES)
	$(TOP_OUT)/top_script $(TOP_CASES) $* $@

# VERILATOR BUILDS
# The short build waits 20 us for the SDRAM power-up, the full one 200 us.
$(TOP_OUT)/short/top_tb: $(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) syn/files_shell.f syn/files_engine.f \
		| check-variant
	@mkdir -p $(TOP_OUT)/short
	$(TOP_VERILATOR) $(TOP_DEFINE_$(VARIANT)) -DSHORT_POWER_UP --Mdir $(TOP_OUT)/short -o top_tb \
		$(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) > $(TOP_OUT)/short/build.log 2>&1 \
		|| { tail -30 $(TOP_OUT)/short/build.log; exit 1; }

$(TOP_OUT)/full/top_tb: $(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) syn/files_shell.f syn/files_engine.f \
		| check-variant
	@mkdir -p $(TOP_OUT)/full
	$(TOP_VERILATOR) $(TOP_DEFINE_$(VARIANT)) --Mdir $(TOP_OUT)/full -o top_tb \
		$(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) > $(TOP_OUT)/full/build.log 2>&1 \
		|| { tail -30 $(TOP_OUT)/full/build.log; exit 1; }

# RUNS
# Every case runs to the end and the target then fails if any case did.
define top_run
	status=0; for name in $(2); do \
	  timeout $(3) $(1) +script=$(TOP_OUT)/$$name.script +limit_us=$(4) > $(5)/$$name.log 2>&1; \
	  result=$$?; grep -E "FAIL|passed," $(5)/$$name.log | head -40; \
	  if [ $$result -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed$$" $(5)/$$name.log; then \
	    echo "case $$name failed (exit $$result)"; status=1; fi; \
	done; exit $$status
endef

# The same, with the cases side by side, for the short sets of independent
# cases that CI runs.
define top_run_parallel
	for name in $(2); do \
	  ( timeout $(3) $(1) +script=$(TOP_OUT)/$$name.script +limit_us=$(4) > $(5)/$$name.log 2>&1; \
	    echo $$? > $(5)/$$name.exit ) & \
	done; wait; \
	status=0; for name in $(2); do \
	  result=$$(cat $(5)/$$name.exit); grep -E "FAIL|passed," $(5)/$$name.log | head -40; \
	  if [ "$$result" != 0 ] || ! grep -q "^[0-9]* passed, 0 failed$$" $(5)/$$name.log; then \
	    echo "case $$name failed (exit $$result)"; status=1; fi; \
	done; exit $$status
endef

# A planted fault that runs one of the long cases here can give it more time.
TOP_CASE_SECONDS ?= 1800

TOP_RUN ?= top_run

test-top: $(TOP_OUT)/short/top_tb $(addprefix $(TOP_OUT)/,$(addsuffix .script,$(TOP_SHORT_CASES)))
	$(call $(TOP_RUN),$<,$(TOP_SHORT_CASES),$(TOP_CASE_SECONDS),3000,$(TOP_OUT))

# Cases of defects seen at the pins, short enough for CI. They build and run
# in a folder of their own, so that CI can run them beside test-top, and the
# two images run side by side.
.PHONY: test-top-defects test-top-defects-compute test-top-defects-service
test-top-defects:
	$(MAKE) -j2 --output-sync=recurse test-top-defects-compute test-top-defects-service

test-top-defects-compute test-top-defects-service: test-top-defects-%:
	@[ -n "$(TOP_DEFECT_CASES_$*)" ] || { echo "no defect cases for the $* image"; exit 1; }
	$(MAKE) test-top VARIANT=$* TOP_BUILD=$(BUILD)/test_top_defects \
	  TOP_SHORT_CASES_$*="$(TOP_DEFECT_CASES_$*)" TOP_RUN=top_run_parallel

# Every deposit and link send of the planted script is expected wrong, so the
# run must fail on exactly those checks.
test-top-negative: $(TOP_OUT)/short/top_tb $(TOP_OUT)/main_planted.script
	! timeout 600 $< +script=$(TOP_OUT)/main_planted.script +limit_us=1500 > $(TOP_OUT)/main_planted.log 2>&1
	grep -q "^[0-9]* passed, 2 failed$$" $(TOP_OUT)/main_planted.log
	grep -q "node B: 1 of 288 bytes at 0010000 unlike the model" $(TOP_OUT)/main_planted.log
	grep -q "node A port 0: link send 0 has 1 payload bytes unlike the model" $(TOP_OUT)/main_planted.log

# The longer cases run on the short build too, and the main path once more
# with the whole SDRAM power-up.
test-top-long: $(TOP_OUT)/short/top_tb $(TOP_OUT)/full/top_tb \
		$(addprefix $(TOP_OUT)/,$(addsuffix .script,$(TOP_LONG_CASES) main))
	$(call top_run,$<,$(TOP_LONG_CASES),5400,6000,$(TOP_OUT))
	@mkdir -p $(TOP_OUT)/full
	$(call top_run,$(TOP_OUT)/full/top_tb,main,1200,1500,$(TOP_OUT)/full)

# PLANTED FAULTS OF THE TWO-NODE CASES
# Each fault rebuilds the design in a copy, so these run outside CI.
test-top-faults:
	$(PYTHON) scripts/mutation.py run --state long --timeout 5400

# NETLIST SMOKE TEST
# The main case runs on the netlist that place and route reads, taken back
# from JSON into Verilog with a few changes for the simulation. The
# bidirectional pads go back from TRELLIS_IO to BB, because Verilator cannot
# take the tristate of the library's TRELLIS_IO through the kept hierarchy,
# and the BB model adds the board delays of the RTL run.
TOP_NETLIST = $(TOP_OUT)/netlist

# The PLL model takes only the parameters that set its clocks, and the SDRAM
# buffer model only REGMODE. The others are removed where they hold their
# library defaults. A parameter with any other value stays and stops the
# Verilator build.
TOP_PLL_DEFAULTS := INT_LOCK_STICKY=ENABLED OUTDIVIDER_MUXA=DIVA OUTDIVIDER_MUXB=DIVB OUTDIVIDER_MUXC=DIVC \
	OUTDIVIDER_MUXD=DIVD PLL_LOCK_DELAY=200 REFIN_RESET=DISABLED SYNC_ENABLE=DISABLED
TOP_RAM_DEFAULTS := ASYNC_RESET_RELEASE=SYNC CLKRMUX=CLKR CLKWMUX=CLKW CSDECODE_R=0b000 CSDECODE_W=0b000 \
	DATA_WIDTH_R=36 DATA_WIDTH_W=36 GSR=ENABLED INIT_DATA=STATIC RESETMODE=SYNC \
	$(foreach row,$(shell printf '%02X ' $$(seq 0 63)),INITVAL_$(row)=320'h0)
top_unset_defaults = $(foreach default,$(2),setparam -unset $(firstword $(subst =, ,$(default))) t:$(1) r:$(default) %i;)

# The JSON holds every library cell as an empty box, and so would a module
# left out of the chip assembly. All boxes are deleted and the ECP5 library
# read in their place, so hierarchy -check fails on any instance that has no
# module with contents.
define top_netlist_convert
yosys -q -l $(3) -p "read_json $(1); delete =A:blackbox; \
	  read_verilog -lib +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v; hierarchy -check -top nic_top; \
	  $(call top_unset_defaults,EHXPLLL,$(TOP_PLL_DEFAULTS)) $(call top_unset_defaults,PDPW16KD,$(TOP_RAM_DEFAULTS)) \
	  select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d; chtype -set BB t:TRELLIS_IO; setparam -unset DIR t:BB; \
	  write_verilog -noattr $(2)"
endef

.PHONY: test-top-netlist-negative release-netlist

$(TOP_NETLIST)/nic_top.v: $(FLOW_VARIANT)/nic_top.json | check-variant
	@mkdir -p $(TOP_NETLIST)
	$(call top_netlist_convert,$<,$@,$(TOP_NETLIST)/convert.log)

# The shell of this netlist exists only as an empty box.
test-top-netlist-negative:
	@mkdir -p $(TOP_BUILD)/netlist_negative
	! $(call top_netlist_convert,tests/cases/netlist_empty_shell.json,$(TOP_BUILD)/netlist_negative/nic_top.v,$(TOP_BUILD)/netlist_negative/convert.log)
	grep -q "shell_top' referenced in module .*nic_top' in cell .*shell' is not part of the design" \
	  $(TOP_BUILD)/netlist_negative/convert.log
	@echo "empty shell box refused"

# The netlist gives about 330 MB of C++, so it is compiled with light
# optimization, which takes about 20 minutes at two jobs and still simulates
# at about 1.1 us per second. The logic cells come from the yosys
# simulation library where it lies, and the block RAM, which that library has
# only as a black box, from our own model. The PLL, gearing, delay, DDR and
# pad cells use the same models as the RTL run.
TOP_CELLS_SIM = $(addprefix $(shell yosys-config --datdir)/ecp5/,common_sim.vh ccu2c_sim.vh)

$(TOP_NETLIST)/top_tb: $(TOP_NETLIST)/nic_top.v tb/top/dp16kd.sv $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB)
	$(TOP_VERILATOR) $(TOP_DEFINE_$(VARIANT)) -DNETLIST -DNO_INCLUDES -Wno-MODDUP \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir $(TOP_NETLIST)/verilator -o ../top_tb \
		$(TOP_CELLS_SIM) tb/top/dp16kd.sv $< $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) \
		> $(TOP_NETLIST)/build.log 2>&1 || { tail -30 $(TOP_NETLIST)/build.log; exit 1; }

test-top-netlist: $(TOP_NETLIST)/top_tb $(TOP_OUT)/main.script
	$(call top_run,$<,main,3600,1500,$(TOP_NETLIST))

# FOUR-STATE RUN
# Icarus takes the packages first and the testbench before the RTL, so that
# every module without a timescale of its own gets the testbench's.
TOP_FOURSTATE = $(TOP_OUT)/fourstate
TOP_PACKAGES = $(filter %_pkg.sv,$(TOP_RTL))
TOP_FOURSTATE_WINDOW ?= 250

test-top-fourstate: $(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) tb/top/link_channel.sv tb/top/top_node.sv \
		tb/top/fourstate_tb.sv | check-variant
	@mkdir -p $(TOP_FOURSTATE)
	iverilog -g2012 $(TOP_DEFINE_$(VARIANT)) -s fourstate_tb -o $(TOP_FOURSTATE)/fourstate_tb.vvp $(TOP_PACKAGES) \
		tb/top/link_channel.sv tb/top/top_node.sv tb/top/fourstate_tb.sv $(TOP_MODELS) $(TOP_PRIMITIVES) \
		$(filter-out $(TOP_PACKAGES),$(TOP_RTL)) > $(TOP_FOURSTATE)/build.log 2>&1 \
		|| { grep -v "sorry: constant selects" $(TOP_FOURSTATE)/build.log | tail -20; exit 1; }
	timeout 3600 vvp -n $(TOP_FOURSTATE)/fourstate_tb.vvp +window_us=$(TOP_FOURSTATE_WINDOW) \
		> $(TOP_FOURSTATE)/fourstate.log 2>&1; status=$$?; grep -E "FAIL|passed,|checking" \
		$(TOP_FOURSTATE)/fourstate.log | head -40; exit $$status
	@grep -q "^[0-9]* passed, 0 failed$$" $(TOP_FOURSTATE)/fourstate.log
	@grep -q "^checking control outputs of the $(VARIANT) image" $(TOP_FOURSTATE)/fourstate.log
	! timeout 600 vvp -n $(TOP_FOURSTATE)/fourstate_tb.vvp +window_us=20 +plant_unknown \
		> $(TOP_FOURSTATE)/planted.log 2>&1
	grep -q "^FAIL: led\[3\] unknown at" $(TOP_FOURSTATE)/planted.log
	grep -q "^72 passed, 1 failed$$" $(TOP_FOURSTATE)/planted.log
	@echo "planted unknown on led[3] caught ($(VARIANT) image)"

# RELEASE STEP
# The two images run side by side on two cores each. Both netlists are
# synthesized first, one after the other, because they share the shell
# netlist and two makes must not build it at once.
release-netlist:
	$(MAKE) synth VARIANT=compute
	$(MAKE) synth VARIANT=service
	$(MAKE) test-top-netlist-negative
	$(MAKE) -j2 --output-sync=recurse release-fourstate-compute release-fourstate-service
	$(MAKE) -j2 --output-sync=recurse release-netlist-compute release-netlist-service
	@for image in compute service; do \
	  folder=$(TOP_BUILD)$$([ $$image = service ] && echo /service); \
	  echo "$$image image: four-state run $$(grep -h 'passed,' $$folder/fourstate/fourstate.log)," \
	    "netlist main $$(grep -h 'passed,' $$folder/netlist/main.log)"; \
	done

.PHONY: release-fourstate-compute release-fourstate-service release-netlist-compute release-netlist-service

release-fourstate-compute release-fourstate-service: release-fourstate-%:
	$(MAKE) test-top-fourstate VARIANT=$*

release-netlist-compute release-netlist-service: release-netlist-%:
	$(MAKE) test-top-netlist VARIANT=$* TOP_JOBS=2
