# FULL-SIZE RUNS
# Every full-size result is rebuilt from the committed files by `make release`,
# into an empty build folder. Each step runs even when another fails, writes
# its own figure lines into build/release, and the record collects them.
RELEASE := $(BUILD)/release
RELEASE_VARIANTS := compute service
RELEASE_SEEDS := 1 2 3 4
RELEASE_SEED_compute := $(COMMITTED_SEED_compute)
RELEASE_SEED_service := $(COMMITTED_SEED_service)
RELEASE_CLOCKS := 'clk_engine' 'clk_memory' 'clk_capture\[0\]' 'clk_capture\[1\]' 'rgmii_rx_clock' \
	'link0.phy.clk_link_rx' 'link0.phy.clk_link_local' 'link1.phy.clk_link_rx' 'link1.phy.clk_link_local'
RELEASE_JOBS ?= 8
RELEASE_STEPS := release-pnr coverage-top release-netlist release-rate

.PHONY: release release-synth release-pnr release-judgement release-bitstream release-pictures release-record \
	test-timing-check hold-demo

release-synth:
	$(MAKE) synth VARIANT=compute
	$(MAKE) synth VARIANT=service

# Eight place-and-route runs go side by side, because nextpnr uses one core.
# A route still running after 45 minutes is stopped and counts as failed.
RELEASE_PNR_SECONDS := 2700

release-pnr:
	mkdir -p $(RELEASE)
	printf '%s\n' $(foreach variant,$(RELEASE_VARIANTS),$(foreach seed,$(RELEASE_SEEDS),"$(variant) $(seed)")) | \
	  xargs -P $(RELEASE_JOBS) -L 1 sh -c 'start=$$(date +%s); \
	    $(MAKE) pnr VARIANT=$$0 SEED=$$1 PNR_SECONDS=$(RELEASE_PNR_SECONDS) > /dev/null 2>&1; status=$$?; \
	    echo "$$0 seed $$1: place and route exit $$status after $$(( $$(date +%s) - start )) s" > $(RELEASE)/pnr_$$0_$$1.txt'

# JUDGEMENT
# A run meets its judgement when nextpnr meets every clock, setup and hold,
# and every crossing is within its bound. An image passes when its committed
# seed and at least one other seed meet it, and the shell sits on the same
# sites in both images on every seed that both images routed. Every run is
# reported either way, and judgement.txt holds only figure lines.
release-judgement:
	mkdir -p $(RELEASE)
	rm -f $(RELEASE)/judgement.txt $(RELEASE)/meets.txt
	status=0; shell=same; for seed in $(RELEASE_SEEDS); do \
	  compute=$(FLOW)/compute/seed$$seed/nic_top_routed.json; service=$(FLOW)/service/seed$$seed/nic_top_routed.json; \
	  if [ -f $$compute ] && [ -f $$service ]; then \
	    python3 scripts/compare_shell.py $$compute $$service > $(RELEASE)/shell_$$seed.txt 2>&1 || shell=moved; \
	    echo "seed $$seed shell: $$(tail -n 1 $(RELEASE)/shell_$$seed.txt)" >> $(RELEASE)/judgement.txt; \
	  else \
	    echo "seed $$seed shell: not compared, routed in $$(ls $$compute $$service 2>/dev/null | wc -l) of 2 images" \
	      >> $(RELEASE)/judgement.txt; \
	  fi; \
	done; \
	grep -q "^seed [0-9]* shell: shell cells" $(RELEASE)/judgement.txt || shell="not compared"; \
	for variant in $(RELEASE_VARIANTS); do \
	  met=""; \
	  for seed in $(RELEASE_SEEDS); do \
	    run=$(FLOW)/$$variant/seed$$seed; \
	    python3 scripts/check_timing.py $$run $(RELEASE_CLOCKS) > $(RELEASE)/timing_$${variant}_$$seed.txt 2>&1; timing=$$?; \
	    python3 scripts/check_crossings.py $$run/pnr.log constraints/crossings.csv \
	      > $(RELEASE)/crossings_$${variant}_$$seed.txt 2>&1; crossings=$$?; \
	    verdict=fails; [ $$timing -eq 0 ] && [ $$crossings -eq 0 ] && { verdict=meets; met="$$met $$seed"; \
	      echo "$$variant $$seed" >> $(RELEASE)/meets.txt; }; \
	    routed=routed; [ -f $$run/nic_top_routed.json ] || routed="not routed"; \
	    echo "$$variant seed $$seed: $$routed, $$(tail -n 1 $(RELEASE)/timing_$${variant}_$$seed.txt)," \
	      "$$(tail -n 1 $(RELEASE)/crossings_$${variant}_$$seed.txt), $$verdict" >> $(RELEASE)/judgement.txt; \
	  done; \
	  committed=$$(case $$variant in compute) echo $(RELEASE_SEED_compute);; *) echo $(RELEASE_SEED_service);; esac); \
	  verdict=PASS; \
	  case " $$met " in *" $$committed "*) committed_state=meets ;; *) committed_state=fails; verdict=FAIL ;; esac; \
	  [ $$(echo $$met | wc -w) -ge 2 ] || verdict=FAIL; \
	  [ "$$shell" = same ] || verdict=FAIL; \
	  [ $$verdict = PASS ] || status=1; \
	  echo "$$variant: $$verdict, committed seed $$committed $$committed_state, seeds meeting every check:$${met:- none}," \
	    "shell cells on the seeds routed in both images: $$shell" >> $(RELEASE)/judgement.txt; \
	done; \
	cat $(RELEASE)/judgement.txt; exit $$status

