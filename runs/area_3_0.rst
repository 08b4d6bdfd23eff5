Area at release 3.0
===================

The release 3.0 layout (commit d0fbd49, final DEF sha256
``7df296c62d5bf7bc0945ea24364833e35ceb53a87c0a4fce71916ad09b4684db``) fills 52.90% of the core with cells and SRAMs
after routing, against the specification's 52% +- 0.5 point. One point of utilization is 40,082 um2 of the
4,008,198 um2 (4.008 mm2) core. This record counts that area by cause, before any change for release 3.1.
``make area-breakdown`` (``scripts/area_breakdown.tcl`` in the layout tool, then ``scripts/area_breakdown.py``) and
``make clock-tree-breakdown`` (``scripts/clock_tree_breakdown.tcl``) read the release's ``12_final.odb`` and
``final.v`` with 4 threads, and the clock tree report times them on sign-off's slow and fast parasitics of the
release run. Cell areas come from the platform's typical Liberty (revision 0.1.3). They give 1,374,670 um2 for the
59,414 placed cells, 313 um2 less than the footprints that the size report adds up, and 52.89%. The tables are in
``build/checks/area_breakdown`` and ``build/checks/clock_tree_breakdown``.

Class by unit
-------------

The classes are the size report's, with the same count in every class. Only 15,041 placed cells carry their RTL
unit in their name: the registers, the clock gates and the cells that the RTL instantiates. Synthesis leaves every
other gate without hierarchy, as the layout tool does for its own buffers, so such a cell is given a unit by its
loads. A buffer, inverter or delay cell is followed to its first loads that are none of these and takes the unit of
most of them. Any other cell takes the unit of most of its direct loads, so logic belongs to the unit of the
registers that it feeds, and the few cells without loads take the unit of their drivers. Note that this puts a read
multiplexer in the unit of its reader and not of the array it reads, and splits the scan_en and reset trees among
the units by their leaves.

The table gives the area of each class in um2, summed over the instances (``k``) of a kind of unit. It is cut to
the ten largest units, and the SRAMs (745,444 um2) are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers / logic
     - Repair buffers / clock tree / hold and delay
     - Area (um2), points
   * - ``u_core.u_pairing.g_queue[k]``
     - 310,789 / 4,681
     - 18,200 / 21,918 / 65
     - 355,654, 8.87
   * - ``u_core.g_store[k]`` (and 1,800 of ties)
     - 186,956 / 41,238
     - 14,310 / 11,258 / 11,859
     - 267,421, 6.67
   * - ``u_core.g_lane[k].u_ingress``
     - 70,616 / 40,064
     - 6,327 / 4,422 / 51
     - 121,480, 3.03
   * - ``u_core.g_plate[k].u_engine``
     - 61,599 / 45,397
     - 6,305 / 3,416 / 22
     - 116,739, 2.91
   * - ``u_core.g_lane[k].u_fifo``
     - 87,469 / 4,732
     - 4,816 / 7,795 / 370
     - 105,202, 2.62
   * - ``u_core.u_spi.u_counters``
     - 42,675 / 18,260
     - 2,576 / 2,647 / 0
     - 66,158, 1.65
   * - ``u_core.u_spi.u_registers``
     - 33,784 / 11,551
     - 2,986 / 2,825 / 51
     - 51,197, 1.28
   * - ``u_core.u_pairing.u_delayed``
     - 16,257 / 25,736
     - 4,131 / 1,138 / 22
     - 47,284, 1.18
   * - ``u_core.g_plate[k].u_selector``
     - 20,956 / 17,609
     - 3,264 / 1,225 / 376
     - 43,430, 1.08
   * - ``u_core.u_framer.g_entry``
     - 37,086 / 80
     - 2,277 / 2,644 / 0
     - 42,087, 1.05

Every other unit takes under 0.9 point: the pairing unit's own cells 0.89, the prompt search 0.81, the release unit
0.61, the lane receivers 0.40, the framer 0.38 and the rest 0.19 or less. The spare cells with their ties and the
buffers that reach them take 18,124 um2 (0.45 point). The two singles queues take 8.87 points, 310,789 um2 of it in
their 4,894 registers. The registers of all units take 929,584 um2 (23.2 points) and their logic 271,302 um2
(6.8 points). The kit has no scan flip-flop without reset, and a tie cell has the area of ``sg13g2_buf_1`` and
drives at most 8 pins, so taking data registers off the reset would save only a few hundred um2.

