Margin gate against sign-off
============================

The margin gate times the slow corner of functional mode on sign-off's layout and parasitics, once at the
extracted wire capacitance and once with every wire capacitance a tenth higher. On the release 3.0 layout (sign-off
folder of the release run of d0fbd49, final DEF sha256 ``7df296c6...``) its nominal run read +0.332 ns, where
sign-off's ``slack`` check read +0.415 ns. Both runs were repeated on that folder and compared endpoint by endpoint.

Cause
-----

Sign-off reads the platform's slow views, its own SPEF, the committed SDC, and then propagates every clock, sets
on-chip variation and turns on the recovery, removal and clock gating checks. The margin gate read the same views,
SPEF and SDC, but left the clocks ideal, because the SDC sets no propagated clock and the gate did not add one. The
other settings are the timer's defaults, so they made no difference. An OpenROAD session that differed from the old
gate only by ``set_propagated_clock [all_clocks]`` gave each of sign-off's 30,108 late-side endpoints (setup,
recovery, clock gating and outputs) the slack that sign-off's own table holds, within 0.05 ps, and +0.4149 ns worst,
against +0.3316 ns without it.

With ideal clocks, each path loses its skew and its reconvergence credit, and the port paths and clock gates lose
the latency of the tree. On the old gate's worst path, from ``fetch_ptr[4]`` of delayed reader 1 into its slot
registers, the capture clock arrives 6 ps after the launch clock and the common tree earns 0.216 ns of credit, so
sign-off reads +0.530 ns where the ideal run read +0.332 ns. On sign-off's worst path, inside the release
register, skew and credit cancel. The real clock slew at the launch register makes the data path 43 ps slower
than with an ideal clock, less 14 ps of setup time, so the ideal run read +0.445 ns against +0.415 ns. The clock pin
of the prompt search's candidate gate lies 1.17 ns earlier in the tree than those of its launch registers, less
0.18 ns of credit, so the ideal run read its gating check 1.03 ns kinder. The lane inputs are captured 1.3 ns after
their clock's pin, and the output link is timed against ``tx_clk``, which leaves its pin 6.7 ns after the
``core_clk`` edge. The ideal run read these paths 1.3 to 2.5 ns harsher, and ``spi_miso``, whose register is
clocked 2.1 ns late, 2.15 ns kinder. The ideal run is therefore kinder on some paths and harsher on others. At release 2.2 its worst
figure was the kinder of the two, and at release 3.0 it is the harsher one.

Fix
---

``scripts/capacitance_margin.tcl`` now propagates every clock after the SDC and sets the analysis type and the
check switches as sign-off does. It reads the SPEF after the SDC, as sign-off's second read does. It runs in the
layout tool through ``$(CHECK_LAYOUT)``, which can't read the database that sign-off writes, so it reads the DEF
that sign-off wrote beside it with the platform's LEF. It prints that DEF's sha256 and fails when it differs from
the sha256 that sign-off's report records for the configured DEF (``build/flow/final.def``). It prints both
figures and the ten worst setup paths of each path group. Where its nominal figure reads kinder than sign-off's
``setup_slack_func_slow_1p08V_125C_ns``, it writes the difference down, and the figure at the higher capacitance,
less that difference, must be above 0 ns.
``scripts/electrical_margins.tcl`` propagates the clocks too. Otherwise the clock tree's nets would be left out of
its load listing and limit checks, as the ideal clocks left them out before.

.. list-table:: ``make margins`` on the release 3.0 sign-off folder, slow corner, functional mode (ns)
   :header-rows: 1

   * - Figure
     - Sign-off
     - Margin gate before
     - Margin gate after
   * - worst setup, wire capacitance times 1.0
     - +0.415
     - +0.332
     - +0.414
   * - worst setup, wire capacitance times 1.1
     - not run
     - +0.122
     - +0.181 (``g_store[5].u_store.head[26]``)
   * - worst hold, times 1.0
     - +0.326
     - +0.360
     - +0.327

The gate's timer is the layout tool's, and it differs slightly from the timer that sign-off runs. In a session of
the layout tool with the gate's settings, over all late-side endpoints, the median difference is 0.7 ps, and 465 endpoints differ by more than 3 ps, from 5.7 ps kinder (the
``tx_data[1]`` register, at about +3 ns) to 58 ps harsher. The largest difference is the recovery check of the
``tx_clk`` forwarding register, which is launched on the rising edge of ``core_clk`` and captured on its falling
edge, and for which the layout tool credits 0.090 ns of reconvergence pessimism against sign-off's 0.148 ns. The
nominal figure stays 1.2 ps below sign-off's, so nothing is subtracted.

The worst setup endpoints of either run, with the slacks of sign-off, of the old gate and of the new gate at the
nominal capacitance. Names are below ``u_core``, without the cell suffix.

