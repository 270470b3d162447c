Release 1.8 (runs 62 to 65)
===========================

Release 1.8 mends the antenna faults that ``make antenna-check`` found on
the release layout. The antenna ECO is now on by default and puts diodes
only where the router's own ratio, with the SRAM's input wire added, would
take an SRAM input over the rule. No RTL changed. Run 65 is the release
layout.

The cause, on run 60
--------------------

``check_antennas -net NET -verbose`` gives the router's cumulative ratio of
each pin of a net, layer by layer, with the required ratio beside it; a
layer that no driver or diode joins yet has the plain 200. On run 60's
final database the highest such ratio of each SRAM input, set against the
antenna check's markers on run 60's GDS (``runs/release17.rst``), gives:

.. code-block:: text

   SRAM gates over 200 on the GDS                  router's highest ratio   GDS ratio       GDS less router
   10 A_DIN inputs of u_store[0], [1], [3], [4]    190.1 to 199.9           200.3 to 210.1  10.2 each
   4 gates of u_store[0], [1], [4], [5]            not found                200.4 to 229.8  not found

Each A_DIN gate lies 6 um inside the macro, 0.36 to 0.49 um in x from its
input, and the difference is the same on all ten: the SRAM's own wire at a
data input, which the SRAM's LEF leaves out, is 10.2, 5% of the limit. The
router repaired these nets to just under 200. The other four gates lie 26
to 33 um inside the macro with clock, BIST and address inputs within
2.5 um in x, and which input each belongs to was not found, so the SRAM's
share there is not known. The rule below keeps 41% of the limit for the
SRAM's own wire. That figure is a margin, not a measurement of this
record; the antenna check on the final GDS is what shows whether it is
enough.

The 544 nets that SRAM outputs drive have 520 cell inputs; their highest
router ratio on a layer that no driver joins is 66.6, and the antenna check
marked none of them on run 60. The SRAM's LEF gives each output 0.988 um2
of driver diffusion at its Metal2 pin, and the router counts it from the
layer that joins it, as the check does, so these loads get no diode of
their own and the router's repair covers them like any other gate.

The one ordinary gate over, ``_140253_`` at 200.3, was at the router's exact
ratio; the GDS's gate area is smaller than the LEF's.

What changed
------------

- ``flow/diodes.tcl`` reads every signal and clock input of the nine SRAMs
  with ``check_antennas -net`` and takes the highest ratio on a layer that
  no driver or diode joins. An input over 98 gets an ``sg13g2_antennanp``:
  the repair's 90% of the limit (180) less 41% (82) kept for the SRAM's
  own wire.
- The diode goes in the SRAM pin's column: its pin A under the SRAM pin's
  x, in the first row outside the 20 um halo on the pin's side with room
  within one site, up to 40 um from the macro. Where no row has room it is
  legalized from the pin.
- The ECO stage reads the inputs on the routing it starts from, places
  their diodes with the other cells locked, and routes only the changed
  nets. After the route it reads them again; up to two rounds of diodes
  follow, and an input still over 98 stops the stage. Any detailed route
  may move a wire of a net that it did not set out to route, so the fix
  stage does the same after its own route.
- The ECO and fix stages repair antennas to 90% of each layer's ratio:
  ``flow/eco_common.tcl`` sets the routing layers' cumulative ratio to 90%
  for the repair and its check and sets it back after, also on an error.
  ``repair_antennas -ratio_margin 10`` had not changed which nets the
  repair took as over (run 63 below). The fix stage repairs while the
  check at 90% finds a net, and it routes and repairs when a net is over
  90% or an SRAM input over 98 even if it has no pin to buffer.
- The fix stage puts each buffer in at the pin that it takes. It used the
  cell's origin, which for an SRAM is the macro's corner, up to 784 um from
  the pin; run 61's buffers were legalized up to 168 um away.
- ``make eco-fix`` runs the fix stage again from its own result while a pin
  is over a limit or under the hold margin, up to three passes.
- ``eco/diodes_every_pin.tcl`` keeps run 61's diodes, one beside every SRAM
  input and every load of an SRAM output, for reference; it ran as
  ``flow/diodes.tcl`` at commit d778bf0 with ``BICM_ANTENNA_ECO=1``.

Run 62
------

