Cuttyhunk-CP design review
==========================

The plan of Cuttyhunk-CP, the coincidence processor of a dual-plate breast PET scanner, was reviewed before design work against the requirements and the sign-off limits.
The review worked concrete cases through the data flow, the clocking, the floorplan and the budgets, and kept only the faults that a case could show (R1 to R26).
A second review worked cases through the corrected specification (S1 to S5).
Row S6 is a defect of the lane ingress found after release 1.0 by reading the RTL against the specification, and release 1.1 fixes it.
Rows S7 and S8 are the two lane ingress readings that the test plan of release 2.0 listed as reached by no run; runs written for them failed on the 2.0 RTL, and release 2.1 fixes both by an ECO in the metal layers.
Row S9 is the restart after a stop that the test plan of release 2.1 listed as not settled; a run written for it failed on the RTL of release 2.1, and release 2.2 fixes it by a second ECO in the metal layers.
Rows S10 to S13 are defects of release 3.2 in the lane ingress, the release unit and the SPI constraints; a run written for each of S10 to S12 fails on the RTL of release 3.2, and release 3.3 fixes all four in a new layout.
Rows S14 to S16 are defects of release 3.3 in the time base and the release time; phases written for each fail on the RTL of release 3.3, and release 3.4 fixes all three in a new layout.
Rows S17 and S18 are defects of release 3.4 in the release time: a phase written for S17 fails on the RTL of release 3.4, an assertion on the steps of R added with its fix showed S18 in an existing run, and release 3.5 fixes both in a new layout.
Rows S19 to S21 are defects of release 3.5 in the time base, the release time and the width of the times after the lane ingress; a phase written for each fails on the RTL of release 3.5, and release 3.6 fixes all three in a new layout.
Row S22 is a layout defect of release 3.6, a spacing of the core ring that breaks a rule of the kit which sign-off's DRC cannot see, and release 3.7 fixes it in a new layout.
The plan of release 2.0 was reviewed in the same way (R27 to R33), and so were the plans of release 3.0 (R34 to R41), release 3.1 (R42 to R46) and release 3.2 (R47 to R50).
Each row gives the failing case, its severity, the fix or the reason for none, and what covers it.
Bench runs are named as they are chosen with ``+test=NAME``, and their scenarios are listed in the test plan.

