Cuttyhunk-CP specification
==========================

Cuttyhunk-CP is the coincidence processor of a dual-plate breast PET scanner.
It receives hits from eight 23x23 LYSO modules over four source-synchronous lanes, merges inter-crystal scatter into single photons, pairs the singles of the two plates in a prompt and a delayed window, and sends the coincidences to the acquisition board.
The chip is built in IHP SG13G2 as one flat level named ``cuttyhunk``, with its pad ring, about 59,000 placed cells and eight RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs, and runs its core at 133.3 MHz (7.5 ns).
The pins, the event format and the registers are given in the interface document.

Data flow
---------

Plate 0 holds modules 0 to 3 and is served by lanes 0 and 1, and plate 1 holds modules 4 to 7 and is served by lanes 2 and 3.
Lane K carries modules 2K and 2K+1.
The four modules of a plate form a 2x2 array in which bit 0 of the module number selects the column half and bit 1 the row half, so a plate is a grid of 46x46 crystals with plate row = 23 x module bit 1 + row and plate column = 23 x module bit 0 + column.
Crystals are adjacent across module edges.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Copies
     - Job
   * - lane receiver
     - ``rxK_clk``
     - 4
     - capture, deframe, check parity and range, write an 8-entry asynchronous FIFO
   * - lane ingress
     - core_clk
     - 4
     - unwrap the time, add the module offset, keep the lane watermark, route hits to their store
   * - release unit
     - core_clk
     - 1
     - keep the release time R, the lanes' liveness, stop and flush
   * - pending store
     - core_clk
     - 8
     - one SRAM per module as a circular queue, with a write buffer and a read prefetch
   * - cluster engine
     - core_clk
     - 2
     - merge its plate's four stores in time order and take one hit per cycle into two open-cluster slots
   * - kinematic selector
     - core_clk
     - 2
     - pick the first-interaction crystal of each closed cluster and emit the recovered single
   * - pairing unit
     - core_clk
     - 1
     - pair plate 0 and plate 1 singles in the prompt and delayed windows
   * - output framer
     - core_clk, ``tx_clk_div``
     - 1
     - queue events and send each as ten 8-bit beats
   * - SPI register port
     - ``spi_sck``, core_clk
     - 1
     - configuration, counters and status

Nothing downstream of the stores ever stalls a cluster engine.

Time
----

Time is counted in ticks of 1/64 core cycle.
Hit stamps are 16 bits wide and wrap every 1024 core cycles.
The lane ingress extends each lane's stamps to a 24-bit wide time, which wraps every 262,144 core cycles (1.97 ms).
The stores, the cluster engines, the selectors and the pairing unit keep the low 18 bits of the wide time, which wrap every 4096 core cycles, and an event carries the low 16 bits of its times.
Every comparison of two times, and every maximum, minimum and difference, uses the signed modular difference of their width: a is later than b when a - b, taken modulo 2^24 (or 2^18 after the ingress) as a signed number, is positive.
This is exact while the two times lie less than 2048 cycles apart.

The boards' bounds (interface document, Lane words) keep every two times that are compared within about 1,300 cycles of each other.
A live lane's watermark trails the leading board's time by at most 900 cycles and an offset, so R trails it by at most about 950 cycles, and no hit lies more than 64 cycles after it.
A step of R, by up to about 1,000 cycles (see Release time), leaves the hits already stored at most that far behind R, and the engines take them within about 150 cycles, because two lanes deliver at most one hit every 6.7 cycles to a plate.
The delayed search moves plate 1 times by up to 127 cycles more.
Acquisition therefore runs indefinitely across both wraps.

Lane ingress
------------

The ingress of lane K reads one word a cycle from its FIFO.
While the lanes do not accept words (during stop), while the lane is disabled, and while it is in reset, words are read and discarded without a count.
Words flagged by the receiver are counted in PARITY or FORMAT and dropped.

The ingress keeps the lane's last wide time L and a joined flag.
It places every word that it takes at a wide time u whose low 16 bits are the word's stamp s.
On a lane that is not recent, u lies at most 960 cycles before the time base T and less than 64 cycles after it (see Time base), u = F + ((s - F[15:0]) mod 2^16) with F = T - 61,440 ticks.
A board that trails the others by most of a stamp period thus still has its first word placed in its own period.
On a recent lane, u is the earliest such time that is at or after both F and L.
A lane's words come in time order, so its own last time settles the period of its next word, however far a lagging board steps forward when its backlog empties, and a lane placed a period early is set right by its next word.
Every word that passes the receiver's checks moves L, so L never moves backward while a lane is recent.

The offset-corrected time of a hit is c = u + offset of its module, and its store entry keeps c[17:0].
While R is valid, a hit with c below R is dropped and counted in LATE, whether the lane has joined or not.
A lane that has not joined joins on its first word (hit or marker) whose time, c for a hit, is at or after R, or on its first word while R is invalid.
A marker's time is u plus the smaller of the lane's two offsets; a marker is never counted.
A hit whose store is full is dropped and counted in STORE_DROP.

The lane's watermark is L plus the smaller of its two module offsets.
The lane is recent while a word that passed the receiver's checks arrived within the last 192 cycles.
A lane that is disabled, in reset or stopped is not recent, and the words that it discards do not count.
A lane leaves the joined state when it is disabled or reset, during stop, when it stops being recent, and when the release unit finds it too far behind.
Offsets are limited to 32 core cycles either way and can be written only while their lane is disabled or in reset.

Release time
------------

The leading time is the latest watermark of the lanes that are joined and recent.
Such a lane is stale by lag when its watermark is more than LAG_LIMIT cycles behind the leading time, and it then leaves the joined state.
The bound is against the other lanes alone, so every lane within LAG_LIMIT of the leading lane stays live however far every board trails T.
A lane is live when it is joined, recent and not stale by lag, and was joined and recent in the cycle before as well, and only live lanes take part in the release time.
The lag check judges a lane's watermark in the cycle after the lane joins, so a lane that joins while it is stale by lag is never live.
Its JOINED bit reads 1 for up to two cycles before the lane leaves the joined state again, which is how long the check takes.

The release time R never moves backward.
Each cycle it becomes the later of itself and the earliest live watermark less the cluster window.
While no lane is joined and recent, R follows the time base instead: in each such cycle in which the lanes accept words and no lane takes a word, it becomes the later of itself and T less 320 cycles.
R therefore keeps up with the boards' time while every lane is out (disabled, in reset or silent), and the first lane back moves it by less than 400 cycles.
The 320 cycles cover the largest LAG_LIMIT, an offset and the largest cluster window, so a lane that comes back no more than 256 cycles behind T joins with no loss, and one further behind joins once its words reach R.
R can also step forward by up to about 1,000 cycles in one cycle: when a board's backlog empties while the other boards lag, when a lone lagging lane leaves by lag as lanes in step join it, and when a lagging lane leaves by lag.
The hits that the step leaves behind R become eligible at once and leave in time order, since the stores, engines and pairing unit order 18-bit times (see Time).
An assertion in the RTL checks that R never steps by 1024 cycles or more in one cycle.
While R follows T, a cycle in which a lane takes a word leaves it in place, because that word's hit is checked against the R with which it joined.
R holds in every cycle in which a lane is joined and recent but was not live in the cycle before, because the hits that join a lane are checked against R before the lane takes part in it.
After ``rst_n`` or the end of stop, R stays invalid until every enabled lane is live or 256 cycles have passed since the first word, and then starts at the earliest live watermark less the cluster window.
It starts only after two cycles in which R would not hold, because a lane that turns live can make a lane that is already live stale by lag, and the lag check needs those cycles to take that lane out.
A store entry is eligible once R is valid and its time is before R[17:0].

