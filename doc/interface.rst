Cuttyhunk-CP interface
======================

This document specifies what is seen at the pins and registers of Cuttyhunk-CP, fully enough to write a testbench from.
The behaviour behind the registers is described in the specification (sections Lane ingress to Output framer), which also defines the time units used here.
One tick is 1/64 of a core_clk cycle (117.2 ps). Stamps are 16-bit tick counts and wrap every 1024 core cycles.

Pins
----

Every input passes a ``sg13g2_IOPadIn`` and every output a ``sg13g2_IOPadOut16mA``.
The board load is 10 pF on every output.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Description
   * - ``core_clk``
     - in
     - own
     - 133.3 MHz core clock, the scanner's time-stamp reference; 25 MHz during scan shift
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``stop``
     - in
     - asynchronous
     - ends acquisition while high (see Stop)
   * - ``rx0_clk`` to ``rx3_clk``
     - in
     - own
     - 100 MHz lane clock, forwarded by the front-end board
   * - ``rx0_frame`` to ``rx3_frame``
     - in
     - ``rxK_clk`` falling
     - high on beat 0 of a word
   * - ``rx0_data[3:0]`` to ``rx3_data[3:0]``
     - in
     - ``rxK_clk`` falling
     - four bits of the word each beat
   * - ``tx_clk``
     - out
     - core_clk / 2
     - forwarded output clock; data are valid at its rising edge
   * - ``tx_valid``
     - out
     - ``tx_clk``
     - high for the ten beats of every event
   * - ``tx_data[7:0]``
     - out
     - ``tx_clk``
     - eight bits of the event each beat
   * - ``spi_sck``
     - in
     - own
     - SPI clock, up to 20 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck`` rising
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sck`` falling
     - SPI data out; low outside the data phase of a read
   * - ``test_mode``
     - in
     - static
     - low in functional operation; high selects core_clk for every clock and the pin reset for every reset
   * - ``scan_en``
     - in
     - ``core_clk``
     - scan shift enable, low in functional operation
   * - ``scan_in[1:0]``
     - in
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - ``core_clk``
     - scan chain outputs, held low while ``test_mode`` is low

Lane words
----------

A front-end board sends 40-bit words on its lane, four bits a beat over ten beats, launched on the falling edge of ``rxK_clk`` and captured on the rising edge.
Beat *b* (0 to 9) carries bits 39-4 *b* down to 36-4 *b*, with the highest bit on ``rxK_data[3]``.
``rxK_frame`` is high on beat 0 and low on the other nine.
Between words the frame bit is low and the data are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:37
     - module, 0 to 7; lane K carries modules 2K and 2K+1
   * - 36:32
     - crystal row, 0 to 22
   * - 31:27
     - crystal column, 0 to 22
   * - 26:11
     - time stamp in ticks
   * - 10:1
     - energy, 1 keV per LSB
   * - 0
     - parity, chosen so that the XOR of all 40 bits is 0

A word whose row and column are both 31 is a time marker.
It carries the lane's current time and no hit, and its energy is ignored.
An idle board sends a marker at least every 128 core cycles, and within one lane words come in non-decreasing time order.
The chip places each 16-bit stamp in its stamp period of 1024 core cycles from the lane's own last word and from a time base that follows the latest word of any lane (specification, Lane ingress and Time base).
What a 16-bit stamp cannot settle is left to the boards, counted at the chip's pins:

- A board's stamps trail the leading board's time by at most 900 core cycles at any time, the leading board's time being the latest stamp that any board has sent plus the core cycles since.
- A lane's successive words lie less than 1024 core cycles apart in time, unless 192 cycles or more pass between them.
- The first word after ``rst_n`` comes from a board within 32 core cycles of the leading board. After a stop, so does the first word that a lane takes once the restart's check of the time base has run 192 cycles with no word within 128 cycles of it. The words of disabled lanes count in that check, so this bound matters only where every board has moved its stamps during the stop, or where the boards of the disabled lanes send nothing.
- The first word of a lane that is not recent (after a lane reset, an enable, a silence of 192 cycles or a restart) leads the leading board's time by less than 32 core cycles.
- Boards that move their stamps during a stop move them by the same amount, and their stamps then lie within 32 core cycles of one another until the restart's check of the time base ends.

A recent lane's step forward, and a lane that lags in running, are bounded by nothing else.
Boards that restart their stamps together can land at any phase of the time base, also on both sides of the edge of its window (960 cycles behind it and 64 ahead). The restart's check keeps their words in one stamp period (specification, Time base).

The receiver writes a word into the lane FIFO on the rising edge of rxK_clk after the one that captures its last beat; rxK_clk may stop between words only after that edge.

