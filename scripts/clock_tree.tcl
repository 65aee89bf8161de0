if {[catch {source scripts/flat_design.tcl} message]} {
  give_up "setup: $message"
}

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
if {![string is double -strict $insertion_limit] || ![string is double -strict $skew_limit]} {
  give_up "limits '$insertion_limit' and '$skew_limit' are not numbers"
}

# The slow corner gives the latest arrivals and the fast one the earliest.
if {$corner eq $setup_corner} {
  set side max
  set edge late
} elseif {$corner eq $hold_corner} {
  set side min
  set edge early
} else {
  give_up "$corner is neither the setup corner $setup_corner nor the hold corner $hold_corner"
}

proc judge {clock group sinks} {
  if {[llength $sinks] == 0} {
    return
  }
  set sorted [lsort -real -index 0 $sinks]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "CLOCK %-4s %s %-5s %-11s %5d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
    $clock $::corner $::edge $group [llength $sorted] $earliest $latest $skew]
  if {$latest > $::insertion_limit} {
    puts [format "FAIL %s %s %s: insertion %.3f ns at %s, over %.1f ns" $clock $::corner $group $latest $latest_pin $::insertion_limit]
    incr ::failures
  }
  if {$skew > $::skew_limit} {
    puts [format "FAIL %s %s %s: skew %.3f ns from %s to %s, over %.1f ns" $clock $::corner $group $skew \
      $earliest_pin $latest_pin $::skew_limit]
    incr ::failures
  }
}

# SINKS
# Every clock pin of an edge-triggered register is a sink, and so is every
# clock pin of the SRAMs on clk. A sink belongs to the top's flops, the
# SRAMs or its block instance.
set failures 0
set table [open $reports/clock_$corner.tsv w]
puts $table "clock\tgroup\tpin\tarrival_ns"
set macros [concat {*}[lmap master $macro_masters {get_cells -quiet * -filter "ref_name == $master"}]]
set sram_pins [get_pins -of_objects $macros -filter "is_clock"]
puts "sinks: [llength $macros] macros with [llength $sram_pins] clock pins"
foreach clock {clk pclk} {
  set arrivals {}
  set unreached {}
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {$clock eq "clk"} {
    set pins [lsort -unique [concat $pins $sram_pins]]
  }
  foreach pin $pins {
    set group [region $pin]
    if {$group eq "top"} {
      set group [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "srams" : "top_flops"}]
    }
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unreached [get_full_name $pin]
      continue
    }
    dict lappend arrivals $group [list $arrival [get_full_name $pin]]
    puts $table [format "%s\t%s\t%s\t%.3f" $clock $group [get_full_name $pin] $arrival]
  }
  if {[llength $unreached] > 0} {
    puts "FAIL $clock $corner: no clock arrival at [llength $unreached] sinks, such as [join [lrange $unreached 0 2] {, }]"
    incr failures
  }
  if {[dict size $arrivals] == 0} {
    puts "FAIL $clock $corner: no sink"
    incr failures
    continue
  }

  # A level of one group alone is not repeated, except for the whole clock.
  dict for {group sinks} [lsort -stride 2 $arrivals] {
    judge $clock $group $sinks
  }
  set levels [dict create top_level {top_flops srams} block_level $block_names all [dict keys $arrivals]]
  dict for {level groups} $levels {
    set groups [lmap group $groups {expr {[dict exists $arrivals $group] ? $group : [continue]}}]
    if {[llength $groups] > 1 || $level eq "all"} {
      judge $clock $level [concat {*}[lmap group $groups {dict get $arrivals $group}]]
    }
  }
}
close $table

# VERDICT
if {$failures > 0} {
  puts "FAIL clock tree at $corner: $failures faults against insertion $insertion_limit ns and skew $skew_limit ns"
  exit 1
}
puts "PASS clock tree at $corner: insertion within $insertion_limit ns and skew within $skew_limit ns"
exit 0
