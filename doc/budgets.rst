Port budgets
============

Every port of both levels is timed against the mean clock arrival of its
level's registers (``at_mean_arrival`` in the constraints), so a budget is the
share of the period that lies outside the level. The top's budgets are the
specification's. The partition's are derived here from them and from the
floorplan, and one set serves all four positions. They are checked against the
first assembled flat run with extracted parasitics, rebudgeted once, and then
frozen.

The constraints are in ``constraints/nfc`` and ``constraints/nfc_channel``, one
file for each mode (``func.sdc``, ``shift.sdc``), one for each clock with its
interfaces (``clk.sdc``, ``ring_clk.sdc``), one for the crossings and
asynchronous inputs (``crossings.sdc``) and one for the environment
(``environment.sdc``).

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output, max
     - min
   * - ``m_axi_*``
     - ``clk``
     - 3.4 ns
     - 0 ns
   * - ``desc_*``, ``cpl_*``
     - ``clk``
     - 4.25 ns
     - 0 ns
   * - ``phy0_*`` to ``phy3_*``
     - ``clk``
     - 3.8 ns
     - 0 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns
     - 0 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - chain's clock
     - 4.25 ns
     - 0 ns

Partition budgets
-----------------

Every partition port is driven by a register next to its pin or captured in
one, so a path across the boundary is a register, the wire between the levels
and a register. The derivation takes the slow corner with the 5% derate and the
0.25 ns setup uncertainty, which leaves 8.26 ns of the 8.51 ns period.

North ports (``cmd_*``, ``wr_*``, ``rd_*``, ``cpl_*``) meet a register of
``nfc_slice``, which is placed in the top strip directly above its partition's
pin group. The top's share of such a path is the slice register's clock to
output (about 0.5 ns), at most about 300 um of wire and one buffer (about
0.4 ns), and the skew that the clock checks allow between a port register and
the mean arrival (0.3 ns), about 1.2 ns in all. The partition's own share is a
port buffer, the wire to the register next to the pin and its setup time,
about 0.6 ns. Both are far below half of the period, so the period is split
evenly: 4.25 ns outside, the same as the descriptor and completion budget of
the top, which leaves either side about 3 ns of margin. The outer positions'
extra length lies in the top, between the slices and the AXI4 units, and never
at the partition's pins, so the same figure holds in every position.

PHY ports pass through the top with no register: the partition's pin reaches
the top's pin through one buffer in the south band, about 30 um below. That
buffer and its wire cost about 0.2 ns at the slow corner, so the partition's
budget is the top's 3.8 ns plus 0.2 ns.

Ring ports meet the ring port of the neighbouring node, which is the next
partition or the top's node. That wire runs about one partition width, 1.7 mm,
and with its repeaters and the neighbour's clock to output takes about 2.5 ns of
the 40 ns ring period. The top's 16 ns of ``ring_clk`` is used unchanged, which
leaves the partition 23.75 ns and covers that wire many times over.

Scan ports carry the chains to the top's own chains. They take the north
budget against their chain's clock, and the shift period of 40 ns leaves them a
wide margin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output, max
     - min
     - derived from
   * - ``cmd_*``, ``wr_*``, ``rd_*``, ``cpl_*`` inputs
     - ``clk``
     - 4.25 ns
     - 0 ns
     - half of the period, register to register through the slice
   * - ``cmd_*``, ``wr_*``, ``rd_*``, ``cpl_*`` outputs
     - ``clk``
     - 4.25 ns
     - -0.4 ns
     - half of the period; hold from the flat run (slice registers clocked up to 0.37 ns later)
   * - ``phy_*`` inputs
     - ``clk``
     - 4.4 ns
     - -0.1 ns
     - flat run: 4.285 ns and -0.053 ns outside
   * - ``phy_*`` outputs
     - ``clk``
     - 4.0 ns
     - 0 ns
     - top PHY budget 3.8 ns, plus 0.2 ns for the south band buffer (flat run: 3.932 ns)
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns
     - 0 ns
     - top ring budget
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - 4.25 ns (6.0 ns in shift)
     - -0.4 ns
     - north budget; from the flat run in shift (5.785 ns and -0.345 ns)
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``ring_clk``
     - 4.25 ns (6.0 ns in shift)
     - -0.4 ns
     - as chains 0 to 2
   * - ``scan_en``
     - ``clk``
     - 4.25 ns
     - -0.4 ns
     - north budget, held like the scan ports

