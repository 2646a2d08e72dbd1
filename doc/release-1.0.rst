Puffbird-CPE release 1.0
========================

Verdict
-------

**SIGNOFF PASS with the release bars.** ``signoff run --release`` on the
routed block, built from a clean checkout of commit ``fc69a75`` with an
empty build folder, passed 30 checks; none failed, nothing is pending, and
four checks had nothing to judge (``lock``, ``frozen``, ``antenna``,
``levels``; see below). Its check lines are in
``runs/release-1.0/signoff_release.txt``.

The release run is ``scripts/release.sh`` (the run's own log is
``runs/release-1.0/release_log.txt`` and its step list
``runs/release-1.0/steps.txt``). It started at 08:24 UTC and ended at 10:52
UTC:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
     - Minutes
   * - layout
     - ``make gds`` and the four committed views (synthesis, scan, flow,
       pre-ECO extraction, timing ECO, GDS, LEF, SS and FF Liberty, pin list)
     - pass
     - 27
   * - signoff
     - ``signoff run signoff/puffbird_cpe.toml -j 4 --release``
     - SIGNOFF PASS, 30 passed
     - 106
   * - checks
     - ``make checks`` (floorplan, clocks, SLVT, ``scan_en``), beside sign-off
     - pass
     - 14
   * - reset, occ, scan
     - ``tests/reset``, ``tests/occ``, ``tests/scan``, beside sign-off
     - 13, 20 and 26 checks passed
     - 2
   * - occ-gate
     - ``make occ-gate`` on sign-off's parasitics, and its bad netlist
     - 294 passed; the bad netlist fails 80 of 80 windows
     - 13
   * - handoff
     - ``make handoff``
     - 33 files and the manifest
     - 1
   * - abstract
     - ``make check-abstract test-check-abstract``
     - pass; the swapped-pin abstract fails
     - 1
   * - compare-views
     - ``make compare-views``
     - pass; the table equals that of ``runs/views.rst``
     - 3
   * - manifest
     - byte comparison with the reference manifest
     - **fail** on six files, each only in a stamp; see Checksums
     - 0

The layout is the one signed off before the release: the routed DEF, the
routed netlist and the synthesis netlist of the release build have the same
SHA-256 as those of the working build made from the inputs of ``2cae223``
(RTL of ``09f1d9d``), and sign-off's ``record`` check found all 18 recorded
figures of ``runs/signoff.csv`` equal.

Repeat at ``bd08254``
---------------------

The release run was repeated on 2026-12-23 at ``bd08254`` (the notes of
``fc69a75``'s release, the stamp-free GDS writer and the file-by-file
comparison; no RTL, constraint or layout step changed), with ``bash
scripts/release.sh REFERENCE`` on a clean checkout that stood beside the
locked limits, from 13:11 to 15:46 UTC. Its records are in
``runs/release-1.0/repeat/``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - layout
     - pass
     - 29
   * - signoff
     - SIGNOFF PASS, 31 passed; ``lock`` 2 of 2 passed, ``frozen``,
       ``antenna`` and ``levels`` not applicable; faults 9 of 9, record 18
       of 18, rebuilt 4 of 4
     - 109
   * - checks, reset, occ, scan
     - pass; 13, 20 and 26 checks passed
     - 15, 0, 0, 2
   * - occ-gate
     - 294 passed; the bad netlist fails 80 of 80 windows
     - 14
   * - handoff, abstract, compare-views
     - pass; the swapped-pin abstract fails
     - 1, 1, 4
   * - compare
     - 33 of 33 files pass against a reference hand-off that ``make
       handoff`` wrote from a separate build of ``bd08254`` (28 with an
       equal SHA-256, the GDS among them; the two SPEF files differ only in
       ``*DATE`` and the three OCC records only in the lines naming the
       commit and the SPEF checksum)
     - 1

Its figures equal those below (the ``record`` check), and its GDS is
``14ba18ab...``, the stamp-free stream of the same layout.

What is delivered
-----------------

``make handoff`` writes the set into ``build/handoff/``;
``views/README.rst`` describes each file and ``doc/integration.rst`` holds
the notes for the chip team.

* GDS of the routed block (``puffbird_cpe.gds``).
* The routed netlist without and with the fill, decap and tap cells
  (``puffbird_cpe.v``, ``puffbird_cpe.physical.v``).
* The constraints of ``func``, ``shift`` and ``capture`` as written for the
  routed netlist (``constraints/``), their sources, and the copies without
  input drivers that the timing models are written from.
* SPEF at SS and FF from sign-off's extraction (one set of RC rules serves
  both corners, so the two files are the same).
* The LEF abstract, Liberty timing models at SS and FF (func mode) and the
  pin list in the hub's order; these four are committed under ``views/``
  and sign-off's ``rebuilt`` check found them equal to the release build's.
