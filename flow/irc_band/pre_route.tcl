# MEMORY INPUTS
# Each memory input that logic drives gets a diode at the pin (see the
# macro pin diodes), legalized before global routing.
source flow/scripts/macro_diodes.tcl
puts "diodes at memory inputs: [memory_input_diodes memory_diode]"
detailed_placement
check_placement
global_connect
