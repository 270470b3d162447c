# Run 61's antenna diodes, kept for reference and not part of the build or
# CI. It put an sg13g2_antennanp beside every signal and clock input of the
# nine SRAMs and beside every cell input on a net that an SRAM output
# drives. The flow ran it as flow/diodes.tcl with `make signoff
# BICM_ANTENNA_ECO=1` at commit d778bf0; flow/eco_route.tcl and flow/fix.tcl
# of that commit call its procedures. Its route of 2,495 nets left 189 SRAM
# inputs over their slew limit (runs/release17.rst).
#
# Antenna diodes at the SRAMs
#
# The technology LEF's antenna rules count, for each gate, the metal that is
# joined to it at each layer, summed up the layers, and a driver or diode
# protects the gate only from the layer that joins it to the gate. The
# SRAMs' own input wires inside the macro take up to 41% of the limit, and
# their output drivers join a net only at the macro's pin, so that check_antennas,
# which sees neither, leaves nets over the limit on the GDS. Each signal or
# clock input of an SRAM, and each cell input on a net that an SRAM output
# drives, gets an sg13g2_antennanp beside it, so that the short wire to the
# diode joins it on the lowest layers.
#
# bicm_place_diodes adds a diode for each such pin that has none on its net
# within ::bicm_diode_reach um, at the pin, for the caller to legalize, and
# returns the names of the nets that it added diodes to. Each pin gets a
# diode of its own, also where pins share a net, such as the tied BIST
# inputs. The SRAMs' 20 um halo keeps cells away from their pins, and
# legalization moved diodes up to 48.5 um on run 60's ECO database, so the
# reach is 60 um.

set ::bicm_diode_master sg13g2_antennanp
set ::bicm_diode_reach 60.0

proc bicm_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        lappend targets $iterm
      } elseif {$io eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
          if {[[$load getMTerm] getIoType] eq "INPUT"} {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

# centre of a pin's shapes, in database units
proc bicm_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# distance in um from a pin to the nearest diode on its net, or -1
proc bicm_diode_distance {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [bicm_pin_centre $iterm] x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
    lassign [bicm_pin_centre $other] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc bicm_place_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::bicm_diode_master]
  set core [$block getCoreArea]
  set nets {}
  set count 0
  set index 0
  set missing {}
  foreach iterm [bicm_diode_targets] {
    set distance [bicm_diode_distance $iterm]
    if {$distance < 0 || $distance > $::bicm_diode_reach} {
      lappend missing $iterm
    }
  }
  foreach iterm $missing {
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    lassign [bicm_pin_centre $iterm] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend nets [[$iterm getNet] getName]
    incr count
  }
  puts "bicm diodes: $count diodes added beside SRAM inputs and the loads of SRAM outputs"
  return [lsort -unique $nets]
}

# Pins without a diode on their net within the reach, after legalization,
# and the farthest diode; written to a report and returned as a count.
proc bicm_report_diodes {file} {
  set missing 0
  set farthest 0.0
  set targets [bicm_diode_targets]
  set channel [open $file w]
  foreach iterm $targets {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set distance [bicm_diode_distance $iterm]
    if {$distance < 0 || $distance > $::bicm_diode_reach} {
      puts $channel "missing $name $distance"
      incr missing
    } else {
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts $channel [format "targets %d missing %d farthest %.1f" [llength $targets] $missing $farthest]
  close $channel
  puts [format "bicm diodes: %d pins, %d without a diode within %.0f um, farthest diode %.1f um" \
    [llength $targets] $missing $::bicm_diode_reach $farthest]
  return $missing
}
