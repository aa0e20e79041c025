Build of the completion turns and the scan_en chains
====================================================

A new build folder, started empty from a clean clone of b81d9f5, which holds the two RTL fixes and
the top's ``scan_en`` chains below. While the partition was routed, the clone moved to e0942f7,
which adds the bench checks and changes no input of a layout stage. The partition's first sign-off
failed (below), and the clone moved to f5ac4aa, which reran the partition from its ECO stage and
the top from its tree stage, and then to 3987844, which adds the top's third ECO round. That round
ran first in a copy of the folder, with ``THREADS=4``, and its database was taken over unchanged
(the same inputs, so the stage's stamp was current). Commands, in the clone: ``make -j2 THREADS=7 nfc-final``, beside
it ``make signoff-nfc_channel THREADS=4`` and ``make signoff-nfc_channel_eco THREADS=4`` once the
partition's views were written, then ``make signoff-nfc THREADS=7`` and ``make signoff-nfc_eco
THREADS=7`` side by side (each with ``-o`` for the stages already built), then ``make handoff``,
``make owncheck`` and ``make owncheck-eco``. The build name is ``nfc-1.1-turn``, and its figures belong to commit
3987844. It is not the release build of 1.1, which needs one ``make signoff`` of one commit into
an empty folder.

A read's completion behind other dies' completions
--------------------------------------------------

``chan_cpl`` sent the completion in the scheduler's register ahead of every read completion, and
``chan_sched`` refills that register in the cycle in which it is taken. While other dies of the
channel kept completing opcode-3 descriptors, the register was full whenever a credit came, and a
read's completion waited for as long as they came. ``chan_sched`` also took the dies' control-side
completions by fixed priority (lowest die first), so a stream on die 1 held die 3's completion in
the same way. The top merges completions of different channels round-robin (``nfc_cpl_q``), and
each slice keeps its channel's completions in one FIFO, so the top has no such merge.

b81d9f5 lets the register's completion go first only over a read completion of its own die, which
it always precedes, and makes completions of different dies take turns at ``chan_cpl``.
``chan_sched`` now takes the dies' control-side completions in turn, from the die after the last
one taken.

The channel bench's ``cpl_order`` run (e0942f7) has two more phases. A read of die 0 must complete
within 100 cycles of its last ``rd_*`` beat while opcode-3 descriptors of dies 1 to 3 keep coming;
and with credits paced at one every 8 cycles and dies 1 and 2 always queued, an opcode-3
descriptor of die 3 must complete within 64 cycles. On the RTL of 6c64c6d both fail:

::

   ERROR cycle 39367: read of die 0: no completion at cycle 39367, 101 cycles after its last rd_* beat at cycle 39266, while 71 completions of dies 1 to 3 went out
   ERROR cycle 39625: opcode-3 descriptor of die 3 sent at cycle 39560: no completion at cycle 39625, while 8 completions of dies 1 and 2 went out

With the ``chan_cpl`` fix alone the second still fails, and with the ``chan_sched`` fix alone the
first. On b81d9f5 both pass, over eight seeds and at die-queue depths 2, 4 and 8; the read
completes 3 to 5 cycles after its last beat, among about 6,050 opcode-3 completions. The run takes
39,567 cycles. The revision 02h bench holds 12 runs and takes ``cpl_order`` only through the base
bench, whose RTL revision 02h keeps.

scan_en to the partitions
-------------------------

Each partition's ``scan_en`` pin was a leaf of the tree that ``repair_design`` builds for the
strip's scan flops, 1.9 to 2.3 ns behind the port at slow in ``nfc-1.1-order``. ``flow/nfc/ports.tcl``
now gives each partition a chain of its own from an ``sg13g2_buf_16`` at the port, one
``sg13g2_buf_8`` every 800 um. At placement the pins read 5.031 to 5.399 ns after the mean ``clk``
arrival (placement estimate, ideal clocks), and in the flat run of the routed build:

.. list-table::
   :header-rows: 1

   * - instance
     - budget
     - ``nfc-1.1-order``
     - ``nfc-1.1-turn``
   * - ``u_chan0``
     - 4.25 ns
     - 6.176 ns, over by 1.926
     - 5.308 ns, over by 1.058
   * - ``u_chan1``
     - 4.25 ns
     - 6.362 ns, over by 2.112
     - 5.148 ns, over by 0.898
   * - ``u_chan2``
     - 4.25 ns
     - 6.597 ns, over by 2.347
     - 5.127 ns, over by 0.877
   * - ``u_chan3``
     - 4.25 ns
     - 6.367 ns, over by 2.117
     - 5.373 ns, over by 1.123

Every row is within the figure listed before (over by at most 1.787 ns), so one attempt served. None is within its budget,
since the top's own port budget for ``scan_en`` is also 4.25 ns after its mean ``clk`` arrival.

The partition's first layout
----------------------------

The partition's first sign-off on b81d9f5 failed ``slack`` alone: hold in shift mode at seven spare
flops, by up to 0.227 ns at fast (``scan_en`` to ``spare_16_flop/SCE``, at its minimum input delay
of -0.4 ns). The flow's hold repair at global route left the same endpoint at -0.222 ns (RSZ-0064,
no buffer inserted), and the ECO stage reads the functional constraints, which hold ``scan_en`` by
case analysis. With f5ac4aa the partition's ECO stage puts an ``sg13g2_dlygate4sd3_1`` and an
``sg13g2_dlygate4sd1_1`` in front of each of the 48 spare flops' SCE pins (96 cells, 129 nets
changed, 0 routing and antenna violations); shift hold at fast is then +0.069 ns.