Every fix stands in the specification, the interface document or the integration notes, and the section is named where it helps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A lagging lane's word lifts R by 120 cycles and leaves an 18-hit backlog on plate 0 and a 9-hit one on plate 1. The plate 1 single of a true pair leaves its engine 9 cycles before its partner, and a fixed release lag lets it go unpaired. A delayed pair can never form.
     - serious
     - Each engine sends a progress time with its singles. A window is judged against the other plate's progress, plate 0 singles wait for the delayed search, and each singles queue holds 64 (Pairing unit).
     - bench ``workload`` and ``pairing`` (a pair at the end of the longer backlog, DELAY at 8 and 64)
   * - R2
     - R advances in steps of about 13 cycles, so both hits of a two-hit photon become eligible together. The timeout closed the first hit alone in the cycle the second was offered, giving two singles below the energy window.
     - serious
     - A slot closes on timeout only in a cycle in which no eligible hit is offered (Cluster engine).
     - bench ``pairing`` (20 two-hit photons with each hit below the energy window) and ``workload``
   * - R3
     - With one open cluster, an unrelated hit sorting between the two hits of a photon (a1, b, a2) closes the photon's cluster early, for about 3% of multi-hit photons at 20 Mhit/s a plate.
     - serious
     - Two open-cluster slots, the older closing first and at most one a cycle (Cluster engine).
     - bench ``pairing`` (that order, and three interleaved photons)
   * - R4
     - A 3-entry prefetch with a 4-cycle refill gives 20 hits in 27 cycles, while a stall counter still reads 20 of 20, and an idle engine reads 0 of 0.
     - serious
     - A throughput probe counts the cycles from the first to the N-th take and the run fails if it never completes. The prefetch covers the refill latency (Sizes and margins).
     - bench ``workload`` and the sign-off goal ``bench_catchup_hits_per_cycle`` of at least 1.0
   * - R5
     - An event takes 20 core cycles. A catch-up burst of 38 cycles can make 38 to 76 events while 2 are sent, and back-pressure would stall the engines and overflow the lane FIFOs without a count.
     - serious
     - Nothing downstream of the stores stalls an engine. The framer drops a whole new event when its queue is full and counts it, and the link ceiling is stated (Output framer).
     - bench ``overflow`` (sent events and EVENT_DROP against the pair counters)
   * - R6
     - A stale lane readmitted 256 cycles behind pulls R back, so its older words are stored behind later hits. A lane reset for 50 cycles on a board 100 cycles behind is lost for good or reorders.
     - serious
     - R never moves backward. A returning lane joins on its first word at or after R and its older words are dropped and counted, and R waits for every enabled lane after ``rst_n`` or stop (Release time).
     - bench ``resets`` (lane reset on a lagging lane) and ``stale`` (a returning lane, staggered starts)
   * - R7
     - A lane whose cable is pulled keeps a 16-bit watermark that reads as leading once the others have moved 512 cycles on, so the healthy lanes go stale. A stop of 700 cycles makes every new word look late, and a board 600 cycles behind reads as 424 ahead.
     - serious
     - Lane times are unwrapped to 24 bits, a lane without a word for 192 cycles is not recent, and such a lane takes part in no compare (Lane ingress, Release time). A lane that returns from a reset or a silence more than 512 cycles behind R still reads as ahead, because a 16-bit stamp cannot tell, and it leads the release time until the other lanes catch up with it.
     - bench ``stale`` (3000 silent cycles, a stop of 700 cycles, a lane back 600 cycles behind) and ``wrap``
   * - R8
     - The SPI domain's reset was released by the first two ``spi_sck`` edges of the first transfer after ``rst_n``, which then took its header from edges 3 to 10.
     - serious
     - The bit counter and header register are reset by ``rst_n`` or ``spi_cs_n`` high, asserted and released asynchronously (SPI register port).
     - bench ``registers`` (a write in the first ``spi_sck`` cycle after ``rst_n``) and ``resets``
   * - R9
     - Shifting a pattern through the core reset synchronizer pulses the core reset, and a 1 passing a LANE_RESET bit clears that lane, in the middle of scan shift.
     - serious
     - In test mode every asynchronous reset comes from the ``rst_n`` pin through a reset mux, and the register-driven and ``spi_cs_n`` resets are off (Crossings and resets).
     - the project's scan shift simulation through both chains, with patterns through the reset registers
   * - R10
     - Data and the forwarded clock launched on one edge left about 0.5 ns of setup at the board with the pad at 4.3 ns, and the extra late latency of a divided clock behind a mux could make it negative.
     - serious
     - The forwarded clock comes from a register on the falling edge of core_clk, inverted, so it rises 11.25 ns after launch. The budget gives about 4.6 ns of setup and 1.3 ns of hold margin (Clocks).
     - sign-off slack (setup and output_hold, func, slow and fast), and the data-sheet table in the integration notes
   * - R11
     - A core sized at 52% from the synthesized area ends at 57 to 61% once scan (11 to 13%) and the tree and repair (15 to 20%) are in, and a core below 1.70 mm no longer holds two SRAM columns.
     - serious
     - The core is sized for the placed area (about 1.9 mm a side), resized once after the first placement, and never narrower than two SRAMs with halos and the centre channel (Sizes and margins).
     - ``tests/check_floorplan.py`` (``make check-floorplan``) on the placed and the routed design
   * - R12
     - The locked ceiling of 64,000 cells lets the synthesized netlist reach 96,000 cells against an estimate of 32,000.
     - serious
     - Not adopted. The count is an estimate that synthesis settings alone move by half, so the ceiling stays at twice it. After the first full layout the planned size was corrected to about 62,500 placed cells, which the plan's own queues, buffers, FIFOs and counters need (specification, Planned size), and the project's size report holds the placed count within 10% of it.
     - the project's placed cell count, at the first synthesis and every layout
   * - R13
     - An output reset at beat 4 leaves the board four beats and misframes every later event, and resetting the divider stops ``tx_clk``.
     - minor
     - The output reset acts at the next event boundary and leaves the divider alone (Output framer).
     - bench ``resets`` (output reset in mid-event)
   * - R14
     - With the lanes stopped, R freezes, and the last entries and open clusters never leave.
     - minor
     - Stop starts a flush that makes every entry eligible and closes the slots, and the counters hold only after it (Stop and flush).
     - bench ``stop``
   * - R15
     - Moving an offset from +32 to -32 cycles in traffic puts a word at 973 behind a stored 1032.
     - minor
     - Offsets can be written only while their lane is disabled or in reset, and a refused write sets OFFSET_REFUSED.
     - bench ``errors`` and ``registers`` (refused write in traffic)
   * - R16
     - The rx and SPI clocks come from pads and get no clock during shift.
     - minor
     - Every clock other than core_clk has a test mux by its source (Clocks).
     - the project's scan shift simulation, and sign-off slack in mode shift
   * - R17
     - The counters' width, wrap and clearing were unstated.
     - minor
     - Counters are 32 bits, wrap, and are cleared together by COUNTER_CLEAR (interface document, Registers).
     - bench ``errors`` (clear against increments) and ``registers``
   * - R18
     - A hit waiting in a write buffer while its store's head is empty lets a later hit of another store go first.
     - minor
     - A store that holds entries but has no valid head blocks the merge, and the write buffer bypasses into the prefetch (Pending store).
     - bench ``workload`` (the catch-up burst)
   * - R19
     - Error counters in an rx domain can be torn when read from core_clk.
     - minor
     - Drops cross the FIFO as flagged entries, so every counter is in core_clk.
     - bench ``errors`` (parity and range errors in traffic)
   * - R20
     - The 9-cycle bound was counted from the SRAM read, which the prefetch makes long before the hit is eligible.
     - minor
     - The bound counts from the engine's take of the closing hit, or its timeout close (Kinematic selector).
     - the RTL's latency assertion, active in every bench run
   * - R21
     - The plan's backlog of 20 hits a store was short, since the lag limit, offset span and window give about 25.
     - minor
     - The figures are corrected and size the queues (Sizes and margins).
     - bench ``workload``, which prints the OCCUPANCY maxima
   * - R22
     - With the capture registers by their pads, hold at the pins allows about 2.9 ns of rx clock insertion, not 3.5 ns.
     - minor
     - The capture registers have their own short clock branch of about 1.5 ns (Clocks).
     - the project's lane report and rx insertion script
   * - R23
     - The farthest core_clk sinks, the northeast stores and lane 3's FIFO read side, are about 3.2 mm from the pad, and a clock gate needs a buffer after it to keep the 150 ps slew.
     - minor
     - The tree is budgeted to those sinks (Clocks).
     - the project's core_clk insertion and skew script
   * - R24
     - The Liberty capacitance limit of the 16 mA output pad is 2.1 pF and that of the 4 mA pad 0.66 pF, against a board load of 10 pF.
     - minor
     - Every output uses the 16 mA pad, and its outside pin is listed under ``[[timing.macro_pin]]``.
     - sign-off electrical
   * - R25
     - The locked limits name no crossing for ``stop`` and set no clock insertion, skew or utilization goals.
     - minor
     - Not adopted in the locked file. Crossings follow the implementation's register names, so the sign-off configuration names ``stop``, ``rst_n``, ``spi_cs_n`` and the handshakes. The command counts latency, skew and utilization over other sets, so the project's own scripts measure the specification's figures.
     - sign-off crossings, and the project's clock scripts and ``tests/check_floorplan.py``
   * - R26
     - Hold into the SRAMs at the fast corner would need about 1,100 delay cells on A_DIN, A_BM and A_ADDR.
     - minor
     - A_BM is tied high in the SRAM wrapper, which takes its 64 inputs out of the hold repair.
     - sign-off slack (hold, func, fast)
   * - R27
     - The utilization band named no stage of the layout, while in release 1.0 the cell area grew by about 2 points of utilization from the first placement to the routed layout.
     - serious
     - The band is judged on the routed layout by the size report. The CI check of the placed design holds a placement figure of its own, derived from the measured growth.
     - run record "Area recovery and spare cells", and the CI floorplan check with its fault test
   * - R28
     - Area recovery would spend the setup margin that the unextracted metal fill needs. On the worst path of release 1.1, a tenth more wire capacitance cost 0.124 ns.
     - serious
     - Area recovery and the repair on extracted parasitics leave at least 0.15 ns of setup slack at the slow corner, timed with a tenth more wire capacitance.
     - run record "Repair on extracted parasitics", and ``make margins``
   * - R29
     - ``make signoff`` would still have signed off the ECO of release 1.1.
     - serious
     - The ECO's configuration, patch, ``[frozen]`` table and make targets retire with the RTL change that takes its fix in, and ``make signoff`` signs off the flow's own layout.
     - run record "Release 2.0"
   * - R30
     - A spare cell that a later fix puts to use would be left out of the scan, equivalence and size checks with the unused spares.
     - serious
     - The checks leave out only spares whose outputs drive nothing, found by query and not by name (integration notes, Spare cells).
     - the fault tests of the project's own scripts, and the floorplan check's fault test for a used spare. The first metal-only ECO has not run yet.
   * - R31
     - Raising the die area goal to make room would relax a target of the locked limits.
     - serious
     - Not adopted. The outline stays, and the best utilization is stated with the limit that sets it.
     - run record "Area recovery and spare cells"
   * - R32
     - The spare cells' count, pitch and reach disagreed with one another.
     - minor
     - All three are derived from a grid of 200 um centred in the core and a row along each store channel (Spare cells).
     - run record "Area recovery and spare cells", and the CI floorplan check with its fault test
   * - R33
     - Spare flip-flops joined to the clock, scan enable and reset trees by a fix would overload nets already at the fanout limit.
     - minor
     - The spare flip-flops are on the trees when the layout is built, and in this design they are clocked from the start (Spare cells).
     - sign-off electrical and crossings, in run record "Release 2.0"
   * - R34
     - Raising the die area goal to 7.8e6 um2 for 52% would relax a locked target again, and every earlier release, rebuilt beside the raised limits, would fail its lock check.
     - serious
     - Withdrawn. The outline stays, utilization stays listed unless a cause recovers it, and each earlier release is rebuilt with the limits and testbench that its commit carries (release notes).
     - size report and lock check of the release run of release 3.0
   * - R35
     - The CI placement figure (51.6 +- 0.5%, the routed 53.3% less 2.0's growth) and the routed window cannot both hold once the area changes.
     - minor
     - The placement figure is derived again from the growth measured on the 3.0 layout: 52.9% routed less 1.5 points, 51.4% (Floorplan).
     - CI floorplan check on the 3.0 placement
   * - R36
     - At core heights of about 2,026 to 2,034 um a spare grid row touches an SRAM halo and eight clusters drop.
     - minor
     - Not adopted, since the outline stays.
     - none in release 3.0
   * - R37
     - The IR analysis's feed points are coordinates of the present pad ring.
     - minor
     - Not adopted, since the outline stays.
     - none in release 3.0
   * - R38
     - A coarse enable misses a load that must happen: a slot's open bit gated on a hit in flight stays open after a timeout close, store_valid gated on hit_valid writes every cycle, progress stages gated between singles stop the end-of-stream mark, and slot data gated on an open cluster miss the first hit after ``rst_n``.
     - serious
     - A gated group's enable is its load condition or a superset of it; valid bits, pulses, progress and waiting flags, counters, pointers and synchronizers are not gated; each gated group has an assertion that its next state without the gate equals its value while the enable is low (Clock gates).
     - the twelve bench runs on the 3.0 RTL in both simulators with every assertion armed, the ``stop`` run's flushes ending; each group's assertion seen to fail with a narrowed enable (run record "Release 3.0")
   * - R39
     - The area that gating recovers is a gross figure: the loop's registers keep their muxes and each gate with its buffer adds area, so at most about 0.6 point comes back.
     - minor
     - The aim is set from the register list (53.0%), and the pending row stays unless it closes.
     - size report of the 3.0 release run (run records "Registers clocked on every cycle" and "Release 3.0")
   * - R40
     - A mutant that holds an enable high reproduces release 2.2's behaviour, which the locked testbench can't see, and the mutant figure had one mutant of margin over its bar.
     - minor
     - Exact enables where the loop allows; the mutant check runs on the first 3.0 RTL in CI, and a survivor is listed with its reason.
     - sign-off ``mutants`` on the 3.0 RTL (test plan, Faults that no run can show)
   * - R41
     - The ECO make settings overrode the hand-off's database, DEF, GDS and report, and CI's function step, the quick sign-off, the ECO picture and ``bench-eco`` used the ECO configuration, so a 3.0 build would hand off 2.2's views.
     - serious
     - Those settings, targets and both ECO instantiations left in the base commit of release 3.0; the ECO template stays for the next fix.
     - ``make handoff`` after ``make signoff`` from a clean clone, its GDS the one that sign-off checked
   * - R42
     - Spending the skew budget between branches lands on the one-cycle loops: without balancing, the middle band takes the clock before the northeast store channel, and the merge loop launches in stores 6 and 7 and captures in the middle band in one cycle, so 0.5 ns of skew would take its slack from +0.415 ns below zero and even 0.2 ns below the +0.3 ns floor.
     - serious
     - The tree stays one tree that the builder balances, since the new leaves left at most 149 cells above the gates over the least tree for a spent budget to give back. The merge loop, the stores into their engine and the engine's own loop are timed on the 3.1 layout, and the +0.3 ns floor holds after the tree change.
     - ``make loop-slack`` on the 3.1 layout, slow and fast (run record "Area recovery in release 3.1": merge loops +0.777 and +0.548 ns at slow), and sign-off ``slack`` of the 3.1 release run
   * - R43
     - The margin gate's base was not sign-off's: it read +0.332 ns on both 2.2 and 3.0 while sign-off read +0.189 and +0.415 ns, and a gate passed at +0.01 ns on a base 0.143 ns kinder is about -0.13 ns on sign-off's.
     - serious
     - The gate times sign-off's DEF with propagated clocks, checks the DEF's sha256 against sign-off's report, and judges its figure at a tenth more capacitance less any difference by which its own base reads kinder than sign-off's. The ideal clocks were the cause.
     - ``make margins`` of the 3.1 release run against its final DEF's sum, and the path comparison in the run record "Margin gate against sign-off"
   * - R44
     - A narrowed read path that loses a counter's upper bits passes the locked testbench, the mutant bar and the netlist-to-RTL equivalence, since no run reaches bits 24 to 31.
     - serious
     - Each changed module is to be proved equal to its 3.0 module before layout. Release 3.1 changes no RTL module: the read multiplexers were found at the least that their readers need.
     - none needed in 3.1, since ``rtl/`` is the 3.0 RTL (run record "Area at release 3.0", Read multiplexers)
   * - R45
     - The clock tree's excess was overstated: each of the gates drives its own subtree, and the other clocks have their own levels, so the least tree is about 2,540 cells and the excess about 530, not 900.
     - minor
     - The least tree is counted per gate and per clock from the 3.0 netlist and sets the tree's share of the aim.
     - ``make clock-tree-breakdown`` on the 3.0 layout (run record "Area at release 3.0", Clock tree)
   * - R46
     - The size report's band on the placed count (within 10% of 62,500) fails before 52.0% is reached if the area comes out of repair buffers.
     - minor
     - The specification corrects the planned placed count to 59,000 from the 3.1 layout with the cells removed by cause (Planned size), and the size report holds the placed count within 10% of it; the synthesized count stays the design's size.
     - size report of the 3.1 release run (58,963 placed cells)
   * - R47
     - The utilization window cannot pay for a layout on slower loads: 3.1 routes 3,700 um2 under 52.5%, and the kit's views slow every late path at slow, which repair pays for in area.
     - serious
     - The 3.1 database is repaired on the kit's views in a scratch copy first; the release gets a net area budget, paid in order by the SRAM-input delay cells, the reset noise cures and the read multiplexers, and the size report is a valid reason for an RTL change. The scratch repair added about 1,300 um2 and left -0.049 ns; a new layout by the 3.1 flow came to 52.60%, and the noise cures and an earlier SRAM clock brought 3.2 to 52.43% with the RTL unchanged.
     - run record "Timing views of the kit"; size report and power of the 3.2 release run
   * - R48
     - The cell count of the two cell Liberty revisions was wrong: both hold 84 cells, not 89.
     - minor
     - Corrected.
     - ``make views-diff`` (84 cells in both at each corner)
   * - R49
     - The kit's pad views add an analog pad cell, which the summary of the differences missed.
     - minor
     - The specification states that no instance uses ``sg13g2_IOPadAnalog`` (Timing views).
     - ``make views-diff`` on the 3.1 netlist: 79 pads of six kinds, no analog pad
   * - R50
     - The pad LEF differs in more than its corner site: the platform's 1 um filler carries 80 um wide obstructions on Metal3 to TopMetal1, the kit's 1 um.
     - minor
     - The specification gives the layout views' differences as the reason they stay the platform's (Timing views).
     - none needed, since no layout view changes
   * - S1
     - A lane silent for more than 1024 cycles came back with a wrongly unwrapped time and never rejoined, and lanes starting after reset shared no epoch.
     - serious
     - A lane that is not recent places its word in the window from 960 cycles before the time base T to 64 cycles after it, a recent lane at or after its last time as well, and T runs on while a lane is silent (Lane ingress, Time base). Until release 3.2 a lane that had not joined took the wide time nearest R, which row S10 shows to fail for a board more than half a stamp period behind.
     - bench ``stale`` (a 3000-cycle cable drop, staggered first words around a stamp wrap)
   * - S2
     - The 24-bit time wraps after 1.97 ms, and a plain maximum then froze R.
     - serious
     - Every compare, maximum, minimum and difference of wide times uses the signed modular difference (Time).
     - bench ``wrap`` (the wide time crossing its wrap in traffic)
   * - S3
     - The stop flush could not finish pairing, and singles from before a stop could pair with new ones after the restart.
     - serious
     - Each engine sends an end-of-stream mark, the flush ends only when the pairing queues are empty, and a restart waits for the flush (Stop and flush).
     - bench ``stop`` (pairs at the end of the stream, a restart with old stamps, a stop shorter than its flush)
   * - S4
     - A rejoining lane with unequal module offsets stored hits older than R.
     - serious
     - Every hit before R is dropped and counted in LATE, whether its lane has joined or not (Lane ingress).
     - bench ``stale`` (a lane rejoining with offsets of -32 and +32 cycles)
   * - S5
     - Scan capture paths between clock trees were never timed for hold, because the shift mode held ``scan_en`` high.
     - serious
     - The shift-mode constraints leave ``scan_en`` free, so shift and capture are both timed at 25 MHz (Modes and test). The run of commit 6130ff0 met hold on every capture path between clock trees and missed it at the 20 lane capture registers fed from the pins (-2.94 ns slow). Each of them now takes its data through a test-mode delay mux whose test branch the shift-mode hold repair fills (Lane inputs), and the whole sign-off of commit 551e2cc's layout meets shift hold at every corner (lane capture registers +0.601 ns slow, +0.231 ns fast). Closed.
     - sign-off slack (setup and hold, shift, slow and fast)
   * - S6
     - A lane that had left the joined state but was still recent kept a word older than its L when the two extensions agreed and the word was at or after R, so L moved backward, the lane joined, and the old hit was stored and paired.
     - serious
     - Releases 1.1 to 3.3 dropped a word older than L on a recent lane as late. From release 3.4 on a word older than its lane's last word is outside the order that the interface document (Lane words) asks of the boards, and a recent lane places every word at or after L (row S14), so L never moves backward.
     - none since release 3.4: the run that covered it sent words outside the lanes' order, and its place in the bench went to ``lagging``
   * - S7
     - A hit that joined a lane stale by lag showed the lane LIVE for a cycle and JOINED for two, because the lag check is a register after the join. In that cycle the lane's watermark entered the R candidate, and as the last lane that R waited for it started R at once. In a scenario where R waits for that lane, the 2.0 RTL then counted 16 hits late that the specification keeps.
     - serious
     - A lane is live only once it was joined and recent in the cycle before as well, so the lag check has judged it, and R starts once every enabled lane is live (Release time). JOINED may read 1 for up to two cycles on such a hit, which the interface document's outcome table states. Release 2.1 carries the fix into the layout of release 2.0 on its spare cells.
     - bench ``lag_cases``, its first two phases (28 STATUS reads through about 640 such joins on each of two lanes, and the last awaited lane joining stale by lag), which fail on the 2.0 RTL and pass on the RTL of release 2.1 (run record "Release 2.1"); the bound of two cycles on JOINED is held by an assertion of the release unit from release 2.2 on, which every bench run evaluates and which a bound of one cycle trips in ``lag_cases`` (run record "Release 2.2")
   * - S8
     - On a lane that had left the joined state but was still recent, a word whose extension from L differed from the one against the first word's time was taken while R was invalid, with the reference's extension: L moved back by a stamp period, the lane joined and the hit was stored and paired.
     - serious
     - Release 2.1 dropped such a word as late. From release 3.3 on a word has one placement, against the time base and from release 3.4 at or after L (rows S10 and S14), so the case no longer arises.
     - none: the phase of ``lag_cases`` that covered it up to release 3.2 gave way to the restarts of row S10
   * - S9
     - Each engine kept its progress time from before a stop until its first bound after the restart, and the pairing unit took it as a bound. A restart whose stamps lie behind that progress, cut by a second stop a few cycles after its first words, brought plate 0's first single to the pairing unit a cycle before its plate's first bound, and the RTL's own assertion that no single is older than its plate's progress fired. Read from the RTL, a plate whose stores block at the start of R would keep the old progress while the other plate's singles arrive, so that their first windows could be judged early and their pairs lost; no run has shown this.
     - serious
     - From ``rst_n`` or the end of stop until its first progress time an engine sends a waiting flag beside its progress, in step with it through the selector, and a search judges no window against a drained plate that is waiting and passes over none of the other plate's singles as alone (Stop and flush, Cluster engine, Pairing unit). The interface document's outcome table gives the restart's row. Release 2.2 carries the fix into the layout of release 2.1 on its spare cells.
     - bench ``stop``, its restart cut by the last stop, which fails on the RTL of release 2.1, and its restarts 40 cycles ahead, 600 cycles behind and 490 cycles behind; bench ``resets``, starts after ``rst_n`` in each quarter of the stamp ring (run record "Release 2.2")
   * - S10
     - A board that falls more than half a stamp period behind the others was placed a stamp period wrong. On a recent lane that had left the joined state by lag, a catch-up step of more than 512 cycles read as a step back, so the board's words were dropped and L drifted into the wrong period, and the lane never rejoined while the board kept sending. At a restart after stop, a board 565 cycles behind read as 459 cycles ahead, took the leading time and R with it, and the boards in step lost every hit, whichever board's word came first.
     - serious
     - The release unit keeps a time base T that runs on through stop, and a lane that is not recent places its word in the window from 960 cycles before T to 64 cycles after it; a board may trail the others by up to 900 cycles, which the interface document states as a board requirement (Lane ingress, Time base). Release 3.3, with the placement of recent lanes of row S14 from release 3.4.
     - bench ``stale`` (lane 3 caught up by one step of 600 cycles, then 20 paired hits) and ``lag_cases`` (two restarts with lane 3 640 and 860 cycles behind, lanes 0 and 2 sending first in one and lane 3 in the other), which fail on the RTL of release 3.2 (run record "Release 3.3")
   * - S11
     - A hit that joined its lane as R moved was checked against R a cycle after the join, but the lane entered R only two cycles after it, and R held only in the cycle in which the lane turned live. In the cycle between, R advanced on the other lanes past the stored hit, the engine's progress followed, and the hit's single reached the pairing unit after its plate's progress: the RTL's assertion fired, or the prompt pair was lost and a delayed event sent with a time difference far outside the window.
     - serious
     - R holds in every cycle in which a lane is joined and recent but was not live in the cycle before, and the join compares with R of its own cycle (Release time). Such a hit is stored and paired or dropped as late. Release 3.3.
     - bench ``pairing``, its third segment (12 trials of a first hit after a silence that leaves its FIFO from 2 cycles before to 2 after the marker that moves R), which trips the assertion in 6 trials on the RTL of release 3.2
   * - S12
     - The first words of two lanes that left their FIFOs in one core cycle after ``rst_n``, stamped 0xFFE0 and 0x0020, were both unwrapped before the release unit had a reference, so both took the upper bits zero and ended a stamp period apart. One lane was then stale by lag for good and its hits were late, or the other three lanes lost every hit.
     - serious
     - A lane places its word in the stage after the FIFO, where the lowest lane's word seen in that cycle sets the time base and the other words of the cycle are placed against it (Time base). Release 3.3.
     - bench ``wrap`` (the two first words in one cycle after ``rst_n``, and one cycle apart at a restart), which fails on the RTL of release 3.2
   * - S13
     - The functional constraints timed ``spi_mosi`` and ``spi_cs_n`` against the rising edge of ``spi_sck``, where a mode 0 controller launches them on the falling edge, so setup was timed over a whole period (35.09 ns of slack at slow on release 3.2) and the hand-off SDC and the data sheet carried the error.
     - minor
     - Both inputs take their 10 ns budget against the falling edge (``-clock_fall``); the crossing bound on ``spi_cs_n`` is unchanged, since a bounded path starts at the input delay alone (integration notes, SPI). Release 3.3.
     - sign-off slack and the data sheet of the release run of release 3.3
   * - S14
     - A lane whose board had a backlog placed its words against T alone, at most 64 cycles after it. With every board lagging 150 to 200 cycles, T had been taken back to the lagging words (row S15) or set from them at ``rst_n``, so when one board's backlog emptied its next word lay about 176 cycles after T, was placed a stamp period behind, read as older than L and was dropped; the lane never joined again while the others lagged, and every hit of its modules was counted in LATE (20 of 20 pairs lost in one run, and 6 of 20 hits with one lane enabled alone). The same followed a ``rst_n`` while every board lagged alike.
     - serious
     - A recent lane places its word at or after its last time as well as in T's window, so its own order settles the period of its next word however far it steps forward, and the word raises T (Lane ingress, Time base). Release 3.4.
     - bench ``lagging``, its first, second and fourth phases (every board lagging while lane 2's backlog empties, the same after ``rst_n``, and lane 0 enabled alone 227 cycles behind and caught up), which fail on the RTL of release 3.3 with LATE2 at 20, lane 2 neither joined nor live, and LATE0 at 20
   * - S15
     - After 192 cycles with a recent lane and no word within 128 cycles of T, the next word took T in running too. A lane enabled alone whose board lagged 220 cycles took T back to its own time, and the lanes enabled again 500 cycles later led T by more than 64 cycles, were placed a stamp period behind and lost every hit as late until that board caught up.
     - serious
     - The check that lets a word take T runs only from a restart after stop until a word confirms or takes T (Time base). Release 3.4.
     - bench ``lagging``, its third phase (lane 0 enabled alone 200 cycles behind for 500 cycles, then every lane with 20 pairs), which fails on the RTL of release 3.3 with lanes 1 to 3 out of STATUS and PROMPT at 0
   * - S16
     - With every lane disabled or in reset for about 730 cycles in running, R held while T ran on, and the first lane back moved R by more than half a stamp period. The engines' progress, which moves forward only in 16-bit comparisons, read the new bound as earlier than itself and held, so singles reached the pairing unit older than their plate's progress: the RTL's assertion fired, and with assertions off a MULTIPLE and a DELAYED were counted that the traffic did not hold, or a prompt pair was lost.
     - serious
     - While no lane is joined and recent, R follows T less 320 cycles, so it keeps up with the boards' time and the first lane back moves it by less than 400 cycles (Release time). Release 3.4.
     - bench ``lagging``, its fifth phase (every lane disabled for 730 cycles, lane 0 back alone, then every lane with pairs), and ``errors`` (every lane held in reset for 730 cycles, then back with traffic at once), which trip the RTL's assertions that no single is older than its plate's progress or than the previous single of its plate on the RTL of release 3.3
   * - S17
     - A lane enabled alone whose board fell 564 cycles behind the boards that kept sending stayed live, because the leading time was its own watermark, and R stayed with it. When the other lanes were enabled again, the first lane in step took lane 1 out by lag and R moved 564 cycles in one cycle. The engines' progress held, and the next single stopped the run on the RTL's assertion that no single is older than its plate's progress; with assertions off DELAYED and MULTIPLE were miscounted.
     - serious
     - The stores, engines, selectors and pairing unit keep 18-bit times, so the step of R as the lanes in step take the lone lane out by lag leaves every stored hit in order (row S21, specification, Time). An assertion in the release unit checks every step of R. Release 3.6; release 3.5 bounded every live lane against T instead, which row S19 undoes.
     - bench ``lagging``, its sixth phase (lane 1 enabled alone while its board falls 564 cycles behind, then every lane with traffic through the write), which fails on the RTL of release 3.4 at its STATUS read with lane 1 still joined and live, and then on the progress assertion
   * - S18
     - After a stop, lane 3's board 860 cycles behind sent the first word of the restart and lanes 0 and 2 joined 7 cycles later. In the cycle in which they turned live the lag check had not yet taken lane 3 out, so every enabled lane was live and R started at lane 3's watermark, then moved 899 cycles two cycles later. No hit was sent in that stretch, so no pin showed it.
     - moderate
     - R starts only after two cycles in which it would not hold, once the lag check has judged every lane that turned live (Release time). Release 3.5.
     - bench ``lag_cases``, its restart with lane 3 first, which reaches the case. Without the fix R would step 899 cycles, which release 3.5's assertion caught; from release 3.6 on such a step lies within the assertion's 1024-cycle bound and the 18-bit ordering (row S21), so no run fails without the fix
   * - S19
     - Every board's stamps stood still for 673 cycles while the boards kept sending markers, then ran on 673 cycles behind their former time, in step. T ran ahead of every lane, and the bound against T of row S17's first fix took out every lane, the leading one too, within 45 cycles once their watermarks fell 384 cycles behind T. R then followed T less 320 cycles and every later hit was counted in LATE (LATE 27, 43, 29 and 36, PROMPT 0 after 2,000 cycles of traffic).
     - serious
     - A lane is stale by lag only against the leading lane, so every lane within LAG_LIMIT of it stays live however far every board trails T (Release time). Release 3.6.
     - bench ``lagging``, its eighth phase (every board 673 cycles behind T together, traffic before and after), which fails on the RTL of release 3.5 at its STATUS read 480 cycles into the stand-still with every lane out
   * - S20
     - After a stop in which the boards kept their stamps, lane 1 alone was enabled while its board lagged 229 cycles, and the other boards sent markers to their disabled lanes. No taken word lay within 128 cycles of T, so after 192 cycles of the restart's check lane 1's word took T back about 225 cycles, and the lanes enabled later, in step with the leading board, were placed a stamp period behind and lost every hit as LATE.
     - serious
     - The words that disabled lanes read and discard confirm T in the restart's check, so T keeps the leading board's time; they never raise or take it (Time base; interface document, Lane words). Release 3.6.
     - bench ``lagging``, its seventh phase (the restart with lane 1 alone 229 cycles behind, then every lane with pairs), which fails on the RTL of release 3.5 at its STATUS read once every lane is back, with lanes 0, 2 and 3 out
   * - S21
     - Board 2's backlog emptied while every other board lagged 667 cycles. Its word raised T, the other lanes went stale by lag, and R stepped 716 cycles in one cycle. The stores, engines and pairing unit ordered 16-bit stamps, so the hits that the step left behind R read as after it: release 3.5's assertion on the steps of R stopped the run, and release 3.4 stopped on a single older than the previous single of its plate.
     - serious
     - The stores, engines, selectors and pairing unit keep the low 18 bits of the wide time, which order any two times less than 2048 cycles apart, and the boards' bounds keep compared times within about 1,300 cycles (Time). The assertion bounds a step of R at 1024 cycles. Release 3.6.
     - bench ``resets``, its fifth start (board 2 skipping a 667-cycle backlog after ``rst_n`` with a cluster window of 1000 ticks and offsets of 28 to 32 cycles), which fails on the RTL of release 3.5 on the assertion on R's steps in both simulators
   * - S22
     - The core ring's VDD and VSS sides on TopMetal2, each 10 um wide, stood 3 um apart along the south and north core edges, over a run of 2,048 um. The kit asks 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (rule TM2.bR). The kit's DRC deck measures that rule between TopMetal2 and its own wide parts with shielding, which hides every pair of two wide lines, so sign-off's DRC passed.
     - moderate
     - The ring's two supplies stand 5 um apart (specification, Power), and the project's own check ``wide_spacing`` runs the rule on the GDS without shielding in every ``make signoff``. Release 3.7.
     - own check ``wide_spacing``, which finds the two places at (1377.60, 358.50) and (1377.60, 2397.12) in the GDS of release 3.6 and none in that of release 3.7, and its fault test in ``make checks-test``
   * - S23
     - During a stop every board moved its stamps 69 cycles forward. Board 0 stamped its words 6 cycles behind its time and the other boards 20, so board 0's hit, the restart's first word, lay just beyond T + 64 cycles and was placed 1,024 cycles early, while a marker of a third board lay inside the window, confirmed and raised T, and placed the plate 1 partner in the right period. The prompt pair was never formed. With markers alone and a move of 73 cycles every lane joined a stamp period early, and when a later marker fell a tick inside the window R stepped 1,024 cycles in one cycle.
     - serious
     - While the restart's check runs, the words taken in the window's first 64 cycles are noted, and a word in its last 64 cycles that lies less than 64 cycles before a noted word is placed in that word's stamp period and neither confirms nor raises T. A discarded word confirms T only up to 32 cycles after it, and boards that move their stamps during a stop move them alike and stay within 32 cycles of one another (Time base; interface document, Lane words). Release 3.8.
     - bench ``lagging``, its ninth phase (three restarts after every board moved its stamps alike: the leading board's hit beyond the edge first, markers alone, and the lower-edge order), which fails on the RTL of release 3.7 at the first restart's missing event and fires the assertion on R's steps in the second
