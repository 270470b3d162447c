Release 1.6 (runs 58 and 59)
============================

Release 1.5's layout (run 56) gave SIGNOFF PASS, but two of the project's
own clock figures missed their limits on its final database: the baseband
port registers came in under the 2.1 ns of their window at slow, and one
inner pin of the CORE tree saw more than 150 ps at typical. Release 1.6
mends both in the flow and is a new layout of the same RTL, run 58. Run 59
is the mended ECO stage alone on run 56's routed database. No RTL changed.

The misses on run 56
--------------------

``scripts/clock_figures.tcl`` looked for sign-off's extraction as
``slow.spef``, ``typ.spef`` and ``fast.spef``. Sign-off names its files by
the corner's library view (``slow_1p08V_125C.spef`` and so on), so the
script read the flow's own ``6_final.spef`` for every figure of runs 56 and
57, while release 1.5's record said sign-off's. The script now finds
sign-off's files under their names (commit "Clock figures read sign-off's
extraction under its file names ..."). On run 56's final database with
sign-off's files the two figures still fail, and two others move:

.. code-block:: text

   FUNC8       slow  baseband_window          2.079-2.131   2.1-2.7  FAIL
   FUNC8       typ   clock_pin_slew               0.208     0.150  FAIL
   FUNC8       slow  insertion_CORE               2.635       2.7  ok    (2.558 on the flow's extraction)
   FUNC8       slow  skew_CORE                    0.430       0.6  ok    (0.401)

These are the failing runs of the mend: the clock figures on run 56's
database, and the gate on run 56's global route with its new window (below),
which fails at 2.260 ns against 2.35 ns in FUNC8 and FUNC6.

Port registers. The 39 registers behind ``bb_*`` hang on seven leaves of
the CORE south band beside the west pins (``clkbuf_leaf_18``, ``19`` and
``54`` to ``57`` and ``62`` of ``core_tree_south``). The south band held the
latest sink before the root delay, so it got no delay stages of its own,
and the port registers sat at the early end of the CORE spread: 2.122 to
2.157 ns on the placement estimate (CORE mean 2.266 ns), 2.260 to 2.306 ns
at global route and 2.079 to 2.131 ns with sign-off's extraction. The gate
judged them against the final 2.1 ns with no margin.

Clock-pin slew. Four ``sg13g2_buf_16`` nets of the CORE channel band,
``clknet_5_5_0``, ``5_6_0``, ``5_7_0`` and ``5_13_0`` of
``core_tree_channel``, each drive two to five leaf buffers 560 um to 590 um
away in the channel between the store rows. The detailed route took them
round the crowded channel: ``clknet_5_5_0`` runs in short Metal3 to Metal5
pieces with 43 vias, and its resistances sum to 1,205 ohm in sign-off's
extraction against 966 ohm in the global route's estimate. At the leaf inputs it reads 0.245 ns
at slow, 0.208 ns at typical and 0.183 ns at fast, where the global route
read 0.111 ns at typical; ``clknet_5_6_0`` read 0.092 ns at global route and
0.189 ns on the final layout. On such nets the wire sets the edge, and the
typical corner is only about 15% faster than the slow one, against a third
on nets whose driver sets it. The ECO stage upsized only buffers whose loads
saw more than 200 ps at slow, and these drivers were already the largest.

Mends
-----

- Tree step (``flow/cts_post.tcl``): each leaf that clocks a port register
  gets ``sg13g2_buf_4`` buffers ahead of it, one round at a time, until its
  earliest sink reaches 2.3 ns on the placement estimate.
- Gate before detailed routing (``scripts/clock_figures.tcl``): the port
  registers are held to 2.35 to 2.7 ns at global route, 0.25 ns over the
  window's lower end for the 0.181 ns by which run 56's registers came in
  earlier on the final layout. The slew limit stays at 130 ps with the
  reason in the script: the global route read 0.092 ns on a pin that read
  0.189 ns on the final layout, 14 of the 1,379 clock nets of run 56's
  global route read more than 0.09 ns, and the tree step does not aim that
  low. The final slew is mended after the route instead.
- ECO stage (``flow/eco.tcl``): a leaf of a port register whose earliest
  sink comes in before 2.25 ns on the extracted layout gets buffers ahead of
  it up to 2.25 ns. A clock net whose loads see more than 150 ps at slow
  has its buffer upsized one step, or, at ``sg13g2_buf_16``, gets a second
  ``sg13g2_buf_16`` halfway to the loads over 150 ps, which takes them.
- The three steps and the clock figures find the port registers with one
  procedure, ``bicm_port_registers`` in ``flow/clock_nets.tcl``.

Run 58, first tree
------------------

Run 58 is ``make signoff`` in a clone of commit "Tree: leaves of the
baseband port registers get buffers ...", into a copy of run 56's build
folder. The clone's files were newer than the copied results, so the flow
built everything again from synthesis. Up to the tree step's new port
register step the tree was run 56's (the same band means and root delay).
The step added two buffers ahead of each of the seven leaves and read the
registers at 2.372 to 2.418 ns. The gate failed on CORE insertion alone:

.. code-block:: text

   figure SHIFT slow insertion_CORE 2.706 2.7 {5732 sinks, latest u_ldpc_ctrl.source\[329\]$_DFFE_PN0P_/CLK} FAIL
   FUNC8       slow  insertion_CORE               2.700       2.7  ok
   FUNC8       slow  baseband_window          2.501-2.571  2.35-2.7  ok
   FUNC8       typ   clock_pin_slew               0.111     0.130  ok

With the mean CORE arrival at 2.272 ns on the placement estimate, the
latest sink had come to 2.660 ns at global route in run 56 and to 2.706 ns
here. The root delay now aims at a mean of 2.25 ns (commit "Tree: CORE mean
target 2.25 ns ..."). Its stages are coarse: two ``sg13g2_buf_2`` in place
of one ``sg13g2_dlygate4sd1_1`` gave 2.204 ns.

Run 58
------

Run 58 was taken up again from the tree step at that commit. The tree step:

.. code-block:: text

   bicm cts: core_clk mean arrival 2.204 ns after core_root_delay_a of 2 stages (sg13g2_buf_2 sg13g2_buf_2)
   bicm cts: 39 baseband port registers on 7 leaves, 14 buffers ahead of them, from 2.304 to 2.351 ns

The gate before detailed routing passed:

.. code-block:: text

   FUNC8       slow  insertion_CORE               2.640       2.7  ok    (2.646 in SHIFT)
   FUNC8       slow  skew_CORE                    0.327       0.5  ok
   FUNC8       slow  baseband_window          2.444-2.514  2.35-2.7  ok
   FUNC8       typ   clock_pin_slew               0.111     0.130  ok
   route gate: setup_overall           0.401 ns, reference 0.114 ns, ok (all paths, FUNC8 slow)
   route gate: hold_overall            0.076 ns, reference 0.056 ns, ok (all paths, FUNC8 fast)

The ECO stage read the port registers at 2.316 to 2.381 ns and added no
buffers to their leaves. It gave the same four channel nets a second buffer
and upsized one clock buffer:

.. code-block:: text

   bicm eco: clknet_5_5_0_core_tree_channel_out, 0.220 ns at slow, 5 loads taken by clkbuf_5_5_0_core_tree_channel_out_repeat at 1399 871
   bicm eco: clknet_5_6_0_core_tree_channel_out, 0.197 ns at slow, 4 loads taken by clkbuf_5_6_0_core_tree_channel_out_repeat at 1384 868
   bicm eco: clknet_5_7_0_core_tree_channel_out, 0.168 ns at slow, 2 loads taken by clkbuf_5_7_0_core_tree_channel_out_repeat at 1451 897
   bicm eco: clknet_5_13_0_core_tree_channel_out, 0.165 ns at slow, 2 loads taken by clkbuf_5_13_0_core_tree_channel_out_repeat at 1455 955
   bicm eco: CORE and CFG sinks with the upsized buffers from 1.912 to 2.425 ns
   bicm eco: FUNC8 after hold round 2, hold fast 0.060 ns
   bicm eco: 142 nets to route again

The fix stage found no pin over a limit after the ECO route.

``make views``, ``signoff run signoff/bicm.toml -j 14 --record`` and ``make
own-checks`` followed in ``make signoff``, with the locked limits beside the
clone. Sign-off gave **SIGNOFF PASS**, 29 checks with lock among them
(``runs/signoff.rst`` has the worst paths):

.. code-block:: text

   figures: ... power_mw=56.729 period_ns=8.6956 setup_slack_ns=0.15972 hold_slack_ns=0.016502 ...
   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed. The clock figures, on sign-off's extraction
(``runs/clock_figures.txt``):

.. code-block:: text

   FUNC8       slow  insertion_CORE               2.657       2.7  ok    (2.665 in SHIFT)
   FUNC8       slow  skew_CORE                    0.477       0.6  ok
   FUNC8       slow  baseband_window          2.307-2.373   2.1-2.7  ok
   FUNC8       typ   clock_pin_slew               0.111     0.150  ok    (at scan_trunk_3/A)

The channel nets that failed in run 56 now read at most 0.103 ns at typical
on their leaf inputs. The other own checks: the floorplan check (48.28% at
floorplan, chains of 982 and 983), scan shift (0 mismatches over 7,859
flops), the four-state simulation on the RTL and on the final netlist (0 of
13 outputs unknown, ``STATUS`` 00000010) with its failing case, the mode
switch (6.783 ns at eight phases), the view check (3 ps worst over the nine
models), the ECO nets (84 cells: 80 hold buffers and the four second
buffers, worst input slew 0.406 ns at slow) with their failing case, and
the failing cases of the clock figures (cut tree), the crossings and the
scan tails. ``make signoff`` exited 0.

``signoff run signoff/bicm.toml -j 12 --release`` on run 58's build, after
the record:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bicm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hold at fast is +0.023 ns in FUNC8 and FUNC6 (``u_ldpc_ctrl.g_lane[98]`` to
the scan input of ``g_lane[103]``) and +0.017 ns in SHIFT, against +0.057 ns
in run 56 and the 0.06 ns to which the ECO stage repairs on its estimate
before its route. It is positive in every mode and corner and is listed
below. Setup at slow is +0.160 ns, against +0.210 ns in run 56; the ECO
stage read +0.159 ns before its edits.

Run 59
------

Run 59 is ``make eco`` at commit "ECO: leaves of the baseband port
registers get buffers up to 2.25 ns ..." (6b5820d) on a copy of run 56's
build, with the clone's files dated before the copied results so that the
flow took up run 56's routed database. Its tree and gate are run 56's. The
ECO stage read the port registers at 2.085 to 2.136 ns and put 14 buffers
ahead of their seven leaves (2.306 to 2.346 ns after), gave the four
channel nets a second buffer, and moved the latest CORE sink from 2.517 ns
to 2.436 ns on its estimate. The fix stage buffered two SRAM data inputs
(``u_store[1]`` A_DIN[28], ``u_store[3]`` A_DIN[30]). ``make views``,
``signoff run signoff/bicm.toml -j 6 --record`` and ``make own-checks``
followed on its build, with the locked limits beside the clone.

.. code-block:: text

   figures: ... power_mw=56.729 period_ns=8.6956 setup_slack_ns=0.21169 hold_slack_ns=0.033235 ...
   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks passed, the clock figures with the script of its commit,
which read the flow's extraction. The clock figures of commit "Clock
figures read sign-off's extraction ..." on run 59's database and sign-off
extraction pass as well:

.. code-block:: text

   FUNC8       slow  insertion_CORE               2.663       2.7  ok
   FUNC8       slow  skew_CORE                    0.464       0.6  ok
   FUNC8       slow  baseband_window          2.327-2.387   2.1-2.7  ok
   FUNC8       typ   clock_pin_slew               0.103     0.150  ok

Run 59 is not the release: hold at fast is +0.033 ns, and the release's
flow, with the new tree step and gate, would not take up run 56's tree,
whose port registers fail the gate's new window. It shows that the ECO
stage alone mends run 56's two misses. The commit at which it runs is
6b5820d.

Not checked, and open
---------------------

- Hold at fast is +0.023 ns in FUNC8 and FUNC6 and +0.017 ns in SHIFT,
  positive but under the 0.06 ns margin that the ECO stage repairs to on its
  estimate. The drop from the estimate to sign-off after the ECO route was
  not read path by path.
- The gate's clock-pin slew limit stays at 130 ps at typical. The global
  route does not foresee the detours of the long channel nets, and the ECO
  stage mends them on the extracted layout. No tree change keeps those nets
  short.
- Run 58 was taken up from its tree step after its first gate failed, in
  the build that its first tree had made from synthesis on; no clean clone
  built release 1.6 in one ``make signoff``. Its synthesis and placement
  are those of its first tree.
- The clock figures of runs 54 to 57, whose logs are still on this
  machine, were read on the flow's own extraction, where their records say
  sign-off's. The logs of earlier runs are gone, and which extraction
  their figures read was not checked.
- Everything listed as open for release 1.5 that this release does not
  mend stays open (``runs/release15.rst``): the Type B source, no spare
  cells, no bench request during START, one interleaver row in
  ``stop_answers``, about 52,000 synthesis buffers, three surviving mutants,
  and release 1.3's items.
