Area recovery in release 3.1
============================

Release 3.1 is the third attempt at the specification's 52% core utilization, after releases 2.0 and 3.0, on the
3.0 RTL. The run record "Area at release 3.0" counted the 3.0 layout by cause and set the aim at the size report's
window (at most 52.5%). Each change below was judged on a full layout of the 3.0 RTL from the same synthesis, in a
scratch copy of the flow at 4 threads, by the size report and the flow's own final timing on its own extraction,
and, where the clock tree moved, by the own clock report on those parasitics. A run's final figure could move by
about 0.1 point for reasons outside the change: two layouts whose clock tree stages ended within 200 um2 of each
other finished 4,800 um2 apart, because the repair on extracted parasitics met different misses. A change was
kept only where the stage that it acts on showed the gain and the routed layouts agreed.

Clock tree
----------

Unasked, the tree builder kept to buffers and sized each leaf for a slew of 84 ps at the registers, so the 90 to
170 um clusters that the gated registers form took ``sg13g2_buf_4`` to ``sg13g2_buf_16``. Each option below was
tried on the 3.0 placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree builder's cells (um2)
     - Routed utilization
     - Setup, flow (ns)
     - Outcome
   * - release 3.0 as built
     - 53,300
     - 52.90%
     - +0.392
     - reference
   * - slew aim 130 ps, builder's own leaves
     - 47,700
     - 52.83%
     - +0.331
     - the slower edges cost setup, and repair grew the logic by 3,000 um2
   * - cluster diameter of 60 um
     - 5,613 buffers at the tree stage, twice the count
     - not routed
     - 
     - most clusters are wider than 60 um, so the bound splits them
   * - skew bound of 0.6 ns
     - 3,337 buffers at the tree stage
     - not routed
     - 
     - the builder counts 0.62 ns of skew in its own tree, gates included, and balanced more
   * - arrivals behind the gates left out of the balance
     - 48,700 at the tree stage
     - not routed
     - 
     - skew 0.99 ns and 4,900 um2 more hold cells
   * - leaves ``sg13g2_buf_2`` and ``sg13g2_buf_4`` only
     - 53,000, with 877 inverters
     - 52.97%
     - +0.527
     - the list lets the builder take inverters above the leaves; no area
   * - leaves ``sg13g2_buf_1`` to ``sg13g2_buf_4``, slew aim 120 ps
     - 46,800 and 43,700 as routed
     - 52.60% to 52.69%
     - +0.34 to +0.36
     - kept
   * - the same with a cluster diameter of 150 um
     - 1,000 more than without
     - 52.71%
     - +0.318
     - dropped
   * - placement drawing each clock's registers together
     - 51,100
     - 52.95%
     - +0.503
     - shorter clock wire, but the logic and buffers grew as much

With the kept options the builder's cells on the final layout of release 3.1 come to 43,700 um2 (3,840 cells, against
3,069 cells and 53,200 um2 in release 3.0). Above core_clk's gates the excess over the least tree fell from 139
cells and 4,300 um2 to 149 cells and 2,600 um2, so a skew budget spent between groups of the tree could
give back at most those. The tree was left as one tree that the builder balances, and the merge loop, the stores
into their engine and the engine's own loop were timed on it by ``make loop-slack`` (below).

SRAMs
-----

The kit's SRAM views give the read data pins' ``max_capacitance`` as "6.4e-14" in a library whose unit is 1 pF.
The layout tool read that as no load at all and put a buffer on each of the 288 read data pins in use; sign-off
reads 64 fF. The flow now reads copies of the SRAM views, written by ``flow/sram_liberty.py`` with the limit in pF,
and 28 of those buffers are left, for load.

The SRAM's input hold time is 0.34 to 0.41 ns at the fast corner, and its address and data come from the store's
registers over paths of 0.22 to 0.25 ns. In release 3.0 the repair gave the SRAM clock pins 0.1 ns more hold
uncertainty than sign-off, and the SRAM inputs ended at +0.18 ns of hold at sign-off's fast corner. The repair now
keeps sign-off's 0.05 ns there.

