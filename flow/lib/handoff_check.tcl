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
# File names hold the word CORNER or MODE where there is one file each.
set level $::env(HANDOFF_LEVEL)
set netlist $::env(HANDOFF_NETLIST)
set supplies_netlist $::env(HANDOFF_SUPPLIES_NETLIST)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set modes $::env(HANDOFF_MODES)
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports
foreach corner $corners {
  set spef($corner) [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
  set liberties($corner) [list [corner_liberty $corner]]
  foreach liberty $::env(HANDOFF_MACRO_LIBS) {
    lappend liberties($corner) [string map [list CORNER $corner] $liberty]
  }
}
foreach mode $modes {
  set sdc($mode) [string map [list MODE $mode] $::env(HANDOFF_SDC)]
}
set lefs [concat [list $tech_lef] $cell_lefs $::env(HANDOFF_MACRO_LEFS)]
set files [concat $lefs [list $netlist $supplies_netlist $source_sdc]]
foreach corner $corners {
  lappend files $spef($corner) {*}$liberties($corner)
}
foreach mode $modes {
  lappend files $sdc($mode)
}
foreach file $files {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# LIBRARIES AND NETLIST
# The hand-off netlist has no fill or tap cells, so every cell in it must
# have a Liberty view.
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty $liberties($corner) {
      read_liberty -corner $corner $liberty
    }
  }
} message]} {
  give_up "the libraries do not read: $message"
}
set masters {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\S+\s*\(\s*\.} $line -> master]} {
    dict set masters $master 1
  }
}
close $channel
set unknown [lmap master [dict keys $masters] {expr {[llength [get_lib_cells -quiet */$master]] > 0 ? [continue] : $master}}]
if {[llength $unknown] > 0} {
  give_up "no Liberty view of [join $unknown {, }]"
}
if {[catch {
  read_verilog $netlist
  link_design $level
} message]} {
  give_up "$netlist does not link: $message"
}
puts "NETLIST $level: [llength [get_cells *]] instances of [dict size $masters] cells"

# Each corner takes its own file, or one corner's file serves all of them.
proc read_parasitics {{alone ""}} {
  if {$alone ne ""} {
    set reads [list $::spef($alone) {}]
  } else {
    set reads [concat {*}[lmap corner $::corners {list $::spef($corner) [list -corner $corner]}]]
  }
  foreach {file options} $reads {
    if {[catch {read_spef {*}$options $file} message]} {
      give_up "$file does not read: $message"
    }
  }
}

# PARASITICS
# The annotation report covers one corner only, so each corner's file is
# read alone on a fresh link. A driver without parasitics counts only if its
# net has a load. Unused outputs (load cells, the SRAMs' dout0) have no net.
# A name that is neither a pin nor a port counts as open.
proc loaded {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0} {
    return 1
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net in {{} NULL}} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

foreach corner $corners {
  link_design $level
  read_parasitics $corner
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
  set open_nets [concat [lmap name $unannotated {expr {[loaded $name] ? $name : [continue]}}] $partial]
  puts "SPEF $corner: [llength $open_nets] loaded nets unannotated, [expr {[llength $unannotated] + [llength $partial] - [llength $open_nets]}] unloaded drivers without parasitics"
  if {[llength $open_nets] > 0} {
    fail "$corner: [llength $open_nets] nets without parasitics in $spef($corner), such as [join [lrange $open_nets 0 4] {, }]"
  }
}

# CONSTRAINTS
# Each mode's hand-off constraints are read on a fresh link, and then the
# level's own constraints on another, in this session, so that both see the
# same netlist and parasitics. The worst slacks of both must agree.
proc read_constraints {file} {
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} {
    return -1
  }
  return [regexp -all -line {^.*(STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0473|not found).*$} $messages]
}

# A side with no timed path has no finite slack, and fails.
proc worst_slacks {mode file} {
  set slacks {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      if {abs($slack) > 1e6} {
        fail "$mode $corner: no timed $side path with $file"
      }
      dict set slacks $corner,$side $slack
    }
  }
  return $slacks
}

