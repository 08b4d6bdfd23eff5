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

Cells and area by class from the size report (um2), release 1.1 against the baseline and the development run of
commit 5b7abde, whose layout equals that of the release run's flow:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - 2.0 RTL, 1.0 flow
     - 2.0 flow
   * - scan flops (spare flops included in 2.0)
     - 14,625 / 928,746
     - 14,625 / 928,746
     - 14,711 / 934,676
   * - logic (spare gates and the scan enable inverters included in 2.0)
     - 29,106 / 285,741
     - 29,373 / 288,620
     - 32,190 / 305,744
   * - fanout and repair buffers
     - 13,806 / 98,531
     - 12,001 / 84,582
     - 9,590 / 66,907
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
     - 600 / 4,355
   * - standard cells (mm2)
     - 1.414
     - 1.403
     - 1.390
   * - utilization of the core, cells and SRAMs
     - 53.9%
     - 53.6%
     - 53.3%

The spares take about 0.0175 mm2 (0.44 point). Without them the 2.0 flow would come to about 52.9%.

What limits the figure. Within the 4.008 mm2 core, the SRAMs take 18.6 points and the scan flops 23.3 points, both
fixed by the storage that the architecture sizes. The RTL's logic takes about 7.1 points, and buffers, clock trees,
hold cells and ties together about 3.7 points. Reaching 52% would take another 0.05 mm2, a fifth of the remaining
buffering and clock tree area, with the fanout limit of 8, the hold repair and the clock targets unchanged. No
function is cut, and the outline stays as locked. The utilization miss is listed in ``signoff/pending`` with this
figure, after the three measures above.

Not done. The clock tree builder's choice of cells was not changed, since its insertion and skew are specification
targets. Figures above come from development runs; the release run's size report is in run record "Release 2.0".
