source flow/scripts/open.tcl
open_stage 3_3_place

set failures 0

# UNCONSTRAINED ENDPOINTS
# check_setup returns 1 when it finds nothing
set constrained [check_setup -verbose -unconstrained_endpoints]
if {!$constrained} {
  incr failures
}

# MACROS
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  if {$orient ni {R0 MX} || $status ne "FIRM"} {
    puts "illegal macro: [$inst getName] $orient $status"
    incr failures
  }
}
check_placement -verbose

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "power grid $net: $message"
    incr failures
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating != 0} {
  incr failures
}

puts "placement check failures: $failures"
if {$failures != 0} {
  exit 1
}
