# LINK PHYSICAL LAYER SOURCES
LINKPHY_BUILD := $(BUILD)/linkphy
LINKPHY_PACKAGES := rtl/common/nic_pkg.sv rtl/shell/link/link_phy_pkg.sv
LINKPHY_RTL := rtl/common/crc32_d16.sv rtl/common/reset_sync.sv rtl/common/reset_in_step.sv rtl/common/sync_level.sv rtl/common/cdc_fifo.sv \
	rtl/shell/link/link_phy_lane.sv rtl/shell/link/link_phy_receive.sv rtl/shell/link/link_phy_elastic.sv \
	rtl/shell/link/link_phy_deframe.sv rtl/shell/link/link_phy_transmit.sv rtl/shell/link/link_phy.sv
LINKPHY_PRIMITIVES := $(addprefix tb/primitives/,ECLKSYNCB.sv CLKDIVF.sv IDDRX2F.sv ODDRX2F.sv DELAYF.sv)
LINKPHY_TB := tb/link/link_phy_tb.sv tb/link/link_phy_traffic.sv
LINKPHY_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: lint-link-phy sanity-link-phy sanity-link-phy-icarus sanity-link-phy-negative pnr-link-phy \
	pnr-link-phy-negative

# LINT
lint-link-phy:
	@mkdir -p $(LINKPHY_BUILD)
	verilator --lint-only -Wall mk/link_phy_lint.vlt --top-module link_phy \
		$(LINKPHY_PACKAGES) $(LINKPHY_RTL) -v $(LINKPHY_CELLS)
	iverilog -g2012 -o $(LINKPHY_BUILD)/lint.vvp -s link_phy $(LINKPHY_PACKAGES) $(LINKPHY_PRIMITIVES) $(LINKPHY_RTL)
	yosys -q -p "read_slang -v $(LINKPHY_CELLS) --empty-blackboxes $(LINKPHY_PACKAGES) $(LINKPHY_RTL) --top link_phy; \
		hierarchy -check -top link_phy"

# SANITY SIMULATION
$(LINKPHY_BUILD)/verilator/link_phy_tb: $(LINKPHY_PACKAGES) $(LINKPHY_RTL) $(LINKPHY_PRIMITIVES) $(LINKPHY_TB)
	@mkdir -p $(LINKPHY_BUILD)
	verilator --binary --timing -j 2 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module link_phy_tb --Mdir $(LINKPHY_BUILD)/verilator -o link_phy_tb \
		$(LINKPHY_PACKAGES) $(LINKPHY_RTL) $(LINKPHY_PRIMITIVES) $(LINKPHY_TB)

sanity-link-phy: $(LINKPHY_BUILD)/verilator/link_phy_tb
	$(LINKPHY_BUILD)/verilator/link_phy_tb | tee $(LINKPHY_BUILD)/sanity.log
	@grep -q "^[0-9]* passed, 0 failed" $(LINKPHY_BUILD)/sanity.log

# Icarus takes the packages first and the testbench before the RTL, so
# that every module without a timescale of its own gets picoseconds.
sanity-link-phy-icarus:
	@mkdir -p $(LINKPHY_BUILD)
	iverilog -g2012 -o $(LINKPHY_BUILD)/link_phy_tb.vvp -s link_phy_tb \
		$(LINKPHY_PACKAGES) $(LINKPHY_TB) $(LINKPHY_PRIMITIVES) $(LINKPHY_RTL)
	vvp -n $(LINKPHY_BUILD)/link_phy_tb.vvp | tee $(LINKPHY_BUILD)/sanity_icarus.log
	@grep -q "^[0-9]* passed, 0 failed" $(LINKPHY_BUILD)/sanity_icarus.log

# A lane inverted for 200 ns in mid-traffic, and a receive divider that slips
# one edge-clock cycle after training, must each make the testbench fail.
sanity-link-phy-negative: $(LINKPHY_BUILD)/verilator/link_phy_tb
	! $(LINKPHY_BUILD)/verilator/link_phy_tb +corrupt > $(LINKPHY_BUILD)/sanity_negative.log 2>&1
	@grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(LINKPHY_BUILD)/sanity_negative.log
	@grep -q "ERROR .*outside a retrain" $(LINKPHY_BUILD)/sanity_negative.log
	! $(LINKPHY_BUILD)/verilator/link_phy_tb +slip > $(LINKPHY_BUILD)/sanity_slip.log 2>&1
	@grep -q "^PASS trial 0: every lane has the shift" $(LINKPHY_BUILD)/sanity_slip.log
	@grep -q "^FAIL trial 0: B's received words equal A's sent words" $(LINKPHY_BUILD)/sanity_slip.log
	@grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(LINKPHY_BUILD)/sanity_slip.log

