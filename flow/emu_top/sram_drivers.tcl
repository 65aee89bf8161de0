# SRAM NEIGHBOURS
# Run after global placement. A dout1 pin may drive no more than 27.6 fF,
# which about 150 um of wire uses up, so the cells that load it are moved
# into the strip beside the pin and their nets are kept unbuffered.
#
# An address or mask pin allows an edge of 0.04 ns, counted from 10 to 90 %
# in the SRAM's Liberty, which is 0.030 ns between the 20 and 80 % points
# of the cell library. Only a drive-16 inverter with a sharp input and a
# short wire gives that at ss_100C_1v60, so each such pin gets its own chain
# beside it: a clock buffer that squares whatever edge the long net brings,
# then two drive-16 inverters (0.028 ns into 7.5 to 9 fF for any input edge
# up to 1.5 ns). Detailed placement makes the new places legal.
set sram_driver_chain {clkbuf_8 clkinv_16 clkinv_16}

# A write data pin takes a gate area of 0.06 um2 in the run-time LEF. The
# long write legs reach it on met4 and met5, and a wire of that length over
# so small a gate breaks the antenna side-area ratio, which diodes beside
# the pin raise too little (run R12: 58 nets, up to 30458 against 3584).
# Each such pin therefore gets a buffer beside it, whose input of 0.99 um2
# takes the long wire, and the short net behind it stays on the lower
# layers.
set sram_write_driver buf_12

# A cell placed beside an SRAM pin stands at the edge of the rows that face
# the pin, centred on it. Step n moves it n rows on: along a west or east
# edge, and away from a north or south edge.
proc place_beside {inst sram iterm step} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [$sram getBBox]
  set pin [$iterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  lassign $::macro_halo halo_x halo_y
  set halo_x [expr {int(ceil($halo_x * $units))}]
  set halo_y [expr {int(ceil($halo_y * $units))}]
  switch [iterm_side $sram $iterm] {
    west {
      set x [expr {[$box xMin] - $halo_x - $width}]
      set y [expr {$y + $step * $height}]
    }
    east {
      set x [expr {[$box xMax] + $halo_x}]
      set y [expr {$y + $step * $height}]
    }
    south {
      set y [expr {[$box yMin] - $halo_y - ($step + 1) * $height}]
    }
    north {
      set y [expr {[$box yMax] + $halo_y + $step * $height}]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A net is constant when a tie cell drives it, also through buffers and
# inverters that the placer may have put behind the tie.
proc held_constant {net} {
  set tie [[ord::get_db] findMaster $::tie_cell]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] == 0}]
    }
    set inst [$driver getInst]
    if {[$inst getMaster] eq $tie} {
      return 1
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL" || [[$inst getMaster] isSequential]} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc place_sram_drivers {} {
  set block [ord::get_db_block]
  set registers 0
  set chains 0
  set constants 0
  set writes 0
  set held {}

  dict for {key sram} [emu_srams] {
    lassign [split $key ,] bank half
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }

      # READ DATA
      # The loads of dout1 go beside the pin. Timed placement may have put
      # buffers or inverters between the pin and its read data register;
      # these are followed, and the chain and the register behind it are
      # moved beside the pin, one row further for each cell of the chain,
      # so that the register stands beside the SRAM as the pipeline plan
      # has it.
      if {[string match dout1* $pin]} {
        lappend held $net
        set front [list $net]
        set step 0
        while {[llength $front] > 0 && $step < 6} {
          set next {}
          foreach front_net $front {
            foreach load [$front_net getITerms] {
              set inst [$load getInst]
              if {$inst eq $sram || [$load getIoType] ne "INPUT"} {
                continue
              }
              place_beside $inst $sram $iterm $step
              incr registers
              set inputs 0
              foreach input [$inst getITerms] {
                incr inputs [$input isInputSignal]
              }
              if {[[$inst getMaster] isSequential] || $inputs != 1} {
                continue
              }
              foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                  lappend next [$output getNet]
                }
              }
            }
          }
          set front $next
          incr step
        }
        continue
      }

      # WRITE DATA DRIVERS
      if {[regexp {^din0\[(\d+)\]$} $pin -> bit]} {
        if {[held_constant $net]} {
          incr constants
          continue
        }
        set base bank${bank}_${half}_din0_$bit
        set master [[ord::get_db] findMaster $::cell_prefix$::sram_write_driver]
        set driver [odb::dbInst_create $block $master ${base}_driver]
        set output [odb::dbNet_create $block ${base}_net]
        $iterm disconnect
        foreach driver_pin [$driver getITerms] {
          switch [[$driver_pin getMTerm] getIoType] {
            INPUT  { $driver_pin connect $net }
            OUTPUT { $driver_pin connect $output }
          }
        }
        $iterm connect $output
        place_beside $driver $sram $iterm 0
        lappend held $driver $output
        incr writes
        continue
      }

      # ADDRESS AND MASK DRIVERS
      # A net that a tie cell holds constant never switches and is left
      # as it is.
      if {![regexp {^(addr0|addr1|wmask0)\[(\d+)\]$} $pin -> bus bit]} {
        continue
      }
      if {[held_constant $net]} {
        incr constants
        continue
      }
      set base bank${bank}_${half}_${bus}_$bit
      $iterm disconnect
      set input $net
      set stage 0
      foreach cell $::sram_driver_chain {
        set master [[ord::get_db] findMaster $::cell_prefix$cell]
        set driver [odb::dbInst_create $block $master ${base}_stage$stage]
        set output [odb::dbNet_create $block ${base}_net$stage]
        foreach driver_pin [$driver getITerms] {
          switch [[$driver_pin getMTerm] getIoType] {
            INPUT  { $driver_pin connect $input }
            OUTPUT { $driver_pin connect $output }
          }
        }
        place_beside $driver $sram $iterm [expr {[llength $::sram_driver_chain] - 1 - $stage}]
        lappend held $driver $output
        set input $output
        incr stage
      }
      $iterm connect $input
      incr chains
    }
  }

  # Repair would size or remove the chains and buffer the read data nets,
  # so these are kept as they are.
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "SRAM neighbours: $registers read data cells moved, $chains driver chains and $writes write data buffers added, $constants constant pins left"
}
