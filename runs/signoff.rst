Sign-off
========

Release 1.6 is signed off with ``signoff/bicm.toml`` on its final database,
and so were releases 1.5 and 1.4. Releases 1.2 and 1.3 were signed off on one build,
release 1.2 with ``signoff/bicm.toml`` on the base database and release 1.3
with ``signoff/bicm_eco.toml`` on the ECO's. The worst paths of each mode
below are written by ``scripts/worst_paths.py`` from sign-off's timing
reports (``build/signoff/NAME/timing``): the worst setup path at slow and the
worst hold path at fast, with the data path's first and last lines.

Release 1.6 (run 58)
--------------------

Run 58 is the layout of commit "Tree: CORE mean target 2.25 ns ...", taken
up again from its tree step (``runs/release16.rst``). With the locked limits
beside the clone, ``signoff run signoff/bicm.toml -j 14 --record`` on its
final database in ``make signoff`` gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 145 s
   PASS  slack        63 of 63 items passed, 167 s
   PASS  drc          3 of 3 items passed, 2294 s
   figures: ... power_mw=56.729 period_ns=8.6956 setup_slack_ns=0.15972 hold_slack_ns=0.016502 ...
   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds that run's record.

Worst paths of release 1.6 (run 58)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FUNC8, setup at slow: slack +0.160 ns, path group core_clk

- from ``u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_``
- to ``u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[101]$_DFF_PN0_``

::

    0.0433    0.0019    2.2960 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    3   48.4278    0.2605    0.5203    2.8163 v u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    8   70.7781    0.3696    0.4611    3.2774 v place42194/X (sg13g2_buf_1)
    ...
    1  141.6940    0.2411    0.4443    9.9155 ^ place35371/X (sg13g2_buf_4)
    0.2526    0.0433    9.9588 ^ u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[101]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.9588

FUNC8, hold at fast: slack +0.023 ns, path group core_clk

- from ``u_ldpc_ctrl.g_lane[98].u_lane.value$_SDFFE_PN0P_``
- to ``u_ldpc_ctrl.g_lane[103].u_lane.value$_SDFFE_PN0P_``

::

    0.0271    0.0026    0.9488 ^ u_ldpc_ctrl.g_lane[98].u_lane.value$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
    4   33.6163    0.0553    0.1710    1.1199 v u_ldpc_ctrl.g_lane[98].u_lane.value$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    0.0554    0.0016    1.1215 v u_ldpc_ctrl.g_lane[103].u_lane.value$_SDFFE_PN0P_/SCD (sg13g2_sdfrbpq_2)
    1.1215

FUNC6, setup at slow: slack +0.160 ns, path group core_clk

- from ``u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_``
- to ``u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[101]$_DFF_PN0_``

::

    0.0433    0.0019    2.2960 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    3   48.4278    0.2605    0.5203    2.8163 v u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    8   70.7781    0.3696    0.4611    3.2774 v place42194/X (sg13g2_buf_1)
    ...
    1  141.6940    0.2411    0.4443    9.9155 ^ place35371/X (sg13g2_buf_4)
    0.2526    0.0433    9.9588 ^ u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[101]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.9588

FUNC6, hold at fast: slack +0.023 ns, path group core_clk

- from ``u_ldpc_ctrl.g_lane[98].u_lane.value$_SDFFE_PN0P_``
- to ``u_ldpc_ctrl.g_lane[103].u_lane.value$_SDFFE_PN0P_``

::

    0.0271    0.0026    0.9488 ^ u_ldpc_ctrl.g_lane[98].u_lane.value$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
    4   33.6163    0.0553    0.1710    1.1199 v u_ldpc_ctrl.g_lane[98].u_lane.value$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    0.0554    0.0016    1.1215 v u_ldpc_ctrl.g_lane[103].u_lane.value$_SDFFE_PN0P_/SCD (sg13g2_sdfrbpq_2)
    1.1215

