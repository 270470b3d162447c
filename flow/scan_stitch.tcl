set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Follows a clock pin back through buffers, inverters and clock gates to the
# test mux that drives its tree, or to a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return [$inst getName]
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && ([[$input getMTerm] getName] eq "CLK" || ![string match *gcp* $master])} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "scan stitch: no clock root for [[$iterm getInst] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Removes a tie cell once its net has nothing left to hold.
proc drop_tie {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] > 1} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Every chain ends on a bit of the baseband port register, port_data[24 + k]
# for scan_out[k]. These flops are clocked from the CORE root, and FUNC8 and
# FUNC6 time scan_out against core_clk, so no chain end is a crossing. They
# are taken by name and never by place. The pin plan puts bb_tdata[31:24]
# a little north of scan_out[7:0], with only baseband and scan pins between,
# and the port budget holds these registers beside their pins, so the
# scan_out wires stay short. A body that ends in CFG or CELL reaches its tail
# through a lockup, on the synchronous CFG to CORE path or on the CELL to
# CORE crossing that the flow SDC bounds.
set tail_names {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend tail_names "u_bb_rx.port_data\[[expr {24 + $chain}]\]"
}

# scan flops by clock root, tails apart
set groups [dict create]
set tail_flops [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set q_net [[$inst findITerm Q] getNet]
  set stage [expr {[regexp {\.stage\$} [$inst getName]] || ($q_net ne "NULL" && [regexp {\.stage$} [$q_net getName]])}]
  incr flop_count
  set name [string map {\\ {}} [regsub {\$.*} [$inst getName] {}]]
  if {$name in $tail_names} {
    dict lappend tail_flops $name [list $inst $root {*}[centre $inst] $stage]
    continue
  }
  dict lappend groups $root [list $inst {*}[centre $inst] $stage]
}
dict for {root flops} $groups {
  puts "scan stitch: root $root clocks [llength $flops] scan flops"
}

# tail checks
set tails {}
foreach name $tail_names {
  if {![dict exists $tail_flops $name]} {
    error "scan stitch: tail register $name is missing"
  }
  set found [dict get $tail_flops $name]
  if {[llength $found] > 1} {
    error "scan stitch: tail register $name matches [llength $found] scan flops"
  }
  lassign [lindex $found 0] inst root x y stage
  if {![regexp {u_core_mux} $root]} {
    error "scan stitch: tail register $name is clocked from $root, not the CORE root"
  }
  if {$stage} {
    error "scan stitch: tail register $name is a synchronizer stage"
  }
  lappend tails [lindex $found 0]
  puts "scan stitch: chain [expr {[llength $tails] - 1}] ends on [$inst getName]"
}

# Roots follow each other so that every lockup sits on a crossing that the
# flow SDC constrains (smp8 to smp6 to core by max delay, core to its divided
# cfg clock, cfg to cell by max delay). Each root is ordered as a serpentine
# over bands of rows, starting at the end nearer the previous root.
set root_order {smp8 smp6 core cfg cell}
set ranked {}
dict for {root flops} $groups {
  set rank [lsearch -exact $root_order [lindex [regexp -inline {u_(\w+)_mux} $root] 1]]
  if {$rank < 0} {
    error "scan stitch: clock root $root is not a test mux"
  }
  lappend ranked [list $rank $root]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set order {}
set last_point {}
foreach entry [lsort -integer -index 0 $ranked] {
  set root [lindex $entry 1]
  set flops [dict get $groups $root]
  set band [expr {max(20.0 * $dbu, sqrt(2.0 * $core_area / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(($y - [$core yMin]) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set path {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend path [lindex $item 2]
  }
  if {[llength $last_point]} {
    lassign $last_point x0 y0
    lassign [lrange [lindex $path 0] 1 2] x1 y1
    lassign [lrange [lindex $path end] 1 2] x2 y2
    if {hypot($x2 - $x0, $y2 - $y0) < hypot($x1 - $x0, $y1 - $y0)} {
      set path [lreverse $path]
    }
  }
  # The lockup latch after a root's last flop is a second data load, so that
  # flop must not be a synchronizer's first stage either.
  if {[lindex $path end 3]} {
    for {set index [expr {[llength $path] - 2}]} {$index >= 0} {incr index -1} {
      if {![lindex $path $index 3]} {
        set last [lindex $path end]
        lset path end [lindex $path $index]
        lset path $index $last
        break
      }
    }
  }
  foreach flop $path {
    lappend order [linsert $flop 1 $root]
  }
  set last_point [lrange [lindex $order end] 2 3]
}

# equal lengths, within one flop, each body one short of its chain
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra) - 1}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# A body that ends outside the CORE root reaches its tail through a lockup
# latch, a second load that a synchronizer's first stage must not have. Such
# a flop is swapped with the nearest earlier one of its root.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set last [lindex $flops end]
  if {![lindex $last 4] || [lindex $last 1] eq [lindex $tails $chain 1]} {
    continue
  }
  set found 0
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    if {[lindex $flop 1] eq [lindex $last 1] && ![lindex $flop 4]} {
      lset flops $index $last
      lset flops end $flop
      set found 1
      break
    }
  }
  if {!$found} {
    error "scan stitch: chain $chain can only reach its tail from a synchronizer stage"
  }
  lset chains $chain $flops
}

# The CFG divider is clocked ahead of the CORE root, so at the head of a
# chain it would be the one SHIFT port register far from the mean arrival.
# It trades places with the nearest flop of its root in the body. The tail
# ends every chain, so the divider never does.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set head [lindex $flops 0]
  if {[string match *cfg_divider* [[lindex $head 0] getName]]} {
    set found 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      if {[lindex $flop 1] eq [lindex $head 1] && ![lindex $flop 4]} {
        lset flops $index $head
        lset flops 0 $flop
        set found 1
        break
      }
    }
    if {!$found} {
      error "scan stitch: no flop to trade with [[lindex $head 0] getName]"
    }
  }
  lset chains $chain [linsert $flops end [lindex $tails $chain]]
}