# check_setup lists its findings under a count line of their kind. Every
# other line is a fault of its own, so that nothing passes unread. Known
# findings are given as MODE:KIND:PATTERN.
proc setup_findings {report} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
  set messages [string trim [sta::redirect_string_end]]
  set file [open $report w]
  puts $file $messages
  close $file
  set findings {}
  set kind ""
  foreach line [split $messages \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.+?)s?\.$} $line -> kind]} {
      set kind [string map {" " _} $kind]
      continue
    }
    if {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend findings "$kind: $name"
    } elseif {[string trim $line] ne ""} {
      lappend findings "unread: [string trim $line]"
    }
  }
  return $findings
}

proc excused {mode finding} {
  foreach known $::env(HANDOFF_KNOWN) {
    lassign [split $known :] known_mode kind pattern
    if {$known_mode eq $mode && [string match "$kind: $pattern" $finding]} {
      return 1
    }
  }
  return 0
}

set clock_tree_built 1
foreach mode $modes {
  link_design $level
  read_parasitics
  set unmatched [read_constraints $sdc($mode)]
  if {$unmatched < 0} {
    fail "$mode: $sdc($mode) does not read"
    continue
  }
  if {$unmatched > 0} {
    fail "$mode: $unmatched constraints match nothing in $sdc($mode)"
  }

  set findings [setup_findings $reports/check_setup_$mode.rpt]
  set known [lmap finding $findings {expr {[excused $mode $finding] ? $finding : [continue]}}]
  set faults [lmap finding $findings {expr {$finding in $known ? [continue] : $finding}}]
  set handed [worst_slacks $mode $sdc($mode)]

  link_design $level
  read_parasitics
  set ::env(EMU_MODE) $mode
  if {[read_constraints $source_sdc] != 0} {
    fail "$mode: $source_sdc does not read cleanly"
    continue
  }
  set own_findings [setup_findings $reports/check_setup_${mode}_source.rpt]
  set own [worst_slacks $mode $source_sdc]

  puts "CHECK_SETUP $mode: [llength $faults] findings, [llength $known] listed as known[expr {[llength $known] > 0 ? " ([join $known {, }])" : ""}]; [llength $own_findings] with $source_sdc"
  if {[llength $faults] > 0} {
    fail "$mode: check_setup is not clean, [llength $faults] findings such as [join [lrange $faults 0 2] {, }], see $reports/check_setup_$mode.rpt"
  }

  foreach corner $corners {
    lassign [lmap side {max min} {dict get $handed $corner,$side}] setup hold
    lassign [lmap side {max min} {dict get $own $corner,$side}] own_setup own_hold
    puts [format "SDC %s %s: setup WNS %+.3f ns, hold WNS %+.3f ns; %+.3f and %+.3f ns with %s" \
      $mode $corner $setup $hold $own_setup $own_hold $source_sdc]
    foreach check {setup hold} ours [list $setup $hold] theirs [list $own_setup $own_hold] {
      if {abs($ours - $theirs) > 0.0005} {
        fail [format "%s %s %s: WNS %+.4f ns with %s against %+.4f ns with %s" $mode $corner $check $ours $sdc($mode) $theirs $source_sdc]
      }
    }
  }
}

# NETLIST WITH SUPPLIES
# It must hold the same cells, with every supply pin connected.
set cell_count [llength [get_cells *]]
if {[catch {
  read_verilog $supplies_netlist
  link_design $level
} message]} {
  give_up "$supplies_netlist does not link: $message"
}
set supply_pins 0
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      incr supply_pins
      if {[$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "SUPPLIES $level: [llength [get_cells *]] instances, [expr {$supply_pins - [llength $open_pins]}] of $supply_pins supply pins connected"
if {[llength [get_cells *]] != $cell_count} {
  fail "$supplies_netlist holds [llength [get_cells *]] instances against $cell_count in $netlist"
}
if {$supply_pins == 0 || [llength $open_pins] > 0} {
  fail "[llength $open_pins] of $supply_pins supply pins not connected in $supplies_netlist, such as [join [lrange $open_pins 0 4] {, }]"
}

if {$failures > 0} {
  puts "FAIL netlists, parasitics and constraints of $level: $failures checks failed"
  exit 1
}
puts "PASS netlists, parasitics and constraints of $level"
