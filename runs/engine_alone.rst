Cluster engine synthesized alone
================================

The four-way merge and the cluster engine's one-cycle loop were synthesized alone at the slow corner (1.08 V,
125 C, 7.5 ns, 5% late derate) before the rest of the chip was integrated, each module as its own top with input
and output budgets of its own, using the synthesis tool at four threads.
"Estimate" is the synthesis tool's estimate of the layout; "static" is its slack with ideal clocks and wires by
fan-out, before any repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Estimate
     - Static worst slack (ns)
   * - engine, CANDIDATES = 3
     - 3,026
     - 483
     - met, 0.09 ns to spare
     - +0.15
   * - engine, CANDIDATES = 4
     - 3,521
     - 552
     - met, 0.03 ns to spare
     - -0.13
   * - engine, CANDIDATES = 6
     - 4,489
     - 690
     - met, 0.001 ns to spare
     - +0.21
   * - selector, CANDIDATES = 3 / 4
     - 1,316 / 1,677
     - 163 / 184
     - met
     - +2.34 / +0.28
   * - store, without the SRAM
     - 1,025
     - 368
     - missed by 0.04 ns against its own port budgets
     - -0.11

The engine's worst path ran from the merge's registered hit (``u_merge.taken_stamp``) to a slot's candidate
registers, which is the join loop.
A first run had an adder after the merge's select and missed by 0.29 ns statically, so the module offset was moved
ahead of the select; the rows above are the later runs.
Timed whole with its four stores, one plate met 7.5 ns by the estimate with about 0 ns to spare on the merge loop
(store head, merge, pop, store), so the stores are placed beside their engine.
The whole chip's placement met core_clk setup with +0.071 ns at commit 7402003 (``flow_ci_7402003``).
