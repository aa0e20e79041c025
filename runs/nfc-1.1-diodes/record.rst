Build with a diode on every SRAM input pin
==========================================

A new build folder, started empty, in which both levels were laid out from synthesis on f4edf90,
which gives every SRAM input pin at both levels a diode of its own. The top's second ECO round
stopped on that layout (below), and the checkout moved to 3ba16f7, which adds the round script;
the top went on from its second round, every stage before it being current for 3ba16f7 as well
(the content of their inputs is the same). The build name is ``nfc-1.1-diodes``, and its figures
belong to commit 3ba16f7. Commands: ``make -j2 THREADS=7 nfc_channel-cts nfc-place``, then ``make
-j2 THREADS=12 nfc-final`` (twice, the second time after 3ba16f7); beside them, once the
partition's views were written, ``make signoff-nfc_channel THREADS=4`` and ``make eco-src && make
signoff-nfc_channel_eco THREADS=4``; then ``make signoff-nfc THREADS=6`` and ``make signoff-nfc_eco
THREADS=6`` side by side, each with ``-o`` for the stages and sign-off runs already made. The own
checks of ``make owncheck`` and ``make owncheck-eco`` were run one by one, with the commands that
those targets list, and ``tests/antenna_strict/run.sh`` on each GDS as soon as it was written. It
is not the release build of 1.1, which needs one ``make signoff`` of one commit into an empty
folder; ``make handoff`` was not run on this build.

Gates inside the SRAMs
----------------------

The partition gave diodes to five page-buffer input pins, those in the columns of the gates that
the kit's antenna deck made stricter (the recipe in the sign-off tool's closing notes for
ihp-sg13g2) had marked on an earlier layout. Each new route of the partition moved such gates to
other pins: in ``nfc-1.1-turn`` the deck marked six gates inside the page buffers at 203.0 to
225.0, and on the layout of 85450b3 ``u_page1.u_macro/A_ADDR[7]`` read 226 on Metal4 against 200.
The router's antenna check, which reads the SRAM LEF's gate and Metal2 areas, passed all of them.

``flow/scripts/sram_diodes.tcl`` now puts an ``sg13g2_antennanp`` beside every connected SRAM
input pin at both levels, in the pin's column in the first row beyond the macro's keep-out. The
partition places them in its global-route stage and the top in its route stage, after the last
timing repair of the first global route and inside an incremental global route, so that no
repair buffer splits a pin from its diode. Legalization moved cells by 14.4 um at most at the
partition and 18.7 um at the top, in trial placements on the placed databases before the run.

.. list-table::
   :header-rows: 1

   * - level
     - SRAM input diodes
     - router diodes
   * - ``nfc_channel``
     - 566
     - 70 (24 at global route, 2 in detailed routing, 44 in the ECO)
   * - ``nfc``
     - 434 (and 1,268 at partition pins, as before)
     - 74 (33 at global route, 10 in detailed routing, 31 in the first ECO round)

``tests/antenna_strict/run.sh`` writes the stricter deck from the kit's at run time and reads a
GDS with it; it fails on a gate over 220 (the ratio that may stand with this deck, against the
limit of 200) and lists every gate at or over 200. ``tests/antenna_strict/bad_input.sh`` shows its
parser failing on a report with a gate at 226, on a marker without a cumulative ratio and on a
missing report, and passing a report whose one gate reads 210.4. On this build
(``antenna_strict.txt``):

