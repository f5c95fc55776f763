# ENGINE TESTBENCH
ENGINETB := $(BUILD)/enginetb3
ENGINETB_SOURCES := tb/engine/memory_model.sv tb/engine/link_peer.sv tb/engine/engine_tb.sv
ENGINETB_DEPENDS := $(ENGINE_RTL) $(ENGINETB_SOURCES) tb/engine/engine_cases.svh tb/engine/engine_model.cpp \
	model/ref/node_model.cpp model/ref/node_model.hpp
# The cases compile into one very large function, which g++ took half an hour
# to optimize, so the C++ is built without optimization; a run still takes
# only seconds.
ENGINETB_VERILATOR = verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module engine_tb \
	-CFLAGS "-std=c++17 -O0 -I$(CURDIR)/model/ref" -Itb/engine

.PHONY: test-engine test-engine-negative coverage-engine

# BUILDS
define enginetb_build
	$(engine_need_matcher)
	@mkdir -p $(ENGINETB)/$(1)
	$(ENGINETB_VERILATOR) $(2) --Mdir $(ENGINETB)/$(1) -o engine_tb $(ENGINE_RTL) $(ENGINETB_SOURCES) \
		tb/engine/engine_model.cpp model/ref/node_model.cpp > $(ENGINETB)/$(1)/build.log 2>&1 \
		|| { tail -n 30 $(ENGINETB)/$(1)/build.log; exit 1; }
endef

$(ENGINETB)/compute/engine_tb: $(ENGINETB_DEPENDS)
	$(call enginetb_build,compute,)

$(ENGINETB)/service/engine_tb: $(ENGINETB_DEPENDS)
	$(call enginetb_build,service,-DNIC_VARIANT_SERVICE)

$(ENGINETB)/coverage/engine_tb: $(ENGINETB_DEPENDS)
	$(call enginetb_build,coverage,--coverage-line)

# RUNS
# Both images run every case, and the target fails after both if either did.
test-engine: $(ENGINETB)/compute/engine_tb $(ENGINETB)/service/engine_tb
	status=0; for variant in compute service; do \
	  timeout 900 $(ENGINETB)/$$variant/engine_tb +seed=1 > $(ENGINETB)/$$variant.log 2>&1 || status=1; \
	  echo "$$variant image:"; grep -E "^FAIL|^  |passed,|pass$$|FAIL \(" $(ENGINETB)/$$variant.log | head -80; \
	  grep -q "^[0-9]* passed, 0 failed$$" $(ENGINETB)/$$variant.log || status=1; \
	done; exit $$status

# The planted run expects one deposit byte and the first payload byte of
# each port's first send to differ from the model, and nothing else.
test-engine-negative: $(ENGINETB)/compute/engine_tb
	! timeout 300 $< +plant +cases=send_receive > $(ENGINETB)/planted.log 2>&1
	grep -q "^[0-9]* passed, 3 failed$$" $(ENGINETB)/planted.log
	grep -q "1 of 320 bytes at 00200000 unlike the model" $(ENGINETB)/planted.log
	grep -q "port 0 send 0: 1 of 256 payload bytes unlike the model" $(ENGINETB)/planted.log
	grep -q "port 1 send 0: 1 of 8 payload bytes unlike the model" $(ENGINETB)/planted.log
	@echo "planted expectations caught"

# LINE COVERAGE (compute image)
coverage-engine: $(ENGINETB)/coverage/engine_tb
	rm -rf $(ENGINETB)/coverage/annotated
	cd $(ENGINETB)/coverage && timeout 1800 ./engine_tb > run.log 2>&1; status=$$?; tail -n 1 run.log; \
	verilator_coverage --annotate annotated --annotate-min 1 coverage.dat | tail -n 3 || status=1; exit $$status

# CUT DOORBELL
# A send doorbell whose entries are all cut must leave the queue pair off the
# scheduler, and the engine without the guard must fail the same run.
CUT_DOORBELL_RTL := rtl/common/nic_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/queue_pair_engine.sv

.PHONY: test-cut-doorbell

test-cut-doorbell:
	mkdir -p $(ENGINETB)/cut
	iverilog -g2012 -o $(ENGINETB)/cut/tb.vvp $(CUT_DOORBELL_RTL) tb/engine/cut_doorbell_tb.sv
	vvp -n $(ENGINETB)/cut/tb.vvp > $(ENGINETB)/cut/run.log || { tail -20 $(ENGINETB)/cut/run.log; exit 1; }
	grep "passed," $(ENGINETB)/cut/run.log
	sed 's/ \&\& queue.count != 12.d0) begin/) begin/' rtl/engine/queue_pair_engine.sv > $(ENGINETB)/cut/planted.sv
	! cmp -s rtl/engine/queue_pair_engine.sv $(ENGINETB)/cut/planted.sv
	iverilog -g2012 -o $(ENGINETB)/cut/planted.vvp $(filter-out %queue_pair_engine.sv,$(CUT_DOORBELL_RTL)) \
	  $(ENGINETB)/cut/planted.sv tb/engine/cut_doorbell_tb.sv
	! vvp -n $(ENGINETB)/cut/planted.vvp > $(ENGINETB)/cut/planted.log
	grep -q "FAIL: .* send requests for a cut doorbell" $(ENGINETB)/cut/planted.log
	@echo "unguarded cut doorbell caught"
