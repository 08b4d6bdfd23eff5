Release 3.5
===========

Release 3.5 repairs the release time of release 3.4 where a lane that lags alone held R so far back that the lanes
joining in step moved it by more than half a stamp period in one cycle, and where R could start at the watermark of
a lane that the lag check was about to take out. Both changes are in the release unit, so the block is laid out
again from ``rtl/``.

The defects
-----------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause in the 3.4 RTL
     - Run and first failure
   * - A lane enabled alone whose board falls 564 cycles behind the boards that keep sending, then every lane again
       (review row S17)
     - the leading time was the latest watermark of the reporting lanes, so a lane alone was never stale by lag and
       R stayed with it; the first lane in step then took it out by lag and R moved 564 cycles in one cycle, which
       the engines' 16-bit progress reads as a step back
     - ``lagging``, sixth phase, on the RTL of release 3.4: cycle 11270, STATUS ``0x24022`` where ``0x4000`` is due
       under the mask (lane 1 still joined and live), in Verilator and the four-state simulator alike; run on, the
       assertion "single older than the progress of its plate" at 87,679 ns, after R moved from ``0x08C032`` to
       ``0x094D20`` at cycle 11604, and with assertions counted on LATE1, SINGLES0, PROMPT and DELAYED wrong
   * - R's start at a lane about to go stale (S18)
     - R started in the first cycle in which every enabled lane was live, two cycles before the lag check took out
       a lane that the newly live lanes left 860 cycles behind
     - ``lag_cases``, restart with lane 3 first, on the RTL of commit a6e018f (the first repair without the wait):
       the new assertion "R moved by half a stamp period or more in one cycle" at 111,034 ns, a step of 899 cycles;
       no pin shows it, and release 3.4 made the same step without an assertion to see it

The repair
----------

While no restart's check of T runs, a joined and recent lane whose watermark is more than 384 cycles behind T is
stale by lag as well, whatever the other lanes report. Every live watermark then lies within 384 cycles of T, so R
trails T by about 400 cycles at most, and the hits of a lane that joins in step, at most 64 cycles after T plus an
offset, lie less than 512 cycles after R. A lane that lags alone further than that leaves the joined state, R follows
T less 320 cycles as it does with every lane out, and the lane's hits before R count in LATE. R starts only after two
cycles in which it would not hold, so that the lag check has judged every lane that turned live. An assertion in the
release unit checks that R never moves by half a stamp period or more in one cycle; it fired in ``lag_cases`` and, on
a ``pairing`` input whose lane 1 marker was stamped 51 cycles before that lane's previous word (outside the bounds of
Lane words, and corrected in the case), in ``pairing``.

Reading the repair found three cases within the boards' bounds that still go wrong, now listed in the interface
document (Lane words) with no run: a board whose backlog empties while the others lag so far that its hits lie more
than about 400 cycles after R (the lanes have no flow control to hold the new hits while the stored ones leave), a
restart after a stop in which the boards kept their stamps with only lagging lanes enabled for the restart's check,
and, as in release 3.4, boards whose moved stamps straddle the edge of T's window.

The first form of the lag floor compared the time base with the leading floor after the lag subtraction and the pair
select; the synthesis estimate put that compare's end at 7.0 ns and sized its cone for speed (47,026 cells). Each
pair's latest watermark is now compared with the base floor plus the lag limit beside the pair order (46,253 cells).

Area
----

Four layouts of the release 3.5 RTL were made at 8 threads (runs table, ``layout_35_*``). The synthesis result moves
by about 2% with any change of the text, as its manual says, and two more registers for R's start drew a result 816
cells larger than the form before them. The best of five synthesis draws by the tool's own estimate, tried in a
scratch clone, synthesized smaller but routed larger.

.. list-table::
   :header-rows: 1

   * - Form
     - Synthesized cells
     - Routed utilization
     - Setup, flow's timing
   * - lag floor compared after the lag subtraction and the pair select
     - 47,026
     - 52.7%
     - +0.333 ns
   * - each pair's latest watermark compared beside the pair order, R's start unchanged
     - 46,253
     - 52.56%
     - +0.315 ns
   * - the same with R's start after two cycles without a hold
     - 47,069
     - 52.62%
     - +0.333 ns
   * - the same, best of five synthesis draws (not kept)
     - 46,113
     - 52.64%
     - +0.354 ns
   * - the same as the third, SRAM clocks aimed 0.40 ns ahead (kept)
     - 47,069
     - 52.64%
     - +0.292 ns

Tests and mutants
-----------------

The sixth phase of ``lagging`` and the model's lag rule were written by a testbench author other than the RTL's, from
the new rule (test plan, Runs). No existing case changed under the new rule; in no run does the bound against T take
a lane out before LAG_LIMIT does. On the RTL of the release all twelve runs pass in both simulators (218,102 core
cycles), and ``make signoff-function`` caught 26 of 30 and 17 of 20 mutants, with the survivors of release 3.4.

First release run
-----------------

The first release run, of commit a6933a7 from a clean clone, gave SIGNOFF PASS (29 passed, 5 not applicable) and
the margin gate at +0.116 ns, but the own clock report failed:

