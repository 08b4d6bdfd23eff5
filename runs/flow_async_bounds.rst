Bound of spi_cs_n into core_clk
===============================

After the core resize, the worst setup path ran from the ``spi_cs_n`` pin to the first stage of the new
``u_spi.u_select.u_idle_sync`` synchronizer in ``core_clk``. The only bound on it was the crossing from
``spi_sck`` to ``core_clk`` (7.5 ns), while the pin's own input delay against ``spi_sck`` is already 10 ns::

    Startpoint: spi_cs_n (input port clocked by spi_sck)
    Endpoint: u_core.u_spi.u_select.u_idle_sync.stage1$_DFF_PN1_
                      10.000   10.246 v input external delay
                               11.330   data arrival time
                       7.500    7.500   max_delay
                               -4.052   slack (VIOLATED)

The crossing file now bounds ``spi_cs_n`` into ``core_clk`` by its input delay and one core period (17.5 ns), with a
reason beside it, and the hold of that path stays cut by the ``spi_sck`` to ``core_clk`` false path. No other path
changed. With the bound and high synthesis effort the placed setup WNS came to +0.546 ns on the same RTL.

The early sign-off run reads the bound as written (``constrained``, ``exceptions`` and ``sdc`` passed). Whether
17.5 ns is short enough for the synchronizer is for the crossings check of a whole run, which has not been run yet.
