set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(ECO_RESULTS)
set reports [expr {[info exists ::env(ECO_REPORTS)] ? $::env(ECO_REPORTS) : $results}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# pins of every net of a block, with their cells' masters, places and
# orientations
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend names [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# start cells and nets
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START)
set start_block [[$start getChip] getBlock]
set start_pins [net_pins $start_block]
set start_places {}
set start_masters {}
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $start

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $results/7_4_place.odb
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  set rc_file $::env(LAYER_PARASITICS_FILE)
} else {
  set rc_file $root/flow/rc.tcl
}
source $rc_file
source $root/flow/eco_common.tcl
set block [ord::get_db_block]
set ::env(BICM_CONSTRAINTS) $root/constraints
set ::clock_tree_built 1
read_sdc $root/constraints/bicm_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::bicm_dont_use

# Nets whose pins, or whose cells' masters or places, differ from the start
proc changed_nets {} {
  upvar #0 start_pins start_pins block block
  set names {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

set changed [changed_nets]
set spare_nets [llength [lsearch -all -glob $changed spare_*]]
puts "bicm route: [llength $changed] nets differ from the start, $spare_nets of them spare ties"

# nets with a pin on a new cell
proc new_cell_nets {names} {
  upvar #0 start_places start_places block block
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![dict exists $start_places [[$iterm getInst] getName]]} {
        lappend nets $name
        break
      }
    }
  }
  return $nets
}

# Nets among names with a pin over the slew, capacitance or fanout limit,
# each with its driver, whether that is a start cell, and whether the net
# is over the fanout limit
proc limit_nets {names file} {
  upvar #0 start_places start_places
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $file
  set channel [open $file]
  set text [read $channel]
  close $channel

  # The timer prints names without the database's escapes.
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] $name
  }
  set nets {}
  set kind ""
  foreach line [split $text \n] {
    regexp {^max (\w+)} $line -> kind
    if {![regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![dict exists $wanted [get_full_name $net]]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    set name [dict get $wanted [get_full_name $net]]

    # Antenna diodes count as loads for the timer, and not for sign-off.
    if {$kind eq "fanout" && [llength [real_loads [[ord::get_db_block] findNet $name]]] <= 8} continue
    set fanout [expr {$kind eq "fanout" || ([dict exists $nets $name] && [lindex [dict get $nets $name] 2])}]
    dict set nets $name [list $inst [dict exists $start_places $inst] $fanout]
  }
  return $nets
}

# input pins of a net, antenna diodes left out
proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# next size of an instance's master that may be used, or an empty string
proc larger_size {inst} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} [[$inst getMaster] getName] -> base size]} {
    return ""
  }
  set larger {}
  foreach lib_cell [get_lib_cells -quiet ${base}_*] {
    if {[get_name $lib_cell] in $::bicm_dont_use} continue
    if {[regexp "^${base}_(\\d+)\$" [get_name $lib_cell] -> other] && $other > $size} {
      lappend larger $other
    }
  }
  if {![llength $larger]} {
    return ""
  }
  return ${base}_[lindex [lsort -integer $larger] 0]
}

# Runs body with every PLACED start cell locked, and puts every placement
# status back after it
proc with_start_locked {body} {
  upvar #0 block block start_places start_places
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set result [uplevel 1 $body]
  set restored 0
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] ne [dict get $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
      incr restored
    }
  }
  puts "bicm route: $restored placement statuses restored"
  return $result
}