# LINK PORT
# The port lint fails when the link layer is missing.
LINKLAYER_FILES := $(sort $(wildcard rtl/shell/link/link_layer*.sv))
LINKPORT_PACKAGES := $(LINKPHY_PACKAGES) $(filter %_pkg.sv,$(LINKLAYER_FILES))
LINKPORT_RTL := $(LINKPHY_RTL) $(filter-out %_pkg.sv,$(LINKLAYER_FILES)) rtl/shell/link/link_port.sv

.PHONY: lint-link-port

lint-link-port:
	@test -f rtl/shell/link/link_layer.sv || { echo "missing rtl/shell/link/link_layer.sv"; exit 1; }
	@mkdir -p $(LINKPHY_BUILD)
	verilator --lint-only -Wall mk/link_phy_lint.vlt --top-module link_port \
		$(LINKPORT_PACKAGES) $(LINKPORT_RTL) -v $(LINKPHY_CELLS)
	iverilog -g2012 -o $(LINKPHY_BUILD)/lint_port.vvp -s link_port $(LINKPORT_PACKAGES) $(LINKPHY_PRIMITIVES) $(LINKPORT_RTL)
	yosys -q -p "read_slang -v $(LINKPHY_CELLS) --empty-blackboxes $(LINKPORT_PACKAGES) $(LINKPORT_RTL) --top link_port; \
		hierarchy -check -top link_port"

# PLACE AND ROUTE ON THE PORT PINS
# The receive edge clock must come from the PCLK pair on its dedicated path and
# the transmit edge clock from the port's PLL, or the gearing timing is not the one analysed.
LINKPHY_PORT ?= 0
LINKPHY_PNR := $(LINKPHY_BUILD)/pnr$(filter-out 0,$(LINKPHY_PORT))
LINKPHY_LPF_0 := tests/cases/link_phy_pnr.lpf
LINKPHY_LPF_1 := tests/cases/link_phy_pnr_port1.lpf
LINKPHY_DEFINE_0 :=
LINKPHY_DEFINE_1 := -DLINK_PORT1
LINKPHY_RX_EDGE_0 := ECLKI1 G_JPCLKT70
LINKPHY_RX_EDGE_1 := ECLKI1 G_JPCLKT20
LINKPHY_TX_EDGE_0 := ECLKI0 G_JULCPLL0CLKOP
LINKPHY_TX_EDGE_1 := ECLKI0 G_JURCPLL0CLKOP

pnr-link-phy:
	@test -n "$(filter 0 1,$(LINKPHY_PORT))" || { echo "LINKPHY_PORT must be 0 or 1"; exit 1; }
	@mkdir -p $(LINKPHY_PNR)
	yosys -q -l $(LINKPHY_PNR)/synth.log -p "read_slang $(LINKPHY_DEFINE_$(LINKPHY_PORT)) -v $(LINKPHY_CELLS) \
		--empty-blackboxes $(LINKPHY_PACKAGES) $(LINKPHY_RTL) tests/cases/link_phy_pnr_top.sv --top link_phy_pnr_top; \
		synth_ecp5 -top link_phy_pnr_top -json $(LINKPHY_PNR)/link_phy.json; tee -o $(LINKPHY_PNR)/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(LINKPHY_PNR)/link_phy.json \
		--lpf $(LINKPHY_LPF_$(LINKPHY_PORT)) --seed $(SEED) --textcfg $(LINKPHY_PNR)/link_phy.config \
		--report $(LINKPHY_PNR)/report.json --log $(LINKPHY_PNR)/pnr.log
	python3 -c "import json, sys; f = json.load(open('$(LINKPHY_PNR)/report.json'))['fmax']; print(f); \
		sys.exit(0 if len(f) == 3 and all(c['achieved'] >= c['constraint'] for c in f.values()) else 1)"
	grep -q "$(LINKPHY_RX_EDGE_$(LINKPHY_PORT))" $(LINKPHY_PNR)/link_phy.config
	grep -q "$(LINKPHY_TX_EDGE_$(LINKPHY_PORT))" $(LINKPHY_PNR)/link_phy.config
	ecppack $(LINKPHY_PNR)/link_phy.config $(LINKPHY_PNR)/link_phy.bit

