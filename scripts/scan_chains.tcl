# NETLIST READER
# A design is kept in the namespace of its module: port directions and
# widths, the cell and pins of every instance, the driver of every net and
# the statements as read, for scripts that write a changed copy.
set output_pins {X Y Q Q_N GCLK COUT SUM HI LO}

proc bare {name} {
  return [string trim [string trimleft [string trim $name] \\]]
}

proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {/\*|//} $text]} {
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
  }
  if {![regexp {module\s+(\S+)\s*\(} $text -> module]} {
    error "$file holds no module"
  }
  namespace eval ::$module {
    variable direction
    variable width
    variable cell
    variable pins
    variable driver
    variable statements
    variable statement_of
    variable alias
  }
  upvar #0 ::${module}::direction direction ::${module}::width width ::${module}::cell cell \
    ::${module}::pins pins ::${module}::statements statements ::${module}::statement_of statement_of \
    ::${module}::alias alias

  set statements [split $text \;]
  set index -1
  foreach statement $statements {
    incr index
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> kind range msb lsb names]} {
      foreach name [split $names ,] {
        set name [bare $name]
        if {$range eq ""} {
          set direction($name) $kind
          set width($name) 1
          continue
        }
        set width($name) [expr {abs($msb - $lsb) + 1}]
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          set direction($name\[$bit\]) $kind
        }
      }
      continue
    }
    if {[regexp {^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$} $statement -> target value]} {
      set alias([bare $target]) [bare $value]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\(\s*(\..*)\)$} $statement -> master name body]} {
      continue
    }
    set name [bare $name]
    set cell($name) $master
    set statement_of($name) $index
    foreach {- pin connection} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $body] {
      set pins($name,$pin) [expand $connection]
    }
  }
  return $module
}

# A connection as its list of bit nets, most significant first.
proc expand {connection} {
  set connection [string trim $connection]
  if {[string index $connection 0] eq "\{"} {
    return [lmap part [split [string range $connection 1 end-1] ,] {bare $part}]
  }
  return [list [bare $connection]]
}

# Drivers are found once the blocks have been read, since the direction of
# a block's pin comes from its own ports.
proc index_drivers {module} {
  upvar #0 ::${module}::driver driver ::${module}::cell cell ::${module}::pins pins
  foreach key [array names pins] {
    lassign [split $key ,] inst pin
    set nets $pins($key)
    set count [llength $nets]
    for {set i 0} {$i < $count} {incr i} {
      set pin_bit [expr {$count > 1 ? "$pin\[[expr {$count - 1 - $i}]\]" : $pin}]
      if {[is_output $cell($inst) $pin_bit $pin]} {
        set driver([lindex $nets $i]) [list $inst $pin_bit]
      }
    }
  }
}

proc is_output {master pin_bit pin} {
  if {[namespace exists ::$master]} {
    upvar #0 ::${master}::direction direction
    foreach name [list $pin_bit $pin] {
      if {[info exists direction($name)]} {
        return [expr {$direction($name) eq "output"}]
      }
    }
    return 0
  }
  if {[string match sky130_sram_* $master]} {
    return [string match dout* $pin]
  }
  return [expr {$pin in $::output_pins}]
}

# The net on one bit of an instance pin (scan_in[2] of a block).
proc pin_net {module inst pin_bit} {
  upvar #0 ::${module}::pins pins
  if {[regexp {^(\w+)\[(\d+)\]$} $pin_bit -> pin bit]} {
    set nets $pins($inst,$pin)
    return [lindex $nets end-$bit]
  }
  return [lindex $pins($inst,$pin_bit) 0]
}

proc cell_kind {master} {
  foreach {kind pattern} {
    flop     {s\w*df\w*}
    buffer   {buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|probe_p|probec_p|lpflow_clkbufkapwr}
    inverter {inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr}
  } {
    if {[regexp "^sky130_fd_sc_\\w+__($pattern)_\\d+\$" $master]} {
      return $kind
    }
  }
  return other
}

# TRACE
# Walks from the net on scan_out[INDEX] back to a scan_in port. Buffers and
# delay cells pass, inverters and a Q_N output count as inversions, a scan
# flop adds one, and a block adds its own chain behind the pin. The flops
# of the level are kept in ::flops, from the output end.
proc trace {module index} {
  upvar #0 ::${module}::driver driver ::${module}::cell cell ::${module}::direction direction \
    ::${module}::alias alias
  set net "scan_out\[$index\]"
  if {![info exists direction($net)]} {
    error "$module has no $net"
  }
  set length 0
  set inversions 0
  set parts {}
  set own {}

  while {1} {
    if {[info exists seen($net)]} {
      error "$module chain $index runs in a loop through $net"
    }
    set seen($net) 1
    if {[info exists alias($net)]} {
      set net $alias($net)
      continue
    }
    if {![info exists driver($net)]} {
      if {[regexp {^scan_in\[\d+\]$} $net] && $direction($net) eq "input"} {
        set ::flops($module,$index) $own
        set parts [linsert $parts 0 "$module:[llength $own]"]
        return [list $length $net $inversions [join $parts ,]]
      }
      error "$module chain $index reaches $net, which has no driver"
    }
    lassign $driver($net) inst pin
    set master $cell($inst)

    if {[namespace exists ::$master] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      lassign $::chains($master,$inner) inner_length inner_source inner_inversions
      incr length $inner_length
      incr inversions $inner_inversions
      set parts [linsert $parts 0 "$inst/$inner:$inner_length"]
      set net [pin_net $module $inst $inner_source]
      continue
    }
    switch -- [cell_kind $master],$pin {
      flop,Q - flop,Q_N {
        incr length
        incr inversions [expr {$pin eq "Q_N"}]
        lappend own $inst
        set net [pin_net $module $inst SCD]
      }
      buffer,X {
        set net [pin_net $module $inst A]
      }
      inverter,Y {
        incr inversions
        set net [pin_net $module $inst A]
      }
      default {
        error "$module chain $index reaches $net, driven by $master $inst/$pin"
      }
    }
  }
}

proc trace_all {module} {
  upvar #0 ::${module}::width width
  if {![info exists width(scan_out)]} {
    error "$module has no scan_out port"
  }
  for {set index 0} {$index < $width(scan_out)} {incr index} {
    set ::chains($module,$index) [trace $module $index]
  }
  return $width(scan_out)
}

# Reads the blocks (MODULE=FILE) and then the level, and traces them all.
proc trace_design {netlist blocks} {
  foreach block $blocks {
    lassign [split $block =] name file
    set module [read_netlist $file]
    if {$module ne $name} {
      error "$file holds $module, not $name"
    }
    index_drivers $module
    trace_all $module
  }
  set module [read_netlist $netlist]
  index_drivers $module
  trace_all $module
  return $module
}

# MAIN
# One line a chain: index, flops, source port, inversions, and the flops of
# each part (emu_top:256,u_cluster0/0:817). Only a chain that cannot be
# followed stops the script. One that runs from the wrong scan input is
# left to the simulation, which shows whose stream it carries.
if {[info script] eq $::argv0} {
  if {[llength $argv] < 1} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST \[MODULE=FILE ...\]"
    exit 2
  }
  if {[catch {trace_design [lindex $argv 0] [lrange $argv 1 end]} module]} {
    puts stderr "scan chains: $module"
    exit 1
  }
  upvar #0 ::${module}::width width
  for {set index 0} {$index < $width(scan_out)} {incr index} {
    puts "chain $index [join $chains($module,$index)]"
  }
}
