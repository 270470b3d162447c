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

The design is **not signed off**. Run 24 of the flow took the frozen RTL
(LANES = 120, 41,773 logic cells, 7,615 scan flops in eight chains) to a
routed, filled GDS, and `signoff run` was run on it in FUNC8, FUNC6 and SHIFT
at the slow, typical and fast corners, group by group. Function (bench,
coverage, mutants, gate simulation from random starts), goals, equivalence, size,
placement, macros, grid, power, IR drop, parasitics, corners, constraints and
exceptions pass. Setup and hold, clock slew and port skew in SHIFT,
electrical limits, routing, antennas and one scan-chain crossing miss, and
each miss stands in `signoff/pending` with its figure. The figures below come
from that run unless a row names another. The block is flat, so its timing
is flat timing.

RTL freeze is declared at commit "Reader keeps a local copy of the code and
modulation". The frozen outline is a die of 2,755.20 x 1,837.08 um
(5,061,523 um2) with a core of 2,710.08 x 1,806.84 um, from 47% utilization
of cells and macros at 1.5:1. Later RTL changes need a reason from a report,
a review or a failing test.

## Targets and results

| Target | Limit | Measured (run 24 unless stated) | Verdict |
|---|---|---|---|
| CORE clock, setup at slow with 5% OCV | 8.6956 ns, slack >= 0 | -1.512 ns in FUNC8 and FUNC6 (120 endpoints) | open |
| hold at slow and fast | >= 0 | +0.043 ns slow, -0.028 ns fast (5 endpoints) | open |
| SHIFT setup and hold | >= 0 | -2.11 ns (fa_clk, fb_clk outputs), -0.558 ns hold | open |
| CELL insertion, FUNC8 against FUNC6 at every sink | 150 ps | 7 ps | met |
| insertion per root at slow | 2.7 ns | CORE 2.785, CFG 2.498, CELL 2.329 ns | open (CORE) |
| skew per domain at slow | 0.6 ns | CORE and CFG 0.843, CELL 0.202 ns | open (CORE) |
| baseband port registers at slow | 2.1 to 2.7 ns | 1.94 to 1.97 ns | open |
| clock-pin slew at typical | 150 ps | 208 ps at 3 pins (sign-off) | open |
| static IR drop per rail | 3% | 0.10% (1.18 mV) | met |
| utilization at floorplan, aspect | 47%, 1.5:1 | 47.27%, 1.4998 | met |
| routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | met |
| router markers, antennas | 0 | 869 after 6 iterations, 80 antenna nets | open |
| cells after synthesis | 62,000 ceiling | 41,773 logic cells | met |
| starved requests (workload) | 0 | 0 | met |
| CELL cycles per delivered cell | at most 8.0 | 8.00 | met |
| request to cell latency | at most 5 | 2 | met |
| bench coverage, lines and branches | 90% | 99.3%, 98.2% | met |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | met |
| scan shift, 8 chains | 0 mismatches | 0 mismatches over 7,615 flops (6_final.v) | met |
| CELL pulse in the mode switch | at least 6.78 ns | 6.782 ns (synthesized netlist) | met |
| power on the workload | | 56.7 mW | |

LVS of the GDS finds 10 shorts (one VDD to VSS at a placement buffer) and
passes its other 11 items. DRC had not finished when this was written. Both
are listed open.

## Building and testing

The test command is `.ci/run`, which installs pytest and runs `make ci`:
the model tests, sign-off of the lock, design, bench and mutants, the flow
through detailed placement, early sign-off of the placed database and the
floorplan check. It ends with a line `ci: N passed, N failed`.

| Target | What it does |
|---|---|
| `make model-test` | tests of the reference model (`model/`) |
| `make cases` | regenerates the bench's vectors in `tests/cases/` from the model |
| `make bench` | `signoff run` of lock, design, bench and mutants |
| `make synth`, `make place`, `make placed` | the flow to synthesis, global and detailed placement |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim` | shifts patterns through all eight scan chains of a netlist |
| `make fourstate-sim`, `make modeswitch-sim` | reset simulation with unknowns, and the zero-delay rate switch on a netlist |
| `make clock-figures` | insertion, skew, port-register window, CELL match and clock-pin slew at every corner and mode |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs sign-off and the project's own checks |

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
