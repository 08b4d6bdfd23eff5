Cuttyhunk-CP test plan
======================

The top-level testbench drives the pins of ``cuttyhunk`` and nothing else: four front-end boards on their own
rx clocks, an SPI master, the ``rst_n`` and ``stop`` pins and a receiver on the output link.
It checks every event and every counter against the reference model, which is written from the
specification and the interface document and not from the RTL.

How the testbench works
-----------------------

The reference model (``model/cuttyhunk_model.py``) runs the lane ingress and the release unit cycle by
cycle, and the clustering, the kinematic selection and the pairing on the hits that the ingress kept.
The case generator (``model/make_cases.py``) writes four kinds of files for each run into ``tests/cases``:
the words of each lane with the cycle at which its board sends them (and any stretch in which the board
stops its clock), a script of SPI transfers, pin changes and checks, and the expected events.
The testbench reads them with ``$readmemh`` and interprets the script, so a run's behaviour is set by its
files alone.

Where the specification leaves a latency open (the lane path, the SPI crossing, the stop synchronizer, the
release unit's pipeline, and how the lanes' arrivals interleave), the generator runs the model with seven
sets of latencies.
A case is written only when every set gives the same stored hits and the same counts, and a read of STATUS
or of a counter is checked exactly only where it does not depend on them.
Near a counter clear the read is checked against a range.
The upper bits that the time base T takes from the first word after ``rst_n`` are compared with whole stamp
periods aligned, since no pin shows them and the word that comes first may differ between the sets.
A word whose outcome the specification leaves open, taken or dropped as late, is marked open: the generator
also runs it 8 cycles earlier and later, expects the events it can take part in without requiring them, and
reads the counters that it can move against a range.
The model judges the words that a disabled lane discards against T in a restart's check while the lanes accept
words. The specification does not say whether such a word read during stop counts, so the generator refuses a case
in which one would lie within 128 cycles of T while a check runs.
The order of events is checked within each type (prompt and delayed), and the sequence numbers run on
without a gap.
Where the framer may drop events (overflow, output reset), a received event must match a later expected one
of its type, the events skipped are counted, and EVENT_DROP must equal that count.
An output reset after the end of a flush drops events while the counters hold, so the events that it may
drop are marked apart and their count is kept outside EVENT_DROP.

Each run ends with a stop, waits for FLUSH_DONE and for the output link to fall idle, and then compares the
counters and checks that the events sent plus EVENT_DROP, plus any events dropped after the end of a flush,
equal PROMPT + DELAYED - MULTIPLE - MASKED.
A script can also change ``stop`` at a planned cycle while an SPI transfer is under way.
A watchdog ends a run that does not finish, and a run also fails when its script falls more than 200
cycles behind the timeline that the generator planned for it.
Every run checks throughout that ``scan_out`` stays low while ``scan_in`` toggles, that the outputs are
low (``tx_clk`` high) during ``rst_n``, that ``tx_clk`` rises every second core cycle, that ``spi_miso``
is low outside read data, and that ``tx_valid`` stays high for whole events.

The testbench asserts ``rst_n`` at time 0, releases it for a few cycles and asserts it again before the
run begins.
The second falling edge reaches every reset net, also in a two-state simulator or from a random start,
where the reset synchronizers may not have left their reset state after the first one.
``spi_cs_n`` is low across that edge, because the SPI framing reset is otherwise low from time 0 and a
two-state simulator would never clear a random start of the bit counter.

You regenerate the cases with ``make cases``, which fails when they differ from the committed ones.
``make bench`` runs every case in the four-state simulator and ``make bench-verilator`` in Verilator, as
sign-off does.
A run passes when its last line is ``BENCH PASS``.
With the plusarg ``+keep_going`` a run reports every mismatch instead of stopping at the first one, and
still ends in ``BENCH FAIL``.

Runs
----

