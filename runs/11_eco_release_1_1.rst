ECO of release 1.1
==================

Release 1.1 carries one functional fix into the released layout of release 1.0: a word older than L on a lane that
has left the joined state but is still recent is now dropped as late (run record "Old words on a stale lane"). The
fix is ``eco/lane_time.patch``, applied by ``make eco`` to a copy of the RTL, while ``rtl/`` and the flow stay as
released so that make rebuilds the 1.0 database. The ECO works on that database in ``build/eco/``.

The 1.0 layout has no spare cells, so this is an ECO in the base layers: new cells are placed in the rows, and some
released cells are resized or removed.

Steps
-----

Start. The unchanged flow rebuilt the 1.0 database, and its final DEF had the sha256 of the released layout
(``62d760d2...``, in ``eco/release_1_0.sha256``). The check fails on another sum, as it did when given a wrong one.

Patch. Synthesis of the patched RTL gave 46,999 cells. ``flow/eco_patch.py`` compared every register, macro and pad
input and every output port by its function over 2,048 random patterns at the leaves, against both the 1.0
synthesis and the 1.0 database. Exactly 200 inputs changed, the same against both: the D inputs of ``last_time``
(24 bits), ``watermark_time`` (24 bits), ``joined_state`` and ``hit_late`` in each of the four lane ingresses. The
new cones were mapped onto the database from the leaves up: 8 gates matched a database gate by structure, 261 nets
matched a database net that the solver (z3) proved equal, and 567 gates were added::

    eco_patch: 47132 endpoints compared over 2048 random patterns, 4 left out as rewired by scan
    eco_patch: 200 changed against the database, 200 against the old synthesis
    eco_patch: 567 gates added, 8 gates matched in the database by structure, 261 nets by proof, 200 pins reconnected
    eco_patch: the solver proved 261 candidate matches and refused 1

Edit. The 200 register inputs moved to their new cones, and the sweep removed 637 released gates that then drove
nothing.

Placement. Each added cell started at the centre of the cells it connects to, with the cells that it drives
weighted four times, and was legalized with every released cell locked (median move 5.5 um, largest 97.5 um).

