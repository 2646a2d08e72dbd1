CI's flow gate on the routed stage
==================================

CI lays out the block up to the routed stage before the ECO (``6_route``),
and its ``flow-gate`` step (``scripts/flow_gate.py``) fails on any
negative slack, router violation or antenna violation of that stage that
``signoff/pending`` does not list. The gate judges each miss under a key
of its own, made of the stage, the design, the check and the item (mode,
corner and clock for slack):

.. list-table::
   :header-rows: 1

   * - Miss
     - Key
   * - setup in func at SS on ``core_clk``
     - ``6_route/puffbird_cpe:slack:setup/func/ss/core_clk``
   * - hold in func at FF on ``seg_clk``
     - ``6_route/puffbird_cpe:slack:hold/func/ff/seg_clk``
   * - router violations
     - ``6_route/puffbird_cpe:routing:rules/router``
   * - antenna violations
     - ``6_route/puffbird_cpe:antenna:nets``

A row of ``signoff/pending`` lists a miss when its key matches the miss's
key, with ``*`` allowed in the item after its first character. The gate
fails on a row under its stage that names no check or item, and it
prints a ``note:`` for each of its rows that matches no miss, so that you
can remove the row. Sign-off reads only rows under the design's own name,
so it never reads the gate's rows. An unprefixed key such as
``puffbird_cpe:slack:hold/func/ff`` would be sign-off's item as well, and
since sign-off reads +7.4 ps of hold at FF, its slack check would fail on
a row under which nothing fails.

Cause
-----

The only routed-stage miss, -4.2 ps of hold at FF at six ``seg_clk`` ends
fed by ``in_conn`` (``runs/route_hold_trial.rst``), was listed under the
key ``flow-gate``, the name of the CI step. ``scripts/check.sh`` looked up
rows by step name and reported any failure of a listed step as a miss, so
the row excused every setup miss, every hold miss and every router
violation of the stage, and even a gate that could not read its reports.
On the project's bad case (``tests/cases/flow_gate``: ``core_clk`` setup
-12.5 ps at SS, hold -3.0 ps at FF, one router violation) the step
printed::

  MISS flow-gate (0 s): listed in signoff/pending: the routed stage before the ECO (6_route), ...
      UNLISTED puffbird_cpe:slack:setup/func/ss: core_clk setup WNS -12.5 ps, TNS -0.1 ns, 11 endpoints
      UNLISTED puffbird_cpe:slack:hold/func/ff: seg_clk hold WNS -3.0 ps, TNS -0.0 ns, 2 endpoints
      UNLISTED puffbird_cpe:routing:rules/router: 1 router violations in build/flow/reports/route_drc.rpt
      2 slack rows read, 3 misses, 3 not listed in signoff/pending
  0 passed, 0 failed, 1 skipped

and ``scripts/check.sh`` exited 0. ``make test-flow-gate`` passed,
because it ran ``flow_gate.py`` alone.

Fix
---

- The ``flow-gate`` row is gone. The miss is listed under the gate's keys
  for hold at FF on ``seg_clk`` in func and in capture, with its figure
  and cause. Capture times ``in_conn`` with the func port budgets and the
  same clock arrival (``runs/mode_models.rst``), so the same six ends are
  expected to miss there too.
- ``scripts/check.sh`` reads a row under a step's name only for the
  equivalence check, which gives one verdict. A row under any other
  step's name fails that step. A passing step's ``listed`` and ``note:`` lines are
  printed, so the listed misses stay in view.
- ``make test-flow-gate`` runs the gate on the bad case, then the CI step
  through ``scripts/check.sh`` on the same reports (``FLOW_REPORTS``),
  and requires both to fail. It then runs the gate on
  ``tests/cases/flow_gate_listed`` with that case's own pending list,
  which must pass with the hold misses listed and a note for the router
  row that matches nothing.

Runs
----

The bad case was copied into ``build/flow/reports`` and
``CHECK_STEPS=flow-gate bash scripts/check.sh`` was run::

  FAIL flow-gate (0 s); last lines of build/check/flow-gate.log:
      UNLISTED 6_route/puffbird_cpe:slack:setup/func/ss/core_clk: setup WNS -12.5 ps, TNS -0.1 ns, 11 endpoints
      listed   6_route/puffbird_cpe:slack:hold/func/ff/seg_clk: hold WNS -3.0 ps, TNS -0.0 ns, 2 endpoints
      UNLISTED 6_route/puffbird_cpe:routing:rules/router: 1 router violations in build/flow/reports/route_drc.rpt
      note: the row 6_route/puffbird_cpe:slack:hold/capture/ff/seg_clk of signoff/pending matches no miss of 6_route and should be removed
      2 slack rows read, 3 misses, 2 not listed in signoff/pending
  0 passed, 1 failed, 0 skipped

It exited 1. With the reports of ``tests/cases/flow_gate_listed`` (hold
-4.2 ps over 6 ends on ``seg_clk`` at FF in func and capture, no router
violation) the same command passed and exited 0::

  PASS flow-gate (0 s)
      listed   6_route/puffbird_cpe:slack:hold/func/ff/seg_clk: hold WNS -4.2 ps, TNS -0.0 ns, 6 endpoints
      listed   6_route/puffbird_cpe:slack:hold/capture/ff/seg_clk: hold WNS -4.2 ps, TNS -0.0 ns, 6 endpoints
  1 passed, 0 failed, 0 skipped

With the ``flow-gate`` row added back, the step failed on the listed
case with ``FAIL flow-gate (1 s): signoff/pending lists the whole step,
whose misses must be listed by item``. ``make test-flow-gate`` passed on
this tree, and failed with ``FAIL flow_gate: check.sh passed the bad
case`` on a copy with the former ``scripts/check.sh`` and
``signoff/pending``.

.. list-table:: CI step ``flow-gate`` on the bad case
   :header-rows: 1

   * -
     - Before
     - After
   * - Verdict
     - MISS, excused by the ``flow-gate`` row
     - FAIL
   * - Setup -12.5 ps, func, SS, ``core_clk``
     - unlisted, excused
     - unlisted
   * - Hold -3.0 ps, func, FF, ``seg_clk``
     - unlisted, excused
     - listed by the hold row
   * - 1 router violation
     - unlisted, excused
     - unlisted
   * - ``scripts/check.sh`` exit
     - 0
     - 1
   * - ``make test-flow-gate``
     - ran the gate alone
     - runs the gate and the CI step

Not checked
-----------

No layout was built for these runs, so the gate has not been run on a
real ``6_route`` since the change. The capture row rests on the mode
models, and if the next routed stage reads no hold miss in capture the
gate prints a note for it. A key carries no figure, so the func hold row
also lists a different hold miss at FF on ``seg_clk``, as it does for the
bad case's -3.0 ps at 2 ends. The ``listed`` lines give each miss's
figure, and you should compare them with the row's.
