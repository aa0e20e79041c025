Build of the reset share bound and the top's revision 02h routing
=================================================================

The build folder of ``nfc-1.1-fixes`` (started empty from a clean clone of 9f3af72), continued in
the same clone with 217c72b and a208061 pulled in. The partition's stages and its base sign-off are
those of ``nfc-1.1-fixes``: neither commit changes their inputs. 217c72b changes the top's
``crossings.sdc``, so the top ran again from synthesis; a208061 changes the metal-only routing
stage, so both revisions 02h ran again from their routing stage. Commands, in the clone:
``make -o signoff-nfc_channel -o signoff-nfc_channel_eco owncheck THREADS=8``, then, once the top's
final stage had ended, ``make -o signoff-nfc_channel_eco -o signoff-nfc_channel -o signoff-nfc
signoff-nfc_eco THREADS=4`` beside it (its partition sign-off ran before, ``make
signoff-nfc_channel_eco THREADS=4``), ``make handoff THREADS=3`` once the top's revision 02h
had its final database, and ``make -o signoff-nfc_channel_eco -o signoff-nfc_eco owncheck-eco
THREADS=8`` after its sign-off. The build name is ``nfc-1.1-share``
and its figures belong to commit a208061. It is not the release build of 1.1, which needs one
``make signoff`` of one commit into an empty folder.

Changes
-------

- The top's share of the reset path, 2.0 ns from the reset ports to each of the eight partition
  reset pins, is now a bound of the constraints (``crossings.sdc``), so the flow, the ECO stage,
  sign-off and the delivered constraint files time it (below).
- The metal-only routing stage hands out spare diodes by the pin that breaks an antenna rule, and
  the top's revision 02h routes its changed nets with adjustments of 0.8 on Metal2 and Metal3
  (below).

The reset share
---------------

A path delay that ends at a partition reset pin ends on the setup time that the partition's view
gives the pin (4.439 ns for ``rst_n`` at slow), which is the partition's own share. Each pin now
also takes ``set_output_delay 0.0`` against its clock: in OpenSTA an output delay at a pin takes
precedence over the pin's timing check as the end of a path, so the bound
``set_max_delay 2.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_pins
{u_chan*/rst_n u_chan*/ring_rst_n}]`` then applies to the arrival. The one-period bound from the
ports stays for the top's own synchronizers. The partition's constraints bound its 6.51 ns share
from its ports, as before.

Probe on the routed top of ``nfc-1.1-fixes``, before the top ran again: ``signoff run
signoff/nfc.toml --only timing`` passed all eight timing checks with the new constraints
(``exceptions`` 3 of 3, ``constrained`` 19 of 19, ``sdc`` 21 of 21), and its reports end the
paths at the pins as internal path endpoints against ``max_delay 2.000`` in both modes. In the flat
run (``tests/flat_sta``, func at slow) the pins are hierarchical: OpenSTA warns that they are no
valid endpoints (warning 1551, once a pin) and the figures were those of the run before.

The top's final stage (``flow/nfc/reset_pins.tcl``) now stops the build unless each pin ends a
path delay whose required time is the 2.0 ns share and the path meets it. Seen to fail on the same
routed top: with ``RESET_SHARE_NS=1.0`` it stopped with 8 faults (timed against 2.0 ns, not 1.0);
with the constraints of 20a5c20 it stopped with 8 faults, the pins timed against 4.071 ns
(``rst_n``) and 5.918 ns (``ring_rst_n``), the period less the view's setup time.

On this build, ``reset_pins.txt`` holds the final stage's reports and the sign-off's path to the
latest pin. Arrivals at slow, the same in both modes, against 2.0 ns:

.. list-table::
   :header-rows: 1

   * - pin
     - ``u_chan0``
     - ``u_chan1``
     - ``u_chan2``
     - ``u_chan3``
   * - ``rst_n``
     - 1.148 ns
     - 0.556 ns
     - 0.868 ns
     - 1.270 ns
   * - ``ring_rst_n``
     - 1.399 ns
     - 1.012 ns
     - 0.788 ns
     - 1.448 ns

