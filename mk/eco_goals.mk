# ECO GOALS
# The goals' bounds on an ECO's inputs against what that ECO's sign-off
# measured. The defaults are release 1.2's ECO (run eco-12), whose build
# folder is named on the command line, as in
# make eco-goals ECO_GOALS_BUILD=../release-1.2/build
ECO_GOALS_BUILD ?= build
ECO_GOALS_MEASURED ?= cells_added=47 cells_removed=16 nets_rerouted=182
ECO_GOALS_OUT = build/eco_goals
ECO_GOALS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  $(ECO_GOALS_BUILD)/irc_band/abstract/irc_band.lef
eco_goals = python3 eco/goals.py $(ECO_GOALS_BUILD)/irc_top/1_synth.v --plan $(1) --lef $(ECO_GOALS_LEFS) \
  --routed $(ECO_GOALS_BUILD)/irc_top/6_final.v \
  --partition-nets $(ECO_GOALS_BUILD)/irc_top_eco/reports/partition_input_nets.txt \
  --measured $(ECO_GOALS_MEASURED)

.PHONY: eco-goals eco-goals-bad
eco-goals:
	mkdir -p $(ECO_GOALS_OUT)
	$(call eco_goals,$(ECO_GOALS_BUILD)/irc_top_eco/eco_plan.json) > $(ECO_GOALS_OUT)/goals.txt \
	  || { cat $(ECO_GOALS_OUT)/goals.txt; false; }
	cat $(ECO_GOALS_OUT)/goals.txt

# A plan without its changed endpoints removes no gate, so the bound on
# removed cells falls to zero and must fail against the measured count.
eco-goals-bad:
	mkdir -p $(ECO_GOALS_OUT)
	python3 -c "import json, sys; plan = json.load(open(sys.argv[1])); plan['endpoints'] = []; \
	  json.dump(plan, open(sys.argv[2], 'w'))" $(ECO_GOALS_BUILD)/irc_top_eco/eco_plan.json $(ECO_GOALS_OUT)/bad_plan.json
	! $(call eco_goals,$(ECO_GOALS_OUT)/bad_plan.json) > $(ECO_GOALS_OUT)/bad.txt
	cat $(ECO_GOALS_OUT)/bad.txt
	grep -q "^FAIL cells_removed: bound 0 under the measured 16" $(ECO_GOALS_OUT)/bad.txt
	@echo "eco goals failed on a plan without its changed endpoints"
