set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/flow/results/ihp-sg13g2/bicm/base
set odb [expr {[info exists ::env(CLOCK_FIGURES_ODB)] ? $::env(CLOCK_FIGURES_ODB) : "$results/6_final.odb"}]
set run [expr {[info exists ::env(CLOCK_FIGURES_RUN)] ? $::env(CLOCK_FIGURES_RUN) : [file rootname [file tail $odb]]}]
set work [expr {[info exists ::env(CLOCK_FIGURES_WORK)] ? $::env(CLOCK_FIGURES_WORK) : "$root/build/flow/clock_figures"}]
set modes {FUNC8 FUNC6 SHIFT}
set corners {slow typ fast}

# limits, in ns
set insertion_limit 2.7
set skew_limit 0.6
set window {2.1 2.7}
set match_limit 0.150
set typical_slew_limit 0.150
set fanout_limit 8

# The gate before detailed routing judges the global-route estimate with
# margin for the extraction. Insertion is held to the final limit, because
# the latest CORE sink comes in earlier on the final layout than at global
# route: by 0.093 ns (run 49) and 0.099 ns (run 54) on the flow's own
# extraction, and by 0.025 ns (run 56, 2.660 ns against 2.635 ns) on
# sign-off's. The baseband port registers came in 0.181 ns earlier on the
# final layout than at global route (run 56: 2.260 ns against 2.079 ns on
# sign-off's extraction), so the window's lower end is 0.25 ns higher here.
# Its upper end stays, since the final layout comes in earlier. Clock pin
# slew keeps its margin of 20 ps. In run 56 the global route read 0.092 ns
# at typical on a pin that read 0.189 ns on the final layout, and 0.111 ns
# on one that read 0.208 ns, where the detailed route took four long nets round the crowded
# channel between the store rows. A limit that caught both would lie under
# 0.092 ns, over which 14 of the 1,379 clock nets of that global route came,
# and the tree step does not aim that low. The ECO stage judges clock pin
# slew on the extracted layout instead.
if {[info exists ::env(CLOCK_FIGURES_GATE)]} {
  set skew_limit 0.5
  set typical_slew_limit 0.130
  set window {2.35 2.7}
  set corners {slow typ}
}

# With no mode given, this session runs one session for each mode and corner,
# since arrivals from several corners in one session mix the corners'
# latencies. It then compares the CELL arrivals of FUNC8 and FUNC6 and
# writes the summary.
if {![info exists ::env(CLOCK_FIGURES_MODE)]} {
  file mkdir $work
  set failed 0
  set rows {}
  foreach corner $corners {
    foreach mode $modes {
      set log $work/[string tolower $mode]_$corner.log
      set ::env(CLOCK_FIGURES_MODE) $mode
      set ::env(CLOCK_FIGURES_CORNER) $corner
      catch {exec openroad -no_init -exit -threads 2 [info script] >& $log}
      unset ::env(CLOCK_FIGURES_MODE)
      set complete 0
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[string match "figure *" $line]} {
          puts $line
          lappend rows [lrange $line 1 end]
        } elseif {$line eq "figures complete"} {
          set complete 1
        }
      }
      close $channel
      if {!$complete} {
        puts "figure $mode $corner session - - - FAIL (see $log)"
        lappend rows [list $mode $corner session - - - FAIL]
        set failed 1
      }
    }

    # cell_clk at each sink, FUNC8 against FUNC6
    set arrivals {}
    foreach mode {FUNC8 FUNC6} {
      set file $work/cell_[string tolower $mode]_$corner.txt
      if {![file exists $file]} {
        dict set arrivals $mode {}
        continue
      }
      set channel [open $file]
      dict set arrivals $mode [read $channel]
      close $channel
    }
    set worst ""
    set worst_pin -
    dict for {pin time8} [dict get $arrivals FUNC8] {
      if {![dict exists [dict get $arrivals FUNC6] $pin]} continue
      set difference [expr {abs($time8 - [dict get $arrivals FUNC6 $pin])}]
      if {$worst eq "" || $difference > $worst} {
        set worst $difference
        set worst_pin $pin
      }
    }
    set count [dict size [dict get $arrivals FUNC8]]
    if {$worst eq "" || $count != [dict size [dict get $arrivals FUNC6]]} {
      set row [list FUNC8/FUNC6 $corner cell_clk_match - $match_limit - FAIL]
    } else {
      set verdict [expr {$worst <= $match_limit ? "ok" : "FAIL"}]
      set row [list FUNC8/FUNC6 $corner cell_clk_match [format %.3f $worst] $match_limit "$count sinks, worst $worst_pin" $verdict]
    }
    puts "figure $row"
    lappend rows $row
  }

  # The database is named from the repository root, or through the build link
  # when it lies outside the repository, so that the summary reads the same on
  # every machine.
  set absolute [file normalize $odb]
  set build [file dirname [file normalize $root/build/link]]
  set parts [file split $odb]
  set last_build [lindex [lsearch -all -exact $parts build] end]
  if {[string first $root/ $absolute] == 0} {
    set database [string range $absolute [string length $root/] end]
  } elseif {[string first $build/ $absolute] == 0} {
    set database build/[string range $absolute [string length $build/] end]
  } elseif {$last_build ne ""} {
    set database [file join {*}[lrange $parts $last_build end]]
  } else {
    set database $absolute
  }

  set summary [expr {[info exists ::env(CLOCK_FIGURES_SUMMARY)] ? $::env(CLOCK_FIGURES_SUMMARY) : "$root/runs/clock_figures.txt"}]
  set channel [open $summary w]
  puts $channel "Clock figures of run $run ($database)"
  puts $channel ""
  puts $channel [format "%-11s %-5s %-24s %9s %9s  %s" mode corner figure value limit verdict]
  foreach row $rows {
    lassign $row mode corner figure value limit where verdict
    puts $channel [format "%-11s %-5s %-24s %9s %9s  %s" $mode $corner $figure $value $limit $verdict]
    if {$verdict ne "ok"} {
      set failed 1
    }
  }
  close $channel
  puts "clock figures: [expr {$failed ? "FAIL" : "pass"}], summary in $summary"
  exit $failed
}

