source flow/lib/platform.tcl
set_thread_count $::env(NUM_THREADS)

set failures 0
proc give_up {message} {
  puts "FAIL $message"
  exit 1
}
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# INPUTS
set level $::env(HANDOFF_LEVEL)
set lef $::env(HANDOFF_LEF)
set liberty_pattern $::env(HANDOFF_LIBERTY)
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
set obstruction_layers $::env(HANDOFF_OBS_LAYERS)
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports
set liberties [lmap corner $corners {string map [list CORNER $corner] $liberty_pattern}]
foreach file [concat [list $lef] $liberties] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# LIBRARIES
if {[catch {
  read_lef $tech_lef
  read_lef $lef
  define_corners {*}$corners
  foreach corner $corners liberty $liberties {
    read_liberty -corner $corner $liberty
  }
} message]} {
  give_up "the views do not read: $message"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  give_up "$lef holds no macro $level"
}
if {[$master getType] ne "BLOCK"} {
  fail "abstract: $level is of class [$master getType], not BLOCK"
}

# PINS OF THE ABSTRACT
# A signal pin must lie on an edge of the outline. Each side of every pin
# shape is compared with the outline in database units.
set width [$master getWidth]
set height [$master getHeight]
set signal_pins {}
set supply_pins {}
set pin_layers {}
set pin_edges {}
set inner {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set layers {}
  set edges {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend layers [$layer getName]
      if {[$box xMin] <= 0} { lappend edges west }
      if {[$box xMax] >= $width} { lappend edges east }
      if {[$box yMin] <= 0} { lappend edges south }
      if {[$box yMax] >= $height} { lappend edges north }
    }
  }
  set layers [lsort -unique $layers]
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supply_pins $name [list [$term getSigType] $layers]
    continue
  }
  dict set signal_pins $name [string tolower [$term getIoType]]
  foreach layer $layers {
    dict incr pin_layers $layer
  }
  foreach edge [lsort -unique $edges] {
    dict incr pin_edges $edge
  }
  if {[llength $edges] == 0} {
    lappend inner $name
  }
}
puts "LEF $level: [dict size $signal_pins] signal pins, layers [dict get $pin_layers], edges [dict get $pin_edges]"
if {[dict size $signal_pins] == 0} {
  fail "abstract: no signal pin"
}
if {[llength $inner] > 0} {
  fail "abstract: [llength $inner] signal pins off the edges, such as [join [lrange $inner 0 4] {, }]"
}

# SUPPLY PINS
set uses {}
dict for {name entry} $supply_pins {
  lassign $entry use layers
  puts "LEF $level: supply pin $name, $use, on [join $layers { }]"
  lappend uses $use
  if {$layers ne [list $supply_layer]} {
    fail "abstract: supply pin $name on [join $layers { }], not $supply_layer"
  }
}
foreach use {POWER GROUND} {
  if {$use ni $uses} {
    fail "abstract: no $use pin"
  }
}

# OBSTRUCTIONS
# Every routing layer that the level uses must be blocked over the outline,
# and no layer above them, so that the level above can route there.
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend blocked [$layer getName] [expr {double([$box dx]) * [$box dy] / $width / $height}]
  }
}
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set blocked_routing [lmap layer $routing {expr {[dict exists $blocked $layer] ? $layer : [continue]}}]
set others [lmap layer [dict keys $blocked] {expr {$layer in $routing ? [continue] : $layer}}]
puts "LEF $level: obstructions on [join $blocked_routing { }], and on [join $others { }]"
if {$blocked_routing ne $obstruction_layers} {
  fail "abstract: obstructions on [join $blocked_routing { }], not on [join $obstruction_layers { }]"
}
foreach layer $obstruction_layers {
  if {[dict exists $blocked $layer]} {
    set covered [tcl::mathop::+ {*}[dict get $blocked $layer]]
    if {$covered < 0.99} {
      fail "abstract: the obstruction on $layer covers [format %.1f [expr {100.0 * $covered}]]% of the outline"
    }
  }
}

