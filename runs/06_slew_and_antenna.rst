Slew margin and antennas after detailed routing
===============================================

The clean sign-off run of 6130ff0 found five pins over the slew limit at the slow corner::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst _036943_/B 2.523 ns (at most 2.507)

All five lie on one net, ``_003550_``: the output of ``_035959_`` (``sg13g2_nor3_1``) and four loads. The driver and
three loads stand together near (800, 1760) um, and the fourth load, ``_036943_``, stands 212 um further south, so the
net carries 112 fF of wire and pins from a cell with three series p-channel devices. The placement and global-route
repairs estimated its slew just under the limit and left it, and detailed routing made it 16 ps too slow. No repair
runs after detailed routing, since the layout tool's repair on extracted parasitics panicked (LPN-0009 in the tools
notes). The net had no dont_touch, and it is no pad net.

Fix
---

The repair on the global routes keeps 10% of each slew and capacitance limit in hand (``repair_design -slew_margin 10
-cap_margin 10`` in ``flow/route.tcl``), so that detailed routing's detours stay inside the limits. The same change
rounds off antennas after detailed routing: the first layout with it had one net, from the ``spi_mosi`` pad into a
hold buffer, that broke the cumulative Metal5 ratio (the router's own bridges failed on it, GRT-0243), and the flow's
final check stopped on it. The routing stage now gives every net that still breaks a rule a diode
(``repair_antennas``), places the diode and routes again, and its last antenna check found none.

Results
-------

``signoff run --only slack,electrical`` on the layout of commit 02b0edb passes the electrical check at every corner
(19 of 20 items, the 20th being the pending row that this change emptied). The worst slew and load of the functional
mode, listed by ``make margins`` (``scripts/electrical_margins.tcl``) on that run's layout and SPEF files, without the pins that face
the board:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst slew (limit 2.507 ns)
     - Largest load against its cell's limit
   * - slow
     - 2.288 ns at ``_053377_/B1``
     - 0.211 pF of 0.3 pF, ``rebuffer19875`` (``sg13g2_inv_1``); 0.247 pF of 0.6 pF, ``load_slew17819``
   * - typical
     - 1.368 ns at ``_053377_/B1``
     - 0.189 pF of 0.3 pF, ``rebuffer19875``; 0.221 pF of 0.6 pF, ``load_slew17819``
   * - fast
     - 0.811 ns at ``_053377_/B1``
     - 0.171 pF of 0.3 pF, ``u_core.g_plate[0].u_selector.single[27]`` (``sg13g2_sdfrbpq_1``)

The ten nets with the slowest transitions at the slow corner:

.. list-table::
   :header-rows: 1

   * - Net
     - Slowest pin
     - Slew (ns)
   * - ``_021375_``
     - ``_053377_/B1``
     - 2.288
   * - ``_021387_``
     - ``_053389_/B1``
     - 2.200
   * - ``_010637_``
     - ``_042663_/B1``
     - 2.126
   * - ``_021420_``
     - ``_053423_/B1``
     - 2.073
   * - ``_021427_``
     - ``_053429_/B1``
     - 2.070
   * - ``_021448_``
     - ``_053450_/B_N``
     - 2.069
   * - ``_019660_``
     - ``_051663_/B1``
     - 2.060
   * - ``_020200_``
     - ``_052202_/B1``
     - 2.033
   * - ``_019956_``
     - ``u_core.g_store[5].u_store.g_queue[2].value[22]/D``
     - 2.012
   * - ``_024277_``
     - ``_056300_/C``
     - 2.010

The ten nets with the most load at the slow corner, each well inside its driver's limit:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Load (pF)
     - Limit (pF)
   * - ``net17819``
     - ``load_slew17819`` (``sg13g2_buf_2``)
     - 0.247
     - 0.6
   * - ``net19101``
     - ``rebuffer19101`` (``sg13g2_buf_2``)
     - 0.241
     - 0.6
   * - ``net6472``
     - ``rebuffer6472`` (``sg13g2_buf_4``)
     - 0.240
     - 1.2
   * - ``net13970``
     - ``rebuffer13970`` (``sg13g2_inv_2``)
     - 0.235
     - 0.6
   * - ``net19147``
     - ``rebuffer19147`` (``sg13g2_inv_2``)
     - 0.226
     - 0.6
   * - ``net17285``
     - ``max_cap17285`` (``sg13g2_buf_2``)
     - 0.223
     - 0.6
   * - ``net18922``
     - ``rebuffer18922`` (``sg13g2_inv_2``)
     - 0.220
     - 0.6
   * - ``net19692``
     - ``rebuffer19875`` (``sg13g2_inv_1``)
     - 0.211
     - 0.3
   * - ``u_core.g_plate[0].u_selector.single[27]``
     - its register (``sg13g2_sdfrbpq_1``)
     - 0.211
     - 0.3
   * - ``net14925``
     - ``rebuffer14925`` (``sg13g2_buf_2``)
     - 0.210
     - 0.6

Not checked
-----------

The ranking reads functional mode only; shift mode has the same nets and loads at a longer period. The repair on
extracted parasitics stays out of the flow, so the margin at global routing is the only guard against detours.
