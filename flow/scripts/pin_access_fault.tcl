source flow/scripts/open.tcl
open_stage 3_3_place

# BLOCKED MEMORY PIN
# The router computes access once for each memory master and orientation,
# against the master's own shapes, so a blockage or another cell over the
# pin leaves its count unchanged. The obstruction is therefore added to the
# master. The delay line's master has one instance, so exactly one pin of
# the level loses its access.
set memory [find_macro $::env(PIN_ACCESS_FAULT_MACRO)]
set iterm [$memory findITerm $::env(PIN_ACCESS_FAULT_PIN)]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "$::env(PIN_ACCESS_FAULT_MACRO)/$::env(PIN_ACCESS_FAULT_PIN) is not a connected pin"
}
set master [$memory getMaster]
set margin [dbu 0.5]
set tech [ord::get_db_tech]
foreach mpin [[$iterm getMTerm] getMPins] {
  foreach box [$mpin getGeometry] {
    foreach layer {Metal2 Metal3} {
      set obstruction [odb::dbBox_create $master [$tech findLayer $layer] \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      if {$obstruction eq "NULL"} {
        error "no obstruction could be added to [$master getName] on $layer"
      }
    }
  }
}
puts "obstruction over [$memory getName]/[[$iterm getMTerm] getName] on net [[$iterm getNet] getName]"

write_db $::env(PIN_ACCESS_FAULT_DB)
