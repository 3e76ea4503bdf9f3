source flow/scripts/open.tcl
source flow/scripts/pin_order.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set core [$block getCoreArea]

# WEST EDGE
# South to north, packed four Metal3 tracks apart within the south strip.
set west [ordered_ports {
  clk rst_n reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
  scan_en scan_mode scan_in* scan_out*
}]
set from [expr {[microns [$core yMin]] + 4.2}]
spread_pins $west $::env(PIN_LAYER_WEST) west $from [expr {$from + 1.68 * [llength $west]}]

# SOUTH EDGE
# The valids first, then the channelizer's bit-interleaved order with each
# chn_data bit beside the det_data bit of the same index, spread evenly under
# the partition row.
set south [ordered_ports {chn_valid* det_valid*}]
set bits [llength [ordered_ports {chn_data*}]]
for {set bit 0} {$bit < $bits} {incr bit} {
  lappend south "chn_data\[$bit\]" "det_data\[$bit\]"
}
set row_start {}
set row_end {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set box [$inst getBBox]
    lappend row_start [microns [$box xMin]]
    lappend row_end [microns [$box xMax]]
  }
}
spread_pins $south $::env(PIN_LAYER_SOUTH) south \
  [tcl::mathfunc::min {*}$row_start] [tcl::mathfunc::max {*}$row_end]

set count [llength [$block getBTerms]]
if {[llength $west] + [llength $south] != $count} {
  error "pin order names [expr {[llength $west] + [llength $south]}] of $count ports"
}

save_stage 2_3_pins
