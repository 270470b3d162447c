Units
=====

The RTL is one module per file in ``rtl/``. ``rtl/bicm.sv`` instantiates
every unit and is the reference for their port lists. The protocol of each
connection between units is given below. All enables and requests are
active high, and all flip-flops of a domain take that domain's reset.

Clocks and resets inside the block
----------------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Domain
     - Meaning
   * - ``clk_core``
     - CORE
     - ``core_clk`` after its test mux
   * - ``clk_cfg``
     - CFG
     - divider register clocked by ``clk_core``, then its test mux
   * - ``clk_cell``
     - CELL
     - rate mux output, then its test mux
   * - ``rst_core_n``
     - CORE, CFG
     - ``core_rst_n`` sampled by two ``clk_core`` flip-flops, or the port itself in ``test_mode``
   * - ``cell_rst_seen``
     - CORE
     - ``cell_rst_n`` sampled by two ``clk_core`` flip-flops, active high, and 0 in ``test_mode``
   * - ``rst_cell_ld_n``
     - CELL
     - registered AND of ``cell_rst_n`` and ``core_rst_n``, each sampled by two ``clk_cell`` flip-flops, or the ``cell_rst_n`` port in ``test_mode``
   * - ``rst_cell_dp_a_n``, ``rst_cell_dp_b_n``
     - CELL
     - as ``rst_cell_ld_n``, and also low while ``cell_hold`` (two ``clk_cell`` flip-flops) is high, or the ``cell_rst_n`` port in ``test_mode``. Each channel's FIFO read side and interleaver has its own copy, so that no register drives both halves of the die.
   * - ``cell_ack``
     - CORE
     - ``rst_cell_dp_a_n`` sampled by two ``clk_core`` flip-flops
   * - ``cell_ld_in_reset``
     - CORE
     - inverse of ``rst_cell_ld_n`` sampled by two ``clk_core`` flip-flops
   * - ``mux_running``, ``rate_active``
     - CORE
     - the rate mux's open gate, sampled by two ``clk_core`` flip-flops without reset. ``mux_running`` is 1 when the gate named by ``rate_sel`` is open, and ``rate_active`` names the open gate.

Flip-flops use their domain reset as an asynchronous clear. It changes only
just after a clock edge of that domain, so recovery and removal are timed.
Flip-flops that drive an SRAM pin use it as a synchronous clear instead
(``always_ff @(posedge clk)`` with the reset tested first).

The two sample domains do not follow ``RATE`` directly. A CORE register,
``mux_select``, takes the value of ``RATE``, written or cleared, only when the
previous switch has settled, that is when the selected gate is seen open in
CORE and the other closed. Each sample domain synchronizes ``mux_select``.
Without this register a ``RATE`` written back or cleared within one handshake
lets each side see a stale low enable of the other, and both gates open. The
two status synchronizers have no reset, so a clear during a reset sees the
gates. A clear held for 20 CORE cycles (174 ns, longer than the 121 ns that a
handshake takes at most with both sample clocks running) is taken without
waiting for the gates. This brings ``mux_select`` out of its unknown power-up
state, and out of a switch that a stopped sample clock never finishes.

``RATE`` is held in ``clk_rst`` in the CORE domain. It is written by
``rate_wr`` with ``rate_wdata`` (a CFG register, so the write lasts two CORE
cycles) and cleared when ``rst_core_n`` and ``cell_rst_seen`` both show reset
in the same CORE cycle.

Sequencer
---------

``restart_seq`` (CORE) runs the states of doc/specification.rst.

.. list-table::
   :header-rows: 1

   * - State
     - ``readers_run``
     - ``fifo_wr_rst``
     - ``cell_hold``
     - ``input_enable``
   * - STOPPED
     - 0
     - 1
     - 1
     - 0
   * - START
     - 0
     - 1
     - 1 until ``mux_running`` and ``rate_active == rate_sel``, then 0
     - 0
   * - RUN
     - 1
     - 0
     - 0
     - 1
   * - DRAIN
     - 1
     - 0
     - 0
     - 0
   * - DRAIN after ``drain_done``
     - 0
     - 1
     - 1
     - 0

In START, ``cell_hold`` is released only after ``cell_ack`` has been seen
low, so an acknowledge left over from before the hold cannot end START early.
START ends when ``cell_ack`` is 1. The sequencer then pulses
``reader_restart`` for one cycle and enters RUN. When ``cell_rst_seen`` rises
in RUN or DRAIN, the sequencer enters START at once. It drops
``readers_run``, pulses ``reader_restart``, sets ``fifo_wr_rst`` and
``cell_hold``, keeps ``input_enable`` as it was, waits until
``cell_rst_seen`` is 0, and then continues as START does before returning to
the state it left.

