Clock skew over the SRAMs and the forwarded clock
=================================================

The third run took the placement of 16:34 (58,527 placed cells, 51.8% utilization) and changed three things in the
clock tree stage. The SRAM clock pins now lead the registers that read them by 0.1 ns instead of 0.4 ns, since the
project's clock report counts the macros' clock pins in core_clk's skew. A buffer that feeds a hung pin from a
distant tree net now stands by that net's driver, not by the pin: in the second run the long wire to the pin had
loaded the tree nets and made 1,256 registers behind them 0.35 ns late. The forwarding register's inverter is fed
from a tree level 0.9 ns ahead of the median register, found up to 1,500 um away, because its falling-edge
insertion passes the pad's slower falling edge. The capture registers' data nets are held as they are.

The project's clock and lane reports passed on the routed database:

::

    core_clk  slow  every register and macro clock pin  rise  13072  2.084  3.5  0.387  0.6  pass
    core_clk  slow  every register and macro clock pin  fall  1      3.211  3.5  0.000  0.6  pass
    core_clk  fast  every register and macro clock pin  rise  13072  0.930  3.5  0.166  0.6  pass
    rx0_clk   slow  the five capture registers          rise  5      1.586  3.5  0.000  0.15 pass
    CLOCK_REPORT PASS
    LANE_REPORT PASS

Each lane's five pad-to-register delays lay within 0.043 ns of one another at the slow corner. The quick sign-off
passed electrical and clocks, and functional setup and hold at all three corners (setup +0.206 ns at slow, hold
+0.086 ns at fast). Shift hold still missed at 39 endpoints at the slow corner, all of them paths from input ports
(the lanes' data into their capture registers, scan_en into scan enables), by up to 1.467 ns.

The layout and deck checks of the sign-off then ran on this GDS in 103 minutes. Placement, grid, antenna, macros,
routing and LVS passed. DRC failed on density alone:

::

    fail rule/AFil.g: Min. global Activ density 35.00 (31.24)
    fail rule/GFil.g: Min. global GatPoly density 15.00 (12.51)
    fail rule/M2.j: Min. global Metal2 density 35.00 (34.25)
    fail rule/M2Fil.h to M5Fil.h: Metal2 to Metal5 under 25% in 14 or 15 windows of 800 x 800 um over the core

The kit's fill script had been run without its Activ step, which does not finish on a die of this size, and its
metal squares of 1 um on a 3 um pitch leave the core's windows at 16 to 22% on Metal2. Power and IR drop did not
run: the clock buffers that the stage adds had the same name as their nets, which the netlist reader refuses.
Both are taken up in the next run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - This run
   * - core_clk skew, slow, project report (ns)
     - 0.974
     - 0.387
   * - core_clk falling-edge insertion, slow (ns)
     - 4.009
     - 3.211
   * - Shift hold endpoints that miss, slow
     - 1032
     - 39
   * - Electrical items failing
     - 2
     - 0

Not run: power, IR drop, and the function and logic groups of the sign-off.
