Release 1.3 ECO (run 52)
========================

Release 1.3 adds the late-answer flags and the STOPPED wait to release 1.2's
routed layout as a functional ECO. ``rtl/`` and ``tb/`` stay as release 1.2,
so ``make`` still rebuilds release 1.2's database. The RTL and bench changes
are ``eco/rtl.patch`` and ``eco/tb.patch``, applied to a copy in
``build/patch/src``, and the ECO is a chain of scripts on release 1.2's final
database in ``build/flow/results/ihp-sg13g2/bicm/patch``. Run 52 is one
``make signoff`` in a clean clone of commit "ECO fix stage after the route
..." into an empty build folder.

The patch
---------

The patched RTL is synthesized with the flow's own settings (``make
patch-synth``, 34 s). Which registers change is found on the RTL, not on the
two gate netlists, because ABC maps the whole flat design again and few
cones of the two netlists match gate for gate. ``eco/rtl_json.tcl`` reads
both RTL versions into Yosys (``proc``, ``flatten``, ``memory``) and
``eco/rtl_cones.py`` compares every register's next-state cone by a
structural hash from the registers and ports, bit by bit through muxes and
bitwise cells. It finds 19 new registers and 7 changed ones, as the patch
intends:

.. list-table::
   :header-rows: 1

   * - Unit
     - New registers
     - Changed registers
   * - ``time_intlv`` (each channel)
     - ``released``, ``answered``, ``wait_count[2:0]``, ``release_seen``, ``late``
     -
   * - ``cfg_regs``
     - ``u_late_a``, ``u_late_b`` (two stages each)
     - ``axil_rdata[6]``, ``axil_rdata[7]``
   * - ``restart_seq``
     - ``stop_wait``
     - ``state[1:0]``, ``readers_run``, ``fifo_wr_rst``, ``cell_hold``

``eco/patch.py`` then copies the fan-in cones of those 26 registers from the
patched netlist into a copy of the start database, down to register outputs,
ports and macro pins, which are taken from the start by name. A net of the
cone whose function a start net already computes is taken from the start: both
netlists are simulated on the same 512 random patterns of their registers and
ports, and a candidate match is kept only when an exhaustive simulation over
its common support (at most 20 inputs) agrees. 51 nets were taken so, and 28
candidates were refused by the exhaustive check, among them the old next
state of ``readers_run``, which differs from the new one only when
``stop_wait`` is set. The new registers are scan flops (``sg13g2_sdfrbpq_1``)
placed beside the start register of their clock that their logic reads most
(``u_intlv_a.req_pending``, ``u_intlv_b.req_pending``, ``u_cfg_regs.access[0]``
and ``u_restart_seq.state[0]``). Inputs on long start nets are moved to the
nearest buffered copy of the net. The start gates left without a load are
swept. The patch log of run 52:

.. code-block:: text

   patch: 19 registers added, 7 changed
   patch: 27 inputs moved to a nearer buffered copy of their net
   patch: 51 nets taken from the start, 28 candidates rejected by the exhaustive check
   patch: 114 cells added (19 registers), 23 start cells removed

The 23 removed start cells are 21 gates of the old next-state logic of the
changed registers and two hold buffers on it (``hold41812``, ``hold41900``).
The 95 new gates and ties are the new logic and the parts of the old cones
that changed.

The ECO's equivalence check proves the result against the patched synthesis
(``signoff run --only equiv``, 6 of 6 items).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result (run 52)
   * - spares
     - ``eco/spares.tcl``
     - 63 groups at a 200 um pitch, 1,008 cells, 12,574 um2, 1.3% of the standard-cell area of 967,356 um2
   * - scan and clock
     - ``eco/scan.tcl``
     - 19 clock pins on leaves with room, 3 full leaves split; 46 scan inputs moved; chains 959 to 960 flops, 0 lockup latches added
   * - placement
     - ``eco/place.tcl``
     - 57,890 start cells locked and their statuses restored; 1,556 of 160,826 fill cells left out under new cells; 0 start cells moved
   * - route
     - ``eco/route.tcl``
     - 36 drivers of changed nets upsized or buffered in three passes and one hold delay cell (27 cells added, 9 resized); 527 nets routed again globally; 24 diodes, 0 antenna nets, 0 router markers; FUNC8 after the route on the flow's extraction: setup +0.156 ns at slow, hold +0.051 ns at fast
   * - fix
     - ``eco/fix.tcl``
     - 1 input pin over its limit after the route (``u_store[4].u_ram.u_sram/A_DIN[36]``, 0.5976 ns against 0.5952 ns) taken off its net by ``eco_fix_0``; 0 markers, 0 start cells moved, 0 pins over afterwards

