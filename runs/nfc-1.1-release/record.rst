Release builds of 1.1 that stopped
==================================

The release build of 1.1 (one ``make signoff`` from a clean checkout into an empty build folder,
then ``make handoff`` and ``signoff run --release``) has not run to completion. Three faults of the
tree stopped it, one after the other. Each is fixed in the tree; the release build must run again,
from the commit that holds the last fix (54d7508) or a later one.

First build: c0645f9
--------------------

``make -j2 signoff THREADS=7`` from a clean clone of c0645f9 into an empty build folder, 12:55 to
15:25. Excerpts of its log: ``first_attempt.txt``. Figures from the sign-off reports of that build.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``nfc_channel``
     - SIGNOFF PASS, 29 checks
     - setup +0.570 ns at slow in func, +0.337 ns in shift (the reset paths against 6.51 ns); hold
       +0.377 / +0.192 / +0.093 ns at slow / typ / fast; 27,789 placed cells; 26.84 mW; IR drop
       0.033%; DRC 0
   * - ``nfc_channel`` revision 02h
     - SIGNOFF PASS, 31 checks
     - ``frozen``: 0 cells added, removed, resized or moved, 89 nets rerouted (goal at most 98; the
       routing stage touched 92 nets in 3 sessions); setup +0.569 ns func, +0.330 ns shift; hold
       +0.093 ns at fast; clock arrival of ``clk`` at slow 1.640 ns (base 1.640 ns)
   * - ``nfc``
     - SIGNOFF FAIL: 29 passed, ``macros`` failed
     - setup +0.069 ns at slow, hold +0.266 / +0.140 / +0.052 ns; 30,181 placed cells; 131.16 mW;
       IR drop 0.069%; clock slew 123.7 ps; port skew 0.391 ns; DRC 0 (3,876 s); LVS match
   * - ``nfc`` revision 02h
     - not run
     - its routing stage stopped (below)

Fault 1, ``macros`` at the top: "6 differences from the LEF that the layout was made with: the
obstructions on Metal1 ... Metal5 and 1 more". The top's database holds the partition's abstract as
written from the placed partition, whose obstructions end at the core's edges, x = 9.6 to
1,670.4 um. In the routed partition a tie net (``cpl_data[14]_197``, tie-low to eight BIST pins of
``u_page1``) ran Metal3 along the bottom row and Metal2 up x = 1,670.88 um, outside the core, so the
routed abstract's obstructions reached 1,671.025 um on every layer from Metal1 to TopMetal1. The
partition's router now keeps out of the die's left and right margins from global routing to the
final stage (``flow/scripts/keepout.tcl``).

Fault 2, the top's revision 02h: "clock net clknet_3_5_1_clk_quarter0_regs lies where a changed net
must go". The top's clock leaves crossed the outputs of ``spare_05_or2_0`` and ``spare_05_and2_1``.
The routing stage now leaves out a spare gate that a held clock net crosses at its pins and starts
again from the base, and a clock net that the long pass leaves against a changed net elsewhere is
routed with the changed nets in one more session (a clock net's wires are not part of the frozen
clock tree, which is its cells, places and sinks).

A check of the new routing stage on a copy of this build folder, the top's revision 02h on the
top base of c0645f9: the first session left out the two ``spare_05`` gates; the next found
``clknet_4_7_0_ring_clk_quarter1`` 0 um from ``u_ring.address[3]`` at the B pin of ``_11971_``
(a Metal2 spacing violation that 64 passes did not clear), and the session after routed that leaf
with the changed nets. Result: 4 sessions, 12.6 min, 42 touched nets (1 clock net among them),
0 routing violations, 0 nets that break antenna rules, 0 of 28,832 untouched nets changed (0 of
3,614 clock nets). This base is no longer the one the tree builds; the figures show the stage
working, not revision 02h's sign-off.

Second build: cdf4fe7, then c42055b
-----------------------------------

``make -j2 signoff THREADS=7`` from a clean clone of cdf4fe7 into an empty build folder, from
15:59. The clone was moved to c42055b at 16:37, before the top's revision 02h started, since that
commit changes only the routing stage of revision 02h. It stopped at 16:45.

* ``nfc_channel``: SIGNOFF PASS, 29 checks. With the keepout, the routed abstract's obstructions
  equal those of the placed abstract (compared with ``diff``).
* Fault 3: the partition's revision 02h final stage failed with "keepout: 10 margin obstructions
  expected, 0 found", since the revision's routed database came from the base's final database,
  from which the obstructions had been taken out. Revision 02h's routing stage now sets them on its
  routed database (54d7508).

Same folder, continued at 54d7508
---------------------------------

Not a release build: the folder of the second build was continued with separate ``make`` targets
after the fix, and stages whose inputs kept their content were not run again.

* The partition's revision 02h, routed again: 92 touched nets, 0 clock nets among them, 0 routing
  violations, 0 nets that break antenna rules, 0 of 27,210 untouched nets changed (0 of 708 clock
  nets), 6.2 min. Its routed abstract's obstructions equal the placed abstract's.
* The top base, built again from its tree stage on the partition's new views, through its final
  stage: setup +0.026 ns at slow, hold +0.255 / +0.138 ns at slow / typ, by the final stage's own
  timing (``reports/final_summary.rpt``), not by sign-off.
* ``signoff run signoff/nfc.toml --only macros`` on that top: PASS, 15 of 15 items; the fault of
  the first build is gone.
* The top's revision 02h routing on that top: a clock net crossed ``spare_05_or2_0``, which the
  stage left out before starting again; then 39 touched nets, 2 spare diodes taken (``spare_06``,
  ``spare_29``), 0 clock nets among them, 0 routing violations, 0 nets that break antenna rules,
  0 of 28,832 untouched nets changed (0 of 3,623 clock nets), 4.5 min.
* The sign-off of the partition's revision 02h was still running when this record was written; its
  result is not recorded.

What the next release build must show
-------------------------------------

SIGNOFF PASS in all four configurations, among them ``macros`` at the top with the keepout and the
top's revision 02h with the new routing stage; ``nets_rerouted`` within the goal of 43 at the top
(the check on the copy above touched 42); the ``base_partition`` fault failing ``levels``; every
own check on the bases and on revision 02h; then ``make handoff`` and ``signoff run --release``.
