set root [file normalize [file join [file dirname [info script]] ..]]
set views $::env(VIEWS)
set work $::env(VIEW_WORK)/check
set results $::env(FINAL_RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "all"}]
set modes {FUNC8 FUNC6 SHIFT}
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {slow typ fast}}]

# Pins must agree to within 0.01 um, and a port's timing through its view
# to within 50 ps of the flat timing.
set pin_tolerance 0.01
set time_tolerance 0.050

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
set failures 0

proc read_corner {corner} {
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set cell_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  suppress_message STA 1212
  read_liberty $::platform/lib/sg13g2_stdcell_$cell_lib.lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $sram_dir/${sram}_$sram_corner.lib
  }
}

proc read_table {path} {
  set file [open $path]
  set rows [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#|$)}]
  close $file
  return $rows
}

# Worst path of each kind and transition through a port in every path
# group: the slack, the time at the port (the required time for an input,
# the arrival for an output), the clock at the port and at the register, and
# whether a path delay bounds it in place of a clock edge. The transitions
# are kept apart because the wrapper's flops launch, set up and hold
# differently for a rising and a falling bit, so the worst path through the
# view can take the other transition from the flat one. A flat input is
# taken with -rise_from and -fall_from, because -rise_through and
# -fall_through keep both transitions at a start point.
set output_ports {}
proc port_times {port pin output} {
  set found {}
  foreach {transition from through to} {rise -rise_from -rise_through -rise_to fall -fall_from -fall_through -fall_to} {
    foreach {kind delay} {setup max hold min} {
      if {$pin ne $port} {
        set ends [find_timing_paths $through $pin -path_delay $delay]
      } elseif {$output} {
        set ends [find_timing_paths $to [get_ports $port] -path_delay $delay]
      } else {
        set ends [find_timing_paths $from [get_ports $port] -path_delay $delay]
      }
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e6} continue
        set arrival ""
        foreach point [get_property $end points] {
          if {[get_full_name [get_property $point pin]] eq $pin} {
            set arrival [get_property $point arrival]
          }
        }
        if {$arrival eq ""} {
          error "no path point at $pin"
        }
        if {$output} {
          set value $arrival
        } elseif {$kind eq "setup"} {
          set value [expr {$slack + $arrival}]
        } else {
          set value [expr {$arrival - $slack}]
        }
        set clocks {}
        foreach side {startpoint_clock endpoint_clock} {
          set clock [get_property $end $side]
          lappend clocks [expr {$clock in {NULL ""} ? "none" : [get_name $clock]}]
        }
        if {$output} {
          set clocks [lreverse $clocks]
        }
        set bound [expr {[$end is_path_delay] ? "path_delay" : "edge"}]
        set shared {}
        foreach point [get_property $end points] {
          set net [get_nets -quiet -of_objects [get_property $point pin]]
          if {$net in {"" NULL}} continue
          set name [get_full_name $net]
          if {$name ne $port && $name in $::output_ports} {
            lappend shared $name
          }
        }
        lappend found [list $port $kind [format %.4f $slack] [format %.4f $value] {*}$clocks $bound [lsort -unique $shared] $transition]
      }
    }

    # An output arc holds the latest arrival of its transition at the port,
    # which is also the earliest arrival of that transition through the view.
    if {$pin eq $port && $output} {
      set latest ""
      foreach end [find_timing_paths $to [get_ports $port] -path_delay max] {
        set slack [get_property $end slack]
        if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e6 || [$end is_path_delay]} continue
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set latest [expr {$latest eq "" ? $arrival : max($arrival, $latest)}]
      }
      if {$latest ne ""} {
        lappend found [list $port held 0 [format %.4f $latest] - - edge {} $transition]
      }
    }
  }
  return $found
}

