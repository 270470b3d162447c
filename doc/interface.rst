Interface
=========

``bicm`` has a baseband AXI4-Stream input and an AXI4-Lite register slave on
its west edge, the framer ports of channel A on the north edge and of channel
B on the south edge, and the sample clocks on the east edge. Behaviour behind
the ports is in doc/specification.rst.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - west
     - 
     - CORE clock, 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - west
     - async
     - CORE reset, active low
   * - ``scan_clk``
     - in
     - 1
     - west
     - 
     - scan shift clock, 25 MHz, SHIFT only
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - 1 in SHIFT, where every clock root takes ``scan_clk`` and the resets are bypassed
   * - ``scan_en``
     - in
     - 1
     - west
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - west
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - ``scan_clk``
     - scan chain outputs, low before insertion
   * - ``bb_tdata``
     - in
     - 32
     - west
     - ``core_clk``
     - baseband data, first bit in bit 31
   * - ``bb_tkeep``
     - in
     - 4
     - west
     - ``core_clk``
     - valid bytes of the last beat, ``bb_tkeep[3]`` for bits 31:24
   * - ``bb_tvalid``
     - in
     - 1
     - west
     - ``core_clk``
     - beat valid
   * - ``bb_tlast``
     - in
     - 1
     - west
     - ``core_clk``
     - last beat of a frame
   * - ``bb_tready``
     - out
     - 1
     - west
     - ``core_clk``
     - beat accepted when high with ``bb_tvalid``
   * - ``cfg_phase``
     - out
     - 1
     - west
     - ``core_clk``
     - high in the CORE cycle that ends with a rising ``cfg_clk`` edge
   * - ``axil_awaddr``
     - in
     - 8
     - west
     - ``cfg_clk``
     - write address (byte address, bits 1:0 ignored)
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - west
     - ``cfg_clk``
     - write address handshake
   * - ``axil_wdata``
     - in
     - 32
     - west
     - ``cfg_clk``
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - west
     - ``cfg_clk``
     - write strobes. Only 4'hF writes, and any other value gives SLVERR at every address.
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - west
     - ``cfg_clk``
     - write data handshake
   * - ``axil_bresp``
     - out
     - 2
     - west
     - ``cfg_clk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - west
     - ``cfg_clk``
     - write response handshake
   * - ``axil_araddr``
     - in
     - 8
     - west
     - ``cfg_clk``
     - read address (byte address, bits 1:0 ignored)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - west
     - ``cfg_clk``
     - read address handshake
   * - ``axil_rdata``
     - out
     - 32
     - west
     - ``cfg_clk``
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - west
     - ``cfg_clk``
     - read response, always OKAY
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - west
     - ``cfg_clk``
     - read data handshake
   * - ``smp8_clk``
     - in
     - 1
     - east
     - 
     - sample clock for FUNC8, 73.728 MHz
   * - ``smp6_clk``
     - in
     - 1
     - east
     - 
     - sample clock for FUNC6, 55.296 MHz
   * - ``cell_rst_n``
     - in
     - 1
     - east
     - async
     - CELL reset, active low
   * - ``fa_clk``
     - out
     - 1
     - north
     - 
     - CELL clock for framer A
   * - ``fa_req``
     - in
     - 1
     - north
     - ``cell_clk``
     - cell request, one-cycle pulse
   * - ``fa_ack``
     - out
     - 1
     - north
     - ``cell_clk``
     - answer, one-cycle pulse
   * - ``fa_i``, ``fa_q``
     - out
     - 12 each
     - north
     - ``cell_clk``
     - cell, two's complement, valid with ``fa_ack`` and held until the next ``fa_ack``. It reads 0 while the CELL datapath is held or in reset.
   * - ``fb_clk``, ``fb_req``, ``fb_ack``, ``fb_i``, ``fb_q``
     - as for A
     - 
     - south
     - ``cell_clk``
     - framer B

