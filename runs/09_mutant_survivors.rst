Surviving mutants
=================

The sign-off mutant check of the RTL with the lane delay branch passed its bars, with six survivors: 8, 16 and 17 of
the whole design, and 92, 99 and 101 of the control logic (85% of the control mutants caught).

Two of them were reachable from the pins. Control survivor 92 lets the counters go on counting after a stop's flush
ends: the ``stop`` run now lets lane 3 fall silent before the first stop, so that pairs wait for the flush, and resets
the output path after the flush ends, so that the framer drops events that EVENT_DROP must not count. Control survivor
101 breaks lane 3's test of whether a new stamp shares its upper bits with the last time: the ``stale`` run now keeps
lane 3 600 cycles behind and brings it back in one step whose stamp shares those bits, which the design drops as late.
The cases come from the model (``make cases``), which needed no change.

``signoff run --only lock,design,bench,coverage,mutants`` on commit 92f970a:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, whole design
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 17 of 20, 85% (survivors 92, 99 and 101)
     - 19 of 20, 95% (survivor 99; one other proved equivalent)
   * - lines and branches covered
     - 100% and 99.5%
     - 100% and 99.5%

The four that remain (8, 16, 17 and 99) can't be shown by a legal run at the pins, for the reasons that the test plan
gives under "Faults that no run can show": a counter's bit 22 needs 2^22 events, lane 2's FIFO read side re-syncs long
before its lane reset ends, lane 1's FIFO never fills at the specified rates, and a row-31 word that is no marker is
flagged by the receiver and changes no output.