When ``drain_done`` is 1 in DRAIN, the sequencer drops ``readers_run`` and
sets ``fifo_wr_rst``, ``cell_hold`` and its register ``stop_wait``. The state
reads DRAIN while ``stop_wait`` is 1. At the end of the first cycle in which
``cell_ack`` is 0, the sequencer clears ``stop_wait`` and enters STOPPED.
The hold passes the two ``clk_cell`` flip-flops of its synchronizer and the
datapath release register before the datapath is in reset, and ``cell_ack``
returns through two ``clk_core`` flip-flops. STOPPED therefore follows the
``drain_done`` cycle by at most three CELL and three CORE cycles (about 80 ns
in FUNC6). ``cell_ack`` samples channel A's release register only. Channel
B's register loads the same value on the same CELL edge, so the acknowledge
stands for both channels. A ``cell_rst_seen`` during the wait clears
``stop_wait`` and leads to START as from DRAIN.

Baseband path
-------------

``bb_rx`` registers every port. Its output beat carries 32 bits, ``nbytes``
(1 to 4 valid bytes from bit 31 down), ``first`` and ``last`` of the frame.
It hands on exactly K_bch bits per frame (padding short frames with zero
bytes, dropping extra beats), counts length errors and frames, and starts a
new frame only while ``input_enable`` is 1. ``idle`` is 1 when no frame is in
progress and no beat is held.

While ``input_enable`` is 0, ``bb_rx`` takes only every second beat until the
frame's ``bb_tlast`` has been seen, because ``bb_tready`` is a register and
cannot fall in the cycle of the last beat. In RUN the port takes one beat a
cycle.

``bch_enc`` passes the information beats through unchanged and then sends the
parity, 32 bits a beat from the highest-degree coefficient, with ``nbytes`` on
the last parity beat (168 bits end with one byte) and ``last`` on it.

``group_fmt`` packs the stream into 360-bit groups, bit m of the group in
``group_data[m]``, the earliest bit in bit 0. ``group_last`` marks the last
information group of a codeword. K_ldpc is a multiple of 360, so a codeword
ends exactly at a group boundary.

All three use valid/ready handshakes, with a transfer in every cycle in which
both are high.

Encoder and store
-----------------

``ldpc_ctrl`` with ``row_shift`` and ``LANES`` copies of ``parity_lane``
drives the six store strips and the table SRAM through the raw SRAM ports of
their wrappers, with the store frame of four CORE cycles (encoder read,
reader A, reader B, encoder write). Table writes come from ``cfg_regs`` as a
toggle (``tbl_wr_toggle``) with held address and data, and each change of the
toggle writes one word. The table also answers permutation reads for the
readers in their own slots.

The operation of each store frame is registered once for the controller and
once more for each group of 30 lanes. Every group has its own copy of the lane
controls (update, keep, add, chain, prefix, column load and beat) and of the
frame phase that times the lane update. The copies load in the same cycle as
the controller's register, so the lanes see the same operation in the same
cycle. They exist because the 120 lanes stretch along both store rows, and a
single register that drove all of them missed setup on its wires (run 33).

At the reader word port, the reader holds ``word_req`` with ``word_row`` and
``word_strip``. The controller samples the request in the reader's slot and
returns the strip's 64-bit word on ``word_data`` with a one-cycle
``word_valid`` pulse, at least one cycle before it samples that reader's next
slot. In the cycle after ``word_valid`` the reader drops the request or
presents the next one. ``word_data`` is shared by both readers and is valid
only with a ``word_valid``. Each reader is served at most every second frame, because the answer arrives
four cycles after the request was sampled and that reader's next slot is
skipped while an answer is pending. The permutation port (``perm_req``,
``perm_group``, ``perm_data``, ``perm_valid``) works alike and returns
pi(``perm_group``).

In the codeword handshake, ``cw_valid`` is 1 while a finished codeword is waiting
for this reader, in slot ``cw_slot``. The reader pulses ``cw_take`` when it
begins that codeword and ``cw_done`` when it has read its last word. The
controller frees a slot when both readers are done with it. On
``reader_restart`` the controller frees every slot that either reader has
taken, and points both readers at the oldest codeword that neither has
taken. ``store_empty`` is 1 when no slot holds a codeword and the encoder is
not filling one. ``enc_idle`` is 1 when the encoder holds no group and has no
codeword in progress.

Readers and FIFOs
-----------------

``cell_reader`` (CORE) walks the block interleaver of each codeword it takes,
fetching a permutation entry whenever a column enters a new group and a word
whenever a column enters a new word. In Type A each column reads its whole
groups of part 1 and then jumps to its own run of part 2, whose first word it
enters at the run's first bit. In Type B column b reads every eta-th group from
group b in part 1. In part 2 column 0 alone fetches, once every column has
moved onto its current word, and each word it receives is loaded into every
column. Column b enters the first word at bit b and steps eta bits a cell,
carrying the overrun of a word into the next. Fetching the part-2 words for
each column would cost eta fetches a word, and at one word every eight CORE
cycles the walk would fall below the cell rate. The type is decoded from ``code_long``, ``k_groups`` and
``cell_mod`` and registered with them. The reader forms every cell of the
codeword and
pushes to its FIFO only the cells of its channel (``CHANNEL`` 0 for A, 1 for
B). The alternation parity is kept across codewords and cleared by
``reader_restart``, and the reader waits for ``cw_valid`` and ``run``. A
restart abandons the codeword in progress without ``cw_done``.

