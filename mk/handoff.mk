# HAND-OFF VIEWS
# Every view is written from a level's closed database and from the
# parasitics of the sign-off run that judged it. Either may be named
# elsewhere, as in HANDOFF_TOP_DB=/path/irc_top. The partition's LEF
# carries its pins' antenna gate areas and metal, and no diffusion
# (mk/antenna.mk), as the views that the top reads do.
HANDOFF = build/handoff
HANDOFF_BAND_DB ?= build/irc_band
HANDOFF_TOP_DB ?= build/irc_top
HANDOFF_BAND_SIGNOFF ?= build/signoff/irc_band
HANDOFF_TOP_SIGNOFF ?= build/signoff/irc_top
HANDOFF_PARTITION_VIEWS ?= $(HANDOFF_BAND_DB)/abstract
HANDOFF_THREADS ?= 3
PYTHON_EXE ?= python3

# handoff_session FOLDER LEVEL DATABASE SCRIPT LOG SETTINGS
# One OpenROAD session with the level's flow settings. A warning of the
# SPEF reader names a net or pin that the design lacks, so it fails the
# session. A failed session removes its target, which may be half written.
HANDOFF_SCRIPTS = flow/scripts/handoff_open.tcl flow/scripts/open.tcl
define handoff_session
	mkdir -p $(1)/logs
	$(MAKE) --no-print-directory -f flow/flow.mk query NUM_CORES=$(HANDOFF_THREADS) BAND_DIR=$(HANDOFF_BAND_DB) \
	  LEVEL=$(2) RUN_DIR=$(3) HANDOFF_DIR=$(1) SCRIPT=flow/scripts/$(4) $(6) \
	  > $(1)/logs/$(5).log 2>&1 || (rm -f $@; tail -n 20 $(1)/logs/$(5).log; false)
	if grep -m 5 "WARNING STA-16" $(1)/logs/$(5).log; then rm -f $@; false; fi
endef

# The stream-out's allowance: the memories' bit cells have no layout.
HANDOFF_ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_16x2_[A-Za-z_]+
HANDOFF_KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
HANDOFF_CHECK = $(PYTHON_EXE) scripts/handoff_check.py --allow-empty '$(HANDOFF_ALLOW_EMPTY)' --lef $(HANDOFF_KIT_LEFS)

# One SDC for each mode and corner, as NAME_func_slow.sdc.
HANDOFF_SDC_VIEWS = $(foreach mode,func shift,$(foreach corner,slow typ fast,_$(mode)_$(corner).sdc))

# handoff_level LEVEL DATABASE SIGNOFF VIEWS_READ CHECK_ARGUMENTS
# VIEWS_READ are the partition's views that the top's Liberty reads, by
# corner (%).
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_slow.spef: $(3)/parasitics/slow_1p08V_125C.spef
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_typ.spef: $(3)/parasitics/typ_1p20V_25C.spef
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_fast.spef: $(3)/parasitics/fast_1p32V_m40C.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(2)/6_final.odb flow/scripts/handoff_physical.tcl \
    $(if $(filter irc_band,$(1)),flow/scripts/partition_antenna.py)
	$$(call handoff_session,$(HANDOFF)/$(1),$(1),$(2),handoff_physical.tcl,physical)
	$(if $(filter irc_band,$(1)),$$(call partition_antenna,$(HANDOFF)/$(1)/$(1).lef,$(HANDOFF)/$(1)/$(1).lef,$(2)/6_final.odb))

$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_%.spef $(4) flow/scripts/handoff_liberty.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_session,$(HANDOFF)/$(1),$(1),$(2),handoff_liberty.tcl,liberty_$$*,CORNERS=$$*)

