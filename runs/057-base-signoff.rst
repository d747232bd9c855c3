.. ===========================================================================
.. 057-base-signoff.rst : sign-off and power breakdown of the release 1.3 base
.. ===========================================================================

=====================================================================
Run 057: the release 1.3 base, signed off, and its power breakdown
=====================================================================

1 Base
======

The base of release 1.3 is release 1.2's RTL with engineering change 1 in
the RTL proper (``4544a98``), the credit-count path's fix (``46990ce``), a
spare cluster beside each channel's reset station (``544bbef``) and the
routed top's proof (``0d2de81``). The power levers of the trial of run 056
left ``rtl/`` in ``0a1f87f``. The slice LEF's clipped clock pin, the
top's ECO hold target of 3 ps and the 310 ps outside ``scan_out[4]``,
which run 056 brought in, stay.

The first build of the base placed 1,043 decap cells in the slice and
4,691 at the top, below release 1.2's 1,165 and 4,820. With 3 um and then
6 um of register reach the slice held 1,080 and 1,116 cells, with every
stretch beside a clock buffer or register used, so reach was not the
limit: each stretch kept half its width free. Each stretch now keeps 35 %,
decap stops at 30 % of the free rows, and stretches beyond reach take
decap last (``8aa14b6``). The spare check fails a level with less decap
than release 1.2's, and was seen to fail on that first slice ("1043
cells, at least 1165").

2 Sequence
==========

A fresh clone of ``8aa14b6`` in its own folder, with ``build/`` empty,
ran ``make signoff SIGNOFF_FLAGS=--record`` in one call, exit status 0.
The step times are read from the layouts' and reports' file times.

=========================================== ================ ==========
Step                                        Wall time        Result
=========================================== ================ ==========
synthesis and layout of both levels to GDS  3 min            built
slice sign-off                              12.6 min         PASS
top sign-off                                61.5 min         PASS
own checks, views, bus plan, cell count     10 min           pass
whole call                                  88.9 min         exit 0
=========================================== ================ ==========

The largest process took 7.7 GB (7,718,200 kB, the maximum resident set
size that ``/usr/bin/time -v`` reports). A CI run of ``57a0453`` shared
the machine for 23 minutes of the top's sign-off.

.. code-block:: text

   SIGNOFF PASS snoop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   PASS  levels       1 of 1 items passed, 0 s
   BUS LATENCY PASS
   XPROP PASS
   FLAT TIMING PASS in mode func
   FLAT TIMING PASS in mode shift
   VIEW CHECK PASS: no slice input reads hold more than 8 ps better by the view
   SCAN SHIFT PASS
   BUS PLAN PASS: build/bus_plan/bus_table.rst
   Logic cells of the whole block: 84972, against the estimate of about 102000 (83 %).

The SLVT share (6.3 % of the slice's cells, 1.9 % of the top's), the
floorplan, band and chain checks of both layouts, the spare check, the
standalone SDCs of both levels and modes and the power breakdown passed
too.

3 Figures against release 1.2
=============================

The table compares the base with release 1.2 (run 051, its ECO
configurations). Slacks are the sign-off command's, worst over corners and
modes.

=============================== ==================== ====================
Figure                          Release 1.2 (051)    Base (057)
=============================== ==================== ====================
slice setup / hold              +12.3 / +10.7 ps     +15.6 / +9.8 ps
top setup / hold                +58.0 / +14.0 ps     +114.0 / +4.5 ps
slice static drop               0.58 %               0.60 %
top static drop                 1.49 %               1.49 %
top clock slew at TT            30.4 ps              30.5 ps
slice power (sign-off)          35.65 mW             35.73 mW
block power (sign-off)          169.53 mW            170.05 mW
slice cells, synthesis          9,286                9,286
top cells, synthesis            21,521               21,689
slice cell area                 2,191.8 um2          2,236.6 um2
top cell area                   5,217.0 um2          5,232.5 um2
flat registers, setup / hold    +42.0 / +11.7 ps     +49.1 / +7.5 ps
slice decap                     1,165 cells          1,198 cells
top decap                       4,820 cells          5,377 cells
=============================== ==================== ====================

The cell areas hold the decap. The top's worst setup path now runs from
``upd_data[0]`` to the pending table's arrival count (+114.0 ps at SS).
Its worst hold is +4.5 ps at FF in shift mode, from the AHB write data to
the scratch register, and +7.1 ps at FF in function mode, on the scan
path from one pending-table entry to the next. The top's ECO stage found every check
met after routing (hold +4.3 ps at FF in shift mode by the layout tool)
and changed nothing.

4 Credit-count path
===================

``runs/057-credit-path.tcl`` reads the routed top at SS alone and reports
the worst setup path into the slice credit counters:

.. code-block:: text

   Startpoint: u_reconcile.recon_fence_q[2]$_DFFE_PP_
   Endpoint: u_steer.credit_count_q[1][4]$_SDFF_PP0_
                                209.0   slack (MET)
   No paths found.
   credit path: u_pending_table.order_head_q[3]$_SDFF_PP0_/QN drives  8 loads

