# RELEASE 1.2 OWN CHECKS
# The project's own checks on the ECO top, which is timed, simulated and
# handed off with release 1.1's partition. Every input can be named
# elsewhere, as in ECO_TOP_DB=build/irc_top ECO_TOP_SIGNOFF=build/signoff/irc_top
# to run the targets on release 1.1's top.
ECO_DESIGN ?= eco/design.json
ECO_RTL ?= build/eco/src/rtl
ECO_MODEL ?= build/eco/src/model
ECO_TOP_DB ?= build/irc_top_eco
ECO_TOP_SIGNOFF ?= build/signoff/irc_top_eco
ECO_BAND_DB ?= build/irc_band
ECO_BAND_SIGNOFF ?= build/signoff/irc_band
ECO_TOP_NETLIST = $(ECO_TOP_SIGNOFF)/layout/final.v
ECO_BAND_NETLIST = $(ECO_BAND_SIGNOFF)/layout/final.v
ECO_CHECKS ?= build/eco/checks

# The patched copy is made first. Cleared, as in ECO_SOURCE_TARGET=, when
# ECO_DESIGN, ECO_RTL and ECO_MODEL name sources that exist already.
ECO_SOURCE_TARGET ?= eco-source

# LEVEL GEOMETRY
# Utilization stays open (pending row levels_utilization_top), so that item
# may fail and every other item must pass.
.PHONY: check-levels-top-eco
check-levels-top-eco:
	mkdir -p $(ECO_CHECKS)/levels
	rm -f $(ECO_CHECKS)/levels/irc_top_facts.txt $(ECO_CHECKS)/levels/irc_top.txt
	$(FLOW) LEVEL=irc_top query SCRIPT=scripts/check_levels.tcl NUM_CORES=2 RUN_DIR=$(ECO_TOP_DB) \
	  LEVELS_STAGE=6_final LEVELS_FACTS=$(ECO_CHECKS)/levels/irc_top_facts.txt
	grep -qx "database $(ECO_TOP_DB)/6_final.odb" $(ECO_CHECKS)/levels/irc_top_facts.txt
	-python3 scripts/check_levels.py $(ECO_CHECKS)/levels/irc_top_facts.txt scripts/check_levels_targets.txt \
	  --stage 6_final > $(ECO_CHECKS)/levels/irc_top.txt
	cat $(ECO_CHECKS)/levels/irc_top.txt
	grep -q "^check_levels: [0-9]* passed, [0-9]* failed" $(ECO_CHECKS)/levels/irc_top.txt
	! grep "^FAIL" $(ECO_CHECKS)/levels/irc_top.txt | grep -v "^FAIL irc_top/utilization:"
	@echo "ECO top: every level item passes but utilization, which is open:"
	@grep "^[A-Z]* irc_top/utilization:" $(ECO_CHECKS)/levels/irc_top.txt

# TOPMETAL2 SPACING
.PHONY: check-topmetal2-eco
check-topmetal2-eco:
	mkdir -p $(ECO_CHECKS)
	$(PYTHON_EXE) scripts/check_topmetal2.py $(ECO_TOP_DB)/6_final.gds > $(ECO_CHECKS)/topmetal2.txt \
	  || (cat $(ECO_CHECKS)/topmetal2.txt; false)
	cat $(ECO_CHECKS)/topmetal2.txt

# SCAN SHIFT
# The chains and their lengths are traced from the netlist, so a flop that
# the ECO stitches in is shifted through with its chain.
ECO_SCAN ?= build/scan/eco
.PHONY: scan-shift-top-eco scan-shift-bad-eco
scan-shift-top-eco:
	python3 scripts/scan_shift.py --level irc_top --partition $(ECO_BAND_NETLIST) --out $(ECO_SCAN)/top $(ECO_TOP_NETLIST)

# Each fault of the list, put into a copy of the ECO top's netlist, must be
# caught with its own message.
scan-shift-bad-eco: scan-shift-top-eco
	while read fault expected; do \
	  python3 scripts/scan_shift_fault.py $$fault $(ECO_SCAN)/top/chains.json $(ECO_TOP_NETLIST) \
	    $(ECO_SCAN)/bad_$$fault/irc_top.v || exit 1; \
	  ! python3 scripts/scan_shift.py --level irc_top --partition $(ECO_BAND_NETLIST) --out $(ECO_SCAN)/bad_$$fault \
	    $(ECO_SCAN)/bad_$$fault/irc_top.v > $(ECO_SCAN)/bad_$$fault.txt || { echo "not caught: $$fault"; exit 1; }; \
	  grep -qF "$$expected" $(ECO_SCAN)/bad_$$fault.txt || { echo "caught otherwise: $$fault"; exit 1; }; \
	done < tests/scan_shift/faults.txt
	@echo "scan_shift caught every fault of tests/scan_shift/faults.txt in the ECO top"

