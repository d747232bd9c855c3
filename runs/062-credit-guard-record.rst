.. ===========================================================================
.. 062-credit-guard-record.rst : credit counters' setup guard, record run
.. ===========================================================================

=====================================================================
Run 062: the credit counters' setup guard and the record run
=====================================================================

1 Cause and fix
===============

Run 061 left the credit counters' worst setup path at +137.3 ps at SS by
the layout tool, under release 1.0's +148.7 ps that the release 1.3 plan
keeps for them. Synthesis of the changed RTL had built a deeper steering
decision from the reconcile stage's fence register ahead of the counters'
adders, and the layout's repair to zero slack did not touch a path with
137 ps to spare.

The top's setup repair at placement, after the clock tree and at global
route now meets an uncertainty of 207 ps at the counters' clock pins, 170
ps above the constraints' 37 ps (``d9f73c3``). The guard is released
before each report, so neither the reports, the ECO stage's checks nor the
written constraints carry it, and it stops the stage when it matches no
pin. The netlist is run 061's.

.. code-block:: text

   Startpoint: u_pending_table.send_count_q[1][1]$_SDFF_PP0_
   Endpoint: u_steer.credit_count_q[3][4]$_SDFF_PP0_
                                246.9   slack (MET)

2 Record run
============

``make signoff SIGNOFF_FLAGS=--record`` on ``d9f73c3`` ran in one call of
83 minutes with 7.2 GB of peak memory and exit status 0:

.. code-block:: text

   SIGNOFF PASS snoop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   BUS LATENCY PASS
   XPROP PASS
   HANDSHAKE RESET PASS
   FLAT TIMING PASS in mode func
   FLAT TIMING PASS in mode shift
   SCAN SHIFT PASS
   VIEW CHECK PASS: no slice input reads hold more than 8 ps better by the view
   POWER TARGET PASS: all 8 goals met
   HELD CHECK PASS rtl: 5 runs, 24 checks
   HELD CHECK PASS netlist: 5 runs, 24 checks
   BUS PLAN PASS: build/bus_plan/bus_table.rst
   Logic cells of the whole block: 86677, against the estimate of about 102000 (85 %).

The bench of both levels ran its twelve runs, ``+test=change_1`` among
them, at RTL and on the synthesized and routed netlists from four start
states, and the mutants and coverage drew on them. The slice's layout and
figures equal run 059's. CI of the same commit from a fresh clone ended
``26 passed, 0 failed`` in 26 minutes, on layouts equal to this run's, and
the layout built in a scratch folder before the commit was the same.

The table compares the top with release 1.3 and run 061. Sign-off rows are
the sign-off command's, flat rows the project's flat timing in function
mode.

=================================== ================== ================== ==================
Figure                              Run 059            Run 061            Run 062
=================================== ================== ================== ==================
top setup / hold                    +125.7 / +12.9 ps  +57.0 / +13.9 ps   +66.8 / +8.7 ps
credit counters, setup SS           +231.4 ps          +137.3 ps          +246.9 ps
flat setup, from input ports, SS    +120.4 ps          +52.3 ps           +65.3 ps
flat hold, from input ports, FF     +12.9 ps           +13.6 ps           +9.8 ps
flat hold, between registers, FF    +9.7 ps            +9.7 ps            +8.7 ps
top's clock gates, flat setup SS    +120.4 ps          +52.5 ps           +95.8 ps
worst bus, flat setup SS            +189.6 ps          +200.5 ps          +194.6 ps
top cell area                       5,219.2 um2        5,182.2 um2        5,164.5 um2
top static drop                     1.46 % VDD         1.46 % VDD         1.46 % VDD
block logic at spread               8.734 mW           8.691 mW           8.687 mW
top's own logic at spread           4.478 mW           4.435 mW           4.432 mW
sign-off power, block               167.35 mW          167.31 mW          167.30 mW
link tree latency                   207 to 222 ps      204 to 220 ps      201 to 219 ps
=================================== ================== ================== ==================

The top's worst setup path runs from ``cmd_data[91]`` to the bad-command
flag of ``ERR_STATUS``, and its worst hold, +8.7 ps at FF in both modes,
along the scan path from an intake entry into a pending-table entry. The top mutant 91 and the slice
mutants 18, 100 and 105 survive as in run 059, and the held-register checks
leave out the same 72 and 20 netlist-absent lane bits.

3 Not run
=========

The release bars were not applied in this run. The sign-off command's
DRC of the top ran on its default draw of windows, as in earlier runs.