Repair buffers against the fanout limit
---------------------------------------

Each of the 10,913 repair buffers is traced back through buffers, inverters and delay cells to its original
driver, as the size report does, and that driver's tree is walked forward to its N loads, the pins of cells other
than buffers, inverters and delay cells. The least tree that the kit's fanout limit of 8 allows has
ceil((N - 8) / 7) buffers, and none for N of 8 or fewer. The 1,072 logic inverters and 260 hold cells in the trees
count neither as loads nor as buffers. The need is a lower bound from the fanout alone, since it takes no account
of the wire across a 2 mm core, so the excess is an upper bound. The excess area is taken at each tree's mean
buffer area and is an estimate. The row of pads and tie cells (7 buffers, 6 over the need) is left out of the
table but counted in the sum.

.. list-table::
   :header-rows: 1

   * - Net kind
     - Nets over 8 loads, their loads
     - Buffers on them, needed
     - Buffers on nets of 8 loads or fewer
     - Excess (um2)
     - Area placed (um2)
   * - resets (``rst_n`` and the reset synchronizers)
     - 10, 14,705
     - 2,735, 2,097
     - 8
     - 646 (5,042)
     - 21,147
   * - ``scan_en``
     - 1, 15,076
     - 2,157, 2,153
     - 0
     - 4 (24)
     - 13,211
   * - ``test_mode``
     - 1, 43
     - 32, 5
     - 0
     - 27 (253)
     - 299
   * - SRAM read data
     - none
     - none
     - 288
     - 288 (2,090)
     - 2,090
   * - register outputs
     - 816, 15,938
     - 2,555, 1,827
     - 483
     - 1,211 (8,208)
     - 20,016
   * - logic outputs
     - 516, 15,028
     - 2,198, 1,744
     - 450
     - 904 (6,540)
     - 16,868
   * - all nets
     - 1,345, 60,799
     - 9,678, 7,827
     - 1,235
     - 3,086 (22,206)
     - 73,705

The counts by kind equal the size report's. The scan_en tree, which the flow's fanout tree step builds, stands
within 4 buffers of the need. The reset trees, which that step leaves to the repair, carry 646 buffers more than
they need, 554 of them on the core reset. Each SRAM has one buffer on each of its 36 read data bits, whose cause
this run did not read (the aim below gives it). On register and logic outputs 2,115 buffers stand over the need,
about 14,700 um2 at most (estimate), 933 of them on nets of 8 loads or fewer. The repair placed them for setup and
slew, so only the part that the slack allows can come back, and no repair that removes buffers was run. The clear
causes (the reset and ``test_mode`` trees) come to about 5,300 um2, and the whole excess to up to about 22,000 um2
(0.55 point), most of it from setup repair whose recovery was not tried. The table below is cut to the ten nets
with the most buffers over their need.

