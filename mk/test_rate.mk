RATE_BUILD := $(BUILD)/rate3
RATE_RTL = $(shell cat syn/files_shell.f syn/files_engine.f syn/files_top.f 2>/dev/null | awk '!seen[$$0]++')
RATE_PRIMITIVES := $(addprefix tb/primitives/,EHXPLLL.sv ECLKSYNCB.sv CLKDIVF.sv DELAYF.sv IDDRX2F.sv ODDRX2F.sv \
	IDDRX1F.sv ODDRX1F.sv) tb/sdram/sdram_io_cells.sv
RATE_MODELS := tb/models/sdram_device.sv tb/models/rgmii_host.sv
RATE_TB := tb/top/link_channel.sv tb/top/top_node.sv tb/rate/rate_meter.sv tb/rate/link_meter.sv tb/rate/rate_tb.sv
RATE_DEFINE_compute :=
RATE_DEFINE_service := -DNIC_VARIANT_SERVICE

# Messages per stream of the short run and of the full-length run. The
# hosts post a late receive only after a completion read, up to 118 us after
# its message, so the bounce backlog takes about 300 us to settle, and the
# streams must outlast the window and its 200 us close allowance.
RATE_SHORT_MESSAGES ?= 24
RATE_MESSAGES ?= 800
RATE_WARM_US ?= 350
RATE_WINDOW_US ?= 800
RATE_LIMIT_US ?= 3000
RATE_JOBS ?= 1

.PHONY: test-rate test-rate-judge rate-top release-rate rate-force
.PRECIOUS: $(RATE_BUILD)/%/rate_tb $(RATE_BUILD)/%/rate.plan $(RATE_BUILD)/%/worst.plan

