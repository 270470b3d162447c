Design review
=============

The plan was reviewed twice against the requirements by working concrete
cases through it. R1 to R16 come from the first review, S1 to S6 from the
second. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their ``+test=`` plusarg in ``tb/bicm_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 64,800 at 7/15 is a Type A code (Q1 = 3, Q2 = 93). Accumulating all 96 rows, with no input for the three extra table groups, makes every part-2 bit wrong.
     - high
     - ``CODE.type_a``, ``q1`` and ``q2``; passes over the Q1 rows only; part-1 rows read back as extra input groups through the rotator; no pass over part 2.
     - model test of the parity checks; bench ``tables`` (64,800 at 7/15)
   * - R2
     - 4-bit entry counts hold 15, but group degrees reach 32 (16,200 at 8/15).
     - medium
     - 6-bit counts, five a word; 870 entries fit against 765 in the largest code.
     - bench ``tables`` (degree-32 group, 765-entry table)
   * - R3
     - Restarting the A/B alternation at each codeword starves channel B after about 770 codewords of 2,025 cells.
     - medium
     - The alternation follows the stream's cell count across codewords.
     - model test; bench ``drift`` (2,025 cells per channel over two codewords)
   * - R4
     - An inclusive prefix in pass 2 turns row 0 column 0 into the next parity bit, so every Type B codeword is wrong.
     - medium
     - Exclusive prefix of the last row, latched before pass 2 writes.
     - model test with one information bit and an inclusive variant that fails; bench against the model
   * - R5
     - Parity rows were never cleared, so a reused slot or a power-up SRAM adds stale data.
     - medium
     - Every parity row of the slot is cleared in the write slot before the first entry.
     - bench ``codes`` (back-to-back codewords into reused slots); gate simulation from random memory contents
   * - R6
     - A CELL reset forced the FIFO read pointer to zero while the CORE side refilled, so delivered labels were sent again; the interleaver held old labels.
     - high
     - Fixed restart order with both FIFO sides and CELL held; readers restart at a codeword; fill cells come from the revolution count, never the SRAM.
     - bench ``rate_switches`` and ``resets``; mode-switch netlist simulation
   * - R7
     - Scan shift passed through the reset synchronizers and cleared chains.
     - medium
     - ``test_mode`` bypasses the port resets' synchronizers and holds internal resets inactive; SHIFT times every port against ``scan_clk``.
     - scan shift simulation; sign-off in SHIFT
   * - R8
     - The CFG divider as an ordinary CORE sink put CFG registers 1.2 ns after CORE.
     - medium
     - The divider is clocked from the CORE trunk ahead of the root delay; CORE and CFG form one skew group.
     - clock figures script; hold in sign-off
   * - R9
     - ``core_rst_n`` alone cleared the rate and moved the mux to SMP8 while the framers stayed on SMP6.
     - medium
     - ``RATE`` is cleared only when both resets are seen together; the mux opens only the selected gate.
     - bench ``resets`` (each reset alone in FUNC6 mid-traffic)
   * - R10
     - A bit-ordered rotator in the row channel needs more tracks than Metal3 and Metal5 give.
     - high
     - ``row_shift`` is a compact block at the west mouth; the rotated bus is ``LANES`` wide; one 64-bit word bus to the readers.
     - placement and global route congestion in runs/
   * - R11
     - Six of the eight 16,200-bit frames end within a word, and the port had no byte enables.
     - medium
     - ``bb_tkeep`` marks the bytes of the last beat.
     - bench ``codes`` at every 16,200-bit rate
   * - R12
     - Modulation, depth or NUC points changed while cells are in flight remap interleaved cells.
     - medium
     - CELL configuration changes only while STOPPED, and every start flushes the interleaver.
     - bench ``tables`` (SLVERR outside STOPPED), ``workload`` (rate change through a stop)
   * - R13
     - The locked cell count of 62,000 passes up to 93,000 synthesized cells.
     - none
     - The lock is a ceiling at twice the estimate; the size is set by ``LANES`` and reported.
     - first synthesis counts in runs/
   * - R14
     - The lock bounds neither insertion nor skew.
     - none
     - The project's clock figures script measures every sink, SRAM clock pins included, at every corner and mode.
     - clock figures script
   * - R15
     - ``LANES`` moves only about 1,000 cells.
     - note
     - The rotator output, XOR and write data are ``LANES`` wide; the planned size is corrected, never padded.
     - first synthesis at 360 and 120 in runs/
   * - R16
     - ``scan_clk`` reaches the east roots about 1 ns late in SHIFT.
     - note
     - A buffered scan trunk; skew in SHIFT held per root branch, with lockup latches between branches.
     - clock figures script in SHIFT
   * - S1
     - Loading a new code's table while the encoder runs mixes old and new entries in one codeword, and readers apply a new permutation to an old codeword.
     - high
     - Table and code writes are accepted only in STOPPED, which is reached through DRAIN: input stops at a frame boundary, the encoder finishes, the readers empty the store. Other writes end with SLVERR.
     - bench ``tables``
   * - S2
     - The NUC table could be loaded neither inside a restart (CELL in reset) nor outside it (live traffic).
     - medium
     - In STOPPED the CELL clock, the NUC loader and the interleaver SRAM port run while the datapath, FIFOs and framer answers are held.
     - bench ``tables`` (NUC load in STOPPED)
   * - S3
     - After a CELL reset with drifted framers, the two readers restarted at different codewords, so both channels sent the same half of every codeword.
     - high
     - Both readers restart at the oldest codeword that neither had begun, channel A first; slots either had begun are freed.
     - bench ``resets`` with drifted framers
   * - S4
     - The framer ports are timed against ``cell_clk``, which the framers never receive.
     - high
     - ``fa_clk`` and ``fb_clk`` carry the CELL clock out beside each framer port, taken after the rate and test muxes.
     - bench framer models clocked by ``fa_clk`` and ``fb_clk``; sign-off of the framer ports
   * - S5
     - An asynchronous reset edge during an interleaver write can move the SRAM controls inside the hold window and corrupt a NUC point.
     - medium
     - Every reset is sampled by two flip-flops of the domain for assertion as well as release, so SRAM controls change only after clock edges.
     - unit structure (no SRAM control flip-flop has an asynchronous clear); crossings check of the reset synchronizers
   * - S6
     - A CELL reset during a NUC write left the CFG toggle behind, so the next write was skipped but reported complete.
     - medium
     - A NUC write waiting for the CELL side when it resets ends with SLVERR, and the CFG toggle is cleared.
     - bench ``nuc_drain`` (NUC write racing a CELL reset)

