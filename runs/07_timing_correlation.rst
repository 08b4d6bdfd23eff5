Final timing against sign-off
=============================

The finish stage of the clean run of 6130ff0 timed functional setup at the slow corner at -0.077 ns, where sign-off
found +0.129 ns on the same layout. Its worst path came from spi_cs_n through the pad into the SPI select
synchronizer, at -0.08 ns against +2.98 ns at sign-off. The finish stage was run again with the layout tool on a copy of that
run's routed database (``11_route.odb``), with the finish script of this change and with the old one, and its
DEF and netlists came out byte for byte as in the clean run. The sign-off figures below are those of the clean run's
own reports.

Causes
------

Each input and output pad connects to its bond pad and port by abutment, so its net has no routed wire. The layout tool's
extraction still built 1.62 pF of wire on each of these 47 nets from the pad pin's stack of six metals, which lies
inside the pad cell's obstruction metal. Sign-off extracts routed wire alone, and its SPEF has no entry for these
nets, so they carry only the pad's pin load from Liberty. The flow's SPEF for rx3_data[0]::

    *D_NET *30459 1.61992
    *CAP
    1 rx3_data[0] 0.0217468
    2 *30459:1 0.079146
    3 *93038:pad 6.19411e-05
    4 *92795:pad 1.51897

The input ports are driven by sg13g2_buf_4 in the SDC, which slowed every input pad by about 3 ns, and the output
loads grew from 10 to 11.6 pF.

Two further differences came to light. The platform's RC script, sourced by every stage, leaves its estimate values
in the database's cut layers (Via1 at 2 ohm, and at 0.002 once the finish stage sourced it again), and extraction takes
via resistance from there. The routed nets' total resistance was 23% of sign-off's, which uses the technology LEF's
20 ohm per cut. And the old finish stage timed only functional mode, with one SPEF at the rules' nominal capacitance,
while sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the fast corner (the ``*C_UNIT`` lines of
its SPEF files).

The layout tool's current extraction engine also gives 3.6% more capacitance than sign-off's extraction over the routed nets,
and 6% on the median net. Its engine of commit e6c046fa, chosen in ``tools/extraction.tcl``, came within 1%:

.. list-table::
   :header-rows: 1

   * - Extraction of the routed nets (62,889), nominal
     - Capacitance (pF)
     - Resistance (Mohm)
   * - Flow, 6130ff0
     - 631.0
     - 2.93
   * - Flow, this change, current engine
     - 631.0
     - 12.75
   * - Flow, this change, engine of e6c046fa
     - 613.9
     - 12.78
   * - Sign-off
     - 608.9
     - 12.80

Fix
---

Extraction now stands in ``flow/extraction.tcl``, which the final stage and the hand-off views share. The final stage now writes the parasitics of the routed nets alone, sets the cut layers to the technology LEF's
resistance before extraction, and writes a slow and a fast copy of the SPEF with the capacitance unit scaled as in
sign-off. It times both modes at both corners, with each mode's clocks propagated under that mode, and reports the
worst slacks of each scene in ``final_figures.txt``. Where the make include names a script in ``FLOW_EXTRACTION``, the
stage sources it before extraction to choose the engine.

The bond-pad nets after the change, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Net
     - Before, wire and total (pF)
     - After, wire and total (pF)
     - Sign-off, total (pF)
   * - rx3_data[0]
     - 1.620, 1.815 to 1.864
     - 0, 0.195 to 0.244
     - 0.195 to 0.244
   * - tx_data[0]
     - 1.620, 11.620
     - 0, 10.000
     - 10.000

Results
-------

Worst slack in ns on the 6130ff0 layout. The old finish stage timed only functional mode at the slow corner, and its
other three figures, in parentheses, come from a session that timed its SPEF in all four scenes with propagated
clocks.

.. list-table::
   :header-rows: 1

   * - Scene
     - Flow, 6130ff0
     - Flow, current engine
     - Flow, engine of e6c046fa
     - Sign-off
   * - func, slow, setup
     - -0.077
     - -0.132
     - 0.098
     - 0.129
   * - func, slow, hold
     - 0.356
     - 0.336
     - 0.358
     - 0.361
   * - func, fast, setup
     - (2.108)
     - 2.559
     - 2.569
     - 2.587
   * - func, fast, hold
     - (0.130)
     - 0.120
     - 0.123
     - 0.125
   * - shift, slow, setup
     - (-2.407)
     - 0.844
     - 0.859
     - 0.857
   * - shift, slow, hold
     - (-2.988)
     - -2.984
     - -2.937
     - -2.942
   * - shift, fast, setup
     - (4.052)
     - 5.414
     - 5.420
     - 5.418
   * - shift, fast, hold
     - (-1.320)
     - -1.283
     - -1.267
     - -1.269

With the engine of e6c046fa every figure lies within 31 ps of sign-off. The layout tool's timer on sign-off's own SPEF files
gave 0.127, 0.361, 2.566, 0.126, 0.858, -2.938, 5.418 and -1.268 ns in the same order, so the functional setup
gap at the fast corner is the timer's own and that at the slow corner is extraction's. With the current engine the
functional setup at the slow corner stays 0.26 ns below sign-off's, on a path whose a22oi_1 stages drive 0.09 to
0.13 pF with slews of 1.1 to 1.7 ns. The SPI select synchronizer path now has 2.97 ns, against 2.98 ns at sign-off.

Not checked
-----------

- The bond pad's own metal, Metal2 to TopMetal2 over 70 by 70 um, adds about 0.1 pF to each pad net by the technology
  LEF's Metal2 area and edge capacitance. This is an estimate, and neither the flow nor sign-off counts it.
- OpenROAD 26Q2 does not take the stage's ``write_spef -nets`` with this list. It failed with signal 11 on 5,000
  names, and did not find names with escaped brackets. The layout tool wrote the list as given.
- The stage was seen to fail once with a standard-cell input disconnected (``FAIL: 1 unconnected cell inputs:
  _040524_/A``), and the check of the SPEF's capacitance unit failed on a unit of 1 FF.

On the layout of commit 02b0edb
-------------------------------

The flow of commit 02b0edb (with the lane test-mode delay branch, and the routing stage now propagating each mode's
clocks under that mode) was timed by its final stage and by ``signoff run --only slack,electrical`` on the same
layout. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - Flow, setup
     - Sign-off, setup
     - Flow, hold
     - Sign-off, hold
   * - func, slow
     - 0.147
     - 0.216
     - 0.375
     - 0.377
   * - func, fast
     - 2.224
     - 2.629
     - 0.114
     - 0.113
   * - shift, slow
     - 0.394
     - 0.455
     - 0.169
     - 0.173
   * - shift, fast
     - 5.237
     - 5.706
     - 0.076
     - 0.075

Hold agrees within 4 ps in every scene, and the flow's setup is 61 to 69 ps pessimistic at the slow corner. At the fast
corner the flow's functional setup reads 0.4 ns below sign-off's on paths with more than 2 ns of slack. Its cause
was not traced, since no repair acts on paths with that margin.

