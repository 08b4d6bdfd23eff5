RTL freeze
==========

The RTL is frozen at commit 45539f2.
Later RTL changes need a reason from a sign-off report, a review finding or a failing test, named in the commit.

The last RTL changes before the freeze came from the project's own scan shift simulation (the lane reset bits
acted during shift, commit 39e2882) and from the testbench, which could not elaborate the pad wrappers' variables
on inout pins (commit 45539f2).
The clean sign-off run of commit 6130ff0 (``signoff_6130ff0.rst``) then called for no RTL change: its misses are
in the shift-mode clocking of the lane capture registers, five slews, the GDS fill and LVS, all in the layout.
On that run the bench, coverage (bar 90% of lines and branches), mutants, gate-level simulation of the
synthesized and final netlists, equivalence of the final netlist with the synthesized one and with the RTL, and
the crossings check passed.
Coverage is part of the landing checks from this commit on.
The planned size of about 32,000 placed cells stays missed for the reason given in ``candidates_sweep.rst``; no
RTL change is made for it.