``cell_fifo`` holds 16 labels. The write side (``push``, ``wr_data``,
``full``, ``wr_drained``) is in CORE and the read side (``pop``, ``done``,
``rd_data``, ``empty``) in CELL, first word fall-through. The pointers cross
in Gray code through two-flip-flop synchronizers. ``done`` is the channel's
``ack``. The read side counts answered entries in a third Gray counter, and
``wr_drained`` is 1 when that count, synchronized into CORE, equals the write
pointer, so every pushed label has been popped and its cell answered. An
entry leaves the count only after it has left the read pointer, so the write
side can never see it as answered while its cell is still in the
interleaver. ``drain_done`` takes ``wr_drained`` of both FIFOs.

Time interleaver and framer port
--------------------------------

``time_intlv`` (CELL) pops a label when its prefetch stage is free,
time-interleaves it through its ``ti_ram``, maps it through the NUC points at
words 896 to 927 and holds the result in the answer stage. A framer request
is answered from the answer stage in the next cycle. ``req_pending`` runs on
``rst_cell_ld_n``, so a request survives the datapath hold of a stop and is
answered after the next START. Its NUC loader takes
``nuc_req_toggle`` through a two-flip-flop synchronizer, writes the held
``nuc_addr`` and ``nuc_data`` to the SRAM, and then toggles
``nuc_ack_toggle``. The loader runs on ``rst_cell_ld_n`` and works while the
datapath is held by its channel's ``rst_cell_dp_a_n`` or ``rst_cell_dp_b_n``.

The request toggle in ``cfg_regs`` has no reset. It flips on each accepted
``NUC_DATA`` write and is cleared on every ``clk_core`` edge while
``cell_ld_in_reset`` is high. A CORE reset reaches the loader only three CELL
edges after it clears ``cfg_regs``, so a toggle cleared by the CORE reset
would look like a new request to a loader that is still running, and it
would write point 0 with the reset data.

Late answer flags
-----------------

Each ``time_intlv`` drives ``late``, the flag of its channel (``late_a`` from
``u_intlv_a``, ``late_b`` from ``u_intlv_b``), and ``cfg_regs`` brings both
flags into CFG for ``STATUS`` bits 6 and 7. In the table the datapath reset is
the channel's ``rst_cell_dp_a_n`` or ``rst_cell_dp_b_n``.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock, reset
     - Function
   * - ``released``
     - ``time_intlv``
     - ``clk_cell``, datapath reset
     - 1 from the first CELL edge after the datapath leaves reset
   * - ``answered``
     - ``time_intlv``
     - ``clk_cell``, datapath reset
     - set by ``ack``, so 1 after the first answer since the datapath left reset
   * - ``wait_count[2:0]``
     - ``time_intlv``
     - ``clk_cell``, datapath reset
     - loaded with 1 by ``req``, then counted up in every cycle with ``req_pending``, stopping at 7
   * - ``release_seen``
     - ``time_intlv``
     - ``clk_cell``, ``rst_cell_ld_n``
     - ``released``, one cycle later
   * - ``late``
     - ``time_intlv``
     - ``clk_cell``, ``rst_cell_ld_n``
     - the flag
   * - ``u_late_a``, ``u_late_b``
     - ``cfg_regs``
     - ``clk_cfg``, ``rst_core_n``
     - ``sync_2ff`` of ``late_a`` and ``late_b``, read as ``STATUS`` bits 6 and 7

An answer is late when ``answer_go`` is 1 with ``answered`` set, ``req`` low
and ``wait_count`` at least 5, which is an ``ack`` six or more cycles after
its ``req``. ``late`` rises at the same edge as that ``ack``.

``late`` and ``release_seen`` take the loader reset instead of the datapath
reset, so the flag holds while ``cell_hold`` keeps the datapath in reset.
``released`` is 1 with ``release_seen`` still 0 only in the second cycle after
the datapath release, and that cycle clears ``late``. The clear takes priority
over a late answer, which cannot occur so early because ``answered`` is still
0.

The flags cross to CFG as levels. Each flag rises at most once between two
clears and is read as a bit of its own, so a two-flip-flop synchronizer for
each is enough and no handshake is needed.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``store_ram``, ``table_ram``, ``ti_ram``
     - one kit SRAM, A_DLY tied to 1, BIST inputs inactive (``table_ram`` writes all 32 bits)
   * - ``sync_2ff``
     - two flip-flops in series with an asynchronous clear input (tied high where the input is itself a reset port)
   * - ``clk_gate``
     - one ``sg13g2_lgcp_1``
   * - ``clk_mux``
     - one ``sg13g2_mux2_1``, used for the five test muxes and the reset bypasses
   * - ``clk_or``
     - one ``sg13g2_or2_1`` that joins the two gated sample clocks
