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
   * - 25 to 29
     - detailed placement, datapath placement trials
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 27
     - detailed route, stopped in iteration 14
     - +0.053 at global route
     - 0
     - +0.060
     - 0 at 0.45, 0.2, 0.1
     - 185
     - \-
   * - 30
     - detailed route, run 27's tree with TopMetal1 tracks at 3.28 um
     - \-
     - \-
     - \-
     - 0 at 0.45, 0.2, 0.1
     - 0
     - \-
   * - 31
     - GDS, committed flow
     - -4.737 (FUNC8, slow, extracted)
     - -65.4
     - +0.019 (extracted)
     - 0 at 0.45, 0.2, 0.1
     - 0
     - 2,445,709 (50%) after the tree
   * - 32
     - GDS, ECO on run 31 and routed again
     - -3.160 (FUNC8, slow, sign-off)
     - -1,132
     - +0.049 (FUNC8, fast); -0.148 in SHIFT
     - 0 at 0.45, 0.2, 0.1
     - 0 (router)
     - 2,482,837 (51%)
   * - 33
     - GDS, ECO with bounded leaf moves on run 31
     - -2.072 (FUNC8, slow, sign-off)
     - -292.1
     - met; recovery -0.310
     - 0 at 0.45, 0.2, 0.1
     - 0 (router)
     - \-
   * - 34
     - GDS, closure flow (RTL split, fitted RC, clock trunks on Metal4 and above), then the first incremental ECO
     - -0.139 before the ECO, -0.672 after it (FUNC8, slow, sign-off)
     - -0.14 before, -10.4 after
     - -0.054 (fast) before, met after
     - 0 at 0.45, 0.2, 0.1
     - 0 (router)
     - 2,480,057 (51%) after the tree
   * - 35
     - global route of the committed flow from a clean checkout
     - \-
     - \-
     - \-
     - 1 on Metal5
     - \-
     - same tree as run 34
   * - 36
     - GDS and ECO, ``make signoff`` from a clean checkout (the release)
     - +0.100 (FUNC8 and FUNC6, slow, sign-off)
     - 0
     - +0.059 (fast)
     - 0 at 0.45, 0.2, 0.1
     - 0 (router), 0 antenna nets
     - 2,480,057 (51%) after the tree
   * - 37
     - GDS and ECO, ``make signoff`` in a clean clone with the design rules and tree fixes (release 1.1)
     - +0.211 (FUNC8 and FUNC6, slow, sign-off)
     - 0
     - +0.027 (fast)
     - 0 at 0.45, 0.2, 0.1
     - 0 (router), 0 antenna nets
     - 2,474,915 (51%) after the tree
   * - 38 to 42
     - tree and global route on run 37's placement, band trees (below), run 42 to the ECO
     - +0.208 to +0.474 (FUNC8, slow, global route)
     - 0
     - +0.054 to +0.058 (fast)
     - 0
     - \-
     - \-

   * - 48
     - GDS and ECO, one ``make signoff`` in a clean clone with the band trees; SIGNOFF FAIL on one capacitance pin
     - +0.169 (FUNC8 and FUNC6, slow, sign-off)
     - 0
     - +0.061 (fast)
     - 0
     - 0 (router), 0 antenna nets
     - 2,465,704 (50%) after the tree
   * - 49
     - as run 48, with registers upsized and two hold rounds in the ECO; one ``make signoff`` in a clean clone, SIGNOFF PASS (release 1.2)
     - +0.172 (FUNC8 and FUNC6, slow, sign-off)
     - 0
     - +0.061 (fast)
     - 0
     - 0 (router), 0 antenna nets
     - 2,465,704 (50%) after the tree
   * - 50
     - release 1.2 rebuilt with release 1.3's ECO; stopped at global placement, because a sign-off of the same scripts on a copy of run 49's database failed capacitance on a start register whose scan output the chain balance had moved 1.2 mm
     - -
     - -
     - -
     - -
     - -
     - -
   * - 51
     - as run 50, with loads joined to start nets buffered beside their driver; stopped in detailed routing, because a sign-off of the same scripts on a copy of run 49's database failed slew on one SRAM input that the ECO's wires pushed over its limit
     - -
     - -
     - -
     - -
     - -
     - -
   * - 52
     - as run 51, with the ECO's fix stage after its route; one ``make signoff`` in a clean clone, SIGNOFF PASS for the ECO configuration (release 1.3) and for release 1.2's configuration on its base; ``--release`` of the ECO configuration on the same build passes (31 checks)
     - +0.154 (FUNC8 and FUNC6, slow, sign-off)
     - 0
     - +0.051 (fast)
     - 0
     - 0 (router), 0 antenna nets
     - 2,488,747 (50.8%, cells and SRAMs) after the ECO
   * - 53
     - run 52's recipe from a clean clone of a later commit with the same inputs; ``make signoff``, ``--release`` and release 1.2's configuration on its base all pass, with every figure equal to run 52's
     - +0.154 (FUNC8 and FUNC6, slow, sign-off)
     - 0
     - +0.051 (fast)
     - 0
     - 0 (router), 0 antenna nets
     - 2,488,747 (50.8%, cells and SRAMs) after the ECO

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

