.. ===========================================================================
.. 059-recovery-record.rst : clock trees, levers and record run of the recovery
.. ===========================================================================

=====================================================================
Run 059: the power recovery, its clock trees and its record run
=====================================================================

1 Cause of the base's top tree
==============================

The base's top tree (run 057) took 374 BUFx12f and no smaller buffer. Its
builder's log gives no sizing line of its own, but it states the slew that
the leaves aim at and where that figure comes from:

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 33.1 ps at the registers (the libraries' pace and -load_ratio; -max_slew sets another) and drive 20 pin(s) at most (-sink_clustering_size).
   [INFO CTS-0010]  Clock net "clk" has 5696 sinks.
   [INFO CTS-0018]     Created 374 clock buffers.
   [INFO CTS-0901]  Latency 193.0 - 202.0 ps, skew 9.0 ps, largest slew at a register 32.8 ps, wire 15361 um

The top passed ``-max_sink_slew 45``, which caps the aim at 4/5 of the
limit (36 ps) and does not raise it, so the aim stayed at the libraries'
pace of 33.1 ps. Over a cluster of 20 sinks only BUFx12f of the list
{BUFx8, BUFx12f} meets that slew. With no bound on skew, the builder also
spent its timing effort on skew, and the tree came out at 9.0 ps of skew.
The slice takes the same limit since the tree plan, and there the log
reads ``aim at a slew of 36.0 ps at the registers (-max_sink_slew, less
what routing adds)``, because the pace of its RVT buffers lies above
36 ps.

The tree was rebuilt from the base's placed top with one setting changed at
a time. Power is the timer's clock group at SS with its default activity,
on the placement's wire estimate, so it ranks the trees and is not a
breakdown figure.

=================================== ================================= =========== ======== ==========
Tree                                Buffers (link and AHB trees)      Latency     Skew     Power
=================================== ================================= =========== ======== ==========
base settings                       374 BUFx12f, 7 BUFx8              193.0-202.0 9.0 ps   1.65 mW
without timing (``-no_timing``)     177 BUFx12f, 257 BUFx8            196.2-220.3 24.2 ps  1.45 mW
skew bound of 25 ps                 314 BUFx12f, 236 BUFx8            207.9-219.6 11.7 ps  not run
BUFx8 leaf driver                   58 BUFx12f, 390 BUFx8             186.6-210.2 23.6 ps  not run
BUFx8 leaf driver and 25 ps bound   68 BUFx12f, 395 BUFx8             234.4-255.4 21.1 ps  1.58 mW
BUFx6f leaf driver and 25 ps bound  74 BUFx12f, 2 BUFx8, 424 BUFx6f   213.9-223.9 10.1 ps  1.35 mW
BUFx6f leaf driver, no timing       557 buffers                       217.0-230.5 13.5 ps  1.38 mW
=================================== ================================= =========== ======== ==========

Two rows have no power figure because the timer's report was not reached
in those sessions. The plan takes the BUFx6f leaf driver with the 25 ps
bound, the cheapest tree that keeps skew low, and gives the leaves an aim
of 36 ps, 4/5 of the 45 ps limit as in the slice (``ff15b37``). The log of
the tree as built reads:

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 36.0 ps at the registers (-max_sink_slew, less what routing adds) and drive 20 pin(s) at most (-sink_clustering_size).
   [INFO CTS-0018]     Created 523 clock buffers.
   [INFO CTS-0901]  Latency 207.0 - 222.3 ps, skew 15.3 ps, largest slew at a register 36.0 ps, wire 17745 um

In the slice, a BUFx4 leaf driver brought the tree to 0.663 mW from 0.755
mW by the same measure, but with 63.7 ps of slew at the registers, and LVT
tree cells to 0.709 mW. The plan keeps RVT cells with a BUFx8 leaf driver
and the 36 ps aim. The floorplan document, section 13, gives the plan and
each tree before and after at both levels. By the breakdown at ``spread``
the top's tree takes 1.205 mW against 1.890 mW, and each slice's 0.397 to
0.412 mW against 0.506 to 0.514 mW.

2 Changes after run 058
=======================

=========== ====================================================================
Commit      Change
=========== ====================================================================
``f69ac38`` translation copy's last-write record as one register per way
``e811bd7`` spare clusters of the top's channels kept together beside taps
``f38ea59`` bus plan lists every clock gate that a bus reaches, per slice
``ef5a5d9`` response valid bit's budget 60 ps larger outside, ``scan_out[4]`` 430 ps
``0fc4111`` slice decap share 0.33 of the free rows
``ff15b37`` top tree's leaf slew aim of 36 ps
``5254065`` held-register checks, 23 assertions and 23 enable faults
``3eb485f`` power check against the architecture plan's goals
``2d00759`` held check of the order entries between loads, and its fault
=========== ====================================================================

The slice rebuilt with the valid bit's budget held 1,131 decap cells at a
0.30 share of the free rows, under release 1.2's 1,165, and the spare check
failed it. At 0.33 it holds 1,213.

3 Figures before the sign-off
=============================

The own checks were run on the build before the record run. The table
compares them with the base.

=================================== ================== ==================
Figure                              Base (run 057)     Run 059
=================================== ================== ==================
slice setup / hold, layout tool     +15.6 / +9.8 ps    +14.7 / +7.2 ps
top setup / hold, layout tool       +114.0 / +4.5 ps   +117.9 / +12.8 ps
flat setup between registers, SS    +49.1 ps           +33.0 ps
flat hold between registers, SS/FF  +36.6 / +7.5 ps    +37.6 / +9.7 ps
worst bus, flat setup SS            +133.7 ps          +189.6 ps (response from slice 3)
top's clock gates, flat setup SS    n/r                +120.4 ps
slices' clock gates, flat setup SS  n/r                +53.8 ps
credit counters, setup SS           +209.0 ps          +231.4 ps
decap, slice / top                  1,189 / 5,269      1,213 / 5,115
SLVT share, slice / top             n/r                5.2 % / 1.3 %
block logic at spread               11.452 mW          8.734 mW
=================================== ================== ==================

The power check passed all eight goals, and was seen to fail on the base's
databases on all eight (``059-power-target-base.txt``):

.. code-block:: text

   POWER TARGET PASS: block logic at test=spread 8.734 mW, limit 9.45 mW
   POWER TARGET PASS: top's own logic at test=spread 4.478 mW, limit 5.10 mW
   POWER TARGET PASS: u_slice0 logic at test=spread 1.115 mW, limit 1.15 mW
   POWER TARGET PASS: u_slice1 logic at test=spread 1.029 mW, limit 1.15 mW
   POWER TARGET PASS: u_slice2 logic at test=spread 1.094 mW, limit 1.15 mW
   POWER TARGET PASS: u_slice3 logic at test=spread 1.017 mW, limit 1.15 mW
   POWER TARGET PASS: block logic at test=shared 6.888 mW, limit 7.90 mW
   POWER TARGET PASS: block logic at test=latency 5.188 mW, limit 6.20 mW

Slice 0 keeps 0.035 mW under its goal, the least margin of the eight.

The held-register checks passed on five bench runs at RTL and on both
routed netlists, and each fault of ``tests/faults`` made its named check
fire at RTL (``059-held-faults.txt``). The record run below had 23 checks;
the 24th came after it (section 5):

.. code-block:: text

   HELD CHECK PASS rtl: 5 runs, 24 checks
   HELD CHECK PASS netlist: 5 runs, 24 checks
   HELD FAULTS PASS: 24 faults caught, every check seen to fail

On the routed top, 72 of the response register's 160 lane bits and 20 of
the response station's are not in the netlist, because nothing reads them
or they are constant. The checks read them as 0 on both sides there, so
those bits are checked at RTL alone. The faults were run at RTL only; on
the netlists the binds were seen to fail on a missing register name.

4 Record run
============

The record run ran ``make signoff SIGNOFF_FLAGS=--record`` in one call on
``3eb485f``, in a checkout whose ``build/`` held that commit's layouts, in
75 minutes. Both levels passed, every own check passed, and the figures
went to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS snoop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   POWER TARGET PASS: all 8 goals met
   HELD CHECK PASS rtl: 5 runs, 23 checks
   HELD CHECK PASS netlist: 5 runs, 23 checks
   BUS PLAN PASS: build/bus_plan/bus_table.rst

The sign-off figures compare with the base's as follows.

=================================== ==================== ====================
Figure                              Base (run 057)       Run 059
=================================== ==================== ====================
slice setup / hold                  +15.6 / +9.8 ps      +17.8 / +9.2 ps
top setup / hold                    +114.0 / +4.5 ps     +125.7 / +12.9 ps
slice static drop                   0.60 % VSS           0.59 % VSS
top static drop                     1.49 % VDD           1.46 % VDD
slice mutants, all / control        96.7 % / 90 %        96.7 % / 90 %
top mutants, all / control          100 % / 100 %        100 % / 95 %
line and branch coverage            100 % / 100 %        100 % / 100 %
synthesized cells, slice / top      9,286 / 21,689       9,279 / 20,686
cell area, slice / top              n/r                  2,262.5 / 5,219.2 um2
sign-off power, slice / block       35.73 / 170.05 mW    35.49 / 167.35 mW
=================================== ==================== ====================

The sign-off power figures are recorded beside the breakdown's and not
judged (R21). The breakdown counted the sign-off's way gives 35.54 mW for
the slice and 167.33 mW for the block, and of the block's figure the
macros' Liberty power is 87.1 mW.

5 Surviving mutant
==================

One control mutant of the top survived the sign-off's bench:

.. code-block:: text

   note: survivor 91 (control): rtl/top/snoop_pending_table.sv:250: u_pending_table.upd_data[0] stuck at 0 in '!upd_data[0]', in the logic of u_pending_table.u_order_gate.enable

With it the arrival order's gate also opens for a line update. The entry
at the order's tail is then written out of turn, but the tail does not
move, and the next translation update writes the same entry before it is
read, so the bench cannot see it. A check now holds every order entry to
its value between its own loads (``pending_order_idle``), and the same
fault in ``tests/faults`` makes it fire while the bench passes:

.. code-block:: text

   CAUGHT pending_order_gate_line_updates (+test=spread, 127 failures, bench passes, 0.4 s)
        HELD FAIL pending_order_idle in snoop_tb.dut.u_pending_table.u_held_order_idle.g_entry[0].idle: changed from 00 to 01 without a load

The sign-off's mutant group runs the locked bench alone, so the mutant
stays a survivor there. The slice's three survivors are those of run 057.

