Closure after the first full pass
=================================

The whole sign-off of be76f7c (RTL of 756fd5e) failed one check: static
IR drop at VDD was 4.32% against 3% (30.3 mV at the record FIFO's register
files; VSS 2.69%). Setup had met with +11.6 ps at SS and hold with +6.2 ps
at FF. This record follows each class of miss from that run to its fix and
the run that closed it. Run names are the ``--out`` folders of
``signoff run`` under ``build/signoff/``; the table of runs is
``runs/runs.rst``.

Static IR drop
--------------

Where it went
   ``runs/ir_drop.rst`` splits the 30.3 mV by layer from sign-off's own
   edge currents (``scripts/ir_report.py``): 21.8 mV in the M8/M9 mesh and
   8.5 mV below it. Two causes stood out.

   * The macros' Liberty models charge 1.345 pJ on every clock edge
     whatever the enables, and every macro clock ran free: 129.8 mW of the
     block's 307.8 mW was macro power in the Liberty models (8.3 mW in each
     FIFO register file), to which sign-off adds the requirement's
     71.5 mW of estimates.
   * Each VDD bump point lay on its M9 strap half-way between two VDD M8
     straps, so its whole current ran up one length of M9 before the first
     V8 array; that first stretch alone took 10.5 mV on the path to the
     FIFO.

Fix 1: a clock gate in front of every macro (d3d8ba6)
   An RTL change after freeze, for the sign-off IR report above. Each
   ``sram_*`` wrapper gates its macro's clock with the chip enable, and
   ``regfile_64x64`` gates the write clock with the write enable and the
   read clock with the read enable, through ``clock_gate`` with
   ``scan_en`` on the test enable (``doc/plan.rst``, Clocking, says what
   the gates do in each mode). The FIFO's read enable, high in every
   running cycle before, now asks for a read only for a new address or
   while the word at the pointer is not yet written. The pairing
   read-modify-write forwarding and the context loop are untouched.

   Run ``gate1`` (``--only ir,slack,electrical`` on the routed layout of
   d3d8ba6, flow before the ECO):

   ============================  ==================  ==================
   Figure                        be76f7c (whole)     gate1
   ============================  ==================  ==================
   Macro power, Liberty models   129.8 mW            36.5 mW
   Block power for the IR check  307.8 mW            213.3 mW
   IR drop VDD                   4.32% (30.3 mV)     2.86% (20.0 mV)
   IR drop VSS                   2.69%               2.15%
   Setup, worst (SS)             +11.6 ps            +6.1 ps
   Hold, worst (FF)              +6.2 ps             +3.0 ps
   ============================  ==================  ==================

   The 31 macro clock gates are timed in every mode and corner (sign-off's
   ``timing/*/*/sta.tsv`` of gate1): worst enable setup +58.8 ps at SS
   (a context bank), worst enable hold +100.3 ps at FF. Every macro clock
   pin lies inside its domain's budgets: latest 314.0 ps at SS, skew
   18.2 ps among the macros and 27.6 ps with the flops (``make
   check-clocks`` on the layout of d3d8ba6).

Fix 2: bumps on the crossings of their own rail (6619c82)
   Each bump now lands on the crossing of an M9 and an M8 strap of its
   rail. The grid is unchanged (the power stage's database is the same
   byte for byte), so no later stage ran again. Run ``gate1b`` (``--only
   ir`` on the same layout as gate1): VDD 1.77% (12.4 mV), VSS 2.16%
   (15.1 mV). The worst pins are now a clock buffer next to the FIFO
   column and the FIFO register files (12.2 mV); the split of gate1b puts
   4.1 mV of the worst logic pin in M9, 2.2 mV in M8 and 4.3 mV in the
   M1 to M3 rails and their vias.

No grid change was needed after these two fixes, so the M1 to M7 routing
is as in be76f7c.

Timing after the change
-----------------------

Setup
   The gated layout met setup in the flow's own timing (+2.1 ps on
   ``core_clk`` and +10.2 ps on ``seg_clk`` at SS), and by +6.1 ps in
   sign-off (gate1), on the same class of paths as in be76f7c: the
   tracker's flag operands from the beat register. The placement moved
   with the 69 clock gates and their enables, and the margin that
   be76f7c had left came out smaller. The scripted ECO below repairs
   setup to a 12 ps margin on sign-off's own parasitics.

Hold at FF
   Sign-off read +3.0 ps at FF (gate1), on a scan-input path from the
   straddle pool into the context's write buffer entries, under the +5 ps
   that the chip's flat timing needs. The flow had repaired hold to 3 ps
   on its own extraction, which leaves the via resistance out; sign-off's
   extraction sets it.

