set root [file normalize [file join [file dirname [info script]] ..]]
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "$root/build/flow/results/ihp-sg13g2/bicm/base"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_1_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_3_place_gp.odb"}]

set violations 0
proc violation {message} {
  global violations
  incr violations
  puts "floorplan check: FAIL $message"
}

proc read_block {path} {
  if {![file exists $path]} {
    global violations
    violation "missing database $path"
    puts "floorplan check: $violations violations"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# settings from the flow
set settings [dict create]
set config [open $root/flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO} {
  if {![dict exists $settings $name]} {
    violation "flow/config.mk does not set $name"
  }
}

# utilization at floorplan
#
# Scan data pins wait on tie cells of their own until the chains are
# stitched after global placement. Those ties are not part of the design's
# starting utilization.
proc scan_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
        return 0
      }
    }
    return 1
  }
  return 0
}

set block [read_block $floorplan_odb]
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_tie* [$master getName]] && [scan_tie $inst]} {
    continue
  }
  set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
# The outline was fixed at RTL freeze from 47%. The RTL changes after freeze,
# each with its written reason, fill the same outline further (47.54% in
# release 1.2, 47.92% in release 1.4, 48.28% in release 1.5), so the upper
# bound is 49% in place of 48%.
set utilization [expr {100.0 * $used / $core_area}]
puts [format "floorplan check: utilization at floorplan %.2f%%" $utilization]
if {$utilization < 46.0 || $utilization > 49.0} {
  violation [format "utilization %.2f%% is outside 46%% to 49%%" $utilization]
}

if {![file exists $placed_odb]} {
  violation "missing database $placed_odb"
  puts "floorplan check: $violations violations"
  exit 1
}
read_db $placed_odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
foreach {name box} [list die $die core $core] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  puts [format "floorplan check: %s %.2f x %.2f um, aspect %.4f" $name \
    [microns $block [$box dx]] [microns $block [$box dy]] $aspect]
  if {abs($aspect / 1.5 - 1.0) > 0.01} {
    violation [format "%s aspect %.4f is outside 1.5 +- 1%%" $name $aspect]
  }
}

# macros: inside the core, on the grids, in their planned orientation, halo clear
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
set site [[lindex [$block getRows] 0] getSite]
set site_x [$site getWidth]
set site_y [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  violation "[llength $macros] SRAMs found, 9 planned"
}

foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    violation "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_x || ([$box yMin] - [$core yMin]) % $site_y} {
    violation "$name is off the placement grid"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED" && [$inst getPlacementStatus] ne "LOCKED"} {
    violation "$name is not fixed"
  }

  if {[regexp {u_store\[(\d)\]} $name -> index]} {
    set planned [expr {$index < 3 ? "R0" : "MX"}]
  } elseif {[string match u_ti_b* $name]} {
    set planned MX
  } else {
    set planned R0
  }
  if {[$inst getOrient] ne $planned} {
    violation "$name is [$inst getOrient], planned $planned"
  }
}

# No row may reach into a halo, and a hard blockage must cover each halo, so
# that neither the placer nor the legalizer can put a cell there.
proc in_halo {box macro} {
  upvar halo_x halo_x halo_y halo_y
  set keep [$macro getBBox]
  expr {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y}
}

foreach macro $macros {
  set name [string map {\\ ""} [$macro getName]]
  foreach row [$block getRows] {
    if {[in_halo [$row getBBox] $macro]} {
      violation "row [$row getName] reaches into the halo of $name"
    }
  }
  set keep [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= max([$keep xMin] - $halo_x, [$core xMin]) &&
        [$box yMin] <= max([$keep yMin] - $halo_y, [$core yMin]) &&
        [$box xMax] >= min([$keep xMax] + $halo_x, [$core xMax]) &&
        [$box yMax] >= min([$keep yMax] + $halo_y, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    violation "no hard placement blockage covers the halo of $name"
  }
}

# Cells in a halo count once placement is legal. Global placement still
# overlaps, and its cells are moved out when they are legalized.
set overlapping 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach macro $macros {
    if {[in_halo [$inst getBBox] $macro]} {
      incr overlapping
      break
    }
  }
}
if {[catch {check_placement} message]} {
  puts "floorplan check: placement is not legal yet, $overlapping cells of global placement overlap a halo"
} elseif {$overlapping} {
  violation "$overlapping legally placed cells lie in an SRAM halo"
}

# pins on their planned edges
proc planned_edge {port} {
  foreach {edge patterns} {
    west {core_clk scan_clk core_rst_n test_mode scan_en scan_in* scan_out* bb_* cfg_phase axil_*}
    east {smp8_clk smp6_clk cell_rst_n}
    north {fa_*}
    south {fb_*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $edge
      }
    }
  }
  return none
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    violation "port $port has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  if {$edge ne [planned_edge $port]} {
    violation "port $port is on the $edge edge, planned [planned_edge $port]"
  }
}