# one mode at one corner
file mkdir $work
set mode $::env(CLOCK_FIGURES_MODE)
set corner $::env(CLOCK_FIGURES_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $platform/sg13g2_stdcell_$cell_view.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_view.lib
}
read_db $odb

set ::env(BICM_CONSTRAINTS) $root/constraints
set ::clock_tree_built 1
set sdc $root/constraints/bicm_[string tolower $mode].sdc
read_sdc $sdc

# parasitics
#
# Sign-off's extraction for this corner (CLOCK_FIGURES_PARASITICS for another
# configuration's) comes first, then the flow's own
# SPEF of the final database. Sign-off names each file by its corner's
# library view, slow_1p08V_125C.spef for slow. A database before routing can
# be judged on the placement estimate only when asked for by
# CLOCK_FIGURES_ESTIMATE.
set spef ""
set signoff_parasitics [expr {[info exists ::env(CLOCK_FIGURES_PARASITICS)] ? $::env(CLOCK_FIGURES_PARASITICS) : "$root/build/signoff/bicm/parasitics"}]
foreach candidate [list $signoff_parasitics/$corner.spef {*}[lsort [glob -nocomplain $signoff_parasitics/${corner}_*.spef]] [file rootname $odb].spef] {
  if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $odb]} {
    set spef $candidate
    break
  }
}
# The flow writes the global route's parasitics for its slow and fast corners,
# named by corner in place of CORNER, and the typical corner takes the slow
# one's wires.
if {[info exists ::env(CLOCK_FIGURES_SPEF)]} {
  set spef [string map [list CORNER [expr {$corner eq "typ" ? "slow" : $corner}]] $::env(CLOCK_FIGURES_SPEF)]
}
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics $spef"
} elseif {[info exists ::env(CLOCK_FIGURES_ESTIMATE)]} {
  source $root/flow/rc.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} else {
  error "no parasitics for $odb at $corner"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set failed 0
proc figure {name value limit where ok} {
  global mode corner failed
  puts [list figure $mode $corner $name $value $limit $where [expr {$ok ? "ok" : "FAIL"}]]
  if {!$ok} {
    set failed 1
  }
}

# clock network
#
# Walked in the database from the clock ports through buffers, delay cells,
# gates, muxes and the OR to the sinks, which are register and SRAM clock
# pins. A register whose output feeds a clock mux (the CFG divider) is a
# source, not a sink, and the walk goes on behind it. The test muxes, whose
# A1 input carries scan_clk, are the roots.
proc outputs_of {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# A register that drives the A0 input of a test mux is a clock source.
proc feeds_mux {inst} {
  foreach output [outputs_of $inst] {
    foreach load [[$output getNet] getITerms] {
      if {[[$load getInst] getName] in $::test_muxes && [[$load getMTerm] getName] eq "A0"} {
        return 1
      }
    }
  }
  return 0
}

# test muxes: every mux whose A1 input is reached from scan_clk over buffers
proc find_test_muxes {} {
  set muxes {}
  set nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A1"} {
        lappend muxes [$inst getName]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $muxes
}

# cells that a clock passes, with the inputs that it passes through
set clock_cells {sg13g2_buf_* A sg13g2_dlygate* A sg13g2_inv_* A sg13g2_mux2_* {A0 A1} sg13g2_lgcp_* CLK
  sg13g2_slgcp_* CLK sg13g2_or2_* {A B}}

# Returns {sinks tree_pins nets roots others}; the walk does not enter the
# instances named in stops, and others are loads of a clock net that are
# neither sinks nor clock cells.
proc walk {nets stops} {
  set sinks {}
  set tree_pins {}
  set seen {}
  set roots {}
  set others {}
  set sources {}
  while {[llength $nets] || [llength $sources]} {
    if {![llength $nets]} {
      # behind a divider only the clock mux that it feeds is followed
      set load [lindex $sources 0]
      set sources [lrange $sources 1 end]
      set inst [$load getInst]
      if {[$inst getName] in $stops} continue
      dict set tree_pins [$inst getName]/[[$load getMTerm] getName] 1
      dict set roots [$inst getName] 1
      foreach output [outputs_of $inst] {
        dict set tree_pins [$inst getName]/[[$output getMTerm] getName] 1
        lappend nets [$output getNet]
      }
      continue
    }
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if {[$inst getName] in $stops} continue
      if {[$master isBlock]} {
        dict set sinks [$inst getName]/$pin_name 1
        continue
      }
      set passes 0
      foreach {pattern pins} $::clock_cells {
        if {[string match $pattern [$master getName]] && $pin_name in $pins} {
          set passes 1
        }
      }
      if {$passes} {
        if {[$inst getName] in $::test_muxes} {
          dict set roots [$inst getName] 1
        }
        dict set tree_pins [$inst getName]/$pin_name 1
        foreach output [outputs_of $inst] {
          dict set tree_pins [$inst getName]/[[$output getMTerm] getName] 1
          lappend nets [$output getNet]
        }
      } elseif {[$master isSequential] && [feeds_mux $inst]} {
        dict set tree_pins [$inst getName]/$pin_name 1
        foreach output [outputs_of $inst] {
          dict set tree_pins [$inst getName]/[[$output getMTerm] getName] 1
          foreach load [[$output getNet] getITerms] {
            if {[[$load getInst] getName] in $::test_muxes && [[$load getMTerm] getName] eq "A0"} {
              lappend sources $load
            }
          }
        }
      } elseif {[$master isSequential]} {
        dict set sinks [$inst getName]/$pin_name 1
      } else {
        dict set others [$inst getName]/$pin_name 1
      }
    }
    dict set seen [$net getName] $loads
  }
  return [list [dict keys $sinks] [dict keys $tree_pins] $seen [dict keys $roots] [dict keys $others]]
}

set block [ord::get_db_block]
set test_muxes [find_test_muxes]
set port_nets {}
foreach port {core_clk smp8_clk smp6_clk scan_clk} {
  lappend port_nets [[$block findBTerm $port] getNet]
}
lassign [walk $port_nets {}] all_sinks tree_pins tree_nets roots others
puts "clock network: [llength $all_sinks] sinks, [llength $tree_pins] tree pins, [dict size $tree_nets] nets, roots $roots"
if {[llength $others]} {
  puts "clock network: other loads [lrange $others 0 9]"
}
if {[llength $roots] != 5} {
  error "expected five test muxes on scan_clk, found [llength $roots]"
}

# every register and SRAM clock pin must be reached from a clock port
#
# CLOCK_FIGURES_EXCLUDE names instances to leave out, such as spare_* for
# spare flops whose clock pins are tied because they came after the tree.
set exclude [expr {[info exists ::env(CLOCK_FIGURES_EXCLUDE)] ? $::env(CLOCK_FIGURES_EXCLUDE) : ""}]
set excluded 0
set expected {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {$exclude ne "" && [string match $exclude [string range $name 0 [string last / $name]-1]]} {
    incr excluded
    continue
  }
  dict set expected $name 1
}
if {$exclude ne ""} {
  puts "clock network: $excluded register clock pins of instances matching $exclude left out"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} {
    dict set expected [get_full_name [get_pins [$inst getName]/A_CLK]] 1
  }
}
set reached {}
foreach name [concat $all_sinks $tree_pins] {
  dict set reached [get_full_name [get_pins $name]] 1
}
set missing {}
foreach name [dict keys $expected] {
  if {![dict exists $reached $name]} {
    lappend missing $name
  }
}
set left_out [expr {$exclude eq "" ? "" : ", $excluded matching $exclude left out"}]
figure unreached_sinks [llength $missing] 0 "[dict size $expected] clock pins$left_out, first [lrange $missing 0 2]" [expr {![llength $missing]}]

