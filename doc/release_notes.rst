Cuttyhunk-CP release notes
==========================

Each release was signed off from a fresh clone of its commit beside the limits and testbench that the commit
carries, with ``build/`` an empty link to a cache folder, an empty ``HOME`` and 8 threads. Its figures come from that
run, which the release's run record in ``runs/`` describes. To rebuild a release, check out its commit and run
``make signoff``: the commit holds its own RTL, flow, limits, testbench and cases.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Run record
   * - 3.8
     - b1116e1
     - new layout, RTL whose restart check keeps the words on both sides of the time base's window edge in one
       stamp period; core utilization outside the window
     - "Release 3.8"
   * - 3.7
     - 5107df2
     - the 3.6 RTL laid out again from the power grid on, with the core ring's supplies 5 um apart for the kit's rule
       TM2.bR; core utilization outside the window
     - "Release 3.7"
   * - 3.6
     - a0670c6
     - new layout, RTL with 18-bit times after the lane ingress, the lag bound against the leading lane alone and
       the words of disabled lanes in the time base's check; core utilization outside the window
     - "Release 3.6"
   * - 3.5
     - 423e0f2
     - new layout, RTL with the release time bounded against the time base and R's start after the lag check;
       core utilization outside the window
     - "Release 3.5"
   * - 3.4
     - d5abaea
     - new layout, RTL with the time base and release time repaired; core utilization outside the window
     - "Release 3.4"
   * - 3.3
     - 7d1c817
     - new layout, RTL with the time base of the lane ingress and release unit, SPI inputs on the falling edge
     - "Release 3.3"
   * - 3.2
     - eac0e7e
     - the 3.0 RTL laid out again and signed off on the kit's own timing views
     - "Release 3.2"
   * - 3.1
     - f21d190
     - the 3.0 RTL laid out again with area recovered at the clock tree, the SRAM views and the repair
     - "Release 3.1"
   * - 3.0
     - d0fbd49
     - new base layout, RTL with both fixes and clock gates on the busy registers
     - "Release 3.0"
   * - 2.2
     - bcaa225
     - 2.1 with a metal-only ECO on 12 spare cells
     - "Release 2.2"
   * - 2.1
     - f5f4306 (rebuild from cdeb762)
     - 2.0 with a metal-only ECO on 22 spare cells
     - "Release 2.1"
   * - 2.0
     - c27d828
     - new base layout with spare cells and the repair on extracted parasitics
     - "Release 2.0"
   * - 1.1
     - b6c74de
     - 1.0 with an ECO in every layer
     - "Release 1.1"
   * - 1.0
     - 20e0cd8
     - first layout
     - "Release 1.0"

Release 3.8
-----------

Release 3.8 repairs a restart after a stop in which every board moved its stamps by the same amount. Boards that
restart their stamps together land at any phase of the time base, and boards a few cycles apart could fall on both
sides of the edge of its window, where the words just beyond it were placed a stamp period early and their pairs
with the words just inside were lost, or R stepped 1,024 cycles. While the restart's check of the time base runs,
the words just below the window's upper end are now placed with the noted words just above its lower end, and a
discarded word of a disabled lane confirms the time base only up to 32 cycles after it. The interface document asks
boards that move their stamps during a stop to move them alike and to keep within 32 cycles of one another until the
check ends. The block is laid out anew from synthesis and stands at 54.03%, outside the specification's 52.0% +- 0.5,
and the miss is listed open. The run record "Release 3.8" gives the defect, the test that fails on the 3.7 RTL, the
layout and the release run.

Figures: setup +0.427 ns (func) and +0.630 ns (shift) and hold +0.084 ns, margin gate +0.175 ns, 40.83 mW at the
workload, 54.03% utilization (open), core_clk skew 0.485 ns at slow, mutants 86.7% and 90%.

Release 3.7
-----------

Release 3.7 repairs the core ring of release 3.6, whose VDD and VSS sides on TopMetal2, each 10 um wide, stood 3 um
apart along the south and north edges of the core. The kit asks 5 um there (rule TM2.bR), and its DRC deck does not
see the rule between two wide lines, so sign-off's DRC passed release 3.6. The ring's supplies now stand 5 um apart,
and the project's own check ``wide_spacing`` runs the rule on the GDS in every ``make signoff``. The RTL, constraints
and every stage before the power grid are those of release 3.6. Every earlier release was built with the same ring, and
only the layout of release 3.6 was checked for it. The layout stands at 53.80%, outside the specification's 52.0%
+- 0.5, and the miss is listed open. The run record "Release 3.7" gives the defect, the checks on both layouts and
the release run.

Release 3.6
-----------