# The same run with the receive clock moved off the PCLK pair must fail.
pnr-link-phy-negative:
	@test "$(LINKPHY_PORT)" = 0 || { echo "the negative run uses port 0"; exit 1; }
	@mkdir -p $(LINKPHY_PNR)_negative
	@test -f $(LINKPHY_PNR)/link_phy.json || { echo "run pnr-link-phy first"; exit 1; }
	sed 's/"rx_clock" SITE "N6"/"rx_clock" SITE "H4"/; s/"rx_lane\[3\]" SITE "H4"/"rx_lane[3]" SITE "N6"/' \
		tests/cases/link_phy_pnr.lpf > $(LINKPHY_PNR)_negative/moved_clock.lpf
	! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(LINKPHY_PNR)/link_phy.json \
		--lpf $(LINKPHY_PNR)_negative/moved_clock.lpf --seed $(SEED) --log $(LINKPHY_PNR)_negative/pnr.log
	grep -q "Unable to route edge clock source 'rx_clock" $(LINKPHY_PNR)_negative/pnr.log

# One lane 36 ns late from power-up, near the 12-bit deskew limit.
$(LINKPHY_BUILD)/skew/link_phy_tb: $(LINKPHY_PACKAGES) $(LINKPHY_RTL) $(LINKPHY_PRIMITIVES) $(LINKPHY_TB)
	@mkdir -p $(LINKPHY_BUILD)/skew
	verilator --binary --timing -j 2 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -DWIDE_SKEW \
		--top-module link_phy_tb --Mdir $(LINKPHY_BUILD)/skew -o link_phy_tb \
		$(LINKPHY_PACKAGES) $(LINKPHY_RTL) $(LINKPHY_PRIMITIVES) $(LINKPHY_TB)

.PHONY: sanity-link-phy-skew

sanity-link-phy-skew: $(LINKPHY_BUILD)/skew/link_phy_tb
	$(LINKPHY_BUILD)/skew/link_phy_tb | tee $(LINKPHY_BUILD)/sanity_skew.log
	@grep -q "^[0-9]* passed, 0 failed" $(LINKPHY_BUILD)/sanity_skew.log

# Two ports back to back with the real link layer: register block, messages
# and a retrain forced through the register.
LINKPORT_TB := tb/link/link_port_tb.sv

$(LINKPHY_BUILD)/port/link_port_tb: $(LINKPORT_PACKAGES) $(LINKPORT_RTL) $(LINKPHY_PRIMITIVES) $(LINKPORT_TB)
	@mkdir -p $(LINKPHY_BUILD)/port
	verilator --binary --timing -j 2 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module link_port_tb --Mdir $(LINKPHY_BUILD)/port -o link_port_tb \
		$(LINKPORT_PACKAGES) $(LINKPORT_RTL) $(LINKPHY_PRIMITIVES) $(LINKPORT_TB)

.PHONY: sanity-link-port sanity-link-port-icarus sanity-link-port-negative

sanity-link-port: $(LINKPHY_BUILD)/port/link_port_tb
	$(LINKPHY_BUILD)/port/link_port_tb | tee $(LINKPHY_BUILD)/sanity_port.log
	@grep -q "^[0-9]* passed, 0 failed" $(LINKPHY_BUILD)/sanity_port.log

sanity-link-port-icarus:
	@mkdir -p $(LINKPHY_BUILD)/port
	iverilog -g2012 -o $(LINKPHY_BUILD)/port/link_port_tb.vvp -s link_port_tb \
		$(LINKPORT_PACKAGES) $(LINKPORT_TB) $(LINKPHY_PRIMITIVES) $(LINKPORT_RTL)
	vvp -n $(LINKPHY_BUILD)/port/link_port_tb.vvp | tee $(LINKPHY_BUILD)/sanity_port_icarus.log
	@grep -q "^[0-9]* passed, 0 failed" $(LINKPHY_BUILD)/sanity_port_icarus.log

# Port 1 addressed at port 0's block must answer with an error and fail the check.
sanity-link-port-negative: $(LINKPHY_BUILD)/port/link_port_tb
	! $(LINKPHY_BUILD)/port/link_port_tb +wrong_block > $(LINKPHY_BUILD)/sanity_port_negative.log 2>&1
	@grep -q "FAIL port 1 answers at its own block" $(LINKPHY_BUILD)/sanity_port_negative.log
