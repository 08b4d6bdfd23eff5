Release 2.1
===========

Release 2.1 settles two lane ingress readings that the test plan of release 2.0 listed as reached by no run, and
carries the fix into the layout of release 2.0 in the metal layers alone, on its spare cells. ``rtl/`` and the flow
stay at 2.0, so that make rebuilds the 2.0 database; the fix is ``eco/lane_ingress_2_1.patch`` and its netlist edit
``eco/lane_ingress_2_1.eco``.

Tests first
-----------

Three scenarios were written from the specification before the fix, first as three bench runs that also watched the
core's STATUS word every cycle. ``make ci`` on commit 12cddb9 failed on them: sign-off's design check refused 14 runs
(at most 12) and a bench that reaches inside the design, and its mutant check could not build that bench. They became
the three phases of one run, ``lag_cases``,
each starting from an invalid R after ``rst_n`` or a stop. On the 2.0 RTL the run fails in every phase, in both the
four-state simulator and Verilator (38 checks with ``+keep_going``):

.. list-table::
   :header-rows: 1

   * - Phase
     - Case
     - Failures on 2.0
   * - joins of stale lanes
     - hits that join lanes 1 and 3 while they are stale by lag, about 740 on each; 32 STATUS reads sample every
       cycle of the 14-cycle hit slot at least twice
     - 4 of the 32 reads caught a stale lane's LIVE high, the first ``register 02 reads 000240dd, expected 00004055
       under mask 000040f5 (test lag_cases, cycle 3458)``; a first version that watched the core's STATUS word every
       cycle saw JOINED high for two cycles and LIVE for one on every such join
   * - start of R
     - the last lane that R waits for joins stale by lag on every hit while R is invalid
     - STATUS read ``00024044`` where ``00000044`` was due: R had started
   * - far word
     - a word on lane 0, stale by lag, whose extension from L differs by a stamp period from the one against the
       first word's time while R is invalid
     - the far hit was stored at the reference's extension and paired (``event not expected: prompt p0 m0 (11,12)
       511 keV ...``), lane 0 had not joined after R started, LATE0 read 35 where 1 was due, and 26 pairs were
       missing

The model needed no change. It joins and removes such a lane in one cycle, and compares the two extensions against
the first word's time while R is invalid, as the specification says.

Settling the cases
------------------

Case 2 (the far word) is a defect of the RTL: the specification (Lane ingress) drops such a word whether R is valid
or not, and the RTL compared the extensions only while R was valid. The fix drops the word, counts it in LATE, moves
L to the extension from L and does not join the lane.

Case 1 is a defect as well, on two counts that the specification settles: a lane that is stale by lag is not live,
and only live lanes take part in the release time. The 2.0 RTL judges the lag in a register after the join, so the
lane read LIVE for one cycle and its watermark entered that cycle's R candidate, and the start-of-R phase showed that
the join also counted toward the start of R, which a user sees at the pins as hits counted late. The specification was
silent on how long JOINED may read 1 in that case. The fix makes a lane live only once it was joined and recent in
the cycle before as well, so the lag check has judged it, and starts R once every enabled lane is live. JOINED still
reads 1 for up to two cycles on such a join, since the lane did join and the lag check takes a cycle to remove it;
the specification (Release time) and the interface document's outcome table now say so. No run checks that bound,
since an SPI read samples one cycle (test plan, Cases left out). A lane that joins normally reads LIVE one cycle later than before, which no run and no pin can tell.

A first form of the fix tested the lag in the join cycle itself, from the lag check's own comparator. On the 2.0
layout it put the 24-bit comparison in front of the R candidate's subtractor and missed setup by 3.39 ns at the slow
corner; it was dropped for the registered form above.

The patch
---------

``eco/lane_ingress_2_1.patch`` changes two lines of the lane ingress (the far test no longer waits for R) and adds
to the release unit a register of the lanes that did not report in the cycle before (``unreported``), with
``live = reporting & ~stale & ~unreported`` and ``all_joined = &(live | ~lane_enable)``. All twelve bench runs pass
on the patched RTL in the four-state simulator (``make bench-eco``) and in Verilator, in 32.7 to 34.1 s together on a
loaded machine.

