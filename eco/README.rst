ECO starting points
===================

``release_3_8.sha256`` is the sha256 of the final DEF of release 3.8, written by ``sha256sum build/flow/final.def``
after the release run of commit b1116e1. The next fix on this layout is an ECO on the spare cells: an instance of
the ``eco_release`` template in ``mk/eco.mk`` with this file as its released sum, so that its start stage stops
unless the rebuilt final DEF equals the released one. The fix's RTL patch and netlist edit go in this folder beside
it, and the ECO gets a sign-off configuration of its own whose ``[frozen]`` table keeps ``base_layers``. Release 3.8
is timed on the kit's views, so the ECO's own timing reads the same view table as the flow.

``release_3_7.sha256`` (commit 5107df2) holds the sum of release 3.7, whose RTL lacks the restart check's note of
release 3.8 (run record "Release 3.8"), for a fix on that layout.

``release_3_6.sha256`` (commit a0670c6), ``release_3_5.sha256`` (commit 423e0f2), ``release_3_4.sha256`` (commit
d5abaea) and ``release_3_3.sha256`` (commit 7d1c817) hold the sums of the four releases before 3.7, for a fix on those
layouts. Every release before 3.7 was laid out with 3 um between the core ring's supplies, which breaks the kit's
rule TM2.bR (run record "Release 3.7"), so a fix on one of those layouts carries that fault. The check ran on the
layout of release 3.6 alone, and the earlier ones share its ring script.

The sums of release 3.2 (``69be818f...``, commit eac0e7e), release 3.1 (``8299a56b...``, commit f21d190) and release
3.0 (``7df296c6...``, commit d0fbd49) stand in the history of this folder, for a fix on those layouts.