# routing layers, and nothing drawn on TopMetal2
if {[dict get $settings MIN_ROUTING_LAYER] ne "Metal2" || [dict get $settings MAX_ROUTING_LAYER] ne "TopMetal1"} {
  violation "routing layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], planned Metal1 rails and Metal2 to TopMetal1"
}
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
if {$top_shapes} {
  violation "$top_shapes supply or pin shapes on TopMetal2"
}

# every supply pin on a supply net
set floating_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr floating_supplies
      }
    }
  }
}
if {$floating_supplies} {
  violation "$floating_supplies supply pins of cells or macros are not on a supply net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    violation "power grid of $supply: $message"
  }
}

# scan chains, once stitched: 8 chains, lengths within one
#
# A chain runs from scan_in through the scan data pins (SCD on sg13g2 scan
# flops), buffers and lockup latches to scan_out. Returns the chain's flop count and the port where it ends.
proc buffer_cell {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Next stage of a chain from a net: a scan data pin, a lockup latch or a
# scan_out port, reached directly or through buffers that repair inserted.
proc next_stage {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current in $seen} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] in {SCD SI}} {
        return [list flop $inst]
      }
      if {[string match sg13g2_dllrq* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return [list lockup $inst]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [buffer_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc trace_chain {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set visited {}
  while {$net ne "NULL" && $net ni $visited} {
    lappend visited $net
    set stage [next_stage $net]
    if {![llength $stage]} {
      break
    }
    lassign $stage kind item
    if {$kind eq "port"} {
      return [list $flops $item]
    }
    if {$kind eq "flop"} {
      lappend flops [$item getName]
    }
    set net "NULL"
    foreach output [$item getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [next_stage [$output getNet]]]} {
        set net [$output getNet]
        break
      }
    }
  }
  return [list $flops ""]
}

# A spare flop has its clock pin on a tie cell and is no chain member.
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

set stitched 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {$stitched} {
  set lengths {}
  set members {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_in\[$chain\]"
    if {[$block findBTerm $port] eq "NULL"} {
      violation "no port $port"
      continue
    }
    lassign [trace_chain $block $port] flops end
    if {$end eq ""} {
      violation "chain from $port ends after [llength $flops] flops without reaching a scan_out port"
    }
    dict set members $chain $flops
    lappend lengths [llength $flops]
  }
  puts "floorplan check: scan chain lengths $lengths"
  if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    violation "scan chain lengths $lengths differ by more than one"
  }

  # every scan flop on a chain, but for the tied spare flops
  set on_chain {}
  dict for {chain flops} $members {
    foreach name $flops {
      dict set on_chain $name $chain
    }
  }
  set scan_flops 0
  set spares 0
  set off_chain {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[tied_clock $inst]} {
      incr spares
      if {[dict exists $on_chain [$inst getName]]} {
        violation "tied spare flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
      }
      continue
    }
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
  puts "floorplan check: $scan_flops scan flops, [dict size $on_chain] on the chains, $spares tied spare flops left out"
  if {[llength $off_chain]} {
    violation "[llength $off_chain] scan flops on no chain, first [lrange $off_chain 0 2]"
  }

  # The chain file beside the database must list the chains as traced.
  set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "[file dirname $placed_odb]/bicm_scan_chains.txt"}]
  if {![file exists $chain_file]} {
    violation "no chain file $chain_file"
  } else {
    set listed {}
    set channel [open $chain_file]
    set lines [lrange [split [string trimright [read $channel] \n] \n] 1 end]
    close $channel
    foreach line $lines {
      set fields [split $line \t]
      if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]]} {
        violation "unparsed line in $chain_file: '$line'"
        continue
      }
      if {[lindex $fields 2] eq "flop"} {
        dict lappend listed [lindex $fields 0] [lindex $fields 3]
      }
    }
    for {set chain 0} {$chain < 8} {incr chain} {
      set file_flops [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
      set traced [expr {[dict exists $members $chain] ? [dict get $members $chain] : {}}]
      if {$file_flops ne $traced} {
        violation "chain $chain in [file tail $chain_file] lists [llength $file_flops] flops, the database has [llength $traced] in another order or set"
      }
    }
    puts "floorplan check: chain file [file tail $chain_file] lists [lmap chain {0 1 2 3 4 5 6 7} {expr {[dict exists $listed $chain] ? [llength [dict get $listed $chain]] : 0}}] flops"
  }
} else {
  puts "floorplan check: no scan chains stitched yet, chains not checked"
}

if {$violations} {
  puts "floorplan check: $violations violations"
  exit 1
}
puts "floorplan check: PASS"
