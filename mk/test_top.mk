TOP_BUILD := $(BUILD)/test_top
TOP_RTL = $(shell cat syn/files_shell.f syn/files_engine.f syn/files_top.f 2>/dev/null | awk '!seen[$$0]++')
TOP_PRIMITIVES := $(addprefix tb/primitives/,EHXPLLL.sv ECLKSYNCB.sv CLKDIVF.sv DELAYF.sv IDDRX2F.sv ODDRX2F.sv \
	IDDRX1F.sv ODDRX1F.sv) tb/sdram/sdram_io_cells.sv
TOP_MODELS := tb/models/sdram_device.sv tb/models/rgmii_host.sv
TOP_TB := tb/top/link_channel.sv tb/top/link_monitor.sv tb/top/top_node.sv tb/top/top_tb.sv
TOP_CASES := tests/cases/top_cases.txt
TOP_VERILATOR := verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module top_tb
TOP_SHORT_CASES := main
TOP_LONG_CASES := main_full

.PHONY: test-top test-top-long

# SCRIPTS FROM THE REFERENCE MODEL
$(TOP_BUILD)/top_script: tb/top/top_script.cpp model/ref/node_model.cpp model/ref/node_model.hpp
	@mkdir -p $(TOP_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -o $@ tb/top/top_script.cpp model/ref/node_model.cpp

$(TOP_BUILD)/%.script: $(TOP_BUILD)/top_script $(TOP_CASES)
	$(TOP_BUILD)/top_script $(TOP_CASES) $(patsubst %_full,%,$*) $@

# VERILATOR BUILDS
# The short build waits 20 us for the SDRAM power-up, the full one 200 us.
$(TOP_BUILD)/short/top_tb: $(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) syn/files_shell.f syn/files_engine.f
	@mkdir -p $(TOP_BUILD)/short
	$(TOP_VERILATOR) -DSHORT_POWER_UP --Mdir $(TOP_BUILD)/short -o top_tb \
		$(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) > $(TOP_BUILD)/short/build.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/short/build.log; exit 1; }

$(TOP_BUILD)/full/top_tb: $(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) syn/files_shell.f syn/files_engine.f
	@mkdir -p $(TOP_BUILD)/full
	$(TOP_VERILATOR) --Mdir $(TOP_BUILD)/full -o top_tb \
		$(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) > $(TOP_BUILD)/full/build.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/full/build.log; exit 1; }

# RUNS
# Every case runs to the end and the target then fails if any case did.
define top_run
	status=0; for name in $(2); do \
	  timeout $(3) $(1) +script=$(TOP_BUILD)/$$name.script +limit_us=$(4) > $(TOP_BUILD)/$$name.log 2>&1; \
	  result=$$?; grep -E "FAIL|passed," $(TOP_BUILD)/$$name.log | head -40; \
	  if [ $$result -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed$$" $(TOP_BUILD)/$$name.log; then \
	    echo "case $$name failed (exit $$result)"; status=1; fi; \
	done; exit $$status
endef

test-top: $(TOP_BUILD)/short/top_tb $(addprefix $(TOP_BUILD)/,$(addsuffix .script,$(TOP_SHORT_CASES)))
	$(call top_run,$<,$(TOP_SHORT_CASES),300,1500)

test-top-long: $(TOP_BUILD)/full/top_tb $(addprefix $(TOP_BUILD)/,$(addsuffix .script,$(TOP_LONG_CASES)))
	$(call top_run,$<,$(TOP_LONG_CASES),3600,4000)
