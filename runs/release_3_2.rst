Release 3.2
===========

Release 3.2 lays out the RTL of release 3.0 again, unchanged, and closes, signs off and hands over the block on the
IHP SG13G2 kit's own timing views (cell Liberty 0.1.4 and the kit's pad and SRAM Liberty) in place of the OpenROAD
platform's copies. One table (``flow/views.txt``) names the views by corner for synthesis, every layout stage, the
own reports, the margin gate and the hand-off, and sign-off's configuration names the same files. The run record
"Timing views of the kit" counts the differences, times release 3.1 on the kit's views, and gives the layouts that
paid for the slower loads: the layout tool's noise cures are off and the SRAM clocks are hung 0.45 ns ahead of the
latest register. The scan stitching now keeps a synchronizer's two stages in order whichever the chain reaches
first, after the first release attempt failed sign-off's crossings check on it.

Release run
-----------

Commit eac0e7e was cloned afresh beside the locked limits and testbench, with ``build/`` an empty link to a cache
folder, an empty ``HOME`` and 8 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the flow from ``rtl/`` to the GDS, then SIGNOFF PASS, 29 checks passed, 5 not applicable (``frozen``,
       ``rebuilt``, ``levels``, ``faults``, and ``record``, since this run wrote the record), with ``goals`` at
       3 of 3 (power 40.383 mW against at most 41.50); the own scripts all pass (CHECKS PASS), the size report at
       52.43%; ``make margins`` passes its gate at +0.140 ns
     - 39 min 53 s
   * - ``make handoff``
     - handoff: PASS
     - 30 s
   * - ``make liberty-probe``, ``make loop-slack``
     - the analyses below
     - 8 s and about 1 min
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not applicable, the
       ``record`` check at 17 of 17 against the renewed ``runs/signoff.csv``; the kit's extra DRC rules left out, as
       the command does at a release of over 10,000 cells
     - 35 min 58 s

The final DEF has the sha256 ``69be818f284d3d17d6ec49563349f75b7885732df78ef50a2b22e57298467600``, the same as that
of the layout built in a working copy at 8 threads before the commit, and ``eco/release_3_2.sha256`` holds it as the
next ECO's start. ``signoff/pending`` is empty. Sign-off's timing scripts list the kit's files
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib`` and its kin, and the SRAM
view read in place, with no copy).

Excerpt of ``make signoff``::

    PASS  crossings    15 of 15 items passed, 148 s
    PASS  slack        39 of 39 items passed, 143 s
    PASS  power        8 of 8 items passed, 456 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  mutants      2 of 2 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1348 s
    PASS  lvs          24 of 24 items passed, 1647 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cuttyhunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    size_report: core utilization 52.43% of cells, spares included, and SRAMs
    CHECKS PASS
    setup slack 0.140 ns with the wire capacitance times 1.1 (0.140 ns less 0.000 ns), above 0 ns

First attempt
-------------

The release run of commit 9de61ec passed every check but ``crossings`` (13 of 15)::

    fail reset/rst_n: rst_n to u_core.u_resets.u_rx2_sync.stage1: stage 1 of 2 (u_core.u_resets.u_rx2_sync.stage1)
    must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_3,
    u_core.u_resets.u_rx2_sync.stage2

The nearest-register path inside a run reached rx2's reset synchronizer at its second stage, and the stitching only
put a second stage after a first one, so the chain ran stage2, stage1 and then a lockup latch into the next tree. The
flow of release 3.1 had the same gap, which its placement did not meet. The fix puts the first stage ahead of the
second whichever the path reaches first. Its layout passed ``crossings``, ``slack``, ``electrical``, ``clocks`` and
``power`` before the second release run. An earlier start of that first clone, with ``TERM`` set to ``dumb``, stalled
in synthesis and was stopped; the runs above set it to ``xterm``.

