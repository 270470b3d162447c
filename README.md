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

STATUS_PLACEHOLDER

## Targets and results

TARGETS_PLACEHOLDER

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
