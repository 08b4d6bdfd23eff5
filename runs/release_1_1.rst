Release 1.1
===========

The released commit is b6c74de. It was cloned afresh beside the locked limits, with ``build/`` an empty link to a cache
folder and an empty ``HOME``, and three commands ran one after another with 8 threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS, 31 checks passed, 3 not applicable, the ECO's ``frozen`` check and the ``record`` check
       against ``runs/signoff.csv`` among them; the project's own scripts all pass (CHECKS PASS)
     - 35 min 41 s: the release 1.0 flow to its final database 2 min, the ECO to its routed database 1 min, the
       ECO's final stage and GDS 6.5 min, sign-off about 23 min, the own scripts about 3 min
   * - ``make handoff``
     - handoff: PASS, all 13 views written from the ECO layout, the data sheet's interfaces all met
     - 20 s
   * - ``signoff run signoff/cuttyhunk_eco.toml --release``
     - SIGNOFF PASS with the release bars (report field release true), 31 checks passed, 3 not applicable, nothing
       open; the kit's extra DRC rules left out, as the command does at a release of over 10,000 cells
     - 22 min 8 s

``make signoff`` rebuilt the layout of release 1.0 first, and its final DEF had the sha256 of the released one
(``62d760d2...``). The ECO that followed wrote a final DEF identical byte for byte to that of the recording run of
commit 741316b, and every sign-off figure was equal, so the ``record`` check passed 18 of 18 items.

Sign-off report
---------------

Excerpt of ``make signoff``::

    eco start: build/flow/final.def equals the released layout's final DEF (62d760d265d8...)
    eco_patch: 200 changed against the database, 200 against the old synthesis
    eco_patch: 567 gates added, 8 gates matched in the database by structure, 261 nets by proof, 200 pins reconnected
    equivalence: the netlist equals the RTL in functional mode
    eco_frozen: 637 released cells removed, 22 resized, 6 moved
    PASS  bench        19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 1071 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  lvs          24 of 24 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    figures: ... power_mw=49.93 period_ns=7.5 setup_slack_ns=0.26347 hold_slack_ns=0.075204 ...
    SIGNOFF PASS cuttyhunk-eco: 31 passed; not applicable: rebuilt, levels, faults
    SCAN_SHIFT PASS
    CHECKS PASS

The ``frozen`` figures were cells_added 1,034, cells_removed 637, cells_resized 22, cells_moved 6 and
nets_rerouted 2,790, and the mutants 27 of 30 and 20 of 20. The run record "ECO of release 1.1" gives the
figures against release 1.0.

Not run
-------

The kit's extra DRC rules, which the command leaves out at a release of over 10,000 cells, and DRC and LVS inside the
kit's black boxes. The Liberty and LEF views were not used in a higher-level timing run. ``make signoff-release-1.0``
was not run again in this release: the start check showed the rebuilt 1.0 layout equal to the released one.
