# FULL-SIZE RUNS
# Every full-size result is rebuilt from the committed files by `make release`.
RELEASE := $(BUILD)/release
RELEASE_SEEDS := 1 2 3 4
RELEASE_COMMITTED_SEED := 1
RELEASE_CLOCKS := 'clk_engine' 'clk_memory' 'clk_capture\[0\]' 'clk_capture\[1\]' 'rgmii_rx_clock' \
	'link0.phy.clk_link_rx' 'link0.phy.clk_link_local' 'link1.phy.clk_link_rx' 'link1.phy.clk_link_local'
RELEASE_JOBS ?= 8

.PHONY: release release-pnr release-timing release-bitstream release-pictures

# Eight place-and-route runs go side by side, because nextpnr uses one core.
release-pnr:
	$(MAKE) synth VARIANT=compute
	$(MAKE) synth VARIANT=service
	printf '%s\n' $(foreach variant,compute service,$(foreach seed,$(RELEASE_SEEDS),"$(variant) $(seed)")) | \
	  xargs -P $(RELEASE_JOBS) -L 1 sh -c '$(MAKE) pnr VARIANT=$$0 SEED=$$1 > /dev/null 2>&1 || true'

# A variant passes when its committed seed and at least one other seed meet
# every clock, and every run is reported either way.
release-timing:
	mkdir -p $(RELEASE)
	status=0; for variant in compute service; do \
	  met=""; \
	  for seed in $(RELEASE_SEEDS); do \
	    run=$(FLOW)/$$variant/seed$$seed; \
	    if python3 scripts/check_timing.py $$run $(RELEASE_CLOCKS) > $(RELEASE)/timing_$${variant}_$$seed.txt && \
	       python3 scripts/check_crossings.py $$run/pnr.log constraints/crossings.csv > $(RELEASE)/crossings_$${variant}_$$seed.txt; \
	    then met="$$met $$seed"; fi; \
	    tail -1 $(RELEASE)/timing_$${variant}_$$seed.txt | sed "s/^/$$variant seed $$seed /"; \
	  done; \
	  case " $$met " in *" $(RELEASE_COMMITTED_SEED) "*) ;; *) echo "$$variant: committed seed fails"; status=1 ;; esac; \
	  [ $$(echo $$met | wc -w) -ge 2 ] || { echo "$$variant: fewer than two seeds meet timing"; status=1; }; \
	done; exit $$status

release-bitstream:
	$(MAKE) bitstream VARIANT=compute SEED=$(RELEASE_COMMITTED_SEED)
	$(MAKE) bitstream VARIANT=service SEED=$(RELEASE_COMMITTED_SEED)

release-pictures:
	for variant in compute service; do \
	  python3 scripts/placement_png.py $(FLOW)/$$variant/seed$(RELEASE_COMMITTED_SEED)/nic_top_routed.json \
	    "$$variant image, seed $(RELEASE_COMMITTED_SEED)" $(RELEASE)/$$variant.png; \
	done

release: release-pnr release-timing release-bitstream release-pictures