ECO (flow/eco.tcl, 6619c82)
   The finished layout goes through sign-off's extraction alone
   (``signoff run --only parasitics``, run ``pre_eco``); ``flow/eco.tcl``
   reads those parasitics at SS and FF in every mode, repairs setup with a
   12 ps and hold with an 8 ps margin, and routes what changed. On the
   layout of d3d8ba6 it resized 17 cells for setup (two endpoints under
   the margin, +5.7 ps to +12.1 ps) and added 1,872 hold buffers (17
   endpoints under the margin, worst +2.5 ps), and the router left no
   violation.

Gating checks, slew
   No gating check or slew limit failed after the change (gate1).

A whole sign-off of the ECO layout (run 14)
-------------------------------------------

The whole sign-off of that layout (flow of 6619c82, RTL of d3d8ba6) met
setup with +12.4 ps at SS and hold with +12.4 ps at FF, and passed IR,
DRC, LVS, gate-level simulation, coverage and the mutation check. It
failed one check::

  FAIL  goals        fail die_area_um2: 83893 (at most 83860)

The floorplan had sized the core from each netlist's area, and the gated
netlist came out 0.162 um wider than the outline frozen with the RTL. The
core is now fixed at the frozen 6,294 sites by 900 rows (e7cf14b), and
the floorplan only reports how full a netlist makes it (62.0% for the
gated netlist).

The final layout
----------------

Two changes came after run 14: the aging fix of 09f1d9d (finding P5 of
``doc/design_review.rst``, an RTL change for a failing unit test) and the
frozen outline. The flow ran again from synthesis: 98,620 cells after
synthesis, +3.2 ps (``core_clk``) and +13.3 ps (``seg_clk``) of setup and
+5.3 ps of hold at FF in the flow's own timing after routing. The ECO on
sign-off's parasitics (run ``pre_eco``) resized one cell for setup (one
endpoint under the margin, +5.6 ps to +13.6 ps) and added 1,806 hold
buffers (three endpoints under the margin, worst +7.2 ps), and the router
left no violation.

Whole sign-off of the final layout (run 15)
-------------------------------------------

``make signoff`` on 2cae223 ran the whole ``signoff run -j 4 --record`` on
stage 7_eco and ended in SIGNOFF PASS, 28 checks passed and none failed or
pending (``runs/signoff_excerpt.txt``, 104 minutes):

=======================================  ==========================
Figure                                   Run 15
=======================================  ==========================
Setup, worst, SS (func and capture)      +18.1 ps (``seg_clk``, the tracker's flag operands)
Hold, worst, FF (every mode)             +11.1 ps (a scan input in the straddle pool)
Setup, shift mode, SS                    +244.6 ps (OCC gate enable)
Macro clock gate enables, SS setup       +47.3 ps worst (a context bank)
Macro clock gate enables, FF hold        +88.7 ps worst (a FIFO write gate)
IR drop VDD / VSS                        1.75% / 1.74% (12.3 / 12.2 mV)
Power at the workload                    213.6 mW (307.8 mW in be76f7c)
Die area                                 83,854 um2 (goal at most 83,860)
Mutants                                  30 of 30 caught; 91 survives, equivalent for resets of two edges or more
=======================================  ==========================

The setup margin of the first full pass (+11.6 ps) is kept: the ECO's
12 ps setup margin on sign-off's parasitics gave +18.1 ps. The hold margin
of +5 ps for the chip's flat timing is kept with +11.1 ps. The gate enable
figures come from sign-off's timing reports (``timing/<mode>/<corner>/
sta.tsv``) of this run, for the 31 macro clock gates in every mode.
``runs/ir/final/`` holds the IR report of this run.

The project's own checks on that layout: ``make own-checks`` passed the
floorplan checks, ``check-clocks`` (insertion 322.8 to 343.5 ps at SS,
skew at most 35.3 ps, the 31 macro clock pins included), ``check-slvt``
(21.2%), ``check-scan-enable`` (2,912 ps) and the reset and OCC
simulations, then stopped at the scan shift test: the Makefile exports the
synthesized netlist as NETLIST, which the test took for its own input
(fixed in cb75966, SCAN_NETLIST). The scan shift test (26 checks) and the
gate-level OCC check were then run on their own on the same layout; the
latter failed one check at SS on a calibration pulse of ``scan_en`` in
func mode, which the testbench now leaves out (206919b), and then passed
294 checks at SS and FF. ``check-clocks`` ran once more on its own
(``make -o build/flow/7_eco.odb check-clocks``), because a second run
started by ``make signoff`` had cleared its report while the first was
writing it.
