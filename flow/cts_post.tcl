source $::env(BICM_ROOT)/flow/clock_nets.tcl
source $::env(BICM_ROOT)/flow/clock_arrival.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# divider and SRAM clock pins back on the trees
#
# An SRAM joins the nearest leaf of its own tree that still has room under
# the fanout limit of 8, so that it is clocked with its capture registers.
proc bicm_leaf_nets {root_name} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_*_$root_name [$inst getName]]} {
      set net [bicm_output_net [$inst getName]]
      if {[llength [bicm_loads $net]] < 8} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc bicm_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

foreach entry $::bicm_detached {
  lassign $entry name pin_name net_name
  set inst [bicm_inst $name]
  set iterm [$inst findITerm $pin_name]
  if {[string match *cfg_divider* $name]} {
    $iterm connect [$block findNet $net_name]
  } elseif {[[$inst getMaster] isBlock]} {
    if {[string match *u_ti_a* $name]} {
      set root cell_tree_north_out
    } elseif {[string match *u_ti_b* $name]} {
      set root cell_tree_south_out
    } else {
      set root $::bicm_core_tree
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach net [bicm_leaf_nets $root] {
      set distance [bicm_distance [[bicm_driver $net] getInst] $pin_x $pin_y]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "bicm cts: no leaf of $root with room for $name"
    }
    $iterm connect $best
    puts [format "bicm cts: %s/%s on %s, %.0f um from its driver" $name $pin_name [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}

# every register must still have its clock after the tree builder
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach pin_name {CLK GATE GATE_N} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      error "bicm cts: [$inst getName]/$pin_name lost its clock"
    }
  }
}

# clock nets over the fanout limit
#
# The tree builder leaves a few branch nets with more than 8 loads. The
# driver of each is cloned beside itself and takes the half of the loads
# that lie on its far side, so that both halves keep the same depth. Long
# wires that the builder left between its own buffers are buffered again
# at 700 um, because they broke the clock slew limit at the typical corner.
proc bicm_split_wide_nets {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [bicm_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set inst [$driver getInst]
    set loads [bicm_loads $net]
    if {[llength $loads] <= 8} continue
    set placed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list [expr {$x + $y}] $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set clone_net [bicm_buffer [$inst getName]_split [[$inst getMaster] getName] [[$inst findITerm A] getNet] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach entry [lrange $placed [expr {[llength $placed] / 2}] end] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $clone_net
    }
    puts "bicm cts: [$net getName] of [llength $loads] loads split"
    incr split
  }
  return $split
}

while {[bicm_split_wide_nets]} {}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 700
estimate_parasitics -placement

# registers on branch nets
#
# The tree builder hangs a few registers straight on branch nets, whose wires
# run several hundred um to the leaf buffers, and some of these registers lie
# across an SRAM strip from the rest of the branch (run 37). Their clock pins
# then see the branch net's edge, 290 ps at the typical corner in run 36, and
# the global router takes the branch net for a leaf net. Each such register
# moves to the nearest leaf of its own tree that has room, within 200 um, or
# else gets a leaf buffer of its own beside it.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
    dict lappend leaves $root [bicm_output_net [$inst getName]]
  }
}
set rehung 0
set sink_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [bicm_driver $net]
  if {$driver eq "NULL"} continue
  set driver_name [[$driver getInst] getName]
  if {[string match clkbuf_leaf_* $driver_name]} continue
  if {![string match clkbuf_* $driver_name] && ![string match wire* $driver_name]} continue
  set registers {}
  set branch 0
  foreach iterm [bicm_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    } elseif {[string match clkbuf_* [$inst getName]] || [string match wire* [$inst getName]]} {
      set branch 1
    }
  }
  if {!$branch} continue
  set tree_leaves {}
  dict for {root nets} $leaves {
    if {[string match *_$root $driver_name]} {
      set tree_leaves $nets
    }
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $tree_leaves {
      if {[llength [bicm_loads $leaf]] >= 8} continue
      set distance [bicm_distance [[bicm_driver $leaf] getInst] $x $y]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    if {$best ne "" && $best_distance < 200 * $dbu} {
      $iterm connect $best
      incr rehung
    } else {
      set name clkbuf_sink_$sink_buffers
      $iterm connect [bicm_buffer $name sg13g2_buf_4 $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr sink_buffers
    }
  }
}
puts "bicm cts: registers on branch nets, $rehung moved to a leaf and $sink_buffers given a leaf buffer"
estimate_parasitics -placement

# root delays
#
# A chain of delay cells between the root net and the tree's root buffer
# brings the tree's mean register arrival at the slow corner to the target.
# One stage of each kind is measured first, and the chain is then built from
# the longest kind down.
proc bicm_mean_arrival {clock {half ""}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set times {}
  dict for {pin time} [bicm_register_pins $clock slow] {
    if {$half ne ""} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      if {($half eq "north") != ($y > $middle)} continue
    }
    lappend times $time
  }
  bicm_mean $times
}