The metal-only edit
-------------------

In the 2.0 netlist each lane's live term is one gate whose early input is the stale register and whose late input
is the reporting term, and the lane ingress's ``joined_now`` shares it. The edit therefore joins the new register to
the early input, keeps the late path to the R candidate as it was, and gives the lane ingress a copy of the old term
from a gate of its own. For each lane it uses a spare flip-flop that keeps the inverted reporting term, a NOR and an
inverter that OR it with the stale register, and a NOR for the ingress's copy (lane 3, whose reporting term exists
only in true form, takes two more inverters). The start test of R takes each lane's new live term in place of its
joined register. The far test of each lane ingress gets a constant 1 in place of ``pass_against_release`` from a
spare NAND whose inputs stay tied low. In all, 22 gates and 16 pin moves.

``flow/eco_spares.tcl`` mapped each gate onto the nearest unused spare of its master, found by query, and linked each
used flip-flop into the chain of the nearest flop on its clock net (6.4 to 55.6 um away). ``flow/eco_metal_route.tcl``
then routed the 62 changed nets alone, with antennas cured in metal and no timing repair, and the release's final
stage extracted and checked the layout.

.. list-table::
   :header-rows: 1

   * - Spares used
     - Count
     - Clusters
   * - ``sg13g2_sdfrbp_1`` (linked into the scan chains)
     - 4
     - 13, 14, 16, 69
   * - ``sg13g2_nor2_1``
     - 8
     - 14, 15, 16, 69, 70
   * - ``sg13g2_inv_1``
     - 6
     - 14, 15, 16, 70, 71
   * - ``sg13g2_nand2_1`` (constant 1)
     - 4
     - 14, 15, 69, 70

Attempts on the way:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Change that followed
   * - The new live term as an AND of the old term and the new register, after the old gate
     - the R candidate's path took two spare stages and their wires 200 um out and back: -1.26 ns at the slow corner
     - the new register joins the early input of the old gate instead, and the lane ingress gets its own copy
   * - The nearest spare by distance alone
     - the router moved two released nets (``_005183_``, ``u_core.u_occupancy.framer_peak[3]``) whose Metal2 wires
       lay along a used spare's output pin
     - spares with a released Metal2 wire over an output pin's whole height are passed over
   * - The same test on output pins only
     - the router moved ``u_core.g_lane[2].u_ingress.pass_reference_step[4]``, whose wire lay along part of an input
       pin
     - a spare is passed over where a released Metal2 wire covers half the height of any of its pins; the route
       stage fails whenever another net's wire moves, and none did

Release run
-----------

Commit f5f4306 was cloned afresh beside the locked limits, with ``build/`` an empty link to a cache folder and an
empty ``HOME``, and three commands ran one after another with 8 threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable (``rebuilt``, ``levels``, ``faults``, and ``record``, since
       this run wrote the record); ``frozen`` passed with ``base_layers`` kept and ``goals`` with cells added,
       removed, resized and moved at 0 and nets rerouted at 62; scan shift, X after reset, lane report and clock
       report pass, the size report fails on utilization only, which ``signoff/pending`` lists, so the scripts end
       CHECKS OPEN; ``make margins`` passes its gate at +0.154 ns
     - about 18 min for the flow to the 2.0 database, the ECO and the GDS, then 31.7 min for the sign-off, the
       own scripts and the margins
   * - ``make handoff``
     - handoff: PASS, every view written from the ECO layout and its GDS checked against the sign-off report
     - 23 s
   * - ``signoff run signoff/cuttyhunk_eco.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 31 checks passed, 3 not applicable
       (``rebuilt``, ``levels``, ``faults``), the ``record`` check at 17 of 17 against the renewed
       ``runs/signoff.csv``, none of its checks open; the kit's extra DRC rules left out, as the command does at a
       release of over 10,000 cells
     - 27 min 15 s