# Each SDC is written in a session with its corner alone loaded, as
# sign-off reads one corner at a time, so that the port budgets count from
# the reference register that sign-off picks at that corner.
$(HANDOFF)/$(1)/$(1)_func_%.sdc: $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_%.spef \
    $(wildcard constraints/$(1)/*.sdc) flow/scripts/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_session,$(HANDOFF)/$(1),$(1),$(2),handoff_sdc.tcl,sdc_func_$$*,CORNERS=$$* HANDOFF_MODE=func)
$(HANDOFF)/$(1)/$(1)_shift_%.sdc: $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_%.spef \
    $(wildcard constraints/$(1)/*.sdc) flow/scripts/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_session,$(HANDOFF)/$(1),$(1),$(2),handoff_sdc.tcl,sdc_shift_$$*,CORNERS=$$* HANDOFF_MODE=shift)

# The views alone must give sign-off's slack in each mode and corner, and
# the level's own Liberty must read back.
$(HANDOFF)/$(1)/checks/timing_%.txt: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%.sdc \
    $(foreach corner,slow typ fast,$(HANDOFF)/$(1)/$(1)_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).lib) \
    flow/scripts/handoff_timing.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $$(@D)
	$$(call handoff_session,$(HANDOFF)/$(1),$(1),$(2),handoff_timing.tcl,timing_$$*,\
	  HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) CORNERS=$$(word 2,$$(subst _, ,$$*)))

HANDOFF_VIEWS_$(1) = $(foreach view,.gds .lef .v .pg.v _slow.lib _typ.lib _fast.lib _slow.spef _typ.spef _fast.spef \
  $(HANDOFF_SDC_VIEWS),$(HANDOFF)/$(1)/$(1)$(view))
HANDOFF_TIMING_$(1) = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(HANDOFF)/$(1)/checks/timing_$(mode)_$(corner).txt))

$(HANDOFF)/$(1)/checks/views.txt: $$(HANDOFF_VIEWS_$(1)) $$(HANDOFF_TIMING_$(1)) $(3)/report.json scripts/handoff_check.py
	mkdir -p $$(@D)
	$(HANDOFF_CHECK) $(5) --level $(1) --views $(HANDOFF)/$(1) --database $(2) --report $(3)/report.json \
	  > $$@.new || (cat $$@.new; false)
	mv $$@.new $$@
	cat $$@
endef

# The top is timed against the partition's views that its sign-off read.
$(eval $(call handoff_level,irc_band,$(HANDOFF_BAND_DB),$(HANDOFF_BAND_SIGNOFF),,--abstract $(HANDOFF_BAND_DB)/abstract))
$(eval $(call handoff_level,irc_top,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_BAND_DB)/abstract/irc_band_%.lib,\
  --lef $(HANDOFF)/irc_band/irc_band.lef --partition $(HANDOFF)/irc_band --partition-views $(HANDOFF_PARTITION_VIEWS)))
$(HANDOFF)/irc_top/checks/views.txt: $(HANDOFF)/irc_band/irc_band.lef $(HANDOFF)/irc_band/irc_band.gds

.PHONY: handoff handoff-band handoff-top handoff-bad
handoff-band: $(HANDOFF)/irc_band/checks/views.txt
handoff-top: $(HANDOFF)/irc_top/checks/views.txt
handoff: handoff-band handoff-top

# Every fault of scripts/handoff_faults.py, each in its own copy of the
# partition's views, must fail the check on its own items. The top's own
# items must fail on a partition whose GDS and timing view its sign-off
# never read.
HANDOFF_BAD = $(HANDOFF)/bad
handoff-bad: $(HANDOFF)/irc_band/checks/views.txt $(HANDOFF)/irc_top/checks/views.txt scripts/handoff_faults.py
	rm -rf $(HANDOFF_BAD)
	$(PYTHON_EXE) scripts/handoff_faults.py --level irc_band --views $(HANDOFF)/irc_band \
	  --report $(HANDOFF_BAND_SIGNOFF)/report.json --out $(HANDOFF_BAD)
	$(call handoff_session,$(HANDOFF_BAD)/timing_period/irc_band,irc_band,$(HANDOFF_BAND_DB),handoff_timing.tcl,timing_func_slow,\
	  HANDOFF_MODE=func CORNERS=slow)
	for fault in $$(cut -d' ' -f1 $(HANDOFF_BAD)/expected.txt | uniq); do \
	  ! $(HANDOFF_CHECK) --level irc_band --views $(HANDOFF_BAD)/$$fault/irc_band --database $(HANDOFF_BAND_DB) \
	    --report $(HANDOFF_BAD)/$$fault/report.json > $(HANDOFF_BAD)/$$fault.txt || { echo "not caught: $$fault"; exit 1; }; \
	done
	while read fault item; do \
	  grep -q "^FAIL $$item:" $(HANDOFF_BAD)/$$fault.txt || { echo "not caught as $$item: $$fault"; exit 1; }; \
	done < $(HANDOFF_BAD)/expected.txt
	mkdir -p $(HANDOFF_BAD)/partition_views
	cp $(HANDOFF_PARTITION_VIEWS)/irc_band* $(HANDOFF_BAD)/partition_views/
	echo "/* stray */" >> $(HANDOFF_BAD)/partition_views/irc_band_fast.lib
	! $(HANDOFF_CHECK) --lef $(HANDOFF)/irc_band/irc_band.lef --partition $(HANDOFF_BAD)/gds_instance/irc_band \
	  --partition-views $(HANDOFF_BAD)/partition_views --level irc_top --views $(HANDOFF)/irc_top \
	  --database $(HANDOFF_TOP_DB) --report $(HANDOFF_TOP_SIGNOFF)/report.json > $(HANDOFF_BAD)/top_partition.txt
	grep -q "^FAIL gds/partition:" $(HANDOFF_BAD)/top_partition.txt
	grep -q "^FAIL liberty/partition-views:" $(HANDOFF_BAD)/top_partition.txt
	@echo "handoff_check caught every fault of scripts/handoff_faults.py and both partition faults of the top"
