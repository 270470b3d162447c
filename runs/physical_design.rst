Placement to GDS
================

The block was taken from synthesis to a routed GDS with the project's clock
tree, routing and finishing hooks (``make cts``, ``make gds``), at LANES = 120
and, from run 15 on, with the scan netlist. Every stage database is kept under
``build/flow``. Timing figures in this record come from the flow's sessions,
which load the slow and fast corners together (setup at slow, hold at both),
with placement or global-route parasitics unless a row says otherwise. Clock
figures come from ``make clock-figures`` (``scripts/clock_figures.tcl``),
which times one corner a session. Figures before routing use the placement
estimate and are marked as such.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 7
     - placement, no scan
     - +0.471
     - 0
     - -0.630 before repair
     - 0 at 0.3 on every layer
     - \-
     - \-
   * - 12
     - global route, no scan
     - +0.065 after the tree
     - 0
     - +0.030
     - 0 at 0.65, 0.5, 0.15
     - \-
     - 2,343,339 (50%)
   * - 15
     - placement, scan
     - -0.589
     - -37.4
     - -0.523 before repair
     - \-
     - \-
     - \-
   * - 17
     - global route, scan
     - -0.585 after the tree
     - -0.830
     - +0.030
     - not converged at 0.65, 0.5, 0.15
     - \-
     - 2,466,226 (50%)
   * - 21
     - detailed route, stopped after 10 iterations
     - +0.001 at global route
     - 0
     - +0.030
     - 0 at 0.45, 0.3, 0.15
     - 1,579
     - 2,440,364 (50%) after the tree
   * - 22
     - detailed route with Metal4 blocked over the SRAMs, stopped in iteration 14
     - as run 21
     - as run 21
     - as run 21
     - 0
     - 815
     - as run 21
   * - 23
     - global route, new RTL (reader copy of the code and modulation)
     - -0.383 after the tree
     - -0.426
     - +0.030
     - 7 at 0.45, 0.3, 0.15
     - \-
     - \-
   * - 24
     - GDS, detailed route capped at 6 iterations
     - -0.752 (FUNC8 and FUNC6, slow, extracted)
     - -2.876
     - -0.041 (fast, extracted)
     - 0 at 0.45, 0.2, 0.1
     - 869
     - 2,447,425 (50%)

Run 24 took 4 min 46 s in global placement, 3 min 56 s for the tree and
its repair, 3 min 54 s for global routing with repair and antenna repair,
and 19 min 45 s for detailed routing.

Clock tree
----------

The first tree (run 8) was the tree builder's own, started at the CORE test
mux on the west edge. Its CORE sinks sat 14 to 15 buffers deep and the mean
CORE arrival at the slow corner was 3.909 ns, against 2.7 ns for insertion.
With a first trunk of buf_16 cells every 450 um and the builder's buffers
200 um apart (run 10) it was 2.971 ns, and a path report showed where the
time went:

::

   0.625    0.634 ^ u_clk_rst.u_core_mux.u_cell/X (sg13g2_mux2_1)
   0.384    1.018 ^ core_trunk_1/X (sg13g2_buf_16)
   ...
   0.136    3.027 ^ clkbuf_leaf_182_core_trunk_3_out/X (sg13g2_buf_16)

The mux drove the trunk with a slow edge, and every 200 um of the builder's
branches added a buffer of 0.12 to 0.17 ns. The tree now starts
with a trunk of buf_16 cells every 600 um from the upsized test mux to the
middle of the CORE registers, with the first buffer beside the mux, and the
builder places its buffers 350 um apart. That brought the mean CORE arrival
to 2.317 ns (run 12) and, with the scan netlist, 2.365 ns (run 21).

