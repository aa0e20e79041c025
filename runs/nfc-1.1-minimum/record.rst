Build with the partitions' input budgets in the top's flow
===========================================================

A new build folder, started empty on a new machine, in which both levels were laid out from
synthesis. The partition, its views and its revision 02h were built on fa7c66b and 39d2ee9; the
partition's stages up to its GDS are the same for every later commit (their inputs' content is
unchanged), and its views were written again by each later ``views.tcl``, with the same Liberty
and LEF bytes. The top was laid out three times from its clock tree, on fa7c66b, d4f829c and
e1f7bde (below); the last run went on with d194509 from its second ECO round and with 1cd879e to
its final stage, and its second round and final stage were run again on 22de7cc and on 8af825f
(the antenna paragraph below). The build name is ``nfc-1.1-minimum``, and its figures belong to
commit 8af825f; the commits after it change records and documents only.
Commands: ``make THREADS=12 nfc_channel-views``, ``make THREADS=12 nfc-place``, ``make THREADS=4
nfc_channel-eco-views``, ``make THREADS=14 nfc-final`` (once for each top commit); beside them ``make signoff-nfc_channel
THREADS=4`` and ``make signoff-nfc_channel_eco THREADS=4`` (each with ``-o`` for the stages already
made), ``make nfc-eco-views``, ``signoff run signoff/nfc.toml`` and ``signoff run
signoff/nfc_eco.toml`` with ``--only`` naming every check but ``drc`` (their own ``--out``),
``make handoff``, and the own checks of ``make owncheck`` and ``make
owncheck-eco`` one by one with the commands that those targets list. It is not the release build
of 1.1, which needs one ``make signoff`` of one commit into an empty folder.

Minimum rows of the budget table
--------------------------------

In ``nfc-1.1-diodes`` four minimum rows of the budget table were under their budget at slow
(``cpl_credit`` at ``u_chan0`` by 0.063 ns, ``rd_credit`` at ``u_chan3`` by 0.050, ``wr_data`` at
``u_chan3`` by 0.028, ``wr_valid`` at ``u_chan2`` by 0.011), while flat hold passed. No stage of
the top's flow timed a partition input against its budget: the partition's timing view gives each
input a hold check that holds only the partition's registers (0.548 ns after the clock pin for
``cpl_credit`` at slow), while the budget counts from the mean arrival at those registers, 1.474
ns after the pin at slow. The top's hold repair met the view and left the arrival under the
budget.

``flow/scripts/views.tcl`` now writes a flow copy of each partition view (``views/budget``,
through ``flow/scripts/budget_liberty.py``), which the top's stages after the tree read in place
of the view (``PARTITION_TIMING`` in ``flow/nfc/config.mk``); sign-off and the hand-off read the
view as written. The copy went through three forms, each laid out at the top from its tree:

.. list-table::
   :header-rows: 1

   * - commit
     - the copy's checks at each input
     - what the layout showed
   * - fa7c66b
     - hold raised to the mean arrival plus the minimum budget
     - every minimum row within its budget, the closest +0.072 ns; hold repair put a 0.56 ns delay
       cell on each ``phy`` input, whose minimum rows had stood 0.03 ns above their budget, and
       the twelve ``phy_din``, ``phy_din_valid`` and ``phy_rb_n`` maximum rows went 0.247 to
       0.331 ns over (budget table 116 of 132)
   * - d4f829c
     - hold as above, setup raised to the period less the mean arrival and the maximum budget
       (scan ports keep theirs: their maximum budgets are those of shift mode)
     - stopped in the first ECO round: with the top's clock uncertainty on top of both budgets,
       the flow asked the ``phy`` inputs for more than their window, setup repair sped them up,
       and hold at the ``phy`` inputs stood at -0.184 ns at slow
   * - e1f7bde
     - both, each less the clock uncertainty that the top's timing adds and the budgets don't
       count, so that the top's slack at a pin is the budget's margin
     - hold at the ``phy`` inputs -0.094 ns at slow after the first ECO round, with 0.275 ns of
       setup: repair_timing's hold cell (0.56 ns) does not fit, and it inserts none
   * - d194509
     - as e1f7bde; the second ECO round (``flow/nfc/eco_round.tcl``) puts ``sg13g2_buf_1`` in
       front of each partition input that hold repair leaves under its margin, while setup keeps
       0.15 ns
     - 104 buffers; hold and setup met by the round's own extraction (+0.090 and +0.031 ns at
       slow)

The third ECO round then stopped at RSZ-0074 (its setup repair could not build the global-route
tree of ``net189``, a ``phy`` input net that a budget buffer had split). The second round had met
setup and hold, so 1cd879e takes the third round out of the flow; its call stands in the Makefile
of d194509 and earlier.

.. list-table:: The top's ECO rounds, by the ECO stage's own extraction at slow
   :header-rows: 1

   * - round
     - setup before
     - hold before
     - setup routed
     - hold routed
   * - first, margin 0.1 ns
     - -0.692 ns
     - -0.094 ns
     - -0.036 ns
     - -0.093 ns
   * - second, margin 0.2 ns, with the budget buffers
     - -0.036 ns
     - -0.093 ns
     - +0.031 ns
     - +0.090 ns

Hold repair after the tree inserted 1,492 cells and 468 more at global routing.

Views of the partition's revision 02h
-------------------------------------

In ``nfc-1.1-diodes`` the views check found the ``ring_clk`` latency of 95 of 330 registers moved
by more than 10 ps at slow, the most 13.061 ps. The same layout, built again here on fa7c66b, gave
the same figures. No clock net's wires changed (the routing stage found 0 of 727 clock nets
different from the base); the extracted capacitance of ``clknet_1_0_0_ring_clk`` rose by 6.3 fF
(from 23.5), because the changed nets ``u_ring.write_low[7]`` and ``u_ring.write_low[2]`` ran 48.2
and 40.7 um in the Metal3 track beside it, and ``u_ring.address[1]`` 33.8 um beside
``clknet_0_ring_clk``.

