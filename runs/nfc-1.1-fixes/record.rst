Build of the AXI4 attribute, reset share and scan enable fixes
==============================================================

One build folder, started empty from a clean clone of 9f3af72 with ``make -k -j2 signoff
THREADS=7`` and continued with the same command as the commits below were pulled into the clone.
The partition's stages ran once, at 9f3af72, and every later commit left their inputs as they
were. The top ran from synthesis twice. Its last flow commit is 9eac1db; 2a23a33, 6571aaa and
20a5c20 change only the pending list and the top's ``shift.sdc``, which no flow stage reads except
the final stage's reset report in shift mode (the others are sign-off, the own checks and the
hand-off). 2a23a33 and 6571aaa were pulled before the top's final stage, and 20a5c20 before the
top's last sign-off. The build name is ``nfc-1.1-fixes`` and its figures belong to commit 20a5c20.
It is not the release build of 1.1, which needs one ``make signoff`` of one commit into an empty
folder.

Changes
-------

- ``nfc_axi_wr`` and ``nfc_axi_rd`` take ``awcache``/``awprot`` and ``arcache``/``arprot`` from the
  committed ``AXI_ATTR`` into their AW and AR registers with the address, so a commit never changes
  a request that waits for its ready (AMBA AXI and ACE Protocol Specification, section A3.2.1).
  The top's other valid/ready outputs were read for the same cause: the W beat, the completion
  word and the fixed AXI4 fields are already held.
- Bench test ``attr_hold`` commits ``AXI_ATTR`` three times while an AW and an AR wait with their
  ready held low, and checks the whole payload every cycle. On the RTL before the fix it fails at
  cycle 9472, 167 cycles after the requests were presented (``awcache`` 3h to Ch, ``awprot`` 0h to
  2h, ``arcache`` 3h to 6h, ``arprot`` 0h to 5h), in rounds 1 and 2 too, ``BENCH FAIL`` with 18
  errors. On the fixed RTL it passes (1.3 s). The memory model's stability check now covers all 56
  payload bits; it had cut off ``awid[3:2]`` and ``arid[3:2]``.
- The top's reset share: see below.
- ``scan_en`` in shift mode: both levels' ``shift.sdc`` no longer hold it by case analysis, and the
  top's bounds its paths into ``ring_clk`` registers by one shift period (below).
- A second ECO round at the top (below).

The reset share of the top
--------------------------

The first commit wrote the top's 2.0 ns share as ``set_max_delay 2.0 -from`` the reset ports
``-to`` the partitions' reset pins. It applied, and the top's flow read -3.671 ns at
``u_chan3/rst_n`` after the tree: a path delay that ends at a pin with a setup arc subtracts the
arc, and the partition's routed view gives ``rst_n`` a setup time of 4.439 ns at slow (the placed
partition's abstract, read before the tree, 6.191 ns). The bound then required the pin 2.4 ns
before the port. Disabling the view's check arcs at the pins left them unconstrained, not
path-delay endpoints (a probe on the routed top). ``crossings.sdc`` therefore keeps the one-period
bound from the ports, which reaches the pins through the view's setup arc, and the top's final
stage checks the arrival at each of the eight pins against 2.0 ns in both modes and stops the build
if one is over (``flow/nfc/reset_pins.tcl``). Fed a limit of 1.0 ns on the routed top of 9f3af72,
it stopped with 3 pins over.

``reset_pins.txt`` holds the report. Arrivals at slow, the same in both modes:

.. list-table::
   :header-rows: 1

   * - pin
     - ``u_chan0``
     - ``u_chan1``
     - ``u_chan2``
     - ``u_chan3``
   * - ``rst_n``
     - 1.150 ns
     - 0.552 ns
     - 0.877 ns
     - 1.337 ns
   * - ``ring_rst_n``
     - 1.398 ns
     - 1.025 ns
     - 0.801 ns
     - 1.456 ns

The partition's own 6.51 ns share is bounded by its constraints from its ports.

``scan_en`` in shift mode
-------------------------

With ``scan_en`` free in shift, the partition's worst shift path at slow is ``scan_en`` to the
``SCE`` pin of a ``ring_clk`` register of ``u_ring.u_timing_sync``, which falls under the one-period
bound between the clocks: +0.186 ns (it was the reset path, +0.337 ns, before). At the top the same
kind of path, from the top's port to ``u_ring``'s registers, missed by 2.552 ns at slow and
0.006 ns at typical in the sign-off of 190011b (stopped by hand after its timing): its input delay
is 4.25 ns after the mean ``clk`` arrival, and the tree across the strip takes about 3.1 ns more.

6571aaa added the same input delay against ``ring_clk`` and cut the setup launch from the other
clock with two false paths through ``scan_en``. A probe on the routed top of 190011b read +30.0 ns
for the worst ``scan_en`` path in each clock group, but sign-off failed ``constrained`` (crossings in
shift without a bound) and ``exceptions`` (it read both false paths as matching no path). 20a5c20
keeps ``scan_en`` on its ``clk`` budget and bounds its paths into ``ring_clk`` registers by one shift
period, ``set_max_delay 40.0 -ignore_clock_latency``, since it is held for many shift cycles around
the change to capture with both clocks at 40 ns. In the top's sign-off of 20a5c20 shift-mode setup
is +2.734 ns at slow. The partition keeps the one-``clk``-period bound, which it meets.

Second ECO round
----------------

