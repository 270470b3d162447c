Floorplan and clocking
======================

``bicm`` is placed flat as a 1.5:1 rectangle with its long sides north and
south. The data flows west to east. Baseband frames enter on the west edge,
parity is built in a row channel at mid-height between two rows of store
strips, and cells leave north to channel A and south to channel B. Macro
placement, pins, the power grid and the clock structure are set by the Tcl
hooks in ``flow/``, which find all objects by query. Figures marked as coming
from run 7 were taken from the placement run at ``LANES`` = 120 and will move
when the netlist changes.

Outline
-------

``flow/floorplan.tcl`` sizes the core from the synthesized netlist before the
floorplan step. The standard cell area leaves out the buffers that synthesis
inserted, because the floorplan step removes them, and counts each flip-flop
with the area of the scan flip-flop that replaces it. The core holds the cells
and the nine SRAMs at 47% utilization.

.. code-block:: text

   core area = (cell area + SRAM area) / 0.47
   height    = sqrt(core area / 1.5), rounded to whole rows of 3.78 um
   width     = 1.5 x height, rounded to whole sites of 0.48 um

The SRAM area is fixed by the macros.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6
     - 900,614
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - 2
     - 527,892
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 1
     - 79,721
   * - total
     -
     - 9
     - 1,508,227

With the cell area of run 7 (684,920 um2) the core area comes to 4,666,270
um2. The height is 467 rows (1,765.26 um) and the width 5,516 sites (2,647.68
um). The die adds a margin of four rows (15.12 um) north and south and 22.56
um east and west, which keeps the die at 1.5:1 and leaves room for the pins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 7
   * - standard cell area
     - 684,920 um2
   * - core
     - 2,647.68 x 1,765.26 um, from (22.56, 15.12)
   * - die
     - 2,692.80 x 1,795.50 um
   * - utilization at floorplan (``make check-floorplan``)
     - 47.16%
   * - aspect ratio of core and die
     - 1.4999 and 1.4997

The outline is fixed at RTL freeze. Until then it followed the netlist. From
freeze on ``flow/floorplan.tcl`` sets the frozen die (0 0 2,755.20 1,837.08
um) and core (22.56 15.12 2,732.64 1,821.96 um) as numbers, so that a netlist
change moves the utilization and not the outline. The script reports the
utilization of each run against the 47% start, and the floorplan check holds
it to 46% to 49% and both aspect ratios to 1.5 within 1%. The
netlist after the RTL changes of the closure (run 34) comes to 47.54%.

Wire parasitics
---------------

Every stage of the flow estimates wires with ``flow/rc.tcl`` in place of the
platform's values (``LAYER_PARASITICS_FILE``). The file is written by
``scripts/rc_fit.py``, which fits the resistance and capacitance per um of
each layer to sign-off's own extraction of a routed database of this design
at the slow corner (run 33). Long nets then read 1.04 to 1.08 of the
extraction at global route, against 0.73 to 0.76 with the platform's values.
The derivation is in ``runs/rc_calibration.rst``.

Design rules
------------

