source flow/lib/platform.tcl
set_thread_count $::env(NUM_THREADS)

proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
# FLAT_BLOCKS names each hardened block as MODULE=NETLIST. The parasitics
# folder holds LEVEL_CORNER.spef for the top and for every block.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP)
set top [file rootname [file tail $top_netlist]]
set blocks {}
foreach entry $::env(FLAT_BLOCKS) {
  lassign [split $entry =] module netlist
  dict set blocks $module $netlist
}
set reports $::env(FLAT_REPORTS)
file mkdir $reports

if {$corner ni $corners} {
  give_up "corner $corner is none of $corners"
}
set liberties [list [corner_liberty $corner]]
foreach liberty $::env(FLAT_MACRO_LIBS) {
  lappend liberties [string map [list CORNER $corner] $liberty]
}
set spefs [dict create $top $::env(FLAT_PARASITICS)/${top}_$corner.spef]
foreach module [dict keys $blocks] {
  dict set spefs $module $::env(FLAT_PARASITICS)/${module}_$corner.spef
}
foreach file [concat $liberties [dict values $blocks] [list $top_netlist $sdc] [dict values $spefs]] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# LIBRARIES AND NETLISTS
# Fill and tap cells have no Liberty view and no pins, so they link as empty
# boxes. Any other cell with connections must have a view, since an empty
# box would hide its arcs from timing.
read_liberty [lindex $liberties 0]
set cell_libraries [get_libs *]
foreach liberty [lrange $liberties 1 end] {
  read_liberty $liberty
}
set macro_masters {}
foreach library [get_libs *] {
  if {$library ni $cell_libraries} {
    lappend macro_masters {*}[lmap cell [get_lib_cells [get_full_name $library]/*] {get_property $cell name}]
  }
}
set masters {}
foreach netlist [concat [dict values $blocks] [list $top_netlist]] {
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s*\(\s*\.} $line -> master]} {
      dict set masters $master 1
    }
  }
  close $channel
  read_verilog $netlist
}
set unknown [lmap master [dict keys $masters] {
  expr {[dict exists $blocks $master] || [llength [get_lib_cells -quiet */$master]] > 0 ? [continue] : $master}
}]
if {[llength $unknown] > 0} {
  give_up "no Liberty view of [join $unknown {, }]"
}
link_design -hier $top

set instances {}
foreach module [dict keys $blocks] {
  set found [lmap cell [get_cells -quiet * -filter "ref_name == $module"] {get_full_name $cell}]
  if {[llength $found] == 0} {
    give_up "$top holds no instance of $module"
  }
  dict set instances $module $found
}

# PARASITICS
read_spef [dict get $spefs $top]
dict for {module names} $instances {
  foreach name $names {
    read_spef -path $name [dict get $spefs $module]
  }
}

# A driver without parasitics counts only if its net has a load. Unused
# outputs (tie cells, dummy clock loads, the SRAM's dout0) have no net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set list unannotated
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[string match "*partially*" $line]} {
    set list partial
  } elseif {[regexp {^\S+$} $line]} {
    lappend $list $line
  }
}
set open_nets {}
foreach name $unannotated {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend open_nets $name
  }
}
set open_nets [concat $open_nets $partial]
puts "parasitics: [llength $open_nets] loaded nets unannotated, [llength $unannotated] unloaded drivers without parasitics"
if {[llength $open_nets] > 0} {
  give_up "[llength $open_nets] nets without parasitics, such as [join [lrange $open_nets 0 4] {, }]"
}

# CONSTRAINTS
set ::env(EMU_MODE) $mode
set clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all -line {^.*(STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0473|not found).*$} $messages]
if {$unmatched > 0} {
  give_up "$unmatched constraints match nothing in $sdc"
}

# Flat, every endpoint must still be clocked and constrained, since one that
# is not would drop out of the slack.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} {
  puts -nonewline $messages
  give_up "unclocked or unconstrained endpoints, or loops, in the flat design"
}

# REGIONS
# A pin belongs to the block instance whose name begins its path, or to the
# top.
set block_names [concat {*}[dict values $instances]]

proc region {pin} {
  set name [get_full_name $pin]
  foreach block $::block_names {
    if {[string match $block/* $name]} {
      return $block
    }
  }
  return top
}
