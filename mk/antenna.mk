# PARTITION ANTENNA VALUES
# partition_antenna SOURCE_LEF TARGET_LEF DATABASE
# A copy of a partition LEF in which every pin carries its antenna gate and
# diffusion areas and the partition's own wire on the pin's net, read from
# the routed database. The target may be the source. The flow's abstract
# stage does the same for the views that the top reads.
ANTENNA_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
define partition_antenna
	mkdir -p $(dir $(2))logs
	PARTITION_DB=$(3) PARTITION_LEF=$(1) ANTENNA_LEF=$(2) \
	  PLATFORM_DIR=$(ANTENNA_PLATFORM_DIR) openroad -python -no_init -exit flow/scripts/partition_antenna.py \
	  > $(dir $(2))logs/partition_antenna.log 2>&1 || (rm -f $(2); tail -n 20 $(dir $(2))logs/partition_antenna.log; false)
	tail -n 5 $(dir $(2))logs/partition_antenna.log
endef

# RELEASE 1.2 ECO
# Release 1.1's abstract of the partition carried no antenna values, so the
# ECO read a copy with them. Its hand-off LEF was release 1.1's with the
# same values.
ANTENNA_BAND_DB ?= build/irc_band
ANTENNA_ABSTRACT ?= build/eco/antenna-abstract/irc_band.lef
ANTENNA_HANDOFF_SOURCE ?= build/handoff/irc_band/irc_band.lef
ANTENNA_HANDOFF_LEF ?= build/eco/antenna-handoff/irc_band/irc_band.lef

$(ANTENNA_ABSTRACT): $(ANTENNA_BAND_DB)/6_final.odb $(ANTENNA_BAND_DB)/abstract/irc_band.lef flow/scripts/partition_antenna.py
	$(call partition_antenna,$(ANTENNA_BAND_DB)/abstract/irc_band.lef,$@,$(ANTENNA_BAND_DB)/6_final.odb)

$(ANTENNA_HANDOFF_LEF): $(ANTENNA_HANDOFF_SOURCE) $(ANTENNA_BAND_DB)/6_final.odb flow/scripts/partition_antenna.py
	$(call partition_antenna,$(ANTENNA_HANDOFF_SOURCE),$@,$(ANTENNA_BAND_DB)/6_final.odb)

.PHONY: partition-antenna-abstract partition-antenna-handoff
partition-antenna-abstract: $(ANTENNA_ABSTRACT)
partition-antenna-handoff: $(ANTENNA_HANDOFF_LEF)

# ANTENNA STEP TRIAL
# The ECO's antenna step on a copy of release 1.1's routed top, then the
# flow's final stage and stream-out of its result in the same folder.
ANTENNA_TRIAL ?= build/eco/antenna-trial
ANTENNA_TRIAL_SOURCE ?= build/irc_top/6_final.odb
ANTENNA_THREADS ?= 4
ANTENNA_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=irc_top NUM_CORES=$(ANTENNA_THREADS) RUN_DIR=$(ANTENNA_TRIAL)

.PHONY: antenna-trial antenna-trial-gds
antenna-trial: $(ANTENNA_ABSTRACT) eco/antenna.tcl
	mkdir -p $(ANTENNA_TRIAL)/logs
	cp $(ANTENNA_TRIAL_SOURCE) $(ANTENNA_TRIAL)/7_0_release.odb
	$(ANTENNA_FLOW) query SCRIPT=eco/antenna.tcl ANTENNA_ECO_INPUT=7_0_release ANTENNA_ECO_OUTPUT=7_1_antenna \
	  PARTITION_ANTENNA_LEF=$(ANTENNA_ABSTRACT) > $(ANTENNA_TRIAL)/logs/7_1_antenna.log 2>&1 \
	  || (tail -n 20 $(ANTENNA_TRIAL)/logs/7_1_antenna.log; false)
	grep -E "^(nets to|round|antenna violations|partition pins over|cells added|nets routed again|antenna step time)" \
	  $(ANTENNA_TRIAL)/logs/7_1_antenna.log

antenna-trial-gds:
	$(ANTENNA_FLOW) FINAL_ECO_STAGE=7_1_antenna gds

# STRICTER ANTENNA READING
# The kit's antenna deck with a diode or driver counted only on the levels
# where it is already joined to the gate, run on STRICT_GDS, whose top cell
# is STRICT_TOP, into STRICT_OUT. The deck is written from the installed
# kit's at run time, and each of its edits must apply to exactly one line.
# The listing gives one line a gate shape: its cell and first corner, the
# first rule over, the final cumulative ratio and the layer that adds most
# to it. The check fails on any gate shape at STRICT_LIMIT or over, on an
# item that it cannot read, and when KLayout fails or writes no report.
# strict-antenna-band and strict-antenna-top read each level's own final
# GDS; strict-antenna-bad must fail on a GDS with one inverter whose diode
# only Metal3 joins, flagging its two gate shapes and no other.
STRICT_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_TOP ?= irc_top
STRICT_DIR ?= build/checks/strict_antenna

.PHONY: strict-antenna-band strict-antenna-top strict-antenna-bad
strict-antenna-band:
	$(MAKE) --no-print-directory strict-antenna STRICT_GDS=build/irc_band/6_final.gds STRICT_TOP=irc_band \
	  STRICT_OUT=$(STRICT_DIR)/irc_band
strict-antenna-top:
	$(MAKE) --no-print-directory strict-antenna STRICT_GDS=build/irc_top/6_final.gds STRICT_TOP=irc_top \
	  STRICT_OUT=$(STRICT_DIR)/irc_top
