# Layout picture

source [file join $::env(FLOW_BLOCK) setup.tcl]

# Read the views and the stage's DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die, without the supply grid, which would hide the cells, and
# without instance names: the drawing fits only some macros' names, so none is
# drawn, and the documents name the macros by place.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
set highlight [expr {[info exists ::env(PICTURE_HIGHLIGHT)] ? $::env(PICTURE_HIGHLIGHT) : ""}]
if {$highlight eq ""} {
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
} else {
  # Frame the die exactly, so that marks can be put where the cells are
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set die_width [expr {double([$die dx]) / $units}]
  set die_height [expr {double([$die dy]) / $units}]
  save_image -width $width -area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
}
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture was written to $::env(PICTURE_PNG)"
}

# Mark the cells that a change list (PICTURE_HIGHLIGHT, as the ECO stages'
# count_changes writes it) names as added: a white square of at least three
# pixels at each, and a larger yellow one at each added flop
if {$highlight ne ""} {
  set height [expr {round($width * $die_height / $die_width)}]
  set scale [expr {$width / $die_width}]
  set marks {}
  set in [open $highlight r]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] ne "added"} {
      continue
    }
    # The change list escapes brackets as the DEF does; Tcl's list reading
    # takes the escapes off, so look the name up with them put back too
    set inst [[ord::get_db_block] findInst [lindex $line 1]]
    if {$inst == "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {"\[" "\\\[" "\]" "\\\]"} [lindex $line 1]]]
    }
    if {$inst == "NULL"} {
      error "the change list names [lindex $line 1], which the layout lacks"
    }
    set box [$inst getBBox]
    set flop [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
    set half [expr {$flop ? 4.0 : 1.5}]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $units * $scale}]
    set y [expr {$height - (([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $units * $scale}]
    lappend marks [format "fill %s rectangle %.1f,%.1f %.1f,%.1f" [expr {$flop ? "yellow" : "white"}] \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  close $in
  set count [llength $marks]
  if {$count == 0} {
    error "the change list $highlight names no added cell"
  }

  # Draw the marks in batches of 400, each one argument: a file of them
  # (-draw @file) is refused by ImageMagick's security policy
  set arguments {}
  for {set first 0} {$first < $count} {incr first 400} {
    lappend arguments -draw [join [lrange $marks $first [expr {$first + 399}]] " "]
  }
  exec convert $::env(PICTURE_PNG) -stroke black -strokewidth 0.5 {*}$arguments $::env(PICTURE_PNG)
  puts "flow: marked $count added cells"
}
puts "flow: wrote $::env(PICTURE_PNG)"
