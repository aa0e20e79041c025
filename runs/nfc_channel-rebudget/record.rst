Channel partition on the rebudgeted ports
=========================================

The partition was rebuilt from synthesis twice on the port budgets taken from the first assembled
flat run (port budgets document, Rebudget), with the RTL and the flow of ``nfc_channel-freeze``.

The first build (commit 2a22dc2) gave the minimum of -0.4 ns for the scan ports in the shift
constraints only. The flow repairs hold against the functional constraints, so it never saw that
budget, and the whole sign-off run failed hold in shift mode alone:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.097776 ns (at least 0), scan_in[1] to
        u_cpl.cpl_data[26]$_DFFE_PN0P_/SCD; 4 of 7231 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.000675 ns (at least 0),
        u_ring.u_timing_sync.held_data[60]$_DFFE_PP_/Q to scan_out[3]; 1 of 152 endpoints miss

Every other check of that run passed, the north outputs' new hold budget of -0.4 ns included. The
second build (commit c131e2e) states the scan ports' minimum in the clock files, which every mode
reads. Because ``scan_en`` shares the scan inputs' constraint, the flow also held the scan-enable
pin of every flop 0.4 ns, and its hold repair after the tree stopped short of that margin on those
pins:

.. code-block:: text

   [INFO RSZ-0046] Found 5221 endpoints with hold violations.
       final |       0 |      95 |            0 |    +6.8% |  -0.137 |  -0.137 | u_sched.ctl_cpl_data[16]$_DFFE_PN0P_/SCE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The repair at global routing brought the flow's own fast-corner hold back to +0.091 ns. Sign-off
holds ``scan_en`` constant in both modes and does not time those pins.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nfc_channel-freeze`` (be34485)
     - first build (2a22dc2)
     - second build (c131e2e)
   * - setup WNS slow, extracted
     - +0.570 ns
     - +0.625 ns
     - +0.609 ns
   * - hold WNS slow / typ / fast, extracted (flow)
     - +0.390 / +0.200 / +0.097 ns
     - +0.294 / +0.188 / +0.097 ns
     - +0.326 / +0.190 / +0.091 ns
   * - hold buffers (tree, global route)
     - 2,681, 110
     - 2,903, 108
     - 95, 21
   * - sign-off
     - PASS
     - FAIL (shift-mode hold at the scan ports)
     - PASS

The whole ``signoff run signoff/nfc_channel.toml --record`` of the second build, from a clean
checkout of commit c131e2e, gave SIGNOFF PASS: setup +0.609 ns, hold +0.326 / +0.191 / +0.092 ns at
slow, typical and fast in both modes, DRC clean, LVS matched, IR drop 0.035%, 26.6 mW, 59.4%
utilization with 468,496 um2 of cells. Its figures replace those of ``nfc_channel-freeze`` in
``runs/signoff.csv``. The top has not been built on this partition yet.

Files: ``layout_small.png`` (routed, fill left out) and the stage summaries of the second build.
