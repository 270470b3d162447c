BICM encoder specification
==========================

The block ``bicm`` is the complete bit-interleaved coding and modulation stage
for one bonded pair of ATSC 3.0 RF channels. Baseband frames enter on a 32-bit
AXI4-Stream port in the CORE domain. Each frame receives BCH and LDPC parity,
the codeword is bit interleaved and cut into cells, and the cells are handed
alternately to channel A and channel B. Each channel time-interleaves its cell
labels, maps them through its NUC table and answers its framer with 12+12-bit
I/Q cells in the CELL domain. Configuration is loaded over AXI4-Lite in the CFG
domain.

The steps follow ATSC A/322, "Physical Layer Protocol", section 6.1 (FEC:
BCH outer code, LDPC inner code), section 6.2 (bit interleaver: parity
interleaving, group-wise interleaving, block interleaving), section 6.3
(mapping to non-uniform constellations) and section 7.1 (convolutional time
interleaver). Where the standard leaves a choice to the implementation, or
where this block deliberately differs, this document states the behaviour.
The reference model in ``model/bicm_model.py`` implements exactly this
document.

Parameters
----------

The only design parameter is ``LANES``, the width of the parity datapath. It
is a divisor of 360 between 120 and 360. A row of 360 bits is updated in
``360/LANES`` beats. ``LANES`` changes timing inside the encoder only, never
the function.

Code parameters
---------------

The code rate index ``r`` runs from 0 to 7 for rates 6/15 to 13/15.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 64,800-bit code
     - 16,200-bit code
   * - K_ldpc
     - 4,320 (6 + r)
     - 1,080 (6 + r)
   * - BCH parity bits P
     - 192
     - 168
   * - K_bch (frame length in bits)
     - K_ldpc - 192
     - K_ldpc - 168
   * - groups of 360 bits in a codeword
     - 180
     - 45
   * - information groups k = K_ldpc / 360
     - 12 (6 + r)
     - 3 (6 + r)

All codes in range are Type B except 64,800 at 7/15, which is Type A with
M1 = 1,080 (Q1 = 3) and M2 = 33,480 (Q2 = 93). Software writes the code
description into the ``CODE`` register (see doc/interface.rst) and the code's
address table into ``u_table``. ``CODE`` must describe one of the codes of
this table. The block uses these values as written and
does not check them against each other.

Baseband frames
---------------

A frame is K_bch bits. Bit 0 of the frame is ``bb_tdata[31]`` of its first
beat, bit 1 is ``bb_tdata[30]`` and so on. A frame occupies
``ceil(K_bch/32)`` beats and ends with ``bb_tlast``. On the last beat
``bb_tkeep`` marks the valid bytes from ``bb_tkeep[3]`` (bits 31:24)
downward. K_bch is a multiple of 8, so the last beat holds 1 to 4 bytes.

A frame whose ``bb_tlast`` arrives on another beat, or whose last-beat
``bb_tkeep`` differs from the expected pattern, is a length error. The error
counter in ``STATUS`` is incremented. A short frame is completed with zero
bits. Beats after the K_bch-th bit are dropped up to and including the beat
with ``bb_tlast``. Data bytes that ``bb_tkeep`` marks as invalid, on any beat,
are ignored and taken as zero. Only the last beat's pattern is checked, and a
bad frame counts once.

BCH encoder
-----------

The BCH code is systematic. With the frame bits b_0 to b_(K-1), the message
polynomial is m(x) = sum of b_i x^(K-1-i), so b_0 has the highest degree. The
parity is r(x) = x^P m(x) mod g(x). The BCH codeword is the frame followed by
the coefficients of r(x) from x^(P-1) down to x^0.

The generator g(x) is the product of the minimal polynomials of
alpha^1, alpha^3, ..., alpha^23, where alpha is a root of the primitive
polynomial x^16 + x^5 + x^3 + x^2 + 1 for the 64,800-bit code and
x^14 + x^5 + x^3 + x + 1 for the 16,200-bit code (A/322 section 6.1.1).
The minimal polynomial of alpha^3 is 1 + x + x^4 + x^5 + x^6 + x^8 + x^16 for
the long code and 1 + x^6 + x^8 + x^11 + x^14 for the short code, which the
model's test checks.

