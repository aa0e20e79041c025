Channel partition with page-buffer diodes and the ECO stage
===========================================================

The partition was routed again from its clock tree (commit c93c474, stamps of 0eab0bb) with a diode
beside five page-buffer input pins, in the columns of the four SRAM gates that the kit's stricter
antenna deck flagged on the GDS of ``nfc_channel-freeze`` (ratios 202 to 225 against 200). Synthesis,
placement and the tree were those of ``nfc_channel-rebudget``, whose inputs are unchanged.

The whole sign-off run of that build failed one check, electrical, at one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_page1.u_macro/A_DOUT[29] 80.31 fF (at most 64)
   fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_page1.u_macro/A_DOUT[29] 64.05 fF (at most 64)

The register that captures that pin, ``u_page_buf.page1_data[29]``, was placed 287 um from it, at
x = 935.5 um against a pin at 1,222.5 um, in this build and in ``nfc_channel-rebudget`` alike. Only
the route changed, and its detour took the load over the limit. Five more page-buffer read
registers lay over 60 um from their pins.

The ECO stage (``flow/scripts/eco.tcl``) now moves every register on an SRAM pin that lies farther
than 60 um from it next to the pin, before its repair. On this database it moved the six registers,
routed the 34 nets that they touch with 0 violations, placed one round of diodes and ended in
8.5 minutes:

.. code-block:: text

   eco: repairing capacitance
   eco: u_page_buf.page1_data\[29\]$_DFF_P_ moved next to u_page1.u_macro/A_DOUT[29]
   eco: 6 registers moved to their SRAM pins
   eco: routed, 0 violations, 4.8 min
   eco: done, 8.5 min

.. list-table::
   :header-rows: 1

   * - figure
     - ``nfc_channel-rebudget`` (c131e2e)
     - diodes, before the ECO
     - after the ECO (1f620ae)
   * - setup WNS slow, extracted (flow)
     - +0.609 ns
     - +0.684 ns
     - +0.662 ns
   * - hold WNS slow / typ / fast (flow)
     - +0.326 / +0.190 / +0.091 ns
     - +0.355 / +0.179 / +0.086 ns
     - +0.353 / +0.178 / +0.085 ns
   * - worst SRAM pin load, slow
     - under 64 fF
     - 80.3 fF (``A_DOUT[29]``)
     - under 64 fF (flow's extraction)
   * - sign-off
     - SIGNOFF PASS
     - FAIL, electrical only
     - see below

Stricter antenna deck on the GDS before the ECO (outside sign-off, the recipe of the sign-off
tool's closing notes): two of the four flagged gates are clear, the gate in the ``A_MEN`` column of
``u_page1`` and the second gate of ``u_page0``. The gate at 397.3 um from the macro's west edge,
in the columns of ``A_ADDR[2]`` to ``A_ADDR[5]`` and their BIST pins, still reads 209 in ``u_page0``
and 224 in ``u_page1``, so the diodes at ``A_ADDR[5]`` and ``A_BIST_ADDR[5]`` were not on its net.
A hold buffer's input in the logic (``hold12142``) reads 203. The kit's own deck and sign-off's
antenna check pass.

The whole sign-off run on the database after the ECO, ``signoff run signoff/nfc_channel.toml
--record`` at commit 1f620ae, whose partition inputs are those of the current flow, gave **SIGNOFF
PASS** (29 checks; figures in ``runs/signoff.csv``): setup +0.662 ns at slow, hold +0.360 / +0.181
/ +0.085 ns at slow / typical / fast in both modes, shift setup +7.254 ns, every SRAM pin within its
load, DRC 0 markers on 862 rules, LVS match, IR drop 0.036%, 26.65 mW on the workload, 19,619 logic
cells, 26,838 placed, 59.4% utilization, mutants 90% and 95% (control), coverage 99.2% of lines
and 98.9% of branches. The stricter antenna deck was not run again after the ECO.
