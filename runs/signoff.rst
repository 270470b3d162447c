Sign-off of run 49
==================

Run 49 is the release 1.2 run. It was built by one ``make signoff`` in a
clean clone of commit "ECO: register outputs over a limit get the next
register size ..." into an empty build folder, with the locked limits beside
the clone, and it was not taken up again inside its build. The recipe ran
synthesis, placement, the tree, the gate before detailed routing, routing,
the ECO, the hand-off views, ``signoff run signoff/bicm.toml -j 14
--record`` and then ``make own-checks``; it exited 0. FUNC8, FUNC6 and SHIFT
were timed at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C with
sign-off's own extraction.

The verdict is SIGNOFF PASS: 29 checks pass, lock among them, with
``signoff/pending`` empty. Frozen, rebuilt, levels, faults and record are not
applicable (nothing frozen or rebuilt, no hardened block, no fault listed,
and the record written rather than compared). ``runs/signoff.csv`` is this
run's record.

.. code-block:: text

   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/bicm.toml -j 10 --release`` then ran on the same build,
into a folder of its own:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bicm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 48, from commit "ECO window without the 2.3 ns floor, so that the ECO
only trims the band trees", had failed electrical on one pin:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 141 s
         fail capacitance/FUNC8/slow_1p08V_125C: 1 pins over; worst u_ldpc_ctrl.stored[83]$_DFF_PN0_/Q 310.1 fF (at most 300)

The register sits in the row channel at (1,330.56, 994.14) um and drives a
repair buffer (``place38695``) north of the upper store row, two gates and
the next flip-flop's scan input, over a net routed 1,293 um round the row.
The ECO upsized combinational drivers only. Run 49 differs from run 48 only
in the ECO, which now upsizes registers too: the register became a
``sg13g2_sdfrbpq_2`` (same clock pin load, a 600 fF limit), its net was
routed again at 0.31 pF, and electrical passes with the worst pin over all
at 60.6 fF against 64 fF (an SRAM data output). Its stages before the ECO
repeat run 48's exactly.

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
   * - project
     - lock, design, goals
   * - function
     - bench (18 items), coverage (99.3% of lines, 98.2% of branches), gate simulation (24 items), mutants (28 of 30 and 18 of 20 caught)
   * - logic
     - size (42,846 logic cells, 7,657 registers), equivalence, the netlist against the RTL, structure, crossings (14 of 14, with no scan_out entry)
   * - timing
     - slack (63 of 63 items: setup, hold, recovery, removal and port timing in every mode and corner), electrical (28 of 28), clocks (27 of 27, clock-pin slew at typical 91.3 ps at worst), parasitics, corners, sdc, constrained, exceptions
   * - layout
     - placement, macros, grid, routing (0 opens, shorts and violations), antenna, power (54.7 mW), IR drop (0.061%, 0.731 mV)
   * - decks
     - DRC (0 violations, the SRAMs as black boxes, density not checked), LVS (12 of 12 items)

Worst slacks in ns:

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
     - +0.172
     - +1.897
     - +2.217
     - +0.208
     - +0.119
     - +0.061
   * - SHIFT
     - +11.006
     - +14.084
     - +15.863
     - +0.208
     - +0.119
     - +0.061

The mutants that survive are the four of release 1.0 (``ti_ram`` ``A_MEN``
stuck at 1, ``cell_reader`` ``start_strip_of`` bit 1, ``time_intlv``
``load_go`` and ``ldpc_ctrl`` ``reader_restart`` in ``word_take_b``).

The extraction notes that the kit's RC rules are nominal only, and that max
and min RC are their capacitance times 1.12 and 0.88. The power figure
comes from the workload run without cell delays, so glitch power is left out.
The netlist is compared with the RTL with ``scan_en`` at 0 only, and the
scan outputs are left out of that comparison.