The flow repairs data nets to its own rules, set in
``constraints/bicm_flow.sdc``: a maximum transition of 1 ns and at most 8
loads (the library's own fanout limit). The library allows 2.507 ns at the
slow corner, which is a quarter of the 8.7 ns CORE period, and a cell driving
such an edge spends most of its delay in the slope. Every ``repair_design``
of the flow (placement, tree, global route) works to 90% of each slew limit
and 80% of each capacitance limit (``SLEW_MARGIN``, ``CAP_MARGIN``), so the
SRAM input pins are repaired to 0.536 ns of their 0.595 ns and every output to
240 fF of its 300 fF. Repairs made to the library's limits came out up to 12%
over them after extraction and antenna repair (run 36: 34 pins over 2.507 ns,
3 SRAM pins over 0.595 ns, 9 outputs over 300 fF). The mode constraints that
sign-off reads keep the library's limits, and the ECO stage acts only on pins
within 10% of the slew limit and over a capacitance limit. The ECO keeps the
platform's list of cells not to use, which holds ``sg13g2_dfrbp_2`` without a
stated reason. The store capture registers are scan flip-flops
(``sg13g2_sdfrbpq_1``), which that cell cannot replace, so the list costs
them nothing. Their outputs are buffered at placement under the capacitance
margin instead.

``test_mode`` is held at 0 by case analysis in the flow, which leaves its net
untimed, so the port buffering and the repair skip it. Before the placement
repair (``flow/resize_pre.tcl``) it gets a port buffer beside its pin and the
case analysis is lifted for that repair, which then buffers its wire to the
eleven test muxes at both ends of the die. In run 36 it was one net of
2,709 um with 66 antenna diodes.

Antenna rules
~~~~~~~~~~~~~

The antenna rule of the layout rules holds the metal joined to a gate,
summed from Metal1 up to each layer, to 200 times the gate's area, and a
driver or diode protects the gate only from the layer that joins it to the
gate. The router's own check (``check_antennas``) reads an SRAM input's
figures from the SRAM's LEF, which leave out most of the macro's own input
wire: on run 60's GDS it added 10.2 to the ratio at each data input over
the limit (``runs/release18.rst``). An SRAM output is a driver joined at
the macro's Metal2 pin in the LEF, and the router counts it from that layer
as the GDS check does, so it sees the loads of SRAM outputs as it sees any
other gate.

The ECO stage therefore reads, for each signal and clock input of the nine
SRAMs, the router's cumulative ratio on the layers that no driver or diode
joins yet, and puts an ``sg13g2_antennanp`` at each input whose ratio is
over 98: the 90% of the limit that the repair works to, less 41% of the
limit kept for the SRAM's own wire (``flow/diodes.tcl``). Each diode goes in
the SRAM pin's column, in the first row outside the SRAMs' 20 um halo with
room for it, with the other cells locked, and only the diodes' nets and the
ECO's own nets are routed again. After the route the inputs are read again,
up to two more rounds of diodes follow, and an input still over 98 stops the
stage; the fix stage does the same after its route. The routers repair the
other nets to 90% of the ratio in the ECO and fix stages.
``BICM_ANTENNA_ECO=0`` leaves the diodes, the 90% and the fix stage's hold
buffers out.

``make antenna-check`` measures the final GDS, with the macros' own metal
and gates, by the kit's antenna deck changed so that a driver or diode
counts only from the layer that joins it (``scripts/antenna_deck.sh``
writes that copy into the build folder). Any marker fails; the release
layout, run 65, has none (``runs/release18.rst``).

Macro placement
---------------

``flow/macros.tcl`` places all nine SRAMs at fixed coordinates derived from
the core, snaps them to the site and row grid and marks them FIRM. The macro
placer then finds nothing to place. The SRAMs have their signal pins on Metal2
along their south edge in R0 orientation.

The store is two rows of three strips at mid-height. The upper row
(``u_store[0..2]``) is in R0 with its pins facing south, and the lower row
(``u_store[3..5]``) is mirrored (MX) with its pins facing north, so that all
six pin edges face the row channel between them. The 360-bit row loop runs
from the strips' output pins through the capture registers and lanes and back
to their input pins, and with the pins facing each other none of those wires
crosses a strip. The channel is 220 um high (220.68 um after snapping), which
gives about 525 horizontal tracks each on Metal3 and Metal5 across it. After
the global router's capacity reductions below, about 700 remain for the buses
that run along the channel: the ``LANES``-wide rotated group from
``row_shift``, which thins eastward, and the shared 64-bit word bus to the
readers.

The strips stand 40 um apart. Their 20 um halos meet in the gap, which stops
the placer filling it with logic whose short rails no TopMetal1 strap would
reach. The store is placed 20 um from the east edge of the core. This leaves a
band of 256 um west of it for the baseband logic and puts the east end of the
channel between the two interleaver SRAMs.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Placement and reason
   * - ``u_store[0..2]``
     - R0
     - x = 278.88, 1,103.52 and 1,928.16 at y = 1,028.16
     - upper store row, pins south onto the channel
   * - ``u_store[3..5]``
     - MX
     - same x at y = 616.14
     - lower store row, pins north onto the channel
   * - ``u_table``
     - R0
     - 278.88, 1,629.18
     - north edge above the west mouth, pins south toward ``ldpc_ctrl``
   * - ``u_ti_a``
     - R0
     - 1,928.16, 1,481.76
     - north-east corner, pins south toward the channel A interleaver
   * - ``u_ti_b``
     - MX
     - 1,928.16, 15.12
     - south-east corner, pins north toward the channel B interleaver

The coordinates are those of the frozen outline (run 31). Each interleaver
SRAM sits against its framer's edge. The space between it and the store
holds that channel's interleaver and FIFO read side, and the framer pins are
on the same edge just west of the SRAM. About 263 um is left between each
interleaver SRAM and the nearer store row. The table's pins face the upper
store row across 410 um.

The SRAMs have a halo of 20 um. ``flow/rows.tcl`` cuts the rows inside each
halo and covers the halo, clipped to the core, with a hard placement blockage,
because global placement ignores cut rows.

The standard cells are placed by the timing-driven and routability-driven
global placer at a target density of 0.60. Global placement does not see that
the strips block wires, and in run 24 it put the group formatter, the source
register and the row shifter south of the lower store row, on the straight
line from the baseband pins to the lanes. 628 nets then had cells on both
sides of the lower row, and detailed routing ended with 869 markers where they
crossed it on TopMetal1. Two changes hold that logic in the west band and the
row channel (runs 25 to 27, ``runs/physical_design.rst``):

- the baseband port is centred on the channel's mid-height on the west edge
  (``flow/pins.tcl``), and
- ``flow/place_plan.tcl`` blocks the rows in a band 120 um deep along the
  south side of the lower store row, from the west end of the store to its
  east end.

``make strip-crossings`` counts the nets with cells on both sides of each
store row in the placed database (``scripts/strip_crossings.tcl``). It gave
423 for the lower row and 289 for the upper row in run 27, against 628 and 278
in run 24. The readers stay north of the store's west half rather than at the
east end of the channel.

Pins
----

``flow/pins.tcl`` places the signal pins by interface. West and east pins are
on Metal3 at a pitch of 3.36 um (eight tracks) and north and south pins are on
Metal2 at 3.84 um. Four empty places separate the groups of an edge. A port
that no group names stops the flow. The script writes the pin order with edge,
position, layer and coordinates to ``bicm_pin_order.txt`` in the flow results
for the hand-off.

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups, in order
     - Placement
   * - west
     - ``axil_*``, ``cfg_phase``, ``core_clk`` and ``core_rst_n``, ``bb_*``, then ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north to south, with the ``bb_*`` group centred on the channel mid-height (y = 854.70 to 982.38 um)
   * - east
     - ``smp8_clk`` and ``smp6_clk`` side by side, then ``cell_rst_n``
     - from the channel mid-height downward, beside the rate mux
   * - north
     - ``fa_clk``, ``fa_req``, ``fa_ack``, ``fa_i``, ``fa_q``
     - west to east, 27 pins ending 30 um west of ``u_ti_a``
   * - south
     - ``fb_clk``, ``fb_req``, ``fb_ack``, ``fb_i``, ``fb_q``
     - west to east, 27 pins ending 30 um west of ``u_ti_b``

Bus bits are placed in order from bit 0. The clock pins ``core_clk`` and
``scan_clk`` enter just north and south of the baseband port, so that the
CORE trunk and the scan trunk start near the mouth of the channel.

Power grid
----------

``flow/pdn.tcl`` builds one grid for VDD and VSS. The SRAM supplies ``VDD!``
and ``VDDARRAY!`` are joined to VDD and ``VSS!`` to VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Connected to
   * - Metal1
     - rails along the rows
     - 0.44
     - 3.78
     - TopMetal1, through stacked vias
   * - Metal5
     - straps east to west, midway between two rails
     - 2.0
     - 75.6
     - TopMetal1
   * - TopMetal1
     - straps north to south over the full die height, the block's supply pins
     - 4.0
     - 75.6
     - Metal1 and Metal5
   * - Metal5 over each SRAM
     - stripes across the macro
     - 2.0
     - 25.2
     - the SRAM's Metal4 supply pins and TopMetal1

The pitch is per net, so VDD and VSS straps alternate every 37.8 um. A Metal5
strap is kept midway between rails because one over a rail would block that
rail's via stack to TopMetal1. Straps stay narrower than 5 um, clear of the
wide-metal spacing rules. TopMetal2 carries nothing, because it belongs to the
chip. Run 7 has 35 TopMetal1 straps of each net.

The static drop limit is 3% per rail, which is 36 mV at the typical supply of
1.20 V. A cell draws its current from a Metal1 rail, which is tapped by a via
stack wherever a TopMetal1 strap of its net crosses it, every 75.6 um. The
stack has ten cuts on each of Via1 to Via4 and four on TopVia1, about 0.9 ohm
with the kit's cut resistances, and the 0.44 um rail has 0.31 ohm/um. For a
cell current density J per unit of row area, with a row height h of 3.78 um
and a tap spacing s of 75.6 um, the worst drop from the strap to a cell is

.. code-block:: text

   V = J h s (0.9 ohm + 0.31 ohm/um x s / 8) = J x 1,086 ohm um2

which is about 1.1 mV per A/mm2. The rails and stacks therefore stay near 1 mV
for logic of up to about 1 W/mm2. The TopMetal1 straps are the larger term
when the chip feeds them only at their ends. A strap of 4 um at 0.021 ohm/sq
has 9.4 ohm over the die height, and with 35 straps sharing the current its
midpoint drops 34 mV per ampere of block current, so the straps alone hold the
budget up to about 1 A. The Metal5 straps tie the TopMetal1 straps together
and carry only the difference between them. The pitch of 20 rows keeps each
Metal5 strap at the same place between rails, and the widths leave most of
TopMetal1 (89%) and Metal5 (95% in the core, 84% over the SRAMs) to signals.
These figures are estimates. The drop itself is judged by sign-off on the
final layout at the workload power.

Clocks
------

Each clock root is a test mux (``clk_mux``) that selects ``scan_clk`` when
``test_mode`` is 1. There are five.

.. list-table::
   :header-rows: 1

   * - Root
     - Functional input
     - Placement
     - Drives
   * - ``u_clk_rst.u_core_mux``
     - ``core_clk`` port
     - beside the west pin, by the placer
     - CORE trunk, its root delay and band trees, and the CFG divider
   * - ``u_clk_rst.u_cfg_mux``
     - CFG divider register
     - beside the divider, by script
     - CFG tree
   * - ``u_clk_rst.u_smp8_mux``
     - ``smp8_clk`` port
     - east edge, one row above mid-height, by script
     - SMP8 gate and the SMP8 flip-flops of the rate mux
   * - ``u_clk_rst.u_smp6_mux``
     - ``smp6_clk`` port
     - east edge, one row below mid-height, by script
     - SMP6 gate and the SMP6 flip-flops of the rate mux
   * - ``u_clk_rst.u_cell_mux``
     - rate mux output (``u_cell_or``)
     - east edge, mid-height, by script
     - CELL band trunks, through one buffer

``flow/cts.tcl`` builds the trunks and band trunks before the tree builder
runs, and ``flow/cts_post.tcl`` balances the bands, adds the root delays,
hangs the SRAM clock pins and the framer clock ports, and builds the scan
trunk. The tree builder works with clusters of 8 sinks, buffers 350 um apart
and ``sg13g2_buf_4``, ``_8`` and ``_16``, and builds only the nets that the
scripts name, one for each band of CORE and CELL and one for CFG. A clock net
that the tree builder leaves with more than 8 loads is split by cloning its
driver beside itself, and so is a net whose loads see more than 0.11 ns at
the slow corner on the placement estimate, because such a net came to 134 ps
at typical at global route (run 41). Clock wires longer than 700 um are buffered again,
because they broke the clock pin slew limit at the typical corner.

The tree builder also hangs a few registers directly on branch nets (36 in
run 36), whose wires run several hundred um between the branch buffer and its
leaf buffers. Each such register moves to the nearest leaf of its own tree
that has room, within 200 um, or else gets an ``sg13g2_buf_4`` of its own
beside it. Without this the register sees the branch net's edge, and the
global router takes the whole branch net for a leaf net and routes it on the
signal layers. In run 36 the worst such net,
``clknet_7_48__leaf_core_trunk_4_out``, ran 1,358 um on Metal2 and Metal3
within a 93 by 400 um box, and its loads saw 290 ps at the typical corner.

Bands
~~~~~

The store rows divide the core into three bands, and every CORE and CELL
sink belongs to one of them by the y of its clock pin: north of the upper
row's top edge (1,219.50 um), south of the lower row's bottom edge
(616.14 um), and the row channel between. Sinks west of the store, where no
row lies, are sorted by the same lines, so that no band's tree wraps round
the west ends of strips 0 and 3. The channel band's sinks west of the store
form a fourth band of CORE (west). With one tree over the whole channel band,
which spans 2.5 mm, the tree builder reached the west sinks over a branch
that ran 280 um east and 1 mm back, and they came in 0.2 ns after the rest
of the band (run 38). The store SRAM clock pins lie on the edges
that face the channel and belong to the channel band, the table SRAM to the
north band, ``u_ti_a`` to the north and ``u_ti_b`` to the south.

Each band has a tree of its own. A tree net whose pins lie on opposite sides
of a store row can cross the row only on TopMetal1, because the SRAMs block
Metal1 to Metal4, and the global router sent such nets round the rows' ends
and gaps instead, up to 2.4 mm (run 37). With one tree for each band no net
below a band root crosses a row. The nets that must cross are built as
crossings: a crossing buffer at the halo edge on one side of the row drives a
straight net to an entry buffer at the halo edge on the other side, and the
entry buffer drives the band's root buffer, which the tree builder moves to
the middle of the band's sinks. The channel and west bands have a matching
pair the same distance apart along the channel, east and west of the split,
so that all bands are built alike.

``flow/clock_crossings.tcl`` counts the clock nets that have a store row or
a macro between two of their pins across the whole of their bounding box, so
that no monotone route joins them. A store row counts as one obstacle from
its first strip to its last. The tree stage fails on any such net other than
the four designed crossings, and the gate before detailed routing checks the
count again and holds each designed crossing's global route within 10% of
the Manhattan distance between its pins. The clock figures count them on the
final layout and compare each crossing's routed length likewise. Run 37's
tree had 31 such nets by this rule.

The bands meet at the end of a common trunk, so that paths between bands
still share the trunk. Below the split each band's clock path is its own,
and every 0.1 ns of it costs a path between two bands about 10 ps under the
5% derate. The split therefore lies in the channel at the first strip gap,
near the middle of the CORE sinks, and the crossing stages are short. The
earlier band trees of CORE and of CELL are then delayed to the latest one by
buffers (``sg13g2_buf_2``, ``_4`` and ``_8``) beside their root buffers,
below the long wire from the entry buffer, each chain being the mix of up to
four of each whose delay comes nearest the difference, with an excess counted
twice. Buffers rather than delay cells are used because a chain of delay
cells matched at the slow corner comes out differently at the fast one.

CORE and CFG
~~~~~~~~~~~~

The CORE test mux is upsized to ``sg13g2_mux2_2`` and drives a trunk of
``sg13g2_buf_16`` buffers, at most 600 um apart, from the west pin along the
channel to the split at the first strip gap (x = 1,083.44 um). There the
three band trunks begin. The north and south crossing buffers stand at the
halo edges in line through the gap, where no SRAM blocks a layer. The store
and table SRAM clock pins are taken off the net before the tree is built and
are then put on the nearest leaf of their band's tree that has room, so that
each SRAM is clocked with its capture registers.

A chain of delay cells (``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``,
``sg13g2_buf_2``) between the test mux and the trunk brings the mean register
arrival of CORE to 2.25 ns at the slow corner. One cell of each kind is
measured, and the chain is the mix of up to three of each whose delay comes
nearest the shortfall, with an excess counted twice. Cells in a chain add
less than each alone, so a second chain is measured and built ahead of the
first for what is left. The target is 0.15 ns under the middle of the 2.1 to
2.7 ns window because the insertion limit is held by the late arrival: a mean
of 2.272 ns put the latest sink at 2.660 ns at global route in run 56 and at
2.706 ns in run 58's first tree.

The baseband port registers hang on leaves of the south band beside the
west pins, and that band, which holds the latest sinks before the root
delay, has no delay stages of its own. Each leaf that clocks a port register
therefore gets a ``sg13g2_buf_4`` ahead of it, one round at a time, until
its earliest sink reaches 2.3 ns on the placement estimate, and no more once
its latest sink has passed the latest CORE sink. The global route reads
these registers about 0.14 ns later than the placement estimate, and
sign-off's extraction of the final layout about 0.04 ns earlier (run 56).

The CFG divider is clocked from the CORE root net ahead of this delay. The
divider register then drives the CFG test mux, whose output carries the
generated clock ``cfg_clk`` and a tree of its own. The placer puts the
divider beside the CORE root and the mux beside the CFG registers, about
480 um apart, so the tree step moves the mux beside the divider as a
``sg13g2_mux2_2``. The mux drives a branch buffer beside it, and the branch
buffer drives the tree builder's root, which goes to the middle of the CFG
registers. Every CFG register lies west of the store, so no CFG net crosses
a row. In SHIFT the reset bypass makes the divider a register of the
``core_rst_n`` port, and it is listed in the sign-off configuration as a
register clocked apart. A delay chain at the CFG root sets the mean CFG
arrival 0.1 ns under the mean CORE arrival, because the CFG tree spreads
wider than its mean suggests and both domains must fit one 0.6 ns skew
window. CORE and CFG are measured from the ``core_clk`` pin and form one skew
group. A CORE register beside the divider drives ``cfg_phase``, which is high
in the CORE cycle ending with a rising CFG edge.

CELL and the rate mux
~~~~~~~~~~~~~~~~~~~~~

The rate mux is placed by script at the east edge, at mid-height beside the
sample clock pins. Each sample clock's test mux (upsized to
``sg13g2_mux2_2``), its clock gate 10 um to the west and its flip-flops are
laid out as mirror images about the OR gate, SMP8 one row above mid-height and
SMP6 one row below. The two paths to the OR gate are therefore built alike,
and FUNC8 and FUNC6 differ only ahead of the rate mux. Each sample clock's mux
drives its flip-flops directly, with no tree.

