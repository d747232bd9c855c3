.. ===========================================================================
.. 051-eco-change-1.rst : engineering change 1, metal-only ECO of release 1.1
.. ===========================================================================

=====================================================================
Run 051: engineering change 1 as a metal-only ECO, figures recorded
=====================================================================

1 Purpose
=========

This run applies engineering change 1 (*Snoop-invalidate responder:
interface*, section 11) to the routed databases of release 1.1 as a
metal-only ECO at both levels, signs off both ECO configurations and
records their figures (``SIGNOFF_FLAGS=--record``). The change adds a
line scrub on correction in every slice and reads revision 0x02 in the ID
register at the top. The run also answers two questions left open by
release 1.1: why the top's setup fell on its credit-count path, and why
the top synthesized to 21,640 cells in release 1.1 and 21,605 in 1.0 from
the same RTL (sections 7 and 8).

The run was made in a checkout of commit ``a56e80f``, whose design,
scripts and configurations equal those of ``b392bbf``, with an empty
``build/``. Make rebuilt release 1.1's databases of
both levels with the unchanged scripts, applied the RTL patch to a copy,
resynthesized the patched RTL for the equivalence checks, ran the ECO
stage at each level, wrote the patched slice's views and GDS, and ran
``make eco-signoff-snoop_top SIGNOFF_FLAGS=--record``, which signs off the
slice's ECO configuration first, then ``make eco-checks eco-views
eco-bus-plan eco-bench-base eco-base-diff``.

2 The base
==========