proc bicm_chain {prefix root_net tree_loads masters x y} {
  set end_net $root_net
  set stage 0
  foreach master $masters {
    set end_net [bicm_buffer ${prefix}_$stage $master $end_net $x $y]
    incr stage
  }
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $end_net
  }
  estimate_parasitics -placement
}

proc bicm_unchain {prefix root_net tree_loads count} {
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set inst [bicm_inst ${prefix}_$stage]
    set net [bicm_output_net ${prefix}_$stage]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
}

proc bicm_root_delay {prefix root_net clock target x y {half ""}} {
  set tree_loads {}
  foreach iterm [bicm_loads $root_net] {
    if {![[[$iterm getInst] getMaster] isSequential]} {
      lappend tree_loads $iterm
    }
  }
  set arrival [bicm_mean_arrival $clock $half]
  puts [format "bicm cts: %s %s mean arrival %.3f ns before its root delay" $clock $half [expr {$arrival * 1e9}]]
  set kinds {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  foreach master $kinds {
    bicm_chain $prefix $root_net $tree_loads [list $master] $x $y
    dict set stage_delay $master [expr {[bicm_mean_arrival $clock $half] - $arrival}]
    bicm_unchain $prefix $root_net $tree_loads 1
  }

  # The chain is the mix of up to three stages of each kind whose delay comes
  # nearest the deficit. An excess counts twice, because the latest sink
  # holds the insertion limit. Taking the longest kind first while the
  # deficit exceeded 0.6 of its delay overshot by 0.1 ns (run 37).
  set deficit [expr {$target - $arrival}]
  lassign [lmap master $kinds {dict get $stage_delay $master}] long middle short
  set best {0 0 0}
  set best_error [expr {abs($deficit)}]
  foreach count_long {0 1 2 3} {
    foreach count_middle {0 1 2 3} {
      foreach count_short {0 1 2 3} {
        set error [expr {$deficit - $count_long * $long - $count_middle * $middle - $count_short * $short}]
        set error [expr {$error < 0 ? -2.0 * $error : $error}]
        if {$error < $best_error} {
          set best [list $count_long $count_middle $count_short]
          set best_error $error
        }
      }
    }
  }
  set chain {}
  foreach master $kinds count $best {
    lappend chain {*}[lrepeat $count $master]
  }
  if {[llength $chain]} {
    bicm_chain $prefix $root_net $tree_loads $chain $x $y
  }
  puts [format "bicm cts: %s %s mean arrival %.3f ns after %d delay stages (%s)" $clock $half \
    [expr {[bicm_mean_arrival $clock $half] * 1e9}] [llength $chain] [join $chain { }]]
}

# The CORE mean is set 0.1 ns under the 2.4 ns of the plan, because the
# late arrival with its 5% derate is what the insertion limit of 2.7 ns holds.
# The CFG tree spreads wider than its mean suggests, so its mean is set
# 0.1 ns under the CORE mean to keep both inside one 0.6 ns window.
set core_root [bicm_output_net u_clk_rst.u_core_mux.u_cell]
lassign [[bicm_inst u_clk_rst.u_core_mux.u_cell] getLocation] x y
bicm_root_delay core_root_delay $core_root core_clk 2.3e-9 [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]

set cfg_root [bicm_output_net u_clk_rst.u_cfg_mux.u_cell]
lassign [[bicm_inst u_clk_rst.u_cfg_mux.u_cell] getLocation] x y
bicm_root_delay cfg_root_delay $cfg_root cfg_clk [expr {[bicm_mean_arrival core_clk] - 0.1e-9}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]

# the earlier CELL half is delayed to the later one
set north [bicm_mean_arrival cell_clk north]
set south [bicm_mean_arrival cell_clk south]
set early [expr {$north < $south ? "north" : "south"}]
lassign [[bicm_inst cell_branch_$early] getLocation] x y
bicm_root_delay cell_${early}_delay [bicm_output_net cell_branch_$early] cell_clk [expr {max($north, $south)}] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $early

# framer clock ports
#
# fa_clk and fb_clk leave through their port buffers. Each buffer is tried on
# the tree nets of its own half near the pin and kept where the port's
# arrival comes nearest the mean arrival of that framer's port registers.
proc bicm_framer_target {prefix} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match ${prefix}_* [$bterm getName]] || [$bterm getName] eq "${prefix}_clk"} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [expr {$output ? [list [bicm_driver $net]] : [bicm_loads $net]}] {
          if {$iterm eq "NULL"} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isSequential]} {
            dict set registers [$inst getName] 1
          } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm [expr {$output ? "A" : "X"}]] getNet]
          }
        }
      }
      set nets $next
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    lappend pins [get_pins $name/CLK]
  }
  puts "bicm cts: [dict size $registers] $prefix port registers"
  return [bicm_mean [dict values [bicm_arrivals $pins cell_clk slow]]]
}

