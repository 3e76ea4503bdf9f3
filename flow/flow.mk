.DELETE_ON_ERROR:

LEVEL ?= irc_band

# OUTLINE
# A folder flow/LEVEL/outline-NAME, where OUTLINE=NAME names one, holds
# scripts and settings in place of the level's own, and the level is built
# in a folder of its own. Release 1.3 has none; release 1.0's outline is
# built from its release commit.
OUTLINE ?= 1.1
export OUTLINE
export OUTLINE_SUFFIX = $(if $(filter 1.1,$(OUTLINE)),,-outline-$(OUTLINE))
OUTLINE_DIR = flow/$(LEVEL)/outline-$(OUTLINE)
level_file = $(firstword $(wildcard $(OUTLINE_DIR)/$(1)) flow/$(LEVEL)/$(1))

include flow/$(LEVEL)/config.mk
-include $(OUTLINE_DIR)/config.mk

export RUN_DIR ?= build/$(LEVEL)$(OUTLINE_SUFFIX)
ORFS_WORK = $(abspath $(RUN_DIR)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
COMMON = flow/kit.mk flow/$(LEVEL)/config.mk $(wildcard $(OUTLINE_DIR)/config.mk) flow/scripts/open.tcl $(SDC_FILES) $(LAYER_RC)

define stage
	mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	$(3) $(OPENROAD) $(2) > $(RUN_DIR)/logs/$(1).log 2>&1 || (tail -n 20 $(RUN_DIR)/logs/$(1).log; false)
endef

.PHONY: synth floorplan place cts grt route final gds route-estimate outline-trial pin-access picture abstract check-floorplan check-place
synth: $(RUN_DIR)/1_synth.v
floorplan: $(RUN_DIR)/2_5_pdn.odb
place: $(RUN_DIR)/3_3_place.odb
cts: $(RUN_DIR)/4_1_cts.odb
grt: $(RUN_DIR)/5_1_grt.odb
route: $(RUN_DIR)/5_2_route.odb
final: $(RUN_DIR)/6_final.odb
gds: $(RUN_DIR)/6_final.gds

# SYNTHESIS
# Synthesis needs the partition's views to exist, but not their content,
# which the floorplan reads.
$(RUN_DIR)/1_synth.v: $(VERILOG_FILES) flow/kit.mk flow/$(LEVEL)/config.mk | $(PARTITION_VIEWS)
	mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(ORFS_WORK) $(ORFS_RESULTS)/1_2_yosys.v > $(RUN_DIR)/logs/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(RUN_DIR)/reports/1_synth_stat.txt

# FLOORPLAN
$(RUN_DIR)/2_1_floorplan.odb: $(RUN_DIR)/1_synth.v $(call level_file,floorplan.tcl) flow/scripts/tracks.tcl $(COMMON) $(PARTITION_VIEWS)
	$(call stage,2_1_floorplan,$(call level_file,floorplan.tcl))

$(RUN_DIR)/2_2_macros.odb: $(RUN_DIR)/2_1_floorplan.odb $(call level_file,macros.tcl)
	$(call stage,2_2_macros,$(call level_file,macros.tcl))

$(RUN_DIR)/2_3_pins.odb: $(RUN_DIR)/2_2_macros.odb $(call level_file,pins.tcl)
	$(call stage,2_3_pins,$(call level_file,pins.tcl))

# Flops are swapped for scan flops ahead of the grid, since scan_replace
# crashes on this kit once the grid is built.
$(RUN_DIR)/2_4_scan.odb: $(RUN_DIR)/2_3_pins.odb flow/scripts/scan_replace.tcl
	$(call stage,2_4_scan,flow/scripts/scan_replace.tcl)

$(RUN_DIR)/2_5_pdn.odb: $(RUN_DIR)/2_4_scan.odb $(call level_file,pdn.tcl)
	$(call stage,2_5_pdn,$(call level_file,pdn.tcl))

# SPARE CELLS
# Spare groups are fixed on the level's grid before global placement.
$(RUN_DIR)/2_6_spares.odb: $(RUN_DIR)/2_5_pdn.odb flow/scripts/spares.tcl flow/$(LEVEL)/config.mk
	$(call stage,2_6_spares,flow/scripts/spares.tcl)

# PLACEMENT
$(RUN_DIR)/3_1_global.odb: $(RUN_DIR)/2_6_spares.odb flow/scripts/global_place.tcl $(foreach f,units.tcl units_after.tcl,$(wildcard $(call level_file,$(f))))
	$(call stage,3_1_global,flow/scripts/global_place.tcl)

$(RUN_DIR)/3_2_chains.odb: $(RUN_DIR)/3_1_global.odb flow/scripts/scan_chains.tcl flow/scripts/spare_resets.tcl
	$(call stage,3_2_chains,flow/scripts/scan_chains.tcl)

$(RUN_DIR)/3_3_place.odb: $(RUN_DIR)/3_2_chains.odb flow/scripts/place.tcl flow/scripts/report.tcl
	$(call stage,3_3_place,flow/scripts/place.tcl)

# CLOCK TREE
$(RUN_DIR)/4_1_cts.odb: $(RUN_DIR)/3_3_place.odb flow/scripts/cts.tcl flow/scripts/clock_trunk.tcl
	$(call stage,4_1_cts,flow/scripts/cts.tcl)

# ROUTING
$(RUN_DIR)/5_1_grt.odb: $(RUN_DIR)/4_1_cts.odb flow/scripts/global_route.tcl flow/scripts/macro_diodes.tcl \
  $(wildcard $(call level_file,pre_route.tcl))
	$(call stage,5_1_grt,flow/scripts/global_route.tcl)

$(RUN_DIR)/5_2_route.odb: $(RUN_DIR)/5_1_grt.odb flow/scripts/detail_route.tcl
	$(call stage,5_2_route,flow/scripts/detail_route.tcl)

$(RUN_DIR)/5_3_antenna.odb: $(RUN_DIR)/5_2_route.odb flow/scripts/antenna.tcl
	$(call stage,5_3_antenna,flow/scripts/antenna.tcl)

# ECO
# The last repairs on the routed database, timed in the functional mode.
# The first round repairs slews, loads, setup and hold on the extraction
# of the routed database. The second starts from the first's wires and
# extraction and repairs only recovery paths and nets over their slew or
# load limits: a second full round stopped twice in the incremental
# router's repair_timing (GRT-0703). A level may start the rounds from an
# earlier stage (ECO_FIRST_INPUT).
ECO_FIRST_INPUT ?= 5_3_antenna
$(RUN_DIR)/5_4_eco.odb: $(RUN_DIR)/$(ECO_FIRST_INPUT).odb flow/scripts/eco.tcl flow/scripts/extract.tcl
	$(call stage,5_4_extract,flow/scripts/extract.tcl,EXTRACT_STAGE=$(ECO_FIRST_INPUT))
	$(call stage,5_4_eco,flow/scripts/eco.tcl,ECO_INPUT=$(ECO_FIRST_INPUT) ECO_OUTPUT=5_4_eco ECO_MODE=repair)

$(RUN_DIR)/5_5_eco.odb: $(RUN_DIR)/5_4_eco.odb flow/scripts/eco.tcl flow/scripts/extract.tcl
	$(call stage,5_5_extract,flow/scripts/extract.tcl,EXTRACT_STAGE=5_4_eco)
	$(call stage,5_5_eco,flow/scripts/eco.tcl,ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco ECO_MODE=limits)

# A level whose final layout breaks a rule of the kit's deck that the
# router passes names the nets to route again (REROUTE_NETS) and takes
# 5_6_reroute as its final stage.
$(RUN_DIR)/5_6_reroute.odb: $(RUN_DIR)/5_5_eco.odb flow/scripts/reroute.tcl
	$(call stage,5_6_reroute,flow/scripts/reroute.tcl)

# A level whose last ECO round leaves a few hold misses gives them delay
# cells of their own at the endpoints (HOLD_FIX_MARGIN, HOLD_FIX_CELL) and
# takes 5_6_hold as its final stage.
# It repairs the slew and load misses that the routes left first.
HOLD_FIX_INPUT ?= 5_5_eco
export HOLD_FIX_INPUT
$(RUN_DIR)/5_6_hold.odb: $(RUN_DIR)/$(HOLD_FIX_INPUT).odb flow/scripts/hold_fix.tcl flow/scripts/extract.tcl
	$(call stage,5_6_extract,flow/scripts/extract.tcl,EXTRACT_STAGE=$(HOLD_FIX_INPUT))
	$(call stage,5_6_hold,flow/scripts/hold_fix.tcl,HOLD_FIX_OUTPUT=5_6_hold)

# A level whose ECO leaves gates over the antenna share gives them diodes in
# a last stage of its own, round by round (ANTENNA_FIX_ROUNDS), and takes
# 5_7_antenna as its final stage.
ANTENNA_FIX_INPUT ?= 5_6_hold
export ANTENNA_FIX_INPUT
$(RUN_DIR)/5_7_antenna.odb: $(RUN_DIR)/$(ANTENNA_FIX_INPUT).odb flow/scripts/antenna_fix.tcl
	$(call stage,5_7_antenna,flow/scripts/antenna_fix.tcl)

# A level whose last antenna stage can still change a net's load gives the
# same last repairs once more, on the extraction of that stage, and takes
# 5_8_limits as its final stage. Nets named in LIMITS_REROUTE_NETS are
# routed again there.
$(RUN_DIR)/5_8_limits.odb: $(RUN_DIR)/5_7_antenna.odb flow/scripts/hold_fix.tcl flow/scripts/extract.tcl
	$(call stage,5_8_extract,flow/scripts/extract.tcl,EXTRACT_STAGE=5_7_antenna)
	$(call stage,5_8_limits,flow/scripts/hold_fix.tcl,HOLD_FIX_INPUT=5_7_antenna HOLD_FIX_OUTPUT=5_8_limits \
	  LAST_REROUTE_NETS="$(LIMITS_REROUTE_NETS)")

# A level whose stages after the chains move flops votes its spare flops'
# resets again on the routed database, routes the reset nets that change,
# and takes 5_9_resets as its final stage.
SPARE_RESETS_INPUT ?= 5_7_antenna
export SPARE_RESETS_INPUT
$(RUN_DIR)/5_9_resets.odb: $(RUN_DIR)/$(SPARE_RESETS_INPUT).odb flow/scripts/spare_resets_eco.tcl flow/scripts/spare_resets.tcl
	$(call stage,5_9_resets,flow/scripts/spare_resets_eco.tcl)

# The stage that 6_final takes: the last ECO round by default; a level may
# stop earlier or add the reroute (FINAL_ECO_STAGE in its config.mk).
FINAL_ECO_STAGE ?= 5_5_eco
$(RUN_DIR)/6_final.odb: $(RUN_DIR)/$(FINAL_ECO_STAGE).odb flow/scripts/final.tcl
	$(call stage,6_final,flow/scripts/final.tcl,FINAL_INPUT=$(FINAL_ECO_STAGE))

# GDS
# The memories' LEFs name bit-cell kit cells that have no layout of their
# own. Those alone may stream empty.
export GDS_ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_16x2_[A-Za-z_]+
# The layout is streamed from the final DEF with the cells' and memories'
# GDS merged in. The technology file's LEF paths count from the DEF's
# folder, so it is written there.
GDS_INPUTS = $(STDCELL_GDS) $(ADDITIONAL_GDS) $(LEVEL_GDS)
$(RUN_DIR)/6_final.gds: $(RUN_DIR)/6_final.odb
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(RUN_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(RUN_DIR)/klayout.lyt \
	  --lef-files $(abspath $(RUN_DIR)/klayout_tech.lef) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach f,$(ADDITIONAL_LEFS),$(abspath $(f))) \
	  --reference-dir $(abspath $(RUN_DIR)) --map-files $(GDS_LAYER_MAP) > $(RUN_DIR)/logs/6_gds.log 2>&1
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RUN_DIR)/6_final.def \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(RUN_DIR)/klayout.lyt -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(RUN_DIR)/logs/6_gds.log 2>&1 || (tail -n 20 $(RUN_DIR)/logs/6_gds.log; false)
	! grep -i "error\|no such" $(RUN_DIR)/logs/6_gds.log | grep -v -E "'$(GDS_ALLOW_EMPTY)'"

