# ENGINE SOURCES
ENGINE_BUILD := $(BUILD)/engine
ENGINE_MATCHER := $(filter %_pkg.sv,$(sort $(wildcard rtl/engine/matcher/*.sv))) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/engine/matcher/*.sv)))
ENGINE_RTL := rtl/common/nic_pkg.sv rtl/engine/engine_pkg.sv \
	$(filter-out rtl/engine/engine_pkg.sv,$(sort $(wildcard rtl/engine/*.sv))) $(ENGINE_MATCHER)
ENGINE_DEFINE_compute :=
ENGINE_DEFINE_service := -DNIC_VARIANT_SERVICE
ENGINE_FREQUENCY ?= 67

.PHONY: lint-engine sanity-engine xcheck-engine ooc-engine

# The matcher is part of the engine, so every engine target needs it.
define engine_need_matcher
	@$(if $(filter %/tag_matcher.sv,$(ENGINE_MATCHER)),true,echo "missing rtl/engine/matcher/tag_matcher.sv"; exit 1)
endef

# LINT
lint-engine:
	$(engine_need_matcher)
	@mkdir -p $(ENGINE_BUILD)
	verilator --lint-only -Wall rtl/engine/engine.vlt $(ENGINE_RTL) --top-module engine_top
	verilator --lint-only -Wall -DNIC_VARIANT_SERVICE rtl/engine/engine.vlt $(ENGINE_RTL) --top-module engine_top
	iverilog -g2012 -o $(ENGINE_BUILD)/lint.vvp -s engine_top $(ENGINE_RTL)
	iverilog -g2012 -DNIC_VARIANT_SERVICE -o $(ENGINE_BUILD)/lint_service.vvp -s engine_top $(ENGINE_RTL)
	yosys -q -p "read_slang $(ENGINE_RTL) --top engine_top; hierarchy -check -top engine_top"
	yosys -q -p "read_slang -DNIC_VARIANT_SERVICE $(ENGINE_RTL) --top engine_top; hierarchy -check -top engine_top"

# SANITY SIMULATION
# The testbench is kept in the build folder and is not part of the checkout.
ENGINE_SANITY_TB := $(ENGINE_BUILD)/sanity/engine_sanity_tb.sv
ENGINE_SANITY_STALL ?= 20

sanity-engine:
	$(engine_need_matcher)
	@test -f $(ENGINE_SANITY_TB) || { echo "missing $(ENGINE_SANITY_TB)"; exit 1; }
	@mkdir -p $(ENGINE_BUILD)/sanity/$(VARIANT)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $(ENGINE_DEFINE_$(VARIANT)) \
		--top-module engine_sanity_tb --Mdir $(ENGINE_BUILD)/sanity/$(VARIANT) -o sanity \
		$(ENGINE_RTL) $(ENGINE_SANITY_TB) > $(ENGINE_BUILD)/sanity/$(VARIANT)/build.log 2>&1 \
		|| { tail -n 40 $(ENGINE_BUILD)/sanity/$(VARIANT)/build.log; exit 1; }
	$(ENGINE_BUILD)/sanity/$(VARIANT)/sanity +stall=$(ENGINE_SANITY_STALL) | tee $(ENGINE_BUILD)/sanity/$(VARIANT).log
	@grep -q "^[0-9]* passed, 0 failed" $(ENGINE_BUILD)/sanity/$(VARIANT).log

# FOUR-STATE CHECK AFTER RESET
ENGINE_XCHECK_TB := $(ENGINE_BUILD)/sanity/engine_xcheck_tb.sv

xcheck-engine:
	$(engine_need_matcher)
	@test -f $(ENGINE_XCHECK_TB) || { echo "missing $(ENGINE_XCHECK_TB)"; exit 1; }
	iverilog -g2012 $(ENGINE_DEFINE_$(VARIANT)) -o $(ENGINE_BUILD)/sanity/xcheck_$(VARIANT).vvp \
		-s engine_xcheck_tb $(ENGINE_RTL) $(ENGINE_XCHECK_TB)
	vvp -n $(ENGINE_BUILD)/sanity/xcheck_$(VARIANT).vvp | tee $(ENGINE_BUILD)/sanity/xcheck_$(VARIANT).log
	@grep -q "^[0-9]* passed, 0 failed" $(ENGINE_BUILD)/sanity/xcheck_$(VARIANT).log

# OUT-OF-CONTEXT PLACE AND ROUTE
ENGINE_OOC := $(ENGINE_BUILD)/$(VARIANT)

ooc-engine:
	$(engine_need_matcher)
	@test -n "$(filter compute service,$(VARIANT))" || { echo "VARIANT must be compute or service"; exit 1; }
	@mkdir -p $(ENGINE_OOC)
	yosys -l $(ENGINE_OOC)/synth.log -p "read_slang $(ENGINE_DEFINE_$(VARIANT)) $(ENGINE_RTL) --top engine_top; \
		synth_ecp5 -nowidelut -top engine_top -json $(ENGINE_OOC)/engine.json; \
		tee -o $(ENGINE_OOC)/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(ENGINE_OOC)/engine.json \
		--out-of-context --placer static --freq $(ENGINE_FREQUENCY) \
		--report $(ENGINE_OOC)/report.json --log $(ENGINE_OOC)/pnr.log
	python3 -c "import json, sys; r = json.load(open('$(ENGINE_OOC)/report.json')); \
		f = r['fmax']; print(f); sys.exit(0 if f and all(c['achieved'] >= c['constraint'] for c in f.values()) else 1)"
