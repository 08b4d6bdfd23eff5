Cuttyhunk-CP integration notes
==============================

Cuttyhunk-CP is the coincidence processor of a dual-plate breast PET scanner, built in IHP SG13G2 as one flat level named ``cuttyhunk`` with its own pad ring and seal ring.
It takes hits from four front-end boards over source-synchronous lanes and sends coincidence events to the acquisition board, and an SPI port configures it and reads its counters.
The pins, events and registers are given in the interface document, and the behaviour, clocking and floorplan in the specification.

Every figure below names the run that gave it.
Release 2.2 is the layout of release 2.1 with a fix of the restart after a stop in the metal layers alone, on 12 more of its spare cells (run record "Release 2.2").
Release 2.1 is the layout of release 2.0 with a fix of the lane ingress and the release unit in the metal layers alone, on 22 of its spare cells (run record "Release 2.1").
No cell or fill moved in either, and only the 62 and 41 nets whose pins the fixes changed were routed again, so the pins, the pad list, the floorplan and the clock trees are those of release 2.0.
Figures marked c27d828 come from release 2.0 and stand for releases 2.1 and 2.2 where the fixes changed nothing they measure; the power and scan figures that the fixes moved are given for release 2.2, from its release run of commit bcaa225.

Release 2.0 is a new base layout.
Its RTL holds the fix of the lane ingress that release 1.1 brought into the layout of release 1.0 by an ECO (run record "ECO of release 1.1"), so its function is that of release 1.1.
Its flow places 86 clusters of spare cells before global placement and repairs the routed layout on extracted parasitics (run records "Area recovery and spare cells" and "Repair on extracted parasitics").
The release run of commit c27d828 is the recording sign-off of that layout from a clean clone (``make signoff`` with ``--record``, run record "Release 2.0").
It gave SIGNOFF PASS, and the project's own scripts ended CHECKS OPEN on the core utilization only (see What was run).
Its hand-off views were written from the flow's final database with ``make handoff``.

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
     - the whole die with the pad ring, corner pads, the kit's seal ring, the flow's own Activ, GatPoly and Metal2 to Metal5 fill and the kit's fill, merged with the kit's cell, pad and SRAM layouts; copied only if its sha256 is the one that the sign-off report lists for the GDS it checked
   * - LEF
     - ``cuttyhunk.lef``
     - the die outline with the bond pads as pins and everything else as obstruction
   * - Liberty
     - ``cuttyhunk_slow.lib``, ``cuttyhunk_typ.lib``, ``cuttyhunk_fast.lib``
     - timing of the chip at its pads in functional mode at each sign-off corner, each written in a timing session of its own from the functional constraints without their ``set_driving_cell`` lines, with the I/O supply at the pad library's voltage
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
The specification holds the static IR drop to 3% of the supply on each rail at the workload's power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at the workload, all supplies
     - 50.48 mW
     - bcaa225 sign-off of release 2.2, workload bench, functional mode, typical corner, 125.5 us of activity
   * - of which the pads
     - 11.05 mW
     - bcaa225 sign-off of release 2.2, as above
   * - of which the clock network
     - 13.39 mW
     - bcaa225 sign-off of release 2.2, as above
   * - of which the eight SRAMs (estimate)
     - 0.54 mW
     - bcaa225 sign-off of release 2.2, as above, from the SRAM's typical Liberty power tables
   * - leakage
     - 0.019 mW
     - bcaa225 sign-off of release 2.2, as above
   * - worst static IR drop on ``VDD``
     - 0.209% (2.51 mV), at a logic gate (``sg13g2_a22oi_1``) ahead of a register of the plate 0 selector, at (1271, 1258) um
     - bcaa225 sign-off of release 2.2, 39.4 mW on the core rail, ideal sources at the 8 ``VDD`` pads
   * - worst static IR drop on ``VSS``
     - 0.198% (2.37 mV), at a logic gate (``sg13g2_nand2_1``) ahead of a register of the plate 0 cluster engine, at (1215, 1474) um
     - bcaa225 sign-off of release 2.2, ideal sources at the 8 ``VSS`` pads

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
     - 0.85 ns
     - 1.05 ns
     - c27d828 hand-off data sheet
   * - ``core_clk``
     - fast
     - 0.34 ns
     - 0.46 ns
     - c27d828 hand-off data sheet
   * - ``rx0_clk`` to ``rx3_clk``
     - slow
     - no bound
     - 0.99 to 1.11 ns
     - c27d828 hand-off data sheet
   * - ``rx0_clk`` to ``rx3_clk``
     - fast
     - no bound
     - 0.40 to 0.46 ns
     - c27d828 hand-off data sheet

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
SPI has 10 ns input and output delay at the pins.
``rst_n`` and ``stop`` are asynchronous.