Time base
---------

The release unit keeps a time base T, a wide time that follows the boards' present time.
After ``rst_n`` T is invalid, and the first word that any lane takes sets it to the word's stamp with the upper 8 bits zero.
Words that other lanes take in the same cycle are placed against that first word, the lowest lane's word counting as the first.
From then on T advances by 64 ticks every cycle, and a word later than T raises it to the word's time.
A recent lane's word can lie well after T (a board whose backlog empties while every other board still lags), and it raises T that far.
T keeps running through stop, lane resets and disabled lanes, so the words of a restart are placed against the time that the boards kept.

Because the boards may have moved their stamps during a stop, a restart starts a check of T.
A word that lies no more than 128 cycles before T, or after it, confirms T and ends the check.
The words that a disabled lane reads and discards are judged too, when they pass the receiver's checks and the lane is out of reset, because the boards of disabled lanes keep their time as well.
Such a word confirms T when it lies no more than 128 cycles before T or less than 32 cycles after it, and it never raises or takes T.
After 192 cycles of the check in which the lanes accept words and some lane is recent, but no word confirms T, the next word that a lane takes becomes T and the check ends.
Outside this check no word takes T, so a lane that trails far behind in running, even alone, is a lagging lane and leaves T at the time that the other boards set.

Boards that restart their stamps together land at any phase of T, so boards a few cycles apart can fall on both sides of the window's edge, where 64 cycles after T meets 960 cycles before it.
The check therefore keeps such words in one stamp period.
While it runs, the release unit notes every word that a lane takes in the first 64 cycles of the window, by its whole cycles after the window's lower end, and keeps the least of these counts.
A word of the check, taken or discarded, that lies in the last 64 cycles of the window (at or after T) with more whole cycles after T than that least count lies less than 64 cycles before a noted word's stamp.
A taken word of this kind is placed 1,024 cycles earlier, in the noted word's stamp period, and no word of this kind confirms or raises T, though a taken one becomes T when it is the next word after the check's 192 cycles.
This holds for a word taken in the same cycle as the noted word, and for recent lanes as well.
The note is cleared when the check ends and at every restart.
Within the bounds of the interface document (Lane words) two boards lie at least 92 cycles apart across the edge at the pins while T is right (at most 900 cycles behind the leading board and less than 32 ahead of it), which leaves 28 cycles for the lanes' different transport delays before the note could move the word of a board that kept its time.

The interface document (Lane words) gives the bounds within which the boards keep their stamps.
They leave 60 cycles of the 960 and 32 of the 64 for the lanes' different transport delays and for T following a word late.

Stop and flush
--------------

When ``stop`` rises (after its synchronizer), the lanes stop accepting words and a flush begins.
During the flush every stored entry is eligible, so the engines take the rest of the hits and close their clusters.
Once an engine holds nothing and its stores are empty, it sends an end-of-stream mark down its selector pipeline, which counts as progress past every time.
The flush ends when all stores are empty, both engines have sent their marks and the pairing unit has judged every single and emptied its queues.
The counters count until the flush ends and then hold until ``stop`` falls.
When ``stop`` falls after the end of the flush, the lanes restart as after ``rst_n`` and R becomes invalid, while the time base keeps running.
Each engine's progress time becomes invalid as well, until its first progress time of the restart.
A restart never meets a single from before the stop, and no window of the restart is judged against a progress time from before it, whatever the boards' stamps have done in the meantime.

Pending store
-------------

Each store is a first-in first-out queue of up to 256 hits for one module, kept in its SRAM with a four-entry write buffer and a read prefetch.
The SRAM has one port and a 5.3 ns read at the slow corner, so its read data are registered at the macro with no logic in between.
Reads have priority over writes, except that a full write buffer forces a write.
The write buffer bypasses into the prefetch while the SRAM holds no entry, and the prefetch is deep enough to cover the whole refill latency, so a store supplies one hit per cycle for its whole backlog.
A store that holds entries but has no valid head is blocking.
A hit for a store that holds 256 entries is dropped.
The SRAM's bit mask and delay pins are tied high and its BIST port is tied off.

Cluster engine
--------------

Each engine merges the heads of its plate's four stores.
In a cycle in which no store of the plate is blocking, the engine offers the earliest valid head (lower module first on equal times), and takes it if it is eligible.
A store that holds entries but has no valid head is never taken as empty.

The engine keeps two open-cluster slots.
A slot holds its first-hit time, the saturating 12-bit sum of its hits' energies and its kept candidates, which are the CANDIDATES highest-energy hits (module, row, column, energy), in falling energy order, a later hit going after an equal one.
A taken hit matches a slot when its time is within the cluster window of the slot's first hit and its plate row and column each differ by at most 1 from those of one of the slot's kept candidates.
If both slots match, the older slot takes the hit.
A matching hit adds its energy to the sum and is inserted among the candidates, the lowest dropping out when the list is full.
A hit that matches neither opens a cluster in a free slot, and if both slots are open the older closes in that cycle and the hit opens in its place.

In a cycle in which no store of the plate is blocking and no eligible hit is offered, the older open slot whose window has passed closes; a window has passed when R[17:0] less the first-hit time exceeds the cluster window, or during a flush.
At most one slot closes a cycle, oldest first, so singles leave in first-hit order.
The join decision, energy add and candidate insertion take one cycle, so the engine takes one hit per cycle; the merge's select and head update are a second one-cycle loop.

CANDIDATES is 3, the smallest value of the accepted range of 3 to 6.
It was set once, after the first full synthesis, because every accepted value gives far more cells than the requirements' estimate of about 32,000 placed cells and 3 gives the fewest (see Planned size).

Each cycle the engine sends a progress time down its selector pipeline, in step with its closed clusters.
It is the earliest of the first-hit times of its open slots, the time of an offered eligible hit that was not taken, and R[17:0] less the cluster window, and it never moves backward; while a store of the plate is blocking or R is invalid it holds.
From ``rst_n`` or the end of stop until its first progress time the engine has none, and it sends a waiting flag beside the held value, which belongs to no epoch. It takes that first progress time once R is valid and no store of the plate is blocking, or during a flush at its first take, and its end-of-stream mark also ends the wait.
During a flush R takes no part, and the end-of-stream mark replaces the progress time once the engine and its stores are empty.
No later single of that plate is older than its progress time.

Throughput probe
----------------