STRICT_THREADS ?= 4
STRICT_LIMIT ?= 200

STRICT_BAD = $(STRICT_DIR)/bad
strict-antenna-bad: scripts/strict_antenna_case.py
	rm -rf $(STRICT_BAD)
	mkdir -p $(STRICT_BAD)
	$(PYTHON_EXE) scripts/strict_antenna_case.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(STRICT_BAD)/case.gds
	! $(MAKE) --no-print-directory strict-antenna STRICT_GDS=$(STRICT_BAD)/case.gds STRICT_TOP=strict_antenna_case \
	  STRICT_OUT=$(STRICT_BAD)/reading STRICT_THREADS=1 > $(STRICT_BAD)/check.txt 2>&1
	cat $(STRICT_BAD)/check.txt
	test "$$(grep -c '^strict_antenna_case 300\.[0-9]*,[0-9.]* .* ratio  *2[0-9][0-9]\.' $(STRICT_BAD)/reading/gates.txt)" = 2
	test "$$(grep -c '^strict_antenna_case ' $(STRICT_BAD)/reading/gates.txt)" = 2
	grep -q '^FAIL gate shapes over $(STRICT_LIMIT): 2$$' $(STRICT_BAD)/check.txt
	@echo "stricter antenna reading failed on the inverter whose diode only Metal3 joins, and flagged no other gate"

.PHONY: strict-antenna
strict-antenna:
	test -n "$(STRICT_GDS)" -a -n "$(STRICT_OUT)" || { echo "strict-antenna needs STRICT_GDS and STRICT_OUT"; false; }
	test -f $(STRICT_GDS)
	mkdir -p $(STRICT_OUT)
	sed -e "s|^ *script_dir = .*|script_dir = '$(STRICT_DECK_DIR)'|" \
	  -e 's/{ var => eval/{ "d" => diode, var => eval/' \
	  -e 's/area(#{var}) \/ area/area(d) > 0.16 ? 0 : area(#{var}) \/ area/' \
	  -e "s/put('has_diode', area(d) > 0.16 ? 1 : 0)/put('has_diode', 0)/" \
	  $(STRICT_DECK_DIR)/antenna.drc > $(STRICT_OUT)/strict.drc
	test "$$(grep -c "^script_dir = '$(STRICT_DECK_DIR)'$$" $(STRICT_OUT)/strict.drc)" = 1
	test "$$(grep -c '{ "d" => diode, var => eval' $(STRICT_OUT)/strict.drc)" = 1
	test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var}) / area' $(STRICT_OUT)/strict.drc)" = 1
	test "$$(grep -c "put('has_diode', 0)" $(STRICT_OUT)/strict.drc)" = 1
	test "$$(diff $(STRICT_DECK_DIR)/antenna.drc $(STRICT_OUT)/strict.drc | grep -c '^>')" = 4
	rm -f $(STRICT_OUT)/antenna.lyrdb $(STRICT_OUT)/gates.txt
	start=$$(date +%s); \
	klayout -b -r $(STRICT_OUT)/strict.drc -rd input=$(abspath $(STRICT_GDS)) -rd topcell=$(STRICT_TOP) \
	  -rd report=$(abspath $(STRICT_OUT))/antenna.lyrdb -rd threads=$(STRICT_THREADS) > $(STRICT_OUT)/strict.log 2>&1 \
	  || { tail -n 20 $(STRICT_OUT)/strict.log; exit 1; }; \
	echo "stricter antenna reading of $(STRICT_GDS): $$(( $$(date +%s) - start )) s" | tee $(STRICT_OUT)/time.txt
	grep -q "<categories>" $(STRICT_OUT)/antenna.lyrdb
	awk -v limit=$(STRICT_LIMIT) ' \
	  /<item>/ { rule = ""; cell = ""; gate = ""; delete values } \
	  /<category>/ { gsub(/.*<category>.?|.?<\/category>.*/, ""); rule = $$0 } \
	  /<cell>/ { gsub(/.*<cell>|<\/cell>.*/, ""); cell = $$0 } \
	  /polygon: / { sub(/.*polygon: \(/, ""); sub(/;.*/, ""); gate = $$0 } \
	  /\[#[a-z0-9_]+\] float: / { name = $$0; sub(/.*\[#/, "", name); sub(/\].*/, "", name); values[name] = $$NF } \
	  /<\/item>/ { if (rule == "" || cell == "" || gate == "") { print "unread item: rule " rule ", cell " cell ", gate " gate; bad++ } \
	    key = cell " " gate; \
	    if (!(key in first)) { first[key] = rule; order[++count] = key } \
	    for (name in values) { \
	      if ((name ~ /^sum_m1_/ || name == "m1_ratio") && values[name] + 0 > total[key] + 0) total[key] = values[name]; \
	      if (name ~ /^(m[1-5]|tm[12])_ratio$$/ && values[name] + 0 > layer_ratio[key] + 0) { layer_ratio[key] = values[name]; layer[key] = name } } } \
	  END { over = 0; \
	    for (i = 1; i <= count; i++) { key = order[i]; \
	      if (total[key] + 0 >= limit) over++; \
	      printf "%-40s %-16s ratio %8.2f  largest %-9s %8.2f\n", key, first[key], total[key], layer[key], layer_ratio[key] } \
	    printf "%s gate shapes over %d: %d\n", (over || bad ? "FAIL" : "PASS"), limit, over; \
	    exit (over || bad) ? 1 : 0 }' \
	  $(STRICT_OUT)/antenna.lyrdb > $(STRICT_OUT)/gates.txt; status=$$?; cat $(STRICT_OUT)/gates.txt; exit $$status
