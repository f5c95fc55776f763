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