.. list-table:: Worst setup endpoints, slow corner, functional mode (ns)
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Before
     - After
   * - ``u_release.release_register[2]/D``
     - +0.415
     - +0.445
     - +0.414
   * - ``u_release.release_register[0]/D``
     - +0.421
     - +0.451
     - +0.419
   * - ``u_release.release_register[5]/D``
     - +0.422
     - +0.452
     - +0.421
   * - ``u_release.release_register[3]/D``
     - +0.425
     - +0.455
     - +0.424
   * - ``u_release.release_register[4]/D``
     - +0.448
     - +0.478
     - +0.447
   * - ``u_pairing.u_delayed.g_reader[0].u_reader.g_slot[3].value[5]/D``
     - +0.454
     - +0.599
     - +0.453
   * - ``u_release.release_register[1]/D``
     - +0.457
     - +0.487
     - +0.456
   * - ``u_pairing.u_delayed.g_reader[0].u_reader.g_slot[0].value[5]/D``
     - +0.473
     - +0.558
     - +0.472
   * - ``u_pairing.u_delayed.g_reader[1].u_reader.g_slot[0].value[15]/D``
     - +0.488
     - +0.334
     - +0.487
   * - ``u_pairing.u_prompt.u_candidate_gate.u_cell/GATE`` (clock gating)
     - +0.506
     - +1.531
     - +0.505
   * - ``u_pairing.u_delayed.g_reader[1].u_reader.g_slot[2].value[15]/D``
     - +0.530
     - +0.332
     - +0.529
   * - ``u_pairing.u_delayed.g_reader[1].u_reader.g_slot[1].value[15]/D``
     - +0.519
     - +0.338
     - +0.518
   * - ``u_pairing.u_delayed.g_reader[1].u_reader.g_slot[3].value[15]/D``
     - +0.528
     - +0.346
     - +0.527
   * - ``u_pairing.u_delayed.g_reader[1].u_reader.g_slot[0].value[14]/D``
     - +0.559
     - +0.394
     - +0.558
   * - ``u_pairing.u_delayed.g_reader[1].u_reader.g_slot[1].value[14]/D``
     - +0.592
     - +0.401
     - +0.591
   * - ``u_pairing.u_delayed.g_reader[1].u_reader.g_slot[2].value[14]/D``
     - +0.619
     - +0.403
     - +0.619
   * - ``u_pairing.u_delayed.g_reader[1].u_reader.g_slot[3].value[14]/D``
     - +0.597
     - +0.403
     - +0.597
   * - ``u_framer.u_tx_clock.forward_q/RESET_B`` (recovery)
     - +0.590
     - +1.207
     - +0.533
   * - ``g_lane[0].u_rx.capture_frame/D`` (from ``rx0_frame``)
     - +2.338
     - +0.989
     - +2.319
   * - ``tx_valid`` (output)
     - +3.017
     - +0.559
     - +2.961
   * - ``spi_miso`` (output)
     - +6.376
     - +8.528
     - +6.376

The new gate was seen to fail on five bad inputs. With ``MARGIN_CAP_FACTOR=3.0`` it printed ``FAIL: setup slack
-7.484 ns with the wire capacitance times 3.0, not above 0 ns`` and make stopped. With the slow SPEF missing from a
copy of the sign-off folder, the script stopped at the SPEF that it could not open and exited with 1. Given a
comparison file with 0.5 ns of kinder base, it judged +0.181 ns less 0.500 ns and failed, and it failed on an
unreadable and on a missing comparison file.

On the first layout of release 3.1 (final DEF sha256 ``8299a56b...``, sign-off's slack, clock and electrical checks
run alone on it), the gate read +0.366 ns against sign-off's +0.367 ns, 0.3 ps harsher, and +0.159 ns with a tenth
more wire capacitance.

Not checked
-----------

- Release 2.2 was not timed again, since its sign-off folder was not at hand. That its ideal-clock figure was the
  kinder one there, by 0.143 ns, is inferred from the mechanism above and was not shown path by path.
- The endpoint-by-endpoint comparison covers setup at the slow corner in functional mode. For hold, only the worst
  figures were compared, and the gate times neither the typical and fast corners nor shift mode.
- The gate reads the platform's SRAM Liberty, and sign-off reads a copy of it that differs only in how one
  ``max_capacitance`` value is written. The two were compared as text, not timed apart.
- The cause of the layout tool's smaller reconvergence credit on paths from one clock edge to the other was not
  traced, and it is harsher than sign-off's, never kinder.
- The electrical listing with propagated clocks was compared with the old one at the slow corner only. Its ten
  slowest nets are the same, and five clock-tree nets now stand among the ten with the most load.
