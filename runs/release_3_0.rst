Release 3.0
===========

Release 3.0 is a new base layout. ``rtl/`` takes the fixes that releases 2.1 and 2.2 carried into the 2.0 layout as
metal-only ECOs, and 40 new clock gates stop the clocks of the register groups that release 2.2 clocked on every
cycle. Nothing else in the function changed. The flow builds it from ``rtl/`` with the spare cells, the repair on
extracted parasitics and the margin gate, and sign-off, CI, the hand-off views and the pictures now read this
layout and ``signoff/cuttyhunk.toml``.

Base and clock gates
--------------------

``rtl/`` took the patches of releases 2.1 and 2.2 unchanged, in that order, and the twelve bench runs passed on it
in both simulators with every assertion armed. The ECO configuration, patches, edits and sums, the ``[frozen]``
table and ``bench-eco`` left the build, and the ECO stages stay in ``mk/eco.mk`` as a template that nothing
instantiates.

The run record "Registers clocked on every cycle" lists the groups from the 2.2 sign-off and sets the aims: at most
43.0 mW at the workload, held as a goal on ``power_mw``, and at most 53.0% utilization. Nine kinds of group took a
gate (specification, Clock gates): 1,023 registers on their exact load condition and 628 of the cluster engines on
an earlier superset, which keep their hold muxes. Each group has an assertion that its next state, computed as
without the gate, equals its value while the enable is low. Each was seen to fail once with its enable narrowed in
a copy of the RTL, in the runs below, and passes with the enable as built.

.. list-table::
   :header-rows: 1

   * - Groups
     - Runs that failed with a narrowed enable
   * - selector weighed cluster and single, pairing reader slots
     - ``selection``, ``pairing`` and ``workload``
   * - store heads
     - ``workload`` in both simulators, at 5,194 ns
   * - lane last time and watermark, store peak, release register
     - ``workload`` in the four-state simulator
   * - cluster engine slot data and cluster record
     - ``workload``

Layout
------

Each change below was judged on a full layout at 8 threads.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Utilization, routed
   * - none: the 2.2 RTL with both patches through the 2.2 flow
     - reference
     - 53.6%
   * - setup repair on the global routes keeps to the failing paths
     - the repair resized every cell once any end fell short, and added 1,215 buffers to a layout whose ends all met
       the stage's margin
     - 53.33% (2.2 RTL)
   * - the clock gates of the RTL
     - 1,023 hold muxes gone; the gated registers' scan chains crossed between gate branches and took 1,156 hold
       buffers
     - 53.30%
   * - scan chains that keep to one gate's registers in a run
     - hold buffers 1,156 to 72, but the 10 um serpentine inside a run crossed a gate's whole spread on every row:
       the chains' steps summed 1.25 m after placement against 0.32 m in placement order, and the routed wire grew to
       5.10 m
     - 53.19%
   * - inside a run, the chain steps to the nearest register left
     - steps 0.50 m, with the same 538 changes of gate and 7 lockup latches; the routed wire came to 4.41 m, and the
       clock tree to 309 fewer buffers, whose cause was not traced
     - 52.90%

The router left one TopMetal1 spacing marker over the SRAM of store 6 in one trial, which the route stage now clears
by closing a region around each marker on its layer and routing again. The repair on extracted parasitics now runs
each pass in a process of its own, because the timer has no command that unloads a scene: the stage of 2.2 defined
its scenes again after a pass and left the earlier ones timed. On the 3.0 routed database one pass took the worst
setup slack from -0.293 to +0.148 ns with 128 cells added and 37 resized, and a scratch run with a higher margin
took three passes and a judging step. The placed design stands at 51.40%, 1.5 points below the routed figure, and
the CI check of the placed design takes 51.4% with its window of 0.5 point.

The enables of the 40 new gates are timed as clock gating checks. At the slow corner, on sign-off's parasitics
with the Liberty that sign-off reads, the reader slots of the prompt search are the tightest, the first slot of
reader 0 at +0.522 ns, and the other kinds of new gate have at least +1.5 ns. The registers and tree buffers below
each gate were counted on the final netlist.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Registers a gate
     - Tree buffers below a gate
     - Enable slack, slow corner (ns)
   * - pairing reader slots
     - 16
     - 16
     - 2 to 6
     - +0.522 to +1.237
   * - store heads
     - 8
     - 36
     - 6 to 7
     - +1.538 to +2.130
   * - store peak
     - 1
     - 9
     - 3
     - +1.785
   * - lane last time and watermark
     - 4
     - 48
     - 9
     - +2.285 to +2.473
   * - selector weighed cluster
     - 2
     - 89
     - 17 to 18
     - +2.725 to +3.118
   * - release register
     - 1
     - 24
     - 6
     - +2.772
   * - cluster record
     - 2
     - 94
     - 16 to 24
     - +4.278 to +4.366
   * - cluster engine slot data
     - 4
     - 110
     - 17 to 20
     - +4.486 to +5.500
   * - selector single
     - 2
     - 38
     - 8
     - +5.908 to +6.040