$(RUN_DIR)/reports/congestion.rpt: $(RUN_DIR)/3_3_place.odb flow/scripts/route_estimate.tcl
	$(call stage,3_4_route_estimate,flow/scripts/route_estimate.tcl)
route-estimate: $(RUN_DIR)/reports/congestion.rpt

# An outline is judged by a global route of its placement (overflow, the
# strip's busiest cut, setup with ideal clocks).
$(RUN_DIR)/reports/outline_cuts.txt: $(RUN_DIR)/3_3_place.odb flow/scripts/outline_trial.tcl
	$(call stage,3_4_outline_trial,flow/scripts/outline_trial.tcl)
outline-trial: $(RUN_DIR)/reports/outline_cuts.txt

# The detailed router's access points on every memory signal pin. The
# router stops at the first pin that it cannot reach (DRT-0073), before it
# prints its count, so the rule names that pin itself.
PIN_ACCESS_LOG = $(RUN_DIR)/logs/3_4_pin_access.log
$(RUN_DIR)/reports/pin_access.txt: $(RUN_DIR)/3_3_place.odb flow/scripts/pin_access.tcl
	mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	$(OPENROAD) flow/scripts/pin_access.tcl > $(PIN_ACCESS_LOG) 2>&1 || { \
	  sed -n 's/^\[ERROR DRT-0073\] No access point for \(.*\)\.$$/FAIL pin without an access point: \1/p' \
	    $(PIN_ACCESS_LOG) | grep . || tail -n 20 $(PIN_ACCESS_LOG); false; }
	grep "^#macro" $(PIN_ACCESS_LOG) >> $@
	grep -q "^#macroNoAp *= 0$$" $@ || { cat $@; false; }
	cat $@
