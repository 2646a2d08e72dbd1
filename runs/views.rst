Hand-off views and planted faults
=================================

The hand-off set was built with ``make handoff`` from the routed layout of
be76f7c, the layout of the whole sign-off, whose parasitics that sign-off
had extracted. The hand-off takes the flow's last stage, now the timing ECO
(``7_eco``), and no ECO had run on that layout, so its ``6_final`` files
stood in for ``7_eco``. The build took 35 to 44 s, in three sessions of
four threads that used at most 2.3 GB each. The views were committed under ``views/`` from this build, and
``views/README.rst`` describes the set and how to read it.

A second build with two threads in place of four gave the same models byte
for byte, and a rebuild from an empty ``build/handoff`` gave the same four
views.

Sign-off's ``rebuilt`` check passed on them::

  PASS  rebuilt      4 of 4 items passed, 1 s
          pass views/puffbird_cpe.lef: equals build/handoff/puffbird_cpe.lef
          pass views/puffbird_cpe_ss.lib: 0 entries differ from build/handoff/puffbird_cpe_ss.lib
          pass views/puffbird_cpe_ff.lib: 0 entries differ from build/handoff/puffbird_cpe_ff.lib
          pass views/puffbird_cpe_pins.txt: equals build/handoff/puffbird_cpe_pins.txt

The abstract check (``make check-abstract``) passed all nine of its items
on the built LEF, and ``make test-check-abstract`` showed it failing on a
copy with ``in_data[0]`` and ``in_data[1]`` swapped.

Models against flat timing
--------------------------

``make compare-views`` times one port path of each interface at each
corner, once in the model and once flat, and writes the table below to
``build/flow/reports/model/model_vs_flat.txt`` in under three minutes. The
block has no configuration port of its own, because configuration beats
arrive in band on stream 1024, so ``in_conn[10]`` stands for it.

The flat side reads the routed netlist, sign-off's parasitics of the corner
and the func constraints without input drivers. The model side reads the
model and the abstract under a top of its own, with the same clocks,
budgets, loads and reset bounds, propagated clocks and the 5% cell derate
on the block. On both sides the port budgets count from the clock edge at
the block's pin, since the model has no registers to count from, so the
slacks are larger for inputs and smaller for outputs than sign-off's. Only
the differences matter here.

.. list-table:: Worst slack of each port path (ps), model minus flat
   :header-rows: 1

   * - Port
     - Check
     - SS flat
     - SS model
     - Difference
     - FF flat
     - FF model
     - Difference
   * - ``in_data[0]``
     - setup
     - 417.4
     - 413.6
     - -3.8
     - 424.5
     - 421.5
     - -3.0
   * - ``in_data[0]``
     - hold
     - -182.2
     - -177.3
     - +4.9
     - -155.9
     - -152.6
     - +3.3
   * - ``in_conn[10]``
     - setup
     - 446.4
     - 440.8
     - -5.6
     - 433.1
     - 429.4
     - -3.7
   * - ``in_conn[10]``
     - hold
     - -214.2
     - -209.0
     - +5.2
     - -165.9
     - -161.9
     - +4.0
   * - ``in_ready``
     - setup
     - -247.9
     - -242.7
     - +5.2
     - -30.8
     - -26.6
     - +4.2
   * - ``in_ready``
     - hold
     - 435.1
     - 432.0
     - -3.1
     - 258.6
     - 255.3
     - -3.3
   * - ``out_ready``
     - setup
     - 342.7
     - 340.3
     - -2.4
     - 357.2
     - 352.5
     - -4.7
   * - ``out_ready``
     - hold
     - -210.4
     - -215.5
     - -5.1
     - -152.3
     - -153.9
     - -1.6
   * - ``out_data[0]``
     - setup
     - -142.7
     - -144.3
     - -1.6
     - 54.4
     - 54.6
     - +0.2
   * - ``out_data[0]``
     - hold
     - 419.3
     - 420.9
     - +1.6
     - 250.9
     - 250.3
     - -0.6
   * - ``seg_rst_n``
     - setup (640 ps bound)
     - 771.8
     - 768.9
     - -2.9
     - 737.1
     - 735.1
     - -2.0
   * - ``core_rst_n``
     - setup (640 ps bound)
     - 806.8
     - 802.4
     - -4.4
     - 759.6
     - 756.5
     - -3.1

The model stays within 5.6 ps of flat timing on every path. It is
optimistic by up to 5.2 ps on the hold of the ingress inputs and on the
setup of ``in_ready``, so the hub should keep that much margin on those
paths. The resets have no hold check, because their hold is cut.

