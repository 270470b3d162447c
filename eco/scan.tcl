set root [file normalize [file join [file dirname [info script]] ..]]
set results [expr {[info exists ::env(ECO_RESULTS)] ? $::env(ECO_RESULTS) : "$root/build/flow/results/ihp-sg13g2/bicm/patch"}]
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$results/7_2_spares.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$results/7_3_scan.odb"}]
set chain_count 8
set fanout_limit 8
set root_order {smp8 smp6 core cfg cell}

proc fail {message} {
  puts "eco scan: FAIL $message"
  exit 1
}

foreach file [list $input $results/patch_registers.txt] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
read_db $input
source $root/flow/clock_nets.tcl
source $root/flow/clock_crossings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock pin back through buffers, inverters and clock gates to the
# test mux that drives its tree, as the stitch does.
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return [$inst getName]
    }
    if {[string match sg13g2_tie* $master]} {
      return ""
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "CLK" || ![string match *gcp* $master])} {
        set next $iterm
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc root_rank {root} {
  lsearch -exact $::root_order [lindex [regexp -inline {u_(\w+)_mux} $root] 1]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc is_lockup {inst} {
  string match sg13g2_dllrq* [[$inst getMaster] getName]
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

proc plain_name {inst} {
  string map {\\ {}} [regsub {\$.*} [$inst getName] {}]
}

proc is_stage {inst} {
  set q_net [[$inst findITerm Q] getNet]
  expr {[regexp {\.stage\$} [$inst getName]] || ($q_net ne "NULL" && [regexp {\.stage$} [$q_net getName]])}
}

# A spare flop has its clock on a tie cell and belongs to no chain.
proc is_tied {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# new registers
set new_flops {}
set channel [open $results/patch_registers.txt]
set line_number 0
foreach line [split [read $channel] \n] {
  incr line_number
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 2} {
    fail "patch_registers.txt line $line_number is not instance and neighbour: '$line'"
  }
  lassign $fields name neighbour_name
  set inst [$block findInst $name]
  set neighbour [$block findInst $neighbour_name]
  if {$inst eq "NULL" || $neighbour eq "NULL"} {
    fail "patch_registers.txt line $line_number names an instance that is not in the database: '$line'"
  }
  if {[$inst findITerm SCD] eq "NULL" || [$neighbour findITerm SCD] eq "NULL"} {
    fail "$name or its neighbour $neighbour_name is not a scan flop"
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    fail "$name already has its scan data pin on [[[$inst findITerm SCD] getNet] getName]"
  }
  set root [clock_root [[$neighbour findITerm CLK] getNet]]
  if {[root_rank $root] < 0} {
    fail "neighbour $neighbour_name of $name has no clock root"
  }
  if {[clock_root [[$inst findITerm CLK] getNet]] ne $root} {
    fail "$name is not clocked from $root as its neighbour $neighbour_name is"
  }
  if {[[$inst findITerm SCE] getNet] ne [[$neighbour findITerm SCE] getNet]} {
    fail "$name is not on the scan enable net of its neighbour $neighbour_name"
  }
  dict set new_flops $name $root
}
close $channel
puts "eco scan: [dict size $new_flops] new registers"

# clock leaves
#
# A leaf is a tree buffer's net whose loads are register clock pins only. A
# new clock pin joins the leaf of its root with room nearest to it, whose
# pins it does not face across a store row or macro.
set obstacles [bicm_obstacles]
set leaves {}
foreach net [$block getNets] {
  set driver [bicm_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || [$net getBTermCount]} {
    continue
  }
  set loads [bicm_loads $net]
  if {![llength $loads]} continue
  set leaf 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    dict set leaves [$net getName] [clock_root $net]
  }
}
puts "eco scan: [dict size $leaves] leaf nets"

# Most leaves of the tree are full. Where no leaf with room lies within
# 200 um, the nearest leaf is split as the tree step splits wide nets: its
# buffer is cloned beside itself on the same parent net and takes the half of
# the loads on its far side, so both halves keep the depth of the tree.
set near_limit 200.0
set split_count 0

proc split_leaf {net} {
  set block [ord::get_db_block]
  set driver [[bicm_driver $net] getInst]
  set placed {}
  foreach iterm [bicm_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list [expr {$x + $y}] $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set name [$driver getName]_eco
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
    append name _1
  }
  lassign [$driver getLocation] x y
  set clone [bicm_buffer $name [[$driver getMaster] getName] [[$driver findITerm A] getNet] \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  foreach entry [lrange $placed [expr {[llength $placed] / 2}] end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $clone
  }
  dict set ::leaves [$clone getName] [dict get $::leaves [$net getName]]
  lappend ::clock_nets [[$driver findITerm A] getNet] $net $clone
  incr ::split_count
  puts "eco scan: [$net getName] split, [llength [bicm_loads $net]] loads kept and [llength [bicm_loads $clone]] on $name"
}

proc nearest_leaf {point root room} {
  set best ""
  set best_length ""
  dict for {name leaf_root} $::leaves {
    if {$leaf_root ne $root} continue
    set net [[ord::get_db_block] findNet $name]
    if {$room && [llength [bicm_loads $net]] + 1 > $::fanout_limit} continue
    if {!$room && [llength [bicm_loads [[[[bicm_driver $net] getInst] findITerm A] getNet]]] + 1 > $::fanout_limit} continue
    set crossed 0
    foreach pin [$net getITerms] {
      if {[bicm_between $point [bicm_pin_point $pin] $::obstacles] ne ""} {
        set crossed 1
        break
      }
    }
    if {$crossed} continue
    set length [distance $point [bicm_pin_point [bicm_driver $net]]]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  list $best $best_length
}

proc leaf_for {iterm root} {
  set point [bicm_pin_point $iterm]
  lassign [nearest_leaf $point $root 1] best best_length
  if {$best eq "" || $best_length > $::near_limit} {
    lassign [nearest_leaf $point $root 0] full
    if {$full ne ""} {
      split_leaf $full
      lassign [nearest_leaf $point $root 1] best best_length
    }
  }
  if {$best eq ""} {
    fail "no leaf of $root with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "eco scan: %s/%s on %s, %d loads, %.0f um from its driver %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [llength [bicm_loads $best]] $best_length [[[bicm_driver $best] getInst] getName]]
  return $best
}

set clock_nets {}
dict for {name root} $new_flops {
  set clock [[$block findInst $name] findITerm CLK]
  lappend clock_nets [$clock getNet]
  $clock disconnect
}
dict for {name root} $new_flops {
  lappend clock_nets [leaf_for [[$block findInst $name] findITerm CLK] $root]
}

# chains as built
#
# Each stage is reached from the output net of the stage before it, through
# buffers that repair inserted, and a chain's first stage from the end of the
# buffers behind its scan_in port.
proc next_stage {net} {
  set queue [list $net]
  set seen {}
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([is_lockup $inst] && $pin eq "D")} {
        lappend found [list [expr {$pin eq "SCD" ? "flop" : "lockup"}] $iterm]
      } elseif {[is_buffer $inst]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc scan_in_net {chain} {
  set data [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {[$data getITermCount] == 1} {
    set load [lindex [$data getITerms] 0]
    if {![$load isInputSignal] || ![is_buffer [$load getInst]]} break
    set data [[[$load getInst] findITerm X] getNet]
  }
  return $data
}

# {kind instance} for every stage of a chain, tail last
proc trace_chain {chain} {
  set net [scan_in_net $chain]
  set stages {}
  while 1 {
    set found [next_stage $net]
    if {[llength $found] != 1} {
      fail "chain $chain: stage [llength $stages] drives [llength $found] scan inputs"
    }
    lassign [lindex $found 0] kind pin
    if {$kind eq "port"} {
      if {[$pin getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$pin getName]"
      }
      return $stages
    }
    set inst [$pin getInst]
    lappend stages [list $kind $inst]
    if {[llength $stages] > 2000} {
      fail "chain $chain does not reach its scan_out port"
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$inst getName]"
    }
  }
}

proc flop_entry {inst} {
  list $inst [clock_root [[$inst findITerm CLK] getNet]] {*}[centre $inst] [is_stage $inst]
}

# Every chain ends on port_data[24 + k] for scan_out[k], a CORE flop.
set bodies {}
set tails {}
set lockups {}
set members {}
set lengths_before {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set previous ""
  set pending ""
  foreach stage [trace_chain $chain] {
    lassign $stage kind inst
    if {$kind eq "lockup"} {
      set pending $inst
      continue
    }
    if {[dict exists $members [$inst getName]]} {
      fail "[$inst getName] is in chains [dict get $members [$inst getName]] and $chain"
    }
    dict set members [$inst getName] $chain
    set entry [flop_entry $inst]
    if {$pending ne ""} {
      dict set lockups [$pending getName] [list [lindex $previous 0] $inst]
      set pending ""
    }
    lappend flops $entry
    set previous $entry
  }
  set tail [lindex $flops end]
  if {[plain_name [lindex $tail 0]] ne "u_bb_rx.port_data\[[expr {24 + $chain}]\]"} {
    fail "chain $chain ends on [[lindex $tail 0] getName], not on port_data\[[expr {24 + $chain}]\]"
  }
  if {![string match *u_core_mux* [lindex $tail 1]]} {
    fail "tail register [[lindex $tail 0] getName] is clocked from [lindex $tail 1], not the CORE root"
  }
  lappend tails $tail
  lappend bodies [lrange $flops 0 end-1]
  lappend lengths_before [llength $flops]
}
puts "eco scan: chains before, $lengths_before flops, [dict size $lockups] lockup latches"

# every scan flop in a chain, but for the new ones and the tied spares
set spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  if {[dict exists $new_flops $name]} {
    if {[dict exists $members $name]} {
      fail "new register $name is already in chain [dict get $members $name]"
    }
  } elseif {[is_tied $inst]} {
    if {[dict exists $members $name]} {
      fail "tied spare flop $name is in chain [dict get $members $name]"
    }
    incr spares
  } elseif {![dict exists $members $name]} {
    fail "scan flop $name is in no chain"
  }
}
puts "eco scan: $spares tied spare flops left out of the chains"

# new registers between neighbours
#
# Each new register goes between the two neighbours of its own root, in one
# chain and with no lockup between them, that lie nearest to it, measured as
# the length to both. Registers inserted earlier count as neighbours.
dict for {name root} $new_flops {
  set entry [flop_entry [$block findInst $name]]
  set point [lrange $entry 2 3]
  set best ""
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [concat [lindex $bodies $chain] [list [lindex $tails $chain]]]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set first [lindex $flops $index]
      set second [lindex $flops $index+1]
      if {[lindex $first 1] ne $root || [lindex $second 1] ne $root} continue
      set length [expr {[distance [lrange $first 2 3] $point] + [distance $point [lrange $second 2 3]]}]
      if {$best eq "" || $length < $best_length} {
        set best [list $chain $index]
        set best_length $length
      }
    }
  }
  if {$best eq ""} {
    fail "no two neighbours clocked from $root for $name"
  }
  lassign $best chain index
  set body [lindex $bodies $chain]
  lset bodies $chain [linsert $body [expr {$index + 1}] $entry]
  set after [expr {$index + 1 < [llength $body] ? [lindex $body $index+1 0] : [lindex $tails $chain 0]}]
  puts [format "eco scan: %s into chain %d between %s and %s, %.0f um to both" $name $chain \
    [[lindex $body $index 0] getName] [$after getName] $best_length]
}

# balance
#
# The bodies form one sequence, which is cut again into chains that differ by
# at most one flop. Of the ways to choose the longer chains, the one that
# needs the fewest new lockups, then moves the fewest flops across a chain
# boundary, is taken. A cut that makes the divider a chain head, ends a body
# outside CORE on a synchronizer stage, or breaks the root order is refused.
set sequence [concat {*}$bodies]
set total [expr {[llength $sequence] + $chain_count}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set old_cuts {0}
foreach body $bodies {
  lappend old_cuts [expr {[lindex $old_cuts end] + [llength $body]}]
}

proc combinations {count from} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  for {set first $from} {$first < $::chain_count} {incr first} {
    foreach rest [combinations [expr {$count - 1}] [expr {$first + 1}]] {
      lappend result [linsert $rest 0 $first]
    }
  }
  return $result
}

set existing_pairs {}
dict for {name pair} $lockups {
  dict set existing_pairs [[lindex $pair 1] getName] 1
}
set best ""
foreach long [combinations $extra 0] {
  set cuts {0}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend cuts [expr {[lindex $cuts end] + $base + ($chain in $long) - 1}]
  }
  set valid 1
  set new_lockups 0
  set moved 0
  for {set chain 0} {$chain < $chain_count && $valid} {incr chain} {
    incr moved [expr {abs([lindex $cuts $chain] - [lindex $old_cuts $chain])}]
    set body [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts $chain+1] - 1}]]
    set tail [lindex $tails $chain]
    if {![llength $body] || [string match *cfg_divider* [[lindex $body 0 0] getName]]} {
      set valid 0
      break
    }
    set last [lindex $body end]
    if {[lindex $last 1] ne [lindex $tail 1] && [lindex $last 4]} {
      set valid 0
      break
    }
    set flops [concat $body [list $tail]]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set before [lindex $flops $index-1]
      set flop [lindex $flops $index]
      if {[lindex $before 1] eq [lindex $flop 1]} continue
      if {$index < [llength $flops] - 1 && [root_rank [lindex $flop 1]] < [root_rank [lindex $before 1]]} {
        set valid 0
        break
      }
      if {![dict exists $existing_pairs [[lindex $flop 0] getName]]} {
        incr new_lockups
      }
    }
  }
  if {!$valid} continue
  set cost [list $new_lockups $moved]
  if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
      ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
    set best $cuts
    set best_cost $cost
  }
}
if {$best eq ""} {
  fail "no cut of the chains into lengths $base and [expr {$base + 1}] keeps the stitch rules"
}
set cuts $best
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set shift [expr {[lindex $cuts $chain] - [lindex $old_cuts $chain]}]
  if {$shift > 0} {
    puts "eco scan: $shift flops from the head of chain $chain to the end of chain [expr {$chain - 1}]"
  } elseif {$shift < 0} {
    puts "eco scan: [expr {-$shift}] flops from the end of chain [expr {$chain - 1}] to the head of chain $chain"
  }
}

