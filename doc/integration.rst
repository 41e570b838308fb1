Mirach-RF integration notes
===========================

``drf_top`` is the vector register file of one processing block, delivered as a hard macro of 599.18 x 248.67 um (run top-1819) with its four lane slices and its control partition inside. A chip with 132 SMs places 528 copies. Its ports and registers are specified in the interface document and its design in the specification. A measured figure here names the run that made it, and the records of those runs are kept with the project. Every other figure is a planned value.

Revisions
---------

Two revisions of the block are delivered. They share the RTL, the outline, the pins, the power grid, the macros and the clock tree's topology: the ECO revision may size a clock buffer or move it among its sinks to meet its 90 ps transition, but every clock net keeps its driver and its sinks. The ECO revision's sign-off proves its netlist equivalent to the base's final netlist, scan chains included, and compares its ports, pins, outline and logic with the base's routed layout. The project's own checks compare its power grid, macro places and each clock net's driver and sinks with the base's, and count the instances that it changed.

============================== ================= ====================
Item                           Base              ECO (next stepping)
============================== ================= ====================
hold uncertainty               5 ps              10 ps
maximum transition             120 ps            90 ps
setup uncertainty              30 ps             30 ps
layout                         the flow's        the base's routed layout with at most 4% of its instances added, resized or moved
sign-off configuration         ``drf_*.toml``    ``drf_*_eco.toml``
============================== ================= ====================

The ECO revision is made by ``make LEVEL-eco-final``. Its constraints are the base's with the two margins changed, applied as patches to copies, and the partitions' ECO layouts and views are merged into the top's ECO layout. ``make signoff`` signs off both revisions at every level.

Views
-----

``make handoff`` writes the views of each level of each revision into ``build/handoff/REVISION/LEVEL/`` (``REVISION`` is ``base`` or ``eco``), copied from the final databases:

================================== ==============================================================================
File                               Contents
================================== ==============================================================================
``LEVEL.gds``                      the layout; the top's holds the partitions' layouts of the same revision
``LEVEL.lef``                      outline, pins, routing blockages and supply pins
``LEVEL_slow.lib``                 timing at SS (0.63 V, 100 C), for setup
``LEVEL_typical.lib``              timing at TT, for power
``LEVEL_fast.lib``                 timing at FF, for hold
``LEVEL.v``                        the final netlist, with scan stitched and without fill or taps
``LEVEL.spef``                     parasitics of the level's own routing; a partition copy is read with ``-path``
``LEVEL.func.sdc``                 constraints of the functional mode, as plain SDC
``LEVEL.shift.sdc``                constraints of scan shift, as plain SDC
================================== ==============================================================================

Each Liberty view is written from the routed layout and its parasitics in a session with that corner alone, from the level's functional constraints without the driving cell, which would otherwise be counted into every arc. Chip integration needs only the top's views. The partitions' views are those the top was built and timed on.

The project's constraints count each port delay from the mean clock arrival at the level's port registers, which a helper of the sign-off command computes on the layout. The hand-off's SDC files are written by OpenSTA from the final layout and its parasitics, with the helper already applied: each port delay stands as a plain number against the clock pin of the register whose arrival is nearest the mean (``-reference_pin``), a pin of the delivered netlist. Times are in ps and capacitances in fF, the units of the kit's Liberty.

The SRAM macros (``fakeram_256x128`` and ``fakeram7_256x32``) come from the platform as abstracts with a typical-only Liberty and no layout. The GDS therefore holds them as references without contents, and every timing and power figure that passes through them is an estimate.

Clocks
------

============= ======== ========================================== ============ =========
Clock         Side     Source                                     ``func``     ``shift``
============= ======== ========================================== ============ =========
``clk``       north    the SM's core clock                        1.06 GHz     100 MHz
``csr_clk``   west     the register bus clock of the requester    200 MHz      100 MHz
============= ======== ========================================== ============ =========