Most of the difference is extraction. The models are written from the
flow's parasitics, and sign-off extracts with its own via resistances. At
SS against flat timing on the flow's parasitics, the inputs agreed within
0.3 ps and ``out_ready`` hold was the largest difference left, with the
model 7.0 ps pessimistic.

The model's delay arcs carry no OCV, while its setup and hold arcs already
contain it. Without the derate on the block, the outputs came out
optimistic by 22 to 26 ps at SS, the 5% of their clock tree and
clock-to-output path, while the inputs did not move:

.. list-table:: Outputs at SS on the flow's parasitics, model without and with the block derated (ps)
   :header-rows: 1

   * - Port
     - Check
     - Flat
     - Model, no derate
     - Model, derated
   * - ``in_ready``
     - setup
     - -242.8
     - -216.9
     - -242.7
   * - ``in_ready``
     - hold
     - 432.1
     - 455.1
     - 432.0
   * - ``out_data[0]``
     - setup
     - -144.4
     - -120.6
     - -144.3
   * - ``out_data[0]``
     - hold
     - 421.0
     - 443.4
     - 420.9

Two further points follow from the flat run. The model's clock tree arcs
(about 300 ps of latency at SS) count only where the top propagates its
clocks. In func mode OpenSTA passes no clock through the OCC gates while
``test_mode`` is held at 0 by case analysis, so the flat side lifts that
case, as ``scripts/clock_tree.tcl`` does. The model writer also leaves out
exceptions given with ``-to`` or ``-through``, which here are the bounds on
the synchronizers' first stages and on the scan outputs, so those arcs of
the model may be tighter than the constraints ask. Shift and capture modes
are not modelled.

Planted faults
--------------

``signoff/handoff.toml`` plants one fault for each of the project's own
checks. A fault is planted in sign-off's copy of the project and its build,
and the check must pass on a clean copy and fail on the planted one with
the words given. The layout checks run make with ``-o`` on the stage
databases, because in the copy the large databases are missing or their
times are not kept, and make would otherwise start the flow there.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Damage
     - Printed on the fault
     - Time
   * - ``floorplan_pins_swapped``
     - ``make check-floorplan``
     - ``tests/cases/floorplan_moved.tcl`` on the floorplan DEF
     - ``FAIL 619 north pins``
     - 29 s
   * - ``clock_late_leaf``
     - ``make check-clocks``
     - ``tests/cases/clock_late_leaf.tcl`` on the final DEF
     - ``FAIL``
     - 29 min, release only
   * - ``slvt_everywhere``
     - ``make check-slvt``
     - ``tests/cases/slvt_everywhere.tcl`` on the final DEF
     - ``FAIL SLVT``
     - 19 s
   * - ``scan_enable_slow``
     - ``make check-scan-enable``
     - ``tests/cases/scan_enable_slow.tcl`` on the final DEF
     - ``FAIL scan_en reaches``
     - 6 min, release only
   * - ``missing_reset``
     - ``tests/reset/run.sh``
     - ``tests/faults/missing_reset.patch``
     - ``out_data in all 16 offers: FAIL``
     - 2 s
   * - ``occ_test_enable``
     - ``tests/occ/run.sh``
     - ``tests/faults/occ_test_enable.patch``
     - ``window 0, counts 0 and 0: 2 and 2 pulses``
     - 1 s
   * - ``scan_chain_cut``
     - ``tests/scan/run.sh``
     - ``tests/faults/cut_chain.sh`` on the placed netlist
     - ``the pattern never came out``
     - 3.5 min
   * - ``occ_gate_always_enabled``
     - ``tests/occ_gate/run.sh`` (``make occ-gate``)
     - ``tests/faults/occ_gate_enable.sh`` on the final netlist
     - ``stray edges: FAIL``
     - 20 min, release only
   * - ``abstract_pins_swapped``
     - ``scripts/check_abstract.py``
     - ``tests/cases/abstract_swapped.py`` on the built LEF
     - ``FAIL 619 north pins``
     - 2 s

