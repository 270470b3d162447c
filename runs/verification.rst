Verification runs
=================

Bench and coverage
------------------

The bench of release 1.5, its two runs for the mends (``codes`` with
``block_short_b``, and ``rate_switches``, which was ``rate_switch``) and its
coverage and mutants are recorded in ``runs/release15.rst``, and release
1.4's in ``runs/release14.rst``. The sections below record earlier
releases.

The ten bench runs of design.json pass on the RTL at ``LANES`` = 120
(``signoff run --only lock,design,bench,coverage``, 10 runs, 23 to 29 s of
simulation depending on machine load). The workload run prints:

.. code-block:: text

   figures: bench_starved_requests=0 bench_cell_interval_cycles=8 bench_request_latency_cycles=2

The worst latency of 2 is the second cell of a phase, right after the first
request found no cell. In steady state a request is answered in the next
cycle. Coverage over all runs is 99.34% of lines and 98.21% of branches.

Mutants
-------

The first draw caught 25 of 30 mutants over all modules (26 needed) and 18
of 20 in control logic. The survivors showed three gaps in the bench: no
run used test mode, no CELL reset met DRAIN and was followed by a new
start, and the framer gaps were constant, so one interleaver row counter bit
was always revisited after an even number of cycles. The runs
``test_mode``, ``resets`` and ``deep_interleaver`` were extended for these,
and the RTL was not changed for them.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - before
     - 25 of 30
     - 18 of 20
   * - after
     - 28 of 30
     - 18 of 20

Four mutants survive. Each was read against the RTL and the kit's SRAM
model:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - interleaver SRAM enable stuck at 1
     - the SRAM acts only when its enable meets a write or read enable, and both are 0 whenever the enable would be 0, so only power changes
   * - reader B start strip, one bit stuck at 0
     - it is column 6 in the 16,200-bit 16-NUC mode, which uses columns 0 to 3 only, so the column is never fetched
   * - ``!load_go`` stuck at 1 in the interleaver's FIFO pop
     - a NUC load happens only in STOPPED, where the datapath is held in reset or the FIFO is empty
   * - ``~reader_restart`` stuck at 1 in the reader B word grant
     - the grant then answers a request that the restart has already dropped, and the reader ignores an answer it did not ask for

Own simulations
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Result
   * - four-state reset simulation (Icarus)
     - RTL elaborated by Yosys; synthesized netlist
     - pass, no control output unknown after release; fails as it should on a copy with one reset removed
   * - mode-switch simulation (Verilator, zero delay)
     - synthesized netlist (before the FIFO flush bypass)
     - pass, shortest CELL pulse 6.782 ns over 105,751 edges on each framer clock, cells match the model across FUNC8 to FUNC6 to FUNC8; fails with a 0.485 ns pulse on a copy whose SMP6 gate enable skips its synchronizer
   * - scan shift simulation
     - placed netlist with scan, before the FIFO flush bypass
     - failed with 3,868 mismatches in chains 1 to 4, because the FIFO write-side flush cleared flops during shift; after the bypass the copied netlist passes with 7,609 flops and 0 mismatches, and a copy with two links swapped fails

The scan output is not judged by the four-state simulation. In the
functional modes it is driven by a data flop at a chain end, which can hold
an SRAM word that has not been read yet.

On run 32's final netlist the scan shift simulation passes with 7,615 flops
and 0 mismatches, the mode-switch simulation passes with a shortest CELL
pulse of 6.782 ns, and the four-state simulation of the RTL passes with 0 of
13 outputs unknown after release.

On run 49's final netlist ``make own-checks``, inside the release run's
``make signoff``, passes every own check. The scan shift simulation passes
with 8 chains, 7,657 flops and 0 mismatches, the mode-switch simulation with
a shortest CELL pulse of 6.783 ns at all eight phases, and the four-state
simulation of the RTL with 0 of 13 outputs unknown after release. The view
check compares 788 port checks in FUNC8 and FUNC6 and 808 in SHIFT at each
corner, 3 ps apart at worst. The ECO cells' nets (84 hold buffers, no window
buffer) see at most 0.565 ns of input slew and 83.8 fF of load at slow. The
failing cases of the clock figures (a cut CELL crossing buffer), of the
crossing check (a north register on a channel leaf), of the scan tails (a
missing tail register) and of the ECO nets report (a 1 ps slew limit) fail
as they must. Run 48's own checks, run on its build after its failed
verdict, had passed with the same figures (ECO nets 0.567 ns and 83.2 fF).

NUC points across a CELL reset
------------------------------

