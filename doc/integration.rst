Integration notes
=================

``bicm`` is delivered as a hard block in IHP SG13G2 with nine SRAMs inside. It
is a rectangle of 1.5:1 with its long sides north and south, 2,755.20 x
1,837.08 um, fixed at RTL freeze. Signal pins are on Metal2 (north and south
edges) and Metal3 (west and east edges). The supply pins are TopMetal1 straps
across the whole block. The block uses no TopMetal2. Port functions are
specified in doc/interface.rst, and the floorplan and clock structure in
doc/floorplan.rst.

Changes since release 1.2
-------------------------

The ports, pin order, outline and floorplan are those of release 1.2. The
layouts of releases 1.4 and 1.5 are new builds of the same flow, so the chip's
floorplan does not change.

.. list-table::
   :header-rows: 1

   * - Change
     - What software and integration see
   * - ``STATUS`` (0x10) bit 6 ``late_a`` and bit 7 ``late_b``, read only
     - 1 when channel A or B has answered a request more than 5 CELL cycles after it, counted from the second answer after the CELL datapath left reset. A flag holds through RUN, DRAIN and STOPPED, is cleared by ``cell_rst_n``, by ``core_rst_n`` and when the next START releases the CELL datapath, and reaches the register through a two-flop synchronizer, so a read sees it two or three CFG cycles late.
   * - DRAIN to STOPPED
     - STOPPED is entered only once the CELL side has acknowledged the hold, at most three CELL and three CORE cycles after the block is drained (about 80 ns in FUNC6, counted from the synchronizer stages). Until then ``STATUS.state`` reads DRAIN and the stopped-only writes (``RATE``, ``CODE``, ``CELL``, ``TABLE_DATA``, ``NUC_DATA``) end with SLVERR, so software that polls ``STATUS`` for STOPPED before it writes needs no change.
   * - end of DRAIN (release 1.4)
     - DRAIN ends only after each channel has answered every cell that it took from its FIFO, so each framer must go on requesting until the block reads STOPPED. A framer that stops requesting holds the block in DRAIN.
   * - pending framer request (release 1.4)
     - A request pending at the end of DRAIN, or made in STOPPED or START, is answered with the first cell after the next START. Only ``cell_rst_n`` and ``core_rst_n`` drop it, so each framer must be reset with either reset.
   * - block interleaver (release 1.5)
     - The cells follow the block interleaver of A/322 section 6.2.3, with its two parts, Type A or Type B as the standard gives each code length, rate and modulation (doc/specification.rst). The block takes the type from ``CODE`` and ``CELL``, so software writes no new field. The group-wise permutation that software loads with the table must be the standard's for that block interleaver.
   * - power-up reset (release 1.5)
     - Both resets must be held low together for at least 400 ns at power-up, against 200 ns for any later reset.

Hand-off views
--------------

``make views`` writes the views of the final database into ``build/views``,
and ``make signoff`` runs it. They are build products and are never
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``bicm.gds``
     - the finished layout, SRAMs referenced, nothing on TopMetal2
   * - abstract
     - ``bicm.lef``
     - every signal pin on its layer and edge, obstructions by layer, VDD and VSS on TopMetal1
   * - timing models
     - ``bicm_func8_slow.lib`` and so on
     - one per mode (FUNC8, FUNC6, SHIFT) at slow, typical and fast
   * - constraints
     - ``bicm_func8.sdc``, ``bicm_func6.sdc``, ``bicm_shift.sdc``
     - each mode resolved as sign-off reads it, written back by OpenSTA
   * - netlist
     - ``bicm.v``
     - the final netlist with scan, without fill, tap and decap cells
   * - parasitics
     - ``bicm_max.spef``, ``bicm_min.spef``
     - the extraction with capacitance scaled by 1.12 for the slow corner and 0.88 for the fast corner
   * - pin order
     - ``bicm_pin_order.txt``
     - every port with edge, order, layer and position, taken from the final database

