Release 3.4
===========

Release 3.4 repairs three defects of the time base and the release time of release 3.3 that lose hits or pairs, or
misjudge them, with legal input. The change touches the lane ingress and the release unit, so the block is laid out
again from ``rtl/``.

The defects
-----------

Each defect was reproduced at the pins and over SPI by a phase of an existing bench run (test plan, Runs), with the
RTL's assertions armed. On the RTL of release 3.3 every phase fails, in Verilator and in the four-state simulator at
the same cycle.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause in the 3.3 RTL
     - Run and first failure on 3.3
   * - A board whose backlog empties while the other boards still lag, in running, with one lane alone, and after
       ``rst_n`` (review row S14)
     - every word was placed at most 64 cycles after T, whatever the lane's own last time said, and T lay below the
       boards' time (taken by lagging words, or set from them at ``rst_n``); the catch-up word was placed a stamp
       period behind, read as older than L and dropped
     - ``lagging``: LATE2 reads ``0x14`` where 0 is due at cycle 1853; STATUS ``0x240bb`` where ``0x40ff`` is due
       (lane 2 neither joined nor live) after ``rst_n``; LATE0 ``0x14`` with lane 0 alone
   * - A lagging lane enabled alone takes the time base in running (S15)
     - the 192-cycle count that lets a word take T ran in any cycle with a recent lane and no confirming word
     - ``lagging``: STATUS ``0x24011`` (lanes 1 to 3 out) once every lane is enabled again, PROMPT 0 for 20
   * - Every lane out for longer than half a stamp period (S16)
     - R held while no lane was live and T ran on, so the first lane back moved R by more than 512 cycles, past
       what the 16-bit comparisons of the engines' progress and the pairing unit can order
     - ``lagging`` and ``errors``: the assertions "single older than the progress of its plate" and "single older
       than the previous single of its plate"

The repair
----------

A recent lane places its word at the earliest time with the word's stamp that lies at or after both its own last
time L and the low end of T's window, so a board's own order settles the period of its next word however far it
steps forward, and the word raises T. The old-word drop is gone with it: a word older than its lane's last word is
outside the order that the interface document asks of the boards. The check that lets a word take T runs only from a
restart after stop until a word confirms or takes T. While no lane is joined and recent, R follows T less 320 cycles
(the largest lag limit, an offset and a cluster window), so the first lane back moves it by less than 400 cycles.

The interface document's bounds on the boards' stamps were rewritten as what a 16-bit stamp cannot settle, and it
names two cases within them that are known to go wrong and that no run covers: a restart after a stop in which every
board moved its stamps, when the boards' new stamps lie on both sides of the edge of T's window, and a lane that is
alone in the release time more than about 450 cycles behind T when lanes in step join it. The second was found by
reading the repair, not by a run: the stores keep 16-bit stamps, so hits of two times more than half a stamp period
apart cannot be ordered once both are stored.

Area
----

The repair costs area, and the layout left the specification's 52.0% +- 0.5 window, which release 3.3 met at 52.40%.
Five forms of the RTL were laid out (runs table, ``layout_34_*``), each on the flow of release 3.3 at 8 threads:

.. list-table::
   :header-rows: 1

   * - Form
     - Synthesized cells
     - Routed utilization
     - Setup, flow's timing
   * - R following T less LAG_LIMIT and the window through a register
     - 46,940
     - 52.7%
     - +0.288 ns
   * - R following T less a constant 320 cycles, no register (kept)
     - 46,096
     - 52.57%
     - +0.482 ns
   * - a recent lane's word moved one period on from its window place
     - 45,881
     - 52.63%
     - +0.433 ns
   * - the same with its join sign and watermark byte chosen after two ready sums
     - 45,965
     - 52.55%
     - +0.319 ns
   * - the same with T offered through the first pair's candidate
     - 45,859
     - 52.56%
     - +0.309 ns

Against release 3.3 the kept layout has about 3,150 um2 more synthesized logic and 2,800 um2 more resizing by the
setup repair. The forms that saved synthesized logic lost it again to resizing on the longer placement path, and the
period-step form could place a lane's next word a period early after two lanes stepped ahead of T in one cycle. The
constant-follow form is kept: it is exact, and it has the most setup slack. The miss stands in ``signoff/pending``
under the size report, and the README lists it.

Tests and mutants
-----------------

The phases were written by a testbench author other than the RTL's, from the new rules (test plan, Runs). The run
that held the old-word cases, whose words now lie outside the lanes' order, became ``lagging``, with five phases
without a stop; ``errors`` lost its old hits and its store fill with frozen stamps and gained every lane held in
reset for 730 cycles. With the bench of release 3.3, 10 of the 12 runs passed on the new RTL; ``errors`` and
``old_word`` failed on their out-of-order words.

