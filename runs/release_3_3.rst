Release 3.3
===========

Release 3.3 repairs three defects of the lane ingress and the release unit that lose hits, pairs or whole lanes with
legal input, and the SPI input constraints, which were timed against the wrong edge of ``spi_sck``. The RTL change
touches the lane ingress, the release unit and their wiring in the core, so the block is laid out again from
``rtl/``; a change of about 45 registers and a few hundred gates does not fit the spare cells of release 3.2.

The defects
-----------

Each defect was reproduced at the pins and over SPI by a phase added to an existing bench run (test plan, Runs), with
the RTL's assertions armed. On the RTL of release 3.2 every phase fails, in Verilator and in the four-state simulator
at the same cycle (runs table, ``bench_new_phases_on_3_2``).

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause in the 3.2 RTL
     - Run and first failure on 3.2
   * - A board more than half a stamp period behind, catching up (review row S10)
     - a recent lane extended each word from L, so a catch-up step of more than 512 cycles read as a step back; the
       words were dropped and L drifted into the wrong period
     - ``stale``: STATUS reads ``00024077`` where ``000040ff`` is due at cycle 10831, then LATE3 ``0x30`` for ``0x1c``
   * - The same board at a restart after stop, whichever word comes first (S10)
     - a lane that was not recent took the value nearest the reference, so a board 640 or 860 cycles behind read as
       ahead, took R, and the boards in step lost every hit
     - ``lag_cases``: STATUS ``00024088`` where ``00004055`` is due at cycle 14074, and again at 15523
   * - A hit that joins its lane as R moves past it (S11)
     - the lane entered R two cycles after the join and R held for one cycle only, so R passed the stored hit
     - ``pairing``: ``single older than the progress of its plate`` at 73204 ns, in 6 of 12 trials
   * - First words of two lanes in one cycle across a stamp wrap (S12)
     - both were unwrapped before the release unit had a reference, so both took the upper bits zero
     - ``wrap``: the prompt event of the pair at ``t 1f00`` missing at cycle 3265; STATUS at 5562 for the restart

The repair
----------

The release unit keeps a time base T. The first word after ``rst_n`` sets it, the lowest lane's word first within
a cycle; it advances a cycle every cycle, rises to any later word, and the next word takes it after 192 cycles with
a recent lane but no word within 128 cycles of it; it runs on through stop. Each lane places every word in the
window from 960 cycles before T to 64 cycles after it, in the stage after the FIFO, where the first word of a cycle
already counts. A word before L on a recent lane is dropped, and the old rule on two differing extensions is gone. R
holds while any lane is joined and recent but was not live in the cycle before, and the join compares with R of its
own cycle. The interface document states the boards' bounds: at most 900 cycles behind, less than 32 ahead, and a board in step for
the first word after ``rst_n`` or after 192 unconfirmed cycles.

An earlier reading of the restart case, a time base re-anchored on the first word of every restart, cannot tell a
board 565 cycles behind from three boards 459 cycles behind it when the lagging board speaks first, so the time base
runs on through stop instead; boards that all restart their stamps during a stop are followed once 192 cycles have
passed without a word near the old time base.

The SPI inputs ``spi_mosi`` and ``spi_cs_n`` now take their 10 ns against the falling edge of ``spi_sck``
(``-clock_fall``). On the 3.2 layout, ``spi_mosi`` setup slack falls from 35.09 to 10.09 ns at slow, as a half period
less the budget gives. The crossing bound on ``spi_cs_n`` into ``core_clk`` is unchanged and still true, because a
bounded path starts at the input delay alone (2.98 ns of slack at slow on the 3.2 layout).

Tests and mutants
-----------------

All twelve bench runs pass in both simulators on the repaired RTL. The model places words against T as the
specification says; a hit that joins as R moves is an open outcome there (paired, or dropped as late), since the
specification allows both. The first sign-off of the function (``signoff_function_dd09f09``) caught 25 of 30 mutants,
under the bar of 85%: survivor 1 inverts ``release_valid`` in the hit stage's check against R, which no run reached,
since every restart's words came more than 960 cycles after the words before its stop and began with markers. A
phase of the ``stop`` run now restarts 600 cycles behind after a stop of 100 cycles and sends 11 hits while R waits;
the mutant fails it at cycle 11442 in both simulators, and the check catches 26 of 30 (86.7%) and 19 of 20 of the
control sample. Survivor 18 moves T by two cycles in about half of its raises; the test plan says why no legal input
can show it.