# planned stages of each chain, with a lockup wherever the root changes
#
# A lockup is kept where it still stands before the same flop, or else after
# the same flop; a change of root with neither gets a new one.
set captures {}
set launches {}
dict for {name pair} $lockups {
  dict set launches [[lindex $pair 0] getName] $name
  dict set captures [[lindex $pair 1] getName] $name
}
set used {}
set plans {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [concat [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts $chain+1] - 1}]] [list [lindex $tails $chain]]]
  set plan {}
  set previous ""
  foreach flop $flops {
    lassign $flop inst root
    if {$previous ne "" && [lindex $previous 1] ne $root} {
      set latch ""
      foreach {table key} [list $captures [$inst getName] $launches [[lindex $previous 0] getName]] {
        if {$latch eq "" && [dict exists $table $key] && ![dict exists $used [dict get $table $key]]} {
          set candidate [dict get $table $key]
          if {[clock_root [[[$block findInst $candidate] findITerm GATE_N] getNet]] eq [lindex $previous 1]} {
            set latch $candidate
          }
        }
      }
      if {$latch ne ""} {
        dict set used $latch 1
      }
      lappend plan [list lockup $latch [lindex $previous 0] [lindex $previous 1]]
    }
    lappend plan [list flop [$inst getName] $inst $root]
    set previous $flop
  }
  lappend plans $plan
}
dict for {name pair} $lockups {
  if {![dict exists $used $name]} {
    fail "the new cut leaves lockup $name without a use, and a start cell would have to be removed"
  }
}

