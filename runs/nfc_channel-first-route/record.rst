First route of the channel partition
====================================

The first run through the new stages (``make nfc_channel-views``, 8 threads) took the placed partition
through the clock tree, global and detailed routing, fill, extraction and the GDS. The clock tree, hold
at three corners and routing behaved, and three faults showed up on the way and in the sign-off run
that followed.

Tie cells
---------

Global routing of the trial before this one warned:

.. code-block:: text

   [WARNING GRT-0281] Net _18836_ has a large fanout of 2561 terminals.

That net is driven by one ``sg13g2_tiehi`` and holds the ``RESET_B`` pins of every register without a
reset. A second tie drove 285 loads. Synthesis leaves one tie for each constant, and the floorplan
stage never split them, so both broke the kit's fanout limit of 8. The clock tree stage now splits every
tie net into groups of eight loads in 20 um bands, with a tie at the centre of each group. That added
354 ties, and the largest tie fanout is 8.

The tie copies took the name of their instance for their net too. The written netlist then used one
identifier for a cell and a wire, and sign-off's Yosys stopped on it, which took ``rtl``, ``structure``,
``crossings``, ``equiv``, ``gatesim``, ``power`` and ``ir`` down with it:

.. code-block:: text

   final.v:98254: ERROR: Failed to detect width for identifier \_37864__5!

The same clash left the 354 tie nets without parasitics (``parasitics`` failed at every corner). The
copies' nets are now named after the original net.

Hold after extraction
---------------------

Hold was repaired after the tree and again after global routing, with a margin of 0.08 ns at the slow,
typical and fast corners. After extraction, with the capacitance 12% lower at the fast corner as
sign-off reads it, two page-buffer address pins missed:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.038197 ns (at least 0), u_page_buf.tx_fetch[3]$_DFFE_PN0P_/Q
        to u_page0.u_macro/A_ADDR[3]; 2 of 8151 endpoints miss
   fail hold/func/typ_1p20V_25C: -0.000959 ns (at least 0), ...

The flow's own final report gave the same figures. The path has 0.27 ns of SRAM hold at the fast corner
and its SRAM clock pin is 0.13 ns later than the launching register. The margin is now 0.15 ns
(``HOLD_SLACK_MARGIN``), so setup is traded only where hold needs it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - hold WNS slow / typ / fast
     - other
   * - clock tree (placement estimate)
     - +0.124 ns
     - +0.161 / +0.114 / +0.073 ns
     - 350 hold buffers
   * - global route
     - +0.060 ns
     - +0.171 / +0.128 / +0.080 ns
     - overflow 0, Metal2 53% used; antennas 26, 11 jumpers, 0 left
   * - detailed route
     -
     -
     - 6995, 1516, 1291, 31, 2, 0 violations; 2 antenna nets repaired, 0 left
   * - final, extracted
     - +0.803 ns
     - +0.071 / -0.001 / -0.038 ns
     - TNS 0 at every corner for setup; utilization 57%

Sign-off of this database (``signoff run``, whole): DRC 0 markers, LVS, routing, antenna, grid,
electrical, clocks, sdc, mutants and bench passed; ``slack`` and ``parasitics`` failed as above, the
netlist checks stopped on the identifier, and ``record`` had no row yet. ``layout_small.png`` and the
``*_summary.rpt`` files are from this run.
