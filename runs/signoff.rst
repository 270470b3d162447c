Sign-off of run 24
==================

``signoff run signoff/bicm.toml`` was run on run 24's ``6_final`` database
and GDS in five parts at once (``--only function,project``, ``logic``,
``timing``, ``layout`` and ``decks``, each with its own ``--out`` and three
cores), because a whole run on this block takes longer than the time left
for it. Each part's verdict is SIGNOFF PARTIAL or FAIL, so nothing here is
signed off. Modes FUNC8, FUNC6 and SHIFT were timed at
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
     - Failed (listed in signoff/pending)
   * - function and project
     - lock, design, bench (16 items), coverage, gate simulation (20 items: both netlists, three random starts and all ones), mutants, goals
     - record (no runs/signoff.csv yet)
   * - logic
     - size, equivalence, structure (after listing the AXI4-Lite constant response bits and the ignored byte-offset address bits)
     - crossings: one scan chain passes from the first stage of the SMP6 rate synchronizer into a lockup latch
   * - timing
     - parasitics, corners, sdc, constrained, exceptions
     - slack, clocks, electrical
   * - layout
     - placement, macros, grid, power (56.7 mW), IR drop (0.10%)
     - routing (835 markers, 179 shorts), antenna (80 nets)
   * - decks
     - LVS: 11 of 12 items
     - LVS shorts (10, one VDD to VSS at a placement buffer); DRC had not finished when the session ended

The worst setup path at slow in FUNC8:

.. code-block:: text

   fail setup/FUNC8/slow_1p08V_125C: -1.5123 ns (at least 0),
     u_ldpc_ctrl.source_full$_DFFE_PN0P_/Q to u_ldpc_ctrl.source[19]$_DFFE_PN0P_/D;
     120 of 16355 endpoints miss, by 54.69 ns in all

The flow's own extraction read -0.752 ns on the same database, and its
estimate at global route -0.383 ns. The enable of the encoder's 360-bit
source register reaches all of its flops from one register, and the routed
tree of that net is slower than either estimate. Duplicating the enable
register per slice, or an ECO that clones its driver, is the next step.

In SHIFT the forwarded clocks fa_clk and fb_clk carry scan_clk through the
CELL tree and miss the 50% output budget by 2.11 ns, the FIFO pointer
synchronizers miss hold by up to 0.558 ns because SHIFT clocks both sides
from one scan clock, and the CFG divider, a port register in SHIFT, sits
2.04 ns from the mean of the port registers. These are constraint and tree
decisions for SHIFT that were not settled in this run.

Not finished: ``rtl`` (netlist against the RTL by random cycles) and DRC
did not finish before the session ended, and the ``record`` figures were not
written (``--record`` was not used).