New sinks. Each new clock pin joins the nearest leaf of its own root with
room for it (at most 8 loads after adding). In the north and south bands
every leaf near the new registers was full, so ``eco/scan.tcl`` split three
full leaves as the tree step does: the leaf buffer is copied beside itself on
the same parent net and takes half the loads (``clkbuf_leaf_24_cell_tree_north_out_eco``,
``clkbuf_leaf_54_cell_tree_south_out_eco`` and
``clkbuf_leaf_423_core_tree_north_out_eco``). The new registers sit 20 to 57
um from their leaf drivers. The synchronizers of ``cfg_regs`` are on CFG
leaves 4 and 3.

Chains. Each new register is stitched between two neighbours of its own root
(7 into chain 7, 7 into chain 6, 4 into chain 5 and ``stop_wait`` into chain
2 beside ``cell_hold``), and the chains are then cut again at their
boundaries to differ by at most one. Every chain keeps its tail
(``u_bb_rx.port_data[24+k]``), no lockup latch is added, and the spare flops
are in no chain. The ECO writes its own chain file beside its database.

.. list-table::
   :header-rows: 1

   * - Chains 0 to 7
     - Flops
     - Lockup latches
   * - release 1.2
     - 958 957 957 957 957 957 957 957 (7,657)
     - 7
   * - release 1.3
     - 959 959 959 960 960 960 960 959 (7,676)
     - 7

Spare map. 63 groups at a pitch of 200 um, each of 16 cells (two
``inv_1``, ``inv_4``, two ``nand2_1``, two ``nor2_1``, ``a21oi_1``,
``mux2_1``, ``xnor2_1``, ``buf_4``, ``sdfrbpq_1`` and four ``tielo``), 12,574
um2 in all, 1.3% of the standard-cell area. ``spare_groups.txt`` beside the
ECO's databases lists the group points. No group lies over an SRAM, its
halo, the blocked band south of the lower store row or a clock crossing
(doc/floorplan.rst, Spare cells, at commit 0ec35bb).

.. image:: eco_closeup.png

The close-up (``make eco-closeup``) shows 160 x 100 um around the new
registers of channel A: the ECO's cells are drawn over the cells' diffusion
and poly, new cells in red.

Frozen figures
--------------

The [frozen] check of the ECO's sign-off compares the final database with
the start database that ``make patch-start`` copied (keep = ports, pins, pin
order, outline, placement and clock tree). Its ``except`` list is written by
``eco/frozen_except.py`` and names 120 changes: the 19 new registers, the 3
new leaf buffers, the 63 spare flops, the 12 start flops moved to the split
leaves' copies and the 23 removed start cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 52
     - Target
   * - ``cells_added``
     - 1,153
     - recorded
   * - ``cells_removed``
     - 23
     - 23, the listed removals
   * - ``cells_resized``
     - 0
     - recorded
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 1,042
     - recorded (``eco_nets_rerouted``)

The patch and the spare ties touch 500 nets (252 of them spare tie nets),
counted by ``eco/route.tcl`` as the nets whose pins differ from the start.
The rest of the rerouted nets are start nets that the detailed router ripped
up and routed again around the new wires. The 1,153 added cells are the 114
of the patch, the 1,008 spares, 3 leaf buffers, 27 cells of the route's
repairs and the fix stage's buffer.

Timing before and after
-----------------------

Sign-off's own extraction, FUNC8 (FUNC6 is the same at every corner), worst
slack in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (run 49)
     - Release 1.3 (run 52)
   * - setup at slow
     - +0.172
     - +0.154
   * - setup at typical
     - +1.897
     - +1.890
   * - setup at fast
     - +2.217
     - +2.216
   * - hold at slow
     - +0.208
     - +0.138
   * - hold at typical
     - +0.119
     - +0.079
   * - hold at fast
     - +0.061
     - +0.051
   * - SHIFT setup at slow
     - +11.006
     - +10.984

