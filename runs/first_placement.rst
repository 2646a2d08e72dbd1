First placement with wires
==========================

RTL fbba3ca with four verifiers (100,071 cells before scan) was placed
once the estimates carried wires (flow a0ed55a). The outline came out at
334.2 x 239.0 um of core for 62% starting utilization, and the 24 chains
split 5 to the core domain and 19 to the segment domain, 716 and 663 flops
long.

Timing at placement, before any setup repair, func mode at SS::

  mode     corner clock       setup_wns    setup_tns   ends
  func     ss     core_clk   -464.387268     -83131.4    782
  func     ss     seg_clk    -220.042907    -162635.5   2876

.. list-table:: Worst late ends by unit, func, SS
   :header-rows: 1

   * - Unit
     - Late ends
     - Worst (ps)
   * - ``u_core.u_pairing``
     - 513
     - -464
   * - ``u_core.u_aging``
     - 52
     - -331
   * - ``u_segment.u_config``
     - 147
     - -220
   * - ``u_core.u_egress``
     - 165
     - -191
   * - ``u_segment.g_verifier``
     - 1168
     - -190
   * - ``u_segment.u_tracker``
     - 298
     - -182
   * - ``u_segment.u_splitter``
     - 30
     - -174

The worst core path runs from the key register ``r_record_q`` through two
buffers (fanout 11), an XOR of 184 ps (a long wire to the banks' read
data), an AND tree and a 105 ps gate behind a fanout of 18 into the hit
register ``c_hit_q``: the key meets every bank's read data in one cycle,
across the 185 um pairing field. The worst segment path goes from
``u_tracker.record_valid`` to the configuration answer register
``u_config.answer``. Both are for the RTL to shorten; no layout setting
makes up 460 ps in a 678 ps cycle.

An early sign-off run on this placement passed lock, placement (taps),
exceptions and constrained in all three modes. Its sdc check failed only
where the configuration has no limit entry yet: the PLL clocks in shift
mode, the data ports in shift mode and the scan ports outside shift.
