.PHONY: all
all: place-band

# FLOW
# Each level is built by flow/flow.mk, partition first. The top reads the
# partition's views from its latest database.
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk

# The top reads the partition's views of the routed database. CI, which
# stops at placement, takes them from the placed one and marks them as
# estimates.
ABSTRACT_STAGE ?= 6_final
export ABSTRACT_STAGE

.PHONY: synth-band floorplan-band place-band route-estimate-band picture-band abstract-band route-band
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
route-band:
	$(FLOW) LEVEL=irc_band gds

.PHONY: synth-top floorplan-top place-top route-estimate-top picture-top route-top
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
route-top: place-top
	$(FLOW) LEVEL=irc_top gds

# FLOORPLAN CHECKS
# Each level is read at its placed database, or at an earlier stage as in
# CHECK_STAGE=2_5_pdn, where placement and scan chains are not judged yet.
# CHECK_DB is expanded in flow/flow.mk, which knows the level's RUN_DIR.
CHECK_STAGE ?= 3_3_place
.PHONY: check-floorplan-band check-floorplan-top check-place-band
check-floorplan-band:
	$(FLOW) LEVEL=irc_band check-floorplan 'CHECK_DB=$$(RUN_DIR)/$(CHECK_STAGE).odb'
check-floorplan-top: synth-top
	$(FLOW) LEVEL=irc_top check-floorplan 'CHECK_DB=$$(RUN_DIR)/$(CHECK_STAGE).odb'
check-place-band:
	$(FLOW) LEVEL=irc_band check-place

# CI reads the top at its floorplan stage, since placing it would cost
# several minutes. Its own cells fill less than the starting utilization,
# an open item (pending row levels_utilization_top), so that item may fail
# here and every other item must pass.
FLOORPLAN_TOP = build/checks/floorplan_top.txt
.PHONY: ci-floorplan-top
ci-floorplan-top:
	mkdir -p build/checks
	-$(MAKE) --no-print-directory check-floorplan-top CHECK_STAGE=2_5_pdn > $(FLOORPLAN_TOP) 2>&1
	cat $(FLOORPLAN_TOP)
	grep -q "^[0-9]* passed, [0-9]* failed" $(FLOORPLAN_TOP)
	! grep "^FAIL" $(FLOORPLAN_TOP) | grep -v "^FAIL utilization:"
	@echo "top floorplan: every item passes but utilization, which is open:"
	@grep "^[A-Z]* utilization:" $(FLOORPLAN_TOP)