.. list-table::
   :header-rows: 1

   * - Original driver (net)
     - Loads
     - Placed, needed
     - Buffer masters (``sg13g2_``)
   * - ``u_core.u_resets.u_core_mux.u_cell`` (``_11067_``)
     - 13,093
     - 2,424, 1,870
     - 2236 buf_1, 11 buf_16, 146 buf_2, 16 buf_4, 15 buf_8
   * - ``u_pad_test_mode.u_cell`` (``_00977_``)
     - 43
     - 32, 5
     - 16 buf_1, 5 buf_2, 3 buf_4, 2 buf_8, 4 inv_1, 1 inv_2, 1 inv_8
   * - ``u_pad_rst_n.u_cell`` (``_00653_``)
     - 56
     - 31, 7
     - 13 buf_1, 9 buf_2, 7 buf_4, 1 buf_8, 1 inv_1
   * - register ``u_core.u_spi.u_registers.counter_clear``
     - 711
     - 122, 101
     - 100 buf_1, 19 inv_1, 3 inv_2
   * - ``u_core.u_resets.u_rx1_mux.u_cell`` (``_13323_``)
     - 373
     - 70, 53
     - 65 buf_1, 3 buf_2, 2 buf_4
   * - ``u_core.u_resets.u_rx0_mux.u_cell`` (``_13261_``)
     - 373
     - 64, 53
     - 64 buf_1
   * - ``u_core.u_resets.u_rx3_mux.u_cell`` (``_13415_``)
     - 373
     - 63, 53
     - 58 buf_1, 4 buf_2, 1 buf_8
   * - register ``u_core.g_plate[1].u_selector.single[18]``
     - 65
     - 19, 9
     - 11 buf_1, 8 inv_1
   * - ``u_core.u_resets.u_rx2_mux.u_cell`` (``_13388_``)
     - 373
     - 62, 53
     - 59 buf_1, 2 buf_2, 1 buf_4
   * - logic ``_51124_`` (``_20825_``)
     - 73
     - 19, 10
     - 2 buf_1, 17 inv_1

Read multiplexers
-----------------

The routed netlist holds 8,292 ``a22oi`` cells, 86 of them spares, and synthesis 8,204. Nearly all of the 8,206 in
the logic (89,024 um2) form the first level of the read multiplexers of the register arrays. An ``a22oi`` takes two
data bits, so one read port over N stored bits costs at least N/2 of them. The table sets each array against that
bound. Its counts come from a trace of the routed netlist of commit d0fbd49, which follows every ``a22oi`` input
back through buffers and inverters and groups the cells by the first register that drives them. A synthesis run of
the same RTL (the flow's synthesis script, 4 threads) gave the same counts within 5 per array. The area breakdown
sorts the multiplexer cells by the array behind their data inputs instead, an input counting as data when at most
4 buffers or inverters stand between it and a register, and its counts come close (2,428 for the queues, 901 for
the scatter-angle table).

.. list-table::
   :header-rows: 1

   * - Array, entries x width
     - Read ports
     - a22oi, routed / synthesis
     - Bound for these ports
   * - singles queues, two, 64 x 38
     - a pair port of two 32:1 stamp reads for both searches, and a 64:1 payload port
     - 2,436 / 2,439
     - 2,432, and 4,856 of 4,864 bits drive exactly one ``a22oi``
   * - pending stores, eight, buffer 4 x 36, prefetch 3 x 36
     - buffer 4:1, prefetch 3:1, the capture load mux, the merge's 4:1 over a plate's heads
     - 1,618 / 1,614
     - at the bound
   * - scatter-angle table, 32 x 8
     - seven: the SPI read and a lookup for each of the three candidates of each plate, all in one cycle
     - 905 (767 selectors, 138 SPI)
     - 896, and 250 of 256 bits drive exactly seven
   * - lane FIFOs, four, 8 x 41 (39 kept)
     - one 8:1 read by the ingress every core cycle
     - 618 / 618
     - 624, bits 38:37 never read and their 64 flip-flops dropped by synthesis
   * - cluster engines, two, two slots of 3 candidates
     - the older slot 2:1 into the record, the insertion muxes, the record's hold mux
     - 588 / 588
     - the hold mux is more than the selector needs (C1)
   * - pairing searches, two, four readers of 4 x 16 slots
     - no read mux, but the slot shift and a first-stamp 2:1 in each reader
     - 439 (538 with the progress and window registers)
     - a dead wrap (C2), a select built four times where two serve (C3)
   * - counters, 21 x 32
     - one 21:1 read into the SPI response
     - 317 / 317
     - 336, with 34 bits reaching the mux through other cells
   * - framer queue, 8 x 73
     - one 8:1 read into the event on the wire
     - 292 / 292
     - 292

The table leaves out the module offsets (8 x 12, 132 ``a22oi``), which are at the bound for their SPI read and
three selects in each lane, and the lane ingress (411 ``a22oi``), whose adders, compares and watermark picks read
no array. The queues, stores, lane FIFOs, framer queue and counters are at the bound, and each read port serves a
reader that needs it in that cycle. A further cut there would need fewer stored bits, which changes queue depths
that the interface makes visible (OCCUPANCY, SINGLE_DROP, EVENT_DROP). The SPI read word carries exactly the bits
that the interface document (Registers) specifies as readable, and every bit that reads as 0 is a constant. The
scatter-angle table's SPI read port (about 1,400 um2 of first-level cells) stays because SCATTER0 to SCATTER31 are
read/write.

C1 and C2 were synthesized as module variants in a scratch copy of the RTL with the flow's Liberty, dont-use list
and register policy. These runs have no pads and 1.0 ns input and output delays, so they serve for differences
only. Whole-chip synthesis of one change was no measure, since C2 alone moved the unchanged cluster engines from
588 to 848 ``a22oi``. No equivalence check was run on any candidate.

.. list-table::
   :header-rows: 1

   * - Change
     - Saving (estimate)
     - Risk and proof
   * - C1, cluster engine: load the record on every pulse of its gated clock, so ``closing`` leaves its 94 data
       muxes (the record differs only while ``cluster_valid`` is low, when the selector loads nothing)
     - 1,333 um2 an engine by module synthesis, about 2,670 um2 for both (0.066 point)
     - low, with estimated engine slack from +0.05 to +0.17 ns. The equivalence check must take the plate with the
       record registers free, and two assertions must change
   * - C2, pairing reader: drop the wrap from slot 0 into slot 3, which acts only with ``count`` at 5 or more
     - 121 ``a22oi`` but 131 um2 by module synthesis (0.003 point)
     - low. ``count`` stays at 4 or less only through the grant, so the check must take ``cuttyhunk_pairing``
   * - C3, share the first-stamp select in the queue, selected by the granted reader
     - about 32 ``a22oi``, 350 um2 (not synthesized)
     - low. The queue and reader ports change, so the check pairs ``cuttyhunk_pairing``
   * - C4, selector: look candidate 2 up over bins 0 to 21 only, since it holds at most 341 keV
     - about 80 ``a22oi``, 870 um2 (not synthesized)
     - not advised, since the proof rests on an arithmetic invariant that the checker may not find
   * - C5, release unit: subtract the cluster window after the 2:1 watermark pick
     - two 24-bit subtractors (not synthesized)
     - medium, since the compare and subtract then run in series

Carrying the scatter weight with the candidate, sharing the SPI port, dropping the framer's current-event register
or reordering the stores' FIFOs saves nothing or costs area (the weight needs 144 flip-flops to save about 512
``a22oi``) and changes register contents, so none was taken. Together C1 to C3 save about 3,100 um2.

