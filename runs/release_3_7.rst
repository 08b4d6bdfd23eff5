Release 3.7
===========

Release 3.7 repairs the spacing of the core ring of release 3.6. The ring's VDD and VSS sides on TopMetal2, each
10 um wide, stood 3 um apart along the south and north edges of the core, where the kit asks 5 um beside a TopMetal2
line wider than 5 um over a run of more than 50 um (rule TM2.bR). The RTL, constraints and every other stage of the
flow are those of release 3.6, so the block is laid out again from the power grid on.

The defect
----------

The power grid script built the ring with 3 um between its two supplies on TopMetal1 and TopMetal2. Along the south
and north edges the two TopMetal2 sides faced each other over 2,048.48 um, from x = 357.36 to 2,397.84 um on the
inner side. The east and west sides of the ring run on TopMetal1, which has no such rule.

The kit's DRC deck measures TM2.bR as the separation between TopMetal2 and its own parts wider than 5 um, with the
default shielding. Where both lines are wide, each lies in both inputs and shields the pair from itself, so no pair
of two wide lines is ever reported. Sign-off's DRC, which runs the kit's deck with its recommended rules, passed the
release 3.6 layout, and so does the kit's deck alone:

.. list-table::
   :header-rows: 1

   * - Run on the GDS of
     - Kit's deck, table ``topmetal2`` (``run_drc.py --mp=3``)
     - Own check ``wide_spacing``
   * - release 3.6 (commit 3cd6efe rebuilt from a clean clone, final DEF ``2e7fcc14...``)
     - no marker, TM2.bR listed with 0 items, 127 s
     - FAIL, 2 places, 4.7 s
   * - release 3.7 (commit 5107df2, final DEF ``a09674ed...``)
     - no marker, 116 s
     - PASS, 3.1 s

The report of ``wide_spacing`` on the release 3.6 GDS:

::

    x        y        space um  run um
    -------  -------  --------  -------
    1377.60  358.50   3.00      2048.48
    1377.60  2397.12  3.00      2048.48
    wide_spacing: FAIL rule TM2.bR is broken at 2 places
    WIDE_SPACING FAIL

The repair
----------

The ring's two supplies now stand 5 um apart (specification, Power). The outer side moves 2 um outward on every edge
and keeps 22 um from the pads. The straps and the SRAM grid are built as before, and every stage before the power grid is unchanged.

The project's own check ``wide_spacing`` (``scripts/wide_spacing.py``) runs the rule on the whole GDS, every cell
flattened and the inductor marker left out, without shielding, and lists each place once. It takes the rule's values
from the kit's rule table under ``$PDK_ROOT`` and fails where the GDS, its top cell, TopMetal2 or the rule is
missing. It runs in ``make checks``, and so in every ``make signoff``. Its fault test in
``make checks-test`` fails two wide lines 3 um apart inside a cell and a narrow line 3 um beside a wide one, passes
wide lines 5 um apart, narrow lines 3 um apart, a short run and a pair inside an inductor region, and fails a layout
without TopMetal2 or without the top cell, a rule table without the rule, and a missing layout.

A probe that was run once and not committed measured the kit's Metal1 to Metal5 rules of the same form (M1.e, M1.f,
Mn.e and Mn.f) on the release 3.7 GDS, with and without shielding, every cell flattened. It found no pair on any of
those layers either way (Metal1 in 135 s, the others in under 40 s each), and no own check covers them. The same
probe on TopMetal2 found 4 edge pairs without shielding on the release 3.6 GDS (the two places, each seen from both
sides) and none with it, and none either way on the release 3.7 GDS.

Layout
------

The power grid stage and every stage after it ran again. The final DEF differs from that of release 3.6 throughout,
since the placement and the clock tree came out differently, and the figures moved by small amounts in both
directions. The worst setup path at slow now runs in the release unit, from the latest time of lanes 2 and 3 into the
lag floor, and hold is worst into the address of store 1's SRAM at fast, as in release 3.6 into store 4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.6 (a0670c6)
     - Release 3.7 (5107df2)
   * - worst setup, func, slow
     - +0.332 ns
     - +0.369 ns
   * - worst setup, shift, slow (``spi_miso``)
     - +0.482 ns
     - +0.628 ns
   * - worst hold, fast, both modes
     - +0.085 ns
     - +0.073 ns
   * - slow setup with a tenth more wire capacitance
     - +0.146 ns
     - +0.201 ns
   * - core_clk insertion and skew, slow
     - 2.534 and 0.498 ns
     - 2.472 and 0.534 ns
   * - clock slew at the registers, typical
     - 79.7 ps
     - 79.6 ps
   * - power, typical
     - 40.95 mW
     - 40.66 mW
   * - worst static IR drop
     - 0.193% (``VDD``)
     - 0.161% (``VSS``)
   * - wire length
     - 3.943 m
     - 3.935 m
   * - placed cells
     - 63,463
     - 63,051
   * - core utilization, routed
     - 53.81%
     - 53.80%
   * - TM2.bR places (``wide_spacing``)
     - 2
     - 0

Release run
-----------

The release run took commit 5107df2 from a fresh clone beside the locked limits, with ``build/`` an empty link to a
cache folder, an empty ``HOME`` and 8 threads. It built the final DEF ``a09674ed...`` (``eco/release_3_7.sha256``),
the same as the working copy of commit 45b98ab.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the flow from ``rtl/`` to the GDS, then SIGNOFF PASS, 29 checks passed, 5 not applicable (``frozen``,
       ``rebuilt``, ``levels``, ``faults``, and ``record``, since this run wrote the record); the own scripts pass,
       ``wide_spacing`` included, but the size report, which stands open in ``signoff/pending`` (CHECKS OPEN:
       size_report, 53.80%); ``make margins`` passes its gate at +0.201 ns, and its own timing equals sign-off's
       +0.369 ns within 1 ps
     - 57 min 47 s
   * - ``make handoff`` (4 threads)
     - handoff: PASS
     - 33 s
   * - ``make liberty-probe``, ``make loop-slack`` (4 threads)
     - the platform's views +0.597 ns setup at slow and +0.084 ns hold at fast; merge loops +0.672 and +0.528 ns,
       engine loops +0.834 and +1.012 ns at slow, hold at least +0.132 ns at fast (``make loop-slack`` given the
       flow's routed database with sign-off's parasitics)
     - 20 s
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not applicable, the
       ``record`` check at 17 of 17 against the renewed ``runs/signoff.csv``; the kit's extra DRC rules left out, as
       the command does at a release of over 10,000 cells
     - 41 min 58 s
   * - ``.ci/run`` on another fresh clone of 5107df2, empty ``HOME``
     - 10 passed, 0 failed; the floorplan check reads 52.01% placed, open under its pending row
     - 687 s

Lines of the sign-off report of ``make signoff``:

::

    PASS  slack        39 of 39 items passed, 222 s
    PASS  ir           2 of 2 items passed, 903 s
    PASS  drc          3 of 3 items passed, 1898 s
    PASS  lvs          24 of 24 items passed, 2436 s
    figures: ... cell_area_um2=1.411e+06 wire_length_um=3.9347e+06 power_mw=40.657 period_ns=7.5
        setup_slack_ns=0.36868 hold_slack_ns=0.072658
    SIGNOFF PASS cuttyhunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIZE_REPORT FAIL
    WIDE_SPACING PASS
    CHECKS OPEN: size_report

Not run: the kit's extra DRC rules (left out by the command at a release of over 10,000 cells), an own check of the
Metal1 to Metal5 rules of the TM2.bR form, a crosstalk analysis, an extraction of the metal fill, and any ECO.
