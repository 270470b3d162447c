# bicm: channel-bonded ATSC 3.0 BICM encoder

`bicm` is the complete bit-interleaved coding and modulation stage of a
broadcast exciter for one bonded pair of ATSC 3.0 RF channels, implemented as
one flat block in IHP SG13G2. Baseband frames enter on a 32-bit AXI4-Stream
port and receive BCH and LDPC parity (64,800- and 16,200-bit codes, rates
6/15 to 13/15). The codewords are bit interleaved in a store of six SRAMs and
cut into cells of 2 to 8 bits, which alternate between channel A and channel
B. Each channel time-interleaves its cells in its own SRAM, maps them through
its NUC table and answers its framer with 12+12-bit I/Q cells. The block runs
on a 115 MHz CORE clock, a CFG clock of half that, and a CELL clock taken
from one of two sample clocks (FUNC8 and FUNC6), with scan shift as a third
mode.

![layout](runs/layout.png)

Release 1.8 mends the antenna faults that the own antenna check found on
the layout. The ECO stage puts a diode at each SRAM input that the router's
own ratio, with room kept for the SRAM's own input wire, takes over the
rule, in the SRAM pin's column outside the halo, and the ECO and fix stages
repair the other nets to 90% of the ratio. The release layout is run 65: a
new layout of release 1.7's RTL, which `make signoff` built from synthesis
in a clean clone and whose fix stage was taken up again after a fault of
that stage (see Release 1.8 below). It gives **SIGNOFF PASS**, every own
check passes, and the antenna check finds no marker on its GDS. The block
is flat, so its timing is flat timing. Figures below come from run 65.

RTL freeze was declared at commit "Reader keeps a local copy of the code and
modulation", with a die of 2,755.20 x 1,837.08 um (5,061,523 um2) and a core
of 2,710.08 x 1,806.84 um from 47% utilization of cells and macros at 1.5:1.
The outline is now set as numbers in `flow/floorplan.tcl`. The RTL changes
after freeze each have a written reason.