# The check must fail on a database that breaks every target. Its bank
# memories pass or fail by the orientations of their memory type
# (expected_orientations.txt). A copy taken as a floorplan stage must still
# fail on the macros and leave placement and chains unjudged.
FLOORPLAN_BAD = tests/cases/floorplan_bad
FLOORPLAN_BAD_OUT = build/checks/floorplan_bad
FLOORPLAN_BAD_TARGETS = flow/irc_band/floorplan_targets.txt
.PHONY: check-floorplan-bad
check-floorplan-bad:
	mkdir -p $(FLOORPLAN_BAD_OUT)
	! python3 scripts/check_floorplan.py $(FLOORPLAN_BAD)/facts.txt $(FLOORPLAN_BAD_TARGETS) \
	  > $(FLOORPLAN_BAD_OUT)/placed.txt
	while read item; do \
	  grep -qF "FAIL $$item:" $(FLOORPLAN_BAD_OUT)/placed.txt || { echo "not caught: $$item"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected_failures.txt
	test -s $(FLOORPLAN_BAD)/expected_orientations.txt
	while read verdict item; do \
	  grep -qF "$$verdict $$item:" $(FLOORPLAN_BAD_OUT)/placed.txt || { echo "$$item not $$verdict"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected_orientations.txt
	sed 's/^stage .*/stage 2_5_pdn/' $(FLOORPLAN_BAD)/facts.txt > $(FLOORPLAN_BAD_OUT)/facts-2_5_pdn.txt
	! python3 scripts/check_floorplan.py $(FLOORPLAN_BAD_OUT)/facts-2_5_pdn.txt $(FLOORPLAN_BAD_TARGETS) \
	  > $(FLOORPLAN_BAD_OUT)/floorplan.txt
	grep -q "^check_floorplan: stage 2_5_pdn" $(FLOORPLAN_BAD_OUT)/floorplan.txt
	grep -qF "FAIL macro/u_bank.u_ram_a.u_macro/orientation:" $(FLOORPLAN_BAD_OUT)/floorplan.txt
	grep -q "^NOT JUDGED placement:" $(FLOORPLAN_BAD_OUT)/floorplan.txt
	grep -q "^NOT JUDGED scan:" $(FLOORPLAN_BAD_OUT)/floorplan.txt
	@echo "check_floorplan caught every fault of $(FLOORPLAN_BAD)"

# CLEAN
.PHONY: clean-band clean-top
clean-band:
	rm -rf build/irc_band
clean-top:
	rm -rf build/irc_top

# VERIFICATION
# Sign-off's runs take as many cores as the flow's stages.
NUM_CORES ?= 8
SIGNOFF_OUT = build/signoff_runs

.PHONY: cases check-cases model-test bench mutants coverage early-band early-top
cases:
	python3 model/gen_cases.py

# The committed cases must equal what the model writes now.
check-cases:
	rm -rf build/cases_check && mkdir -p build/cases_check
	cp -r model build/cases_check/
	cd build/cases_check && mkdir -p tests && python3 model/gen_cases.py > gen.log
	diff -r -x floorplan_bad tests/cases build/cases_check/tests/cases
	@echo "committed cases equal the model's"

model-test:
	python3 model/test_model.py

bench:
	signoff run signoff/irc_top.toml --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/irc_top.toml --only mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run signoff/irc_top.toml --only coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/coverage
	signoff run signoff/irc_band.toml --only coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/coverage-band

early-band: place-band
	$(FLOW) LEVEL=irc_band check-place
	signoff run signoff/irc_band.toml --early build/irc_band/3_3_place.odb -j $(NUM_CORES)

early-top: synth-top
	signoff run signoff/irc_top.toml --early build/irc_top/1_synth.v -j $(NUM_CORES)

# CI
# Each step prints PASS or FAIL with its time in seconds, and the last line
# counts them. The spare check's bad input reads the placed partition.
CI_STEPS = model-test check-cases bench coverage mutants loop-latency loop-latency-bad sweep-done sweep-done-bad early-band \
  check-spares-cases ci-check-spares-bad check-floorplan-band check-floorplan-bad early-top ci-floorplan-top \
  reset-xprop reset-xprop-bad reg-crossing reg-crossing-bad check-levels-bad check-topmetal2-bad strict-antenna-bad

.PHONY: ci-check-spares-bad
ci-check-spares-bad:
	$(MAKE) --no-print-directory check-spares-bad SPARES_STAGE=3_3_place

.PHONY: ci
ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step ABSTRACT_STAGE=3_3_place > build/ci/$$step.log 2>&1; then \
	    echo "PASS $$step ($$(($$(date +%s) - start)) s)"; passed=$$((passed+1)); \
	  else \
	    echo "FAIL $$step ($$(($$(date +%s) - start)) s)"; tail -n 30 build/ci/$$step.log; failed=$$((failed+1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LOOP LATENCY
.PHONY: loop-latency loop-latency-bad
loop-latency:
	python3 scripts/loop_latency.py

# A limit of 10 cycles is below the measured worst case, so the check must fail.
loop-latency-bad:
	mkdir -p build/loop_latency
	! python3 scripts/loop_latency.py --limit 10 > build/loop_latency/bad.txt
	grep -q "^FAIL loop latency .* above the limit of 10" build/loop_latency/bad.txt
	@echo "loop_latency failed on a limit of 10 cycles"

# SWEEP_DONE PRIORITY
# The register bridge alone, with the set of SWEEP_DONE and a clearing STATUS
# write placed in the same cycle.
SWEEP_DONE_SOURCES = tests/sweep_done/sweep_done_tb.sv rtl/ihp/irc_sync.v rtl/ihp/irc_clock_gate.v tb/ihp_sim_cells.v

.PHONY: sweep-done sweep-done-bad
sweep-done:
	mkdir -p build/sweep_done
	iverilog -g2012 -s sweep_done_tb -o build/sweep_done/good.vvp $(SWEEP_DONE_SOURCES) rtl/core/irc_reg_bridge.v
	vvp -n build/sweep_done/good.vvp > build/sweep_done/good.txt
	cat build/sweep_done/good.txt
	grep -q "^PASS sweep_done: 8 checks" build/sweep_done/good.txt

# A copy of the bridge in which the clear wins must fail both same-cycle
# checks and pass the other six.
sweep-done-bad:
	mkdir -p build/sweep_done
	python3 tests/sweep_done/clear_wins.py rtl/core/irc_reg_bridge.v build/sweep_done/irc_reg_bridge.v
	iverilog -g2012 -s sweep_done_tb -o build/sweep_done/bad.vvp $(SWEEP_DONE_SOURCES) build/sweep_done/irc_reg_bridge.v
	vvp -n build/sweep_done/bad.vvp > build/sweep_done/bad.txt
	cat build/sweep_done/bad.txt
	test $$(grep -c "^FAIL set and clear in the same cycle" build/sweep_done/bad.txt) -eq 2
	grep -q "^FAIL sweep_done: 2 of 8 checks failed" build/sweep_done/bad.txt
	@echo "sweep_done failed on the bridge in which the clear wins"

# TIMED RESET OF THE REGISTER CROSSING
# The crossing's units are synthesized alone to IHP cells and simulated with
# a setup and hold window at every flop and clock gate, with rst_n stepped
# through the windows of the reg_clk edges of two transfers.
REG_CROSSING_THREADS ?= 4
.PHONY: reg-crossing reg-crossing-bad
reg-crossing:
	python3 scripts/reg_crossing.py --threads $(REG_CROSSING_THREADS)

# The port before the mend (acknowledge synchronizer also cleared by the clk
# reset) and the bridge without its hold-off after reset must both fail.
reg-crossing-bad:
	python3 scripts/reg_crossing.py --bad --threads $(REG_CROSSING_THREADS)

# FOUR-STATE RESET
.PHONY: reset-xprop reset-xprop-bad
reset-xprop: synth-band synth-top
	python3 scripts/reset_xprop.py

# One control register in each copy loses its reset, so both runs must fail.
reset-xprop-bad: synth-band
	mkdir -p build/checks
	! python3 scripts/reset_xprop.py --bad > build/checks/reset_xprop_bad.txt
	grep -q "^FAIL top_rtl_bad reg_rdata:" build/checks/reset_xprop_bad.txt
	grep -q "^FAIL band_gate_bad cfg_ack:" build/checks/reset_xprop_bad.txt
	@echo "reset_xprop failed on both copies without a reset"

# The routed netlists, spare flops and scan chains included. Their chains
# end on the crossing's holding registers, which have no reset, so
# scan_out is counted and not judged.
XPROP_ROUTED = --netlist $(BAND_NETLIST) --top-netlist $(TOP_NETLIST) --data-outputs scan_out
.PHONY: reset-xprop-routed reset-xprop-routed-bad
reset-xprop-routed:
	python3 scripts/reset_xprop.py --runs band_gate top_gate $(XPROP_ROUTED) --out build/checks/reset_xprop_routed

# The bridge's SWEEP_DONE flop of the routed top loses its reset.
reset-xprop-routed-bad:
	mkdir -p build/checks
	! python3 scripts/reset_xprop.py --bad --runs top_gate $(XPROP_ROUTED) --bad-top u_reg_bridge.sweep_done \
	  --out build/checks/reset_xprop_routed_bad > build/checks/reset_xprop_routed_bad.txt
	grep -q "^FAIL top_gate_bad reg_rdata:" build/checks/reset_xprop_routed_bad.txt
	@echo "reset_xprop failed on the routed top without the flop's reset"

# LEVEL CHECKS
# Each level's final database is read. An earlier stage is read only when
# asked for, as in LEVELS_STAGE=3_3_place.
LEVELS_STAGE ?= 6_final
.PHONY: check-levels-band check-levels-top check-levels-bad
check-levels-band check-levels-top: check-levels-%:
	mkdir -p build/checks/levels
	rm -f build/checks/levels/irc_$*_facts.txt
	$(FLOW) LEVEL=irc_$* query SCRIPT=scripts/check_levels.tcl NUM_CORES=2 \
	  LEVELS_STAGE=$(LEVELS_STAGE) LEVELS_FACTS=build/checks/levels/irc_$*_facts.txt
	python3 scripts/check_levels.py build/checks/levels/irc_$*_facts.txt \
	  scripts/check_levels_targets.txt --stage $(LEVELS_STAGE)

# The check must fail on facts that break every target.
check-levels-bad:
	mkdir -p build/checks
	! python3 scripts/check_levels.py tests/check_levels/bad_facts.txt \
	  scripts/check_levels_targets.txt > build/checks/check_levels_bad.txt
	while read item; do \
	  grep -qF "FAIL $$item:" build/checks/check_levels_bad.txt || { echo "not caught: $$item"; exit 1; }; \
	done < tests/check_levels/expected_failures.txt
	@echo "check_levels caught every fault of tests/check_levels/bad_facts.txt"

# TOPMETAL2 SPACING
PYTHON_EXE ?= python3
TOPMETAL2_GDS ?= build/irc_top/6_final.gds
.PHONY: check-topmetal2 check-topmetal2-bad
check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(TOPMETAL2_GDS)

# Cases drawn at run time, among them two 6 um lines 3 um apart (bad) and
# 6 um apart (good). Each must give its expected verdict.
check-topmetal2-bad:
	$(PYTHON_EXE) tests/topmetal2/make_cases.py build/checks/topmetal2/cases
	while read name verdict; do \
	  if $(PYTHON_EXE) scripts/check_topmetal2.py build/checks/topmetal2/cases/$$name.gds \
	      > build/checks/topmetal2/$$name.txt; then got=pass; \
	  elif grep -q "^FAIL topmetal2/spacing:" build/checks/topmetal2/$$name.txt; then got=fail; \
	  else got=error; fi; \
	  [ $$got = $$verdict ] || { cat build/checks/topmetal2/$$name.txt; echo "case $$name: $$got, expected $$verdict"; exit 1; }; \
	done < build/checks/topmetal2/cases/expected.txt
	@echo "check_topmetal2 gave every case its expected verdict"

# SCAN SHIFT AND FLAT TIMING
# Both read the routed netlists and parasitics that sign-off writes.
BAND_SIGNOFF ?= build/signoff/irc_band
TOP_SIGNOFF ?= build/signoff/irc_top
BAND_NETLIST ?= $(BAND_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v

.PHONY: scan-shift-band scan-shift-top scan-shift-bad flat-timing flat-timing-bad
scan-shift-band:
	python3 scripts/scan_shift.py --level irc_band --out build/scan/band $(BAND_NETLIST)
scan-shift-top:
	python3 scripts/scan_shift.py --level irc_top --partition $(BAND_NETLIST) --out build/scan/top $(TOP_NETLIST)

# Each fault of the list is put into a copy of the partition's netlist and
# must be caught with its own message.
scan-shift-bad: scan-shift-band
	while read fault expected; do \
	  python3 scripts/scan_shift_fault.py $$fault build/scan/band/chains.json $(BAND_NETLIST) build/scan/bad_$$fault/irc_band.v || exit 1; \
	  ! python3 scripts/scan_shift.py --level irc_band --out build/scan/bad_$$fault build/scan/bad_$$fault/irc_band.v \
	    > build/scan/bad_$$fault.txt || { echo "not caught: $$fault"; exit 1; }; \
	  grep -qF "$$expected" build/scan/bad_$$fault.txt || { echo "caught otherwise: $$fault"; exit 1; }; \
	done < tests/scan_shift/faults.txt
	@echo "scan_shift caught every fault of tests/scan_shift/faults.txt"

# One corner per run: make flat-timing FLAT_CORNER=fast
FLAT_CORNER ?= slow
FLAT_SPEF_slow = slow_1p08V_125C.spef
FLAT_SPEF_fast = fast_1p32V_m40C.spef
FLAT_INPUTS = --corner $(FLAT_CORNER) --top-netlist $(TOP_NETLIST) --band-netlist $(BAND_NETLIST) \
  --top-spef $(TOP_SIGNOFF)/parasitics/$(FLAT_SPEF_$(FLAT_CORNER)) \
  --band-spef $(BAND_SIGNOFF)/parasitics/$(FLAT_SPEF_$(FLAT_CORNER))
flat-timing:
	python3 scripts/flat_timing.py $(FLAT_INPUTS) --out build/scan/flat_$(FLAT_CORNER)

# Every clock cut to 2 ns must fail setup in both modes.
flat-timing-bad:
	mkdir -p build/scan/flat_bad
	sed -e 's/set period [0-9][0-9.]*/set period 2.0/' -e 's/-period [0-9][0-9.]*/-period 2.0/' \
	  constraints/irc_top/clocks.sdc > build/scan/flat_bad/clocks.sdc
	! cmp -s constraints/irc_top/clocks.sdc build/scan/flat_bad/clocks.sdc
	! python3 scripts/flat_timing.py $(FLAT_INPUTS) --out build/scan/flat_bad \
	  --sdc build/scan/flat_bad/clocks.sdc constraints/irc_top/ports.sdc constraints/irc_top/crossings.sdc \
	  > build/scan/flat_bad.txt
	grep -q "^FAIL flat timing func .* setup: worst slack" build/scan/flat_bad.txt
	grep -q "^FAIL flat timing shift .* setup: worst slack" build/scan/flat_bad.txt
	@echo "flat_timing failed on clocks of 2 ns"

# SKY130 REFERENCE
SKY130 = $(MAKE) --no-print-directory -f flow/sky130/synth.mk

.PHONY: synth-sky130-band synth-sky130-top sim-sky130 sim-sky130-bad clean-sky130
synth-sky130-band:
	$(SKY130) LEVEL=irc_band synth timing
synth-sky130-top: synth-sky130-band
	$(SKY130) LEVEL=irc_top synth timing
sim-sky130: synth-sky130-top
	$(MAKE) --no-print-directory -f flow/sky130/sim.mk sim
sim-sky130-bad: synth-sky130-top
	$(MAKE) --no-print-directory -f flow/sky130/sim.mk sim-bad
clean-sky130:
	rm -rf build/sky130

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks on the routed results. Every step runs and
# prints PASS or FAIL with its time, and the last line counts them. Two
# pairs run side by side: the partition's sign-off beside the top's flow,
# then the top's sign-off beside its DRC with the kit's extra rules. Each
# pair takes about 14 threads (flow/kit.mk gives the flow 8).
SIGNOFF_BAND_CORES ?= 6
SIGNOFF_TOP_CORES ?= 10
DRC_EXTRA_CORES ?= 4
.PHONY: signoff-band signoff-top drc-extra-top signoff flat-timing-fast
signoff-band: route-band abstract-band
	signoff run signoff/irc_band.toml -j $(SIGNOFF_BAND_CORES)
signoff-top: route-top
	signoff run signoff/irc_top.toml -j $(SIGNOFF_TOP_CORES)

# The extra-rule DRC builds nothing, so that the top's flow never runs
# twice at once beside signoff-top.
drc-extra-top:
	signoff run signoff/irc_top_drc.toml --only drc -j $(DRC_EXTRA_CORES) --out build/signoff/irc_top_drc

flat-timing-fast:
	$(MAKE) --no-print-directory flat-timing FLAT_CORNER=fast

SIGNOFF_STEPS = check-levels-band check-levels-top check-topmetal2 \
  scan-shift-band scan-shift-top scan-shift-bad flat-timing margin-cones flat-timing-fast flat-timing-bad \
  reset-xprop reset-xprop-routed reset-xprop-routed-bad reg-crossing reg-crossing-bad loop-latency workload-compare workload-compare-bad \
  handoff handoff-bad check-spares-band check-spares-top check-spares-bad check-spares-bad-top \
  strict-antenna-band strict-antenna-top strict-antenna-bad

# run_step NAME [TARGETS] makes TARGETS, or NAME alone, with its log in
# build/signoff_steps/NAME.log.
signoff:
	@mkdir -p build/signoff_steps; passed=0; failed=0; \
	run_step() { \
	  name=$$1; shift; [ $$# -gt 0 ] || set -- $$name; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory "$$@" > build/signoff_steps/$$name.log 2>&1; then \
	    echo "PASS $$name ($$(($$(date +%s) - start)) s)"; \
	  else \
	    echo "FAIL $$name ($$(($$(date +%s) - start)) s)"; tail -n 5 build/signoff_steps/$$name.log; return 1; \
	  fi; \
	}; \
	count() { if [ $$1 -eq 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; }; \
	echo "signoff: route-band abstract-band"; \
	run_step route-band route-band abstract-band; count $$?; \
	for pair in "signoff-band route-top" "signoff-top drc-extra-top"; do \
	  set -- $$pair; \
	  echo "signoff: $$1 beside $$2"; \
	  run_step $$1 & first=$$!; \
	  run_step $$2 & second=$$!; \
	  wait $$first; count $$?; \
	  wait $$second; count $$?; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  run_step $$step; count $$?; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RELEASE VERDICTS
# The sign-off command with the release bars on both levels side by side
# (RELEASE_CORES each), each into a folder of its own, so that the records
# of the plain runs stay. An item that is open fails here.
RELEASE_CORES ?= 7
.PHONY: release-verdicts
release-verdicts:
	@mkdir -p build/signoff; failed=0; \
	for level in band top; do \
	  signoff run signoff/irc_$$level.toml --release -j $(RELEASE_CORES) \
	    --out build/signoff/irc_$${level}_release > build/signoff/irc_$${level}_release.log 2>&1 & \
	  eval pid_$$level=$$!; \
	done; \
	for level in band top; do \
	  eval pid=\$$pid_$$level; \
	  wait $$pid || failed=$$((failed+1)); \
	  echo "irc_$$level release: $$(tail -n 1 build/signoff/irc_$${level}_release.log)"; \
	done; \
	test $$failed -eq 0

include $(wildcard mk/*.mk)
