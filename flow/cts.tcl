source $::env(BICM_ROOT)/flow/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set row_height 3.78

# rate mux beside the sample clock pins
#
# Each sample clock's mux, gate and flops are laid out as mirror images about
# the OR gate, so that FUNC8 and FUNC6 differ only ahead of the rate mux.
set east_x [expr {$core_x1 - 8.0}]
foreach {rate side} {8 1 6 -1} {
  set y [expr {$core_middle + $side * $row_height}]
  [bicm_inst u_clk_rst.u_smp${rate}_mux.u_cell] swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
  bicm_move u_clk_rst.u_smp${rate}_mux.u_cell $east_x $y
  bicm_move u_clk_rst.u_gate${rate}.u_cell [expr {$east_x - 10.0}] $y
  set flops {}
  foreach iterm [bicm_loads [bicm_output_net u_clk_rst.u_smp${rate}_mux.u_cell]] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend flops [[$iterm getInst] getName]
    }
  }
  set column 0
  foreach name [lsort $flops] {
    set x [expr {$east_x - 26.0 - 14.0 * ($column % 3)}]
    set y [expr {$core_middle + $side * $row_height * (1 + $column / 3)}]
    bicm_move $name $x $y
    incr column
  }
}
bicm_move u_clk_rst.u_cell_or.u_cell [expr {$east_x - 16.0}] $core_middle
bicm_move u_clk_rst.u_cell_mux.u_cell [expr {$east_x - 22.0}] $core_middle

# sinks hung on the trees afterwards
#
# The tree builder would give the SRAMs a macro tree of their own and bury the
# CFG divider in a CORE leaf. Their clock pins are taken off here and put back
# after the tree, the SRAMs on a register leaf and the divider on the CORE
# root ahead of its delay. The framer clock port buffers wait likewise, to be
# hung where they match the framer registers.
set core_net [bicm_output_net u_clk_rst.u_core_mux.u_cell]
set cell_net [bicm_output_net u_clk_rst.u_cell_mux.u_cell]
set ::bicm_detached {}
foreach net [list $core_net $cell_net] {
  foreach iterm [bicm_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set port_buffer [expr {[string match sg13g2_buf_* [$master getName]] && [llength [[bicm_output_net [$inst getName]] getBTerms]]}]
    if {[$master isBlock] || [string match *cfg_divider* [$inst getName]] || $port_buffer} {
      lappend ::bicm_detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      puts "bicm cts: [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
      $iterm disconnect
    }
  }
}

# store rows and band lines
#
# Rows and halos are read from the placed store, in um. A buffer beside a row
# goes in the last cell row outside its halo. Sinks are sorted into bands by
# the rows' outer edges, west of the store too, so that no band's tree wraps
# round the west end of a row.
source $::env(BICM_ROOT)/flow/clock_crossings.tcl
set halo 20.0
set core_y0 [expr {double([$core yMin]) / $dbu}]
set strips {}
foreach inst [$block getInsts] {
  if {[string match {u_store*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend strips [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set lower_bottom [tcl::mathfunc::min {*}[lmap strip $strips {lindex $strip 1}]]
set upper_top [tcl::mathfunc::max {*}[lmap strip $strips {lindex $strip 3}]]
set lower_top [tcl::mathfunc::min {*}[lmap strip $strips {lindex $strip 3}]]
set upper_bottom [tcl::mathfunc::max {*}[lmap strip $strips {lindex $strip 1}]]
set first_ends [lsort -real -unique [lmap strip $strips {lindex $strip 2}]]
set second_starts [lsort -real -unique [lmap strip $strips {lindex $strip 0}]]
set gap_x [expr {([lindex $first_ends 0] + [lindex $second_starts 1]) / 2.0}]
set below_upper [expr {$core_y0 + (floor(($upper_bottom - $halo - $core_y0) / $row_height) - 1) * $row_height}]
set above_upper [expr {$core_y0 + ceil(($upper_top + $halo - $core_y0) / $row_height) * $row_height}]
set below_lower [expr {$core_y0 + (floor(($lower_bottom - $halo - $core_y0) / $row_height) - 1) * $row_height}]
set above_lower [expr {$core_y0 + ceil(($lower_top + $halo - $core_y0) / $row_height) * $row_height}]
set store_west [tcl::mathfunc::min {*}[lmap strip $strips {lindex $strip 0}]]
set ::bicm_band_lines [list $lower_bottom $upper_top $store_west]

# The rows along the south side of the lower store row are blocked for the
# placer (flow/place_plan.tcl), so the south entry buffers go below that band.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] / double($dbu) > $below_lower && [$box yMin] / double($dbu) <= $below_lower + $row_height} {
    set below_lower [expr {$core_y0 + (floor(([$box yMin] / double($dbu) - $core_y0) / $row_height) - 1) * $row_height}]
  }
}
puts [format "bicm cts: store rows %.2f to %.2f and %.2f to %.2f, first gap at x %.2f" \
  $lower_bottom $lower_top $upper_bottom $upper_top $gap_x]

proc bicm_band {x y} {
  lassign $::bicm_band_lines south_line north_line west_line
  if {$y > $north_line} {
    return north
  } elseif {$y < $south_line} {
    return south
  } elseif {$x < $west_line} {
    return west
  }
  return channel
}

# CELL registers stray west
#
# The NUC handshake registers and the CELL reset synchronizers are CELL
# registers, but the placer pulls them west beside cfg_regs and the reset
# pins, 2 mm from the rest of the CELL domain, and the tree would then span
# the die. A CELL register more than 1 mm west of its domain's mean is moved
# east to that mean. Their inputs are crossings bounded by set_max_delay,
# which leaves ample room for the move. The moved registers are set 12 um
# apart, because the tree builder dropped one of two sinks that it found at
# the same location.
set sink_x 0.0
set cell_loads [bicm_loads $cell_net]
foreach iterm $cell_loads {
  set sink_x [expr {$sink_x + [lindex [[$iterm getInst] getLocation] 0]}]
}
set sink_x [expr {$sink_x / [llength $cell_loads] / $dbu}]
set ::bicm_moved {}
foreach iterm $cell_loads {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isSequential] && $x / double($dbu) < $sink_x - 1000.0} {
    set x [expr {$sink_x + 12.0 * [llength $::bicm_moved]}]
    set y [expr {$y / double($dbu)}]
    bicm_move [$inst getName] $x $y
    lappend ::bicm_moved [$inst getName]
    puts "bicm cts: [$inst getName] moved to [format {%.0f %.0f} $x $y]"
  }
}

# CFG test mux beside its divider
#
# The placer puts the divider beside the CORE root and the CFG test mux beside
# the CFG registers, about 480 um apart, so that the divider drove the CFG
# clock over the whole distance. The mux moves beside the divider as a mux2_2.
set divider [bicm_inst [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_clk_rst.cfg_divider*] 0]]
lassign [$divider getLocation] divider_x divider_y
set cfg_x [expr {($divider_x + [[$divider getMaster] getWidth]) / double($dbu) + 2.0}]
set cfg_y [expr {$divider_y / double($dbu)}]
[bicm_inst u_clk_rst.u_cfg_mux.u_cell] swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
bicm_move u_clk_rst.u_cfg_mux.u_cell $cfg_x $cfg_y

