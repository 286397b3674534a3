# ---------------------------------------------------------------
# impact.mk  base layout under the updated kit
# ---------------------------------------------------------------
# The signed-off base layout, unchanged, timed with the updated kit: the
# sign-off's timing checks, the own clock check, and the endpoints and
# clock sinks that moved most against the base's own sign-off. Reads
# build/signoff/pdsch_jd from the base's sign-off run. The clock check is not
# allowed to rebuild the layout that it measures.
IMPACT_DIR     ?= build/impact
BASE_SIGNOFF   ?= build/signoff/pdsch_jd
IMPACT_CORNERS := ss_100C_1v60 ff_n40C_1v95

.PHONY: impact

impact: $(KIT_UPDATE_DIR)/kit_update.json $(PNR_DIR)/final.def scripts/endpoint_slack.tcl scripts/slack_moves.py
	@mkdir -p $(IMPACT_DIR)
	@status=0; \
	signoff run signoff/pdsch_jd_impact.toml --only timing -j 4 --out $(IMPACT_DIR)/signoff \
	  > $(IMPACT_DIR)/signoff.log 2>&1 || status=1; \
	tail -n 3 $(IMPACT_DIR)/signoff.log; \
	$(MAKE) --no-print-directory -o $(PNR_DIR)/final.def clock-check CHECK_DIR=$(IMPACT_DIR)/clock KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
	  || status=1; \
	for corner in $(IMPACT_CORNERS); do \
	  for side in before after; do \
	    if [ $$side = before ]; then spef=$(BASE_SIGNOFF)/parasitics/$$corner.spef; \
	    else spef=$(IMPACT_DIR)/signoff/parasitics/$$corner.spef; fi; \
	    SLACK_MODE=func SLACK_CORNER=$$corner SLACK_DEF=$(PNR_DIR)/final.def SLACK_SPEF=$$spef \
	    SLACK_REPORT=$(IMPACT_DIR)/$${side}_$$corner.tsv \
	      $(PNR) -exit scripts/endpoint_slack.tcl < /dev/null > $(IMPACT_DIR)/$${side}_$$corner.log 2>&1 \
	      || { tail -n 5 $(IMPACT_DIR)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done; \
	$(PYTHON) scripts/slack_moves.py \
	  --before $(foreach corner,$(IMPACT_CORNERS),$(IMPACT_DIR)/before_$(corner).tsv) \
	  --after $(foreach corner,$(IMPACT_CORNERS),$(IMPACT_DIR)/after_$(corner).tsv) \
	  --clock-before $(CHECK_DIR)/clock_check.tsv --clock-after $(IMPACT_DIR)/clock/clock_check.tsv \
	  > $(IMPACT_DIR)/moves.txt || status=1; \
	cat $(IMPACT_DIR)/moves.txt; \
	exit $$status