Open items of run 24
--------------------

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

Placement along the data flow (runs 25 to 29)
---------------------------------------------

Run 24's markers lay over the lower store row, between x = 800 and 1,600
um. Of the 135 nets named in them, nearly all joined cells just south of
the row (y = 500 to 590 um) to cells in the channel:

::

   _41427_ 2: _85758_/B1@883,842 _85757_/X@887,589
   net30454 2: u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[115]$_DFF_PN0_/D@1620,574 place30456/X@1584,839

The channel itself was only 25 to 50% full. Global placement had put the
group formatter, the source register and the row shifter south of the lower
row, on the straight line from the baseband pins (then below the channel's
height) to the lanes, because it does not see that the strips block wires.
Each idea was judged at detailed placement by the nets with cells on both
sides of a store row (``make strip-crossings``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change from run 24
     - Lower row
     - Upper row
     - Kept
   * - 24
     - \-
     - 628
     - 278
     - \-
   * - 25
     - rows blocked 120 um deep along the outer side of both store rows
     - 615
     - 438
     - no
   * - 26
     - baseband port centred on the channel
     - 685
     - 286
     - no
   * - 27
     - baseband port centred and rows blocked south of the lower row only
     - 423
     - 289
     - yes
   * - 28
     - run 27 with the formatter, BCH, source and row shifter registers held
       in the west band and the channel mouth during global placement
     - 844
     - 763
     - no
   * - 29
     - run 27 with the row shifter registers held in the channel beside the
       lanes
     - 408
     - 490
     - no

In run 25 the blocked bands only pushed the datapath further out, and in
run 28 the held registers displaced the lanes and a reader out of the
channel. Run 27 put the group formatter and the source register in the west
band and the channel mouth, with most of the row shifter still south of the
lower row, and it was routed next (run 27 below). Runs 28 and 29 used
placement hooks that were not kept.

TopMetal1 tracks (run 30)
-------------------------

In run 27 detailed routing fell from 26,145 markers to 232 in 13
iterations, at four to six minutes each, and all that remained lay over the
middle strip of the upper store row (x = 1,200 to 1,600 um), most of them
Metal5 and Metal4 shorts and TopMetal1 spacing:

::

   124 Short Metal5, 86 Metal Spacing TopMetal1, 70 Short Metal4, 36 Short TopMetal1

The kit's DRC deck on run 24's GDS found the same kind (326 of TM1.b, 34 of
M5.b, 22 of TV1.a) and nothing in the front end or the wells. The technology
LEF gives TopMetal1 a pitch of 2.28 um with a width and a spacing of 1.64 um,
so neighbouring tracks cannot both carry wires, while global routing counted
every track. ``flow/tracks.tcl`` now sets the TopMetal1 tracks 3.28 um apart.
Run 30 is run 27's tree routed again with those tracks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 30
   * - TopMetal1 use at global route
     - 8.05% (14,129 of 175,514)
     - 0.87% (854 of 98,552)
   * - markers after iteration 3
     - 636
     - 131
   * - markers at the end of detailed routing
     - 232 after iteration 13, stopped
     - 0 after iteration 7
   * - after one round of antenna repair
     - \-
     - 0 markers, 8 antenna nets

The committed flow (run 31)
---------------------------

Run 31 is the committed flow from the floorplan on, with the TopMetal1
tracks set in ``flow/tracks.tcl``. Global placement's routability passes run
the global router, so the new TopMetal1 capacity changed the placement as
well: 100 nets cross the lower store row and 261 the upper one (run 27: 423
and 289), the row shifter lies in the channel (y = 839 to 926 um), and the
source register and group formatter in the west band and the channel mouth.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run 31
   * - tree (placement estimate)
     - WNS, hold
     - -0.288 ns, +0.061 ns
   * - SHIFT hold repair
     - endpoints, worst before, after
     - 180, -0.516 ns, +0.049 ns
   * - global route
     - overflow, WNS and hold after repair
     - 0, +0.052 ns, +0.060 ns
   * - detailed route (22 min 14 s)
     - markers by iteration
     - 28,850, 9,629, 386, 17, 2, 2, 0
   * - antenna repair
     - diodes, nets left
     - 120, 2
   * - extracted, FUNC8 slow
     - WNS, TNS
     - -4.737 ns, -65.4 ns
   * - extracted, CORE and CFG sinks
     - earliest to latest
     - 1.967 to 3.159 ns

The global-route estimate missed the routed layout by 4.8 ns. The worst path
runs from ``u_ldpc_ctrl.phase[1]`` to ``u_ldpc_ctrl.word_data[35]`` through
two weak drivers on long routed nets:

::

     3    0.328    2.070    1.475    5.712 ^ place33494/X (sg13g2_buf_1)
     3    0.392    7.565    5.654   13.570 ^ _82136_/Y (sg13g2_a221oi_1)

With TopMetal1 almost unused (0.50% at global route), long nets and the
CORE trunk run on Metal2 to Metal5, and the trunk buffer ``core_trunk_3``
now lands at 1.444 ns against about 1.0 ns in run 24, which moves the whole
CORE tree later.

ECO trial on run 30
-------------------

The first ECO (``flow/eco.tcl``) kept the routing and let the detailed
router route only the nets whose pins had changed or whose cells had moved,
as in an incremental ECO. On run 30 it stopped twice on wires that it read
back from the database as non-orthogonal, first at SRAM pins and then at
ports,

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2540.64, 807.35) end=(2541.12, 832.44), layer Metal2 on net net10140
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 1106.7) end=(1.44, 1107.12), layer Metal3 on net axil_rdata[14]