Each engine has a probe that PROBE_ARM arms with the count N of PROBE_COUNT.
It counts the core cycles from its first take after arming to its N-th take, both included, and then sets PROBE_DONE.
PROBE_ARM clears PROBE_DONE and PROBE_CYCLES; with N = 0 it sets PROBE_DONE at once.
The workload test arms both probes with the backlog that the reference model predicts for a catch-up burst and reports N over the larger count as the catch-up rate in hits per cycle.

Kinematic selector
------------------

A cluster with one hit gives its own crystal.
Otherwise candidates above COMPTON_EDGE are taken for photoabsorptions, which cannot be the first interaction.
Among the rest the selector takes the candidate with the highest weight in the scatter-angle table, indexed by the candidate's energy divided by 16 (bins above 31 use entry 31), with ties going to the higher energy and then to the earlier candidate.
If every candidate is above the edge, the highest-energy candidate is taken.
The single carries the chosen module, row and column, the cluster's energy sum and the time of its first hit, and it is kept only when the sum lies within the energy window.
From the engine's take of the hit that closes a cluster, or its timeout close, to the single takes a fixed number of cycles, at most 9, which an assertion in the RTL checks.

Pairing unit
------------

Each plate's singles arrive in time order, with the plate's progress time.
The prompt and the delayed search each run over a merged, time-ordered stream of both plates' singles, in which the delayed search takes plate 1 times less DELAY cycles.
The earliest single that is not yet in a window opens a window that reaches PROMPT_WINDOW ticks past its time, and every later single of either plate at or before that end belongs to it.
A window is judged once both plates' progress (in the delayed search, plate 1 progress less DELAY) has passed its end, or the plate has sent its end-of-stream mark.
A plate whose engine is waiting for its first progress time bounds the other plate by its own queued singles alone: while it has none, no window is judged against it and no single of the other plate is passed over as alone.
Its first singles can reach the pairing unit a cycle before its first progress time, and they are not checked against the held value.

A window holding exactly one single of each plate is a coincidence: a prompt one in the prompt search and a delayed one in the delayed search.
It is sent as an event when its module pair is enabled in PAIR_MASK and counted as masked otherwise.
A window with more than two singles and at least one on each plate is a multiple, which is counted and not sent.
A window with singles of one plate only is not counted.
PROMPT and DELAYED count every judged window with singles of both plates, so, while the counters count, the events sent equal PROMPT + DELAYED - MULTIPLE - MASKED - EVENT_DROP.

Plate 0 singles stay in the queue until the delayed search has judged them, which is when plate 1 progress has passed their time plus DELAY plus the window.
Each plate's queue holds 64 singles, which covers a catch-up backlog of about 50 singles a plate.
At most one event leaves the pairing unit a cycle.

Output framer
-------------

The framer keeps a queue of eight events and sends each as ten beats of eight bits on ``tx_clk_div``, adding the sequence number.
A new event for a full queue is dropped whole and counted.
An output reset waits for the event on the wire to end, then empties the queue and restarts the sequence number.

SPI register port
-----------------

The SPI shift logic runs on ``spi_sck``.
After the header, a request toggle with the held address crosses into core_clk, where the register or counter is copied into a held response register in one cycle, and a response toggle crosses back before the turnaround byte ends.
A write crosses the same way with its held data after the 32nd data bit.
The bit counter and the header register are reset by ``rst_n`` or by ``spi_cs_n`` high, asserted and released asynchronously, because ``spi_sck`` runs only while ``spi_cs_n`` is low.
The toggles are reset by ``rst_n`` alone.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Clocks
   * - core_clk
     - pad ``core_clk``, southwest corner
     - 7.5 ns
     - 0.225 ns
     - everything not listed below
   * - ``rx0_clk`` to ``rx3_clk``
     - one pad a lane
     - 10 ns
     - 0.3 ns
     - lane capture, deframe and FIFO write, asynchronous to core_clk and to each other
   * - ``tx_clk_div``
     - core_clk divided by 2 in a register
     - 15 ns
     - 0.45 ns
     - output registers
   * - ``tx_clk``
     - generated on the ``tx_clk`` output port
     - 15 ns
     - 0.45 ns
     - forwarded to the acquisition board
   * - ``spi_sck``
     - pad
     - 50 ns (20 MHz at most)
     - 1.5 ns
     - SPI shift logic, asynchronous

Setup uncertainty is 3% of each period, and hold uncertainty is 50 ps on every clock.
Setup and hold are signed off at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with 5% on-chip variation early and late on every cell and net.

Timing views
~~~~~~~~~~~~

The block is closed, signed off and handed over on the IHP SG13G2 kit's own timing views under ``$PDK_ROOT/ihp-sg13g2/libs.ref``.
One table in the flow (``flow/views.txt``) names them by corner, and synthesis, every layout stage, the own reports, the margin gate, the hand-off Liberty and the data sheet read it, while sign-off's configuration names the same files.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells (revision 0.1.4)
     - Pads
     - SRAM
   * - slow, 1.08 V, 125 C
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``
     - ``sg13g2_io_slow_1p08V_3p0V_125C.lib``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib``
   * - typical, 1.20 V, 25 C
     - ``sg13g2_stdcell_typ_1p20V_25C.lib``
     - ``sg13g2_io_typ_1p2V_3p3V_25C.lib``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib``
   * - fast, 1.32 V, -40 C
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - ``sg13g2_io_fast_1p32V_3p6V_m40C.lib``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib``, the SRAM's only fast view

Releases up to 3.1 were timed on the OpenROAD platform's copies (cell Liberty 0.1.3), which the table keeps for the analysis that times a layout on them.
The two cell revisions have the same cells, areas, arcs, functions and limits, and 0.1.4 gives each input pin's capacitance as a range, whose upper end every late path takes.
The kit's pad views add the analog pad ``sg13g2_IOPadAnalog``, which no instance of the chip uses, and mark the signal pads dont_use and dont_touch.
The layout views (cell, pad and SRAM LEF and GDS) stay the platform's, which the flow, DRC and LVS read.
The kit's cell LEF differs from them only in its bus bit characters and its SRAM LEF and cell GDS are equal, while its pad LEF has another corner site and 1 um wide obstructions over the 1 um filler where the platform's are 80 um wide, so no layout view would change what the flow builds or the checks read.

Every clock other than core_clk, the pad clocks included, passes a test clock mux by its source, which selects core_clk while ``test_mode`` is high.
The divider is bypassed in the same way.
Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on their test enable.

Output clock
~~~~~~~~~~~~

The divider register toggles on every rising edge of core_clk, and its output clocks the output registers as ``tx_clk_div`` after its test mux.
``tx_data`` and ``tx_valid`` come straight from registers on ``tx_clk_div``, so they launch on its rising edge.
The forwarded clock comes from a register beside the ``tx_clk`` pad, which samples the divider output on the falling edge of core_clk and is inverted on the way to its pad.
The rising edge of ``tx_clk`` therefore comes 11.25 ns (one and a half core cycles) after the data launch, and the next launch follows it by 3.75 ns.
The constraints define ``tx_clk`` as a generated clock on its output port, and the output delays of 5.0 ns (setup) and -1.5 ns (hold) count from that pin.