pin-access: $(RUN_DIR)/reports/pin_access.txt

# A copy of the placed database in which one connected memory pin has an
# obstruction over it must fail on that pin, after the unchanged database
# has passed. The copy is read as placed, not built again.
PIN_ACCESS_BAD = $(RUN_DIR)/pin_access_bad
PIN_ACCESS_FAULT_MACRO ?= u_delay.u_ram.u_macro
PIN_ACCESS_FAULT_PIN ?= A_ADDR[0]
.PHONY: pin-access-bad
pin-access-bad: $(RUN_DIR)/reports/pin_access.txt flow/scripts/pin_access_fault.tcl
	rm -rf $(PIN_ACCESS_BAD)
	mkdir -p $(PIN_ACCESS_BAD)
	$(call stage,pin_access_fault,flow/scripts/pin_access_fault.tcl,PIN_ACCESS_FAULT_DB=$(PIN_ACCESS_BAD)/3_3_place.odb \
	  PIN_ACCESS_FAULT_MACRO='$(PIN_ACCESS_FAULT_MACRO)' PIN_ACCESS_FAULT_PIN='$(PIN_ACCESS_FAULT_PIN)')
	! $(MAKE) --no-print-directory -f flow/flow.mk RUN_DIR=$(PIN_ACCESS_BAD) -o $(PIN_ACCESS_BAD)/3_3_place.odb \
	  pin-access > $(PIN_ACCESS_BAD)/check.txt 2>&1
	cat $(PIN_ACCESS_BAD)/check.txt
	grep -qF "FAIL pin without an access point: $(PIN_ACCESS_FAULT_MACRO)/$(PIN_ACCESS_FAULT_PIN) " $(PIN_ACCESS_BAD)/check.txt
	@echo "pin access failed on $(PIN_ACCESS_FAULT_MACRO)/$(PIN_ACCESS_FAULT_PIN) under an obstruction"

