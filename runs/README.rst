.. ===========================================================================
.. README.rst : run table of the snoop-invalidate responder
.. ===========================================================================

==========
Run table
==========

Each run that decided something has a record in this folder. The table
lists them in order, with what each changed or found. ``signoff.csv`` holds
the figures of the last whole sign-off run of each level, which the
sign-off command compares against.

===== ========================================= ===============================================
Run   Record                                    Result
===== ========================================= ===============================================
001   ``001-first-synthesis.rst``               both levels at full size, cell counts against
                                                the estimates
010   ``010-slice-outline-and-grid.rst``        slice outline at 52 % utilization, M5 grid
011   ``011-slice-budgets.rst``                 feedthrough bound and scan outputs of the slice
012   ``012-slice-to-gds.rst``                  slice routed to GDS, its sign-off groups met
020   ``020-placed-design-check.rst``           placed-design check seen to fail on bad input
021   ``021-slvt-share.rst``                    SLVT share of both levels under 28 %
040   ``040-top-clock-tree.rst``                top register tree beside the slice trunk
041   ``041-flat-timing.rst``                   flat timing of both levels, bus slacks
042   ``042-top-routed.rst``                    top routed against the routed slice
043   ``043-top-rebuilt.rst``                   top rebuilt against the final slice views
044   ``044-top-clock-and-hold.rst``            register-file clock buffers, hold guard at the
                                                slices; clock slew and flat hold met
045   ``045-top-signoff.rst``                   whole sign-off of the top, with the fixes it
                                                needed
046   ``046-slice-views.rst``                   slice views from extracted wires, checked
                                                against flat timing; hold guard 15 ps
047   ``047-top-grid.rst``                      top M7 straps at the slices' supply entry,
                                                static drop under 1.65 %
048   ``048-clean-signoff.rst``                 clean-checkout sign-off of both levels,
                                                release 1.0
===== ========================================= ===============================================