In run 12 the CELL mean was 2.901 ns. The tree builder moves the driver of
every net that it is given to the middle of that net's sinks, so the north
and south branch buffers ended up 500 um from the cell mux, which then drove
two long wires with a 1.15 ns edge. Each branch now has a buffer beside the
mux and a second one below it that the builder may move. The CELL registers
that the placer had put beside ``cfg_regs`` (the NUC handshake and the CELL
reset synchronizers) are moved east before the tree is built. With these
changes the CELL mean fell to about 2.2 ns, the two halves were matched to
within one buf_2 stage, and FUNC8 and FUNC6 differ by at most 4 ps at any
sink.

The tree builder dropped two of three sinks that had been moved to the same
spot (run 20, found by the unreached-sink count of the clock figures), so the
moved registers are now set 12 um apart and the post-tree script stops on
any register that has lost its clock. Branch nets of 12 and 16 loads left by
the builder are split by cloning their driver, and wires over 700 um are
buffered again, which took the worst clock-pin slew at the typical corner
from 0.749 ns to 0.315 ns.

.. list-table:: Clock figures after the tree (placement estimate, slow corner unless stated)
   :header-rows: 1

   * - Figure
     - Limit
     - Run 12
     - Run 13 (no scan)
     - Run 21
   * - CORE insertion, latest sink
     - 2.7 ns
     - 2.668
     - 2.668
     - 2.781
   * - CFG insertion, latest sink
     - 2.7 ns
     - 2.841
     - 2.841
     - 2.760
   * - CELL insertion, latest sink
     - 2.7 ns
     - 3.702
     - 2.517
     - 2.542
   * - CORE and CFG skew
     - 0.6 ns
     - 0.619
     - 0.619
     - 0.547
   * - CELL skew
     - 0.6 ns
     - 0.738
     - 0.287
     - 0.227
   * - cell_clk, FUNC8 against FUNC6
     - 0.150 ns
     - \-
     - 0.002
     - 0.004
   * - baseband port registers
     - 2.1 to 2.7 ns
     - 2.281 (one register found)
     - 2.278 to 2.332
     - 2.260 to 2.279
   * - clock-pin slew, typical corner
     - 0.150 ns
     - \-
     - 0.749
     - 0.315
   * - clock net fanout
     - 8
     - 16
     - 12
     - 8

Routing
-------

With the scan netlist, global routing at the adjustments of 0.65 on Metal2,
0.5 on Metal3 and 0.15 above (run 17) still had 34 to 98 gcells over by one
after 20 of its 30 extra iterations, all in the row channel just east of the
gap between the first and second store strips:

::

   violation type: Horizontal congestion
   comment: capacity:19 usage:20 overflow:1
   bbox = (1123.2000, 900.0000) - (1130.4000, 907.2000) on Layer -

At 0.45, 0.3 and 0.15 it routed with no overflow (run 21), but after the
reader change the same spot overflowed again by 7 (run 23). Run 24 routed
with no overflow at 0.45, 0.2 and 0.1.

Detailed routing of run 21 stalled at 1,579 markers after ten iterations.
Of the 2,254 markers at iteration 5, 1,593 were on Metal4 and nearly all lay
over the lower store row, where nets from the south band cross the strips to
the row channel:

::

   violation type: Short
   srcs: net:VSS net:_41317_
   bbox = (1629.4950, 671.0150) - (1629.7050, 671.3050) on Layer Metal4

With Metal4 blocked over every SRAM (run 22) the count at iteration 10 was
867 instead of 1,579, but each iteration then took about 10 minutes and the
run was stopped at 815. The remaining markers are shorts to VSS and spacing
on TopMetal1 and Metal5 over the same strips. Run 24 therefore capped
detailed routing at 6 iterations (``DETAILED_ROUTE_END_ITERATION=6`` and
``SKIP_ANTENNA_REPAIR_POST_DRT=1``, now in ``flow/config.mk`` so that the
committed flow repeats the run, with antennas repaired at global route) to reach a GDS. It ended with 869 markers: 458
shorts, 379 metal spacing, 26 cut shorts, 4 cut spacing and 2 NS metal.

Final figures
-------------