and with those nets cleared as well it began at 718,823 markers (372,939
Metal3 shorts) and was still at 708,280 after two iterations, so it was
stopped. The ECO now clears all signal wiring after its repairs, and the
flow's own route, finishing and GDS stages run on its database as the
``eco`` variant. Full detailed routing of this design converges in about 20
minutes (runs 30 and 31).

On run 24's database the clock steps of the ECO took the CORE and CFG sinks
from 1.806 to 2.649 ns to 2.231 to 2.491 ns (14 late leaves moved up, 1,893
buffers ahead of early leaves, 96 leaves given their own input back).

ECO on run 31 (run 32)
----------------------

``make eco`` ran on run 31's routed database with its extracted
parasitics, and the flow's route, finishing and GDS stages then ran again on
the result (``build/flow/results/ihp-sg13g2/bicm/eco``). Run 32 used
``flow/eco.tcl`` as of commit "ECO routes the changed database again with
the flow's route stages", before its leaf moves were bounded by distance.
The ECO log reads:

::

   bicm eco: CORE and CFG sinks before from 1.967 to 3.159 ns
   bicm eco: 463 moves of late leaves up one level
   bicm eco: window from 2.481 ns
   bicm eco: pass 1, 312 buffers ahead of 228 leaves
   bicm eco: CORE and CFG sinks after from 2.419 to 3.031 ns
   bicm eco: after repair, on the old routing
   worst slack max -1.605

