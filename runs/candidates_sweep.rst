CANDIDATES sweep at the first full synthesis
============================================

The cluster engines keep CANDIDATES candidates a cluster, and the specification accepts 3 to 6.
It is set once, to the value that brings the placed cell count nearest the planned 32,000.
The whole chip was synthesized at the slow corner (7.5 ns, 5% late derate) with each value, from the RTL of commit 99df540 with only the parameter changed, using the project's synthesis script with four threads.

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - Cells
     - Registers
     - Area (um2, with pads and SRAMs)
     - Worst slack before repair (ns)
   * - 3
     - 47,672
     - 14,625
     - 2,922,267
     - -1.14
   * - 4
     - 49,030
     - 14,805
     - 2,945,344
     - -1.16
   * - 5
     - 51,538
     - 14,985
     - 2,973,414
     - -1.30
   * - 6
     - 53,430
     - 15,165
     - 2,997,894
     - -1.21

Cell counts include the 8 SRAMs and 79 pad cells.
Every value lies far above 32,000, so CANDIDATES is set to 3, the smallest accepted value.
About 14,600 of the cells are registers that the plan sizes: the two 64-entry singles queues (4,864 flops), the eight stores' write buffers, prefetches and read registers (about 2,900), the four lane FIFOs (about 1,400), the 21 counters and the configuration (about 1,300).
The planned 32,000 therefore stays missed; it is listed as an open item with this cause, and no logic is removed from the plan to reach it.

The worst path before repair in all four runs ran from the ``spi_cs_n`` pad to the asynchronous reset of the SPI output register, between a rising and a falling ``spi_sck`` edge, which is a constraint matter and not logic depth.
The placed count at CANDIDATES = 3 is given in the run table once the placement of that netlist has run.
