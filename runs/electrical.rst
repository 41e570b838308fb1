Electrical: pin slew at every level
===================================

Closure class 4. The first full pass (run ``signoff-1831``) missed the 120 ps pin slew limit at SS at every level. The records of the runs named below hold their report lines; this record gathers the class.

Causes
------

============ ========================= ============================================================================
Level        signoff-1831              Cause read in the reports
============ ========================= ============================================================================
drf_top      738.5 ps, 221 pins        ``~scan_mode | rst_n``, the reset bypass, driven by one BUFx2 across the die. The flow held ``scan_mode`` by case analysis, which hid that net from repair
drf_slice    238.5 ps, 460 pins        cells that timing repair had cloned, and the leaf gate copies' enables
drf_ctrl     144.3 ps, 52 pins         the enables of the leaf gate copies, one net for up to 32 copies
============ ========================= ============================================================================

Fixes
-----

- Global route's repair sees ``scan_en`` and ``scan_mode`` free (the global route stage's ``unset_case_analysis``), so the reset bypass and the scan enable are buffered as trees ahead of routing.
- The tree stage groups the leaf gate copies by location and buffers each group's enable (run ``clock-2316``, ``clock-tree.rst``).
- The ECO stage's rounds on the routed database swap each slew driver for the smallest stronger size of its kind, put new slew buffers at BUFx12f, and move a clock buffer whose sinks are over the limit to their middle (``eco.rst``).

Results
-------

============ ========================================= ======================================
Level        After                                     Run
============ ========================================= ======================================
drf_slice    none over 120 ps                          ``signoff-0756``
drf_ctrl     none over 120 ps                          ``signoff-0748``
drf_top      four clock pins of gate copies at up to   ``top-timing-1130`` (slack, clocks and
             122.6 ps; none over by the third ECO      electrical items only); ``top-eco-1242``
             round's own extraction                    (own extraction, not sign-off)
============ ========================================= ======================================

The top's reset bypass is no longer among the worst nets in top-timing-1130. The top has not had a full sign-off on a complete new layout: its layout of record was lost with the machine before its fourth ECO round ended, and run ``clean-1356`` rebuilds it.

Nets over 90 ps
---------------

The next stepping's limit is 90 ps. ``scripts/eco_headroom.tcl`` counts the pins over 90 ps at SS on each level's final layout (``FIGURE eco_slew_pins_LEVEL``), and the ECO rounds print the pins over the limit before and after each round (``FLW-0057``). Those counts from the layouts above were in logs lost with the machine; the counts of run clean-1356 go here when it ends.
