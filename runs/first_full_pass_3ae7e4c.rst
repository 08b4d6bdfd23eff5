First clean sign-off run
========================

``make signoff`` ran from a fresh clone of commit 3ae7e4c, with 8 threads, from synthesis through the GDS and into
the whole sign-off. The flow took about 7 minutes to the GDS. The run was stopped after 24 minutes of sign-off,
with DRC and LVS still running, because it had already shown a fault in the layout; its checks up to then are
below.

The layout's own final check gave a setup WNS of -0.040 ns on extracted parasitics at the slow corner, hold +0.323
ns, and no router marker.

::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        36 of 39 items passed
          fail hold/shift/slow_1p08V_125C: -3.073 ns, rx1_data[2] to u_core.g_lane[1].u_rx.capture_data[2]; 10 of 41665 endpoints miss
    FAIL  structure    4 of 6 items passed
          fail undriven: 13 undriven nets and pins: clone_1_u_core_u_clocks_u_rx0_mux_u_cell.A1, ...
    FAIL  crossings    9 of 12 items passed
    FAIL  constrained  17 of 19 items passed
          fail clock/shift: 966 register clock pins have no clock
    FAIL  equiv        5 of 6 items passed
          fail clocks: 964 of 14625 registers' clocks and edges differ from the synthesised netlist
    PASS  power        8 of 8 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      5 of 5 items passed

Functional timing met setup and hold at the slow, typical and fast corners, and shift setup met too.

Cause of the structure, constrained and equivalence failures: the clock tree builder had copied the test clock
muxes of lanes 0, 2 and 3 (thirteen copies) for their fanout, at a moment when the flow had taken the muxes'
core_clk inputs off the net to hang them on the tree later. The copies kept their functional input and had no
test input, so 964 registers had no clock in shift mode and a clock that differs from the RTL. Fix: the tree is
built with ``-no_gate_clones``, and the final stage now fails on any unconnected standard-cell input.

The crossings check listed 22 crossings with no entry: the LANE_RESET register bits into the rx reset
synchronizers, and the SPI framing registers that ``rst_n`` and the transfer flag reset without a clock. They are
now listed with their reasons, and the scan lockup latches under ``[[allow]]``.

The shift hold misses are the five lane capture registers of two lanes: in shift mode they take core_clk through
their lane's test mux, balanced with the core registers about 3 ns after the pad, while the inputs' minimum delay
of 0 counts from the pad. Their data nets are held as they are, so that each lane's five pad-to-register delays
stay alike. This stays open: see the pending list.

Not reached: drc, lvs, and the run's figures. The layout's tool also stopped with a panic (LPN-0009) in its repair
on extracted parasitics in the two runs before this one, so that step is left out of the flow.
