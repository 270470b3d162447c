set root [file normalize [file join [file dirname [info script]] ..]]
set flow_results $::env(FLOW_RESULTS)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$flow_results/6_final.odb"}]
set output $::env(ECO_RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
file mkdir $output

# both corners, as in the flow
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $input
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  set rc_file $::env(LAYER_PARASITICS_FILE)
} else {
  set rc_file $root/flow/rc.tcl
}
source $rc_file
source $root/flow/clock_nets.tcl
source $root/flow/clock_arrival.tcl
source $root/flow/eco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(BICM_CONSTRAINTS) $root/constraints
set ::clock_tree_built 1
set_dont_use $::bicm_dont_use

# Extracted parasitics of the routed database, at both corners. The
# extractor rewrites each wire into long paths, and the detailed router
# misreads a turn in such a path whose far end carries an extension, as at the
# off-grid access to SRAM pins and ports: it stops on a non-orthogonal wire
# (DRT-1010). The wires are copied before the extraction and put back after
# it.
set copies {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend copies $net $copy
  }
}
source $root/flow/extract.tcl
bicm_extract $output/eco_before.spef
foreach {net copy} $copies {
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
unset copies

read_sdc $root/constraints/bicm_flow.sdc
set_propagated_clock [all_clocks]
bicm_report "FUNC8 before"

# The earlier stages repair to the flow's 1 ns. The ECO acts only on pins
# within 10% of the library's slew limit and over the capacitance limits of
# the library, where sign-off could see a miss. A design-wide capacitance
# limit would override the larger limits of the strong cells (run 37).
set_max_transition 2.25 [current_design]

# Worst load slew of every clock net on the extracted layout. It is taken
# before the clock edits below, which change nets and so drop their
# extracted wire; read afterwards it came out as if the nets had no wire.
set ::bicm_clock_slew {}
set ::bicm_clock_load_slew {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [bicm_driver $net] eq "NULL"} continue
  if {[catch {get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"} loads]} {
    error "bicm eco: clock net [$net getName] is not found by name"
  }
  set worst 0.0
  set slews {}
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    lappend slews [get_full_name $pin] $slew
  }
  dict set ::bicm_clock_slew [$net getName] $worst
  dict set ::bicm_clock_load_slew [$net getName] $slews
}
report_tns -digits 3

# The global router gives new guides to the nets that change between
# here and the end of the stage, and the database keeps them for routing.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source $root/flow/global_route.tcl
remove_fillers
bicm_eco_start

# CORE and CFG window
#
# The extracted CORE and CFG arrivals can spread wider than the placement
# estimate that the tree was built on. A leaf buffer whose sinks come in
# after 2.45 ns is moved up one level of the tree, onto the net that drives
# its parent, where that net has room under the fanout limit of 8 and its
# driver lies within 150 um. A leaf whose earliest sink comes in more than
# 0.55 ns before the latest sink then gets buffers ahead of it, so that the
# spread stays within 0.6 ns. Buffers rather than delay cells keep the clock
# edges sharp. The window once started no earlier than 2.3 ns as well, which
# on the band trees, whose extracted mean lies lower and whose spread is
# narrow, put buffers ahead of 549 of the leaves (run 42).
# Sinks are register and SRAM clock pins. Clock gates and the CFG divider
# drive clocks of their own and are left out.
proc bicm_group_pins {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *gcp* [get_property $cell ref_name]] || [string match *cfg_divider* [get_full_name $cell]]} continue
    lappend sinks $pin
  }
  set pins {}
  foreach clock {core_clk cfg_clk} {
    dict for {pin time} [bicm_arrivals $sinks $clock slow] {
      dict set pins $pin $time
    }
  }
  return $pins
}

proc bicm_group_arrival {pin} {
  foreach clock {core_clk cfg_clk} {
    set found [dict values [bicm_arrivals $pin $clock slow]]
    if {[llength $found]} {
      return [lindex $found 0]
    }
  }
  error "bicm eco: [get_full_name $pin] has no CORE or CFG arrival"
}

# {leaf buffer {earliest latest}} over the sinks that each buffer drives
proc bicm_leaves {arrivals} {
  set leaves {}
  dict for {pin time} $arrivals {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set driver [bicm_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set name [[$driver getInst] getName]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] early late
      dict set leaves $name [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
    } else {
      dict set leaves $name [list $time $time]
    }
  }
  return $leaves
}

