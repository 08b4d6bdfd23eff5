Registers clocked on every cycle
================================

This record lists the register groups that release 2.2 clocks on every core or rx cycle, before release 3.0 changes
any RTL, and sets the power and utilization that release 3.0 aims at.

Sources
-------

- Power, clocking and enable kind of each register: the sign-off power instances table and the workload activity of
  the release run of commit bcaa225 (release 2.2, typical corner), with that run's netlist. A register counts as
  clocked on every cycle when its clock pin toggles at its clock's full rate, and as an enable register when
  synthesis named it ``$_DFFE``.
- Load rate: the ``workload`` bench run of the RTL in Verilator (16,736 core cycles), dumped by
  ``scripts/register_dump.sv``. A group's rate is the share of core cycles in which its value changed, so it is a
  lower bound of the rate at which its load condition is true.
- ``scripts/register_activity.py`` joins the three and writes one row a group. It was run on the files above; the
  figures below are its output, summed by group.

The run gives 14,625 registers outside the spare cells. 10,602 sit behind the RTL's 315 clock gates and take
3.37 mW together (0.32 uW each). 3,771 are clocked on every core cycle and 252 on every rx cycle, and take 20.43 mW
(5.0 uW each on core_clk). Of these, 2,107 are enable registers (10.49 mW).

Groups
------

Load rate is per core cycle. Power is the registers' own, without their share of the clock tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group (registers an instance x instances)
     - Load condition
     - Load rate
     - Power (uW)
     - Release 3.0
   * - lane ingress
     - ``last_time``, ``watermark_time`` (48 x 4)
     - a taken word that is not an old word
     - 0.024
     - 959
     - gate on the load condition
   * - pending store
     - ``head`` (36 x 8)
     - a pop, or an empty head
     - 0.026
     - 1,399
     - gate on the load condition; the pop comes from the merge, so its gate's enable timing is read after layout
   * - selector
     - ``weighed_*`` (89 x 2)
     - a kept cluster
     - 0.023
     - 899
     - gate on the load condition
   * - selector
     - ``single`` (38 x 2)
     - a weighed cluster
     - 0.025
     - 370
     - gate on the load condition
   * - pairing readers
     - ``slot`` (16 x 16)
     - a pop that shifts the slot, or a grant that fills it
     - 0.030
     - 1,267
     - gate each slot on its load condition
   * - release unit
     - ``release_register`` (24 x 1)
     - restart, the epoch, the first R and each later R
     - 0.032
     - 120
     - gate on the load condition
   * - occupancy
     - ``store_peak`` (9 x 1)
     - clear, or a higher level
     - 0.001
     - 49
     - gate on the load condition
   * - cluster engine
     - slot data: candidates, energy sum, first and end time (113 x 4)
     - the end of the one-cycle loop
     - 0.020
     - 2,190
     - keep the hold muxes; gate on an earlier superset from registers
   * - cluster engine
     - cluster register: candidates, energy, time (97 x 2)
     - a closing slot, the end of the loop
     - 0.029
     - 956
     - keep the hold muxes; gate on an earlier superset from registers
   * - lane ingress
     - word, pass, hit and store stages (222 x 4)
     - none, loaded every cycle
     - 0.046
     - 4,529
     - stay: each stage follows the FIFO head, which the rx side writes at any time, so no enable short of a
       compare of the data covers every change
   * - pending store
     - SRAM, buffer and queue pointers and counts (39 x 8)
     - a write, read, take or pop
     - 0.002 to 0.023
     - 1,610
     - stay: pointers and counters
   * - cluster engine
     - probe counters (32 x 2), progress time (17 x 2)
     - a cycle, a bound
     - 0.012 to 0.10
     - 520
     - stay: counters and progress
   * - lane ingress
     - ``recent_timer`` (8 x 4)
     - a take, or a count down
     - 0.42
     - 185
     - stay: a counter, busy 42% of cycles
   * - several
     - 26 groups of 1 to 8 enable registers (68)
     - their own
     - 0 to 0.075
     - 363
     - stay: a gate costs more than it saves
   * - several
     - valid bits, progress and waiting stages, the merge's taken hit, pairing queue and reader pointers, pair
       candidates, lag floor, levels (624)
     - none, loaded every cycle
     - 0 to 0.08
     - 3,155
     - stay: valid bits, progress stages, pointers, and stages whose next state is computed every cycle
   * - lane receivers
     - beats, counters, capture (252, on rx)
     - every rx cycle
     - 0.0002 to 0.75
     - 1,471
     - stay: rx capture registers keep their own ungated branch, and the beat shift register moves on 3 of 4 cycles
   * - lane FIFOs, resets, SPI, stop
     - read pointers, Gray codes, synchronizer stages (80)
     - every cycle
     - 0 to 0.024
     - 388
     - stay: synchronizers and pointers

The exact gates take 1,023 registers (5.06 mW), and the superset gates on the loop 646 (3.15 mW).

Aims
----

A register behind a gate takes about 0.32 uW with its clock stopped, as the gated registers of release 2.2 show,
and about 4.7 uW more for each cycle share that it is clocked. With the load rates above, the exact groups would
take about 0.43 mW, and the loop's groups about 0.35 mW if their superset is true on one cycle in twenty. The
registers would save about 7.4 mW. About 210 leaf buffers of the core_clk tree move behind the new gates, and about
40 gates join the tree, which is estimated at a further 2.6 mW saved. These are estimates on the typical corner.

- Power at the workload, typical corner: at most 43.0 mW, against 50.48 mW in release 2.2. It stands as a goal on
  ``power_mw`` in ``signoff/cuttyhunk.toml``.
- Core utilization, routed with spares: at most 53.0%, against 53.3% in release 2.2. The exact groups lose 1,023
  hold muxes (18.1 um2 each, 0.46 point), less about 40 gates with their buffers at 38 um2 (0.04 point). The loop's
  646 registers keep their muxes. At the 52% of the specification plus its 0.5 point window the row would close
  only below 52.5%, which this cause alone can't reach, so the pending row most likely stays at its new figure.

The 2.2 RTL taken through the present flow, without gating, routed at 53.6% (a build of commit df03a5c), 0.3 point
above release 2.2's own layout; the extra cells are buffers of the reset trees and of setup repair at global route,
whose count differs between placements.

Not run
-------

The load rates come from one bench run of the RTL, not from the gate-level activity that sign-off computes, and a
group's rate is the share of cycles in which it changed, not of cycles in which it loaded.