Detailed routing of the changed database went from 29,910 markers to 0 in
eight iterations. Sign-off then timed it as follows (``runs/signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31 (flow extraction)
     - Run 32 (sign-off)
   * - setup, FUNC8 slow
     - -4.737 ns
     - -3.160 ns, 1,012 endpoints
   * - setup, FUNC6 slow
     - \-
     - -2.679 ns, 180 endpoints
   * - hold, FUNC8 fast
     - +0.019 ns
     - +0.049 ns
   * - hold, SHIFT fast
     - \-
     - -0.148 ns, 5 endpoints
   * - CORE insertion, slow (late)
     - \-
     - 2.972 ns
   * - CFG insertion, slow (late)
     - \-
     - 3.485 ns
   * - CORE and CFG skew, slow
     - 1.192 ns
     - 1.312 ns
   * - clock-pin slew, typical
     - \-
     - 1.005 ns

The setup misses are long nets on weak drivers. For four of them the wire
capacitance in the flow's global-route estimate and in the extraction of run
31 compare as follows:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Global-route estimate (pF)
     - Extracted (pF)
   * - ``_38805_`` (``_82136_/Y``)
     - 0.227
     - 0.387
   * - ``net33492`` (``place33494/X``)
     - 0.163
     - 0.319
   * - ``core_trunk_2_out``
     - 0.045
     - 0.095
   * - ``net38448`` (``wire38454/X``, CORE trunk)
     - 0.228
     - 0.452

The extraction reads 1.7 to 2.1 times the estimate, so every repair before
routing, and the tree, worked against loads about half the real ones. The
ECO repaired against the extraction, but the database was routed again
after it, and its own moves made things worse in places. Moving a late leaf
up one level has no bound on the distance to the new driver, and it left
leaves such as ``clkbuf_leaf_780_core_trunk_3_out`` (y = 268 um) on a
driver at y = 1,391 um, which is the 1.005 ns clock-pin slew and part of the
CORE spread. The CFG tree came in at 3.485 ns after the second route.

ECO with bounded leaf moves (run 33)
------------------------------------

After run 32's sign-off the ECO's leaf moves were limited to a new driver
within 300 um, and a restore loop that had overwritten the output folder
was fixed. Run 33 is that ECO on run 31, routed again (0 markers after the
second pass, five antenna nets). Sign-off's timing, layout, logic,
function and project groups and LVS were then run on it, and the clock
figures script. Function (bench, coverage, gate simulation, mutants, goals),
size, structure, equivalence, the comparison with the RTL, crossings,
routing and LVS (12 of 12) pass. DRC had not finished when this record was
written:

::

   bicm eco: 347 moves of late leaves up one level
   bicm eco: pass 1, 818 buffers ahead of 479 leaves
   bicm eco: CORE and CFG sinks after from 2.538 to 3.159 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32
     - Run 33
   * - setup, FUNC8 slow
     - -3.160 ns, 1,012 endpoints
     - -2.072 ns, 614 endpoints
   * - setup, FUNC6 slow
     - -2.679 ns
     - -1.638 ns
   * - recovery, FUNC8 slow
     - met
     - -0.310 ns, 7 endpoints (CORE reset into ``u_group_fmt.buffer``)
   * - hold, SHIFT
     - -0.148 ns at fast
     - met
   * - CORE insertion, slow (late)
     - 2.972 ns
     - 2.995 ns
   * - CFG insertion, slow (late)
     - 3.485 ns
     - 3.365 ns
   * - CORE and CFG skew, slow
     - 1.312 ns
     - 1.039 ns
   * - baseband port registers, slow
     - 2.087 to 2.098 ns
     - 2.253 to 2.266 ns
   * - clock-pin slew, typical
     - 1.005 ns
     - 0.508 ns
   * - antenna nets
     - 1
     - 5 (worst ratio 386)

The bound took away the cross-die leaf wires, and the window now starts
from the latest sink less 0.55 ns (2.609 ns), so the CORE insertion limit
stays missed until the tree itself is faster.

Closure flow (run 34)
---------------------

Run 34 is the first run of the closure changes, from synthesis on:

- RTL: one datapath release register for each channel, and the LDPC lane
  controls and their frame phase copied for each group of 30 lanes
  (``doc/units.rst``). Sign-off of run 33 had traced 544 of its 614 setup
  misses to ``u_clk_rst.dp_release`` and 46 to ``u_ldpc_ctrl.op_prefix``.
- The NUC request is cleared in every state during a CELL reset.
- Wire RC fitted to the extraction (``runs/rc_calibration.rst``) and read by
  every stage.
- Clock nets between buffers on Metal4 to TopMetal1.
- The outline set as numbers, scan port buffers added in the stitch.

The utilization at the floorplan is 47.54%. At global route the flow's own
repair ended at +0.013 ns of setup and +0.022 ns of hold with no overflow:

::

   Total          3397934        703161           20.69%             0 /  0 /  0
   final |  0 |  48 |  14 |  0 |  9 |  +0.0% |  0.013 |  -45.5 |  0.0 |  0 | u_bch_enc.remainder[23]

Sign-off's timing group on the routed database before any ECO read:

.. code-block:: text

   fail setup/FUNC8/slow_1p08V_125C: -0.13871 ns (at least 0),
     u_ldpc_ctrl.op_shift[5]$_DFFE_PN0P_/Q to u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[91]$_DFF_PN0_/D;
     1 of 16428 endpoints miss
   fail hold/FUNC8/fast_1p32V_m40C: -0.053573 ns (at least 0),
     u_ldpc_ctrl.g_lane[66].u_lane.value$_SDFFE_PN0P_/Q to u_store[4].u_ram.u_sram/A_DIN[50];
     8 of 16384 endpoints miss
   fail slew/FUNC8/typ_1p20V_25C: 292.2 ps (at most 150), u_group_fmt.buffer[324]$_DFFE_PN0P_/CLK; 3 of 7655 pins over

The clock figures script, with the flow's own extraction, read CORE insertion
2.652 ns, CFG 2.574 ns, CORE and CFG skew 0.440 ns and the baseband registers
at 2.221 to 2.268 ns at slow in FUNC8, all inside their limits. It failed
CORE insertion in SHIFT (2.721 ns) and clock-pin slew at typical (0.382 ns at
the CFG test mux input, 17 more pins over 150 ps on three tree nets).

Two non-default rules for the trunk nets were tried on the same tree at
global route. Wider (0.4 um) and double-spaced on Metal4 and Metal5 on all
332 trunk nets, global routing stalled and began to drop the rule net by
net. On the 64 nets that span more than 300 um it ended with 6 overflows on
Metal3 and Metal5. The trunk nets keep a rule at the default width and
spacing: with it this tree routed with no overflow, and without it (run 35)
the same tree kept one overflow on Metal5.

The first incremental ECO on run 34 repaired with ``repair_design`` on the
extracted database. Its new nets had no extracted wire, which the repair took
as free, and a new ``sg13g2_buf_1`` drove 1 mm into an SRAM data pin (2.1 ns
of slew). Sign-off then read -0.672 ns of setup (39 endpoints) and 56 slew
pins over, although hold passed everywhere. The ECO was changed to upsize
drivers for slew and capacitance and to repair setup by sizing only, with
hold buffers as the only new cells, and to extract as sign-off does (its
nominal extraction had read run 33 about 1.1 ns better than sign-off). On
run 34's database that ECO reaches +0.103 ns of setup before its route.

Its other trims on run 34:

::

   bicm eco: CFG mux moved 477 um to the divider, buffer at 127 1176
   bicm eco: pass 1, 49 buffers ahead of 49 leaves
   bicm eco: pass 1, 14 drivers upsized for slew or capacitance
   bicm eco: 271 nets to route again

A split of the tree nets whose loads see slow edges was tried as well. The
two such nets (``clknet_7_48``, 0.35 ns at slow, and ``net38503``) feed the
latest CORE sinks (2.57 to 2.59 ns), so a buffer in their far half would have
moved the latest sink later, and the split was dropped. Those edges need a
tree whose leaf-level nets span less.

The release run (run 36)
------------------------

Run 35 was ``make signoff`` from a clean checkout of the flow as then
committed, without the trunk rule. Its database after the tree was identical
to run 34's (the same checksum), and global routing ended with one overflow
on Metal5, so the run stopped there. With the rule back, run 36 repeated run
34's global and detailed routes exactly (703,161 of 3,397,934 global-route
resources used, no overflow) and then ran the ECO of the committed flow:

