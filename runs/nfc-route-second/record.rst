Top routed on the frozen partition, first whole sign-off run
============================================================

The top was rebuilt from synthesis on the partition of ``nfc_channel-freeze`` (placed abstract for
synthesis and placement, routed views from the tree on), with the flow of commit be34485: die
6,820.32 x 1,134 um, the changes of ``nfc-route-first`` (slews held to 0.6 ns, a setup margin of
0.3 ns and a hold margin of 0.1 ns in the repairs after the tree and at global routing), and a SPEF
for each corner from the final stage.

.. code-block:: text

   cts: 810 tie cells added
   cts: u_cpl_ram.u_macro on clknet_leaf_94_clk_regs, 178 um from its driver
   cts: u_desc_ram.u_macro on clknet_5_2_2_clk_regs, 655 um from its driver
   [INFO RSZ-0032] Inserted 2416 hold buffers.
   route: 1267 diodes at partition pins
   Total          1572491        523185           33.27%             0 /  0 /  0

Global routing had no overflow (Metal3 47%, Metal5 40%) and found no setup violation against its
estimate with the 0.3 ns margin. Detailed routing went from 17,728 violations to none, and one
antenna round (four nets, six diodes) left no antenna violation.

Extraction
----------

.. list-table::
   :header-rows: 1

   * - check
     - global-route estimate
     - extracted (final stage)
   * - setup WNS, slow
     - no violation with 0.3 ns margin
     - -1.577 ns, 43 endpoints, TNS -22.43 ns
   * - hold WNS, slow / typ / fast
     - >= 0
     - +0.154 / +0.050 / -0.020 ns

All 43 failing endpoints lie inside ``u_cpl_q`` (release flags to the completion RAM's write data)
and ``u_axi_wr`` (skid read pointer to ``wdata``, ``skid`` and ``awaddr``). The worst path
(``worst_setup_path.rpt``) crosses the strip four times between x = 2,450 and 4,589 um. Its longest
net (``net9609``, 854 um between its pins) was estimated at 0.159 pF from placement and extracted at
0.654 pF, because the router detoured it through the crowded lower band of the strip. The other
long nets of the path were extracted at 1.1 to 1.9 times their estimate. The placement shows why
the paths are long: the registers of ``u_cpl_q`` spread over x = 1,945 to 5,564 um and those of
``u_axi_wr`` over 2,161 to 4,860 um (10th to 90th percentile), since both take inputs from all four
slices.

Sign-off
--------

The whole ``signoff run signoff/nfc.toml`` on this database, from a clean checkout of commit
be34485, passed lock, design, size, antenna, placement, grid, bench, parasitics, corners,
constrained, exceptions, sdc, coverage, gatesim, macros, routing, power (131.1 mW for the
subsystem), ir (0.074% on VDD, 0.063% on VSS), lvs, mutants, drc (no marker, 95 minutes) and
levels, and failed:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause and next step
   * - slack
     - setup -1.577 ns (43 endpoints), hold -0.020 ns at fast (1 endpoint), both modes
     - the spread units above; fences for ``u_axi_wr`` and ``u_cpl_q``
   * - electrical
     - slew at ``u_desc_ram`` ``A_DIN[44]`` 0.622 ns against 0.595, capacitance at ``u_cpl_ram``
       ``A_DOUT[16]`` 83.8 fF against 64 fF
     - the same long nets at the SRAMs; repair against extracted wires
   * - clocks
     - clock slew at typical 192 ps against 150 ps on 13 register clock pins
     - a leaf of the register tree in ``u_axi_rd``; to be read with the next tree
   * - structure
     - constant AXI4 outputs not listed; two tie nets named after ports, which then had two
       drivers
     - the constant fields are now listed with the interface specification's reason, and the tie
       split renames each tie net (commit 2a22dc2, not yet built)
   * - crossings
     - the raw resets reach the partitions' reset pins, which are no flip-flops
     - an entry of its own for the partitions' reset pins (commit 2a22dc2; ``--only crossings``
       on this database then passes)
   * - equiv, rtl
     - the partitions' ``scan_in`` pins differ from the synthesized netlist, which scan rewired;
       rtl also finds 189 registers whose next state differs, with 14 registers of the RTL
       merged by synthesis and left without a partner
     - ``u_chan*/scan_in*`` listed as rewired (commit 2a22dc2); the merged registers need
       synthesis to keep register names

The record check failed too, since the run was made without ``--record``.

Flat timing and budgets
-----------------------

``tests/flat_sta/run.sh`` on both routed levels with extracted parasitics (four instances, slow and
fast, both modes) gave the partitions +0.578 to +0.580 ns of setup and +0.110 ns of hold in every
position, and the top the same setup miss as above, with 34 hold misses at fast (-0.074 ns) at the
slice registers that capture the partitions' outputs. Those registers are clocked up to 0.37 ns
after the partitions' own at the slow corner (``flat_skew.txt``). ``tests/budget_table/run.sh``
found 36 of 136 rows over their budget (``budget_table_before.csv``), and the partition
constraints were rebudgeted from it (port budgets document, Rebudget).

A first try at fences (an exclusive region for the registers of ``u_axi_wr``, 2,281 x 160 um centred
on the AXI4 pins, and one for ``u_cpl_q``, 463 x 160 um against its SRAM) was run through placement
only, on this run's synthesized netlist. Legalization first failed on three slice registers with the
fences 205 um tall, and with them 160 um tall the repair after global placement stopped on a
fanout buffer (RSZ-2008). The fences are not in the flow yet.

Not run on this GDS: the stricter antenna deck, the density deck, and the ECO stage
(``flow/nfc/eco.tcl``), whose first tries on this database stopped in detailed routing (DRT-1010 on
the router's own pin-access jogs, read back; DRT-1231 after diodes placed ahead of routing; one
worker that did not end in 20 minutes).
