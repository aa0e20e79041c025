Spare cells and revision 02h
============================

Both levels now hold spare clusters, and revision 02h (``PACE`` clamped at 851, ``ID`` revision
02h) is made on them in metal only. The figures below come from the development build
``nfc-1.1-dev``: a copy of the ``nfc-1.0.1`` build folder into which the changed stages were rebuilt
from global placement on, at commit 3c22489 and the fixes that followed it in this session. It is
not the release build. The release build of 1.1, one ``make signoff`` from a clean checkout into an
empty folder, has not been run.

Spare clusters
--------------

``flow/scripts/spares.tcl`` adds 48 clusters of 19 cells at each level after global placement.
Figures from ``runs/nfc-1.1/spares.tcl`` on the placed databases of ``nfc-1.0.1`` (before) and
``nfc-1.1-dev`` (after):

.. list-table::
   :header-rows: 1

   * - figure
     - ``nfc-1.0.1``
     - ``nfc-1.1-dev``
   * - partition spare cells, area
     - 0
     - 912 cells, 10,625.1 um2
   * - partition utilization, floorplan check (limit 53.0%)
     - 52.0%
     - 52.9%
   * - partition standard cells over the core outside the page buffers
     - 39.85%
     - 40.94%
   * - partition farthest register from a cluster's centre
     - 
     - 139.8 um
   * - top spare cells, area
     - 0
     - 912 cells, 10,625.1 um2
   * - strip's standard cells over the core outside macros
     - 29.51%
     - 30.03%
   * - top utilization with the partitions as macros
     - 81.7%
     - 81.8%
   * - top farthest register from a cluster's centre
     - 
     - 203.6 um
   * - top region density, ``u_slice0`` to ``u_slice3``
     - 46.22, 47.75, 47.97, 46.78%
     - 46.95, 48.56, 48.07, 47.21%
   * - top region density, ``u_axi_wr``, ``u_axi_rd``, ``u_cpl_q``, ``u_desc_q``, ``u_dispatch``
     - 47.80, 47.95, 47.40, 48.04, 46.67%
     - 48.52, 48.64, 49.62, 49.16, 47.59%

Scan chains, flops each (the top counts each partition chain as 1,340):

.. list-table::
   :header-rows: 1

   * - level
     - ``nfc-1.0.1``
     - ``nfc-1.1-dev``
   * - ``nfc_channel``
     - 1069, 1069, 1070, 330
     - 1085, 1085, 1086, 330
   * - ``nfc``
     - 4330, 4553, 2515, 4169, 3842, 3388, 2803, 2680
     - 4334, 4567, 2521, 4175, 3854, 3394, 2803, 2680

The pictures ``spares_nfc_channel.png``, ``spares_nfc_west.png`` and ``spares_nfc_east.png`` show the
clusters with every other cell left out (``runs/nfc-1.1/picture.tcl``).

Three faults were found on the way and fixed before the figures above:

* A spare flop took the net at most ``clk`` registers' reset pins, which was the tie-high of the
  registers without a reset. It now takes the most common reset that no tie drives
  (``core_rst_n`` in the partition, ``rst_n_sync`` at the top).
* The gates were marked ``dont_touch`` before ``global_connect``, which odb then refused, so their
  supply pins stayed on no net. Sign-off's grid check failed with 1,728 such pins. The supplies are
  now connected first.
* A cluster that straddled a placement region's edge failed the top's detailed placement check
  (DPL-0008, ``spare_38``). A footprint now lies wholly inside one region or outside all of them.

Base sign-off
-------------

