.. ===========================================================================
.. 050-release-1.1.rst : clean-checkout sign-off of release 1.1
.. ===========================================================================

=============================================
Run 050: clean-checkout sign-off, release 1.1
=============================================

1 Purpose
=========

This run rebuilds both levels from a fresh clone of commit ``163070a``
with an empty ``build/`` and signs them off under the release bars, in one
uninterrupted call of ``make signoff SIGNOFF_FLAGS=--release``: the
sign-off command whole at each level, the project's own checks, the
hand-off views, the bus plan table and the cell count. The commit carries
the spare clusters and decap of run 049 and the figures that run 049
recorded in ``runs/signoff.csv``. Commit ``163070a`` is release 1.1.

2 Sequence
==========

``make signoff SIGNOFF_FLAGS=--release`` was started in the fresh clone at
05:37 and ran to its end in one call. Synthesis and the layouts of both
levels to GDS took 4 minutes. The slice's whole run under the release bars
ended in SIGNOFF PASS, its record check comparing 20 figures with
``runs/signoff.csv``, and the top's whole run then ended in SIGNOFF PASS,
with all 19 recorded figures within their bounds. The own checks, the
views, the bus plan table and the cell count followed, and all passed.
Every figure of both sign-off runs equals run 049's.

=========================================== ===================== ==========
Step                                        Wall time             Result
=========================================== ===================== ==========
synthesis and layout of both levels to GDS  4 min                 built
slice sign-off, release bars                13 min                PASS
top sign-off, release bars                  54 min                PASS
own checks, views, bus plan, cell count     7 min                 pass
whole call                                  78 min                exit 0
=========================================== ===================== ==========

The largest process took 7.2 GB, and the machine's memory in use peaked at
13.3 GB, sampled every 10 s, while a CI run of the same commit went on in
another clone for its first 17 minutes. That CI run (``.ci/run`` with an
empty HOME) ended ``22 passed, 0 failed``.

3 Check lines
=============

The slice's run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 430 s
   PASS  ir           2 of 2 items passed, 513 s
   PASS  drc          3 of 3 items passed, 721 s
   PASS  mutants      2 of 2 items passed, 779 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 245 s
   PASS  ir           2 of 2 items passed, 1527 s
   PASS  drc          3 of 3 items passed, 3207 s
   PASS  mutants      2 of 2 items passed, 3246 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snoop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks:

.. code-block:: text

   BUS LATENCY PASS
   XPROP PASS
   PASS  slvt_share  5.9 % of 12517 cells (at most 28 %)
   PASS  slvt_share  1.6 % of 36536 cells (at most 28 %)
   check_floorplan snoop_slice: all passed            (and snoop_top)
   PASS  check_spares           snoop_slice, 0 failed
   PASS  check_spares           snoop_top, 0 failed
   FLAT TIMING PASS in mode func
   FLAT TIMING PASS in mode shift
   SCAN SHIFT PASS                                   (slice, then top)
   VIEW CHECK PASS: no slice input reads hold more than 8 ps better by the view
   STANDALONE SDC PASS for snoop_slice in mode func  (and three more)
   BUS PLAN PASS: build/bus_plan/bus_table.rst
   Logic cells of the whole block: 83762, against the estimate of about 102000 (82 %).

4 Figures
=========

The figures of both levels equal those that run 049 recorded, to the last
digit that the sign-off command prints: slice setup +12.3 ps and hold
+10.7 ps, top setup +58.0 ps and hold +14.0 ps, top cell area 5,217.0 um2,
wire length 210,904 um and power 169.52 mW. The comparison with release
1.0, figure by figure, is in the record of run 049, section 5.

5 Not checked
=============

The top's DRC ran on the sign-off command's default draw of windows only.
The decap's effect on supply noise is not measured. The scan shift
simulation has no cell delays and runs one seed. The macros' figures rest
on typical-only views and empty GDS and are estimates.
