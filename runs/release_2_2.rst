Release 2.2
===========

Release 2.2 settles the restart after a stop, which the test plan of release 2.1 listed as not settled, and carries
the fix into the layout of release 2.1 in the metal layers alone, on its spare cells. ``rtl/`` and the flow stay at
2.0; make rebuilds the 2.0 database, carries release 2.1's ECO into it unchanged and then this one. The fix is
``eco/pairing_restart_2_2.patch``, applied after the patch of release 2.1, and its netlist edit
``eco/pairing_restart_2_2.eco``.

Tests first
-----------

The restart cases were written from the specification and added as phases to two existing runs, because the
sign-off command allows twelve bench runs and all twelve are used. They check at the pins and over SPI alone, and
the RTL's assertions stay armed.

.. list-table::
   :header-rows: 1

   * - Case
     - Where
     - RTL of release 2.1
   * - boards that restart their stamps after a stop 40 cycles ahead of the last single before it, 600 cycles
       behind (more than half a stamp period) and 490 cycles behind, each restart opening with a lone plate 0
       single, a delayed pair and a prompt pair, plate 0's first single 52 cycles before plate 1's
     - ``stop``, three phases
     - pass
   * - a restart 490 cycles behind that the run's last stop cuts a few cycles after its first words, a plate 0 hit
       and a two-hit plate 1 partner
     - ``stop``, last phase
     - fails in both simulators at cycle 15,310: ``cuttyhunk_pairing.sv:234: single older than the progress of its
       plate`` (``g_check[0]``); the four-state simulator goes on and every event and counter still match the model
   * - four starts after ``rst_n`` with first stamps 0x0400, 0x4400, 0x8400 and 0xC400
     - ``resets``, four phases
     - pass
   * - a CONTROL write in the first transfer after FLUSH_DONE is seen, and one whose effect lands as ``stop`` falls
     - ``stop``
     - pass

The same case fails on the 2.0 RTL. The cases that pass stay in: every pair of each restart is found, so they guard
the specified outcome. They pass because both engines send their first bound as soon as R starts, before either can
close a cluster, so the progress from before the stop is gone before any single reaches the pairing unit. In the cut
restart R never starts; during its flush an engine's first bound is its first taken hit, whose single reaches the
pairing unit a cycle before that bound. The cases add 8,592 core cycles (``stop`` 18,997, ``resets`` 24,116), and
the twelve runs took 27.6 to 29.2 s together in Verilator on a loaded machine against the command's 40 s.

Settling the case
-----------------

The specification said that an engine's progress holds while R is invalid, which left the held stamp of the last
epoch standing as a bound after a restart. It now says that from ``rst_n`` or the end of stop until its first
progress time an engine has none and sends a waiting flag, and that the pairing unit judges no window against a
drained plate that is waiting and passes over none of the other plate's singles as alone (Stop and flush, Cluster
engine, Pairing unit). The interface document's outcome table has the restart's row, and review row S9 the case.
The model pairs each segment on its own and needed no change.

Reading the RTL of release 2.1 suggests a second outcome: a plate whose stores block at the start of R keeps the old
progress while the other plate's singles arrive, and their first windows could be judged early. No run has shown
it; the fix rules it out in the search's logic.

The patch and its size
----------------------

``eco/pairing_restart_2_2.patch`` gives the progress unit a ``waiting`` output (``!started && !final_mark``), carries
it through the selector's two stages beside the progress time, registers it in the pairing unit beside
``progress_held``, and has each search take a drained plate as settled only when it is not waiting. The two progress
assertions skip a waiting plate. The same patch adds to the release unit an assertion that a lane that is joined and
not live is so for two cycles at most, the bound on JOINED that release 2.1 left unchecked.

Sized against the 2.1 netlist, the edit is 12 gates: a NOR2 a plate for the flag, three flip-flops a plate for the
pipeline, and one MUX2 for each search and plate. Random simulation of both netlists' pairing endpoints, with the
readers' pointers biased toward the drained state, found that each search's bound term and window-end term take the
drained compare from one buffered net each, so a MUX2 whose select and data input are that net and whose other input
is the flag replaces it at those two pins, with 8 pin moves in all. The spare mix has every master needed, 82 unused
spare flip-flops stand on the 200 um grid, and the nets that the edit joins had 2.26 ns of setup slack or more at the
slow corner, so the metal-only route was taken and no new base layout was needed.

.. list-table::
   :header-rows: 1

   * - Spares used
     - Count
     - Clusters
   * - ``sg13g2_sdfrbp_1`` (each linked into a scan chain)
     - 6
     - 26, 36, 37, 38, 42, 81
   * - ``sg13g2_nor2_1``
     - 2
     - 36, 37
   * - ``sg13g2_mux2_1``
     - 4
     - 42, 43, 44, 45

``flow/eco_spares.tcl`` can now choose spares by slack, which the 2.2 edit asks for with ``select slack``. Each
candidate is costed by the wire that it adds to every net it joins, from the nearest cell on that net, weighed by the
net's worst setup slack at the slow corner from the start's extracted parasitics (weight 1 at 1 ns or more, the
inverse of the slack below). Release 2.1's edit keeps the distance to the centre of its cells, and its spares
database rebuilt byte-identical, so its final DEF kept its sha256. With every joined net above 1 ns the weights were
all 1; the cost by nearest cell still moved two of the muxes from clusters 80 and 81 to 42 and 43, next to the
flag's register, and the own slow setup slack of the ECO layout came out at +0.152 ns against +0.150 ns for the
choice by distance (``build/eco/final_figures.txt`` of both trials).

The route stage routed the 41 changed nets alone, with no other wire moved and no router marker. The ECO netlist
equals the RTL with both patches (equivalence check, EQUIVALENT).

