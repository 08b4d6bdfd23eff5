Synthesis effort
================

Both netlists came from the same RTL (working tree on commit cde453a, CANDIDATES = 4) and went through the same
layout steps; only the synthesis effort differed.

.. list-table::
   :header-rows: 1

   * - Effort
     - Synthesized cells
     - Synthesis time
     - Placed cells
     - Setup WNS (ns)
     - TNS (ns)
   * - medium
     - 49,092
     - 9 s
     - 59,805
     - -0.019
     - -0.019
   * - high
     - 50,456
     - 58 s
     - 59,365
     - +0.546
     - 0.000

High effort gave 0.57 ns more slack after placement and 440 fewer placed cells, because repair had less to mend,
for about 50 s more of synthesis. It stays, since the whole CI flow still runs in under 4 minutes. The synthesis
estimate missed the clock by 0.24 to 0.25 ns in both runs, on the path from ``spi_cs_n`` to the reset of the SPI
output register. The placed timing of that path has 3.8 ns of slack, so the estimate is taken as pessimistic there.