Clock tree
----------

A tree cell's level counts from its clock's root, or from a clock gate, below which it starts again at 1 with the
gate's slew buffer. The tree builder placed 3,069 buffers with 53,215 um2 and no inverter, and the flow's own
branches add 19 buffers. Of the 355 clock gates, 322 are on core_clk, eight on each rx clock and one on
``spi_sck``. The core_clk tree has 12 levels above the gates and up to 4 below them. The least tree of a gate is
its slew buffer, ceil(registers / 8) leaves and levels of fanout 8 above them, and above the gates every pin other
than the builder's own cells goes in leaves and levels of 8. Least cells are priced at ``sg13g2_buf_4`` and a slew
buffer at its placed master, so the area difference includes the choice of masters. Note that this least tree
counts a leaf even where a slew buffer could drive 8 registers itself.

.. list-table:: Placed and least tree, tree builder cells
   :header-rows: 1

   * - Clock, part
     - Placed (buf_8, buf_16), um2
     - Least
     - Excess cells (um2)
   * - core_clk, above the gates, 2,568 sink pins
     - 508 (131, 49), 9,684
     - 369
     - 139 (4,327)
   * - core_clk, below 322 gates, 10,945 sink pins
     - 2,195 (450, 30), 35,023
     - 2,107
     - 88, with 178 over and 90 under (5,519)
   * - rx clocks, above the gates, 4 x 73 sink pins
     - 101 (17, 14), 1,862
     - 52
     - 49 (1,107)
   * - rx clocks, below 32 FIFO gates, 4 x 312 sink pins
     - 242 (212, 20), 6,047
     - 224
     - 18 (2,537)
   * - ``spi_sck`` and ``tx_clk_div``, 65 sink pins
     - 18 (4, 6), 475 and 5 (3, 1), 123
     - 14
     - 9 (386)
   * - all
     - 3,069, 53,215
     - 2,766
     - 303 (13,877)

