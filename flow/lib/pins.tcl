# Pin rows

# Place ports in the given order along one edge of the die
# The edge is west, east, north or south; from and to are positions along it in
# microns, and the pins alternate over the given layers.
proc place_pin_row {ports edge from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_left [expr {double([$die xMin]) / $units}]
  set die_right [expr {double([$die xMax]) / $units}]
  set die_bottom [expr {double([$die yMin]) / $units}]
  set die_top [expr {double([$die yMax]) / $units}]

  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]

  # Walk the ports and put each at its place on the edge
  set index 0
  foreach port $ports {
    set position [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list $die_left $position] }
      east  { set location [list $die_right $position] }
      south { set location [list $position $die_bottom] }
      north { set location [list $position $die_top] }
      default { error "place_pin_row: unknown edge $edge" }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# List the bits of a bus port, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
