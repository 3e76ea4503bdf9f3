set stage $::env(SPARES_STAGE)
set database $::env(RUN_DIR)/$stage.odb
if {![file exists $database]} {
  puts "spares_export: no database $database"
  exit 1
}
read_db $database

# Stages before the final one keep no DEF or netlist of their own.
file mkdir $::env(SPARES_OUT)
write_def $::env(SPARES_OUT)/$stage.def
write_verilog $::env(SPARES_OUT)/$stage.v
puts "spares_export: $database written to $::env(SPARES_OUT)/$stage.def and $stage.v"
