# Ports matching each pattern, in pattern order and by bit within a bus.
proc ordered_ports {patterns} {
  set bterms [[ord::get_db_block] getBTerms]
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm $bterms {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend group [list $bit $name]
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# Pins spread evenly between two points of one edge, on the layer's tracks.
proc spread_pins {names layer edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {round($along / 0.48) * 0.48}]
    switch $edge {
      south { set location [list $along [microns [$die yMin]]] }
      north { set location [list $along [microns [$die yMax]]] }
      west { set location [list [microns [$die xMin]] [expr {round($along / 0.42) * 0.42}]] }
      east { set location [list [microns [$die xMax]] [expr {round($along / 0.42) * 0.42}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size {0.30 0.80} -force_to_die_boundary -placed_status
    incr index
  }
}
