Fill for the density rules
==========================

The fourth run kept the third run's placement and clock tree scripts, with three changes. Every buffer that the
clock tree stage adds is named NAME_buffer and drives the net NAME, since a cell and a net of one name had stopped
the sign-off's netlist reader before power and IR drop. Setup repair on the global routes keeps 0.1 ns in hand,
because the repair on extracted parasitics after detailed routing has left the flow. The GDS gets a fill of the
flow's own before the kit's seal ring and metal fill:

- Activ squares of 3.4 um on a 5 um pitch, 2 um clear of every placed cell and inside the seal ring, each crossed
  by a GatPoly bar of 3.8 by 2.4 um that overhangs it by 0.2 um at both ends;
- metal squares 0.45 um clear of the layer's own shapes: on Metal2, 2 um squares on a 2.45 um pitch and then
  1 um squares on two 1.5 um grids half a pitch apart; on Metal3 to Metal5, one grid of 1 um squares.

The kit's fill script then fills Metal1, the top metals and the room that is left. The GDS step takes about 17
minutes.

The kit's density deck, run alone on the GDS with one grid of metal squares 0.5 um clear of the wires, gave:

::

    Activ      Density % = 37.55%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 16.47%  [Min = 15.00%]
    Metal1     Density % = 40.29%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.45%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 46.03%  [Min = 35.00%,  Max = 60.00%]
    Violated rules are : {'M2Fil.h'}

Three 800 um windows over the middle of the core kept Metal2 at 23.2 to 24.9%, where the channel between the SRAM
columns is densest, and the sign-off's DRC of that GDS failed on them alone. A second grid of 1 um squares brought
the worst window to 24.86%, and 2 um squares laid first brought it to 27.58%, as measured on the GDS with a short
KLayout script outside the repository:

.. list-table::
   :header-rows: 1

   * - Metal2 fill
     - Worst 800 um window (%)
     - GDS step (min)
   * - one grid of 1 um squares, 0.5 um clear
     - 23.24
     - about 25
   * - two grids of 1 um squares, 0.45 um clear
     - 24.86
     - 33
   * - 2 um squares, then two grids of 1 um squares
     - 27.58
     - 17

On the last GDS the density deck found no violation, with Activ at 37.55%, GatPoly 16.47%, Metal1 40.29%, Metal2
47.00%, Metal3 46.65%, Metal4 49.46%, Metal5 48.97%, TopMetal1 42.55% and TopMetal2 35.15%. The kit's Activ filler,
Metal filler and GatPoly filler rule tables passed on the first and the last of these GDS files.

The quick sign-off with power and IR drop:

::

    PASS  clocks   25 of 25 items passed
    PASS  power    8 of 8 items passed      power_mw=48.564
    PASS  ir       2 of 2 items passed      drop/VDD 0.21183 % (at most 3), drop/VSS 0.19883 %
    OPEN  slack    36 of 39 items passed    hold/shift/slow_1p08V_125C: -2.9397 ns, 20 lane capture registers

The sign-off's layout and deck checks on the last GDS passed placement, grid, antenna, macros, power, routing,
IR drop and LVS, and its DRC found no marker on any rule without the kit's extra rules. DRC failed only on the
pending rows of the seven density rules, which no longer cover a miss and are to be removed.

Functional setup at the slow corner rose from +0.206 to +0.610 ns, and hold at the fast corner is +0.124 ns. The
project's clock and lane reports pass, with core_clk at 2.290 ns of insertion and 0.473 ns of skew at the slow
corner and 3.153 ns on the forwarding register's falling edge. The
electrical check failed only on a pending row that no longer covers a miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - This run
   * - Functional setup, slow (ns)
     - +0.206
     - +0.610
   * - Activ, GatPoly, Metal2 global density (%)
     - 31.24, 12.51, 34.25
     - 37.55, 16.47, 47.00
   * - Density rules that fail
     - 7
     - 0
   * - Static IR drop, VDD and VSS (%)
     - not run
     - 0.21, 0.20

The layout's own extracted timing at the slow corner reads -0.077 ns on spi_cs_n into its synchronizer. The router's
extraction gives each bond pad's net about 1.85 pF, and the pad's input then takes 2.28 ns; the sign-off's
extraction gives 0.23 pF, and its functional setup passes. Four delay cells on that path come from shift-mode hold
repair against the same port.

Not run on this layout: the function and logic groups of the sign-off, and the kit's extra DRC rules, which the
configuration leaves out at this size.

This run's fill in the GDS merge and its 0.1 ns setup margin on the global routes were not committed: they were
never run on the committed layout before the session ended, so the committed flow still gives the density misses
of ``signoff_6130ff0.rst``, which stay in the pending list.
