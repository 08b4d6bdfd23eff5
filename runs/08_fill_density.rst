GDS fill and density
====================

The clean sign-off run of 6130ff0 failed the kit's density rules alone::

    fail rule/AFil.g, GFil.g, M2.j (global density); M2Fil.h to M5Fil.h (coverage in 800 um windows)

The GDS merge then took its fill from the kit's filler script alone, which keeps 1.5 um (Metal1, Metal2) and 2 um
(Metal3 to Metal5) from the wires by default and was run without its Activ step, because that step had not ended after
27 minutes on this die. The SRAMs block Metal1 to Metal4 over 0.75 mm2, so the windows that hold SRAMs and crowded
logic fell under 25%.

Fix
---

``flow/gds.py`` now adds a fill of its own inside the seal ring before the kit's scripts run (commit cadacd8):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Clearance
   * - Activ with GatPoly
     - 3.4 um squares on a 5 um pitch, each with a 3.8 by 2.4 um GatPoly bar overhanging it by 0.2 um
     - 2 um from every placed cell, pad and SRAM
   * - Metal2
     - 2 um squares on a 2.45 um pitch, then 1 um squares on two 1.5 um grids half a pitch apart
     - 0.45 um from the wires
   * - Metal3 to Metal5
     - 1 um squares on a 1.45 um pitch
     - 0.45 um from the wires

The kit's filler still adds Metal1, the top metals and whatever room is left. The merge of the routed layout takes
about 10 minutes, 3 of them in the own fill.

Results
-------

The whole sign-off of the layout of 551e2cc (drc, the kit's main and density rules, without the extra rules) found
no marker. Its density report::

    Activ      Density % = 38.22%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 17.97%  [Min = 15.00%]
    Metal1     Density % = 40.37%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 46.95%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 47.74%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 51.14%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 50.55%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 42.64%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 35.20%  [Min = 25.00%,  Max = 70.00%]

The lowest 800 um windows of a trial merge of the 6130ff0 layout with the same fill, measured by a one-off KLayout
script on the deck's window grid that the project does not keep (it repeats a part of sign-off's drc), were Metal2 26.97% and Metal3 26.83%, both at (1200, 800) um in the crowded middle of the core,
against the kit's 25%. The kit's main deck run on that trial GDS broke no fill rule; it flagged only Pad.fR at the
bond pads, which sign-off notes as the kit's own, and metal1_pin_Offgrid, which sign-off's drc does not report.

A wider clearance was tried on the layout of 551e2cc: with the metal fill 1.0 um from the wires, the same one-off
measurement found nine 800 um windows on Metal2 (lowest 20.29%) and nine on Metal3 (lowest 22.19%) under 25%, so the
0.45 um clearance stays. Neither the trial merge nor the measurement can be rebuilt from the project.

Effect on parasitics and setup
------------------------------

The fill lives in the GDS alone: neither the flow's extraction nor sign-off's reads it, so every timing figure of the
project leaves it out. Its effect was estimated, not extracted. ``make margins`` (``scripts/capacitance_margin.tcl``) ran the timer on
sign-off's slow SPEF of the 551e2cc layout as it stands and with every capacitance scaled by a further 10%:

.. list-table::
   :header-rows: 1

   * - Slow corner, functional mode
     - Worst setup slack
     - Worst hold slack
   * - sign-off's parasitics
     - +0.280 ns
     - +0.364 ns
   * - every capacitance 10% higher
     - +0.004 ns
     - +0.367 ns

(The same session without the change gives +0.280 ns where sign-off reports +0.216 ns, as it does not load the
sign-off command's own settings.) Floating squares 0.45 um from a wire, on its own layer and on the layers above and
below, add capacitance to the wires that pass open areas; wires in crowded channels, which already have neighbours on
every track, see little of it. If the fill adds about 10% to the capacitance of the critical paths, it takes the whole
setup margin at the slow corner. This stays open as a known weakness until an extraction that reads the fill is
available.

Not checked
-----------

The kit's extra DRC rules were not run (``decks.extra_rules = false``, as at a release of a block this size).
No extraction with the fill was run.
