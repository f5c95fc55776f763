LINKLAYER_BUILD := $(BUILD)/linklayer
LINKLAYER_SOURCES := rtl/common/nic_pkg.sv rtl/shell/link/link_layer_ram.sv rtl/shell/link/link_layer_queue.sv \
	rtl/shell/link/link_layer.sv
LINKLAYER_TB := tb/link/link_layer_pair_tb.sv
LINKLAYER_FMAX_TARGET := 50

.PHONY: lint-link-layer sanity-link-layer sanity-link-layer-negative ooc-link-layer

# LINT
lint-link-layer:
	@mkdir -p $(LINKLAYER_BUILD)
	verilator --lint-only -Wall mk/link_phy_lint.vlt --top-module link_layer $(LINKLAYER_SOURCES)
	iverilog -g2012 -s link_layer -o $(LINKLAYER_BUILD)/lint.vvp $(LINKLAYER_SOURCES)
	yosys -q -p "read_slang $(LINKLAYER_SOURCES) --top link_layer; hierarchy -check -top link_layer"

# SANITY SIMULATION
$(LINKLAYER_BUILD)/pair.vvp: $(LINKLAYER_SOURCES) $(LINKLAYER_TB)
	@mkdir -p $(LINKLAYER_BUILD)
	iverilog -g2012 -s link_layer_pair_tb -o $@ $(LINKLAYER_SOURCES) $(LINKLAYER_TB)

sanity-link-layer: $(LINKLAYER_BUILD)/pair.vvp
	vvp -n $< | tee $(LINKLAYER_BUILD)/sanity.log
	@grep -q "^[0-9]* passed, 0 failed" $(LINKLAYER_BUILD)/sanity.log

# One frame with a flipped payload bit and a good CRC must make the testbench fail.
sanity-link-layer-negative: $(LINKLAYER_BUILD)/pair.vvp
	! vvp -n $< +escape > $(LINKLAYER_BUILD)/sanity_negative.log 2>&1
	@grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(LINKLAYER_BUILD)/sanity_negative.log
	@grep -q "ERROR .*bad payload word" $(LINKLAYER_BUILD)/sanity_negative.log

# OUT OF CONTEXT
# The replay and staging buffers take two blocks each, and the frame tables
# are distributed RAM.
ooc-link-layer:
	@mkdir -p $(LINKLAYER_BUILD)/ooc
	yosys -l $(LINKLAYER_BUILD)/ooc/synth.log -p "read_slang $(LINKLAYER_SOURCES) --top link_layer; \
	  synth_ecp5 -top link_layer; select -assert-count 4 t:DP16KD; select -assert-max 32 t:TRELLIS_DPR16X4; \
	  tee -o $(LINKLAYER_BUILD)/ooc/utilization.txt stat; write_json $(LINKLAYER_BUILD)/ooc/link_layer.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(LINKLAYER_BUILD)/ooc/link_layer.json \
	  --out-of-context --freq 50 --seed 1 --report $(LINKLAYER_BUILD)/ooc/report.json --log $(LINKLAYER_BUILD)/ooc/pnr.log
	python3 -c "import json, sys; clocks = json.load(open('$(LINKLAYER_BUILD)/ooc/report.json'))['fmax']; \
	  print(clocks); sys.exit(0 if clocks and all(c['achieved'] >= $(LINKLAYER_FMAX_TARGET) for c in clocks.values()) else 1)"
