Timing views of the kit
=======================

Up to release 3.1 the flow, the hand-off and sign-off timed the block on the Liberty copies that the OpenROAD
platform carries. Release 3.2 times it on the IHP SG13G2 kit's own views under ``$PDK_ROOT``. This record counts
how the two sets differ, times the signed-off 3.1 layout on the kit's views, repairs that layout on them in a
scratch copy, and follows the layouts that led to the 3.2 flow.

How the views differ
--------------------

``make views-diff`` (``scripts/liberty_views_diff.py``) parses both sets at the three corners and compares them by
cell, pin, arc and table. It ran on the views of commit d606558 and on the 3.1 netlist (final DEF 8299a56b), in
3 s.

.. list-table::
   :header-rows: 1

   * - Views
     - Platform
     - Kit
     - Differences at slow, typical and fast
   * - cells
     - revision 0.1.3 (June 2025)
     - revision 0.1.4 (November 2025)
     - The same 84 cells, with equal areas, pins, arcs, functions and limits. Every input pin's capacitance, one
       value before, becomes a rise and a fall range on 199 of 200 pin groups, from 0.20 (``sg13g2_antennanp``)
       to 1.74 times the old value, most pins between 0.85 and 1.15. Delays move by at most 4.2 ps, constraints
       by 3.0 ps and output transitions by 14.7 ps (``sg13g2_a21oi_1`` at slow). 48 cells get new footprint names,
       which put ``sg13g2_einvn_2`` to ``_8`` and ``sg13g2_nand2b_1`` and ``_2`` in one group each. 13 functions
       are written differently with the same truth table, and some power tables and SDF conditions change.
   * - pads
     - revision 0.0.1
     - revision 0.0.1
     - Arcs and tables equal. The kit marks the 10 signal pads dont_use and dont_touch, adds the table template
       ``delay_template_2x2`` and the analog pad ``sg13g2_IOPadAnalog``.
   * - SRAM
     - 1.0.4
     - 1.0.4
     - Only the read data bus's ``max_capacitance``: 0.064 (pF) in the kit, "6.4e-14" in the platform.

