Release 3.1
===========

Release 3.1 lays out the RTL of release 3.0 again, unchanged, and brings core utilization inside the size report's
window of the specification's 52% +- 0.5. It is the third attempt at the specification's 52%, after releases 2.0
and 3.0. The run record "Area at release 3.0" counted the 3.0 layout by cause and set the aim, and the record "Area
recovery in release 3.1" gives the trials. Five flow changes were kept: the clock tree's leaves are
``sg13g2_buf_1`` to ``sg13g2_buf_4`` sized for 120 ps at the registers, the layout reads SRAM views whose read data
pins keep the 64 fF limit that sign-off reads, the repair keeps the constraints' 50 ps of hold uncertainty at the
SRAM clock pins, placement spreads the cells to a density of 0.80, and slews, loads and fanout are repaired once,
after the tree. The margin gate now times sign-off's DEF with propagated clocks (run record "Margin gate against
sign-off").

Release run
-----------

Commit f21d190 was cloned afresh beside the locked limits and testbench, with ``build/`` an empty link to a cache
folder, an empty ``HOME`` and 8 threads, and three commands ran one after another.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the flow from ``rtl/`` to the GDS, then SIGNOFF PASS, 29 checks passed, 5 not applicable (``frozen``,
       ``rebuilt``, ``levels``, ``faults``, and ``record``, since this run wrote the record), with ``goals`` at
       3 of 3 (power 39.963 mW against at most 41.50); the own scripts all pass (CHECKS PASS), the size report at
       52.41%; ``make margins`` passes its gate at +0.159 ns
     - 34 min 48 s
   * - ``make handoff``
     - handoff: PASS
     - 20 s
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not applicable, the
       ``record`` check at 17 of 17 against the renewed ``runs/signoff.csv``; the kit's extra DRC rules left out, as
       the command does at a release of over 10,000 cells
     - 19 min 49 s

The final DEF has the sha256 ``8299a56bc97dd4d6a6f5ecb8198bd41d18f40c9d68b2fb906948facf20cbc86c``, the same as that
of the layouts built in a working copy at 4 and at 8 threads before the commit, and ``eco/release_3_1.sha256`` holds
it as the next ECO's start. ``signoff/pending`` is empty.

Excerpt of ``make signoff``::

    PASS  slack        39 of 39 items passed, 144 s
    PASS  power        8 of 8 items passed, 500 s
    PASS  ir           2 of 2 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 884 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  lvs          24 of 24 items passed, 1446 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cuttyhunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    size_report: core utilization 52.41% of cells, spares included, and SRAMs
    CHECKS PASS
    setup slack 0.159 ns with the wire capacitance times 1.1 (0.159 ns less 0.000 ns), above 0 ns

Before and after
----------------