The second report, from the order head to the counters, finds no path,
because a line grant is now charged from the registered grant. The path
read +58.0 ps by the sign-off command and +42.0 ps flat in release 1.2
(run 051), and +148.7 ps on release 1.0's databases. It reads +209.0 ps by
the layout tool now, and the top's worst path lies elsewhere.

5 Sign-off time
===============

The groups' times in the top's sign-off are given below (s). The command
runs four jobs at once, and a group's time runs from its start to its
last job's end.

=========== ====== =========== ====== =========== ======
Group       Time   Group       Time   Group       Time
=========== ====== =========== ====== =========== ======
mutants     3689   power       1719   slack       573
drc         3597   clocks      1712   equiv       388
gatesim     2995   macros      1567   rtl         343
ir          2906   coverage    1489   lvs         258
routing     2765   bench       861    crossings   157
=========== ====== =========== ====== =========== ======

The other groups took: corners, parasitics and electrical 573, design 51,
grid 50, structure 35, size 32, placement 26 and antenna 16 s, and lock,
levels and goals under 1 s. sdc, exceptions and constrained ended with
clocks at 1712 s.

The slice's run took 12.6 minutes, with its groups at: mutants 758,
drc 682, gatesim 671, ir 506, coverage 492, clocks, sdc, constrained and
exceptions 486, rtl 441, bench 394, power 381, slack, corners,
parasitics and electrical 376, macros 238, routing 103, equiv 58,
crossings 50, lvs 45 and design 25 s, the rest under 20 s.

The routing group runs the router's rule check over the die in three
strips (x below 55.2 um, 55.2 to 137.2 um, and the rest, over the
slices), one after another and each on four threads, which take all four
job slots. A strip that reports markers is checked again on a coarser
tile grid. Here the first grid gave 45, 30 and 6 markers, nearly all on
M2 and M5 at the tiles' own edges (y = 54.99 and 12.98 um), and the
second 12, 27 and 0, at other places. The group passed with 0
violations. Its six passes took 7.2, 4.9, 11.7, 2.4, 5.7 and 13.2
minutes, 45 minutes in all, and the DRC windows waited for free slots
while they ran.

The logs of runs 050 and 053 are no longer kept. Their records give the
top's drc group 3207 s in run 050 (54 minutes in all) and the routing
group 4606 s in run 053 (99 minutes), most of it in four tiles of 10 to 27
minutes. Four long tiles in run 053 match the second pass over the two
western strips here, so the same re-checks are the likely cause, with
the tiles' time growing while a CI run shared the machine. Why run 050's
routing group needed no long tiles cannot be read from its record.

6 Power breakdown
=================

``make power-breakdown`` on the run's databases took 2 min 16 s. Its
generated report is ``057-breakdown.rst``. The block at ``test=spread`` is
given below (mW).

=============== ===== ========== ============= ======= ====== ======
Context         Clock Sequential Combinational Leakage Logic  Macro
=============== ===== ========== ============= ======= ====== ======
top's own logic 1.992 2.735      1.457         0.025   6.208  7.500
slice 0         0.550 0.508      0.281         0.021   1.360  16.000
slice 1         0.540 0.497      0.230         0.021   1.288  16.000
slice 2         0.550 0.510      0.249         0.022   1.330  16.000
slice 3         0.541 0.502      0.201         0.022   1.265  16.000
block           4.173 4.751      2.417         0.111   11.452 71.500
=============== ===== ========== ============= ======= ====== ======

The slices equal run 055's figures. The top's own logic reads 6.208 mW
against 5.855 mW in run 055, 0.25 mW of it in the clock tree: the tree
builder took BUFx12f for all 378 of its buffers, where the trial of run
056 took 188 BUFx12f and 203 BUFx8. The logic at ``shared`` and
``latency`` is 9.84 and 8.16 mW. The census finds 218 of 3,159 slice
flops and 2,233 of 5,865 top flops clocked at every edge. The buses'
lanes switch 0.074 mW on the command bus and 0.073 mW on the response
bus, from 0.006 mW for the command lane to slice 0 to 0.031 mW for the
one to slice 3, which crosses three slices.

The recovery plan (specification, section 10.1) takes these figures and
the trial's. Its reachable saving is about 1.3 mW by the breakdown and
2.24 mW (19.5 %) measured on the trial.

7 Not checked
=============

- The release bars were not applied, since the command refuses
  ``--release`` with ``--record``.
- The routed top's proof ran in CI of ``57a0453`` and ``0327633``, on
  netlists equal to this run's to the byte (``make equiv-snoop_top``,
  EQUIVALENT), not in this run's folder. Both CI runs ended ``24 passed,
  0 failed``.
- The cause of the top's tree taking only BUFx12f was not examined.
- The decap's effect on supply noise is not measured.
