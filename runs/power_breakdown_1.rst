Power breakdown 1: release 1.1 by unit and register group
=========================================================

This record splits the sign-off power of release 1.1 by component, unit and register group, and gives how often
each register group takes new data under the workload. The power comes from the release run of commit 14ca1c3, whose
sign-off runs are bank_release_4 and top_release_4 (``instances.tsv`` of each level's power check, in
``/var/cache/emap-release-build-r11/signoff/emap_bank/power`` and ``.../emap_top/power``). ``make power-breakdown``
made every table below with ``scripts/power/breakdown.py`` and ``scripts/power/loads.py``, at 2 threads, with
``BREAKDOWN_RUNS``, ``LOADS_RUNS`` and ``LOADS_SOURCE`` naming those local folders. The defaults of ``power.mk`` now
name a rebuild of release 1.1 under ``build/release-1.1`` instead, which ``make release-1.1-signoff`` makes; the
tables were not made again from that rebuild.

How it was made
---------------

- Components come from the cell names, and the clock tree from the names that the tree builder and the clock
  scripts give (``clkbuf_*``, ``clk_trunk_*``, ``u_bankN_clock_balance*``). A cell of any other kind stops the
  script. A unit is the first level of the instance name, and a register group is a flop name without its bit index
  and synthesis suffix.
- At the top each bank instance takes the bank's own total, 22.253 mW, as the sign-off run of the top does.
- The load shares were measured on the RTL of 14ca1c3, taken with ``git archive`` into
  ``/var/cache/emap-power-r11``. The bench was built as sign-off builds it, with a second top module that opens a
  value trace of the design at time zero (``tests/power/load_trace.sv``, ``tests/power/loads.vlt``), and run with
  ``+test=workload +period_ns=7.2727``. It ended in BENCH PASS.
- A group loads in a cycle when its value at the end of the cycle differs from its value at the end of the cycle
  before, sampled at the rising edges of the free-running ``clk`` (``pclk`` and ``tck`` for the register file and
  the TAP). Each entry of an array is a signal of its own in the trace. "Clock on" counts the rising edges of the
  group's present clock: the bank's gated ``clk`` for the banks, ``queue_clk`` for the top's queue, result, skid,
  head and merge storage and its victim BIST engine, and the free-running clocks for the rest.
- The tables use ``u_bank0``, whose activity gives the bank's sign-off power. The other banks differ little (mean
  load of ``u_victim.entry`` 1.1% to 1.3%, ``u_pipe.stage7_view`` 29.9% to 34.1%, ``u_pipe.stage3`` 34.4% in all
  four, every bank's clock on in 73.4% of the cycles).

The whole workload run (7,589 cycles, 55.2 us) is the window of the sign-off power figure, so the savings are taken
from it. The load phase alone (5,200 cycles, from 2,175 to 39,990 ns) has every root gate open and higher shares.
Its shares are listed after the full tables. The command queue, the result buffers, the victim head buffer and the
bank input queue never load in this run, because the workload keeps both output ports ready and no command has to
wait. To be sure that the trace sees these arrays, ``+test=random`` ran through the same simulation
once, and there ``u_router.queue_q[0]`` changed 266 times, ``u_results.buffer_q[0][0]`` 156 times and
``u_bank0.u_input.queue_cmd[0]`` 37 times.

A whole ``make power-breakdown`` from an empty folder takes about 30 s (28 s in one run). Step by step, the build
took 1.5 s, the traced run 1.6 s (59 MB of trace), the passes over the trace for the whole run and the load phase
9 s and 12 s, and the four tables 8 s.

The component split agrees with the power groups of the sign-off reports. In the bank, sequential 15.189 mW, clock
4.985 mW, combinational 1.494 mW and macros 0.586 mW. At the top, sequential 19.094 mW is the flops and the
lockup latches, clock 8.252 mW the tree and the root gates, combinational 2.654 mW the logic, and macros 89.135 mW
the banks and ``victim``. A split that counts only the tree builder's non-inverting buffers as the tree gives
4.39 mW for the bank's tree and 5.51 mW for the top's, and 2.09 mW and 5.37 mW for logic. Its difference is the
inverting tree cells (0.60 mW in the bank, 2.55 mW at the top) and the top's trunk and balance buffers (0.17 mW).

Four-part split
---------------

``make power-split`` ran the power session of the idle-power check again on the release run's final netlists,
typical parasitics and workload activity (``/var/cache/emap-release-build-r11/checks/power/load.saif``), in
19 s at 2 threads. Its result is the same file as the release run's, byte for byte:

===================================  =====  =====
part                                    mW      %
===================================  =====  =====
flop clock pins (flops and latches)   60.6   52.3
clock tree                            36.8   31.8
logic                                 12.3   10.7
macros                                 6.1    5.3
sum                                  115.9  100.0
===================================  =====  =====

Bad cases
---------

``make power-breakdown-cases`` compares a small table with a leaf gate against its ungated twin and a hand-made trace
with known loads (3 of 9 cycles for a register on a gated clock that runs in 5 of 9, 3 loads over two entries of an
array, and a change that is undone within its cycle, which is no load) with their expected results. Then each bad
case must fail for its reason::

    unknown_cell: fails as it must
    tree_cell: fails as it must
    block: fails as it must
    session_cut: fails as it must
    branch_unmatched: fails as it must
    missing_register: fails as it must

The messages are ``sg13g2_xor3_1`` as a cell of unknown kind, ``clkbuf_leaf_3_clk`` on a ``sg13g2_nand2_1``, a bank
instance with no table of its own, a power session without its macro line, a clock branch given for
``u_pipe.stage4``, which the case does not have, and a trace without ``u_pipe.stage3``.
The before-and-after tables of the case files are:

Power by component

===========  =========  ========  =========
component    before mW  after mW  change mW
===========  =========  ========  =========
flops            0.108     0.084     -0.023
clock tree       0.064     0.069     +0.005
clock gates      0.000     0.004     +0.004
latches          0.002     0.002     +0.000
logic            0.002     0.002     +0.000
macros           0.252     0.252     +0.000
blocks           0.000     0.000     +0.000
total            0.427     0.413     -0.014
===========  =========  ========  =========

Power by unit

===============  =========  ========  =========
unit             before mW  after mW  change mW
===============  =========  ========  =========
u_way0               0.252     0.252     +0.000
(no unit)            0.068     0.073     +0.005
u_victim             0.066     0.066     +0.000
u_pipe               0.038     0.018     -0.019
(own registers)      0.004     0.004     +0.000
===============  =========  ========  =========

Power by register group

======================  =====  =========  ========  =========
register group          flops  before mW  after mW  change mW
======================  =====  =========  ========  =========
``u_victim.entry[][]``     16      0.066     0.066     +0.000
``u_pipe.stage3[]``         8      0.038     0.014     -0.023
``idle``                    1      0.004     0.004     +0.000
0 smaller groups            0      0.000     0.000     +0.000
======================  =====  =========  ========  =========

Not checked
-----------

- No run of release 1.2 exists yet, so the before-and-after tables have run only on the case files and on another
  sign-off folder of the same design (``/var/cache/emap-build-rel/signoff`` against the release run), where every
  change is zero.
- For registers that load on every edge, the share counts data movement, not a load condition. That a stage holds
  a command in 17.2% of the cycles (``u_bank0.u_pipe.stage2_valid`` and the valid bit of ``stage3`` and ``stage6``
  high) was read once from the same trace by hand, not by the make target.
- Which top groups sit behind the queue gate is listed by name in ``power.mk`` from the RTL, not traced in the
  netlist.
- The savings leave out the clock tree behind each leaf gate and the enable logic. The 5 uW for each gate is the
  plan's figure, not measured.

emap_bank
---------

Power by component

===========  ======
component        mW
===========  ======
flops        15.189
clock tree    4.985
clock gates   0.000
latches       0.000
logic         1.494
macros        0.586
blocks        0.000
total        22.253
===========  ======

Power by unit

===============  ==========  ========  =============  ========  =========  ========  =========
unit             flop count  flops mW  clock tree mW  logic mW  macros mW  total mW  saving mW
===============  ==========  ========  =============  ========  =========  ========  =========
u_pipe                 2018     8.788          0.000     0.000      0.000     8.788      5.489
(no unit)                 0     0.000          4.985     1.494      0.000     6.478
u_victim                860     3.729          0.000     0.000      0.000     3.729      3.543
u_input                 347     1.504          0.000     0.000      0.000     1.504      1.409
u_bist                  211     0.927          0.000     0.000      0.000     0.927      0.744
u_way0                    0     0.000          0.000     0.000      0.265     0.265
u_way1                    0     0.000          0.000     0.000      0.239     0.239
u_hand                   28     0.123          0.000     0.000      0.000     0.123      0.104
(own registers)          25     0.109          0.000     0.000      0.000     0.109      0.038
u_status                  0     0.000          0.000     0.000      0.083     0.083
u_reset_sync              2     0.009          0.000     0.000      0.000     0.009      0.000
===============  ==========  ========  =============  ========  =========  ========  =========

Power by register group

===================================  =======  =====  =====  =======  ===========  ==========  =====  =========
register group                       entries  flops     mW  loads %  any entry %  clock on %  gates  saving mW
===================================  =======  =====  =====  =======  ===========  ==========  =====  =========
``u_victim.entry[][]``                    12    768  3.357      1.2          9.4        73.4     12      3.240
``u_input.queue_cmd[][]``                  4    260  1.127      0.0          0.0        73.4      4      1.107
``u_pipe.record[]``                        1    192  0.881     19.4                     73.4      1      0.644
``u_pipe.stage6_view[]``                   1    138  0.608     26.1                     73.4      1      0.387
``u_pipe.stage7_view[]``                   1    138  0.607     32.5                     73.4      1      0.334
``u_pipe.stage5_view[]``                   1    138  0.605     21.6                     73.4      1      0.422
``u_pipe.stage8_view[]``                   1    138  0.603     32.5                     73.4      1      0.331
``u_pipe.stage9_view[]``                   1    138  0.600     32.5                     73.4      1      0.330
``u_pipe.stage6[]``                        1    106  0.465     34.4                     73.4      1      0.242
``u_pipe.stage5[]``                        1    106  0.464     34.4                     73.4      1      0.242
``u_pipe.stage3[]``                        1    106  0.449     34.4                     73.4      1      0.234
``u_pipe.stage4[]``                        1    106  0.448     34.4                     73.4      1      0.233
``u_pipe.rsp_data[]``                      1     64  0.287     28.9                     73.4      1      0.169
``u_bist.way1_capture_q[]``                1     64  0.282      0.0                     73.4      1      0.277
``u_bist.way0_capture_q[]``                1     64  0.282      0.0                     73.4      1      0.277
``u_pipe.stage2_cmd[]``                    1     65  0.274     17.2                     73.4      1      0.205
``u_pipe.memory_way0[]``                   1     63  0.272     12.6                     73.4      1      0.220
``u_pipe.memory_way1[]``                   1     63  0.266     10.3                     73.4      1      0.224
``u_victim.vic_data[]``                    1     64  0.248      5.9                     73.4      1      0.223
``u_pipe.way1_din[]``                      1     63  0.241      2.9                     73.4      1      0.226
``u_pipe.way0_din[]``                      1     63  0.235      3.4                     73.4      1      0.219
``u_pipe.stage6_released_page[]``          1     38  0.178     21.6                     73.4      1      0.121
``u_pipe.stage6_right_page[]``             1     38  0.165     22.3                     73.4      1      0.110
``u_input.queue_id[][]``                   4     32  0.139      0.0          0.0        73.4      4      0.119
``u_input.queue_bucket[][]``               4     32  0.138      0.0          0.0        73.4      4      0.118
``u_pipe.stage6_released_len_m1[]``        1     24  0.115     22.3                     73.4      1      0.075
``u_pipe.stage6_left_len_m1[]``            1     24  0.108     22.1                     73.4      1      0.070
``u_pipe.stage6_released_start[]``         1     24  0.108     18.7                     73.4      1      0.075
``u_pipe.stage6_right_len_m1[]``           1     24  0.105     22.4                     73.4      1      0.068
94 smaller groups                               348  1.533
listed groups, positive savings                                                                         10.541
===================================  =======  =====  =====  =======  ===========  ==========  =====  =========

emap_top
--------

Power by component

===========  =======
component         mW
===========  =======
flops         18.919
clock tree     8.231
clock gates    0.021
latches        0.174
logic          2.654
macros         0.122
blocks        89.014
total        119.135
===========  =======

Power by unit

===============  ==========  ========  =============  ==============  ==========  ========  =========  =========  ========  =========
unit             flop count  flops mW  clock tree mW  clock gates mW  latches mW  logic mW  macros mW  blocks mW  total mW  saving mW
===============  ==========  ========  =============  ==============  ==========  ========  =========  =========  ========  =========
u_bank0                   0     0.000          0.000           0.000       0.000     0.000      0.000     22.253    22.253
u_bank1                   0     0.000          0.000           0.000       0.000     0.000      0.000     22.253    22.253
u_bank2                   0     0.000          0.000           0.000       0.000     0.000      0.000     22.253    22.253
u_bank3                   0     0.000          0.000           0.000       0.000     0.000      0.000     22.253    22.253
(no unit)                 0     0.000          8.231           0.000       0.174     2.654      0.000      0.000    11.059
u_results              1119     5.227          0.000           0.000       0.000     0.000      0.000      0.000     5.227      4.805
u_victim               1165     4.953          0.000           0.000       0.000     0.000      0.000      0.000     4.953      4.392
u_router                862     4.546          0.000           0.000       0.000     0.000      0.000      0.000     4.546      3.258
u_core_regs             326     1.855          0.000           0.000       0.000     0.000      0.000      0.000     1.855      1.427
(own registers)         126     0.754          0.000           0.000       0.000     0.000      0.000      0.000     0.754      0.473
u_test_ctrl             101     0.600          0.000           0.000       0.000     0.000      0.000      0.000     0.600      0.386
u_bist_victim           100     0.450          0.000           0.000       0.000     0.000      0.000      0.000     0.450      0.345
u_apb_regs              104     0.226          0.000           0.000       0.000     0.000      0.000      0.000     0.226      0.162
g_gate_ctrl[]            24     0.169          0.000           0.000       0.000     0.000      0.000      0.000     0.169      0.069
u_tap                   116     0.123          0.000           0.000       0.000     0.000      0.000      0.000     0.123      0.085
u_victim_ram              0     0.000          0.000           0.000       0.000     0.000      0.122      0.000     0.122
u_rst_core                2     0.012          0.000           0.000       0.000     0.000      0.000      0.000     0.012      0.000
u_gate_queue              0     0.000          0.000           0.005       0.000     0.000      0.000      0.000     0.005
u_gate_bank1              0     0.000          0.000           0.004       0.000     0.000      0.000      0.000     0.004
u_rst_apb                 2     0.004          0.000           0.000       0.000     0.000      0.000      0.000     0.004      0.000
u_gate_bank0              0     0.000          0.000           0.004       0.000     0.000      0.000      0.000     0.004
u_gate_bank3              0     0.000          0.000           0.004       0.000     0.000      0.000      0.000     0.004
u_gate_bank2              0     0.000          0.000           0.004       0.000     0.000      0.000      0.000     0.004
===============  ==========  ========  =============  ==============  ==========  ========  =========  =========  ========  =========

Power by register group

=====================================  =======  =====  =====  =======  ===========  ==========  =====  =========
register group                         entries  flops     mW  loads %  any entry %  clock on %  gates  saving mW
=====================================  =======  =====  =====  =======  ===========  ==========  =====  =========
``u_results.buffer_q[][]``                  16   1024  4.604      0.0          0.0        76.1     16      4.524
``u_victim.skid_q[][]``                     12    768  2.958      2.0         21.1        76.1     12      2.821
``u_router.queue_q[][]``                     8    616  2.771      0.0          0.0        76.1      8      2.731
``u_core_regs.count_q[][]``                  8    256  1.449     19.6         69.2       100.0      8      1.124
``u_victim.head_q[][]``                      3    192  0.864      0.0          0.0        76.1      3      0.849
``u_router.host_cmd_q[]``                    1     77  0.588     68.8                    100.0      1      0.178
``u_router.req_cmd[]``                       1     65  0.527     68.8                    100.0      1      0.159
``u_results.res_data_q[]``                   1     64  0.430     68.8                    100.0      1      0.129
``u_victim.dst_data_q[]``                    1     64  0.378     23.6                    100.0      1      0.284
``u_victim.merge_q[]``                       1     64  0.299     23.6                     76.1      1      0.201
``u_bist_victim.capture_q[]``                1     64  0.288      0.0                     76.1      1      0.283
``evict_watermark_q[]``                      1     40  0.238      0.0                    100.0      1      0.233
``u_core_regs.read_data_q[]``                1     32  0.182      0.1                    100.0      1      0.177
``u_router.victim_credit_q[][]``             4     24  0.145     17.4         48.1       100.0      1      0.070
``g_gate_ctrl[].u_gate_ctrl.age_q[]``        4     12  0.100     69.1         70.5       100.0      1      0.025
135 smaller groups                                685  3.101
listed groups, positive savings                                                                           13.789
=====================================  =======  =====  =====  =======  ===========  ==========  =====  =========

Load phase
----------

emap_bank, ``u_bank0``:

Power by register group

