.. ===========================================================================
.. 063-release-bars.rst : release bars on main from a fresh clone
.. ===========================================================================

=====================================================================
Run 063: main under the release bars from a fresh clone
=====================================================================

A fresh clone of ``2204f5d`` in its own folder, with ``build/`` empty, ran
``make signoff SIGNOFF_FLAGS=--release`` in one call under
``/usr/bin/time -v``, exit status 0, in 74 minutes with 7.2 GB of peak
memory. Its design is that of the record run 062 (``d9f73c3``). The commit
adds run 062's record figures and layout pictures, so the record group
compared this run with run 062. The routed netlists of both levels equal
run 062's to the byte.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snoop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   HANDSHAKE RESET PASS
   POWER TARGET PASS: all 8 goals met
   BUS PLAN PASS: build/bus_plan/bus_table.rst
   Logic cells of the whole block: 86677, against the estimate of about 102000 (85 %).

Both levels passed under the release bars with nothing open, and every own
check, the views, the bus plan and the cell count passed. A CI run of
``a70073b`` shared the machine for 23 minutes of it and ended ``26 passed,
0 failed``. No release number was given to this commit.
