Mutant bars in control logic
============================

The sign-off's mutant check now draws 20 more mutants in control logic (state machines, counters, enables, resets
and one-bit outputs) at each level, with a bar of 14 caught, beside the 26 of 30 over all logic. On the frozen RTL
and the old bench the bank fell short and the CI run failed::

    FAIL  mutants      1 of 2 items passed, 321 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent, 1 set aside)

The top still missed its own bar over all logic (25 of 30). Every survivor was a fault that good memories or a
running clock hide:

- the bank's march driving only port B of the status macro, and a march that never compares a read;
- the victim macro's BIST fail flag stuck at 0;
- a bank's root clock gate held open.

Fixes, all in the bench and the sign-off configurations (RTL and layout unchanged):

- The testbench's own models of both SRAM types wrap the kit's core models. A package of the bench sets a stuck cell
  or a stuck read port bit at one macro and reads a clock edge count at every macro.
- The ``bist`` run gives a way macro, a status macro (cell, port A and port B) and the victim macro a fault, over
  APB and the TAP and in both schedules, and checks that ``BIST_FAIL`` and the MBIST register name exactly that
  macro. It also changes ``BIST_CTRL`` during a run.
- The ``gates`` and ``evictor`` runs check that every bank's clock stops once its traffic drains and runs again for a
  command.
- The ``window`` run times a LOOKUP behind an older command of its own bucket and of another bucket, and the
  ``victim`` run races the hand against commands and chases it with LOOKUPs.

A monitor bound to the bank's ports was tried first. The sign-off's design check refuses any ``bind`` in the bench as
reaching inside the design, so that monitor is not kept.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
   * - ``emap_bank``, all logic (bar 26)
     - 26 of 30
     - 28 of 30
   * - ``emap_bank``, control logic (bar 14)
     - 13 of 20
     - 15 of 20
   * - ``emap_top``, all logic (bar 26)
     - 25 of 30
     - 27 of 30
   * - ``emap_top``, control logic (bar 14)
     - at least 14 of 20
     - 20 of 20

The figures after the fix come from the whole sign-off runs ``bank_signoff_7`` and ``top_signoff_6`` on commit
``9bce8f3``. The bench takes about 2.6 s in Verilator, against 1.4 s before. The survivors are listed in the
verification note.