Release run
-----------

Commit d0fbd49 was cloned afresh beside the locked limits, with ``build/`` an empty link to a cache folder, an empty
``HOME`` and 8 threads, and three commands ran one after another.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the flow from ``rtl/`` to the GDS, then SIGNOFF PASS, 29 checks passed, 5 not applicable (``frozen``,
       ``rebuilt``, ``levels``, ``faults``, and ``record``, since this run wrote the record), with ``goals`` at
       3 of 3 (power 41.502 mW against at most 43); scan shift, X after reset, lane report and clock report pass,
       the size report fails on utilization only, which ``signoff/pending`` lists, so the scripts end CHECKS
       OPEN; ``make margins`` passes its gate at +0.122 ns
     - 47 min 36 s
   * - ``make handoff``
     - handoff: PASS, every view written from the 3.0 database and its GDS checked against the sign-off report
     - under a minute
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not applicable
       (``frozen``, ``rebuilt``, ``levels``, ``faults``), the ``record`` check at 17 of 17 against the renewed
       ``runs/signoff.csv``; the kit's extra DRC rules left out, as the command does at a release of over 10,000
       cells
     - 31 min 51 s

The final DEF has the sha256 ``7df296c62d5bf7bc0945ea24364833e35ceb53a87c0a4fce71916ad09b4684db``, the same as that of
the layout built in the working folder before the commit, and ``eco/release_3_0.sha256`` holds it as the next
ECO's start. ``make ci`` on a second fresh clone of the same commit, with an empty ``HOME`` and 4 threads, gave
7 passed, 0 failed in 741 s.

Excerpt of ``make signoff``::

    PASS  bench        20 of 20 items passed, 32 s
    PASS  slack        39 of 39 items passed, 139 s
    PASS  power        8 of 8 items passed, 544 s
    PASS  gatesim      24 of 24 items passed, 579 s
    PASS  ir           2 of 2 items passed, 655 s
    PASS  mutants      2 of 2 items passed, 976 s
    PASS  drc          3 of 3 items passed, 1430 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          24 of 24 items passed, 1907 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cuttyhunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    size_report: FAIL core utilization is 52.9%, outside 52.0% +- 0.5 points
    setup slack 0.122 ns with the wire capacitance times 1.1, at least 0 ns

Before and after
----------------