Routing. The 1,200 changed nets were routed globally beside the released routes. Repair on those routes, with every
released cell and net held, took the worst setup slack from -3.22 ns (the patch's long unbuffered nets) to +0.20 ns.
The router then needed three calls (434, 326 and 0 violations left), since many new wires crossed the SRAM rows.

Repair on extracted parasitics. Extraction showed -0.57 ns at the slow corner, on lane ingress paths and on store
paths beside them. The 146 released cells on setup paths within 0.1 ns were freed for sizing and their output nets
for buffering, and repair added 314 buffers and resized 33 cells. The changed nets were routed again with no
violation left.

Final stage, GDS and checks. The release's own final stage and GDS merge finished the layout. The ECO's timing
(``make eco-timing``, own extraction) and the equivalence check of the routed netlist with the patched RTL
(by the equivalence checker) both passed::

    func_slow      setup   0.200  hold   0.375
    func_typical   setup   1.503  hold   0.221
    func_fast      setup   2.216  hold   0.113
    shift_slow     setup   0.386  hold   0.172
    shift_typical  setup   3.588  hold   0.120
    shift_fast     setup   5.234  hold   0.076

Sign-off's ``frozen`` check compares the ECO layout with the 1.0 database and keeps ports, pins, pin order, outline,
clock tree and placement. Its table (``signoff/cuttyhunk_eco_frozen.toml``, written by ``flow/eco_frozen.py``) lists
the 637 removed gates and the 6 resized cells that legalization moved, and it passed with these figures:

.. list-table::
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 1,034
     - 637
     - 22
     - 6
     - 2,790

A metal-only fix would have needed a spare cell for each of the 567 added gates, of 22 cell types (192
``sg13g2_o21ai_1``, 149 ``sg13g2_nand2_1``, 49 ``sg13g2_a22oi_1``, 39 ``sg13g2_inv_1``, 26 ``sg13g2_a21o_1`` and 112
of 17 other types), and for the buffers that repair added, and it could not have resized a cell.

Before and after
----------------

Release 1.0 figures come from its release run (commit 20e0cd8), and release 1.1 figures from the recording
sign-off of the ECO layout (commit 741316b, ``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS with 30 checks
passed and 4 not applicable) and the own scripts of the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func, slow (ns)
     - +0.216 (lane 0 ``hit_module`` to ``store_valid``)
     - +0.315 (SRAM read data of store 6)
   * - recovery slack, func, slow (ns)
     - +0.281
     - +0.263 (the core reset to the ``tx_clk`` forwarding register)
   * - setup slack, func, typical and fast (ns)
     - +2.508 and +2.629
     - +2.507 and +2.629
   * - setup slack, shift, slow (ns)
     - +0.455
     - +0.411
   * - hold slack, func, slow, typical and fast (ns)
     - +0.377, +0.221 and +0.113
     - +0.377, +0.219 and +0.112
   * - hold slack, shift, slow, typical and fast (ns)
     - +0.173, +0.121 and +0.075
     - +0.176, +0.123 and +0.075
   * - lane windows at slow and fast (ns)
     - 1.46 to 1.52 and 0.80 to 0.83
     - the same to the picosecond
   * - core_clk insertion and skew, slow (ns)
     - 2.39 and 0.36
     - 2.398 and 0.359
   * - rx capture skew (ps)
     - at most 1
     - at most 1
   * - power at the workload, typical (mW)
     - 49.86
     - 49.93
   * - static IR drop, VDD and VSS (%)
     - 0.220 and 0.207
     - 0.214 and 0.207
   * - placed cells, utilization
     - 63,663, 53.8%
     - 64,060, 53.9%
   * - wire length (m)
     - 4.291
     - 4.397

The figures of runs/signoff.csv moved for these reasons. Setup slack rose, since repair on extracted parasitics
sized and buffered every released cell on a path within 0.1 ns of failing, which took in the path of 1.0's worst
slack. Wire length rose by 2.5% with the 2,790 rerouted nets, cell area by 0.2%, and power by 0.1%. Synthesis of the
patched RTL has 20 cells fewer (46,999).

Attempts that failed
--------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Change that followed
   * - Nets matched by random patterns alone (572 gates added)
     - Sign-off's ``equiv`` found lane 1's ``watermark_time[23]`` different from the synthesis, and the equivalence
       checker could not decide it: one match was false in patterns that 2,048 random ones never drew
     - every functional match is proved by the solver, which refused exactly that one
   * - Gates matched by structure alone (1,382 gates added)
     - the router left 328 violations after its antenna round, in the lane ingress channels and over the SRAMs
     - matches by proof, which keep the patch at 567 gates
   * - Released cells and nets held through detailed routing
     - the router stopped with 436 violations, since it could not move held neighbours to make way
     - the holds cover repair alone, and the router is called again while its count falls
   * - Repair freed only the cells of failing paths, with a margin of 0.02 ns
     - +0.008 ns of setup slack in the flow's final timing: a path from lane 0's ``store_valid`` to a pending
       store, untouched by the patch, lost 0.5 ns as the capacitance of its first two nets rose by up to a quarter
       once the new wires were routed beside them
     - every path within 0.1 ns is freed, which gave +0.200 ns

Not run or open
---------------

The fill's effect on timing is still not extracted (README, open weaknesses). The own timing of the ECO lists slew
and load limits but leaves their judgement to sign-off's ``electrical`` check. The random comparison that chooses the
changed endpoints could miss an endpoint whose function changed only in rare patterns. Sign-off's ``equiv`` and
``rtl`` checks and the equivalence check of the flow would show such a miss, and all three passed.
