Heat rules on release 1.2's RTL
===============================

Before revision 2 makes the hand depend on heat, we checked that release 1.2's RTL keeps the heat and reference bits
as the interface note states in its sections Commands, Resets and Memory BIST:

- a LOOKUP hit sets the reference bit and raises the heat by one, saturating at 3, also for hits in consecutive
  cycles;
- a MAP installs its extent with heat 0 and the reference bit set, also in the way of a hot extent that it replaces;
- a remnant of a splitting TRIM or of a MAP over part of an extent keeps its parent's pin, dirty, heat and reference
  bits;
- the status sweep after ``rst_n`` and a BIST of a status macro leave every word of that macro zero.

No port shows heat in revision 1, so the testbench (``tests/heat/emap_heat_tb.sv``) reads the words of the kit's
SRAM models by hierarchical reference: the status word of the bucket, and the entries of both way macros. It drives
``emap_top`` through ``cmd_`` and APB only. After each command it waits 32 cycles past the last result and record, so
that every write has left the in-flight window for the macro, and compares each way with the reference model's
table: valid, pin, dirty, heat, reference bit and the entry. Results and records are compared with the model as
well, and the reserved status bits must read zero. The model has no hand, so after the hand lap the testbench
clears the reference bits of that bucket in the model itself.

Run
---

``make heat-rules`` and ``make heat-rules-case`` (the Makefile with ``heat.mk``) ran at commit deb1cec, whose
``rtl/``, ``tb/`` and ``model/`` are those of release 1.2 (d37f365), at 3 threads. ``heat-rules`` runs the
testbench in the four-state simulator and as a two-state binary. All cases use region 0x5A3C7, which hashes to bank
3, bucket 171. Before reset every word of all 13 bank macros is written with random data.

.. list-table:: Cases and the status of bucket 171 after each
   :header-rows: 1

   * - Command
     - Way 0 (heat, reference)
     - Way 1 (heat, reference)
     - Rule
   * - ``rst_n`` over random contents
     - all 256 words of each bank's status macro zero
     -
     - sweep
   * - MAP [100, 199]
     - 0, 1
     - free
     - install
   * - LOOKUP of sector 150, five times
     - 1, 2, 3, 3, 3; reference 1
     - free
     - raise and saturate
   * - MAP [180, 259]
     - 3, 1 (left remnant [100, 179])
     - 0, 1
     - remnant of a MAP, install
   * - two LOOKUPs in consecutive cycles
     - 3, 1
     - 2, 1
     - two hits raise twice
   * - TRIM [120, 129]
     - 3, 1 (left remnant [100, 119])
     - 3, 1 (right remnant [130, 179], displaces [180, 259])
     - both remnants of one parent
   * - PIN [100, 179], then one hand lap
     - 3, 0 (pinned)
     - 3, 0 (pinned)
     - the hand clears reference bits and leaves the heat
   * - TRIM [100, 119], then TRIM [140, 149]
     - 3, 0 (left remnant [130, 139] in the free way)
     - 3, 0 (right remnant [150, 179])
     - remnants keep a cleared reference bit
   * - MAP [130, 139], dirty
     - 0, 1
     - 3, 0
     - install over a hot extent
   * - four LOOKUPs in consecutive cycles (two per way)
     - 2, 1
     - 3, 1
     - raise and saturate
   * - TRIM [135, 155]
     - 2, 1 (left remnant [130, 134])
     - 3, 1 (right remnant [156, 179])
     - each remnant from its own parent
   * - BIST of bank 3's status macro over random contents, then LOOKUP
     - all 256 words zero; MISS
     -
     - BIST

Both runs passed::

    rtl_four_state | heat: before reset, bank 3: 256 of 256 status words not zero
    rtl_four_state | heat: after the reset sweep, bank 3: all 256 status words zero
    rtl_four_state | heat: after TRIM [135,155]: way 0 valid 1 pin 0 dirty 1 heat 2 reference 1
    rtl_four_state | heat: after TRIM [135,155]: way 1 valid 1 pin 1 dirty 0 heat 3 reference 1
    rtl_four_state | heat: after a BIST of the status macro, bank 3: all 256 status words zero
    rtl_four_state | heat: 22 bucket and macro checks, 0 errors
    rtl_four_state: PASS in 1 s
    rtl_two_state | heat: 22 bucket and macro checks, 0 errors
    rtl_two_state: PASS in 0 s

The testbench was seen to fail on a bad input. ``heat-rules-case`` applies ``tests/heat/heat_wrap.patch`` to a copy
of the RTL, so that the overlap compare wraps the heat from 3 to 0, and both builds must fail with the first
difference::

    case_four_state | heat: 22 bucket and macro checks, 14 errors
    case_four_state: PASS (fails as it must: after LOOKUP 4 of [150,150]: way 0 heat 0, model 3) in 1 s
    case_two_state: PASS (fails as it must: after LOOKUP 4 of [150,150]: way 0 heat 0, model 3) in 0 s

Outcome
-------

We found no difference between release 1.2's RTL and the heat rules, so this check adds nothing to the ECO's RTL
patch. The hand lap over the two pinned ways sent no record and left their heat at 3.

Not checked here:

- UNPIN and CLEAN, which change only the pin and dirty bits through the same status update as PIN;
- a remnant whose parent is both pinned and dirty;
- a BIST of another bank's status macro;
- any netlist.
