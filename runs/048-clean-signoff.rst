.. ===========================================================================
.. 048-clean-signoff.rst : clean-checkout sign-off of release 1.0
.. ===========================================================================

=============================================
Run 048: clean-checkout sign-off, release 1.0
=============================================

1 Purpose
=========

This run rebuilds both levels from a fresh clone of commit ``4465aaa``
with an empty ``build/`` and signs them off: the sign-off command whole at
each level, the project's own checks, the hand-off views and the bus plan
table. It carries the changes of runs 046 and 047, the ECO stage in both
chains, the top LEF with the reserved band open and the outlines as
die-area goals of the locked limits. Commit ``4465aaa`` is release 1.0.

2 Sequence
==========

``make signoff SIGNOFF_FLAGS=--release`` was started in the fresh clone at
22:41. Synthesis and the layouts of both levels to GDS took 8 minutes on
four threads. The slice's whole run under the release bars then ended in
SIGNOFF PASS, with its record check comparing 20 figures against
``runs/signoff.csv``.

The top's figures had moved since run 045, mostly with the new slice views
(section 4), so its record check would have failed under the release bars.
The sign-off command refuses to record and apply the release bars in one
run. The make run was therefore stopped once the slice had passed, and
``make signoff SIGNOFF_FLAGS=--record -o signoff-snoop_slice`` went on in
the same clone. It rebuilt nothing, recorded the top's figures in a whole
run that ended in SIGNOFF PASS, and ran the own checks, the views and the
bus plan, all of which passed. A second whole run of the top under the
release bars, against the new record, followed and ended in SIGNOFF PASS
with all 19 recorded figures within their bounds.

=========================================== ===================== ==========
Step                                        Wall time             Result
=========================================== ===================== ==========
synthesis and layout of both levels to GDS  8 min                 built
slice sign-off, release bars                11 min                PASS
top sign-off, recording its figures         44 min                PASS
own checks, views, bus plan                 6 min                 pass
whole sequence, 22:41 to 23:51              70 min
top sign-off, release bars (to 00:41)       48 min                PASS
=========================================== ===================== ==========

The largest process took 7.3 GB, and the machine's memory in use peaked at
15.4 GB while the slice's run overlapped a CI run of the same commit in
another clone. That CI run ended ``21 passed, 0 failed``.

Two earlier attempts on the way to this commit failed and were fixed before
it. A clean clone of ``a361779`` reached the top's sign-off without the
slice's typical view, which only the sign-off reads, and every timing group
stopped (``corner TT: there is no file ...snoop_slice_typical.lib``). The
top's sign-off now waits for the slice's views at every corner. A clean
clone of ``455b9af`` ended in SIGNOFF FAIL at the top on DRC alone, with the
top's M7 straps 1.088 wide (run 047).

3 Check lines
=============

The slice's run under the release bars:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 118 s
   PASS  ir           2 of 2 items passed, 550 s
   PASS  drc          3 of 3 items passed, 616 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run that recorded its figures:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 581 s
   PASS  clocks       13 of 13 items passed, 790 s
   PASS  ir           2 of 2 items passed, 2074 s
   PASS  drc          3 of 3 items passed, 2622 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snoop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run under the release bars:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 571 s
   PASS  ir           2 of 2 items passed, 2356 s
   PASS  drc          3 of 3 items passed, 2848 s
   PASS  mutants      2 of 2 items passed, 2885 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snoop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks:

.. code-block:: text

   FLAT TIMING PASS in mode func
   FLAT TIMING PASS in mode shift
   SCAN SHIFT PASS                                   (slice, then top)
   VIEW CHECK PASS: no slice input reads hold more than 8 ps better by the view
   PASS  slvt_share  8.6 % of 12472 cells (at most 28 %)
   PASS  slvt_share  2.0 % of 35439 cells (at most 28 %)
   check_floorplan snoop_slice: all passed            (and snoop_top)
   XPROP PASS
   STANDALONE SDC PASS for snoop_slice in mode func  (and three more)
   BUS PLAN PASS: build/bus_plan/bus_table.rst

4 Figures
=========

The table compares the top of run 045 with this run. The slice is the same
layout as in run 045, to the figure.

======================================= ==================== ====================
Figure                                  Run 045              This run
======================================= ==================== ====================
top cells after synthesis               21,641               21,605
top setup / hold, sign-off              +100.9 / +5.4 ps     +90.1 / +10.1 ps
flat setup SS / hold FF, registers      +93.9 / +6.7 ps      +93.9 / +9.4 ps
slice view against flat, worst hold     not checked          6.2 ps SS, 3.9 ps FF
hold guard at the slices' clock pins    33 ps                15 ps
top static drop, VDD / VSS              1.746 / 1.540 %      1.49 / 1.15 %
top clock-pin slew at TT                22.1 ps              23.2 ps
top cell area                           5,001 um2            5,135 um2
top wire length                         206,640 um           209,318 um
top power, sustained workload at TT     169.7 mW             169.6 mW
ECO stage, top                          none                 hold at FF repaired
======================================= ==================== ====================

The top's setup slack at sign-off fell by 10.8 ps. The views of run 045
read setup into a slice up to 410 ps better than flat timing (run 046), so
the top's repair and its sign-off saw paths into the slices as shorter than
they are. The new views time them as flat timing does.

The top's ECO stage found hold at FF of -0.9 ps in function mode and
-2.5 ps in shift mode on its own extraction after routing, and repaired both
in one round (584 cells changed, 1,081 nets routed again, no router
violation). The slice's ECO stage changed nothing.

5 Not checked
=============

The top and slice drops are added, not computed as one grid. The ECO
stage's repair path is shown on this run only for hold. The scan shift
simulation has no cell delays and runs one seed. The macros' figures rest
on typical-only views and empty GDS and are estimates.