* The OCC results: the RTL run (``occ/occ_simulation.txt``) and the check on
  the routed netlist with SDF delays at SS and FF (``occ/gate.rst``,
  ``gate_ss.txt``, ``gate_ff.txt``, written by the release run at
  ``fc69a75`` and committed under ``runs/occ/``).
* ``manifest.txt`` with the commit and the SHA-256 of each file
  (``runs/release-1.0/manifest.txt``).

Sign-off figures
----------------

From ``build/signoff/puffbird_cpe/report.json`` of the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func and capture / shift)
     - +18.1 ps / +244.6 ps
   * - Setup slack, FF (func and capture / shift)
     - +130.5 ps / +390.3 ps
   * - Hold slack, FF / SS, every mode
     - +11.1 ps / +29.9 ps
   * - Static IR drop, VDD
     - 1.75% (12.3 mV); the limit is 3%
   * - Power at the workload
     - 213.6 mW
   * - Die / core / cell area
     - 83,854 / 82,590 / 19,186 um2
   * - Cells after synthesis / placed cells
     - 98,593 / 122,701
   * - Wire length
     - 1,549,860 um
   * - DRC and router violations
     - 0 and 0
   * - Bench
     - 32.000 bytes and 1.000 capsules per cycle
   * - Mutants
     - 30 of 30 caught; survivor 91 is a control mutant, equivalent under a
       reset of two edges or more
   * - Planted faults (``faults``)
     - 9 of 9 caught, the three release-only ones (``clock_late_leaf``,
       ``scan_enable_slow``, ``occ_gate_always_enabled``) among them
   * - Recorded figures (``record``)
     - 18 of 18 equal to ``runs/signoff.csv``

Own checks of the release build
-------------------------------

* Floorplan and pin order: every item passed on the floorplan and the
  placed layout, 619 north pins in the hub's order, 24 chains of 1,083 to
  1,086 flops.
* Clock insertion and skew per domain, mode and corner: 322.8 to 343.5 ps
  at SS, 207.5 to 224.8 ps at FF, skew at most 35.3 ps; the limits are
  380 ps and 60 ps.
* SLVT share: 21.22% of 122,701 cells; the limit is 32%.
* ``scan_en``: 26,112 loads through 2,127 buffers, latest 2,912.3 ps; the
  check's limit is 10,240 ps.
* Reset, OCC (RTL) and scan shift simulations: 13, 20 and 26 checks passed.
* OCC on the routed netlist with SDF delays at SS and FF: 294 checks passed,
  80 of 80 capture windows exact at each corner; with the segment clock
  gate's enable tied high it fails all 80 windows.
* Abstract: outline, pin layers and north-edge order pass; a copy with two
  pins swapped fails.
* Model against flat timing: within 4.6 ps on every compared port path, as
  in ``runs/views.rst``.

Checksums
---------

The reference is the hand-off set that ``make handoff`` wrote at ``fc69a75``
from the working build, which holds the signed-off layout. The release
script's own step compared the manifests byte for byte and failed on six
files: the GDS, both SPEF files and the three OCC records. Each differs only
in a stamp, which ``scripts/compare_handoff.sh`` (written after the release
run, at ``1dda175`` and later) leaves out and otherwise compares in full:

* the GDS in the dates of its library and structure headers: its
  23,577,212 records are otherwise equal (``scripts/gds_compare.py``);
* the SPEF in its ``*DATE`` line;
* the OCC records in the lines that name the commit (``b28aca7`` with local
  changes to ``tests/occ_gate`` in the reference, ``fc69a75`` clean in the
  release) and the checksum of the SPEF, whose date differs; their results
  are equal.

``runs/release-1.0/compare.txt`` is that comparison: 33 of 33 files pass,
27 of them with an equal SHA-256. The release manifest says ``tree
modified`` because the OCC step rewrites ``runs/occ`` in the checkout
before ``make handoff`` copies it; those three records were the only
changes in the tree, and they are the ones now committed.

The delivered files' SHA-256, from the release manifest:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``puffbird_cpe.gds``
     - ``c5c44eb8cb5f0d273b0b7e2b0cb68e653a5a2880ad368068e4c31dfab2fd5a59``
   * - ``puffbird_cpe.v``
     - ``8ec988b4aa46f7970cffe979006e7a840e2432223eccd4db0aedfd2be8721005``
   * - ``puffbird_cpe.physical.v``
     - ``ac46f38c07bec53c1ad3c73577cf96ca8d7bdd1b5c1215fb92cf3055a951ca86``
   * - ``puffbird_cpe.lef``
     - ``065350a737f7476bdb2c9a8e92339249516da67d144518f0b4d28908d113d19f``
   * - ``puffbird_cpe_ss.lib``
     - ``606aa1ead0ce3e358783f72ca128a49dc74bb411265cd580405620d3b9f2350b``
   * - ``puffbird_cpe_ff.lib``
     - ``427d68d80c9803914ec2deb12f4fa5a9a6febd522561fb151fdea78c947c227c``
   * - ``puffbird_cpe_pins.txt``
     - ``23f00efae8645b0a8687e0de132530677c0b3876dbd2e70ce171edc339fbbe80``
   * - ``puffbird_cpe_ss.spef``, ``puffbird_cpe_ff.spef``
     - ``0207bbf5bedf14b13f7c02d2a412808aab116ed2b6ed9335332ac663735c024e``

