TESTLINK_BUILD := $(BUILD)/test_link
TESTLINK_PACKAGES := rtl/common/nic_pkg.sv $(sort $(wildcard rtl/shell/link/*_pkg.sv))
TESTLINK_RTL := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/shell/link/*.sv)))
TESTLINK_PRIMITIVES := $(sort $(wildcard tb/primitives/*.sv))
TESTLINK_TB := tb/link_port/link_wire.sv tb/link_port/link_port_bench.sv
TESTLINK_BINARY := $(TESTLINK_BUILD)/verilator/link_port_bench

.PHONY: test-link test-link-long test-link-negative

$(TESTLINK_BINARY): $(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB)
	@mkdir -p $(TESTLINK_BUILD)
	verilator --binary --timing -j 4 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module link_port_bench --Mdir $(TESTLINK_BUILD)/verilator -o link_port_bench \
		$(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB)