::

   bicm eco: FUNC8 before, setup slow -0.139 ns
   bicm eco: CFG mux moved 477 um to the divider, buffer at 127 1176
   bicm eco: pass 1, 49 buffers ahead of 49 leaves
   bicm eco: pass 1, 14 drivers upsized for slew or capacitance
   bicm eco: FUNC8 on the old routing, setup slow 0.103 ns
   bicm eco: 271 nets to route again
   bicm eco: SHIFT after hold repair, on the old routing, hold fast 0.061 ns

The incremental detailed route reached 0 markers in five iterations, and
three rounds of antenna repair (15, 14 and 1 diodes) left no antenna net.
Sign-off of run 36 is in ``runs/signoff.rst``. Its worst slacks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - FUNC8, FUNC6
     - +0.100
     - +1.698
     - +2.148
     - +0.184
     - +0.122
     - +0.059
   * - SHIFT
     - +8.613
     - +12.610
     - +14.914
     - +0.184
     - +0.122
     - +0.059

Release 1.1 run (run 37)
------------------------

Run 37 was built by ``make signoff`` in a clean clone of the repository,
with the locked limits beside it. Against run 36 it brings these changes:

- RTL: the NUC request and the loader's copies of point and data in
  ``cfg_regs`` have no CORE reset (``runs/verification.rst``).
- Flow design rules of 1 ns and 8 loads, and repair margins of 10% on slew
  and 20% on capacitance in every ``repair_design`` (``doc/floorplan.rst``,
  Design rules).
- ``test_mode`` buffered at its pin and repaired at placement with its
  constant lifted, and repaired again after the tree scripts move the test
  muxes.
- Registers that the tree builder hangs on branch nets moved to the nearest
  leaf of their tree, or given a leaf buffer of their own.
- Root delay chains chosen as the mix of stages nearest the shortfall.
- The ECO judges slew at 2.25 ns and keeps the library's capacitance limits.

Three of these were found inside the run and the run was taken up again
from the stage that changed. The first tree's CORE chain overshot its target
(mean 2.407 ns for 2.3 ns), so the chain choice was changed and the tree
built again. The first global route showed the ``test_mode`` branch of the
moved test muxes at 4.7 ns (one ``sg13g2_buf_1``), so the repair after the
tree was added and the tree built again. The first ECO applied a design-wide
0.27 pF limit that overrode the strong cells' own and upsized 276 drivers,
so it was stopped before its route and run again. Synthesis and placement
ran once, after the second NUC change.

The placement repair found 117 slew, 31 fanout and 30 capacitance
violations under the flow's rules and inserted 186 buffers. After the tree,
39 registers on branch nets moved to a leaf and 6 got a leaf buffer, the
CORE chain became one ``sg13g2_buf_2`` (mean 2.124 ns to 2.243 ns), and the
second ``test_mode`` repair inserted 82 buffers. Global routing ended with no
overflow, and its repair inserted 155 buffers for 205 slew violations. On
the global-route estimate no pin was over 1 ns or over a capacitance limit
at slow or typical (the only remaining fanout rows were antenna diodes), and
setup was +0.097 ns in FUNC8 at slow.

The ECO stage:

::

   bicm eco: FUNC8 before, setup slow 0.209 ns
   bicm eco: CFG mux moved 402 um to the divider, buffer at 145 1168
   bicm eco: CORE and CFG sinks before from 2.120 to 2.735 ns
   bicm eco: pass 1, 86 buffers ahead of 86 leaves
   bicm eco: pass 2, 35 buffers ahead of 35 leaves
   bicm eco: pass 1, 4 drivers upsized for slew or capacitance
   bicm eco: FUNC8 on the old routing, setup slow 0.209 ns
   bicm eco: FUNC8 on the old routing, hold fast 0.013 ns
   bicm eco: 293 nets to route again
   bicm eco: SHIFT after the route, hold fast 0.027 ns

The four upsized drivers were the last buffers ahead of SRAM data pins, at
0.62 to 0.64 ns against 0.595 ns on the database before the ECO. The
incremental route reached 0 markers, and two rounds of antenna repair (7
diodes, then none) left no antenna net. Sign-off's worst slacks on run 37:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - FUNC8, FUNC6
     - +0.211
     - +1.862
     - +2.171
     - +0.160
     - +0.100
     - +0.027
   * - SHIFT
     - +10.785
     - +13.933
     - +15.749
     - +0.160
     - +0.100
     - +0.027