The ``tx_clk_div`` registers sit behind the divider register, its mux and a buffer, which the forwarding register does not see.
Their clock therefore trails the core_clk registers by about 0.8 ns at the slow corner, and paths from core_clk registers into them need hold repair.
The budget below counts this lag for setup and leaves it out for hold, since each is the worse case for that check.

.. list-table::
   :header-rows: 1

   * - Term
     - Slow
     - Fast
   * - ``sg13g2_IOPadOut16mA``, c2p to pad at 10 pF, rising
     - 4.27 ns
     - 1.84 ns
   * - the same, falling
     - 4.05 ns
     - 1.50 ns
   * - output register ``sg13g2_sdfrbp_1``, clock to Q, rising and falling
     - 0.54 and 0.49 ns
     - 0.25 and 0.23 ns
   * - inverter ``sg13g2_inv_2`` before the ``tx_clk`` pad, rising
     - 0.17 ns
     - 0.10 ns
   * - lag of ``tx_clk_div`` (``sg13g2_dfrbp_1``, ``sg13g2_mux2_2``, ``sg13g2_buf_8``)
     - 0.80 ns
     - 0.38 ns
   * - setup margin at the board, against 5.0 ns
     - 4.60 ns
     - 5.26 ns
   * - hold margin at the board, against 1.5 ns
     - 1.33 ns
     - 1.56 ns

The pad figures were computed from the Liberty tables of ``sg13g2_IOPadOut16mA`` (arc c2p to pad, cell_rise and cell_fall) at 10 pF and an input transition of 0.1 ns, at the slow I/O corner (1.08 V core, 3.0 V I/O, 125 C) and the fast one (1.32 V, 3.6 V, -40 C).
The other cells come from the standard-cell Liberty at the matching corners.
For setup, the data path is derated 5% late, the forwarded clock path 5% early, and the uncertainty is 0.45 ns.
For hold the derates are the other way round and the uncertainty is 50 ps.
The setup margin is 11.25 ns less the data path, the 5.0 ns setup and the uncertainty, plus the forwarded clock path.
The hold margin is 3.75 ns less the forwarded clock path, the 1.5 ns hold and the uncertainty, plus the data path.
Note that hold is tighter at the slow corner, because the 5% derate acts on more than 4 ns of pad delay in each path there.
Wires and the part of the core_clk tree that the two registers do not share are left out, so these are estimates.
The figures of the data sheet come from the sign-off timing of the output ports at both corners.

The board's 10 pF is above the pad's Liberty capacitance limit of 2.1 pF but inside its tables, which reach 15 pF.
The outside pin of every output pad is therefore listed under ``[[timing.macro_pin]]`` in the sign-off configuration.

Lane inputs
~~~~~~~~~~~

A front-end board changes lane data within 2.0 ns of the falling edge of ``rxK_clk``, and the chip captures them on the next rising edge.
At the pins the data are therefore stable from 3.0 ns before that edge to 3.0 ns after it.
The capture registers stand by their pads on a short clock branch of their own (pad, test mux and one buffer) with an insertion of about 1.5 ns at the slow corner.
The data reach the capture registers through their pads, short wires and a test-mode delay mux (``sg13g2_mux2_1`` behind a wrapper) each.
Functional mode selects the mux's direct input, so the five paths of a lane stay alike.
Clock insertion that the data path does not match moves the needed window toward hold, and hold at the pins allows at most about 3.0 ns of it at the slow corner, which is below the insertion target of 3.5 ns.

.. list-table::
   :header-rows: 1

   * - Term
     - Slow
     - Fast
   * - board edge at the pad, rising and falling transition
     - 0.36 and 0.29 ns
     - 0.15 and 0.12 ns
   * - ``sg13g2_IOPadIn``, pad to p2c, rising
     - 0.13 ns
     - 0.05 ns
   * - the same, falling
     - 0.73 ns
     - 0.30 ns
   * - capture register ``sg13g2_sdfrbp_1``, setup and hold
     - 0.39 and -0.26 ns
     - 0.13 and -0.09 ns
   * - clock branch insertion
     - 1.5 ns
     - 0.65 ns
   * - data needed before the rising edge
     - 0.55 ns
     - 0.65 ns
   * - data needed after the rising edge
     - 1.39 ns
     - 0.75 ns
   * - needed window, against 6.0 ns
     - 1.95 ns
     - 1.40 ns

The board's edge is that of ``sg13g2_buf_4``, the driver that the constraints set on input ports, into the 0.22 pF of the pad pin.
The pad delays were computed from the Liberty tables of ``sg13g2_IOPadIn`` (arc pad to p2c) at that transition and at the table's smallest load of 0.024 pF, at the slow and fast I/O corners.
Note that the pad's falling delay is several times its rising delay, which widens the window by itself.
The capture register's setup and hold come from the standard-cell Liberty.
The fast insertion is the slow one scaled by the cell delays of the branch, and is an estimate.
The needed window takes the slowest data bit 0.5 ns later than the fastest (the most that the targets below allow), the 150 ps skew among the capture registers, 5% derate on both paths and the clock's uncertainty.
The lane report derives each lane's needed window from the sign-off constraints at both corners, and every lane must fit the 6.0 ns window.

Clock tree targets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion from the pad
     - Skew
     - Over
   * - core_clk
     - at most 3.5 ns
     - at most 0.6 ns
     - every core_clk register and macro clock pin
   * - each ``rxK_clk``
     - at most 3.5 ns
     - at most 150 ps
     - the lane's capture registers
   * - each lane's data
     - no target
     - within 0.5 ns of one another
     - the five pad-to-register delays of ``rxK_frame`` and ``rxK_data[3:0]``

core_clk enters at the southwest corner pad, where the board's clock fan-out sits.
A trunk carries it along the south band and up the vertical centre channel to the middle band, where the tree starts, so that its branches to the four quarters of the core are of about equal length.
The farthest sinks are the northeast store registers and the read side of lane 3's FIFO, about 3.2 mm of route from the pad, and they set the insertion budget.
The leaves drive at most eight clock pins, the kit's fanout limit, and are ``sg13g2_buf_1`` to ``sg13g2_buf_4``, each sized to its cluster's pins and spread for a slew of 120 ps at the registers, so that the clock pins keep to the clock-pin slew limit of 150 ps at the typical corner.
The registers behind one clock gate are spread over their unit, so their clusters span 60 to 110 um, and a leaf any larger than ``sg13g2_buf_4`` would only sharpen an edge that the limit does not ask for.
Above the leaves the tree builder takes buffers or pairs of inverters, whichever is smaller, and a clock gate drives its leaves through one of them.
Each SRAM's clock pin is hung on the built tree 0.40 ns ahead of the latest core_clk register at the slow corner, or 0.1 ns ahead of the median of the registers that take its read data where that is earlier, on the tree net within 400 um whose arrival comes nearest without being more than 0.02 ns earlier.
The early clock spares delay cells on the macro's inputs, whose hold time is 0.33 to 0.39 ns at the fast corner, and gives the 5.3 ns read the same time.
The macro's clock pin counts in the core_clk skew, so each feed is timed once hung and kept only within 0.5 ns of its aim, and the 0.2 ns left of the skew budget covers the routed wires, which took two SRAMs 0.13 ns earlier than timed at the tree stage.
Feeds from nearer the root, over 1 mm or more of wire, came out about 0.3 ns faster once routed than at placement, and took the skew to 0.74 and 0.83 ns.
Each test clock mux's core_clk input is fed within 1,500 um, nearer the root than the lane's own leaves, and stops the tree stage if it lands over 0.6 ns, half of the shift-mode port skew limit, from its aim.
Each rx clock has its own small tree beside its pads.
These figures are measured by the project's own clock scripts, since the sign-off command counts latency and skew over other sets of registers.

