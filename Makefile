.PHONY: all
all: place-band

# FLOW
# Each level is built by flow/flow.mk, partition first. The top reads the
# partition's views from its latest database.
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: synth-band floorplan-band place-band route-estimate-band picture-band abstract-band
synth-band:
	$(FLOW) LEVEL=irc_band synth
floorplan-band:
	$(FLOW) LEVEL=irc_band floorplan
place-band:
	$(FLOW) LEVEL=irc_band place
route-estimate-band:
	$(FLOW) LEVEL=irc_band route-estimate
picture-band:
	$(FLOW) LEVEL=irc_band picture
abstract-band:
	$(FLOW) LEVEL=irc_band abstract

.PHONY: synth-top floorplan-top place-top route-estimate-top picture-top
synth-top: abstract-band
	$(FLOW) LEVEL=irc_top synth
floorplan-top: synth-top
	$(FLOW) LEVEL=irc_top floorplan
place-top: synth-top
	$(FLOW) LEVEL=irc_top place
route-estimate-top: place-top
	$(FLOW) LEVEL=irc_top route-estimate
picture-top: place-top
	$(FLOW) LEVEL=irc_top picture

# FLOORPLAN CHECKS
.PHONY: check-floorplan-band check-floorplan-top check-floorplan-bad
check-floorplan-band:
	$(FLOW) LEVEL=irc_band check-floorplan
check-floorplan-top:
	$(FLOW) LEVEL=irc_top check-floorplan

# The check must fail on a database that breaks every target.
check-floorplan-bad:
	mkdir -p build
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad/facts.txt \
	  flow/irc_band/floorplan_targets.txt > build/check_floorplan_bad.txt
	while read item; do \
	  grep -qF "FAIL $$item:" build/check_floorplan_bad.txt || { echo "not caught: $$item"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected_failures.txt
	@echo "check_floorplan caught every fault of tests/cases/floorplan_bad"

# CLEAN
.PHONY: clean-band clean-top
clean-band:
	rm -rf build/irc_band
clean-top:
	rm -rf build/irc_top