Release 2.2 figures come from its release run (commit bcaa225, run record "Release 2.2"), and its cell classes
and wire capacitance from release 2.0's (commit c27d828), which its metal-only ECOs left as they were. Setup and
hold here are sign-off's worst of setup, recovery and output setup, and of hold, removal and output hold, as in
the records before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 3.0
   * - setup slack, func, slow / typical / fast (ns)
     - +0.189 / +2.096 / +2.598
     - +0.415 / +1.723 / +2.339 (at typical and fast the recovery check into the tx clock's forwarding register;
       register setup alone +2.400 and +2.571)
   * - hold slack, func, slow / typical / fast (ns)
     - +0.358 / +0.197 / +0.105
     - +0.326 / +0.184 / +0.096
   * - setup slack, shift, slow / typical / fast (ns)
     - +0.672 / +3.753 / +5.337
     - +0.572 / +3.683 / +5.285 (``spi_miso`` at the pin)
   * - hold slack, shift, slow / typical / fast (ns)
     - +0.265 / +0.160 / +0.091
     - +0.282 / +0.171 / +0.096
   * - slow setup slack, wire capacitance times 1.0 and 1.1 (``make margins``)
     - +0.332 / +0.154 ns
     - +0.332 / +0.122 ns
   * - slowest data slew at the slow corner (limit 2.507 ns, ``make margins``)
     - 1.822 ns
     - 1.847 ns
   * - core_clk insertion and skew, slow / fast (own clock report)
     - 2.54 / 0.38 ns, 1.11 / 0.18 ns
     - 2.468 / 0.399 ns, 1.076 / 0.191 ns
   * - rx capture clock insertion and skew, slow
     - 1.32 to 1.37 ns, at most 1 ps
     - 1.226 to 1.330 ns, at most 1 ps
   * - clock slew at the typical corner (limit 150 ps)
     - 107.7 ps
     - 95.5 ps
   * - lane windows, slow / fast (own lane report)
     - 1.45 to 1.50 ns / 0.80 to 0.82 ns
     - 1.423 to 1.440 ns / 0.780 to 0.787 ns, at least 2.124 ns inside at every edge
   * - lane pad-to-register spread
     - at most 0.092 ns
     - at most 0.061 ns
   * - power at the workload, typical corner
     - 50.48 mW
     - 41.50 mW (aim 43.0)
   * - static IR drop, VDD / VSS
     - 0.209% / 0.198%
     - 0.146% / 0.156%
   * - wire length, wire capacitance at the slow corner
     - 4.291 m, 664.6 pF
     - 4.389 m, 685.6 pF
   * - placed cells, area, utilization
     - 61,721, 1.3896 mm2, 53.3%
     - 59,414, 1.3750 mm2, 52.90% (aim 53.0)
   * - cells at synthesis, registers
     - 47,564, 14,635
     - 45,367, 14,635
   * - clock gates
     - 315
     - 355
   * - scan chain lengths (own scan shift simulation, no mismatch)
     - 7,320 and 7,315, with 10 spare flip-flops in use
     - 7,318 and 7,317; 86 spare flip-flops, none in use
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - lines and branches covered
     - 100%, 99.5%
     - 100%, 99.54%

Timing in both modes at the three corners, slew, load and fanout, the clock and lane targets, static IR drop,
crossings, equivalence, gate-level simulation, DRC and LVS all pass. The worst slow setup path is now inside the
release unit's register, and the worst hold is +0.096 ns at the fast corner in both modes. The margin gate's
+0.122 ns is 0.032 ns below release 2.2's. The margin run's own timing at the nominal wire capacitance reads
+0.332 ns where sign-off reads +0.415 ns, as it read +0.332 ns against +0.189 ns at release 2.2; the two timing
runs were not compared path by path.

Power by group
--------------

The groups' power is their registers' own, without their share of the tree, from the sign-off power instances
table of each release run and ``scripts/register_activity.py``; release 2.2's column is the run record "Registers
clocked on every cycle". At the typical corner, on the workload run.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Release 2.2 (uW)
     - Release 3.0 (uW)
   * - lane last time and watermark
     - 192
     - 959
     - 46
   * - store heads
     - 288
     - 1,399
     - 1,060
   * - selector weighed cluster
     - 178
     - 899
     - 44
   * - selector single
     - 76
     - 370
     - 22
   * - pairing reader slots
     - 256
     - 1,267
     - 41
   * - release register
     - 24
     - 120
     - 51
   * - store peak
     - 9
     - 49
     - 1
   * - cluster engine slot data (2.2: with the 12 candidate valid bits, which stay ungated)
     - 440
     - 2,190
     - 138
   * - cluster record (2.2: with the 6 record valid bits)
     - 188
     - 956
     - 64
   * - all nine
     - 1,651
     - 8,209
     - 1,468

The store heads' gates are open in about three cycles of four, since an empty head follows the next entry in every
cycle, so they save least. By cell kind the 3.0 total is registers 17.74 mW, clock tree buffers 9.94 mW, clock gates
0.72 mW, pads 11.05 mW, SRAMs 0.54 mW (estimate, from their typical-only tables) and other cells 1.52 mW. Release
2.2's by the same source were registers 24.4 mW, clock tree buffers and inverters 13.4 mW, pads 11.05 mW, SRAMs
0.54 mW and other logic 0.5 mW; the two sorts of the other cells were not compared cell by cell. 2,130 registers
are still clocked on every core cycle (10.90 mW) and 252 on every rx cycle, and 12,253 sit behind gates.

Cells by class
--------------