The surviving mutants were worked through again against the specification,
and none of them can change an output that the specification fixes. On the
way a fault of the RTL was found. After an odd number of completed NUC
writes, a pulse on ``cell_rst_n`` makes the NUC loader write point
``NUC_ADDR`` (already advanced past the last point written) once more with
the last ``NUC_DATA``, while the specification's reset section keeps every
NUC point. ``cfg_regs`` clears its request toggle only in NUC_WAIT, and the
CELL reset clears the loader's copy, so after the reset the loader sees a
request that it has not answered. The bench misses it because every case
writes all 64 points, an even count. The run ``+test=nuc_keep`` in
``tb/bicm_tb.sv`` rewrites point 5 of ``code_short_r5`` with its own value,
pulses the CELL reset in STOPPED and runs the case:

::

   BENCH FAIL framer A: cell 75 is i 609 q 1ab, expected i 6db q 4ba at 81764.024 ns

That is point 5's value in point 6.

The fix is in ``cfg_regs``: while ``cell_ld_in_reset`` is high the request
toggle is cleared in every state, not only in NUC_WAIT, so it follows the
loader's toggle back to 0 and the loader finds nothing pending after the
reset. ``+test=nuc_keep`` now passes and is listed in ``design.json``. With
the fix and the register copies of the closure (``doc/units.rst``),
sign-off's function checks passed again on the RTL: bench (17 items,
``nuc_keep`` among them), coverage, and mutants (28 of 30 and 18 of 20
caught), with the same four survivors as before (``ti_ram`` ``A_MEN`` stuck at 1,
``cell_reader`` ``start_strip_of`` bit 1, ``time_intlv`` ``load_go`` and
``ldpc_ctrl`` ``reader_restart`` in ``word_take_b``).

NUC points across a CORE reset
------------------------------

A CORE-only reset clears ``nuc_req_toggle``, ``nuc_addr`` and ``nuc_data``
two ``clk_core`` edges after ``core_rst_n`` falls, while the loader is reset
by ``rst_cell_ld_n`` three CELL edges after it. After an odd number of NUC
writes the falling toggle reaches the loader's synchronizer before the
loader's own reset, and the loader writes point 0 with the cleared data. The
run ``+test=nuc_core_reset`` rewrites point 5 with its own value, places the
fall of ``core_rst_n`` so that both ``clk_core`` edges come before the next
``smp8_clk`` edge, restores ``CODE`` and ``CELL`` (the specification keeps
the tables, the NUC points and ``RATE``) and runs ``code_short_r5``:

::

   BENCH FAIL framer A: cell 117 is i 000 q 000, expected i 900 q ad5 at 85724.712 ns

It failed with seeds 1 to 5, and a copy of the run with the fall placed
outside that window passed on the same RTL. The fix takes the toggle out of
the CORE reset: it flips on an accepted ``NUC_DATA`` write and is cleared
while ``cell_ld_in_reset`` is high, so it follows the loader's own reset
(``doc/units.rst``). With it, all 12 listed runs pass (seeds 2 to 5 were
also run for the new one), and the run stays in ``design.json``.

That fix still let a CORE reset during an unanswered NUC write clear the
point and data under a request the loader had not yet taken. The loader's
point and data are now copies in ``cfg_regs`` without a CORE reset, loaded
with the request (``NUC_ADDR`` keeps its own register and its reset value).
``+test=nuc_core_reset`` was extended to cover it: after the placed reset it
measures how long a NUC write takes to be answered (at most 16 ``clk_core``
cycles), then pulses the CORE reset, the CELL reset and both together at
their minimum length in every ``clk_core`` cycle from the accepted write to
four cycles after its answer, each time on a new point written with its own
value, and checks ``NUC_ADDR``, ``RATE`` and ``STATUS`` after each pulse and
every cell of a full case after each kind. It passes on the current RTL:

::

   CORE reset in core_clk cycles 0 to 20 of a NUC write: 9 answered OKAY, 0 SLVERR, 12 cut
   CELL reset in core_clk cycles 0 to 20 of a NUC write: 13 answered OKAY, 8 SLVERR, 0 cut
   CORE and CELL reset in core_clk cycles 0 to 20 of a NUC write: 8 answered OKAY, 0 SLVERR, 13 cut
   BENCH PASS

It fails on both earlier versions of ``cfg_regs``, with point 0 read back as
0 (``cell 117 is i 000 q 000, expected i 900 q ad5``). The points are seen
through the cells only, because the bench may not reach into the design, so
a dropped write and a taken one look alike there (both are allowed), and a
point left half old and half new would not be seen.

Random start state
------------------

