Runs
====

One row for each run that decided something. Slack is in ns at the slow corner for setup and at the
worst of the three corners for hold; the stage column says whether it is a placement estimate, a
global-route estimate or extracted. Area is cell area without fill, and utilization counts cells and
macros over the core. Each folder holds the run's record, pictures and report excerpts.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area, utilization
   * - (first placement)
     - ``nfc_channel``
     - c22a993
     - detailed placement, ideal clocks
     - +0.788
     - 0
     - -0.205 (not repaired)
     - 
     - 
     - 53.3%
   * - ``nfc_channel-first-route``
     - ``nfc_channel``
     - 7161296 RTL, flow before 4331e55
     - GDS, whole sign-off run, extracted
     - +0.803
     - 0
     - -0.038 (fast)
     - 0
     - 0
     - 463,720 um2, 57%
   * - ``nfc_channel-hold-margin``
     - ``nfc_channel``
     - 4331e55
     - GDS, whole sign-off run, extracted
     - +0.804
     - 0
     - +0.021 (fast)
     - 0
     - 0
     - 471,100 um2, 58%
   * - ``nfc_channel-freeze``
     - ``nfc_channel``
     - be34485
     - GDS, whole sign-off run, extracted
     - +0.570
     - 0
     - +0.097 (fast)
     - 0
     - 0
     - 463,019 um2, 59%
   * - ``nfc_channel-rebudget``
     - ``nfc_channel``
     - c131e2e
     - GDS, whole sign-off run, extracted
     - +0.609
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 468,496 um2, 59%
   * - ``nfc-place``
     - ``nfc``
     - 4331e55
     - detailed placement, partition abstract
     - +0.337
     - 0
     - -0.143 (not repaired)
     - 
     - 
     - 607,864 um2, 82.9%
   * - ``nfc-route-first``
     - ``nfc``
     - 4331e55, with earlier versions of the top's route stages
     - detailed route, extracted
     - -1.009
     - -3.69
     - -0.070 (slow)
     - 0
     - 6 antenna nets
     - 
   * - ``nfc-route-second``
     - ``nfc``
     - be34485
     - GDS, whole sign-off run, extracted
     - -1.577
     - -22.43
     - -0.020 (fast)
     - 0
     - 0 (router and sign-off DRC)
     - 609,243 um2 placed, 82.6%
   * - ``nfc-eco-trial``
     - ``nfc``
     - d33a7e1 stage on the database of ``nfc-route-second``
     - ECO, extracted
     - -0.795
     - -2.77
     - +0.037 (fast)
     - 
     - 0
     - 
   * - ``nfc_channel-diodes``
     - ``nfc_channel``
     - c93c474, ECO at 1f620ae
     - GDS after the ECO stage, whole sign-off run, extracted
     - +0.662
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 468,569 um2, 59.4%
   * - (comparison in ``nfc-strip``)
     - ``nfc``
     - 81604f5, ECO of 1f620ae
     - GDS stage input, ECO, extracted (flow)
     - +0.072
     - 0
     - +0.039 (fast)
     - 0
     - 
     - 
   * - ``nfc-strip``
     - ``nfc``
     - 5472116
     - GDS, ``make signoff``, extracted
     - +0.117
     - 0
     - +0.013 (fast)
     - 0
     - 0
     - 758,940 um2, 84.6%
   * - ``nfc-strip-eco``
     - ``nfc``
     - aee4bbb (tree and ECO stages run directly)
     - GDS, ``signoff run`` without record, extracted (flow)
     - +0.119
     - 0
     - +0.027 (fast)
     - 0
     - 
     - 
   * - ``nfc-strip-banks``
     - ``nfc``
     - 96b6ead (stages run directly)
     - GDS, flat timing and budget table, extracted (flow)
     - +0.093
     - 0
     - +0.065 (fast)
     - 0
     - 
     - 
   * - ``nfc-signoff-buf4``
     - ``nfc``
     - f562c58 (partition current through routing, top from global placement)
     - GDS, ``make signoff`` stopped before the top's DRC, extracted
     - +0.196 (flow)
     - 0
     - +0.033 (fast, flow)
     - 0
     - not run
     - 
   * - (first build from synthesis)
     - ``nfc_channel``, ``nfc``
     - d6d97d2, both levels from an empty build folder
     - GDS, ``make signoff``, top stopped in DRC, extracted
     - +0.662 / +0.176 (flow)
     - 0
     - +0.085 / +0.060 (fast, flow)
     - 0
     - 0 (partition); top not finished
     - 
   * - ``nfc-release``
     - ``nfc_channel``, ``nfc``
     - 762e5c4, top from the tree stage on the build of d6d97d2
     - GDS, ``make signoff``, extracted
     - +0.662 / +0.157
     - 0
     - +0.085 / +0.071 (fast)
     - 0
     - 0 / 0
     - 468,569 um2, 59.4% / 775,415 um2, 84.8%
   * - ``nfc-1.0.1``
     - ``nfc_channel``, ``nfc``
     - 1791042, both levels from an empty build folder
     - GDS, ``make signoff``, ``make handoff``, extracted
     - +0.662 / +0.118
     - 0
     - +0.085 / +0.070 (fast)
     - 0
     - 0 / 0
     - 468,569 um2, 59.4% / 775,436 um2, 84.8%
   * - ``nfc-1.1-dev``
     - ``nfc_channel``, ``nfc``, and revision 02h of both
     - 3c22489 to a1ed6df, rebuilt from global placement in a copy of the ``nfc-1.0.1`` build
     - GDS, sign-off runs of all four configurations, extracted
     - +0.638 / +0.202
     - 0
     - +0.089 / +0.060 (fast)
     - 0
     - 0 / 0
     - 480,339 um2, 60.4% / 788,264 um2, 85.0%
   * - ``nfc-1.1-minimum``
     - ``nfc_channel``, ``nfc``, both revisions 02h
     - fa7c66b to 8af825f, one build folder started empty, continued
     - GDS, sign-off runs of four configurations (the top's without ``drc``), extracted
     - +0.174 / +0.042
     - 0
     - +0.097 / +0.049 (fast)
     - 0
     - 0 / not run
     - 483,973 um2, 60.6% / 800,909 um2, 85.2%
   * - ``nfc-1.1-diodes``
     - ``nfc_channel``, ``nfc``, both revisions 02h
     - f4edf90 to 3ba16f7, one build folder started empty, continued
     - GDS, sign-off runs of four configurations, extracted
     - +0.174 / +0.008
     - 0
     - +0.097 / +0.054 (fast)
     - 0
     - 0 / 0
     - 483,973 um2, 60.6% / 793,003 um2, 85.0%
   * - ``nfc-1.1-turn``
     - ``nfc_channel``, ``nfc``, both revisions 02h
     - b81d9f5 to 3987844, one build folder from a clean clone, continued
     - GDS, sign-off runs of four configurations, extracted
     - +0.238 / +0.042
     - 0
     - +0.069 / +0.056 (fast)
     - 0
     - 0 / 0
     - 481,012 um2, 60.4% / 792,973 um2
   * - ``nfc-1.1-order``
     - ``nfc_channel``, ``nfc``, both revisions 02h
     - 2680160 to 0ee7df3, one build folder from a clean clone, continued
     - GDS, sign-off runs of four configurations, extracted
     - +0.255 / +0.007
     - 0
     - +0.098 / +0.053 (fast)
     - 0
     - 0 / 0
     - 475,843 um2, 60.0% / 792,583 um2
   * - ``nfc-1.1-share``
     - ``nfc``, both revisions 02h (the partition base as in ``nfc-1.1-fixes``)
     - 217c72b and a208061, the folder of ``nfc-1.1-fixes`` continued
     - GDS, sign-off runs of three configurations, extracted
     - +0.029 (top)
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 792,330 um2
   * - ``nfc-1.1-fixes``
     - ``nfc_channel``, ``nfc``, and the partition's revision 02h
     - 9f3af72 to 20a5c20, one build folder from a clean clone, continued
     - GDS, sign-off runs of three configurations, extracted
     - +0.186 / +0.094
     - 0
     - +0.090 / +0.054 (fast)
     - 0
     - 0 / 0
     - 479,502 um2, 60.3% / 792,084 um2
   * - ``nfc-1.1-release-c0645f9``
     - ``nfc_channel``, ``nfc``, and the partition's revision 02h
     - c0645f9, ``make signoff`` from a clean clone into an empty build folder, stopped
     - GDS, sign-off runs of three configurations, extracted
     - +0.337 / +0.069
     - 0
     - +0.093 / +0.052 (fast)
     - 0
     - 0 / 0
     - 479,508 um2, 60.3% / 789,763 um2

``nfc-1.1-minimum`` is the build of both levels with the partitions' port budgets in the top's flow
and the clock keep-out of the partition's revision (record in ``nfc-1.1-minimum``): SIGNOFF PASS for
the partition and its revision 02h; the top and its revision 02h passed every check but ``record``
in sign-off runs without ``drc``, which was not run, so they are not signed off on this layout; the
views check of the partition's revision passes 30 of 30, every minimum row of the budget table is
within its budget, ``make handoff`` passed at both levels, and the stricter antenna deck marks two
gates of the top at 202.32. It is not a release build. ``nfc-1.1-diodes`` is the build of both levels with a diode on every SRAM input pin (record in
``nfc-1.1-diodes``): SIGNOFF PASS for all four configurations, the top's revision 02h with 38
nets rerouted against its goal of 43; the stricter antenna deck marks no gate at either level, and
the budget table has eight rows over; ``make handoff`` was not run on it. It is not a release build. ``nfc-1.1-turn`` is the build of both levels with the completion turns and the ``scan_en`` chains
(record in ``nfc-1.1-turn``): SIGNOFF PASS for both bases and the partition's revision 02h, the
top's revision 02h failed ``goals`` alone (46 nets rerouted, goal 43), ``make handoff`` passed at both
levels, and the budget table has six rows over. It is not a release build. ``nfc-1.1-order`` is the build of both levels with the completion order fix (record in
``nfc-1.1-order``): SIGNOFF PASS for both bases and both revisions 02h, ``make handoff`` passed at both levels, and the budget table has four rows over in the bases and five in revision 02h. It is not a
release build. ``nfc-1.1-share`` continues the ``nfc-1.1-fixes`` build folder with the reset share bound in the top's constraints
and the new routing of the metal-only stage (record in ``nfc-1.1-share``): SIGNOFF PASS for the top
and for both revisions 02h, ``make handoff`` passed at both levels, and the budget table has eight
rows over. It is not a release build. ``nfc-1.1-fixes`` is the build of the AXI4 attribute, reset share and scan enable fixes (record in
``nfc-1.1-fixes``): SIGNOFF PASS for both bases and the partition's revision 02h, the top's revision
02h stopped in its routing stage, and the budget table has eight rows over. It is not a release
build. ``nfc-1.1-release-c0645f9`` is the first release build of 1.1 (record in ``nfc-1.1-release``): the
partition and its revision 02h gave SIGNOFF PASS, the top failed ``macros`` alone, and the top's
revision 02h stopped in its routing stage; the faults are fixed after it. ``nfc-1.1-dev`` is the development build of the spare cells and revision 02h (record in
``nfc-1.1``); it is not a release build, and it found two faults of the bases with spares that the
tree fixes after it. ``nfc-1.1-budget``, a copy rebuilt with both fixes at 0b77b4c, ran only the
checks that the faults touched, and passed them (same record). ``nfc-1.0.1`` is the ``make signoff`` run of commit 1791042 from a clean clone into an empty build
folder, the build of release 1.0.1: SIGNOFF PASS at both levels (29 and 30 checks), every own check
passed, the hand-off passed its checks at both levels, and its figures are in ``signoff.csv``. Its
record also covers the probes on a copy of the ``nfc-release`` build that came before it.
``nfc-release`` is the ``make signoff`` run of commit 762e5c4 from a clean clone: both levels
passed their sign-off runs and every own check (SIGNOFF PASS for ``nfc_channel``, 29 checks, and ``nfc``, 30 checks), and its figures are in
``signoff.csv``; its record also covers ``nfc-signoff-buf4`` and the first build from synthesis.
Earlier, the ``make signoff`` run of commit 5472116 (``nfc-strip``) gave SIGNOFF PASS for the
partition and SIGNOFF FAIL for the top, whose only open classes were clock slew and electrical, and
the database of ``nfc_channel-rebudget`` gave SIGNOFF PASS in a whole ``signoff run --record`` from
a clean checkout of commit c131e2e. The earlier passes of ``nfc_channel-freeze`` (be34485, before
the rebudget) and ``nfc_channel-hold-margin`` (05efa48, die-queue depth 4) are superseded. The top
of ``nfc-route-second`` was built on the partition of ``nfc_channel-freeze``; its DRC found no
marker in 95 minutes.

Records without a row in the table: ``nfc_channel-frontend-read`` (a simulation and synthesis mismatch
in the key-equation solver, found by the mutant check) and ``nfc_channel-grid-metal5`` (Metal5 straps
across the partition).
