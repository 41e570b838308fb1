Mirach-RF integration notes
===========================

``drf_top`` is the vector register file of one processing block, delivered as a hard macro of about 550 x 220 um with its four lane slices and its control partition inside. A chip with 132 SMs places 528 copies. Its ports and registers are specified in the interface document and its design in the specification. Figures given here are planned values, and measured values are recorded in runs/ as the runs are made.

Views
-----

Both revisions are handed over: the base revision, signed off with hold uncertainty of 5 ps and maximum transition of 120 ps, and the ECO revision of the next stepping, with 10 ps and 90 ps. Each revision comes with its sign-off reports and run records.

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - View
     - Contents
     - Base
     - ECO
   * - GDS
     - the top with the slices and control merged in
     - to come
     - to come
   * - LEF
     - outline, pins, routing blockages and supply pins of ``drf_top``
     - to come
     - to come
   * - Liberty
     - timing of ``drf_top`` at SS (0.63 V, 100 C) for setup and at FF for hold, and at TT for power
     - to come
     - to come
   * - netlist
     - the final netlist of every level, with scan stitched
     - to come
     - to come
   * - SPEF
     - parasitics of the routed top and partitions
     - to come
     - to come
   * - SDC
     - the top's constraints, one file for each mode (``func``, ``shift``)
     - to come
     - to come

The SRAM macros (``fakeram_256x128`` and ``fakeram7_256x32``) come from the platform as abstracts with a typical-only Liberty and no layout. The GDS therefore holds them as references without contents, and every timing and power figure that passes through them is an estimate.

Clocks
------

============= ======== ========================================== ============ =========
Clock         Side     Source                                     ``func``     ``shift``
============= ======== ========================================== ============ =========
``clk``       north    the SM's core clock                        1.06 GHz     100 MHz
``csr_clk``   west     the register bus clock of the requester    200 MHz      100 MHz
============= ======== ========================================== ============ =========

``csr_clk`` is asynchronous to ``clk``, and the register port's signals are timed to ``csr_clk``, which enters beside them on the west edge. Neither clock is divided inside the block. The planned insertion delay from ``clk`` to the block's sinks is at most 595 ps, with at most 100 ps of skew. The chip's tree should balance the block's ``clk`` pin against the other sinks of the SM with the measured insertion delay, which comes with the Liberty view.

Resets
------

``rst_n`` resets the core domain and ``csr_rst_n`` the register port domain. Each is asserted asynchronously and is released on its own clock inside the block, and either may be asserted or released alone and in any order. The clocks must run during reset, because the logic behind the synchronizers resets on clock edges.

============= ============================================================================================
Reset         Sequence
============= ============================================================================================
``rst_n``     low for at least 8 rising edges of ``clk``. The readies rise after the 5th rising edge at which ``rst_n`` is high, and a transfer offered in the following cycle is accepted.
``csr_rst_n`` ``csr_ack`` is 0 while it is low. A request may be raised in the first ``csr_clk`` cycle after ``csr_rst_n`` is sampled high.
============= ============================================================================================

No port accepts a transfer while the logic behind it is in reset. The readies, ``opd_valid``, ``alc_gnt_valid`` and ``alc_free_count`` fall together with ``rst_n``, before any clock edge. While ``scan_mode`` is 1 both resets act directly, without their synchronizers.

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

On the south edge lane L's bits of ``opd_a``, ``opd_b``, ``opd_c`` and ``wb_data`` stand under lane slice L/4, slice 0 at the west end. The chip's lanes should therefore sit south of the block in the same order. The 2,097 south pins take about 0.26 um of edge each. The block's signal routing reaches M7. Pin layers and positions come with the LEF.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's grid has straps on M7, M8 and M9 above the partitions' own grids, and is fed from bumps on M9. Each rail's bumps stand on a grid 50 um apart, about 11 x 4 bumps of each rail over the block, and a bump of each rail stands over every slice's macro row, the densest part of the block. The bump plan of the chip must provide these bumps. The exact bump positions come with the power grid.

The block's static drop limit is 3% per rail, counted from its bumps to its cells, of which the top's grid takes 2.4% and each partition 0.6%. The package and bump drop outside the block are the chip's. The macros are taken as 4 mW for each ``fakeram_256x128`` and 1 mW for the ``fakeram7_256x32``, 65 mW in all, an estimate. Standard-cell power at full load and when idle (clocks on, no issue) comes from the workload run and is to come. The idle figure is planned at no more than 15% of full load.

Scan
----

The block has 36 scan chains, from ``scan_in[35:0]`` to ``scan_out[35:0]``: 6 in each lane slice, 5 in control, 6 in the top on ``clk`` and 1 in the top on ``csr_clk``. Each chain holds at most 1,000 flops and stays in one clock domain. Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1, and the functional mode holds both at 0.

Every scan flop (``SDFHx1``) passes its data on inverted, so a chain inverts its data when it holds an odd number of flops. The length, polarity and pin of each chain come with scan stitching and are to come.

Register port
-------------

The register port is a four-phase request and acknowledge on ``csr_clk``. The requester sets ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``, the block raises ``csr_ack`` with ``csr_rdata`` valid for a read, the requester lowers ``csr_req`` and the block lowers ``csr_ack``. The requester holds its outputs stable from raising ``csr_req`` until ``csr_ack`` falls, because they cross to ``clk`` without synchronizers. The registers (status, sticky errors, configuration and a scratch register) are listed in the interface document (Registers).

To come
-------

The flow has not yet reached the clock tree at any level, so the following are not delivered yet, for either revision:

* clock tree, routing, extraction and the sign-off runs of every level,
* the views above (GDS, LEF, Liberty, netlist, SPEF and the top's SDC),
* measured insertion delay, skew, port timing and power,
* each level's static drop analysis,
* the length, polarity and pin of each scan chain,
* the exact outline, pin positions and bump positions,
* the ECO revision.