# Where a stage is to follow another source, the part of its input path that
# serves it alone moves with it: its pin, or the input of the first buffer
# that drives nothing else on the way. Every entry is found before any pin
# moves.
proc entry_pin {pin source} {
  while 1 {
    set net [$pin getNet]
    if {$net eq $source || [$net getBTermCount] || [llength [bicm_loads $net]] != 1} {
      return $pin
    }
    set driver [bicm_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
  }
}

set sources {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [scan_in_net $chain]
  foreach stage [trace_chain $chain] {
    lassign $stage kind inst
    dict set sources [$inst getName] $net
    set net [[$inst findITerm Q] getNet]
  }
}

set moves {}
set tie_cell [$db findMaster sg13g2_tiehi]
set latch_cell [$db findMaster sg13g2_dllrq_1]
set lockup_index 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_\d+_(\d+)$} [$inst getName] -> index]} {
    set lockup_index [expr {max($lockup_index, $index + 1)}]
  }
}
set added_lockups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set plan [lindex $plans $chain]
  for {set index 0} {$index < [llength $plan]} {incr index} {
    lassign [lindex $plan $index] kind name launch launch_root
    if {$kind eq "lockup" && $name eq ""} {
      set name "scan_lockup_${chain}_$lockup_index"
      incr lockup_index
      set latch [odb::dbInst_create $block $latch_cell $name]
      set tie [odb::dbInst_create $block $tie_cell ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      lassign [$launch getLocation] launch_x launch_y
      $latch setLocation $launch_x $launch_y
      $latch setPlacementStatus PLACED
      $tie setLocation [expr {$launch_x + [$latch_cell getWidth]}] $launch_y
      $tie setPlacementStatus PLACED
      lappend clock_nets [leaf_for [$latch findITerm GATE_N] $launch_root]
      lset plan $index 1 $name
      lappend added_lockups $name
      puts "eco scan: lockup $name added in chain $chain after [$launch getName]"
    }
  }
  lset plans $chain $plan
}