The time is that of the clean run, the planting and the run on the fault
together. The two patches make the same changes as
``tests/reset/missing_reset.sh`` and ``tests/occ/gate_test_enable.sh``,
``cut_chain.sh`` cuts the chain where ``tests/scan/broken_chain.sh`` does,
and ``occ_gate_enable.sh`` ties the gate enable that
``tests/occ_gate/gate_test_enable.sh`` ties. The gate-level OCC fault reads
the flow's extraction rather than sign-off's parasitics, because a whole
sign-off empties its output folder before its faults run. The clock,
``scan_en`` and gate-level OCC faults are planted only at a release, since
each of their runs times or simulates the final layout with its
parasitics. The first eight passed in one run (``--only faults`` with
``-j 4``, 29 minutes, and 36 on a busier machine after the faults moved to
the ECO stage)::

  PASS  faults       8 of 8 items passed, 2139 s
          pass slvt_everywhere: the command exited with 2 and printed 'FAIL SLVT'
          pass missing_reset: the command exited with 1 and printed 'out_data in all 16 offers: FAIL'
          pass occ_test_enable: the command exited with 1 and printed 'window 0, counts 0 and 0: 2 and 2 pulses'
          pass floorplan_pins_swapped: the command exited with 2 and printed 'FAIL 619 north pins'
          pass abstract_pins_swapped: the command exited with 1 and printed 'FAIL 619 north pins'
          pass scan_chain_cut: the command exited with 1 and printed 'the pattern never came out'
          pass scan_enable_slow: the command exited with 2 and printed 'FAIL scan_en reaches'
          pass clock_late_leaf: the command exited with 2 and printed 'FAIL'

The gate-level OCC fault came with the gate-level check, and passed in a
run of its own (16 minutes), with 294 checks passing on the clean copy::

  PASS  faults       1 of 1 items passed, 978 s
          pass occ_gate_always_enabled: the command exited with 1 and printed 'stray edges: FAIL'

With the release keys in place, ``--only rebuilt,faults`` passed the four
views and the six faults outside release in about three minutes.

What was not checked
--------------------

- ``--release`` runs every check and takes no ``--only``, so the runs of
  the release faults had the ``release`` keys taken out of a working copy
  of ``signoff/handoff.toml``. No release run has planted them, and the
  nine have not run together.
- The layout here is be76f7c. The floorplan, placement and scan faults ran
  on the floorplan and placed layout of d3d8ba6, which was the one on hand,
  and the others on be76f7c. After the next layout the views must be built
  and committed again, or ``rebuilt`` fails.
- ``make check-clocks`` writes its logs into ``build/flow/logs`` without
  creating it, so the clock fault's command creates it first.
- Only one path of each interface was compared, and only in func mode.

On the final layout
-------------------

``make compare-views`` on the layout of 09f1d9d after the ECO (stage
7_eco, sign-off parasitics of the whole sign-off of that layout) gave these
figures, in ps; the model stays within 4.6 ps of flat timing::

  port         interface     corner check     flat    model model-flat
  in_data[0]   ingress       ss     setup    410.7    408.2     -2.5
  in_data[0]   ingress       ss     hold    -173.7   -170.8      2.9
  in_conn[10]  configuration ss     setup    417.4    413.2     -4.2
  in_conn[10]  configuration ss     hold    -193.7   -190.2      3.5
  in_ready     ingress       ss     setup   -211.7   -210.8      0.9
  in_ready     ingress       ss     hold     415.6    417.8      2.2
  out_ready    egress        ss     setup    317.3    317.1     -0.2
  out_ready    egress        ss     hold    -197.0   -197.4     -0.4
  out_data[0]  egress        ss     setup   -129.8   -134.4     -4.6
  out_data[0]  egress        ss     hold     404.3    408.5      4.2
  seg_rst_n    reset         ss     setup    774.1    774.7      0.6
  seg_rst_n    reset         ss     hold         -        -        -
  core_rst_n   reset         ss     setup    741.0    745.5      4.5
  core_rst_n   reset         ss     hold         -        -        -
  in_data[0]   ingress       ff     setup    416.6    414.6     -2.0
  in_data[0]   ingress       ff     hold    -148.0   -145.9      2.1
  in_conn[10]  configuration ff     setup    419.6    417.5     -2.1
  in_conn[10]  configuration ff     hold    -152.0   -149.8      2.2
  in_ready     ingress       ff     setup    -15.9    -14.2      1.7
  in_ready     ingress       ff     hold     254.3    253.9     -0.4
  out_ready    egress        ff     setup    344.2    343.9     -0.3
  out_ready    egress        ff     hold    -142.6   -142.9     -0.3
  out_data[0]  egress        ff     setup     64.7     62.5     -2.2
  out_data[0]  egress        ff     hold     240.6    242.3      1.7
  seg_rst_n    reset         ff     setup    742.6    742.6      0.0
  seg_rst_n    reset         ff     hold         -        -        -
  core_rst_n   reset         ff     setup    726.5    728.8      2.3
  core_rst_n   reset         ff     hold         -        -        -
