Placement timed without wires
=============================

The first placement of the full block (RTL 2350d4f, four verifiers,
117,511 cells) reported -57 ps on ``core_clk`` and -186 ps on ``seg_clk``
at the slow corner, far better than synthesis had estimated. The worst
path showed why: its nets carried no wire load although their cells lay
50 um apart.

::

     0.5   11.9   28.3  641.7 ^ _201786_/Y (OA21x2_ASAP7_75t_L)
          11.9    0.0  641.7 ^ u_core.u_config_core.ahead_old_q$_DFF_P_/D

The log of the same session held the cause::

  [INFO EST-0331] Too few nets to learn from; set_wire_rc -signal fills in.
  [WARNING STA-3446] parasitics that are not numbers were left out; such nets are timed by their pins alone.

The flow library named the extraction rules file for the whole session.
With it, placement estimates try to foretell extraction from routed nets,
and a placement has none, so most nets got no parasitics. The rules file
is now given only to ``extract_parasitics``, and the estimates come from
the platform's wire values alone. The timing-driven placement had run on
the same estimates, so the block was placed again.

.. list-table:: Same placed database, func mode, SS
   :header-rows: 1

   * - Estimates
     - Worst setup slack
     - Wire load at ``_201786_/Y``
   * - with the rules file
     - -57.4 ps
     - 0.5 fF
   * - without it
     - -487.8 ps
     - 9.0 fF

The place stage had also reported a third figure from inside its own
session (-373 ps). Each stage is now timed from its saved database in a
session of its own, which is what the next stage and sign-off see.