``make eco-base-diff`` (``eco/check_base_diff.sh``) compares the checkout
with ``163070a`` and fails on any difference outside ``eco/``, the ECO
configurations ``signoff/*_eco.toml``, the Makefile's ECO lines, ``.ci/``,
``doc/``, ``runs/`` and ``README.rst``. It passed:

.. code-block:: text

   BASE DIFF Makefile +217 ECO
   BASE DIFF Makefile +218 ECO  # Engineering change 1 on release 1.1
   BASE DIFF Makefile +219 ECO  include eco/eco.mk
   BASE DIFF PASS: 26 files differ from 163070a, all ECO files

``make eco-base-xor`` then compared, layer by layer, each level's GDS
written from this run's rebuilt base with the GDS of a build of
``163070a`` in a fresh clone (``ECO_REFERENCE`` set to that clone's
``build/``), with ``eco/gds_xor.py`` in tiles of 40 um. Both found no
difference (the GDS header carries the time of writing, so a digest
cannot show it):

.. code-block:: text

   GDS XOR PASS: no difference on 37 layers      (snoop_slice, 23.2 s)
   GDS XOR PASS: no difference on 48 layers      (snoop_top, 217.6 s)

The base sign-off figures against run 050's are compared by the release
run (run 052), which signs off the rebuilt base under the release bars
before the ECO configurations.

3 The patches
=============

Each level's patch is a readable file in ``eco/`` (``snoop_slice_patch.txt``
and ``snoop_top_patch.txt``), written from the RTL change: each spare gate
used with what each of its inputs and its output connect, and each load
moved to a new net, with a comment naming the RTL condition. The ECO stage
(``eco/eco_stage.tcl``) reads the base's final database and extraction,
resolves every signal named ``INSTANCE/PIN`` to its net in the base, cuts
each used spare input from its tie, connects the patch, routes the touched
nets incrementally within the level's layers and routing obstructions,
writes the patched database and DEF, extracts it again and writes
``eco.rpt``.

Slice (scrub = hit_q and error_corrected_q and hit_way_q equal to
error_way_q; write-back = change_q or scrub):

========================= =========================================== ==========================
Spare gate (cluster)      Inputs, from the base's nets                Output, RTL term
========================= =========================================== ==========================
``spare_011_xor2``        hit_way_q[0] QN, error_way_q[0] QN          way bit 0 differs
``spare_011_inv_0``       hit_way_q[2] QN                             hit_way_q[2]
``spare_011_inv_1``       error_way_q[2] QN                           error_way_q[2]
``spare_011_mux2`` (AO22) both polarities of hit and error way bit 2  way bit 2 differs
``spare_014_xor2``        hit_way_q[1] QN, error_way_q[1] QN          way bit 1 differs
``spare_014_nor2_0``      hit_q QN, error_corrected_q QN              hit with a corrected error
``spare_014_nor2_1``      way bits 0 and 1 differ                     way bits 0 and 1 match
``spare_014_nand2_0``     the two terms above                         not scrub, low bits
``spare_014_oai22``       the term above, bit 2 differs, change_q QN  write-back = change or
                          (B2 left on its tie)                        scrub
``spare_014_inv_0``       write-back                                  not write-back
========================= =========================================== ==========================

The two loads of change_q's QN that the change moves, ``_15571_/B`` (the
next state of the write-back enable ``writeback_write_q``) and
``_11056_/C`` (``compare_match``, the correction stage's forwarding
select), take the new net ``eco_write_back_n``. change_q's scan load stays.
The stage cut 20 inputs from their ties (8 in ``spare_011``, 12 in
``spare_014``) and routed 23 nets again, 197.4 um in all, within the slice's layers,
with 0 router violations.

Top (ID bits 8 and 9 of the read data):

========================= =========================================== ==========================
Spare gate (cluster)      Inputs                                      Output, RTL term
========================= =========================================== ==========================
``spare_070_inv_1``       left on its tie                             constant 1 into
                                                                      ``_35995_/C2``: ID leaves
                                                                      bit 8
``spare_070_oai22``       bit 8's two select terms, bit 9's C1 term   not bit 9's new C1 term
                          (B2 left on its tie)
``spare_070_inv_0``       the term above                              bit 9's C1 term with ID
                                                                      added, into ``_35998_/C1``
========================= =========================================== ==========================

The stage cut 4 inputs from their ties and routed 8 nets again, 25.3 um in
all, with 0 router violations.

Both levels were patched from spares within reach: no buffer or inverter
was needed for timing, slew or hold, and no spare flop was used. The
clusters are the ones nearest the changed logic: spare_011 and spare_014
stand 2 to 6 um from the correction stage's registers in the slice, and
spare_070 beside both read-data gates at the top.

4 Sign-off
==========

Both ECO configurations ended in SIGNOFF PASS, and ``--record`` wrote
their figures to ``runs/signoff.csv`` (rows ``snoop_slice_eco`` and
``snoop_top_eco``). The frozen check kept all seven items against release
1.1's rebuilt layouts, and the goals on its figures passed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 68 s          (slice)
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  rtl          7 of 7 items passed, 798 s
   PASS  slack        36 of 36 items passed, 175 s
   PASS  gatesim      24 of 24 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1166 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS snoop_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed, 162 s         (top)
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  rtl          6 of 6 items passed, 1049 s
   PASS  slack        42 of 42 items passed, 1192 s
   PASS  gatesim      24 of 24 items passed, 6178 s
   PASS  drc          3 of 3 items passed, 6888 s
   PASS  mutants      2 of 2 items passed, 7058 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS snoop_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check's figures: slice 0 cells added, removed, resized and
moved, 65 nets rerouted; top 0, 0, 0, 0 and 8. The slice's count of
rerouted nets is above the ECO stage's 23 because the router moved the
wires of neighbouring nets aside. ``equiv`` compared each patched layout
with a resynthesis of the patched RTL (9,286 cells in the slice, 21,521 at
the top; the recorded ``synth_cells``) and ``rtl`` that netlist with the
patched RTL. The bench ran its runs with the six new tests in the run
``change_1`` on the patched RTL, and the gate-level bench ran on the
patched netlists.

Three mutants of the patched slice survive, of the same kinds as release
1.1's three: 18 (all) and 100 (control) at ``snoop_tag_pipe.sv`` line
275 change only when ``correct_load`` loads for line writes, and 104
(control) at line 92 keeps the pipeline's valid bits through a link reset
shorter than the eight cycles that the plan requires. Slice mutants 96.7 %
(all) and 90 % (control), top 100 % and 100 %; line and branch coverage
100 % at both levels.

The top's run took 118 minutes against run 050's 54 for the base top.
Its power, routing and DRC groups each took about twice as long as in run
050. The cause was not examined.

5 Own checks on the ECO'd levels
================================

``make eco-checks eco-views eco-bus-plan eco-bench-base eco-base-diff``
passed, 12.6 minutes:

.. code-block:: text

   BUS LATENCY PASS
   XPROP PASS
   PASS  slvt_share  5.9 % of 12517 cells (at most 28 %) in build/eco/snoop_slice/layout/final.def
   PASS  slvt_share  1.6 % of 36536 cells (at most 28 %) in build/eco/snoop_top/layout/final.def
   PASS  band_m6_free           0 M6 shapes in a reserved band      (slice, and top)
   INFO  spare_share_left       1.771% (38.8 of 2191.8 um2 of standard cells), 29 of 31 clusters untouched
   PASS  check_spares_eco       snoop_slice, 0 failed
   INFO  spare_share_left       1.938% (101.1 of 5217.0 um2 of standard cells), 78 of 79 clusters untouched
   PASS  check_spares_eco       snoop_top, 0 failed
   FLAT TIMING PASS in mode func
   FLAT TIMING PASS in mode shift
   SCAN SHIFT PASS                                   (slice, then top)
   VIEW CHECK PASS: no slice input reads hold more than 8 ps better by the view
   STANDALONE SDC PASS for snoop_slice in mode func  (and three more)
   BUS PLAN PASS: build/eco/bus_plan/bus_table.rst
   ECO BENCH BASE PASS: 7 tests fail on the base RTL
   BASE DIFF PASS: 26 files differ from 163070a, all ECO files

``make eco-bench-base`` runs the patched bench on release 1.1's RTL and
passes only if every new test fails there. Its failure lines:

.. code-block:: text

   revision: BENCH FAIL ID reads 534e0118, expected 534e0218 (test revision, cycle 228, time 28321)
   scrub_push: BENCH FAIL acknowledgment 0281ad35, expected 0081ad35, command 000000000016815c80bad352 accepted at 316 (test scrub_push, cycle 332, time 41111)
   scrub_lower: BENCH FAIL acknowledgment 0291ad35, expected 0091ad35, command 000000000016c15d80bad352 accepted at 463 (test scrub_lower, cycle 478, time 59215)
   scrub_clean: BENCH FAIL acknowledgment 0281ad35, expected 0081ad35, command 000000000017015e40bad352 accepted at 276 (test scrub_clean, cycle 290, time 35903)
   scrub_update: BENCH FAIL acknowledgment 02a17eaa, expected 00a17eaa, command 000000000017215ec0b7eaa2 accepted at 4120 (test scrub_update, cycle 4134, time 512559)
   scrub_kill: BENCH FAIL acknowledgment 02f1412f, expected 00f1412f, command 000000000017415ee0b412f1 accepted at 397 (test scrub_kill, cycle 412, time 51031)
   change_1: BENCH FAIL ID reads 534e0118, expected 534e0218 (test change_1, cycle 228, time 28321)

The scrub tests fail on release 1.1 where a probe behind an unscrubbed
line reports the corrected error again (bit 25 of the acknowledgment).
``scrub_clean`` pushes a clean line in way 0 while one stored bit of the
hit word is inverted at a sweep of edges: a flip before the read makes the
push a scrub, and release 1.1 fails on those cases. Its cases with the
flip after the read, the clean hits proper, pass on both releases, since a
clean hit writes nothing in both, so that property alone does not tell
them apart. The run
``change_1`` stops on the ID read before its scrub checks.

The ECO spare check was also seen to fail on two bad inputs: the patched
slice checked against a patch list with ``spare_014_inv_0`` left out (4
items failed), and release 1.1's slice checked against the patch list (4
items failed).

6 Figures, release 1.1 and 1.2
===============================

The table compares release 1.1 (run 049) with release 1.2 (this run). To
the sign-off command's last digit, the slice's setup went from 12.258 to
12.257 ps and its hold from 10.733 to 10.661 ps, and the top's setup and
hold are unchanged at 57.997 and 14.003 ps. Setup is at SS and
hold the worst over SS and FF; flat figures are function mode unless
named.

======================================== ====================== ======================
Figure                                   Release 1.1 (run 049)  Release 1.2 (run 051)
======================================== ====================== ======================
slice setup / hold, sign-off             +12.3 / +10.7 ps       +12.3 / +10.7 ps
top setup / hold, sign-off               +58.0 / +14.0 ps       +58.0 / +14.0 ps
flat, between registers, setup SS /      +42.0 / +11.7 ps       +42.0 / +11.7 ps
hold FF
flat, from input ports, setup SS /       +58.3 / +13.8 ps       +58.3 / +13.8 ps
hold FF
flat, to output ports, setup SS /        +84.7 / +43.9 ps       +84.7 / +43.9 ps
hold FF
flat, port paths, hold FF, shift mode    +21.1 ps in, +45.4 out +21.1 ps in, +45.4 out
slice view against flat, worst hold      6.5 ps SS, 3.9 ps FF   6.5 ps SS, 3.9 ps FF
slice static drop, VDD / VSS             0.58 / 0.60 %          0.58 / 0.60 %
top static drop, VDD / VSS               1.49 / 1.14 %          1.49 / 1.14 %
slice power, sustained workload at TT    35.65 mW               35.65 mW
top power, sustained workload at TT      169.52 mW              169.53 mW
placed cells, slice / top                12,517 / 36,536        12,517 / 36,536
cell area, slice / top                   2,191.8 / 5,217.0 um2  2,191.8 / 5,217.0 um2
wire length, slice / top                 138,657 / 210,904 um   138,770 / 210,907 um
spare gates free, slice                  all of 31 clusters,    10 used, 29 clusters
                                         39.8 um2 (1.81 %)      untouched, 38.8 um2
                                                                (1.77 %) left
spare gates free, top                    all of 79 clusters,    3 used, 78 clusters
                                         101.4 um2 (1.94 %)     untouched, 101.1 um2
                                                                (1.94 %) left
SLVT share, slice / top                  5.9 / 1.6 %            5.9 / 1.6 %
top clock-pin slew at TT                 30.4 ps                30.4 ps
======================================== ====================== ======================

The slack of every path that the patch touches, from the ECO stage's
report (the layout tool's timing on the base's and the patched
extraction, function mode; the sign-off figures above are the sign-off
command's):

========================================= =============== ===============
Pin, slice                                Setup SS (ps),  Hold FF (ps),
                                          1.1 to 1.2      1.1 to 1.2
========================================= =============== ===============
``_11056_/C``, forwarding select          302.8 to 86.9   74.3 to 97.6
(compare_match)
``_15571_/B``, write-back enable          1035.9 to 764.1 23.2 to 46.3
change_q QN                               302.8 to 234.7  23.2 to 29.1
error_corrected_q QN                      828.2 to 151.2  24.8 to 37.0
error_way_q[0] QN                         990.9 to 96.8   24.3 to 36.6
error_way_q[1] QN                         972.4 to 104.2  21.7 to 34.4
error_way_q[2] QN                         983.8 to 128.8  25.5 to 39.1
hit_q QN                                  946.2 to 195.5  22.4 to 26.7
hit_way_q[0] QN                           1007.9 to 86.9  24.3 to 37.5
hit_way_q[1] QN                           989.7 to 107.7  26.1 to 29.0
hit_way_q[2] QN                           978.8 to 93.9   37.3 to 44.3
========================================= =============== ===============

========================================= =============== ===============
Pin, top                                  Setup SS (ps),  Hold FF (ps),
                                          1.1 to 1.2      1.1 to 1.2
========================================= =============== ===============
``_35998_/C1``, ID read data bit 9        728.2 to 562.7  60.0 to 73.3
``_35997_/Y``, bit 9's gate               728.2 to 686.6  60.0 to 73.3
``_35995_/C2``, ID read data bit 8        584.7 to        unconstrained
                                          unconstrained
                                          (constant 1)
``rebuffer2091/Y``, bit 8's select        278.1 to 276.6  218.4 to 219.0
``load_slew13533/Y``                      508.1 to 508.2  unconstrained
========================================= =============== ===============

The correction stage's forwarding select keeps 86.9 ps of setup, the
least of the touched paths, and the slice's worst setup path (12.3 ps) is
not among them, because the scrub is taken from the registers after the
compare. No touched path needed a buffer for timing, slew or hold.

7 The top's credit-count path
=============================

Release 1.1's top had its worst setup path from
``u_pending_table.order_head_q[4]`` to ``u_steer.credit_count_q[0][4]``,
launched 48 ps after its capture. ``runs/051-credit-path.tcl`` times that
path at SS alone on the routed top of a fresh build of release 1.0
(``4465aaa``) and of release 1.1 (``163070a``), with the clock paths of
both registers expanded:

======================================== ============== ==============
Part of the path, SS                     Release 1.0    Release 1.1
======================================== ============== ==============
launch clock at the register             294.6 ps       288.0 ps
capture clock at the register            233.8 ps       238.6 ps
launch after capture                     60.8 ps        49.4 ps
clock reconvergence pessimism removed    18.1 ps        20.4 ps
net skew against the path                42.7 ps        29.0 ps
data path, clock pin to D                996.8 ps       1,112.3 ps
setup time of the capturing register     32.0 ps        20.9 ps
slack                                    +132.7 ps      +42.0 ps
loads of the launching register's QN,    14             56
synthesized netlist
======================================== ============== ==============

The clock paths are not the cause. Both trees clock the launching register
after the capturing one, and release 1.1's skew costs the path 13.7 ps
less than release 1.0's. The path lost 90.7 ps of slack because its data
path is 115.5 ps longer. The gates differ from the launching register on:
in release 1.0 the register's output drives 14 loads in the synthesized
netlist and reaches the credit count through AO32, AO33 and AO331 terms
and an AND3; in release 1.1 it drives 56 loads, and the path runs through
AO332, OA332 and two OR3 gates, one of which drives 10.2 fF with 87.6 ps of
delay. The synthesized netlists differ because one input of synthesis
differs (section 8). In release 1.0 the path was not the top's worst, with
132.7 ps of slack by this timing; the worst then was an input port path.

A fix needs the base layers: a different mapping of the order-head decode
(for example a duplicated order-head register for the credit count, or
the credit path in a path group of its own in synthesis), then placement,
tree and routing anew. It is listed for the next base release in the
README. This metal-only release does not make it, and the top keeps the
slack that release 1.1 signed off.

8 The top's cell count in release 1.0 and 1.1
=============================================

The top's synthesis reads the RTL, the constraints, its scripts and the
slice's timing view at SS (``snoop_slice_slow.lib``), which stands for
each slice instance. The list of its inputs and their checksums
(``build/snoop_top/synth/inputs.sha``) of fresh builds of ``4465aaa`` and
``163070a`` differs in one line only: the slice's timing view. Release 1.1
rebuilt the slice with spares, decap and the feedthrough buffers beside
their pins, so the slice's view gives other input capacitances and output
delays at its pins, synthesis sees other slack at the top's logic towards
the slices, and its mapper chooses other gates throughout the timing-bound
logic. By function the largest changes are OA21 +107, XOR2 -94, OR2 -59
and AND2 +57 cells.

Synthesizing release 1.1's RTL and scripts with release 1.0's slice view
in place of its own gave 21,605 cells, the count of release 1.0, so the
slice's view alone accounts for the 35 cells.

9 Not checked
=============

The release run from a fresh clone of the release commit, with the layout
XOR of the rebuilt base against a build of ``163070a`` and the base
sign-off figures against run 050's, is run 052 (its record). The cause of
the top ECO run's longer power, routing and DRC groups was not examined.
The decap's effect on supply noise is not measured, the scan shift
simulation has no cell delays and runs one seed, and the macros' figures
rest on typical-only views and empty GDS, as in release 1.1.