Release 3.0 figures come from its release run (commit d0fbd49, run record "Release 3.0") and its counts from the
record "Area at release 3.0".

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - core utilization, routed, spares included
     - 52.90%
     - 52.41%
   * - placed cells (area, um2)
     - 59,414 (1,374,983)
     - 58,963 (1,355,154)
   * - fanout and repair buffers (area, um2)
     - 10,913 (73,705)
     - 9,950 (66,352)
   * - clock tree cells, gates included (area, um2)
     - 3,456 (64,829)
     - 4,232 (55,368)
   * - hold and delay cells (area, um2)
     - 1,091 (15,608)
     - 863 (12,935)
   * - logic (area, um2)
     - 27,594 (271,612)
     - 27,558 (271,267)
   * - power at the workload, typical corner (estimate for the SRAMs' share)
     - 41.50 mW
     - 39.96 mW (clock 9.53, internal 24.03, switching 15.91, pads 11.06, SRAMs 0.54, leakage 0.02)
   * - setup, func, slow / typical / fast
     - +0.415 / +1.723 / +2.339 ns
     - +0.367 / +2.067 / +2.553 ns
   * - setup, shift, slow / typical / fast
     - +0.572 / +3.683 / +5.284 ns
     - +0.795 / +3.834 / +5.373 ns
   * - hold, func, slow / typical / fast
     - +0.326 / +0.184 / +0.096 ns
     - +0.245 / +0.138 / +0.076 ns
   * - hold, shift, slow / typical / fast
     - +0.282 / +0.171 / +0.096 ns
     - +0.245 / +0.138 / +0.076 ns
   * - margin gate, slow setup at 1.0 and 1.1 times the wire capacitance
     - +0.332 and +0.122 ns with ideal clocks (+0.414 and +0.181 ns with the corrected gate)
     - +0.366 and +0.159 ns
   * - core_clk insertion and skew, slow / fast (own clock report)
     - 2.468 / 0.399 ns, 1.076 / 0.191 ns
     - 2.049 / 0.386 ns, 0.894 / 0.152 ns
   * - rx capture insertion and skew, slow
     - 1.23 to 1.33 ns, at most 1 ps
     - 1.235 to 1.493 ns, 0 ps
   * - clock slew at the registers, typical
     - 95.5 ps
     - 79.6 ps
   * - lane windows at the pins, slow / fast; pad-to-register spread
     - 1.42 to 1.44 / 0.78 to 0.79 ns; at most 0.061 ns
     - 1.412 to 1.434 / 0.778 to 0.785 ns; at most 0.055 ns
   * - static IR drop, VDD / VSS
     - 0.146% / 0.156%
     - 0.154% / 0.172%
   * - wire length; wire capacitance at slow
     - 4.389 m; 685.6 pF
     - 3.736 m; 602.9 pF
   * - scan chains
     - 7,318 and 7,317, no mismatch
     - 7,318 and 7,317, no mismatch
   * - mutants, all and control; coverage of lines and branches
     - 86.7% and 90%; 100% and 99.54%
     - 86.7% and 90% (the same six survivors); 100% and 99.54%

The clock tree has more cells but less area, because the builder takes ``sg13g2_buf_1`` and ``sg13g2_buf_2`` leaves
and 797 inverters above them where release 3.0 had ``sg13g2_buf_4`` to ``sg13g2_buf_16``. The power fell by
1.54 mW with the shorter wire and the smaller tree. The hold slack at the fast corner fell from +0.096 to +0.076 ns
with the SRAMs' hold uncertainty at the constraints' 50 ps; the worst hold end is now an SRAM address pin
(store 7, ``A_ADDR[2]``), where release 3.0 left +0.183 ns.

Timing with the kit's later cell Liberty
----------------------------------------

``make liberty-probe`` timed the layout (final DEF ``8299a56b``) on sign-off's parasitics with the kit's own cell
Liberty (revision 0.1.4), the pads and SRAMs keeping the platform's views, as an analysis beside sign-off, which
reads the platform's copy (0.1.3). It ran on a sign-off of the same DEF that ran only the slack, clock and
electrical checks, before the release commit.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 0.1.4
     - Hold, 0.1.4
     - Sign-off, 0.1.3
   * - func, slow
     - +0.088 ns (delayed search, reader 1, ``fetch_ptr[4]`` into ``g_slot[0].value[14]``)
     - +0.198 ns (store 2, ``sram_read[7]`` into ``A_ADDR[7]``)
     - +0.367 / +0.245 ns
   * - func, fast
     - +2.470 ns (``forward_q`` recovery)
     - +0.062 ns
     - +2.553 / +0.076 ns
   * - shift, slow
     - +0.722 ns
     - +0.198 ns
     - +0.795 / +0.245 ns
   * - shift, fast
     - +5.319 ns
     - +0.062 ns
     - +5.373 / +0.076 ns

The later revision takes 0.28 ns from the worst setup path, the same reader path that was worst with it on release
3.0 (+0.224 ns there). It stays positive, but under the +0.3 ns that the release keeps on sign-off's base.

Not run or open
---------------

- The specification's 52.0% is not reached: the layout stands at 52.41%, inside the window. What limits it is
  listed in the record "Area recovery in release 3.1".
- The metal fill is not extracted, and the kit's extra DRC rules were not run.
- No crosstalk analysis was run; the layout tool's noise cures stay on the resets and SRAM inputs.
- The liberty probe and ``make loop-slack`` ran on the same DEF before the release commit, not in the release run.
- ``make ci`` on the release commit is in the runs table.