.. list-table::
   :header-rows: 1

   * - GDS
     - gates at or over 200
     - deck's time
   * - ``nfc_channel``
     - 0
     - 457 s
   * - ``nfc_channel`` revision 02h
     - 0
     - 473 s
   * - ``nfc`` (the partitions' cells included)
     - 0
     - 1,407 s
   * - ``nfc`` revision 02h
     - 0
     - 1,862 s

The two gates of the strip that the deck marked at 200.3 in ``nfc-1.1-turn`` are not marked on
this layout either.

The top's ECO rounds
--------------------

The first round put router diodes, placed FIRM, on SRAM nets. The second round moves every cell
on an SRAM pin's net that lies over 60 um from its pin next to the pin, diodes among them, and
stopped at ODB-0359 (the origin of FIRM instance ``ANTENNA_64``). 3ba16f7 runs the second and
third rounds through ``flow/nfc/eco_round.tcl``, which makes the router's FIRM diodes on SRAM
nets PLACED once the database is read (4 in the second round, 0 in the third) and then runs
``eco.tcl`` unchanged.

.. list-table::
   :header-rows: 1

   * - round
     - before, extracted
     - routed and extracted
   * - first, margin 0.1 ns
     - -0.429 ns
     - -0.223 ns
   * - second, margin 0.2 ns
     - -0.223 ns
     - +0.095 ns
   * - third, margin 0.2 ns
     - +0.095 ns
     - +0.008 ns

The third round repaired by estimate and lost 0.087 ns once routed; the flow runs all three.
The same move sets each diode of a net that feeds several SRAM pins (the byte masks) next to
each of those pins in turn, so such a net's diodes end beside the last of its pins. The stricter
deck marks no gate on those nets.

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
       20; coverage 99.2% of lines, 98.9% of branches
   * - ``nfc_channel`` revision 02h
     - SIGNOFF PASS, 31 checks
     - ``frozen``: 0 cells added, removed, resized or moved, 83 nets rerouted; setup +0.794 ns at
       slow in func, +0.177 ns in shift; hold +0.098 ns at fast
   * - ``nfc``
     - SIGNOFF PASS, 30 checks
     - setup +0.008 ns at slow in func, +0.622 ns in shift; hold +0.250 / +0.129 / +0.054 ns at
       slow / typ / fast; 30,657 placed cells, 793,003 um2, 15,638 logic cells, 85.0%; 132.68 mW;
       IR drop 0.077%; clock slew 120.4 ps at typical; port skew of ``clk`` at slow 0.345 ns;
       DRC 0 (7,466 s); LVS match; mutants 27 of 30 (survivors 19, 24, 25), control 20 of 20;
       coverage 99.9% of lines and branches
   * - ``nfc`` revision 02h
     - SIGNOFF PASS, 32 checks
     - ``frozen``: 0 cells added, removed, resized or moved, 38 nets rerouted against the goal of
       at most 43; setup +0.008 ns at slow in func, +0.622 ns in shift; hold +0.054 ns at fast;
       DRC 0; ``levels`` passed on the partition's revision 02h; faults ``base_partition`` and
       ``base_rtl`` caught

The figures written by ``--record`` are in ``runs/signoff.csv``.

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
     - 29 of 30 passed; ``ring_clk`` latency at slow moved by more than 10 ps at 95 of 330
       common sinks, the most 13.061 ps (``u_ring.u_timing_sync.held_data[94]``)
   * - scan flush, partition / top
     - 9 and 17 passed
     - 9 and 17 passed
   * - four-state reset
     - 67 passed
     - 67 passed
   * - flat timing, four positions, slow and fast, both modes
     - 32 passed
     - 32 passed
   * - budget table
     - 124 of 132 rows within; the four ``scan_en`` rows over by 0.891 to 1.122 ns, the minimum
       rows of ``cpl_credit`` (``u_chan0``), ``rd_credit`` (``u_chan3``), ``wr_data``
       (``u_chan3``) and ``wr_valid`` (``u_chan2``) by 0.063, 0.050, 0.028 and 0.011 ns
     - 124 of 132 within; the same eight rows, the minimum rows over by 0.065, 0.052, 0.030 and
       0.012 ns
   * - IR-drop share
     - passed: 0.112% in all on VDD, 0.086% on VSS
     - passed, the same figures
   * - stricter antenna deck
     - 0 gates at or over 200 at either level
     - 0 gates at or over 200 at either level

The budget table's eight rows stand in the pending list (``budget_table.csv`` holds the bases'
table; its ``run`` column names f4edf90, the checkout's commit when the table was written, before
the round script was committed). The minimum rows of ``cpl_credit`` and ``rd_credit`` are new on
this layout. Flat hold passes in all four positions.

After the build, the header comment of ``flow/scripts/sram_diodes.tcl`` was rewritten to state only
what the runs show (a comment alone; the procedure is unchanged). The stamps of the stages that
read it hash its content, so a later ``make`` in this folder runs the partition from its global
route and the top from its route stage again.
