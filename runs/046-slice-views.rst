.. ===========================================================================
.. 046-slice-views.rst : slice timing views against flat timing
.. ===========================================================================

===============================================
Run 046: slice timing views against flat timing
===============================================

1 Purpose
=========

The slice's Liberty views read hold into a slice up to about 31 ps better
than flat timing at FF (run 044), and the top's hold repair carried a 33 ps
guard at the slices' clock pins to cover it. An integrator times the slice
by its views, so a view must not be optimistic. This run finds the cause,
fixes the views and sets the guard from a comparison of the views with flat
timing. It was made on the routed databases of run 045.

2 Cause
=======

Each view was written in a session that read the saved final database and
extracted it again. That extraction annotated no wire, which the timer
reported, so every arc of the view was timed on cells alone:

.. code-block:: text

   [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.

At FF the slice's tree then reached ``cmd_in_q[1]`` 83.9 ps after the clock
port instead of 112.1 ps, and the data paths from the ports were short by a
similar amount on some inputs and long on others. The spread of the port
registers' clock leaves, which run 044 suspected, is carried correctly by
the view writer once the wires are annotated.

The abstract step now reads the SPEF that the final stage extracts on the
routed database. The table compares the hold and setup margins of the 79
inputs that have checks in the view with the same margins timed on the
slice alone with that SPEF, at clock and data slews of 20 ps.

============================== ================== ==================
Margin against own timing      Views of run 045   Views of this run
============================== ================== ==================
hold, FF, worst too small      38.1 ps            0.0 ps
hold, SS, worst too small      58.6 ps            0.0 ps
setup, SS, worst too small     253.2 ps           0.0 ps
============================== ================== ==================

3 Views against flat timing
===========================

``make view-check`` times the routed top twice at each corner and mode:
once with the slices by their views and once flat, with both levels'
netlists and SPEF. For every one of the 1,664 slice inputs it compares the
worst hold slack, and fails when the view reads more than the 8 ps hold
uncertainty better. Paths from and to the top's ports are left out on both
sides, because port budgets count from the mean clock arrival, which the
slices' registers move in flat timing. Before that rule was added, the
chain that crosses every slice without a flop (scan chain 4) read 84 ps
better by the view, all of it in the required time at ``scan_out[4]``.

With the new views, inputs whose first register is in the slice read within
0.5 ps of flat timing. Paths that cross the feedthroughs still read up to
10.7 ps better at SS, 2.9 ps for each slice crossed. The view lumps the
wire behind each pin onto the pin, so the top's driver into a slice pin sees
all of that wire's capacitance and reads 8 ps slower than in flat timing.
The top's constraints now give the slice's arcs twice the early derate, as
for the typical-only macros, and the check passes:

.. code-block:: text

   case         inputs   hold: view better by  setup: view better by
   func/slow      1664 +6.3 ps u_slice0/west_cmd_in[43] +0.5 ps u_slice2/west_cmd_in[72]
   func/fast      1664 +3.9 ps u_slice0/west_cmd_in[43] +0.1 ps u_slice3/scan_in[0]
   shift/slow     1664 +6.3 ps u_slice0/west_cmd_in[43] +0.5 ps u_slice2/west_cmd_in[72]
   shift/fast     1664 +3.9 ps u_slice0/west_cmd_in[43] +0.1 ps u_slice2/west_cmd_in[72]
   VIEW CHECK PASS: no slice input reads hold more than 8 ps better by the view

The same check on the views of run 045 fails:

.. code-block:: text

   func/slow      1664 +55.2 ps u_slice0/west_cmd_in[14] +410.1 ps u_slice2/east_rsp_in[1]
   func/fast      1664 +37.4 ps u_slice0/scan_in[3] +197.3 ps u_slice2/east_rsp_in[1]
   VIEW CHECK FAIL: 144 slice inputs read hold more than 8 ps better by the view, or lack a check

4 Hold guard
============

Hold into a slice reads at most 6.3 ps better through the views than flat,
so the top's hold repair now meets 15 ps of hold uncertainty at the slices'
clock pins (8 ps plus 6.3 ps, rounded up) instead of 33 ps.

================================== ================= =================
Figure                             Run 045           This run
================================== ================= =================
worst view hold optimism, SS / FF  55.2 / 37.4 ps    6.3 / 3.9 ps
hold guard at the slices' clocks   33 ps             15 ps
================================== ================= =================

5 Not checked
=============

The comparisons above ran on the top of run 045, rebuilt with these views.
The figures of the final layouts are in the record of the clean-checkout
run. Slice outputs are not compared input by input. Their paths end at the
top's registers, which flat timing covers as a whole.
