Release 1.0
===========

The released commit is 20e0cd8. It was cloned afresh beside the locked limits, with ``build/`` an empty link to a cache
folder and an empty ``HOME``, and three commands ran one after another with 8 threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; the project's own scripts all pass (CHECKS PASS)
     - 36 min 33 s: synthesis to the final database 2 min, GDS 6.5 min, sign-off about 28 min
   * - ``make handoff``
     - handoff: PASS, all 13 views written, the data sheet's interfaces all met
     - 20 s
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not applicable, nothing open; the kit's extra DRC rules left out, as the command does at a release of over 10,000 cells
     - 24 min 31 s

The flow rebuilt the layout of the run of 551e2cc: the final DEF was identical byte for byte, and every sign-off
figure equal.

Sign-off report
---------------

Excerpt of ``make signoff``::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        18 of 18 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    15 of 15 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  coverage     3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          25 of 25 items passed
    PASS  clocks       25 of 25 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  power        8 of 8 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 1071 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  lvs          24 of 24 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: bench_catchup_hits_per_cycle=1 bench_cycles=16736 synth_cells=47019 die_area_um2=7.59e+06
             core_area_um2=4.0082e+06 cell_area_um2=1.4105e+06 wire_length_um=4.2906e+06 power_mw=49.86 period_ns=7.5
             setup_slack_ns=0.21615 hold_slack_ns=0.075204
    SIGNOFF PASS cuttyhunk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own scripts on the routed design::

    SCAN_SHIFT PASS      chains of 7,313 and 7,312 shifts, no mismatch
    X_AFTER_RESET PASS
    LANE_REPORT PASS     needed windows 1.46 to 1.52 ns (slow), 0.80 to 0.83 ns (fast), spread at most 0.076 ns
    CLOCK_REPORT PASS    core_clk 2.394 ns insertion, 0.359 ns skew (slow); rx capture skew at most 1 ps
    SIZE_REPORT PASS     63,663 placed cells against 62,500 +- 10%, 53.8% utilization
    CHECKS PASS

Slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.216
     - +0.377
   * - func
     - typical
     - +1.549
     - +0.221
   * - func
     - fast
     - +2.244
     - +0.113
   * - shift
     - slow
     - +0.392
     - +0.173
   * - shift
     - typical
     - +3.591
     - +0.121
   * - shift
     - fast
     - +5.236
     - +0.075

Continuous integration
----------------------

``.ci/run`` (``make ci``) ran from fresh clones with an empty ``HOME``: commit b95edd7 (7 passed, 0 failed, 343 s),
commit 48886bd with 4 threads (7 passed, 0 failed, 415 s) and commit a1ff071 (7 passed, 0 failed, 332 s).
Outside the shared folder the lock check reads N/A there; the release clone stood beside it, and lock passed.

Not run, and known weaknesses
-----------------------------

- The kit's extra DRC rules (``decks.extra_rules = false``, as at a release of a block this size) and DRC or LVS
  inside the kit's pads, bond pads and SRAMs, which sign-off takes as black boxes.
- No extraction reads the GDS fill. With every capacitance 10% higher the slow setup slack falls from +0.280 to
  +0.004 ns in a separate timing run (run record "GDS fill and density").
- Four mutants survive that no legal run can show at the pins, and one specification case is unsettled (test plan).
- Sign-off's crossing check lists four entries with a reason and does not verify them (``spi_cs_n``, ``rst_n`` twice,
  the SPI select's blocked flag).
- No simulation of the test-mode lane delay branch with lane data at the core_clk edge; it is timed only.
- The Liberty and LEF views were not used in a higher-level timing run.
