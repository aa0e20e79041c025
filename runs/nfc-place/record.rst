Top placement by wire length, then timing driven
================================================

The top was placed (``make nfc-place THREADS=4``) on the placed abstract of
``nfc_channel``, with the partitions in a row at R0, 20 um apart, the south
band of eight rows, and the SRAMs at the ends of the strip with their pins
facing south. The first run placed the strip by wire length alone
(``GPL_TIMING_DRIVEN = 0``) and repaired setup once afterwards. The repair
started from 13,258 failing endpoints and stopped short:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      0*| ... |   -4.237 |     -117.1 |    -4930.7 |  13258 | u_axi_wr.count\[4\]$_DFFE_PN0P_/D
   final| ... |   -0.783 |      -45.5 |     -195.8 |   7831 | u_cpl_q.ram_write_data\[4\]$_DFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst paths ran from the skid FIFO's read pointers of ``u_axi_wr`` to
``wdata``, ``skid`` and ``awaddr``. The placer had put each channel's 16 skid
entries between that channel's slice and the AXI4 pins, so the four regions
of 1,040 flops each covered x = 1,964 to 5,171 um, and the read multiplexer
spanned 3.2 mm behind fanout trees of ``buf_1``. The completion release in
``u_cpl_q`` (x = 1,721 to 5,712 um) and the descriptor counts in
``u_desc_q`` failed the same way, through long wires and weak fanout
buffers.

The second run places timing driven (``GPL_TIMING_DRIVEN = 1`` in
``flow/nfc/config.mk``), with nothing else changed. Its repair inside the
placement added 7.5% of cell area, and the placed top meets setup in the
functional mode:

.. code-block:: text

   setup WNS slow   0.337 ns
   setup TNS slow   0.000 ns
   hold WNS fast    -0.143 ns
   u_cpl_q.ram_write_data[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    7.72    7.39    0.34 (MET)
   u_axi_wr.wdata[51]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.93    7.43    0.49 (MET)

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - setup WNS, slow
     - setup TNS, slow
     - hold WNS, fast
     - cell area
     - buffers
   * - 1
     - by wire length
     - -0.847 ns
     - -97.05 ns
     - -0.174 ns
     - 618,436 um2
     - 6,555
   * - 2
     - timing driven
     - +0.337 ns
     - 0
     - -0.143 ns
     - 607,864 um2
     - 6,347

Both runs have 7,102 scan flops, 111 clock gates and 10,577 logic cells.
Clocks are ideal and the figures rest on the partition's placed abstract and
placement parasitics, so they are estimates. Hold is repaired after the
clock tree.

Two things stay open. The repair inside the global placement stage times
shift paths at the functional period, and there its worst endpoint is
``u_chan3/scan_en`` at -0.80 ns (input budget 4.25 ns and a tree across the
die), which sign-off times in shift mode at 40 ns. The timing-driven placer
also pulls the slices' read and write banks up to 1 mm towards the AXI4 units
instead of leaving them directly above their partition's pins, because the
flow's fences would not survive scan replacement. The floorplan check
(``LEVEL=nfc tests/floorplan_check.tcl``) passes every item except chain 7,
which holds only the ring chains of ``u_chan2`` and ``u_chan3`` and no top
flop, and which the check counts as unstitched.

``placement.png`` is the placed strip of run 2.