$(RUN_DIR)/reports/3_3_place.png: $(RUN_DIR)/3_3_place.odb flow/scripts/picture.tcl flow/scripts/picture.py
	$(call stage,picture,flow/scripts/picture.tcl,PICTURE_STAGE=3_3_place)
	python3 flow/scripts/picture.py $(RUN_DIR)/reports/3_3_place.boxes $@
picture: $(RUN_DIR)/reports/3_3_place.png

# ABSTRACT
# Views of the latest database for the level above. Before routing they rest
# on placement parasitics and ideal clocks, so they are estimates.
ABSTRACT_STAGE ?= 3_3_place
# The LEF gives each pin's antenna gate and diffusion areas and the level's
# own metal behind it, read from the same database, so that the level above
# sees the gates behind the pins.
ABSTRACT = $(RUN_DIR)/abstract/$(DESIGN_NAME)
$(ABSTRACT)_slow.lib $(ABSTRACT).lef: $(RUN_DIR)/$(ABSTRACT_STAGE).odb flow/scripts/abstract.tcl flow/scripts/partition_antenna.py
	$(call stage,abstract_slow,flow/scripts/abstract.tcl,CORNERS=slow ABSTRACT_STAGE=$(ABSTRACT_STAGE))
	PARTITION_DB=$(RUN_DIR)/$(ABSTRACT_STAGE).odb PARTITION_LEF=$(ABSTRACT).lef ANTENNA_LEF=$(ABSTRACT).lef \
	  PARTITION_NAME=$(DESIGN_NAME) openroad -python -no_init -exit flow/scripts/partition_antenna.py \
	  > $(RUN_DIR)/logs/abstract_antenna.log 2>&1 || (rm -f $(ABSTRACT).lef; tail -n 20 $(RUN_DIR)/logs/abstract_antenna.log; false)
