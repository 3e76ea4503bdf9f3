include flow/kit.mk

export DESIGN_NAME = irc_top
TOP_VERILOG ?= $(sort $(wildcard rtl/core/*.v)) $(sort $(wildcard rtl/ihp/*.v))
export VERILOG_FILES = $(TOP_VERILOG)

# WIRE RC
# Layer resistance and capacitance fitted to this level's routed extraction
# (scripts/fit_layer_rc.py). The platform's values give Metal5 0.086 fF/um,
# where the routed nets read about 0.15 to 0.19 nominal, so long nets were
# timed too fast from placement to the ECO.
export LAYER_RC = flow/irc_top/layer_rc.tcl

# CONSTRAINTS
# The same files serve sign-off's func and shift modes, which set
# SIGNOFF_MODE. Without it they give the flow's own mode, with scan_en and
# scan_mode left free. SDC_FILE only feeds the synthesis step's copy.
export SDC_FILE = constraints/irc_top/clocks.sdc
export SDC_FILES = constraints/irc_top/clocks.sdc constraints/irc_top/ports.sdc constraints/irc_top/crossings.sdc

# PARTITION VIEWS
# The partition is read as a hardened block with one view per corner. Its
# LEF gives each pin's antenna gate and diffusion areas and the partition's
# own metal behind it, which the antenna stages add to the pin's ratio.
BAND_DIR ?= build/irc_band$(OUTLINE_SUFFIX)
PARTITION = $(BAND_DIR)/abstract/irc_band
export SYNTH_BLACKBOXES = irc_band
export ADDITIONAL_LEFS += $(PARTITION).lef
export SLOW_LIB_FILES += $(PARTITION)_slow.lib
export FAST_LIB_FILES += $(PARTITION)_fast.lib
export PARTITION_MASTER = irc_band
PARTITION_VIEWS = $(PARTITION).lef $(PARTITION)_slow.lib $(PARTITION)_fast.lib

# SYNTHESIS
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
# The strip units keep their hierarchy, so that placement regions can hold
# each band's units under its partition.
export SYNTH_KEEP_MODULES = irc_error_former irc_error_power
export SYNTH_MEMORY_MAX_BITS = 4096

# FLOORPLAN
# The south strip keeps 48 rows: its busiest cut used 62 to 64% of the
# horizontal tracks in every outline of release 1.0 (run record of the
# top's outline) and 57% in run top-t2. With the partition of
# 915.36 x 1,338.12 um, the core is 48 x 3.78 + 1,338.12 = 1,519.56 um high
# and the die 1,542.24 um. The aspect bound of 2.75 then allows a die
# 4,241.16 um wide and the die-area goal 4,260.7 um, so the west column and
# the three channels share at most 4,241.16 - 2 x 10.08 - 4 x 915.36 =
# 559.56 um.
# The column holds the two turned accumulator memories (2 x 191.34 um), the
# band of 100 um between them and 10.08 um from memory B to u_band0, and
# each memory moves up to a Metal2 track's pitch east to put its pin column
# on a track (0.31 and 0.06 um here): 493.13 um, 493.44 on whole sites. The
# channels carry no links and take 13 um, 12.96 on whole sites. That gives
# a die of 4,213.92 x 1,542.24 um (6,498,876 um2, 1.1% under the goal,
# 2.73:1).
export CORE_UTILIZATION = 0.52
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export MACRO_HALO = 20
export MACRO_SPACING = 10.08
export PARTITION_SPACING = 13
export WEST_COLUMN_WIDTH = 493.44
export ACCUM_BAND_WIDTH = 100
export SOUTH_STRIP_ROWS = 48
export PIN_LAYER_SOUTH = Metal4
export PIN_LAYER_WEST = Metal3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# POWER GRID
# TopMetal1 straps in VSS and VDD pairs every 50.4 um, the first pair's VSS
# strap centred 12.6 um in from the core's west edge. The memory placement
# reads these figures too.
export GRID_STRAP_WIDTH = 2.2
export GRID_STRAP_SPACING = 2.6
export GRID_STRAP_PITCH = 50.4
export GRID_STRAP_OFFSET = 12.6

# SCAN
export SCAN_CHAINS = 9
export SCAN_SYNC_FIRST = *.stage1$$*

# SPARE CELLS
# One row along the middle of the south strip (38 groups, 110 um apart), a
# second, offset pair of rows at its west end around the register port,
# the bridge and the sequencer, and a column of narrower groups between the
# capture registers of the accumulator band (plan, *Spare cells*). The
# reg_clk group stands beside the register port. Spare flops take the reset
# of the flops around them, never one of the synchronizers or release
# stages.
export SPARE_GRID = {10.08 11.34 4203.84 192.78 38 1} {65.28 11.34 617.28 192.78 5 2} \
  {238.53 195.46 264.99 1019.94 1 4 24}
export SPARE_DOMAIN_GROUPS = {60 87 reg_clk}
export SPARE_ROW_WIDTH = 40
export SPARE_REACH = 145
export SPARE_CLOCK = clk
export SPARE_RESET_SKIP = u_clk_reset.* u_reg_reset.* u_release*

# PLACEMENT
# The strip and the band between the memories hold every cell of the top,
# about 0.55 of their rows. At a target density of 0.60 the placer spread
# them evenly, and error former 0's half-band logic landed 650 um west of
# its registers, under the memory column (-0.221 ns with ideal clocks at
# global route, run top-t1). A target of 0.70 leaves room for each unit to
# stay together.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# A few cells land between partitions, where the nearest row lies up to
# 400 um away, so the legalizer may move them that far (in microns).
export DPL_MAX_DISPLACEMENT = 500 450
export PORT_BUFFER = sg13g2_buf_4
export SETUP_MARGIN = 0.1

# CLOCK TREE
# Repeaters every 300 um along the tree's trunks: at the kit's 100 the
# partitions' clock pins came 3.4 ns after the clock port and the
# registers 5.9 ns after it, for 4.4 mm across the die; at 300, 2.6 to 2.9
# and 5.3 ns (trial trees on the placement of run top-next, estimated from
# placement). The trunk's buffers drive 300 um of wire well within their
# slew limit.
export CTS_BUF_DISTANCE = 300
# Cells that the tree builder or the ECO's repairs leave over a partition
# are moved out before legalization.
export EVICT_FROM_BLOCKAGES = 1
# The top's own clock structure (clock_trunk.tcl): a buffer at each clock
# pin, a balanced trunk along the south strip with one tap per partition, a
# branch up the west column into the accumulator band, and the tree
# builder's leaves below each tap.
export CLOCK_TRUNK = 1
export CLOCK_TRUNK_PORT = clk
export CLOCK_ROOT_PORTS = reg_clk
# Trunk buffers at most 600 um apart: about 0.22 ns a stage at the slow
# corner with the flow's clock wire estimate, whose resistance is six times
# the routed one, so longer stages would show slews that the routed trunk
# does not have (run top-clock).
export CLOCK_TRUNK_SPACING = 600
# Memory clock pins ahead of the registers (specification, Timing budgets)
export CLOCK_MEMORY_LEAD = 0.7

# ROUTING
# With the flat 0.3 of the placement estimate, the routed top took 49
# rounds to clear its overflow, sent its north-south nets round partition 0
# (3.89 m of wire) and then spent over 30 minutes on each incremental route
# after the repairs (run top-grt-nondr). Reductions of 0.15 on every layer
# cleared it in 19 rounds with 3.07 m, about the placement estimate
# (run top-grt); the top's cells fill a fifth of its core, so detailed
# routing has room outside the strips' busiest stretches.
export ROUTE_ADJUST_METAL2 = 0.15
export ROUTE_ADJUST_METAL3 = 0.15
export ROUTE_ADJUST_UPPER = 0.15
export GRT_CONGESTION_ITERATIONS = 100
# Each change that the repair made after global routing took a new route
# of its net, minutes apiece near the router's capacity (run top-grt-nondr).
export GRT_REPAIR_ESTIMATE = placement
# Buffer removal in the setup repair, with the incremental router open,
# crashed the router on the net that it merged (signal 11 in
# GlobalRouter::removeNet from UnbufferMove, run top-next): the repair at
# this stage only sizes, swaps, buffers and clones.
export GRT_SETUP_REPAIR_ARGS = -skip_buffer_removal
# The repair after global routing left a buffer over partition 0, on a net
# that goes round it (run top-grt-nondr).
export GRT_DPL_MAX_DISPLACEMENT = $(DPL_MAX_DISPLACEMENT)

# ECO AND FINAL STAGE
# After antenna repair, the detailed route of the whole top stalled in one
# worker of its guide-tile round for over 30 minutes with each of three
# seeds (run top-antenna). The top's ECO rounds therefore start from the
# detailed route and leave its antenna violations alone. They repair the
# setup and hold misses of the routed top (-1.436 ns and -0.239 ns in the
# flow's own extraction, run top-route); the first round left -0.939 ns on
# the register bridge's read path across the strip, through nets of up to
# 300 fF that the second round cuts. Each round gives its input's antenna
# violations their diodes ahead of its own route, which routes those nets
# again with the rest (67 violations after the detailed route of run
# top-final, 72 after its ECO).
export ECO_FIRST_INPUT = 5_2_route
export ECO_ANTENNA_REPAIR = 0
# With the partition's pin antenna values in its LEF and no diodes put at
# its inputs before routing, the first round's diodes came with long
# partition nets into its route, whose fourth pass then spent over 30 min
# and 13 GB on one worker's set-up at 95 violations (run top-13). Without
# them the round routed clean in four passes (run top-13-s3), and the last
# antenna stage gives the diodes, routing only their nets.
export ECO_ANTENNA_FIRST = 0
# The second round cuts long wires on failing setup paths and over their
# slew or load limit every 600 um: at the kit's 200 um its repeaters
# (sg13g2_buf_4, about 0.25 ns a stage at the slow corner) made the
# register bridge's read path slower than the uncut wire, -1.673 ns against
# -0.530 ns at 600 um in the flow's extraction (run top-next, second round
# from the same first).
export ECO_MAX_WIRE = 600
# The first round repairs setup to 2.25 ns, 0.1 ns over release 1.1's
# +2.144 ns, which release 1.3 keeps as the top's target. At the kit's
# 0.15 ns the flow left the worst path alone, a bit of the register
# bridge's negate register across the strip to an error former: +2.066 ns
# (run top-13c) and +2.102 ns (release 1.3's release run) at sign-off.
# With 2.25 the round sized two cells and added two buffers on it, and
# sign-off read +2.253 ns (run top-13d).
export ECO_SETUP_MARGIN = 2.25
# Hold is repaired in the second round, on the first round's routed clock
# edits (see the ECO's repair step).
export ECO_HOLD_ROUND = limits
export ECO_HOLD_FUNC = 1
# The first round's legalization moves only new and resized cells (see the
# ECO's repair step), so that routed nets it need not change keep their
# wires.
export ECO_LOCK_FIRST = 1
# The pin stages hold the registers on the chn_* and det_* port paths.
export PORT_REGISTERS = u_chn_pin* u_det_pin*
export PORT_CLOCK = clk

# LAST HOLD MISSES
# The rounds left the accumulator's capture registers' scan inputs short of
# hold (-0.378 ns in sign-off, run top-next): a last stage gives each
# endpoint under the margin delay cells of its own.
# Sign-off read 0.1 to 1 ps less than the stage's 0.08 ns (+0.0808 ns in
# run top-13c, +0.0800 ns in release 1.3's release run, against release
# 1.1's +0.0809 ns); at 0.09 ns it read +0.0873 ns (run top-13d2).
export HOLD_FIX_MARGIN = 0.09
export HOLD_FIX_CELL = sg13g2_dlygate4sd3_1
# Every memory output whose net holds 60 fF or more gets a buffer at its
# pin: the routed top's accumulator memories had outputs at 64.2 and
# 64.7 fF against 64 fF in the flow's own final extraction (run top-rebuild,
# first pass).
export LIMIT_MACRO_CAP = 60
export LIMIT_MACRO_MASTERS = RM_IHPSG13_*

# LAST ANTENNA VIOLATIONS
# The rounds and the hold stage left 15 antenna nets (run top-next); a last
# stage gives them diodes, round by round, and routes only their nets.
export ANTENNA_FIX_INPUT = 5_6_hold

# SPARE RESETS
# The diodes at the partitions' and memories' pins and the repairs after the
# chain stage moved the flops around group g14, whose spare flop_1 kept the
# reset of 3 of its 8 nearest flops where another source had 5 (spare
# check of run top-141a). A last stage votes the
# spare flops' resets again on the routed database.
export SPARE_RESETS_INPUT = 5_7_antenna
export SPARE_RESET_FANOUT = 8
export FINAL_ECO_STAGE = 5_9_resets

# GDS
# The partition's layout is merged in with the cells' and memories'.
export LEVEL_GDS = $(BAND_DIR)/6_final.gds