Clock gates
~~~~~~~~~~~

A register group that loads on an enable takes its clock through a clock gate, one gate for each group that shares
an enable. The gate is ``sg13g2_slgcp_1`` in the wrapper ``cuttyhunk_clock_gate``, and its test enable is on
``scan_en``, so every gated clock runs during shift. A gated register keeps its asynchronous reset.

The enable of a gated group must be high in every cycle in which the group would take a new value, in every mode
and sequence: after ``rst_n``, after each domain's reset alone, after the end of stop, in a flush, in a timeout
close and in scan capture. So it is the group's load condition or a superset of it, never a flag of activity.
Where the load condition is the end of a long path, the gate takes an earlier superset and the registers keep
their hold mux. The enable must settle before the rising edge at the gate, which comes earlier than its registers'
clock by the tree below it. Valid bits, one-cycle pulses, progress times and waiting flags, counters, pointers
and synchronizers are clocked on every cycle, and so are groups of fewer than eight registers. The rx capture
registers keep their own ungated branch.

Each gated group has an RTL assertion that its next state, computed as without the gate, equals its value while
the enable is low. Every bench run evaluates these assertions.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated group (registers an instance)
     - Enable
     - Hold mux
   * - lane ingress
     - ``last_time``, ``watermark_time`` (48)
     - a taken word (``take``)
     - none
   * - pending store
     - ``head`` (36)
     - a pop, or an empty head (``pop || !head_valid``); an empty head follows the next entry in every cycle
     - none
   * - cluster engine, each slot
     - first and end time, energy sum, candidates' rows, columns and energies (110)
     - a taken hit (``taken_valid``), since a slot starts and grows only on a taken hit
     - kept
   * - cluster engine
     - closing cluster's candidates, energy and time (94)
     - a taken hit with both slots open, or a quiet cycle after a release or flush with the older slot open
     - kept
   * - selector
     - weighed cluster: keys, positions, energy, time (110, of which synthesis keeps 89)
     - a kept cluster (``kept``)
     - none
   * - selector
     - ``single`` (38)
     - a weighed cluster (``weighed_valid``)
     - none
   * - pairing reader, each slot
     - slot stamp (16)
     - a pop while the slot holds an entry, or a grant that fills it
     - none
   * - release unit
     - ``release_register`` (24)
     - no restart, and the start of R, or while R is valid any candidate or a cycle in which R follows T
     - kept on the compares with R
   * - occupancy
     - ``store_peak`` (9)
     - a clear, or a store level above the peak
     - none

The lane FIFO entries, the stores' write buffer, prefetch queue and capture register, the pairing queues, the
framer's entries and the SPI registers were gated before release 3.0, each on its write.

Crossings and resets
--------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What crosses
     - How
   * - ``rxK_clk``
     - core_clk
     - lane words and drop flags
     - 8-entry asynchronous FIFO with Gray pointers and two-register synchronizers
   * - ``spi_sck``
     - core_clk
     - request with its held address or write data
     - toggle through a two-register synchronizer
   * - core_clk
     - ``spi_sck``
     - read response
     - held response register, with a toggle through a two-register synchronizer
   * - pin ``stop``
     - core_clk
     - stop
     - two-register synchronizer
   * - pin ``rst_n``
     - each domain
     - reset
     - asserted asynchronously, released by the domain's reset synchronizer
   * - core_clk
     - ``rxK_clk``
     - LANE_RESET
     - through the lane's reset synchronizer in ``rxK_clk``
   * - core_clk
     - ``tx_clk_div``
     - events
     - none, since ``tx_clk_div`` is generated from core_clk and timed with it

Held data are written before their toggle changes and stay unchanged until the other side has taken them, so only the toggle is synchronized.
A read has the turnaround byte, eight ``spi_sck`` periods (400 ns at 20 MHz), for its crossing.
The request toggle passes its synchronizer in at most three core cycles (22.5 ns), the register is copied in the next cycle (7.5 ns), and the response toggle passes back in at most three ``spi_sck`` periods (150 ns).
That is 180 ns at 20 MHz, which leaves 220 ns, and the margin grows at lower SPI rates.
A write crosses after its 32nd data bit, and its held data can be replaced only by the 32nd data bit of the next write, at least 49 ``spi_sck`` periods later.

``rst_n`` asserts asynchronously in every domain and is released by a two-register reset synchronizer in core_clk, in each ``rxK_clk`` and on the read side of each lane FIFO.
A domain whose clock is stopped stays in reset until two edges of its clock have passed.
The SPI logic is reset as described in SPI register port.
What a reset of one domain alone does (a lane reset, the output reset, ``spi_cs_n`` high) is given in the interface document, section Resets.
No port accepts a transfer while the logic behind it is in reset: a lane's words are lost without a count, an SPI transfer that begins while ``rst_n`` is low is ignored, and the output path finishes the event on the wire before its queue is emptied.

In test mode every asynchronous reset comes straight from the ``rst_n`` pin through a test reset mux behind a wrapper.
LANE_RESET and ``spi_cs_n`` then reset nothing, so no register is reset while the reset synchronizers and the reset registers shift through the scan chains.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - every clock of the clock table
   * - shift
     - ``test_mode`` = 1, ``scan_en`` free
     - core_clk at 40 ns (25 MHz) on the ``core_clk`` pad, which every clock follows through its test mux

In shift mode ``scan_en`` has no case value, so the timer covers both the shift paths (``scan_en`` high) and the capture paths (``scan_en`` low) at 25 MHz.
When every tree carries core_clk, paths between trees that are separate in functional mode become synchronous paths, for example from a lane's capture registers into its FIFO and on to the FIFO's read side.
Their capture hold is checked in this mode.

In test mode the lane capture registers take core_clk through their lane's test mux, about 3 ns after the ``core_clk`` pad at the slow corner for the east lanes, while the tester may change the lane inputs at the clock edge at the pins.
Each capture register therefore takes its data through the test input of its delay mux, which has a delay cell of its own and the delay that the layout's shift-mode hold repair adds.
That branch is never selected in functional mode, so the lane's window and its pad-to-register spread are those of the direct input.