# sinks of each root
set root_sinks {}
foreach mux $roots {
  set output [lindex [outputs_of [$block findInst $mux]] 0]
  dict set root_sinks $mux [lindex [walk [list [$output getNet]] $roots] 0]
}

# arrival of the rising edge at a pin for each clock, midway between early
# and late, the late and the early arrival; {clock {middle late early}} in ns
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} {
        dict lappend times $clock [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set found {}
  dict for {clock values} $times {
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    dict set found $clock [list [expr {($early + $late) / 2.0}] $late $early]
  }
  return $found
}

# insertion per root, skew per domain
#
# In FUNC8 and FUNC6 a sink is timed from its clock's pin, and the CORE and
# CFG roots form one domain. In SHIFT each test mux is a root of its own,
# timed from its scan input, so that the trunk to the east muxes counts
# once. A root that reaches no sink under a live clock is a failure.
set short {u_clk_rst.u_core_mux.u_cell CORE u_clk_rst.u_cfg_mux.u_cell CFG u_clk_rst.u_smp8_mux.u_cell SMP8
  u_clk_rst.u_smp6_mux.u_cell SMP6 u_clk_rst.u_cell_mux.u_cell CELL}
set domain_times {}
set cell_arrivals {}
foreach mux $roots {
  set label [expr {[dict exists $short $mux] ? [dict get $short $mux] : $mux}]
  set start 0.0
  if {$mode eq "SHIFT"} {
    set start [lindex [dict get [arrivals [get_pins $mux/A1]] scan_clk] 0]
    set domain $label
  } else {
    set domain [expr {$label in {CORE CFG} ? "CORE" : $label}]
  }
  set late_worst ""
  set count 0
  foreach name [dict get $root_sinks $mux] {
    dict for {clock times} [arrivals [get_pins $name]] {
      lassign $times middle late
      set middle [expr {$middle - $start}]
      set late [expr {$late - $start}]
      dict lappend domain_times $domain [list $middle $name]
      if {$late_worst eq "" || $late > $late_worst} {
        set late_worst $late
        set late_pin $name
      }
      if {$label eq "CELL" && $clock eq "cell_clk"} {
        dict set cell_arrivals $name $middle
      }
      incr count
    }
  }
  if {$late_worst eq ""} {
    if {$mode ne "SHIFT" && $label in {SMP8 SMP6 CELL}} {
      figure insertion_$label - $insertion_limit "no sink timed" 0
    }
    continue
  }
  figure insertion_$label [format %.3f $late_worst] $insertion_limit "$count sinks, latest $late_pin" [expr {$late_worst <= $insertion_limit}]
}
dict for {domain entries} $domain_times {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest early_pin
  lassign [lindex $sorted end] latest late_pin
  set skew [expr {$latest - $earliest}]
  figure skew_$domain [format %.3f $skew] $skew_limit "[llength $entries] sinks, $early_pin to $late_pin" [expr {$skew <= $skew_limit}]
}

# baseband port registers at the slow corner
#
# The registers behind bb_* and cfg_phase are found by walking from each
# port through its port buffers (bicm_port_registers, flow/clock_nets.tcl,
# which the tree and ECO steps use too).
source $root/flow/clock_nets.tcl

if {$corner eq "slow" && $mode ne "SHIFT"} {
  set registers [concat [bicm_port_registers bb_*] [bicm_port_registers cfg_phase]]
  set times {}
  foreach register $registers {
    set found [arrivals [get_pins $register/CLK]]
    if {[dict exists $found core_clk]} {
      lappend times [list [lindex [dict get $found core_clk] 0] $register]
    }
  }
  if {![llength $times] || [llength $times] != [llength $registers]} {
    figure baseband_window - [join $window -] "[llength $times] of [llength $registers] registers timed" 0
  } else {
    set sorted [lsort -real -index 0 $times]
    lassign [lindex $sorted 0] earliest early_register
    lassign [lindex $sorted end] latest late_register
    set inside [expr {$earliest >= [lindex $window 0] && $latest <= [lindex $window 1]}]
    figure baseband_window [format %.3f-%.3f $earliest $latest] [join $window -] \
      "[llength $times] registers, $early_register to $late_register" $inside
  }
}

# cell_clk arrivals for the comparison of FUNC8 and FUNC6
if {$mode ne "SHIFT"} {
  set channel [open $work/cell_[string tolower $mode]_$corner.txt w]
  puts $channel $cell_arrivals
  close $channel
}

# CELL bands and framer clocks
#
# A band is every register behind its crossing buffer, SRAM clock pins left
# out. fa_clk and fb_clk are read on the port pins, where each carries the
# generated clock of its own name. Each port is also compared with the mean
# arrival of its framer's port registers, the target to which CTS hung the port
# buffer. In SHIFT all of it is measured from scan_clk at the CELL test mux,
# as insertion_CELL is.
set cell_mux u_clk_rst.u_cell_mux.u_cell
set cell_clock [expr {$mode eq "SHIFT" ? "scan_clk" : "cell_clk"}]
set start 0.0
if {$mode eq "SHIFT"} {
  set start [lindex [dict get [arrivals [get_pins $cell_mux/A1]] scan_clk] 0]
}

foreach band {north channel south} {
  set branch [$block findInst cell_cross_$band]
  set early ""
  set late ""
  set count 0
  if {$branch ne "NULL"} {
    foreach name [lindex [walk [list [[lindex [outputs_of $branch] 0] getNet]] $roots] 0] {
      if {[[[$block findInst [string range $name 0 [string last / $name]-1]] getMaster] isBlock]} continue
      set found [arrivals [get_pins $name]]
      if {![dict exists $found $cell_clock]} continue
      lassign [dict get $found $cell_clock] middle pin_late pin_early
      set pin_early [expr {$pin_early - $start}]
      set pin_late [expr {$pin_late - $start}]
      if {$early eq "" || $pin_early < $early} {
        set early $pin_early
        set early_pin $name
      }
      if {$late eq "" || $pin_late > $late} {
        set late $pin_late
        set late_pin $name
      }
      incr count
    }
  }
  if {!$count} {
    figure insertion_CELL_$band - $insertion_limit "no register timed behind cell_cross_$band" 0
    continue
  }
  figure insertion_CELL_$band [format %.3f-%.3f $early $late] $insertion_limit \
    "$count registers, earliest $early_pin, latest $late_pin" [expr {$late <= $insertion_limit}]
}

# A port cut from the tree still shows its generated clock, at 0 ns, so the
# port's driver must carry the CELL clock before the port is read.
foreach {port prefix} {fa_clk fa fb_clk fb} {
  set driven 0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set driven [dict exists [arrivals $driver] $cell_clock]
    }
  }
  set found [arrivals [[sta::top_instance] find_pin $port]]
  if {!$driven || ![dict exists $found $port]} {
    figure ${port}_arrival - - "port not reached by $cell_clock" 0
    figure ${port}_offset - - "port not reached by $cell_clock" 0
    continue
  }
  lassign [dict get $found $port] middle late early
  set middle [expr {$middle - $start}]
  figure ${port}_arrival [format %.3f-%.3f [expr {$early - $start}] [expr {$late - $start}]] - "$cell_clock as $port" 1

  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ${prefix}_* $name] && $name ne $port} {
      lappend registers {*}[bicm_port_registers [string map {[ {\[} ] {\]}} $name]]
    }
  }
  set times {}
  foreach register [lsort -unique $registers] {
    set register_found [arrivals [get_pins $register/CLK]]
    if {[dict exists $register_found $cell_clock]} {
      lappend times [expr {[lindex [dict get $register_found $cell_clock] 0] - $start}]
    }
  }
  if {![llength $times]} {
    figure ${port}_offset - - "no $prefix port register timed" 0
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  figure ${port}_offset [format %.3f [expr {$middle - $mean}]] - \
    [format "port %.3f against the mean %.3f of %d %s port registers" $middle $mean [llength $times] $prefix] 1
}