Below the gates the excess is mostly area: ``sg13g2_buf_8`` leaves where ``sg13g2_buf_4`` would drive 8 pins, and
the extra buffer behind 237 slew buffers that drive one buffer alone. Above the gates it is the balancing buffers
at levels 6 to 10, 201 cells that drive 4.6 pins on average, in the middle and west columns. The west column's
registers, nearest the southwest pad, pass 11.5 to 11.8 cells from the pad against 10.95 to 11.1 in the east
column, so the near branches carry delay buffers that only balance them to the far registers. Insertion over the
13,168 rising-edge core_clk register and SRAM clock pins is 2.068 to 2.468 ns at slow (skew 0.399 ns) and 0.886 to
1.076 ns at fast (skew 0.191 ns), as the own clock report gives. The pairing unit (slow skew 0.387 ns) and the
framer (0.322 ns) hold both the earliest pins and some of the latest, so their spread makes most of the skew.

These are estimates from the counts, and no layout was built to confirm them. As ``sg13g2_buf_4``, the leaves would
give back about 5,000 um2 below core_clk's gates and 2,500 um2 below the rx gates, where the wire allows. Driving
the leaves from the slew buffer would save about 240 cells and 4,700 um2. A looser skew bound than the 0.6 ns that
the builder spends, or a bound on cluster diameter that keeps the leaves full, would take about 140 balancing cells
(4,300 um2) on core_clk and 50 (1,100 um2) on the rx clocks.

Hold and delay cells
--------------------

The layout holds 1,091 delay cells and hold buffers with 15,608 um2. Each was followed through other hold cells,
buffers, inverters and the lane delay muxes to the pins it serves, and hold was timed at the fast corner, scan pins
in shift mode and the other pins in both modes. An endpoint is held by skew where its slack less the delay cells
would be met with the capture clock as early as the launch clock, and by a short path where it would fail even then.

.. list-table:: Hold cells by endpoint group
   :header-rows: 1

   * - Group (endpoints)
     - Cells (um2)
     - Cause at the fast corner
   * - SRAM inputs of the eight stores (355)
     - 814 (11,808)
     - short path: 257 would fail without the cells even at zero skew, 65 by skew, 33 meet hold without them
   * - lane capture registers, test-mode delay branch included (20)
     - 130 (2,121)
     - skew in shift mode, the capture clock 1.13 to 1.37 ns after the port's launch
   * - framer (9)
     - 27 (437)
     - skew, median 0.77 ns (the ``tx_clk_div`` registers' lag behind core_clk)
   * - FIFO read side (16)
     - 29 (370)
     - skew of 0.22 to 0.49 ns in 11 of 16
   * - selectors (43)
     - 43 (312)
     - none at sign-off (worst slack 0.132 ns without its ``sg13g2_buf_1``)
   * - SPI (3)
     - 10 (154)
     - skew of about 1.0 ns in 2 of 3 (``spi_sck`` against core_clk)
   * - scan inputs of every unit (20)
     - 26 (238)
     - none but one selector endpoint
   * - the scan enable tree, two logic pins, three D pins (5)
     - 12 (167)
     - the tree and logic pins not timed as endpoints, the D pins met without their cells

The SRAM inputs take three quarters of the hold area, on short paths from the store's registers (median path 0.22
to 0.41 ns, median skew 0.04 to 0.13 ns). By unit, the area breakdown gives the stores 821 hold cells with 11,859
um2. They come back only if hold at the macro is met another way, which this run did not study. A tree change
would remove the lane capture and SPI cells, whose test clock feed comes 1.1 to 1.4 ns after the launch, and the
framer and FIFO read side cells follow from branch lags of 0.2 to 0.8 ns.

The 309 buffers of the nearest-register scan order
--------------------------------------------------