The design has full scan with two chains, from ``scan_in[1:0]`` to ``scan_out[1:0]``.
The chains are stitched in placement order after the first global placement.
Where a chain crosses from one clock tree to another it has a lockup latch.
No chain ends on the first stage of a synchronizer, because that register can capture a metastable value from its functional input.
Each ``scan_out`` is the last register of its chain ANDed with ``test_mode``, so it is held low in functional operation.
The clock gates' test enable on ``scan_en`` keeps every gated clock running during shift.

Floorplan
---------

The die is square, with the pad ring and corner pads around the core and the kit's seal ring at its edge.
The pad order is inherited from the previous board.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads, in order
   * - west, south to north
     - lane 0 (``rx0_clk``, ``rx0_frame``, ``rx0_data[3:0]``), lane 1 (``rx1_*``)
   * - east, south to north
     - lane 2 (``rx2_*``), lane 3 (``rx3_*``)
   * - north, west to east
     - ``tx_clk``, ``tx_valid``, ``tx_data[7:0]``
   * - south, west to east
     - ``core_clk`` first, then ``rst_n``, ``stop``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``

Each side also has two pairs of core supply pads and two pairs of I/O supply pads.
Signal and supply pads are 80 um wide and 180 um deep, and the corner pads are 180 um square.

The eight SRAMs, each 784.48 um wide and 118.78 um tall, stand in two columns of four.
Plate 0 (modules 0 to 3) is the west column and plate 1 (modules 4 to 7) the east column.
The SRAMs face each other in row pairs across a shared channel, which holds the store logic of both.
The macro's pins are on its bottom edge, so the lower SRAM of a pair is flipped about the horizontal axis and both pin edges face the channel.
From south to north the core has these bands:

1. the SPI port and register file, by the south pads
2. SRAM row pair 1 (modules 0 and 1 in the west, 4 and 5 in the east) with its channel
3. the middle band, with the cluster engines, the kinematic selectors and the pairing unit
4. SRAM row pair 2 (modules 2 and 3 in the west, 6 and 7 in the east) with its channel
5. the north band, with the output framer by the ``tx`` pads

A vertical channel between the two columns carries the singles north and the core_clk trunk.
Lane 0's pads face the channel of row pair 1 and lane 1's the channel of row pair 2, and lanes 2 and 3 do the same on the east.
Each lane's capture registers, receiver and FIFO therefore sit between its pads and its stores.

Core utilization (standard cells and macros over the core area) is at most 52%, judged on the routed layout with the spare cells by the size report.
The placed design is held to a placement figure of its own, lower by the growth measured from placement to the routed layout (section Area).
The core is resized once after the first placement and is never narrower than two SRAMs (1569 um) plus their halos and the centre channel.
Routing uses Metal1 to TopMetal2.

Spare cells
~~~~~~~~~~~

Spare cells let a logic fix be made in the metal layers alone, without moving a placed cell.
They stand in clusters of one mix, which the flow places and fixes before global placement.

The core is 2,004.5 um wide and 1,999.6 um tall.
Each side is divided into round(side / 200 um) = 10 equal steps, and a grid point stands at the middle of each step.
The grid is therefore centred in the core, with a pitch of 200.4 um across and 200.0 um up, and has 100 points.
The two store channels lie between the SRAM rows whose pin edges face each other, from 825.6 to 975.2 um and from 1,706.4 to 1,856.0 um above the die's origin.
Each channel gets a row of ten points along its middle line, at the grid's x positions, at 900.4 and 1,781.2 um.
The grid row at 877.9 um falls inside the lower channel and gives way to that channel's row, and no grid row falls inside the upper channel.
That leaves 90 grid points and 20 channel points.

A point is dropped where its cluster would overlap an SRAM halo.
The grid rows at 1,077.9, 1,677.8 and 1,877.7 um cross the halos of both SRAM columns, and of each such row only the two points in the centre column between the SRAM columns remain, so 24 points are dropped.
A lane's capture region reaches 60 um into the core from the edge on the pads' side and is 60 um tall, centred on the mean height of the lane's frame and data pads.
No point falls in one, because the outer grid columns stand about 100 um from the core edge and a cluster is 30.7 um wide.
The core thus holds 110 less 24, or 86 clusters.

.. list-table::
   :header-rows: 1

   * - Cell of a cluster
     - Master
     - Count
     - Inputs tied low
     - Area
   * - two-input NAND
     - ``sg13g2_nand2_1``
     - 2
     - 4
     - 14.5 um2
   * - two-input NOR
     - ``sg13g2_nor2_1``
     - 2
     - 4
     - 14.5 um2
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 1
     - 3
     - 9.1 um2
   * - OR-AND-invert
     - ``sg13g2_o21ai_1``
     - 1
     - 3
     - 9.1 um2
   * - AND-OR-invert, two pairs
     - ``sg13g2_a22oi_1``
     - 1
     - 4
     - 10.9 um2
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - 2
     - 10.9 um2
   * - buffer
     - ``sg13g2_buf_1``
     - 1
     - 1
     - 7.3 um2
   * - strong buffer
     - ``sg13g2_buf_4``
     - 1
     - 1
     - 14.5 um2
   * - two-input mux
     - ``sg13g2_mux2_1``
     - 1
     - 3
     - 18.1 um2
   * - scan flip-flop
     - ``sg13g2_sdfrbp_1``
     - 1
     - 2 (D and SCD)
     - 68.9 um2
   * - tie-low cell
     - ``sg13g2_tielo``
     - 4
     -
     - 29.0 um2
   * - cluster
     -
     - 17
     - 27
     - 206.8 um2

Every cell is at the kit's smallest drive except the strong buffer, which is there to drive a long wire.
The 27 tied inputs of a cluster share its four tie-low cells, with at most eight pins on each, the kit's fanout limit.
The outputs of every spare cell are left open.
A cluster stands in two rows, 30.7 um wide and 7.56 um tall, and its area comes from the cells' sizes in the kit's LEF.
The 86 clusters hold 1,462 cells and 17,790 um2 (0.0178 mm2), about 0.44 point of utilization of the 4.008 mm2 core.

In the placed design that the flow builds, every placed cell lies within 286 um of a cluster's centre, measured from the cell's origin as a Manhattan distance.
The farthest cell is in the strip between the core's west edge and an SRAM.
The placed-design check holds this reach to 300 um, the count to 86 clusters, and every cluster to within 1.1 pitches of its nearest neighbour.

The spare flip-flop is connected from the start to ``core_clk``, to ``scan_en`` and to the core reset (the reset net with the most registers), and only its D and SCD are tied low.
Tying its clock low as well was the first choice, and it was given up.
With its clock tied low, the flip-flop's scan enable was an endpoint without a constraint in shift mode, which both sign-off's ``constrained`` check and the CI check of the placed design refuse.
Being on the trees from the start also keeps them within the fanout limit when a fix puts the flip-flop to use, since it is buffered with the other sinks, and the fix then wires only D, Q and the scan chain.
Until then the flip-flop stays off the scan chains, since it is recognised by its data coming from a tie cell and its outputs driving nothing.