In the top's sign-off the path to ``u_chan3/ring_rst_n`` is the worst setup path in shift mode at
slow (+0.552 ns) and in both modes at typical (+1.101 ns). The delivered constraint files of
``make handoff`` carry the output delays and the bound (``sdc/func_slow.sdc`` to
``sdc/shift_fast.sdc``).

The top's revision 02h
----------------------

In ``nfc-1.1-fixes`` the routing stage stopped after twelve sessions. A session on that base with
``check_antennas -verbose`` showed the cause: ``u_ring.address[4]``, which gains a load in the
revision and is rerouted whole, broke the Metal3 cumulative area ratio (240.2 against 200) at an
existing load, the scan input of ``u_ring.write_low[8]``, and ``u_ring.next_data[1]`` broke it
(228.9) at ``spare_30_or2_0/A``. The stage had given each net the diode nearest to any of its
inputs, 335 um from the pin that broke the rule. Choosing by that pin (nearest pin and diode pairs
first) gave ``u_ring.address[4]`` the diode 86 um from it and ``u_ring.next_data[1]`` the one 4.7 um
from it, but the same pin still broke the rule in the next session. With adjustments of 0.8 on
Metal2 and Metal3 for the changed nets, which moves their long runs to Metal4 and Metal5, the stage
routed in five sessions on the same base (9.4 min, 4 threads) with no routing or antenna violation
and none of the 28,940 held nets changed. a208061 holds both changes.

On this build's new top base the stage routed in four sessions (6.2 min, 4 threads): session 2
found ``u_ring.next_data[1]`` over the rule at ``spare_06_or2_1/A`` and gave it ``spare_06_diode``,
5.2 um from that pin; 42 nets were touched, none clock, with 0 routing and 0 antenna violations,
and none of the 28,959 held nets differed from the base. The partition's revision 02h, whose routing
stage ran again because its script changed, routed as in ``nfc-1.1-fixes``: 89 nets, 0 violations.

The top's revision stage listed ``build/nfc/gds.stamp`` among its inputs, which only the partition
writes; ``sha256sum`` skipped it with an error and the stamp hashed the rest, so a new top base
alone would have left the revision current. Here it ran because its script changed, after the new
base's final stage. 6f70c94, after this build, makes it follow the base's final stamp and makes any
stage stop on a missing input.

Second ECO round at the top
---------------------------

From synthesis on the new constraints, routed and extracted, the top read -0.491 ns of setup at
slow. The first ECO round reached -0.027 ns once routed (``5_3_eco``), and the second, to a margin
of 0.2 ns (9 registers moved to their SRAM pins, 2 buffers, 32 nets changed, routed with 0
violations), +0.029 ns (``5_4_eco``, final). Hold at the final stage: +0.220 / +0.118 / +0.058 ns at
slow / typ / fast. The worst path is ``u_dispatch.pop_request`` to ``u_dispatch.credit[19]``, as in
``nfc-1.1-fixes``.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``nfc_channel``
     - SIGNOFF PASS, 29 checks (``nfc-1.1-fixes``)
     - unchanged inputs; see that record
   * - ``nfc_channel`` revision 02h
     - SIGNOFF PASS, 31 checks
     - ``frozen``: 0 cells added, removed, resized or moved, 89 nets rerouted (goal at most 98);
       setup +0.182 ns at slow; hold +0.090 ns at fast
   * - ``nfc``
     - SIGNOFF PASS, 30 checks
     - setup +0.029 ns at slow in func, +0.552 ns in shift; hold +0.220 / +0.118 / +0.058 ns at slow
       / typ / fast; 30,308 placed cells, 792,330 um2, 15,638 logic cells; 131.78 mW; IR drop
       0.060% (VDD), 0.050% (VSS); clock slew 123.1 ps at typical; port skew of ``clk`` at slow
       0.335 ns; DRC 0 (3,662 s); LVS match; mutants 28 of 30, control 20 of 20; coverage 99.9% of
       lines and branches; 11 exceptions
   * - ``nfc`` revision 02h
     - SIGNOFF PASS, 32 checks
     - ``frozen``: 0 cells added, removed, resized or moved, 42 nets rerouted (goal at most 43);
       setup +0.021 ns at slow in func, +0.552 ns in shift; hold +0.058 ns at fast; DRC 0
       (3,775 s); ``levels`` passed on the partition's revision 02h; faults ``base_partition``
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
     - passed; the partition's utilization 52.9%, channels of 20.0 um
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
     - 32 passed; setup +0.248 ns in the partitions and +0.029 ns in the top, hold +0.101 and
       +0.060 ns at fast
     - 32 passed; setup +0.248 and +0.021 ns, hold +0.101 and +0.060 ns
   * - budget table
     - 124 of 132 rows within, 8 over
     - the same 8 over
   * - IR-drop share
     - passed: 0.092% in all on VDD, 0.083% on VSS
     - passed, the same figures

