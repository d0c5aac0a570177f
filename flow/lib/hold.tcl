# Hold margin at SRAM pins

# SRAM input pins whose hold slack is under the margin (ps)
# The SRAMs have one typical timing view, which stands in at the fast corner
# too, so their input pins are held to a wider hold margin than the flops.
proc macro_hold_pins {margin} {
  set short {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack > 1e20} {
        continue
      }
      if {$slack < $margin} {
        lappend short $pin
      }
    }
  }
  return $short
}

# Put one buffer before each SRAM input pin short of the margin
proc pad_macro_hold {margin buffer_cell} {
  set pins [macro_hold_pins $margin]
  foreach pin $pins {
    insert_buffer -load_pins [list $pin] -buffer_cell $buffer_cell \
      -buffer_name macro_hold -net_name macro_hold_net
  }
  return [llength $pins]
}
