source flow/scripts/handoff_open.tcl
set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
set ::env(SIGNOFF_MODE) $mode
if {[llength $corner] != 1} {
  error "one corner a session, not '$corner'"
}

# The port budgets pick their reference register from the routed clock
# arrivals, so the corner's parasitics are read ahead of the constraints.
# With this corner alone loaded, the register is the one that sign-off,
# which reads one corner at a time, picks at it.
add_partition_views
read_kit
read_db $::env(RUN_DIR)/6_final.odb
read_handoff_parasitics
read_constraints

set path $::env(HANDOFF_DIR)/${name}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 6 $path

# The file names its source, where each exception has its reason.
set stream [open $path]
set text [read $stream]
close $stream
set origin "# Mode $mode of [join $::env(SDC_FILES) {, }] at the $corner corner,\n# read on the routed database with that corner's sign-off parasitics.\n# The reason for each exception is given beside it there.\n"
if {![regsub {\n(current_design )} $text "\n$origin\\1" text]} {
  error "no current_design in $path"
}
set stream [open $path w]
puts -nonewline $stream $text
close $stream