# repairs on the changed nets
#
# The changed nets other than the spare ties are repaired to the flow's own
# rules (1 ns, 8 loads) on the placement estimate, as the flow would have
# built them. A net over the slew or capacitance limit gets the next size of
# its driver when that is a new cell. A start cell keeps its size, so that
# none moves, and its net gets a buffer beside the driver that takes over
# the loads that the ECO joined to it (new cells, and start pins such as a
# scan input moved by the chain balance). A new driver already at its largest size gets a buffer
# beside it for all its loads. A net over 8 loads gets a buffer that takes
# all loads but seven, new loads first and then the start loads farthest
# from the driver. repair_design can't do this, because it stops (RSZ-3006)
# on a net whose start loads are dont_touch.
estimate_parasitics -placement
set open_nets [lsearch -all -inline -not -glob $changed spare_*]
bicm_report_nets "changed nets at placement" $open_nets
# connections of the start, by net and pin, to tell a load that the ECO
# joined to a start net from one that was there before
set start_connections {}
dict for {name pins} $start_pins {
  foreach pin $pins {
    dict set start_connections "$name [lindex $pin 0]" 1
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set buffered 0
foreach pass {1 2 3 4} {
  set count 0
  set upsizes {}
  dict for {name driver} [limit_nets $open_nets $reports/7_5_limits_$pass.rpt] {
    lassign $driver inst_name from_start fanout
    set larger [larger_size [$block findInst $inst_name]]
    if {!$fanout && !$from_start && $larger ne ""} {
      lappend upsizes $inst_name $larger
      continue
    }
    lassign [[$block findInst $inst_name] getLocation] x y
    set ranked {}
    foreach iterm [real_loads [$block findNet $name]] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] load_x load_y
      set start_load [dict exists $start_connections "$name [$inst getName]/[[$iterm getMTerm] getName]"]
      lappend ranked [list $start_load [expr {-abs($load_x - $x) - abs($load_y - $y)}] \
        [sta::find_pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]]
    }
    set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
    if {$fanout} {
      set loads [lmap load [lrange $ranked 0 end-7] {lindex $load 2}]
    } elseif {$from_start} {
      set loads {}
      foreach load $ranked {
        if {![lindex $load 0]} {
          lappend loads [lindex $load 2]
        }
      }
    } else {
      set loads [lmap load $ranked {lindex $load 2}]
    }
    if {![llength $loads]} {
      puts "bicm route: $name is over a limit and has no new load to buffer"
      continue
    }
    set dbu [$block getDbUnitsPerMicron]

    # insert_buffer appends a number to both names.
    set buffer eco_buffer_$buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -load_pins $loads \
      -buffer_name $buffer -net_name ${buffer}_out -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr buffered
    incr count
  }

  # Sizes change after the buffers, because insert_buffer stops (EST-0104)
  # once a resized cell has left the estimate out of date. replace_cell
  # keeps the estimate in step where swapMaster did not.
  foreach {inst_name larger} $upsizes {
    replace_cell [get_cells [[$block findInst $inst_name] getName]] $larger
    incr count
  }
  puts "bicm route: pass $pass, $count drivers of changed nets upsized or buffered"
  if {!$count} break
  estimate_parasitics -placement
  set open_nets [lsearch -all -inline -not -glob [changed_nets] spare_*]
}

# Setup and hold are repaired with every start cell and every net that did
# not change dont_touch, so that only the changed nets get buffers and only
# new cells change size.
set fenced {}
set open {}
foreach name $open_nets {
  dict set open $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend fenced $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $open [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend fenced $net
  }
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
foreach object $fenced {
  $object setDoNotTouch 0
}

# Hold is mended by a delay cell ahead of each endpoint on a changed net
# that is under the margin of 0.06 ns, up to three rounds. repair_timing
# -hold stops (RSZ-3009) where the endpoint is a dont_touch start cell.
set delays 0
for {set round 1} {$round <= 3} {incr round} {
  set open {}
  foreach name [lsearch -all -inline -not -glob [changed_nets] spare_*] {
    dict set open [string map {\\ {}} $name] 1
  }
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.06] {
    set pin [get_property $path endpoint]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $open [get_full_name $net]]} {
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  if {![dict size $endpoints]} break
  set dbu [$block getDbUnitsPerMicron]
  dict for {name pin} $endpoints {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] -buffer_name eco_hold_$delays \
      -net_name eco_hold_${delays}_out -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr delays
  }
  puts "bicm route: hold round $round, [dict size $endpoints] delay cells"
  estimate_parasitics -placement
}
bicm_report "FUNC8 on the placement estimate after the repairs"
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  } elseif {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "bicm route: $added cells added and $resized resized on the changed nets"

# The legalizer failed on fill cells beside new buffers, so the fill is
# taken out for it and the fill step puts it back in every gap. Fill that
# was taken out and put back through odb in one session was placed a second
# time by filler_placement, whose view of the rows dated from before. With
# nothing added or resized the fill stays, and the legalizer moves fill
# cells aside for the diodes (warning DPL-0037).
if {$added || $resized} {
  set fill [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_SPACER]]
  remove_fillers
  puts "bicm route: $fill fill cells taken out"
  with_start_locked detailed_placement
  check_placement -verbose
  set changed [changed_nets]
  estimate_parasitics -placement
  bicm_report_nets "changed nets after the repairs" [lsearch -all -inline -not -glob $changed spare_*]
}

