read_db $::env(ECO_BASE_DB)
set file [open $::env(ECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