$(ABSTRACT)_fast.lib: $(RUN_DIR)/$(ABSTRACT_STAGE).odb flow/scripts/abstract.tcl
	$(call stage,abstract_fast,flow/scripts/abstract.tcl,CORNERS=fast ABSTRACT_STAGE=$(ABSTRACT_STAGE))
$(ABSTRACT)_typ.lib: $(RUN_DIR)/$(ABSTRACT_STAGE).odb flow/scripts/abstract.tcl
	$(call stage,abstract_typ,flow/scripts/abstract.tcl,CORNERS=typ ABSTRACT_STAGE=$(ABSTRACT_STAGE))
abstract: $(ABSTRACT)_slow.lib $(ABSTRACT)_fast.lib $(ABSTRACT)_typ.lib $(ABSTRACT).lef

# CHECKS
export CHECK_DB ?= $(RUN_DIR)/3_3_place.odb
export CHECK_FACTS ?= $(RUN_DIR)/reports/floorplan_facts.txt
check-floorplan: $(CHECK_DB) scripts/check_floorplan.tcl scripts/check_floorplan.py
	$(OPENROAD) scripts/check_floorplan.tcl > $(RUN_DIR)/logs/check_floorplan.log 2>&1 \
	  || (tail -n 20 $(RUN_DIR)/logs/check_floorplan.log; false)
	python3 scripts/check_floorplan.py $(CHECK_FACTS) $(call level_file,floorplan_targets.txt)

# Unconstrained endpoints, illegal macros and unconnected supplies stop the flow.
check-place: $(RUN_DIR)/3_3_place.odb flow/scripts/check_place.tcl
	$(call stage,check_place,flow/scripts/check_place.tcl)
	@grep "placement check failures" $(RUN_DIR)/logs/check_place.log

# QUERY
# Runs a read-only script against the level's settings: make -f flow/flow.mk query SCRIPT=...
query:
	$(OPENROAD) $(SCRIPT)