The rows over their budgets, in both (``budget_table.csv`` holds the bases' table):

.. list-table::
   :header-rows: 1

   * - port
     - budget max / min
     - flat outside, worst
     - margin
   * - ``scan_en``, ``u_chan0`` to ``u_chan3``, shift
     - 4.25 / -0.4 ns
     - max 5.322 to 6.037 ns at slow
     - -1.072 to -1.787 ns
   * - ``cpl_credit``, ``u_chan0``
     - 4.25 / 0 ns
     - min -0.042 ns at slow
     - -0.042 ns
   * - ``wr_data``, ``u_chan3``
     - 4.25 / 0 ns
     - min -0.039 ns at slow (``wr_data[41]``)
     - -0.039 ns
   * - ``wr_valid``, ``u_chan2``
     - 4.25 / 0 ns
     - min -0.020 ns at slow
     - -0.020 ns
   * - ``cmd_valid``, ``u_chan2``
     - 4.25 / 0 ns
     - min -0.005 ns at slow
     - -0.005 ns

``rd_credit`` (``u_chan2``), over by 0.011 ns in ``nfc-1.1-fixes``, is within; ``cmd_valid`` is new.
All eight stand in the pending list. ``make owncheck`` and ``make owncheck-eco`` exited 2 for the
budget table alone.

Hand-off
--------

``make handoff`` of revision 02h at both levels: HANDOFF CHECK PASSED for each, and the delivered
constraint files timed within 0.1 ps of the project's set at every endpoint in all six mode and
corner pairs of each level (the top: 33,251 endpoints in func, 61,075 in shift; worst setup at slow
+0.021 ns in func, +0.552 ns in shift, hold at fast +0.058 ns).

Stricter antenna deck
---------------------

The copy of the kit's antenna deck made stricter as ``signoff help closing`` gives it, on the GDS of the partition's base and of both top configurations
(``antenna_strict.txt``, written by ``antenna_strict.py`` from the deck's reports; each run under
40 minutes). The partition marks four pairs of gate polygons inside its page-buffer SRAMs,
at y = 157 to 172 um: 239.51 in ``u_page0.u_macro`` (x = 406.9 um) and 224.21, 210.55 and 202.12
in ``u_page1.u_macro`` (x = 1,283.2, 1,260.2 and 1,272.0 um), against 200, where the help lets up to 220 stand; the top adds one pair in the
strip at 200.91. The gates at x = 406.9 and 1,283.2 um read 209.0 and 224.2 on ``nfc-1.0.1``
(the columns of ``A_ADDR[2]`` to ``A_ADDR[5]``, integration notes); the layout with spare clusters
reads the first higher and two more gates. The two over 220 are misses outside sign-off, whose
``antenna`` check (``check_antennas``) passes, as does the kit's own deck in ``drc``. Mending them
needs a new partition layout, which this build did not do.

Not run on this build: ``signoff run --release``.
