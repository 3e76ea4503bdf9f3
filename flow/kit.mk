# KIT
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The two-port memory is not in the flow's platform, so every SRAM view is
# taken from the PDK to keep one source for all of them.
export SRAM_MASTERS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# RUN
export NUM_CORES = 8
export OR_SEED = 1
export TMPDIR = /tmp

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too: leaves in clusters of 8 at
# most, and repeaters along the root.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_BUF_DISTANCE = 100
export CTS_CLUSTER_DIAMETER = 60
export MEMORY_CLOCK_BUF = sg13g2_buf_8
# The cell that a level without its own trunk puts at its clock port, ahead
# of the tree's root and the memories' early branch (none when empty).
export CLOCK_PORT ?= clk
export CLOCK_PORT_BUF ?=
export HOLD_MARGIN = 0.08
# Whether the clock-tree stage builds the level's own root buffers, trunk and
# taps (clock_trunk.tcl) and leaves only the leaves to the tree builder.
export CLOCK_TRUNK ?= 0
export CLOCK_TRUNK_BUF = sg13g2_buf_16
export CLOCK_TRUNK_LAYERS = Metal4 Metal5 TopMetal1
# Cells that bring a clock group to its target, each with its delay in ns at
# the slow corner for 0.1 ns in and 20 fF out (the kit's Liberty). The trunk
# stage measures after each pass, so these only choose the cell.
export CLOCK_DELAY_CELLS = sg13g2_dlygate4sd3_1 0.69 sg13g2_dlygate4sd1_1 0.31 sg13g2_buf_2 0.17
export CLOCK_BALANCE_TOLERANCE = 0.05
export CLOCK_BALANCE_PASSES = 8

# ROUTING
# Metal2 is kept freer for pin access, which shortens detailed routing.
export ROUTE_ADJUST_METAL2 = 0.65
export ROUTE_ADJUST_METAL3 = 0.5
export ROUTE_ADJUST_UPPER = 0.15
# Rounds of global routing against overflow before the stage gives up.
export GRT_CONGESTION_ITERATIONS ?= 50
# How the repairs after global routing estimate the nets that they change:
# global_routing (a new route each time) or placement.
export GRT_REPAIR_ESTIMATE ?= global_routing
export GRT_DPL_MAX_DISPLACEMENT ?=
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ANTENNA_DIODE = sg13g2_antennanp
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sg13g2.lyt
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export STDCELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

# ECO
export MEMORY_CLOCK_DELAY = sg13g2_dlygate4sd3_1
export ECO_SETUP_MARGIN = 0.15
# Longest wire, in microns, of a net that the ECO repairs again for slew or load.
export ECO_MAX_WIRE = 200
# Wire capacitance, in pF, above which a net on a failing setup path is cut
# in the same way.
export ECO_LONG_NET_CAP = 0.08
# Whether an ECO round repairs the antenna violations that it finds after
# its route, and whether it repairs those of its input ahead of its route.
export ECO_ANTENNA_REPAIR ?= 1
export ECO_ANTENNA_FIRST ?= 0
# The ECO round that repairs hold: repair (the first) or limits (the second).
export ECO_HOLD_ROUND ?= repair
# Whether that round repairs hold in the functional mode before the flow's.
export ECO_HOLD_FUNC ?= 0
# Unchanged cells locked in the ECO's first legalization too (the top).
export ECO_LOCK_FIRST ?= 0
# Rounds of the antenna stages after routing (5_3_antenna, 5_7_antenna).
export ANTENNA_FIX_ROUNDS ?= 3
# Those stages give a diode to every gate pin over this share of its antenna
# limit, not only to those over the limit, since a later reroute or a
# stricter reading of the layout can take a gate at 180 to 200 over it.
# repair_antennas' -ratio_margin does not serve here. It lowers only the
# partial-area limits, and this kit's metal limits are cumulative, so it
# put the same 23 diodes on release 1.2's routed partition with a margin of
# 0, 10 or 50.
export ANTENNA_LIMIT_SHARE ?= 0.9
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export CLOCK_LEAF_SPAN = 150
# Registers on port paths, held to the mean clock arrival of PORT_CLOCK's
# registers by the first ECO round where they lie further from it than
# PORT_SKEW_WINDOW (ns); none by default.
export PORT_REGISTERS ?=
export PORT_SKEW_WINDOW ?= 0.3
export PORT_CLOCK_DELAYS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# Whether the clock-tree stage and the ECO move cells that land over a hard
# placement blockage or a macro out beside it before legalization.
export EVICT_FROM_BLOCKAGES ?= 0
export GPL_ROUTABILITY_DRIVEN ?= 1
export DPL_MAX_DISPLACEMENT ?= 240 378
