set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(FINAL_RESULTS)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set corner $::env(VIEW_CORNER)
source $root/flow/extract.tcl

# libraries of the corner
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cell_lib sg13g2_stdcell_typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "VIEW_CORNER is slow, typ or fast, not $corner"
  }
}
suppress_message STA 1212
read_liberty $platform/lib/$cell_lib.lib
foreach sram $srams {
  read_liberty $sram_dir/${sram}_${sram_corner}.lib
}
read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$::env(VIEW_STEP) eq "layout"} {
  # abstract and netlist
  write_abstract_lef -bloat_occupied_layers $views/bicm.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/bicm.v

  # pin order on the die edge, west and east edges north to south, north and
  # south edges west to east
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [list \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
    switch $edge {
      west { set x [$die xMin] }
      east { set x [$die xMax] }
      south { set y [$die yMin] }
      north { set y [$die yMax] }
    }
    set along [expr {$edge in {west east} ? -$y : $x}]
    lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set file [open $views/bicm_pin_order.txt w]
  puts $file "# edge order port layer x_um y_um"
  foreach edge {west east north south} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer x y
      puts $file [format "%-5s %4d %-16s %-9s %10.2f %10.2f" $edge [incr order] $name $layer $x $y]
    }
  }
  close $file

  # Extraction as in sign-off. The rules file is nominal and carries no via
  # resistance, so the cut resistances come from the technology LEF, and the
  # slow and fast copies scale the capacitance unit by 1.12 and 0.88.
  set lef [open $platform/lef/sg13g2_tech.lef]
  set layer ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {[$tech_layer getType] eq "CUT"} {
        $tech_layer setResistance $ohms
      }
    }
  }
  close $lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $work/bicm_typ.spef

  bicm_scale_spef $work/bicm_typ.spef [list $views/bicm_max.spef 1.12 $views/bicm_min.spef 0.88]
  exit
}

# one mode and one corner a session, so that each timing model holds only its
# own corner's delays
set mode $::env(VIEW_MODE)
set sdc [string tolower $mode]
set spef [dict get [list slow $views/bicm_max.spef typ $work/bicm_typ.spef fast $views/bicm_min.spef] $corner]
read_spef $spef

if {$::env(VIEW_STEP) eq "tree"} {
  read_sdc $work/bicm_${sdc}_${corner}_flat.sdc
  write_timing_model -library_name bicm_${sdc}_$corner -cell_name bicm $work/bicm_${sdc}_${corner}_tree.lib
  exit
}

if {$::env(VIEW_STEP) eq "model"} {
  read_sdc $work/bicm_${sdc}_${corner}_model.sdc
  write_timing_model -library_name bicm_${sdc}_$corner -cell_name bicm $work/bicm_${sdc}_$corner.lib

  # OpenSTA writes no insertion delay for a port that carries two clocks, so
  # the master port of a divided clock takes its pin group from the model
  # made on the block's own clocks.
  set file [open $work/bicm_${sdc}_$corner.lib]
  set text [read $file]
  close $file
  set file [open $work/bicm_${sdc}_${corner}_tree.lib]
  set tree [read $file]
  close $file
  set file [open $work/bicm_${sdc}_${corner}_model.sdc]
  set masters [regexp -all -inline -line {^create_generated_clock .* -add .*\[list \[get_ports \{(\S+)\}\]} [read $file]]
  close $file
  foreach {line port} $masters {
    set pattern [string map [list PORT $port] {\n    pin\("PORT"\) \{\n.*?\n    \}\n}]
    if {![regexp $pattern $tree group] || [string first max_clock_tree_path $group] < 0} {
      error "no insertion delay of $port in $work/bicm_${sdc}_${corner}_tree.lib"
    }
    if {![regsub $pattern $text [string map {\\ \\\\ & \\&} $group] text]} {
      error "no pin $port in $work/bicm_${sdc}_$corner.lib"
    }
  }

  # OpenSTA indexes an output's delay and slew tables by the whole net
  # capacitance, the block's own wire included, while the chip loads the pin
  # with its external capacitance alone. Each output table is moved along its
  # load axis by the pin's capacitance, which is then zero.
  set lines {}
  set output 0
  set shift 0.0
  set axis {}
  foreach line [split $text \n] {
    if {[regexp {^    pin\(} $line]} {
      set output 0
    } elseif {[regexp {^      direction : output;$} $line]} {
      set output 1
    } elseif {$output && [regexp {^(      capacitance : )(\S+);$} $line -> head shift]} {
      set line "${head}0.0000;"
    } elseif {$output && [regexp {^\s+index_1\("(.*)"\);$} $line -> values]} {
      set axis [split [string map {" " ""} $values] ,]
    } elseif {$output && [regexp {^(\s+values\(")(.*)("\);)$} $line -> head values tail]} {
      if {![llength $axis]} {
        error "output table without a load axis: $line"
      }
      set values [split $values ,]
      set last [expr {[llength $axis] - 2}]
      set moved {}
      foreach x $axis {
        set load [expr {$x + $shift}]
        set index 0
        while {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {
          incr index
        }
        lassign [lrange $axis $index [expr {$index + 1}]] x0 x1
        lassign [lrange $values $index [expr {$index + 1}]] y0 y1
        lappend moved [format %.5f [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]]
      }
      set line $head[join $moved ,]$tail
      set axis {}
    }
    lappend lines $line
  }
  set file [open $views/bicm_${sdc}_$corner.lib w]
  puts -nonewline $file [join $lines \n]
  close $file
  exit
}

# The mode is read as sign-off reads it: clocks propagated, and port budgets
# against the mean register arrival of the built tree.
source $root/constraints/signoff_sdc.tcl
set ::clock_tree_built 1
set ::env(BICM_CONSTRAINTS) $root/constraints
source $root/constraints/bicm_$sdc.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
write_sdc -no_timestamp $work/bicm_${sdc}_$corner.sdc
if {$corner eq "slow"} {
  file copy -force $work/bicm_${sdc}_$corner.sdc $views/bicm_$sdc.sdc
}

# A driving cell on a clock port would be counted into every arc of the
# model, and OpenSTA can't remove one, so the model is made in a fresh
# session from a copy of the written SDC without those lines.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    if {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
      lappend clock_ports [get_full_name $pin]
    }
  }
}
set file [open $work/bicm_${sdc}_$corner.sdc]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{?([^\]\}]+)\}?\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != [llength [lsort -unique $clock_ports]]} {
  error "found $dropped driving cell lines on clock ports, expected one for each of $clock_ports"
}
set file [open $work/bicm_${sdc}_${corner}_flat.sdc w]
puts -nonewline $file [join $kept \n]
close $file
puts "flat constraints: $work/bicm_${sdc}_${corner}_flat.sdc, driving cell dropped on [lsort -unique $clock_ports]"