::

    clock_report: FAIL slow core_clk over every register and macro clock pin, rise edge: skew 0.612 ns is over 0.6 ns,
    from u_core.g_store[5].u_store.u_sram.u_macro/A_CLK to u_core.g_store[1].u_store.g_queue[0].value[14]$_DFF_PN0_/CLK
    CHECKS FAIL

The tree stage had hung the SRAM clock pins of stores 5 and 6 on their aim, 0.45 ns ahead of the latest core_clk
register, but once routed they arrived about 0.13 ns earlier than the tree stage had timed them, while the other six
moved by 0.04 ns or less. The aim went to 0.40 ns (commit 423e0f2), which the specification derives from the 0.6 ns
budget with 0.2 ns left for the routed wires. On the flow's parasitics the skew went from 0.615 to 0.483 ns, and the
layout lost 0.02 point of utilization and 0.04 ns of flow setup slack to the later SRAM clocks.

Release run
-----------

Commit 423e0f2 was cloned afresh beside the locked limits, with ``build/`` an empty link to a cache folder, an empty
``HOME`` and 8 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the flow from ``rtl/`` to the GDS, then SIGNOFF PASS, 29 checks passed, 5 not applicable (``frozen``,
       ``rebuilt``, ``levels``, ``faults``, and ``record``, since this run wrote the record); the own scripts pass
       but the size report, which stands open in ``signoff/pending`` (CHECKS OPEN: size_report, 52.64%);
       ``make margins`` passes its gate at +0.148 ns
     - 46 min 22 s
   * - ``make handoff``
     - handoff: PASS
     - under 1 min
   * - ``make liberty-probe``, ``make loop-slack``
     - the platform's views +0.346 ns setup at slow and +0.087 ns hold at fast; merge loops +0.839 and +0.683 ns,
       engine loops +0.784 and +0.658 ns at slow, hold at least +0.153 ns at fast (``make loop-slack`` given the
       flow's routed database with sign-off's parasitics)
     - about 2 min
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not applicable, the
       ``record`` check at 17 of 17 against the renewed ``runs/signoff.csv``; the kit's extra DRC rules left out, as
       the command does at a release of over 10,000 cells
     - 30 min 57 s

The final DEF has the sha256 ``460574551ca0db3fb218f845b2fcd6964ab96542942d3e1150564cc8e922bf59``, the same as the
working-copy layout of the committed RTL and flow at 8 threads, and ``eco/release_3_5.sha256`` holds it. No ECO script
or patch of an earlier release is needed by this layout; those of releases 2.1 and 2.2 stay in ``eco/`` and run from
their own commits.

Excerpt of ``make signoff``::

    PASS  bench        20 of 20 items passed, 27 s
    PASS  slack        39 of 39 items passed, 183 s
    PASS  clocks       25 of 25 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 1685 s
    PASS  lvs          24 of 24 items passed, 1902 s
    SIGNOFF PASS cuttyhunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    size_report: core utilization 52.64% of cells, spares included, and SRAMs
    CHECKS OPEN: size_report
    setup slack 0.148 ns with the wire capacitance times 1.1 (0.148 ns less 0.000 ns), above 0 ns

Figures against release 3.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.5
     - 3.4
   * - setup, func slow (sign-off)
     - +0.353 ns
     - +0.537 ns
   * - setup, shift slow (sign-off)
     - +0.450 ns
     - +0.522 ns
   * - hold, fast, both modes (sign-off)
     - +0.074 ns
     - +0.074 ns
   * - margin gate, a tenth more wire capacitance
     - +0.148 ns
     - +0.178 ns
   * - power at the workload, typical
     - 40.59 mW
     - 40.03 mW
   * - core utilization (own size report)
     - 52.64%
     - 52.57%
   * - placed cells (sign-off), synthesized cells
     - 61,050, 47,029
     - 60,429, 46,056
   * - core_clk insertion and skew, slow
     - 2.408 ns, 0.479 ns
     - 2.435 ns, 0.523 ns
   * - core_clk insertion and skew, fast
     - 1.039 ns, 0.211 ns
     - 1.038 ns, 0.188 ns
   * - clock slew at the registers, typical
     - 119.5 ps (a lane 0 FIFO register)
     - 78.5 ps
   * - lane windows, slow and fast
     - 1.45 to 1.54 ns, 0.80 to 0.84 ns
     - 1.46 to 1.49 ns, 0.80 to 0.81 ns
   * - lane pad-to-register spread
     - at most 0.066 ns
     - at most 0.062 ns
   * - IR drop, worst rail
     - 0.172%
     - 0.197%
   * - wire length
     - 3.774 m
     - 3.711 m
   * - scan chains
     - 7,258 and 7,257 shifts, no mismatch
     - 7,257 and 7,256
   * - mutants, coverage
     - 86.7% and 85%; 100% and 99.56%
     - the same

The worst setup check at slow (+0.353 ns) is, by the flow's timing of the same layout, the reset recovery of the
``tx_clk`` forwarding register on the falling edge, behind a ``sg13g2_buf_1`` of the reset tree that drives six
loads; sign-off's worst register-to-register path (+0.370 ns) runs from ``accept`` into lane 1's watermark through
the ingress placement, as in release 3.4. Not checked: why the clock slew grew from 78.5 to 119.5 ps at one lane 0 FIFO
register, within its 150 ps limit.