Each timing model is written in a session with one corner loaded, from that
corner's parasitics, and from the mode's constraints without a driving cell
on the clock ports, which would otherwise be counted into every arc. The
models relate every arc to a clock port. In FUNC8 and FUNC6 the framer ports
are timed against the selected sample clock port (``smp8_clk`` or
``smp6_clk``), and ``fa_clk`` and ``fb_clk`` are clock-to-output arcs from
that port, so the chip defines each forwarded clock on its pin as a
generated clock of the sample clock. The register interface is timed against
``core_clk`` on the edges where the divider rises. Its paths must be timed
over two ``core_clk`` periods (``set_multicycle_path 2 -setup`` and ``1
-hold``), with the CFG uncertainty of 0.522 ns. The reset ports, and
``scan_in`` in FUNC8 and FUNC6 where it crosses into a sample clock domain,
are bounded only by ``set_max_delay``, which a model cannot
hold, so the constraint view governs them. Output tables are stated against
the external load only.

``make check-views`` reads the LEF into a fresh session and compares its pins
with the pin order file and the final database, times each model in a
wrapper that registers every port and compares the times at each port with
the block's flat timing in that mode and corner within 50 ps, and reads each
constraint view back onto the final netlist, where no name may fail to match.
Rising and falling edges are compared separately, because the wrapper's
capture registers set up differently for each, so that the worst path of the
two sides can have different edges. All nine models are checked. Each part
is seen to fail on one of the bad inputs in ``tests/cases/views``. Known
limits of the models are the following.

* Output arcs hold the latest arrival of each edge, so output hold in a model
  is optimistic by the spread between the earliest and the latest path to
  that port.
* ``scan_in[6]`` reaches a CFG register, but its arc refers to ``core_clk``,
  so the chip applies the CORE uncertainty to it.

For chip timing the constraint views and the timing models are used
together: the models for the arcs and insertion delays, the constraint views
for the budgets, the bounds that a model cannot hold and the mode settings.
The LEF and the pin order serve floorplanning and routing, the netlist and
the parasitics flat timing of the whole chip, and the GDS the chip's
assembly and DRC.

The mode SDCs in ``constraints/`` take each port budget relative to the
layout's mean clock arrival through the SDC helper of the sign-off command,
so they are read inside this repository. The constraint views carry each
budget as a number against its clock, so the mean arrival that the budget
assumes is not carried in them. The scan chain order is in
``bicm_scan_chains.txt`` in the flow results. ``6_final.sdc`` there is the
flow's own constraint set (FUNC8 with ``scan_en`` free) and is not a mode
view.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.20 V nominal. It is timed at
the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C, with the
SRAMs' models at -55 C). The SRAM array supply is joined to VDD inside the
block.

The supply pins are the TopMetal1 straps, 4 um wide and running the full
height of the die. There are 35 of each net, VDD and VSS alternating every
37.8 um. In run 7 the first VSS strap starts at x = 34.16 um, the first VDD
strap at x = 71.96 um and the last VDD strap at x = 2,642.36 um. The chip
connects its TopMetal2 grid to these straps with TopVia2.

The static drop limit of 3% per rail is judged for the block alone, with each
strap fed over its whole length. The chip's drop down to the straps adds to
the block's, so the chip must budget its grid with the block's share in mind
and feed each strap at more than its two ends. A strap fed only at its ends
drops about 34 mV at its midpoint per ampere of block current.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch (um)
     - Pins
   * - west
     - Metal3
     - 3.36
     - 159: ``axil_*``, ``cfg_phase``, ``core_clk``, ``core_rst_n``, ``bb_*``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - Metal3
     - 3.36
     - 3: ``smp8_clk``, ``smp6_clk``, ``cell_rst_n``
   * - north
     - Metal2
     - 3.84
     - 27: ``fa_clk``, ``fa_req``, ``fa_ack``, ``fa_i``, ``fa_q``
   * - south
     - Metal2
     - 3.84
     - 27: ``fb_clk``, ``fb_req``, ``fb_ack``, ``fb_i``, ``fb_q``

