set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(FIX_RESULTS)
set reports [expr {[info exists ::env(FIX_REPORTS)] ? $::env(FIX_REPORTS) : $results}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# start cells and their places
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FIX_START)
set start_places {}
foreach inst [[[$start getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
odb::dbDatabase_destroy $start

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $results/6_1_fill.odb
source $root/flow/eco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::bicm_dont_use
set ::env(BICM_CONSTRAINTS) $root/constraints
set ::clock_tree_built 1
read_sdc $root/constraints/bicm_func8.sdc
set_propagated_clock [all_clocks]

# pins over a limit, from a session of their own
# pins over a limit in FUNC8, and with the antenna ECO (BICM_ANTENNA_ECO=1,
# see flow/eco_route.tcl) register pins under the hold margin in each mode,
# from a session of their own for each mode
set antenna_eco [expr {[info exists ::env(BICM_ANTENNA_ECO)] && $::env(BICM_ANTENNA_ECO)}]
set antenna_args [expr {$antenna_eco ? {-ratio_margin 10} : {}}]
set ::bicm_antenna_fraction [expr {$antenna_eco ? 0.9 : 1.0}]
proc pins_over {odb out} {
  global root antenna_eco
  set pins {}
  set names {}
  set ::env(FIX_CHECK_HOLD) $antenna_eco
  foreach mode [expr {$antenna_eco ? {func8 func6 shift} : {func8}}] {
    set ::env(FIX_CHECK_ODB) $odb
    set ::env(FIX_CHECK_MODE) $mode
    set ::env(FIX_CHECK_OUT) [file rootname $out]_$mode.txt
    exec openroad -no_init -exit -threads 1 $root/flow/fix_check.tcl >& [file rootname $out]_$mode.log
    set channel [open $::env(FIX_CHECK_OUT)]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2 && [lindex $line 0] ni $names} {
        lappend pins $line
        lappend names [lindex $line 0]
      }
    }
    close $channel
  }
  set channel [open $out w]
  puts $channel [join $pins \n]
  close $channel
  return $pins
}

set pins [pins_over $results/6_1_fill.odb $reports/5_fix_before.txt]
puts "bicm fix: [llength $pins] pins over a limit or under the hold margin after the route"

# A load pin over its limit gets a buffer beside it, so that the wire ends
# at the buffer's input. A driver over its limit is left for the report.
set changed {}
set buffers 0
set created {}
foreach item $pins {
  lassign $item name direction
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    error "bicm fix: pin $name not found"
  }
  if {$direction ni {input hold}} {
    puts "bicm fix: $name is a driver, left as it is"
    continue
  }
  # a register pin under the hold margin gets a small buffer beside it
  set cell [expr {$direction eq "hold" ? "sg13g2_buf_1" : "sg13g2_buf_4"}]
  # at the pin itself: an SRAM's origin is its corner, up to 784 um away
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer eco_fix_$buffers
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -buffer_name $buffer -net_name ${buffer}_out -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "bicm fix: $name taken from [$net getName] by $buffer ($direction)"
  # the net from the buffer to the pin; insert_buffer appends a number to
  # the names it is given, so a later pass of the stage names its own
  lappend created [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  lappend changed [$net getName]
  incr buffers
}

# With the antenna ECO the stage also routes and repairs where a net is over
# 90% of the antenna ratio or an SRAM input over the ratio of
# flow/diodes.tcl, with no pin to buffer. The nets of this pass's buffers
# have no wire yet, so the SRAM inputs on them are not in the check's
# report; every input must be in it only where no buffer went in, and
# after the route below every input is read again.
source $root/flow/diodes.tcl
set antenna_work 0
if {$antenna_eco} {
  set over_nets [bicm_at_antenna_fraction check_antennas]
  set over_srams [llength [bicm_sram_antenna_pins $reports/5_fix_sram_antennas_0.txt [expr {$buffers == 0}]]]
  puts "bicm fix: $over_nets nets over 90% of the antenna ratio, $over_srams SRAM inputs over the ratio of flow/diodes.tcl"
  set antenna_work [expr {$over_nets + $over_srams}]
}

if {$buffers || $antenna_work} {
  set ::bicm_start_places $start_places
  remove_fillers
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  check_placement -verbose

  # The changed nets are made again under their own names, with no wire, so
  # that the incremental global route gives each a guide. insert_buffer
  # appends a number to the names it is given.
  set names $changed
  lappend names {*}$created
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) TopMetal1
  source $root/flow/global_route.tcl
  global_route -start_incremental
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set sig_type [$net getSigType]
    set rule [$net getNonDefaultRule]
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
    odb::dbNet_destroy $net
  }
  global_route -end_incremental
  write_db $results/5_fix_grt.odb

  set route_args [list -output_drc $reports/5_fix_route_drc.rpt -droute_end_iter 15 -verbose 1 -drc_report_iter_step 5]
  # Antenna repair as in the ECO route (flow/eco_common.tcl), and with the
  # antenna ECO, diodes at SRAM inputs that the route took over the ratio of
  # flow/diodes.tcl.
  bicm_route_and_repair $route_args $antenna_args
  if {$antenna_eco} {
    bicm_diode_rounds fix_diode $reports/5_fix_sram_antennas [list bicm_route_and_repair $route_args $antenna_args]
  }
  set antenna_nets [check_antennas -report_file $reports/5_fix_antennas.log]
  if {![design_is_routed -verbose]} {
    error "bicm fix: nets are left unrouted"
  }
  set channel [open $reports/5_fix_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "bicm fix: $antenna_nets nets over the antenna ratio, $markers routing markers"

  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  check_placement
  suppress_message ODB 383
  global_connect

  # start cells that moved
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  puts "bicm fix: $moved start cells moved"
  if {$moved || $markers} {
    error "bicm fix: $moved start cells moved, $markers routing markers"
  }

  write_db $results/5_fix.odb
  write_db $results/6_1_fill.odb
  set left [pins_over $results/6_1_fill.odb $reports/5_fix_after.txt]
  puts "bicm fix: [llength $left] pins over a limit or under the hold margin after the fix"
} else {
  write_db $results/5_fix.odb
}
