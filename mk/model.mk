MATCHER_MODEL := model/murphi/matcher.m
MATCHER_MODEL_RUN := model/murphi/run_model.sh $(MATCHER_MODEL) $(BUILD)/matcher/model

.PHONY: model-matcher

model: model-matcher

# Each size drops the covers that need more operations than it allows.
model-matcher:
	$(MATCHER_MODEL_RUN) collide pass \
	  "drop=post took the older of two heads" "drop=post took a head with both lists full"
	$(MATCHER_MODEL_RUN) limits pass POSTED_BANKS=1 POSTED_SLOTS=1 UNEXPECTED_BANKS=1 KEYS=3 \
	  "drop=append landed behind the winner" "drop=tail unlink raced an append" \
	  "drop=unlink next to the previous unlink" "drop=arrival walk stopped at a newer match" \
	  "drop=posted walker sent back to its bin read" \
	  "drop=post took the older of two heads"
	$(MATCHER_MODEL_RUN) heads pass POSTED_BANKS=1 POSTED_SLOTS=1 UNEXPECTED_BANKS=1 ARRIVAL_PORTS=2 \
	  "drop=append landed behind the winner" "drop=tail unlink raced an append" \
	  "drop=unlink next to the previous unlink" "drop=arrival walk stopped at a newer match" \
	  "drop=posted walker sent back to its bin read" \
	  "drop=post took a head with both lists full"
	$(MATCHER_MODEL_RUN) stale-links 'fail:invariant "posted bins hold exactly' FIX_REREAD=false
	$(MATCHER_MODEL_RUN) no-stamp-filter 'fail:arrival missed the oldest matching receive' FIX_STAMP_FILTER=false
	$(MATCHER_MODEL_RUN) no-tail-restart 'fail:arrival missed the oldest matching receive' FIX_TAIL_RESTART=false

FETCH_ADD_MODEL := model/murphi/fetch_add.m
FETCH_ADD_MODEL_RUN := model/murphi/run_model.sh $(FETCH_ADD_MODEL) $(BUILD)/fadd/model

.PHONY: model-fetch-add

model: model-fetch-add

# Each rule of the design, and each timing fact of the link layer that the
# model builds in, is removed in turn and must give a counterexample.
model-fetch-add:
	$(FETCH_ADD_MODEL_RUN) fetch-add pass
	$(FETCH_ADD_MODEL_RUN) fetch-add-resets pass RESETS=3
	$(FETCH_ADD_MODEL_RUN) fetch-add-requests pass REQUESTS=4 VALUES=32 HOST_VALUE=16
	$(FETCH_ADD_MODEL_RUN) no-hold 'fail:landed between the atomic' FIX_HOLD=false
	$(FETCH_ADD_MODEL_RUN) no-wait 'fail:landed between the atomic' FIX_WAIT=false
	$(FETCH_ADD_MODEL_RUN) no-life 'fail:without its add applied once' FIX_LIFE=false
	$(FETCH_ADD_MODEL_RUN) no-generation 'fail:without its add applied once' FIX_GENERATION=false
	$(FETCH_ADD_MODEL_RUN) no-slot-only 'fail:entry completed twice' FIX_SLOT_ONLY=false
	$(FETCH_ADD_MODEL_RUN) no-marker 'fail:response arrived before the epoch' FIX_MARKER=false
	$(FETCH_ADD_MODEL_RUN) no-doomed 'fail:without its add applied once' FIX_DOOMED=false
	$(FETCH_ADD_MODEL_RUN) no-one-marker 'fail:without its add applied once' FIX_ONE_MARKER=false RESETS=3
	$(FETCH_ADD_MODEL_RUN) no-gate 'fail:add applied twice' FIX_GATE=false FINISH_ANYWHERE=true
	$(FETCH_ADD_MODEL_RUN) no-event-first 'fail:deadlock' FIX_EVENT_FIRST=false
	$(FETCH_ADD_MODEL_RUN) no-eager-take 'fail:without its add applied once' FIX_EAGER_TAKE=false