Each pin is a 1.0 x 0.2 um shape on the die edge. The west pins are centred on
the block's mid-height. The framer pins end 30 um west of the interleaver SRAM
at the east end of their edge. The exact places are in the pin order file.

Clocks
------

The chip provides four clocks. ``cfg_clk`` is made inside the block by
dividing CORE by 2.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Period (ns)
     - Source
     - Used in
   * - ``core_clk``
     - 115 MHz
     - 8.6956
     - system PLL
     - FUNC8, FUNC6
   * - ``smp8_clk``
     - 73.728 MHz
     - 13.5633
     - sample synthesizer
     - FUNC8, FUNC6
   * - ``smp6_clk``
     - 55.296 MHz
     - 18.0844
     - sample synthesizer
     - FUNC8, FUNC6
   * - ``scan_clk``
     - 25 MHz
     - 40
     - tester
     - SHIFT

CORE, SMP8 and SMP6 are asynchronous to one another, and the block needs no
phase relation between them. The block is timed with a setup uncertainty of 3%
of each period and a hold uncertainty of 50 ps, and the jitter of each source
must fit within that.

Both sample clocks must run from a ``RATE`` write until ``STATUS`` reports the
new rate in ``rate_active``. Each gate of the rate mux closes on its own
clock, and the other gate opens only after that has been seen, so a stopped
sample clock leaves CELL stopped. The sample clock that ``RATE`` selects must
also run in STOPPED while the NUC table is loaded, because the NUC loader
works in the CELL domain. Both sample clocks must also run while both resets
are asserted at power-up, and until ``STATUS.cell_running`` reads 1, because
the rate mux has no reset.

The insertion of each root at the slow corner, measured from its port by the
clock figures script on run 49, is the following. The latest sink is taken
on the late path with its derate, and the spread is that of the sinks'
arrivals midway between early and late. The mean is sign-off's mean register
arrival of the clock (``runs/physical_design.rst``, run 49).

.. list-table::
   :header-rows: 1

   * - Root
     - Mode
     - Latest sink (ns)
     - Spread (ns)
     - Mean (ns)
   * - CORE
     - FUNC8, FUNC6
     - 2.461
     - 0.242 with CFG
     - 2.232
   * - CFG
     - FUNC8, FUNC6
     - 2.372
     - 0.242 with CORE
     - 2.273
   * - CELL
     - FUNC8
     - 2.152
     - 0.168
     - 2.005
   * - CELL
     - FUNC6
     - 2.155
     - 0.168
     - 2.010
   * - CELL
     - SHIFT (from ``scan_clk``)
     - 1.667
     - 0.168
     - \-
   * - CORE
     - SHIFT (from ``scan_clk``)
     - 2.470
     - 0.242
     - \-

At typical the CELL latest sink is 1.389 ns in FUNC8, 1.391 ns in FUNC6 and
1.079 ns in SHIFT, and at fast 0.970 ns, 0.971 ns and 0.769 ns. FUNC8 and
FUNC6 clock every CELL sink within 3 ps of each other at slow. The baseband
port registers arrive between 2.215 to 2.269 ns at slow.