The OR gate and the CELL test mux lie on the mid-height row. The test mux is
upsized and drives the three CELL band trunks. The store ends 20 um from the
core's east edge, so the north and south crossing buffers stand at the halo
edges in the channel's east corner and drive their nets along the corridor
between the last strips and the die's edge, where no SRAM lies. The channel
pair runs west along the channel. The CELL bands are balanced like the CORE
bands.

Framer clocks
~~~~~~~~~~~~~

``fa_clk`` and ``fb_clk`` carry the CELL clock out through port buffers. Each
buffer is taken off the net before the tree is built. Afterwards it is tried
on the tree nets of its own half within 600 um of its pin, and it is kept
where the port's arrival at the slow corner comes nearest the mean arrival of
that framer's port registers. A framer clocked from the pin therefore sees the
same edge as the block's port registers. Both ports are also generated clocks
of the rate mux output, so that the chip can time its framer against them.

Scan clock
~~~~~~~~~~

``scan_clk`` enters on the west edge and reaches the CORE and CFG test muxes
there directly. The port buffer is upsized to ``sg13g2_buf_8``, and a trunk of
``sg13g2_buf_8`` buffers, at most 400 um apart, runs from beside it along the
channel at mid-height to 30 um short of the CELL test mux and feeds the three
east test muxes. The port buffer drives only the two west test muxes, because
with the trunk's first stretch as well their scan inputs saw 0.12 ns edges
and the CORE test mux took 0.04 ns longer in SHIFT (run 41). In SHIFT each test mux is a separate root, skew is held within each
root, and chains pass between roots through lockup latches.