# FLAT TIMING
ECO_FLAT = $(ECO_CHECKS)/flat
eco_flat_inputs = --corner $(1) --top-netlist $(ECO_TOP_NETLIST) --band-netlist $(ECO_BAND_NETLIST) \
  --top-spef $(ECO_TOP_SIGNOFF)/parasitics/$(FLAT_SPEF_$(1)) --band-spef $(ECO_BAND_SIGNOFF)/parasitics/$(FLAT_SPEF_$(1))

.PHONY: flat-timing-eco flat-timing-fast-eco flat-timing-bad-eco
flat-timing-eco:
	python3 scripts/flat_timing.py $(call eco_flat_inputs,slow) --out $(ECO_FLAT)/slow
flat-timing-fast-eco:
	python3 scripts/flat_timing.py $(call eco_flat_inputs,fast) --out $(ECO_FLAT)/fast

# Every clock cut to 2 ns must fail setup in both modes.
flat-timing-bad-eco:
	mkdir -p $(ECO_FLAT)/bad
	sed -e 's/set period [0-9][0-9.]*/set period 2.0/' -e 's/-period [0-9][0-9.]*/-period 2.0/' \
	  constraints/irc_top/clocks.sdc > $(ECO_FLAT)/bad/clocks.sdc
	! cmp -s constraints/irc_top/clocks.sdc $(ECO_FLAT)/bad/clocks.sdc
	! python3 scripts/flat_timing.py $(call eco_flat_inputs,slow) --out $(ECO_FLAT)/bad \
	  --sdc $(ECO_FLAT)/bad/clocks.sdc constraints/irc_top/ports.sdc constraints/irc_top/crossings.sdc \
	  > $(ECO_FLAT)/bad.txt
	grep -q "^FAIL flat timing func .* setup: worst slack" $(ECO_FLAT)/bad.txt
	grep -q "^FAIL flat timing shift .* setup: worst slack" $(ECO_FLAT)/bad.txt
	@echo "flat_timing failed on the ECO top with clocks of 2 ns"

# FOUR-STATE RESET
# The top's runs only, since the partition's RTL and netlists are release
# 1.1's. The synthesized top is the ECO's files.synth. In the routed top
# each scan_out is driven by the last flop of its chain, and some chains end
# on holding registers of the register crossing, which have no reset
# (design review, DR-8). There scan_out is counted and not judged.
ECO_XPROP = python3 scripts/reset_xprop.py --design $(ECO_DESIGN)
ECO_XPROP_SYNTH = --netlist $(ECO_BAND_DB)/1_synth.v --top-netlist $(ECO_TOP_DB)/1_synth.v
ECO_XPROP_ROUTED = --netlist $(ECO_BAND_NETLIST) --top-netlist $(ECO_TOP_NETLIST) --data-outputs scan_out

.PHONY: reset-xprop-eco reset-xprop-bad-eco
reset-xprop-eco: $(ECO_SOURCE_TARGET)
	$(ECO_XPROP) --runs top_rtl top_gate $(ECO_XPROP_SYNTH) --out $(ECO_CHECKS)/reset_xprop
	$(ECO_XPROP) --runs top_gate $(ECO_XPROP_ROUTED) --out $(ECO_CHECKS)/reset_xprop_routed

# One control register of the patched bridge, one of the partition's netlist
# and the new flop of both top netlists lose their resets, so every bad run
# must fail.
ECO_XPROP_BAD_REGISTER ?= u_reg_bridge.sweep_done
reset-xprop-bad-eco: $(ECO_SOURCE_TARGET)
	mkdir -p $(ECO_CHECKS)
	! $(ECO_XPROP) --bad --runs top_rtl band_gate top_gate $(ECO_XPROP_SYNTH) --bad-top $(ECO_XPROP_BAD_REGISTER) \
	  --out $(ECO_CHECKS)/reset_xprop_bad > $(ECO_CHECKS)/reset_xprop_bad.txt
	! $(ECO_XPROP) --bad --runs top_gate $(ECO_XPROP_ROUTED) --bad-top $(ECO_XPROP_BAD_REGISTER) \
	  --out $(ECO_CHECKS)/reset_xprop_bad_routed > $(ECO_CHECKS)/reset_xprop_bad_routed.txt
	cat $(ECO_CHECKS)/reset_xprop_bad.txt $(ECO_CHECKS)/reset_xprop_bad_routed.txt
	grep -q "^FAIL top_rtl_bad reg_rdata:" $(ECO_CHECKS)/reset_xprop_bad.txt
	grep -q "^FAIL band_gate_bad cfg_ack:" $(ECO_CHECKS)/reset_xprop_bad.txt
	grep -q "^FAIL top_gate_bad reg_rdata:" $(ECO_CHECKS)/reset_xprop_bad.txt
	grep -q "^FAIL top_gate_bad reg_rdata:" $(ECO_CHECKS)/reset_xprop_bad_routed.txt
	@echo "reset_xprop failed on every copy that lost a reset"

