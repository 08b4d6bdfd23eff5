Equivalence of the placed netlist
=================================

The placed netlist holds the scan flops, two chains with lockup latches, repair buffers and the pad ring's fillers,
corners and bond pads. The check proves it against the RTL in functional mode, with ``scan_en`` and ``test_mode``
held low.

The first jobs held only ``scan_en`` and took the scan outputs off both designs. They found differences at once,
first at the ``spi_miso`` pad's input, because the constant stopped at the ``scan_en`` pad: the checker keeps a pad as
a box and compares it at its pins, so every scan flop's select stayed free. Holding ``test_mode`` too changed
nothing for the same reason. The script now replaces each signal pad by the wire that its Liberty function gives
(``p2c`` = ``pad``, ``pad`` = ``c2p``), in the reference, the netlist and the synthesis stages alike. With
``test_mode`` held low, ``scan_out`` is low in both designs, so the scan ports need not be removed, and the stages
still match the netlist and guide the proof.

Three later jobs ended with no answer (exit 2), one of them at the end of its 15 min budget, with 282 to 406
registers without partner. Each compared a netlist with a reference written after the RTL had changed under it: the
registers without partner were ``u_release.pair_candidate``, which the older netlist lacked. make rebuilds the
netlist whenever the RTL changes, so in CI both come from one checkout.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Time
   * - scan_en held, scan outputs removed, pads as boxes
     - not equivalent, first at the spi_miso pad
     - 47 s
   * - scan_en and test_mode held, pads as boxes
     - not equivalent, first at the scan_out[0] pad
     - 1 min 36 s
   * - both held, pads as wires, stages not usable
     - equivalent
     - 5 min
   * - both held, pads as wires, netlist older than the RTL
     - no answer
     - 2 to 15 min
   * - both held, pads as wires, stages as hints, one checkout
     - equivalent
     - 17 s

The pass covers functional mode only. The test-mode paths (clock and reset muxes, the chains and lockup latches) are
not proved here, and the pads themselves are taken from their Liberty functions rather than compared as cells.