Its revision 02h failed ``electrical`` too: the edit gave ``u_ring.position[2]``, which has 8 loads
in this synthesis, a ninth, over the fanout limit of 8. The edit now takes a spare inverter behind
the inverter on that net (``eco_copy_1``), and the revision routed with 82 nets touched.

The top's ECO rounds
--------------------

Routed on the partition's final views, the top read -0.686 ns at slow. Each ECO round repairs on
extracted wires but times the nets that it changes without wires (EST-0027), so its estimate is
better than its routed result:

.. list-table::
   :header-rows: 1

   * - round
     - estimate after repair
     - routed and extracted
   * - first, margin 0.1 ns
     - +0.132 ns
     - -0.158 ns
   * - second, margin 0.2 ns
     - +0.212 ns
     - -0.060 ns (``u_dispatch.last_grant[3]`` to ``u_dispatch.credit[19]``)
   * - third, margin 0.2 ns
     - +0.208 ns
     - +0.042 ns

A round that estimated the changed nets from placement, with the extracted parasitics of the
others, stopped at once: OpenROAD refuses the mix (EST-0104, inconsistent parasitics state). The
third round, as in 43b352f, went into the flow (3987844). The worst path is still the dispatcher's
credit logic.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``nfc_channel`` (b81d9f5, first layout)
     - SIGNOFF FAIL, ``slack`` alone (28 of 29)
     - hold in shift at fast -0.227 ns, 7 of 10,552 endpoints, all spare flops' SCE pins
   * - ``nfc_channel`` revision 02h (b81d9f5)
     - SIGNOFF FAIL, ``slack`` and ``electrical`` (29 of 31)
     - the same hold misses; ``u_ring.position[2]`` with a fanout of 9
   * - ``nfc_channel``
     - SIGNOFF PASS, 29 checks
     - setup +0.933 ns at slow in func, +0.238 ns in shift; hold +0.163 / +0.113 / +0.069 ns at
       slow / typ / fast; 27,902 placed cells, 481,012 um2, 19,519 logic cells, 60.4%; 27.09 mW;
       IR drop 0.040%; DRC 0; LVS match; mutants 27 of 30, control 20 of 20; coverage 99.2% of lines,
       98.9% of branches
   * - ``nfc_channel`` revision 02h
     - SIGNOFF PASS, 31 checks
     - ``frozen``: 0 cells added, removed, resized or moved, 82 nets rerouted; setup +0.940 ns at
       slow in func, +0.236 ns in shift; hold +0.069 ns at fast
   * - ``nfc``
     - SIGNOFF PASS, 30 checks
     - setup +0.042 ns at slow in func, +0.567 ns in shift; hold +0.228 / +0.117 / +0.056 ns at
       slow / typ / fast; 30,364 placed cells, 792,973 um2, 15,638 logic cells; 132.77 mW; IR drop
       0.052%; clock slew 111.9 ps at typical; port skew of ``clk`` at slow 0.346 ns; DRC 0
       (4,165 s); LVS match; mutants 27 of 30, control 20 of 20; coverage 99.9% of lines and
       branches; 11 exceptions
   * - ``nfc`` revision 02h
     - SIGNOFF FAIL, ``goals`` alone (31 of 32)
     - ``nets_rerouted`` 46, against the goal of at most 43; ``frozen``: 0 cells added, removed,
       resized or moved; setup +0.040 ns at slow in func, +0.567 ns in shift; hold +0.056 ns at
       fast; DRC 0 (4,085 s); ``levels`` passed on the partition's revision 02h; faults
       ``base_partition`` (caught by ``levels``) and ``base_rtl`` (caught by the bench: ``ID`` read
       4E43_0001h)