LDPC encoder and the parity rows
--------------------------------

The BCH codeword of K_ldpc bits is cut into k information groups of 360
bits. Group g holds codeword bits 360g to 360g + 359, with bit m of the group
being codeword bit 360g + m.

Parity is kept as rows of 360 bits. Row t, bit s holds parity bit Q s + t, so
each row is one group of the parity-interleaved codeword (A/322 section
6.2.1), and the block never stores parity in natural order.

The address table lists, for every table group, its entries. Each entry names
a row ``t`` and a shift ``s0``. The entry adds the table group's input,
rotated by ``s0``, to row ``t``:

.. code-block:: text

   row[t][s] ^= input[(s - s0) mod 360]    for s = 0 .. 359

For information group g the input is the group itself. This is the
standard's rule that bit m of the group updates parity address
(x + m Q) mod M, with x = Q s0 + t.

Before the first entry of a codeword every parity row of its store slot is
cleared. After all entries of the information groups the parity rows are
accumulated in two passes over the accumulated rows, which are rows 0 to
Q - 1 for a Type B code and rows 0 to Q1 - 1 for a Type A code:

1. For t = 1 to Q' - 1 in order: row[t] ^= row[t - 1].
2. Let L be row Q' - 1 as it stands after pass 1. For every accumulated row t
   and every bit s: row[t][s] ^= L[0] ^ L[1] ^ ... ^ L[s - 1] (the exclusive
   prefix, zero for s = 0).

The two passes are the standard's accumulation p_i ^= p_(i-1) over the
parity in natural order, rewritten for the row layout.

For a Type A code the table has k + Q1 groups. Table groups k to k + Q1 - 1
take as input the finished part-1 rows 0 to Q1 - 1, in that order and as
stored. Their entries name part-2 rows (rows Q1 to Q1 + Q2 - 1). Part-2
rows get no accumulation. The table generator in ``tests/cases`` writes the
extra groups' entries for this input order.

The encoded codeword U consists of 180 (or 45) groups, which are the k
information groups followed by parity rows 0 to Q - 1 (Type A: Q1 + Q2 rows).

Group-wise and block interleaving
---------------------------------

The permutation pi, loaded with the table, gives the output order of the
groups. Group j of the interleaved codeword V is group pi(j) of U
(A/322 section 6.2.2).

The block interleaver is that of A/322 section 6.2.3. It has one column for
each bit of a cell, eta columns with eta = 2 for QPSK, 4 for 16-NUC, 6 for
64-NUC and 8 for 256-NUC. With G groups in the codeword (180 or 45) and N bits,
it has two parts. Part 1 has R1 = floor(G / eta) x 360 rows and part 2 the
remaining R2 = N / eta - R1 rows. Cell c (c = 0 to N / eta - 1) takes the bits
y_0 ... y_(eta-1), and its label is the number y_0 y_1 ... y_(eta-1), with y_0
the most significant bit.

The standard gives each pair of code length, rate and modulation one of two
types. The Type B pairs are listed below, and every other pair in range is
Type A. Note that these types are those of the block interleaver, not the
Type A and Type B codes of the LDPC encoder. The block takes the type from
``CODE.long``, ``CODE.k_groups`` (3 r + 18 or 12 r + 72 groups for rate index
r) and ``CELL.mod``, and a ``k_groups`` of no rate in range gets Type A.

.. list-table::
   :header-rows: 1

   * - Code
     - QPSK
     - 16-NUC
     - 64-NUC
     - 256-NUC
   * - 64,800
     - none
     - 8/15, 9/15
     - 7/15, 9/15, 10/15, 13/15
     - 6/15, 7/15, 8/15, 10/15, 11/15, 13/15
   * - 16,200
     - 6/15, 7/15, 9/15
     - 6/15, 7/15, 9/15, 11/15, 13/15
     - 6/15, 7/15, 9/15
     - 6/15, 11/15

In Type A, V is written column by column into part 1 and then column by column
into part 2, and the cells are read row by row from part 1 and then from
part 2. In Type B, part 1 is written in blocks of eta consecutive groups, one
group to each column, and read row by row, so each block gives 360 cells. Part
2 is read in order, eta bits to a cell. Cell c takes, for b = 0 .. eta - 1,

