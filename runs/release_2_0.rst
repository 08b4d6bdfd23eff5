Release 2.0
===========

Release 2.0 is a new base layout. Its RTL carries the lane ingress fix that release 1.1 brought in as an ECO, and its
flow shares the SRAMs' tie cells, builds scan_en as a planned tree, gives back setup slack as smaller cells, places 86
clusters of spare cells before global placement, and repairs the routed layout on extracted parasitics as a stage of
its own. The function is that of release 1.1.

The released commit is c27d828. It was cloned afresh beside the locked limits, with ``build/`` an empty link to a
cache folder and an empty ``HOME``, and three commands ran one after another with 8 threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 29 checks passed, 5 not applicable (``frozen``, ``rebuilt``, ``levels``, ``faults``, and
       ``record``, since this run wrote the record); scan shift, X after reset, lane report and clock report pass,
       the size report fails on utilization only, which ``signoff/pending`` lists, so the scripts end CHECKS OPEN;
       ``make margins`` passes its gate
     - 41 min 32 s: synthesis and the flow to the final database 2.5 min, the GDS merge 7.3 min, sign-off 28 min,
       the own scripts and the margins about 4 min
   * - ``make handoff``
     - handoff: PASS, every view written, the data sheet's interfaces all met
     - 25 s
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not
       applicable, the ``record`` check at 17 of 17 against the renewed ``runs/signoff.csv``, none of its checks open;
       the kit's extra DRC rules left out, as the command does at a release of over 10,000 cells
     - 30 min 45 s

The final DEF has the sha256 ``396fe99906a1df97c078f88a20b8bf1735447fff02e5b99278f813cb09278cca``, which
``eco/release.sha256`` holds as the start of the next ECO. This release runs no ECO.

Release 1.1 was rebuilt from its commit b6c74de in a second fresh clone at the same time, with 4 threads, for the
figures below: its ``make signoff`` gave SIGNOFF PASS with the ``record`` check at 18 of 18 and a final DEF equal to
the released one, CHECKS PASS, and ``make margins`` +0.426 ns and +0.139 ns (49 min 44 s and 2 min).

Sign-off report
---------------

Excerpt of ``make signoff``::

    PASS  slack        39 of 39 items passed, 156 s
    PASS  electrical   19 of 19 items passed, 151 s
    PASS  clocks       25 of 25 items passed, 261 s
    PASS  crossings    15 of 15 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  gatesim      22 of 22 items passed, 462 s
    PASS  ir           2 of 2 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 851 s
    PASS  drc          3 of 3 items passed, 1364 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 1071 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  lvs          24 of 24 items passed, 1669 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... cell_area_um2=1.3896e+06 wire_length_um=4.2848e+06 power_mw=50.488 period_ns=7.5 setup_slack_ns=0.40922 hold_slack_ns=0.091221 ...
    SIGNOFF PASS cuttyhunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    scan_shift: chain 0 traced through 7320 elements
    scan_shift: 86 scan flops on no traced chain, 86 of them spare flip-flops left out
    SCAN_SHIFT PASS
    X_AFTER_RESET PASS
    LANE_REPORT PASS
    CLOCK_REPORT PASS
    size_report: FAIL core utilization is 53.3%, outside 52.0% +- 0.5 points
    size_report: spare cells by query: 1032 gates, 86 flip-flops, 344 tie cells
    open: size_report, listed in the pending list: core utilization 53.3% against the specification's 52% ...
    CHECKS OPEN: size_report
    margins: slow-corner slack with the wire capacitance times 1.0
    worst slack max 0.481
    margins: slow-corner slack with the wire capacitance times 1.1
    worst slack max 0.278

The mutant survivors are the three of release 1.1 (27 of 30 killed, 20 of 20 in control logic), which no legal run
can show at the pins (test plan, Faults that no run can show).

Before and after
----------------

