Control placed timing
=====================

Control was placed by ``make drf_ctrl-place`` at SS (0.63 V, 100 C) with its functional constraints, scan flops and clock gates in, 5% derates, 30 ps setup uncertainty and 10% more on the scalar macro, ideal clocks and placement parasitics. The target is a WNS no worse than -47 ps (5% of 943 ps).

First placement
---------------

The first placement of the full control RTL reported -112.9 ps over 425 endpoints, all from two input groups that arrive at 65% of the period:

::

    Startpoint: rst (input port clocked by clk)
    Endpoint: u_rename.entry_valid[85]_reg
      613.0  613.0 ^ input external delay
      ... eight buffer levels to 4,300 flops ...
     1002.6   data arrival time
     -112.9   slack (VIOLATED)

    Startpoint: wb_scalar (input port clocked by clk)
    Endpoint: older[137]_reg
     -101.1   slack (VIOLATED)

That figure was also too kind. OpenSTA drops the unconditioned clock arc of an ASAP7 ICG once its enable is tied high, so flops behind the always-enabled gates were not timed at all. The flow now reads run-time copies of the sequential libraries without those arc conditions (``flow/kit.tcl``); sign-off mends the same arcs itself.

Fixes
-----

======================================================= ============ ============= ===========
Change                                                  WNS (ps)     TNS (ps)      failing
======================================================= ============ ============= ===========
first placement, flops behind open gates untimed        -112.9       -32,385       425
registered reset for state; write-backs captured only   -64.5        -16,963       534
  in their arrival cycle, checked in the next (every
  flop timed)
late claims select among precomputed results, arrival   -1.2         -2.1          4
  compare registered, split thread counts, stall gate
  on the dispatch registers
======================================================= ============ ============= ===========

The second row is the first with every flop timed. Its worst paths ran from the issue stage's inputs through the write queue's check against the arriving issue into the wait registers (about 700 ps of logic). The last row comes from a placement of the final RTL (commit d6ccb16) in a scratch build of the same flow. A placement of that RTL in the main build, with a flow script changed between the two, gave -13.1 ps over 13 endpoints; the clean run in the run table is the reference.

Each change kept the function: the top-level bench passed all 11 runs with ``throughput_pct`` 80.8 and ``first_operand_cycles`` 6, and control's own configuration passed its mutant bars. One tried change, a rename lookup that selected the register before the warp, fixed its paths but added about 3,000 cells and left two mutants that no run caught, and was taken out.

Not checked here: hold, the clock tree, routing and extracted parasitics.