# moves to make
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [scan_in_net $chain]
  foreach stage [lindex $plans $chain] {
    set name [lindex $stage 1]
    set inst [$block findInst $name]
    set pin [$inst findITerm [expr {[is_lockup $inst] ? "D" : "SCD"}]]
    if {![dict exists $sources $name]} {
      lappend moves $pin $source
    } elseif {[dict get $sources $name] ne $source} {
      lappend moves [entry_pin $pin [dict get $sources $name]] $source
    }
    set source [output_net $inst Q]
  }
}
foreach {pin source} $moves {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $source
}
puts "eco scan: [expr {[llength $moves] / 2}] scan inputs moved"

# chains as stitched
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names [lmap stage [trace_chain $chain] {[lindex $stage 1] getName}]
  set planned [lmap stage [lindex $plans $chain] {lindex $stage 1}]
  if {$names ne $planned} {
    fail "chain $chain as stitched differs from its plan"
  }
  set flops 0
  set previous ""
  foreach stage [lindex $plans $chain] {
    lassign $stage kind name inst root
    if {$kind eq "flop"} {
      if {[lindex $previous 0] eq "flop" && [lindex $previous 3] ne $root} {
        fail "chain $chain changes root before $name without a lockup"
      }
      if {[lindex $previous 0] eq "lockup" && [lindex $previous 3] eq $root} {
        fail "chain $chain has a lockup before $name within one root"
      }
      incr flops
    }
    set previous $stage
  }
  lappend lengths $flops
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one"
}
if {[tcl::mathop::+ {*}$lengths] != [dict size $members] + [dict size $new_flops]} {
  fail "the chains hold [tcl::mathop::+ {*}$lengths] flops, not [expr {[dict size $members] + [dict size $new_flops]}]"
}

# clock nets of the moved and new clock pins
foreach net [lsort -unique $clock_nets] {
  set loads [llength [bicm_loads $net]]
  if {$loads > $fanout_limit} {
    fail "clock net [$net getName] has $loads loads"
  }
}

# chain file
set channel [open $results/bicm_scan_chains.txt w]
puts $channel "chain\tposition\tkind\tinstance\troot"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach stage [lindex $plans $chain] {
    lassign $stage kind name inst root
    puts $channel "$chain\t$position\t$kind\t$name\t$root"
    incr position
  }
}
close $channel

global_connect
write_db $output
puts "eco scan: $split_count leaves split"
puts "eco scan: chains after, $lengths flops, [llength $added_lockups] lockup latches added[expr {[llength $added_lockups] ? " ([join $added_lockups {, }])" : ""}]"
puts "eco scan: $output and $results/bicm_scan_chains.txt written"