# ANTENNA FIGURES
# Read from the LEF text, pin by pin, since a reader keeps only some of them.
# An input that no wire inside the level reaches has no figure at all, and
# is listed apart.
set statements {}
set pin ""
set file [open $lef]
while {[gets $file line] >= 0} {
  if {[regexp {^  PIN (\S+)\s*$} $line -> pin]} {
    dict set statements $pin {}
  } elseif {$pin ne "" && [regexp {^  END (\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*(ANTENNA[A-Z]+)\s} $line -> keyword]} {
    if {$keyword ni [dict get $statements $pin]} {
      dict lappend statements $pin $keyword
    }
  }
}
close $file
set counts {}
set bare {}
set unused {}
dict for {name direction} $signal_pins {
  set found [expr {[dict exists $statements $name] ? [dict get $statements $name] : {}}]
  foreach keyword $found {
    dict incr counts $keyword
  }
  if {$direction eq "input" && [llength $found] == 0} {
    lappend unused $name
    continue
  }
  set needed [expr {$direction eq "input" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  if {$needed ni $found} {
    lappend bare "$name ($direction, no $needed)"
  }
}
puts "LEF $level: antenna statements [join [lmap {keyword count} $counts {list $keyword $count}] {, }]"
puts "LEF $level: [llength $unused] inputs without a wire inside[expr {[llength $unused] > 0 ? " ([join $unused {, }])" : ""}]"
if {[llength $bare] > 0} {
  fail "abstract: [llength $bare] signal pins without their antenna figure, such as [join [lrange $bare 0 2] {, }]"
}

# LIBERTY PINS
# Each corner's view must have exactly the abstract's signal pins, in the
# same directions.
foreach corner $corners liberty $liberties {
  set cells [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cells] != 1} {
    give_up "$liberty holds no cell $level in a library ${level}_$corner"
  }
  set liberty_pins {}
  foreach port [get_lib_pins ${level}_$corner/$level/*] {
    if {![sta::LibertyPort_is_pwr_gnd $port]} {
      dict set liberty_pins [get_name $port] [get_property $port direction]
    }
  }
  set no_liberty [lmap name [dict keys $signal_pins] {expr {[dict exists $liberty_pins $name] ? [continue] : $name}}]
  set no_lef [lmap name [dict keys $liberty_pins] {expr {[dict exists $signal_pins $name] ? [continue] : $name}}]
  set turned {}
  dict for {name direction} $signal_pins {
    if {[dict exists $liberty_pins $name] && [dict get $liberty_pins $name] ne $direction} {
      lappend turned $name
    }
  }
  puts "LIBERTY $corner: [dict size $liberty_pins] signal pins"
  if {[llength $no_liberty] > 0} {
    fail "pins: [llength $no_liberty] LEF pins without a Liberty pin at $corner, such as [join [lrange $no_liberty 0 4] {, }]"
  }
  if {[llength $no_lef] > 0} {
    fail "pins: [llength $no_lef] Liberty pins without a LEF pin at $corner, such as [join [lrange $no_lef 0 4] {, }]"
  }
  if {[llength $turned] > 0} {
    fail "pins: [llength $turned] pins with another direction in the Liberty view at $corner, such as [join [lrange $turned 0 4] {, }]"
  }
}

# WRAPPER
# A netlist of one instance links the level as a macro, as the level above
# would use it. Bus pins are declared as buses.
set buses {}
dict for {name direction} $signal_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set wrapper $reports/${level}_wrapper.v
set file [open $wrapper w]
puts $file "// Generated by flow/lib/handoff_macro_check.tcl from $lef"
puts $file "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set range [expr {[llength $indices] > 0 ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $file "  [dict get $bus_direction $base] $range$base;"
}
puts $file "  $level u_$level ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $file "endmodule"
close $file

if {[catch {
  read_verilog $wrapper
  link_design ${level}_wrapper
} message]} {
  give_up "the wrapper does not link: $message"
}
set instance [get_cells u_$level]
set linked [get_property $instance ref_name]
set linked_cell [get_lib_cells -quiet -of_objects $instance]
if {$linked ne $level || [llength $linked_cell] == 0} {
  fail "wrapper: u_$level links to '$linked' with no Liberty cell"
}
set connected [llength [get_pins u_$level/*]]
puts "WRAPPER ${level}_wrapper: u_$level of $linked, $connected pins, Liberty cell [get_full_name [lindex $linked_cell 0]]"
if {$connected != [dict size $signal_pins]} {
  fail "wrapper: $connected pins on u_$level against [dict size $signal_pins] in the abstract"
}

if {$failures > 0} {
  puts "FAIL abstract and timing views of $level: $failures checks failed"
  exit 1
}
puts "PASS abstract and timing views of $level"
