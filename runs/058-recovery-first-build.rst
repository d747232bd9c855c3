.. ===========================================================================
.. 058-recovery-first-build.rst : first routed build of the power recovery
.. ===========================================================================

=====================================================================
Run 058: first routed build of the power recovery
=====================================================================

1 Build
=======

Run 058 is the recovery's first routed build of both levels, on
``cff83bb``: the levers in the RTL (``30d104f``, ``e049403``), the tree
plan's first settings (``35fd2b0``) and the top's spare placement over
taps with the gate margin in flat timing (``cff83bb``). It was built in
the main checkout's ``build/`` and then run through
``make signoff-snoop_top SIGNOFF_FLAGS=--record``, and CI ran on the same
commit.

================================ ================ ================
Figure                           Base (run 057)   Run 058
================================ ================ ================
slice setup / hold, layout tool  +15.6 / +9.8 ps  +7.0 / +6.5 ps
top setup / hold, layout tool    +114.0 / +4.5 ps +84.7 / +11.9 ps
flat setup between registers     n/r              +42.8 ps
top clock gates, flat setup SS   n/r              +90.6 ps
slices' clock gates, flat setup  n/r              +151.0 ps
block logic at spread            11.452 mW        8.915 mW
================================ ================ ================

2 What failed
=============

The sign-off of the slice passed. The top's failed in its rtl group alone,
with the other 28 groups passing:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 302 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   SIGNOFF FAIL snoop_top (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off's RTL model maps every array to flops, but an array that is
written on more than one clock stays a memory. The translation copy's
last-write record (``last_set_q``, ``last_word_q``) was one array written
on the two ways' gated clocks. Each way's record is now a register of its
own (``f69ac38``), as the intake's entries became in ``e049403``. The
model read the top without a memory after the change.

CI failed in the spare check of the top:

.. code-block:: text

   FAIL  cluster_spread         largest 75.09 um between cell centres (cluster 078), at most 6.0

The recovery's top region is 1.7 um narrower than the base's, so the
channel rows hold taps where the base's did not. The first cluster of
channel 0 met a tap, stepped over it and ran past the row's end, and its
lower row then started again at the row's west end, 75 um away. Both rows
now move west together, by one site at a time and 2 um at most, until the
cluster fits (``e811bd7``), and the cluster's cells lie within 2.92 um.

3 Gate margin
=============

Flat timing reports the worst enable of the top's and the slices' clock
gates and fails below one margin. It was seen to fail on this build with
the margin raised to 100 ps:

.. code-block:: text

   flat: top's clock gates keep 90.6 ps of setup at SS, under the margin of 100 ps

4 Not run
=========

The own checks after the sign-off command were not run by that call, which
stopped at the failing group. The power figure above is the breakdown's on
this build's netlists, taken while the power check was written. The build
was replaced by run 059's.