39d2ee9 (``ECO_CLOCK_KEEPOUT`` in ``flow/nfc_channel/eco.mk``, read by
``flow/scripts/eco_metal_route.tcl``) puts an obstruction one pitch wide on each side of every held
clock wire of 2 um or more, for the routing sessions only, open over the cells that the changed
nets reach and two pitches either side. The revision then routed in three sessions with 0
violations and 0 antenna faults, 83 nets rerouted as before, and the views check passed 30 of 30:
no ``ring_clk`` register moved by more than 2.371 ps at slow (``u_ring.timing_xfer[1]``), the
``clk`` registers' mean by 0.363 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``nfc_channel``
     - SIGNOFF PASS, 29 checks
     - setup +0.793 ns at slow in func, +0.174 ns in shift; hold +0.394 / +0.201 / +0.097 ns at
       slow / typ / fast; 28,451 placed cells, 483,973 um2, 19,519 logic cells, 60.6%; 27.09 mW;
       IR drop 0.036%; DRC 0; LVS match; mutants 27 of 30 (survivors 0, 14, 17), control 20 of
       20; coverage 99.2% of lines, 98.9% of branches. The same figures as ``nfc-1.1-diodes``: the
       partition's layout is built from the same inputs
   * - ``nfc_channel`` revision 02h
     - SIGNOFF PASS, 31 checks
     - ``frozen``: 0 cells added, removed, resized or moved, 83 nets rerouted; setup +0.793 ns at
       slow in func, +0.179 ns in shift; hold +0.097 ns at fast
   * - ``nfc``
     - not signed off: every check but ``drc`` run (``--only``), 29 passed, ``record`` failed
     - ``record``: 2,969 excepted endpoints against 2,971 in ``runs/signoff.csv``, which holds the
       top's figures of ``nfc-1.1-diodes``; ``drc`` not run (over two hours at the top). Setup
       +0.042 ns at slow in func, +0.572 ns in shift; hold +0.194 / +0.102 / +0.049 ns at slow /
       typ / fast; 31,200 placed cells, 800,909 um2, 15,638 logic cells, 85.2%; 132.74 mW; IR drop
       0.077%; clock slew 95.7 ps; port skew of ``clk`` at slow 0.364 ns; LVS match; mutants 27 of
       30 (survivors 19, 24, 25), control 20 of 20; coverage 99.9% of lines and branches
   * - ``nfc`` revision 02h
     - not signed off: every check but ``drc`` run, 31 passed, ``record`` failed the same way
     - ``frozen``: 0 cells added, removed, resized or moved, 41 nets rerouted against the goal of at
       most 43; setup +0.042 ns at slow in func, +0.572 ns in shift; hold +0.049 ns at fast;
       ``levels`` passed on the partition's revision 02h; faults ``base_partition`` and
       ``base_rtl`` caught

The partition's runs used ``--record``; the top's, with ``--only``, did not, so ``runs/signoff.csv``
holds the partition's figures of this build and the top's of ``nfc-1.1-diodes``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - bases
     - revision 02h
   * - floorplan, partition and top
     - passed
     - (the bases' placement, held by ``frozen``)
   * - views of revision 02h against the base
     - 
     - 30 of 30 passed; no ``ring_clk`` register moved by more than 2.371 ps at slow
   * - scan flush, partition / top
     - 9 and 17 passed
     - 9 and 17 passed
   * - four-state reset
     - 67 passed
     - 67 passed
   * - flat timing, four positions, slow and fast, both modes
     - 32 passed; setup at slow +0.045 ns in the top, +0.330 ns in the partitions; hold at fast
       +0.051 and +0.122 ns
     - 32 passed
   * - budget table
     - 128 of 132 rows within; the four ``scan_en`` rows over by 0.862 to 1.143 ns; every minimum
       row within, the closest ``wr_data`` at ``u_chan3`` +0.034 ns at fast; the ``phy`` inputs
       +0.089 ns or more inside their maximum, +0.136 ns or more inside their minimum
     - 128 of 132 within; the same four rows, 0.862 to 1.143 ns
   * - IR-drop share
     - passed: 0.112% in all on VDD, 0.086% on VSS
     - passed, the same figures
   * - stricter antenna deck
     - 0 gates at or over 200 in the partition; 2 at 202.32 in the top (``hold8751/A`` on
       ``relay2_data[52]``), 0 over 220
     - 0 gates at or over 200 in the partition; the same 2 at 202.32 in the top, 0 over 220
   * - ``make handoff``
     - 
     - passed at both levels (``handoff_check.py`` and ``sdc_check.sh``, 6 of 6 at each)

The IR-drop share of the top reads the ``report.json`` of the run without ``drc``. ``budget_table.csv``
holds the bases' table; ``antenna_strict.txt`` holds the deck's output for all four GDS.

In the top, OpenROAD's antenna check reads the cumulative ratio of ``relay2_data[52]`` at 198.45
against 200, so neither the router nor the ECO stage gives it a diode; the stricter deck, which
counts no driver that only a higher metal joins, reads 202.32. 22de7cc made the second round's
first antenna check report a violation whatever it found, so that the repair would run with its
20% margin; in that build the check found a violation of its own (``desc_ram_word[8]``), and the
repair's margin applies only to the nets that it repairs, so ``relay2_data[52]`` kept its ratio.
8af825f takes that change out again, and the top's second round was run once more on 8af825f,
with the same result as on 1cd879e (setup +0.031, hold +0.090 ns at slow by the round's own
extraction; flat timing and the budget table gave the same figures).
