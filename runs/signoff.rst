Sign-off of run 32
==================

``signoff run signoff/bicm.toml`` was run on run 32, the ECO database in
``build/flow/results/ihp-sg13g2/bicm/eco``, in five groups at once
(``--only decks``, ``timing``, ``layout``, ``logic`` and
``function,project``, each with its own ``--out``, three cores and
``--record``). Each group's verdict is SIGNOFF PARTIAL, OPEN or FAIL, so
nothing here is signed off. FUNC8, FUNC6 and SHIFT were timed at
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C with sign-off's own
extraction. The groups ran with the pending list of run 24, so rows that no
longer matched a failure were reported as failures to remove; the list was
then rewritten from these results.

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
     - Failed (listed in signoff/pending)
   * - function and project
     - lock, design, bench (16 items), coverage, gate simulation (20 items: both netlists, three random starts and all ones), mutants (28 of 30 and 18 of 20 caught), goals, record (figures written)
     - \-
   * - logic
     - size, equivalence, the netlist against the RTL, structure, crossings
     - \-
   * - timing
     - parasitics, corners, sdc, constrained, exceptions, clock slew
     - setup at slow, SHIFT forwarded clock outputs and 5 SHIFT hold paths, SHIFT port skew, slew and capacitance, 3 unbuffered scan ports
   * - layout
     - placement, macros, grid, routing (0 opens, 0 shorts, 0 violations), power (59.9 mW), IR drop (0.10%)
     - antenna (1 net)
   * - decks
     - DRC (2,583 s, the SRAMs as black boxes, density not checked), LVS (12 of 12 items)
     - \-

The worst setup paths at slow:

.. code-block:: text

   fail setup/FUNC8/slow_1p08V_125C: -3.1597 ns (at least 0),
     u_clk_rst.dp_release$_DFF_P_/Q to u_intlv_b.din_half[29]$_SDFFE_PP0P_/D;
     1012 of 16357 endpoints miss, by 1132 ns in all
   fail setup/FUNC6/slow_1p08V_125C: -2.6793 ns (at least 0),
     u_ldpc_ctrl.phase[0]$_DFF_PN0_/Q to u_ldpc_ctrl.word_data[17]$_DFFE_PN0P_/D;
     180 of 16357 endpoints miss, by 81.03 ns in all

At the typical corner FUNC8 has +1.648 ns. The misses are long routed nets
on weak drivers, whose extracted capacitance is about twice the flow's
global-route estimate (``runs/physical_design.rst``, run 32). Hold passes in
FUNC8 and FUNC6 at every corner (+0.049 ns at fast).

In SHIFT the forwarded clocks fa_clk and fb_clk miss the 50% output budget
by 1.767 ns at slow. Their falling edge is the data, and it comes at half the
scan period, so the row cannot be met by any layout. The CFG divider, which
R8 clocks ahead of the CORE root, is the one port register over the SHIFT
port skew limit (2.144 ns against 1.2). Five FIFO pointer synchronizer paths
miss hold by up to 0.148 ns at fast after the ECO and the second route.

The sign-off extraction notes that the kit's RC rules are nominal only, and
that max and min RC are their capacitance times 1.12 and 0.88. The power
figure comes from the workload run without cell delays, so glitch power is
left out.
