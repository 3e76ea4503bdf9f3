include flow/kit.mk

export DESIGN_NAME = irc_band
BAND_VERILOG ?= $(sort $(wildcard rtl/core/*.v)) $(sort $(wildcard rtl/ihp/*.v))
export VERILOG_FILES = $(BAND_VERILOG)

# CONSTRAINTS
# The same files serve sign-off's func and shift modes, which set
# SIGNOFF_MODE. Without it they give the flow's own mode, with scan_en
# left free. SDC_FILE only feeds the synthesis step's copy.
export SDC_FILE = constraints/irc_band/clocks.sdc
export SDC_FILES = constraints/irc_band/clocks.sdc constraints/irc_band/ports.sdc

# SYNTHESIS
# The default ABC script leaves slow logic on this kit. The area script maps
# for delay, and the buffers that it adds are removed at the floorplan.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 4096

# FLOORPLAN
# The top's die-area goal (6,571,000 um2) at its aspect bound of 2.75 and a
# 1,542 um tall top (the partition, 48 rows of south strip and margins)
# leaves 4,241 um of width. Less a west column of about 495 um, three
# 13 um channels and margins, each of four partitions gets 915 um. The
# height is the turned bank memory, the delay line and a strip of 28 rows
# between them. Release 1.0's partition was 1,064.64 x 1,149.12 um.
export CORE_WIDTH = 895.2
export CORE_HEIGHT = 1315.44
# The cells' share of the free core that the floorplan check holds.
export CORE_UTILIZATION = 0.52
# Margins keep the core on whole sites and rows of the die's own grid.
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export MACRO_SPACING = 10.08
export MACRO_HALO = 20
# The least width of logic between the bank memories' keep-outs, and the
# least height of the strip between them and the delay line.
export CENTRE_MIN = 300
export STRIP_MIN = 100
# The core grid's TopMetal1 straps (pdn.tcl), which the turned memories'
# supply stripes meet.
export STRAP_WIDTH = 2.2
export STRAP_SPACING = 2.6
export STRAP_PITCH = 50.4
export STRAP_OFFSET = 12.6
export PIN_LAYER = Metal4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
export SCAN_CHAINS = 2

# SPARE CELLS
# Boxes in um with columns and rows of groups (plan, *Spare cells*): the
# centre column, the strip under the delay line, the column east of it, and
# a second, offset grid over the configuration registers. Groups are added
# wherever a row lies further than SPARE_REACH from one.
export SPARE_GRID = {221.73 11.34 693.63 815.82 4 6} {10.08 815.82 905.28 921.22 8 1} \
  {715.57 921.22 905.28 1326.78 2 3} {398.7 78.4 634.7 346.6 2 2}
export SPARE_ROW_WIDTH = 40
export SPARE_REACH = 145
export SPARE_CLOCK = clk

# CLOCK TREE
export CLOCK_PORT_BUF = sg13g2_buf_16

# PLACEMENT
# Scan flops, port buffers and the placer's pin allowance bring the cells to
# about 68% of the free core. The placer raises a lower target to that.
export PLACE_DENSITY = 0.68
export PORT_BUFFER = sg13g2_buf_4

# The tap registers' fan-out into the conjugate products limits the level.
# Placed by wire length alone, with a 0.1 ns repair margin, a tap register
# reached its products through a string of sg13g2_buf_1 fan-out buffers,
# one of them driving 236 fF (1.1 ns), and the level read -0.408 ns at
# global route (run band-13-t1). Timing-driven placement draws the
# registers to their products, and the larger margin sizes their trees
# before the clock tree takes its share: +0.003 ns at global route with
# no overflow and 0.4% more wire than release 1.2 (run band-13-t2).
export GPL_TIMING_DRIVEN = 1
export SETUP_MARGIN = 0.3

# WIRE RC
# Layer resistance and capacitance fitted to this level's routed extraction
# (scripts/fit_layer_rc.py). The platform's values give Metal5 0.086 fF/um,
# where the routed nets read about 0.15 to 0.19 nominal, so long nets were
# timed too fast from placement to the ECO.
export LAYER_RC = flow/irc_band/layer_rc.tcl

# ECO
# The first round's legalization moves only new and resized cells. With
# every cell free, the tap registers' nets came back from its route 1.4 ns
# slower than the repair had estimated (-1.282 ns, run band-t3-build), as
# at the top (run top-next).
export ECO_LOCK_FIRST = 1
# Release 1.2's first round repaired to +0.159 ns on its estimate, and its
# route took that back to -0.181 ns before the later rounds (run
# release-12-band). A wider margin leaves the +0.050 ns that the level
# must keep for rerouted nets.
export ECO_SETUP_MARGIN = 0.25

# LAST REPAIRS
# The last stage repairs, on the routed extraction, memory outputs near
# their load limit (64 fF), which sign-off's extraction has put up to 0.7 fF
# above the flow's (runs band-next and top-rebuild), and hold misses below
# the margin. Its own route moved seven other endpoints up to 35 ps under
# zero (run band-t3-build), hence the margin.
export HOLD_FIX_INPUT = 5_5_eco
export LIMIT_MACRO_CAP = 60
export LIMIT_MACRO_MASTERS = RM_IHPSG13_*
export HOLD_FIX_MARGIN = 0.05
export HOLD_FIX_CELL = sg13g2_dlygate4sd3_1

# LAST ANTENNA VIOLATIONS
# The hold stage's delay cells and buffers left four nets over the antenna
# ratio, up to 225 (run band-t3-build): a last stage gives them diodes.
export ANTENNA_FIX_INPUT = 5_6_hold

# The antenna stage's routes changed the neighbours of a memory output's
# 267 um net, and its load rose from 46.4 fF on the hold stage's
# extraction to 64.72 fF (u_bank.u_ram_a.u_macro/A_DOUT[13], over the
# memory's 64 fF in run band-13). The last repairs run again on the
# antenna stage's extraction.
export FINAL_ECO_STAGE = 5_8_limits
# Sign-off's extraction of run band-13 found these two nets, on pins B and
# C of one sg13g2_nor3_1, shorted, where the router's check and the kit's
# deck passed them. Routed again, the layout matched its netlist (run
# band-13-reroute).
export LIMITS_REROUTE_NETS = _16608_ _17044_