CORE and CFG window on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built on the placement estimate. With the platform's wire values
the CORE and CFG sinks spread much wider on the extracted layout (run 31: 1.97
to 3.16 ns at the slow corner). With the fitted values and the trunk nets on
Metal4 to TopMetal1 the tree itself meets the window on the extracted layout
(run 34 before the ECO: 2.09 to 2.60 ns), and the ECO stage (``flow/eco.tcl``)
only trims it with its extracted parasitics. A leaf buffer whose latest sink
comes in after 2.45 ns is moved up one level, onto the net that drives its
parent, where that net has fewer than 8 loads and its driver lies within
150 um. Every leaf whose earliest
sink lies more than 0.55 ns before the latest sink then gets
``sg13g2_buf_4`` buffers ahead of it, in two passes, because buffers side by
side add less than one alone. On the band trees the spread is narrow and the
ECO only trims. A leaf that the buffers would push past
the latest sink keeps its own input. Buffers rather than delay cells keep the
clock edges sharp. Each leaf that clocks a baseband port register gets
``sg13g2_buf_4`` buffers ahead of it, in two passes, until its earliest sink
comes in at 2.25 ns, 0.15 ns over the lower end of the port registers'
window, short of the latest sink. A clock net whose loads see more than
150 ps at the slow corner is mended, because on a long net whose wire sets
the edge the typical corner is only about 15% faster than the slow one: a
tree buffer smaller than ``sg13g2_buf_16`` is upsized one step, and a
``sg13g2_buf_16`` gets a second one halfway to its loads over 150 ps, which
takes those loads. Only the nets whose pins changed are then routed
again, and the rest of the routing stands (``runs/physical_design.rst``, runs
34 to 36).