Timing of ``6_final.odb`` with the flow's ``6_final.spef``, one corner a
session, each mode SDC read as sign-off reads it. The SPEF is the flow's
single extraction, read at both corners, and the layout still has the
router's markers, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - FUNC8
     - slow
     - -0.752
     - -2.876
     - +0.019
     - 0
   * - FUNC8
     - fast
     - +2.130
     - 0
     - -0.041
     - -0.097
   * - FUNC6
     - slow
     - -0.752
     - -2.876
     - +0.019
     - 0
   * - FUNC6
     - fast
     - +2.130
     - 0
     - -0.041
     - -0.097
   * - SHIFT
     - slow
     - -1.995
     - -3.870
     - -0.513
     - -12.140
   * - SHIFT
     - fast
     - -1.453
     - -2.871
     - -0.294
     - -12.072

The worst FUNC8 setup path ends at ``u_ldpc_ctrl.source[19]`` (slack
-0.752 ns), against -0.081 ns at global route. The worst hold paths at fast
are scan data pins (``u_ldpc_ctrl.source[123]/SCD``). In SHIFT the worst
setup endpoints are ``fa_clk`` and ``fb_clk``, whose falling edge is timed as
data against the 50% output budget, and the worst hold endpoints are the
FIFO pointer synchronizers between the CORE and CELL roots.

The clock figures of run 24 are in ``runs/clock_figures.txt``. Against the
placement estimate of the same tree (run 23) every figure at the slow and
fast corners passed and only the typical clock-pin slew failed (0.430 ns).
With the extracted parasitics these fail:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
   * - CORE insertion, slow, FUNC8 and FUNC6
     - 2.7 ns
     - 2.785
   * - CORE insertion, slow, SHIFT
     - 2.7 ns
     - 2.813
   * - CORE and CFG skew, slow
     - 0.6 ns
     - 0.843
   * - CORE and CFG skew, typical
     - 0.6 ns
     - 0.685
   * - baseband port registers, slow
     - 2.1 to 2.7 ns
     - 1.939 to 1.968
   * - clock-pin slew, typical
     - 0.150 ns
     - 0.406

CELL insertion is 2.329 ns at slow, CELL skew 0.202 ns, cell_clk differs by
at most 7 ps between FUNC8 and FUNC6 at any sink, and no clock net drives
more than 8 loads. The latest CORE sink is in ``u_row_shift``
(``g_level[5].bits_in[8]``) and the earliest in ``u_ldpc_ctrl.fifo_row``,
so the spread lies inside the CORE tree itself.

The script was seen to fail on a bad input. In a copy of the run 21 tree
with the leaf buffer ``clkbuf_leaf_100_core_trunk_3_out`` removed, the
FUNC8 session at the typical corner reported

::

   figure FUNC8 typ unreached_sinks 8 0 {7622 clock pins, first ...} FAIL

and exited with status 1.

Open items
----------

- Detailed routing leaves 869 markers over the store strips. The lower
  store row has too little vertical routing over it for the nets that cross
  it, so the next step is in the floorplan (wider strip gaps or fewer
  crossing nets) rather than in the router.
- FUNC8 and FUNC6 miss setup by 0.752 ns at slow and hold by 0.041 ns at
  fast on the extracted database. The ECO stage (``make eco``,
  ``flow/eco.tcl``) is written but was not run, because a timing ECO on a
  layout with open routing markers would not be judged fairly.
- The CORE tree's spread grows from 0.52 ns to 0.84 ns between the
  placement estimate and the extraction, which also moves the baseband
  registers out of their window. The clock-pin slew at the typical corner
  stays at about 0.4 ns on a few of the tree builder's own branch nets.
- SHIFT times the forwarded clocks and the CORE to CELL pointer
  synchronizers in a way that fails, which is for the SHIFT constraints to
  settle.
- Sign-off ran on this database afterwards, one group a run
  (build/signoff-timing, -layout, -logic, -function, -decks); its misses are
  in runs/signoff.rst and signoff/pending.