The three CELL bands and the framer clock pins were measured on run 49 as
well. A band is every register behind its crossing buffer
(``cell_cross_north``, ``cell_cross_channel`` or ``cell_cross_south``),
without the interleaver SRAM clock pins. Each figure runs from the earliest
early arrival to the latest late arrival, measured as the insertion above,
and ``fa_clk`` and ``fb_clk`` are read on the port pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - North registers (ns)
     - Channel registers (ns)
     - South registers (ns)
     - ``fa_clk`` (ns)
     - ``fb_clk`` (ns)
   * - FUNC8
     - slow
     - 1.832 to 2.108
     - 1.783 to 2.152
     - 1.845 to 2.119
     - 1.749 to 1.938
     - 1.888 to 2.091
   * - FUNC6
     - slow
     - 1.834 to 2.111
     - 1.786 to 2.155
     - 1.848 to 2.122
     - 1.752 to 1.941
     - 1.890 to 2.094
   * - SHIFT
     - slow
     - 1.254 to 1.623
     - 1.205 to 1.667
     - 1.268 to 1.634
     - 1.171 to 1.452
     - 1.310 to 1.605
   * - FUNC8
     - typical
     - 1.178 to 1.357
     - 1.143 to 1.389
     - 1.194 to 1.386
     - 1.125 to 1.247
     - 1.228 to 1.361
   * - FUNC6
     - typical
     - 1.180 to 1.359
     - 1.145 to 1.391
     - 1.196 to 1.388
     - 1.127 to 1.249
     - 1.230 to 1.363
   * - SHIFT
     - typical
     - 0.807 to 1.047
     - 0.772 to 1.079
     - 0.823 to 1.076
     - 0.754 to 0.937
     - 0.857 to 1.051
   * - FUNC8
     - fast
     - 0.811 to 0.938
     - 0.787 to 0.965
     - 0.827 to 0.970
     - 0.773 to 0.857
     - 0.855 to 0.948
   * - FUNC6
     - fast
     - 0.812 to 0.939
     - 0.787 to 0.966
     - 0.828 to 0.971
     - 0.774 to 0.858
     - 0.856 to 0.949
   * - SHIFT
     - fast
     - 0.565 to 0.737
     - 0.541 to 0.764
     - 0.581 to 0.769
     - 0.527 to 0.656
     - 0.609 to 0.747

At slow, ``fa_clk`` reaches its pin 91 ps before the mean arrival of its
framer's 25 port registers and ``fb_clk`` 25 ps after that of its own, at
typical 58 ps before and 18 ps after, and at fast 41 ps before and 13 ps after, in every
mode. No limit is set on this difference.

Each port budget is taken from the mean register arrival of its clock inside
the block. The chip's register at the other end of an interface must therefore
see the same insertion, measured from a common point of its clock. For
``core_clk`` that is the block's CORE insertion, which the clock tree places
in the 2.1 to 2.7 ns window at the slow corner. The timing models carry the
``core_clk`` insertion so that the chip's clock tree can be balanced against
it.

Register clock phase
--------------------

The AXI4-Lite port is timed against ``cfg_clk``, which the chip does not
receive. The block drives ``cfg_phase`` instead, a CORE register that is high
in the CORE cycle ending with a rising ``cfg_clk`` edge. The chip's register
master runs on ``core_clk`` and uses ``cfg_phase`` as its clock enable, so
that it launches and samples on the CORE edges that are also CFG edges. Each
``axil_*`` path then has one CORE period (8.70 ns, 50% of the CFG period)
outside the block. ``cfg_phase`` itself has the baseband budget. While
``core_rst_n`` holds the block in reset, the divider is stopped and
``cfg_phase`` is high, so it marks the first CFG edge after release.

Framer clocks
-------------

``fa_clk`` (north) and ``fb_clk`` (south) carry the CELL clock out beside each
framer port. They are taken after the rate mux and the CELL test mux, so they
carry ``smp8_clk`` in FUNC8, ``smp6_clk`` in FUNC6 and ``scan_clk`` in SHIFT.
Each is hung on the CELL tree where its arrival at the slow corner comes
nearest the mean arrival of that framer's port registers, and each is a
generated clock in all three mode SDCs, of the CELL root in FUNC8 and FUNC6
and of ``scan_clk`` in SHIFT.