Clock routing
~~~~~~~~~~~~~

The nets between clock buffers route on Metal4 to TopMetal1, and the leaf
nets to the registers on the signal layers. On lower metal the CORE trunk had
come out 0.4 ns later than in run 24. The trunk nets carry a non-default rule
at the default width and spacing, with which global routing of this tree ends
with no overflow. A wider, double-spaced rule on Metal4 and Metal5 did not
route (run 34).

Metal4 is blocked over the SRAMs, so a net across a store row can cross it
only on TopMetal1 or through a gap. In run 37 the tree builder left about 48
tree nets with loads across a row from their driver, and the global router
sent most of them around the rows' ends and gaps, up to 2.4 mm, which made
the latest CORE sinks 0.43 ns late. The band trees leave no such net (see
Bands). The two CORE crossings pass through the first strip gap, where
Metal2 and Metal4 carry about 90 signal wires across each row, so their
global routes may step one router cell aside. The CELL crossings run along
the east corridor, where nothing else runs.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The targets are measured by ``make clock-figures`` on the routed design at
every corner and mode. The gate before detailed routing (``make
route-gate``) measures them on the global route's own parasitics with
tighter limits, because the extraction can still move them: skew 0.5 ns at
slow, clock pin slew 130 ps at typical and the baseband port registers
between 2.35 and 2.7 ns at slow, with insertion at its final 2.7 ns.
The gate also holds setup at slow and hold at fast, overall and on the worst
path between two bands, to run 37's global route.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Scope
   * - insertion per root, late arrival
     - 2.7 ns
     - every corner and mode
   * - skew per domain, all sinks including SRAM clock pins
     - 0.6 ns
     - every corner and mode, CORE and CFG as one domain
   * - baseband port registers
     - 2.1 to 2.7 ns
     - slow corner
   * - ``cell_clk`` at each sink, FUNC8 against FUNC6
     - 150 ps
     - every corner
   * - clock pin slew
     - 150 ps
     - typical corner
   * - loads on a clock net
     - 8
     - each clock net
   * - registers on nets that drive clock cells
     - 0
     - each clock net
   * - clock nets across a store row or macro, other than the four crossings
     - 0
     - final layout
   * - routed length of each crossing against its pins' distance
     - 1.10
     - final layout