Run 62 is ``make signoff`` in a clone of commit 06093ae on a copy of run
60's build, taken up at the ECO stage. At that commit the diodes were
legalized from the SRAM pin, and the fix stage ran once.

- ECO route (``5_eco_route.log``): 99 SRAM inputs over 98 on the routing
  that the stage starts from, and 17 on nets that the ECO had changed and
  not yet routed; 99 diodes, and 140 nets routed again. The router's repair
  found 16 nets over the ratio and added 25 diodes. After the route 12
  inputs were over 98, up to 191.9, among them ``u_store[2]`` A_DIN[58] at
  151.2 on Metal2, which had a diode from the first round: by the router's
  figures no driver or diode joined its pin's wire on Metal2, 152 um of it
  on run 60's routing. A second round
  of 12 diodes left none over, the highest at 97.94. SHIFT on the ECO's
  extraction: hold +0.006 ns at fast.
- Fix stage, one pass: 8 SRAM inputs over their slew limit and 7 register
  pins under the hold margin got 15 buffers; after it ``u_store[3]``
  A_DIN[61] was over its slew limit.
- Antenna check on its GDS (``make antenna-check``, 28 min beside the
  sign-off): **8 markers on 1 gate**, ``_140253_`` at 200.3, the ordinary
  gate of run 60; no gate inside an SRAM.
- Sign-off (``signoff run --record`` inside ``make signoff``): **SIGNOFF
  FAIL**, electrical only: ``u_store[3]`` A_DIN[61] at 0.5989 ns against
  0.5952 ns at slow in each mode. Setup +0.145 ns, hold +0.023 ns at fast.

Run 63
------

Run 63 is ``make signoff`` in a clone of commit 47c0cca on a copy of run
60's build, taken up at the ECO stage: the diodes go in the pin's column.

- ECO route: 99 SRAM inputs over 98, 98 of their diodes in the pin's
  column, and 140 nets routed again; the router's repair found 16 nets over
  the ratio and added 24 diodes, then 1 and 3 more. After the route 13
  inputs were over 98, all of them on nets that had no diode yet; 13 more
  diodes, all in the pin's column, left none over, the highest at 97.94.
  SHIFT on the ECO's extraction: hold +0.011 ns at fast.
- The fix stage of that commit stopped: ``u_store[4]`` A_DIN[11] at 153.9
  on the net of its new buffer, which had been put at the SRAM's corner,
  and ``u_store[3]`` A_DIN[7] at 175.9 after the fix stage's route moved
  its wire. The ECO route's database was taken up again at the fix stage
  of commit ea79b0d (buffer at the pin, diode rounds after the fix stage's
  route, up to three passes). One pass: 9 SRAM inputs over their slew
  limit and 4 register pins under the hold margin got 13 buffers, moved
  up to 34.3 um by legalization; after it no pin was over a limit and no
  SRAM input over 98.
- Antenna check on its GDS (16 min beside the sign-off): **8 markers on 1
  gate**, ``_140253_`` at 200.3 again. Its input A1 was at 199.6 on Metal4
  by the router's figure: ``repair_antennas -ratio_margin 10`` had not
  taken it as over.
- Sign-off (``signoff run --record``) was stopped after 26 checks had
  passed, electrical and slack among them, to free the machine for run 64;
  DRC and four more checks did not finish.

Run 64
------

Run 64 is run 63's fixed database taken up at the fix stage of commit
5652b40, which repairs to 90% of each layer's ratio, in a clone of that
commit on a copy of run 63's build.

- Fix pass 1: the check at 90% found 52 nets over it and none over the
  full ratio; the repair added 100 diodes and then 2 more, and no SRAM
  input was over 98 after the route. One register pin, ``u_intlv_b.din_half[13]``, was left
  under the hold margin.
- Fix pass 2: one hold buffer, and no pin over a limit or under the margin
  after it. The flow's final report and GDS followed.
- The session ended while the hand-off views and the antenna check ran, and
  the build folder was lost with the machine. Run 64 has no antenna check,
  sign-off or own check.

Run 65
------

Run 65 is ``make signoff`` in a clean clone of commit 5652b40, with the
locked limits beside the clone, into an empty build folder on a new
machine, 8 threads for the flow. Synthesis, placement, the tree, the gate
before detailed routing, the route and the ECO route ran in one pass (2 h
in all).

