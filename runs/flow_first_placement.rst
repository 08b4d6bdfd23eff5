First placement and core size
=============================

The first complete RTL (working tree on commit cde453a, CANDIDATES = 4) was placed in the planned 2.65 mm die with a
1.9 mm core. Scan replacement and repair brought the placed cell area to 1.346 mm2, so cells and SRAMs covered 58.2%
of the core against the 52% target.

::

    figure placed_cells 60015
    figure cell_area_um2 1346296
    figure core_area_um2 3596970
    figure utilization_pct 58.2

The core was resized once, as the floorplan allows after the first placement. A 52% utilization of 1.346 mm2 of cells
and 0.745 mm2 of SRAM needs 4.02 mm2, so the core is now about 2.0 mm square (529 rows) inside a 2.755 mm die,
with the same 375 um between the core and the die edge for the pad ring and the supply ring. The bands grew with it:
the southern SRAM pair starts 87 rows above the core's edge and the northern pair 320 rows above it, so the middle
band is 494 um and the north band 408 um tall.

.. list-table::
   :header-rows: 1

   * - Core
     - Utilization
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Placed cells
   * - 1.9 mm
     - 58.2%
     - +0.222
     - -0.498
     - 60,015
   * - 2.0 mm
     - 52.5%
     - -4.052
     - -0.511
     - 61,405

The setup miss after the resize came from a missing constraint, not from the larger core; the record on
asynchronous bounds has it. Hold is timed with ideal clocks before the tree and before hold repair, and its worst
paths end at the SRAMs' data inputs, so it says little yet. The placed count stays far above the planned 32,000,
since about 14,600 of the cells are registers that the plan sizes.
