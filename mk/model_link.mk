MODEL_LINK_SOURCE := model/murphi/link.m
MODEL_LINK_BUILD  := $(or $(BUILD),build)/linklayer/model
MODEL_LINK_LIMIT  := 300

# Two verifier threads, to leave the shared machine's cores to other jobs
MODEL_LINK_RUMUR  := rumur --threads 2 --deadlock-detection off

.PHONY: model-link model-link-negative

model: model-link

model-link: model-link-negative
	mkdir -p $(MODEL_LINK_BUILD)
	$(MODEL_LINK_RUMUR) --output $(MODEL_LINK_BUILD)/link.c $(MODEL_LINK_SOURCE)
	cc -O2 -mcx16 -o $(MODEL_LINK_BUILD)/link $(MODEL_LINK_BUILD)/link.c -lpthread
	status=0; timeout $(MODEL_LINK_LIMIT) $(MODEL_LINK_BUILD)/link > $(MODEL_LINK_BUILD)/link.log 2>&1 || status=$$?; \
	grep -v '^	 thread' $(MODEL_LINK_BUILD)/link.log | grep -v 'further liveness' | tail -n 12; \
	if [ $$status -eq 124 ]; then echo "model-link: FAIL, verifier ran past $(MODEL_LINK_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model-link: FAIL, verifier exit status $$status"; exit 1; fi; \
	grep -q 'No error found' $(MODEL_LINK_BUILD)/link.log || { echo "model-link: FAIL, no result line"; exit 1; }; \
	grep -q 'states, .* rules fired' $(MODEL_LINK_BUILD)/link.log || { echo "model-link: FAIL, no state count"; exit 1; }; \
	echo "model-link: PASS"

# The quiet time after an engine reset is removed, which the model must catch.
model-link-negative:
	mkdir -p $(MODEL_LINK_BUILD)
	sed 's/    node\[n\]\.quiet := true;/    node[n].quiet := false;/' $(MODEL_LINK_SOURCE) > $(MODEL_LINK_BUILD)/link_no_quiet.m
	! cmp -s $(MODEL_LINK_SOURCE) $(MODEL_LINK_BUILD)/link_no_quiet.m
	$(MODEL_LINK_RUMUR) --output $(MODEL_LINK_BUILD)/link_no_quiet.c $(MODEL_LINK_BUILD)/link_no_quiet.m
	cc -O2 -mcx16 -o $(MODEL_LINK_BUILD)/link_no_quiet $(MODEL_LINK_BUILD)/link_no_quiet.c -lpthread
	status=0; timeout $(MODEL_LINK_LIMIT) $(MODEL_LINK_BUILD)/link_no_quiet > $(MODEL_LINK_BUILD)/link_no_quiet.log 2>&1 || status=$$?; \
	grep -m 1 -A 2 'error trace for' $(MODEL_LINK_BUILD)/link_no_quiet.log; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(MODEL_LINK_BUILD)/link_no_quiet.log; then \
	  echo "model-link-negative: FAIL, the planted fault was not found (exit status $$status)"; exit 1; fi; \
	echo "model-link-negative: PASS, the planted fault was found"
