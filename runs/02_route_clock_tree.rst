Clock tree from the pads
========================

The second run, on the same placement as the first, let the tree builder start each tree at its pad. Its core_clk
trunk is a chain of four or five sg13g2_inv_16 from the southwest pad that branches within 250 um of the middle of
the core. The SRAM clock pins and the core_clk inputs of the six test clock muxes came off core_clk before the
tree and were hung on it afterwards, each on the net whose arrival came nearest a target: 0.4 ns ahead of the
registers that take the SRAM's read data, and for each mux the arrival that brings its registers level with the
core registers in shift mode. Both modes were timed at the slow and fast corners in one session, with setup,
hold and slew repair after the tree and again on the global routes, and a repair on extracted parasitics after
detailed routing.

Functional and shift setup now pass at every corner, and the fanout and forwarded-clock misses are gone. The quick
sign-off still failed shift hold and one slew:

::

    fail hold/shift/slow_1p08V_125C: -2.7597 ns, rx0_data[2] to u_core.g_lane[0].u_rx.capture_data[2]$_DFF_PN0_/D;
         1032 of 45305 endpoints miss
    fail slew/func/slow_1p08V_125C: 5 pins over; worst _055139_/B 2.589 ns (at most 2.507)
    figures: period_ns=7.5 setup_slack_ns=0.14184 hold_slack_ns=-2.7597

Most shift hold misses start at input ports. The shift constraints give the tester's inputs a minimum delay of 0
against core_clk at its pad, while the registers see that clock about 2 ns later, so every input path would need
about 2 ns of delay cells. Against the mean clock arrival at the registers, as the sign-off's port budgets count,
they pass. Hold repair had put delay cells on one lane's capture inputs, which spread that lane's pad-to-register
delays to about 1 ns by the flow's own estimate, against a target of 0.5 ns, so the capture registers' data nets
are now held as they are.

The project's clock report then failed core_clk, which it measures over every register and macro clock pin:

::

    FAIL slow core_clk over every register and macro clock pin, rise edge: skew 0.974 ns is over 0.6 ns,
         from u_core.g_store[6].u_store.u_sram.u_macro/A_CLK to u_core.g_store[0].u_store.g_queue[1].value[35]$_DFF_PN0_/CLK
    FAIL slow core_clk over every register and macro clock pin, fall edge: insertion 4.009 ns is over 3.5 ns,
         at scan_lockup_0_1/GATE_N

The SRAMs' lead counts as skew there, and after routing it had grown from the planned 0.4 ns to about 1 ns. The
falling-edge insertion is that of the forwarding register and its lockup latch, behind an inverter that the
tree builder hung on a deep leaf near the tx_clk pad. Both are taken up in the next run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Functional setup and hold, three corners
     - pass
     - pass
   * - Shift setup, worst (ns)
     - -1.122
     - pass
   * - Shift hold, endpoints that miss at slow
     - 965
     - 1032
   * - Electrical items failing
     - 8
     - 2
   * - core_clk skew over registers and SRAMs, project report (ns)
     - not run
     - 0.974

Not run: DRC, LVS, IR drop and density.