Release 3.6 repairs three ways in which release 3.5 lost or misordered data with input inside the boards' bounds.
When every board's stamps stood still for a while, the bound against the time base took every lane out and every
later hit was lost as late; after a stop in which the boards kept their stamps, a restart with only a lagging lane
enabled let that lane's word take the time base, so the lanes enabled later lost their hits; and when a board's
backlog emptied while the others lagged, R stepped by up to 900 cycles and the hits left stored behind it were
misordered by the 16-bit comparisons after the stores. The stores, engines, selectors and pairing unit now keep
18-bit times, a lane is stale by lag only against the leading lane, and the words that disabled lanes discard
confirm the time base in a restart's check. The interface document names one case within the bounds that is still
known to go wrong. The 18-bit times add 510 registers, and the layout stands at 53.81%, outside the specification's
52.0% +- 0.5; the miss is listed open. The run record "Release 3.6" gives the defects, the tests that fail on the
3.5 RTL, the layout and the release run.

Figures: setup +0.332 ns (func) and +0.482 ns (shift) and hold +0.085 ns, margin gate +0.146 ns, 40.95 mW at the
workload, 53.81% utilization (open), core_clk skew 0.498 ns at slow, mutants 86.7% and 85%.

Release 3.5
-----------

Release 3.5 repairs the release time of release 3.4 where a lane enabled alone, whose board lagged the boards that
kept sending by more than about 450 cycles, held R so far back that the lanes enabled again moved it by more than
half a stamp period in one cycle, and where R could start at the watermark of a lane that the lag check was about
to take out. While the time base is confirmed, a lane more than 384 cycles behind it is now stale by lag, and R
starts only after two cycles in which it would not hold; an assertion checks every step of R. The interface document
names three cases within the boards' bounds that are known to go wrong, two of them found by reading this repair.
The SRAM clock pins are aimed 0.40 ns ahead of the latest core_clk register, in place of 0.45 ns, after the first
release run read 0.612 ns of core_clk skew. The layout stands at 52.64%, outside the specification's 52.0% +- 0.5
after five layouts of the RTL; the miss is listed open. The run record "Release 3.5" gives the defects, the tests
that fail on the 3.4 RTL, the layouts and both release runs.

Figures: setup +0.353 ns (func) and +0.450 ns (shift) and hold +0.074 ns, margin gate +0.148 ns, 40.59 mW at the
workload, 52.64% utilization (open), core_clk skew 0.479 ns at slow, mutants 86.7% and 85%.

Release 3.4
-----------

Release 3.4 repairs three ways in which release 3.3 lost or misjudged data with legal input: a board whose backlog
emptied while the other boards still lagged was placed a stamp period behind and dropped, in running and after
``rst_n``; a lagging lane enabled alone took the time base in running, so the lanes enabled again lost their hits;
and with every lane out for more than half a stamp period R moved past what the 16-bit comparisons after the stores
can order. A recent lane now places its word at or after its own last time as well as in the time base's window, a
word takes the time base only in the check that a restart starts, and R follows the time base less 320 cycles while
no lane reports. The interface document states the boards' bounds as what a 16-bit stamp cannot settle and names two
cases within them that are known to go wrong. The block is laid out again on the flow of release 3.3. The repair
costs about 0.15 point of utilization, and the layout stands at 52.57%, outside the specification's 52.0% +- 0.5
after five forms of the RTL were laid out; the miss is listed open. The run record "Release 3.4" gives the defects,
the tests that fail on the 3.3 RTL and the layouts.

Figures: setup +0.537 ns (func) and +0.522 ns (shift) and hold +0.074 ns, margin gate +0.178 ns, 40.03 mW at the
workload, 52.57% utilization (open), core_clk skew 0.523 ns at slow, mutants 86.7% and 85%.

Release 3.3
-----------

Release 3.3 repairs three ways in which release 3.2 lost data with legal input: a board more than half a stamp
period behind the others, catching up or at a restart after stop, was placed a stamp period wrong; a hit that joined
its lane as R moved past it reached the pairing unit after its plate's progress; and the first words of two lanes in
one cycle across a stamp wrap ended a stamp period apart. The release unit now keeps a time base that every lane
places its words against, in one window from 960 cycles before it to 64 cycles after it, and R holds until a joining
lane takes part in it. The boards' bounds (900 cycles of lag) stand in the interface document. The SPI inputs are
timed against the falling edge of ``spi_sck``, where a mode 0 controller launches them. The block is laid out again,
with an own Metal1 fill in the GDS merge and the SRAM clock pins hung no more than 0.02 ns ahead of their aim;
the run record "Release 3.3" gives the defects, the tests that fail on the 3.2 RTL and the layouts behind the area
figure.

Figures: setup +0.341 ns and hold +0.074 ns, margin gate +0.178 ns, 40.00 mW at the workload, 52.40% utilization,
core_clk skew 0.583 ns at slow, mutants 86.7% and 95%.

Release 3.2
-----------

Release 3.2 lays out the RTL of release 3.0 again and closes, signs off and hands over the block on the IHP SG13G2
kit's own timing views (cell Liberty 0.1.4, the kit's pad and SRAM Liberty) in place of the OpenROAD platform's
copies. One table names the views by corner for the whole flow, and sign-off's configuration names the same files.
On the kit's views the 3.1 layout kept only +0.090 ns of setup at slow, and a repair of its routed database could not
close it, so 3.2 is a new layout. The layout tool's noise cures are off and the SRAM clocks are hung 0.45 ns ahead of
the latest register, which paid for the slower loads, and the scan stitching keeps each synchronizer's stages in
order. The run records "Timing views of the kit" and "Release 3.2" give the counts, trials and figures. Release 3.1
is rebuilt on the platform's views from its commit.