Area
----

The first layouts of the repair came out over the size report's window of 52.5%:

.. list-table::
   :header-rows: 1

   * - Layout (8 threads)
     - Cells (um2)
     - Utilization
     - Setup, hold (flow, ns)
   * - release 3.2
     - 1,356,014
     - 52.43%
     - +0.334, +0.081
   * - 3.2 RTL, SPI inputs on the falling edge
     - 1,359,030
     - 52.50%, 0.004 point over (fail)
     - +0.359, +0.069
   * - first time base RTL (pipelined raise)
     - about 1,368,000
     - 52.7% (fail)
     - +0.337, +0.070
   * - time base RTL, raise from the lowest taken lane
     - 1,362,831
     - 52.60% (fail)
     - +0.344, +0.071
   * - the same RTL with the SPI constraints of 3.2
     - 1,359,823
     - 52.52% (fail)
     - +0.306, +0.084
   * - offset sum moved into the placing stage
     - 1,352,973
     - 52.35%
     - +0.422, +0.079

The SPI constraint alone moved synthesis of the 3.2 RTL from 45,538 to 46,046 cells, and its layout to the
window's edge. By unit (area breakdown), the ingress and release unit of the second layout were 277 um2 smaller
than on the 3.2 RTL; the rest of the difference was spread over stores, pairing queues, repair buffers and the
clock tree. The cause that the RTL could remove was the 17 registers per lane that carried the watermark's offset
sum from the FIFO stage to the next, left over from the 3.2 ingress, whose next stage weighed three candidate
extensions. With the sum moved beside the single compare against T, synthesis kept 14,512 registers and the layout
came to 52.35%.

First release attempt
---------------------

The release run of commit 35b309c (fresh clone, empty ``HOME``, 8 threads) laid out the last layout of the table
and failed on two items::

    FAIL  drc          3 of 4 items passed
        fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any
        800.0 x 800.0 um2 chip area [%]: 25.00' at (2000.00, 800.00) in cuttyhunk
    clock_report: FAIL slow core_clk over every register and macro clock pin, rise edge: skew 0.655 ns is
        over 0.6 ns, from u_core.g_store[7].u_store.u_sram.u_macro/A_CLK to
        u_core.u_spi.u_registers.u_compton_edge.q[4]$_DFF_PN1_/CLK