The top's revision 02h routed in five sessions: 38 nets whose pins change, among them the tie nets
of five spare diodes that its antenna repair took (three of them 100 to 145 um from the pin), and
8 held nets in the new wires' way, with 0 routing and antenna violations and none of the 29,004
held nets changed. The goal of 43 is kept, and the revision stays open.

The top's first sign-off runs, of the base and revision 02h on the database of the second ECO round
(-0.060 ns), were stopped before they ended when the third round came out positive; their results
were not kept.

The top's mutant check has a new survivor, 25, which inverts ``same_die`` in ``u_chan1.u_cpl``.
The top bench has no test that holds the completion credits back while a read and a control-side
completion of one die both wait, so no run sees it. The channel's mutant list does not draw it; made
by hand in a copy of the tree, the channel bench's ``cpl_order`` fails on it at cycle 13,617 (die 0
order). It is listed as a surviving mutant.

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
     - passed; the partition's utilization 52.8%, channels of 20.0 um
     - (the bases' placement, held by ``frozen``)
   * - views of revision 02h against the base
     - 
     - 29 of 30 passed; ``ring_clk`` latency at slow moved by more than 10 ps at 13 of 330
       common sinks, the most 10.778 ps (``u_ring.u_timing_sync.held_data[98]``)
   * - scan flush, partition / top
     - 9 and 17 passed
     - 9 and 17 passed
   * - four-state reset
     - 67 passed
     - 67 passed
   * - flat timing, four positions, slow and fast, both modes
     - 32 passed; setup +0.239 ns in the partitions and +0.042 ns in the top, hold +0.060 and
       +0.056 ns at fast
     - 32 passed; setup +0.238 and +0.040 ns, hold +0.060 and +0.056 ns
   * - budget table
     - 126 of 132 rows within; the four ``scan_en`` rows over by 0.877 to 1.123 ns, the minimum
       rows of ``wr_data`` (``u_chan3``) and ``wr_valid`` (``u_chan2``) by 0.029 and 0.009 ns
     - 126 of 132 within; the same six rows, ``wr_data`` and ``wr_valid`` over by 0.030 and
       0.011 ns
   * - IR-drop share
     - passed: 0.092% in all on VDD, 0.087% on VSS
     - passed, the same figures

The six rows of the budget table stand in the pending list (``budget_table.csv`` holds the bases'
table). ``make owncheck`` exited 2 for the budget table alone. ``make owncheck-eco`` exited 2 for
the budget table, the views comparison and the top revision's sign-off status. The partition's
revision 02h moves the ``ring_clk`` latency of 13 sinks by up to 10.778 ps against the check's
10 ps, while flat timing with both revisions in place passes.

Stricter antenna deck
---------------------

The copy of the kit's antenna deck made stricter as ``signoff help closing`` gives it
(``antenna_strict.txt``, written by ``antenna_strict.py`` from the deck's reports) marks 6 gates
inside the page-buffer SRAMs of the partition, at 203.0 to 225.0 against the limit of 200, in both
the base and revision 02h. Two of them are over the 220 that may stand. Sign-off's ``antenna``
check and the kit's own deck pass. In the top's own cell it marks two gates at 200.3, in the
base and in revision 02h, under the 220 that may stand; the partition's six appear there too.

Hand-off
--------

``make handoff`` of revision 02h at both levels: HANDOFF CHECK PASSED for each, and the delivered
constraint files timed within 0.1 ps of the project's set at every endpoint in all six mode and
corner pairs of each level (the top: 33,249 endpoints in func, 61,075 in shift; worst setup at
slow +0.040 ns in func, +0.567 ns in shift, hold at fast +0.056 ns).

Not run on this build: ``signoff run --release``.
