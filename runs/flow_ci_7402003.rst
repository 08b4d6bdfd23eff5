CI flow on commit 7402003
=========================

``make ci-flow`` ran from synthesis to the early sign-off on the RTL of commit 7402003 (CANDIDATES = 3), with the
flow files of this change, 8 threads, and a copy of the sign-off configuration that pointed at a local
``design.json``. It passed in 3 min 51 s: synthesis 65 s, the layout steps 17 s, the placed and floorplan checks
about 25 s, equivalence about 40 s with the reference, early sign-off 1 min 45 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup WNS, all clocks (ns)
     - +0.071
     - +2.064
   * - core_clk setup slack (ns)
     - +0.071
     - +2.064
   * - rx0_clk to rx3_clk setup slack (ns)
     - +0.982 to +1.003
     -
   * - tx_clk_div / tx_clk setup slack (ns)
     - +1.902 / +0.555
     -
   * - spi_sck setup slack (ns)
     - +3.806
     -
   * - hold WNS, ideal clocks (ns)
     - -0.501
     - -0.501
   * - unconstrained endpoints
     - 0
     - 0

The placed design has 58,462 cells in 1.325 mm2, 51.7% of the 2.0 mm core with the SRAMs, and a global placement
overflow of 0.099. The two chains hold 7,313 and 7,312 flops with 8 lockup latches, and chain 0 starts at the
falling-edge SPI output register. The floorplan check and its three planted faults passed, and the early sign-off
gave ``lock``, ``sdc``, ``constrained`` and ``exceptions`` a pass::

    PASS  exceptions   3 of 3 items passed, 104 s
    PASS  sdc          25 of 25 items passed, 104 s
    PASS  constrained  19 of 19 items passed, 104 s
    SIGNOFF PARTIAL ci_cuttyhunk (not signed off): 4 passed; not applicable: placement

The placed checks were seen to fail once on a copy of that database with module 0's SRAM moved onto module 1's
and one cell's VDD pin taken off its net::

    FAIL: SRAMs u_core.g_store\[1\].u_store.u_sram.u_macro and u_core.g_store\[0\].u_store.u_sram.u_macro overlap
    FAIL: _033729_/VDD is on no supply net
    FAIL: placement is not legal: DPL-0033

The search for SDC names that match nothing failed likewise on a log with a planted warning of an unknown port.

Setup is met at the slow corner with ideal clocks, scan flops, clock gates, 5% derates and the specification's
uncertainty, inside the target of -0.375 ns on ``core_clk``. The worst ``core_clk`` path runs from a lane
watermark to ``u_release.pair_candidate``. Hold is not repaired before the tree, and its worst paths end at the
SRAMs' inputs. Clock tree, routing, extraction, the fast corner and the crossings check were not run.