AXI4-Stream rules
-----------------

A beat is taken in every ``core_clk`` cycle in which ``bb_tvalid`` and
``bb_tready`` are both high. ``bb_tready`` is low in reset, in STOPPED and in a
START entered from STOPPED, after the last beat of a frame in DRAIN, and while
the encoder cannot take data. In the START that a CELL reset causes, the input
continues as in the state that it left. In DRAIN the frame in progress is taken at one beat every second cycle
until its ``bb_tlast``. The sender may not withdraw a valid beat.

AXI4-Lite rules
---------------

The slave handles one access at a time. The write address and write data may
arrive in any order or together. The response follows the access by at least
one ``cfg_clk`` cycle and is held until taken. When a read and a write are
both pending in the same cycle, or a read arrives while one half of a write
(address or data) has been taken, the write is performed first and the read
returns the value after the write. Writes to ``STATUS`` and ``FRAMES`` end
with OKAY and change nothing. ``axil_awprot`` and ``axil_arprot`` are not
present. Addresses not listed read as zero, and writes to them end with OKAY
and no effect.

Registers
---------

Byte addresses, 32-bit registers. Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``CTRL``
     - RW
     - bit 0 ``enable``, where 1 starts the block (STOPPED to START) and 0 stops it (RUN to DRAIN)
     - 0
   * - 0x04
     - ``RATE``
     - RW, STOPPED only
     - bit 0 ``rate``, 0 for FUNC8 (``smp8_clk``) and 1 for FUNC6 (``smp6_clk``)
     - 0, only when both resets are asserted together
   * - 0x08
     - ``CODE``
     - RW, STOPPED only
     - bits 7:0 ``k_groups`` (information groups k), bits 14:8 ``q1`` (accumulated rows, Q or Q1), bits 21:15 ``q2`` (part-2 rows, 0 for Type B), bit 24 ``long`` (1 for 64,800, 0 for 16,200) and bit 25 ``type_a``
     - 0
   * - 0x0C
     - ``CELL``
     - RW, STOPPED only
     - bits 1:0 ``mod`` (0 QPSK, 1 16-NUC, 2 64-NUC, 3 256-NUC) and bits 14:8 ``ti_rows`` (1 to 120, 0 taken as 1)
     - 0
   * - 0x10
     - ``STATUS``
     - RO
     - bits 1:0 ``state`` (0 STOPPED, 1 START, 2 RUN, 3 DRAIN, see States below), bit 4 ``cell_running`` (the mux reports a gate open), bit 5 ``rate_active`` (the open gate, 0 SMP8, 1 SMP6), bit 6 ``late_a`` and bit 7 ``late_b`` (1 when channel A or B has answered a request more than 5 CELL cycles after it, held until the next START or a reset, see Late answers in doc/specification.rst) and bits 31:16 ``length_errors`` (saturating count of baseband length errors, cleared by ``core_rst_n``)
     - 0
   * - 0x14
     - ``FRAMES``
     - RO
     - bits 31:0 number of baseband frames accepted since ``core_rst_n`` (wraps). ``FRAMES`` counts a frame when its ``bb_tlast`` beat leaves the port's input buffer, and ``length_errors`` when the beat that shows the error does. Either can be later than the beat's transfer while the encoder is busy.
     - 0
   * - 0x20
     - ``TABLE_ADDR``
     - RW
     - bits 8:0 word address in ``u_table`` for the next ``TABLE_DATA`` write
     - 0
   * - 0x24
     - ``TABLE_DATA``
     - WO, STOPPED only
     - bits 31:0, written to ``u_table`` at ``TABLE_ADDR``, which then increments (wrapping at 512). Reads return 0.
     - 
   * - 0x28
     - ``NUC_ADDR``
     - RW
     - bits 5:0 point index for the next ``NUC_DATA`` write
     - 0
   * - 0x2C
     - ``NUC_DATA``
     - WO, STOPPED only
     - bits 11:0 I and bits 27:16 Q of the point at ``NUC_ADDR``, written to both channels. ``NUC_ADDR`` then increments (wrapping at 64). The response waits until both channels have written the point. Reads return 0.
     - 

