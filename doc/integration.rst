Cuttyhunk-CP integration notes
==============================

Cuttyhunk-CP is the coincidence processor of a dual-plate breast PET scanner, built in IHP SG13G2 as one flat level named ``cuttyhunk`` with its own pad ring and seal ring.
It takes hits from four front-end boards over source-synchronous lanes and sends coincidence events to the acquisition board, and an SPI port configures it and reads its counters.
The pins, events and registers are given in the interface document, and the behaviour, clocking and floorplan in the specification.

Deliverables
------------

The Makefile's hand-off target (``make handoff``) writes every view from the signed-off database into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``cuttyhunk.gds``
     - the whole die with the pad ring, corner pads, the kit's seal ring and metal fill, merged with the kit's cell, pad and SRAM layouts
   * - LEF
     - ``cuttyhunk.lef``
     - the die outline with the bond pads as pins and everything else as obstruction
   * - Liberty
     - ``cuttyhunk_slow.lib``, ``cuttyhunk_fast.lib``
     - timing of the chip at its pads in functional mode, one file for each sign-off corner
   * - netlist
     - ``cuttyhunk.v``
     - the final netlist, with pads, scan chains and clock trees
   * - SPEF
     - ``cuttyhunk_slow.spef``, ``cuttyhunk_fast.spef``
     - parasitics of the final layout, with maximum RC for the slow corner and minimum RC for the fast one
   * - SDC
     - ``cuttyhunk_func.sdc``, ``cuttyhunk_shift.sdc``
     - the constraints of both modes as used in sign-off, each in one file
   * - pad list
     - ``cuttyhunk_pads.csv``
     - every pad in ring order with its side, cell, signal and centre coordinates

The data-sheet timing tables below belong to the hand-off as well.
The two corners are the kit's slow corner (1.08 V core, 3.0 V I/O, 125 C) and fast corner (1.32 V core, 3.6 V I/O, -40 C).

Board requirements
------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - What the board must provide
   * - ``core_clk``
     - 133.3 MHz, 25 MHz during scan shift
     - the scanner's time-stamp reference, from the board's clock fan-out next to the southwest corner pad
   * - ``rx0_clk`` to ``rx3_clk``
     - 100 MHz
     - the clock forwarded by each front-end board with its lane, at any phase to the others
   * - ``spi_sck``
     - up to 20 MHz
     - SPI mode 0, running only while ``spi_cs_n`` is low
   * - ``tx_clk`` (output)
     - 66.7 MHz
     - none, since the chip forwards it with the output data and the acquisition board samples on its rising edge

Jitter of ``core_clk`` must fit inside the setup uncertainty of 0.225 ns that the constraints hold back.
The rising edge of ``tx_clk`` follows the falling edge of ``core_clk``, so the output budget assumes a 50% duty cycle.
A duty-cycle error of e percent moves ``tx_clk`` by 0.075 e ns, and a longer high phase comes out of the hold margin of the output.
``tx_clk`` runs whenever ``core_clk`` runs, through the output reset and the lane resets, and stays high while ``rst_n`` is low.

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
SPI has 10 ns input and output delay at the pins, and ``spi_cs_n`` must be high for at least one ``spi_sck`` period between transfers.
``rst_n`` and ``stop`` are asynchronous.
Every clock should run when ``rst_n`` rises, because a domain whose clock is stopped stays in reset until two of its edges have passed.

Power pads
----------

Each side has two pairs of core supply pads and two pairs of I/O supply pads, 32 supply pads in all.

.. list-table::
   :header-rows: 1

   * - Cell
     - Supply
     - Pads
     - Range over the corners
   * - ``sg13g2_IOPadVdd``
     - core VDD, also the SRAMs' VDD and VDDARRAY
     - 8, two a side
     - 1.08 to 1.32 V
   * - ``sg13g2_IOPadVss``
     - core VSS
     - 8, two a side
     - 0 V
   * - ``sg13g2_IOPadIOVdd``
     - pad ring I/O supply
     - 8, two a side
     - 3.0 to 3.6 V
   * - ``sg13g2_IOPadIOVss``
     - pad ring I/O ground
     - 8, two a side
     - 0 V

