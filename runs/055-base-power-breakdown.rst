.. ===========================================================================
.. 055-base-power-breakdown.rst : release 1.3 base and its power breakdown
.. ===========================================================================

=============================================================
Run 055: release 1.3 base and its power breakdown
=============================================================

1 Base
======

The base of release 1.3 is commit ``4544a98``: release 1.2's RTL with
engineering change 1 in the RTL proper, the locked release 1.2 bench in
``tb/``, and the scripts of release 1.2. Both levels were synthesized,
placed, clocked and routed anew from an empty ``build/`` in 3 min 52 s.
The bench passed at RTL (15 of 15 runs, spread 1000, shared 1998, one line
2000, latency 15 cycles).

The layout tool's own figures at the final stage are listed below (ps).

========== ============ =========== =========== =========== ================
Level      Setup SS     Hold SS     Hold FF     Router DRC  Area
========== ============ =========== =========== =========== ================
slice      +13.4        +17.0       +9.6        0           design 5,151 um2
top        +51.1        +36.7       +12.1       0           n/r
========== ============ =========== =========== =========== ================

The top's ECO stage repaired hold at FF from -3.0 ps (503 cells changed).

2 Power by the sign-off command
===============================

The sign-off command's power check was run alone on both routed levels
(``--only power``, its own output folder). It takes activity from the
gate-level ``test=spread`` run, at TT, and counts each macro at its
Liberty power plus the stated figure.

.. code-block:: text

   snoop_slice  pass total: 35.73 mW on the run test=spread, mode func, corner TT
     power_mw=35.733 internal_power_mw=18.139 switching_power_mw=0.54137
     leakage_power_mw=1.0531 clock_power_mw=0.5406 sequential_power_mw=0.51144
     combinational_power_mw=0.28912 macro_power_mw=34.392
   snoop_top    pass total: 26.77 mW on the run test=spread, mode func, corner TT
     power_mw=26.773 clock_power_mw=1.6894 sequential_power_mw=2.7616
     combinational_power_mw=1.435 macro_power_mw=20.887

The top's figure holds its own logic and register files only, because no
slice sign-off report existed in that build. With the slice counted four
times, as ``make signoff`` does, the block is 26.77 + 4 x 35.73 =
169.7 mW, against 169.52 mW in release 1.2 (run 051).

Each instance's figures (``power/instances.tsv``) show where the macro
group comes from. A way macro takes 2.170 mW of internal power and
0.129 mW of leakage by its Liberty view, all of it from its clock pin,
which draws 1.345 pJ on each edge at 805.66 MHz, and the stated 2.0 mW is
added on top. The eight way macros of a slice take 18.39 mW by Liberty and
16.0 mW as stated. The slice's logic, clock tree included, takes 1.34 mW.

3 Breakdown
===========

``make power-breakdown`` runs the three workloads at gate level on the
whole block (top netlist and the slice netlist in all four places), reads
the activity into the layout tool at TT with both levels' parasitics, and
counts every macro at its stated figure in place of its Liberty power. It
took 2 min 7 s. Its method comes within 0.13 % of the sign-off command at
the slice in context 0 (35.78 against 35.73 mW, when counted the same way)
and within 0.04 % at the top's own logic. The whole generated report is
``055-breakdown.rst`` beside this record.

The block at ``test=spread`` is given below (mW).

=============== ===== ========== ============= ======= ====== ======
Context         Clock Sequential Combinational Leakage Logic  Macro
=============== ===== ========== ============= ======= ====== ======
top's own logic 1.724 2.718      1.389         0.023   5.855  7.500
slice 0         0.550 0.508      0.280         0.021   1.360  16.000
slice 1         0.540 0.497      0.230         0.021   1.288  16.000
slice 2         0.550 0.510      0.249         0.022   1.330  16.000
slice 3         0.541 0.502      0.201         0.022   1.265  16.000
block           3.905 4.735      2.349         0.109   11.098 71.500
=============== ===== ========== ============= ======= ====== ======

The plan's figures of logic power (19.65 mW in a slice, 98.0 mW in the
block) are the sign-off totals less the stated macro powers. They still
hold the macros' Liberty power, 18.42 mW in a slice and 87.1 mW in the
block. The logic that the levers act on is 1.27 to 1.36 mW in a slice and
11.10 mW in the block, of which 7.52 mW is clock power: the trees
(3.67 mW), the gates (0.24 mW) and the flops' clock pins (3.61 mW). The
four slice contexts differ by 0.1 mW, so counting every slice at slice 0's
figure overstates the block by 0.2 mW.

The census finds 218 of 3,159 slice flops and 2,233 of 5,861 top flops
clocked every cycle. Their clock pins take 0.193 mW in each slice and
1.947 mW at the top. The largest groups are listed below.

====================================== ===== ================
Register group                         Flops Clock pins (mW)
====================================== ===== ================
slice ``cmd_in_q``, four slices        288   0.254
slice queue pointers and occupancy     288   0.255
slice ``rsp_out_q``, four slices       140   0.123
``u_cmd_station``                      288   0.255
``u_pending_table.sequence_q``         192   0.169
``u_intake.entry_q``                   178   0.157
``u_pending_table.order_q``            160   0.141
``u_rsp_station``                      140   0.124
``u_rob.done_q``                       128   0.113
``u_xlate_copy`` last and write words  200   0.176
``u_reconcile`` read and reconcile     178   0.159
``u_response.response_q``              88    0.078
====================================== ===== ================

4 Levers and target
===================

Each lever is judged by the figure that it can reach.

- Macros. Their Liberty power (87.1 mW) comes from clock pins that toggle
  every cycle. A gate on the macro clocks is not taken, because the locked
  bench's stored-bit faults act at a macro edge while the macro is idle
  (the bench arms them after waiting for idle and checks them three cycles
  later), so they would never act. The stated figures are fixed.
- Buses. The stations, the top's response register and the slice's input
  and launch registers take 0.834 mW at their clock pins. Valid and credit
  keep loading (20 of 516 flops at the top, 2 of 107 in a slice), so about
  0.80 mW is reachable.
- Clock. The other ungated groups take 1.88 mW at their clock pins, of
  which the queue pointers (0.255 mW) and the groups that load rarely
  (sequence numbers, register block, AHB side) can be gated from
  registers. The tree's leaves move from the flops to the gates.
- Slice datapath. The raw and correction registers already load only for
  a probe's read slot (duty 0.18).
- Cells. Power recovery on the slice's global routes (``repair_timing
  -recover_power 100`` with 25 ps of setup kept) resized 591 cells and
  saved 0.004 mW (35.733 to 35.729 mW by the sign-off command), because
  logic leakage is 0.02 mW in a slice and the cells are already mostly
  RVT. It was not kept.

The target of release 1.3 is set from these figures: the block's logic
power at ``test=spread`` at most 9.9 mW, 1.2 mW (11 %) below the base,
with at least 0.7 mW from the buses and 0.5 mW from the clock lever. At
the sign-off command's count this is 169.7 to about 168.5 mW, 0.7 %,
since the macros' Liberty power stays.

5 Not checked
=============

The breakdown's split of unnamed cells among units is an estimate, and
its activity covers one seed. Glitch power is left out by both methods.
The macros have typical views only, so every figure that holds them is an
estimate.
