Clean sign-off run of 6130ff0
=============================

``make signoff`` ran from a fresh clone of commit 6130ff0 with 8 threads: the flow from synthesis to the GDS in
about 9 minutes, then the whole sign-off in both modes at the slow, typical and fast corners (39 minutes), then the
project's own scripts on the routed design. The clone stood outside the project's folder, so the lock check had
nothing to compare (it passes in CI). The verdict is SIGNOFF FAIL, with 25 checks passed.

Excerpt of the sign-off report::

    PASS  bench        18 of 18 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 5 pins over; worst _036943_/B 2.523 ns (at most 2.507)
    FAIL  slack        36 of 39 items passed
          fail hold/shift/slow_1p08V_125C: -2.9421 ns, rx1_data[2] to u_core.g_lane[1].u_rx.capture_data[2]; 20 of 44878 endpoints miss
          fail hold/shift/typ_1p20V_25C: -1.8709 ns; 20 of 44878 endpoints miss
          fail hold/shift/fast_1p32V_m40C: -1.2687 ns; 20 of 44878 endpoints miss
    PASS  coverage     3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       25 of 25 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        8 of 8 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 10 items passed
          fail rule/AFil.g, GFil.g, M2.j (global density); M2Fil.h to M5Fil.h (coverage in 800 um windows)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed
    PASS  lvs          24 of 24 items passed
    PASS  goals        1 of 1 items passed
    ERROR record       runs/signoff.csv has no row for cuttyhunk: run once with --record, and commit it
    figures: bench_catchup_hits_per_cycle=1 synth_cells=47402 die_area_um2=7.59e+06 core_area_um2=4.0082e+06
             cell_area_um2=1.3914e+06 wire_length_um=4.3452e+06 power_mw=48.57 period_ns=7.5
             setup_slack_ns=0.12945 hold_slack_ns=-2.9421
    SIGNOFF FAIL cuttyhunk (not signed off): 25 passed; failed: drc, slack, electrical, record

Static IR drop was 0.21% on VDD and 0.20% on VSS, fed at the core supply pads alone. Functional mode met setup and
hold at every corner; the worst setup slack of both modes is +0.129 ns.

The project's own scripts on the routed design:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - scan shift
     - pass
     - chains of 7,313 and 7,312 shifts, 0 mismatches of 0011 and random patterns, resets high throughout
   * - control outputs after reset
     - pass
     - tx_valid, tx_clk, spi_miso and scan_out never unknown after reset
   * - lane report
     - pass
     - needed window 1.37 to 1.41 ns at slow and 0.76 to 0.77 ns at fast, against 6.0 ns
   * - clock report
     - pass
     - core_clk insertion 2.34 ns and skew 0.43 ns at slow (1.01 and 0.18 at fast); rx capture insertion 1.26 to
       1.39 ns, skew at most 1 ps; lane pad-to-register spread at most 0.07 ns
   * - size report
     - fail
     - 62,567 placed cells against about 32,000; utilization 53.3% of the core (target 52, within 3 points)

Causes and what follows:

- Shift hold at the lane capture registers: in shift mode these registers take core_clk through their lane's
  test mux, about 3 ns after the pad, while the inputs' minimum delay counts from the pad. Their data nets are held
  as they are so that each lane's five pad-to-register delays stay alike, which the specification bounds at 0.5
  ns. Equal delay on all five inputs of a lane would keep the spread but costs functional setup at the pins, so
  the next attempt gives the capture branch an early core_clk tap in test mode and repairs the crossings behind it.
- Slew: five pins on long routed nets, 16 ps over. The layout tool's repair on extracted parasitics, which would
  see them, is left out because it panicked in two runs.
- DRC: only the density rules; the GDS merge's fill is too thin. The next attempt adds a denser fill of the flow's own for Activ,
  GatPoly and Metal2 to Metal5.
- record: no run was made with ``--record`` yet; the next whole run is.
