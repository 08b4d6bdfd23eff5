Shift-mode hold at the lane capture registers
=============================================

The clean sign-off run of 6130ff0 missed shift-mode hold at the 20 lane capture registers fed from the rx pins, and
only there::

    fail hold/shift/slow_1p08V_125C: -2.9421 ns, rx1_data[2] to u_core.g_lane[1].u_rx.capture_data[2]; 20 of 44878 endpoints miss
    fail hold/shift/typ_1p20V_25C: -1.8709 ns; 20 of 44878 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -1.2687 ns; 20 of 44878 endpoints miss

In test mode the capture registers take core_clk through their lane's test clock mux, about 3 ns after the
``core_clk`` pad at the slow corner (the east lanes stand about 2.6 mm from it), while the shift-mode port budget lets
the tester change the lane inputs at the clock edge at the pins. The data nets from the pads were held as they were,
to keep each lane's pad-to-register spread, so no repair could add delay to them.

Fix
---

Each capture register now takes its data through a test-mode delay mux (``cuttyhunk_test_delay``, an
``sg13g2_mux2_1`` behind a wrapper), whose direct input functional mode selects and whose test input shift mode
selects (commit 0508d56, an RTL change after the freeze). The clock tree stage stands each mux on its register's pad
side, holds the pad net and the register's data net, and moves the mux's test input onto a net of its own behind one
``sg13g2_dlygate4sd3_1`` (commit 881f5a2). The shift-mode hold repair of the clock tree stage then lengthened that
branch alone. A first layout gave the delay cell and its net one name, and the sign-off timer could not place the
SPEF's nodes of those nets (654 STA-1652 warnings), so the cell was renamed (commit ba61aa4).

On the RTL change the sign-off bench (18 of 18 items), coverage and mutants (2 of 2 bars) passed, and the placed
netlist was proven equal to the RTL in functional mode by the equivalence step of ``make ci-flow``. The scan shift
simulation passed on the routed netlist.

Results
-------

``signoff run --only slack,electrical`` on the layout of commit 02b0edb, worst shift-mode hold slack of the 20 lane
capture registers fed from the pins (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - 6130ff0
     - 02b0edb
   * - slow
     - -2.942
     - +0.601
   * - typical
     - -1.871
     - +0.354
   * - fast
     - -1.269
     - +0.231
   * - worst hold of the shift mode, any endpoint
     - -2.942
     - +0.075 (fast)

The lane report and the clock report on the 02b0edb layout, with the sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6130ff0
     - 02b0edb
     - Limit
   * - needed lane window, slow
     - 1.37 to 1.41 ns
     - 1.46 to 1.52 ns
     - inside 6.0 ns
   * - needed lane window, fast
     - 0.76 to 0.77 ns
     - 0.80 to 0.83 ns
     - inside 6.0 ns
   * - pad-to-register spread, worst lane
     - 0.07 ns
     - 0.076 ns (rx3, slow)
     - 0.5 ns
   * - rx capture skew, worst lane
     - 1 ps
     - 1 ps
     - 150 ps
   * - core_clk insertion and skew, slow
     - 2.34 and 0.43 ns
     - 2.39 and 0.36 ns
     - 3.5 and 0.6 ns

The needed windows are up to 0.11 ns wider than before, because the mux's own delay on the direct path takes the
5% derate in both directions. They stay 1.9 ns or more inside the interface's window at every edge.

Not checked
-----------

The test branch is timed only in shift mode. No gate-level simulation applies lane data at the core_clk edge in test
mode.
