Release 1.7 (runs 60 and 61)
============================

Release 1.7 adds a check of the final GDS by the kit's antenna deck, with
a driver or diode counted only from the metal that joins it, and the
antenna ECO that is meant to meet it, behind ``BICM_ANTENNA_ECO=1`` and off
by default. No RTL changed, and the release layout is release 1.6's: the
check fails on it (run 60), and the antenna ECO's one run (run 61) left
SRAM input pins over their slew limit.

Run 60: release 1.6 from a clean clone
--------------------------------------

Run 60 is ``make signoff`` in a clean clone of commit 24af821 (release
1.6's README), built in one pass from synthesis. The lock copy was missing
beside the clone, so sign-off's lock check did not apply; everything else
gave **SIGNOFF PASS** (28 checks), with sign-off's figures equal to run 58's
to the picosecond (setup +0.160 ns, hold +0.023 ns at fast in FUNC8 and
FUNC6 and +0.017 ns in SHIFT, 44,685 cells, 56.7 mW), and every own check of
release 1.6 passed.

The antenna deck, changed as ``scripts/antenna_deck.sh`` changes it, ran on
run 60's final GDS in 14 min 14 s and gave 132 markers on 15 gates, which is
the check failing on its bad input. Here a gate is a place with two gate
polygons, one above the other, and its marker repeats on each layer from
the first one over the limit up to TopMetal2:

.. code-block:: text

   gates   where                                          first layer over   highest cumulative ratio
   14      inside u_store[0], [1], [3], [4] and [5]        Metal2 to Metal4   229.8 (limit 200)
   1       _140253_ (sg13g2_o21ai_1), an ordinary net      Metal4             200.3

The cells in the table come from finding the instance under each marker's
polygon in run 60's final database. Which of an SRAM's inputs each of its
gates belongs to was not read.

What changed
------------

- Sign-off's antenna check is ``check_antennas``, which does not see the
  SRAMs' own metal and gates. ``signoff/pending`` lists that as a ``tool:``
  row, and ``make antenna-check`` stands in.

- ``make antenna-check`` runs the changed deck on the final GDS and fails on
  any marker, and ``make own-checks`` runs it. ``make check-antenna-case``
  holds it to two layouts (``tests/cases/antenna/make_case.py``): a gate
  with 100 um2 of Metal4 and no diode fails with 4 markers at a ratio of
  507.2, and the same gate with a diode on its Metal1 passes. CI runs the
  case.
- With ``BICM_ANTENNA_ECO=1``, the ECO stage puts an ``sg13g2_antennanp``
  beside each signal and clock input of the SRAMs and beside each cell
  input on a net that an SRAM output drives, with the other cells locked,
  before its route (``flow/diodes.tcl``). The route stops if such a pin has
  no diode on its net within 60 um.
- With it, the ECO and fix stages repair antennas to 90% of the ratio
  (``repair_antennas -ratio_margin 10``), for the ordinary nets such as
  ``_140253_``'s.
- With it, the fix stage takes register data pins under 0.02 ns of hold
  at fast, in FUNC8, FUNC6 and SHIFT, and puts an ``sg13g2_buf_1`` beside
  each where that mode's setup at slow has more than 0.5 ns of room. The
  ECO route of run 61 left ``u_intlv_a.din_half[8]`` at -0.004 ns of hold
  in SHIFT on the ECO's extraction. That register's clock arrived 21 ps later
  than on run 60 (1.402 ns against 1.381 ns at fast). The ECO had routed
  the clock nets of the SRAMs' clock pins again with their diodes; whether
  this register hangs on one of them was not read.

Run 61
------

Run 61 is the antenna ECO on a copy of run 60's build, taken up at the
ECO stage. It ran ``make signoff`` in a clone of commit cd9e265, with
``flow/eco_route.tcl`` and ``flow/fix.tcl`` of commit 7933031 copied in
before the ECO route started. Those are the antenna ECO's scripts, on by
default at those commits. The fix stage then stopped with an error:
``eco_fix_*``, the pattern of its buffers, also took its diodes. It was run
again from the ECO route's database with ``flow/fix.tcl`` and
``flow/fix_check.tcl`` of commit 6f3c041, then the flow's report and GDS
steps, the views, and ``signoff run`` without the record into a folder of
its own. Those scripts are the ones that ``BICM_ANTENNA_ECO=1`` runs now.

ECO route (``5_eco_route.log``):

- 2,918 diodes beside 2,952 pins, and 2,495 nets routed again. Legalization
  moved the diodes up to 48.5 um, and every pin had a diode on its net
  within 50.6 um.
- The detailed route ended with 0 markers. A round of antenna repair at
  90% of the ratio gave 23 nets diodes, and the route after it ended with
  0 markers.
- SHIFT on the ECO's extraction: setup +11.488 ns at slow, hold -0.004 ns
  at fast (run 60: +0.017 ns).

Fix stage (``5_fix.log``):

- 203 pins: 189 SRAM inputs over their slew limit, the worst
  ``u_store[0]`` A_DIN[31] at 2.07 ns against 0.60 ns, and 14 register
  pins under the hold margin in SHIFT.
- It added 203 buffers and 189 more diodes. Legalization moved cells up to
  168.2 um, and the route ended with 0 markers and 0 antenna nets.
- After the fix, 125 pins were over a limit on the extraction, the worst
  ``u_store[4]`` A_BM[40] at 2.91 ns against 0.60 ns: 121 inputs, among
  them SRAM pins, the new buffers' and diodes' inputs, and 4 outputs. One
  register pin was still under the hold margin in SHIFT.

Antenna check on run 61's GDS (``make antenna-check``, 16 min): **8
markers on 1 gate**, inside ``u_store[1]``, from Metal4 up, at a ratio of
211.5 against 200. Run 60 had 132 markers on 15 gates, up to 229.8. Why
that gate is still over, with diodes beside its SRAM's pins, was not read.

Sign-off of run 61 (``signoff run`` without the record, 46 min): **SIGNOFF
FAIL**, 27 checks passed, and slack, electrical and record failed.

.. code-block:: text

   setup FUNC8/FUNC6 slow  -6.196 ns  u_ldpc_ctrl.store_mask[2] to u_store[4] A_BM[62]; 74 of 16,849 endpoints miss
   setup FUNC8/FUNC6 typ   -0.275 ns  the same path, 1 endpoint
   hold                    +0.019 ns  SHIFT fast; +0.024 ns FUNC8 and FUNC6 fast
   slew, every mode, slow  123 pins over; worst u_store[4] A_BM[40] 2.911 ns (at most 0.5952)
   capacitance, slow       4 pins over; worst place41964/X 615.6 fF (at most 300)
   antenna, DRC, LVS       pass
   power                   56.9 mW
   utilization             51.87% of the core with cells and SRAMs

The record check compares figures with the record that release 1.6 left,
so it fails on any changed layout; run 61 wrote no record.

Open
----

- The release layout (run 58, repeated by run 60) fails the antenna check:
  132 markers on 15 gates, highest 229.8 against 200.
- The antenna ECO, off by default, leaves one gate over the ratio (211.5),
  and sign-off fails on its layout: setup -6.196 ns at slow, 123 pins over
  their slew limit, up to 2.911 ns against 0.5952 ns at an SRAM input, and
  4 drivers over their capacitance limit. Each diode sits up to 50.6 um from its
  pin behind the SRAMs' 20 um halo, and nets that carry several SRAM pins,
  such as the byte masks, gained a branch for each. The fix stage's
  buffers were legalized up to 168.2 um from their pins. Neither a diode
  inside the halo nor one diode for neighbouring pins of a net was tried,
  and the cause of each slew was not read path by path.
- The fix stage's hold repair was run once, with the antenna ECO; one
  register pin stayed under its 0.02 ns margin in SHIFT.
- The antenna check takes about 15 minutes on one thread and is not in CI;
  CI runs its case.
- The open items of release 1.6 stand (``runs/release16.rst``), but one:
  run 60 is a clean one-pass build of release 1.6.