The top's ECO stage repaired setup at slow from -0.581 ns to an estimated +0.115 ns (11 cells
resized, 11 pin swaps, 389 nets changed), timing the changed nets before they were routed; routed
and extracted, the final stage read -0.149 ns on ``u_dispatch.pop_request`` to
``u_dispatch.credit[18]``, launched 0.314 ns late by the tree. A second round on the first round's
routed database, to a margin of 0.2 ns, resized 3 cells, added 1 buffer and swapped 10 pins; routed
with 0 violations and extracted again it read +0.094 ns.

.. list-table:: The top's final stage, slow (stage reports)
   :header-rows: 1

   * - database
     - setup WNS
     - hold WNS slow / typ / fast
   * - after the first ECO round (``5_3_eco``)
     - -0.149 ns
     - +0.219 / +0.118 / +0.054 ns
   * - after the second (``5_4_eco``, final)
     - +0.094 ns
     - +0.220 / +0.118 / +0.054 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``nfc_channel``
     - SIGNOFF PASS, 29 checks
     - setup +0.571 ns at slow in func, +0.186 ns in shift; hold +0.373 / +0.189 / +0.090 ns at
       slow / typ / fast; 27,788 placed cells, 479,502 um2; 26.84 mW; IR drop 0.033%; clock
       latency 1.640 ns
   * - ``nfc_channel`` revision 02h
     - SIGNOFF PASS, 31 checks
     - ``frozen``: 0 cells added, removed, resized or moved, 89 nets rerouted (goal at most 98);
       setup +0.572 ns func, +0.182 ns shift; hold +0.090 ns at fast; clock latency 1.640 ns
   * - ``nfc``
     - SIGNOFF PASS, 30 checks (sign-off of 20a5c20)
     - setup +0.094 ns at slow in func, +2.734 ns in shift; hold +0.220 / +0.118 / +0.054 ns at slow
       / typ / fast; 30,294 placed cells, 792,084 um2, 15,638 logic cells; 131.79 mW; IR drop
       0.059%; clock slew 112.3 ps at typical; port skew of ``clk`` at slow 0.331 ns; DRC 0
       (3,828 s); LVS match; mutants 28 of 30, control 20 of 20; coverage 99.9% of lines and
       branches
   * - ``nfc`` revision 02h
     - not run
     - its routing stage stopped (below)

The top's sign-off of 20a5c20 ran with ``signoff run signoff/nfc.toml --record`` in the clone, as
``make signoff`` runs it, since ``make`` would rebuild the top from synthesis on any change of its
constraint files, and the partition's two runs above are those of the same build at 190011b, whose
partition inputs are those of 20a5c20.

The top's revision 02h
----------------------

Its routing stage left out ``spare_06_or2_0``, which a held clock net crosses, and started again
from the base. It then routed for twelve sessions, growing from 34 to 54 nets, and stopped, because
``u_ring.address[4]`` and ``eco_id_not_read`` broke an antenna rule after every session. Each time
the nearest free spare diode was connected (8 diodes to ``u_ring.address[4]``, 6 to
``eco_id_not_read``, one each to ``u_ring.address[5]`` and ``u_ring.next_data[1]``). A diode in a
cluster up to 200 um away joins the net through upper metal, which does not relieve the lower layer
that breaks the rule. The top's revision 02h and the own checks on the revision 02h views did not
run on this build.

Own checks
----------

Run from the clone with the commands of ``make owncheck``, in the same order, after the top's
sign-off of 20a5c20 for the IR-drop share.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, partition and top
     - passed; the partition's utilization 52.9% (target 52.0%, tolerance 1.0 point)
   * - scan flush, partition / top
     - 9 and 17 passed
   * - four-state reset
     - 67 passed
   * - flat timing, all four positions, slow and fast, both modes
     - 32 passed
   * - budget table
     - 124 of 132 rows within their budgets, 8 over (below)
   * - IR-drop share
     - passed: 0.092% in all on VDD, 0.083% on VSS (partition 0.033%, top 0.059% and 0.050%)

The budget table now has a timed path for every ``scan_en`` row, and every one is over:

.. list-table::
   :header-rows: 1

   * - port
     - budget max / min
     - flat outside, worst
     - margin
   * - ``scan_en``, ``u_chan0`` to ``u_chan3``, shift
     - 4.25 / -0.4 ns
     - max 5.298 to 6.129 ns at slow
     - -1.048 to -1.879 ns
   * - ``cpl_credit``, ``u_chan0``
     - 4.25 / 0 ns
     - min -0.046 ns at slow
     - -0.046 ns
   * - ``wr_data``, ``u_chan3``
     - 4.25 / 0 ns
     - min -0.042 ns at slow (``wr_data[41]``)
     - -0.042 ns
   * - ``wr_valid``, ``u_chan2``
     - 4.25 / 0 ns
     - min -0.036 ns at slow
     - -0.036 ns
   * - ``rd_credit``, ``u_chan2``
     - 4.25 / 0 ns
     - min -0.011 ns at slow
     - -0.011 ns

The top's port budget for ``scan_en`` is 4.25 ns after its mean ``clk`` arrival, the same as the
partition's, so its tree across the strip has nothing left; the partition's budget cannot be met
as the budgets stand. The four minimum misses are inputs that the slice registers reach earlier
than the partition's minimum of 0 ns; flat hold passes at every position. All eight stand in the
pending list.

Not run on this build: ``make handoff``, ``signoff run --release``, the stricter antenna deck.