# The moves above are legalized before the sinks are sorted, because a moved
# register could land on a row and be set down on either side of it.
detailed_placement

# core trunk
#
# Buffers every 600 um or less carry core_clk from the west pin along the
# row channel to the first strip gap, where the three band trunks split off.
# The first buffer sits beside the upsized test mux, which could not drive
# 600 um within the clock slew limit.
set core_loads [bicm_loads $core_net]
lassign [[bicm_inst u_clk_rst.u_core_mux.u_cell] getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]
[bicm_inst u_clk_rst.u_core_mux.u_cell] swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
set split_x [expr {$gap_x - 6.0}]
set split_y [expr {($above_lower + $below_upper) / 2.0}]
set stages [expr {1 + max(1, int(ceil((abs($split_x - $mux_x) + abs($split_y - $mux_y)) / 600.0)))}]
set trunk_net [bicm_buffer core_trunk_1 sg13g2_buf_16 $core_net [expr {$mux_x + 20.0}] $mux_y]
for {set stage 2} {$stage <= $stages} {incr stage} {
  set x [expr {$mux_x + ($stage - 1) * ($split_x - $mux_x) / ($stages - 1)}]
  set y [expr {$mux_y + ($stage - 1) * ($split_y - $mux_y) / ($stages - 1)}]
  set trunk_net [bicm_buffer core_trunk_$stage sg13g2_buf_16 $trunk_net $x $y]
}
puts "bicm cts: core trunk of $stages buffers to [format {%.0f %.0f} $split_x $split_y]"

