Cuttyhunk-CP integration notes
==============================

Cuttyhunk-CP is the coincidence processor of a dual-plate breast PET scanner, built in IHP SG13G2 as one flat level named ``cuttyhunk`` with its own pad ring and seal ring.
It takes hits from four front-end boards over source-synchronous lanes and sends coincidence events to the acquisition board, and an SPI port configures it and reads its counters.
The pins, events and registers are given in the interface document, and the behaviour, clocking and floorplan in the specification.

These notes describe release 3.8, and every figure below names the run that gave it.
Release 3.8 changes the RTL of the lane ingress and the release unit, so that the check of the time base that a restart starts keeps the words on both sides of its window's edge in one stamp period (design review, row S23).
The flow lays it out anew from synthesis on, from the code of commit b1116e1, and the layout keeps the core ring of release 3.7, whose two supplies stand 5 um apart (design review, row S22).
The RTL of release 3.6 repairs the time base, the release time and the width of the times after the lane ingress of release 3.5, which lost or misordered hits while the boards kept within their bounds (design review, rows S19 to S21).
The lane ingress and the release unit keep a time base T (specification, Lane ingress, Release time and Time base).
A lane that is not recent places its word in the window from 960 cycles before T to 64 cycles after it.
A recent lane places its word at the earliest time with the word's stamp that lies at or after both the start of that window and the lane's own last time, however far after T that is.
A word later than T raises T to its time.
T runs on through stop, and a word takes it only in the check that a restart starts, in which the words that disabled lanes discard confirm it too, though not when they lie 32 cycles or more after T.
While that check runs, the words taken in the first 64 cycles of the window are noted, and a word in its last 64 cycles that lies less than 64 cycles before a noted word neither confirms nor raises T.
If a lane takes such a word, it is placed 1,024 cycles earlier, in the noted word's stamp period.
A lane is stale by lag only when it trails the leading lane by more than LAG_LIMIT, however far every board trails T.
The stores, engines, selectors and pairing unit keep the low 18 bits of each time, so a step of R by up to about 1,000 cycles leaves every stored hit in order.
R holds while a lane that has joined is not yet live, and while no lane is joined and recent R follows T less 320 cycles.
The boards must therefore keep their stamps within the bounds given under Interfaces.
Clock gates stop the clocks of the busy register groups (specification, Clock gates), and the constraints time the SPI inputs against the falling edge of ``spi_sck`` (see Interfaces).
The block is closed, signed off and handed off on the IHP SG13G2 kit's own timing views, where releases up to 3.1 used the OpenROAD platform's copies (see Timing views).
The clock tree's leaves are ``sg13g2_buf_1`` to ``sg13g2_buf_4``, sized for a slew of 120 ps at the registers, with inverter pairs or buffers above them.
Each SRAM's clock pin is hung on the tree 0.40 ns ahead of the latest ``core_clk`` register, but never more than 0.02 ns ahead of that aim, which spares delay cells on the SRAM inputs (specification, Clock tree targets).
The ``core_clk`` insertion from the pad is 2.390 ns and its skew, which counts the SRAMs' clock pins, 0.485 ns at the slow corner against the specification's 0.6 ns, and 1.002 and 0.196 ns at the fast corner (b1116e1 clock report).
The layout reads the kit's SRAM views, whose read data pins carry the 64 fF capacitance limit that sign-off reads, and the hold repair keeps the constraints' 50 ps hold uncertainty at the SRAMs' clock pins.
Placement spreads the cells to a density of 0.80, and slews, loads and fanout are repaired once, after the clock tree (specification, Clock tree targets and Area).
The layout tool's noise cures are off, and no analysis of the project or of sign-off judges crosstalk, which stands as a weakness (specification, Area).
The scan stitching keeps the two stages of each synchronizer in order on its chain.
The flow places 86 clusters of spare cells before global placement, none of them in use in this release, and repairs the routed layout on extracted parasitics.
The GDS merge adds an own Metal1 fill of 1 um squares, 0.45 um from the wires and 1 um from transistors, and the kit's filler adds the top metals and the room left.
The release must also keep a positive setup slack at the slow corner with every wire capacitance a tenth higher (``make margins``).
The release run of commit b1116e1 is the recording sign-off of that layout from a clean clone (``make signoff`` with ``--record``, run record "Release 3.8").
It gave SIGNOFF PASS with 29 checks passed and 5 not applicable.
The project's own scripts ended CHECKS OPEN on the size report alone, because the core utilization of 54.03% lies outside the specification's window of 52.0% +- 0.5, and ``signoff/pending`` lists that miss (see What was run).
The hand-off views of that run were written from the flow's final database with ``make handoff``.
The notes of earlier releases stand at their commits, which the release notes list.

Deliverables
------------

