Repair on extracted parasitics
==============================

Until release 1.1 the main flow repaired timing on estimated wires only, and the worst path of release 1.0 (an
``a221oi_1`` driving about 60 fF of routed wire at a slew of 1.22 ns) first showed up in sign-off's extraction.
Release 1.1's ECO repaired on extracted parasitics and took the worst setup slack with a tenth more wire capacitance
from +0.004 ns (release 1.0) to +0.139 ns. Release 2.0 makes that repair a stage of the main flow,
``flow/repair.tcl``, between detailed routing (``11_route.odb``) and the final stage (``11_repaired.odb``).

The stage
---------

- It extracts the routed wires with the kit's rules and scales them to the slow and fast corners, as sign-off does,
  with every wire capacitance of the slow corner a tenth higher. The metal fill keeps 0.45 um from the wires and is
  not extracted, and the tenth is the margin that its coupling is given (run record "GDS fill and density").
- It repairs slew and load with a fifth of each limit kept in hand, then setup to 0.15 ns of slack at the slow
  corner (R28), then hold to 0.03 ns, legalizes only the changed cells, and routes again only the changed nets.
- It extracts again and repeats while the worst slow setup slack stays short of the margin and still improves, for at
  most three passes, and prints the three worst setup paths of the slow corner, with each stage's slew and load,
  before and after.
- Its scenes, repair settings and routing steps are those of ``flow/common.tcl``, which the routing, final and ECO
  stages share.

Before and after
----------------

Release run of commit c27d828 (8 threads), the slow corner with a tenth more wire capacitance, functional mode.

Before the repair the worst path was of the kind that the stage is meant to catch: weak gates of the pairing unit's
event assembly driving long routed wires.

.. code-block:: text

    Fanout      Cap     Slew    Delay     Time   Description
         3    0.128    0.805    0.715    5.288 ^ _037779_/Y (sg13g2_inv_1)
         1    0.088    1.588    1.381    7.875 v _056179_/Y (sg13g2_nand4_1)
         1    0.025    0.924    1.137    9.012 ^ _056195_/Y (sg13g2_nor4_1)
         1    0.134    0.752    0.958    9.970 v _056196_/Y (sg13g2_nand2_2)
                       0.755    0.039   10.010 v u_core.u_pairing.event_bits[39]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                        -0.582   slack (VIOLATED)

Three endpoints were short (-0.582, -0.512 and -0.011 ns), all in ``u_core.u_pairing.event_bits``; the fourth path
had +0.856 ns. One pass added 219 cells (173 of them hold buffers at SRAM address pins, which met hold by under 0.03
ns) and resized 64, routed 545 nets again, and took the worst slack to +0.161 ns, within the 0.02 ns that ends the
loop. The worst path after the repair lies in the prompt reader's fetch pointer, with no stage slower than 0.371 ns:

.. code-block:: text

         1    0.018    0.371    0.422    6.473 v _033347_/Y (sg13g2_nand4_1)
         3    0.065    0.242    0.650    7.123 v _033362_/X (sg13g2_or4_2)
                       0.115    0.000    9.383 v u_core.u_pairing.u_delayed.g_reader[1].u_reader.slot[30]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                         0.161   slack (MET)

The final stage then timed the repaired layout on its own extraction, without the tenth: setup +0.364 ns and hold
+0.362 ns (func, slow), setup +0.669 ns (shift, slow), hold +0.091 ns (shift, fast).

Sign-off's own figures on this layout, and ``make margins``, are in run record "Release 2.0".

Weaknesses
----------

- After each pass the stage reads the new extraction under new scene names, and the timer keeps the earlier scenes
  too, with a warning. The pass's slack is read on the new scenes by name, and sign-off extracts and times the layout
  on its own, so the old scenes change no verdict, but they make the stage slower.
- The timer reported 47 nets without parasitics after the pass. A query of the repaired database with the slow
  extraction, run after the release run, listed 1,509 drivers without parasitics: 47 pad pins of the I/O cells,
  whose nets join a port to its bond pad, 34 ports, 224 unused SRAM data outputs and 1,204 open outputs of spare
  cells. None of them drives a logic wire.