The JOINED assertion was seen to fail on a bad input: with its bound cut to one cycle in a copy of the patched RTL,
``lag_cases`` failed in Verilator at 18,409 ns (``g_joined_check[3]``) and the four-state simulator reported it 1,509
times, once for each join of a stale lane; with the bound of two cycles every run passes.

Release run
-----------

Commit bcaa225 was cloned afresh beside the locked limits, with ``build/`` an empty link to a cache folder and an
empty ``HOME``, and three commands ran one after another with 8 threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the rebuilt 2.0 final DEF and the 2.1 final DEF had the sums in ``eco/``; SIGNOFF PASS, 30 checks passed, 4
       not applicable (``rebuilt``, ``levels``, ``faults``, and ``record``, since this run wrote the record);
       ``frozen`` passed against the 2.1 final DEF with ``base_layers`` kept, and ``goals`` with cells added,
       removed, resized and moved at 0 and nets rerouted at 41; scan shift, X after reset, lane report and clock
       report pass, the size report fails on utilization only, which ``signoff/pending`` lists, so the scripts end
       CHECKS OPEN; ``make margins`` passes its gate at +0.154 ns
     - 44 min in all
   * - ``make handoff``
     - handoff: PASS, every view written from the layout of release 2.2 and its GDS checked against the sign-off
       report
     - 26 s
   * - ``signoff run signoff/cuttyhunk_eco.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 31 checks passed, 3 not applicable
       (``rebuilt``, ``levels``, ``faults``), the ``record`` check at 17 of 17 against the renewed
       ``runs/signoff.csv``, none of its checks open; the kit's extra DRC rules left out, as the command does at a
       release of over 10,000 cells
     - 27 min 16 s

The ECO's final DEF has the sha256 ``f24876deeeb24bb837117526d9d277cada1f6b641ddd7dbea01f62aa671eec79``, the same as that of the ECO built in the working folder before the commit.

``make ci`` on a second fresh clone of the same commit, with an empty ``HOME`` and 4 threads, gave 7 passed, 0
failed in 596 s (and in 592 s on commit b6cf92b, after documents alone had changed), with the sign-off command's bench at 20 of 20 and its mutant check passing with the same four
survivors as release 2.1.

Excerpt of ``make signoff``::

    PASS  bench        20 of 20 items passed, 30 s
    PASS  slack        39 of 39 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  frozen       6 of 6 items passed, 277 s
    PASS  gatesim      24 of 24 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 741 s
    PASS  drc          3 of 3 items passed, 1362 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          24 of 24 items passed, 1630 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cuttyhunk-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    scan_shift: chain 0 traced through 7327 elements
    scan_shift: 76 scan flops on no traced chain, 76 of them spare flip-flops left out
    setup slack 0.154 ns with the wire capacitance times 1.1, at least 0 ns

Before and after
----------------

Release 2.1 figures come from its release run (commit f5f4306, run record "Release 2.1").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - setup slack, func, slow / typical / fast (ns)
     - +0.189 / +2.088 / +2.598
     - +0.189 / +2.096 / +2.598
   * - hold slack, func, slow / typical / fast (ns)
     - +0.358 / +0.197 / +0.105
     - +0.358 / +0.197 / +0.105
   * - setup slack, shift, slow / typical / fast (ns)
     - +0.671 / +3.753 / +5.337
     - +0.672 / +3.753 / +5.337
   * - hold slack, shift, slow / typical / fast (ns)
     - +0.265 / +0.160 / +0.091
     - +0.265 / +0.160 / +0.091
   * - slow setup slack, wire capacitance times 1.0 and 1.1 (``make margins``)
     - +0.332 / +0.154 ns
     - +0.332 / +0.154 ns
   * - own timing of the ECO layout, func slow setup (``build/eco*/final_figures.txt``)
     - +0.153 ns
     - +0.152 ns
   * - power at the workload, typical corner
     - 50.48 mW
     - 50.48 mW
   * - static IR drop, VDD
     - 0.209%
     - 0.209%
   * - wire length
     - 4.289 m
     - 4.291 m
   * - placed cells, area, utilization
     - 61,721, 1.3896 mm2, 53.3%
     - the same
   * - spares used by the release's fix, cells added / removed / resized / moved, nets routed again
     - 22, 0 / 0 / 0 / 0, 62
     - 12, 0 / 0 / 0 / 0, 41
   * - spare gates and flip-flops left (size report)
     - 1,014 and 82
     - 1,008 and 76
   * - scan chain lengths
     - 7,317 and 7,312
     - 7,320 and 7,315
   * - cells at synthesis of the patched RTL, registers
     - 47,444, 14,629
     - 47,564, 14,635
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst slow setup path is still release 2.1's, from lane 2's recent timer through its reporting term into the R
candidate, and it moved by 0.2 ps. Clock insertion and skew and the lane windows equal release 2.1's to the reported
digit. The sign-off command's RTL simulation of the twelve runs took 12.3 s against 9.4 s at release 2.1, with the
8,592 cycles of the restart phases.

What was not run or checked
---------------------------

The kit's extra DRC rules were not run, as at releases 2.0 and 2.1. The metal fill is not extracted, and the margin
gate's tenth of wire capacitance stands in for it. No run has shown a window judged early against the other plate's
progress from before a stop, on the RTL of release 2.1 or on the fixed RTL; the fix rules it out in the search's
logic, which the equivalence check and the passing runs cover only as far as the runs reach. The choice of spares by
slack was seen only on nets with more than 1 ns of slack, where every weight is 1, so its weighting is untested on a
tight net. The repair stage of the flow still keeps its earlier scenes loaded after each pass; it is part of the flow
that rebuilds the 2.0 database, which stays unchanged, so it stays as it is.
