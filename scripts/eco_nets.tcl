set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/flow/results/ihp-sg13g2/bicm
set odb [expr {[info exists ::env(ECO_NETS_ODB)] ? $::env(ECO_NETS_ODB) : "$results/eco/6_final.odb"}]
set base [expr {[info exists ::env(ECO_NETS_BASE)] ? $::env(ECO_NETS_BASE) : "$results/base/6_final.odb"}]
set parasitics [expr {[info exists ::env(ECO_NETS_PARASITICS)] ? $::env(ECO_NETS_PARASITICS) : "$root/build/signoff/bicm/parasitics"}]
set work [expr {[info exists ::env(ECO_NETS_WORK)] ? $::env(ECO_NETS_WORK) : "$root/build/flow/eco_nets"}]
set corners [expr {[info exists ::env(ECO_NETS_CORNERS)] ? $::env(ECO_NETS_CORNERS) : "slow typ fast"}]
set mode FUNC8

# limits
#
# Library and SDC limits come from the timer. Sign-off holds clock pins to
# 150 ps at the typical corner and every net to a fanout of 8, and the
# limits file may add a slew limit under [timing]. ECO_NETS_MAX_SLEW (ns)
# tightens it further.
set typical_clock_slew_limit 0.150
set fanout_limit 8
set slew_limit ""
set channel [open $root/signoff/bicm.limits.toml]
set table ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*\[+\s*([^\]]+?)\s*\]+} $line -> table]} continue
  if {$table eq "timing" && [regexp {^\s*max_slew_ns\s*=\s*([0-9.eE+-]+)} $line -> value]} {
    set slew_limit $value
  }
  if {$table eq "timing" && [regexp {^\s*max_fanout\s*=\s*(\d+)} $line -> value]} {
    set fanout_limit [expr {min($fanout_limit, $value)}]
  }
}
close $channel
if {[info exists ::env(ECO_NETS_MAX_SLEW)] && $::env(ECO_NETS_MAX_SLEW) ne ""} {
  set slew_limit [expr {$slew_limit eq "" ? $::env(ECO_NETS_MAX_SLEW) : min($slew_limit, $::env(ECO_NETS_MAX_SLEW))}]
}

# With no corner given, one session runs for each corner, and this one
# gathers their figures into the report.
if {![info exists ::env(ECO_NETS_CORNER)]} {
  file mkdir $work
  set failed 0
  set rows {}
  foreach corner $corners {
    set log $work/$corner.log
    set ::env(ECO_NETS_CORNER) $corner
    catch {exec openroad -no_init -exit -threads 2 [info script] >& $log}
    unset ::env(ECO_NETS_CORNER)
    set complete 0
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[string match "eco_nets *" $line]} {
        puts $line
        lappend rows [lrange $line 1 end]
      } elseif {$line eq "figures complete"} {
        set complete 1
      }
    }
    close $channel
    if {!$complete} {
      puts "eco_nets $corner session - - - FAIL (see $log)"
      lappend rows [list $corner session - - "see $log" FAIL]
    }
  }

  set report $work/eco_nets.txt
  set channel [open $report w]
  puts $channel "Nets of the ECO cells in $odb, against $base"
  puts $channel ""
  puts $channel [format "%-5s %-14s %10s %8s  %s" corner figure value limit where]
  foreach row $rows {
    lassign $row corner figure value limit where verdict
    puts $channel [format "%-5s %-14s %10s %8s  %s  %s" $corner $figure $value $limit $where $verdict]
    if {$verdict ne "ok"} {
      set failed 1
    }
  }
  close $channel
  puts "eco nets: [expr {$failed ? "FAIL" : "pass"}], report in $report"
  exit $failed
}

# one corner
set corner $::env(ECO_NETS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $platform/sg13g2_stdcell_$cell_view.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_view.lib
}
read_db $odb
set block [ord::get_db_block]

set failed 0
proc figure {name value limit where ok} {
  global corner failed
  puts [list eco_nets $corner $name $value $limit $where [expr {$ok ? "ok" : "FAIL"}]]
  if {!$ok} {
    set failed 1
  }
}

