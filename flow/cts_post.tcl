source $::env(BICM_ROOT)/flow/clock_nets.tcl
source $::env(BICM_ROOT)/flow/clock_arrival.tcl
source $::env(BICM_ROOT)/flow/clock_crossings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# divider and SRAM clock pins back on the trees
#
# An SRAM joins the nearest leaf of its own band's tree that still has room
# under the fanout limit of 8, so that it is clocked with its capture
# registers. Where no leaf within 200 um has room, it joins the nearest leaf,
# which is split below with the other nets over the limit.
proc bicm_leaf_nets {root_name} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_*_$root_name [$inst getName]]} {
      lappend nets [bicm_output_net [$inst getName]]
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
    lassign [bicm_pin_point $iterm] pin_x pin_y
    set clock [expr {[string match *u_ti_* $name] ? "cell" : "core"}]
    set band [bicm_band $pin_x $pin_y]
    if {![dict exists $::bicm_trees $clock $band]} {
      set band channel
    }
    set root [[dict get $::bicm_trees $clock $band] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set nearest ""
    foreach net [bicm_leaf_nets $root] {
      set distance [bicm_distance [[bicm_driver $net] getInst] $pin_x $pin_y]
      if {[llength [bicm_loads $net]] < 8 && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "bicm cts: no leaf of $root for $name"
    }
    if {$best eq "" || $best_distance > 200 * $dbu} {
      set best $nearest
      set best_distance $nearest_distance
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
proc bicm_split {net} {
  set block [ord::get_db_block]
  set inst [[bicm_driver $net] getInst]
  set placed {}
  foreach iterm [bicm_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list [expr {$x + $y}] $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set name [$inst getName]_split
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
    append name _1
  }
  set clone_net [bicm_buffer $name [[$inst getMaster] getName] [[$inst findITerm A] getNet] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach entry [lrange $placed [expr {[llength $placed] / 2}] end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $clone_net
  }
}

proc bicm_split_wide_nets {} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [bicm_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads [llength [bicm_loads $net]]
    if {$loads <= 8} continue
    bicm_split $net
    puts "bicm cts: [$net getName] of $loads loads split"
    incr split
  }
  return $split
}

while {[bicm_split_wide_nets]} {}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 700
estimate_parasitics -placement

# clock nets with slow edges
#
# A buffer of the tree whose loads see more than 0.11 ns at the slow corner
# on the placement estimate is cloned in the same way. Such a net, a buf_16
# driving eight buf_16 inputs, came to 0.134 ns at the typical corner at
# global route (run 41), against 130 ps there. Each clone adds a load to the
# net above, so the search runs again until no net is slow or wide. In run 56
# one pass left a net whose four loads had been split into eight at 0.126 ns,
# and 0.132 ns at the typical corner at global route.
proc bicm_slow_nets {} {
  set slow_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [bicm_loads $net]] < 2} continue
    set driver [bicm_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    foreach iterm [bicm_loads $net] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > 0.11} {
      lappend slow_nets $net
    }
  }
  return $slow_nets
}

set slow_split 0
for {set round 1} {$round <= 6} {incr round} {
  set slow_nets [bicm_slow_nets]
  if {![llength $slow_nets]} break
  foreach net $slow_nets {
    bicm_split $net
  }
  incr slow_split [llength $slow_nets]
  while {[bicm_split_wide_nets]} {}
  estimate_parasitics -placement
}
if {[llength $slow_nets]} {
  puts "bicm cts: [llength $slow_nets] clock nets still slow after six rounds"
}
puts "bicm cts: $slow_split clock nets with slow edges split"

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
# A chain of cells between a tree's input net and the tree below brings the
# mean arrival of that tree's sinks at the slow corner to a target. One stage
# of each kind is measured first, and the chain is then the mix that comes
# nearest the deficit.
proc bicm_tree_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [bicm_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match *cfg_divider* [$inst getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc bicm_mean_arrival {clock {pins {}}} {
  if {[llength $pins]} {
    return [bicm_mean [dict values [bicm_arrivals $pins $clock slow]]]
  }
  return [bicm_mean [dict values [bicm_register_pins $clock slow]]]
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

# An excess counts twice, because the latest sink holds the insertion limit.
# Taking the longest kind first while the deficit exceeded 0.6 of its delay
# overshot by 0.1 ns (run 37).
proc bicm_root_delay {prefix root_net clock target kinds limit {pins {}}} {
  set place [[bicm_driver $root_net] getInst]
  if {[llength $pins]} {
    set place [[lindex [bicm_loads $root_net] 0] getInst]
  }
  lassign [$place getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set tree_loads {}
  foreach iterm [bicm_loads $root_net] {
    if {![[[$iterm getInst] getMaster] isSequential]} {
      lappend tree_loads $iterm
    }
  }
  set arrival [bicm_mean_arrival $clock $pins]
  puts [format "bicm cts: %s mean arrival %.3f ns before %s" $clock [expr {$arrival * 1e9}] $prefix]
  set delays {}
  foreach master $kinds {
    bicm_chain $prefix $root_net $tree_loads [list $master] $x $y
    lappend delays [expr {[bicm_mean_arrival $clock $pins] - $arrival}]
    bicm_unchain $prefix $root_net $tree_loads 1
  }
  puts "bicm cts: $prefix stages [join [lmap master $kinds delay $delays {format {%s %.3f ns} $master [expr {$delay * 1e9}]}] {, }]"

  set deficit [expr {$target - $arrival}]
  set best [lrepeat [llength $kinds] 0]
  set best_error [expr {abs($deficit)}]
  set counts [lrepeat [llength $kinds] 0]
  while 1 {
    set error $deficit
    foreach count $counts delay $delays {
      set error [expr {$error - $count * $delay}]
    }
    set error [expr {$error < 0 ? -2.0 * $error : $error}]
    if {$error < $best_error} {
      set best $counts
      set best_error $error
    }
    set position 0
    while {$position < [llength $counts] && [lindex $counts $position] == $limit} {
      lset counts $position 0
      incr position
    }
    if {$position == [llength $counts]} break
    lset counts $position [expr {[lindex $counts $position] + 1}]
  }
  set chain {}
  foreach master $kinds count $best {
    lappend chain {*}[lrepeat $count $master]
  }
  if {[llength $chain]} {
    bicm_chain $prefix $root_net $tree_loads $chain $x $y
  }
  puts [format "bicm cts: %s mean arrival %.3f ns after %s of %d stages (%s)" $clock \
    [expr {[bicm_mean_arrival $clock $pins] * 1e9}] $prefix [llength $chain] [join $chain { }]]
}

# A buffer stage adds about 0.1 ns, which left bands up to 50 ps apart
# (run 40). The band's root buffer is then downsized, a step of a few tens of
# ps, where that brings the band's mean nearer its target without passing it
# by more than the remaining shortfall.
proc bicm_trim_root {name clock target pins} {
  set inst [bicm_inst $name]
  set best [[$inst getMaster] getName]
  set arrival [bicm_mean_arrival $clock $pins]
  set best_error [expr {abs($target - $arrival)}]
  foreach master {sg13g2_buf_8 sg13g2_buf_4} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [expr {$target - [bicm_mean_arrival $clock $pins]}]
    set error [expr {$error < 0 ? -2.0 * $error : $error}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  puts [format "bicm cts: %s as %s, %s mean arrival %.3f ns against %.3f ns" $name $best $clock \
    [expr {[bicm_mean_arrival $clock $pins] * 1e9}] [expr {$target * 1e9}]]
}

# bands balanced
#
# The earlier band trees of CORE and of CELL are delayed by buffers beside
# their root buffers, below the long wire from the entry buffer, until the
# latest sink of each band comes in with the latest sink of the latest band.
# Balancing the means instead left the band with the widest spread 0.1 ns
# after the rest at its latest sinks (run 39). Buffers rather than delay cells
# are used because a chain of delay cells matched at the slow corner comes
# out differently at the fast one.
foreach {clock clock_name} {core core_clk cell cell_clk} {
  set means {}
  set latest_sinks {}
  set band_pins {}
  dict for {band tree_net} [dict get $::bicm_trees $clock] {
    set pins [bicm_tree_sinks $tree_net]
    set times [dict values [bicm_arrivals $pins $clock_name slow]]
    dict set band_pins $band $pins
    dict set means $band [bicm_mean $times]
    dict set latest_sinks $band [tcl::mathfunc::max {*}$times]
    puts [format "bicm cts: %s %s band, %d sinks, mean arrival %.3f ns, latest %.3f ns" $clock_name $band \
      [llength $pins] [expr {[dict get $means $band] * 1e9}] [expr {[dict get $latest_sinks $band] * 1e9}]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $latest_sinks]]
  dict for {band mean} $means {
    set deficit [expr {$latest - [dict get $latest_sinks $band]}]
    if {$deficit < 0.015e-9} continue
    set target [expr {$mean + $deficit}]
    bicm_root_delay ${clock}_${band}_delay [bicm_output_net ${clock}_entry_$band] $clock_name \
      $target {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} 4 [dict get $band_pins $band]
    bicm_trim_root ${clock}_tree_$band $clock_name $target [dict get $band_pins $band]
  }
}

# The CORE mean is set 0.15 ns under the 2.4 ns of the plan, because the
# late arrival with its 5% derate is what the insertion limit of 2.7 ns holds:
# a mean of 2.272 ns put the latest sink at 2.706 ns at global route in
# SHIFT (run 58) and at 2.660 ns in run 56. The CFG tree spreads wider than its mean suggests, so its mean is set
# 0.1 ns under the CORE mean to keep both inside one 0.6 ns window.
# Stages in a chain add less than each alone (run 38: three dlygate4sd1_1
# added 0.66 ns where one alone measured 0.27 ns), so a second chain ahead of
# the first takes up what is left.
set delay_kinds {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
foreach pass {a b} {
  bicm_root_delay core_root_delay_$pass [bicm_output_net u_clk_rst.u_core_mux.u_cell] core_clk 2.25e-9 $delay_kinds 3
}
foreach pass {a b} {
  bicm_root_delay cfg_root_delay_$pass [bicm_output_net u_clk_rst.u_cfg_mux.u_cell] cfg_clk \
    [expr {[bicm_mean_arrival core_clk] - 0.1e-9}] $delay_kinds 3
}

# baseband port registers
#
# The requirements put the baseband port registers between 2.1 and 2.7 ns
# at the slow corner, since the port budget assumes that the formatter sees
# the same insertion. They hang on leaves of the south band beside the west
# pins, and that band, which holds the latest sinks before the root delay,
# has no delay stages of its own. In run 56 they came in at 2.122 ns on the
# placement estimate here, 2.260 ns at global route and 2.079 ns on the
# final layout with sign-off's extraction. Each leaf that clocks one of them
# gets a sg13g2_buf_4 ahead of it, one round at a time, until its earliest
# sink reaches 2.3 ns on the placement estimate, which by run 56's offsets
# puts them near 2.44 ns at global route and 2.26 ns on the final layout. A
# leaf whose latest sink has passed the latest CORE sink gets no more.
set port_registers [concat [bicm_port_registers bb_*] [bicm_port_registers cfg_phase]]
set port_leaves {}
foreach register $port_registers {
  dict set port_leaves [[[bicm_driver [[[bicm_inst $register] findITerm CLK] getNet]] getInst] getName] 1
}
set port_leaves [dict keys $port_leaves]
set port_target 2.3e-9
set core_latest [tcl::mathfunc::max {*}[dict values [bicm_register_pins core_clk slow]]]
proc bicm_leaf_times {leaf} {
  set pins {}
  foreach iterm [bicm_loads [bicm_output_net $leaf]] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [dict values [bicm_arrivals $pins core_clk slow]]
}
set port_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  foreach leaf $port_leaves {
    set times [bicm_leaf_times $leaf]
    if {[tcl::mathfunc::min {*}$times] >= $port_target || [tcl::mathfunc::max {*}$times] > $core_latest} continue
    set input [[bicm_inst $leaf] findITerm A]
    lassign [[bicm_inst $leaf] getLocation] x y
    set delayed [bicm_buffer ${leaf}_port_$round sg13g2_buf_4 [$input getNet] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $input disconnect
    $input connect $delayed
    incr added
  }
  if {!$added} break
  incr port_buffers $added
  estimate_parasitics -placement
}
set times [dict values [bicm_arrivals [lmap register $port_registers {get_pins $register/CLK}] core_clk slow]]
puts [format "bicm cts: %d baseband port registers on %d leaves, %d buffers ahead of them, from %.3f to %.3f ns" \
  [llength $port_registers] [llength $port_leaves] $port_buffers \
  [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]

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

# The port buffer is upsized first, because a buf_1 driving the wire to the
# pin and the port's load gave 0.33 ns of slew at the typical corner (run 38).
proc bicm_hang_port {port root target} {
  set block [ord::get_db_block]
  set buffer [[bicm_driver [[$block findBTerm $port] getNet]] getInst]
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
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
# there, from a first one beside the upsized port buffer, so that the port
# buffer drives only the CORE and CFG test muxes. Driving the first stretch
# as well, it gave their scan inputs 0.12 ns edges, and the CORE test mux
# took 0.04 ns longer in SHIFT than in FUNC8 (run 41).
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
set trunk_net [bicm_buffer scan_trunk_0 sg13g2_buf_8 $scan_net [expr {$west_x + 10.0}] $core_middle]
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

bicm_check_crossings "tree stage" $::env(REPORTS_DIR)/cts_crossings.rpt
