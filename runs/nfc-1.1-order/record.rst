Build of the completion order fix
=================================

A new build folder, started empty from a clean clone of 2680160, which holds the RTL fix below.
While the partition was routed, the clone was moved to 39ebddf, which adds the bench run and changes
no input of a layout stage. Commands, in the clone: ``make -j2 THREADS=8 nfc-eco-final
nfc_channel-eco-views`` (both levels to GDS, both revisions 02h to their final databases), then
beside it ``make signoff-nfc_channel THREADS=4`` and ``make -o nfc_channel-eco-views
signoff-nfc_channel_eco THREADS=4`` once the partition's views were written, and then ``make -o
signoff-nfc_channel owncheck THREADS=7`` and the same for ``owncheck-eco`` side by side. The top's
revision 02h missed setup by 0.7 ps (below). The clone was moved to 0ee7df3, which changes only the
top's revision 02h edit file, and ``make -o signoff-nfc_channel_eco -o signoff-nfc_channel -o
signoff-nfc -o nfc-final -o nfc_channel-eco-views owncheck-eco THREADS=7`` routed that revision
again and signed it off, and ``make handoff THREADS=7`` (with the same ``-o`` options) ran after
the revision's final stage. The own checks of the bases ran at 0ee7df3 on the same databases. The
build name is ``nfc-1.1-order``, and its figures belong to commit 0ee7df3, whose layout inputs
equal those of 39ebddf except the top's revision 02h edit file. It is not the release build of 1.1,
which needs one ``make signoff`` of one commit into an empty folder.

The fault
---------

With the completion credits used up, a read's completion could leave ahead of the completion of an
erase or a program taken before it on the same die. ``chan_sched`` moves a die's control-side
completion into its one-entry register once every read of that die has left, and clears the die's
pending flag in the same cycle, so the die may start its next read while the completion still
waits for a credit. ``chan_cpl`` gave the page buffers' completion priority over the register's, so
that read's completion went first once a credit came back.

The completion in the scheduler's register is always the older of its die: it is moved there only
when the die has no read in the page buffers. ``chan_cpl`` now sends it ahead of a read completion
(2680160). At the top, ``nfc_cpl_q`` merges completions of different channels only, and each
slice keeps its channel's completions in one FIFO, so no second merge of one die's completions
exists there. The interface specification now says what a channel does while it cannot post a
completion: a die whose operation has ended starts nothing new until its completion is in the
scheduler's register, and once both page buffers hold ended reads no data-out and no program
starts.

The channel bench's new run ``cpl_order`` spends and holds the completion credits, then runs an
erase and a read on die 0, and a program and a read on die 1, each read sending its whole page
before the credits come back. On the RTL before the fix it fails at the first reordered completion:

::

   cpl_order: read of die 0 sent its page at cycle 13412, the erase completion still held
   ERROR cycle 13617: completion 05800000: tag 05, expected 04 (die 0 order)
   BENCH FAIL

With the fix it passes, in 30,677 cycles. The channel bench now holds 12 runs, the most that
sign-off allows, so the revision 02h bench, which holds 12 already, does not take it; revision 02h
keeps the fixed ``chan_cpl``.

The new layouts
---------------

The partition ran from synthesis, since ``chan_cpl`` changed, and the top from synthesis, since it
reads the partition's abstract. The partition's final stage read +0.458 ns of setup at slow and
+0.097 ns of hold at fast (``nfc-1.1-fixes``: +0.571 and +0.090 ns at sign-off). The top, routed
and extracted, read -0.414 ns at slow and -0.013 ns of hold at fast; its first ECO round reached
-0.173 ns once routed, and the second +0.007 ns (9 registers moved to their SRAM pins, 4 cells
resized, 12 pin swaps, 35 nets changed). The worst path is ``u_dispatch.pop_request`` to
``u_dispatch.credit[35]``, as in the builds before, about 30 cells of the dispatcher's credit
logic.

A third ECO round on the second round's database (43b352f, in a copy of this folder) repaired it to
an estimated +0.249 ns (1 cell resized, 7 pin swaps, 15 nets changed) and came out at -0.037 ns
once routed. da1b5d4 takes that round out again, and this build has two rounds.

The top's revision 02h
----------------------

On the new top base, revision 02h routed in two sessions with 39 nets touched, 0 routing and 0
antenna violations, and none of the 28,994 held nets changed. Its sign-off failed ``slack`` alone:
setup at slow in func was -0.000658 ns at ``u_dispatch.credit[35]``, one endpoint of 14,608,
against +0.007 ns in the base. The signed-off parasitics of the two runs differ on that path at one
net. ``_03266_``, driven by ``_15476_`` and loading ``_15481_``, gained 1.3 fF of coupling to
``u_ring.address[5]``, which the revision reroutes to ``spare_29_or2_1`` at (791, 525) um, beside
``_15481_``. The path lost 7.5 ps.

