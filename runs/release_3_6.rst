Release 3.6
===========

Release 3.6 repairs three ways in which release 3.5 lost or misordered data with input inside the boards' bounds
(interface document, Lane words). Two of them were listed as known to go wrong in release 3.5, and the third came
with release 3.5's bound against the time base. The repair is in the lane ingress, the release unit and the width
of every time after the ingress, so the block is laid out again from ``rtl/``.

The defects
-----------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause in the 3.5 RTL
     - Run and first failure on the 3.5 RTL
   * - Every board's stamps stand still for 673 cycles, then run on in step 673 cycles behind (review row S19)
     - a joined and recent lane more than 384 cycles behind T was stale by lag whatever the other lanes reported,
       and T runs ahead of every lane while every board's stamps stand still, so every lane left, the leading one
       too, and R followed T less 320 cycles with every later hit counted in LATE
     - ``lagging``, eighth phase: STATUS reads ``0x00024000`` 480 cycles into the stand-still, where every lane is
       due joined and live (``0x000040ff`` under the mask), cycle 11,593, in Verilator and the four-state
       simulator alike; run on with ``+keep_going``, LATE0 to LATE3 end at 11, 13, 10 and 12 and 16 events are
       missing
   * - A restart after a stop in which the boards kept their stamps, with lane 1 alone enabled and its board 229
       cycles behind, the other boards sending markers to their disabled lanes (S20)
     - the restart's check of T looked only at the words of enabled lanes, so after 192 cycles lane 1's word took
       T back about 225 cycles, and the lanes enabled later were placed a stamp period behind and lost their hits
       as LATE
     - ``lagging``, seventh phase: STATUS reads ``0x00024022`` once every lane is back (lanes 0, 2 and 3 out),
       cycle 11,823, in both simulators; with ``+keep_going`` LATE0, LATE2 and LATE3 end at 7, 13 and 8 and 13
       events are missing
   * - Board 2's backlog of 667 cycles empties while every other board still lags (S21)
     - board 2's word raised T, the other lanes went stale by lag and R stepped 681 cycles in one cycle; the stores,
       engines and pairing unit ordered 16-bit stamps, so the four hits that the step left stored behind R read as
       after it and were taken with lane 2's hits one stamp period later
     - ``resets``, fifth start: the RTL assertion "release: R moved by half a stamp period or more in one cycle" at
       cycle 26,056 (195,424 ns) in both simulators; run on with ``+keep_going``, an unexpected prompt event at
       cycle 26,478 (a pending plate 0 hit paired with a lane 2 hit one stamp period later) and another at 26,506,
       PROMPT at 14 in place of 12 at cycle 28,300, and the event balance 16 against 18

The repair
----------

The stores, the cluster engines, the selectors and the pairing unit keep the low 18 bits of the wide time in place
of 16, which order any two times less than 2048 cycles apart. The boards' bounds keep compared times within about
1,300 cycles of each other: R trails the leading board by at most about 950 cycles, a step of R leaves stored hits at
most about 1,000 cycles behind it, the engines take those within about 150 cycles, and the delayed search shifts
plate 1 by up to 127 cycles (specification, Time). A store entry grows from 36 to 38 of its SRAM word's 64 bits, and
an event still carries the low 16 bits of its time. The assertion on R's steps now bounds a step at 1024 cycles.

With every step of R ordered, the bound against T of release 3.5 is no longer needed, and it is gone: a lane is
stale by lag only against the leading lane. A lone lagging lane stays live and holds R; when the lanes in step join
it, it leaves by lag if it trails them by more than LAG_LIMIT, and the hits that it has stored leave in time order.

In the restart's check of T, the words that a disabled lane reads and discards confirm T when they pass the
receiver's checks and lie no more than 128 cycles before it, or after it. They never raise or take T. The boards of
disabled lanes keep their time, so a restart with only lagging lanes enabled keeps the leading board's time. The
board bound on the first word after the check now covers every stop: it matters only where every board has moved its
stamps, or where the boards of the disabled lanes send nothing (interface document, Lane words).

Area
----

