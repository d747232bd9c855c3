.. ===========================================================================
.. 052-release-1.2.rst : clean-checkout sign-off of release 1.2, not ended
.. ===========================================================================

===========================================================
Run 052: clean-checkout sign-off of release 1.2, not ended
===========================================================

1 Purpose
=========

This run is release 1.2's clean-checkout sign-off: ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``b392bbf`` with an
empty ``build/``, in one uninterrupted call. The call rebuilds release 1.1
to GDS and signs it off at both levels under the release bars, with the
own checks, views, bus plan and cell count of the base, then applies both
ECOs of engineering change 1 and signs off both ECO configurations under
the release bars, with the own checks, views and bus plan of the patched
levels and the base diff. Commit ``b392bbf`` holds the figures that run
051 recorded.

2 Result: not ended
===================

The call was started at 12:38 and was stopped before its end, at 14:49, during the base top's sign-off,
because the working session ends before the call could (about four
hours: 78 minutes for the base in run 050, and 20 and 118 minutes for the
slice's and the top's ECO configurations in run 051). It is not a release
run. The parts that ended are recorded below; the whole call was run
again from a fresh clone as run 053.

=========================================== ===================== ==========
Step                                        Ended at              Result
=========================================== ===================== ==========
synthesis and layout of both levels to GDS  12:49                 built
base slice sign-off, release bars           13:15                 PASS
base top sign-off, release bars             not ended             no verdict
ECO configurations, own checks, views       not started           none
=========================================== ===================== ==========

3 Check lines
=============

The base slice's run, whose record check compared its 20 figures with
``runs/signoff.csv`` (release 1.1's figures of run 049 and 050):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base top's run had passed every group that ended by the stop, among
them ``slack``, ``ir``, ``power``, ``routing``, ``bench`` and
``gatesim``; ``drc`` and ``mutants`` were still running, so it has no
verdict:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2531 s
   PASS  ir           2 of 2 items passed, 2820 s
   PASS  routing      6 of 6 items passed, 5059 s
   PASS  gatesim      22 of 22 items passed, 5215 s

The base top's groups took about as long here as the top ECO
configuration's in run 051 (power 2531 against 3421 s, routing 5059
against 5513 s), and far longer than run 050's whole top run of 54
minutes, so the ECO configuration is not what made run 051's top run
slow. The cause was not examined. The machine's memory in use peaked at
15.4 GB, sampled every 10 s, while CI ran beside the run.

4 CI
====

A CI run of the same commit (``.ci/run`` with an empty HOME, in another
fresh clone) went on beside it from 12:38 and ended at 13:19 with
``28 passed, 0 failed``, its last steps the ECO's:

.. code-block:: text

   PASS eco-base-diff
   PASS eco-snoop_slice
   PASS eco-snoop_top
   PASS eco-check-spares
   PASS eco-bench
   PASS eco-bench-base
   28 passed, 0 failed