Pad list
--------

The hand-off's ``cuttyhunk_pads.csv`` lists all 79 pads.
The south side below is an excerpt of the list that ``scripts/pad_list.py`` wrote from the final DEF of the release run of commit c27d828 (``make handoff``).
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

In test mode the lane capture registers take ``core_clk`` through their lane's test mux, at the slow corner 2.67 to 3.26 ns after the ``core_clk`` edge at its pin (c27d828 sign-off, timing in shift mode).
Each of them takes its data through the test input of its delay mux, a branch of its own that the shift-mode hold repair fills with delay, so you may change the lane inputs at the ``core_clk`` edge at the pins.
Functional mode never selects that branch.
Through it the lane capture registers meet hold in shift mode from the lane pins by +0.93 ns at the slow corner and +0.37 ns at the fast corner (c27d828 hand-off data sheet, with the hand-off's own parasitics), and the data sheet gives the lane inputs' times at the pins (see Data-sheet timing).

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
     - 7,320, with the 4 spare flip-flops of release 2.1 and 3 of release 2.2
     - bcaa225, scan shift simulation of the final netlist of release 2.2
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 7,315, with 3 spare flip-flops of release 2.2
     - bcaa225, scan shift simulation of the final netlist of release 2.2

Lane report
-----------

The lane report (``make lane-report``) derives each lane's data-valid window at the pins from the functional constraints on the routed layout.
Setup and hold are the times that ``rxK_frame`` and ``rxK_data[3:0]`` must be stable before and after the capturing rising edge of ``rxK_clk``.
Start and end place that window after the launching falling edge, against the 2.0 to 8.0 ns that the board gives, which is the 6.0 ns between its changes.
The figures below come from the final database of the release run of commit c27d828, with the sign-off parasitics of that run.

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
     - 0.581 ns
     - 0.921 ns
     - 4.419 ns
     - 5.921 ns
     - 1.502 ns
     - 2.419 and 2.079 ns
   * - 1
     - slow
     - 0.611 ns
     - 0.888 ns
     - 4.389 ns
     - 5.888 ns
     - 1.499 ns
     - 2.389 and 2.112 ns
   * - 2
     - slow
     - 0.552 ns
     - 0.908 ns
     - 4.448 ns
     - 5.908 ns
     - 1.460 ns
     - 2.448 and 2.092 ns
   * - 3
     - slow
     - 0.595 ns
     - 0.858 ns
     - 4.405 ns
     - 5.858 ns
     - 1.453 ns
     - 2.405 and 2.142 ns
   * - 0
     - fast
     - 0.400 ns
     - 0.416 ns
     - 4.600 ns
     - 5.416 ns
     - 0.816 ns
     - 2.600 and 2.584 ns
   * - 1
     - fast
     - 0.411 ns
     - 0.404 ns
     - 4.589 ns
     - 5.404 ns
     - 0.815 ns
     - 2.589 and 2.596 ns
   * - 2
     - fast
     - 0.393 ns
     - 0.407 ns
     - 4.607 ns
     - 5.407 ns
     - 0.800 ns
     - 2.607 and 2.593 ns
   * - 3
     - fast
     - 0.401 ns
     - 0.396 ns
     - 4.599 ns
     - 5.396 ns
     - 0.797 ns
     - 2.599 and 2.604 ns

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
     - 1.040 to 1.143 ns
     - 0.044 to 0.092 ns
     - 0.241 to 0.324 ns
     - 0.037 to 0.074 ns
     - c27d828 lane report, all four lanes
   * - fast
     - 0.425 to 0.461 ns
     - 0.015 to 0.032 ns
     - 0.093 to 0.119 ns
     - 0.012 to 0.023 ns
     - c27d828 lane report, all four lanes

Data-sheet timing
-----------------

The hand-off data sheet gives every interface at the pins, with the board's drivers and 10 pF loads, the on-chip variation and the clock uncertainty of the constraints.
The excerpts below were written by ``scripts/datasheet.py`` in ``make handoff`` on the release run of commit c27d828, with the hand-off's own parasitics.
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
     - 8.44 ns
     - 3.95 ns
     - 3.44 ns (``tx_data[0]``)
     - 2.45 ns (``tx_data[1]``)
     - c27d828 hand-off data sheet
   * - fast
     - 9.82 ns
     - 3.60 ns
     - 4.82 ns (``tx_data[0]``)
     - 2.10 ns (``tx_data[6]``)
     - c27d828 hand-off data sheet

SPI
~~~

The board's budgets are 10 ns of input delay on ``spi_mosi`` and ``spi_cs_n`` and 10 ns of output delay on ``spi_miso``, against ``spi_sck`` at 50 ns.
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
     - 4.89 and -1.78 ns
     - 2.88 and -0.73 ns
     - c27d828 hand-off data sheet
   * - ``spi_mosi``
     - setup and hold slack
     - 35.08 and 1.70 ns
     - 37.11 and 0.70 ns
     - c27d828 hand-off data sheet
   * - ``spi_cs_n``
     - needed before and after the rising edge
     - 3.12 and -1.11 ns
     - 2.09 and -0.36 ns
     - c27d828 hand-off data sheet
   * - ``spi_cs_n``
     - needed before and after the falling edge
     - 1.92 and 0.08 ns
     - 1.62 and 0.11 ns
     - c27d828 hand-off data sheet
   * - ``spi_cs_n``
     - worst recovery and removal slack
     - 13.02 and 1.00 ns
     - 13.36 and 0.32 ns
     - c27d828 hand-off data sheet
   * - ``spi_miso``
     - longest and shortest delay from the falling edge
     - 6.90 and 6.01 ns
     - 2.92 and 2.32 ns
     - c27d828 hand-off data sheet
   * - ``spi_miso``
     - setup and hold slack at the pin
     - 6.36 and 31.15 ns
     - 10.48 and 27.35 ns
     - c27d828 hand-off data sheet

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
     - 20.01 and 19.36 ns
     - -0.96 and -0.27 ns
     - 0.88 and 0.24 ns
     - c27d828 hand-off data sheet
   * - ``scan_en``
     - 14.74 and 17.20 ns
     - -1.15 and -0.30 ns
     - 1.07 and 0.27 ns
     - c27d828 hand-off data sheet
   * - ``rxK_frame``, ``rxK_data[3:0]``, all four lanes
     - 35.94 and 37.65 ns
     - -1.01 and -0.40 ns
     - 0.93 and 0.37 ns
     - c27d828 hand-off data sheet
   * - ``spi_mosi``, ``spi_cs_n``
     - 36.29 and 37.82 ns
     - -0.80 and -0.30 ns
     - 0.72 and 0.27 ns
     - c27d828 hand-off data sheet

.. list-table::
   :header-rows: 1

   * - Outputs
     - Launching ``core_clk`` edge
     - Longest delay, slow and fast
     - Shortest delay, slow and fast
     - Run
   * - ``scan_out[1:0]``
     - rising
     - 11.09 and 4.39 ns
     - 7.74 and 3.00 ns
     - c27d828 hand-off data sheet
   * - ``tx_clk``, ``tx_valid``, ``tx_data[7:0]``
     - rising and falling
     - 7.47 and 3.16 ns
     - 6.15 and 2.41 ns
     - c27d828 hand-off data sheet
   * - ``spi_miso``
     - falling
     - 7.89 and 3.36 ns
     - 6.90 and 2.72 ns
     - c27d828 hand-off data sheet

Spare cells
-----------

The layout of release 2.0 has 86 clusters of spare cells, so that a later logic fix can be made in the metal layers alone.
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

A fix on this layout gets a sign-off configuration of its own, whose ``[frozen]`` table starts from the release before it and keeps ``base_layers``, so that sign-off holds every cell and the fill where they were released (``signoff/cuttyhunk_eco.toml``, which starts from the final DEF of release 2.1).

The ECO stages in ``mk/eco.mk`` start from the released database, and a later fix starts from the one before it.
``eco/release_2_0.sha256`` holds the sha256 of the final DEF of release 2.0, ``396fe99906a1df97c078f88a20b8bf1735447fff02e5b99278f813cb09278cca``, and ``eco/release_2_1.sha256`` that of release 2.1, ``8e842323194720f701062f691ecd7ce6c262abca7f2299a7dfaddf8770607331``.
A fix is two files in ``eco/``: a patch of the RTL, applied after those of the releases before it, and the edit that carries it into the released netlist (``eco/lane_ingress_2_1.eco`` and ``eco/pairing_restart_2_2.eco``).
The edit names each new gate by its master and its input nets, each released pin that moves to a new net, and each spare flip-flop to link into a scan chain.
``make eco`` applies the patches to a copy of the RTL and synthesizes the copy, checks that the final DEF that it starts from equals the released one, and maps each gate onto an unused spare of its master, found by query: the nearest to the centre of the cells that the gate joins, or, where the edit says ``select slack``, the one that adds the least wire to the nets that it joins, each net weighed by its setup slack at the slow corner.
A spare with a released Metal2 wire over half the height of one of its pins or more is passed over, so that the router needs to move no released wire.
The stage takes the used inputs off their tie nets, keeps any input that the edit gives as ``tie`` on its tie net, and links a spare flip-flop into the chain of the nearest flop on its clock net.
It adds, removes and moves no cell, so a tie cell whose last load a fix takes stays in place with its output open.
The changed nets alone are then routed, without timing repair and with antennas cured in metal, and the stage fails if any other net's wire or any cell changed.
The release's final stage extracts and checks the result, and the ECO times both modes at the three corners, checks the routed netlist against the patched RTL with the equivalence checker, and merges the GDS.

Release 2.1 used 22 spares of seven clusters near the release unit and the lane ingresses, and release 2.2 used 12 of nine clusters near the cluster engines, the selectors and the pairing unit, as the table below gives; 1,008 spare gates and 76 spare flip-flops are left unused.
Every tie cell of those clusters kept at least one load, and each used flip-flop is linked into a scan chain by metal.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
   * - 13
     - ``flop``
   * - 14
     - ``flop``, ``nor2_0``, ``nor2_1``, ``inverter_0``, ``inverter_1``, ``nand2_1``
   * - 15
     - ``nor2_0``, ``nor2_1``, ``inverter_1``, ``nand2_0``
   * - 16
     - ``flop``, ``nor2_0``, ``inverter_0``
   * - 69
     - ``flop``, ``nor2_1``, ``nand2_1``
   * - 70
     - ``nor2_0``, ``nor2_1``, ``inverter_1``, ``nand2_0``
   * - 71
     - ``inverter_1``
   * - 26 (release 2.2)
     - ``flop``
   * - 36 (release 2.2)
     - ``flop``, ``nor2_0``
   * - 37 (release 2.2)
     - ``flop``, ``nor2_1``
   * - 38 (release 2.2)
     - ``flop``
   * - 42 (release 2.2)
     - ``flop``, ``mux2``
   * - 43, 44, 45 (release 2.2)
     - ``mux2``
   * - 81 (release 2.2)
     - ``flop``

The four NAND gates of release 2.1 keep both inputs tied low and give a constant 1.

What was run
------------

The release run of commit c27d828 is the whole sign-off (``make signoff SIGNOFF_FLAGS=--record``) of the release 2.0 layout from a clean clone, in both modes at the slow, typical and fast corners.
It gave SIGNOFF PASS, with 29 checks passed and 5 not applicable: ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record``.
The ``frozen`` check does not apply because release 2.0 is a new base layout and its configuration freezes nothing, and the ``record`` check does not apply because this run wrote the record.
The release run of commit bcaa225 signs off release 2.2 in the same way (run record "Release 2.2").
It gave SIGNOFF PASS, with 30 checks passed and 4 not applicable (``rebuilt``, ``levels``, ``faults`` and ``record``), ``frozen`` holding every cell and the fill where release 2.1 has them, and the hand-off views of release 2.2 were written from its final database.
The figures of release 2.0 below stand for release 2.2 where the run record gives the same value.

DRC found no marker outside the kit's black boxes, with these densities over the die.
Its count leaves out 1,071 markers inside the black boxes, where a bond pad meets its I/O cell (c27d828 sign-off).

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
   * - 38.16%
     - 18.01%
     - 40.29%
     - 47.20%
     - 47.63%
     - 51.19%
     - 50.44%
     - 42.53%
     - 35.17%
     - c27d828 sign-off

The sign-off's extraction gave 664.6 pF of wire capacitance at the slow corner, 593.4 pF at the typical corner and 522.2 pF at the fast corner (c27d828 sign-off).

The project's own scripts ran in the same run.
The scan shift simulation of the final netlist, the four-state simulation of the control outputs after reset on the RTL, and the lane and clock reports on the routed layout passed.
The size report failed on core utilization only: 53.3% against the specification's 52%.
``signoff/pending`` lists that miss as open, so the scripts ended CHECKS OPEN.
``make margins`` passed: in a timing run of its own on the sign-off's database and slow-corner parasitics, the worst setup slack is +0.481 ns, and +0.278 ns with every wire capacitance a tenth higher.
``make handoff`` then passed on the same build and wrote all 13 files, the data sheet included, and the GDS that it copied is the one whose sha256 the sign-off report lists.
The release check of the same clone (``signoff run signoff/cuttyhunk.toml --release``) then gave SIGNOFF PASS with the release bars, 30 checks passed and 4 not applicable, the ``record`` check at 17 of 17 (run record "Release 2.0").

The hand-off's own extraction was not compared with the sign-off's for release 2.0.
In run 551e2cc of release 1.0 the hand-off's extraction gave 607.1 pF of wire capacitance at the typical corner where the sign-off's gave 601.6 pF, about 0.9% more, and the hand-off's Liberty views and data sheet of that run carried that difference.
The data sheet's worst ``core_clk`` setup slack in functional mode at the slow corner is 0.36 ns, where the sign-off found 0.409 ns on the same layout (c27d828 hand-off data sheet and sign-off).

These were not run:

- the kit's extra DRC rules, which the sign-off command leaves out for a design of over 10,000 cells
- DRC and LVS inside the pad ring's cells and the SRAMs, which the sign-off treats as black boxes
- a comparison of the hand-off's own extraction with the sign-off's for release 2.0
- a metal-only ECO on the spare cells
- a check of the Liberty and LEF views in a board-level or top-level timing run
- any measurement on silicon