Each framer must be clocked from its pin. The 45% framer budget is measured
against that edge. Insertion delay that the framer adds behind the pin moves
its capture later, which eases setup on the block's outputs and costs hold by
the same amount, so the chip must fix hold on its side of the interface. The
clock stops for some cycles during a rate switch and then restarts at the
other rate. It never carries a pulse shorter than the shorter half period of
the two sample clocks (6.78 ns), and the framer answers stay low until CELL
leaves reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Active
     - Minimum low time
   * - ``core_rst_n``
     - west
     - low
     - 200 ns
   * - ``cell_rst_n``
     - east
     - low
     - 200 ns

Both resets may be asserted and released at any time, asynchronously to the
clocks. Each is sampled by two flip-flops in every domain that it clears, for
assertion and release alike, so the clocks of those domains must run while a
reset is low. What each reset clears is given in doc/specification.rst. The
rate selection returns to FUNC8 only when both resets are seen asserted
together, so the chip must assert both together at power-up, for at least
400 ns, because the rate mux starts in an unknown state. Inside the block
each reset reaches its synchronizers within one CORE period. The chip's route
to the port needs no relation to any clock in FUNC8 and FUNC6, and has the
SHIFT budget below in SHIFT.

Test mode
---------

In functional operation ``test_mode`` and ``scan_en`` must be held at 0.
``scan_in[7:0]`` must be driven, and is timed against ``core_clk`` at 50% in
FUNC8 and FUNC6 because it still reaches the first flip-flop of each chain.

For scan, ``test_mode`` is held at 1 and ``scan_clk`` runs at 25 MHz. All five
clock roots then carry ``scan_clk``. Eight chains run from ``scan_in[k]`` to
``scan_out[k]``, with lengths that differ by at most one flip-flop, and a
lockup latch wherever a chain passes from one clock root to another.
``scan_en`` is 1 for shift and 0 for capture, and SHIFT leaves it free, so
shift and capture at 25 MHz are both timed. Each port that reaches a flip-flop
has 50% of the ``scan_clk`` period (20 ns) outside the block in SHIFT. In
``test_mode`` the reset ports bypass their synchronizers and act directly, so
both must be held high during shift to avoid clearing the chains.

The SRAMs have no test access at the block's ports. Their BIST inputs are tied
inactive inside the wrappers.

The scan ports each have a buffer beside their pin, added with the chains.
The chain order is in ``bicm_scan_chains.txt``.

What the chip must keep
-----------------------

The SRAM wrappers tie each macro's ``A_DLY`` to 1, as the datasheet asks, and
its BIST inputs to 0. These ties are inside the block and the views, and a
chip-level change to them would need the block to be verified again.

TopMetal2 belongs to the chip. The block routes signals on Metal2 to TopMetal1
and has straps on Metal1, Metal5 and TopMetal1, so the chip routes over the
block only on TopMetal2.

The port budgets assume the chip's side of each interface as follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Chip's part of the period
     - FUNC8 (ns)
     - FUNC6 (ns)
   * - baseband (``bb_*``) and ``cfg_phase``
     - 65% of CORE
     - 5.652
     - 5.652
   * - register interface (``axil_*``)
     - 50% of CFG
     - 8.696
     - 8.696
   * - framer A and framer B
     - 45% of CELL
     - 6.103
     - 8.138
   * - ``scan_in`` and ``scan_out``
     - 50% of CORE
     - 4.348
     - 4.348

In SHIFT the chip's part is 20 ns on all ports except ``fa_clk`` and ``fb_clk``, which are forwarded clocks and take no budget of their own. The chip's part covers its own
register's clock-to-output or setup, its route and any buffers, and includes
no repeater flip-flops. The minimum delay outside is 0 on all ports, so hold
at the chip's registers is the chip's to meet. Each input is assumed to be
driven at least as strongly as by ``sg13g2_buf_4``, and each output to see at
most 20 fF. A weaker driver or a heavier load needs the block to be timed
again with those values.