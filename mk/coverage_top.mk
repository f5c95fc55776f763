COVERAGE_TOP := $(BUILD)/coverage_top
# Cases as image/case, longest first. The compute cases mix and
# engines_together are left out because they reach no line that these do not.
COVERAGE_TOP_RUNS := compute/took_head compute/counters compute/resets compute/reset_traffic compute/faults \
	service/service compute/copy compute/ecc compute/stall compute/ci
COVERAGE_TOP_JOBS ?= 4
COVERAGE_TOP_MINIMUM ?= 90

.PHONY: coverage-top test-coverage-report-negative

# SCRIPTS FROM THE REFERENCE MODEL
$(COVERAGE_TOP)/top_script: tb/top/top_script.cpp model/ref/node_model.cpp model/ref/node_model.hpp
	@mkdir -p $(COVERAGE_TOP)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -o $@ tb/top/top_script.cpp model/ref/node_model.cpp

$(COVERAGE_TOP)/%.script: $(COVERAGE_TOP)/top_script $(TOP_CASES)
	$(COVERAGE_TOP)/top_script $(TOP_CASES) $* $@

# BUILDS
# The testbench is left out of the count, and Verilator 5.046 cannot build
# its forks with coverage on anyway.
$(COVERAGE_TOP)/testbench.vlt:
	@mkdir -p $(COVERAGE_TOP)
	printf '`verilator_config\ncoverage_off -file "tb/*"\n' > $@

$(COVERAGE_TOP)/%/top_tb: $(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) syn/files_shell.f syn/files_engine.f \
		$(COVERAGE_TOP)/testbench.vlt
	@mkdir -p $(COVERAGE_TOP)/$*
	$(TOP_VERILATOR) $(TOP_DEFINE_$*) -DSHORT_POWER_UP --coverage-line --Mdir $(COVERAGE_TOP)/$* -o top_tb \
		$(COVERAGE_TOP)/testbench.vlt $(TOP_RTL) $(TOP_PRIMITIVES) $(TOP_MODELS) $(TOP_TB) \
		> $(COVERAGE_TOP)/$*/build.log 2>&1 || { tail -30 $(COVERAGE_TOP)/$*/build.log; exit 1; }

# RUNS
# A case that fails or leaves no data fails the target, but the cases that
# ran are still merged and reported.
coverage-top:
	$(MAKE) -j 2 TOP_JOBS=2 $(COVERAGE_TOP)/compute/top_tb $(COVERAGE_TOP)/service/top_tb \
		$(addprefix $(COVERAGE_TOP)/,$(addsuffix .script,$(notdir $(COVERAGE_TOP_RUNS))))
	rm -f $(COVERAGE_TOP)/*/*.dat $(COVERAGE_TOP)/merged.dat
	status=0; printf '%s\n' $(COVERAGE_TOP_RUNS) | xargs -P $(COVERAGE_TOP_JOBS) -I RUN sh -c ' \
	  start=$$(date +%s); \
	  timeout 5400 $(COVERAGE_TOP)/$$(dirname RUN)/top_tb +script=$(COVERAGE_TOP)/$$(basename RUN).script \
	    +limit_us=6000 +verilator+coverage+file+$(COVERAGE_TOP)/RUN.dat > $(COVERAGE_TOP)/RUN.log 2>&1; \
	  result=$$?; echo "RUN: exit $$result after $$(( $$(date +%s) - start )) s, $$(grep -E "^[0-9]+ passed" $(COVERAGE_TOP)/RUN.log)"; \
	  [ $$result -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$$" $(COVERAGE_TOP)/RUN.log' || status=1; \
	data=""; for run in $(COVERAGE_TOP_RUNS); do \
	  if [ -s $(COVERAGE_TOP)/$$run.dat ]; then data="$$data $(COVERAGE_TOP)/$$run.dat"; \
	  else echo "$$run: no coverage data"; status=1; fi; \
	done; \
	verilator_coverage --write $(COVERAGE_TOP)/merged.dat $$data || status=1; \
	rm -rf $(COVERAGE_TOP)/annotated; \
	verilator_coverage --annotate $(COVERAGE_TOP)/annotated --annotate-min 1 $(COVERAGE_TOP)/merged.dat > /dev/null || status=1; \
	$(PYTHON) scripts/coverage_report.py --out $(COVERAGE_TOP) --minimum $(COVERAGE_TOP_MINIMUM) \
	  $(COVERAGE_TOP)/merged.dat || status=1; \
	exit $$status

# REPORT ON BAD INPUTS
# Four of five points are covered, so the report passes at 75% and must fail
# at 90%. A cut line, a missing file and an empty file must each fail.
COVERAGE_NEGATIVE := $(COVERAGE_TOP)/negative

test-coverage-report-negative:
	@mkdir -p $(COVERAGE_NEGATIVE)
	$(PYTHON) scripts/coverage_report.py --out $(COVERAGE_NEGATIVE) --minimum 75 tests/cases/coverage_below.dat > /dev/null
	! $(PYTHON) scripts/coverage_report.py --out $(COVERAGE_NEGATIVE) tests/cases/coverage_below.dat \
		> $(COVERAGE_NEGATIVE)/below.log 2>&1
	grep -q "line coverage 80.0% is below 90%" $(COVERAGE_NEGATIVE)/below.log
	grep -q "rtl/common/sync_level.sv:14-16 if: if (reset) begin" $(COVERAGE_NEGATIVE)/uncovered_lines.txt
	! $(PYTHON) scripts/coverage_report.py --out $(COVERAGE_NEGATIVE) tests/cases/coverage_unparsed.dat \
		> $(COVERAGE_NEGATIVE)/unparsed.log 2>&1
	grep -q "coverage_unparsed.dat:4: cannot parse" $(COVERAGE_NEGATIVE)/unparsed.log
	! $(PYTHON) scripts/coverage_report.py --out $(COVERAGE_NEGATIVE) $(COVERAGE_NEGATIVE)/missing.dat \
		> $(COVERAGE_NEGATIVE)/missing.log 2>&1
	grep -q "missing.dat: no such file" $(COVERAGE_NEGATIVE)/missing.log
	: > $(COVERAGE_NEGATIVE)/empty.dat
	! $(PYTHON) scripts/coverage_report.py --out $(COVERAGE_NEGATIVE) $(COVERAGE_NEGATIVE)/empty.dat \
		> $(COVERAGE_NEGATIVE)/empty.log 2>&1
	grep -q "empty.dat: empty" $(COVERAGE_NEGATIVE)/empty.log
	@echo "coverage report fails on a low total, a cut line, a missing file and an empty file"