# PLANS FROM THE REFERENCE MODEL
$(RATE_BUILD)/rate_plan: tb/rate/rate_plan.cpp model/ref/node_model.cpp model/ref/node_model.hpp
	@mkdir -p $(RATE_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -o $@ tb/rate/rate_plan.cpp model/ref/node_model.cpp

$(RATE_BUILD)/%/short.plan: $(RATE_BUILD)/rate_plan
	@mkdir -p $(dir $@)
	$(RATE_BUILD)/rate_plan $* rate $(RATE_SHORT_MESSAGES) $@

$(RATE_BUILD)/%/rate.plan: $(RATE_BUILD)/rate_plan
	@mkdir -p $(dir $@)
	$(RATE_BUILD)/rate_plan $* rate $(RATE_MESSAGES) $@

$(RATE_BUILD)/%/worst.plan: $(RATE_BUILD)/rate_plan
	@mkdir -p $(dir $@)
	$(RATE_BUILD)/rate_plan $* worst 0 $@

# VERILATOR BUILDS
# Both builds wait 20 us for the SDRAM power-up, which the rate does not
# depend on.
$(RATE_BUILD)/%/rate_tb: $(RATE_RTL) $(RATE_PRIMITIVES) $(RATE_MODELS) $(RATE_TB) syn/files_shell.f syn/files_engine.f
	@mkdir -p $(RATE_BUILD)/$*/verilator
	verilator --binary --timing -j $(RATE_JOBS) -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module rate_tb \
		-DSHORT_POWER_UP $(RATE_DEFINE_$*) --Mdir $(RATE_BUILD)/$*/verilator -o ../rate_tb \
		$(RATE_RTL) $(RATE_PRIMITIVES) $(RATE_MODELS) $(RATE_TB) > $(RATE_BUILD)/$*/build.log 2>&1 \
		|| { tail -30 $(RATE_BUILD)/$*/build.log; exit 1; }

# SHORT RUN
# Function only, with 24 messages per stream and no rate judged. Every
# delivery is checked, and then a bad delivery is planted and the checks
# run again: the run must pass before planting and fail afterwards on the
# swapped messages and the doubled completion, and on nothing else.
RATE_SHORT_LOG := $(RATE_BUILD)/compute/short.log

test-rate: $(RATE_BUILD)/compute/rate_tb $(RATE_BUILD)/compute/short.plan
	! timeout 900 $< +plan=$(RATE_BUILD)/compute/short.plan +limit_us=600 +plant > $(RATE_SHORT_LOG) 2>&1
	grep -E "FAIL|passed,|set up|planted" $(RATE_SHORT_LOG) | head -40
	grep -q "^before planting: [0-9]* passed, 0 failed$$" $(RATE_SHORT_LOG)
	grep -q "^[0-9]* passed, 7 failed$$" $(RATE_SHORT_LOG)
	test `grep -c "FAIL.*node B: 256 of 288 bytes at .* unlike the model" $(RATE_SHORT_LOG)` = 2
	grep -q "FAIL.*: 2 of 96 receive buffers unlike the model" $(RATE_SHORT_LOG)
	grep -q "FAIL.*node B queue 2: completions of one context out of message order" $(RATE_SHORT_LOG)
	grep -q "FAIL.*node A queue 4 holds 25 completions, model 24" $(RATE_SHORT_LOG)
	grep -q "FAIL.*node A queue 4: 0 model entries missing, 1 entries not in the model" $(RATE_SHORT_LOG)
	grep -q "FAIL.*node A queue 4: completions of one context out of message order" $(RATE_SHORT_LOG)
	@echo "short run passed, planted bad delivery caught"

# FULL-LENGTH RUNS
# A run never stops the make on a missed target, so the runs of a release
# all finish. Its exit status goes to the end of its log, and the judgement
# reads the logs.
RATE_WINDOW_BLOCKS ?= 43

rate-run-%-rate: $(RATE_BUILD)/%/rate_tb $(RATE_BUILD)/%/rate.plan rate-force
	cd $(RATE_BUILD)/$* && ./rate_tb +plan=rate.plan +limit_us=$(RATE_LIMIT_US) +warm_us=$(RATE_WARM_US) \
		+window_us=$(RATE_WINDOW_US) +window_blocks=$(RATE_WINDOW_BLOCKS) +progress > rate.log 2>&1; \
		echo "rate run exit $$?" >> rate.log

rate-run-%-worst: $(RATE_BUILD)/%/rate_tb $(RATE_BUILD)/%/worst.plan rate-force
	cd $(RATE_BUILD)/$* && ./rate_tb +plan=worst.plan +limit_us=4000 +progress > worst.log 2>&1; \
		echo "worst-case run exit $$?" >> worst.log

# A log passes with exactly its number of targets met, no miss or failure,
# a clean summary line and exit status 0. A missing log fails.
rate_judge = test "`grep -c '^TARGET met' $(1)`" = $(2) && ! grep -qE '^(TARGET missed|FAIL)' $(1) \
	&& grep -qE '^0 targets missed$$' $(1) && grep -qE '^[0-9]+ passed, 0 failed$$' $(1) \
	&& grep -qE ' run exit 0$$' $(1)

RATE_FIGURES = grep -hE "^(node|TARGET|FAIL|[0-9]+ (passed|targets)|rate run|worst-case run|- Verilator)"

# The rate run and the worst-case run of one image, one after the other.
rate-top: $(RATE_BUILD)/$(VARIANT)/rate_tb
	$(MAKE) rate-run-$(VARIANT)-rate RATE_BUILD=$(RATE_BUILD)
	$(MAKE) rate-run-$(VARIANT)-worst RATE_BUILD=$(RATE_BUILD)
	cd $(RATE_BUILD)/$(VARIANT) && $(RATE_FIGURES) rate.log worst.log > figures.txt; cat figures.txt
	$(call rate_judge,$(RATE_BUILD)/$(VARIANT)/rate.log,18)
	$(call rate_judge,$(RATE_BUILD)/$(VARIANT)/worst.log,2)

# RELEASE STEP
# Both images on two cores. The compute worst case (about 29 minutes) runs
# alone beside the other three runs (17, 17 and 15 minutes).
release-rate:
	$(MAKE) -j2 $(RATE_BUILD)/compute/rate_tb $(RATE_BUILD)/service/rate_tb RATE_BUILD=$(RATE_BUILD)
	$(MAKE) -j2 rate-run-compute-worst rate-run-compute-rate rate-run-service-rate rate-run-service-worst \
		RATE_BUILD=$(RATE_BUILD)
	status=0; for variant in compute service; do \
	  ( cd $(RATE_BUILD)/$$variant && $(RATE_FIGURES) rate.log worst.log > figures.txt ); \
	  sed "s/^/$$variant: /" $(RATE_BUILD)/$$variant/figures.txt; \
	  $(call rate_judge,$(RATE_BUILD)/$$variant/rate.log,18) || { echo "$$variant: rate run failed"; status=1; }; \
	  $(call rate_judge,$(RATE_BUILD)/$$variant/worst.log,2) || { echo "$$variant: worst-case run failed"; status=1; }; \
	done; exit $$status

# JUDGEMENT NEGATIVE
# A log that meets every target passes, and each log spoiled in one way
# must fail.
RATE_JUDGE_DIR := $(RATE_BUILD)/judge

test-rate-judge:
	@mkdir -p $(RATE_JUDGE_DIR)
	printf 'TARGET met:    a\nTARGET met:    b\n0 targets missed\n33 passed, 0 failed\nworst-case run exit 0\n' \
		> $(RATE_JUDGE_DIR)/good.log
	sed 's/^0 targets missed/TARGET missed: c\n0 targets missed/' $(RATE_JUDGE_DIR)/good.log > $(RATE_JUDGE_DIR)/missed.log
	sed 's/^0 targets missed/FAIL at 1.000 us: c\n0 targets missed/' $(RATE_JUDGE_DIR)/good.log > $(RATE_JUDGE_DIR)/fail.log
	sed '/^TARGET met:    b/d' $(RATE_JUDGE_DIR)/good.log > $(RATE_JUDGE_DIR)/short.log
	sed 's/^33 passed, 0 failed/32 passed, 1 failed/' $(RATE_JUDGE_DIR)/good.log > $(RATE_JUDGE_DIR)/failed.log
	sed 's/exit 0$$/exit 1/' $(RATE_JUDGE_DIR)/good.log > $(RATE_JUDGE_DIR)/exit.log
	sed '/exit 0$$/d' $(RATE_JUDGE_DIR)/good.log > $(RATE_JUDGE_DIR)/cut.log
	$(call rate_judge,$(RATE_JUDGE_DIR)/good.log,2)
	for bad in missed fail short failed exit cut absent; do \
	  if { $(call rate_judge,$(RATE_JUDGE_DIR)/$$bad.log,2); } 2> /dev/null; then echo "$$bad log passed"; exit 1; fi; \
	done
	@echo "rate judgement passes the good log and fails 7 spoiled ones"

rate-force:
