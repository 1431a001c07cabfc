Full-load power before and after the leaf gates, release 1.2
===========================================================

Sign-off power on the sustained workload (typical corner, test=workload) fell from 22.253 to 8.427 mW in a bank and
from 119.135 to 47.951 mW at the top with its four banks, against goals of 16.7 and 89.0 mW. Before is release 1.1
(bank_release_4 and top_release_4, commit 14ca1c3). After is release 1.2 (bank_release_5 and top_release_5, the
release run of commit d37f365 in ``runs/release_4.txt``, both SIGNOFF PASS). The tables are written by ``make
power-compare`` (``scripts/power/breakdown.py``) from the two runs' ``power/instances.tsv``. The first comparison,
on the work build of the leaf-gate RTL, is ``runs/power_compare_1.rst``.

Registers behind a closed leaf gate keep their clock pins still, and so does the tree behind the gate, so the flops
and the clock tree carry nearly all of the saving. The clock gates themselves cost about 0.11 mW in a bank and 0.15
mW at the top.

The idle-power check of the same release run splits the whole design at full load into four parts, from its own
simulation of the final netlists (its load window is the load phase alone, so its totals differ from sign-off's):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - Flops (sequential cells, clock pins included)
     - 60.6
     - 20.1
   * - Clock tree
     - 36.8
     - 17.0
   * - Logic
     - 12.3
     - 12.2
   * - Macros
     - 6.1
     - 6.1
   * - Idle against full load
     - 6.5% (7.17 of 109.73)
     - 7.5% (3.71 of 49.38)

Bank
----

::


    Power by component

    ===========  =========  ========  =========
    component    before mW  after mW  change mW
    ===========  =========  ========  =========
    flops           15.189     4.472    -10.717
    clock tree       4.985     1.858     -3.126
    clock gates      0.000     0.110     +0.110
    latches          0.000     0.000     +0.000
    logic            1.494     1.403     -0.091
    macros           0.586     0.585     -0.001
    blocks           0.000     0.000     +0.000
    total           22.253     8.427    -13.826
    ===========  =========  ========  =========

    Power by unit

    ===============  =========  ========  =========
    unit             before mW  after mW  change mW
    ===============  =========  ========  =========
    u_pipe               8.788     3.346     -5.442
    (no unit)            6.478     3.261     -3.218
    u_victim             3.729     0.630     -3.099
    u_way0               0.265     0.265     +0.000
    u_way1               0.239     0.238     -0.001
    u_bist               0.927     0.237     -0.690
    u_input              1.504     0.127     -1.377
    u_hand               0.123     0.124     +0.001
    (own registers)      0.109     0.109     +0.001
    u_status             0.083     0.083     -0.000
    u_reset_sync         0.009     0.009     -0.000
    ===============  =========  ========  =========

    Power by register group

    ===============================  =====  =========  ========  =========
    register group                   flops  before mW  after mW  change mW
    ===============================  =====  =========  ========  =========
    ``u_victim.g_entry[].record[]``    768      0.000     0.386     +0.386
    ``u_pipe.stage2_cmd[]``             65      0.274     0.271     -0.002
    ``u_pipe.stage5_view[]``           138      0.605     0.210     -0.395
    ``u_pipe.stage6_view[]``           138      0.608     0.202     -0.406
    ``u_pipe.stage7_view[]``           138      0.607     0.196     -0.411
    ``u_pipe.stage8_view[]``           138      0.603     0.189     -0.415
    ``u_pipe.stage9_view[]``           138      0.600     0.186     -0.414
    ``u_pipe.stage5_payload[]``         97      0.000     0.169     +0.169
    ``u_pipe.stage6_payload[]``         97      0.000     0.164     +0.164
    ``u_pipe.stage4_payload[]``         97      0.000     0.151     +0.151
    ``u_pipe.stage3_payload[]``         97      0.000     0.149     +0.149
    ``u_pipe.record[]``                192      0.881     0.138     -0.743
    116 smaller groups                1400     11.011     2.060     -8.950
    ===============================  =====  =========  ========  =========

Top
---

::


    Power by component

    ===========  =========  ========  =========
    component    before mW  after mW  change mW
    ===========  =========  ========  =========
    flops           18.919     6.002    -12.917
    clock tree       8.231     4.929     -3.301
    clock gates      0.021     0.157     +0.136
    latches          0.174     0.080     -0.094
    logic            2.654     2.951     +0.297
    macros           0.122     0.122     +0.000
    blocks          89.014    33.710    -55.304
    total          119.135    47.951    -71.184
    ===========  =========  ========  =========

    Power by unit

    ===============  =========  ========  =========
    unit             before mW  after mW  change mW
    ===============  =========  ========  =========
    u_bank0             22.253     8.427    -13.826
    u_bank1             22.253     8.427    -13.826
    u_bank2             22.253     8.427    -13.826
    u_bank3             22.253     8.427    -13.826
    (no unit)           11.059     7.960     -3.098
    u_router             4.546     1.908     -2.638
    u_victim             4.953     1.141     -3.812
    u_results            5.227     0.827     -4.399
    (own registers)      0.754     0.515     -0.239
    u_core_regs          1.855     0.451     -1.403
    u_bist_victim        0.450     0.449     -0.000
    u_test_ctrl          0.600     0.365     -0.235
    g_gate_ctrl[]        0.169     0.167     -0.002
    u_apb_regs           0.226     0.167     -0.059
    u_tap                0.123     0.123     +0.000
    u_victim_ram         0.122     0.122     +0.000
    u_rst_core           0.012     0.012     -0.000
    u_gate_queue         0.005     0.006     +0.002
    u_gate_bank2         0.004     0.005     +0.000
    u_gate_bank3         0.004     0.004     +0.000
    u_gate_bank1         0.004     0.004     +0.000
    u_rst_apb            0.004     0.004     +0.000
    u_gate_bank0         0.004     0.004     +0.000
    u_leaf_evict         0.000     0.003     +0.003
    ===============  =========  ========  =========

    Power by register group

    ============================================  =====  =========  ========  =========
    register group                                flops  before mW  after mW  change mW
    ============================================  =====  =========  ========  =========
    ``u_router.host_cmd_q[]``                        77      0.588     0.488     -0.100
    ``u_router.req_cmd[]``                           65      0.527     0.442     -0.085
    ``u_results.res_data_q[]``                       64      0.430     0.331     -0.099
    ``u_core_regs.g_count[].count_q[]``             256      0.000     0.319     +0.319
    ``u_router.g_queue[].entry_q[]``                616      0.000     0.314     +0.314
    ``u_victim.g_skid[].g_entry[].entry_q[]``       768      0.000     0.294     +0.294
    ``u_bist_victim.capture_q[]``                    64      0.288     0.288     +0.000
    ``u_results.g_buffer[].g_entry[].entry_q[]``   1024      0.000     0.261     +0.261
    ``u_router.victim_credit_q[][]``                 24      0.145     0.142     -0.003
    ``u_victim.dst_data_q[]``                        64      0.378     0.141     -0.237
    ``u_victim.merge_q[]``                           64      0.299     0.137     -0.161
    140 smaller groups                              962     16.266     2.845    -13.421
    ============================================  =====  =========  ========  =========
