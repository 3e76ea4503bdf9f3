# RELEASE 1.2 ECO
# The patches in eco/ are applied to a copy of the RTL, model, bench and
# cases under build/eco/src; release 1.1's sources stay as they are, so that
# the flow still rebuilds its databases.
ECO_SRC = build/eco/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED = rtl model tb tests/cases

.PHONY: eco-source
eco-source: $(ECO_SRC)/.patched
# The copy is patched in a scratch folder and then synchronized by content,
# so that a file that the patches leave as it was keeps its date and the
# ECO's synthesis is not run again for a bench change alone.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2>/dev/null)
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	! find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	rsync -rc --delete --exclude .patched $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	touch $@

# ECO OF THE ROUTED TOP
# The patched RTL is synthesized as the top always is. The registers whose
# fan-in differs from release 1.1's netlist get the patched netlist's gates,
# copied into release 1.1's routed top (eco/cone_diff.py, eco/patch.tcl);
# the rest of the layout stays. ECO_FLOW runs the flow's settings of the
# top in the ECO's own folder.
ECO_DIR = build/irc_top_eco
ECO_BASE = build/irc_top
ECO_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=irc_top RUN_DIR=$(ECO_DIR)
ECO_VERILOG = $(sort $(wildcard $(ECO_SRC)/rtl/core/*.v)) $(sort $(wildcard $(ECO_SRC)/rtl/ihp/*.v))
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  build/irc_band/abstract/irc_band.lef
ECO_STAGE = $(ECO_FLOW) query NUM_CORES=$(NUM_CORES)

.PHONY: eco-synth eco-patch eco-top
eco-synth: eco-source
	$(ECO_FLOW) TOP_VERILOG="$(ECO_VERILOG)" $(ECO_DIR)/1_synth.v

$(ECO_DIR)/routed_cells.txt: $(ECO_BASE)/6_final.odb eco/cells.tcl
	mkdir -p $(ECO_DIR)/logs
	$(ECO_STAGE) SCRIPT=eco/cells.tcl ECO_BASE_DB=$< ECO_CELLS=$@ > $(ECO_DIR)/logs/eco_cells.log 2>&1

$(ECO_DIR)/eco_plan.json: $(ECO_BASE)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/routed_cells.txt eco/cone_diff.py
	python3 eco/cone_diff.py $(ECO_BASE)/1_synth.v $(ECO_DIR)/1_synth.v --lef $(ECO_LEFS) \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --routed-cells $(ECO_DIR)/routed_cells.txt --plan $@ > $(ECO_DIR)/reports/eco_plan.txt
	cat $(ECO_DIR)/reports/eco_plan.txt

$(ECO_DIR)/5_8_eco_patch.odb: $(ECO_BASE)/6_final.odb $(ECO_DIR)/eco_plan.json eco/patch.tcl
	$(ECO_STAGE) SCRIPT=eco/patch.tcl ECO_BASE_DB=$< ECO_PLAN=$(ECO_DIR)/eco_plan.json \
	  ECO_OUTPUT=5_8_eco_patch > $(ECO_DIR)/logs/5_8_eco_patch.log 2>&1 \
	  || (tail -n 20 $(ECO_DIR)/logs/5_8_eco_patch.log; false)

eco-patch: eco-synth
	$(MAKE) --no-print-directory $(ECO_DIR)/5_8_eco_patch.odb

# ANTENNAS AT THE PARTITION PINS
# The antenna step reads the partition's abstract with its pins' antenna
# values (mk/antenna.mk), so that it sees the partitions' input gates.
$(ECO_DIR)/5_9_eco_antenna.odb: $(ECO_DIR)/5_8_eco_patch.odb eco/antenna.tcl $(ANTENNA_ABSTRACT)
	$(ECO_STAGE) SCRIPT=eco/antenna.tcl ANTENNA_ECO_INPUT=5_8_eco_patch ANTENNA_ECO_OUTPUT=5_9_eco_antenna \
	  PARTITION_ANTENNA_LEF=$(ANTENNA_ABSTRACT) > $(ECO_DIR)/logs/5_9_eco_antenna.log 2>&1 \
	  || (tail -n 20 $(ECO_DIR)/logs/5_9_eco_antenna.log; false)
	grep -E "^(nets to|round|antenna violations|partition pins over|cells added|nets routed again|antenna step time)" \
	  $(ECO_DIR)/logs/5_9_eco_antenna.log

# The patched top's fill and final views. The antenna step works on the
# patched database.
$(ECO_DIR)/5_10_eco_fill.odb: $(ECO_DIR)/5_9_eco_antenna.odb eco/fill.tcl
	$(ECO_STAGE) SCRIPT=eco/fill.tcl ECO_FILL_INPUT=5_9_eco_antenna ECO_OUTPUT=5_10_eco_fill \
	  ECO_BASE_CELLS=$(ECO_DIR)/routed_cells.txt > $(ECO_DIR)/logs/5_10_eco_fill.log 2>&1 \
	  || (tail -n 20 $(ECO_DIR)/logs/5_10_eco_fill.log; false)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_10_eco_fill.odb flow/scripts/final.tcl
	$(ECO_STAGE) SCRIPT=flow/scripts/final.tcl FINAL_INPUT=5_10_eco_fill > $(ECO_DIR)/logs/6_final.log 2>&1 \
	  || (tail -n 20 $(ECO_DIR)/logs/6_final.log; false)

# The flow's GDS step, told that the final database is made here. The old
# GDS goes first, since the flow's rule would take it as newer.
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	rm -f $@
	$(ECO_FLOW) -o $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds

eco-top: eco-patch
	$(MAKE) --no-print-directory $(ECO_DIR)/6_final.gds

# PICTURE
# The ECO top's cell density with the ECO's cells in red.
ECO_MARK = eco_patch_* antenna_eco_* u_reg_bridge.sweep_done* u_sequencer.last_update*
$(ECO_DIR)/reports/6_final.png: $(ECO_DIR)/6_final.odb flow/scripts/picture.tcl flow/scripts/picture.py
	$(ECO_STAGE) SCRIPT=flow/scripts/picture.tcl PICTURE_STAGE=6_final PICTURE_MARK="$(ECO_MARK)" \
	  > $(ECO_DIR)/logs/picture.log 2>&1 || (tail -n 20 $(ECO_DIR)/logs/picture.log; false)
	python3 flow/scripts/picture.py $(ECO_DIR)/reports/6_final.boxes $@ 4

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/reports/6_final.png