The core grid is fed only from the core supply pads, so every one of them must be bonded.
The static IR drop is held to 3% of the supply on each rail at the workload's power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power at the workload, core supply
     - to be filled from the sign-off run
   * - worst static IR drop, VDD and VSS
     - to be filled from the sign-off run

Test mode
---------

In functional operation ``test_mode`` and ``scan_en`` must be low, and ``scan_out[1:0]`` then stays low.
``test_mode`` high selects ``core_clk`` for every clock of the chip and the ``rst_n`` pin for every reset, and turns off the register-driven lane resets and the reset by ``spi_cs_n``.
Change ``test_mode`` only while ``rst_n`` is low, because the test clock muxes can pass a short pulse while they switch.

To run scan, set ``test_mode`` high, hold ``rst_n`` high and apply 25 MHz on ``core_clk``.
With ``scan_en`` high the two chains shift from ``scan_in[1:0]`` to ``scan_out[1:0]``, one register a cycle.
With ``scan_en`` low for a cycle the registers capture their functional inputs, and the clock gates pass every edge while ``scan_en`` is high.
Both shift and capture are timed at 25 MHz in the shift mode constraints.
The ``rxK_clk`` and ``spi_sck`` pins are not used in test mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Length
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - to be filled from the scan stitching of the signed-off database
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - to be filled from the scan stitching of the signed-off database

Data-sheet timing
-----------------

The budget estimates come from the specification (Clocks), which computes them from the pad and cell Liberty without wires.
The signed-off figures are taken from the sign-off timing on the extracted layout, and from the lane report for the lanes.

Lanes
~~~~~

The window is the time around the rising edge of ``rxK_clk`` at the pins in which ``rxK_frame`` and ``rxK_data[3:0]`` must be stable.
The board provides 3.0 ns on each side of that edge.

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Needed before the edge
     - Needed after the edge
     - Window, against 6.0 ns
   * - budget estimate
     - slow
     - 0.55 ns
     - 1.39 ns
     - 1.95 ns
   * - budget estimate
     - fast
     - 0.65 ns
     - 0.75 ns
     - 1.40 ns
   * - 0 to 3
     - slow
     - to be filled from the sign-off run
     - to be filled from the sign-off run
     - to be filled from the sign-off run
   * - 0 to 3
     - fast
     - to be filled from the sign-off run
     - to be filled from the sign-off run
     - to be filled from the sign-off run

Output link
~~~~~~~~~~~

Margins are at the acquisition board's pins with 10 pF, against its 5.0 ns setup and 1.5 ns hold to the rising edge of ``tx_clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup margin, estimate
     - Hold margin, estimate
     - Setup margin, signed off
     - Hold margin, signed off
   * - slow
     - 4.60 ns
     - 1.33 ns
     - to be filled from the sign-off run
     - to be filled from the sign-off run
   * - fast
     - 5.26 ns
     - 1.56 ns
     - to be filled from the sign-off run
     - to be filled from the sign-off run

SPI
~~~

The constraints give 10 ns of input delay on ``spi_mosi`` and ``spi_cs_n`` and 10 ns of output delay on ``spi_miso``, against ``spi_sck`` at 50 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Slow
     - Fast
   * - ``spi_mosi`` and ``spi_cs_n`` setup slack to ``spi_sck``
     - to be filled from the sign-off run
     - to be filled from the sign-off run
   * - ``spi_mosi`` and ``spi_cs_n`` hold slack
     - to be filled from the sign-off run
     - to be filled from the sign-off run
   * - ``spi_miso`` setup slack at the pin
     - to be filled from the sign-off run
     - to be filled from the sign-off run
   * - ``spi_miso`` hold slack at the pin
     - to be filled from the sign-off run
     - to be filled from the sign-off run