The 3.1 netlist holds 79 pads of six kinds (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` and the four supply pads)
and no ``sg13g2_IOPadAnalog``. The layout views stay the platform's: the cell LEF differs from the kit's only in its
bus bit characters, the SRAM LEF and the cell GDS are equal, and the kit's pad LEF has another corner site and 1 um
wide obstructions over its 1 um filler where the platform's are 80 um wide.

Release 3.1 on the kit's views
------------------------------

Sign-off (``--only timing,power``) ran on the 3.1 release build with the configuration of commit 8607598, whose
corners and SRAM macro name the kit's files. Its timing scripts list the kit's cell, pad and SRAM Liberty and read
the SRAM view directly, without a copy.

.. list-table:: Worst slack of the 3.1 layout (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup, platform
     - Setup, kit
     - Hold, platform
     - Hold, kit
   * - func slow
     - +0.367
     - +0.090
     - +0.245
     - +0.205
   * - func typical
     - +2.067
     - +2.031
     - +0.138
     - +0.119
   * - func fast
     - +2.553
     - +2.522
     - +0.076
     - +0.061
   * - shift slow
     - +0.795
     - +0.721
     - +0.245
     - +0.205
   * - shift typical
     - +3.834
     - +3.774
     - +0.138
     - +0.119
   * - shift fast
     - +5.373
     - +5.319
     - +0.076
     - +0.061

Every check of the timing group and power passed, since the slack stays positive, but the setup slack at slow falls
under the specification's +0.3 ns. The worst class is unchanged: the delayed search's reader 1, from
``fetch_ptr[4]`` into the slot values (``g_slot[0].value[14]`` first, then the other slots' bits 14 and 15), 0.277
ns slower on the same path, because late paths take the upper end of each pin's range. Power at the workload came to 40.223 mW against 39.963 mW on the platform's views.

Repair of the 3.1 database
--------------------------

In a scratch copy, the routed repair stage (``flow/repair.tcl`` at 4 threads) ran on the 3.1 final database with the
kit's views, followed by the final stage. Its first pass added 80 cells and resized 139 and took its own slow-corner
slack at a tenth more wire capacitance from -0.271 to -0.049 ns. The second pass added 11 cells, and the rerouted
nets took that slack to -0.628 ns, so the stage stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 as signed off
     - 3.1 repaired on the kit's views
   * - standard cells (um2)
     - 1,355,154
     - about 1,356,500 (+1,300)
   * - utilization
     - 52.41%
     - 52.44%
   * - hold and delay cells
     - 863
     - 943
   * - sign-off setup at slow, kit's views
     - +0.090 ns
     - -0.049 ns (FAIL)
   * - power, kit's views
     - 40.223 mW
     - 40.228 mW

A repair of the routed database cannot close the kit's views, so release 3.2 is a new layout. Laid out by the 3.1
flow on the kit's views, the RTL came to 52.60%, 7,600 um2 over 3.1 and 4,000 um2 over the window's 52.5%. That
layout's growth over 3.1 was in the clock tree (+1,500 um2, with 154 inverters above the leaves where 3.1 had 797),
hold and delay cells (+2,200 um2), repair buffers (+1,000 um2) and logic (+1,000 um2). The release's net area
budget is therefore the window, paid from that layout by at least 4,000 um2 and by 4,000 um2 more for the 0.1 point
that layouts of one RTL move between runs, in the order of the causes in the run record "Area at release 3.0".

Layouts
-------

Each layout ran the whole flow from synthesis at 8 threads, unless stated, and was timed by sign-off's slack,
electrical, clocks and power checks and by the own size and clock reports.

.. list-table::
   :header-rows: 1

   * - Layout
     - Utilization
     - Setup / hold (ns)
     - Power (mW)
     - SRAM delay cells
     - Outcome
   * - 3.1 flow on the kit's views
     - 52.60%
     - +0.363 / +0.081
     - 40.80
     - 635
     - clocks failed: shift-mode port skew 1.365 ns against 1.2, the rx3 test clock fed from a late leaf within
       400 um
   * - test clock feeds within 1,500 um, SRAM clocks 0.48 ns ahead of the latest register by estimate
     - 52.60%
     - +0.332 / +0.080
     - 40.99
     - 635
     - no gain, as the layout tool's cures padded every SRAM input that met hold narrowly
   * - as above, the layout tool's noise cures off
     - 52.40%
     - +0.422 / +0.080
     - 40.47
     - 431
     - core_clk skew 0.831 ns at slow: a far SRAM feed timed 0.3 ns later at placement than once routed
   * - cures off, no hold repair at the tree stage (4 threads)
     - 52.39%
     - own +0.340
     - not run
     - 409
     - not kept, the routed stages added the same cells
   * - cures off, SRAM clocks 0.1 ns ahead of their readers as in 3.1
     - 52.49%
     - +0.388 / +0.099
     - 40.41
     - 671
     - inside the window by 0.01 point
   * - cures off, SRAM lead with each feed timed once hung, within 1,500 um
     - 52.47%
     - +0.431 / +0.098
     - 40.54
     - 673
     - core_clk skew 0.741 ns at slow, for the same reason
   * - cures off, 3.1 SRAM clocks, delay cells taken out at SRAM inputs with hold to spare
     - 52.49%
     - own +0.351 / +0.096
     - not run
     - 659
     - 13 cells out, not kept
   * - cures off, SRAM lead with each feed timed once hung, within 400 um
     - 52.43%
     - +0.376 / +0.078
     - 40.42
     - 551
     - kept: core_clk skew 0.544 ns at slow, final DEF 7f74b9df

The layout tool cures nets that switching neighbours could disturb: the resets, the SRAM inputs and wires over the
SRAMs. Its hold padding of SRAM inputs that meet hold narrowly made the SRAM clock lead useless while the cures were
on. Off, they gave back about 8,000 um2 and 300 hold cells. No check of this project or of sign-off judges
crosstalk, so this is written down as a weakness. The SRAM clock lead then gave back about 2,400 um2 net (120 SRAM
delay cells), within the skew budget only while each feed stays within 400 um, where the timed arrival at placement
matched the routed one. The read multiplexers (about 3,100 um2, run record "Area at release 3.0") were not needed
and the RTL is unchanged.

Not run
-------

No crosstalk analysis. The kit's views were not timed with the extracted fill. The scratch repair ran once, at 4
threads.