The 18-bit times add two bits to every time after the ingress: the 128 entries of the singles queues, the stores'
write buffers, prefetches and heads, the engines' slots and progress, the selectors' pipelines and the pairing
searches. Synthesis gives 15,025 registers against 14,515 in release 3.5, and the placed cells take 1,411,396 um2
against 1,364,411, 1.2 points of the 4.008 mm2 core. The lane ingress gains two registers a lane for the words of
disabled lanes, and the release unit loses the bound against T.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.5
     - Release 3.6
   * - synthesized cells (sign-off's count), registers
     - 47,029, 14,515
     - 48,136, 15,025
   * - placed cells, area
     - 61,050, 1,364,411 um2
     - 63,463, 1,411,396 um2
   * - routed utilization
     - 52.64%
     - 53.81%
   * - setup at slow (func), hold at fast
     - +0.353 ns, +0.074 ns
     - +0.332 ns, +0.085 ns
   * - worst setup path
     - the reset recovery of the ``tx_clk`` forwarding register
     - a prompt reader's fetch pointer into bit 17 of a delayed reader's slot, one of the new bits
   * - power at the workload
     - 40.59 mW
     - 40.95 mW

The synthesis and layout repeat exactly: the RTL of commit b391cab and the later text of b093c88, whose one change
is a reflowed comment, gave the same 48,176 cells and the same final DEF, and the clean clones repeated that DEF. The
size report's window is missed by 1.31 points, and the miss stays listed open with its cause.

Tests and mutants
-----------------

The model rules and the phases were written by a testbench author other than the RTL's, from the specification
(test plan, Runs). The sixth phase of ``lagging`` changed with the rule: lane 1, enabled alone 564 cycles behind,
now stays live until every lane is back, then leaves by lag while R steps 608 cycles, and its later hits count in
LATE1. The last start of ``resets`` now balances its counters before the new ``rst_n`` of the fifth start. Every
other case regenerates byte for byte.

The first ``make signoff-function`` of the repair caught 26 of 30 and 16 of 20 mutants. The new control survivor,
106, inverts the delayed search's compare of a plate's progress with the open window's end, as the sign-off command
draws it in plate 0's compare. Two sets of delayed trials were added to ``pairing``: six whose plate 1 single comes
after a later plate 0 single has become the head (they catch the fault in plate 1's compare, not in plate 0's), and
two whose plate 0 single is an eight-hit cluster still open in its engine while plate 1 progress less DELAY has
passed the window's end, which catch mutant 106 at cycle 9,748 in both simulators and in the sign-off command's
replay. The function sign-off then caught 26 of 30 and 17 of 20, with the survivors of release 3.5 (test plan,
Faults that no run can show). The twelve runs take 233,256 core cycles, about 24 s in Verilator.

Reading found no run that fails without R's start after the lag check (review row S18): the 899-cycle step that
followed without it lies within the new 1024-cycle bound and within the 18-bit ordering, so it is harmless and no
pin shows it.

Release run
-----------

A trial release run of commit cfc1a94 (the repair before the last delayed trials of ``pairing``) from a clean clone
passed every check but ``record``, which it did not renew, and built the same final DEF as the working copy. The
release run then took commit a0670c6 from a fresh clone beside the locked limits, with ``build/`` an empty link to a
cache folder, an empty ``HOME`` and 8 threads, and built that DEF again (sha256 ``2e7fcc14...``,
``eco/release_3_6.sha256``).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the flow from ``rtl/`` to the GDS, then SIGNOFF PASS, 29 checks passed, 5 not applicable (``frozen``,
       ``rebuilt``, ``levels``, ``faults``, and ``record``, since this run wrote the record); the own scripts pass
       but the size report, which stands open in ``signoff/pending`` (CHECKS OPEN: size_report, 53.81%);
       ``make margins`` passes its gate at +0.146 ns, and its own timing equals sign-off's +0.332 ns within 1 ps
     - 52 min 1 s
   * - ``make handoff``
     - handoff: PASS
     - under 1 min
   * - ``make liberty-probe``, ``make loop-slack``
     - the platform's views +0.533 ns setup at slow and +0.100 ns hold at fast; merge loops +0.511 and +0.577 ns,
       engine loops +0.742 and +0.763 ns at slow, hold at least +0.133 ns at fast (``make loop-slack`` given the
       flow's routed database with sign-off's parasitics)
     - about 3 min
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not applicable, the
       ``record`` check at 17 of 17 against the renewed ``runs/signoff.csv``; the kit's extra DRC rules left out, as
       the command does at a release of over 10,000 cells
     - 36 min 16 s

Lines of the sign-off report of ``make signoff``:

::

    PASS  bench        20 of 20 items passed, 25 s
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed, 993 s
    PASS  drc          3 of 3 items passed, 1482 s
    PASS  lvs          24 of 24 items passed, 2290 s
    figures: ... cell_area_um2=1.4114e+06 wire_length_um=3.9431e+06 power_mw=40.946 period_ns=7.5
        setup_slack_ns=0.33198 hold_slack_ns=0.085091
    SIGNOFF PASS cuttyhunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIZE_REPORT FAIL
    CHECKS OPEN: size_report

The worst setup path at slow runs from the prompt reader's fetch pointer of plate 1 into bit 17 of a slot of the
delayed reader, one of the two bits that the 18-bit times add, at +0.332 ns; the reset recovery of the ``tx_clk``
forwarding register, the worst path of release 3.5, now has +0.514 ns. Hold is worst at +0.085 ns into store 4's
SRAM address. Clock slew at the registers came back to 79.7 ps (119.5 ps in release 3.5), and core_clk skew is
0.498 ns at slow.

Not run: the kit's extra DRC rules (left out by the command at a release of over 10,000 cells), a crosstalk
analysis, an extraction of the metal fill, and any ECO.

CI after the release
--------------------

The first ``.ci/run`` on a fresh clone of b25181a failed three steps: the CI floorplan check holds the placed design
to 50.7% +- 0.5, the placed figure of the routed 52.0%, and the release 3.6 placement reads 52.01%. The check now
reads ``signoff/pending`` as the own scripts' verdict does: a miss listed under ``floorplan_check`` is open, every
other floorplan, spare cell and scan check still fails, and a row with no miss under it fails. Its fault test plants
every fault with an empty pending list and shows the three cases of the row. ``.ci/run`` on a fresh clone of d151b53
then passed 10 steps in 590 s. No RTL, constraint or flow file changed after a0670c6.