# The model writes an arc only against a clock defined on a port, so the
# clocks made inside the block are stated against their master ports for the
# model alone. A combinational clock becomes its master and a forwarded clock
# is left to the arc from its master. A divided clock is also placed on its
# master port, stopped there, so that its arcs are written against that port.
set statements [split [string map [list "\\\n" ""] [join $kept \n]] \n]
set clock_of {}
set renamed {}
set forwarded {}
set divided {}
foreach line $statements {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> name port]} {
    dict set clock_of $port $name
  } elseif {[regexp {^create_generated_clock -name (\S+) -source \[get_(ports|pins) \{(\S+)\}\](.*) \[get_(ports|pins) \{\S+\}\]$} $line -> name source_kind source options target_kind]} {
    if {$target_kind eq "ports"} {
      lappend forwarded $name
    } elseif {$source_kind ne "ports" || ![dict exists $clock_of $source]} {
      error "generated clock $name is neither forwarded nor made from a clock port"
    } elseif {[regexp -- {-combinational} $options]} {
      dict set renamed $name [dict get $clock_of $source]
    } else {
      dict set divided $name $source
    }
  }
}
set model {}
foreach line $statements {
  if {[regexp {^(?:create_generated_clock -name (\S+) |set_clock_uncertainty .* (\S+)$|set_propagated_clock \[get_clocks \{(\S+)\}\]$)} $line -> first second third]} {
    set name $first$second$third
    if {$name in $forwarded || [dict exists $renamed $name]} continue
  }
  dict for {name master} $renamed {
    set line [string map [list "get_clocks {$name}" "get_clocks {$master}"] $line]
  }
  dict for {name port} $divided {
    if {[string match "create_generated_clock -name $name *" $line]} {
      set master [dict get $clock_of $port]
      if {![regsub {\[get_pins (\{\S+\})\]$} $line "-add -master_clock \[get_clocks {$master}\] \[list \[get_ports {$port}\] \[get_pins \\1\]\]" line]} {
        error "unparsed generated clock: $line"
      }
    }
  }
  lappend model $line
}
dict for {name port} $divided {
  lappend model "set_sense -type clock -stop_propagation -clocks \[get_clocks {$name}\] \[get_ports {$port}\]"
}
set file [open $work/bicm_${sdc}_${corner}_model.sdc w]
puts $file [join $model \n]
close $file
puts "model constraints: $work/bicm_${sdc}_${corner}_model.sdc, [dict keys $renamed] as [dict values $renamed], $forwarded left to their masters, [dict keys $divided] also on [dict values $divided]"