From ``1dda175`` on, ``flow/gds.py`` writes no header dates, so two builds
of the same layout give the same GDS: two runs of it on the signed-off DEF
gave ``14ba18abc0d749414e37e62a3756a6dbe49e1ac2e65f44de5e5e195344f6bc73``
both times, as did a build of ``bd08254`` from an empty build folder on a
restarted machine, and ``scripts/gds_compare.py`` found its records equal to the
release GDS. The SPEF's date comes from sign-off's extraction and stays.

Changes after the measured commit
---------------------------------

No RTL, constraint or layout step changed after ``fc69a75``. The later
commits add ``scripts/gds_compare.py``, ``scripts/compare_handoff.sh`` and
their bad cases (``make test-gds-compare``, ``make
test-compare-handoff``), ``scripts/drc_draws.sh`` for further DRC draws
with its bad cases (``make drc-draws``, ``make test-drc-draws``), drop the header dates from the GDS writer, let
the release script use the new comparison, and add these notes and the
records of the release run.

What the checks did not cover
-----------------------------

* ``lock``: not applicable in the release run, because the clean checkout
  stood in a folder with no locked limits beside it. ``signoff lock`` on a
  checkout of ``fc69a75`` beside the locked limits passed
  (``runs/release-1.0/lock.txt``), and the release run read the committed
  copy of the limits. The repeat at ``bd08254`` stood beside them, and its
  ``lock`` check passed.
* ``antenna``: the kit has no antenna rules. ``levels``: no hardened block
  inside. ``frozen``: the configuration freezes nothing.
* DRC ran the flow's KLayout deck on 175 of the die's 875 windows of
  10 um, the draw that sign-off makes; 206,055 markers in 16 rules that
  stock blocks break too are not judged. Six further draws are listed under
  Open items.
* LVS: the kit has no LVS deck; sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device. The three SRAM macro types are
  black boxes taken as their LEF pins, and their timing views are typical
  only, so paths through them are estimates.
* Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at
  0; 508 of 82,331 compare points rest on 20,000 random cycles.
* Power: activity from a run without cell delays (no glitch power); the
  macros' power is what their Liberty and the requirement's estimates
  give.

Open items
----------

* Cell count: 98,593 after synthesis against the plan's "about 83,000",
  with ``VERIFIERS`` at 2, its lowest value; the plan's default of 4 was
  not built (144,886 cells at the first synthesis, ``runs/verifiers.rst``).
* The timing ECO adds about 1,800 hold buffers for three endpoints under
  its 8 ps margin; hold ends at +11.1 ps at FF, more than the +5 ps kept
  for flat timing.
* Sign-off's SS and FF parasitics are one extraction, so the corners differ
  only in the libraries; the gate-level OCC check reads the same file at
  both corners.
* Gate-level OCC check: the first synchronizer stage has no metastability
  model; functional clock gates above the probes are held enabled; the
  20 ns after each ``test_mode`` edge and the 30 ns of the testbench's own
  ``scan_en`` calibration pulse are left out (``runs/occ/gate.rst``).
* Timing models: func mode only, and the model writer leaves out
  exceptions given with ``-to`` or ``-through``; the abstract blocks M1 to
  M9 over the whole die (``runs/views.rst``).
* Bench: the mutant-105 test compares two FIFO fills rather than an
  absolute count, and the aging grant race depends on this pipeline's
  timing, failing loudly if it moves (``runs/test_gaps.rst``).
* DRC is sampled: the release run's draw and six further draws
  (``make drc-draws``, seeds 11 to 16, on the same GDS
  ``14ba18ab...``) each ran the deck on 175 of the 875 windows and found
  0 violations, with 198,873 to 211,233 stock markers a draw
  (``runs/release-1.0/drc_draws.txt``). The draws can overlap, and how
  many distinct windows the seven cover together was not counted, since
  the window files sign-off writes do not name their place; no run covered
  the whole die.
* The release script's byte comparison failed on stamps, as described
  under Checksums; the comparison that leaves the stamps out came after
  the release run of ``fc69a75`` and passed inside the repeat at
  ``bd08254`` (33 of 33 files). The two hand-off sets compared there come
  from two builds on one machine; no build on another machine was
  compared.