The findings R1 to R26 and the second review's cases S1 to S5 are those of the Cuttyhunk-CP design review:
a lane silent for over 1024 cycles (S1), the wrap of the 24-bit time (S2), the stop flush (S3), a rejoin
with unequal offsets (S4) and capture hold between clock trees in scan (S5). Its later rows S6 to S9 are defects
settled after a release: the old word of release 1.1 (S6), a lane joining stale by lag and a far word while R is
invalid (S7 and S8, release 2.1), and the restart after a stop (S9, release 2.2).
Rows S10 to S12 are the defects of release 3.2 that runs cover: a lane far behind that catches up or restarts
(S10), a hit on a lane that joins as R moves past it (S11), and the first words of two lanes across a stamp wrap
(S12).
Rows S14 to S16 are the defects of release 3.3: a board whose backlog empties while the other boards still lag, in
running and after ``rst_n`` (S14), a lagging lane enabled alone that took the time base (S15), and every lane out for
longer than half a stamp period (S16).
The defects of release 3.5 in the time base are covered by the last phases of ``lagging`` and ``resets``: every
board more than 384 cycles behind T together, a restart with only a lagging lane enabled, and a board whose backlog
empties while every other board lags by over 600 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 8 18

   * - Run
     - What it covers
     - Findings
     - Second review
     - What it measures
   * - ``workload``
     - Sustained traffic on all four lanes, about one word every 15 core cycles a lane: single-hit photons,
       inter-crystal scatter of two to four adjacent hits, photons below the energy window, true
       coincidences (15% of decays) and randoms. Three modules have time offsets (-4, +2 and +1 cycles)
       that their boards' stamps need. Lane 3 falls silent for 120 cycles, so both engines
       build a backlog, and its next word releases it; a true pair sits at the end of the longer backlog.
       Both probes are armed while the release time waits, with the backlog that the model predicts.
       Before the burst both probes count 200 takes of steady traffic, checked within 40 cycles of the
       model's count. STATUS in steady state, reads of counters while they count.
     - R1, R2, R4, R18, R21
     - 
     - ``FIGURE catchup_hits_per_cycle`` (N over the longer probe count), OCCUPANCY maxima (checked
       against the model's store backlog), ``FIGURE cycles``; activity for power
   * - ``registers``
     - Reset value of every register (41 of them, and the scatter table's, are read in idle stretches where
       nothing has written them or counted in them by then: LAG_LIMIT in this run's wait for its last pair after
       its last ``rst_n``, the others in ``errors``, ``overflow``, ``stop``, ``selection``, ``lagging``,
       ``workload``, ``stale`` and ``pairing``), write and read back, DELAY and LAG_LIMIT clamps,
       read-only and unused addresses, CONTROL actions reading 0, LANE_IN_RESET, offset writes accepted while
       the lane is disabled or in reset and refused otherwise, OFFSET_REFUSED and STATUS_CLEAR. SPI: transfers
       cut by ``spi_cs_n``, clock edges after the 48th bit, a transfer cut by ``rst_n``, a transfer begun in
       reset with a whole write header after the release, and a write in the first ``spi_sck`` cycle after
       ``rst_n`` rises. Then, from an idle start, a pair whose hits are 40 cycles older than the first word of all
       and arrive while R is invalid (both are stored), and a pair followed by markers that take both plates'
       progress 16 ticks past the end of its prompt window and then by silence. PROMPT is read 180 cycles after
       those markers, while the silence still holds R and before R follows T, and must count the pair, so a
       plate's progress that stops half a cycle short of its bound fails the read. Lane 0 reset twice while its
       board's clock is stopped, the reset released and the clock restarted: a word whose first beat is on the
       second rising edge is lost, one on the third edge is received.
     - R8, R15, R17
     - 
     - 
   * - ``errors``
     - On every lane in traffic: parity errors on hits and markers, a parity error with a row out of range
       (one count), words cut after 1, 5 and 9 beats followed at once by a good word, a module of another
       lane, rows and columns above 22, 31 in one field only. Two hits with one stamp. Reads of counting
       counters, a refused offset write in traffic, a counter clear in traffic and one in a quiet spell (with
       OCCUPANCY cleared). Later in that spell lane 2 falls silent for 174 cycles, which holds R, while lane 3
       sends 13 hits on module 6 and lanes 0 and 1 send markers, and OCCUPANCY must then show store 6's backlog,
       which no other store reaches in the run. All lanes held in reset together for 730 cycles with ``stop`` low,
       while R follows T. Each lane comes back with a hit stamped 450 cycles before its release, which lies before
       R and is counted late, and a marker in step, traffic with pairs follows at once, and STATUS is read with
       every lane joined and live. Error words on a disabled lane (not counted).
     - R15, R17, R19
     - S16
     - OCCUPANCY of store 6 alone (13 entries, checked from 9 to 19)
   * - ``resets``
     - OUTPUT_RESET while a burst of nine events is on the wire and queued, with the sequence restart and
       the drops counted. Lane 2 falls 100 cycles behind and is reset in traffic; words from the release on
       are late until its board catches up, and it then rejoins. Lane 1 reset with back-to-back words from
       its release. A write to CONTROL cut by ``spi_cs_n`` in traffic. ``rst_n`` in mid-traffic with both
       probes armed, an SPI write in the first ``spi_sck`` cycle and lane words from the first rx cycle
       after it; the probes must be idle afterwards. Then four starts after ``rst_n``, each with CONTROL
       written again, whose first stamps lie in each quarter of the stamp ring. Each start opens with a
       lone plate 0 single, a delayed pair and a prompt pair, so that plate 0's first single comes 52
       cycles before plate 1's, and PROMPT and DELAYED are read before the next reset. After the last start
       SINGLES0, SINGLES1, MULTIPLE, MASKED and EVENT_DROP are read and checked against the events received.
       A fifth start has a board whose backlog empties while every other board lags. The boards send a word
       every 14 cycles, and every board falls 667 cycles behind (its stamps stand still for 667 cycles).
       ``rst_n`` follows 400 cycles later, CLUSTER_WINDOW is written as 1000 ticks, the module offsets as
       -1920, +1984, -1792, +2047, -2048, +1856, -1984 and +1792 ticks (28 to 32 cycles, negative on the even
       modules), and CONTROL enables every lane, so T starts at the boards' time. From 300 cycles later every
       board sends traffic 667 cycles after its stamps, 900 cycles of stamps with pairs across the plates
       (0.04 a cycle, a quarter of them delayed) and singles (0.03 a cycle). 450 cycles into it board 2 skips
       the rest of its backlog: its next word carries its present time, 667 cycles after its last one, while
       the other boards still send theirs, and 20 hits on modules 4 and 5 follow. Boards 0 and 1 each send
       two hits on their odd module (+31 and +32 cycles) 43 to 60 cycles before the skip, which the offsets
       keep in their stores until R steps, and the model checks that R's step is what passes them. Eleven
       of the 20 lane 2 hits lie one stamp period after a plate 0 hit that lanes 0 and 1 stored before the
       skip, within the prompt window, and must not pair with it. Two of those plate 0 hits are still stored
       at the step. STATUS is read in traffic (every lane joined and live) and 200 cycles after
       the skip (lane 2 alone joined and live), and the final reads take all four LATE counters. In the
       reference model R steps 681 cycles at the skip, the 16 pairs of the 25 sent whose hits are both taken
       are found, and lanes 0, 1 and 3 lose their 27 later hits as late. On the RTL of release 3.5 the
       release unit's assertion that R never moves by half a stamp period or more in one cycle fails at cycle
       26,056 in both simulators. In 16 bits the two stored hits then read as after R, so they wait until R
       reaches their time plus a stamp period and are paired with the lane 2 hits that lie there. With
       ``+keep_going`` (and ``+verilator+error+limit+1000`` in Verilator, which otherwise stops at the
       assertion) both simulators report an unexpected prompt event at cycle 26,478 (module 1 with module
       4) and another at cycle 26,506 (module 3 with module 5), PROMPT reads 14 in place of 12 at cycle
       28,300, and the final balance of events and counters fails.
     - R6, R8, R13
     - S9
     - EVENT_DROP of an output reset, LATE by lane after a backlog skip
   * - ``wrap``
     - The 24-bit wide time across its wrap. After ``rst_n`` lane 0 sends the first word 4 cycles after a
       stamp wrap, and lanes 1 to 3 deliver their words 40, 80 and 120 cycles later with true stamps, so that
       they take wide times just below 2^24, R starts below the wrap and crosses it in traffic, with pairs on
       both sides. Then ``rst_n`` and one CONTROL write with the boards quiet: lanes 2 and 3 send first
       markers stamped 0xFFE0 and 0x0020, first beats within 1.5 ns, which leave their FIFOs in one core
       cycle; lanes 0 and 1 begin 80 cycles later, and 1300 cycles of traffic with pairs follow. The same two
       stamp periods later at a restart after stop, the two first words a cycle apart. Send cycles come from
       the boards' clocks. STATUS in traffic after each start. The 16-bit stamps wrap every 1024 cycles in
       every run.
     - R7
     - S2
     - 
   * - ``stale``
     - First words of the four lanes staggered across a stamp wrap, the last after the 256-cycle start
       limit. Lane 1 silent for 1400 cycles, then back with its own time: it must rejoin at once. A stop of
       700 cycles, after which lane 3 comes back 200 cycles after the others (hits while the release time
       is invalid). Lane 2 back 180 cycles behind, made stale by a LAG_LIMIT of 90 written in traffic, and
       rejoining once caught up. Lanes 0, 2 and 3 sending all along while their clocks fall to 600 cycles
       behind. They go stale, their hits are dropped as late, and lane 1 goes on. Lanes 0 and 2 then catch
       up gradually, while lane 3, stale by lag and recent, catches up in one step of 600 cycles: its next
       word lies in its true stamp period and the lane joins, and 20 hits on modules 6 and 7, each with a
       plate 0 partner 5 ticks later, are paired (JOINED3 read, LATE3 not counting them). Lane 3 back from a
       lane reset with offsets of -32 and +32 cycles, while the other lanes keep the release time current.
     - R6, R7
     - S1, S4
     - LATE by lane
   * - ``stop``
     - A true pair, six more pairs and a lone single at the end of the stream, which lane 3 holds back by
       falling silent 120 cycles before the stop, judged and sent by the flush. An output reset takes effect
       after the flush has ended, while the framer still sends those events, and EVENT_DROP must not count the
       events it drops (at least one). STATUS during and after the flush, counters that hold after it while
       words keep arriving, the restart, and plate 1 singles after the restart with the stamps of the last
       singles before it (no pair). A stop shorter than its flush, whose restart waits for the flush. Then a
       stop of 100 cycles with hits pending and no SPI transfer, after which the boards restart their stamps
       600 cycles behind the last single before it while lane 3 stays enabled and silent. T runs on through
       the stop, so the restart's words lie up to 812 cycles behind it, inside its window, and before the R
       that the release unit keeps from before the stop. R waits its 256 cycles, so the restart's first 11
       hits (a lone single, a delayed pair, a prompt pair and three steady pairs) reach the ingress while R is
       invalid, and they must be stored and paired. STATUS is read while R waits (R invalid, lanes 0 to 2
       joined and live, lane 3 neither) and LATE0 after those hits. Steady pairs follow until the next stop,
       17 prompt pairs and one delayed pair in all, and T is taken again about 210 cycles into the
       restart. Then three more stops with hits pending, after each of which the boards restart their stamps
       from a new epoch: 40 cycles ahead of the last single before the stop, 600 cycles behind it (more than
       half a stamp period, so that its 16-bit stamps read as ahead) and 490 cycles behind it. T runs on
       through each stop and no word of these restarts confirms it, so their words lie about 735, 414 and 321
       cycles behind T, inside its window. Each restart opens as the starts of ``resets`` do. A CONTROL write
       in the first transfer after the flush end is seen keeps lanes 1 and 3 disabled for the first of these
       three restarts, whose pair on those lanes must not be seen, and a write that lands as ``stop`` falls
       enables them again. A last restart, 490 cycles behind as well, is cut by the run's final stop a few
       cycles after its first words (a plate 0 hit and a two-hit plate 1 partner) reach the core, and a hit
       sent after that stop must be discarded.
     - R14
     - S3, S9
     - 
   * - ``overflow``
     - Mostly true pairs of single-hit photons near the lanes' word rate, so that the framer drops events.
     - R5
     - 
     - EVENT_DROP, framer OCCUPANCY (8)
   * - ``pairing``
     - The order a1 (module 0, plate (22,10), 1000.00), b (module 1, plate (5,28), 1000.10), a2 (module 2,
       plate (23,10), 1000.30), which must give {a1, a2} and {b}; the same with three interleaved photons;
       20 two-hit photons whose hits are each below the energy window. Prompt window edges at 40 and 41
       ticks either way, chained windows, windows of one plate, multiples, energy window and cluster
       window edges, a delayed pair at DELAY 32. Six delayed trials follow at the same settings, each with a plate 0
       single A, a second plate 0 single B 41 to 1500 ticks after A (past A's prompt window) and a plate 1 single C 1
       to 39 ticks after A + DELAY. Markers on every lane stamped at A + DELAY + 64 ticks hold R for one word's time,
       so plate 1 progress less DELAY rests at A's time while C waits in its open cluster and B is the plate 0 head.
       Each C must pair with its A. In three trials B lies inside C's own delayed window, so a search that judged A's
       window before that progress passed its end would send B with C, and in the other three C would be left alone.
       Two delayed open trials at these settings follow, in which lane 3 falls silent for 70 cycles and holds R.
       Meanwhile lanes 0 and 1 send a plate 0 cluster A of eight hits on the four corner crystals within 28 ticks,
       and lane 2 sends a plate 1 single C 20 and 39 ticks before A + DELAY. Markers of lanes 0 to 2 then take their
       watermarks 62 cycles past A, so R steps far past both hits when lane 3 comes back. Plate 1 takes C at once,
       while plate 0 takes A's hits one a cycle and its progress rests at A's time until A closes. C's shifted time
       opens the delayed window and A must join it. A search that judged that window once plate 1 progress less DELAY
       had passed its end, with plate 0 progress still before it, would leave C and A alone.
       Then DELAY 8, PAIR_MASK with masked pairs, a prompt window of 100, a cluster window of 10 and an energy window
       of 400 to 600 keV. Then DELAY 64, CLUSTER_WINDOW 0 and PROMPT_WINDOW 64, a catch-up burst with a true pair at
       the end of the longer backlog, and 12 trials of a hit on a lane that joins as R moves past it. Lane 1 is the
       slowest lane, silent for 100 cycles before the trials and then with its markers 90 cycles behind its board and
       60 cycles apart, and each trial sends a lane 1 hit p 30 cycles before the marker that takes R 20 ticks past
       it; the first hit of lane 2 or 3 after a silence, 20 to 60 ticks after p, leaves its FIFO 1 cycle before to 2
       cycles after the next lane 1 marker (six of them 1 cycle after), which takes R 60 cycles on. That hit is open:
       paired with p or counted late.
     - R1, R2, R3
     - 
     - MULTIPLE, MASKED, LATE2 and LATE3 within the trials' range
   * - ``selection``
     - Kinematic selection: candidates below the Compton edge, one above it, ties in weight and in energy,
       four hits, a fifth hit that drops out of the candidates (so that a sixth next to it opens its own
       cluster), a sum that saturates at 4095, a single hit above the edge, clusters across module edges.
       Then COMPTON_EDGE 200 with a changed scatter table and an energy equal to the edge. Then
       COMPTON_EDGE 1023 with energies past bin 31 and a changed weight of bin 30.
     - 
     - 
     - 
   * - ``lagging``
     - Boards that lag and catch up, a lane enabled alone and every lane out, in eight phases, with a stop in
       the seventh, and a ninth phase of four restarts after every board moved its stamps alike. Each board sends its words 6 cycles after their stamps plus its backlog, and a marker every
       40 cycles (every 30 to 110 cycles at random in the sixth phase, and a word every 14 cycles in the last
       two).
       Every board falls 155 to 195 cycles behind (lane 2 182 cycles) for about 690 cycles, with all four
       lanes live, and lane 2's backlog then empties: 20 hits on modules 4 and 5 follow at once, 20 cycles apart,
       each with a plate 0 partner 5 ticks later on the lagging lanes. Then ``rst_n`` while every board lags
       150 cycles alike, all lanes enabled again, and lane 2's backlog empties about 140 cycles later, with
       20 pairs as before. Then lane 0's board falls 200 cycles behind, CONTROL leaves lane 0 enabled alone
       for 500 cycles while every board keeps sending and then enables every lane, and 20 pairs on lanes 0
       to 3 follow 100 cycles later. Then lane 0 is enabled alone again, its board falls 227 cycles behind
       for 400 cycles and catches up, and 20 hits follow at once. Last, every lane is disabled for 730 cycles
       with ``stop`` low, lane 0 comes back alone with 12 hits at once, and then every lane with 12 pairs.
       These phases read STATUS (JOINED and LIVE of every lane), the LATE counter of the lane that catches up
       or comes back, and PROMPT, and each of them fails on the RTL of release 3.3.
       In the sixth phase every board sends random photons and coincidences (prompt, delayed, and prompt windows
       with a third single) and lane 1's board falls 150 cycles behind with its lane live. CONTROL enables lane 1
       alone while every board keeps sending, 300 cycles later the board falls to 564 cycles behind (its stamps
       stand still for about 414 cycles), and it goes on with a hit every 15 cycles. About 1,050 cycles after the
       fall CONTROL enables every lane, with traffic running through the write. STATUS is read with lane 1 alone and
       live, again 460 cycles after the fall, when lane 1 trails T by about 400 cycles and is still joined and live,
       and after every lane is back, with lanes 0, 2 and 3 live and lane 1 stale by lag. Lane 1 keeps its hits until
       every lane is back, R then steps 608 cycles to the lanes in step, and LATE1 counts lane 1's 40 later hits. The
       events and the final counters check the 13 prompt windows (2 of them multiple) and 5 delayed pairs that the
       reference model finds in the phase. The sixth phase fails on the RTL of release 3.5 at its second STATUS
       read, at cycle 11,270, which shows lane 1 neither joined nor live (00024000). On the RTL of release 3.4 it
       fails once every lane is enabled again: R moves 564 cycles in one cycle and the RTL's assertion that no
       single is older than its plate's progress stops the run at cycle 11,699 in Verilator.
       In the seventh phase the boards send pairs across the plates (0.015 a cycle, a quarter of them delayed)
       and singles (0.02 a cycle). Lane 1's board catches up, every board sends traffic for 300 cycles, and
       ``stop`` rises. During the stop CONTROL enables lane 1 alone and STATUS shows the flush ended, while lane
       1's board falls 229 cycles behind and the other boards keep their time and send to their disabled lanes.
       ``stop`` falls 60 cycles after the board stands 229 cycles behind, every board sends 200 cycles of
       traffic, and CONTROL enables every lane 400 cycles after the restart, with 700 cycles of pairs after
       the write. Lane 1's hits carry a time just short of its board's present time, so that its watermark
       trails the leading lane by at most about 250 cycles. STATUS is read once every lane is back (every lane
       joined and live), and LATE0 and PROMPT later. In the reference model a marker of a disabled lane confirms
       T a few cycles after the restart and no word takes T, lane 1 stays joined and live throughout, every hit is
       taken and each of the 16 pairs is found.
       In the eighth phase lane 1's board catches up, every board sends 800 cycles of pairs across the plates
       and then markers for 100 cycles, and every board's stamps then stand still for 673 cycles while it keeps
       sending, so that its next 800 cycles of traffic go out 673 cycles after their stamps, all boards alike.
       STATUS is read 480 cycles into the stand-still and in the later traffic, and the final reads take all
       four LATE counters. In the reference model every lane stays joined and live, all 78 hits are taken and
       each of the 22 pairs is found, with the boards 662 cycles behind T at the end.
       On the RTL of release 3.5 the run stops in the sixth phase, so the last two phases were run there in a form of
       the run that keeps the first five phases and one of them after, in both simulators. The seventh phase fails at
       its STATUS read once every lane is back, at cycle 11,823 of that form (00024022: lanes 0, 2 and 3 neither
       joined nor live), and with ``+keep_going`` 13 events are missing and LATE0, LATE2 and LATE3 end at 7, 13 and 8.
       The eighth fails at its first STATUS read, at cycle 11,593 of its form (00024000: no lane joined), and with
       ``+keep_going`` 16 events are missing and LATE0 to LATE3 end at 11, 13, 10 and 12.
       The ninth phase restarts three times, each after 200 cycles of pairs and a stop in whose flush every board
       moves its stamps by the same amount and is silent for the last 40 cycles. In the first restart every board
       moves 72 cycles forward, board 0 stamps its words 6 cycles behind its time and the others 20, board 0's
       500 keV hit is the restart's first word, 2 cycles after ``stop`` falls, just beyond T + 64 cycles, a marker
       of lane 3 follows at cycle 10, and lane 2's partner 5 ticks later lies inside the window. In the second the
       boards' latencies are 6, 9, 12 and 15 cycles, every board moves 73 cycles forward and only markers go out
       for 44 cycles. In the third every board moves 952 cycles back, board 3's first hit lies 2 to 8 cycles inside
       the window's lower end and lane 1's partner, whose board stamps 14 cycles behind, lies just before T + 64.
       In the fourth every board moves 36 cycles forward and board 2 leads, so lane 2's hit, the restart's first
       word, lies 30 to 36 cycles after T with no noted word and must confirm and raise T, with its plate 0 partner
       5 ticks later.
       PROMPT is read 260 cycles after each restart, and 300 cycles of pairs follow. In the reference model no word
       confirms T in the first three restarts, the words across the edge are placed with the noted words, T is
       taken about 210 cycles into each check, every hit is stored, 8, 7 and 9 pairs are found and R steps at most
       41 cycles. In the fourth lane 2's hit confirms T and 6 pairs are found. On the RTL of
       release 3.7 the run fails at cycle 18,863 on the first restart's missing event, and with ``+keep_going``
       PROMPT reads one low after each of the first three restarts and the release unit's assertion on the steps
       of R fires in the second. The fourth restart catches control mutant 95 of sign-off's sample on the RTL of
       release 3.8 (lane 2's same-cycle term of the edge shift inverted, which places such a word a stamp period
       early): with it ``lagging`` misses the restart's first event at cycle 23,003 in both simulators.
     - 
     - S14, S15, S16, S23
     - LATE0, LATE2, LATE3 (none late), LATE1 (lane 1 far behind), PROMPT, DELAYED, MULTIPLE; every lane live
       with every board 673 cycles behind T
   * - ``lag_cases``
     - Lanes behind, in four phases that each start from an invalid R: after ``rst_n``, then after a stop whose
       flush has ended, in which CONTROL sets the next phase's lane enables. Joins of lanes stale by lag: lanes
       1 and 3 have offsets of -32 and +32 cycles and stamp 8 cycles behind lanes 0 and 2, and once all lanes
       have joined a LAG_LIMIT of 16, kept from then on, makes them stale by lag while each of their hits, one
       a 14-cycle slot, joins its lane, about 640 times on each. 28 STATUS reads sample every cycle of the
       slot twice: LIVE of lanes 1 and 3 low, RELEASE_VALID high. Start of R: lanes 0 and 2, lane 0 sending
       hits 156 cycles behind, so that it joins stale by lag while R waits for it; STATUS just before R is
       due shows R invalid, every hit is stored, then pairs. Two restarts with lanes 0, 2 and 3, in whose
       stops lane 3's board falls 640 and then 860 cycles behind while lanes 0 and 2 stay in step; lanes 0
       and 2 send the first words of the first restart and lane 3 those of the second. Markers come first and
       traffic 320 cycles later, once R has started without lane 3: STATUS shows lanes 0 and 2 live and lane
       3 neither joined nor live, lane 3's 35 hits of each restart are late, and the 18 pairs of lanes 0 and
       2 are found.
     - 
     - S7
     - LATE3, SINGLES0, SINGLES1, PROMPT

Not covered by the testbench
----------------------------

S5, capture hold between clock trees in scan, is a timing matter: it is covered by the sign-off timing of
the shift mode, and nothing is simulated for it.
S6, the old word of release 1.1, and S8, a word whose two extensions differ while R is invalid, have no
counterpart any more: a recent lane places its word at or after its own last time L, so no word is older than L,
and a word stamped before the lane's last word is outside the bounds of Lane words.
R9 and R16 are covered by the scan shift simulation, R20 by the RTL's own assertion of the 9-cycle bound,
which is active in every run, and R10 to R12 and R22 to R26 by sign-off and the project's layout scripts.

No run fills a pending store, so STORE_DROP and a store of 256 entries are never reached.
Within the bounds of Lane words a hit waits in its store only until R passes it, and R trails the leading board by
no more than its 900 cycles, an offset and the cluster window, so a store holds only the hits that its lane
delivered in about the last 1,000 cycles, some 75 at one word every 13.3 cycles.
A full store needs a board whose stamps stand still for thousands of cycles, which the bounds forbid.
SINGLE_DROP is never reached, since a singles queue holds a whole catch-up backlog, and neither are a
full lane FIFO (the ingress reads a word every cycle), the wrap of a 32-bit counter or the saturation of a
probe count at 65,535 cycles.
T starts below 2^16 ticks after ``rst_n``, runs on one cycle a cycle and rises by at most about 667 cycles at one
word (board 2 skipping its backlog after ``rst_n`` in ``resets``), so no run counts the wide time up to its wrap: the
``wrap`` run reaches the wrap from below with the words of lanes that trail the first word of all, and a fault that
went wrong only after 2^18 core cycles would not be found.

Faults that no run can show
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutation check of sign-off leaves a few faults that no short test can see at the pins.
In ``make signoff-function`` on the current RTL and runs (the cases of commit 5162447, with four threads), the check
caught 26 of the 30 mutants of its sample (86.7%, against a bar of 85%) and 17 of the 20 control mutants that were not
proved equivalent (85%, against a bar of 70%).
Mutant 11 of that sample, a plate maximum of OCCUPANCY that skips store 6, is caught by the store fill in the quiet
spell of ``errors``, and mutant 14, bit 5 of plate 1's progress bound stuck at 0, by the PROMPT read of ``registers``
while the silence after its close pair holds R.
Both faults need a read at a chosen point. R follows T once every lane is silent, so the close pair is sent in the
end whatever the progress, and within the bounds of Lane words a store holds only a few dozen entries, so store 6
must fill while every other store stays nearly empty.
Control mutant 106, the strict "after" compare of the delayed search inverted so that it reads "before", survived
the runs of commit cfc1a94 in ``make signoff-function``. In plate 1's bound the fault closes and judges an open
window while plate 1 progress less DELAY is still before its end, when no plate 1 single is queued and the plate 0
head lies outside the window. Without a pause in R, plate 1 progress less DELAY passes a window's start only a cycle
or two before that window's plate 1 single is written, too soon for the fault to act: a first form of the delayed
trials of ``pairing`` without the held R passed with it, and a trace of its first trial showed the window opened only
when C was queued. The six delayed trials catch the fault in plate 1's bound. With the cases of commit aa540aa, on a
copy of the RTL with it there alone, ``pairing`` fails in Verilator at cycle 2,644 on a delayed event of the first
trial's B and C that the model does not expect. A copy with the compare inverted for both plates fails at the same
check, and with ``+keep_going`` it receives three such events, misses all six expected events of the trials and reads
DELAYED as 6 instead of 9.
Sign-off's mutant 106 changes plate 0's bound alone (its mutated compare takes a progress time without the DELAY
shift), and it survived every run in ``make signoff-function`` on commit aa540aa. In the delayed search
plate 0 progress trails the shifted plate 1 singles only while plate 0's engine lags its stores by more than DELAY,
and the two delayed open trials of ``pairing`` build that case with a catch-up of one eight-hit plate 0 cluster A,
whose open slot holds plate 0 progress at A's time while plate 1 progress less DELAY passes the end of the window
that C has opened. That reading follows the specification's progress rule and was not traced in a waveform. On a
copy of the RTL with the fault in plate 0's bound alone, ``pairing`` fails in both simulators
at cycle 9,748, where a later delayed event arrives while the first open trial's event of A and C is due. With
``+keep_going`` in Verilator it misses the events of both open trials and reads DELAYED as 9 instead of 11.
Sign-off's own replay of mutant 106 (``+signoff_mutant=106`` on its mutated build) fails ``pairing`` at the same check
and cycle, so the mutant is caught.
The survivors are mutants 9, 18, 19 and 20 of the sample and mutants 101, 97 and 99 of the control draw, which
the first seven rows below describe in that order (before release 3.8 the control draw numbered them 100, 96 and 98,
and replays of those three alone in ``errors`` and ``registers`` passed). In the release run of release 3.8 the
check caught 26 of the 30 mutants of the sample (86.7%) and 18 of the 20 control mutants that were not proved
equivalent (90%): it proved mutant 101 equivalent, and control mutant 95, which survived the first release run of
3.8, is caught by the fourth restart of the ninth ``lagging`` phase. The last two rows are survivors of the control
sample on the RTL of release 3.0, which the current samples do not draw.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault
     - Why the pins do not show it
     - What would show it
   * - bit 22 of the PARITY0 counter stuck at 0 (mutant 9)
     - the counter must reach 2^22 (4.2 million parity errors, about 56 million core cycles at the lane
       rate) before the bit is set, since no register presets a counter and COUNTER_CLEAR only clears them
     - a run of that length, or a counter that can be preset
   * - bit 7 of T's raise value, taken less the window span, stuck at 1 (mutant 18), so that about half of T's
       raises leave it two cycles later than the word calls for
     - T shows at the pins only through the stamp period in which a lane places a word, which depends on where
       the word lies against the window from 960 cycles behind T to 64 cycles ahead of it, and on the
       128-cycle bound at which a word confirms T and so puts off its next anchoring. The bounds of Lane words
       keep every word 60 cycles inside the window's lower edge and 32 inside its upper one, and the
       specification leaves T's exact cycle open by a few cycles (the RTL raises T two cycles after the model
       does), so a word close enough to an edge or to the bound for two cycles to change its placement has no
       outcome that the specification fixes, and no run can expect one
     - a view of T, which no pin or register gives
   * - the read-side reset of lane 2's FIFO stuck released (mutant 19)
     - after a lane reset or ``rst_n`` the write pointer restarts at 0, the read side sees it within two
       core cycles and reads the cleared entries until the pointers meet again, at most 15 core cycles
       later, and the ingress discards them because the lane is still held in reset (or disabled after
       ``rst_n``). A lane reset lasts at least from one CONTROL write to the next, about 330 core cycles
     - a four-state simulation, where the read pointer stays unknown from the start
   * - the full guard of lane 1's FIFO lost, so that a write into a full FIFO goes ahead (mutant 20)
     - the FIFO never holds more than two entries at the specified clock rates, since the ingress reads
       one every core cycle, even in reset, in stop and while the lane is disabled. The specification
       gives no outcome for a full FIFO, and a write into one trips the RTL's own assertion, so no
       passing run can hold one
     - a core clock much slower than the rx clock, which is outside the specification
   * - the column compare of lane 3's marker decode lost, so that a word with row 31 counts as a marker
       (control mutant 101, proved equivalent in the release run of release 3.8)
     - the receiver flags every word with row 31 and another column as out of range (or as a parity
       error), and the ingress uses the marker flag only for words that pass the receiver. The
       ``errors`` run sends such words on every lane
     - nothing at the pins, since the fault changes no output
   * - store 7's full flag raised only while a pop is held instead of only while none is (control mutant 97)
     - the flag needs the store's count to reach 256 entries, which the bounds of Lane words keep out of
       reach (see above), so it stays low with or without the fault
     - a board whose stamps stand still, which is outside the bounds of Lane words
   * - bit 19 of lane 2's last time L taken as set in the upper byte that a word placed after L gets when its
       stamp does not wrap past L's (control mutant 99)
     - the upper byte is used only for a word on a recent lane that the ingress places after L rather than in
       T's window, and the fault changes it only while bit 19 of L's wide time is clear. The fault passed all
       twelve runs, and which of the two conditions their lane 2 words miss has not been traced
     - a recent lane 2 word more than 64 cycles ahead of T, without a stamp wrap after L, in a run whose wide
       time has bit 19 clear at that point
   * - the release register's clock enable takes lane 2 as seen before the epoch, so that its clock runs in
       every cycle until the epoch is set
     - the release register sits behind a clock gate on a superset of its load condition and keeps its hold
       mux, so a clock that runs in more cycles loads the value that the register holds; its value and every
       output stay as they are, and only the register's clock power rises. The RTL's assertion of the gated
       group checks the other direction, a change while the clock is stopped, which this fault never makes
     - a power measurement of the gated registers, or a check that the enable is low in cycles where the
       register keeps its value, which the specification does not ask for (Clock gates)
   * - lane 3's comparison of a word with the reference where the word's stamp is half a stamp period or more
       ahead of L's without a wrap, which places it in the period before L's: it compares L's high part, not
       the one below it
     - such a word is older than L, so on a recent lane it is dropped as late whatever the comparison says:
       L and the watermark are not loaded, the lane does not join, and a late word is never stored; on a lane
       that is not recent the comparison is not used. Only the time carried with the dropped word changes.
       This reading of the RTL is not checked by a proof. The fault joined the control sample's survivors with
       the RTL of release 3.0, where L's register takes the word time at its D pin in every cycle and its clock
       gate holds the load condition
     - nothing at the pins, since the fault changes no output

Cases left out
--------------

A lane that joins while it is stale by lag may read JOINED for up to two cycles.
An SPI read samples one cycle, so the ``lag_cases`` run masks JOINED of its stale lanes, and the per-cycle view
that the bound needs is inside the design, where the testbench does not look.
LAG_LIMIT is lowered in traffic in ``stale``, but no run raises it in traffic while a lane is stale by lag, so the
rejoin of such a lane on its next word after the raise is not tested.
Until release 2.1 each cluster engine kept its progress time from before a stop until its first bound after the
restart, and the pairing unit took it as a bound. The ``stop`` run reaches this with boards that restart their stamps
during a stop, ahead of that progress, more than half a stamp period behind it and just under half a period behind
it, and the ``resets`` run with starts after ``rst_n`` in each quarter of the stamp ring. The restart that the final
stop of ``stop`` cuts short, 490 cycles behind, trips the RTL's assertion that no single is older than its plate's
progress on the RTL of releases 2.0 and 2.1, in both simulators, and it passes from release 2.2 on, whose engines
send a waiting flag until their first bound (review row S9). No run has shown the other outcome that reading the RTL
of release 2.1 suggests, a window judged early against the other plate's progress from before a stop, because both
engines send their first bound as soon as R starts; from release 2.2 on a search judges no window against a drained
plate that is still waiting. A first version of ``lag_cases``, with fixed stamps in its phases, tripped the same
assertion, and that run takes each phase's stamps from the boards' clocks, which keep running through a stop.

The interface document (Lane words) bounds the boards only where a 16-bit stamp cannot settle the period: a board
trails the leading board by at most 900 cycles, a lane's successive words lie less than a stamp period apart unless
192 cycles pass between them, the first word after ``rst_n`` (and after a restart's check has run 192 cycles
unconfirmed) comes from a board within 32 cycles of the leading one, and a lane that is not recent places its first
word less than 32 cycles ahead of the leading board. Outside these bounds the design places words in the wrong stamp
period, so no run sends such words, and none sends a word stamped before its lane's last word. Within them,
``stale`` takes a recent lane 600 cycles behind and back in one step, ``lagging`` steps recent lanes forward by 150
to 564 cycles, once to about 150 cycles ahead of T, holds one board 564 cycles behind the others and every board 673
cycles behind T, ``resets`` steps a recent lane forward by 667 cycles while every other board lags, and
``lag_cases`` restarts with a board 640 and 860 cycles behind. No run steps a recent lane forward by more than 667
cycles, brings a lane back from a lane reset or a silence 512 to 900 cycles behind, or restarts with a board between
860 and 900 cycles behind.

The stores, engines, selectors and pairing unit order 18-bit times, and the words that a disabled lane discards
confirm T in a restart's check. The fifth start of ``resets`` sends a board whose backlog empties while the others
still lag, so that R steps about 680 cycles with hits of the other lanes still stored, and the seventh phase of
``lagging`` a restart after a stop in which the boards kept their stamps, with only a lane enabled whose board lags
by 229 cycles. One case within the bounds goes wrong (Lane words): boards whose moved stamps straddle the edge of
T's window, described below.

R starts only after two cycles in which it would not hold, so that the lag check has judged every lane that turned
live. In the restart of ``lag_cases`` with lane 3 first, lanes 0 and 2 join 7 cycles after lane 3's first word, and
without this wait R started at lane 3's watermark in the cycle in which they turned live and moved 899 cycles two
cycles later. No hit is sent in that stretch, so no pin or register shows it, and only the RTL's assertion that R
never moves by half a stamp period or more in one cycle failed there. From release 3.6 that assertion bounds a step
at 1024 cycles, which a step of 899 cycles does not reach, so no run would show that fault again. The reference
model takes lane 3 out in the cycle in which lanes 0 and 2 join and starts R 256 cycles after the first word.

T is taken again only by the check that starts at each restart, after 192 cycles with no word within 128 cycles of
T. This happens in the restart of ``stop`` whose hits arrive while R waits, about 210 cycles into it, but the cycle
shows at no pin, and no run places a word at the edge of the 128-cycle confirmation bound or of the 192-cycle count.
In running nothing takes T: in ``lagging`` every board lags T by more than 150 cycles for about 690 cycles and by
673 cycles in the eighth phase, lane 0, enabled alone, by 200 and 227 cycles for 500 and 400 cycles, and lane 1,
enabled alone, by up to 564 cycles.
In the restart of the seventh phase of ``lagging``, with lane 1 enabled alone 229 cycles behind, a marker of a
disabled lane confirms T a few cycles into the check in the reference model. No run sends, while a check runs, a
disabled lane's word that lies more than 128 cycles behind T or after T, a word of a lane in reset, or a word that
fails the receiver's checks, so it is not tested that such a word leaves the check running or that a disabled lane's
word never raises T.

A lane is stale by lag against the leading lane alone, so lanes within LAG_LIMIT of one another stay live however
far every board trails T. The eighth phase of ``lagging`` holds every board 673 cycles behind T, its sixth and
seventh phases hold lane 1, enabled alone, 564 and 229 cycles behind, and the restarts of ``stop`` place words up to
812 cycles behind T while their checks run.
The boards of ``stop`` restart their stamps during a stop, all lanes alike. In the reference model the words of its
restarts lie 198 to 812 cycles behind T until T is taken again (up to 6 cycles more in the timings with skewed
lanes), so they are placed in step with one another. The ninth phase of ``lagging`` restarts with the boards' new
stamps on both sides of the edge of T's window, in both orders and with markers alone. No run places a word exactly
64 cycles across the edge from a noted word, where the note's whole-cycle counts decide, nor sends a disabled lane's
word between 32 and 64 cycles after T while a check runs.

While no lane is joined and recent R follows T less 320 cycles. ``errors`` holds every lane in reset for 730 cycles
and ``lagging`` disables every lane for 730 cycles, and their lanes come back in step with T, apart from the first
hits of ``errors``, which lie about 470 cycles behind T and before R. No run brings a lane back between 256 and 320
cycles behind T, where its first hits lie just after R.
In the sixth phase of ``lagging`` lane 1, alone, holds R until every lane is back. It then leaves by lag and R steps
608 cycles to the lanes in step, and in the fifth start of ``resets`` R steps 681 cycles when board 2 skips its
backlog. Both steps stay under the 1024 cycles that the RTL's assertion allows.

R holds in every cycle in which a lane is joined and recent but was not live in the cycle before. Whether a hit
that joins its lane as R moves is taken or dropped as late depends on the cycle in which R moves, which the
specification leaves open, so the ``pairing`` trials accept either outcome, and the hold itself is seen only
through the RTL's assertion that no single is older than its plate's progress.

Timing of the runs
------------------

The sign-off command allows twelve runs and 40 s of its RTL simulation for all of them together.
The table gives each run's length from the ``FIGURE cycles`` lines of ``make bench`` in the four-state simulator with
the cases of commit 5162447, on the RTL of the release 3.6 repair (commit b093c88, which later commits leave
unchanged), and ``make bench-verilator`` gives the same figures. On the RTL of release 3.5 ``resets`` and
``lagging`` fail before their end.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
   * - ``workload``
     - 16,736
   * - ``registers``
     - 40,826
   * - ``errors``
     - 18,674
   * - ``resets``
     - 31,601
   * - ``wrap``
     - 9,334
   * - ``stale``
     - 18,762
   * - ``stop``
     - 18,737
   * - ``overflow``
     - 8,026
   * - ``pairing``
     - 16,306
   * - ``selection``
     - 11,556
   * - ``lagging``
     - 28,289
   * - ``lag_cases``
     - 19,885
   * - all twelve
     - 238,732

Sign-off's bench item took 42 s in the ``make signoff-function`` named under Faults that no run can show, which ran
the coverage and mutant checks beside it with four threads.
Verilator simulates only about 4,000 to 7,000 core cycles a second of this RTL on the build machine, because every
gated register, FIFO entry and queue entry has its own clock gate and so its own clock, and the figure varies by a
fifth and more from one run to the next on a shared machine. That is why the reset values of the scatter table and
of most other registers are read in the idle stretches of other runs, and why the runs' waits for traffic are kept
short.
``make bench-verilator`` with four threads took 21.3 s for all twelve runs on the RTL of commit b093c88 at a load
average of about 1, about 11,000 core cycles a second, and ``make bench`` took 17.1 s. Before the phases for
release 3.6 the runs were 218,102 cycles long, and ``make bench-verilator`` took 45.4 s for them on the RTL of
release 3.5 beside a layout run at eight threads, and 36.5 s at a load average of about 2 with ``lag_cases`` cut
short at the assertion that the start of R now avoids (about 0.8 s of that run left out).
With the cases of commit 5162447 ``make bench-verilator`` took 24.3 s at a load average of about 3, 21.6 s of it in
the twelve runs themselves, and ``make bench`` took 15.3 s. At 7,000 core cycles a
second the current runs would take 33 s, and at 4,000 they would take 58 s, more than sign-off allows.