Cluster 29 lies among the dispatcher's credit logic. 0ee7df3 keeps its gates out of the revision
(``flow/nfc/eco_edits.tcl``), and the ring's OR terms went to cluster 4. The revision then routed
in two sessions with 39 nets touched, 0 violations and none of the 28,994 held nets changed, and
its final stage read +0.006 ns at slow.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``nfc_channel``
     - SIGNOFF PASS, 29 checks
     - setup +0.458 ns at slow in func, +0.255 ns in shift; hold +0.400 / +0.202 / +0.098 ns at
       slow / typ / fast; 27,552 placed cells, 475,843 um2, 19,505 logic cells, 60.0%; 27.11 mW;
       IR drop 0.035%; DRC 0; LVS match; mutants 27 of 30, control 20 of 20; coverage 99.2% of lines,
       98.9% of branches
   * - ``nfc_channel`` revision 02h
     - SIGNOFF PASS, 31 checks
     - ``frozen``: 0 cells added, removed, resized or moved, 83 nets rerouted; setup +0.459 ns at
       slow in func, +0.235 ns in shift; hold +0.098 ns at fast
   * - ``nfc``
     - SIGNOFF PASS, 30 checks
     - setup +0.007 ns at slow in func, +0.606 ns in shift; hold +0.234 / +0.130 / +0.053 ns at
       slow / typ / fast; 30,339 placed cells, 792,583 um2, 15,638 logic cells; 132.96 mW; IR drop
       0.059%; clock slew 131.7 ps at typical; port skew of ``clk`` at slow 0.332 ns; DRC 0
       (3,825 s); LVS match; mutants 28 of 30, control 20 of 20; coverage 99.9% of lines and
       branches; 11 exceptions
   * - ``nfc`` revision 02h, cluster 29 taken (39ebddf)
     - SIGNOFF FAIL, ``slack`` alone (38 of 39)
     - setup -0.000658 ns at slow in func, one endpoint; stopped in ``drc``
   * - ``nfc`` revision 02h (0ee7df3)
     - SIGNOFF PASS, 32 checks
     - ``frozen``: 0 cells added, removed, resized or moved, 37 nets rerouted (goal at most 43);
       setup +0.006 ns at slow in func, +0.606 ns in shift; hold +0.053 ns at fast; DRC 0
       (3,803 s); ``levels`` passed on the partition's revision 02h; faults ``base_partition``
       (caught by ``levels``) and ``base_rtl`` (caught by the bench: ``ID`` read 4E43_0001h)

The figures written by ``--record`` are in ``runs/signoff.csv``.

Own checks
----------

``make owncheck`` (bases) and ``make owncheck-eco`` (revision 02h), as listed in the Makefile.

.. list-table::
   :header-rows: 1

   * - check
     - bases
     - revision 02h
   * - floorplan, partition and top
     - passed; the partition's utilization 52.7%, channels of 20.0 um
     - (the bases' placement, held by ``frozen``)
   * - views of revision 02h against the base
     - 
     - 30 passed
   * - scan flush, partition / top
     - 9 and 17 passed
     - 9 and 17 passed
   * - four-state reset
     - 67 passed
     - 67 passed
   * - flat timing, four positions, slow and fast, both modes
     - 32 passed; setup +0.290 ns in the partitions and +0.011 ns in the top, hold +0.130 and
       +0.054 ns at fast
     - 32 passed; setup +0.290 and +0.011 ns, hold +0.131 and +0.054 ns
   * - budget table
     - 128 of 132 rows within; the four ``scan_en`` rows over by 1.926 to 2.347 ns
     - 127 of 132 within; the same four ``scan_en`` rows, and the minimum row of ``wr_valid`` (``u_chan2``) by 0.001 ns
   * - IR-drop share
     - passed: 0.091% in all on VDD, 0.085% on VSS
     - passed, the same figures

Every minimum row of the bases' budget table is within its budget (``wr_valid`` at ``u_chan2`` by
0.000 ns); in revision 02h that row reads -0.001 ns, while flat hold passes at every position. The
``scan_en`` rows and that row stand in the pending list (``budget_table.csv`` holds the bases'
table). ``make owncheck`` and ``make owncheck-eco`` exited 2 for the budget table alone.

Stricter antenna deck
---------------------

The copy of the kit's antenna deck made stricter as ``signoff help closing`` gives it, on the GDS of
all four configurations (``antenna_strict.txt``, written by ``antenna_strict.py`` from the deck's
reports), marks no gate. The same deck file marked 32 markers on 8 gates of the partition of
``nfc-1.1-share`` on the same machine. The gates over 220 there were page-buffer gates of the
earlier layout; this layout comes from a new synthesis and placement, with the same flow.

Hand-off
--------

``make handoff`` of revision 02h at both levels (0ee7df3, after the top's revision was routed
again): HANDOFF CHECK PASSED for each, and the delivered constraint files timed within 0.1 ps of
the project's set at every endpoint in all six mode and corner pairs of each level (the top: 33,249
endpoints in func, 61,081 in shift; worst setup at slow +0.006 ns in func, +0.606 ns in shift, hold
at fast +0.053 ns).

Not run on this build: ``signoff run --release``.
