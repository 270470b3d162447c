First synthesis and the choice of LANES
=======================================

The block was synthesized by the flow (``make synth``, ABC area script,
slow-corner Liberty) at the planned ``LANES`` of 360 and again at 120. Logic
cells count every standard cell except buffers and tie cells, which the
flow removes or replaces after synthesis.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells in the netlist
     - Buffers and ties
     - Logic cells
     - Flip-flops
   * - 360
     - 107,639
     - 57,875
     - 49,764
     - 8,545
   * - 120
     - 54,841
     - 13,068
     - 41,773
     - 7,609

``LANES`` is set to 120, the value whose count lies nearest the planned
31,000. The count is still about 35% above the plan. The two cell readers
(about 4,600 cells each, half of it 64-bit word and prefetch registers),
the two time interleavers (about 3,600 each, mostly the 120 row pointers) and
the 32-bit BCH encoder (about 5,000) are larger than the plan assumed, so the
planned size is corrected to about 42,000 cells rather than padded or cut.
The lock's ceiling of 62,000 cells is not reached.

At 120 lanes a row update takes three beats. The encoder's own unit
simulation measured 11,210 CORE cycles for the 765-entry Type A code and
14,722 for an 870-entry Type B table, against 50,540 available for a
64,800-bit codeword at 256-NUC in FUNC8.
