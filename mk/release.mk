# FULL-SIZE RUNS
# Every full-size result is rebuilt from the committed files by `make release`,
# into an empty build folder. Each step writes its log to build/release, every
# step runs even when another fails, and the record lists them all.
RELEASE := $(BUILD)/release
RELEASE_SEEDS := 1 2 3 4
# The committed seed of each image, from the frozen-shell runs of runs/pnr_frozen_shell.md.
RELEASE_SEED_compute := 1
RELEASE_SEED_service := 1
RELEASE_CLOCKS := 'clk_engine' 'clk_memory' 'clk_capture\[0\]' 'clk_capture\[1\]' 'rgmii_rx_clock' \
	'link0.phy.clk_link_rx' 'link0.phy.clk_link_local' 'link1.phy.clk_link_rx' 'link1.phy.clk_link_local'
RELEASE_JOBS ?= 8
RELEASE_STEPS := release-pnr coverage-top release-netlist release-rate

.PHONY: release release-synth release-pnr release-timing release-shell release-bitstream release-pictures \
	release-record

release-synth:
	$(MAKE) synth VARIANT=compute
	$(MAKE) synth VARIANT=service

# Eight place-and-route runs go side by side, because nextpnr uses one core.
# A route still running after 45 minutes is stopped and counts as failed.
RELEASE_PNR_SECONDS := 2700

release-pnr:
	printf '%s\n' $(foreach variant,compute service,$(foreach seed,$(RELEASE_SEEDS),"$(variant) $(seed)")) | \
	  xargs -P $(RELEASE_JOBS) -L 1 sh -c '$(MAKE) pnr VARIANT=$$0 SEED=$$1 PNR_SECONDS=$(RELEASE_PNR_SECONDS) > /dev/null 2>&1 || true'

# A variant passes when its committed seed and at least one other seed meet
# every clock and every crossing bound, and every run is reported either way.
release-timing:
	mkdir -p $(RELEASE)
	status=0; for variant in compute service; do \
	  met=""; \
	  for seed in $(RELEASE_SEEDS); do \
	    run=$(FLOW)/$$variant/seed$$seed; \
	    python3 scripts/check_timing.py $$run $(RELEASE_CLOCKS) > $(RELEASE)/timing_$${variant}_$$seed.txt; timing=$$?; \
	    python3 scripts/check_crossings.py $$run/pnr.log constraints/crossings.csv \
	      > $(RELEASE)/crossings_$${variant}_$$seed.txt; crossings=$$?; \
	    [ $$timing -eq 0 ] && [ $$crossings -eq 0 ] && met="$$met $$seed"; \
	    echo "$$variant seed $$seed: $$(tail -n 1 $(RELEASE)/timing_$${variant}_$$seed.txt), $$(tail -n 1 $(RELEASE)/crossings_$${variant}_$$seed.txt)"; \
	  done; \
	  committed=$$(case $$variant in compute) echo $(RELEASE_SEED_compute);; *) echo $(RELEASE_SEED_service);; esac); \
	  case " $$met " in *" $$committed "*) ;; *) echo "$$variant: committed seed $$committed fails"; status=1 ;; esac; \
	  [ $$(echo $$met | wc -w) -ge 2 ] || { echo "$$variant: fewer than two seeds meet timing"; status=1; }; \
	done; exit $$status

# The shell must sit on the same sites in both images, seed by seed.
release-shell:
	mkdir -p $(RELEASE)
	status=0; for seed in $(RELEASE_SEEDS); do \
	  python3 scripts/compare_shell.py $(FLOW)/compute/seed$$seed/nic_top_routed.json \
	    $(FLOW)/service/seed$$seed/nic_top_routed.json > $(RELEASE)/shell_$$seed.txt; result=$$?; \
	  echo "seed $$seed: $$(tail -n 1 $(RELEASE)/shell_$$seed.txt)"; [ $$result -eq 0 ] || status=1; \
	done; exit $$status

release-bitstream:
	$(MAKE) bitstream VARIANT=compute SEED=$(RELEASE_SEED_compute)
	$(MAKE) bitstream VARIANT=service SEED=$(RELEASE_SEED_service)

release-pictures:
	mkdir -p $(RELEASE)
	python3 scripts/placement_png.py $(FLOW)/compute/seed$(RELEASE_SEED_compute)/nic_top_routed.json \
	  "compute image, seed $(RELEASE_SEED_compute)" $(RELEASE)/compute.png
	python3 scripts/placement_png.py $(FLOW)/service/seed$(RELEASE_SEED_service)/nic_top_routed.json \
	  "service image, seed $(RELEASE_SEED_service)" $(RELEASE)/service.png

# The long steps run side by side after synthesis, then the checks of the
# routed images. The record names the commit and gives every step's result.
release:
	mkdir -p $(RELEASE)
	git rev-parse HEAD > $(RELEASE)/commit.txt
	git status --porcelain --untracked-files=no > $(RELEASE)/changes.txt
	$(MAKE) release-synth > $(RELEASE)/release-synth.log 2>&1; echo "release-synth $$?" > $(RELEASE)/status.txt
	printf '%s\n' $(RELEASE_STEPS) | xargs -P 4 -I {} sh -c \
	  '$(MAKE) {} > $(RELEASE)/{}.log 2>&1; echo "{} $$?" >> $(RELEASE)/status.txt'
	for step in release-timing release-shell release-bitstream release-pictures; do \
	  $(MAKE) $$step > $(RELEASE)/$$step.log 2>&1; echo "$$step $$?" >> $(RELEASE)/status.txt; \
	done
	$(MAKE) --no-print-directory release-record

release-record:
	{ echo "commit $$(cat $(RELEASE)/commit.txt)"; \
	  [ -s $(RELEASE)/changes.txt ] && echo "uncommitted changes: $$(cat $(RELEASE)/changes.txt | tr '\n' ' ')"; \
	  echo; cat $(RELEASE)/status.txt; \
	  echo; grep -h "seed" $(RELEASE)/release-timing.log; \
	  echo; cat $(RELEASE)/release-shell.log | grep "^seed"; \
	  echo; for file in $(RELEASE)/timing_*.txt; do cat $$file; done; \
	  echo; grep -h "FAIL\|crossings:" $(RELEASE)/crossings_*.txt; \
	  echo; tail -n 30 $(RELEASE)/coverage-top.log; \
	  echo; tail -n 30 $(RELEASE)/release-netlist.log; \
	  echo; tail -n 40 $(RELEASE)/release-rate.log; \
	} > $(RELEASE)/record.txt
	cat $(RELEASE)/record.txt
	! grep -qv " 0$$" $(RELEASE)/status.txt