``csr_clk`` is asynchronous to ``clk``, and the register port's signals are timed to ``csr_clk``, which enters beside them on the west edge. Neither clock is divided inside the block. The insertion delay from ``clk`` to the block's sinks is planned at most 595 ps, with at most 100 ps of skew through the hierarchy.

=============================================== ================== ================== ==================
``clk``, base (run own-2010)                    SS                 TT                 FF
=============================================== ================== ================== ==================
insertion through the hierarchy, latest sink    476.6 ps           not measured       341.0 ps
skew through the hierarchy                      89.7 ps            not measured       88.2 ps
the top's tree to the slices' clock pins        244.6 to 253.1 ps  not measured       182.2 to 189.3 ps
the top's tree to control's clock pin           236.4 ps           not measured       155.4 ps
insertion inside a slice / control (mean)       223.6 / 192.0 ps   not measured       151.7 / 121.5 ps
``clk``, ECO revision (run eco-own-0108)
insertion through the hierarchy, latest sink    474.6 ps           not measured       330.8 ps
skew through the hierarchy                      86.7 ps            not measured       77.5 ps
the top's tree to the slices' clock pins        232.7 to 239.0 ps  not measured       170.8 to 176.0 ps
=============================================== ================== ================== ==================

These are the own clock check's figures on the layouts of record: the base's and the ECO revision's of run rev-1819 (runs own-2010 and eco-own-0108). The insertion is inside its 595 ps and the skew inside its 100 ps. In the base, the top's tree reaches slice 0's and slice 1's pins 1.3 and 3.1 ps after its 250 ps budget at SS (the ECO revision's reaches them inside it), since the trunk's legs now take a repeater halfway so that the ECO revision, which may add no clock buffer, holds its clock pins under 90 ps, and the base slice's wire from its clock port to its root cells loads the last trunk buffer; the slice's ECO revision moves those cells 37 um nearer the port, and the same top tree then reaches the slices' pins at 231.2 to 239.6 ps (trial mixed-0250). The top's mean clock arrival at its port registers, by the base's final stage's report (``reports/clock_latency.txt``), is 451.9 ps at SS.

The chip's tree should balance the block's ``clk`` pin against the other sinks of the SM with the insertion delay of the Liberty view at each corner. The block's constraints count every port delay from the mean clock arrival at the block's port registers, so skew between the chip's registers and the block's ``clk`` pin comes out of the outside budgets in the port timing table. The block's own skew is held inside the block and is not left to the chip.

Resets
------

``rst_n`` resets the core domain and ``csr_rst_n`` the register port domain. Each may be asserted and released at any time; the block takes both edges on its own clock. Either may be asserted or released alone and in any order. The clocks must run during reset, because the logic behind the synchronizers resets on clock edges.

============= ============================================================================================
Reset         Sequence
============= ============================================================================================
``rst_n``     low for at least 10 rising edges of ``clk``. The readies rise after the 5th rising edge at which ``rst_n`` is high, and a transfer offered in the following cycle is accepted; ``alc_free_count`` shows 32 from the same edge.
``csr_rst_n`` ``csr_ack`` falls after the 2nd rising edge of ``csr_clk`` at which ``csr_rst_n`` is low. A request may be raised in the first ``csr_clk`` cycle after the 2nd rising edge at which ``csr_rst_n`` is high.
============= ============================================================================================

No port accepts a transfer while the logic behind it is in reset. The readies, ``opd_valid``, ``alc_gnt_valid`` and ``alc_free_count`` fall after the third rising edge of ``clk`` at which the reset synchronizer samples ``rst_n`` low (the third or fourth edge after ``rst_n`` falls), and change only after rising edges of ``clk``, so a neighbour on ``clk`` never sees them move between edges; a transfer offered on the first three of those edges is accepted if its ready is high. The interface document (Resets) gives what a reset discards and keeps. While ``scan_mode`` is 1 both resets act directly, without their synchronizers.

Port timing
-----------

Every port is registered inside the block. Budgets are at SS and count from the mean clock arrival at the block's port registers, and they apply to both directions of an interface. The block's share is what remains of the period. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF in the block's own constraints. The minimum input and output delay is 0 for every port.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 20 30

   * - Interface
     - Clock
     - Side
     - Outside budget
     - Notes
   * - issue (``iss_*``)
     - ``clk``
     - north
     - 380 ps
     -
   * - release (``rel_*``)
     - ``clk``
     - north
     - 380 ps
     -
   * - allocation (``alc_*``)
     - ``clk``
     - north
     - 515 ps
     - the launcher sits across the SM
   * - operands (``opd_*``)
     - ``clk``
     - south
     - 470 ps
     -
   * - write-back (``wb_*``)
     - ``clk``
     - south
     - 425 ps
     -
   * - register port (``csr_*``)
     - ``csr_clk``
     - west
     - 40% of 5 ns (2 ns)
     - asynchronous to ``clk``
   * - scan (``scan_*``)
     - ``clk`` or ``csr_clk``
     - west
     - 40% of 10 ns (4 ns)
     - in ``shift``, and held static in ``func``

The readies, ``alc_free_count`` and the grant leave registers inside the block, the readies and ``alc_free_count`` through the reset gating. The measured port timing of each revision comes with its Liberty view.

Pins
----

========= ====== ================================================================================
Side      Pins   Ports
========= ====== ================================================================================
north     163    ``clk``, ``rst_n``, issue, release, allocation
south     2,097  operands and write-back, in lane order from west to east
west      149    register port (with ``csr_clk`` and ``csr_rst_n``), scan
east      none
========= ====== ================================================================================

On the south edge lane L's bits of ``opd_a``, ``opd_b``, ``opd_c`` and ``wb_data`` stand under lane slice L/4, slice 0 at the west end. The chip's lanes should therefore sit south of the block in the same order. The 2,097 south pins take about 0.26 um of edge each.

Pins on the north and south edges are on M5 and those on the west edge on M4. The block's signal routing reaches M7, and M8 and M9 carry only the power grid. The outline of run top-1819 is 599.18 x 248.67 um (148,999 um2 against the 149,890 um2 goal, run signoff-2010), with the core 1.08 um inside the die edge on every side. Both revisions have the same outline and pins, which the sign-off command's frozen check holds for the ECO revision. Exact pin positions come with the LEF.

Power
-----

The supplies are ``VDD`` and ``VSS``, with the block's supply pins on M9. The block's grid has straps on M7 (0.544 um at a 10.8 um pitch), M8 (2.0 um at 10.8 um) and M9 (2.0 um at 6.0 um, the kit's maximum width of M9 and the closest pitch its spacing allows) above the partitions' own grids, which end on M6. The partitions' supply pins are on M6 and the memories' on M4. The ECO revision keeps the base's grid wire for wire.

The bump plan puts each rail's bumps on a grid 50 um apart, VSS's offset by 25 um in both directions from VDD's, 60 of each rail over the block, with four of each rail over every slice's macro row, the densest part of the block. Each bump lies on an M9 strap of its rail, and the top's sign-off configuration gives their places to the drop analysis as its sources (``scripts/bumps.tcl``). The top's sign-off analysed the drop from these bumps on the layout of run top-1819 (run signoff-2010): 2.03% on VDD at worst (14.2 mV), and the split check (run own-ir-2146) read 1.89% on VSS, within the top's 2.4%; the same split check, with the worse partition's own drop added, gives 2.40% on VDD and 2.21% on VSS, within 3% a rail (top 2.027% and 1.890%, control 0.373% and 0.299%). A model of the placed top had put it at 1.92% and 2.14% for this grid (run ir-0911, ``runs/ir-bumps.rst``).

The block's static drop limit is 3% per rail, counted from its bumps to its cells, of which the top's grid takes 2.4% and each partition 0.6% (slice 0.364% on VDD and 0.319% on VSS in run signoff-0545, control 0.373% and 0.299% in run ctrl-0011). The package and bump drop outside the block are the chip's. The macros are taken as 4 mW for each ``fakeram_256x128`` and 1 mW for the ``fakeram7_256x32``, 65 mW in all, an estimate. Power at the workload at TT was 161.5 mW by the top's sign-off (run signoff-2010), partitions and the memories' estimates included. The idle figure is required at no more than 15% of full load for the block's standard cells; the project's own check gives 15.6% on the base (run own-2010) and 15.5% on the ECO revision (run eco-own-0108), both over the requirement. Where the idle power goes was read on the earlier layouts of run inc-2210, at 15.5% (``runs/signoff.rst``, "Idle power: where the block's 15.5% goes"), not on the layouts of record.

Scan
----

The block has 36 scan chains, from ``scan_in[35:0]`` to ``scan_out[35:0]``: 6 in each lane slice, 5 in control, 6 in the top on ``clk`` and 1 in the top on ``csr_clk``. Each chain holds at most 1,000 flops and stays in one clock domain. Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1, and the functional mode holds both at 0.

Every scan flop (``SDFHx1``) passes its data on inverted, so a chain inverts its data when it holds an odd number of flops. Run own-2010's scan simulation shifted patterns through all 36 chains of the routed base layout (lengths and inversion as its report gives them):

=========== ======== ==================== =========================
Chains      Domain   Flops                Inverting
=========== ======== ==================== =========================
0 to 23     clk      815 or 816           the 815-flop chains
24 to 28    clk      873 or 874           the 873-flop chains
29 to 34    clk      649 or 650           the 649-flop chains
35          csr_clk  38                   no
=========== ======== ==================== =========================

The partition chains include the top's two scan stage flops. The ECO revision keeps every register and its scan connection, because its netlist is proved equivalent to the base's with the chains included, and its 36 chains shift in the scan simulation of its layouts (run eco-own-0108).

Register port
-------------

The register port is a four-phase request and acknowledge on ``csr_clk``. The requester sets ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``, the block raises ``csr_ack`` with ``csr_rdata`` valid for a read, the requester lowers ``csr_req`` and the block lowers ``csr_ack``. The requester holds its outputs stable from raising ``csr_req`` until ``csr_ack`` falls, because they cross to ``clk`` without synchronizers. The registers (status, sticky errors, configuration and a scratch register) are listed in the interface document (Registers).

Status, and what is not yet measured
------------------------------------

The block is not signed off as a whole: the requirements ask for one run that builds every level from a clean checkout and passes the sign-off command at each and the project's own checks, and the levels of record were laid out and signed off in separate runs, with two own checks missed. The layouts of record are those of runs slice-2111 and ctrl-0011 (the partitions' bases), rev-1104 (the partitions' ECO revisions) and rev-1819 (the top's base and ECO revision, the revision with its fourth round, run eco4-0041), all on the RTL with the bank arbiter's age bound. By the sign-off command every level of both revisions passes: the base's ``drf_slice`` signoff-0545, ``drf_ctrl`` ctrl-0011 and ``drf_top`` signoff-2010, and the ECO revision's slice-eco-1245, ctrl-eco-1245 and top-eco-0108 (SIGNOFF PASS; the top's revision with setup +19.5 ps at SS, hold +1.8 ps at FF with 10 ps of uncertainty and no pin over 90 ps). The project's own checks miss two targets: idle power, 15.6% of full load on the base (run own-2010) and 15.5% on the ECO revision (run eco-own-0108); and the top's tree to slice 0's and slice 1's clock pins in the base, 251.3 and 253.1 ps at SS against the 250 ps share that the specification gives the top, with the insertion through the hierarchy at 476.6 ps and the skew at 89.7 ps (own-2010). The ECO revision's flat timing passes (setup +6.3 ps at SS, hold +1.7 ps at FF with 10 ps, eco-own-0108). The base's views at every level and the partitions' revisions' views were written from these layouts (run handoff-2213, ``make THREADS=3`` of those hand-off folders at commit 21b141a), and the top revision's views after its fourth round (run handoff-0109, at commit dd1e908).

Not yet measured, for either revision: insertion and skew at TT.