| Change | Reason |
|---|---|
| the NUC request is cleared in every state during a CELL reset (`cfg_regs`) | the failing run `+test=nuc_keep` (now in `+test=nuc_resets`): a CELL reset after an odd number of NUC writes made the loader write one point again (`runs/verification.rst`) |
| the NUC request, its point and its data are handed to the loader in flip-flops without a CORE reset (`cfg_regs`) | the failing run `+test=nuc_core_reset` (now in `+test=nuc_resets`): a CORE reset after an odd number of NUC writes, or during one, made the loader write point 0 with 0 (`runs/verification.rst`) |
| one datapath release register for each channel (`clk_rst`) | sign-off of run 33: 544 of 614 setup misses started at the one `dp_release` register that drove both interleavers |
| the LDPC lane controls and their frame phase copied for each group of 30 lanes (`ldpc_ctrl`) | sign-off of run 33: 46 misses started at `op_prefix`, which drove all 120 lanes along both store rows |
| `STATUS.late_a` and `late_b`, and DRAIN held until `cell_ack` falls (`time_intlv`, `cfg_regs`, `restart_seq`; release 1.3's `eco/rtl.patch`, applied to `rtl/` in release 1.4) | software could not see that a channel answered late; a stopped-only write accepted in the two or three CELL cycles after DRAIN could change `cell_mod` or `ti_rows` while the CELL datapath still ran (doc/design_review.rst, R22 and R28) |
| DRAIN waits for each FIFO's count of answered entries (`cell_fifo`, `bicm`, release 1.4) | the failing run `+test=stop_answers`: channel A answered 1,012 of 1,013 cells before STOPPED (R29) |
| `req_pending` on the loader reset (`time_intlv`, release 1.4) | the failing run `+test=stop_answers`: a request pending at the hold or made in STOPPED was never answered (R30) |
| Type A block interleaver with its two parts (`cell_reader`, release 1.4) | the failing case `block_short_qpsk` of `+test=codes`: the cells were not A/322's at 16,200 bits and at 64,800 bits with 256-NUC (R31) |
| Type B block interleaver for the pairs that A/322 gives it (`cell_reader`, `bicm`, release 1.5) | the failing case `block_short_b` of `+test=codes`: at 16,200 bits, 7/15 and 16-NUC the cells were Type A's (R32) |
| a cleared `RATE` waits for the rate mux to settle, and the status synchronizers have no reset (`clk_rst`, release 1.5) | the failing run `+test=rate_switches`: both resets 0 to 100 ns after a `RATE` write gave CELL pulses down to 1.239 ns (R33) |

## Targets and results

The targets are the specification's, judged on release 1.8's final
database (run 65). Release 1.6's figures (run 58) are in its record,
`runs/release16.rst`, release 1.5's in `runs/release15.rst`, release 1.4's
in `runs/release14.rst`, release 1.3's in `runs/eco_release13.rst`, and
release 1.2's in its section below.

| Target | Limit | Measured (run 65, release 1.8) | Verdict |
|---|---|---|---|
| setup at slow with 5% OCV, FUNC8 and FUNC6 | slack >= 0 at 8.6956 ns | +0.157 ns (`u_ldpc_ctrl.op_shift[8]` to the row shifter); +1.752 ns at typical, +2.118 ns at fast | met |
| hold, FUNC8 and FUNC6 | >= 0 | +0.190 ns slow, +0.096 ns typical, +0.022 ns fast | met |
| SHIFT setup and hold | >= 0 | setup +11.558 ns at slow, hold +0.022 ns at fast | met |
| CORE insertion at slow, latest sink | 2.7 ns | 2.652 ns in FUNC8 and FUNC6, 2.660 ns in SHIFT | met |
| CFG insertion at slow | 2.7 ns | 2.259 ns | met |
| CELL insertion at slow | 2.7 ns | 2.144 ns FUNC8, 2.137 ns FUNC6, 1.643 ns SHIFT | met |
| CELL insertion, FUNC8 against FUNC6 at every sink | 150 ps | 6 ps | met |
| skew at slow, CORE and CELL | 0.6 ns | 0.473 ns, 0.075 ns | met |
| baseband port registers at slow | 2.1 to 2.7 ns | 2.306 to 2.373 ns | met |
| clock-pin slew at typical, every pin of the tree (own script) | 150 ps | 0.110 ns at `scan_trunk_3/A` | met |
| clock-pin slew at typical, register pins (sign-off) | 150 ps | 88.8 ps | met |
| clock nets across a store row or macro, besides the four crossings (own script) | 0 | 0; the crossings routed at 1.00 to 1.04 of their pins' distance | met |
| clock-net fanout, registers only on leaf nets (own script) | 8, 0 | 8, 0 | met |
| slew limits (sign-off) | Liberty | no pin over in every mode and corner; worst `u_store[3]` A_DIN[61] at 0.592 ns (0.5952 ns) | met |
| capacitance limits (sign-off) | Liberty | no pin over in every mode and corner; worst an SRAM data output at 57.6 fF (64 fF) | met |
| static IR drop per rail | 3% | 0.062% (0.742 mV) on the worse rail | met |
| utilization, outline | 47% start, frozen die | the die and core of release 1.2, 48.28% at floorplan, 51.5% of the core with cells and SRAMs | outline met; the floorplan check holds the start to 46% to 49% |
| routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | met |
| router markers, antennas | 0 | 0 markers, 0 antenna nets | met |
| antenna ratio on the GDS with the SRAMs' own metal and gates (own check, `make antenna-check`) | 200 | 0 markers | met |
| DRC (kit deck) and LVS | clean | 0 violations (SRAMs as black boxes, density not checked); 12 of 12 LVS items | met |
| logic cells | about 31,000 estimated in the requirements, corrected to about 42,000 after the first synthesis at `LANES` 120 (`runs/synthesis_lanes.rst`); locked ceiling 62,000 | 44,685 (sign-off's count), 7,859 registers | met |
| bench: starved requests, CELL cycles per cell, request latency | 0, at most 8, at most 5 | 0, 8, 2 | met |
| bench coverage, lines and branches | 90% | 99.4%, 98.2% | met |
| mutants, all and control | 85%, 70% | 29 of 30, 18 of 20 | met |
| scan shift, 8 chains | 0 mismatches | 0 mismatches over 7,859 flops, chains of 982 and 983 | met |
| CELL pulse in the mode switch, 8 phases of SMP8 against SMP6 | at least 6.78 ns | 6.783 ns | met |
| four-state reset simulation, both resets held 400 ns at power-up | no unknown output after release, `STATUS` known | 0 of 13 on the RTL and on the final netlist; `STATUS` reads 00000010 after reset | met |
| hand-off views against flat timing | 50 ps | 3 ps worst over the nine models; LEF, pin order and SDC views pass | met |
| power on the workload (typical) | | 56.7 mW | |

Setup, hold and the electrical limits are sign-off's figures with its own
extraction, one corner a session. The clock rows come from the project's
clock figures script on sign-off's extraction (`runs/clock_figures.txt`,
run 65), which also checks the inner pins of the tree.

## Release 1.8

Release 1.8 mends the antenna faults of the layout. No RTL changed. Its
record, with runs 62 to 65, is `runs/release18.rst`.

- The router reads an SRAM input's antenna figures from the SRAM's LEF,
  which leave out most of the macro's own input wire: on run 60's GDS that
  wire added 10.2 to the ratio at each data input over the limit.
  `flow/diodes.tcl` reads each signal and clock input of the nine SRAMs
  with `check_antennas -net` and puts an `sg13g2_antennanp` at each one
  whose ratio, on the layers that no driver or diode joins yet, is over
  98: 90% of the limit less 41% of it kept for the SRAM's own wire. The
  diode goes in the SRAM pin's column, in the first row outside the 20 um
  halo with room, so that the pin's Metal2 wire can drop onto it.
- The ECO stage reads the inputs on the routing that it starts from and
  after its route, with up to two more rounds of diodes, and stops if an
  input is still over 98. The fix stage does the same after its route.
- The ECO and fix stages repair antennas to 90% of each layer's ratio.
- The fix stage puts a buffer in at the pin that it takes, and `make
  eco-fix` runs it again from its own result while a pin is over a limit
  or under the hold margin, up to three passes.
- The loads of SRAM outputs get no diode of their own: the SRAM's LEF
  gives an output its driver diffusion at its Metal2 pin, which the router
  counts from that layer as the GDS check does.
- The antenna ECO is on by default; `BICM_ANTENNA_ECO=0` leaves it out.

Run 65 is the release. `make signoff` in a clean clone of commit 5652b40,
with the locked limits beside it, built synthesis, placement, the tree,
the route and the ECO route in one pass. The first fix pass stopped: the
check before its route took the SRAM inputs behind its own new buffers,
which had no wire yet, as missing from the antenna report. Commit 5bf4028
mends that, and the fix stage, the flow's final report and GDS, the views,
`signoff run signoff/bicm.toml -j 14 --record` and `make own-checks` ran
from the ECO route's database in the same clone at that commit:

- ECO route: 99 SRAM inputs over 98, 98 of their diodes in the pin's
  column, then 9 more in a second round; the repair at 90% of the ratio
  added 135 diodes. Fix stage: 8 buffers at SRAM inputs over their slew
  limit and 7 at register pins under the hold margin, then no pin left.
- Antenna check on the final GDS (`make antenna-check`, 16 min beside
  sign-off and 14 min inside the own checks): **no marker**.
- Sign-off: **SIGNOFF PASS**, 29 checks, lock among them (frozen, rebuilt,
  levels, faults and record not applicable). `runs/signoff.csv` holds its
  record.
- `signoff run signoff/bicm.toml -j 6 --release --out ...` on the same
  build after the record: **SIGNOFF PASS**, 30 checks passed, record among
  them with 18 of 18 figures (frozen, rebuilt, levels and faults not
  applicable).
- Own checks: every check passes (`make own-checks` exit status 0). The
  clock figures read CORE insertion at 2.652 ns, the port registers at
  2.306 to 2.373 ns and the worst tree pin at 0.110 ns at typical; scan
  shift gives 0 mismatches over 7,859 flops; the four-state simulation
  passes on the RTL and on the final netlist; the mode switch gives 6.783
  ns at eight phases; the view check 3 ps worst over the nine models; the
  ECO cells' nets (99 cells: 80 hold buffers and 19 others) pass; the
  antenna check finds no marker; and the failing cases of the clock figures,
  the crossings, the scan tails, the ECO nets, the four-state simulation
  and the antenna check fail as they must.

Open, and listed in `runs/release18.rst`:

- Run 65's fix stage ran at commit 5bf4028 and the stages before it at
  5652b40, whose flow differs from 5bf4028's only in that check; no clean
  clone has built release 1.8 in one `make signoff`.
- `make eco-fix` takes a pin list that holds only a line end as not empty,
  so run 65 ran a second fix pass that found nothing to do (5 min).
- The 41% of the limit kept for an SRAM's own input wire is a margin, not a
  measurement: at four SRAM gates over the limit on run 60's GDS, which
  input each belongs to was not found.
- Hold at fast is +0.022 ns in every mode, positive but under the 0.06 ns
  margin that the ECO stage repairs to.
- The other open items of release 1.6 below stand; its hold item is the
  one above, and run 60 is the clean build of release 1.6 that it lacked.

## Release 1.7

Release 1.7 changes the checks and the flow, not the layout
(`runs/release17.rst`):

- Sign-off's antenna check is `check_antennas`, which does not see the
  SRAMs' own metal and gates, so it passes a layout with these faults.
  `signoff/pending` lists that as a `tool:` row, and `make antenna-check`
  stands in.
- `make antenna-check`, run by `make own-checks`, runs the kit's antenna
  deck on the final GDS with a driver or diode counted only from the metal
  that joins it, and fails on any marker. `scripts/antenna_deck.sh` writes
  that copy of the deck into the build folder. `make check-antenna-case`
  holds the check to two layouts from `tests/cases/antenna/make_case.py`,
  and CI runs it: a gate with 100 um2 of Metal4 and no diode fails (4
  markers, ratio 507.2), and the same gate with a diode passes.
- Run 60 is `make signoff` in a clean clone of release 1.6 (commit
  24af821), built in one pass. Its sign-off figures equal run 58's to the
  picosecond, with **SIGNOFF PASS** in 28 checks; the lock was not beside
  the clone, so the lock check did not apply. Every own check of release
  1.6 passed. The antenna check on its GDS (14 min) gives 132 markers on 15
  gates: 14 inside `u_store[0]`, `[1]`, `[3]`, `[4]` and `[5]`, from Metal2
  up, highest 229.8, and one gate of `sg13g2_o21ai_1` `_140253_` at 200.3
  from Metal4. This is the release's antenna miss.
- `BICM_ANTENNA_ECO=1` turned on the repair, which this release left off
  by default. The ECO stage then put an `sg13g2_antennanp` beside each
  signal and clock input of the nine SRAMs and beside each cell input on a
  net that an SRAM output drives, before its route (`flow/diodes.tcl` of
  that release, now `eco/diodes_every_pin.tcl`). It repaired the other
  nets to 90% of the ratio, and the fix stage also buffered register data
  pins under 0.02 ns of hold at fast in any mode.
- Run 61 is that ECO on a copy of run 60's build, taken up at the ECO
  stage. It added 2,918 diodes and routed 2,495 nets again with 0 markers.
  The antenna check on its GDS gives 8 markers on 1 gate inside
  `u_store[1]`, at 211.5. But the route left 189 SRAM input pins over their
  0.595 ns slew limit, and after the fix stage's 203 buffers, 125 pins were
  still over a limit. Sign-off gives **SIGNOFF FAIL** on it: setup
  -6.196 ns at slow into `u_store[4]` A_BM[62], 123 pins over their slew
  limit (up to 2.911 ns), 4 drivers over their capacitance limit; hold
  +0.019 ns.

Open, and listed in `runs/release17.rst`:

- The antenna miss above stands in the release layout, and the antenna
  ECO leaves one gate over the ratio (211.5).
- The antenna ECO leaves SRAM input pins over their slew limit. Each of
  2,918 diodes sits up to 50.6 um from its pin behind the 20 um halo, and
  the nets that carry several SRAM pins, such as the byte masks, gained a
  branch for each. The fix stage's buffers, legalized up to 168 um away,
  made it worse. Neither a diode inside the halo nor one diode for
  neighbouring pins on a net was tried.
- The antenna check's runtime, 14 min on one thread, is not in CI; CI runs
  its case only.
- The open items of release 1.6 below stand, but one: run 60 is the clean
  one-pass build of release 1.6 that was missing.

## Release 1.6

Release 1.6 is run 58, a new layout of release 1.5's RTL. The flow and its
checks changed in three ways, in commits of their own
(`runs/release16.rst`):

- The clock figures script now reads sign-off's extraction. It had looked
  for the files under other names and read the flow's own extraction
  instead. On run 56's final database with sign-off's files the port
  registers read 2.079 to 2.131 ns and the worst tree pin 0.208 ns at
  typical, both still failing, and CORE insertion 2.635 ns.
- The tree step puts `sg13g2_buf_4` buffers ahead of each leaf that clocks
  a baseband port register, until its earliest sink reaches 2.3 ns on the
  placement estimate, and the gate before detailed routing holds those
  registers to 2.35 to 2.7 ns at global route. The gate fails on run 56's
  global route (2.260 ns). The CORE mean target of the root delay is now
  2.25 ns, because run 58's first tree came to 2.706 ns of CORE insertion
  at global route in SHIFT, and the gate stopped it.
- The ECO stage pads a port register leaf that still comes in before
  2.25 ns on the extracted layout, and mends a clock net whose loads see
  more than 150 ps at slow: it upsizes the driver, or gives a
  `sg13g2_buf_16` a second one halfway to those loads. On run 58 it padded
  no leaf and gave four long nets of the CORE channel band a second buffer.

Run 58 is `make signoff` in a clone of commit "Tree: CORE mean target
2.25 ns ...", taken up from the tree step in the build of its first tree,
which had built synthesis and placement again from a copy of run 56's
build. With the locked limits beside the clone:

- Sign-off: **SIGNOFF PASS**, 29 checks passed, lock among them (frozen,
  rebuilt, levels, faults and record not applicable). `runs/signoff.csv`
  holds that run's record, and `runs/signoff.rst` its worst paths.
- Own checks: every check passes, and `make signoff` exited 0. The clock
  figures read the port registers at 2.307 to 2.373 ns and the worst tree
  pin at 0.111 ns at typical; scan shift gives 0 mismatches over 7,859
  flops; the four-state simulation passes on the RTL and on the final
  netlist with its failing case; the mode switch gives 6.783 ns at eight
  phases; the view check 3 ps worst over the nine models; the ECO nets
  (84 cells: 80 hold buffers and the four second buffers, worst input slew
  0.406 ns at slow) pass with their failing case; and the failing cases of
  the clock figures, the crossings and the scan tails fail as they must.

Run 59 is the mended ECO stage alone on run 56's routed database, at commit
6b5820d ("ECO: leaves of the baseband port registers get buffers up to
2.25 ns ..."). It gave SIGNOFF PASS (setup +0.212 ns, hold +0.033 ns), its
own checks passed, and the clock figures on sign-off's extraction read the
port registers at 2.327 to 2.387 ns and the worst tree pin at 0.103 ns at
typical. It is not the release, since the release's tree and gate would not
take up run 56's tree. It needs no script or patch of its own: it is `make
eco` at commit 6b5820d on a copy of run 56's build, taken up from the
routed database.

`signoff run signoff/bicm.toml -j 12 --release` on run 58's build, after
the record: **SIGNOFF PASS**, 30 checks passed, record among them with 18 of
18 figures (frozen, rebuilt, levels and faults not applicable).

Open, and listed in `runs/release16.rst`:

- Hold at fast is +0.023 ns in FUNC8 and FUNC6 and +0.017 ns in SHIFT,
  positive but under the 0.06 ns margin that the ECO stage repairs to; the
  ECO's own estimate read +0.060 ns before its route.
- The gate before detailed routing keeps its clock-pin slew limit of 130 ps
  at typical: the global route does not foresee the detours of the channel
  nets (0.092 ns there, 0.189 ns on run 56's final layout), and the ECO
  stage mends them on the extracted layout instead.
- Run 58 was taken up from its tree step in the build of its first tree,
  so no clean clone has built release 1.6 in one `make signoff`.
- The clock figures of runs 54 to 57 were read on the flow's own
  extraction, where their records say sign-off's.
- The floorplan check's bound on the starting utilization is 49% (run 58:
  48.28%), raised in release 1.5 from 48%, and the gate holds CORE
  insertion to the final 2.7 ns.
- The Type B pairs and rule come from A/322 section 6.2.3 as typed into the
  specification. The standard itself could not be read on this machine, so
  the model and the RTL are checked against that table and rule, not
  against the standard's text or a third party's cells.
- No spare cells, as in release 1.4.
- No bench run places a framer request during START itself, and
  `stop_answers` stops with one interleaver row.
- The synthesized netlist holds about 52,000 buffers, against about 13,000
  in release 1.2's. The flow removes them before placement. The cause was
  not read.
- Three mutants survive, as in release 1.4 (`runs/release15.rst`).
- As listed for release 1.3 (`runs/eco_release13.rst`): the drift run cannot
  show that a flag was never set, a request rate faster than one cell every
  8 CELL cycles does not by itself set a flag, and `flow/fix.tcl` repeats the
  library loading of the other ECO scripts.

## Release 1.5

Release 1.5 mended two faults of release 1.4's function (R32 and R33): the
block interleaver type of each pair, and both resets asserted during a rate
switch. It was a new layout, run 56, and gave **SIGNOFF PASS** (29 checks,
lock among them), but the project's clock figures failed on the baseband
port register window and on clock-pin slew at typical, so `make signoff`
exited 2. Run 57, one `make signoff` in a clean clone, built the same final
database byte for byte with the same results. Its record is
`runs/release15.rst`.

## Release 1.4

Release 1.4 mended three faults of release 1.3's function (R29 to R31): the
end of DRAIN, the pending framer request and the Type A block interleaver.
It was a new layout, run 54, taken up again from its ECO stage after release
1.3's fix stage became the last step of `make eco`, and gave **SIGNOFF
PASS** (29 checks, lock among them). Run 55, one `make signoff` in a clean
clone of the commit that added the fix stage, built the same final database
byte for byte with the same sign-off figures and record. Its record is
`runs/release14.rst`.

## Release 1.3

Release 1.3 added the late-answer flags and the STOPPED wait as an ECO on
release 1.2's routed layout, with spare-cell groups for later metal-only
fixes. Run 52, one `make signoff` in a clean clone, gave **SIGNOFF PASS**
for the ECO configuration (`signoff/bicm_eco.toml`, 30 checks, [frozen]
among them with no start cell moved), and `--release` passed on the same
build (31 checks). Run 53 repeated the recipe with the same figures. The
ECO's patches and scripts stay in `eco/` and run with `make signoff` at
commit 0ec35bb. Its record is `runs/eco_release13.rst`, and its close-up
`runs/eco_closeup.png`.

## Release 1.2

Release 1.2 is run 49. It was built by one `make signoff` in a clean clone
of commit "ECO: register outputs over a limit get the next register size
...", into an empty build folder, with the locked limits beside the clone
where CI lays them, so the lock check was judged. The run was not taken up
again inside its build, and `make signoff` exited 0.

- Run 48 had been built the same way from commit "ECO window without the
  2.3 ns floor, so that the ECO only trims the band trees" and gave SIGNOFF
  FAIL on one pin: `u_ldpc_ctrl.stored[83]` Q drove 310.1 fF against 300 fF
  at slow in every mode, because the register in the row channel drives a
  repair buffer north of the upper store row over a net routed 1,293 um
  round the row, and the ECO upsized combinational drivers only. With the
  item in `signoff/pending`, sign-off on that build gave SIGNOFF OPEN. The
  ECO now upsizes registers as well (`sg13g2_sdfrbpq_1` to `_2`, with the
  same clock pin load and a limit of 600 fF), and repairs hold in a second
  round where the estimate of the first round's buffers leaves it under half
  the margin (run 48's FUNC8 estimate read -0.039 ns at fast after one
  round). The pending list is empty again.
- Runs 43 to 47 were started the same way from earlier commits and stopped
  on faults that runs 41 and 42, built on run 37's placement ahead of them,
  found: the hold margin at global route (run 43), the crossing length read
  on the final layout (run 44), the orientation of the fixed crossing
  buffers, which left their VDD pins unconnected in the final report (run 45,
  after it had passed its gate), the pending list, emptied before the record
  (run 46), and the ECO window's 2.3 ns floor (run 47). Each fix is a commit
  of its own, and the next run started again from synthesis
  (`runs/physical_design.rst`).
- Run 49's stages up to the ECO repeat run 48's exactly (same inputs, 8
  threads). The gate before detailed routing passed on its global route:
  CORE insertion 2.554 ns at slow (2.6 ns), CORE with CFG skew 0.131 ns,
  clock-pin slew at typical 0.108 ns (130 ps), no clock net across a row
  besides the four crossings, setup +0.385 ns overall and +0.578 ns between
  bands, hold +0.075 ns and +0.112 ns.
- `signoff run signoff/bicm.toml -j 14 --record` inside `make signoff`:
  **SIGNOFF PASS**, 29 checks passed, lock among them (frozen, rebuilt,
  levels, faults and record not applicable). `runs/signoff.csv` is that
  run's record.
- `make own-checks`, inside `make signoff` after the verdict: every own check
  passed, the floorplan check, the clock figures and their failing case, the
  crossings' and the scan tails' failing cases, scan shift (0 mismatches
  over 7,657 flops), the four-state simulation, the mode switch at eight
  phases (6.783 ns), the view check on all nine models (3 ps worst) and the
  ECO cells' nets (84 hold buffers, worst input slew 0.565 ns and load 83.8
  fF at slow) with their failing case (`runs/verification.rst`).
- `signoff run signoff/bicm.toml -j 10 --release --out ...` on the same
  build after the record: **SIGNOFF PASS**, 30 checks passed, record among
  them with 18 of 18 figures (frozen, rebuilt, levels and faults not
  applicable).

Open: nothing in `signoff/pending`. Weaknesses that stay listed are in
`runs/physical_design.rst` (open items).

## Release 1.1

Release 1.1 is run 37. It was built in a clean clone of the repository, into
an empty build folder, with the locked limits beside the clone where CI lays
them, so the lock check was judged.

- `make signoff` built synthesis and placement once. The tree, the global
  route and the ECO were taken up again from the stage that changed after
  three faults found inside the run (the root delay choice, the `test_mode`
  wires after the tree, and the ECO's capacitance limit; commits "Root delay
  chains chosen as the mix of stages nearest the deficit", "test_mode wires
  repaired again after the tree scripts move the test muxes" and "ECO keeps
  the library's capacitance limits"). The hand-off views followed with
  `make views` (`runs/physical_design.rst`, run 37).
- The pending list was rewritten from a sign-off of the timing groups on
  that build (commit "Pending list rewritten from run 37"). A first
  `--record` run failed crossings, because the scan chains, which are
  stitched by place, now end on other CELL registers than the configuration
  named. It was stopped, the entry was corrected (commit "Scan-out crossing
  entry: run 37's chain ends are ..."), and `signoff run signoff/bicm.toml
  -j 14 --record` ran again in full on the same build from that commit.
  Verdict: **SIGNOFF PASS** (29 checks passed, lock among them; frozen,
  rebuilt, levels, faults and record not applicable). `runs/signoff.csv` is
  that run's record.
- `signoff run signoff/bicm.toml --release` on the same build after the
  record: **SIGNOFF PASS** (30 checks passed, record among them with 18 of
  18 figures; frozen, rebuilt, levels and faults not applicable).
- `make own-checks` on run 37: the floorplan check, scan shift (0
  mismatches over 7,657 flops in 8 chains), the four-state simulation, the
  mode switch at eight phases (6.783 ns), the clock figures' failing case and
  the view check on all nine models pass. The clock figures fail on CORE
  insertion and on clock-pin slew at inner tree pins, which stand in
  `signoff/pending` as a project row.

Open in `signoff/pending`:

| Item | Figure (run 37) | Cause |
|---|---|---|
| clock figures (own script) | CORE insertion at slow 2.749 ns (FUNC8, FUNC6) and 2.779 ns (SHIFT) against 2.7 ns; clock-pin slew at typical 0.401 ns at an inner tree pin against 150 ps | about 20 tree nets whose loads lie across a store row from their driver are routed around the row instead of over it on TopMetal1; the latest CORE sinks sit behind one of them |

Also open, without a limit of its own: where the ECO adds a buffer after
routing (hold buffers and the window buffers ahead of early leaves), its new
net has no extracted wire when the repair judges it.

## Release 1.0

Release 1.0 is the layout built from commit "ECO reads the clock nets' load
slews before its clock edits" and signed off at commit "Pending list
rewritten from the sign-off of run 36". The commits after it change
documents and the pending list's project rows only.

- `make signoff` ran from a clean checkout of commit "ECO reads the clock
  nets' load slews before its clock edits" into an empty build folder. It
  rebuilt synthesis, placement, the tree, routing, the ECO and the
  hand-off views (run 36). Its sign-off step was stopped once timing and
  layout had reported, because the pending list still held run 32's rows,
  which now failed as "nothing fails under the pending row".
- The list was rewritten from those results (commit "Pending list rewritten
  from the sign-off of run 36"), and `signoff run signoff/bicm.toml -j 14
  --record` and `make own-checks` ran on the same build. Verdict: **SIGNOFF
  OPEN** (26 checks passed; open: clocks, electrical). `runs/signoff.csv`
  is that run's record.
- `signoff run signoff/bicm.toml --release` on the same build, after the
  record was written: **SIGNOFF FAIL** on clocks and electrical only, the
  open items, which the release bars fail (27 checks passed, record among
  them). A first `--release` run beside the record run had also failed
  record, because it compared against run 32's figures.
- `make own-checks` on run 36: the floorplan check, scan shift, the
  four-state simulation and the mode switch at eight phases pass. The clock
  figures script fails only on clock-pin slew at typical (0.293 ns), and the
  view check only on one port of the FUNC8 and FUNC6 models at slow (0.057
  ns against 50 ps). Both stand in `signoff/pending` as project rows.

Open in `signoff/pending` at release 1.0 (all closed in release 1.1 except the clock figures):

| Item | Figure (run 36) | Cause |
|---|---|---|
| electrical slew | 34 pins over 2.507 ns at slow (worst 2.739 ns), 3 SRAM pins over 0.595 ns (worst 0.620 ns) | long single wires on drivers with no larger size, the `test_mode` port net with 66 antenna diodes, SRAM pin nets; the ECO upsizes but adds no buffers |
| electrical capacitance | 9 pins over 300 fF at slow, 2 at typical (worst 336.8 fF) | store capture flops whose bit runs along the lanes |
| clock-pin slew at typical | 290.1 ps at 3 register pins | one tree net (`clknet_7_48`) spans about 600 um behind a `sg13g2_buf_16` and feeds the latest CORE sinks |
| clock figures (own script) | 0.293 ns clock-pin slew at typical at a leaf buffer input | the same tree nets |
| view check (own script) | 0.057 ns at `axil_rdata[28]` setup, FUNC8 and FUNC6 models at slow | not diagnosed |

The SHIFT port limit that an earlier record listed as a misstatement of the
requirements is met once `fa_clk` and `fb_clk` are declared as forwarded
clocks in SHIFT too, so no limit of the lock is in question now.

## Building and testing

The test command is `.ci/run`, which installs pytest and the klayout
module and runs `make ci`: the model tests, sign-off of the lock, design,
bench, coverage and mutants (`make bench`), the flow through detailed
placement, early sign-off of the placed database, the floorplan check and
the antenna check's case. It ends with a line `ci: N passed, N failed`. CI
takes `FLOW_HOME` and `PDK_ROOT` from its environment, else the machine's
install folders. A clean clone of commit e461edb ("Release 1.8 records:
run 65 ...") with an empty `HOME` and no `PYTHON_EXE` passed all six steps
in 20.3 min (model 0.2, bench 5.0, placement 13.2, early sign-off 1.1,
floorplan check 0.7, antenna case 0.1), while a `--release` sign-off of
run 65 shared the machine.

`make signoff` builds the release from a clean checkout: synthesis of
`rtl/`, the layout, its ECO stage with the antenna ECO, the hand-off
views, `signoff run signoff/bicm.toml --record` and `make own-checks`, the
antenna check among them. `make signoff BICM_ANTENNA_ECO=0` leaves the
antenna ECO out.

| Target | What it does |
|---|---|
| `make model-test` | tests of the reference model (`model/`) |
| `make cases` | regenerates the bench's vectors in `tests/cases/` from the model |
| `make bench` | `signoff run` of the lock, design, bench, coverage and mutants |
| `make synth`, `make place`, `make placed` | the flow to synthesis, global and detailed placement |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim` | shifts patterns through all eight scan chains of a netlist |
| `make fourstate-sim`, `make modeswitch-sim` | reset simulation with unknowns (with a `STATUS` read after reset), and the zero-delay rate switch on a netlist at eight phases of SMP8 against SMP6 |
| `make check-fourstate-case` | the four-state simulation of the RTL with the late flags left out of their reset, which must fail |
| `make strip-crossings` | counts the nets with cells on both sides of each store row in a placed database |
| `make cts`, `make route`, `make gds` | the tree with its SHIFT hold repair, routing, and the finished GDS |
| `make eco` | the ECO stage on the routed database: clock trims, the port register leaves, clock nets over 150 ps at slow, driver upsizing, setup by sizing and hold repair on sign-off's extraction, an incremental route of the changed nets, then `make eco-fix` and the GDS (`build/flow/results/ihp-sg13g2/bicm/eco`) |
| `make eco-fix` | a buffer at each input pin that is still over its slew or capacitance limit and at each register pin under the hold margin on sign-off's extraction, an incremental route with antenna repair and SRAM diode rounds, and a stop if a routed cell moved or a marker is left (`flow/fix.tcl`); up to three passes while a pin is left |
| `make views`, `make check-views` | the hand-off views (`build/views`), and their check against the database and flat timing |
| `make check-views-cases` | the view check on each bad input in `tests/cases/views`, each of which must fail |
| `make clock-figures` | insertion, skew, port-register window, CELL match and clock-pin slew at every corner and mode, on sign-off's extraction |
| `make check-clock-figures-case` | the clock figures on a copy of the final database with a cut tree, which must fail |
| `make eco-nets`, `make check-eco-nets-case` | slew and load on the nets of the cells that the ECO stage added, and the same report with a 1 ps slew limit, which must fail |
| `make antenna-check` | antenna ratios on the final GDS with the SRAMs' own metal and gates, by the kit's antenna deck with a driver or diode counted only from the layer that joins it; any marker fails (16 min on run 65's GDS) |
| `make check-antenna-case` | the antenna check on two layouts that `tests/cases/antenna/make_case.py` writes: a gate with 100 um2 of Metal4 and no diode, which must fail, and the same gate with a diode, which must pass |
| `make path-compare` | one path in full (`PATH_TO`, `PATH_DELAY`, `PATH_CORNER`, `PATH_MODE`) on the database and extraction of a sign-off run of `PATH_CONFIG`; it judges nothing |
| `make signoff` | everything from a clean checkout, as above |
| `make own-checks` | the project's own checks on the final layout, each run, failing at the end if one failed |

Release 1.7's antenna diodes, one at every SRAM input and every load of an
SRAM output (`eco/diodes_every_pin.tcl`), are kept for reference and are
not part of the build or CI. They ran as `flow/diodes.tcl` with `make
signoff BICM_ANTENNA_ECO=1` at commit d778bf0 ("Run 61's sign-off in the
records ...").

Release 1.3's patches and ECO scripts (`eco/`, `signoff/bicm_eco.toml`,
`scripts/eco_cells.tcl`, `scripts/eco_closeup.py`, `tests/cases/scan_chains`)
are kept for reference and are not part of the build or CI. They run with
`make signoff` at commit 0ec35bb ("README and sign-off record: run 53's base
own checks pass, ...").

Tools: the installed `signoff` command is the project's sign-off and is
required; so are OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in
read_slang), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK, all
as installed on the build machine. `build/` holds every result and may be a
link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, codes, interleaving, mapping, states, resets, store schedule |
| doc/interface.rst | ports, bus rules, registers, memory layouts, outcomes where requests meet |
| doc/units.rst | the RTL units and the protocols between them |
| doc/floorplan.rst | floorplan, power grid, clocking, budgets and scan |
| doc/integration.rst | hand-off views and what chip integration must provide |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/ | the run table and a record of each run that decided something |