Partition, ``signoff run signoff/nfc_channel.toml`` on ``nfc-1.1-dev``: every check passed but
``record`` (29 passed), which compares with the figures that ``nfc-1.0.1`` recorded and fails on
the spares' area (480,339 against 468,570 um2), wire length (1,352,631 against 1,318,100 um) and
excepted endpoints (3,734 against 3,628, the spare flops' scan paths). The release run records the
new figures with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nfc-1.0.1``
     - ``nfc-1.1-dev``
   * - partition setup at slow
     - +0.662 ns
     - +0.638 ns
   * - partition hold, slow / typ / fast
     - +0.360 / +0.181 / +0.085 ns
     - +0.344 / +0.190 / +0.089 ns
   * - partition power
     - 26.65 mW
     - 26.91 mW

Top, ``signoff run signoff/nfc.toml`` on ``nfc-1.1-dev``: 28 checks passed, DRC (0 markers in 79
minutes) and LVS among them; three failed:

* ``electrical``: the slew at ``partition_diode_226/A`` on ``scan_mode`` was 2.549 ns at slow
  against 2.507 ns, in both modes. ``scan_mode`` is held by case analysis, so ``buffer_ports``
  leaves its port unbuffered, and its bare wire runs to the four partitions and their diodes. In
  ``nfc-1.0.1`` it passed; the spares moved the wire. ``flow/nfc/ports.tcl`` now puts an
  ``sg13g2_buf_8`` at the pin.
* ``levels``: the partition's run said FAIL, for its ``record`` alone.
* ``record``: excepted endpoints 2,576 against 2,484 recorded, the spare flops' scan paths.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nfc-1.0.1``
     - ``nfc-1.1-dev``
   * - top setup at slow
     - +0.118 ns
     - +0.202 ns
   * - top hold, slow / typ / fast
     - +0.252 / +0.133 / +0.070 ns
     - +0.226 / +0.117 / +0.060 ns
   * - clock slew, port skew
     - 105.4 ps, 0.408 ns
     - 113.8 ps, 0.383 ns
   * - placed cells, cell area, utilization
     - 29,055, 775,436 um2, 84.8%
     - 30,066, 788,264 um2, 85.0%
   * - power, IR drop
     - 129.3 mW, 0.054%
     - 131.6 mW, 0.069%
   * - mutants, all / control
     - 28 / 20 of 30 / 20
     - 28 / 20 of 30 / 20

Own checks on the bases of ``nfc-1.1-dev``: floorplan of both levels, scan flush 9 and 17,
four-state reset 67 and the budget table (128 of 128 timed rows) passed. Flat timing failed 2 of
34: in shift mode at slow, the setup of ``u_chan3`` read -0.093 ns and of ``u_chan0`` -0.014 ns.
The paths run from the top's ``rst_n`` through the scan-mode reset bypass to the reset pins of the
spare flops (``u_chan3/spare_08_flop``: 1.42 ns in the top, then a chain of ``sg13g2_buf_1`` repair
buffers, 7.90 ns in all against 8.51 ns less 0.71 ns of recovery). Each level bounded its own part
of the path to 8.51 ns, and neither saw the sum. The period is now split, 2.0 ns from the top's
port to the partition's pin and 6.51 ns inside the partition (``constraints/*/crossings.sdc``,
port budgets document). A rebuild of the partition with the split budget (``nfc-1.1-dev`` copy,
``nfc-1.1-budget``) closed at +0.570 ns of setup at slow and +0.096 ns of hold at fast.

Probe
-----

On a copy of the routed partition, ``runs/nfc-1.1/probe_edits.tcl`` put two gates of the nearest
cluster into the D input of the ``clk`` register nearest the centre of the densest 140 um bin
(420 to 560 um, 560 to 700 um): ``die[2].u_queue.slot[1].data[44]``, 62 um from ``spare_27``. The
and2 takes the old net on both inputs and the or2 keeps its other input on the tie, so the function
is kept. After the metal-only routing (0 violations, 0 antenna nets, 0 untouched nets changed) and
extraction, ``runs/nfc-1.1/probe_slack.tcl``:

.. list-table::
   :header-rows: 1

   * - at the register's D
     - base
     - probe
     - change
   * - setup at slow
     - 6.898 ns
     - 6.545 ns
     - -0.352 ns
   * - hold at fast
     - 0.256 ns
     - 0.396 ns
     - +0.140 ns

The two gates took 0.270 and 0.227 ns at slow. The plan's estimate is about 0.75 ns at the bound of
140 um and about 0.5 ns at 62 um, so the probe came in under it. The probe is not released.

Metal-only routing
------------------

The first routing of the partition's change, with every untouched net held as special wiring, kept
31 to 36 violations after 20 passes. The router's report put most of them at spare outputs: a
spare's output is open in the base, so signal nets and one clock leaf (``clknet_leaf_368_clk_regs``
over ``spare_03_or2_1``) ran Metal2 across it. A Metal2 obstruction over every spare output in the
base was tried and dropped: the base's own detailed routing still had 1,934 violations after its
fourth pass (28 in ``nfc-1.0.1``), since the obstructions crowded the spares' inputs.

The stage now runs routing sessions from the base's DEF until one routes clean: a short session
finds the held signal nets that the router reports against a changed net, and the next routes them
too. A held clock net there stops the stage; the channel's edit file avoids ``spare_03_or2_1``. A
net that breaks an antenna rule takes the nearest free spare diode in the next session. Releasing
nets or connecting a diode inside one session stopped the router (DRT-0218, DRT-0053), so each
session starts from the DEF.

.. list-table::
   :header-rows: 1

   * - level
     - nets whose pins change
     - held nets routed with them
     - spare diodes
     - sessions
     - untouched nets changed
   * - ``nfc_channel``
     - 75
     - 23
     - 2 (``u_ring.address[5]``)
     - 5, 9.9 min
     - 0 of 27,253 (0 of 709 clock nets)
   * - ``nfc``
     - 38
     - 5
     - 4 (``u_ring.address[0]``, ``[1]`` twice, ``[3]``)
     - 7, 10.7 min
     - 0 of 28,738 (0 of 3,654 clock nets)