Area
~~~~

The size report of the release run gives the utilization and the area of each class of cells.

The SRAMs have 1,872 constant input pins.
Synthesis gives each constant one tie cell with a tree of buffers across the die, and the repair would split that into one tie cell a pin.
The flow instead takes each SRAM's constant pins in order along its pin edge, and every run of eight neighbouring pins gets a tie cell of its own at their middle, just outside the halo.
That gives 248 tie cells at the SRAMs instead of 1,872, and they and their nets are held under dont_touch, so the repair leaves them as they are.

After the first global placement ``scan_en`` is rebuilt as an inverter tree in groups of eight pins.
Each set of pins is halved across its wider side until the groups are full, and each group gets an inverter at the middle of its pins, with buffers on the top level where the count of levels would otherwise invert the sinks.
In release 3.0 the tree has 2,155 repeaters in four levels for the 15,076 scan enable pins of the 14,635 registers, the 86 spare flip-flops and the 355 clock gates.
It is held under dont_touch from detailed placement on, because the later repairs otherwise replaced a third of it.

The reset trees stay as placement and repair build them.
A planned reset tree, built like the scan enable tree, came out larger than the placer's own.
The layout tool's cures against the coupling of neighbouring wires are off.
They kept the resets' and SRAM inputs' edges sharp and padded the SRAM inputs' hold, which no limit of the design asks for, and took about 8,000 um2 on the first layouts on the kit's views.
No check of the design judges crosstalk, so a glitch on an asynchronous reset from a switching neighbour is not ruled out by analysis.

The layout reads the kit's SRAM views, whose read data pins' capacitance limit is 64 fF, as sign-off reads it.
The hold repair keeps the 50 ps hold uncertainty of the constraints at the SRAMs' clock pins, as at every other register.

Placement spreads the standard cells to a density of 0.80.
They cover about 44% of the rows between the SRAMs, and a density of 0.60 spread them so far that the routed wire came to 4.4 m against 3.7 m, with more buffers on the long nets.
Slews, loads and fanout are repaired once, after the clock tree, because a repair at placement as well put buffers on about 1,100 nets, of which about 50 broke a limit, and the later repair built them again.

The scan chains pass through the registers of one clock gate in a run before they move on, because the branches of two gates can differ by a few hundred ps once the tree is built, and a shift path between them would need hold buffers to make that up.
Each gate's registers stand in the chain's serpentine at their centre, and inside a gate's run the chain steps to the nearest register left, starting from the one nearest the chain's end.
A gate's registers can be spread over a whole store or engine, and a fine serpentine across that spread made the chains' steps four times as long as in placement order.

Setup repair on the global routes changes only the paths that fail its aim.
Repairing every cell for slack and area once any end fell short added 1,215 buffers to a layout whose ends all met the stage's margin.

Power
-----

The standard-cell rows have Metal1 rails, which are joined to straps on TopMetal1 and TopMetal2 over the whole core.
A ring around the core, 10 um wide on TopMetal1 and TopMetal2, joins the straps to the supply pads, with its VDD and VSS sides 5 um apart.
That is the kit's spacing beside a TopMetal2 line wider than 5 um over a run of more than 50 um (rule TM2.bR), which the ring's sides are along the whole core.
The kit's DRC deck does not see that rule between two wide lines, so the project's own check ``wide_spacing`` runs it on the GDS (``make checks``).
The SRAMs' supply pins (VDD, VSS and VDDARRAY, which is joined to VDD) are vertical Metal4 stripes across the full height of the macro.
They are crossed by horizontal Metal5 straps, which are joined to the TopMetal1 straps above them.
The grid is fed only from the core supply pads (``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``), and the I/O supply pads feed the pad ring alone.
Static IR drop is at most 3% of the supply on each rail, at the power of the workload run.
The die takes the kit's seal ring and fill on every layer before sign-off: an own fill of Activ with GatPoly bars and of Metal1 to Metal5, 0.45 um from the wires, and the kit's fill for the top metals and the room left.

Sizes and margins
-----------------

Every queue and buffer size below follows from the lane rate, the lag limit and the SRAM's timing.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Size
     - Set by
   * - lane rate
     - one word every 13.3 core cycles
     - ten beats of 10 ns
   * - not yet eligible entries a store can hold
     - about 25
     - lag limit, offset span and cluster window at the lane rate
   * - the same for a plate
     - about 50
     - two lanes
   * - write buffer
     - 4 entries
     - lane words that arrive during a read run
   * - read prefetch
     - 4 entries
     - refill latency of 4 cycles
   * - singles queue
     - 64 singles a plate
     - plate backlog and the delayed window
   * - framer queue
     - 8 events
     - bursts above the link ceiling
   * - lane FIFO
     - 8 entries
     - round trip of the pointer synchronizers
   * - selector latency
     - at most 9 core cycles
     - progress pipeline depth

Lane rate and backlog
~~~~~~~~~~~~~~~~~~~~~

A word takes ten beats of ``rxK_clk``, or 100 ns, which is 13.3 core cycles.
A lane therefore delivers at most one word every 13.3 core cycles, and its stamps advance with real time.
Entries that are stored but not yet eligible lie between R and the latest entry of the leading lane.
R trails the earliest live watermark by at most the cluster window (16 cycles at the largest value of 1023 ticks), the earliest live watermark trails the leading lane by at most LAG_LIMIT (256 cycles), and an entry can be up to the offset span (64 cycles) past its own lane's watermark.
The backlog thus spans at most 336 cycles, in which a lane delivers about 25 words.
All of them can be for one module, so a store holds at most about 25 entries that become eligible at once when R jumps forward, and a plate about 50.
This catch-up burst is what the engines must take at one hit per cycle.

Write buffer and prefetch
~~~~~~~~~~~~~~~~~~~~~~~~~

During a catch-up burst a store is read on up to 25 consecutive cycles, and reads have priority.
Its lane adds at most two words in that time (25 cycles over 13.3), so a write buffer of four entries is never full within the lane rate and a forced write never interrupts a read run.

The SRAM's read takes 5.2 to 5.3 ns at the slow corner (A_CLK to A_DOUT, from the SRAM's Liberty at a clock transition of 0.1 to 0.2 ns and loads of 0.01 to 0.034 pF).
With the 0.225 ns uncertainty and the 0.39 ns setup of the read register, that leaves about 1.6 ns of the 7.5 ns cycle for wire and clock skew, so the read data are registered at the macro with no logic in between.
The refill latency, from the cycle in which the engine pops a head to the first cycle in which the entry read to replace it can be offered, is four cycles.
The freed place is seen at the next edge, the read is issued in the following cycle and sampled by the macro at its end, its data are captured in the read register one edge later and move into the prefetch at the next.
A store that is popped on every cycle therefore needs four entries in its prefetch, counting the reads in flight.
With three, it gives three hits and a bubble, and the burst rate falls to 0.75 hits per cycle.

Singles queue
~~~~~~~~~~~~~

