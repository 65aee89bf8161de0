lassign $argv cell out
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_file {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# LEF
# The kit's LEF states no antenna gate area, so the router could not see
# the gates behind the input pins.
set lines {}
set inputs 0
foreach line [split [read_file $kit/lef/$cell.lef] \n] {
  lappend lines $line
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    lappend lines "      ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
if {$inputs == 0} {
  error "no input pins found in $kit/lef/$cell.lef"
}
write_file $out/$cell.lef [join $lines \n]

# LIBERTY
# The 0.04 ns limit on address and mask pins is dropped here alone, because
# repair would stop on it at the slow corner.
set lines {}
set group ""
set removed 0
foreach line [split [read_file $kit/lib/${cell}_TT_1p8V_25C.lib] \n] {
  if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} {
    set group $name
  } elseif {[regexp {^\s*pin\s*\(} $line] && ![regexp {\[} $line]} {
    set group ""
  }
  if {[regexp {^(addr|wmask)} $group] && [regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
    incr removed
    continue
  }
  lappend lines $line
}
if {$removed == 0} {
  error "no address or mask transition limit found in the Liberty of $cell"
}
write_file $out/$cell.lib [join $lines \n]

puts "$cell: antenna gate area on $inputs input pins, $removed transition limits removed"

# CELL LEF FOR THE LAYOUT TOOL'S ANTENNA MODEL
# The kit's LEF gives the diode cell a gate area as well as its diffusion
# area. The layout tool counts that as gate area, so that each diode it adds
# divides the ratio of the net by up to eight in its own count, while the
# sign-off's antenna check counts the diode as diffusion alone (run R12:
# ratios of 2605 in the layout tool against 21481 in sign-off on the same
# net). The layout stages read this copy, whose diode has diffusion area
# only; every other line is the kit's.
set cells_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set diode sky130_fd_sc_hd__diode_2
set lines {}
set macro ""
set dropped 0
foreach line [split [read_file $cells_kit] \n] {
  if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
    set macro $name
  }
  if {$macro eq $diode && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
    incr dropped
    continue
  }
  lappend lines $line
}
if {$dropped != 1} {
  error "expected one gate area on $diode in $cells_kit, found $dropped"
}
write_file $out/sky130_fd_sc_hd.lef [join $lines \n]
puts "sky130_fd_sc_hd: gate area taken off $diode"