With ``+verilator+rand+reset+2`` and start-state seed 3, every run failed on
the first register access (``write response before the write was taken at
334.146 ns``), and seeds 1, 2 and 4 to 9 passed. In that start state both
flip-flops of the CORE reset synchronizer start at 0, so the synchronized
reset is low from time 0 with no falling edge, and the CFG clock does not
run while the divider is held. Verilator then never runs the asynchronous
clear of ``cfg_regs``, which keeps a random response valid. In silicon the
clear acts on the level, so this is a property of the simulation, not of the
RTL. The bench's ``power_on`` now raises ``core_rst_n`` for three
``clk_core`` edges before asserting it, and ``resets`` and
``nuc_core_reset`` pass with start-state seeds 1 to 12. Sign-off's bench runs
every listed run with start-state seed 1.

Release 1.3 bench
-----------------

The bench of release 1.3 is ``tb/`` with ``eco/tb.patch`` applied, run on
the patched RTL through ``eco/design.json`` (``make patch-src`` builds the
copy). It keeps the twelve runs. The workload run is unchanged apart from one
``STATUS`` read after the stop, and its figures stay at 0 starved requests,
8 cycles per cell and a worst latency of 2. The runs together take 25.8 to
30.1 s of simulation under a machine load of about 12.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks added
   * - ``workload``
     - neither flag set after the stop
   * - ``codes``
     - framers request at the rated rate (one cell every 8 CELL cycles), neither flag set after each of the 8 cases
   * - ``drift``
     - neither flag while A waits on the store, ``late_a`` alone once A's waiting request is answered, both at the end
   * - ``nuc_keep``
     - flags 0 after reset; B back to back after 16 answers sets ``late_b`` alone; the flag held in DRAIN and STOPPED; cleared by the next START; answers that wait only for the first cells after a start set neither flag; A back to back sets ``late_a`` alone, held in STOPPED; a CELL reset in STOPPED clears it
   * - ``nuc_core_reset``
     - both flags set after each case at a gap of 2, and 0 after every CORE, CELL or combined reset
   * - ``resets`` (two seeds)
     - flags 0 after both resets and after each CORE reset
   * - ``rate_switch``
     - every stop in FUNC8, FUNC6 and FUNC8 through the STOPPED window check

The STOPPED window check stops A one cell short and B two cells short, so
that A holds a ready cell when B's last cell empties the FIFO. CELL writes are
then issued back to back from the CFG edge on which release 1.2 enters
STOPPED until one is accepted, and from the accepted write (or the first
``STATUS`` read of STOPPED) until the next START any answer on either port
fails the run. On release 1.2's RTL with the patched bench the check fails:

.. code-block:: text

   FAIL  bench        14 of 18 items passed, 54 s
         fail run/test=rate_switch: BENCH FAIL rate_switch: framer A answered 14.8 ns after the CELL write was taken at 318592.528 ns

The other three failures on release 1.2 (``drift``, ``nuc_keep``,
``nuc_core_reset``) are flag checks, since release 1.2 has no flags. On the
patched RTL every write placed in the window is refused (``STATUS`` reads
DRAIN), A is answered in DRAIN, and the first write is accepted 80 to 96 ns
after that answer.

Coverage on the patched design is 99.36% of lines (1,398 of 1,407) and
98.12% of branches (573 of 584). The mutants draw 28 of 30 over all modules
and 18 of 20 in control logic; the four survivors are those of release 1.2,
and none of the 50 drawn mutants falls in the new logic. Five mutants of the
new logic were therefore simulated by hand on a copy of the patched RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - late when the wait is 6 or more, not 5
     - ``nuc_keep``
   * - ``!req`` dropped from the late condition
     - ``nuc_keep``, after a check of a ready cell answered after a pause was added (it survived before)
   * - saturation of ``wait_count`` dropped
     - ``drift``
   * - the first answer after a start counted
     - ``workload``, ``codes``, ``drift``, ``nuc_keep``
   * - STOPPED one CORE cycle after the hold instead of after ``cell_ack`` falls
     - ``rate_switch``, ``nuc_keep``

Listed weaknesses of the release 1.3 bench:

- The drift run cannot show the flags never set. By construction it makes
  each channel wait on the store in turn, so its answers are late by the
  flag's definition (more than 5 CELL cycles after the request), and the run
  checks that both flags are then set.
- A request rate faster than one cell every 8 CELL cycles does not by itself
  set a flag. With one interleaver row, back-to-back requests are answered
  within 4 cycles, and the ``resets`` runs at a gap of 2 never set a flag.
  The specification states the rule as a latency.
- The ``codes`` run now requests at the rated rate. Back-to-back requests
  are still exercised in ``tables``, ``nuc_drain``, ``nuc_core_reset``,
  ``rate_switch``, ``deep_interleaver`` and ``test_mode``.
- The window stimulus is placed on release 1.2's exact entry into STOPPED. A
  design that entered STOPPED later, but still before the hold arrived, is
  caught only where a write lands in that gap. The hand-made mutant of that
  kind was caught, but not in every window.
- In the ``resets`` runs the flags are never set before the CORE reset, so
  those checks only show the flags at 0 after reset.
