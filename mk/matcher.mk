MATCHER_BUILD := $(BUILD)/matcher
MATCHER_SOURCES := rtl/common/nic_pkg.sv rtl/engine/matcher/matcher_pkg.sv \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/engine/matcher/*.sv)))
MATCHER_DEFINE_compute :=
MATCHER_DEFINE_service := -DNIC_VARIANT_SERVICE
MATCHER_BLOCKS_compute := 78
MATCHER_BLOCKS_service := 54
MATCHER_FMAX_TARGET := 67
MATCHER_SEED ?= 1

.PHONY: lint-matcher ooc-matcher

# LINT
# The shared package holds constants for every unit, the block bits of the
# register address are decoded by the interconnect and every register is read-only.
lint-matcher:
	@mkdir -p $(MATCHER_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/nic_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*/tag_matcher.sv" -match "*register_address*[15:12]"\nlint_off -rule UNUSEDSIGNAL -file "*/tag_matcher.sv" -match "*register_write_data*"\n' \
	  > $(MATCHER_BUILD)/lint.vlt
	verilator --lint-only -Wall --top-module tag_matcher $(MATCHER_BUILD)/lint.vlt $(MATCHER_SOURCES)
	verilator --lint-only -Wall --top-module tag_matcher -DNIC_VARIANT_SERVICE $(MATCHER_BUILD)/lint.vlt $(MATCHER_SOURCES)
	iverilog -g2012 -s tag_matcher -o $(MATCHER_BUILD)/lint.vvp $(MATCHER_SOURCES)
	iverilog -g2012 -s tag_matcher -DNIC_VARIANT_SERVICE -o $(MATCHER_BUILD)/lint_service.vvp $(MATCHER_SOURCES)
	yosys -q -p "read_slang $(MATCHER_SOURCES) --top tag_matcher; hierarchy -check -top tag_matcher"
	yosys -q -p "read_slang -DNIC_VARIANT_SERVICE $(MATCHER_SOURCES) --top tag_matcher; hierarchy -check -top tag_matcher"

# OUT OF CONTEXT
ooc-matcher:
	@case "$(VARIANT)" in compute|service) ;; *) echo "VARIANT must be compute or service"; exit 1 ;; esac
	@mkdir -p $(MATCHER_BUILD)/$(VARIANT)
	yosys -l $(MATCHER_BUILD)/$(VARIANT)/synth.log -p "read_slang $(MATCHER_DEFINE_$(VARIANT)) $(MATCHER_SOURCES) --top tag_matcher; \
	  script syn/ooc_matcher.ys; select -assert-count $(MATCHER_BLOCKS_$(VARIANT)) t:DP16KD; \
	  tee -o $(MATCHER_BUILD)/$(VARIANT)/utilization.txt stat; write_json $(MATCHER_BUILD)/$(VARIANT)/matcher.json"
	@mkdir -p $(MATCHER_BUILD)/$(VARIANT)/seed$(MATCHER_SEED)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(MATCHER_BUILD)/$(VARIANT)/matcher.json \
	  --out-of-context --placer static --router router2 --freq 50 --seed $(MATCHER_SEED) \
	  --report $(MATCHER_BUILD)/$(VARIANT)/seed$(MATCHER_SEED)/report.json \
	  --log $(MATCHER_BUILD)/$(VARIANT)/seed$(MATCHER_SEED)/pnr.log
	python3 -c "import json, sys; clocks = json.load(open('$(MATCHER_BUILD)/$(VARIANT)/seed$(MATCHER_SEED)/report.json'))['fmax']; \
	  print(clocks); sys.exit(0 if clocks and all(c['achieved'] >= $(MATCHER_FMAX_TARGET) for c in clocks.values()) else 1)"
