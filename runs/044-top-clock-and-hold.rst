.. ===========================================================================
.. 044-top-clock-and-hold.rst : top clock slew and flat hold into the slices
.. ===========================================================================

===================================================
Run 044: top clock slew and flat hold into slices
===================================================

1 Purpose
=========

The top of run 043 left two misses, rebuilt here unchanged from a clean
tree. Eighteen clock pins reached 87 ps of slew at TT against 60, and flat
timing of both routed levels read -6.4 ps of hold at FF from the reset
station of slice 3 into the slice's input register. This run finds the
cause of each and rebuilds the top with both fixes.

2 Clock slew
============

Timing the routed top at TT listed the slow pins. Every one sat on the
leaf that also fed the second translation way's two clock pins:

.. code-block:: text

   u_xlate_copy.last_word_q[1][46]$_DFF_P_/CLK   86.9 ps
   u_xlate_copy.u_way1.u_macro/rclk               77.3 ps
   u_xlate_copy.u_way1.u_macro/wclk               77.3 ps
   clock: u_xlate_copy.u_way1.u_macro/rclk on clkbuf_leaf_46_clk, 17.4 um away

A register-file clock pin loads 25 fF, so two of them at 17 um quadrupled
that leaf's load. Each register-file clock pin now gets a BUFx4 of its own
beside the pin, fed from the nearest ungated leaf, as the slice already
does for its ways. The worst clock pin of the rebuilt top reads 49.7 ps at
TT (a register-file pin), and no other clock pin is over 44 ps.

3 Flat hold into the slices
===========================

The top times a slice through the slice's Liberty view, and read +9.8 ps
on the failing path where flat timing read -6.4 ps:

.. code-block:: text

   view:  u_slice3/clk at 115.2 ps, library hold time 53.8 ps   slack  +9.8
   flat:  u_slice3/cmd_in_q[1]/CLK at 240.0 ps, hold 5.9 ps     slack  -6.4

Timed alone at FF, the slice clocks that register 112.1 ps after its clock
port and reaches it from ``rst_n`` in 44.7 ps, so the hold requirement at
the port is 73.3 ps. The view gives 55.5 ps, which matches a clock arrival
near the earliest register of the slice. The slice's registers span
101.9 to 124.5 ps at FF, so the view can read up to about 31 ps too well on
an input whose register sits on a late leaf. The writer of the view has no
setting for this.

The top's hold repair now meets 33 ps of hold uncertainty at the slices'
clock pins (8 ps elsewhere), in the tree, shift and global-route stages,
and the uncertainty is taken off again before any report or written file.
It cost 600 hold buffers at the tree stage.

4 Result
========

The table compares the two runs on the same flow otherwise.

===================================== ============== ==============
Figure                                Run 043        This run
===================================== ============== ==============
top cells after synthesis             21,640         21,640
hold buffers, tree / shift stage      999 / 635      1,599 / 691
router markers                        0              0
setup / hold, flow, extracted         +131.0 / +9.8  +120.3 / +9.6 ps
worst clock pin slew at TT            87.0 ps        49.7 ps
flat setup between registers, SS      +93.9 ps       +93.9 ps
flat hold between registers, FF       -6.4 ps        +9.4 ps
===================================== ============== ==============

Flat timing passes in both modes. Its per-bus slacks are entered in the
bus plan. The layout takes about a minute from synthesis to GDS on four
threads.
