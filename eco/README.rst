ECO starting points
===================

``release_3_0.sha256`` is the sha256 of the final DEF of release 3.0, written by ``sha256sum build/flow/final.def``
after the release run of commit d0fbd49. The next fix on this layout is an ECO on the spare cells: an instance of
the ``eco_release`` template in ``mk/eco.mk`` with this file as its released sum, so that its start stage stops
unless the rebuilt final DEF equals the released one. The fix's RTL patch and netlist edit go in this folder beside
it, and the ECO gets a sign-off configuration of its own whose ``[frozen]`` table keeps ``base_layers``.
