First routed layout
===================

The placed database of the high-effort synthesis (59,365 placed cells, 52.5% utilization) was taken through a
first clock tree, routing, fill cells, the GDS merge with seal ring and metal fill, and the quick sign-off
(``--only slack,electrical``). The clock tree stage laid its own core_clk trunk: six sg13g2_buf_16 about 330 um
apart, east along the southern band from the southwest pad and north up the channel between the SRAM columns, with
the tree built from the trunk's end. The SRAM clock pins were hung on the nearest register leaf after the tree.
Repair ran in functional mode alone, at the slow and fast corners.

The layout routed without a marker in 11 s of detailed routing, and functional mode met setup and hold at all
three sign-off corners. Shift mode and the electrical checks failed:

::

    fail output_setup/shift/slow_1p08V_125C: -1.1216 ns, u_core.u_framer.u_tx_clock.forward_q$_DFF_NN0_/Q to tx_clk
    fail hold/shift/slow_1p08V_125C: -2.0705 ns, spi_cs_n to u_core.u_spi.u_select.u_idle_sync.stage1$_DFF_PN1_/D;
         965 of 45305 endpoints miss
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_4__000846_/X 9 (at most 8)
    fail slew/func/slow_1p08V_125C: 6 pins over; worst _048113_/B 2.557 ns (at most 2.507)

The trunk was the cause of the long clock. From the pad to its end at the middle of the core it took 1.33 ns, and
the tree behind it another 1.6 to 1.85 ns, so the registers' clock arrived at 2.89 to 3.18 ns on placement
estimates. The tree builder, left to start at the pad, lays its own trunk of sg13g2_inv_16 stages along the
diagonal from the southwest pad to within 250 um of the middle and reached every register at 2.37 to 2.50 ns. The
shift-mode output miss came from that late clock at the forwarding register, its inverter left 500 um from the
tx_clk pad, and no repair in shift mode. The fanout miss was the SRAM clock pin on a leaf that already drove 8
pins, and the slew miss a net that the router took round an SRAM, which no repair saw after routing.

The next run builds the tree from the pads, repairs both modes at both corners in one session, hangs the SRAMs
and test clock mux inputs on tree nets with room, and runs a repair on the global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Own trunk
     - Trunk of the tree builder
   * - core_clk register arrival, placement estimate (ns)
     - 2.89 to 3.18
     - 2.37 to 2.50
   * - Tree depth (cells)
     - 23
     - 19

Not run: DRC, LVS, IR drop, antenna and density checks of the GDS; the project's clock and lane reports did not
exist yet.
