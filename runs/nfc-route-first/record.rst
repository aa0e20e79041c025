First top run through routing
=============================

The top's own back-end stages (``flow/nfc/cts.tcl``, ``cts_repair.tcl``,
``route.tcl``, ``detail_route.tcl`` and ``final.tcl``) were first run on the
timing-driven placement of ``runs/nfc-place``. At that time the partition had
no routed views. Its placed abstract gives ``clk`` a pin capacitance of
7.8 pF, because the partition's clock net was not yet buffered, and the first
tree built against it was useless:

.. code-block:: text

   u_chan1/clk slew 16.209232
      2.23         network latency u_slice3.wr_data[38]$_DFF_P_/CLK
             11.56 network latency u_axi_rd.request[3].value[16]$_DFF_P_/CLK

So this run took its partition timing views from the partition's database
after its clock tree (pin capacitance 0.10 pF, insertion delay 1.35 to
1.66 ns at slow), written for the purpose outside the flow. Its figures judge
the scripts and not the design.

Clock tree
----------

The tree builder hangs every SRAM and partition clock pin on one macro tree,
so both SRAMs leave the tree and then join the register tree on the nearest
ungated leaf with fewer than eight sinks. The first attempt put
``u_desc_ram`` on a leaf of ``u_slice0.cmd_clk``, a gated clock; the leaf is
now chosen by the register tree's name. The slices' gated banks arrived up to
2.4 ns late, because their clock gates sat far from their banks; each gate is
now moved to the centre of its bank before the tree is built. The tie-high
cell had 6,196 loads (the reset pins of the registers without a reset) and is
split into ties of eight loads, 810 of them.

After these changes the top's registers were clocked between 3.79 and
4.22 ns at slow, and the partitions' clock pins at about 2.03 ns, which with
their insertion delay puts the partitions' registers in the same window.
Setup met after the tree, and hold repair at three corners added 982 buffers.

The flow's repair also timed ``scan_en`` at the functional period, with its
4.25 ns input budget and its tree across the die (worst -4.33 ns). Sign-off
times it only in shift mode at 40 ns, so the top's stages leave the setup
of paths from ``scan_en`` out (``flow/nfc/load.tcl``).

Routing
-------

.. code-block:: text

   route: 1239 diodes at partition pins
   Total          1570517        502341           31.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4359614 um
   [INFO GRT-0015] Inserted 19 diodes.
   [INFO DPL-0001] Placed 80427 filler instances.

Detailed routing took 65 minutes on four threads, with 15,981, 2,137, 1,721,
41, 12, 12 and 0 violations after its iterations. Six nets still broke the
antenna rule (cumulative ratio 204 to 298 against 200).

Extraction
----------

With parasitics extracted from the routes (``extract_parasitics`` with the
platform's rules), timing was worse than the global-route estimate had shown:

.. list-table::
   :header-rows: 1

   * - check
     - estimate at global route
     - extracted
   * - setup WNS, slow
     - > 0
     - -1.009 ns (16 endpoints, TNS -3.69 ns)
   * - hold WNS, slow, typical, fast
     - >= 0 within 0.05 ns
     - -0.070, -0.046, -0.056 ns

Over the 7,410 nets with more than 20 fF of wire, the extraction gave 1.39
times the estimated wire capacitance in sum, with a median ratio of 0.91 and
a tenth of the nets above 2.15. The worst path (``u_axi_rd.eligible[2]`` to
``araddr[12]``) had an ``inv_1`` driving 0.255 pF with a slew of 1.3 ns,
estimated at 0.172 pF. The hold misses were at the SRAMs' data inputs.

Changes for the next run
------------------------

- Repair after the tree and at global routing holds slews to 0.6 ns and
  repairs setup with a margin of 0.3 ns (``REPAIR_MAX_SLEW``,
  ``SETUP_SLACK_MARGIN``).
- Hold is repaired with a margin of 0.1 ns (``HOLD_SLACK_MARGIN``).
- Antenna repair at global routing uses a ratio margin of 40%, and
  ``detail_route.tcl`` repairs what the routed wires still break, with the
  fill taken out and put back, and routes again.
- The split ties were named like their nets (``_26037__8``), which Yosys
  rejects in the written netlist. They are now ``tie_N`` on nets
  ``constant_N``.

Not checked in this run: the GDS merge, and every sign-off check but
structure and crossings, which stopped on the tie names above.