# ECO cells
#
# Cells of the final database that the base variant lacks, and that drive a
# net. Fill and antenna diodes added with the route drive none.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base
set base_names {}
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  dict set base_names [$inst getName] 1
}
set cells {}
set kinds {window 0 hold 0 other 0}
foreach inst [$block getInsts] {
  if {[dict exists $base_names [$inst getName]]} continue
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set drives 1
    }
  }
  if {!$drives} continue
  lappend cells $inst
  set name [$inst getName]
  if {[string match *_window_* $name]} {
    dict incr kinds window
  } elseif {[regexp {^hold\d+$} $name]} {
    dict incr kinds hold
  } else {
    dict incr kinds other
  }
}
figure cells [llength $cells] - [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "] [expr {[llength $cells] > 0}]
if {![llength $cells]} {
  puts "figures complete"
  exit 1
}

# sign-off's extraction of this corner, newer than the database
set spef [lindex [lsort [glob -nocomplain $parasitics/$corner.spef $parasitics/${corner}_*.spef]] 0]
if {$spef eq "" || [file mtime $spef] < [file mtime $odb]} {
  figure parasitics - - "no extraction of $corner in $parasitics newer than the database" 0
  puts "figures complete"
  exit 1
}
read_spef $spef
puts "parasitics $spef"

set ::env(BICM_CONSTRAINTS) $root/constraints
set ::clock_tree_built 1
read_sdc $root/constraints/bicm_[string tolower $mode].sdc
set_propagated_clock [all_clocks]

# the nets each ECO cell drives and the nets it was put on
set nets {}
set inputs {}
set outputs {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    dict set nets [[$iterm getNet] getName] 1
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    }
  }
}

# worst slew into an ECO cell and worst load on one
set worst 0.0
set worst_pin -
foreach pin $inputs {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
figure input_slew [format %.3f $worst] - $worst_pin 1

set worst 0.0
set worst_pin -
set scene [sta::cmd_scene]
foreach pin $outputs {
  set load [[get_nets -of_objects $pin] capacitance $scene max]
  if {$load > $worst} {
    set worst $load
    set worst_pin [get_full_name $pin]
  }
}
figure output_load [format %.4f [expr {$worst * 1e12}]] - $worst_pin 1

# Library and SDC limits on every pin of these nets. The timer reports the
# pin of least slack on each net.
set least {max_slew {} max_capacitance {}}
set check ""
set file $work/${corner}_checks.rpt
foreach name [dict keys $nets] {
  report_check_types -max_slew -max_capacitance -net [get_nets $name] -digits 4 -no_line_splits > $file
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line in {"max slew" "max capacitance"}} {
      set check [string map {" " _} $line]
    } elseif {[regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+) \((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      set entry [dict get $least $check]
      if {![llength $entry] || $slack < [lindex $entry 0]} {
        dict set least $check [list $slack $value $limit $pin]
      }
    }
  }
  close $channel
}
foreach {check figure unit} {max_slew slew_limit ns max_capacitance load_limit pF} {
  set entry [dict get $least $check]
  if {![llength $entry]} {
    figure $figure - - "no $check check reported on [dict size $nets] nets" 0
    continue
  }
  lassign $entry slack value limit pin
  figure $figure $value $limit "least slack [format %.4f $slack] $unit at $pin" [expr {$slack >= 0}]
}

# fanout without antenna diodes, clock pin slew at the typical corner and the
# extra slew limit
set widest 0
set widest_net -
set worst 0.0
set worst_pin -
set clock_worst 0.0
set clock_pin -
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  if {$loads > $widest} {
    set widest $loads
    set widest_net $name
  }
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {[$net getSigType] eq "CLOCK" && $slew > $clock_worst} {
      set clock_worst $slew
      set clock_pin [get_full_name $pin]
    }
  }
}
figure fanout $widest $fanout_limit $widest_net [expr {$widest <= $fanout_limit}]
if {$corner eq "typ"} {
  figure clock_slew [format %.3f $clock_worst] $typical_clock_slew_limit $clock_pin [expr {$clock_worst <= $typical_clock_slew_limit}]
}
if {$slew_limit ne ""} {
  figure net_slew [format %.3f $worst] $slew_limit $worst_pin [expr {$worst <= $slew_limit}]
} else {
  figure net_slew [format %.3f $worst] - $worst_pin 1
}

puts "figures complete"
exit $failed