.. code-block:: text

   Type A   y_b = V[b R1 + c]                                      c < R1
            y_b = V[eta R1 + b R2 + (c - R1)]                      c >= R1
   Type B   y_b = V[360 eta floor(c / 360) + 360 b + (c mod 360)]  c < R1
            y_b = V[eta R1 + eta (c - R1) + b]                     c >= R1

The part sizes are the same for both types.

.. list-table::
   :header-rows: 1

   * - Code
     - QPSK (R1, R2)
     - 16-NUC
     - 64-NUC
     - 256-NUC
   * - 64,800
     - 32,400, 0
     - 16,200, 0
     - 10,800, 0
     - 7,920, 180
   * - 16,200
     - 7,920, 180
     - 3,960, 90
     - 2,520, 180
     - 1,800, 225

Channel alternation
-------------------

Cells are numbered along the stream, across codewords. Channel A takes every
even stream cell and channel B every odd one. A codeword with an odd number
of cells (16,200 bits at 256-NUC gives 2,025) therefore starts on channel A
and the next one on channel B, so each channel receives exactly half of every
two codewords. The stream count restarts at zero at every restart, and the
first cell after a restart goes to channel A.

Time interleaver
----------------

Each channel has a convolutional time interleaver of D rows, D = 1 to 120
(``CELL.ti_rows``, with 0 taken as 1). Cells of the channel are numbered n
from 0 at the restart. Cell n enters row r = n mod D, and row r delays its
cells by r visits of the commutator. The output for input n is

.. code-block:: text

   out[n] = label[n - r D]    when n div D >= r
   out[n] = fill cell         otherwise

A fill cell is I = 0, Q = 0. It comes from the revolution count, never from
the SRAM, so a restart cannot deliver a label that was written before it.
The interleaver memory holds D (D - 1) / 2 labels, 7,140 at D = 120.

Constellation mapping
---------------------

