.. ===========================================================================
.. 060-release-1.3.rst : release run of release 1.3 from a fresh clone
.. ===========================================================================

=====================================================================
Run 060: release 1.3, signed off from a fresh clone
=====================================================================

1 Sequence
==========

A fresh clone of ``1edda18`` in its own folder, with ``build/`` empty, ran
``make signoff SIGNOFF_FLAGS=--release`` in one call under
``/usr/bin/time -v``, exit status 0. The design of ``1edda18`` is that of
the record run 059 (``3eb485f``): the commits between them change
documents, run records, the bus plan's label and the held-register checks.
The routed netlists of both levels equal run 059's to the byte. The step
times are read from the layouts' and reports' file times.

=========================================== ================ ==========
Step                                        Wall time        Result
=========================================== ================ ==========
synthesis and layout of both levels to GDS  3 min            built
slice sign-off, release bars                14 min           PASS
top sign-off, release bars                  54 min           PASS
own checks, views, bus plan, cell count     12 min           pass
whole call                                  83.1 min         exit 0
=========================================== ================ ==========

The largest process took 7.2 GB (7,166,388 kB, the maximum resident set
size that ``/usr/bin/time -v`` reports). A CI run of the same commit shared
the machine for 22 minutes of the slice's and top's sign-off, and ended
``25 passed, 0 failed``.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snoop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   BUS LATENCY PASS
   XPROP PASS
   PASS  check_spares           snoop_slice, 0 failed
   PASS  check_spares           snoop_top, 0 failed
   FLAT TIMING PASS in mode func
   FLAT TIMING PASS in mode shift
   SCAN SHIFT PASS
   VIEW CHECK PASS: no slice input reads hold more than 8 ps better by the view
   POWER TARGET PASS: all 8 goals met
   HELD CHECK PASS rtl: 5 runs, 24 checks
   HELD CHECK PASS netlist: 5 runs, 24 checks
   BUS PLAN PASS: build/bus_plan/bus_table.rst
   Logic cells of the whole block: 87041, against the estimate of about 102000 (85 %).

The record group compared every figure with run 059's in ``signoff.csv``
and passed at both levels, so each figure of run 059 holds for the
release. The hand-off views, their ``MANIFEST``, the bus plan table and the
layout pictures come from these databases, which equal run 059's.

2 Release 1.3 against the base
==============================

Timing at each level is the sign-off's, flat timing the project's own in
both modes (function mode, shift mode in parentheses).

======================================= ==================== ====================
Figure                                  Base (run 057)       Release 1.3
======================================= ==================== ====================
slice setup / hold                      +15.6 / +9.8 ps      +17.8 / +9.2 ps
top setup / hold                        +114.0 / +4.5 ps     +125.7 / +12.9 ps
flat setup, between registers, SS       +49.1 ps             +33.0 ps (+4588.8)
flat hold, between registers, SS        +36.6 ps (+36.6)     +37.6 ps (+37.6)
flat hold, between registers, FF        +7.5 ps (+4.3)       +9.7 ps (+9.7)
flat setup, from input ports, SS        +109.2 ps            +120.4 ps
flat hold, from input ports, FF         +9.4 ps (+18.0)      +12.9 ps (+22.2)
flat setup, to output ports, SS         +160.3 ps            +141.4 ps
flat hold, to output ports, FF          +40.0 ps (+26.5)     +34.4 ps (+35.4)
worst bus, flat setup SS                +133.7 ps            +189.6 ps
clock gate enables, flat setup SS       n/r                  +120.4 top, +53.8 slices
slice view against flat, hold SS / FF   7.5 / 3.7 ps         6.1 / 3.5 ps
slice / top static drop                 0.60 % / 1.49 %      0.59 % / 1.46 %
SLVT share, slice / top                 6.3 % / 1.9 %        5.2 % / 1.3 %
spare share, slice / top                1.78 % / 2.06 %      1.76 % / 2.02 %
spare reach, slice / top                12.9 / 13.2 um       12.8 / 13.6 um
decap, slice / top                      1,198 / 5,377        1,213 / 5,115
synthesized cells, slice / top          9,286 / 21,689       9,279 / 20,686
logic cells of the block                84,972               87,041
======================================= ==================== ====================

The top's decap count is lower than the base's and above release 1.2's
4,820; the recovery's gates and smaller tree leave the top's rows with
other free stretches.

Power is the breakdown's at TT over the whole run, in mW, logic without
the macros' stated 71.5 mW, with each slice in its own context.

=============== ====== ====== ====== ====== ====== ====== ============ ============
Context         Clock  Clock  Seq.   Seq.   Comb.  Comb.  Logic base   Logic 1.3
                base   1.3    base   1.3    base   1.3
=============== ====== ====== ====== ====== ====== ====== ============ ============
top's own logic 1.992  1.326  2.735  1.815  1.457  1.318  6.208        4.478
slice 0         0.550  0.460  0.508  0.380  0.281  0.258  1.360        1.115
slice 1         0.540  0.443  0.497  0.355  0.230  0.214  1.288        1.029
slice 2         0.550  0.460  0.510  0.380  0.249  0.236  1.330        1.094
slice 3         0.541  0.443  0.502  0.361  0.201  0.195  1.265        1.017
block           4.173  3.131  4.751  3.291  2.417  2.221  11.452       8.734
=============== ====== ====== ====== ====== ====== ====== ============ ============

At ``shared`` the block's logic fell from 9.841 to 6.888 mW and at
``latency`` from 8.157 to 5.188 mW. Over the throughput window of
``spread`` it fell from 12.533 to 9.834 mW. By unit at ``spread`` the
largest savings are the top's tree (0.685 mW), the slices' trees (0.422 mW
over four contexts), the pending table (0.347 mW), the slice's input
register (0.208 mW over four contexts) and the command station (0.202 mW);
the breakdown's report (``make power-breakdown``, sections 4 and 7) gives
every unit of both levels. The sign-off command's figures, recorded and
not judged, are 35.49 mW for the slice and 167.35 mW for the block,
against 35.73 and 170.05 mW in the base.

3 Not run
=========

The sign-off command's DRC ran on its default draw of windows, as in every
earlier run.