The receiver checks each word as follows, in this order, and counts at most one error for it:

1. A frame bit that is high before the tenth beat of a word ends that word early. The partial word is dropped and counted in the lane's FORMAT counter, and a new word begins.
2. A word with a parity error is dropped and counted in the lane's PARITY counter.
3. A word whose module is not one of the lane's, or whose row or column is above 22 without being a marker, is dropped and counted in the lane's FORMAT counter.

Words that pass reach the lane ingress, which may still drop them as late (see the specification, Lane ingress).

Output events
-------------

An event is sent as ten beats on ``tx_data``, beat 0 first, each beat carrying eight bits from bit 79 down.
``tx_valid`` is high during the ten beats of each event.
Events can follow each other without a gap, so the receiver counts ten beats from the first beat with ``tx_valid`` high after an idle beat.
The link carries at most one event every 20 core cycles (6.67 M events/s).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 79
     - type: 0 prompt, 1 delayed
   * - 78:77
     - plate 0 single: module (0 to 3)
   * - 76:72
     - plate 0 single: crystal row
   * - 71:67
     - plate 0 single: crystal column
   * - 66:57
     - plate 0 single: energy in keV
   * - 56:55
     - plate 1 single: module less 4 (0 to 3)
   * - 54:50
     - plate 1 single: crystal row
   * - 49:45
     - plate 1 single: crystal column
   * - 44:35
     - plate 1 single: energy in keV
   * - 34:19
     - plate 0 single: time stamp in ticks
   * - 18:7
     - signed time difference in ticks: plate 1 time less plate 0 time, less DELAY for a delayed event
   * - 6:0
     - sequence number of the event, counting sent events from 0 after reset or an output reset, and wrapping

Data launch on the rising edge of the internal ``tx_clk_div``, and ``tx_clk`` rises 11.25 ns (one and a half core cycles) later.
The board samples on the rising edge of ``tx_clk`` and needs 5.0 ns setup and 1.5 ns hold at the pins.

SPI transfers
-------------

SPI uses mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck`` and ``spi_miso`` changes on the falling edge.
A transfer starts when ``spi_cs_n`` falls and has 48 bits, MSB first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - header, 8 bits
     - bit 7 is 1 for a write and 0 for a read, bits 6:0 are the word address
   * - turnaround, 8 bits
     - ignored on ``spi_mosi``; ``spi_miso`` is low. The chip uses this byte to fetch the read data across clock domains
   * - data, 32 bits
     - write data on ``spi_mosi``, or read data on ``spi_miso``

A write takes effect once its 32nd data bit has been received.
A transfer cut short by ``spi_cs_n`` rising has no effect, and clock edges after the 48th bit are ignored.
A read returns the register's value in the core cycle in which the header reached the core, so a counter that is counting is never torn.
``spi_miso`` is low whenever it is not sending read data.
A transfer that begins while ``rst_n`` is low is ignored, and ``spi_cs_n`` must be high for at least one ``spi_sck`` period between transfers.

Registers
---------

Word addresses are given in hexadecimal.
Unused addresses read as 0 and ignore writes, and writes to read-only registers are ignored.
Every register takes its reset value on ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 00
     - ID
     - RO
     - 4348_5001
     - chip identifier
   * - 01
     - CONTROL
     - RW
     - 0
     - bits 3:0 LANE_ENABLE, bits 7:4 LANE_RESET; bits 8 to 11 are actions that read as 0 (see below)
   * - 02
     - STATUS
     - RO
     - 0
     - see below
   * - 03
     - CLUSTER_WINDOW
     - RW
     - 32
     - bits 9:0, cluster window in ticks
   * - 04
     - PROMPT_WINDOW
     - RW
     - 40
     - bits 9:0, coincidence window in ticks
   * - 05
     - DELAY
     - RW
     - 32
     - bits 6:0, delayed-window offset in core cycles; a value below 8 is stored as 8 and one above 64 as 64
   * - 06
     - COMPTON_EDGE
     - RW
     - 341
     - bits 9:0, in keV
   * - 07
     - ENERGY_WINDOW
     - RW
     - 028A_015E
     - bits 9:0 low bound (350 keV), bits 25:16 high bound (650 keV), both inclusive
   * - 08
     - PAIR_MASK
     - RW
     - FFFF
     - bit 4 *m0* + *m1* enables the pair of plate 0 module *m0* and plate 1 module 4 + *m1*
   * - 09
     - LAG_LIMIT
     - RW
     - 256
     - bits 8:0, in core cycles; a value above 256 is stored as 256
   * - 0A
     - PROBE_COUNT
     - RW
     - 0
     - bits 15:0, the take count N of both throughput probes
   * - 0B, 0C
     - PROBE_CYCLES0, PROBE_CYCLES1
     - RO
     - 0
     - bits 15:0, cycles from the first to the N-th take of the plate's engine, saturating
   * - 0D
     - OCCUPANCY
     - RO
     - 0
     - highest occupancy since reset or the last counter clear: bits 8:0 of any pending store, bits 15:9 of either plate's singles queue, bits 19:16 of the framer queue
   * - 10 to 17
     - OFFSET0 to OFFSET7
     - RW
     - 0
     - bits 11:0, signed time offset of module 0 to 7 in ticks (-2048 to 2047)
   * - 20 to 34
     - counters
     - RO
     - 0
     - 32-bit event and error counters, see below
   * - 40 to 5F
     - SCATTER0 to SCATTER31
     - RW
     - see below
     - bits 7:0, scatter-angle weight of energy bin 0 to 31 (16 keV a bin)