# incremental global route
#
# The global router reroutes only the nets that are created or changed
# within its incremental session, and a net merely reconnected there kept
# no guide. So each changed net is made again under its own name, with its
# wire removed, which gives it a new route and leaves every other net's
# guide and wire as it is.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source $root/flow/global_route.tcl
global_route -start_incremental
set untouchable {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend untouchable $inst
    }
  }
  set sig_type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $net rename ${name}_was
  set copy [odb::dbNet_create $block $name]
  $copy setSigType $sig_type
  if {$rule ne "NULL"} {
    $copy setNonDefaultRule $rule
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $copy
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $copy
  }
  odb::dbNet_destroy $net
  $copy setDoNotTouch $dont_touch
}
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
global_route -end_incremental
set unguided 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
    puts "bicm route: $name has no guide"
    incr unguided
  }
}
puts "bicm route: [llength $changed] nets routed again globally, $unguided without a guide"
if {$unguided} {
  error "bicm route: $unguided changed nets have no guide"
}
write_db $results/7_5_1_grt.odb

# detailed route as in the flow
set route_args [list -output_drc $reports/7_5_route_drc.rpt -droute_end_iter 15 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
write_db $results/7_5_2_drt.odb

# Antenna diodes, up to three rounds with a detailed route after each. The
# rounds follow check_antennas, because repair_antennas kept returning true
# in rounds that found no violation, each of which cost a detailed route.
set diodes_before [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_ANTENNACELL]]
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  with_start_locked repair_antennas
  detailed_route {*}$route_args
}
set diodes [expr {[llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_ANTENNACELL]] - $diodes_before}]
set antenna_nets [check_antennas -report_file $reports/7_5_antennas.log]
if {![design_is_routed -verbose]} {
  error "bicm route: nets are left unrouted"
}
set channel [open $reports/7_5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "bicm route: $diodes diodes added, $antenna_nets nets over the antenna ratio, $markers routing markers"
write_db $results/7_5_3_antenna.odb
write_db $results/7_5_route.odb

# fill the gaps, as in the flow
set fill_before [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_SPACER]]
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set fill_after [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_SPACER]]
puts "bicm route: [expr {$fill_after - $fill_before}] fill cells added, $fill_after in all"
check_placement

# Spares are dont_touch and were joined to the supplies when they were made,
# so the warning that global_connect gives for each is suppressed.
suppress_message ODB 383
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "bicm route: $open_supplies supply pins unconnected"
}

# start cells that moved or changed size
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "bicm route: $moved start cells moved, $resized resized"
if {$moved || $resized} {
  error "bicm route: $moved start cells moved, $resized resized"
}

write_db $results/6_1_fill.odb

# extracted slew and load on the new cells' nets
source $root/flow/extract.tcl
bicm_extract $reports/7_5_route.spef
bicm_report_nets "new cells' nets after the route" [new_cell_nets [changed_nets]]
bicm_report "FUNC8 after the route"
set over [limit_nets [new_cell_nets [changed_nets]] $reports/7_5_limits.rpt]
dict for {name driver} $over {
  puts "bicm route: new cells' net $name, driven by [lindex $driver 0], is over the flow's limits"
}
puts "bicm route: [dict size $over] new cells' nets over the flow's limits after the route"

# The flow SDC is written from a session of its own that reads it on the
# extracted layout, as in the ECO of release 1.2, because the port budgets
# take their reference registers from the arrivals at the time it is read.
set channel [open $reports/7_5_sdc.tcl w]
puts $channel "define_corners slow fast"
foreach {corner stdcell sram_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  puts $channel [list read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell.lib]
  foreach sram $srams {
    puts $channel [list read_liberty -corner $corner $sram_lib/${sram}_$sram_corner.lib]
  }
}
puts $channel [list read_db $results/6_1_fill.odb]
foreach corner {slow fast} {
  puts $channel [list read_spef -corner $corner $reports/7_5_route_$corner.spef]
}
puts $channel [list set ::env(BICM_CONSTRAINTS) $root/constraints]
puts $channel [list set ::clock_tree_built 1]
puts $channel [list read_sdc $root/constraints/bicm_flow.sdc]
puts $channel {set_propagated_clock [all_clocks]}
puts $channel {set_max_transition 2.25 [current_design]}
puts $channel [list write_sdc -no_timestamp $results/6_1_fill.sdc]
close $channel
exec openroad -no_init -exit -threads 1 $reports/7_5_sdc.tcl >& $reports/7_5_sdc.log
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
