.. ===========================================================================
.. 054-eco-equiv.rst : full equivalence proof of the patched routed slice
.. ===========================================================================

=====================================================================
Run 054: the patched routed slice proven equal to the patched RTL
=====================================================================

1 Purpose
=========

The sign-off command's ``rtl`` group of the slice leaves 483 of its
10,352 compare points, the correction stage's error registers among them,
to 20,000 random cycles (run 053 record, section 5). Run 053 proved the
patched routed slice equal to the patched RTL in full with the project's
equivalence command, but only as a probe outside make. This run makes that
proof a make target, ``make eco-equiv-snoop_slice`` in ``eco/eco.mk``, and
adds it to CI. The design, its scripts and the release 1.2 databases are
unchanged: release 1.2 stays commit ``b392bbf``, and its release run (run
053) did not run this target.

2 The target
============

The target runs the same equivalence command as ``make
equiv-snoop_slice`` runs on the base: the reference is built from the
patched RTL under ``build/eco/src``, the candidate is the patched routed
netlist ``build/eco/snoop_slice/layout/final.v``, the hints are the
stages of the patched synthesis, ``scan_en`` is held at 0, the scan outputs
are taken off both designs, and both start from a reset of four cycles.
It runs in a folder of its own (``build/eco/snoop_slice/equiv_run``) that
holds the patched stages where the command reads them, so the base proof's
folder is left as it is. ``ECO_EQUIV_NETLIST`` names another candidate
netlist, which served to see the target fail.

3 Results
=========

The run was made in a checkout of commit ``8e3c475`` with an empty
``build/``. ``make eco-synth-snoop_slice eco-snoop_slice`` rebuilt release
1.1's slice from synthesis to its final database and applied the ECO
stage in about six minutes. The ECO stage's table of the touched paths
equals run 051's to the last digit (forwarding select 302.8 to 86.9 ps of
setup at SS, 0 router violations).

.. code-block:: text

   $ make eco-equiv-snoop_slice                                   (5 s, exit 0)
   Equivalence of build/eco/snoop_slice/layout/final.v with the patched RTL
   [eqcheck] No difference was found.
   [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
     certificate of mode replace, with registers free (not paired one to
     one), assuming inputs held at constants: scan_en=0; the run starts from
     a reset, 4 ticks of clk: rst_n=0; ... boxes, compared at their pins
     alone: 8; instances dropped: 0 in the golden, 20200 in the candidate

   $ make eco-equiv-snoop_slice ECO_EQUIV_NETLIST=build/snoop_slice/layout/final.v
   [eqcheck] Found difference for PO: u_tag_pipe.g_way[0].u_sram.u_macro.we_in (index 0)
   [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
   make: *** [eco/eco.mk:344: eco-equiv-snoop_slice] Error 1

The 20,200 instances dropped from the candidate are exactly the slice's
cells without logic function, counted in its netlist: 18,154 fill, 1,165
decap and 881 taps. The spare gates, used or not, stay in the candidate;
the unused ones drive nothing. The 8 boxes are the way macros, compared at their pins.
The second call, with release 1.1's routed slice as the candidate, is the
bad input on which the target is seen to fail: release 1.1 does not write
back a scrubbed line, so way 0's write enable differs first.

So the patched routed slice is proven equal to the patched RTL in full by
a make target of the project, and CI runs it on the base that it builds.

4 CI
====

``.ci/run`` on a fresh clone of ``8e3c475``, with an empty ``HOME`` and
``CI=true``, ended ``29 passed, 0 failed`` in 19 minutes. Its new step
``eco-equiv-snoop_slice`` ran on the slice that CI built and patched, and
ended in the verdict EQUIVALENT (exit 0).

5 Not checked
=============

The patched top has no such proof, as release 1.1's routed top has none:
its own scan chain segments drive the first slice's scan inputs, which the
RTL wires to the scan-in ports (``tools/README.rst``, section 5). The
sign-off command's ``equiv`` and ``rtl`` groups of the top's ECO
configuration passed in runs 051 and 053.