The first ``make signoff-function`` caught 24 of 30 mutants of all logic (80%, at least 85% needed). Mutants 11 (a
store level compare of the occupancy unit) and 14 (a bit of plate 1's progress bound) had been caught by the retired
store fill and by a PROMPT count that R's following of T now lets through late. A read of OCCUPANCY after 13 hits on
module 6 in ``errors`` and a PROMPT read at the close pair's window end in ``registers`` catch them (replayed alone
on each mutant), and the check then passed at 26 of 30 and 17 of 20. The twelve runs take 215,377 core cycles.

.. list-table::
   :header-rows: 1

   * - Phase
     - First failure on the RTL of release 3.3 (Verilator and the four-state simulator alike)
   * - ``lagging``, every board lagging while lane 2's backlog empties (S14)
     - cycle 1853: LATE2 reads ``0x14`` where 0 is due
   * - ``lagging``, the same after ``rst_n`` (S14)
     - STATUS ``0x240bb`` where ``0x40ff`` is due
   * - ``lagging``, lane 0 enabled alone 200 cycles behind, then every lane (S15)
     - STATUS ``0x24011``, lanes 1 to 3 out
   * - ``lagging``, lane 0 alone 227 cycles behind and caught up (S14)
     - LATE0 reads ``0x14`` where 0 is due
   * - ``lagging``, every lane disabled for 730 cycles (S16)
     - ``single older than the progress of its plate``
   * - ``errors``, every lane held in reset for 730 cycles (S16)
     - ``single older than the previous single of its plate``

Release run
-----------

Commit d5abaea was cloned afresh beside the locked limits, with ``build/`` an empty link to a cache folder, an empty
``HOME`` and 8 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the flow from ``rtl/`` to the GDS, then SIGNOFF PASS, 29 checks passed, 5 not applicable (``frozen``,
       ``rebuilt``, ``levels``, ``faults``, and ``record``, since this run wrote the record), ``goals`` at 3 of 3
       (power 40.03 mW against at most 41.50); the own scripts pass but the size report, which stands open in
       ``signoff/pending`` (CHECKS OPEN: size_report, 52.57%); ``make margins`` passes its gate at +0.178 ns
     - 43 min 34 s
   * - ``make handoff``
     - handoff: PASS
     - under 1 min
   * - ``make liberty-probe``, ``make loop-slack``
     - the platform's views +0.674 ns setup at slow and +0.087 ns hold at fast; merge loops +0.581 and +0.821 ns,
       engine loops +1.016 and +0.822 ns at slow, hold at least +0.135 ns at fast (``make loop-slack`` given the
       flow's routed database with sign-off's parasitics, since sign-off's database copy has an older schema)
     - about 2 min
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not applicable, the
       ``record`` check at 17 of 17 against the renewed ``runs/signoff.csv``; the kit's extra DRC rules left out, as
       the command does at a release of over 10,000 cells
     - 28 min 50 s

The final DEF has the sha256 ``fe9deb9e81f87b242c2df8096cff3a1486084f7e8de8c56b45462e3602499f0c``, the same as the
working-copy layout of the committed RTL at 8 threads, and ``eco/release_3_4.sha256`` holds it. No ECO script or
patch of an earlier release is needed by this layout; those of releases 2.1 and 2.2 stay in ``eco/`` and run from
their own commits.

Excerpt of ``make signoff``::

    PASS  bench        20 of 20 items passed, 32 s
    PASS  slack        39 of 39 items passed, 149 s
    PASS  mutants      2 of 2 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 1684 s
    PASS  lvs          24 of 24 items passed, 1692 s
    SIGNOFF PASS cuttyhunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    size_report: core utilization 52.57% of cells, spares included, and SRAMs
    CHECKS OPEN: size_report
    setup slack 0.178 ns with the wire capacitance times 1.1 (0.178 ns less 0.000 ns), above 0 ns

Figures against release 3.3
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.4
     - 3.3
   * - setup, func slow (sign-off)
     - +0.537 ns
     - +0.341 ns
   * - setup, shift slow (sign-off)
     - +0.522 ns
     - +0.553 ns
   * - hold, fast, both modes (sign-off)
     - +0.074 ns
     - +0.074 ns
   * - margin gate, a tenth more wire capacitance
     - +0.178 ns
     - +0.178 ns
   * - power at the workload, typical
     - 40.03 mW
     - 40.00 mW
   * - core utilization (own size report)
     - 52.57%, open
     - 52.40%
   * - placed cells; at synthesis (sign-off's count)
     - 60,429; 46,056
     - 59,912; 45,489
   * - core_clk insertion and skew, slow
     - 2.44 ns, 0.523 ns
     - 2.37 ns, 0.583 ns
   * - wire length
     - 3.711 m
     - 3.746 m
   * - IR drop, worst rail
     - 0.197%
     - 0.198%
   * - mutants, all and control
     - 86.7%, 85%
     - 86.7%, 95%

The control figure fell because the control draw's survivors now include the store's full flag (out of reach within
the bounds) and a bit of the new placement after L, whose missing run was not traced.