The first ``make signoff`` of this clone stopped at the start of the sign-off with ``SIGNOFF ERROR``, because its
output folder held DRC and LVS files that a sign-off run stopped earlier in the same folder had left. The folder was
emptied and ``make signoff`` ran again in the same clone, from the flow's results of that clone. The hand-off of the
first attempt had checked its GDS against the stale report, so ``build/handoff/`` was emptied and ``make handoff`` ran
again after the release check. The rebuilt 2.0
final DEF had the sha256 in ``eco/release.sha256``, and the ECO's final DEF has the sha256
``8e842323194720f701062f691ecd7ce6c262abca7f2299a7dfaddf8770607331``.

``make ci`` on a second fresh clone of the same commit, with an empty ``HOME`` and 4 threads, gave 7 passed, 0
failed in 623 s.

Excerpt of ``make signoff``::

    PASS  frozen       6 of 6 items passed, 262 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  mutants      2 of 2 items passed, 631 s
          note: survivor 99 (control): ../build/eco/source/rtl/cuttyhunk_lane_ingress.sv:158: 'word_col == MARKER_INDEX' stuck at 1, ...
    PASS  drc          3 of 3 items passed, 1315 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          24 of 24 items passed, 1704 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cuttyhunk-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    scan_shift: chain 0 traced through 7324 elements
    scan_shift: 82 scan flops on no traced chain, 82 of them spare flip-flops left out
    setup slack 0.154 ns with the wire capacitance times 1.1, at least 0 ns

Before and after
----------------

Release 2.0 figures come from its release run (commit c27d828, run record "Release 2.0").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup slack, func, slow / typical / fast (ns)
     - +0.409 / +2.088 / +2.598
     - +0.189 / +2.088 / +2.598
   * - hold slack, func, slow / typical / fast (ns)
     - +0.352 / +0.193 / +0.103
     - +0.358 / +0.197 / +0.105
   * - setup slack, shift, slow / typical / fast (ns)
     - +0.672 / +3.753 / +5.337
     - +0.671 / +3.753 / +5.337
   * - hold slack, shift, slow / typical / fast (ns)
     - +0.265 / +0.160 / +0.091
     - +0.265 / +0.160 / +0.091
   * - slow setup slack, wire capacitance times 1.0 and 1.1 (``make margins``)
     - +0.481 / +0.278 ns
     - +0.332 / +0.154 ns
   * - power at the workload, typical corner
     - 50.49 mW
     - 50.48 mW
   * - static IR drop, VDD / VSS
     - 0.209% / 0.198%
     - 0.209% / 0.198%
   * - wire length
     - 4.285 m
     - 4.289 m
   * - placed cells, area, utilization
     - 61,721, 1.3896 mm2, 53.3%
     - the same
   * - spares used, cells added / removed / resized / moved, nets routed again
     - none
     - 22, 0 / 0 / 0 / 0, 62
   * - scan chain lengths
     - 7,313 and 7,312
     - 7,317 and 7,312
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20

The worst slow setup path of release 2.1 runs from lane 2's recent timer through its reporting term into the R
candidate (own timing of the ECO layout, ``build/eco``): the spare flip-flop and the lane ingress's copy of the live term, in clusters 13 and 15, load that term's
NAND with 0.098 pF, and it takes 0.69 ns. Clock insertion and skew, the lane windows, the slowest data slew and the
hold slack in shift mode are unchanged to the reported digit. The fourth mutant survivor, the column compare of lane
3's marker decode, is the one that the test plan lists as no run can show; it now falls in the control sample.

What was not run or checked
---------------------------

The kit's extra DRC rules were not run, as at release 2.0. The metal fill is not extracted, and the margin gate's
tenth of wire capacitance stands in for it. The bound of two cycles on JOINED after a join of a stale lane is checked
by no run. The bench found that the pairing unit keeps its plates' progress through a stop, so that a restart whose
stamps lie more than half a stamp period behind it trips the RTL's own assertion; this is not settled, and it is
listed in the test plan (Cases left out) and the README. The repair stage of the flow still keeps its earlier scenes
loaded after each pass; it is part of the flow that rebuilds the 2.0 database, which this release keeps unchanged,
so it stays as it is.