# LOOP LATENCY
# The change leaves the loop alone, so the patched RTL must measure release
# 1.1's 11 cycles exactly.
ECO_LOOP_LATENCY = 11
.PHONY: loop-latency-eco loop-latency-bad-eco
loop-latency-eco: $(ECO_SOURCE_TARGET)
	mkdir -p $(ECO_CHECKS)/loop_latency
	python3 scripts/loop_latency.py --design $(ECO_DESIGN) --out $(ECO_CHECKS)/loop_latency \
	  > $(ECO_CHECKS)/loop_latency.txt || (cat $(ECO_CHECKS)/loop_latency.txt; false)
	cat $(ECO_CHECKS)/loop_latency.txt
	grep -qx "loop_latency_max $(ECO_LOOP_LATENCY)" $(ECO_CHECKS)/loop_latency.txt

loop-latency-bad-eco: $(ECO_SOURCE_TARGET)
	mkdir -p $(ECO_CHECKS)/loop_latency_bad
	! python3 scripts/loop_latency.py --design $(ECO_DESIGN) --limit 10 --out $(ECO_CHECKS)/loop_latency_bad \
	  > $(ECO_CHECKS)/loop_latency_bad.txt
	grep -q "^FAIL loop latency .* above the limit of 10" $(ECO_CHECKS)/loop_latency_bad.txt
	@echo "loop_latency failed on the patched RTL with a limit of 10 cycles"

# SKY130 REFERENCE
# Both levels are synthesized from the patched RTL into a folder of their
# own. flow/sky130/synth.mk decides what is out of date.
ECO_SKY130 ?= build/eco/sky130
ECO_SKY130_SYNTH = $(MAKE) --no-print-directory -f flow/sky130/synth.mk SKY130_RTL=$(ECO_RTL) \
  SKY130_BUILD=$(ECO_SKY130) NUM_CORES=3
.PHONY: synth-sky130-eco
synth-sky130-eco: $(ECO_SOURCE_TARGET)
	$(ECO_SKY130_SYNTH) LEVEL=irc_band synth timing
	$(ECO_SKY130_SYNTH) LEVEL=irc_top synth timing

# SUSTAINED WORKLOAD
# mk/workload.mk runs in a folder of its own, with the sky130 reference of
# the patched RTL, the ECO top's routed netlist and the case of the patched
# model. The case is written here first, so that the workload's own rule,
# which runs release 1.1's model, finds it up to date.
ECO_WORKLOAD ?= build/workload/eco
ECO_WORKLOAD_CASE = $(ECO_WORKLOAD)/long/tests/cases/sustained/bench.hex
ECO_WORKLOAD_CASE_SOURCES = scripts/workload_case.py $(ECO_MODEL)/gen_cases.py $(ECO_MODEL)/irc_model.py
ECO_WORKLOAD_MAKE = $(MAKE) --no-print-directory WORKLOAD=$(ECO_WORKLOAD) \
  WORKLOAD_SKY130_NETLISTS="$(ECO_SKY130)/irc_band/1_synth.v $(ECO_SKY130)/irc_top/1_synth.v" \
  WORKLOAD_TOP_NETLIST=$(ECO_TOP_DB)/6_final.v WORKLOAD_BAND_NETLIST=$(ECO_BAND_DB)/6_final.v \
  WORKLOAD_CASE_SOURCES="$(ECO_WORKLOAD_CASE_SOURCES)"

.PHONY: workload-case-eco workload-compare-eco workload-compare-bad-eco
workload-case-eco: $(ECO_SOURCE_TARGET)
	$(MAKE) --no-print-directory $(ECO_WORKLOAD_CASE)