Against run 36:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 37
   * - pins over the slew limit at slow (sign-off)
     - 34 over 2.507 ns, 3 SRAM pins over 0.595 ns
     - 0
   * - pins over the capacitance limit (sign-off)
     - 9 at slow, 2 at typical
     - 0
   * - register clock pins over 150 ps at typical (sign-off)
     - 3 (290.1 ps)
     - 0 (worst 86.6 ps)
   * - tree pins over 150 ps at typical (clock figures)
     - worst 0.293 ns
     - worst 0.401 ns
   * - CORE insertion at slow, FUNC8 and SHIFT
     - 2.635 ns, 2.670 ns
     - 2.749 ns, 2.779 ns
   * - CORE and CFG skew at slow
     - 0.350 ns
     - 0.460 ns
   * - timing models against flat timing
     - 0.057 ns (comparison of unlike edges)
     - 0.005 ns worst over nine models

The tree nets that cross a store row explain the two clock figures that
got worse. About 48 tree nets have loads across a store row from their
driver, and with the signals routed at the same time the global router takes
about 20 of them around the row's ends and gaps instead of over the row on
TopMetal1 (``doc/floorplan.rst``, Clock routing). The latest CORE sinks sit
behind one of them: ``clknet_7_19`` runs around the lower row, and the buffer
it drives (``wire41603``) takes 0.434 ns at slow where its neighbours take
0.14 to 0.17 ns. Routed alone, the same nets stay under 0.14 ns at typical.
Global routes of earlier builds of run 37's tree without the trunk rule,
with the signals kept off TopMetal1, and with an incremental reroute of the
clock nets and of the signals that cross the rows on TopMetal1 did not bring
them over the rows. With the clock layers narrowed to Metal5 and TopMetal1
the route stayed in its overflow iterations and was stopped. Two changes to
the tree were tried on run 37's placement and judged at global route. With
the tree builder's obstruction-aware option the tree and its routes came out
as before (24 tree nets over 130 ps at typical, worst 0.526 ns). A buffer of
its own at the centre of each load group across a row from its driver (29
groups) left the crossing wire as long, now on a single load (31 nets over
130 ps, worst 0.513 ns). Neither is in the flow.

Band clock trees (runs 38 to 42)
--------------------------------

