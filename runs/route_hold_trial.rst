Route-stage hold repair on detailed routes (trial)
==================================================

The routed stage before the ECO (``6_route``) reads -4.2 ps of hold at FF
at six ``seg_clk`` ends, ``u_segment.u_ingress.copy_conn_q[*]`` fed by the
``in_conn`` input ports, on the flow's own extraction (``make route``
report, ``reports/6_route.slack``). The route step repairs hold on the
global routes only, and these six ends lose their margin to the detailed
wiring. The ECO repairs them on sign-off's parasitics (sign-off of the
1.1 layout: +7.4 ps at FF), but CI lays out only up to ``6_route``, so its
flow gate lists the miss in ``signoff/pending`` (row ``flow-gate``).

Trial
-----

``route_hold_trial.patch`` (beside this record) adds one more round to
``flow/route.tcl`` after the detailed route: extraction with the kit's
rules file, taken into timing at once (``-for_timing``), the constraints
read again on those wires, ``repair_hold 3``, detailed placement with
every unchanged cell locked, incremental global route and detailed route.

It ran on 2026-12-24 from 14:31 UTC on the ``5_cts.odb`` of the 1.1
layout (scripts of 672e08a, the same stage as the release run's), with
``THREADS=4`` in a scratch build folder, followed by the flow's stage
report (``flow/report.tcl`` with ``STAGE=6_route``). The route step took
5 minutes; the added round took 7 s of repair and 4 s of detailed
routing.

- The repair found 13 ends under its 3 ps margin, worst -4.197 ps at
  ``copy_conn_q[9]``, and added 10 hold buffers; the worst end then read
  +3.435 ps. No cell moved but the new ones (0.58 um2 movable).
- The stage report then reads hold at FF +3.43 ps on ``seg_clk`` and
  +3.55 ps on ``core_clk`` and ``shift_clk``, every setup figure as
  before (+10.3 ps ``seg_clk``, +28.0 ps ``core_clk`` at SS), 0 router
  violations and 0 antenna violations; 1,569 hold buffers in the stage
  against 1,559.
- A first attempt of the same round without ``-for_timing`` left timing on
  the global-route estimates ("No hold violations found"), and the stage
  report read -4.197 ps as before.

The patch is not in ``flow/route.tcl`` of release 1.1: it changes the
layout (10 more cells before the ECO, and so the ECO's input), which then
needs a whole sign-off and a new record. The cell area goal is met by
2.1 um2 on the 1.1 layout, and the ECO's own hold repair would meet fewer
ends, so the net change of area is not known without the full layout.
The next respin of the layout takes it in, and the ``flow-gate`` row of
``signoff/pending`` leaves with it.