With the scan order inside a gate's run changed to the nearest register, the release's clock tree came out 309
buffers smaller. The layout before that change was rebuilt from commit 6b0b33c in a scratch worktree through
``make THREADS=4 cts``, and its synthesis netlist and ``7_global.odb`` came out byte for byte equal to the
release's. The rebuilt ``10_cts.odb`` has 3,378 tree builder cells against the release's 3,069. The builder's own
report gives 3,384 against 3,075, counts that include the buffer later removed beside the forwarding inverter and a
few cells that the repair takes off. The release's tree has the same counts in ``10_cts.odb`` and ``12_final.odb``.
The table gives the builder's own counts, whose levels are not those of the breakdown above, and leaves out
``spi_sck``, which gains one buffer, and ``tx_clk_div``, which keeps its five.

.. list-table:: Tree builder report, before the order change and in release 3.0
   :header-rows: 1

   * - Clock
     - Buffers
     - Leaf buffers
     - Levels
   * - core_clk
     - 2,973, 2,704
     - 2,214, 2,018
     - 14, 13
   * - rx0_clk
     - 97, 78
     - 57, 57
     - 10, 8
   * - rx1_clk
     - 87, 93
     - 56, 66
     - 9, 9
   * - rx2_clk
     - 109, 78
     - 63, 55
     - 10, 9
   * - rx3_clk
     - 95, 98
     - 63, 63
     - 9, 9

The core_clk tree gives 269 buffers back. Below the gates it gives 163 back with 404 fewer ``sg13g2_buf_8``, and the
release's leaves drive more pins (767 cells at 8 and 541 at 7, against 409 and 454). Above the gates it gives 106
back, since the tree before had a 13th level and 368 cells at level 12 for the free registers. The report's
core_clk latency went from 2,428.5 to 3,026.3 ps before to 2,374.1 to 2,976.5 ps.

The stitch moved no register. Detailed placement then moved 841 of the 15,076 clocked cells by 1.9 um on average
and 18.6 um at most, after the repair that buffers the new scan nets differently, and the tree builder clusters by
placement. The 309 buffers are therefore a placement effect of the new scan nets and not an order that the builder
needs. The rx clocks changed by up to 31 buffers in both directions where at most 39 of their cells moved, so the
same sensitivity can give buffers back or take them on the next layout.

Aim
---

The causes that can give area back without cutting function or slack are these:

- The clock tree's leaf sizes, the extra buffer behind 237 slew buffers and the balancing buffers, together at most
  about 17,600 um2, an upper bound from the tree counts.
- The 288 buffers on the SRAM read data pins (2,090 um2). They exist only because the kit's SRAM views give the
  read data pins' max_capacitance as ``6.4e-14`` in a library whose unit is 1 pF, where sign-off reads 64 fF. The
  layout tool's capacitance check at the clock tree stage named the 288 pins over a limit of 0, and sign-off's
  copy of the view, read as text beside the kit's, differs from it in that value alone.
- The SRAM inputs' delay cells, in part. The repair gives the SRAM clock pins 0.1 ns more hold uncertainty than
  sign-off, and the SRAM inputs ended at +0.18 ns of hold at sign-off's fast corner (+0.183 ns at the worst of the
  664 SRAM input checks in the release run's hold table, +0.300 ns at typical, +0.505 ns at slow).
- Buffers on the wide nets above the fanout need, an upper bound of 22,200 um2 with the SRAM read data buffers
  among them. Most of it was placed for setup and slew, and 5,000 um2 of it is on the resets, where the layout
  tool's cures against coupling noise keep the reset nets' edges sharp.

The read multiplexers are at the least that their readers need, with one read port for each array and the
scatter-angle table's seven ports all used in one cycle. The candidates with a simple proof (C1 to C3) give at most
about 3,100 um2, and C4 about 870 um2 more on a proof that the checker may not find. Each needs an RTL change with a
module-level proof, so none is taken in this release.

The aim is therefore the size report's window: routed utilization at most 52.5%, aiming at 52.0%, with power at
the workload at most release 3.0's 41.50 mW, held as the goal on ``power_mw`` in ``signoff/cuttyhunk.toml``.
52.0% needs 36,200 um2 and the window 16,100 um2 net.