# stitch
set tie_cell [$db findMaster sg13g2_tiehi]
set latch_cell [$db findMaster sg13g2_dllrq_1]
set chain_file [open $::env(RESULTS_DIR)/bicm_scan_chains.txt w]
puts $chain_file "chain\tposition\tkind\tinstance\troot"
set lockup_count 0
set lengths {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set data [$port getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $data
  }
  while {[$data getITermCount] == 1} {
    set input [lindex [$data getITerms] 0]
    if {![$input isInputSignal] || ![is_buffer [$input getInst]]} {
      break
    }
    set data [output_net [$input getInst] X]
  }

  set previous {}
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst root x y
    set scan_data [$inst findITerm SCD]
    set tie_net [$scan_data getNet]
    $scan_data disconnect
    drop_tie $tie_net

    # lockup latch where the chain changes root, open while the launching clock is low
    if {[llength $previous] && [lindex $previous 1] ne $root} {
      lassign $previous launch launch_root
      set name "scan_lockup_${chain}_$lockup_count"
      set latch [odb::dbInst_create $block $latch_cell $name]
      set tie [odb::dbInst_create $block $tie_cell ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set data [output_net $latch Q]
      set launch_x [[$launch getBBox] xMin]
      set launch_y [[$launch getBBox] yMin]
      $latch setLocation $launch_x $launch_y
      $latch setPlacementStatus PLACED
      $tie setLocation [expr {$launch_x + [$latch_cell getWidth]}] $launch_y
      $tie setPlacementStatus PLACED
      puts $chain_file "$chain\t$position\tlockup\t$name\t$launch_root"
      incr position
      incr lockup_count
    }

    $scan_data connect $data
    puts $chain_file "$chain\t$position\tflop\t[$inst getName]\t$root"
    incr position
    set data [output_net $inst Q]
    set previous [list $inst $root]
  }

  # The RTL ties the scan output low. Reconnect the pin nearest that tie,
  # so the port buffers stay in place.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set load $port
  set net [$port getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
    set load [[[$net getFirstOutput] getInst] findITerm A]
    set net [$load getNet]
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not tied low"
  }
  $load disconnect
  $load connect $data
  drop_tie $net
  lappend lengths [llength [lindex $chains $chain]]
}
close $chain_file
puts "scan stitch: $chain_count chains of $lengths flops, $lockup_count lockup latches"

# port buffers
#
# The flow buffers the ports before the chains exist, so a scan port that the
# RTL left open or tied gets its buffer here, beside its pin.
set buffer_cell [$db findMaster sg13g2_buf_4]
set buffer_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set name "scan_port_buffer_[regsub -all {[^0-9a-z]+} [$bterm getName] _]"
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_cell $name]
    set inner [odb::dbNet_create $block ${name}_x]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [$net getITermCount] == 1} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_cell $name]
    set outer [odb::dbNet_create $block ${name}_x]
    $bterm disconnect
    $bterm connect $outer
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outer
  }
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_cell getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_cell getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffer_count
  puts "scan stitch: buffer $name at [$bterm getName]"
}
puts "scan stitch: $buffer_count scan port buffers added"

# supplies of the new latches and ties
global_connect