# BITSTREAMS AND PICTURES
# Every run that meets its judgement is packed, and every other run is listed
# as failed. An image with no such run fails the step.
release-bitstream:
	mkdir -p $(RELEASE)
	rm -f $(RELEASE)/bitstreams.txt
	touch $(RELEASE)/meets.txt
	status=0; for variant in $(RELEASE_VARIANTS); do \
	  for seed in $(RELEASE_SEEDS); do \
	    if grep -qx "$$variant $$seed" $(RELEASE)/meets.txt; then \
	      if $(MAKE) bitstream VARIANT=$$variant SEED=$$seed > $(RELEASE)/bitstream_$${variant}_$$seed.log 2>&1; then \
	        echo "$$variant seed $$seed: bitstream of $$(wc -c < $(FLOW)/$$variant/seed$$seed/nic_top.bit) bytes"; \
	      else echo "$$variant seed $$seed: ecppack failed"; status=1; fi; \
	    else echo "$$variant seed $$seed: no bitstream, the run fails its judgement"; fi; \
	  done; \
	  grep -q "^$$variant " $(RELEASE)/meets.txt || { echo "$$variant: no run meets its judgement"; status=1; }; \
	done > $(RELEASE)/bitstreams.txt; cat $(RELEASE)/bitstreams.txt; exit $$status

# The picture of each image comes from its committed seed when that seed
# routed, or else from the first routed seed, and the title says which.
release-pictures:
	mkdir -p $(RELEASE)
	rm -f $(RELEASE)/pictures.txt
	status=0; for variant in $(RELEASE_VARIANTS); do \
	  committed=$$(case $$variant in compute) echo $(RELEASE_SEED_compute);; *) echo $(RELEASE_SEED_service);; esac); \
	  seed=""; for candidate in $$committed $(RELEASE_SEEDS); do \
	    [ -f $(FLOW)/$$variant/seed$$candidate/nic_top_routed.json ] && { seed=$$candidate; break; }; \
	  done; \
	  if [ -z "$$seed" ]; then echo "$$variant: no picture, no seed routed"; status=1; continue; fi; \
	  title="$$variant image, seed $$seed"; \
	  [ $$seed = $$committed ] || title="$$title (committed seed $$committed not routed)"; \
	  python3 scripts/placement_png.py $(FLOW)/$$variant/seed$$seed/nic_top_routed.json "$$title" \
	    $(RELEASE)/$$variant.png || status=1; \
	  echo "$$variant: picture $(RELEASE)/$$variant.png, $$title"; \
	done > $(RELEASE)/pictures.txt; cat $(RELEASE)/pictures.txt; exit $$status

# RELEASE
# The long steps run side by side after synthesis, then the steps that read
# the routed images. The record names the commit and gives every figure.
release:
	mkdir -p $(RELEASE)
	git rev-parse HEAD > $(RELEASE)/commit.txt
	git status --porcelain --untracked-files=no > $(RELEASE)/changes.txt
	$(MAKE) release-synth > $(RELEASE)/release-synth.log 2>&1; echo "release-synth $$?" > $(RELEASE)/status.txt
	printf '%s\n' $(RELEASE_STEPS) | xargs -P 4 -I {} sh -c \
	  '$(MAKE) {} > $(RELEASE)/{}.log 2>&1; echo "{} $$?" >> $(RELEASE)/status.txt'
	for step in release-judgement release-bitstream release-pictures; do \
	  $(MAKE) $$step > $(RELEASE)/$$step.log 2>&1; echo "$$step $$?" >> $(RELEASE)/status.txt; \
	done
	$(MAKE) --no-print-directory release-record

