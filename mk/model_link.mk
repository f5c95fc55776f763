MODEL_LINK_SOURCE := model/murphi/link.m
MODEL_LINK_BUILD  := $(or $(BUILD),build)/linklayer/model
MODEL_LINK_LIMIT  := 300

# Two verifier threads, to leave the shared machine's cores to other jobs
MODEL_LINK_RUMUR  := rumur --threads 2 --deadlock-detection off

# The second run checks every PEER_EPOCH against the resets, with one message
# to stay under the time limit.
MODEL_LINK_REPORTS_EDIT := -e 's/^  REPORTS        : 0;/  REPORTS        : 1;/' \
	-e 's/^  MESSAGES       : 2;/  MESSAGES       : 1;/'

# Build and run one model that must pass: $(1) name
define model_link_pass
	$(MODEL_LINK_RUMUR) --output $(MODEL_LINK_BUILD)/$(1).c $(MODEL_LINK_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_LINK_BUILD)/$(1) $(MODEL_LINK_BUILD)/$(1).c -lpthread
	status=0; start=$$(date +%s); timeout $(MODEL_LINK_LIMIT) $(MODEL_LINK_BUILD)/$(1) > $(MODEL_LINK_BUILD)/$(1).log 2>&1 || status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s"; \
	grep -v '^	 thread' $(MODEL_LINK_BUILD)/$(1).log | grep -v 'further liveness' | tail -n 12; \
	if [ $$status -eq 124 ]; then echo "model-link $(1): FAIL, verifier ran past $(MODEL_LINK_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model-link $(1): FAIL, verifier exit status $$status"; exit 1; fi; \
	grep -q 'No error found' $(MODEL_LINK_BUILD)/$(1).log || { echo "model-link $(1): FAIL, no result line"; exit 1; }; \
	grep -q 'states, .* rules fired' $(MODEL_LINK_BUILD)/$(1).log || { echo "model-link $(1): FAIL, no state count"; exit 1; }; \
	echo "model-link $(1): PASS"
endef

# Build and run one model with a planted fault, which must fail: $(1) name,
# $(2) optional text that the error must contain
define model_link_fail
	! cmp -s $(MODEL_LINK_SOURCE) $(MODEL_LINK_BUILD)/$(1).m
	$(MODEL_LINK_RUMUR) --output $(MODEL_LINK_BUILD)/$(1).c $(MODEL_LINK_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_LINK_BUILD)/$(1) $(MODEL_LINK_BUILD)/$(1).c -lpthread
	status=0; timeout $(MODEL_LINK_LIMIT) $(MODEL_LINK_BUILD)/$(1) > $(MODEL_LINK_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -m 1 -A 2 'error trace for' $(MODEL_LINK_BUILD)/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(MODEL_LINK_BUILD)/$(1).log; then \
	  echo "model-link-negative $(1): FAIL, the planted fault was not found (exit status $$status)"; exit 1; fi; \
	if [ -n '$(2)' ] && ! grep -q '$(2)' $(MODEL_LINK_BUILD)/$(1).log; then \
	  echo "model-link-negative $(1): FAIL, the error is not \"$(2)\""; exit 1; fi; \
	echo "model-link-negative $(1): PASS, the planted fault was found"
endef

.PHONY: model-link model-link-negative

model: model-link

model-link: model-link-negative
	mkdir -p $(MODEL_LINK_BUILD)
	cp $(MODEL_LINK_SOURCE) $(MODEL_LINK_BUILD)/link.m
	$(call model_link_pass,link)
	sed $(MODEL_LINK_REPORTS_EDIT) $(MODEL_LINK_SOURCE) > $(MODEL_LINK_BUILD)/link_reports.m
	! cmp -s $(MODEL_LINK_SOURCE) $(MODEL_LINK_BUILD)/link_reports.m
	$(call model_link_pass,link_reports)

# The main model must catch the quiet time after an engine reset removed, and
# DATA sent before the peer's epoch 1 has arrived. The second must catch
# PEER_EPOCH raised for a first frame of either epoch, and no PEER_EPOCH for a
# fresh peer.
model-link-negative:
	mkdir -p $(MODEL_LINK_BUILD)
	sed 's/    node\[n\]\.quiet := true;/    node[n].quiet := false;/' $(MODEL_LINK_SOURCE) > $(MODEL_LINK_BUILD)/link_no_quiet.m
	$(call model_link_fail,link_no_quiet)
	sed 's/^    & node\[n\]\.peer_epoch = 1$$/    \& true/' $(MODEL_LINK_SOURCE) > $(MODEL_LINK_BUILD)/link_no_data_gate.m
	$(call model_link_fail,link_no_data_gate,message delivered to two lives of the peer)
	sed $(MODEL_LINK_REPORTS_EDIT) -e 's/elsif f\.epoch = 0 & !me\.peer_heard then/elsif !me.peer_heard then/' \
	  $(MODEL_LINK_SOURCE) > $(MODEL_LINK_BUILD)/link_any_first_frame.m
	$(call model_link_fail,link_any_first_frame)
	sed $(MODEL_LINK_REPORTS_EDIT) -e 's/elsif f\.epoch = 0 & !me\.peer_heard then/elsif false then/' \
	  $(MODEL_LINK_SOURCE) > $(MODEL_LINK_BUILD)/link_no_fresh_report.m
	$(call model_link_fail,link_no_fresh_report)