A minimum of 0 ns assumes nothing of the neighbour's clock to output, so hold at
the boundary is repaired inside the partition. Where the flat run showed the
neighbour's clock later than the partition's, the minimum is negative, and the
partition holds its data for that long.

Clocks, resets and crossings
----------------------------

``clk`` and ``ring_clk`` are asynchronous. Each path between them is bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period, with hold left
out, because the only crossing is the ``sync_bus`` of each ring node: held data
that is loaded on the synchronized rising edge of a return-to-zero request, and
the acknowledge of that request. The raw resets ``rst_n`` and ``ring_rst_n``
have no input delay and are bounded the same way to the reset synchronizers.
In scan mode a raw reset runs from the top's port through a partition's pin to
every register of the partition, so that clk period is split: 2.0 ns from the
top's port to the partition's pin, 6.51 ns from the pin to a register's reset
input. The partition's constraints bound its share from its ports. The top's
constraints bound the whole period from its ports, and its share from its
ports to each of the eight pins. A path delay that ends at such a pin alone
would end on the setup time that the partition's timing view gives the pin,
which is the partition's share again, so each pin also takes an output delay
of zero, which makes the bound apply to the arrival at the pin. The top's
final stage reports each pin in both modes and stops the build if one is not
timed against 2.0 ns or is over it. In a flat netlist the pins are
hierarchical, and the bound from the ports times the whole path.
``scan_mode`` is a static test input with no budget; it is held at 0 in the
functional mode and at 1 in shift. ``scan_en`` is held at 0 in the functional
mode and timed in shift under its budget, so that its tree and the change from
shift to capture are timed at 40 ns. At the top its paths into ``ring_clk``
registers are bounded by one shift period, because the one-``clk``-period bound
of the functional crossings leaves its tree across the strip less than 0.6 ns
after its budget; the partition meets that tighter bound.

Environment
-----------

Every input, clocks included, is driven by ``sg13g2_buf_4``. The partition's
timing view is written without the driver on its clock ports, because a
driving cell on a clock port is counted into every arc of the view. Every
output drives 50 fF, about 250 um of the top's wire and a register pin. Cells
and nets are derated by 5% early and late.

Rebudget
--------

The first estimate above was checked against the first assembled flat run:
both levels' routed netlists linked, each partition instance with its own
extracted parasitics, slow and fast corners, both modes
(``tests/flat_sta/run.sh``, then ``tests/budget_table/run.sh``). The
partition was the routed database of commit be34485 and the top the routed
database ``nfc-route-second`` (see the runs table). Of 136 rows (port group,
mode and instance), 36 were over their budget. The worst figure over the four
instances for each group that moved is given below, with the new budget, which
keeps at least 0.05 ns of margin. Every other group stays as it was, and the
constraint set is frozen with these figures.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget before, max / min
     - flat run, outside max / min
     - budget after, max / min
   * - ``phy_*`` inputs
     - ``func``
     - 4.0 / 0 ns
     - 4.285 / -0.053 ns
     - 4.4 / -0.1 ns
   * - ``phy_*`` outputs
     - ``func``
     - 4.0 / 0 ns
     - 3.932 / 0.079 ns
     - unchanged
   * - ``cmd_credit_*``, ``wr_req_*``, ``rd_*``, ``cpl_*`` outputs
     - ``func``
     - 4.25 / 0 ns
     - 1.77 / -0.311 ns
     - 4.25 / -0.4 ns
   * - ``scan_in``
     - ``shift``
     - 4.25 / 0 ns
     - 4.835 / 0.105 ns
     - 6.0 / -0.4 ns
   * - ``scan_out``
     - ``shift``
     - 4.25 / 0 ns
     - 5.785 / -0.345 ns
     - 6.0 / -0.4 ns

The PHY inputs pass the south band's buffer and about 30 um of wire after the
top's 3.8 ns, which took 0.485 ns where 0.2 ns were allowed. The north outputs
are captured by slice registers whose clock arrives up to 0.37 ns after the
partition's registers at the slow corner, which a minimum of 0 ns did not
cover. The scan chains join partitions and top segments across the die, and at
the shift period of 40 ns a budget of 6 ns leaves both sides ample room.

The scan ports' minimum of -0.4 ns stands in both modes, because the flow
repairs hold against the functional constraints with the scan enable free; a
minimum given in shift mode alone left four scan inputs 0.1 ns short of hold in
the first build on these budgets. The same constraint covers ``scan_en``, so the
flow also holds every scan-enable pin 0.4 ns, and sign-off times it in shift
mode.