An earlier SRAM clock would cure the short paths at their cause. Hanging it 0.35 to 0.5 ns ahead of the latest
register, by the builder's estimate or by timing the hung pin, gave core_clk skews of 0.64 to 0.83 ns at the slow
corner in five of eight layouts (the specification's limit is 0.6 ns), because routing made the SRAM feeds' long
wires about 0.2 ns faster than the registers' branches. A target 0.15 ns ahead of the registers that drive the
SRAM's inputs kept the skew at 0.40 ns but gave back no more than a routed layout's spread (52.55%). The SRAMs stay
hung 0.1 ns ahead of the median of their read registers, as in release 3.0, and 658 delay cells (9,800 um2) stay on
their inputs in the final layout.

Placement and repair
--------------------

The standard cells cover about 44% of the rows left between the SRAMs, so the placement density target sets how
far apart they spread.

.. list-table::
   :header-rows: 1

   * - Density target
     - Routed wire (m)
     - Placed cell area (um2)
     - Routed utilization
     - Setup, flow (ns)
   * - 0.60
     - 4.41
     - 1,315,300
     - 52.74%
     - +0.415
   * - 0.70
     - 3.98
     - 1,307,500
     - 52.58%
     - +0.470
   * - 0.75
     - 3.84
     - 1,307,700
     - 52.70%
     - +0.341
   * - 0.80
     - 3.71
     - 1,304,200
     - 52.51%
     - +0.312

The global routes of the 0.80 placement left 9 congested cells in the first pass against 26 at 0.60, and both
routed with no marker. 0.80 is kept.

The placement stage ran ``repair_design`` before detailed placement, and the clock tree stage runs it again after
the tree. The first pass inserted 1,118 buffers in 1,101 nets, of which about 50 broke a limit, and without it the
second pass inserted 1,374 in 1,308 nets. With one pass the routed layout came out 0.08 to 0.10 point smaller in
both placements (52.50% against 52.58% at 0.70, 52.41% against 52.51% at 0.80). The placement stage now leaves the
repair to the clock tree stage, and the scan enable tree, which it holds, broke no limit without the repair.

The layout tool's cures against coupling noise keep the reset nets' and SRAM inputs' edges sharp, which the
fanout limit does not ask for. With them turned off, the placement came out 7,200 um2 smaller, but the routed
layouts gave back 2,100 um2 at best and grew in another layout. No check of this project or of sign-off judges
crosstalk, so the cures stay on the asynchronous resets.

Read multiplexers
-----------------

The run record "Area at release 3.0" found every register array read through no more ports or bits than its
reader needs. The candidate RTL changes would give back at most about 3,100 um2, each with a module-level proof,
and none was made, so ``rtl/`` is the 3.0 RTL.

Result
------

With the leaves, the SRAM views, the SRAM hold uncertainty, density 0.80 and one pass of ``repair_design``, the
routed layout of the 3.0 RTL came to 52.41% utilization (1,355,153 um2 of cells and 745,444 um2 of SRAMs over the
4,008,198 um2 core). The final DEF has sha256 ``8299a56b...`` at 4 and at 8 threads alike. Sign-off's slack, clock
and electrical checks run alone on it passed, with +0.367 ns of setup at slow and +0.076 ns of hold at fast, and
its power check read 39.96 mW. The margin gate read +0.366 ns and +0.159 ns with a tenth more wire capacitance.

.. list-table:: Loop slack, ``make loop-slack`` on sign-off's parasitics (ns)
   :header-rows: 1

   * - Loop
     - Release 3.0, slow setup
     - Release 3.1, slow setup
     - Release 3.0, fast hold
     - Release 3.1, fast hold
   * - merge loop, plate 0 (stores 0 to 3 into their engine and back)
     - +0.715
     - +0.777
     - +0.179
     - +0.193
   * - merge loop, plate 1 (stores 4 to 7)
     - +0.531
     - +0.548
     - +0.134
     - +0.200
   * - stores into the engine, plates 0 and 1
     - +0.927, +0.986
     - +0.772, +0.872
     - +0.172, +0.164
     - +0.227, +0.222
   * - cluster engine's own loop, plates 0 and 1
     - +0.871, +1.007
     - +0.874, +0.995
     - +0.142, +0.165
     - +0.162, +0.184

The layout stays above the specification's 52.0%, which it misses by 0.41 point. What limits it is in the record
"Area at release 3.0": the scan flops' 23.2 points and the SRAMs' 18.6 points are fixed by the storage, the spares
add 0.44 point, the SRAM inputs keep 9,800 um2 of delay cells within the skew budget, and the resets keep
their noise cures.

Not run
-------

- No trial changed the RTL.
- Trials were single layouts; none was repeated with another placement seed.
- The skew budget was not spent between groups of the tree, for the reason above.
