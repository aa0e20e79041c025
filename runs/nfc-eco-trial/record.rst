ECO stage on routed databases of both levels
============================================

The ECO stage (``flow/scripts/eco.tcl``) was run on two routed databases with 4 threads: the top of
``nfc-route-second`` (older RTL, setup missed by 1.577 ns) with the stage of commit d33a7e1, and a
newer routed partition with the stage as committed with this record. Neither database was meant to
close. The runs show that the stage repairs, routes and measures at both levels.

Causes of the earlier stops
---------------------------

The first version of the stage stopped in detailed routing three ways. The logs point to cells that
moved or changed after the router had wired them, which the trial below no longer met.

- DRT-1231 (``Pin _16826_/A1 does not have access point``) came after diodes placed ahead of
  routing. Their legalization took 101 cells after the list of changed nets had been made, and
  resized cells kept their wires, since that list compared only places. The stage now locks every
  cell that the repair left as it was around each legalization, and a net loses its wires when the
  master, place or orientation of any of its cells changed.
- The antenna round that did not end ran a whole-die ``detailed_placement`` after its diodes, which
  again moved routed cells away from their wires. The round now places diodes with all other cells
  locked.
- DRT-1010 had been avoided by rerouting every net at a block pin or port (3,797 nets). A walk that
  reads each wire as the router does found no net that it would read as diagonal on the top's routed
  database, so the stage now reroutes only what the walk finds.

Top
---

.. code-block:: text

   eco: repairing setup_slow, hold_typ, hold_fast, slew, capacitance
   eco: 1227 nets changed, 1057 of them lose their wires, 1.3 min
   eco: 0 nets that the router would read as diagonal lose their wires
   eco: routed, 0 violations, 27.8 min
   eco: antenna round 1, 0 violations, 42.9 min
   eco: antenna round 2, 0 violations, 56.1 min
   eco: antenna round 3, 0 violations, 69.9 min
   eco: done, 70.9 min

repair_design, with slews held to 0.6 ns, resized 374 cells and added 153 buffers. Setup repair
resized 33 cells and hold repair added 17 buffers. Detailed routing went from 14,079 violations after
its first pass to none, and three antenna rounds placed 91, 7 and 9 diodes. Slack was taken from
extraction in a separate session before and after (``eco_before_summary.rpt``,
``eco_after_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - setup WNS / TNS, slow
     - -1.577 / -22.431 ns
     - -0.795 / -2.766 ns
   * - setup WNS, typ / fast
     - +1.982 / +2.928 ns
     - +2.012 / +2.945 ns
   * - hold WNS, slow / typ / fast
     - +0.154 / +0.050 / -0.020 ns
     - +0.159 / +0.088 / +0.037 ns
   * - slew / capacitance misses at the libraries' limits
     - 1 / 1 (SRAM pins)
     - 1 / 2 (the same SRAM pins, one new repair buffer)

The two SRAM pins that repair_design ran for still miss (``u_desc_ram`` ``A_DIN[44]`` at 0.62 ns
against 0.60, ``u_cpl_ram`` ``A_DOUT[16]`` at 0.08 pF against 0.064), and one of its new buffers
(``wire17859``) drives 0.33 pF against 0.30. Its new nets had no parasitics while it ran
(EST-0027), so the stage no longer tightens slews below the libraries' limits.

Partition
---------

With the Makefile's margins (0.1 ns setup, 0.05 ns hold), the partition's routed database had nothing
to repair and was copied through in under two minutes, with the same slack as its final stage
(setup +0.609 ns at slow, hold +0.091 ns at fast). Run again with a hold margin of 0.12 ns, the stage
added 10 hold buffers, routed 20 changed nets with no violation and no antenna violation, and
finished in 7.1 minutes. Hold at fast went from +0.091 to +0.132 ns and setup at slow stayed at
+0.609 ns.

Not run
-------

The slew setting of the partition trial was not run on the top. Neither output went through the
final stage or sign-off.
