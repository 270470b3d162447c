Release 1.4 (runs 54 and 55)
============================

Release 1.3 was simulated at its ports, on its patched RTL, at ``LANES``
120 and 360, and three faults of the function were found (doc/design_review.rst,
R29 to R31). All three are RTL changes. The block interleaver change alone
gives every cell reader new column state and new start tables, so release
1.4 is a new layout of the mended RTL with release 1.2's flow, not an ECO on
release 1.3's routed database. Release 1.3's patches were first applied to
``rtl/`` and ``tb/`` (commit "Release 1.3's RTL and bench patches applied
..."), so the mends start from the shipped function.

The faults and their mends
--------------------------

DRAIN ended on the FIFOs' write-side empty flags. A pop clears the flag while
the interleaver still holds the popped label in its pipeline or answer stage,
and the hold then resets the datapath. Each FIFO now counts, on its read
side, the entries whose cells the interleaver has answered (``done`` is the
channel's ``ack``), in a third Gray counter that crosses into CORE like the
read pointer. ``wr_drained`` compares that count with the write pointer, and
``drain_done`` takes it in place of the empty flags. Because one Gray count
carries both the pop and the answer, CORE cannot see an entry as gone while
its cell is still held. A synchronized idle flag beside the read pointer
could arrive a cycle after the pointer and would not give that order.

``req_pending`` in ``time_intlv`` ran on the datapath reset, which the hold
at the end of DRAIN asserts. It now runs on the loader reset, so only
``cell_rst_n`` and ``core_rst_n`` clear a request, and a request from DRAIN,
STOPPED or START is answered with the first cell after the next START.

The readers formed cell c from V[b C + c]. They now walk A/322's Type A block
interleaver: each column reads floor(G / eta) whole groups of part 1 and then
jumps to its own run of part 2, whose first word it enters at the run's first
bit (``part2_*`` tables in ``cell_reader``). The model's ``block_cells``
follows, with model tests of both parts at both lengths and every modulation,
and every case in ``tests/cases`` was generated again.

Bench runs
----------

Each fault has a run that fails on release 1.3's RTL (commit "Release 1.3's
RTL and bench patches applied ...") and passes on the mended RTL, with
``signoff run signoff/bicm.toml --only design,bench -v`` on copies of the
project.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Release 1.3's RTL
     - Mended RTL
   * - DRAIN ends early
     - ``stop_answers``
     - BENCH FAIL stop_answers: STOPPED with 1012 of 1013 cells answered on A and 1011 of 1012 on B
     - 1,013 and 1,012 cells at STOPPED, BENCH PASS
   * - pending request dropped
     - ``stop_answers``
     - A's request from DRAIN is not answered 500 us after START, and B's request from STOPPED is not answered 500 us after START
     - both answered about 21.1 us after START, BENCH PASS
   * - block interleaver
     - ``codes`` (case ``block_short_qpsk``)
     - BENCH FAIL framer B: cell 0 is i 985 q 87d, expected i 985 q 783
     - BENCH PASS

In ``stop_answers`` framer B holds back its last cell until A has taken its
1,013th and asked again, so A's request is pending when the hold is raised,
and B then asks in STOPPED. On release 1.3's RTL B also loses its held-back
cell, because that DRAIN waits for no answer. Each fault was also put back
into the mended RTL on its own, outside sign-off, and each then failed only
its own check. The bench no longer allows cells to be held at a stop
(``HeldCells`` is gone), so every run that stops the block counts all cells.
On release 1.3's RTL with its own cases, eight of the twelve runs fail on
that count. ``nuc_keep`` and ``nuc_core_reset`` now share the run
``nuc_resets``, so the bench keeps twelve runs.

On the mended RTL, ``make bench`` (lock, design, bench, coverage, mutants)
passes: the twelve runs in 33.9 s of simulation, 99.37% of lines and 98.16%
of branches, 29 of 30 mutants and 18 of 20 in control logic. The survivors
are ``u_intlv_a.ram_men`` stuck at 1 at the SRAM, ``!load_go`` stuck at 1
in the FIFO pop, and ``~reader_restart`` stuck at 1 in a store word take. With
``LANES`` set to 360 in a copy of ``rtl/bicm.sv`` all twelve runs pass as
well (38.0 s).

Not placed by any run: a request made during START itself, and the stop
with more than one interleaver row in ``stop_answers`` (the exact count with
more rows is checked in ``codes``, ``workload``, ``tables``,
``rate_switch``, ``nuc_drain``, ``nuc_resets`` and ``deep_interleaver``).

Layout
------

Run 54 is ``make signoff`` in a clean clone of commit "Mend the DRAIN end,
the pending framer request and the block interleaver ..." into an empty
build folder. Synthesis gives 44,512 logic cells (every standard cell except
buffers and ties) and 7,796 flip-flops, against 41,773 and 7,609 at the
first synthesis. The synthesized netlist holds 96,385 cells, of which
51,871 are buffers, against 55,624 cells in release 1.2's netlist. The flow
removes the synthesis buffers before placement, and the placed cell area is
994,660 um2 against release 1.2's 965,571 um2. Why this synthesis buffers so
much more was not read. Perhaps the Yosys and ABC on this machine differ from
those that built release 1.2.

The gate before detailed routing passed on the global route:

.. code-block:: text

   route gate: setup_overall           0.350 ns, reference 0.114 ns, ok (all paths, FUNC8 slow)
   route gate: setup_between_bands     0.520 ns, reference 0.302 ns, ok
   route gate: hold_overall            0.075 ns, reference 0.056 ns, ok (all paths, FUNC8 fast)
   route gate: hold_between_bands      0.103 ns, reference 0.056 ns, ok
   route gate: 0 other clock nets across a row or macro

The ECO stage read setup +0.446 ns and hold -0.064 ns at fast on its
extraction before repair, and +0.446 ns and +0.038 ns after two hold rounds.
Sign-off on run 54's database failed electrical only, on one pin:

.. code-block:: text

   fail slew/FUNC8/slow_1p08V_125C: 1 pins over; worst u_store[4].u_ram.u_sram/A_DIN[4] 0.5961 ns (at most 0.5952)
   SIGNOFF FAIL bicm (not signed off): 27 passed; failed: electrical

The pin is driven by a lane register across the store row. Release 1.3's
fix stage (``eco/fix.tcl``, now ``flow/fix.tcl`` behind ``make eco-fix``)
checks input pins on sign-off's extraction, and on run 54's database it
found exactly this pin. It became the last step of ``make eco`` (commit "ECO
stage ends with release 1.3's fix stage ..."). Run 54 was then taken up
again from the ECO stage's routed database with ``make eco-fix``, the
flow's report and GDS, ``make views``, sign-off and the own checks:

.. code-block:: text

   bicm fix: 1 pins over a limit after the route
   bicm fix: u_store[4].u_ram.u_sram/A_DIN[4] taken from net41601 by eco_fix_0
   bicm fix: 0 nets over the antenna ratio, 0 routing markers
   bicm fix: 0 start cells moved
   bicm fix: 0 pins over a limit after the fix

Sign-off after the fix stage, with the locked limits beside the clone:
**SIGNOFF PASS**, 29 checks passed, lock among them (frozen, rebuilt, levels,
faults and record not applicable). The worst paths are in
``runs/signoff.rst``. Own checks: all pass: the floorplan check (47.92% at
floorplan, chains of 974 and 975 flops, every scan flop on a chain), the clock
figures with their failing case (cut tree), the crossings' and scan tails'
failing cases, scan shift (0 mismatches over 7,796 flops), the four-state
simulation on the RTL and on the final netlist with its failing case (late
flags without reset), the mode switch (6.783 ns at eight phases), the view
check (6 ps worst over the nine models), and the ECO nets (112 cells: 111 hold
buffers and the fix stage's buffer; worst input slew 0.628 ns at slow, every
pin within its limit) with their failing case.

Run 55 is one ``make signoff`` in a clean clone of commit "ECO stage ends
with release 1.3's fix stage ..." into an empty build folder, with the
locked limits beside it. Its database before the fix stage
(``5_fix_start.odb``), its final database (``6_final.odb``) and its final
netlist are byte for byte those of run 54, and the GDS differs in its header
only. Its fix stage buffers the same pin. ``signoff run signoff/bicm.toml -j
14 --record`` inside it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   figures: ... power_mw=56.306 period_ns=8.6956 setup_slack_ns=0.29699 hold_slack_ns=0.058273 ...
   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record rows it wrote equal run 54's. Its ``make own-checks`` passes every
check with run 54's figures, and its clock figures differ from run 54's in
the run number of their heading only.

Release 1.3 against release 1.4
-------------------------------

Sign-off figures. Release 1.3 is run 52's ECO database, release 1.4 is
run 54's final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 52)
     - Release 1.4 (run 54)
   * - setup at slow, typical, fast (FUNC8 and FUNC6)
     - +0.154, +1.890, +2.216 ns
     - +0.297, +1.728, +2.206 ns
   * - hold at slow, typical, fast (FUNC8 and FUNC6)
     - +0.138, +0.079, +0.051 ns
     - +0.202, +0.114, +0.061 ns
   * - SHIFT setup at slow, hold at fast
     - +10.984, +0.051 ns
     - +9.803, +0.058 ns
   * - worst slew at slow, worst capacitance
     - 0.5948 ns (0.5952), 60.6 fF (64)
     - 0.5884 ns (0.5952), 57.99 fF (64)
   * - power on the workload (typical)
     - 54.814 mW
     - 56.306 mW
   * - scan flops on the chains
     - 7,676, and 63 tied spare flops in no chain
     - 7,796, no spare cells
   * - utilization of the core, cells and SRAMs
     - 50.8%
     - 51.1%

The hold margin of 0.06 ns that the ECO stage repairs to is met at fast in
FUNC8 and FUNC6 (+0.061 ns). SHIFT reads +0.058 ns at fast, positive but
0.002 ns under that margin.

Not checked, and open
---------------------

- A/322 section 6.2.3 also defines a Type B block interleaver. The
  standard's assignment of Type A or Type B to each code and modulation, and
  the Type B rule, could not be read on this machine, so the block applies
  Type A to every pair and the documents say so. A pair that the standard
  assigns to Type B does not give A/322's cells.
- Release 1.4 has no spare cells. Release 1.3's spare groups were placed by
  its ECO scripts on release 1.2's routed layout, which this new layout does
  not run.
- No bench run places a request during START itself, and
  ``stop_answers`` stops with one interleaver row.
- ``flow/fix.tcl`` repeats the library loading of the other ECO scripts
  (``duplicates --change --base 0ec35bb`` lists it against
  ``flow/eco_route.tcl``, ``flow/shift_hold.tcl`` and ``flow/eco.tcl``), as
  it did in ``eco/``.
- ``signoff run signoff/bicm.toml --release`` was not run on release
  1.4's build.
- The bench's simulation time grew from 30.3 s to 33.9 s of the 40 s
  allowed (37.5 s inside run 54's sign-off, on a loaded machine, and 38.0 s
  at ``LANES`` 360).