A plate's catch-up backlog gives at most about 50 singles (one-hit clusters inside the energy window), which may all wait for the other plate's progress.
Plate 0 singles also stay until the delayed search has judged them, which is DELAY plus the window after their time.
At the largest DELAY of 64 cycles, two lanes add about 10 singles in that time (64 cycles at two words every 13.3 cycles).
That makes about 60, inside the 64 places of each queue.
A single for a full queue is dropped and counted in SINGLE_DROP.

Framer queue
~~~~~~~~~~~~

An event takes ten beats of 15 ns, so the link carries at most one event every 20 core cycles, or 6.67 M events/s.
The eight-event queue absorbs a burst of N events in T cycles as long as N less T/20 stays at eight or below, for example ten events within 40 cycles.
A catch-up burst with a high pairing fraction can produce about 50 prompt events in 50 cycles while fewer than three are sent, and a steady four-lane rate with every single paired gives 20 M events/s.
Both overflow the queue, and the new events are dropped whole and counted in EVENT_DROP.
Nothing downstream of the stores ever stalls an engine, so a deeper queue would only delay the drops, and holding a whole catch-up burst would take about 48 events (3,800 registers).

Lane FIFO
~~~~~~~~~

The receiver writes at most one entry every ten ``rxK_clk`` cycles, and the ingress reads one whenever the FIFO holds one.
The write pointer reaches core_clk within three core cycles (22.5 ns), the entry is read in the next cycle, and the read pointer returns within three ``rxK_clk`` cycles (30 ns).
An entry is thus free again about 60 ns after it was written, before the next word ends at 100 ns, so the FIFO never holds more than two entries.
Eight entries, the Gray-coded size that gives a factor of four over that, keep the full condition out of normal operation.

Selector latency and watermark margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The selector's latency from the take of the closing hit, or the timeout close, to the single is fixed and at most 9 core cycles.
The progress time passes through as many stages, so progress and singles reach the pairing unit in step and no window is judged before its last single has arrived.
The bound sets the depth of that progress pipeline, and it costs no margin in the release time.

R trails the earliest live watermark by the cluster window.
When a cluster times out, its first-hit time plus the window is before R, so every hit that could still join it has already been stored and is eligible.
An idle board sends a marker at least every 128 core cycles and a lane stops being recent after 192 cycles without a word.
The 64 cycles between them cover a word in progress (13.3 cycles) and the FIFO crossing (about 5 cycles) more than three times over, so an idle but healthy lane never leaves the release computation.

Planned size
~~~~~~~~~~~~

The chip is planned at about 47,000 synthesized and 59,000 placed cells, with CANDIDATES at 3.
The requirements estimated about 32,000 placed cells, but the registers of the queues and buffers above and the cells that layout adds take the count far beyond that.
No logic is added or removed to move the count, and the placed count is held within 10% of 59,000.
The placed count was planned at 62,500 from the first full layout, and release 3.1 corrected it to the layout of its own, with the cells that it took out at their causes: 1,240 buffers of the clock tree, 260 buffers on the SRAMs' read data, and repair and hold cells from a shorter wire (the run record "Area recovery in release 3.1").
The synthesized count stays the design's size.
Since release 3.6 the RTL keeps 18-bit times after the lane ingress, and it synthesizes to 48,176 cells with 15,025 registers, 510 registers more than release 3.5, most of them in the singles queues and the stores' write buffers and prefetches (run record "Release 3.6").

The run of commit 6130ff0 synthesized 47,442 cells (47,355 standard cells, 79 pads and 8 SRAMs), of which 14,625 are registers.
The table counts them by the RTL hierarchy in the register names of that netlist.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Of which
   * - two singles queues of 64 entries
     - 4,894
     - 4,864 in the entries, 30 in pointers
   * - eight stores
     - 2,944
     - 1,152 in write buffers, 1,152 in prefetches with their heads, 288 in read registers, 352 in SRAM addresses, pointers and counts
   * - four lane FIFOs of 8 entries
     - 1,376
     - 1,248 in the entries, 128 in pointers and synchronizers
   * - SPI register port
     - 1,258
     - 672 in the 21 counters, 532 in the configuration and response registers, 54 in the shift logic and synchronizers
   * - framer queue of 8 events
     - 584
     -
   * - lane receivers and ingress
     - 1,292
     -
   * - cluster engines and kinematic selectors
     - 1,296
     -
   * - pairing searches and event register
     - 638
     -
   * - release, occupancy, framer output, reset and stop synchronizers
     - 343
     -
   * - all registers
     - 14,625
     -

The queues, buffers, counters and configuration of the first five rows hold 11,056 of the registers.
As scan flops the 14,625 registers cover 0.93 mm2, two thirds of the 1.39 mm2 of placed cells.

Layout adds about 15,000 cells to the synthesized standard cells, most of them buffers that the kit's fanout limit of 8 needs on the resets, ``scan_en`` and wide nets.
The clock trees, hold repair and the tie cells of the SRAMs' constant inputs add the rest.
The table gives the routed design of the run of commit 6130ff0 by class, as the project's size report sorts it.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Added for
   * - registers
     - 14,632
     - the RTL's 14,625 registers as scan flops, and 7 lockup latches between clock trees
   * - logic
     - 29,663
     - the RTL, as synthesized and resized by setup repair
   * - fanout and repair buffers
     - 12,207
     - the fanout limit of 8, the slew and capacitance limits and setup repair, on ``scan_en`` (2,910), the resets (2,708), the SRAMs' read data (344), ``test_mode`` (60) and register and logic outputs (6,185)
   * - clock tree cells
     - 3,190
     - 2,867 buffers of the clock trees, and the RTL's 315 clock gates, 6 test clock muxes and 2 inverters
   * - hold and delay buffers
     - 995
     - hold in both modes
   * - tie cells
     - 1,880
     - constant inputs, one cell a pin, 1,872 of them at the SRAMs
   * - placed cells
     - 62,567
     -

Repair also removes most of the 2,477 buffers that synthesis made, so the placed count exceeds the 47,355 synthesized standard cells by 15,212.

Die size
~~~~~~~~

The core is sized for the placed design, because scan, the clock trees and repair add about a third to the synthesized cell area.
The estimates were made before the first placement, and the run of commit 6130ff0 gives the real figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Run of commit 6130ff0
   * - synthesized standard cells
     - about 0.90 mm2
     - 1.04 mm2
   * - placed standard cells, with scan, clock tree and repair
     - about 1.13 mm2
     - 1.39 mm2
   * - eight SRAMs (784.48 um by 118.78 um each)
     - 0.75 mm2
     - 0.75 mm2
   * - core area at 52% utilization
     - about 3.61 mm2
     - 4.01 mm2 at 53.3%
   * - core side
     - about 1.9 mm
     - 2.0 mm
   * - die side, with the 180 um pads and about 195 um for the supply ring and pad wiring on each side
     - about 2.65 mm
     - 2.755 mm

At 2.65 mm a side has about 28 pad sites of 80 um between the corners, against at most 21 pads a side.
