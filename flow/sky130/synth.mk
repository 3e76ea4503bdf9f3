LEVEL ?= irc_band
include flow/sky130/$(LEVEL).mk

# Both levels of one reference share a build folder.
SKY130_BUILD ?= build/sky130
export RUN_DIR = $(SKY130_BUILD)/$(LEVEL)
ORFS_WORK = $(abspath $(RUN_DIR)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base

# The top is timed with the partition's netlist linked in.
TIMING_NETLISTS = $(RUN_DIR)/1_synth.v
ifeq ($(LEVEL),irc_top)
TIMING_NETLISTS = $(SKY130_BUILD)/irc_band/1_synth.v $(RUN_DIR)/1_synth.v
endif

.DELETE_ON_ERROR:
.PHONY: synth timing
synth: $(RUN_DIR)/1_synth.v
timing: $(RUN_DIR)/reports/timing_slow.rpt $(RUN_DIR)/reports/timing_typ.rpt

# SYNTHESIS
# ORFS does not track its settings, so its work folder is emptied to make a
# changed setting take effect.
$(RUN_DIR)/1_synth.v: $(VERILOG_FILES) $(SDC_FILE) flow/sky130/synth.mk flow/sky130/kit.mk flow/sky130/$(LEVEL).mk
	rm -rf $(ORFS_WORK)
	mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/sky130/$(LEVEL).mk \
	  WORK_HOME=$(ORFS_WORK) $(ORFS_RESULTS)/1_2_yosys.v > $(RUN_DIR)/logs/1_synth.log 2>&1 \
	  || (tail -n 20 $(RUN_DIR)/logs/1_synth.log; false)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(RUN_DIR)/reports/1_synth_stat.txt

# TIMING
# OpenSTA on the synthesized netlist, one corner per session, with no
# placement or parasitics. The figures are estimates.
$(RUN_DIR)/reports/timing_%.rpt: $(TIMING_NETLISTS) flow/sky130/timing.tcl $(SDC_FILE)
	CORNER=$* NETLISTS="$(TIMING_NETLISTS)" SIGNOFF_MODE=func \
	  sta -no_init -exit flow/sky130/timing.tcl > $(RUN_DIR)/logs/timing_$*.log 2>&1 \
	  || (tail -n 20 $(RUN_DIR)/logs/timing_$*.log; false)
	! grep -E "^(Error|\[ERROR)" $(RUN_DIR)/logs/timing_$*.log
	grep -q "^setup all " $@