A write that ends with SLVERR changes no register and does not increment an
address register.

States
------

``STATUS.state`` reports the operating state of doc/specification.rst. The
stopped-only registers (``RATE``, ``CODE``, ``CELL``, ``TABLE_DATA`` and
``NUC_DATA``) accept writes only while it reads STOPPED.

.. list-table::
   :header-rows: 1

   * - ``state``
     - State
     - Stopped-only writes
     - Next state
   * - 0
     - STOPPED
     - accepted
     - START when ``CTRL.enable`` is 1
   * - 1
     - START
     - SLVERR
     - RUN once the CELL side has acknowledged its release, or DRAIN if a CELL reset in DRAIN led to this START
   * - 2
     - RUN
     - SLVERR
     - DRAIN when ``CTRL.enable`` is 0, START on a CELL reset, from the third ``core_clk`` edge after ``cell_rst_n`` falls until the restart ends
   * - 3
     - DRAIN
     - SLVERR
     - STOPPED once the block is drained and the CELL side has acknowledged the hold, START on a CELL reset, from the third ``core_clk`` edge after ``cell_rst_n`` falls until the restart ends

Address table layout
--------------------

``u_table`` has 512 words of 32 bits.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 434
     - Entries, two a word, with entry 2w in bits 15:0 and entry 2w + 1 in bits 31:16. An entry holds the row ``t`` in bits 15:9 and the shift ``s0`` in bits 8:0. The entries of table group 0 come first, then those of group 1 and so on, with no gaps (870 entries at most).
   * - 435 to 466
     - Entry counts, five a word. The count of table group 5w' + i is in bits 6i + 5 to 6i (w' = word - 435, i = 0 to 4). Counts run from 0 to 63.
   * - 467 to 511
     - Permutation, four entries a word, with pi(4w' + i) in bits 8i + 7 to 8i (w' = word - 467, i = 0 to 3).

Interleaver memory layout
-------------------------

Each ``u_ti`` SRAM has 1,024 words of 64 bits. Label number a of the time
interleaver is in word a div 8, bits 8 (a mod 8) + 7 to 8 (a mod 8). Row r
(r = 1 to D - 1) of the interleaver uses labels r (r - 1) / 2 to
r (r - 1) / 2 + r - 1. Words 896 to 927 hold the NUC table, with point 2w'' in bits
23:0 and point 2w'' + 1 in bits 55:32 (w'' = word - 896), each as Q in the
upper 12 bits and I in the lower 12 bits. Software reaches this memory only
through ``NUC_DATA``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Table or NUC write during RUN, START or DRAIN
     - SLVERR, no write. The encoder and readers always see one complete table.
   * - AXI4-Lite read and write pending together
     - write first, then the read, which returns the new value
   * - Reader A and reader B on one store row
     - Each has its own slot in the store frame. The order between them is free, and neither affects the other's data.
   * - Encoder write and a reader read on one row
     - a reader only reads a codeword after the encoder has finished it, so they never meet
   * - Two consecutive table entries naming one row
     - the second entry reads the row after the first one's write-back, in the next store frame
   * - ``CTRL.enable`` cleared and set again within DRAIN
     - DRAIN completes, STOPPED is passed through, START follows
   * - Stopped-only writes issued back to back from the end of DRAIN
     - SLVERR while the state reads DRAIN, including the wait for the CELL side's acknowledge of the hold. The first write accepted meets a held CELL datapath.
   * - NUC write and a CELL reset
     - the write ends with SLVERR, the point may or may not have been written
   * - Framer request while the previous answer is pending
     - Not allowed. The block ignores the second request.