Figures: setup +0.360 ns and hold +0.081 ns on the kit's views, margin gate +0.140 ns, 40.38 mW at the workload,
52.43% utilization, mutants 86.7% and 90%.

Release 3.1
-----------

Release 3.1 lays out the RTL of release 3.0 again and brings core utilization inside the specification's window,
at 52.41% against 52% +- 0.5 (3.0: 52.90%). The clock tree's leaves are the kit's smallest buffers sized for 120 ps
at the registers, the layout reads SRAM views whose read data pins keep the 64 fF limit that sign-off reads, the
SRAMs' clock pins get the constraints' hold uncertainty, placement spreads the cells to a density of 0.80, and
slews, loads and fanout are repaired once, after the tree. The margin gate now times sign-off's DEF with
propagated clocks. The README gives its figures against release 3.0, and the run records "Area at release 3.0" and
"Area recovery in release 3.1" the counts and trials behind them.

Figures: setup +0.367 ns and hold +0.076 ns, margin gate +0.159 ns, 39.96 mW at the workload, 52.41% utilization,
mutants 86.7% and 90%.

Release 3.0
-----------

Release 3.0 is a new base layout. Its RTL takes the fixes of releases 2.1 and 2.2, and 40 new clock gates stop the
clocks of the register groups that release 2.2 clocked on every cycle, each on its load condition or, in the
cluster engines, on an earlier superset with the hold mux kept. The flow keeps setup repair on global routes to the
failing paths, runs the scan chains through one gate's registers at a time in nearest-register order, and repairs
on extracted parasitics one pass a process. The README gives its figures against release 2.2.

Figures: setup +0.415 ns and hold +0.096 ns, margin gate +0.122 ns, 41.50 mW at the workload, 52.9% utilization
(open), mutants 86.7% and 90%.

Release 2.2
-----------

Release 2.2 settled the restart after a stop. Each cluster engine kept its progress time from before a stop until
its first bound after the restart, and the pairing unit took it as a bound, so a restart cut by a second stop brought
a single to the pairing unit a cycle before its plate's first bound. The specification now has an engine send a
waiting flag until its first bound, and the pairing unit judges no window against a drained plate that is waiting
(review row S9). The fix was a metal-only ECO on the 2.1 layout: two NOR2, six flip-flops and four MUX2 of the spare
cells, with 41 nets routed again. The same release added an RTL assertion that JOINED without LIVE lasts two cycles
at most.

Figures: setup +0.189 ns and hold +0.091 ns (worst of both modes and three corners), slow setup slack with a tenth
more wire capacitance +0.154 ns, 50.48 mW at the workload, 53.3% utilization (open), mutants 90% and 95%.

Release 2.1
-----------

Release 2.1 settled two lane ingress readings that no run had reached in release 2.0 (review rows S7 and S8): a
lane that joins stale by lag showed LIVE for a cycle and could start R, and a far word on a stale lane was taken
while R was invalid. A lane is now live only once the lag check has judged it, and the two extensions of a word are
compared whether R is valid or not. The fix was a metal-only ECO on the 2.0 layout on 22 spare cells, with 62 nets
routed again. ``lag_cases`` covers both readings.

Figures: setup +0.189 ns and hold +0.091 ns, margin gate +0.154 ns, 50.48 mW, 53.3% utilization (open).

Release 2.0
-----------

Release 2.0 was a new base layout. Its RTL took the lane ingress fix of release 1.1, and its flow shared the SRAMs'
tie cells, built scan_en as a planned tree, gave back setup slack as smaller cells, placed 86 clusters of spare
cells before global placement, and repaired the routed layout on extracted parasitics. Utilization came down from
53.9% to 53.3%, and the row stayed open at that figure.

Figures: setup +0.409 ns and hold +0.091 ns, margin gate +0.278 ns, 53.3% utilization (open).

Release 1.1
-----------

Release 1.1 fixed a lane ingress defect found after release 1.0 (review row S6): a word older than the lane's last
time on a recent lane moved L backward and could be stored and paired. Such a word is now dropped as late. Release
1.0 had no spare cells, so the fix was an ECO in every layer, with 567 gates added and 637 removed. ``old_word``
covers it.

Figures: setup +0.263 ns and hold +0.075 ns, 53.9% utilization.

Release 1.0
-----------

Release 1.0 was the first layout of the full design: four lanes, eight pending stores with their SRAMs, two
cluster engines, the kinematic selector, the pairing unit, the framer and the SPI port, with the pad ring and seal
ring, signed off in both modes at three corners.

Figures: setup +0.216 ns and hold +0.075 ns, 53.8% utilization.