The Makefile's hand-off target (``make handoff``) writes every view into ``build/handoff/``, from the flow's final database, DEF and GDS and from committed files only.
It reads those three files as they stand and never starts the flow, so run ``make signoff`` first.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``cuttyhunk.gds``
     - the whole die with the pad ring, corner pads, the kit's seal ring, the flow's own Activ, GatPoly and Metal1 to Metal5 fill and the kit's fill, merged with the kit's cell, pad and SRAM layouts; copied only if its sha256 is the one that the sign-off report lists for the GDS it checked
   * - LEF
     - ``cuttyhunk.lef``
     - the die outline with the bond pads as pins and everything else as obstruction
   * - Liberty
     - ``cuttyhunk_slow.lib``, ``cuttyhunk_typ.lib``, ``cuttyhunk_fast.lib``
     - timing of the chip at its pads in functional mode at each sign-off corner, each written in a timing session of its own on the kit's timing views from the functional constraints without their ``set_driving_cell`` lines, with the I/O supply at the pad library's voltage
   * - netlist
     - ``cuttyhunk.v``
     - the final netlist, with pads, scan chains and clock trees, without fill, spacers and bond pads
   * - SPEF
     - ``cuttyhunk_slow.spef``, ``cuttyhunk_typ.spef``, ``cuttyhunk_fast.spef``
     - parasitics of the final layout from the kit's nominal extraction rules, with the capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one, and nominal for the typical one
   * - SDC
     - ``cuttyhunk_func.sdc``, ``cuttyhunk_shift.sdc``
     - the constraints of both modes as used in sign-off, each in one file
   * - pad list
     - ``cuttyhunk_pads.csv``
     - every pad in ring order with its side, signal, direction, supply, instance, cell and the centres of its bond pad and its cell
   * - data sheet
     - ``cuttyhunk_datasheet.rst``
     - the interface timing at the pins at the slow and fast corners, in both modes; written only when every interface meets its constraints, and left in ``build/handoff/work/`` otherwise

The three corners are the kit's slow corner (1.08 V core, 3.0 V I/O, 125 C), typical corner (1.2 V core, 3.3 V I/O, 25 C) and fast corner (1.32 V core, 3.6 V I/O, -40 C).
``make handoff-tests`` runs the hand-off scripts on made-up and bad inputs, and the pad list on the layout's DEF.

Timing views
------------

Release 3.8 was closed, signed off and handed off on the IHP SG13G2 kit's own Liberty under ``$PDK_ROOT/ihp-sg13g2/libs.ref``: the cells at revision 0.1.4, the pads at revision 0.0.1 and the SRAM at 1.0.4.
The flow's view table (``flow/views.txt``) names them by corner for synthesis, the layout, the project's own reports and the hand-off, and sign-off's configuration names the same files.
The sign-off timing, the hand-off Liberty and the data sheet of the release run of commit b1116e1 read the files below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Pads
     - SRAM
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``
     - ``sg13g2_io_slow_1p08V_3p0V_125C.lib``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib``
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C.lib``
     - ``sg13g2_io_typ_1p2V_3p3V_25C.lib``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - ``sg13g2_io_fast_1p32V_3p6V_m40C.lib``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib``, the SRAM's only fast view, at -55 C

Releases up to 3.1 were timed on the OpenROAD platform's copies, with cell Liberty of revision 0.1.3.
The two cell revisions have the same cells, areas, arcs, functions and limits, but 0.1.4 gives each input pin's capacitance as a range, whose upper end every late path takes (run record "Timing views of the kit").