CONTROL actions are taken when a 1 is written to their bit:

.. list-table::
   :header-rows: 1

   * - Bit
     - Action
   * - 8
     - COUNTER_CLEAR: clears every counter and OCCUPANCY
   * - 9
     - OUTPUT_RESET: resets the output path at the next event boundary
   * - 10
     - PROBE_ARM: arms both throughput probes with PROBE_COUNT
   * - 11
     - STATUS_CLEAR: clears OFFSET_REFUSED

A write to CONTROL sets LANE_ENABLE and LANE_RESET to the written bits and takes the actions in the same core cycle.

STATUS bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 3:0
     - JOINED
     - the lane has joined the release computation
   * - 7:4
     - LIVE
     - the lane's watermark takes part in the release time, from the core cycle after the lane joined
   * - 11:8
     - LANE_IN_RESET
     - the lane is held in reset
   * - 13:12
     - PROBE_DONE
     - the plate's probe has seen its N-th take
   * - 14
     - RELEASE_VALID
     - the release time is valid
   * - 15
     - FLUSH_DONE
     - the flush after stop has ended and the counters hold
   * - 16
     - FLUSH
     - a flush is under way or has ended and stop is still high
   * - 17
     - ACCEPT
     - the lanes accept words
   * - 18
     - OFFSET_REFUSED
     - an offset write was refused because its lane was enabled and not in reset (sticky)

Counters, at address 20 plus the number:

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Counts
   * - 0, 1
     - SINGLES0, SINGLES1
     - singles of plate 0 and 1 that reached the pairing unit
   * - 2
     - PROMPT
     - prompt windows holding singles of both plates (pairs, masked pairs and multiples)
   * - 3
     - DELAYED
     - delayed windows holding singles of both plates
   * - 4
     - MULTIPLE
     - prompt and delayed windows with more than two singles, at least one on each plate
   * - 5
     - MASKED
     - pairs whose module pair is disabled in PAIR_MASK
   * - 6
     - EVENT_DROP
     - events dropped by the framer, because its queue was full or by an output reset
   * - 7
     - STORE_DROP
     - hits dropped because their pending store was full
   * - 8 to 11
     - PARITY0 to PARITY3
     - words with a parity error, by lane
   * - 12 to 15
     - FORMAT0 to FORMAT3
     - words cut short, out of range or from another lane's module, by lane
   * - 16 to 19
     - LATE0 to LATE3
     - hits older than the release time, by lane
   * - 20
     - SINGLE_DROP
     - singles lost because a singles queue was full

Counters are 32 bits and wrap.
Outside an output reset after the end of a flush (see Resets), the events sent equal PROMPT + DELAYED - MULTIPLE - MASKED - EVENT_DROP.