# band trunks
#
# Each band has a crossing buffer beside the split, an entry buffer and a
# root buffer that the tree builder moves to the middle of the band's sinks.
# The north and south crossing buffers stand at the halo edges in line
# through the gap, so that their nets cross the rows straight where no SRAM
# blocks a layer. The channel's pair stands as far apart along the channel,
# so that all three bands are built alike.
#
# The crossing and entry buffers are set on the site grid and fixed, the
# entry buffer shifted so that its input lies in line with the crossing
# buffer's output. Left to the legalizer, they came to stand a few um apart
# across a router cell's edge, and the global route took a jog that made a
# crossing 12% longer than its pins' distance (run 39).
proc bicm_pin_offset {master_name pin_name} {
  set master [[ord::get_db] findMaster $master_name]
  set sum 0
  set count 0
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set sum [expr {$sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A fixed cell takes the orientation of its row, since the legalizer, which
# flips cells in alternate rows, leaves it alone. In R0 on a flipped row its
# supply pins lay on the wrong rails (run 42: VDD of all four crossing
# buffers unconnected in the final report).
proc bicm_fix {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set orient ""
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($y * $dbu)} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    error "bicm cts: no row at y $y for $name"
  }
  set inst [bicm_inst $name]
  set x [expr {round(($x0 + round(($x - $x0) / 0.48) * 0.48) * $dbu)}]
  set y [expr {round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc bicm_band_trunks {prefix driver_net places cross_master} {
  set trees {}
  set shift [expr {[bicm_pin_offset $cross_master X] - [bicm_pin_offset sg13g2_buf_16 A]}]
  dict for {band place} $places {
    lassign $place cross_x cross_y entry_x entry_y
    set cross_net [bicm_buffer ${prefix}_cross_$band $cross_master $driver_net $cross_x $cross_y]
    set entry_net [bicm_buffer ${prefix}_entry_$band sg13g2_buf_16 $cross_net $entry_x $entry_y]
    dict set trees $band [bicm_buffer ${prefix}_tree_$band sg13g2_buf_16 $entry_net $entry_x $entry_y]
    if {$cross_x == $entry_x} {
      bicm_fix ${prefix}_cross_$band $cross_x $cross_y
      lassign [[bicm_inst ${prefix}_cross_$band] getLocation] fixed_x
      bicm_fix ${prefix}_entry_$band [expr {$fixed_x / double([[ord::get_db_block] getDbUnitsPerMicron]) + $shift}] $entry_y
    }
  }
  return $trees
}

proc bicm_sort_sinks {loads trees label} {
  set counts {}
  foreach iterm $loads {
    set band [bicm_band {*}[bicm_pin_point $iterm]]
    if {![dict exists $trees $band]} {
      set band channel
    }
    $iterm disconnect
    $iterm connect [dict get $trees $band]
    dict incr counts $band
  }
  puts "bicm cts: $label sinks by band, $counts"
}

set crossing_length [expr {$above_upper - $below_upper}]
set core_trees [bicm_band_trunks core $trunk_net [dict create \
  north [list $split_x $below_upper $split_x $above_upper] \
  south [list $split_x $above_lower $split_x $below_lower] \
  channel [list $split_x $split_y [expr {$split_x + $crossing_length}] $split_y] \
  west [list $split_x $split_y [expr {$split_x - $crossing_length}] $split_y]] sg13g2_buf_16]
bicm_sort_sinks $core_loads $core_trees CORE

# cell clock
#
# The CELL test mux lies in the row channel at the east edge, and the store
# reaches to 20 um from the core's edge. The north and south crossing buffers
# stand at the halo edges in the channel's east corner and drive their nets
# straight along the corridor between the last strips and the die's edge.
# The channel's pair runs west along the channel. A buffer beside the test
# mux drives the three crossing buffers, because the mux alone gave 0.195 ns
# of slew at the typical corner at the farthest of them (run 39), and 0.141 ns
# with buf_8 crossing buffers (run 40).
[bicm_inst u_clk_rst.u_cell_mux.u_cell] swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
set cell_loads [bicm_loads $cell_net]
lassign [[bicm_inst u_clk_rst.u_cell_mux.u_cell] getLocation] mux_x mux_y
set cell_root [bicm_buffer cell_root sg13g2_buf_16 $cell_net [expr {$mux_x / double($dbu) + 6.0}] [expr {$mux_y / double($dbu)}]]
set corridor_x [expr {$core_x1 - 12.48}]
set cell_trees [bicm_band_trunks cell $cell_root [dict create \
  north [list $corridor_x $below_upper $corridor_x $above_upper] \
  south [list $corridor_x $above_lower $corridor_x $below_lower] \
  channel [list [expr {$corridor_x - 24.0}] $split_y [expr {$corridor_x - 24.0 - $crossing_length}] $split_y]] sg13g2_buf_8]
bicm_sort_sinks $cell_loads $cell_trees CELL

# CFG tree
#
# A branch buffer beside the mux drives the tree builder's root, which goes to
# the middle of the CFG registers. Every CFG register lies west of the store.
set cfg_net [bicm_output_net u_clk_rst.u_cfg_mux.u_cell]
set cfg_loads [bicm_loads $cfg_net]
set cfg_branch [bicm_buffer cfg_branch sg13g2_buf_16 $cfg_net [expr {$cfg_x + 6.0}] $cfg_y]
set cfg_tree [bicm_buffer cfg_tree sg13g2_buf_16 $cfg_branch [expr {$cfg_x + 6.0}] $cfg_y]
foreach iterm $cfg_loads {
  $iterm disconnect
  $iterm connect $cfg_tree
}

# tree builder
#
# CTS_ARGS replaces the flow's own flags, so the cluster size and buffer
# distance are repeated here. Only the listed nets get a tree: the trunks
# above them are built by this script, and each sample clock's mux drives its
# six nearby sinks directly.
set ::bicm_trees [dict create core $core_trees cell $cell_trees cfg [dict create channel $cfg_tree]]
set ::bicm_tree_nets {}
dict for {clock trees} $::bicm_trees {
  dict for {band net} $trees {
    lappend ::bicm_tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8 -clk_nets $::bicm_tree_nets]