Release 1.1 from its rebuilt layout (commit b6c74de) against release 2.0 (commit c27d828). Slack figures are
sign-off's worst of setup and recovery, and of hold and removal, in each mode at each corner. Classes and
utilization are from the size report of commit c27d828, run on both final databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - utilization of the core, cells and SRAMs (specification 52%)
     - 53.9%
     - 53.3%
   * - standard cells, placed
     - 64,060 cells, 1.414 mm2
     - 61,721 cells, 1.390 mm2
   * - scan flops and lockup latches
     - 14,632 / 928,949 um2
     - 14,632 / 928,949 um2
   * - logic
     - 29,106 / 285,741 um2
     - 29,182 / 285,066 um2
   * - fanout and repair buffers (scan_en repeaters among them)
     - 13,806 / 98,531 um2 (3,285)
     - 11,566 / 78,224 um2 (2,150)
   * - clock tree cells
     - 3,489 / 70,076 um2
     - 3,514 / 62,842 um2
   * - hold and delay buffers
     - 1,146 / 16,858 um2
     - 1,109 / 14,824 um2
   * - tie cells
     - 1,880 / 13,644 um2
     - 256 / 1,858 um2
   * - spare cells (86 clusters)
     - none
     - 1,462 / 17,788 um2
   * - setup slack, func, slow / typical / fast (ns)
     - +0.263 / +1.538 / +2.237
     - +0.409 / +2.088 / +2.598
   * - hold slack, func, slow / typical / fast (ns)
     - +0.377 / +0.219 / +0.112
     - +0.352 / +0.193 / +0.103
   * - setup slack, shift, slow / typical / fast (ns)
     - +0.384 / +3.587 / +5.233
     - +0.672 / +3.753 / +5.337
   * - hold slack, shift, slow / typical / fast (ns)
     - +0.176 / +0.123 / +0.075
     - +0.265 / +0.160 / +0.091
   * - slow setup slack, wire capacitance times 1.0 and 1.1 (``make margins``)
     - +0.426 / +0.139 ns
     - +0.481 / +0.278 ns
   * - slowest data slew at the slow corner (limit 2.507 ns)
     - 2.398 ns
     - 1.822 ns
   * - power at the workload, typical corner
     - 49.93 mW
     - 50.49 mW
   * - static IR drop, VDD / VSS
     - 0.214% / 0.207%
     - 0.209% / 0.198%
   * - core_clk insertion and skew, slow / fast (ns)
     - 2.398 and 0.359 / 1.023 and 0.153
     - 2.536 and 0.376 / 1.110 and 0.184
   * - rx clock insertion at the capture registers, slow / fast (ns)
     - 1.369 to 1.531 / 0.565 to 0.649
     - 1.318 to 1.366 / 0.547 to 0.563
   * - rx clock skew at the capture registers
     - at most 0.001 ns
     - at most 0.001 ns
   * - clock slew, typical corner
     - 62.8 ps
     - 107.7 ps (limit 150)
   * - lane windows needed, widths, slow / fast (ns)
     - 1.457 to 1.518 / 0.799 to 0.826
     - 1.453 to 1.502 / 0.797 to 0.816
   * - lane pad-to-register spread, worst
     - 0.076 ns
     - 0.092 ns (limit 0.5)
   * - wire length
     - 4.397 m
     - 4.285 m

The 2.0 layout has 2,339 fewer placed cells and 24,253 um2 less cell area, with 17,788 um2 of spares in that.
Setup slack rose at every corner in both modes, and the margin with a tenth more wire capacitance doubled, from the
repair on extracted parasitics. Hold slack fell by 9 to 26 ps in functional mode and rose in shift mode, and stays
above the 0.03 ns hold margin of the flow everywhere. Power rose by 0.56 mW, of it 0.16 mW in the clock network,
whose slew is higher with fewer and smaller tree buffers (62,842 against 70,076 um2).

Spare cells
-----------

86 clusters of 17 cells each (two NAND2, two NOR2, a21oi, o21ai, a22oi, two inverters, a buffer, a strong buffer, a
two-input mux and a scan flip-flop, with four tie-low cells) stand fixed on the grid that the specification's section
Spare cells derives. Sign-off's ``equiv`` check and the equivalence checker of the flow compare the design with the
unused spares taken out, found by query; the scan shift leaves out the 86 spare flip-flops, found the same way, and
traces every other scan flop on a chain. The CI floorplan check holds the count, pitch, exclusions, fixed status and
ties on the placed design.

Not run
-------

- The kit's extra DRC rules, which the command leaves out at a release of over 10,000 cells, and DRC and LVS inside
  the kit's black boxes.
- No ECO ran, so the metal-only use of the spares has not been exercised. Read, not run: the ECO edit stage sweeps
  the cells that an edit leaves driving nothing, starting from the nets that the edit changed, so unused spares
  stay; a spare tie cell whose last pin a fix takes over would be swept with it.
- The Liberty and LEF views were not used in a higher-level timing run.