Timing budgets
--------------

Each port is constrained against the mean register arrival of its clock in the
layout, so the budget outside the block assumes that the chip's flip-flop at
the other end sees the same insertion. The percentage is the part of the
period left outside. The inside part also carries the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Period (ns)
     - Outside
     - Outside (ns)
     - Inside less uncertainty (ns)
   * - baseband (``bb_*``) and ``cfg_phase``
     - ``core_clk``
     - 8.6956
     - 65%
     - 5.652
     - 2.782
   * - register interface (``axil_*``)
     - ``cfg_clk``
     - 17.3913
     - 50%
     - 8.696
     - 8.174
   * - framers A and B, FUNC8
     - ``cell_clk``
     - 13.5633
     - 45%
     - 6.103
     - 7.053
   * - framers A and B, FUNC6
     - ``cell_clk``
     - 18.0844
     - 45%
     - 8.138
     - 9.403
   * - ``scan_in`` and ``scan_out``, FUNC8 and FUNC6
     - ``core_clk``
     - 8.6956
     - 50%
     - 4.348
     - 4.087
   * - all ports, SHIFT
     - ``scan_clk``
     - 40
     - 50%
     - 20.0
     - 18.8

The baseband port is the tight one. The input formatter sits across the chip
and the route carries no repeater flip-flops, so 65% is given outside and 35%
(3.04 ns) is left inside, which includes clock-to-output, the input setup and
the port register's offset within its 2.1 to 2.7 ns window. For this reason
each baseband port goes straight to or from a register placed near its pin.
The reset ports are asynchronous. In FUNC8 and FUNC6 their path to the
synchronizers is held to one CORE period and hold is not checked. Each port is
driven by ``sg13g2_buf_4`` and loaded with 20 fF.