The NUC table holds 64 first-quadrant points, each with a 12-bit I and a
12-bit Q value (two's complement, normally positive). For a label y_0 ...
y_(eta-1):

* y_0 = 1 negates I and y_1 = 1 negates Q.
* The point index p is the number y_2 ... y_(eta-1) (0 for QPSK).
* The cell is I = (-1)^y_0 nuc[p].I, Q = (-1)^y_1 nuc[p].Q, in 12-bit two's
  complement.

The same table is written to both channels. The mapping is applied when a
cell leaves the time interleaver, so the table in force when the cell is
delivered is the one used. The table can be changed only while the block is
stopped (see below), and every start flushes the interleaver.

Framer port
-----------

Each channel answers its own framer. The framer pulses ``fa_req`` (``fb_req``)
for one CELL cycle. The block answers with ``fa_ack`` high for one cycle and
the cell on ``fa_i`` and ``fa_q`` in that cycle. ``fa_i`` and ``fa_q`` keep
their value until the next ``fa_ack`` and read 0 while the CELL datapath is
held or in reset. A framer may not request again before the previous answer
has arrived. A request may come in the cycle of the previous ``fa_ack``. The
next cell is fetched ahead, so the answer comes in the cycle after the request
(latency 1) whenever the channel has a cell ready, and within 5 CELL cycles
whenever cells arrive at the rate below. A cell is ready when it waits in the
answer stage, which the next cell reaches N CELL cycles after the previous
``fa_ack`` while the FIFO holds cells. N is 4 with D = 1. With D > 1 it is 2
for a fill cell, 4 in row 0 and 6 otherwise. A request that finds no cell (the
first cells after a start, or a starved channel) is answered as soon as one is
ready. A request that is pending when the CELL datapath is put on hold at the
end of DRAIN, or that is made while the datapath is held (STOPPED, START), is
kept and answered with the first cell after the next START. Only
``cell_rst_n`` and ``core_rst_n`` clear it. A request pending when either
reset reaches the CELL datapath is dropped, so each framer must be reset with
either reset.

Each channel delivers one cell every 8 CELL cycles in both rate modes when
requested at that rate. The CELL clock is driven out beside each framer port
on ``fa_clk`` (north) and ``fb_clk`` (south), so that the framers run on the
clock their ports are timed against.

Late answers
------------

``STATUS`` has a late flag for each channel, ``late_a`` and ``late_b``, so that
software can see whether a channel has ever answered late in operation. A
channel's flag is set when the channel answers a request more than 5 CELL
cycles after it (latency 6 or more), for example while it is starved or when
its framer requests faster than one cell every 8 CELL cycles. The wait is
judged only once the channel has given its first answer since its CELL
datapath left reset, so the first cells after a start never set the flag.

A flag holds through RUN, DRAIN and STOPPED, so it can be read after a stop.
It is cleared with the NUC loader by ``cell_rst_n`` or ``core_rst_n``, and by
the next START, two CELL cycles after START releases the CELL datapath and
before the channel can answer. Both flags read 0 after either reset.

Each flag is kept in its channel's CELL domain and reaches CFG through a
two-flip-flop synchronizer. A ``STATUS`` read therefore shows a change of a
flag two or three CFG cycles after it has happened in CELL.

Framer drift
------------

The two framers pull independently. Both readers follow the same codewords.
A codeword's store slot is freed when both channels have read it. The leading
channel runs without waiting while it is less than one codeword, less one
encoding time, ahead of the other. If the other framer stops, it runs on until
both slots hold codewords that the other reader has not finished, about two
codewords ahead.

Clocks and rate modes
---------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
   * - ``core_clk``
     - port, west
     - 8.6956 (115 MHz)
   * - ``cfg_clk``
     - ``core_clk`` divided by 2 on the block
     - 17.3913
   * - ``smp8_clk``
     - port, east
     - 13.5633 (73.728 MHz)
   * - ``smp6_clk``
     - port, east
     - 18.0844 (55.296 MHz)
   * - ``cell_clk``
     - ``smp8_clk`` (FUNC8) or ``smp6_clk`` (FUNC6), glitch-free mux
     - 13.5633 or 18.0844
   * - ``scan_clk``
     - port, west, SHIFT only
     - 40

``cfg_clk`` is synchronous to ``core_clk``. ``cfg_phase`` is high in the CORE
cycle that ends with a rising ``cfg_clk`` edge. ``smp8_clk``, ``smp6_clk`` and
``core_clk`` are mutually asynchronous.

The rate mux opens one of two clock gates. Each gate's enable is synchronized
in its own sample clock, and one enable can rise only after the other has been
seen low, so ``cell_clk`` never carries a pulse shorter than the shorter of
the two half periods. The mux reports the open gate to the CORE domain.

Operating states
----------------

The block has four states, reported in ``STATUS``.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Behaviour
   * - STOPPED
     - after reset, or when DRAIN ends
     - ``bb_tready`` is low, the readers are stopped, both sides of both FIFOs and the CELL datapath are held in reset, and the framer answers are low. A framer request is kept and answered after the next START. The NUC loader and the interleaver SRAM port run. Table, NUC, ``CODE``, ``CELL`` and ``RATE`` writes are accepted.
   * - START
     - ``CTRL.enable`` set while STOPPED
     - The mux switches when ``RATE`` is written, and START waits until it reports the selected gate open. CELL is then released, and the CORE side waits for the CELL side's acknowledge.
   * - RUN
     - START ends
     - Normal operation.
   * - DRAIN
     - ``CTRL.enable`` cleared while RUN
     - The input stops at the next frame boundary (``bb_tready`` low after the ``bb_tlast`` beat). The encoder finishes its codeword and the readers read out every stored codeword. When the encoder is idle, the store is empty, both FIFOs are empty and each channel has answered every cell that it took from its FIFO, the readers stop and the CELL datapath is put on hold. DRAIN ends when the CELL side has acknowledged the hold.

The CELL datapath keeps running for up to three CELL cycles after the hold is
raised (about 54 ns in FUNC6). STOPPED is entered only once the CELL side has
acknowledged the hold, so that a write that is accepted only in STOPPED always
meets a held CELL datapath. Until the acknowledge the state reads DRAIN and
such writes end with SLVERR. A CELL reset during this wait leads to START and
back to DRAIN, as a CELL reset does elsewhere in DRAIN.

Writes to the table, the NUC table, ``CODE``, ``CELL`` or ``RATE`` outside
STOPPED end with SLVERR and change nothing. A code or table change therefore
always meets an idle encoder and an empty store. Each channel answers one
cell, label or fill, for every cell that it took in the run, so with
``CELL.ti_rows`` = 1 every cell of every stored codeword is delivered before
the hold. With D > 1 the labels still delayed in the interleaver memory are
not delivered. Setting ``CTRL.enable``
during DRAIN has no effect until STOPPED is reached, after which START follows.

Resets
------

Both resets are active low and may be asserted at any time. Each port is
sampled by a two-flip-flop synchronizer in every domain that it clears, for
assertion and for release alike, so the logic behind it enters and leaves
reset on its own clock edges. No flip-flop changes between clock edges
because of a reset, which keeps every SRAM's enable, write enable, address,
mask and data steady through its setup and hold window while a reset arrives
(the table, the NUC points and the store keep their words).

.. list-table::
   :header-rows: 1

   * - Port
     - Clears
     - Afterwards
   * - ``core_rst_n``
     - CORE and CFG logic (registers to their reset values, state STOPPED), both FIFOs, both readers, the CELL datapath and the NUC loader
     - STOPPED. The table and NUC SRAM contents and ``RATE`` are kept.
   * - ``cell_rst_n``
     - CELL logic (datapath, FIFO read sides, NUC loader), and, through the CORE synchronizer, the FIFO write sides and both readers
     - The state and configuration are kept. In RUN the block restarts as below.

``RATE`` is cleared to FUNC8 only while both resets are seen asserted together
in the CORE domain. The mux flip-flops have no reset and keep the selected
rate through a reset of one port. A rate switch that is under way when both
resets arrive is finished first, and the mux then returns to FUNC8. The mux
opens only the gate that the synchronized ``RATE`` names, and the CELL domain
stays in reset until that gate runs.

A reset takes effect within three cycles of the slowest clock that it clears
after the port falls, and must be held low for at least 200 ns. This covers
the synchronizers and release registers of ``smp6_clk`` (three cycles of
18.08 ns), the CORE-side flush
of both FIFOs and the return of the CELL acknowledge, with margin. At power-up
both resets must be held low together for at least 400 ns. The mux flip-flops
then start in an unknown state, and the mux select is taken to FUNC8 without
waiting for the gates only after the clear has lasted 20 CORE cycles, about
200 ns after the ports fall. The gates and the CELL reset need about 140 ns
more. No port
accepts a transfer while the logic behind it is in reset, so ``bb_tready``,
``axil_awready``, ``axil_wready``, ``axil_arready``, ``fa_ack`` and
``fb_ack`` are low. The first access after a reset is accepted in the cycle
after the internal reset releases.

A NUC write that is still waiting for the CELL side when a CELL reset arrives
ends with SLVERR. The CFG half of the handshake is cleared with it, so the
next write starts from a matched pair.

Restart after a CELL reset
--------------------------

A ``cell_rst_n`` pulse in RUN stops both readers. The store keeps every
codeword that neither channel has begun, and frees every slot that either
channel has begun. When CELL is out of reset and the mux runs, both readers
start at the oldest codeword that neither had begun, channel A takes its
first cell, and the time interleavers start empty (fill cells). The encoder
is not disturbed. A reader has begun a codeword once it has pushed all its
cells of the previous one into its FIFO, which holds 16 labels, and the
codeword is stored.

Store schedule
--------------

The store is six 512x64 SRAMs addressed by one row number. Strip k holds row
bits 64k to 64k + 63 (strip 5 holds bits 320 to 359 in its bits 0 to 39).
Codewords alternate between two slots, rows 0 to 255 and rows 256 to 511.
Group g of a codeword in slot s is row 256 s + g, for g = 0 to 179.

The store runs a fixed frame of four CORE cycles: the encoder's read, reader
A, reader B and the encoder's write. A row read in one frame is written back in
the same frame and can be read again in the next, so the parity row loop
takes four CORE cycles from read to write-back.

Test mode
---------

In SHIFT, ``test_mode`` and ``scan_en`` are 1. All five clock roots carry
``scan_clk``, every port reset bypasses its synchronizer and every internal
reset is held inactive, so shifting never clears a chain. Eight scan chains
run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Before scan insertion the scan
outputs are tied low.