The Metal1 window from (1600, 400) to (2400, 1200) um over the east SRAMs read 24.857%, 917 um2 short. Metal1 took
its fill from the kit's filler alone, which keeps 1.5 um from the wires; the GDS merge now adds 1 um squares on a
1.45 um pitch, 0.45 um from the wires and 1 um from transistors, before the kit's filler. Store 7's SRAM clock had
been hung 0.12 ns ahead of its aim (2.07 ns for 2.19 ns at the tree stage), inside the old window of 0.5 ns either
side, and routing brought it in earlier still. The tree stage now takes a feed no more than 0.02 ns ahead of the aim
and up to 0.5 ns after it. Two other cures were tried and not kept:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Utilization
     - core_clk skew, slow (flow's parasitics)
     - Setup (flow, ns)
   * - early side 0.02 ns (kept)
     - 52.40%
     - 0.580 ns
     - +0.307
   * - and the aim at 0.40 ns
     - 52.62% (fail)
     - 0.585 ns
     - +0.312
   * - and feeds within 200 um
     - 52.43%
     - 0.451 ns
     - +0.284, under the +0.3 ns held since release 3.1

With the aim at 0.40 ns the skew stayed, because store 4's feed, 300 um long through a buffer of its own, read
0.17 ns earlier routed than timed at the tree stage, and the later SRAM clocks cost delay cells. Feeds within
200 um hung the SRAMs up to 0.48 ns after their aim, and the read paths lost the setup that an early SRAM clock gives. The
clone of 35b309c also found the lock check not applicable, as it stood away from the locked limits; the second
clone stood beside them.

Release run
-----------

Commit 7d1c817 was cloned afresh beside the locked limits, with ``build/`` an empty link to a cache folder, an
empty ``HOME`` and 8 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the flow from ``rtl/`` to the GDS, then SIGNOFF PASS, 29 checks passed, 5 not applicable (``frozen``,
       ``rebuilt``, ``levels``, ``faults``, and ``record``, since this run wrote the record), ``goals`` at 3 of 3
       (power 40.00 mW against at most 41.50); the own scripts all pass (CHECKS PASS), the size report at
       52.40%; ``make margins`` passes its gate at +0.178 ns
     - 42 min 48 s
   * - ``make handoff``
     - handoff: PASS
     - under 1 min
   * - ``make liberty-probe``, ``make loop-slack``
     - the analyses below
     - about 2 min
   * - ``signoff run signoff/cuttyhunk.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 30 checks passed, 4 not applicable, the
       ``record`` check at 17 of 17 against the renewed ``runs/signoff.csv``; the kit's extra DRC rules left out, as
       the command does at a release of over 10,000 cells
     - 28 min 23 s

The final DEF has the sha256 ``2a76163a63559853607f862feba2704e20b22cfffab241f129c5e003c2d28b06``, the same as the
trial layout with the early bound built in a working copy at 8 threads, and ``eco/release_3_3.sha256`` holds it.
``signoff/pending`` is empty.

Excerpt of ``make signoff``::

    PASS  slack        39 of 39 items passed, 145 s
    PASS  crossings    15 of 15 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 936 s
    PASS  drc          3 of 3 items passed, 1386 s
    PASS  lvs          24 of 24 items passed, 1661 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cuttyhunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    size_report: core utilization 52.40% of cells, spares included, and SRAMs
    CHECKS PASS
    setup slack 0.178 ns with the wire capacitance times 1.1 (0.178 ns less 0.000 ns), above 0 ns

Figures against release 3.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.3
     - 3.2
   * - setup, func slow (sign-off)
     - +0.341 ns
     - +0.360 ns
   * - hold, fast, both modes (sign-off)
     - +0.074 ns
     - +0.081 ns
   * - setup, shift slow (sign-off)
     - +0.553 ns
     - +0.769 ns
   * - margin gate, a tenth more wire capacitance
     - +0.178 ns
     - +0.140 ns
   * - core_clk insertion and skew, slow
     - 2.369 and 0.583 ns
     - 2.254 and 0.542 ns
   * - core_clk insertion and skew, fast
     - 1.027 and 0.229 ns
     - 0.940 and 0.226 ns
   * - power at the workload
     - 40.00 mW (clock 10.02, sequential 17.09, pads 11.07, SRAMs 0.54 estimate)
     - 40.38 mW
   * - utilization
     - 52.40%
     - 52.43%
   * - synthesis, registers
     - 45,489 cells, 14,512
     - 45,498 cells, 14,635
   * - static IR drop
     - 0.198% (2.37 mV)
     - 0.172%
   * - wire
     - 3.746 m
     - 3.805 m
   * - scan chains
     - 7,256 and 7,256, no mismatch
     - 7,318 and 7,317
   * - mutants, all and control
     - 86.7% (26 of 30) and 95% (19 of 20)
     - 86.7% and 90%
   * - coverage, lines and branches
     - 100% and 99.55%
     - 100% and 99.54%

The worst setup path at slow in the functional mode is +0.341 ns at sign-off; the SRAMs' clocks, hung no earlier
than their aim, give the read paths less of the early clock than in 3.2. Lane windows pass at slow and fast, 1.47 to
1.54 ns wide at slow and 0.81 to 0.83 ns at fast, with at least 1.68 ns inside the given window at every edge;
the pad-to-register spread is at most 0.090 ns. rx capture skew is 0 ps. ``make liberty-probe`` on the platform's
older views: setup +0.403 ns at slow, hold +0.087 ns at fast. ``make loop-slack``: merge loops +0.792 ns (plate 0)
and +0.653 ns (plate 1) at slow, the cluster engine loops +0.646 and +0.698 ns, every loop at least +0.171 ns of
hold at fast.

Not run
-------

No crosstalk analysis; the fill is not extracted; the kit's extra DRC rules were not run. The skew margin is
0.017 ns at slow and rests on one deterministic layout.