===================================  =======  =====  =====  =======  ===========  ==========
register group                       entries  flops     mW  loads %  any entry %  clock on %
===================================  =======  =====  =====  =======  ===========  ==========
``u_victim.entry[][]``                    12    768  3.357      1.8         13.7       100.0
``u_input.queue_cmd[][]``                  4    260  1.127      0.0          0.0       100.0
``u_pipe.record[]``                        1    192  0.881     28.2                    100.0
``u_pipe.stage6_view[]``                   1    138  0.608     37.8                    100.0
``u_pipe.stage7_view[]``                   1    138  0.607     47.1                    100.0
``u_pipe.stage5_view[]``                   1    138  0.605     31.4                    100.0
``u_pipe.stage8_view[]``                   1    138  0.603     47.1                    100.0
``u_pipe.stage9_view[]``                   1    138  0.600     47.1                    100.0
``u_pipe.stage6[]``                        1    106  0.465     49.9                    100.0
``u_pipe.stage5[]``                        1    106  0.464     50.0                    100.0
``u_pipe.stage3[]``                        1    106  0.449     50.0                    100.0
``u_pipe.stage4[]``                        1    106  0.448     50.0                    100.0
``u_pipe.rsp_data[]``                      1     64  0.287     42.0                    100.0
``u_bist.way1_capture_q[]``                1     64  0.282      0.0                    100.0
``u_bist.way0_capture_q[]``                1     64  0.282      0.0                    100.0
``u_pipe.stage2_cmd[]``                    1     65  0.274     25.0                    100.0
``u_pipe.memory_way0[]``                   1     63  0.272     18.3                    100.0
``u_pipe.memory_way1[]``                   1     63  0.266     15.0                    100.0
``u_victim.vic_data[]``                    1     64  0.248      8.6                    100.0
``u_pipe.way1_din[]``                      1     63  0.241      4.3                    100.0
``u_pipe.way0_din[]``                      1     63  0.235      5.0                    100.0
``u_pipe.stage6_released_page[]``          1     38  0.178     31.4                    100.0
``u_pipe.stage6_right_page[]``             1     38  0.165     32.3                    100.0
``u_input.queue_id[][]``                   4     32  0.139      0.0          0.0       100.0
``u_input.queue_bucket[][]``               4     32  0.138      0.0          0.0       100.0
``u_pipe.stage6_released_len_m1[]``        1     24  0.115     32.4                    100.0
``u_pipe.stage6_left_len_m1[]``            1     24  0.108     32.1                    100.0
``u_pipe.stage6_released_start[]``         1     24  0.108     27.2                    100.0
``u_pipe.stage6_right_len_m1[]``           1     24  0.105     32.5                    100.0
94 smaller groups                               348  1.533
===================================  =======  =====  =====  =======  ===========  ==========

emap_top:

Power by register group

=====================================  =======  =====  =====  =======  ===========  ==========
register group                         entries  flops     mW  loads %  any entry %  clock on %
=====================================  =======  =====  =====  =======  ===========  ==========
``u_results.buffer_q[][]``                  16   1024  4.604      0.0          0.0       100.0
``u_victim.skid_q[][]``                     12    768  2.958      2.9         30.8       100.0
``u_router.queue_q[][]``                     8    616  2.771      0.0          0.0       100.0
``u_core_regs.count_q[][]``                  8    256  1.449     28.5        100.0       100.0
``u_victim.head_q[][]``                      3    192  0.864      0.0          0.0       100.0
``u_router.host_cmd_q[]``                    1     77  0.588    100.0                    100.0
``u_router.req_cmd[]``                       1     65  0.527    100.0                    100.0
``u_results.res_data_q[]``                   1     64  0.430     99.8                    100.0
``u_victim.dst_data_q[]``                    1     64  0.378     34.3                    100.0
``u_victim.merge_q[]``                       1     64  0.299     34.3                    100.0
``u_bist_victim.capture_q[]``                1     64  0.288      0.0                    100.0
``evict_watermark_q[]``                      1     40  0.238      0.0                    100.0
``u_core_regs.read_data_q[]``                1     32  0.182      0.0                    100.0
``u_router.victim_credit_q[][]``             4     24  0.145     25.3         69.8       100.0
``g_gate_ctrl[].u_gate_ctrl.age_q[]``        4     12  0.100    100.0        100.0       100.0
135 smaller groups                                685  3.101
=====================================  =======  =====  =====  =======  ===========  ==========
