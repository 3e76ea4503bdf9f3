# SPARE CELLS
# Only the final stage keeps a DEF and netlist, so an earlier one (as in
# SPARES_STAGE=3_3_place) is first written out from its database.
# SPARES_BAND_DIR and SPARES_TOP_DIR may name a copy of a level's folder,
# which is only read.
SPARES_STAGE ?= 6_final
SPARES_BAND_DIR ?= build/irc_band$(OUTLINE_SUFFIX)
SPARES_TOP_DIR ?= build/irc_top$(OUTLINE_SUFFIX)
SPARES_OUT ?= build/checks/spares
SPARES_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARES_TARGETS = scripts/check_spares_targets.txt
SPARES_CHECK = python3 scripts/check_spares.py --lef $(SPARES_LEF)

spares_dir = $(if $(filter band,$(1)),$(SPARES_BAND_DIR),$(SPARES_TOP_DIR))
spares_view = $(if $(filter 6_final,$(SPARES_STAGE)),$(call spares_dir,$(1)),$(SPARES_OUT)/irc_$(1)/$(SPARES_STAGE))

.PHONY: spares-export-band spares-export-top check-spares-band check-spares-top check-spares-bad check-spares-bad-band \
  check-spares-bad-top check-spares-bad-placed check-spares-cases
spares-export-band spares-export-top: spares-export-%:
ifneq ($(SPARES_STAGE),6_final)
	rm -f $(call spares_view,$*)/$(SPARES_STAGE).def $(call spares_view,$*)/$(SPARES_STAGE).v
	$(FLOW) LEVEL=irc_$* query SCRIPT=scripts/spares_export.tcl NUM_CORES=2 RUN_DIR=$(call spares_dir,$*) \
	  SPARES_STAGE=$(SPARES_STAGE) SPARES_OUT=$(call spares_view,$*)
endif

check-spares-band check-spares-top: check-spares-%: spares-export-%
	mkdir -p $(SPARES_OUT)
	$(SPARES_CHECK) --level irc_$* --targets $(SPARES_TARGETS) \
	  --def $(call spares_view,$*)/$(SPARES_STAGE).def --netlist $(call spares_view,$*)/$(SPARES_STAGE).v \
	  --groups $(SPARES_OUT)/irc_$*_$(SPARES_STAGE)_groups.txt > $(SPARES_OUT)/irc_$*_$(SPARES_STAGE).txt; \
	  status=$$?; cat $(SPARES_OUT)/irc_$*_$(SPARES_STAGE).txt; exit $$status

# Faults put into copies of a level's DEF and netlist: the partition's
# items and, in the top, the reset vote and the reg_clk group's place. Each
# must fail with its own message, which the unchanged level must not give.
SPARES_BAD = $(SPARES_OUT)/bad_$(SPARES_STAGE)
check-spares-bad: check-spares-bad-band
check-spares-bad-band check-spares-bad-top: check-spares-bad-%: spares-export-%
	rm -rf $(SPARES_BAD)/irc_$* && mkdir -p $(SPARES_BAD)/irc_$*
	-$(SPARES_CHECK) --level irc_$* --targets $(SPARES_TARGETS) --def $(call spares_view,$*)/$(SPARES_STAGE).def \
	  --netlist $(call spares_view,$*)/$(SPARES_STAGE).v --groups $(SPARES_BAD)/irc_$*/groups.txt \
	  > $(SPARES_BAD)/irc_$*/level.txt
	grep -q "^[0-9]* passed, [0-9]* failed" $(SPARES_BAD)/irc_$*/level.txt
	python3 tests/spares/make_cases.py faults $(call spares_view,$*)/$(SPARES_STAGE).def \
	  $(call spares_view,$*)/$(SPARES_STAGE).v $(SPARES_BAD)/irc_$* $(SPARES_BAD)/irc_$*/groups.txt
	test -s $(SPARES_BAD)/irc_$*/expected.txt
	bad=$(SPARES_BAD)/irc_$*; while IFS='|' read fault expected; do \
	  if $(SPARES_CHECK) --level irc_$* --targets $(SPARES_TARGETS) --def $$bad/$$fault/irc_$*.def \
	      --netlist $$bad/$$fault/irc_$*.v --groups $$bad/$$fault/groups.txt > $$bad/$$fault.txt; then \
	    echo "not caught: $$fault"; exit 1; fi; \
	  grep "^FAIL" $$bad/$$fault.txt | grep -qF "$$expected" || { echo "caught otherwise: $$fault"; exit 1; }; \
	  ! grep "^FAIL" $$bad/level.txt | grep -qF "$$expected" || { echo "the level itself gives: $$expected"; exit 1; }; \
	  echo "caught $$fault: $$expected"; \
	done < $$bad/expected.txt
	@echo "check_spares caught every fault of $(SPARES_BAD)/irc_$*/expected.txt"

# The placed partition, which CI builds.
check-spares-bad-placed:
	$(MAKE) --no-print-directory check-spares-bad SPARES_STAGE=3_3_place

# Small levels drawn at run time, good ones and ones with one fault each.
# Each must give its expected verdict and a bad one its expected item.
SPARES_CASES = $(SPARES_OUT)/cases
check-spares-cases:
	rm -rf $(SPARES_CASES)
	python3 tests/spares/make_cases.py cases $(SPARES_CASES)
	grep -q " pass -$$" $(SPARES_CASES)/expected.txt
	while read name level verdict item; do \
	  if timeout 60 $(SPARES_CHECK) --level $$level --targets $(SPARES_CASES)/targets.txt \
	      --def $(SPARES_CASES)/$$name/$$level.def --netlist $(SPARES_CASES)/$$name/$$level.v \
	      --groups $(SPARES_CASES)/$$name/groups.txt > $(SPARES_CASES)/$$name.txt; then got=pass; \
	  elif grep -q "^FAIL $$item:" $(SPARES_CASES)/$$name.txt; then got=fail; \
	  else got=error; fi; \
	  [ $$got = $$verdict ] || { cat $(SPARES_CASES)/$$name.txt; echo "case $$name: $$got, expected $$verdict $$item"; exit 1; }; \
	  echo "case $$name: $$got $$item"; \
	done < $(SPARES_CASES)/expected.txt
	@echo "check_spares gave every case its expected verdict"
