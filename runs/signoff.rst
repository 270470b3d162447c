Sign-off of run 37
==================

Run 37 is release 1.1. It was built by ``make signoff`` in a clean clone of
the repository into an empty build folder, with the locked limits beside the
clone, and taken up again from the tree, the global route and the ECO after
the faults listed in ``runs/physical_design.rst`` (run 37). ``make views``
then wrote the hand-off views. The pending list was rewritten from a
sign-off of the timing groups on that build (commit "Pending list rewritten
from run 37").

A first ``signoff run signoff/bicm.toml -j 14 --record`` on the build failed
crossings:

.. code-block:: text

   fail unlisted/FUNC8: 1 crossings with no [[crossing]] entry:
     u_fifo_b.u_pointer_sync[3].u_wr_to_rd.q (smp8_clk) to scan_out[6] (core_clk)
   fail other/u_intlv_a.*: u_intlv_b.*: matches no crossing that an earlier entry has not taken

The scan chains are stitched by place, and in run 37 the chains that end in
the CELL domain end on an output register of ``u_intlv_a`` and on the write
pointer synchronizer of ``u_fifo_b``, where the configuration named both
interleavers. That run was stopped while its deck checks ran, the entry was
corrected (commit "Scan-out crossing entry: run 37's chain ends are an
u_intlv_a output register and the u_fifo_b pointer synchronizer"), and
``signoff run signoff/bicm.toml -j 14 --record`` ran again in full on the same
build from that commit. FUNC8, FUNC6 and SHIFT were timed at
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C with sign-off's own
extraction.

The verdict is SIGNOFF PASS: 29 checks pass, lock among them, and frozen,
rebuilt, levels, faults and record are not applicable (nothing frozen or
rebuilt, no hardened block, no fault listed, and the record written rather
than compared). ``runs/signoff.csv`` is this run's record.

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
   * - project
     - lock, design, goals
   * - function
     - bench (18 items), coverage (99.3% of lines, 98.2% of branches), gate simulation (24 items), mutants (28 of 30 and 18 of 20 caught)
   * - logic
     - size (42,846 logic cells, 7,657 registers), equivalence, the netlist against the RTL, structure, crossings
   * - timing
     - slack (63 of 63 items: setup, hold, recovery, removal and port timing in every mode and corner), electrical (28 of 28), clocks (27 of 27, clock-pin slew at typical 86.6 ps at worst), parasitics, corners, sdc, constrained, exceptions
   * - layout
     - placement, macros, grid, routing (0 opens, shorts and violations), antenna (0 nets), power (58.0 mW), IR drop (0.076%, 0.912 mV)
   * - decks
     - DRC (2,341 s, the SRAMs as black boxes, density not checked), LVS (12 of 12 items)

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

The mutants that survive are the four of release 1.0 (``ti_ram`` ``A_MEN``
stuck at 1, ``cell_reader`` ``start_strip_of`` bit 1, ``time_intlv``
``load_go`` and ``ldpc_ctrl`` ``reader_restart`` in ``word_take_b``).

``signoff run signoff/bicm.toml -j 14 --release`` then ran on the same build
from the commit that holds this record. Its verdict is SIGNOFF PASS, with 30
checks passed, record (18 of 18 figures) among them, and frozen, rebuilt,
levels and faults not applicable.

The extraction notes that the kit's RC rules are nominal only, and that max
and min RC are their capacitance times 1.12 and 0.88. The power figure
comes from the workload run without cell delays, so glitch power is left out.
The netlist is compared with the RTL with ``scan_en`` at 0 only, and the
scan outputs are left out of that comparison.
