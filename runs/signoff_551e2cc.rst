Recording sign-off of the layout of 551e2cc
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the work tree of commit cadacd8 with the make flag of the next commit,
whose layout is that of 551e2cc, with 8 threads (42 minutes for the sign-off). It wrote ``runs/signoff.csv`` with
the run's 15 main figures. The verdict was SIGNOFF FAIL with 28 checks passed, and only on pending rows::

    FAIL  drc          3 of 10 items passed
          fail pending/rule/AFil.g: nothing fails under the pending row cuttyhunk:drc:rule/AFil.g: remove the row
          (and the same for GFil.g, M2.j, M2Fil.h, M3Fil.h, M4Fil.h and M5Fil.h)
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row cuttyhunk:record: remove the row
          note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cuttyhunk (not signed off): 28 passed; failed: drc, record

Every other check passed, the density rules among them (Activ 38.22%, GatPoly 17.97%, Metal2 46.95%), and the
project's own scripts all passed. Commit 551e2cc emptied ``signoff/pending`` and committed ``runs/signoff.csv``, and
the clean run of the release (run record "Release 1.0") then gave SIGNOFF PASS with the record check comparing
against that file.