Runs 38 to 42 rebuilt the tree on run 37's placed database (its
``3_place.odb``) with one tree for each band between the store rows
(``doc/floorplan.rst``, Bands) and were judged at global route by the gate
before detailed routing (``make route-gate``: ``scripts/clock_figures.tcl``
on the global route's own parasitics and ``scripts/route_gate.tcl``). For
comparison, run 37's own tree (``4_cts.odb``) was routed globally again with
the same flow and judged by the same scripts. Figures are at the slow corner
in FUNC8 unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - CORE insertion (SHIFT)
     - CORE with CFG skew
     - Clock-pin slew, typical
     - Setup, overall and between bands
     - Hold (fast), overall and between bands
   * - 37
     - one tree over all CORE sinks
     - 3.045 (3.099)
     - 0.545
     - 0.454
     - +0.114, +0.302
     - +0.056, +0.117
   * - 38
     - three bands, balanced on their means
     - 2.806 (2.846)
     - 0.426
     - 0.330
     - +0.252, +0.395
     - +0.056, +0.056
   * - 39
     - west band, framer port buffers upsized
     - 2.620 (2.660)
     - 0.208
     - 0.195
     - +0.278, +0.278
     - +0.056, +0.083
   * - 40
     - bands balanced on their latest sinks, crossing buffers fixed in line
     - 2.575 (2.614)
     - 0.153
     - 0.141
     - +0.259, +0.355
     - +0.058, +0.100
   * - 41
     - root buffers downsized to trim, a buffer after the CELL test mux
     - 2.566 (2.605)
     - 0.125
     - 0.134
     - +0.208, +0.208
     - +0.056, +0.102
   * - 42
     - slow-edge nets split, scan trunk buffer at the port, setup repaired to 0.35 ns
     - 2.567 (2.572)
     - 0.142
     - 0.115
     - +0.474, +0.620
     - +0.054, +0.115

Run 37's tree has 31 clock nets with a store row between two of their pins
across the whole of their bounding box (``flow/clock_crossings.tcl`` on its
global-routed database), so the crossing check fails on it. Every band tree
above has none besides the four designed crossings, at the tree stage and at
global route.

In run 38 the channel band's tree reached its sinks west of the store over a
branch that ran 280 um east and 1 mm back, and they came in 0.2 ns after the
rest of the band (2.672 ns against at most 2.487 ns, mid arrival). Run 39
gave those sinks a band of their own. In run 39 the bands' means agreed
within 10 ps at the tree stage, but the channel band, the widest, came in
0.1 ns after the south band at its latest sinks at global route. From run 40
the bands are aligned on their latest sinks. A buffer stage adds about
0.1 ns, which left the bands up to 50 ps apart in run 40, and from run 41 the
root buffer of a band that is still early is downsized where that brings it
nearer. At global route in run 42 the latest sinks of the four CORE bands lay
within 45 ps of each other.

The designed crossings route straight. By the router's own length
(``report_wire_length``), which counts a router cell once more wherever the
route changes layer, the CORE north crossing read 1.12 of its pins' distance
in run 39 and 1.21 in run 40, where its global route stepped one cell aside
in the first strip gap. The gap carries about 90 signal wires across each
row on Metal2 and Metal4. The gate therefore counts the cells that the
route's guides cover, as it counts the pins' distance, and on run 42 the CORE
crossings read 1.03 and 1.02 and the CELL crossings along the east corridor
1.00.

The clock-pin slew at typical came from three places in turn: the framer
port buffers (a ``buf_1`` driving the wire to its pin, run 38), the CELL test
mux driving three crossing buffers (run 39 and 40), and a ``buf_16`` driving
eight ``buf_16`` inputs (run 41). Each has its fix in the tree scripts.

The worst path between two bands in run 41 runs from ``u_ldpc_ctrl.source_full``
in the north band to ``u_ldpc_ctrl.source[185]`` in the channel band through
a chain of 14 ``buf_1`` and ``buf_2`` buffers that the placement repair built
on a net of 360 lanes (7 ns of the path). With setup repaired to 0.35 ns of
slack at the tree and at global route (run 42), it came to +0.620 ns. In
run 42 the hold repair at global route left +0.054 ns, 2 ps under run 37, and
hold is now repaired to 0.08 ns there.

The gate compares the worst hold path between two bands with run 37's
overall hold (+0.056 ns), not with its +0.117 ns between bands, because the
hold repair at global route brings every path to its margin, whichever bands
its ends lie in.

Run 42 was taken on to the routed layout and through the ECO on the same
database, and three faults came out that the tree stage and the gate do not
see. The fixed crossing buffers kept R0 on flipped rows, and the final report
stopped on their VDD pins (PSM-0069), so they now take their row's
orientation (``check_power_grid`` then finds every shape of VDD and VSS
connected). The ECO's window started no earlier than 2.3 ns, which on the
band trees put 609 buffers ahead of 549 leaves, so the window now starts
only 0.55 ns before the latest sink and the ECO placed none. The crossing
length on the final layout is read with ``report_wire_length``, because
``dbWire::getLength`` cannot be read from Tcl. With the flow's own
extraction after the ECO, the clock figures of run 42 all pass:

.. list-table::
   :header-rows: 1

   * - Figure (slow unless marked)
     - Run 37, sign-off
     - Run 42, flow extraction
   * - CORE insertion, FUNC8 and FUNC6 (SHIFT)
     - 2.749 (2.779)
     - 2.454 (2.467)
   * - CFG insertion
     - 2.541
     - 2.410
   * - CORE with CFG skew
     - 0.460
     - 0.206
   * - baseband port registers
     - 2.256 to 2.263
     - 2.268 to 2.318
   * - clock-pin slew at typical, every pin of the tree
     - 0.401
     - 0.102
   * - crossings' routed length against their pins' distance
     - \-
     - 1.00 to 1.01

Release 1.2 run (run 48)
------------------------

Run 48 was built by one ``make signoff`` in a clean clone of commit "ECO
window without the 2.3 ns floor, so that the ECO only trims the band trees"
into an empty build folder, and it ran through without being taken up again.
Runs 43 to 47 had started the same way and were stopped, each at an early
stage, on the faults that runs 41 and 42 found ahead of them (hold margin,
crossing length on the final layout, orientation of the fixed crossing
buffers, the pending list, the ECO window's floor). Run 45 had passed its
gate before it was stopped.

The tree stage sorted the CORE sinks into 3,276 north, 1,124 channel, 526
west and 633 south, split 16 slow-edge nets, and left no clock net across a
row besides the four crossings. The gate before detailed routing passed:

.. code-block:: text

   clock figures: pass (CORE 2.554 ns at slow, SHIFT 2.556 ns, skew 0.131 ns, typical clock-pin slew 0.108 ns)
   route gate: core_cross_north_out    1.030 of the pins' distance (244.8 of 237.6 um, 259.2 um by the router's count), limit 1.10, ok
   route gate: 0 other clock nets across a row or macro
   route gate: setup_overall           0.385 ns, reference 0.114 ns, ok (all paths, FUNC8 slow)
   route gate: setup_between_bands     0.578 ns, reference 0.302 ns, ok (channel to south, ...)
   route gate: hold_overall            0.075 ns, reference 0.056 ns, ok (all paths, FUNC8 fast)
   route gate: hold_between_bands      0.112 ns, reference 0.056 ns, ok (north to channel, ...)

Detailed routing ended with 0 violations. On the extracted layout the CORE
and CFG sinks spread from 2.057 to 2.423 ns (mid arrival at slow), so the ECO
moved no leaf and put no buffer ahead of any. It upsized 9 drivers for slew
or capacitance, added 36 hold buffers in FUNC8 and 48 in SHIFT, and routed
the changed nets again with 0 violations. After FUNC8's hold repair the
estimate of the new nets read −0.039 ns at fast at ``u_store[4]`` ``A_DIN[3]``,
because the repair had judged them with wire load models. The SHIFT repair
that follows brought hold to +0.061 ns, and sign-off read +0.061 ns in every
mode at fast.

Sign-off (``runs/signoff.rst``) gives SIGNOFF FAIL on one capacitance item
and passes the other 28 checks. The clock figures on the final layout, with
sign-off's extraction (``runs/clock_figures.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (slow unless marked)
     - Run 37
     - Run 48
   * - CORE insertion, FUNC8 and FUNC6 (SHIFT)
     - 2.749 (2.779)
     - 2.461 (2.470)
   * - CFG insertion
     - 2.541
     - 2.372
   * - CELL insertion, FUNC8
     - 2.307
     - 2.152
   * - CORE with CFG skew, CELL skew
     - 0.460, 0.275
     - 0.242, 0.168
   * - baseband port registers
     - 2.256 to 2.263
     - 2.215 to 2.269
   * - CELL, FUNC8 against FUNC6
     - 0.026
     - 0.003
   * - clock-pin slew at typical, every pin of the tree
     - 0.401
     - 0.121
   * - clock nets across a row or macro, besides the crossings
     - 31
     - 0
   * - crossings' routed length against their pins' distance
     - \-
     - 1.00 to 1.01

Against run 37, sign-off's worst setup at slow went from +0.211 to +0.169
ns and hold at fast from +0.027 to +0.061 ns.

The capacitance miss is at ``u_ldpc_ctrl.stored[83]``, a register in the
row channel whose output drives a repair buffer north of the upper store row
(``place38695``) as well as two gates and the next scan input. Its net is
routed 1,293 um round the row, and the register's output sees 310.1 fF at
slow, against 300 fF. The placement repair buffered it within its 80% margin
on the placement estimate, and the ECO of run 48 upsized only combinational drivers.

Release 1.2 run (run 49)
------------------------

Run 48's one miss was a register output over its capacitance limit, which
the ECO had seen (``eco_limits_1.rpt`` to ``_4``) and skipped, because its
upsizing took combinational drivers only. ``sg13g2_sdfrbpq_2`` has the clock
pin load of ``sg13g2_sdfrbpq_1`` (2.75 fF at slow) and twice its capacitance
limit, and 425 of them were already in the design, so the skip had no
reason. The ECO now upsizes registers too, to a size that is not a
don't-use cell of the platform. Its hold repair also runs a second round
where the estimate of the first round's buffers leaves hold under half the
margin.

The ECO was first run on run 48's routed database into a folder of its own,
and its extracted result showed no capacitance or slew pin over the
library's limits; the register's net was routed again at 0.31 pF. Run 49 was
then built by one ``make signoff`` in a clean clone of the commit that holds
the change. Its stages up to the ECO repeat run 48's exactly, gate figures
included, and its ECO log is line for line the preview's:

.. code-block:: text

   bicm eco: pass 1, 10 drivers upsized for slew or capacitance
   bicm eco: FUNC8 after hold round 1, hold slow 0.032 ns
   bicm eco: FUNC8 after hold round 1, hold fast -0.039 ns
   bicm eco: FUNC8 after hold round 2, hold slow 0.208 ns
   bicm eco: FUNC8 after hold round 2, hold fast 0.061 ns
   bicm eco: SHIFT after hold round 1, hold fast 0.061 ns
   bicm eco: SHIFT after the route, setup slow 11.000 ns

The ECO upsized 10 drivers (9 on SRAM data inputs for slew, and the
register), added 36 and 5 hold buffers in FUNC8's two rounds and 43 in SHIFT,
and routed the changed nets with 0 violations. Sign-off gives SIGNOFF PASS
with 29 checks passed (``runs/signoff.rst``): setup +0.172 ns at slow, hold
+0.061 ns at fast, no pin over a slew or capacitance limit. The clock
figures on the final layout are run 48's to the picosecond
(``runs/clock_figures.txt``), and every own check passes.

Open items
----------

- Nothing stands in ``signoff/pending`` after run 49.
- The ECO upsizes a driver over a limit but adds no buffer: a register that
  is already at its largest size, or a net that even the larger size can't
  drive, would stay over. Run 49's worst capacitance pin is an SRAM data
  output at 60.6 fF against 64 fF.
- The second hold round in the ECO takes the first round's buffers from
  their global-route estimate. Sign-off read hold at +0.061 ns at fast, 1 ps
  above the ECO's margin of 0.06 ns.
- The wider, double-spaced rule on the trunk nets did not route and is not
  used.
- The estimate-and-upsize steps of ``flow/eco.tcl`` and
  ``flow/eco_route.tcl`` now share one procedure; the Liberty loading that
  ``scripts/route_gate.tcl`` and ``scripts/clock_figures.tcl`` each repeat is
  not shared.