switch $part {
  lef {
    # view abstract against the final database and the pin order
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $::env(CHECK_SET)/bicm.lef
    set master [[ord::get_db] findMaster bicm]
    if {$master eq "NULL"} {
      fail "bicm.lef holds no macro bicm"
      exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set final [odb::dbDatabase_create]
    odb::read_db $final $results/6_final.odb
    set block [[$final getChip] getBlock]
    set final_dbu [$block getDbUnitsPerMicron]

    set lef_pins {}
    foreach term [$master getMTerms] {
      set boxes {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
      dict set lef_pins [$term getName] $boxes
    }
    foreach supply {VDD VSS} {
      if {![dict exists $lef_pins $supply]} {
        fail "LEF: no supply pin $supply"
      } elseif {[lsearch -index 0 [dict get $lef_pins $supply] TopMetal1] < 0} {
        fail "LEF: $supply has no shape on TopMetal1"
      }
    }
    set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {$layer ni $obstructions} {
        fail "LEF: no obstruction on $layer"
      }
    }

    # every port of the database in the LEF, on its layer and at its place
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      lappend ports $name
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $final_dbu}}]
      if {![dict exists $lef_pins $name]} {
        fail "LEF: no pin $name"
        continue
      }
      set shapes [dict get $lef_pins $name]
      if {[llength $shapes] != 1} {
        fail "LEF: $name has [llength $shapes] shapes, the database one"
        continue
      }
      lassign [lindex $shapes 0] lef_layer
      set offset [tcl::mathfunc::max {*}[lmap a [lrange [lindex $shapes 0] 1 end] b $placed {expr {abs($a - $b)}}]]
      if {$lef_layer ne $layer} {
        fail "LEF: $name on $lef_layer, in the database on $layer"
      } elseif {$offset > $pin_tolerance} {
        fail "LEF: $name [format %.3f $offset] um from its place in the database"
      }
      dict set ports_placed $name [list $layer {*}$placed]
    }
    foreach name [dict keys $lef_pins] {
      if {$name ni $ports && $name ni {VDD VSS}} {
        fail "LEF: pin $name is no port of the database"
      }
    }

    # pin order against the LEF and the port table of the interface chapter
    set order {}
    foreach row [read_table $::env(CHECK_SET)/bicm_pin_order.txt] {
      if {[llength $row] != 6} {
        fail "pin order: unparsed line '$row'"
        continue
      }
      lassign $row edge number name layer x y
      dict set order $name $edge
      if {![dict exists $ports_placed $name]} {
        fail "pin order: $name is no port of the database"
        continue
      }
      lassign [dict get $ports_placed $name] placed_layer x0 y0 x1 y1
      set tolerance $pin_tolerance
      if {$layer ne $placed_layer || $x < $x0 - $tolerance || $x > $x1 + $tolerance || $y < $y0 - $tolerance || $y > $y1 + $tolerance} {
        fail "pin order: $name at $x $y on $layer, the LEF pin at $x0 $y0 $x1 $y1 on $placed_layer"
      }
    }
    foreach name $ports {
      if {![dict exists $order $name]} {
        fail "pin order: no line for $name"
      }
    }
    set documented {}
    set row {}
    set file [open $root/doc/interface.rst]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s+\* - ``\w+``(, ``\w+``)*\s*$} $line]} {
        set row [list [regexp -all -inline {\w+} [string range [string trim $line] 2 end]]]
      } elseif {[llength $row] && [regexp {^\s+- (.*?)\s*$} $line -> cell]} {
        lappend row $cell
        if {[llength $row] == 5} {
          lassign $row names direction width edge
          foreach name $names {
            if {[regexp {^(\d+)} $width -> bits]} {
              dict set documented $name [list $bits $edge]
            } elseif {$width eq "" && [string match fb_* $name] && [dict exists $documented fa_[string range $name 3 end]]} {
              dict set documented $name [list [lindex [dict get $documented fa_[string range $name 3 end]] 0] $edge]
            }
          }
          set row {}
        }
      } else {
        set row {}
      }
    }
    close $file
    if {[dict size $documented] < 10} {
      fail "doc/interface.rst: only [dict size $documented] ports read from the port table"
    }
    dict for {name entry} $documented {
      lassign $entry width edge
      set bits [expr {$width == 1 ? [list $name] : {}}]
      for {set bit 0} {$width > 1 && $bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
      foreach bit $bits {
        if {![dict exists $order $bit]} {
          fail "pin order: no line for $bit of doc/interface.rst"
        } elseif {[dict get $order $bit] ne $edge} {
          fail "pin order: $bit on the [dict get $order $bit] edge, doc/interface.rst says $edge"
        }
      }
    }
    dict for {name edge} $order {
      if {![dict exists $documented [regsub {\[\d+\]$} $name {}]]} {
        fail "pin order: $name is not in doc/interface.rst"
      }
    }
    puts "lef: [dict size $lef_pins] pins, [llength $ports] ports, [dict size $documented] documented ports, obstructions on $obstructions"
  }

  flat {
    # The block's own timing on the constraints of the view, read without
    # derates because the model is written without them. Clock uncertainty
    # is left out on both sides, because the model holds none and states a
    # divided clock's arcs against its master, whose uncertainty differs.
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    read_corner $corner
    read_db $results/6_final.odb
    read_spef [dict get [list slow $views/bicm_max.spef typ $::env(VIEW_WORK)/bicm_typ.spef fast $views/bicm_min.spef] $corner]
    set constraints $::env(VIEW_WORK)/bicm_[string tolower $mode]_${corner}_flat.sdc
    read_sdc $constraints
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]
    set file [open $constraints]
    set text [string map [list "\\\n" ""] [read $file]]
    close $file

    # each clock as the wrapper makes it: on a port, divided from a clock
    # port, made combinationally from one, or forwarded out of the block
    set clock_of_port {}
    foreach line [split $text \n] {
      if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> name port]} {
        dict set clock_of_port $port $name
      }
    }
    set file [open $work/flat_${mode}_$corner.txt w]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set source ""
      set master ""
      set divide 1
      set patterns [string map [list NAME $name] {
        port {^create_clock -name NAME .*\[get_ports \{(\S+)\}\]$}
        forwarded {^create_generated_clock -name NAME .*\[get_ports \{\S+\}\]$}
        made {^create_generated_clock -name NAME -source \[get_ports \{(\S+)\}\](.*) -divide_by (\d+) }
      }]
      if {[regexp -line [dict get $patterns port] $text -> source]} {
        set kind port
      } elseif {[regexp -line [dict get $patterns forwarded] $text]} {
        set kind forwarded
      } elseif {[regexp -line [dict get $patterns made] $text -> master_port options divide]} {
        set master [dict get $clock_of_port $master_port]
        set kind [expr {[string match *-combinational* $options] ? "combinational" : "divided"}]
      } else {
        error "clock $name: no create_clock or create_generated_clock line that the wrapper can rebuild"
      }
      puts $file [list clock $name $kind [get_property $clock period] $source $master $divide]
    }
    set clock_ports [lmap pin [lsort -unique [concat {*}[lmap clock [all_clocks] {$clock sources}]]] {get_full_name $pin}]
    set output_ports [lmap port [all_outputs] {get_full_name $port}]
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$direction ni {input output} || ($direction eq "input" && $name in $clock_ports)} continue
      puts $file [list port $name $direction]
      foreach row [port_times $name $name [expr {$direction eq "output"}]] {
        puts $file [list time {*}$row]
      }
    }
    close $file
  }

  wrapper {
    # The view in a wrapper with a flop on every port, clocked as the mode
    # constrains the port and as the model states the clock. A divided clock
    # is made in the wrapper by a flop from its master, and a combinational
    # one is its master.
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set sdc [string tolower $mode]
    read_corner $corner
    read_liberty $::env(CHECK_SET)/bicm_${sdc}_$corner.lib
    set clocks {}
    set ports {}
    set port_clock {}
    foreach row [read_table $work/flat_${mode}_$corner.txt] {
      switch [lindex $row 0] {
        clock { dict set clocks [lindex $row 1] [lrange $row 2 end] }
        port { dict set ports [lindex $row 1] [lindex $row 2] }
        time {
          if {[lindex $row 5] ne "none" && ![dict exists $port_clock [lindex $row 1]]} {
            dict set port_clock [lindex $row 1] [lindex $row 5]
          }
        }
      }
    }
    set inputs {}
    set lines {}
    set wires {}
    set clock_net {}
    set wrapper_clock {}
    dict for {name entry} $clocks {
      lassign $entry kind period source
      if {$kind eq "port"} {
        lappend inputs $source
        dict set clock_net $name $source
        dict set wrapper_clock $name $name
      }
    }
    dict for {name entry} $clocks {
      lassign $entry kind period source master divide
      switch $kind {
        combinational {
          dict set clock_net $name [dict get $clock_net $master]
          dict set wrapper_clock $name $master
        }
        divided {
          if {$divide != 2} {
            error "clock $name: the wrapper divides by 2 only, not $divide"
          }
          lappend wires ${name}_root ${name}_back
          lappend lines "sg13g2_dfrbp_1 ${name}_divider (.CLK([dict get $clock_net $master]), .D(${name}_back), .RESET_B(1'b1), .Q(${name}_root), .Q_N(${name}_back));"
          dict set clock_net $name ${name}_root
          dict set wrapper_clock $name $name
        }
      }
    }
    set outputs {}
    set connections {}
    set index 0
    dict for {port direction} $ports {
      set net port_[incr index]
      lappend wires $net
      lappend connections ".$port\($net\)"
      if {![dict exists $port_clock $port]} continue
      set clock [dict get $port_clock $port]
      if {![dict exists $clock_net $clock]} continue
      set clock_pin [dict get $clock_net $clock]
      if {$direction eq "input"} {
        lappend inputs data_$index
        lappend lines "sg13g2_dfrbpq_1 launch_$index (.CLK($clock_pin), .D(data_$index), .RESET_B(1'b1), .Q($net));"
      } else {
        lappend outputs data_$index
        lappend lines "sg13g2_dfrbpq_1 capture_$index (.CLK($clock_pin), .D($net), .RESET_B(1'b1), .Q(data_$index));"
      }
    }
    foreach source [lsort -unique [dict values $clock_net]] {
      if {$source in $inputs} {
        lappend connections ".$source\($source\)"
      }
    }
    set file [open $work/wrapper_${mode}_$corner.v w]
    puts $file "module bicm_wrapper ([join [concat $inputs $outputs] {, }]);"
    foreach name $inputs { puts $file "  input $name;" }
    foreach name $outputs { puts $file "  output $name;" }
    foreach name $wires { puts $file "  wire $name;" }
    foreach line $lines { puts $file "  $line" }
    puts $file "  bicm u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $::env(CHECK_SET)/bicm.lef
    read_verilog $work/wrapper_${mode}_$corner.v
    link_design bicm_wrapper

    # clocks of the wrapper
    dict for {name entry} $clocks {
      lassign $entry kind period source master divide
      if {$kind eq "port"} {
        create_clock -name $name -period $period [get_ports $source]
      } elseif {$kind eq "divided"} {
        create_generated_clock -name $name -source [get_ports [lindex [dict get $clocks $master] 2]] -divide_by $divide [get_pins ${name}_divider/Q]
      } else {
        continue
      }
      set_propagated_clock [get_clocks $name]
    }

    # The model states a divided clock's arcs against its master port, so
    # ports in the divided clock are timed over the divider's full cycle, as
    # the chip must time them.
    dict for {name entry} $clocks {
      lassign $entry kind period source master divide
      if {$kind ne "divided"} continue
      set_multicycle_path $divide -setup -end -from [get_clocks $name] -to [get_clocks $master]
      set_multicycle_path [expr {$divide - 1}] -hold -end -from [get_clocks $name] -to [get_clocks $master]
      set_multicycle_path $divide -setup -start -from [get_clocks $master] -to [get_clocks $name]
      set_multicycle_path [expr {$divide - 1}] -hold -start -from [get_clocks $master] -to [get_clocks $name]
    }

    # the block's bounds between its clocks, as the model constraints state them
    set file [open $::env(VIEW_WORK)/bicm_${sdc}_${corner}_model.sdc]
    set text [string map [list "\\\n" ""] [read $file]]
    close $file
    set bounds 0
    foreach line [split $text \n] {
      if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line] && [string match *get_clocks* $line] && ![regexp {get_(ports|pins|cells|nets)} $line]} {
        eval $line
        incr bounds
      }
    }
    puts "wrapper: [dict size $ports] ports, $bounds bounds between clocks"

    set load [expr {[info exists ::env(CHECK_LOAD)] ? $::env(CHECK_LOAD) : 0.020}]
    set file [open $work/wrapper_${mode}_$corner.txt w]
    set index 0
    dict for {port direction} $ports {
      set net port_[incr index]
      if {$direction eq "output"} {
        set_load -subtract_pin_load $load [get_nets $net]
      }
    }
    dict for {port direction} $ports {
      puts $file [list port $port $direction]
      foreach row [port_times $port u_block/$port [expr {$direction eq "output"}]] {
        puts $file [list time {*}$row]
      }
    }
    close $file
  }

  sdc {
    # every name in the view's constraints found in the final netlist
    set mode $::env(CHECK_MODE)
    read_corner slow
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
      read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
    }
    read_verilog $views/bicm.v
    link_design bicm
    read_sdc $::env(CHECK_SET)/bicm_[string tolower $mode].sdc
    puts "sdc: [llength [all_clocks]] clocks"
  }

  all {
    file mkdir $work
    set checked $views
    set jobs {}
    if {[info exists ::env(CHECK_VIEWS_CASE)] && $::env(CHECK_VIEWS_CASE) ne ""} {
      # a bad case: view files linked, then the case's edits applied to copies
      set case [file normalize $::env(CHECK_VIEWS_CASE)]
      set checked $work/[file tail $case]
      file delete -force $checked
      file mkdir $checked
      foreach path [glob $views/*] {
        file link -symbolic $checked/[file tail $path] $path
      }
      set edited {}
      foreach row [read_table $case/edits] {
        lassign $row name pattern replacement
        if {$name ni $edited} {
          file delete $checked/$name
          file copy $views/$name $checked/$name
          lappend edited $name
        }
        set file [open $checked/$name]
        set text [read $file]
        close $file
        if {![regsub $pattern $text $replacement text]} {
          error "case [file tail $case]: '$pattern' matches nothing in $name"
        }
        set file [open $checked/$name w]
        puts -nonewline $file $text
        close $file
      }
      foreach name $edited {
        if {$name in {bicm.lef bicm_pin_order.txt}} {
          lappend jobs lef
        } elseif {[regexp {^bicm_(\w+)_(slow|typ|fast)\.lib$} $name -> mode corner]} {
          lappend jobs [list liberty [string toupper $mode] $corner]
        } elseif {[regexp {^bicm_(\w+)\.sdc$} $name -> mode]} {
          lappend jobs [list sdc [string toupper $mode]]
        }
      }
      set jobs [lsort -unique $jobs]
    } else {
      lappend jobs lef
      foreach mode $modes {
        foreach corner $corners {
          lappend jobs [list liberty $mode $corner]
        }
        lappend jobs [list sdc $mode]
      }
    }

    # sessions, three at a time
    proc run_sessions {sessions} {
      set running {}
      foreach session $sessions {
        lassign $session log settings
        set command [list env CHECK_SET=$::checked {*}$settings openroad -no_init -exit -threads 1 [info script]]
        lappend running [list $log [open "|$command >& $log" w]]
        if {[llength $running] == 3} {
          foreach entry $running { close_session {*}$entry }
          set running {}
        }
      }
      foreach entry $running { close_session {*}$entry }
    }
    proc close_session {log channel} {
      if {[catch {close $channel}]} {
        fail "[file tail $log] ended with an error"
      }
      set file [open $log]
      set text [read $file]
      close $file
      foreach line [split $text \n] {
        if {[string match "FAIL *" $line]} {
          puts "[file rootname [file tail $log]]: $line"
          incr ::failures
        } elseif {[regexp {^\[ERROR|^Error} $line]} {
          fail "[file tail $log]: $line"
        }
      }
    }
    set timing {}
    set sessions {}
    foreach job $jobs {
      lassign $job kind mode corner
      switch $kind {
        lef { lappend sessions [list $work/lef.log CHECK_PART=lef] }
        sdc { lappend sessions [list $work/sdc_$mode.log [list CHECK_PART=sdc CHECK_MODE=$mode]] }
        liberty {
          lappend timing [list $mode $corner]
          if {![file exists $work/flat_${mode}_$corner.txt] || [file mtime $work/flat_${mode}_$corner.txt] < max([file mtime $::env(VIEW_WORK)/bicm_[string tolower $mode]_${corner}_flat.sdc], [file mtime [info script]])} {
            lappend sessions [list $work/flat_${mode}_$corner.log [list CHECK_PART=flat CHECK_MODE=$mode CHECK_CORNER=$corner]]
          }
        }
      }
    }
    set wrappers {}
    foreach entry $timing {
      lassign $entry mode corner
      lappend wrappers [list $work/wrapper_${mode}_$corner.log [list CHECK_PART=wrapper CHECK_MODE=$mode CHECK_CORNER=$corner]]
    }
    run_sessions $sessions
    run_sessions $wrappers

    # SDC: any name that matches nothing fails
    foreach job $jobs {
      lassign $job kind mode
      if {$kind ne "sdc"} continue
      set file [open $work/sdc_$mode.log]
      set text [read $file]
      close $file
      set missing [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $text]
      if {![regexp -line {^sdc: \d+ clocks} $text]} {
        fail "SDC $mode: the session did not finish"
      }
      foreach line $missing {
        fail "SDC $mode: $line"
      }
      puts "sdc $mode: [llength $missing] names not found"
    }

    # Liberty: port times of the wrapper against the flat block, the worst
    # path of each port, kind and transition that a clock edge ends. What a
    # timing model can't hold is listed instead of compared:
    #   a path that a set_max_delay bounds, because the model holds clock
    #   arcs only and an arc carries the clock latency that the path delay
    #   leaves out
    #   an output's earliest arrival, because OpenSTA writes an output arc
    #   from the latest arrival of each transition alone, so the hold side
    #   is compared with that latest arrival
    #   a path that also drives another output port, whose load an arc of
    #   this port can't see
    # A port that only set_max_delay paths time in the block must reach no
    # clock edge through the view.
    foreach entry $timing {
      lassign $entry mode corner
      set flat {}
      set view {}
      set direction {}
      foreach {side path} [list flat $work/flat_${mode}_$corner.txt view $work/wrapper_${mode}_$corner.txt] {
        if {![file exists $path]} {
          fail "Liberty $mode $corner: no $side timing"
          continue
        }
        foreach row [read_table $path] {
          switch [lindex $row 0] {
            port { dict set direction [lindex $row 1] [lindex $row 2] }
            time {
              lassign $row - port kind slack value port_clock register_clock bound shared transition
              dict lappend $side $port,$kind,$transition [list $slack $value $bound $shared]
            }
          }
        }
      }
      set worst 0.0
      set worst_name ""
      set compared 0
      set missing {}
      set bounded {}
      set latest {}
      set loaded {}
      foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
        lassign [split $key ,] port kind transition
        if {$kind eq "held"} continue
        foreach side {flat view} {
          set rows [expr {[dict exists [set $side] $key] ? [dict get [set $side] $key] : {}}]
          set ${side}_edge [lsort -real -index 0 [lsearch -all -inline -index 2 $rows edge]]
          set ${side}_delay [lsearch -all -inline -index 2 $rows path_delay]
        }
        if {[llength $flat_delay]} {
          lappend bounded $key
        }
        if {[llength $flat_edge] && [llength $view_edge]} {
          lassign [lindex $flat_edge 0] - reference - shared
          if {[dict get $direction $port] eq "output" && $kind eq "hold"} {
            if {![dict exists $flat $port,held,$transition]} {
              fail "Liberty $mode $corner: no latest $transition arrival of $port flat"
              continue
            }
            set held [lindex [dict get $flat $port,held,$transition] 0 1]
            if {$held - $reference > $time_tolerance} {
              lappend latest "$port $transition [format %.3f [expr {$held - $reference}]]"
            }
            set reference $held
          }
          set difference [expr {abs([lindex $view_edge 0 1] - $reference)}]
          if {$difference > $time_tolerance && [llength $shared]} {
            lappend loaded "$key [format %.3f $difference] ($shared)"
            continue
          }
          incr compared
          if {$difference > $worst} {
            set worst $difference
            set worst_name $key
          }
        } elseif {[llength $flat_edge]} {
          lappend missing "$key untimed in the view"
        } elseif {[llength $view_edge]} {
          lappend missing "$key untimed flat"
        } elseif {[llength $view_delay] && ![llength $flat_delay]} {
          lappend missing "$key bounded in the view only"
        }
      }
      if {$worst > $time_tolerance} {
        fail "Liberty $mode $corner: $worst_name differs by [format %.3f $worst] ns"
      }
      if {[llength $missing]} {
        fail "Liberty $mode $corner: [llength $missing] port checks timed on one side only, first [lrange $missing 0 3]"
      }
      if {!$compared} {
        fail "Liberty $mode $corner: no port compared"
      }
      puts "liberty $mode $corner: $compared port checks compared, worst difference [format %.3f $worst] ns at $worst_name, [llength $missing] on one side only"
      if {[llength $bounded]} {
        puts "liberty $mode $corner: not compared, bounded flat by a set_max_delay: $bounded"
      }
      if {[llength $latest]} {
        puts "liberty $mode $corner: earliest output arrival not in the model, ns before the one it holds: $latest"
      }
      if {[llength $loaded]} {
        puts "liberty $mode $corner: not compared, also loaded by another output port: $loaded"
      }
    }
    if {$failures} {
      puts "views: $failures failures"
      exit 1
    }
    puts "views: pass"
  }
}
if {$failures} {
  exit 1
}
