set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Returns the bus bits of each name in order, bit 0 first. A name matches its
# scalar port or every bit of its bus.
proc bus_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend found [list 0 $port]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
        lappend found [list $index $port]
      }
    }
    if {![llength $found]} {
      error "bicm pins: no port named $name"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "bicm pins: no macro $pattern"
}

# Places pins along one edge at a fixed pitch, starting at position start and
# running in the direction step (+1 or -1). A name of "" leaves one pitch free.
proc place_edge {edge names start step pitch} {
  upvar die_x1 die_x1 die_y1 die_y1
  global bicm_pin_rows
  set layer [expr {$edge in {west east} ? "Metal3" : "Metal2"}]
  set size [expr {$edge in {west east} ? {1.0 0.2} : {0.2 1.0}}]
  set position $start
  set order 0
  foreach name $names {
    if {$name ne ""} {
      switch $edge {
        west  { set location [list 0 $position] }
        east  { set location [list $die_x1 $position] }
        north { set location [list $position $die_y1] }
        south { set location [list $position 0] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      lappend bicm_pin_rows [list $edge [incr order] $name $layer {*}$location]
    }
    set position [expr {$position + $step * $pitch}]
  }
}

proc with_gaps {groups} {
  set names {}
  foreach group $groups {
    if {[llength $names]} {
      lappend names "" "" "" ""
    }
    lappend names {*}[bus_bits $group]
  }
  return $names
}

set ::bicm_pin_rows {}
set horizontal_pitch [expr {8 * 0.42}]
set vertical_pitch [expr {8 * 0.48}]
set middle_y [expr {$die_y1 / 2}]

# west edge, north to south, with the baseband port centred on the west
# mouth of the row channel
#
# The baseband logic lies on the straight line from these pins to the lanes
# in the channel. With the port below the channel's height, global placement
# put that logic south of the lower store row, and its nets crossed the strips.
set west [with_gaps {
  {axil_awaddr axil_awvalid axil_awready axil_wdata axil_wstrb axil_wvalid axil_wready
   axil_bresp axil_bvalid axil_bready axil_araddr axil_arvalid axil_arready
   axil_rdata axil_rresp axil_rvalid axil_rready}
  {cfg_phase}
  {core_clk core_rst_n}
  {bb_tdata bb_tkeep bb_tvalid bb_tlast bb_tready}
  {scan_clk test_mode scan_en scan_in scan_out}
}]
set bb_first [lsearch -exact $west {bb_tdata[0]}]
set bb_last [lsearch -exact $west bb_tready]
set west_start [expr {$middle_y + ($bb_first + $bb_last) * $horizontal_pitch / 2}]
place_edge west $west $west_start -1 $horizontal_pitch

# east edge, the sample clocks side by side at mid-height and the CELL reset below
place_edge east [with_gaps {{smp8_clk smp6_clk} {cell_rst_n}}] $middle_y -1 $horizontal_pitch

# framer A on the north edge and framer B on the south edge, each ending just
# west of its interleaver SRAM
foreach {edge prefix macro} {north fa *u_ti_a* south fb *u_ti_b*} {
  set names [bus_bits [list ${prefix}_clk ${prefix}_req ${prefix}_ack ${prefix}_i ${prefix}_q]]
  set end_x [expr {double([[macro_box $macro] xMin]) / $dbu - 30.0}]
  place_edge $edge $names [expr {$end_x - ([llength $names] - 1) * $vertical_pitch}] 1 $vertical_pitch
}

# every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact -index 2 $::bicm_pin_rows [$bterm getName]] < 0} {
    error "bicm pins: port [$bterm getName] has no planned edge"
  }
}

# pin order for the hand-off
set order_file [open $::env(RESULTS_DIR)/bicm_pin_order.txt w]
puts $order_file "# edge order port layer x_um y_um"
foreach row $::bicm_pin_rows {
  puts $order_file [format "%-5s %3d %-16s %-9s %9.2f %9.2f" {*}$row]
}
close $order_file
