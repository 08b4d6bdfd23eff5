Release 3.8
===========

Release 3.8 repairs a restart after a stop in which every board moved its stamps by the same amount. The time base T
runs on through a stop, and a lane that is not recent places a word's 16-bit stamp in the window from 960 cycles
before T to 64 cycles after it. Boards that restart their stamps together land at any phase of T, so boards a few
cycles apart fall on both sides of that window's edge in a few restarts of every 1,024. The words just beyond the
edge were placed a stamp period early, the words just inside in the right period, and the pairs between them were
lost. The RTL of the lane ingress and the release unit changes, so the block is laid out again from synthesis on.

The defect
----------

In the filed case every board moved its stamps 68 to 72 cycles forward during the stop. Board 0 stamped its words 6
cycles behind its new time and the other boards 20 cycles. Board 0's hit, the restart's first word, lay just beyond
T + 64 and was placed 1,024 cycles early, so it neither confirmed nor raised T. A marker of a third board lay inside
the window, confirmed and raised T, and the plate 1 partner was then placed in the right period. The pair was never
formed and PROMPT did not rise. With markers alone (latencies 6 to 15 cycles, a move of 73) every lane joined a stamp
period early and R started there. When a later marker fell a tick inside the window, T was raised, every lane's next
word went to the right period, and R stepped 1,024 cycles in one cycle.