The layout views (the cell, pad and SRAM LEF and GDS) stay the platform's, and the flow, the GDS merge, DRC and LVS read them.
The kit's cell LEF differs from the platform's only in its bus bit characters, and the kit's SRAM LEF and cell GDS are equal to the platform's.
The kit's pad LEF has another corner site and 1 um wide obstructions over the 1 um filler, where the platform's are 80 um wide.
None of these differences would change what the flow builds or what the checks read (run record "Timing views of the kit").
The kit's pad Liberty also adds the analog pad ``sg13g2_IOPadAnalog``, which no instance of the chip uses.
The final DEF and the hand-off netlist of the release run of commit b1116e1 hold 79 pads of six kinds (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` and the four supply pads) and no ``sg13g2_IOPadAnalog``.

``make liberty-probe`` times the 3.8 layout on the platform's older views, with the sign-off parasitics of the same final DEF.
It is an analysis only, since sign-off and the hand-off read the kit's views.

.. list-table::
   :header-rows: 1

   * - Check
     - Kit's views (b1116e1 sign-off)
     - Platform's views (``make liberty-probe`` on the b1116e1 build)
   * - setup, functional mode, slow corner
     - +0.427 ns
     - +0.648 ns
   * - hold, functional mode, fast corner
     - +0.084 ns
     - +0.101 ns
   * - setup, shift mode, slow corner
     - +0.630 ns
     - +0.676 ns
   * - hold, shift mode, fast corner
     - +0.084 ns
     - +0.101 ns

On the platform's views the worst functional setup check at the slow corner is the path of the pairing unit's delayed search that is also the worst on the kit's views (see What was run).

Supplies
--------

Each side has two pairs of core supply pads and two pairs of I/O supply pads, 32 supply pads in all.
Pad numbers count counterclockwise from the southwest corner, as in the pad list.

.. list-table::
   :header-rows: 1

   * - Supply
     - Cell
     - Feeds
     - Range over the corners
     - Pads
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - core grid, the SRAMs' VDD and VDDARRAY, the pads' core side
     - 1.08 to 1.32 V
     - 4, 14, 22, 32, 45, 59, 69, 79
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - core ground
     - 0 V
     - 5, 15, 23, 33, 44, 58, 68, 78
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - pad ring I/O supply, the level of every signal pin
     - 3.0 to 3.6 V
     - 10, 20, 24, 40, 43, 57, 61, 77
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - pad ring I/O ground
     - 0 V
     - 11, 21, 31, 41, 42, 56, 60, 70

The core grid is fed only from the core supply pads, so bond every one of them.
A ring around the core, 10 um wide on TopMetal1 and TopMetal2, joins the grid's straps to those pads, and its VDD and VSS sides stand 5 um apart (specification, Power).
That is the kit's spacing beside a TopMetal2 line wider than 5 um over a run of more than 50 um (rule TM2.bR).
The kit's DRC deck does not see that rule between two wide lines, so the project's own check ``wide_spacing`` runs it on the GDS in ``make checks`` and therefore in every ``make signoff``.
The specification holds the static IR drop to 3% of the supply on each rail at the workload's power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at the workload, all supplies
     - 40.83 mW
     - b1116e1 sign-off, workload bench, functional mode, typical corner, 125.5 us of activity
   * - of which the pads
     - 11.06 mW
     - b1116e1 sign-off, as above
   * - of which the standard cells and the SRAMs, the load of the drop analysis on ``VDD``
     - 29.77 mW
     - b1116e1 sign-off, as above, the total less the pads
   * - of which the clock network
     - 10.29 mW
     - b1116e1 sign-off, as above
   * - of which the eight SRAMs (estimate)
     - 0.54 mW
     - b1116e1 sign-off, as above, from the SRAM's typical Liberty power tables
   * - leakage
     - 0.019 mW
     - b1116e1 sign-off, as above
   * - worst static IR drop on ``VDD``
     - 0.160% (1.92 mV), at a buffer (``sg13g2_buf_16``) of the ``core_clk`` tree, at (1529, 812) um
     - b1116e1 sign-off, the load above, ideal sources at the 8 ``VDD`` pads
   * - worst static IR drop on ``VSS``
     - 0.164% (1.97 mV), at a leaf buffer (``sg13g2_buf_4``) of the ``core_clk`` tree, at (1510, 809) um
     - b1116e1 sign-off, ideal sources at the 8 ``VSS`` pads

The drop analysis sees each SRAM only through its abstract, as a load at its supply pins, so the drop inside the SRAMs is not analysed and the two drop figures are estimates for the SRAMs' share.
The pads' own current is left out of the drop, and ``IOVDD`` and ``IOVSS`` were not analysed, since they feed no logic cell or macro.
The activity comes from a simulation without cell delays, so glitch power is left out.

Board requirements
------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
   * - ``core_clk``
     - 133.3 MHz, 25 MHz during scan shift
     - the scanner's time-stamp reference, from the board's clock fan-out next to the southwest corner pad (pad 1)
   * - ``rx0_clk`` to ``rx3_clk``
     - 100 MHz
     - the clock forwarded by each front-end board with its lane, at any phase to the others
   * - ``spi_sck``
     - up to 20 MHz
     - the board's SPI controller, mode 0, running only while ``spi_cs_n`` is low
   * - ``tx_clk`` (output)
     - 66.7 MHz
     - the chip, which forwards it with the output data; the acquisition board samples on its rising edge

Jitter of ``core_clk`` must fit inside the setup uncertainty of 0.225 ns that the constraints hold back, and jitter of each ``rxK_clk`` inside its 0.3 ns.
The rising edge of ``tx_clk`` follows the falling edge of ``core_clk``, so the output budget assumes a 50% duty cycle.
A duty-cycle error of e percent moves ``tx_clk`` by 0.075 e ns, and a longer high phase comes out of the hold margin of the output.
The lane window also assumes a 50% duty cycle of ``rxK_clk``, since the data launch on its falling edge and are captured on its rising edge.
``tx_clk`` runs whenever ``core_clk`` runs, through the output reset and the lane resets, and stays high while ``rst_n`` is low.

The data sheet gives the shortest high and low time that each clock's pins allow.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Shortest high time
     - Shortest low time
     - Run
   * - ``core_clk``
     - slow
     - 0.88 ns
     - 1.16 ns
     - b1116e1 hand-off data sheet
   * - ``core_clk``
     - fast
     - 0.36 ns
     - 0.49 ns
     - b1116e1 hand-off data sheet
   * - ``rx0_clk`` to ``rx3_clk``
     - slow
     - no bound
     - 1.04 to 1.10 ns
     - b1116e1 hand-off data sheet
   * - ``rx0_clk`` to ``rx3_clk``
     - fast
     - no bound
     - 0.43 to 0.46 ns
     - b1116e1 hand-off data sheet

Reset and stop
~~~~~~~~~~~~~~

``rst_n`` is active low and asynchronous.
It resets every register of every domain, and each domain releases it through a two-register synchronizer, so keep every clock running when ``rst_n`` rises: a domain whose clock is stopped stays in reset until two of its edges have passed.
While ``rst_n`` is low the outputs are low except ``tx_clk``, which is high, and SPI transfers are ignored.

``stop`` is asynchronous and enters through a core_clk synchronizer.
While it is high the lanes accept no words and the chip flushes every hit that it holds.
STATUS reports the flush and its end, and the counters then hold.
Releasing ``stop`` restarts the lanes as after ``rst_n``, without changing the registers or counters.
The interface document (Resets) lists the register resets that SPI can apply.

SPI register port
~~~~~~~~~~~~~~~~~

The chip is an SPI target in mode 0 with 48-bit transfers: an 8-bit header (bit 7 high for a write, bits 6:0 the word address), a turnaround byte, and 32 data bits, MSB first.
Keep ``spi_cs_n`` high for at least one ``spi_sck`` period between transfers.
A read returns the register's value in the core cycle in which the header reached the core, so a counting counter is never torn.
The register map (ID, CONTROL, STATUS, the windows, offsets, scatter weights and the 21 counters) is in the interface document (Registers).

Loads and drivers
~~~~~~~~~~~~~~~~~

Every output is a ``sg13g2_IOPadOut16mA`` and is timed with 10 pF on the board.
Note that 10 pF is above the pad's Liberty limit of 2.1 pF, which is accepted because the pad's delay tables reach 15 pF.
A board with other loads needs a new timing run, since the output budget rests on the data and clock pads seeing the same load.

Every input is a ``sg13g2_IOPadIn``.
The constraints assume an edge at the pad like that of ``sg13g2_buf_4`` into the pad's 0.22 pF, about 0.3 ns.
The pad's falling delay grows by about 0.5 ns for every added nanosecond of fall time, so slow edges on the lane pins widen the window that the chip needs.

Interfaces
~~~~~~~~~~

Each front-end board launches its lane's data and frame bit on the falling edge of its ``rxK_clk``, and they must change only within 2.0 ns either side of that edge.
The acquisition board needs 5.0 ns setup and 1.5 ns hold at its pins, to the rising edge of ``tx_clk``.
SPI has 10 ns of input delay on ``spi_mosi`` and ``spi_cs_n`` from the falling edge of ``spi_sck``, on which a mode 0 controller launches them, and 10 ns of output delay on ``spi_miso``.
Each front-end board must also keep its time stamps within the bounds of the interface document (Lane words).
A board's stamps trail the leading board by at most 900 core cycles, and a lane's successive words lie less than 1024 cycles apart unless 192 cycles pass between them.
The first word after ``rst_n`` comes from a board within 32 cycles of the leading board, and so does the first word that a lane takes once a restart's check of T has run 192 cycles with no word within 128 cycles of T. The words of disabled lanes count in that check, so the boards of disabled lanes should keep sending their markers.
A lane's first word after a reset, an enable, a silence or a restart leads the leading board by less than 32 cycles.
Boards that move their stamps during a stop must move them by the same amount and keep them within 32 cycles of one another until the restart's check of T ends.
``rst_n`` and ``stop`` are asynchronous.

Pad list
--------

The hand-off's ``cuttyhunk_pads.csv`` lists all 79 pads.
The south side below is an excerpt of the list that ``scripts/pad_list.py`` wrote from the final DEF of the release run of commit b1116e1 (``make handoff``).
Coordinates are the bond pad centres in um, from the die's southwest corner.

.. csv-table::
   :header: Pad, Side, Signal, Direction, Supply, Cell, X, Y

   1, south, ``core_clk``, input, IOVDD/IOVSS, ``sg13g2_IOPadIn``, 370.0, 105.0
   2, south, ``rst_n``, input, IOVDD/IOVSS, ``sg13g2_IOPadIn``, 464.0, 105.0
   3, south, ``stop``, input, IOVDD/IOVSS, ``sg13g2_IOPadIn``, 558.0, 105.0
   4, south, ``VDD``, power, VDD, ``sg13g2_IOPadVdd``, 652.0, 105.0
   5, south, ``VSS``, ground, VSS, ``sg13g2_IOPadVss``, 746.0, 105.0
   6, south, ``spi_sck``, input, IOVDD/IOVSS, ``sg13g2_IOPadIn``, 840.0, 105.0
   7, south, ``spi_cs_n``, input, IOVDD/IOVSS, ``sg13g2_IOPadIn``, 934.0, 105.0
   8, south, ``spi_mosi``, input, IOVDD/IOVSS, ``sg13g2_IOPadIn``, 1028.0, 105.0
   9, south, ``spi_miso``, output, IOVDD/IOVSS, ``sg13g2_IOPadOut16mA``, 1122.0, 105.0
   10, south, ``IOVDD``, power, IOVDD, ``sg13g2_IOPadIOVdd``, 1216.0, 105.0
   11, south, ``IOVSS``, ground, IOVSS, ``sg13g2_IOPadIOVss``, 1310.0, 105.0
   12, south, ``test_mode``, input, IOVDD/IOVSS, ``sg13g2_IOPadIn``, 1404.0, 105.0
   13, south, ``scan_en``, input, IOVDD/IOVSS, ``sg13g2_IOPadIn``, 1498.0, 105.0
   14, south, ``VDD``, power, VDD, ``sg13g2_IOPadVdd``, 1592.0, 105.0
   15, south, ``VSS``, ground, VSS, ``sg13g2_IOPadVss``, 1686.0, 105.0
   16, south, ``scan_in[1]``, input, IOVDD/IOVSS, ``sg13g2_IOPadIn``, 1780.0, 105.0
   17, south, ``scan_in[0]``, input, IOVDD/IOVSS, ``sg13g2_IOPadIn``, 1874.0, 105.0
   18, south, ``scan_out[1]``, output, IOVDD/IOVSS, ``sg13g2_IOPadOut16mA``, 1968.0, 105.0
   19, south, ``scan_out[0]``, output, IOVDD/IOVSS, ``sg13g2_IOPadOut16mA``, 2062.0, 105.0
   20, south, ``IOVDD``, power, IOVDD, ``sg13g2_IOPadIOVdd``, 2156.0, 105.0
   21, south, ``IOVSS``, ground, IOVSS, ``sg13g2_IOPadIOVss``, 2250.0, 105.0

The lane clocks sit at pads 25 (``rx2_clk``), 34 (``rx3_clk``), 67 (``rx1_clk``) and 76 (``rx0_clk``), and ``tx_clk`` at pad 55.

Test mode
---------

In functional operation ``test_mode`` and ``scan_en`` must be low, and ``scan_out[1:0]`` then stays low.
``test_mode`` high selects ``core_clk`` for every clock of the chip and the ``rst_n`` pin for every reset, and turns off the register-driven lane resets and the reset by ``spi_cs_n``.
Change ``test_mode`` only while ``rst_n`` is low, because the test clock muxes can pass a short pulse while they switch.

To run scan, set ``test_mode`` high, hold ``rst_n`` high and apply 25 MHz (40 ns) on the ``core_clk`` pad.
With ``scan_en`` high the two chains shift from ``scan_in[1:0]`` to ``scan_out[1:0]``, one register a cycle, and the clock gates pass every edge.
For capture, hold ``scan_en`` low for one ``core_clk`` cycle at the same 25 MHz: every register, the lane and SPI registers included, then takes its functional input on that ``core_clk`` edge.
Both shift and capture are timed at 25 MHz in the shift mode constraints.
The ``rxK_clk`` and ``spi_sck`` pins are not used in test mode.

In test mode the lane capture registers take ``core_clk`` through their lane's test mux, about 3 ns after the ``core_clk`` edge at its pin at the slow corner for the east lanes (specification, Modes and test).
The clock report of the release run of commit b1116e1 does not measure that arrival, since it times functional mode only.
The data sheet's shift-mode hold paths of the same run put it at 1.96 ns on lane 2 and 2.53 ns on lane 3 after the edge at the ``core_clk`` pin at the slow corner (b1116e1 hand-off data sheet, late arrival with the hand-off's own parasitics).
Each of them takes its data through the test input of its delay mux, a branch of its own that the shift-mode hold repair fills with delay, so you may change the lane inputs at the ``core_clk`` edge at the pins.
Functional mode never selects that branch.
Through it the lane capture registers meet hold in shift mode from the lane pins by +0.62 ns at the slow corner and +0.25 ns at the fast corner, both on lane 2 (b1116e1 hand-off data sheet, with the hand-off's own parasitics), and the data sheet gives the lane inputs' times at the pins (see Data-sheet timing).

The sign-off times shift and capture together in shift mode, and found these worst slacks.

.. list-table::
   :header-rows: 1

   * - Check in shift mode
     - Slow
     - Typical
     - Fast
     - Run
   * - setup at the registers
     - +4.882 ns
     - +6.324 ns
     - +7.143 ns
     - b1116e1 sign-off, from the ``scan_en`` pin to the scan enable of the ``tx_clk`` forwarding register at every corner
   * - setup at the outputs
     - +0.630 ns
     - +3.730 ns
     - +5.320 ns
     - b1116e1 sign-off, ``spi_miso`` at every corner
   * - hold at the registers and SRAMs
     - +0.279 ns
     - +0.156 ns
     - +0.084 ns
     - b1116e1 sign-off, from bit 1 of the SPI port's request address to bit 33 of its request register at the slow and typical corners, and from the SRAM write pointer of store 5 to its SRAM's address pin ``A_ADDR[0]`` at the fast corner
   * - hold at the outputs
     - +6.071 ns
     - +3.520 ns
     - +2.312 ns
     - b1116e1 sign-off, ``tx_data[3]`` at the slow corner and ``tx_data[4]`` at the typical and fast corners
   * - recovery
     - +12.832 ns
     - +15.674 ns
     - +17.217 ns
     - b1116e1 sign-off, ``rst_n`` to a register of entry 42 of the pairing unit's queue 1 at every corner

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Length in shift cycles
     - Run
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 7,516, with 7 lockup latches
     - b1116e1, scan shift simulation of the final netlist
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 7,516
     - b1116e1, scan shift simulation of the final netlist

The 86 spare flip-flops are on no chain, and both chains shifted without a mismatch in that simulation.

Lane report
-----------

The lane report (``make lane-report``) derives each lane's data-valid window at the pins from the functional constraints on the routed layout.
Setup and hold are the times that ``rxK_frame`` and ``rxK_data[3:0]`` must be stable before and after the capturing rising edge of ``rxK_clk``.
Start and end place that window after the launching falling edge, against the 2.0 to 8.0 ns that the board gives, which is the 6.0 ns between its changes.
The figures below come from the final database of the release run of commit b1116e1, with the sign-off parasitics of that run.

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Setup
     - Hold
     - Start
     - End
     - Width of 6.0 ns
     - Margin at start and end
   * - budget estimate
     - slow
     - 0.55 ns
     - 1.39 ns
     -
     -
     - 1.95 ns
     -
   * - budget estimate
     - fast
     - 0.65 ns
     - 0.75 ns
     -
     -
     - 1.40 ns
     -
   * - 0
     - slow
     - 0.462 ns
     - 1.028 ns
     - 4.538 ns
     - 6.028 ns
     - 1.490 ns
     - 2.538 and 1.972 ns
   * - 1
     - slow
     - 0.557 ns
     - 0.919 ns
     - 4.443 ns
     - 5.919 ns
     - 1.476 ns
     - 2.443 and 2.081 ns
   * - 2
     - slow
     - 0.406 ns
     - 1.077 ns
     - 4.594 ns
     - 6.077 ns
     - 1.483 ns
     - 2.594 and 1.923 ns
   * - 3
     - slow
     - 0.378 ns
     - 1.116 ns
     - 4.622 ns
     - 6.116 ns
     - 1.494 ns
     - 2.622 and 1.884 ns
   * - 0
     - fast
     - 0.336 ns
     - 0.484 ns
     - 4.664 ns
     - 5.484 ns
     - 0.820 ns
     - 2.664 and 2.516 ns
   * - 1
     - fast
     - 0.393 ns
     - 0.412 ns
     - 4.607 ns
     - 5.412 ns
     - 0.805 ns
     - 2.607 and 2.588 ns
   * - 2
     - fast
     - 0.324 ns
     - 0.487 ns
     - 4.676 ns
     - 5.487 ns
     - 0.811 ns
     - 2.676 and 2.513 ns
   * - 3
     - fast
     - 0.305 ns
     - 0.514 ns
     - 4.695 ns
     - 5.514 ns
     - 0.819 ns
     - 2.695 and 2.486 ns

The budget estimates come from the specification (Clocks), which computes them from the pad and cell Liberty without wires.
Each lane's five pad-to-register delays, from the pin to the capture register's D, lie within 0.5 ns of one another (the specification's limit).

.. list-table::
   :header-rows: 1

   * - Corner
     - Late delays
     - Late spread
     - Early delays
     - Early spread
     - Run
   * - slow
     - 1.038 to 1.112 ns
     - 0.051 to 0.070 ns
     - 0.239 to 0.299 ns
     - 0.042 to 0.057 ns
     - b1116e1 lane report, all four lanes
   * - fast
     - 0.424 to 0.453 ns
     - 0.018 to 0.029 ns
     - 0.092 to 0.111 ns
     - 0.013 to 0.018 ns
     - b1116e1 lane report, all four lanes

Data-sheet timing
-----------------

The hand-off data sheet gives every interface at the pins, with the board's drivers and 10 pF loads, the on-chip variation and the clock uncertainty of the constraints.
The excerpts below were written by ``scripts/datasheet.py`` in ``make handoff`` on the release run of commit b1116e1, with the hand-off's own parasitics.
Every interface met its constraints there, so the data sheet was written to ``build/handoff/``.

Output link
~~~~~~~~~~~

Margins are at the acquisition board's pins with 10 pF on every pin and on ``tx_clk``, against its 5.0 ns setup and 1.5 ns hold to the rising edge of ``tx_clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Valid before ``tx_clk`` rises
     - Held after ``tx_clk`` rises
     - Setup margin
     - Hold margin
     - Run
   * - slow, estimate
     -
     -
     - 4.60 ns
     - 1.33 ns
     - specification (Clocks)
   * - fast, estimate
     -
     -
     - 5.26 ns
     - 1.56 ns
     - specification (Clocks)
   * - slow
     - 7.72 ns
     - 4.85 ns
     - 2.72 ns (``tx_data[0]``)
     - 3.35 ns (``tx_data[3]``)
     - b1116e1 hand-off data sheet
   * - fast
     - 9.58 ns
     - 3.86 ns
     - 4.58 ns (``tx_data[0]``)
     - 2.36 ns (``tx_data[4]``)
     - b1116e1 hand-off data sheet

SPI
~~~

The board's budgets are those given under Interfaces, with ``spi_sck`` at 50 ns.
A negative time after an edge means that the pin may change that long before it.

.. list-table::
   :header-rows: 1

   * - Pin
     - Figure
     - Slow
     - Fast
     - Run
   * - ``spi_mosi``
     - needed before and after the rising edge
     - 4.78 and -1.56 ns
     - 2.82 and -0.59 ns
     - b1116e1 hand-off data sheet
   * - ``spi_mosi``
     - setup and hold slack at the rising edge
     - 10.19 and 26.48 ns
     - 12.17 and 25.56 ns
     - b1116e1 hand-off data sheet
   * - ``spi_cs_n``
     - needed before and after the rising edge
     - 3.73 and -1.24 ns
     - 2.27 and -0.33 ns
     - b1116e1 hand-off data sheet
   * - ``spi_cs_n``
     - recovery and removal slack at the rising edge
     - 11.24 and 26.14 ns
     - 12.72 and 25.28 ns
     - b1116e1 hand-off data sheet
   * - ``spi_cs_n``
     - needed before and after the falling edge
     - 4.00 and -1.70 ns
     - 2.47 and -0.60 ns
     - b1116e1 hand-off data sheet
   * - ``spi_cs_n``
     - recovery and removal slack at the falling edge
     - 35.94 and 1.65 ns
     - 37.51 and 0.58 ns
     - b1116e1 hand-off data sheet
   * - ``spi_miso``
     - longest and shortest delay from the falling edge
     - 7.21 and 6.21 ns
     - 3.08 and 2.42 ns
     - b1116e1 hand-off data sheet
   * - ``spi_miso``
     - setup and hold slack at the pin
     - 6.05 and 31.35 ns
     - 10.32 and 27.45 ns
     - b1116e1 hand-off data sheet

Test mode
~~~~~~~~~

The tester changes its inputs at the rising edge of ``core_clk`` at 40 ns.
"Valid by" is how long after that edge the inputs must be valid, and "held for" how long after it they must keep their old value, the worst of each group.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Valid by, slow and fast
     - Held for, slow and fast
     - Worst slack, slow and fast
     - Run
   * - ``scan_in[1:0]``
     - 19.86 and 19.28 ns
     - -1.46 and -0.50 ns
     - 1.38 and 0.47 ns
     - b1116e1 hand-off data sheet
   * - ``scan_en``
     - 14.96 and 17.17 ns
     - -0.80 and -0.22 ns
     - 0.72 and 0.19 ns
     - b1116e1 hand-off data sheet
   * - ``rx0_frame``, ``rx0_data[3:0]``
     - 36.01 and 37.67 ns
     - -1.03 and -0.41 ns
     - 0.95 and 0.38 ns
     - b1116e1 hand-off data sheet
   * - ``rx1_frame``, ``rx1_data[3:0]``
     - 35.96 and 37.64 ns
     - -1.10 and -0.45 ns
     - 1.02 and 0.42 ns
     - b1116e1 hand-off data sheet
   * - ``rx2_frame``, ``rx2_data[3:0]``
     - 36.41 and 37.83 ns
     - -0.70 and -0.28 ns
     - 0.62 and 0.25 ns
     - b1116e1 hand-off data sheet
   * - ``rx3_frame``, ``rx3_data[3:0]``
     - 35.42 and 37.44 ns
     - -1.30 and -0.50 ns
     - 1.22 and 0.47 ns
     - b1116e1 hand-off data sheet
   * - ``spi_mosi``
     - 36.15 and 37.74 ns
     - -0.85 and -0.30 ns
     - 0.77 and 0.27 ns
     - b1116e1 hand-off data sheet
   * - ``spi_cs_n``
     - 36.29 and 37.78 ns
     - -1.13 and -0.39 ns
     - 1.05 and 0.36 ns
     - b1116e1 hand-off data sheet

.. list-table::
   :header-rows: 1

   * - Outputs
     - Launching ``core_clk`` edge
     - Longest delay, slow and fast
     - Shortest delay, slow and fast
     - Run
   * - ``scan_out[1:0]``
     - rising
     - 10.46 and 4.18 ns
     - 8.78 and 3.26 ns
     - b1116e1 hand-off data sheet
   * - ``tx_clk``, ``tx_valid``, ``tx_data[7:0]``
     - rising and falling
     - 7.09 and 3.02 ns
     - 5.90 and 2.27 ns
     - b1116e1 hand-off data sheet
   * - ``spi_miso``
     - falling
     - 7.92 and 3.38 ns
     - 6.84 and 2.68 ns
     - b1116e1 hand-off data sheet

Spare cells
-----------

The layout of release 3.8 has 86 clusters of spare cells, so that a later logic fix can be made in the metal layers alone.
The flow's spare stage places and fixes them before global placement, and every spare cell is FIXED in the DEF.
The clusters stand on a grid of about 200 um centred in the core, with one row along the middle line of each store channel in place of the grid points inside it, and none in an SRAM halo or a lane's capture region.
The specification (Spare cells) derives the grid, the count and the mix.

Cluster k holds the cells below, where the gates are ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``a21oi``, ``o21ai``, ``a22oi``, ``inverter_0``, ``inverter_1``, ``buffer``, ``buffer_strong`` and ``mux2``.

.. list-table::
   :header-rows: 1

   * - Instances
     - Inputs
     - Outputs
   * - ``spare_<k>_<gate>``
     - every input on one of the cluster's tie nets
     - open
   * - ``spare_<k>_flop``
     - D and SCD on a tie net, CLK on the ``core_clk`` tree, SCE on the ``scan_en`` tree, RESET_B on the core reset tree
     - Q and Q_N open
   * - ``spare_<k>_tie_0`` to ``spare_<k>_tie_3``
     -
     - the tie-low nets ``spare_<k>_low_0`` to ``spare_<k>_low_3``, at most eight pins each

To use a spare gate, cut each input that the fix needs from its spare tie net and wire it to its new driver in metal, and wire the open output to its loads.
Inputs that the fix does not need stay on the tie net.
The flip-flop already has its clock, scan enable and reset, so a fix wires only D and Q and links the flip-flop into a scan chain in metal, with SCD taken off its tie net.

The project's scan shift simulation, equivalence check and size report leave out only the spares whose outputs drive nothing.
They find them by query and not by name.
A spare flip-flop is a scan flop whose D comes from a tie cell and whose Q and Q_N drive nothing, and a spare gate is a cell whose outputs drive nothing and whose inputs are all on tie nets.
A spare that a fix puts to use is therefore checked like any other cell.

No spare is used in release 3.8.
The size report of the release run of commit b1116e1 finds 1,032 spare gates, 86 spare flip-flops and 344 tie cells of the spares by query, which is every spare of the 86 clusters, and the scan shift simulation finds the 86 spare flip-flops on no chain.

The next fix starts from the final DEF of release 3.8, whose sha256 ``eco/release_3_8.sha256`` holds (``34e11809a2e8ef1d0260b8b28676c68e3048e1ad4b19130482ae547d545653c9``, release run of commit b1116e1).
It needs a sign-off configuration of its own, written for that fix, whose ``[frozen]`` table starts from release 3.8 and keeps ``base_layers``, so that sign-off holds every cell and the fill where they were released.
Release 3.8 has no such configuration, since it is a new base layout.
The fix is timed on the kit's views like the release, since the ECO's timing reads the flow's view table.

The ECO stages in ``mk/eco.mk`` are a template, which release 3.8 does not instantiate.
A fix instantiates it with its own build folder, the folder of the release that it starts from, the file that holds that release's sum, its edit and its patches.
A fix is two files in ``eco/``: a patch of the RTL and the edit that carries it into the released netlist.
The edit names each new gate by its master and its input nets, each released pin that moves to a new net, and each spare flip-flop to link into a scan chain.
The stages apply the patches to a copy of the RTL and synthesize the copy, check that the final DEF that they start from equals the released one, and map each gate onto an unused spare of its master, found by query: the nearest to the centre of the cells that the gate joins, or, where the edit says ``select slack``, the one that adds the least wire to the nets that it joins, each net weighed by its setup slack at the slow corner.
A spare with a released Metal2 wire over half the height of one of its pins or more is passed over, so that the router needs to move no released wire.
The stage takes the used inputs off their tie nets, keeps any input that the edit gives as ``tie`` on its tie net, and links a spare flip-flop into the chain of the nearest flop on its clock net.
It adds, removes and moves no cell, so a tie cell whose last load a fix takes stays in place with its output open.
The changed nets alone are then routed, without timing repair and with antennas cured in metal, and the stage fails if any other net's wire or any cell changed.
The release's final stage extracts and checks the result, and the ECO times both modes at the three corners, checks the routed netlist against the patched RTL with the equivalence checker, and merges the GDS.

What was run
------------

The release run of commit b1116e1 is the whole sign-off (``make signoff SIGNOFF_FLAGS=--record``) of the release 3.8 layout from a clean clone at 8 threads, in both modes at the slow, typical and fast corners on the kit's timing views (run record "Release 3.8").
It ran the flow from ``rtl/`` first, synthesis included, and gave SIGNOFF PASS, with 29 checks passed and 5 not applicable: ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record``.
It took 60 min 34 s, from the first stage of the flow to the end of the own scripts and ``make margins``.
The ``frozen`` check does not apply because release 3.8 is a new base layout and its configuration freezes nothing, and the ``record`` check does not apply because this run wrote the record.
Synthesis gave 48,908 cells, 15,032 of them registers (b1116e1 sign-off).

DRC found no marker outside the kit's black boxes, with these densities over the die.
Its count leaves out 1,071 markers inside the black boxes, where a bond pad meets its I/O cell (b1116e1 sign-off).

.. list-table::
   :header-rows: 1

   * - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
     - Run
   * - 38.25%
     - 18.00%
     - 44.94%
     - 49.26%
     - 48.98%
     - 51.67%
     - 50.68%
     - 42.39%
     - 35.06%
     - b1116e1 sign-off

The sign-off's extraction gave 637.3 pF of wire capacitance at the slow corner, 569.0 pF at the typical corner and 500.8 pF at the fast corner (b1116e1 sign-off).

The project's own scripts ran in the same run.
The scan shift simulation of the final netlist, the four-state simulation of the control outputs after reset on the RTL, the lane and clock reports on the routed layout, and ``wide_spacing`` on the final GDS passed.
``wide_spacing`` found no TopMetal2 space under 5 um beside any of the 268 parts wider than 5 um over a run of more than 50 um.
The size report failed on the core utilization alone, 54.03% (54.0% as the report rounds it) against the specification's 52.0% +- 0.5, while its placed-cell count of 64,070 lies inside its window.
The scripts therefore ended CHECKS OPEN on the size report, and ``signoff/pending`` lists the miss.
In the clone of commit b1116e1 the list's row for the size report still described the miss of release 3.7, and the row now gives 54.03%.
The miss comes from the 18-bit times after the lane ingress that the RTL has kept since release 3.6, which add 510 registers (15,025 against 14,515 in release 3.5), and from the restart check's note and comparators of release 3.8, which add 772 cells at synthesis, 7 of them registers.
Release 3.7 read 53.80% and release 3.5 52.64%.
``make margins`` passed: in a timing run of its own on the sign-off's final DEF and slow-corner parasitics, the worst setup slack is +0.418 ns, 8.5 ps below the sign-off's +0.427 ns, and +0.175 ns with every wire capacitance a tenth higher.
Without the added capacitance the worst check, there and in the sign-off, is a path of the pairing unit's delayed search, from slot 0 of its reader 1 to the enable of the clock gate of slot 2.
With it the worst is the path of store 3 from its head-valid flag to its head register, which the sign-off reads at +0.539 ns.
The worst recovery check, from the core reset synchronizer to a register of entry 42 of the pairing unit's queue 1, reads +1.106 ns in the run without the added capacitance and +1.096 ns in the sign-off on the same layout.
The cause of these two differences of about 10 ps was not examined.
``make handoff`` then passed on the same build and wrote all 13 files, the data sheet included, and the GDS that it copied is the one whose sha256 the sign-off report lists.
``make loop-slack`` on the same build, with the sign-off's parasitics, found the merge loops at +0.539 ns (plate 0) and +0.695 ns (plate 1) of setup at the slow corner, the cluster engine loops at +1.044 and +0.962 ns, and every loop at least +0.128 ns of hold at the fast corner.
The sign-off figures in these notes were read from the recording run's report.

Against release 3.7, which was also signed off on the kit's views and whose RTL release 3.8 changes in the lane ingress and the release unit, release 3.8 compares as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.8, release run of b1116e1
     - Release 3.7, release run of 5107df2
   * - core utilization (sign-off; the specification's window is 52.0% +- 0.5)
     - 54.03%, outside the window
     - 53.80%, outside the window
   * - synthesized cells (sign-off)
     - 48,908
     - 48,136
   * - placed cells (sign-off)
     - 64,070
     - 63,051
   * - power at the workload (sign-off, typical corner)
     - 40.83 mW
     - 40.66 mW
   * - worst setup slack (sign-off, functional mode, slow corner)
     - +0.427 ns
     - +0.369 ns
   * - worst setup slack with a tenth more wire capacitance (``make margins``)
     - +0.175 ns
     - +0.201 ns
   * - worst hold slack (sign-off, functional mode, fast corner)
     - +0.084 ns
     - +0.073 ns
   * - ``core_clk`` skew at the slow corner (own clock report)
     - 0.485 ns
     - 0.534 ns

The hand-off's own extraction was compared with the sign-off's on the typical-corner SPEF files of the release run of commit b1116e1, which hold the same 63,289 nets.
The comparison is a one-off reading of the two files with a short Python script, not a make target.
The hand-off's gave 575.2 pF of wire capacitance where the sign-off's gave 569.0 pF, about 1.1% more, and the largest difference on one net is 8.1 fF.
Their resistances were not compared.
The slow and fast files of both scale the same values by 1.12 and 0.88, and the same reading found those corners 1.1% apart as well.
The data sheet, which times the layout with the hand-off's parasitics, gives a worst ``core_clk`` setup slack of 0.36 ns in functional mode at the slow corner, where the sign-off found 0.427 ns on the same layout (b1116e1 hand-off data sheet and sign-off).

These were not run:

- an ECO, since release 3.8 uses no spare cell
- a crosstalk analysis, which no check of the project or of the sign-off command makes, now that the layout tool's noise cures are off
- the kit's extra DRC rules, which the sign-off command leaves out for a design of over 10,000 cells
- DRC and LVS inside the pad ring's cells and the SRAMs, which the sign-off treats as black boxes
- an extraction of the metal fill, which the sign-off's and the hand-off's extractions leave out and ``make margins`` allows for with a tenth more wire capacitance
- a check of the Liberty and LEF views in a board-level or top-level timing run
- any measurement on silicon