proc bicm_hang_port {port root target} {
  set block [ord::get_db_block]
  set buffer [[bicm_driver [[$block findBTerm $port] getNet]] getInst]
  set input [$buffer findITerm A]
  set output_pin [get_pins [$buffer getName]/X]
  lassign [$buffer getLocation] x y

  # tree nets of this half within 600 um, by the arrival at their driver
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match clkbuf_*_$root $name] || $name eq [string map {_out {}} $root])
        && [bicm_distance $inst $x $y] < 600 * [$block getDbUnitsPerMicron]} {
      set net [bicm_output_net $name]
      if {[llength [bicm_loads $net]] < 8} {
        set driven [lindex [dict values [bicm_arrivals [get_pins $name/X] cell_clk slow]] 0]
        lappend candidates [list $driven $net]
      }
    }
  }

  # The buffer's own delay is measured once on the candidate nearest the
  # target, and the best candidate is then chosen with it.
  set first [lindex [lsort -real -index 0 [lmap entry $candidates {list [expr {abs([lindex $entry 0] - $target)}] {*}$entry}]] 0]
  lassign $first - driven net
  $input connect $net
  estimate_parasitics -placement
  set own [expr {[lindex [dict values [bicm_arrivals $output_pin cell_clk slow]] 0] - $driven}]
  set best [lindex [lsort -real -index 0 [lmap entry $candidates {list [expr {abs([lindex $entry 0] + $own - $target)}] {*}$entry}]] 0]
  lassign $best - driven best_net
  if {$best_net ne $net} {
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
  }
  set arrival [lindex [dict values [bicm_arrivals $output_pin cell_clk slow]] 0]
  puts [format "bicm cts: %s on %s, %.3f ns against the framer registers' %.3f ns" \
    $port [$best_net getName] [expr {$arrival * 1e9}] [expr {$target * 1e9}]]
}

bicm_hang_port fa_clk cell_tree_north_out [bicm_framer_target fa]
bicm_hang_port fb_clk cell_tree_south_out [bicm_framer_target fb]
estimate_parasitics -placement

# scan trunk
#
# scan_clk enters on the west edge and reaches three of the five test muxes
# at the east edge. Buffers every 400 um along the row channel carry it
# there, and the port buffer is upsized to drive the first stretch.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set scan_net [[[bicm_inst u_clk_rst.u_core_mux.u_cell] findITerm A1] getNet]
set east_loads {}
foreach name {u_clk_rst.u_smp8_mux.u_cell u_clk_rst.u_smp6_mux.u_cell u_clk_rst.u_cell_mux.u_cell} {
  lappend east_loads [[bicm_inst $name] findITerm A1]
}
[[bicm_driver $scan_net] getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
set west_x [expr {[lindex [[[bicm_driver $scan_net] getInst] getLocation] 0] / double($dbu)}]
set east_x [expr {[lindex [[bicm_inst u_clk_rst.u_cell_mux.u_cell] getLocation] 0] / double($dbu) - 30.0}]
set stages [expr {int(ceil(($east_x - $west_x) / 400.0))}]
set trunk_net $scan_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$west_x + $stage * ($east_x - $west_x) / $stages}]
  set trunk_net [bicm_buffer scan_trunk_$stage sg13g2_buf_8 $trunk_net $x $core_middle]
}
foreach iterm $east_loads {
  $iterm disconnect
  $iterm connect $trunk_net
}
puts "bicm cts: scan trunk of $stages buffers"
global_connect

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(BICM_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach clock {core_clk cfg_clk cell_clk} {
  puts [format "bicm cts: %s mean register arrival %.3f ns at the slow corner" $clock [expr {[bicm_mean_arrival $clock] * 1e9}]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# test_mode again
#
# The tree scripts move the test muxes to the clock pins after the placement
# repair, which left their test_mode branch as one buf_1 driving wires to both
# ends of the die (4.7 ns at the slow corner in run 37). Its wires are
# repaired again here, with the constant lifted as at placement.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