# Only figure lines go into the record: the files written by the routed-run
# steps and the summary lines that coverage-top, release-netlist and
# release-rate print.
release-record:
	{ echo "commit $$(cat $(RELEASE)/commit.txt 2>/dev/null || echo unknown)"; \
	  [ -s $(RELEASE)/changes.txt ] && echo "uncommitted changes: $$(tr '\n' ' ' < $(RELEASE)/changes.txt)"; \
	  echo; echo "STEPS (exit status)"; cat $(RELEASE)/status.txt 2>/dev/null; \
	  echo; echo "PLACE AND ROUTE"; cat $(RELEASE)/pnr_*.txt 2>/dev/null || echo "no place-and-route status"; \
	  echo; echo "JUDGEMENT"; cat $(RELEASE)/judgement.txt 2>/dev/null || echo "no judgement"; \
	  echo; echo "BITSTREAMS"; cat $(RELEASE)/bitstreams.txt 2>/dev/null || echo "no bitstream list"; \
	  echo; echo "PICTURES"; cat $(RELEASE)/pictures.txt 2>/dev/null || echo "no picture list"; \
	  echo; echo "TIMING"; cat $(RELEASE)/timing_*.txt 2>/dev/null; \
	  echo; echo "CROSSINGS"; for file in $(RELEASE)/crossings_*.txt; do \
	    [ -f $$file ] && echo "$$(basename $$file .txt):" && grep -h "FAIL\|crossings:" $$file; done; \
	  echo; echo "COVERAGE"; grep -hE "^line coverage:|^empty else" $(RELEASE)/coverage-top.log 2>/dev/null || echo "no figures"; \
	  echo; echo "NETLIST"; grep -hE "^(compute|service) image:" $(RELEASE)/release-netlist.log 2>/dev/null || echo "no figures"; \
	  echo; echo "RATE"; grep -hE "^(compute|service): " $(RELEASE)/release-rate.log 2>/dev/null || echo "no figures"; \
	} > $(RELEASE)/record.txt
	cat $(RELEASE)/record.txt
	test -s $(RELEASE)/status.txt
	! grep -qv " 0$$" $(RELEASE)/status.txt

# CHECKS OF THE JUDGEMENT
# A trimmed routed log passes, and each spoiled log fails for its own reason.
test-timing-check:
	mkdir -p $(BUILD)/hold
	python3 scripts/check_timing.py tests/cases/hold_pass $(RELEASE_CLOCKS)
	python3 scripts/check_crossings.py tests/cases/hold_pass/pnr.log constraints/crossings.csv
	for case in hold_violation:'hold: nextpnr reports 1 violations' \
	    hold_cut:'post-route report cut in the Fmax lines' \
	    hold_cut_histogram:'post-route slack histogram has 12 of 20 bins' \
	    hold_unrouted:'no post-route report' timing_bad:'hold: nextpnr reports 2 violations'; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if python3 scripts/check_timing.py tests/cases/$$name $(RELEASE_CLOCKS) > $(BUILD)/hold/$$name.txt; then \
	    echo "$$name passed the timing check"; exit 1; fi; \
	  grep -qF "$$reason" $(BUILD)/hold/$$name.txt || { echo "$$name failed without '$$reason'"; exit 1; }; \
	  echo "$$name fails: $$reason"; \
	done
# HOLD DEMONSTRATION
# A flop pair whose clocks differ by a chain of fabric LUTs, routed alone;
# nextpnr must print its hold-violation line and the timing check must fail
# on it.
HOLD_DEMO := $(BUILD)/hold/demo

hold-demo:
	mkdir -p $(HOLD_DEMO)
	yosys -q -l $(HOLD_DEMO)/synth.log -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v; \
	  read_verilog -sv tests/cases/hold_demo.sv; synth_ecp5 -top hold_demo -json $(HOLD_DEMO)/hold_demo.json"
	! nextpnr-ecp5 $(FLOW_DEVICE) --json $(HOLD_DEMO)/hold_demo.json --lpf tests/cases/hold_demo.lpf \
	  --report $(HOLD_DEMO)/report.json --log $(HOLD_DEMO)/pnr.log > /dev/null 2>&1
	grep -E "Info: [1-9][0-9]* Hold/min time violations" $(HOLD_DEMO)/pnr.log
	grep -A 13 "ERROR: Hold/min time violation" $(HOLD_DEMO)/pnr.log
	! python3 scripts/check_timing.py $(HOLD_DEMO) 'clock\$$TRELLIS_IO_IN' 'clock_chain' > $(HOLD_DEMO)/check.txt
	cat $(HOLD_DEMO)/check.txt
	grep -q "FAIL hold: nextpnr reports" $(HOLD_DEMO)/check.txt