SHIFT, setup at slow: slack +11.541 ns, path group scan_clk

- from ``cell_rst_n``
- to ``u_intlv_b.row[2]$_DFFE_PN0P_``

::

    1    8.3311    0.0402    0.0114   22.6465 ^ cell_rst_n (in)
    2  163.4920    0.2699    0.2924   22.9388 ^ input10914/X (sg13g2_buf_4)
    2   56.9892    0.2157    0.4889   23.4277 ^ u_clk_rst.u_dp_rst_mux_b.u_cell/X (sg13g2_mux2_2)
    ...
    1    3.3681    0.1725    0.1955   29.7253 ^ _135093_/Y (sg13g2_nor3_1)
    0.1725    0.0001   29.7255 ^ u_intlv_b.row[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    29.7255

SHIFT, hold at fast: slack +0.017 ns, path group scan_clk

- from ``u_cfg_regs.nuc_data[8]$_DFFE_PP_``
- to ``u_intlv_a.din_half[8]$_SDFFE_PN0P_``

::

    0.0216    0.0007    0.7140 ^ u_cfg_regs.nuc_data[8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
    3   90.6385    0.1089    0.2075    0.9215 v u_cfg_regs.nuc_data[8]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
    1   83.0567    0.0941    0.1498    1.0713 v place39034/X (sg13g2_buf_2)
    ...
    1    3.5512    0.0275    0.0417    1.3446 v _136493_/Y (sg13g2_a21oi_1)
    0.0275    0.0001    1.3448 v u_intlv_a.din_half[8]$_SDFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    1.3448

Release 1.5 (run 56)
--------------------

Run 56 is the layout of commit "Type B block interleaver and a guarded rate
clear ...", taken up again from its tree step and from its gate before
detailed routing (``runs/release15.rst``). With the locked limits beside the
clone, ``signoff run signoff/bicm.toml -j 14 --record`` on its final
database at commit "Gate before detailed routing ..." gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 170 s
   PASS  slack        63 of 63 items passed, 181 s
   PASS  drc          3 of 3 items passed, 2588 s
   figures: ... power_mw=56.579 period_ns=8.6956 setup_slack_ns=0.21044 hold_slack_ns=0.057245 ...
   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths of release 1.5 (run 56)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FUNC8, setup at slow: slack +0.210 ns, path group core_clk

- from ``u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_``
- to ``u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[101]$_DFF_PN0_``

::

    0.0436    0.0020    2.3263 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    3   48.4755    0.2607    0.5213    2.8477 v u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    8   74.7271    0.3890    0.4765    3.3241 v place42194/X (sg13g2_buf_1)
    ...
    1  165.7955    0.2777    0.4632    9.8599 ^ place35371/X (sg13g2_buf_4)
    0.2909    0.0498    9.9097 ^ u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[101]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.9097

FUNC8, hold at fast: slack +0.057 ns, path group core_clk

- from ``u_ldpc_ctrl.g_lane[102].u_lane.value$_SDFFE_PN0P_``
- to ``u_store[1].u_ram.u_sram``

::

    0.0272    0.0029    0.9473 ^ u_ldpc_ctrl.g_lane[102].u_lane.value$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
    4   32.3231    0.0624    0.1690    1.1163 ^ u_ldpc_ctrl.g_lane[102].u_lane.value$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    1    5.4008    0.0279    0.2557    1.3721 ^ hold44890/X (sg13g2_dlygate4sd3_1)
    4  137.4100    0.0966    0.1113    1.4833 ^ place42753/X (sg13g2_buf_4)
    0.1314    0.0104    1.4937 ^ u_store[1].u_ram.u_sram/A_DIN[38] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    1.4937

FUNC6, setup at slow: slack +0.210 ns, path group core_clk

- from ``u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_``
- to ``u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[101]$_DFF_PN0_``

::

    0.0436    0.0020    2.3263 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    3   48.4755    0.2607    0.5213    2.8477 v u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    8   74.7271    0.3890    0.4765    3.3241 v place42194/X (sg13g2_buf_1)
    ...
    1  165.7955    0.2777    0.4632    9.8599 ^ place35371/X (sg13g2_buf_4)
    0.2909    0.0498    9.9097 ^ u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[101]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.9097

FUNC6, hold at fast: slack +0.057 ns, path group core_clk

- from ``u_ldpc_ctrl.g_lane[102].u_lane.value$_SDFFE_PN0P_``
- to ``u_store[1].u_ram.u_sram``

::

    0.0272    0.0029    0.9473 ^ u_ldpc_ctrl.g_lane[102].u_lane.value$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
    4   32.3231    0.0624    0.1690    1.1163 ^ u_ldpc_ctrl.g_lane[102].u_lane.value$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    1    5.4008    0.0279    0.2557    1.3721 ^ hold44890/X (sg13g2_dlygate4sd3_1)
    4  137.4100    0.0966    0.1113    1.4833 ^ place42753/X (sg13g2_buf_4)
    0.1314    0.0104    1.4937 ^ u_store[1].u_ram.u_sram/A_DIN[38] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    1.4937

SHIFT, setup at slow: slack +11.781 ns, path group asynchronous

- from ``core_rst_n``
- to ``u_bb_rx.port_keep[3]$_DFF_PN0_``

::

    1   20.9591    0.0571    0.0288   22.7104 ^ core_rst_n (in)
    1   25.2380    0.1839    0.7276   23.4380 ^ hold45523/X (sg13g2_dlygate4sd3_1)
    3  132.4562    0.2251    0.3529   23.7909 ^ input10915/X (sg13g2_buf_4)
    ...
    7   42.7485    0.2774    0.3359   28.8735 ^ place39536/X (sg13g2_buf_1)
    0.2775    0.0030   28.8765 ^ u_bb_rx.port_keep[3]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    28.8765

SHIFT, hold at fast: slack +0.057 ns, path group scan_clk

- from ``u_ldpc_ctrl.g_lane[102].u_lane.value$_SDFFE_PN0P_``
- to ``u_store[1].u_ram.u_sram``

::

    0.0272    0.0029    1.0153 ^ u_ldpc_ctrl.g_lane[102].u_lane.value$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
    4   32.3231    0.0624    0.1690    1.1843 ^ u_ldpc_ctrl.g_lane[102].u_lane.value$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    1    5.4008    0.0279    0.2557    1.4400 ^ hold44890/X (sg13g2_dlygate4sd3_1)
    4  137.4100    0.0966    0.1113    1.5513 ^ place42753/X (sg13g2_buf_4)
    0.1314    0.0104    1.5617 ^ u_store[1].u_ram.u_sram/A_DIN[38] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    1.5617

Release 1.4 (run 54)
--------------------

Run 54 is ``make signoff`` in a clean clone of commit "Mend the DRAIN end,
the pending framer request and the block interleaver ..." into an empty
build folder, taken up again from its ECO stage after the fix stage was
added (``runs/release14.rst``). Its first sign-off, on the database before
the fix stage, gave SIGNOFF FAIL on electrical alone:

.. code-block:: text

   fail slew/FUNC8/slow_1p08V_125C: 1 pins over; worst u_store[4].u_ram.u_sram/A_DIN[4] 0.5961 ns (at most 0.5952)
   figures: ... power_mw=56.307 ... setup_slack_ns=0.29753 hold_slack_ns=0.06111 ...
   SIGNOFF FAIL bicm (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not applicable there, because no lock lay beside that clone.
After the fix stage, with the lock beside the clone, ``signoff run
signoff/bicm.toml -j 14 --record`` gave:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 293 s
   PASS  slack        63 of 63 items passed, 301 s
   PASS  drc          3 of 3 items passed, 2682 s
   figures: ... logic_cells=44443 registers=7796 ... power_mw=56.306 period_ns=8.6956 setup_slack_ns=0.29699 hold_slack_ns=0.058273 ...
   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's record as the ``bicm`` rows. The
worst setup path in FUNC8 and FUNC6 starts at the scan input port, which the
functional modes time against ``core_clk`` with half the period as input
delay. Inside the block the worst setup slack is +0.435 ns, from a store
read into ``u_ldpc_ctrl.stored[240]``.

Worst paths of release 1.4 (run 54)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FUNC8, setup at slow: slack +0.297 ns, path group path

- from ``scan_in[7]``
- to ``u_intlv_a.g_row[46].g_count.count[1]$_DFFE_PN0P_``

::

    1    6.6722    0.0317    0.0081    6.6906 v scan_in[7] (in)
    1    9.5714    0.0899    0.6555    7.3461 v hold44303/X (sg13g2_dlygate4sd3_1)
    1  167.9239    0.1369    0.1964    7.5425 v scan_port_buffer_scan_in_7_/X (sg13g2_buf_8)
    2  315.0740    0.1068    0.2719    7.8144 v wire43397/X (sg13g2_buf_16)
    0.3099    0.1543    7.9687 v u_intlv_a.g_row[46].g_count.count[1]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
    7.9687

FUNC8, hold at fast: slack +0.061 ns, path group core_clk

- from ``u_ldpc_ctrl.g_lane[59].u_lane.value$_SDFFE_PN0P_``
- to ``u_store[0].u_ram.u_sram``

::

    0.0251    0.0024    0.9691 ^ u_ldpc_ctrl.g_lane[59].u_lane.value$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
    6  137.6697    0.1551    0.2278    1.1969 v u_ldpc_ctrl.g_lane[59].u_lane.value$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    1  117.1004    0.0698    0.1672    1.3641 v place41481/X (sg13g2_buf_4)
    0.1264    0.0302    1.3943 v u_store[0].u_ram.u_sram/A_DIN[59] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    1.3943

FUNC6, setup at slow: slack +0.297 ns, path group path

- from ``scan_in[7]``
- to ``u_intlv_a.g_row[46].g_count.count[1]$_DFFE_PN0P_``

::

    1    6.6722    0.0317    0.0081    6.6906 v scan_in[7] (in)
    1    9.5714    0.0899    0.6555    7.3461 v hold44303/X (sg13g2_dlygate4sd3_1)
    1  167.9239    0.1369    0.1964    7.5425 v scan_port_buffer_scan_in_7_/X (sg13g2_buf_8)
    2  315.0740    0.1068    0.2719    7.8144 v wire43397/X (sg13g2_buf_16)
    0.3099    0.1543    7.9687 v u_intlv_a.g_row[46].g_count.count[1]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
    7.9687

FUNC6, hold at fast: slack +0.061 ns, path group core_clk

- from ``u_ldpc_ctrl.g_lane[59].u_lane.value$_SDFFE_PN0P_``
- to ``u_store[0].u_ram.u_sram``

::

    0.0251    0.0024    0.9691 ^ u_ldpc_ctrl.g_lane[59].u_lane.value$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
    6  137.6697    0.1551    0.2278    1.1969 v u_ldpc_ctrl.g_lane[59].u_lane.value$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    1  117.1004    0.0698    0.1672    1.3641 v place41481/X (sg13g2_buf_4)
    0.1264    0.0302    1.3943 v u_store[0].u_ram.u_sram/A_DIN[59] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    1.3943

SHIFT, setup at slow: slack +9.803 ns, path group asynchronous

- from ``core_rst_n``
- to ``u_fifo_a.entry[49]$_DFFE_PN0P_``

::

    1    3.8482    0.0340    0.0052   22.6512 ^ core_rst_n (in)
    1    4.0587    0.0625    0.5924   23.2436 ^ hold44039/X (sg13g2_dlygate4sd3_1)
    3  141.3610    0.2378    0.2965   23.5401 ^ input10828/X (sg13g2_buf_4)
    ...
    8   59.3327    0.3797    0.4758   30.8769 ^ place38030/X (sg13g2_buf_1)
    0.3800    0.0087   30.8857 ^ u_fifo_a.entry[49]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
    30.8857

SHIFT, hold at fast: slack +0.058 ns, path group scan_clk

- from ``u_cfg_regs.tbl_wr_addr[1]$_DFFE_PN0P_``
- to ``u_ldpc_ctrl.table_addr[1]$_SDFF_PN0_``

::

    0.0197    0.0009    0.7103 ^ u_cfg_regs.tbl_wr_addr[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    3   69.5364    0.1520    0.2233    0.9336 v u_cfg_regs.tbl_wr_addr[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    1    4.6408    0.0372    0.0961    1.0297 ^ _125329_/Y (sg13g2_o21ai_1)
    1   26.9212    0.0655    0.0654    1.0951 v _125347_/Y (sg13g2_nor2_1)
    0.0656    0.0021    1.0972 v u_ldpc_ctrl.table_addr[1]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    1.0972

Release 1.3 (run 52)
--------------------

Run 52 is one ``make signoff`` in a clean clone of commit "ECO fix stage
after the route ..." into an empty build folder, with the locked limits
beside the clone. Its recipe ran ``signoff run signoff/bicm_eco.toml -j 14
--record`` on the ECO's database, with FUNC8, FUNC6 and SHIFT at
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C on sign-off's own
extraction.

The verdict is SIGNOFF PASS: 30 checks pass, lock and frozen among them,
with ``signoff/pending`` empty. Rebuilt, levels, faults and record are not
applicable (nothing rebuilt, no hardened block, no fault listed, and the
record written rather than compared). ``runs/signoff.csv`` holds this run's
record as the ``bicm_eco`` rows.

``signoff run signoff/bicm_eco.toml -j 12 --release`` then ran in the same
clone on run 52's build, with its own output folder, and compared the record
that run 52 wrote:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=54.814 period_ns=8.6956 setup_slack_ns=0.15419 hold_slack_ns=0.050793 ... eco_nets_rerouted=1042
   SIGNOFF PASS bicm_eco: 31 passed; not applicable: rebuilt, levels, faults

Run 53 repeated run 52's recipe from a clean clone of commit "Why release
1.3's worst start paths moved ...", whose inputs to ``make signoff`` are run
52's but for a new Makefile target that it does not call. Its ECO sign-off (SIGNOFF PASS, 30 checks), its ``--release`` run
(SIGNOFF PASS, 31 checks, record 19 of 19) and release 1.2's configuration
on its base (SIGNOFF PASS, 29 checks) gave the figures above, and wrote the
record rows of ``runs/signoff.csv`` again unchanged.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 232 s
   PASS  electrical   28 of 28 items passed, 156 s
   PASS  slack        63 of 63 items passed, 163 s
   PASS  drc          3 of 3 items passed, 2399 s
   SIGNOFF PASS bicm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

[frozen] compares the ECO's final database with its start, release 1.2's
final database as run 52 rebuilt it (``runs/eco_release13.rst``). The ECO's
goals hold ``cells_moved`` at 0 and ``cells_removed`` at the 23 listed
removals, and record ``nets_rerouted`` as ``eco_nets_rerouted``.

Release 1.2's own configuration ran on the same build's base database
(``signoff run signoff/bicm.toml -j 4 --record``):

.. code-block:: text

   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure of that run equals run 49's, the bench's simulation time aside,
and so do its worst paths (below).

Worst paths of release 1.3 (run 52)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FUNC8, setup at slow: slack +0.154 ns, path group core_clk

- from ``u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_``
- to ``u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[53]$_DFF_PN0_``

::

    0.0930    0.0104    2.3962 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    8   65.0564    0.4190    0.6436    3.0398 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    7   77.9517    0.4965    0.5810    3.6208 ^ place39314/X (sg13g2_buf_1)
    ...
    1   34.8814    0.6755    0.3297    9.9584 ^ _55454_/Y (sg13g2_o21ai_1)
    0.6755    0.0035    9.9618 ^ u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[53]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.9618

FUNC8, hold at fast: slack +0.051 ns, path group core_clk

- from ``u_ldpc_ctrl.store_addr[5]$_SDFF_PN0_``
- to ``u_store[0].u_ram.u_sram``

::

    0.0249    0.0016    0.9477 ^ u_ldpc_ctrl.store_addr[5]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    2   11.5027    0.0350    0.1441    1.0917 ^ u_ldpc_ctrl.store_addr[5]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_2)
    1   10.6447    0.0405    0.2558    1.3476 ^ hold41802/X (sg13g2_dlygate4sd3_1)
    6   82.8970    0.0351    0.0604    1.4079 ^ wire41576/X (sg13g2_buf_8)
    0.0559    0.0107    1.4186 ^ u_store[0].u_ram.u_sram/A_ADDR[5] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    1.4186

FUNC6, setup at slow: slack +0.154 ns, path group core_clk

- from ``u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_``
- to ``u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[53]$_DFF_PN0_``

::

    0.0930    0.0104    2.3962 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    8   65.0564    0.4190    0.6436    3.0398 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    7   77.9517    0.4965    0.5810    3.6208 ^ place39314/X (sg13g2_buf_1)
    ...
    1   34.8814    0.6755    0.3297    9.9584 ^ _55454_/Y (sg13g2_o21ai_1)
    0.6755    0.0035    9.9618 ^ u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[53]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.9618

FUNC6, hold at fast: slack +0.051 ns, path group core_clk

- from ``u_ldpc_ctrl.store_addr[5]$_SDFF_PN0_``
- to ``u_store[0].u_ram.u_sram``

::

    0.0249    0.0016    0.9477 ^ u_ldpc_ctrl.store_addr[5]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    2   11.5027    0.0350    0.1441    1.0917 ^ u_ldpc_ctrl.store_addr[5]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_2)
    1   10.6447    0.0405    0.2558    1.3476 ^ hold41802/X (sg13g2_dlygate4sd3_1)
    6   82.8970    0.0351    0.0604    1.4079 ^ wire41576/X (sg13g2_buf_8)
    0.0559    0.0107    1.4186 ^ u_store[0].u_ram.u_sram/A_ADDR[5] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    1.4186

SHIFT, setup at slow: slack +10.984 ns, path group asynchronous

- from ``cell_rst_n``
- to ``u_intlv_a.g_row[46].g_count.count[2]$_DFFE_PN0P_``

::

    1    7.9970    0.0397    0.0109   22.6768 ^ cell_rst_n (in)
    1  227.6225    0.3675    0.3339   23.0107 ^ input10686/X (sg13g2_buf_4)
    3  156.6949    0.5025    0.7074   23.7181 ^ place41410/X (sg13g2_buf_2)
    ...
    8   57.8207    0.3717    0.4594   30.3368 ^ place35235/X (sg13g2_buf_1)
    0.3718    0.0065   30.3434 ^ u_intlv_a.g_row[46].g_count.count[2]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
    30.3434

SHIFT, hold at fast: slack +0.051 ns, path group scan_clk

- from ``u_ldpc_ctrl.store_addr[5]$_SDFF_PN0_``
- to ``u_store[0].u_ram.u_sram``

::

    0.0249    0.0016    1.0101 ^ u_ldpc_ctrl.store_addr[5]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    2   11.5027    0.0350    0.1441    1.1541 ^ u_ldpc_ctrl.store_addr[5]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_2)
    1   10.6447    0.0405    0.2558    1.4100 ^ hold41802/X (sg13g2_dlygate4sd3_1)
    6   82.8970    0.0351    0.0604    1.4704 ^ wire41576/X (sg13g2_buf_8)
    0.0559    0.0107    1.4810 ^ u_store[0].u_ram.u_sram/A_ADDR[5] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    1.4810



Release 1.2 (run 49)
--------------------

Run 49 is the release 1.2 run. It was built by one ``make signoff`` in a
clean clone of commit "ECO: register outputs over a limit get the next
register size ..." into an empty build folder, with the locked limits beside
the clone, and it was not taken up again inside its build. The recipe ran
synthesis, placement, the tree, the gate before detailed routing, routing,
the ECO, the hand-off views, ``signoff run signoff/bicm.toml -j 14
--record`` and then ``make own-checks``; it exited 0. FUNC8, FUNC6 and SHIFT
were timed at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C with
sign-off's own extraction.

The verdict is SIGNOFF PASS: 29 checks pass, lock among them, with
``signoff/pending`` empty. Frozen, rebuilt, levels, faults and record are not
applicable (nothing frozen or rebuilt, no hardened block, no fault listed,
and the record written rather than compared). ``runs/signoff.csv`` is this
run's record.

.. code-block:: text

   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/bicm.toml -j 10 --release`` then ran on the same build,
into a folder of its own:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bicm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 48, from commit "ECO window without the 2.3 ns floor, so that the ECO
only trims the band trees", had failed electrical on one pin:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 141 s
         fail capacitance/FUNC8/slow_1p08V_125C: 1 pins over; worst u_ldpc_ctrl.stored[83]$_DFF_PN0_/Q 310.1 fF (at most 300)

The register sits in the row channel at (1,330.56, 994.14) um and drives a
repair buffer (``place38695``) north of the upper store row, two gates and
the next flip-flop's scan input, over a net routed 1,293 um round the row.
The ECO upsized combinational drivers only. Run 49 differs from run 48 only
in the ECO, which now upsizes registers too: the register became a
``sg13g2_sdfrbpq_2`` (same clock pin load, a 600 fF limit), its net was
routed again at 0.31 pF, and electrical passes with the worst pin over all
at 60.6 fF against 64 fF (an SRAM data output). Its stages before the ECO
repeat run 48's exactly.

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
   * - project
     - lock, design, goals
   * - function
     - bench (18 items), coverage (99.3% of lines, 98.2% of branches), gate simulation (24 items), mutants (28 of 30 and 18 of 20 caught)
   * - logic
     - size (42,846 logic cells, 7,657 registers), equivalence, the netlist against the RTL, structure, crossings (14 of 14, with no scan_out entry)
   * - timing
     - slack (63 of 63 items: setup, hold, recovery, removal and port timing in every mode and corner), electrical (28 of 28), clocks (27 of 27, clock-pin slew at typical 91.3 ps at worst), parasitics, corners, sdc, constrained, exceptions
   * - layout
     - placement, macros, grid, routing (0 opens, shorts and violations), antenna, power (54.7 mW), IR drop (0.061%, 0.731 mV)
   * - decks
     - DRC (0 violations, the SRAMs as black boxes, density not checked), LVS (12 of 12 items)

Worst slacks in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - FUNC8, FUNC6
     - +0.172
     - +1.897
     - +2.217
     - +0.208
     - +0.119
     - +0.061
   * - SHIFT
     - +11.006
     - +14.084
     - +15.863
     - +0.208
     - +0.119
     - +0.061

The mutants that survive are the four of release 1.0 (``ti_ram`` ``A_MEN``
stuck at 1, ``cell_reader`` ``start_strip_of`` bit 1, ``time_intlv``
``load_go`` and ``ldpc_ctrl`` ``reader_restart`` in ``word_take_b``).

The extraction notes that the kit's RC rules are nominal only, and that max
and min RC are their capacitance times 1.12 and 0.88. The power figure
comes from the workload run without cell delays, so glitch power is left out.
The netlist is compared with the RTL with ``scan_en`` at 0 only, and the
scan outputs are left out of that comparison.

Worst paths of release 1.2 (run 49)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FUNC8, setup at slow: slack +0.172 ns, path group core_clk

- from ``u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_``
- to ``u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[53]$_DFF_PN0_``

::

    0.0930    0.0104    2.3916 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    8   65.0568    0.4190    0.6436    3.0351 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    7   76.1971    0.4856    0.5731    3.6083 ^ place39314/X (sg13g2_buf_1)
    ...
    1   34.8814    0.6754    0.3296    9.9356 ^ _55454_/Y (sg13g2_o21ai_1)
    0.6754    0.0035    9.9391 ^ u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[53]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.9391

FUNC8, hold at fast: slack +0.061 ns, path group core_clk

- from ``u_ldpc_ctrl.table_din[8]$_SDFF_PN0_``
- to ``u_table.u_sram``

::

    0.0208    0.0016    0.9433 ^ u_ldpc_ctrl.table_din[8]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    2   16.0556    0.0541    0.1447    1.0880 ^ u_ldpc_ctrl.table_din[8]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)
    1   16.5345    0.0557    0.2763    1.3643 ^ hold42006/X (sg13g2_dlygate4sd3_1)
    0.0743    0.0010    1.3653 ^ u_table.u_sram/A_DIN[8] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    1.3653

FUNC6, setup at slow: slack +0.172 ns, path group core_clk

- from ``u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_``
- to ``u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[53]$_DFF_PN0_``

::

    0.0930    0.0104    2.3916 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    8   65.0568    0.4190    0.6436    3.0351 ^ u_ldpc_ctrl.op_shift[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    7   76.1971    0.4856    0.5731    3.6083 ^ place39314/X (sg13g2_buf_1)
    ...
    1   34.8814    0.6754    0.3296    9.9356 ^ _55454_/Y (sg13g2_o21ai_1)
    0.6754    0.0035    9.9391 ^ u_ldpc_ctrl.u_row_shift.g_level[5].bits_in[53]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.9391

FUNC6, hold at fast: slack +0.061 ns, path group core_clk

- from ``u_ldpc_ctrl.table_din[8]$_SDFF_PN0_``
- to ``u_table.u_sram``

::

    0.0208    0.0016    0.9433 ^ u_ldpc_ctrl.table_din[8]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    2   16.0556    0.0541    0.1447    1.0880 ^ u_ldpc_ctrl.table_din[8]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)
    1   16.5345    0.0557    0.2763    1.3643 ^ hold42006/X (sg13g2_dlygate4sd3_1)
    0.0743    0.0010    1.3653 ^ u_table.u_sram/A_DIN[8] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    1.3653

SHIFT, setup at slow: slack +11.006 ns, path group asynchronous

- from ``cell_rst_n``
- to ``u_intlv_a.g_row[46].g_count.count[2]$_DFFE_PN0P_``

::

    1    7.9970    0.0397    0.0109   22.6725 ^ cell_rst_n (in)
    1  227.4986    0.3673    0.3338   23.0062 ^ input10686/X (sg13g2_buf_4)
    3  151.6631    0.4867    0.6970   23.7032 ^ place41410/X (sg13g2_buf_2)
    ...
    8   57.8207    0.3717    0.4594   30.3172 ^ place35235/X (sg13g2_buf_1)
    0.3718    0.0065   30.3238 ^ u_intlv_a.g_row[46].g_count.count[2]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
    30.3238

SHIFT, hold at fast: slack +0.061 ns, path group scan_clk

- from ``u_ldpc_ctrl.table_din[8]$_SDFF_PN0_``
- to ``u_table.u_sram``

::

    0.0208    0.0016    1.0067 ^ u_ldpc_ctrl.table_din[8]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    2   16.0556    0.0541    0.1447    1.1514 ^ u_ldpc_ctrl.table_din[8]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)
    1   16.5345    0.0557    0.2763    1.4277 ^ hold42006/X (sg13g2_dlygate4sd3_1)
    0.0743    0.0010    1.4287 ^ u_table.u_sram/A_DIN[8] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    1.4287