The crossings between asynchronous clocks are bounded by a maximum delay that
ignores clock latency, with hold not checked. The bound is one CORE period
(8.6956 ns) for the crossings to and from CORE or CFG, and one SMP8 period
(13.5633 ns) between the two sample clocks. Both are at most the period of the
faster clock of the pair, so the bits of a Gray pointer, or a toggle and its
held data, arrive within one capture cycle of each other.

The SRAM outputs are the tightest internal paths. At the slow corner the read
takes most of the period, so each SRAM output is captured by a register at the
macro's pins with no logic in between.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock
     - Period (ns)
     - Read, slow corner (ns)
     - Read with 5% derate (ns)
     - Left after uncertainty (ns)
   * - store, 512x64
     - CORE
     - 8.6956
     - 6.42 to 6.73
     - 7.07
     - 1.37
   * - table, 512x32
     - CORE
     - 8.6956
     - 6.38 to 6.69
     - 7.02
     - 1.41
   * - interleaver, 1024x64
     - CELL, FUNC8
     - 13.5633
     - 7.27 to 7.58
     - 7.96
     - 5.20

The 1.37 ns left after a store read covers the wire to the capture register,
its setup and the skew between the SRAM clock pin and that register, which is
why the SRAM is hung on the capture registers' leaf. The SRAM inputs need up
to about 1.4 ns of hold at the slow corner and 0.6 ns at the fast corner. The
hold repair after the clock tree meets this with delay cells at the macro
pins.

All modes are timed with a setup uncertainty of 3% of each period (0.261 ns
for CORE, 0.522 ns for CFG, 0.407 ns for SMP8, 0.543 ns for SMP6 and 1.2 ns
for SCAN) and a hold uncertainty of 50 ps. On-chip variation is covered by a
derate of 5% on cell and net delays (0.95 early, 1.05 late). Setup is judged
at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners.