- ECO stage (``5_eco.log``): no window buffer and no port register leaf
  padded (39 port registers at 2.316 to 2.381 ns), one clock buffer
  upsized and four channel nets of the CORE tree given a second buffer.
- ECO route (``5_eco_route.log``): 99 SRAM inputs over 98 on the routing
  that the stage starts from, 17 of them on nets that the ECO had changed
  and not yet routed; 99 diodes, 98 of them in the pin's column, and 140
  nets routed again. The repair at 90% of the ratio added 130 diodes and
  then 5. After the route 9 inputs were over 98, up to 173.5; 9 diodes in
  the pin's column left none over, the highest at 97.94. SHIFT on the ECO's
  extraction: hold -0.004 ns at fast, which the fix stage takes up.
- The first fix pass of that commit stopped before its route: after it had
  put 8 buffers at SRAM inputs over their slew limit, the antenna check of
  the SRAM inputs found the 8 inputs behind them missing from its report,
  since their new nets had no wire yet, and took that as a fault. Commit
  5bf4028 lets an input be missing there only when the pass has put in a
  buffer; after the route every input must still be in the report. The
  fix stage ran again from the ECO route's database in the same clone at
  that commit, followed by the remaining steps of ``make signoff`` run one
  by one: the final report and GDS, the views, sign-off with the record
  and the own checks.
- Fix pass 1: 8 SRAM inputs over their slew limit and 7 register pins under
  the hold margin got 15 buffers; before the route no net was over 90% of
  the ratio and no SRAM input over 98. The router's repair added 1 diode,
  and after the route no SRAM input was over 98 (highest 97.94), no net
  over the ratio, no routing marker and no start cell moved. No pin was
  over a limit or under the margin after it. Pass 2 found none either: the
  loop takes the pin list, which holds only a line end, as not empty.
- Antenna check on the final GDS (``make antenna-check``, 16 min beside the
  sign-off, and again inside ``make own-checks``, 14 min): **no marker**.
- Sign-off (``signoff run signoff/bicm.toml -j 14 --record``, 49 min):
  **SIGNOFF PASS**, 29 checks passed, lock among them (frozen, rebuilt,
  levels, faults and record not applicable). Setup +0.157 ns at slow in
  FUNC8 and FUNC6 (``u_ldpc_ctrl.op_shift[8]`` to the row shifter); hold
  +0.022 ns at fast in every mode; worst slew ``u_store[3]`` A_DIN[61]
  0.592 ns against 0.5952 ns; 44,685 cells; 56.7 mW; wire 4,958,988 um;
  51.5% of the core. ``runs/signoff.csv`` holds the record.
- ``signoff run signoff/bicm.toml -j 6 --release`` on the same build after
  the record, with its own ``--out`` (51 min, beside CI): **SIGNOFF PASS**,
  30 checks passed, record among them with 18 of 18 figures (frozen,
  rebuilt, levels and faults not applicable).
- Own checks (``make own-checks``): every check passed (exit status 0).
  Floorplan check pass (48.28% at floorplan, 8 chains of 982 and 983); clock figures pass
  (CORE insertion 2.652 ns in FUNC8 and FUNC6 and 2.660 ns in SHIFT, CORE
  skew 0.473 ns, port registers 2.306 to 2.373 ns, worst tree pin 0.110 ns
  at typical at ``scan_trunk_3/A``, CELL match 6 ps); scan shift 0
  mismatches over 7,859 flops; four-state simulation passes on the RTL and
  on the final netlist; mode switch 6.783 ns at eight phases; view check 3
  ps worst over the nine models; ECO nets pass (99 cells, worst input slew
  0.503 ns at slow); antenna check no marker (14 min); and the failing
  cases of the clock figures, the crossings, the scan tails, the ECO nets,
  the four-state simulation and the antenna check fail as they must.

Open
----

- Run 65's fix stage ran at commit 5bf4028 and its earlier stages at
  5652b40; the two differ in the flow only in the fix stage's check before
  its route. No clean clone has built release 1.8 in one ``make signoff``.
- ``make eco-fix`` takes a pin list that holds only a line end as not
  empty, so a pass with nothing left is followed by one more (5 min on run
  65).
- The 41% of the limit kept for an SRAM's own input wire is a margin, not
  a measurement.
- Hold at fast is +0.022 ns in every mode, under the 0.06 ns margin of the
  ECO stage.
- Run 64 has no result: its build was lost with the machine.