By the project's size report, in cells and um2. Release 2.2's are release 2.0's (commit c27d828).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.2
     - Release 3.0
   * - scan flops and lockup latches
     - 14,632 / 928,949
     - 14,642 / 929,584
   * - logic
     - 29,182 / 285,066
     - 27,594 / 271,612
   * - fanout and repair buffers (scan_en repeaters among them)
     - 11,566 / 78,224 (2,150)
     - 10,913 / 73,705 (2,157)
   * - clock tree cells
     - 3,514 / 62,842
     - 3,456 / 64,829
   * - hold and delay buffers
     - 1,109 / 14,824
     - 1,091 / 15,608
   * - tie cells
     - 256 / 1,858
     - 256 / 1,858
   * - spare cells
     - 1,462 / 17,788
     - 1,462 / 17,788
   * - placed cells, utilization
     - 61,721 / 1,389,551, 53.3%
     - 59,414 / 1,374,983, 52.90%

The logic lost 13,454 um2 with the enable muxes, and the clock tree gained 1,987 um2 with 40 gates and their
buffers, against the 10,950 um2 of all 355 gates. The SRAMs' 18.6 points and the scan flops' 23.2 points are fixed
by the storage, and the spares add 0.44 point. Utilization meets the release's aim of 53.0% and stays 0.4 point
above the size report's window of 52.0% plus 0.5, so the row in ``signoff/pending`` stays at its new figure.

Mutants and coverage
--------------------

The sign-off command's mutant check ran on the first 3.0 RTL during development and again in the release run, with
the same result: 26 of 30 caught (86.7%, bar 85%) and 18 of 20 of the control logic (90%, bar 70%), with two more
control mutants proved equivalent and not counted. The survivors are:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Why no run shows it
   * - 9 (all)
     - bit 22 of the PARITY0 counter stuck at 0
     - the counter must reach 2^22 first, as in release 2.2
   * - 18 (all)
     - lane 2's seen flag taken as set in the release register's enable before the epoch
     - the register keeps its hold mux behind a superset gate, so a clock that runs in more cycles loads the value
       it holds; only power changes (R40)
   * - 19 (all)
     - the read-side reset of lane 2's FIFO stuck released
     - as in release 2.2
   * - 20 (all)
     - the full guard of lane 1's FIFO lost
     - as in release 2.2
   * - 99 (control)
     - lane 3's marker decode without its column compare
     - as in release 2.2
   * - 101 (control)
     - lane 3's comparison of a word that lies half a stamp period or more ahead of L without a wrap
     - such a word is old, so a recent lane drops it as late whatever the comparison says, and it is never stored

The test plan (Faults that no run can show) gives each in full. Survivor 18 is the case that review row R40 foresaw,
an enable held high, which the locked bench cannot see; the gates on exact enables gave no such survivor in this
sample. Line coverage is 100% (1,075 lines) and branch coverage 99.54% (435 of 437); the two branches left are an
else of lane ingress line 202 and one of the probe.

What was not run or checked
---------------------------

- The specification's 52% is still missed: 52.90% against its window up to 52.5%, listed in ``signoff/pending``
  with its cause. Release 3.0's own aim of 53.0% is met.
- The kit's extra DRC rules were not run, which the sign-off command leaves out at over 10,000 cells. The metal fill
  is not extracted, and the margin gate's tenth of wire capacitance stands in for it.
- The kit on this machine has a later revision of the cell Liberty (0.1.4) than the platform's copy (0.1.3) that
  the flow, sign-off, the margin run and now the own reports read. Timed with 0.1.4 on sign-off's slow parasitics,
  the 3.0 layout of commit 74b57c2 had +0.094 ns of functional setup slack where 0.1.3 gave +0.256 ns, and +0.083 ns
  of fast-corner hold where 0.1.3 gave +0.110 ns. The release layout was not timed with 0.1.4.
- The power figures rest on zero-delay activity, so glitch power is left out, and the SRAMs' share on their
  typical-only tables is an estimate. The power aim was set from load rates of one RTL bench run.
- The gated groups load correctly after ``rst_n``, after the end of stop, after each domain's reset alone, in a
  flush and in scan capture as far as the twelve bench runs and the scan shift simulation reach, with every group's
  assertion armed. No proof covers a sequence that the runs do not reach.
- The cause of the smaller clock tree with the nearest-register chain order was not traced.
- The enable slack of the gates was read from one timing run of the final database on sign-off's parasitics.
  Sign-off's report names no gating check of its own, and whether its setup items include them was not read.
- The second outcome that the RTL of release 2.1 suggested, a window judged early against the other plate's
  progress from before a stop, is still shown by no run, and the choice of spares by slack is still untested on a
  tight net, since no ECO ran for this release.
