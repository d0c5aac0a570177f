# Port buffers

# Put a buffer between each input port and its logic
# buffer_ports leaves out inputs under case analysis and, on this platform,
# some inputs that the constraints describe, so every input port whose net
# still reaches a cell other than a buffer gets one here. Clock ports are left
# to the clock tree. The new buffer stands at the port's pin.
proc buffer_input_ports {buffer_cell skip_ports} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] != "INPUT" || [lsearch -exact $skip_ports $name] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }

    # Does any load lie outside a buffer?
    set bare 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master_name]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }

    # Buffer the whole net at the pin's place, pulled into the core
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin] / double($units) + 1.0, min($x, [$core xMax] / double($units) - 2.0))}]
    set y [expr {max([$core yMin] / double($units) + 1.0, min($y, [$core yMax] / double($units) - 2.0))}]
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name "port_buffer_$safe" -net_name "port_net_$safe"]

    # Keep the buffer and the port's own net as built: timing repair took
    # rst_n's buffer out and put the synchronisers back on the port.
    set buffer_inst [$block findInst [get_full_name $buffer]]
    $buffer_inst setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    puts "buffer_input_ports: $name buffered by $buffer_cell"
    incr added
  }
  return $added
}
