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

# core trunk
#
# Buffers every 600 um carry core_clk from the west pin to the middle of its
# registers, where the tree builder starts. Its own trunk from the edge was
# twice as deep. The first buffer sits beside the upsized test mux, which
# could not drive 600 um within the clock slew limit.
set sink_x 0.0
set sink_y 0.0
set core_loads [bicm_loads $core_net]
foreach iterm $core_loads {
  lassign [[$iterm getInst] getLocation] x y
  set sink_x [expr {$sink_x + $x}]
  set sink_y [expr {$sink_y + $y}]
}
set sink_x [expr {$sink_x / [llength $core_loads] / $dbu}]
set sink_y [expr {$sink_y / [llength $core_loads] / $dbu}]
lassign [[bicm_inst u_clk_rst.u_core_mux.u_cell] getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]
[bicm_inst u_clk_rst.u_core_mux.u_cell] swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
set stages [expr {1 + max(1, int(ceil((abs($sink_x - $mux_x) + abs($sink_y - $mux_y)) / 600.0)))}]
set trunk_net [bicm_buffer core_trunk_1 sg13g2_buf_16 $core_net [expr {$mux_x + 20.0}] $mux_y]
for {set stage 2} {$stage <= $stages} {incr stage} {
  set x [expr {$mux_x + ($stage - 1) * ($sink_x - $mux_x) / ($stages - 1)}]
  set y [expr {$mux_y + ($stage - 1) * ($sink_y - $mux_y) / ($stages - 1)}]
  set trunk_net [bicm_buffer core_trunk_$stage sg13g2_buf_16 $trunk_net $x $y]
}
foreach iterm $core_loads {
  $iterm disconnect
  $iterm connect $trunk_net
}
set ::bicm_core_tree [$trunk_net getName]
puts "bicm cts: core trunk of $stages buffers to [format {%.0f %.0f} $sink_x $sink_y]"

# cell clock, north and south branches
#
# A branch buffer on each side of the cell test mux drives the wire to its
# half, so that the two halves start alike and differ only in their own
# sinks. The tree builder moves the driver of each net that it builds to the
# middle of that net's sinks, which is why every branch has a second buffer
# below it that the builder may move.
[bicm_inst u_clk_rst.u_cell_mux.u_cell] swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
set branch_x [expr {$east_x - 22.0}]
foreach {half side} {north 1 south -1} {
  set y [expr {$core_middle + $side * $row_height}]
  set branch_net [bicm_buffer cell_branch_$half sg13g2_buf_16 $cell_net $branch_x $y]
  set tree_net($half) [bicm_buffer cell_tree_$half sg13g2_buf_16 $branch_net $branch_x $y]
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

set north_count 0
set south_count 0
foreach iterm [bicm_loads $cell_net] {
  if {[[$iterm getInst] getName] in {cell_branch_north cell_branch_south}} continue
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  if {$y > $core_middle * $dbu} {
    $iterm connect $tree_net(north)
    incr north_count
  } else {
    $iterm connect $tree_net(south)
    incr south_count
  }
}
puts "bicm cts: cell clock branches, $north_count sinks north and $south_count south"

# tree builder
#
# CTS_ARGS replaces the flow's own flags, so the cluster size and buffer
# distance are repeated here. Only the listed nets get a tree: the trunks
# above them are built by this script, and each sample clock's mux drives its
# six nearby sinks directly.
set ::bicm_tree_nets [list $::bicm_core_tree [[bicm_output_net u_clk_rst.u_cfg_mux.u_cell] getName] \
  [$tree_net(north) getName] [$tree_net(south) getName]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8 -clk_nets $::bicm_tree_nets]