The ninth phase of the ``lagging`` run builds both cases and the lower-edge order (the leading board's hit just
inside the window's lower end, its partner just before T + 64). On the RTL of release 3.7 it fails:

::

    lagging: FAIL
    BENCH FAIL: event prompt p0 m3 (16,9) 511 keV t 6667, p1 m5 (13,12) 510 keV, dt 6, seq 109 where
        prompt p0 m0 (13,21) 500 keV t 1640, p1 m5 (21,0) 500 keV, dt 5, seq 0 was due (test lagging, cycle 18863)

With ``+keep_going`` PROMPT reads one low after each restart, and the release unit's assertion fires in the markers
restart:

::

    ERROR: rtl/cuttyhunk_release.sv:453: release: R stepped by 1024 cycles or more in one cycle

The repair
----------

While the restart's check of T runs, the release unit notes the words that lanes take in the window's first 64
cycles and keeps the least of their whole-cycle counts from its lower end. A word in the window's last 64 cycles
(at or after T) that lies less than 64 cycles before a noted word is placed 1,024 cycles earlier, next to it, and
neither confirms nor raises T. Each lane compares its word with the note and with the words that the other lanes
take in the same cycle, so two lanes whose first words meet in one cycle are kept together too. Every raise of T ends
the check, so T only advances while a note is held, and a new RTL assertion checks that. The note is cleared when
the check ends and at every restart. A discarded word of a disabled lane now confirms T only up to 32 cycles after
it, so that it cannot end the check while the enabled boards that moved with it straddle the edge.

Within the bounds of the interface document no board lies less than 92 cycles across the edge from another while T
is right (900 cycles behind at most, and less than 32 ahead), so the note never moves the word of a board that kept
its time. The interface document (Lane words) now asks boards that move their stamps during a stop to move them
alike and to keep within 32 cycles of one another until the check ends.

The sign-off command's mutant check on the first release run drew control mutant 95, lane 2's same-cycle term of
the edge shift inverted, and it survived: no run had lane 2 take a word in the 64 cycles after T while a check ran
without a note. A fourth restart of the phase (every board 36 cycles forward, lane 2's hit first, 30 to 36 cycles
after T) makes that word confirm T. With the mutant on a copy of the RTL, ``lagging`` misses the restart's first
event at cycle 23,003 in both simulators.

Layout
------

The flow ran from synthesis with the flow of release 3.7. The note adds 7 registers and the comparators of the four
lanes, 772 cells at synthesis. The worst setup path at slow moved to a clock gate's enable in the delayed search's
reader; the lane ingress paths stay off the worst list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.7 (5107df2)
     - Release 3.8 (b1116e1)
   * - worst setup, func, slow
     - +0.369 ns
     - +0.427 ns
   * - worst setup, shift, slow (``spi_miso``)
     - +0.628 ns
     - +0.630 ns
   * - worst hold, fast, both modes
     - +0.073 ns
     - +0.084 ns
   * - slow setup with a tenth more wire capacitance
     - +0.201 ns
     - +0.175 ns
   * - core_clk insertion and skew, slow
     - 2.472 and 0.534 ns
     - 2.390 and 0.485 ns
   * - clock slew at the registers, typical
     - 79.6 ps
     - 78.8 ps
   * - power, typical
     - 40.66 mW
     - 40.83 mW
   * - worst static IR drop
     - 0.161% (``VSS``)
     - 0.164% (``VSS``)
   * - wire length
     - 3.935 m
     - 3.931 m
   * - cells at synthesis, registers
     - 48,136, 15,025
     - 48,908, 15,032
   * - placed cells
     - 63,051
     - 64,070
   * - core utilization, routed
     - 53.80%
     - 54.03%

Release run
-----------

The first release run took commit 75d8f1e, the RTL and the first three restarts, from a fresh clone beside the
locked limits, with ``build/`` an empty link to a cache folder, an empty ``HOME`` and 8 threads. ``make signoff
SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS in 62 min 53 s with the final DEF ``34e11809...``, but its mutant check
left control mutant 95 alive (16 of 20), so the fourth restart was added and its ``signoff run --release`` was stopped
by hand after 25 checks had passed. The release run then took commit b1116e1 the same way. It built the same final
DEF ``34e11809...`` (``eco/release_3_8.sha256``), which the working copy of 398b3fc also gave.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the flow from ``rtl/`` to the GDS, then SIGNOFF PASS, 29 checks passed, 5 not applicable (``frozen``,
       ``rebuilt``, ``levels``, ``faults``, and ``record``, since this run wrote the record); the own scripts pass
       but the size report, which stands open in ``signoff/pending`` (CHECKS OPEN: size_report, 54.03%);
       ``make margins`` passes its gate at +0.175 ns, its own timing at +0.418 ns, 9 ps below sign-off's +0.427 ns
     - 60 min 34 s
   * - ``make handoff`` (4 threads)
     - handoff: PASS
     - 38 s
   * - ``make liberty-probe``, ``make loop-slack`` (4 threads)
     - the platform's views +0.648 ns setup at slow and +0.101 ns hold at fast; merge loops +0.539 and +0.695 ns,
       engine loops +1.044 and +0.962 ns at slow, hold at least +0.128 ns at fast (``make loop-slack`` given the
       flow's routed database with sign-off's parasitics)
     - 15 s
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not applicable, the
       ``record`` check at 17 of 17 against the renewed ``runs/signoff.csv``; the kit's extra DRC rules left out, as
       the command does at a release of over 10,000 cells
     - 44 min 2 s
   * - ``.ci/run`` on a fresh clone of 8ca2ba9 (the release 3.8 documents), empty ``HOME``
     - 10 passed, 0 failed; the floorplan check reads 52.18% placed, open under its pending row
     - 834 s

Lines of the sign-off report of ``make signoff``:

::

    PASS  bench        20 of 20 items passed, 34 s
    PASS  slack        39 of 39 items passed, 215 s
    PASS  mutants      2 of 2 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 1807 s
    PASS  lvs          24 of 24 items passed, 2327 s
    figures: ... cell_area_um2=1.4204e+06 wire_length_um=3.9307e+06 power_mw=40.826 period_ns=7.5
        setup_slack_ns=0.42674 hold_slack_ns=0.083535
    SIGNOFF PASS cuttyhunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIZE_REPORT FAIL
    WIDE_SPACING PASS
    CHECKS OPEN: size_report

The mutant check caught 26 of the 30 mutants of its sample (86.7%) and 18 of the 20 control mutants that were not
proved equivalent (90%); the survivors are explained in the test plan (Faults that no run can show). Coverage is 100%
of lines and 99.6% of branches, the two branches missed being those of release 3.7.

Not run: the kit's extra DRC rules (left out by the command at a release of over 10,000 cells), an own check of the
Metal1 to Metal5 rules of the TM2.bR form, a crosstalk analysis, an extraction of the metal fill, and any ECO. No run
places a word exactly 64 cycles across the edge from a noted word, nor sends a disabled lane's word between 32 and 64
cycles after T while a check runs.