After the rebudget
------------------

The first assembled run on the frozen constraints is ``nfc-strip`` (commit 5472116): the partition
of ``nfc_channel-diodes`` in all four positions under the top with the slice storage, regions and
clock trunks, both with extracted parasitics. Flat timing passes in every instance, at slow and
fast and in both modes (``tests/flat_sta``): setup +0.469 ns in the partitions and +0.117 ns in the
top, hold +0.125 ns in the partitions and +0.023 ns in the top at the fast corner. Against the
frozen budgets, 39 of 136 rows are over, in three groups:

.. list-table::
   :header-rows: 1

   * - ports
     - budget, max / min
     - worst flat delay outside
     - cause in the top
   * - ``cmd_*``, ``wr_*``, ``rd_credit``, ``cpl_credit`` inputs
     - 4.25 / 0 ns
     - min -0.309 ns (``wr_valid``, ``u_chan0``)
     - the slice registers that drive them sit in gated banks, whose short trees clock them up to
       0.78 ns before the partition's port registers, though each quarter's mean is balanced
   * - ``phy_*`` outputs
     - 4.0 / 0 ns
     - max 4.067 ns (``phy_cle``, ``u_chan0``)
     - the top's mean register latency, from which its port budgets count, is 0.126 ns below the
       partition's after extraction (2.902 against 3.028 ns at slow), though the tree balanced
       them on placement parasitics
   * - ``phy_*`` inputs
     - 4.4 / -0.1 ns
     - min -0.127 ns (``phy_din``, ``u_chan0``)
     - the same 0.126 ns

The constraint set stays frozen, so these were fixed in the top's clock and south band: each clock
gate's bank and each leaf's ungated registers are delayed to the quarter's target (commits 96b6ead
and 3a0c99d), and each PHY output's south band buffer is ``sg13g2_buf_2`` (d6d97d2). In the release
build ``nfc-1.0.1`` (commit 1791042) flat timing passes in every instance at slow and fast in
both modes (setup +0.388 ns in the partitions and +0.118 ns in the top at slow, hold +0.125 ns and
+0.070 ns at fast), every one of the 128 timed rows is within its budget, and the
8 rows without a timed path are ``rd_last``, a partition output that the top leaves unread, and
``scan_en`` in shift mode, where sign-off holds it constant. The smallest margins:

.. list-table::
   :header-rows: 1

   * - ports
     - budget, max / min
     - flat delay outside, worst bit
     - margin
   * - ``phy_*`` outputs, ``u_chan0``
     - 4.0 / 0 ns
     - max 3.915 ns (``phy_cle``)
     - +0.085 ns
   * - ``phy_*`` inputs, ``u_chan0``
     - 4.4 / -0.1 ns
     - min -0.079 ns (``phy_din``, ``phy_din_valid``)
     - +0.021 ns
   * - ``wr_valid`` input, ``u_chan2``
     - 4.25 / 0 ns
     - min 0.021 ns
     - +0.021 ns
   * - ``cpl_credit`` input, ``u_chan0``
     - 4.25 / 0 ns
     - min 0.022 ns
     - +0.022 ns

In ``nfc-1.1-minimum`` (commit 8af825f), with the partition's budgets as checks in the top's flow
(the flow's copy of the partition's views, see the integration notes), 128 of 132 rows are within
their budgets (``runs/nfc-1.1-minimum/budget_table.csv``). Every minimum row is within, the closest
``wr_data`` at ``u_chan3`` by +0.034 ns at fast; the ``phy`` inputs, whose window between the
budgets is the narrowest, stand +0.089 ns or more inside their maximum and +0.136 ns or more
inside their minimum. Every ``scan_en`` row is over, by 0.862 to 1.143 ns at slow, because the
top's own port budget for ``scan_en`` is also 4.25 ns after its mean ``clk`` arrival, which leaves
the top's repeater chain to each partition nothing. The four rows stand in the pending list.

The whole table, with the flat delays of ``nfc-route-second`` before the rebudget beside those of
``nfc-1.0.1`` after it, is written by ``tests/budget_table/run.sh`` (``runs/nfc-1.0.1/budget_table.csv``);
the table of ``nfc-release`` stays in ``runs/nfc-release``, and
the tables of ``nfc-strip`` and ``nfc-strip-banks`` stay in ``runs/nfc-strip``:

.. csv-table:: Budget against flat delay, before and after the rebudget
   :file: ../runs/nfc-1.0.1/budget_table.csv
   :header-rows: 1
