Channel partition with split ties and a 0.15 ns hold margin
===========================================================

This run rebuilt the partition from synthesis (the RTL had changed) with the two fixes of the first
route: tie nets split into groups of eight with their own net names, and a hold margin of 0.15 ns in
place of 0.08 ns. Everything else is as in the first route.

.. code-block:: text

   cts: 354 tie cells added
   cts: 16 clock gates moved to their banks
   [INFO RSZ-0032] Inserted 798 hold buffers.
   ...
   setup slow WNS    0.804 ns  TNS     0.000 ns
   hold  fast WNS    0.021 ns  TNS     0.000 ns

The larger margin doubled the hold buffers after the tree (350 to 798), which cost about 0.5% of the
core area. Extraction again took about 0.13 ns of hold from the routed estimate at the fast corner, so
the 0.15 ns margin leaves 21 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - this run
   * - setup WNS slow, extracted
     - +0.803 ns
     - +0.804 ns
   * - hold WNS slow / typ / fast, extracted
     - +0.071 / -0.001 / -0.038 ns
     - +0.283 / +0.115 / +0.021 ns
   * - setup TNS, hold TNS at every corner
     - 0, -0.038 ns
     - 0, 0
   * - hold buffers (tree, global route)
     - 350, 63
     - 798, 66
   * - global route overflow
     - 0
     - 0 (Metal2 53%, Metal3 42%)
   * - detailed route violations
     - 0
     - 0, after 5 passes and one antenna round
   * - antenna violations after routing
     - 0 (17 diodes, 11 jumpers)
     - 0 (21 diodes, 11 jumpers)
   * - largest tie fanout
     - 2560
     - 8
   * - cell area (sign-off, no fill), utilization
     - 463,720 um2, 57%
     - 471,100 um2, 58%

Sign-off of this database (``signoff run``, whole, on a copy of its files) passed every check but
``structure`` and ``record``. DRC found no marker (the SRAM is a black box), LVS matched, static drop
passed on both rails fed from the 33 TopMetal1 pins of each, and slack passed in both modes at the
slow, typical and fast corners (setup +0.804 ns, hold +0.021 ns). ``structure`` listed the reserved
descriptor bits 49:44 as unread inputs and completion bits 14, 15 and 19 as constant outputs. Both are
the specification's formats and are now listed under ``[[allow]]`` with their reasons. ``record`` had
no row in ``runs/signoff.csv`` yet.

Files: ``layout_small.png`` (routed, fill left out), ``clock_tree_small.png`` (the tree's buffers),
and the stage summaries.