# The workload's make reads this file again with WORKLOAD set to the ECO's
# folder, and there its own rule stands for the case.
ifneq ($(WORKLOAD),$(ECO_WORKLOAD))
$(ECO_WORKLOAD_CASE): $(ECO_WORKLOAD_CASE_SOURCES)
	python3 -B scripts/workload_case.py --model $(ECO_MODEL) --out $(ECO_WORKLOAD)/long \
	  --cycles $(WORKLOAD_CYCLES) --seg-len $(WORKLOAD_SEG_LEN)
endif

workload-compare-eco: synth-sky130-eco workload-case-eco
	$(ECO_WORKLOAD_MAKE) workload-compare
workload-compare-bad-eco: synth-sky130-eco workload-case-eco
	$(ECO_WORKLOAD_MAKE) workload-compare-bad

# HAND-OFF VIEWS
# mk/handoff.mk writes and checks both levels' views in a folder of its
# own, the top's from the ECO database and its sign-off run.
ECO_HANDOFF ?= build/handoff/eco
ECO_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF=$(ECO_HANDOFF) \
  HANDOFF_TOP_DB=$(ECO_TOP_DB) HANDOFF_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) \
  HANDOFF_BAND_DB=$(ECO_BAND_DB) HANDOFF_BAND_SIGNOFF=$(ECO_BAND_SIGNOFF)

# The partition's views are release 1.1's, but for its LEF, which carries
# the pins' antenna values in the views that the ECO top's sign-off read
# and in the hand-off (mk/antenna.mk).
ECO_PARTITION_VIEWS = build/eco/partition-views
ECO_HANDOFF_MAKE += HANDOFF_PARTITION_VIEWS=$(ECO_PARTITION_VIEWS)
ECO_HANDOFF_LEF = $(ECO_HANDOFF)/irc_band/irc_band.lef

.PHONY: handoff-eco handoff-bad-eco eco-partition-views
eco-partition-views: $(ANTENNA_ABSTRACT)
	rm -rf $(ECO_PARTITION_VIEWS) && mkdir -p $(ECO_PARTITION_VIEWS)
	cp $(ECO_BAND_DB)/abstract/irc_band_slow.lib $(ECO_BAND_DB)/abstract/irc_band_typ.lib \
	  $(ECO_BAND_DB)/abstract/irc_band_fast.lib $(ECO_PARTITION_VIEWS)/
	cp $(ANTENNA_ABSTRACT) $(ECO_PARTITION_VIEWS)/irc_band.lef

handoff-eco: eco-partition-views
	$(ECO_HANDOFF_MAKE) $(ECO_HANDOFF_LEF)
	if ! grep -q ANTENNAGATEAREA $(ECO_HANDOFF_LEF); then \
	  $(MAKE) --no-print-directory partition-antenna-handoff ANTENNA_HANDOFF_SOURCE=$(ECO_HANDOFF_LEF) \
	    ANTENNA_HANDOFF_LEF=$(ECO_HANDOFF)/irc_band/antenna/irc_band.lef && \
	  cp $(ECO_HANDOFF)/irc_band/antenna/irc_band.lef $(ECO_HANDOFF_LEF); \
	fi
	grep -q ANTENNAGATEAREA $(ECO_HANDOFF_LEF)
	$(ECO_HANDOFF_MAKE) handoff
handoff-bad-eco: eco-partition-views
	$(ECO_HANDOFF_MAKE) handoff-bad

# ALL OWN CHECKS
# Each step prints PASS or FAIL with its time in seconds, and the last line
# counts them.
ECO_CHECK_STEPS = check-levels-top-eco check-topmetal2-eco scan-shift-top-eco scan-shift-bad-eco \
  flat-timing-eco flat-timing-fast-eco flat-timing-bad-eco reset-xprop-eco reset-xprop-bad-eco \
  loop-latency-eco loop-latency-bad-eco workload-compare-eco workload-compare-bad-eco handoff-eco handoff-bad-eco

.PHONY: eco-checks
eco-checks:
	@mkdir -p $(ECO_CHECKS)/steps; passed=0; failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
	  echo "eco-checks: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(ECO_CHECKS)/steps/$$step.log 2>&1; then \
	    echo "PASS $$step ($$(($$(date +%s) - start)) s)"; passed=$$((passed+1)); \
	  else \
	    echo "FAIL $$step ($$(($$(date +%s) - start)) s)"; tail -n 5 $(ECO_CHECKS)/steps/$$step.log; failed=$$((failed+1)); \
	  fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
