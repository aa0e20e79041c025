Channel partition at RTL freeze
===============================

The partition was rebuilt from synthesis at a die-queue depth of 2 on the outline derived from 52%
utilization (1,660.8 x 778.68 um core, 206 rows), with a hold margin of 0.2 ns.

The first global route on this outline overflowed at the mouth of the gap between the page buffers,
where every PHY net turns east or west along the buffers' north edge:

.. code-block:: text

   Metal2           86753         42905           49.46%             0 /  2 / 13
   Metal3          161820         71460           44.16%             2 /  0 /  9
   Metal4          211133         35092           16.62%             0 /  3 / 30
   Metal5          252546         32183           12.74%             1 /  0 /  8
   Total           712252        181640           25.50%             3 /  5 / 60
   [ERROR GRT-0116] Global routing finished with congestion.

The placement picture showed the global placer packing logic into the 91.84 um gap, with the PHY
input buffers' loads spread across the logic band. A soft placement blockage now covers the gap
from three rows above the core edge to the buffers' north edge. The placer keeps out, and
legalization can still put port and repair buffers there. The next route had no overflow (Metal2
50%, Metal3 42%), and detailed routing ended with no violation after one antenna round.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nfc_channel-hold-margin`` (depth 4, 212 rows, margin 0.15 ns)
     - this run (depth 2, 206 rows, margin 0.2 ns)
   * - setup WNS slow, extracted
     - +0.804 ns
     - +0.570 ns
   * - hold WNS slow / typ / fast, extracted
     - +0.283 / +0.115 / +0.021 ns
     - +0.390 / +0.200 / +0.097 ns
   * - hold buffers (tree, global route)
     - 798, 66
     - 2,681, 110
   * - global route overflow
     - 0
     - 60 without the gap blockage, 0 with it
   * - cell area, utilization (sign-off count)
     - 471,100 um2, 58%
     - 463,019 um2, 59%
   * - logic cells, registers
     - 20,921
     - 19,619, 3,538
   * - power, workload
     - 26.8 mW
     - 26.6 mW

The larger hold margin more than tripled the hold buffers after the tree. Of their loads, 2,243 are
scan data inputs (SCD), the shift paths between neighbouring flops, whose fast-corner hold lies
between 0.15 and 0.2 ns. The fast-corner hold slack after extraction rose from 21 ps to 97 ps.
Setup after extraction lost 0.23 ns. The worst path runs from the page buffer's read data
(``u_page0.u_macro/A_DOUT[22]``) into its capture register.

The whole ``signoff run signoff/nfc_channel.toml --record`` on this database, run from a clean
checkout of commit be34485, gave SIGNOFF PASS, with DRC clean, LVS matched and IR drop 0.036% on VSS.
Its figures are in ``runs/signoff.csv``. The mutant check caught 26 of 30 (19 of 20 control), above
its bars, with four survivors that still need better tests.

Not run on this GDS: the kit's density deck and the stricter antenna deck.

Files: ``placement_small.png``, ``congestion_small.png`` (after the blockage), ``layout_small.png``
(routed, fill left out) and the stage summaries.
