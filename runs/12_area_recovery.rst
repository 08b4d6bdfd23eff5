Area recovery and spare cells
=============================

Release 1.1 filled 53.9% of the 2.0 mm core with cells and SRAMs, against the specification's 52%. Release 2.0
works on the causes that the size report shows, adds the spare cells, and keeps the outline. The runs below are
layout runs of the 2.0 RTL (the lane ingress fix folded in) at 8 threads, judged by the size report on the routed
database.

Baseline. The unchanged 1.0 flow on the 2.0 RTL (``make finish`` into ``build/base``, commit 5e657e4) routed to
1.403 mm2 of standard cells, 53.6%. The finish stage stopped on one router marker, so the size report read the routed
database of the routing stage.

Measures
--------

Shared tie cells. The 1,872 constant SRAM pins had one tie cell each: synthesis drives them from two tie cells
through buffers, and the repair splits such a tie into one cell a pin. ``flow/ties.tcl`` now gives each run of eight
neighbouring pins along an SRAM's pin edge a tie cell of its own and holds it under dont_touch, since without the
mark the repair split them again (``RSZ-9912 ... added 1624``). 248 tie cells serve the SRAMs.

Scan enable tree. Placement had built 2,661 repeaters for the 15,016 scan enable pins, many driving two to five pins.
``flow/fanout_trees.tcl`` rebuilds the tree after global placement as an inverter tree in groups of eight by
bisection, 2,146 repeaters in four levels. Left free, the clock tree stage's repair took a third of them out and put
897 buffers of its own in, so the tree is held under dont_touch once the placement repair has sized it.

Reset trees. The same planned tree, with buffers, was tried on the five reset nets with over 100 pins and is not in
the flow. The repair keeps reset nets to sharp edges (``RSZ-9970``, 333 nets found with inverters, 127 with
buffers and groups kept inside the SRAM bands) and split the planned tree's longer nets. At the routed layout the
planned reset trees took 22,700 um2 (held) and 22,000 um2 (free), against 19,600 um2 for the trees that placement and
repair build.

Downsizing. ``flow/route.tcl`` gives the setup slack beyond 0.3 ns back as smaller cells on the global routes
(``repair_timing -recover_power``): 2,143,160 to 2,126,854 um2 of design area, 16,300 um2 less. The repair on
extracted parasitics then sizes up again the paths that this left short (run record "Repair on extracted
parasitics").

Spare cells. ``flow/spares.tcl`` places 86 clusters of 17 cells (13 spare cells and four tie cells), fixed before
global placement. The first version started its grid at a corner, and the core's 1,999.6 um height left the top row
out (76 clusters, a cell 382 um from the nearest cluster); the grid is now centred, and every placed cell lies within
286 um of a cluster.

Results
-------

Cells and area by class (cells / um2). Release 1.1 and release 2.0 are counted by the size report of commit c27d828
on the final databases of the release 2.0 run and of the rebuild of release 1.1 (run record "Release 2.0"). The
baseline was counted during development by the size report before it had a spare class, which counted the scan flops
without the 7 lockup latches (14,625 / 928,746 in all three layouts) and otherwise sorted cells as now.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - 2.0 RTL, 1.0 flow
     - Release 2.0
   * - registers (scan flops and 7 lockup latches)
     - 14,632 / 928,949
     - 14,625 / 928,746 (scan flops alone)
     - 14,632 / 928,949
   * - logic
     - 29,106 / 285,741
     - 29,373 / 288,620
     - 29,182 / 285,066
   * - fanout and repair buffers (scan_en repeaters in 2.0 among them)
     - 13,806 / 98,531
     - 12,001 / 84,582
     - 11,566 / 78,224
   * - clock tree cells
     - 3,489 / 70,076
     - 3,494 / 71,872
     - 3,514 / 62,842
   * - hold and delay buffers
     - 1,146 / 16,858
     - 1,019 / 15,045
     - 1,109 / 14,824
   * - tie cells
     - 1,880 / 13,644
     - 1,880 / 13,644
     - 256 / 1,858
   * - spare cells (gates, flip-flops and their tie cells)
     - none
     - none
     - 1,462 / 17,788
   * - standard cells (mm2)
     - 1.414
     - 1.403
     - 1.390
   * - utilization of the core, cells and SRAMs
     - 53.9%
     - 53.6%
     - 53.3%

Repair buffers by the net they buffer, release 1.1 against release 2.0: resets 3,138 and 2,731, scan_en 3,285 and
2,150, test_mode 52 and 44, SRAM read data 288 and 314, register and logic outputs 7,043 and 6,327.

The spares take 0.0178 mm2 (0.44 point). Without them release 2.0 would come to about 52.8%.

What limits the figure. Within the 4.008 mm2 core, the SRAMs take 18.6 points and the scan flops 23.3 points, both
fixed by the storage that the architecture sizes. The RTL's logic takes about 7.1 points, and buffers, clock trees,
hold cells and ties together about 3.9 points (0.158 mm2), and the spares 0.44 point. Reaching 52% would take another
0.051 mm2, a third of all buffering, clock tree, hold and tie area, with the fanout limit of 8, the hold repair and the clock targets unchanged. No
function is cut, and the outline stays as locked. The utilization miss is listed in ``signoff/pending`` with this
figure, after the three measures above.

Not done. The clock tree builder's choice of cells was not changed, since its insertion and skew are specification
targets. The baseline's figures come from a development run; the others from the runs of run record "Release 2.0".