proc bicm_report_window {label} {
  set pins [bicm_group_pins]
  set times [dict values $pins]
  puts [format "bicm eco: CORE and CFG sinks %s from %.3f to %.3f ns" $label \
    [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
  set sorted [lsort -real -stride 2 -index 1 $pins]
  foreach {pin time} [concat [lrange $sorted 0 3] [lrange $sorted end-3 end]] {
    puts [format "bicm eco:   %.3f ns at %s" [expr {$time * 1e9}] [get_full_name $pin]]
  }
}

bicm_report_window before
set raised 0
dict for {name times} [bicm_leaves [bicm_group_pins]] {
  if {[lindex $times 1] <= 2.45e-9} continue
  set input [[bicm_inst $name] findITerm A]
  set parent [bicm_driver [$input getNet]]
  if {$parent eq "NULL" || [[$parent getInst] findITerm A] eq "NULL"} continue
  set grandparent_net [[[$parent getInst] findITerm A] getNet]
  if {[$grandparent_net getSigType] ne "CLOCK" || [llength [bicm_loads $grandparent_net]] >= 8} continue
  set grandparent [bicm_driver $grandparent_net]
  if {$grandparent eq "NULL"} continue
  lassign [[bicm_inst $name] getLocation] leaf_x leaf_y
  lassign [[$grandparent getInst] getLocation] driver_x driver_y
  if {abs($driver_x - $leaf_x) + abs($driver_y - $leaf_y) > 150 * $dbu} continue
  $input disconnect
  $input connect $grandparent_net
  incr raised
  set parent_net [[[$parent getInst] findITerm X] getNet]
  if {![llength [bicm_loads $parent_net]]} {
    odb::dbInst_destroy [$parent getInst]
    odb::dbNet_destroy $parent_net
  }
}
puts "bicm eco: $raised late leaves moved up one level"

set arrivals [bicm_group_pins]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set window_start [expr {$latest - 0.55e-9}]
set leaves [bicm_leaves $arrivals]
puts [format "bicm eco: window from %.3f ns" [expr {$window_start * 1e9}]]

# delay of one buffer ahead of the earliest leaf
set probe [lindex [lsort -real -stride 2 -index {1 0} $leaves] 0]
set probe_pin [get_pins $probe/X]
set probe_time [bicm_group_arrival $probe_pin]
set leaf [bicm_inst $probe]
set input [$leaf findITerm A]
set net [$input getNet]
lassign [$leaf getLocation] x y
set delayed [bicm_buffer bicm_probe sg13g2_buf_4 $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
$input disconnect
$input connect $delayed
set stage_delay [expr {[bicm_group_arrival $probe_pin] - $probe_time}]
$input disconnect
$input connect $net
odb::dbInst_destroy [bicm_inst bicm_probe]
odb::dbNet_destroy $delayed
puts [format "bicm eco: one buffer adds %.3f ns" [expr {$stage_delay * 1e9}]]

# Buffers next to each other add less than the probe, so a second pass
# tops up the leaves that are still early. No leaf is pushed past the
# latest sink. An earlier round's buffers may hold a name already, and a
# new one then gets a suffix.
proc bicm_pad_leaves {leaves window_start latest stage_delay pass} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set delayed_leaves 0
  set delay_cells 0
  dict for {name times} $leaves {
    lassign $times early late
    set stages [expr {min(int(round(($window_start - $early) / $stage_delay)), int(floor(($latest - $late) / $stage_delay)))}]
    if {$stages <= 0} continue
    set leaf [bicm_inst $name]
    set input [$leaf findITerm A]
    set net [$input getNet]
    lassign [$leaf getLocation] x y
    set inserted {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer ${name}_window_${pass}_$stage
      while {[[ord::get_db_block] findInst $buffer] ne "NULL" || [[ord::get_db_block] findNet ${buffer}_out] ne "NULL"} {
        append buffer _1
      }
      set net [bicm_buffer $buffer sg13g2_buf_4 $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      lappend inserted $buffer
    }
    if {![dict exists $::bicm_padded $name]} {
      dict set ::bicm_padded $name [list [[$input getNet] getName]]
    }
    dict set ::bicm_padded $name [concat [dict get $::bicm_padded $name] $inserted]
    $input disconnect
    $input connect $net
    incr delayed_leaves
    incr delay_cells $stages
  }
  puts "bicm eco: pass $pass, $delay_cells buffers ahead of $delayed_leaves leaves"
}

set ::bicm_padded {}
bicm_pad_leaves $leaves $window_start $latest $stage_delay 1
bicm_legalize
bicm_pad_leaves [bicm_leaves [bicm_group_pins]] $window_start $latest $stage_delay 2
bicm_legalize

# A leaf that the buffers pushed past the latest sink gets its own input back.
set restored 0
dict for {name times} [bicm_leaves [bicm_group_pins]] {
  if {[lindex $times 1] <= $latest + 0.03e-9 || ![dict exists $::bicm_padded $name]} continue
  set buffers [lassign [dict get $::bicm_padded $name] net_name]
  set input [[bicm_inst $name] findITerm A]
  $input disconnect
  $input connect [$block findNet $net_name]
  foreach buffer [lreverse $buffers] {
    set buffer_net [bicm_output_net $buffer]
    odb::dbInst_destroy [bicm_inst $buffer]
    odb::dbNet_destroy $buffer_net
  }
  incr restored
}
puts "bicm eco: $restored leaves restored"
bicm_report_window after

# baseband port registers
#
# The requirements put the baseband port registers between 2.1 and 2.7 ns
# at the slow corner, since the port budget assumes that the formatter sees
# the same insertion. A leaf buffer that clocks one of them and whose
# earliest sink comes in before 2.25 ns on this extraction gets buffers
# ahead of it until it reaches 2.25 ns, short of the latest sink. The
# 0.15 ns above the window's lower end is for the route of the new buffers
# and for sign-off's extraction. In run 56 this extraction read these
# registers at 2.085 ns, and sign-off's at 2.079 ns.
set port_registers [concat [bicm_port_registers bb_*] [bicm_port_registers cfg_phase]]
set port_target 2.25e-9
proc bicm_port_leaves {registers} {
  set leaves {}
  foreach register $registers {
    set net [[[bicm_inst $register] findITerm CLK] getNet]
    set driver [bicm_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "bicm eco: port register $register has no leaf buffer"
    }
    dict set leaves [[$driver getInst] getName] 1
  }
  return [dict keys $leaves]
}
proc bicm_report_ports {label registers} {
  set times [lmap register $registers {bicm_group_arrival [get_pins $register/CLK]}]
  puts [format "bicm eco: %d baseband port registers %s from %.3f to %.3f ns" [llength $registers] $label \
    [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
}
bicm_report_ports before $port_registers
foreach pass {1 2} {
  set all_leaves [bicm_leaves [bicm_group_pins]]
  set port_leaves {}
  foreach name [bicm_port_leaves $port_registers] {
    lassign [dict get $all_leaves $name] early late
    if {$early >= $port_target} continue
    # the count of stages is rounded up, so that the leaf reaches the target
    dict set port_leaves $name [list [expr {$early - 0.5 * $stage_delay}] $late]
  }
  bicm_pad_leaves $port_leaves $port_target $latest $stage_delay port_$pass
  bicm_legalize
}
bicm_report_ports after $port_registers

# clock edges
#
# The clock pin slew limit of 150 ps is judged at the typical corner. On a
# net whose edge the driver sets, the typical corner is about a third faster
# than the slow one, but on a long net whose edge its wire sets, only 15%
# faster: in run 56 three nets of the channel band between the store rows,
# each a buf_16 driving five leaf buffers 560 um to 590 um away, read 0.19 ns
# to 0.25 ns at slow and up to 0.208 ns at typical on the final layout, where
# the global route had read at most 0.111 ns at typical. Their routes detour
# round the crowded channel. A net whose loads see more than 150 ps at the
# slow corner is therefore mended. A smaller buffer is upsized one step. A
# buf_16 gets a second buf_16 halfway to the loads over 150 ps, which takes
# those loads, so that each wire is about half as long.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
set repeated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [bicm_driver $net]
  if {$driver eq "NULL" || ![dict exists $::bicm_clock_slew [$net getName]]} continue
  if {[dict get $::bicm_clock_slew [$net getName]] <= 0.15} continue
  set inst [$driver getInst]
  set size [lsearch -exact $sizes [[$inst getMaster] getName]]
  if {$size < 0} continue
  if {$size < [llength $sizes] - 1} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
    incr upsized
    continue
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach {name slew} [dict get $::bicm_clock_load_slew [$net getName]] {
    if {$slew <= 0.15} continue
    set pin [sta::find_pin $name]
    set load [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    if {[$load getNet] eq "NULL" || [[$load getNet] getName] ne [$net getName]} continue
    lassign [[$load getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend far $load
  }
  if {![llength $far]} continue
  lassign [$inst getLocation] driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
  set name [$inst getName]_repeat
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
    append name _1
  }
  set repeat_net [bicm_buffer $name sg13g2_buf_16 $net $x $y]
  foreach load $far {
    $load disconnect
    $load connect $repeat_net
  }
  puts [format "bicm eco: %s, %.3f ns at slow, %d loads taken by %s at %.0f %.0f" [$net getName] \
    [dict get $::bicm_clock_slew [$net getName]] [llength $far] $name $x $y]
  incr repeated
}
bicm_legalize
puts "bicm eco: $upsized clock buffers upsized, $repeated clock nets given a second buffer"
bicm_report_window "with the upsized buffers"

# The new and split clock nets are estimated before the repair judges them.
set changed [bicm_estimate $output/eco_before $output/eco_estimate]
bicm_report_nets "changed nets after the clock edits" $changed
bicm_report "FUNC8 with the clock edits estimated"

# slew, capacitance and timing
#
# A net that breaks the slew or capacitance limit gets a stronger driver of
# the same function, and setup is repaired by sizing only. Buffers added here
# would sit on nets that have no wire until the next estimate, which the
# repair takes as free: in run 34 a new buf_1 drove 1 mm into an SRAM data pin
# (2.1 ns of slew). Hold buffers are the exception, since they sit beside
# their endpoint.
foreach pass {1 2} {
  puts "bicm eco: pass $pass, [bicm_upsize_drivers $output/eco_limits_$pass.rpt] drivers upsized for slew or capacitance"
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -skip_buffering -skip_gate_cloning -verbose
bicm_repair_hold FUNC8 $output/eco_before $output/eco_estimate $output/eco_limits_hold
check_placement -verbose
bicm_report "FUNC8 on the old routing"
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

puts "bicm eco: [bicm_eco_end] nets to route again"

write_db $output/5_eco.odb
write_sdc -no_timestamp $output/6_1_fill.sdc
file copy -force $output/6_1_fill.sdc $output/6_final.sdc