Band clock trees
----------------

The change to one clock tree for each band between the store rows (release
1.2) was reviewed against the floorplan and run 37's layout. T1 to T6 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The nets that must still cross a row (the band trunks to the north and south bands and the CELL branches) would be left to the global router, which took single-load nets across a row around it in run 37 (31 nets over 130 ps). One such detour behind a band root makes the whole band late.
     - high
     - Crossing and entry buffers fixed at the halo edges, in line through the first strip gap (CORE) or along the east corridor (CELL). The global route of each crossing is held within 10% of its pins' distance, and so is the routed wire.
     - ``make route-gate`` (crossing lengths); clock figures ``crossing_length`` on the final layout
   * - T2
     - Sinks west of the store, where no row lies, would join whichever tree is nearest and make a band's tree wrap round the west ends of strips 0 and 3.
     - medium
     - West sinks are sorted by the same row lines; the channel band's west part is a band of its own, because one tree over the whole channel reached it 0.2 ns late (run 38).
     - tree-stage crossing count; clock figures ``clock_crossings``
   * - T3
     - Paths between bands lose the clock path that they shared below the old trunk end, about 10 ps for each 0.1 ns under the 5% derate, on frequent paths such as the word bus and ``ldpc_ctrl`` to the store.
     - medium
     - The bands split at the end of the common trunk, at the first strip gap, and the crossing stages are short.
     - ``make route-gate`` (setup and hold between bands against run 37's global route); sign-off timing
   * - T4
     - Band trees of different size come out with different latencies. Matching them with delay cells at slow leaves them apart at fast, and matching their means leaves the band with the widest spread late at its latest sinks (run 39).
     - medium
     - Bands are aligned on their latest sinks with buffers and a downsized root buffer; the common root delay then sets the CORE mean.
     - clock figures (insertion and skew at every corner)
   * - T5
     - The ECO moved the CFG test mux 402 um to its divider and buffered the wire, so the tree stage judged a CFG root that sign-off never timed.
     - medium
     - The tree step places the mux beside the divider with a branch buffer below it; the ECO no longer moves it.
     - clock figures ``insertion_CFG`` and ``skew_CORE``
   * - T6
     - A check that counted only the y of a net's pins, and skipped clock nets, could not see the crossings at all.
     - medium
     - ``flow/clock_crossings.tcl`` counts clock nets with a store row or macro across the whole bounding box of two of their pins, at the tree stage, at global route and on the final layout.
     - ``make check-clock-crossings-case`` (a north register hung on a channel leaf must fail); run 37's tree fails with 31 nets

ECO after the band trees
------------------------

Run 48, the first clean run with the band trees, failed sign-off on one pin.
E1 and E2 come from reading its ECO log and its sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO upsized only combinational drivers, so a register output over its capacitance limit stayed over: ``u_ldpc_ctrl.stored[83]`` Q, 310.1 fF against 300 fF, a net routed 1,293 um round the upper store row (run 48).
     - high
     - Registers are upsized as other drivers are, to the next size that is not a don't-use cell (``sg13g2_sdfrbpq_2``: the same clock pin load, a 600 fF limit).
     - sign-off electrical on run 49 (0 pins over in every mode and corner)
   * - E2
     - Hold was repaired once in FUNC8; the estimate of the new buffers' nets then read -0.039 ns at fast, and only SHIFT's repair, which follows, brought those paths back (run 48).
     - medium
     - A second hold round runs where the estimate leaves hold under half the margin, in FUNC8 and in SHIFT.
     - ECO log of run 49 (FUNC8 hold at fast -0.039 ns after round 1, +0.061 ns after round 2); sign-off hold

Late-answer flags and the STOPPED wait
--------------------------------------

The change of release 1.3 was reviewed in the same way before its RTL was
written. R22 to R28 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The first plan exchanged I and Q in each channel for an upconverter that inverts the spectrum. An exchange turns a cell c into j c*, but an inversion also mirrors carrier k to -k, and the framer's pilots never pass through the exchange, so the receiver still sees an inverted channel whose data no longer matches its pilots.
     - high
     - The exchange is dropped. The change is a late-answer flag for each framer port, which software could not observe before.
     - bench runs that check the flags (``runs/verification.rst``)
   * - R23
     - With keep = placement, the [frozen] check reports every start cell that the patch sweeps under its synthesis name, which no planned pattern matched. A pattern for the patch's new gates matches nothing, an entry that matches nothing fails, and the table takes one reason.
     - high
     - ``except`` names the added clock-tree cells (new registers, lockup latches, leaf buffers, spare flops) and each removed start cell as the check prints it, generated by ``eco/frozen_except.py`` from the deterministic rebuild. New gates are not listed, and the ``cells_removed`` goal equals the listed removals.
     - frozen and goals in the ECO's sign-off
   * - R24
     - The clock figures take every register clock pin and fail ``unreached_sinks`` for one that no clock port reaches, so each tied spare flop fails the check on the ECO database.
     - medium
     - ``CLOCK_FIGURES_EXCLUDE`` (empty for release 1.2) leaves out the ``spare_*`` instances and prints their count. The failing case is kept.
     - ``make check-clock-spares-case`` and ``make check-clock-figures-case`` on the ECO database
   * - R25
     - Release 1.2 has one chain of 958 flops and seven of 957. New registers stitched into the nearest chain beside their unit put several into one chain, which then differs from the others by two or more, and the floorplan check fails.
     - medium
     - New registers go between neighbours of their own clock root, the chains are cut again to differ by at most one, a lockup latch is added wherever a chain changes root, every chain keeps its tail, and the ECO writes its own chain file.
     - floorplan check, scan shift and ``make check-scan-chains-case`` on the ECO database
   * - R26
     - The SRAMs, taps and fixed clock crossing buffers are FIRM or FIXED in release 1.2. Setting every start cell PLACED after the ECO's detailed placement frees them, the floorplan check reports the SRAMs as not fixed, and a later legalization may move the crossing buffers.
     - medium
     - Each instance's status is recorded before the ECO's placement and restored after it. Only the PLACED start cells are locked and released.
     - floorplan check, [frozen] placement (``cells_moved`` 0)
   * - R27
     - The plan ran lock, design and bench of the ECO configuration in CI, while coverage and mutants are required in CI from RTL freeze on.
     - medium
     - CI runs coverage and mutants of the ECO configuration on the patched copy. Release 1.2's bench and mutants run in ``make signoff-base``.
     - ``.ci/run``
   * - R28
     - DRAIN enters STOPPED and raises ``cell_hold`` in the same CORE cycle, and the hold reaches the CELL side two or three CELL cycles later (up to about 54 ns in FUNC6). A CELL write accepted in that window changes ``cell_mod`` or ``ti_rows`` while the datapath may still answer a request, against the STOPPED row and the reason of the ``static`` crossing entry. Release 1.2 has this window.
     - medium
     - STOPPED is entered, and the stopped-only writes are accepted, only once ``cell_ack`` is low. Until then the state reads DRAIN.
     - bench: CELL writes back to back from the end of DRAIN, no answer after the accepted one; the check fails on release 1.2's RTL

Function faults of release 1.3
------------------------------

Release 1.3 was simulated at its ports at ``LANES`` 120 and 360, and three
faults of the function were found. R29 to R31 are these, each mended in
release 1.4 with a bench run that fails on release 1.3's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - ``drain_done`` took the FIFOs' write-side empty flags, which a pop clears, while the interleaver still holds the popped label in its pipeline or answer stage. The hold then resets the datapath, and at a stop at 16,200 bits 13/15 with one interleaver row channel A answers 1,012 of its 1,013 cells. The framer waits for the last one for ever.
     - high
     - Each FIFO counts the entries whose cells the interleaver has answered (its ``ack``) in a third Gray counter on the read side. ``drain_done`` takes ``wr_drained``, that count synchronized into CORE and equal to the write pointer. One Gray count cannot show an entry as gone while its cell is still held, which a separate idle flag beside the read pointer could.
     - bench ``stop_answers`` (1,013 and 1,012 cells before STOPPED), and every run that stops the block now counts all cells
   * - R30
     - ``req_pending`` ran on the datapath reset, which the hold at the end of DRAIN asserts, so a request pending at the hold, or made in STOPPED or START, was dropped. The framer may not ask again and waits for ever.
     - high
     - ``req_pending`` runs on the loader reset (``cell_rst_n`` and ``core_rst_n``), and the request is answered with the first cell after the next START.
     - bench ``stop_answers`` (A's request from DRAIN and B's from STOPPED answered after START)
   * - R31
     - The readers formed cell c from V[b C + c], a rule of the specification's own that agrees with A/322's Type A block interleaver only where the group count divides by eta. Every 16,200-bit code and 64,800 bits at 256-NUC put out cells that an ATSC 3.0 receiver does not deinterleave.
     - high
     - The readers, the model and the specification follow the Type A block interleaver of A/322 section 6.2.3 with its two parts. Each column reads its whole groups of part 1 and then its run of part 2.
     - bench ``codes`` (``block_short_qpsk``: 16,200 bits at 8/15, QPSK, whose first cell differs), model tests of both parts at both lengths, and every 16,200-bit case against the model

Release 1.4 at its ports
------------------------

Release 1.4 was simulated at its ports at ``LANES`` 120 and 360, and two
faults were found. R32 and R33 are these, each mended in release 1.5 with a
bench run that fails on release 1.4's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R32
     - The readers applied the Type A block interleaver to every code and modulation, but A/322 section 6.2.3 gives 25 of the 64 pairs the Type B block interleaver. In the case ``block_short_b`` (16,200 bits, 7/15, 16-NUC) 3,738 of the codeword's 4,050 cells differ from the standard's, and a receiver cannot deinterleave them.
     - high
     - ``cell_reader`` decodes the type from ``code_long``, ``k_groups`` and ``cell_mod``. In Type B column b reads every eta-th group from group b in part 1, and in part 2 column 0 fetches each word once for every column, which steps eta bits a cell. The model, the specification and every case follow.
     - bench ``codes`` (``block_short_b``: 16,200 bits at 7/15, 16-NUC), the ten Type B cases in the other runs, model tests of the pair table and of both parts
   * - R33
     - Both resets asserted during a rate switch cleared ``mux_select`` in the middle of the enable handshake. The SMP8 gate could reopen for one phase while the SMP6 gate opened on its stale view of the SMP8 enable, and CELL carried pulses down to 1.2 ns.
     - high
     - ``mux_select`` takes a cleared ``RATE``, like a written one, only once the switch has settled, and its status synchronizers have no reset, so the clear sees the gates during the reset. A clear held for 20 CORE cycles, longer than any handshake, is taken without waiting, which brings the select out of its unknown power-up state. Both resets must now be held for 400 ns at power-up.
     - bench ``rate_switches`` (64 switches with both resets 0 to 100 ns after the ``RATE`` response), the four-state simulation with the power-up reset
