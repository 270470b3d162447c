set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(ROUTE_GATE_ODB)
set spef $::env(ROUTE_GATE_SPEF)
set work $::env(ROUTE_GATE_WORK)

# Setup at the slow corner and hold at the fast one, each in a session of its
# own, overall and on the worst path between two bands. Path slacks come in
# ns, the worst slack in seconds. With no corner given,
# this session runs both and compares them with the reference, a list of
# {figure slack} in ns from an earlier global route.
if {![info exists ::env(ROUTE_GATE_CORNER)]} {
  file mkdir $work
  set reference [expr {[info exists ::env(ROUTE_GATE_REFERENCE)] ? $::env(ROUTE_GATE_REFERENCE) : ""}]
  set failed 0
  set found {}
  foreach corner {slow fast} {
    set log $work/route_gate_$corner.log
    set ::env(ROUTE_GATE_CORNER) $corner
    catch {exec openroad -no_init -exit -threads 4 [info script] >& $log}
    unset ::env(ROUTE_GATE_CORNER)
    set complete 0
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {$line eq "gate complete"} {
        set complete 1
      } elseif {[string match "gate *" $line]} {
        dict set found [lindex $line 1] [lrange $line 2 end]
      }
    }
    close $channel
    if {!$complete} {
      puts "route gate: $corner session did not complete (see $log)"
      set failed 1
    }
  }
  # clock nets across a row or macro, and the designed crossings' routed
  # length against the distance between their pins, from the global route
  set others 0
  set designed 0
  set channel [open $::env(ROUTE_GATE_CROSSINGS)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "other"} {
      puts "route gate: clock net [lindex $line 1] crosses [lindex $line 2], FAIL"
      incr others
      set failed 1
    } elseif {[lindex $line 0] eq "designed"} {
      lassign $line - name length distance ratio router_length
      set verdict [expr {$ratio <= 1.10 ? "ok" : "FAIL"}]
      puts [format "route gate: %-20s %8.3f of the pins' distance (%.1f of %.1f um, %.1f um by the router's count), limit 1.10, %s" \
        $name $ratio $length $distance $router_length $verdict]
      if {$verdict ne "ok"} {
        set failed 1
      }
      incr designed
    } elseif {[string trim $line] ne ""} {
      puts "route gate: unread crossing line '$line', FAIL"
      set failed 1
    }
  }
  close $channel
  if {!$designed} {
    puts "route gate: no designed crossing in $::env(ROUTE_GATE_CROSSINGS), FAIL"
    set failed 1
  }
  puts "route gate: $others other clock nets across a row or macro"

  foreach figure {setup_overall setup_between_bands hold_overall hold_between_bands} {
    if {![dict exists $found $figure]} {
      puts "route gate: $figure FAIL, not measured"
      set failed 1
      continue
    }
    lassign [dict get $found $figure] slack where
    if {[dict exists $reference $figure]} {
      set limit [dict get $reference $figure]
      set verdict [expr {$slack >= $limit ? "ok" : "FAIL"}]
    } else {
      set limit -
      set verdict "ok (no reference)"
    }
    puts [format "route gate: %-20s %8.3f ns, reference %s ns, %s (%s)" $figure $slack $limit $verdict $where]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
  }
  exit $failed
}

set corner $::env(ROUTE_GATE_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $platform/sg13g2_stdcell_$cell_view.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_view.lib
}
read_db $odb
set ::env(BICM_CONSTRAINTS) $root/constraints
set ::clock_tree_built 1
read_sdc $root/constraints/bicm_func8.sdc
read_spef [string map [list CORNER $corner] $spef]
set_propagated_clock [all_clocks]
source $root/flow/clock_nets.tcl
source $root/flow/clock_crossings.tcl

# bands by the store rows' outer edges, as the tree is built
set south_line ""
set north_line ""
foreach {name box} [bicm_obstacles] {
  if {![string match "store row*" $name]} continue
  lassign $box x0 y0 x1 y1
  set south_line [expr {$south_line eq "" ? $y0 - 1.0 : min($south_line, $y0 - 1.0)}]
  set north_line [expr {$north_line eq "" ? $y1 + 1.0 : max($north_line, $y1 + 1.0)}]
}
set clock_pins {}
set cells {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set y [lindex [bicm_pin_point [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]] 1]
  set band [expr {$y > $north_line ? "north" : ($y < $south_line ? "south" : "channel")}]
  dict lappend clock_pins $band $pin
  dict lappend cells $band $cell
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
set figure [expr {$corner eq "slow" ? "setup" : "hold"}]
set worst [sta::worst_slack_cmd $side]
puts [list gate ${figure}_overall [format %.3f [expr {$worst * 1e9}]] "all paths, FUNC8 $corner"]
set between ""
foreach from {north channel south} {
  foreach to {north channel south} {
    if {$from eq $to} continue
    set paths [find_timing_paths -from [dict get $clock_pins $from] -to [dict get $cells $to] -path_delay $side]
    foreach path $paths {
      set slack [get_property $path slack]
      puts [format "band %s to %s: %.3f ns at %s" $from $to $slack [get_full_name [get_property $path endpoint]]]
      if {$between eq "" || $slack < $between} {
        set between $slack
        set where "$from to $to, [get_full_name [get_property $path endpoint]]"
      }
    }
  }
}
puts [list gate ${figure}_between_bands [format %.3f $between] $where]
puts "gate complete"