Revision 02h sign-off
---------------------

Partition, ``signoff run signoff/nfc_channel_eco.toml`` on ``nfc-1.1-dev``: 31 checks passed,
``record`` failed for want of a recorded row. Top, ``signoff run signoff/nfc_eco.toml``: 29 checks
passed; ``electrical`` failed as in the base (the same ``scan_mode`` slew), ``levels`` because the
partition's revision 02h run said FAIL for its ``record``, ``record`` for want of a row, and
``faults`` because the ``base_partition`` fault plants the base views into a copy whose
``levels`` failed already, so no item went from pass to fail. The ``base_rtl`` fault (the patched
bench on the base RTL) failed ``bench`` at both levels, as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - partition base
     - partition 02h
     - top base
     - top 02h
   * - ``frozen``: cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
   * - ``frozen``: nets rerouted (goal)
     - 
     - 96 (at most 98)
     - 
     - 43 (at most 43)
   * - setup at slow
     - +0.638 ns
     - +0.638 ns
     - +0.202 ns
     - +0.202 ns
   * - hold, slow / typ / fast
     - +0.344 / +0.190 / +0.089 ns
     - +0.344 / +0.190 / +0.089 ns
     - +0.226 / +0.117 / +0.060 ns
     - +0.226 / +0.117 / +0.060 ns
   * - clock latency at slow (``clk``)
     - 1.623 ns
     - 1.624 ns
     - 
     - 
   * - power
     - 26.91 mW
     - 26.92 mW
     - 131.60 mW
     - 131.63 mW
   * - mutants, all / control
     - 27 / 19
     - 27 / 19
     - 28 / 20
     - 28 / 20
   * - equiv, rtl, DRC, LVS
     - pass
     - pass
     - pass
     - pass

The mutant runs on the patched RTL left the survivors of the base, channel 0, 15, 17 and 110 and
top 19 and 24, and no new one.

``tests/eco_views/run.sh`` on the partition's base and revision 02h views: 30 of 30 items passed
with the limits that ``make signoff`` gives it (10 ps on clock latency and the clock insertion
arcs, 5 fF on pin capacitance). The clock latency of the registers moved by at most 2.7 ps
(``ring_clk``, slow) and 2.4 ps (``clk`` at ``u_page1``), a single sink by at most 5.2 ps
(``u_page_buf.failed[2]``, slow). No clock net was rerouted; the rerouted nets change the clock
nets' coupling. Other arcs: the ring input setup arcs grew by up to 0.666 ns at slow, since the
``ID`` change puts two gates on the ring output's path, and ``cpl_data[18]``'s clock-to-output
grew by 21 ps at slow; both are left to the top's checks. With the default limit of 1 ps the same
run failed 16 items, which is how the limits were read off.

Own checks on the revision 02h views: scan flush 9 and 17, four-state reset of the patched RTL 67,
budget table 128 of 128 timed rows (closest +0.011 ns at ``cpl_credit`` hold, the same as the
base's), IR-drop share 0.100% on VSS and 0.086% on VDD (the same as the base's), views 30 of 30;
flat timing failed the same 2 of 34 items as the base (shift setup -0.096 ns in ``u_chan3``,
-0.017 ns in ``u_chan0``).

Not run
-------

The release build of 1.1, ``make handoff`` on revision 02h and ``signoff run --release``.

The two fixes
-------------

``nfc-1.1-budget`` is a copy of ``nfc-1.1-dev`` at commit 0b77b4c, rebuilt from synthesis in the
partition (its constraints changed) and from synthesis in the top, through the final database.
Only the checks that the faults touched were run, not whole sign-off runs and not revision 02h:

.. list-table::
   :header-rows: 1

   * - check
     - ``nfc-1.1-dev``
     - ``nfc-1.1-budget``
   * - partition ``slack``, ``electrical``, ``constrained``
     - pass, setup +0.638 ns, hold +0.089 ns
     - pass, setup +0.337 ns (the reset paths against 6.51 ns), hold +0.093 ns
   * - top ``electrical``
     - fail, 2.549 ns of slew at ``partition_diode_226/A``
     - pass, 19 of 19
   * - top ``slack``
     - pass, setup +0.202 ns, hold +0.060 ns
     - pass, setup +0.168 ns, hold +0.056 ns
   * - flat timing
     - 2 of 34 failed, shift setup -0.093 ns in ``u_chan3``
     - 32 of 32 passed; shift setup +1.068 ns at worst in the partitions, func setup +0.576 ns
       in the partitions and +0.168 ns in the top, hold +0.057 ns at fast
