source flow/lib/common.tcl

set handoff $::env(EMU_HANDOFF)
set sdc $::env(EMU_SDC)
set mode $EMU_MODE
set output $handoff/${level}_$mode.sdc
file delete $output

# LAYOUT AND PARASITICS
# Every corner is loaded with its own extraction from the hand-off set, so
# that the reference register is the one nearest the mean at all of them.
read_stage final
foreach corner $corners {
  read_spef -corner $corner $handoff/${level}_$corner.spef
}

# CLOCK ARRIVALS
set clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -all -line {^.*(STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0473|not found).*$} $messages] > 0} {
  stage_error "constraints match nothing in $sdc"
}

# A file of the project that the constraints source is written out in
# their place.
proc sdc_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
      lappend lines {*}[split [string trimright [sdc_text $sourced] \n] \n]
    } else {
      lappend lines $line
    }
  }
  return [join $lines \n]
}

set source [sdc_text $sdc]
set references {}
foreach {call variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $source] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    stage_error "at_mean_arrival $clock gave '$words', not a reference pin"
  }
  set pin [get_full_name [lindex $words 3]]
  dict set references $variable [list $clock $pin]
  puts "Reference: $clock at $pin"
}
if {[dict size $references] == 0} {
  stage_error "$sdc calls at_mean_arrival nowhere"
}

# RESOLVED TEXT
# The mode is fixed and the clock tree is built, so every condition on
# either is decided here and only the taken branch is written, one indent
# less. The mode selection itself and its comment are left out. Conditions
# on anything else stay as they are.
set conditions [interp create -safe]
$conditions eval [list set emu_mode $mode]
$conditions eval {set ::clock_tree_built 1}

proc dedent {text} {
  set lines [split [string trim $text \n] \n]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] ne ""} {
      regexp {^ *} $line lead
      set indent [expr {min($indent, [string length $lead])}]
    }
  }
  return [lmap line $lines {string range $line $indent end}]
}

proc taken_branch {command} {
  set words [lrange $command 1 end]
  while {[llength $words] > 0} {
    set words [lassign $words condition]
    if {$condition eq "else"} {
      return [list 1 [lindex $words 0]]
    }
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    set words [lassign $words body]
    if {![regexp {emu_mode|clock_tree_built} $condition] || [catch {$::conditions eval [list expr $condition]} taken]} {
      return [list 0 {}]
    }
    if {$taken} {
      return [list 1 $body]
    }
    if {[lindex $words 0] eq "elseif"} {
      set words [lrange $words 1 end]
    }
  }
  return [list 1 {}]
}

proc resolve {lines} {
  set out {}
  set comments {}
  set command {}
  foreach line $lines {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      if {[string trim $line] eq ""} {
        lappend out {*}$comments ""
        set comments {}
      } else {
        lappend comments $line
      }
      continue
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set text [string trimright $command \n]
    set command {}

    if {[regexp {^\s*source\s+(\S+)} $text -> sourced]} {
      if {![string match /opt/signoff/* $sourced]} {
        stage_error "$::sdc sources $sourced, which the hand-off set does not hold"
      }
      lappend out {*}$comments
      set comments {}
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $text -> variable]} {
      lassign [dict get $::references $variable] clock pin
      lappend out {*}$comments "# Budgets on $clock count from the register nearest its mean arrival," "# $pin."
      set comments {}
      continue
    }
    if {[regexp {^\s*if\s} $text]} {
      if {[string match *EMU_MODE* [lindex $text 1]]} {
        set comments {}
        continue
      }
      lassign [taken_branch $text] decided body
      if {$decided} {
        lappend out {*}$comments {*}[resolve [dedent $body]]
        set comments {}
        continue
      }
    }
    lappend out {*}$comments {*}[split $text \n]
    set comments {}
  }
  lappend out {*}$comments
  return $out
}

set lines [resolve [split $source \n]]
set text [join $lines \n]
dict for {variable reference} $references {
  lassign $reference clock pin
  set text [string map [list "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$pin}\]"] $text]
}
foreach word [concat [lmap variable [dict keys $references] {string cat $ $variable}] {at_mean_arrival mean_clock_arrival /opt/signoff emu_mode EMU_MODE clock_tree_built}] {
  if {[string first $word $text] >= 0} {
    stage_error "the resolved constraints still hold $word"
  }
}
regsub -all {\n{3,}} [string trim $text \n] "\n\n" text

# OUTPUT
set file [open $output w]
puts $file "# Generated by flow/lib/handoff_sdc.tcl from $sdc,"
puts $file "# mode $mode, with the clock arrivals of $build/final/$level.odb"
puts $file "# and the hand-off parasitics of every corner."
puts $file ""
puts $file $text
close $file
puts "Constraints: $output"