The reset table of SCATTERi is 64 + 8 *i* for *i* from 0 to 21 and 0 for *i* from 22 to 31.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - counter clear and an increment in one core cycle
     - the clear wins and the counter reads 0 after that cycle
   * - SPI read of a counter that is counting
     - the value of the core cycle in which the request arrived, never torn
   * - offset write while its lane is enabled and out of reset
     - refused; the offset keeps its value and OFFSET_REFUSED is set
   * - lane reset while a word is in flight
     - a word not yet in the lane ingress is lost without a count; a word already taken by the ingress completes
   * - output reset in mid-event
     - the event on the wire completes; at its end every queued event is dropped as OUTPUT_RESET in Resets says, and the sequence number restarts at 0; ``tx_clk`` keeps running
   * - stop during traffic
     - words read from the lane FIFOs after stop reached the core are discarded without a count; every hit already accepted is processed by the flush
   * - a board that falls more than LAG_LIMIT behind the leading lane and later catches up, by a step of any size within the bounds of Lane words
     - while it is behind, its lane is stale by lag and its hits are counted in LATE of the lane; the lane joins on its first word at or after the release time once the board has caught up, and its hits are then taken and paired
   * - a board whose backlog empties while every other board still lags, in running or after ``rst_n``
     - its next word is placed after its lane's last time, however far ahead of the time base, and raises the time base; the lane stays joined and live and its hits are taken and paired. The other lanes stay live while they trail it by no more than LAG_LIMIT. Further behind they are stale by lag, the release time steps forward, the hits that they have stored leave in time order and are paired, and their later hits before the release time are counted in LATE of their lanes
   * - one lane enabled alone while its board lags the others, which keep sending, and the other lanes enabled again later
     - the time base keeps the time of the leading board. The lone lane stays live and holds the release time. The lanes enabled again join on their first word at or after the release time, and the lone lane then stays live while it trails them by no more than LAG_LIMIT. Further behind it is stale by lag, the hits that it has stored leave in time order and are paired, and its later hits before the release time are counted in LATE of the lane. The pairs of the lanes enabled again are found
   * - every board behind the time base together, by up to 900 cycles (boards whose stamps stand still for a while and then run on)
     - every lane stays joined and live while it trails the leading lane by no more than LAG_LIMIT, and every hit is taken and paired
   * - every lane disabled, in reset or silent in running, then back
     - while no lane is joined and recent the release time follows the time base less 320 core cycles; a lane back no more than 256 cycles behind the time base joins on its first word, one further behind has its hits before the release time counted in LATE until it joins; every pair of the hits taken is found and counted
   * - first words of two lanes in one core cycle after ``rst_n``, across a stamp wrap
     - the lower lane's word sets the time base and the other is placed against it, so both keep their order and every hit is taken
   * - a word that joins a lane whose watermark is more than LAG_LIMIT behind the leading time
     - the word is taken as on any joining lane; JOINED of the lane reads 1 for up to two core cycles until the lag check takes the lane out, LIVE never reads 1, and the lane neither moves the release time nor counts toward its start
   * - two open clusters that both match one hit
     - the hit joins the older cluster
   * - an event for a full framer queue
     - the new event is dropped whole and counted in EVENT_DROP; queued events are kept
   * - a single for a full singles queue
     - the single is dropped and counted in SINGLE_DROP
   * - two singles, one of each plate, in one cycle
     - both are taken; the order in which they enter the pairing unit is free
   * - stop released before the flush has ended
     - the restart waits for the end of the flush
   * - stop released after the end of the flush, with every board's stamps moved by the same amount during the stop (boards that restart their stamps together, say)
     - the restart acts as after ``rst_n``, except that the time base keeps running until the restart's check takes it from a word after 192 cycles with no word within 128 cycles of it: R and both plates' progress times start afresh, every prompt and delayed pair among the singles of the restart is found and counted, and none is formed with a single from before the stop. This holds at any phase of the move, also where the boards' words fall on both sides of the edge of the time base's window
   * - stop released after the end of the flush, with the other boards' stamps running on and one board up to 900 cycles behind them
     - that board's lane stays live while it trails the other lanes by no more than LAG_LIMIT; further behind it is stale by lag and its hits are counted in LATE of the lane, whichever board's word comes first; the other lanes restart as above
   * - stop released after the end of the flush, with only lanes enabled whose boards lag the others by up to 900 cycles, while the boards of the disabled lanes keep sending
     - a word that a disabled lane reads and discards, from 128 cycles before the time base to 32 cycles after it, confirms it, so the time base keeps the leading board's time; the lagging lanes join and hold the release time, and lanes enabled later join on their first word at or after the release time and their pairs are found, the lagging lanes staying live or leaving by lag as in the row of one lane enabled alone

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` low
     - every register of every domain takes its reset value; SPI transfers are ignored; outputs are low except ``tx_clk``, which is high
   * - LANE_RESET bit K set
     - lane K's receiver and both sides of its FIFO are held in reset, its ingress forgets its time and leaves the release computation, and its words are lost without a count; pending stores keep their entries. Once the bit is cleared the lane rejoins on its first word at or after the release time
   * - OUTPUT_RESET
     - at the next event boundary the framer queue is emptied and counted in EVENT_DROP, except after the end of a flush, when the counters hold; the sequence number restarts and the clock divider is not reset
   * - ``spi_cs_n`` high
     - the SPI bit counter and header register are reset, so the next transfer starts at its first bit
   * - ``stop``
     - not a reset: acquisition ends with a flush, and releasing stop restarts the lanes as after ``rst_n`` without changing the registers or counters

In test mode every asynchronous reset comes from the ``rst_n`` pin, and LANE_RESET and ``spi_cs_n`` reset nothing.