The worst paths of release 1.3 are start paths (runs/signoff.rst): at slow
the same setup path as release 1.2, ``u_ldpc_ctrl.op_shift[8]`` to the row
shifter's ``bits_in[53]``, 18 ps closer to its limit, and at fast a hold path
from ``u_ldpc_ctrl.store_addr[5]`` into ``u_store[0]``, at +0.051 ns against
release 1.2's worst of +0.061 ns into the table SRAM.

Why the two start paths moved was read on run 52's sign-off databases and
extraction with ``make path-compare`` (``scripts/path_compare.tcl``, which
reproduces sign-off's slacks of both paths to 0.3 ps), once with
``PATH_CONFIG=bicm`` (the base) and once with ``PATH_CONFIG=bicm_eco``, and
by comparing the nets' routes in the two databases:

- Hold at fast, ``store_addr[5]`` to ``u_store[0]`` ``A_ADDR[5]``
  (``PATH_DELAY=min PATH_CORNER=fast``): +0.254 ns in the base, +0.051 ns
  after the ECO. The cells of the path are those of release 1.2
  (``hold41802``, ``wire41576``). The net from ``wire41576`` to ``u_store[0]``
  and ``u_store[3]`` (``net41574``) is not one of the ECO's changed nets, but
  the ECO's incremental global route took it up again with its neighbours
  (527 nets routed again globally, 275 of them changed) and the detailed
  route made it shorter: 1,155 um in the base, 522 um and three new antenna
  diodes after the ECO. Its capacitance fell from 231 fF to 75 fF and the
  slew at the SRAM pin from 0.224 ns to 0.056 ns. The SRAM's hold time on
  ``A_ADDR`` rises as the input slew falls: 0.179 ns at 0.224 ns, 0.318 ns at
  0.056 ns. The data arrive 61 ps earlier, the hold time is 139 ps longer
  and the SRAM's clock 3 ps later, 203 ps in all.
- Setup at slow, ``op_shift[8]`` to ``bits_in[53]`` (``PATH_DELAY=max
  PATH_CORNER=slow``): -18 ps. The launch clock arrives 4.6 ps later and the
  capture clock 4.9 ps later, through the trunk and branch buffers that the
  three split leaves and the new sinks load. The data take 18.1 ps longer:
  the first two buffered nets of ``op_shift[8]`` (``net39312``, ``net39311``)
  are routed exactly as in release 1.2 (same length and shapes), but carry
  1.8 fF and 0.6 fF more on sign-off's extraction, the coupling of wires
  routed beside them, which slows those two buffers by 7.9 and 5.3 ps and
  the following stages by their slower input slews.

No start cell of either path was changed; both moved through wiring around
them, which the [frozen] check allows and records as ``nets_rerouted``.

What failed or went unchecked
-----------------------------

- Runs 50 and 51 were started from earlier commits and stopped, each after
  a sign-off of the same scripts on a copy of run 49's database (the build
  in which the ECO was developed) found a fault that the run would have
  met. In the first, a start register's scan output, which the chain balance
  had moved to a flop 1.2 mm away, drove 316.3 fF against 300 fF: the route
  stage buffered only loads on new cells, and now buffers every load that
  the ECO joined to a start net. In the second, an SRAM data input rose to
  0.5976 ns against 0.5952 ns while its net and its driver's input net stayed
  routed as in release 1.2, so its new load is the coupling of the ECO's
  wires: the fix stage (``eco/fix.tcl``) now takes such an input off its net
  with a buffer beside it after the route.
- Hold at fast is +0.051 ns, positive but under the 0.06 ns margin that the
  ECOs repair to.
- Two new nets stay over the flow's own 1 ns slew rule after the route
  (1.23 ns at ``eco_19/D`` on the flow's extraction), under the library's
  limit of 2.5 ns that sign-off judges.
- The chain balance moves 46 scan inputs, some of them across the die at a
  chain boundary. The route stage buffers those nets, and SHIFT setup keeps
  +10.98 ns, but a balance that moved fewer flops would need fewer long
  scan wires.
- The library loading, the start-cell bookkeeping and the remaking of
  changed nets are repeated in ``eco/route.tcl``, ``eco/fix.tcl`` and
  ``eco/place.tcl`` (``duplicates``), as in release 1.2's scripts.
- The frozen ``except`` list was generated from the ECO built on a copy of
  run 49's database, whose base stages repeat run 52's; the frozen check of
  run 52 judged it against run 52's own databases.