Scan
----

``flow/scan_replace.tcl`` swaps each flip-flop for its scan twin
(``sg13g2_sdfrbp_1`` and the other sizes and variants) right after the
floorplan step, with ``scan_en`` on the scan enable pins. The swap is done
ahead of the power grid because OpenROAD's scan replacement crashes on this
kit once the grid exists. ``flow/scan_stitch.tcl`` stitches the chains after
global placement.

The scan flip-flops are grouped by the test mux that clocks them and the
groups are taken in the order SMP8, SMP6, CORE, CFG, CELL. Within a group the
flip-flops are ordered as a serpentine over bands of rows, starting at the end
nearer the previous group. Eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``, and their lengths differ by at most one flip-flop. Each
chain ends on a register fixed by name, and the order without those eight
registers is cut into the bodies ahead of them. Wherever a chain passes from
one root to the next, a lockup latch (``sg13g2_dllrq_1``, transparent while
the launching clock is low) is placed beside the launching flip-flop. The
order of the roots puts each lockup on a crossing that the constraints
already bound. A flip-flop that drives a lockup is never the first stage of a
synchronizer, which would give that stage a second load, so such a flip-flop
is swapped with the nearest earlier one of its root. The chain order is
written to ``bicm_scan_chains.txt`` in the flow results.

Chain k ends on bit 24 + k of the baseband port register, a CORE flip-flop.
FUNC8 and FUNC6 time ``scan_out`` against ``core_clk``, so no chain end is a
clock crossing and the sign-off configuration needs no crossing entry for
``scan_out``. The pins ``bb_tdata[31:24]`` lie a little north of
``scan_out[7:0]`` on the west edge, with only baseband and scan pins between
them, and the port budget keeps these registers beside their pins, which
keeps the ``scan_out`` wires short. The tails do not depend on placement. The
stitch stops with an error if a tail register is missing, is clocked from
another root or is a synchronizer stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tail register
     - Clock root
   * - 0
     - ``u_bb_rx.port_data[24]``
     - CORE
   * - 1
     - ``u_bb_rx.port_data[25]``
     - CORE
   * - 2
     - ``u_bb_rx.port_data[26]``
     - CORE
   * - 3
     - ``u_bb_rx.port_data[27]``
     - CORE
   * - 4
     - ``u_bb_rx.port_data[28]``
     - CORE
   * - 5
     - ``u_bb_rx.port_data[29]``
     - CORE
   * - 6
     - ``u_bb_rx.port_data[30]``
     - CORE
   * - 7
     - ``u_bb_rx.port_data[31]``
     - CORE

A body that ends in the CFG root reaches its tail through a lockup on the CFG
to CORE path, which is timed as a synchronous path of the divided clock. A
body that ends in the CELL root reaches it through a lockup on the CELL to
CORE crossing, which the constraints bound to one CORE period. The CFG
divider is never at a chain end, because it is not a tail and at the head of
a chain it trades places with a flip-flop of its root further in.

The only clock gates are the two in the rate mux, and they lie ahead of the
CELL test mux, so no scan flip-flop is clocked through a gate in SHIFT. In
``test_mode`` the port resets bypass their synchronizers and the internal
resets are held inactive, so shifting never clears a chain.

Routing layers
--------------

Signals are routed on Metal2 to TopMetal1. Metal1 carries only the rails and
the cell pins, and TopMetal2 is left to the chip with no tracks, straps or
pins. Metal1 to Metal5 use the cell grid of 0.48 um across and 0.42 um up, so
that pins line up with tracks. TopMetal1 tracks are 3.28 um apart, its width
plus its spacing (1.64 um each). At the technology LEF's pitch of 2.28 um,
wires on neighbouring tracks broke TM1.b, and global routing counted 44% more
TopMetal1 capacity than detailed routing could use, which left the router's
markers over the store strips (run 30 in ``runs/physical_design.rst``).

The SRAMs block Metal1 to Metal3, and ``flow/global_route.tcl`` blocks
Metal4 over them as well, 1 um inside their edges, because their Metal4
supply pins and obstructions leave only narrow gaps. Over the store, Metal5
and TopMetal1 carry signals where the macro grids leave them free. For global
routing Metal2 keeps 55% of its tracks, Metal3 80% and Metal4 to TopMetal1
90%, because Metal2 and Metal3 carry most of the short wiring and crowd the
detailed router. The
placement-stage estimate uses 70% on all layers.