Slack on the kit's views against 3.1 on the platform's (ns)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup 3.2
     - Setup 3.1
     - Hold 3.2
     - Hold 3.1
   * - func slow
     - +0.360
     - +0.367
     - +0.273
     - +0.245
   * - func typical
     - +2.092
     - +2.067
     - +0.149
     - +0.138
   * - func fast
     - +2.619
     - +2.553
     - +0.081
     - +0.076
   * - shift slow
     - +0.769
     - +0.795
     - +0.273
     - +0.245
   * - shift typical
     - +3.823
     - +3.834
     - +0.149
     - +0.138
   * - shift fast
     - +5.390
     - +5.373
     - +0.081
     - +0.076

The worst setup path at slow is still the delayed search's reader 1, from ``fetch_ptr[1]`` into
``g_slot[0].value[15]``, the class that the kit's views slowed most on the 3.1 layout. The layout's repair closed it
to +0.360 ns with the RTL unchanged, so no change was made where its fanout lands against its slots; the next class
is the pairing queue's write pointer into a counter (+0.377 ns). On the platform's views (``make
liberty-probe``) the 3.2 layout gives +0.565 ns of setup at slow and +0.095 ns of hold at fast in both modes, where
the kit's views give +0.360 and +0.081 ns. ``make loop-slack``: the merge loops keep +0.810 (plate 1) and +0.982 ns
(plate 0) at slow, the cluster engine loops +0.727 and +0.907 ns, and every loop at least +0.125 ns of hold at fast.

Cells by class and power by kind
--------------------------------

.. list-table:: Placed design (own size report, um2)
   :header-rows: 1

   * - Class
     - 3.2 cells
     - 3.2 area
     - 3.1 cells
     - 3.1 area
   * - registers
     - 14,642
     - 929,584
     - 14,642
     - 929,584
   * - logic
     - 27,840
     - 272,773
     - 27,558
     - 271,267
   * - fanout and repair buffers
     - 9,984
     - 64,286
     - 9,950
     - 66,352
   * - clock tree cells
     - 4,293
     - 58,458
     - 4,232
     - 55,368
   * - hold and delay buffers
     - 865
     - 11,266
     - 863
     - 12,935
   * - tie cells
     - 256
     - 1,858
     - 256
     - 1,858
   * - spare cells
     - 1,462
     - 17,788
     - 1,462
     - 17,788
   * - all placed cells
     - 59,342
     - 1,356,014
     - 58,963
     - 1,355,154

Utilization is 52.43% (3.1: 52.41%). Synthesis on the kit's views gave 45,498 cells (3.1: 45,367).

.. list-table:: Power at the workload, typical corner (mW)
   :header-rows: 1

   * - Kind
     - 3.2
     - 3.1
   * - total
     - 40.383
     - 39.963
   * - clock
     - 9.959
     - 9.534
   * - sequential
     - 17.670
     - 17.682
   * - combinational
     - 1.145
     - 1.139
   * - SRAMs (estimate)
     - 0.544
     - 0.544
   * - pads
     - 11.065
     - 11.064

Clocks, lanes, drop, scan and function
--------------------------------------

- core_clk insertion and skew 2.254 and 0.542 ns at slow, 0.940 and 0.226 ns at fast (3.1: 2.049 and 0.386, 0.894
  and 0.152); the SRAM of store 0 is the earliest sink. rx capture skew at most 1 ps. Clock slew 78.6 ps at typical.
- Lane windows pass at slow and fast with at least 1.84 ns inside at every edge; pad-to-register spread at most
  0.070 ns (3.1: 0.055).
- Static IR drop 0.172% (2.07 mV), against 3%.
- Scan chains of 7,318 and 7,317 registers shift with no mismatch.
- Mutants 86.7% and 90%, coverage 100% of lines and 99.54% of branches, the same as 3.1, since the RTL is unchanged.
- Wire 3.805 m (3.1: 3.736 m).

Not run
-------

No crosstalk analysis, now that the layout tool's noise cures are off. The fill is not extracted. The kit's extra DRC
rules were not run.