# clock pin slew and clock net fanout
#
# The typical corner is held to 150 ps. At the other corners the limit is
# the SDC's clock-path max transition, where one is set.
set slew_limit ""
if {$corner eq "typ"} {
  set slew_limit $typical_slew_limit
}
foreach file [glob $root/constraints/*] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+([0-9.]+)|([0-9.]+)\s+-clock_path)} $line -> first second]} {
      set value [expr {$first ne "" ? $first : $second}]
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
  close $channel
}
set worst 0.0
set worst_pin -
foreach name [concat $tree_pins $all_sinks] {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
if {$slew_limit eq ""} {
  figure clock_pin_slew [format %.3f $worst] - "[llength $tree_pins] tree pins and [llength $all_sinks] sinks, worst $worst_pin" 1
} else {
  figure clock_pin_slew [format %.3f $worst] $slew_limit "[llength $tree_pins] tree pins and [llength $all_sinks] sinks, worst $worst_pin" [expr {$worst <= $slew_limit}]
}

set widest 0
set widest_net -
dict for {net loads} $tree_nets {
  if {$loads > $widest} {
    set widest $loads
    set widest_net $net
  }
}
figure clock_net_fanout $widest $fanout_limit "[dict size $tree_nets] nets, widest $widest_net" [expr {$widest <= $fanout_limit}]

# registers on branch nets
#
# A register must hang on a leaf net, one that drives no clock cell, so that
# its clock pin sees a short leaf wire. Antenna diodes, the tree builder's
# dummy loads, which drive nothing, and the framer clock port buffers, which
# drive only their ports, don't count.
set on_branches 0
set branch_example -
dict for {name loads} $tree_nets {
  set net [$block findNet $name]
  set registers 0
  set cells 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![feeds_mux [$iterm getInst]]} {
      incr registers
    } else {
      set drives_cells 0
      foreach output [outputs_of [$iterm getInst]] {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            set drives_cells 1
          }
        }
      }
      foreach {pattern pins} $::clock_cells {
        if {[string match $pattern [$master getName]] && [[$iterm getMTerm] getName] in $pins && $drives_cells} {
          incr cells
        }
      }
    }
  }
  if {$registers && $cells} {
    incr on_branches
    set branch_example $name
  }
}
figure registers_on_branch_nets $on_branches 0 "[dict size $tree_nets] nets, for example $branch_example" [expr {!$on_branches}]

# clock nets across a store row or macro, and the designed crossings'
# routed length against the distance between their pins
if {$mode eq "FUNC8" && $corner eq "slow"} {
  source $root/flow/clock_nets.tcl
  source $root/flow/clock_crossings.tcl
  set designed [bicm_crossing_nets]
  set others {}
  foreach entry [bicm_clock_crossings] {
    if {[lindex $entry 0] ni $designed} {
      lappend others [lindex $entry 0]
    }
  }
  figure clock_crossings [llength $others] 0 "[llength $designed] designed, others [lrange $others 0 2]" [expr {![llength $others]}]
  foreach name $designed {
    set net [$block findNet $name]
    set distance [bicm_pin_distance $net]
    if {[$net getWire] eq "NULL"} {
      if {[info exists ::env(CLOCK_FIGURES_SPEF)] || [info exists ::env(CLOCK_FIGURES_ESTIMATE)]} continue
      figure crossing_length - 1.10 "$name has no routed wire" 0
      continue
    }
    with_output_to_variable routed "report_wire_length -net $name -detailed_route"
    if {![regexp {detailed route wire length: ([0-9.]+)um} $routed -> length]} {
      figure crossing_length - 1.10 "$name: no routed length in '[string trim $routed]'" 0
      continue
    }
    set ratio [expr {$length / $distance}]
    figure crossing_length [format %.2f $ratio] 1.10 [format "%s, %.1f um over %.1f um between its pins" $name $length $distance] \
      [expr {$ratio <= 1.10}]
  }
}

puts "figures complete"
exit $failed
