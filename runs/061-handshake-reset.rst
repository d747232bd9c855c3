.. ===========================================================================
.. 061-handshake-reset.rst : handshake synchronizers without reset, sign-off
.. ===========================================================================

=====================================================================
Run 061: handshake synchronizers without reset, signed off anew
=====================================================================

1 Fault
=======

A single AHB write placed while ``hresetn`` was low, with the AHB reset
released shortly before the link domain became ready, ended with the
two-cycle ERROR response and still took effect. The interface
specification (section 9) gives such a transfer no effect.

The AHB side's link-busy synchronizer was cleared by the AHB reset, so for
two ``hclk`` edges after the release it showed zero in place of a sample of
the link side's busy flag. A transfer taken in that time raised the request
for one edge. At the next edge the synchronized busy flag was set, and the
slave dropped the request and ended the transfer with ERROR. The link
side's request synchronizer still held that pulse when busy fell at
readiness, and the register access was performed.

2 Test and change
=================

The handshake reset test (``make handshake-reset``, in ``make test`` and
``make signoff``) calibrates the edge at which ``cmd_ready`` rises after a
link reset, then releases an AHB reset at each ``clk`` offset from 15
cycles before that edge to 3 after, at five phases of ``hclk``, with a
write to ``SCRATCH``, ``ECC_INJECT`` or ``ERR_STATUS`` held in the reset
window and a read-back after readiness: 285 cases. A write that ends with
ERROR must have had no effect, and one that ends with OKAY must have had
its effect. On the RTL before the change it failed:

.. code-block:: text

   HANDSHAKE RESET: 285 of 285 cases judged (19 offsets, 5 hclk phases, 3 registers), 171 ERROR, 114 OKAY, 180 took effect, 60 of 60 released after readiness served, 66 cases failed
   offset -8 phase 0.10 ns SCRATCH: address phase at -3.62 clk from ready, ERROR response, write took effect (reads 8038005a, 0 status writes)
   offset -7 phase 0.10 ns ECC_INJECT: line probe acknowledged as 02a10019 after an ERROR response
   offset -6 phase 0.10 ns ERR_STATUS: address phase at -2.01 clk from ready, ERROR response, write took effect (reads 00000000, 1 status writes)

The failures fell at offsets -9 to -4, in every register. The two-flop
synchronizer wrapper now has no reset, so the busy, acknowledge and
request synchronizers sample the other domain through either reset, which
is held for eight cycles with its clock running, and show a real sample at
its release. The request and acknowledge registers still reset to zero. A
reset value of one for the busy synchronizer was tried in a scratch copy
and rejected, because it refuses the first transfer after an AHB reset
while the link is ready (60 of 60 such cases failed the test). After the
change:

.. code-block:: text

   HANDSHAKE RESET: 285 of 285 cases judged (19 offsets, 5 hclk phases, 3 registers), 195 ERROR, 90 OKAY, 90 took effect, 60 of 60 released after readiness served, 0 cases failed
   HANDSHAKE RESET PASS

The sign-off bench of both levels gained ``+test=change_1``, which runs the
tests of engineering change 1 (revision, scrub write-back and forwarding,
an update or kill right after a scrub) in one run, twelve runs in all. The
slice's bench simulated the twelve runs in 6.6 s at RTL.

3 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` on ``bca8187`` ran in one call of
78 minutes with 7.2 GB of peak memory, and ended in SIGNOFF PASS at both
levels with every own check passing:

.. code-block:: text

   SIGNOFF PASS snoop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   HANDSHAKE RESET PASS
   FLAT TIMING PASS in mode func
   POWER TARGET PASS: all 8 goals met
   HELD CHECK PASS netlist: 5 runs, 24 checks

The slice's RTL and netlist were unchanged, and its layout and figures
equal run 059's. The top was synthesized and laid out anew. Synthesis gave
20,807 cells against run 059's 20,686, although only the reset gates of six
flops went, and the top's layout changed with it. CI of the same commit
from a fresh clone ended ``26 passed, 0 failed`` in 25 minutes, on
netlists equal to this run's.

=================================== ==================== ====================
Figure                              Run 059              Run 061
=================================== ==================== ====================
top setup / hold                    +125.7 / +12.9 ps    +57.0 / +13.9 ps
flat setup, from input ports, SS    +120.4 ps            +52.3 ps
top's clock gates, flat setup SS    +120.4 ps            +52.5 ps
credit counters, setup SS           +231.4 ps            +137.3 ps
block logic at spread               8.734 mW             8.691 mW
=================================== ==================== ====================

The top's worst path now runs from ``upd_valid`` to the clock gate of
pending-table entry 6, and the credit counters' worst path from the
reconcile stage's fence register through a deeper steering decision and
the counter's adder:

.. code-block:: text

   Startpoint: u_reconcile.recon_fence_q[3]$_DFFE_PP_
   Endpoint: u_steer.credit_count_q[1][4]$_SDFF_PP0_
                                137.3   slack (MET)

That is under release 1.0's +148.7 ps, which the release 1.3 plan keeps
for the counters. The layout's setup repair now meets 170 ps more
uncertainty at the counters' clock pins (``d9f73c3``), and run 062 is the
record run that follows.
