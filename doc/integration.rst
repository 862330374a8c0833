Saponite-R2C integration notes
==============================

Saponite-R2C is a flat hard block, one of the four pivot engines of the
controller, one for each DDR5 channel. You place it with its long south edge
against the fabric switch, which carries its stream input and its write
master, and its west edge towards the configuration bus, which carries the
register port. The ports, registers and reset behaviour are given in the
interface document, and the design and its budgets in the specification.
These notes give what you need to place, clock, reset, power and test the
block in the chip.

Figures marked (run 3) come from the views of run 3. The die changes from
275.724 x 174.960 um in run 3 to 276.480 x 172.800 um, so every figure of
the layout must be taken again from the views of the final run.

Placement
---------

The abstract LEF gives the block as one macro of class BLOCK with its
origin at the lower left corner of the die. Place it unrotated (R0), so
that the south edge faces the fabric switch and the west edge the
configuration bus. Do not mirror it, because the fabric switch and the
block share the pin order from west to east.

=========================  ===============================================
Quantity                   Value
=========================  ===============================================
Die, width x height        276.480 x 172.800 um (275.724 x 174.960 in run 3)
Signal layers              M1 to M7, obstructed over the whole block
Supply layers              M8 and M9, pins under the bumps
=========================  ===============================================

M8 and M9 carry only the block's supply straps. The abstract gives the
straps outside the supply pins as obstructions, so you must not route
signals of the chip on M8 or M9 over the block.

Edges and pins
--------------

The south edge carries 644 signal pins in the fabric switch's order. The
stream input (291 pins) takes the west half and the write master (353 pins)
the east half. Within each group the pins go byte lane by byte lane, eight
data bits and then that lane's TKEEP or WSTRB bit, with the low lane at the
west, and each group's control bits stand beside its lanes. The west edge
carries the register port, ``irq``, the resets and the scan pins on its
southern half, and the two clock pins at its middle.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - Pins
     - Edge
     - Layers
     - Place (run 3)
   * - ``s_axis_*``
     - south
     - M3 and M5, alternating
     - 2.988 to 137.340 um from the west edge, 0.463 um apart on average
   * - ``m_axi_*``
     - south
     - M3 and M5, alternating
     - 138.357 to 272.709 um, 0.382 um apart on average
   * - Register port, ``irq``, resets, scan
     - west
     - M4 and M6
     - Southern half
   * - ``core_clk``, ``lite_clk``
     - west
     - M6
     - 86.224 and 88.784 um from the south edge

The south pin order view (``saponite_r2c_south_pins.txt``) lists every
south pin in order with its layer and the position of its centre. The pin
order file in the constraints gives the order of both edges, and the
abstract gives every pin's shape.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Port
     - Period
     - Source
   * - ``core_clk``
     - 889 ps
     - The controller's core clock, 1.125 GHz.
   * - ``lite_clk``
     - 1778 ps
     - ``core_clk`` divided by two outside the block. Its rising edges must
       coincide with every other rising edge of ``core_clk`` at the ports.

The two clocks are related. The block has no synchronizer between them, and
its constraints time the paths between them as ordinary synchronous paths of
one core period. Inside the block both trees are balanced together. You must
deliver the two clocks so that their rising edges reach the two ports at
most 30 ps apart, at every corner. The block's constraints allow for that
skew on every path between the two clocks, in both directions and in both
modes, with 57 ps of setup and 38 ps of hold uncertainty against the
ordinary 27 and 8 ps.

In the ``scan_shift`` mode both clock ports run at 10 ns.

The Liberty timing model gives the insertion delay of each tree from its
port to the registers (``min_clock_tree_path`` and ``max_clock_tree_path``
on the clock pins), which your own tree must balance against. The values
below are for a sharp edge at the port and hold no derate.

=========  ==============  ==============  ==============
Clock      SS (run 3)      TT (run 3)      FF (run 3)
=========  ==============  ==============  ==============
core_clk   291 to 375 ps   211 to 278 ps   164 to 221 ps
lite_clk   306 to 320 ps   215 to 227 ps   163 to 175 ps
=========  ==============  ==============  ==============

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Minimum length
     - Function
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles, 7.1 ns
     - Core reset, active low. It is also the ARESETn of the AXI4-Stream
       input and the AXI4 write master.
   * - ``lite_rst_n``
     - 8 ``lite_clk`` cycles, 14.2 ns
     - Register port reset, active low, the ARESETn of the AXI4-Lite port.

Both resets may fall at any time. Inside the block each passes through a
synchronizer, so it takes effect within three cycles of its own clock and is
released four cycles after the pin rises. A shorter pulse than the minimum
has no specified effect. The wire from each reset pin to its synchronizer is
held within 444 ps inside the block, and the pins have no clock of their
own.

The fabric must reset its ends of the stream and write ports with
``core_rst_n``. A burst cut by a core reset is then abandoned on both sides,
and no response is owed after it. If the fabric kept its end out of reset,
the next job's beats would complete the old burst and the responses would be
miscounted. Because the block's reset takes effect at a clock edge,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``s_axis_tready`` can stay high for
up to three cycles after ``core_rst_n`` falls, and ``s_axil_bvalid`` and
``s_axil_rvalid`` likewise after ``lite_rst_n`` falls. Your ends of these
ports are in reset then and must ignore them.

A core reset alone leaves the register port closed until it ends, and the
port answers any access that it had accepted with SLVERR. A lite reset alone
leaves a running job going. The interface document, Resets, gives the rest.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's port
registers, and every minimum delay is 0. The drivers and loads are those
that the block's constraints assume, and your side must not be weaker.

.. list-table::
   :header-rows: 1
   :widths: 24 10 13 13 16 24

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``s_axis_*``, ``m_axi_*``
     - core
     - 355 ps
     - 355 ps
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``s_axil_*``
     - lite
     - 890 ps
     - 890 ps
     - BUFx2_ASAP7_75t_R
     - 10 fF
   * - ``irq``
     - lite
     -
     - 890 ps
     -
     - 10 fF
   * - ``core_clk``, ``lite_clk``
     -
     -
     -
     - BUFx4_ASAP7_75t_R
     -
   * - Every port in ``scan_shift``
     - shift
     - 2 ns
     - 2 ns
     - BUFx2_ASAP7_75t_R
     - 4 fF

The stream and write ports leave about 480 ps inside the block to the first
register and about 400 ps from the last register to the pin, because the
fabric switch is adjacent. The register port leaves 861 ps on each side,
because the configuration bus crosses the die. Each register port pin and
``irq`` is launched or captured by a ``lite_clk`` register.

The SDC views give these budgets counted from the clock ports instead, as
numbers for each mode and corner. Each clock's budgets are moved by the
clock arrival at the register nearest its mean arrival, which the head of
each file names. A maximum input delay and a minimum output delay take that
register's late arrival, and the other two its early one. At SS (run 3) the
stream inputs get 741.220 ps of maximum input delay and the write outputs
26.769 ps of maximum output delay. Read with the views, a path at a port
can be up to that register's spread of early and late arrival worse than
the block's own constraints give (58 ps at SS in run 3), because the
numbers cannot credit the clock path that the two registers share.

Stream and write ports
----------------------

The fabric credits ten beats in flight, and the block takes the bytes of
every accepted beat into its column buffers within 10 cycles of the
handshake. TREADY is the only flow control on the stream. It is low while no
job runs, after the TLAST beat until the job ends, and while the block is
serializing a beat that holds several records or its buffers are almost
full.

The write master sends only INCR bursts of 1 to 16 full 32-byte beats that
never cross a 4 KB boundary, with 48-bit addresses. AWSIZE and AWBURST are
not ports and take their AXI4 defaults. AWID, BID, AWPROT, AWCACHE and
AWLOCK are not ports either, so your interconnect supplies fixed values for
them. The master never reads. BREADY is high whenever the core is out of
reset, and a response other than OKAY ends the job with an error code.

Interrupt
---------

``irq`` is a level, active high, launched by a ``lite_clk`` register. It is
IRQ_STATUS bit 0 AND IRQ_ENABLE bit 0. IRQ_STATUS bit 0 is set at the end of
every job, and software clears it by writing 1 to it. Sample ``irq`` with
``lite_clk`` or pass it through a synchronizer of the receiving clock.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 hold the core flops, and chain 15 holds the ``lite_clk``
flops. ``scan_en`` is 1 in shift and 0 in functional operation, and every
clock gate takes it on its test enable, so every gated flop shifts. Shift
runs at 100 MHz with both clock ports at 10 ns, and every port then has 2 ns
on each side. Hold both resets high during shift, because the first two
flops of each reset synchronizer are not on a chain. The kit's scan flops
have only an inverted output, so the data is inverted at every flop along a
chain.

=======  ============  ================  =============
Chains   Clock         Flops (run 3)     Balance
=======  ============  ================  =============
0 to 14  ``core_clk``  1,058 or 1,059    within 1%
15       ``lite_clk``  89                not balanced
=======  ============  ================  =============

The chain length follows from the flop count. A pattern takes one chain
length of shift cycles, 10.6 us for the 1,059 flops of run 3. The scan
stitching step writes the chain description with the order of every chain
beside the flow's results.

Power and IR
------------

The block takes its supply from VDD and VSS bumps that alternate on a 50 um
pitch over it, each taken as a 16 um pad. The bump grid is centred on the
die, with a VDD bump nearest the lower left corner. In run 3 that gave six
columns and four rows, 12 bumps a rail, with the first VDD bump at 12.862,
12.480 um from the lower left corner. Your bump map must put bumps of the
right rail at these sites, because the grid and the IR figures assume them.
The abstract's supply pins lie under them, on each M9 strap under a bump
over the span of its three feed points, and on each M8 strap that crosses
that span.

The static drop limit is 3% per rail at 1.25 times full-load power, which
sign-off holds as 2.4% at the full-load workload's power. The block is flat,
so its grid takes the whole share from the bumps down to the cells. Drops
above the bumps are yours to budget. Sign-off read 0.96% (6.7 mV) at the
full-load workload's 96.6 mW (run 3).

The power budgets are ratios of standard-cell power at TT on the routed
design: idle at most 15% and partial load at most 45% of full load. The
power runs on the routed design, with the activity of the full-load,
partial-load and idle workloads, give the figures in milliwatts, and the IR
check gives the drop. For IR the macros count at one access a cycle, 5 mW
for each of the eight 64x256 macros and 3 mW for each of the two 256x128,
46 mW in all. These macro figures, and every figure that includes them, are
estimates, because the SRAM model is typical only.

Timing model
------------

The Liberty model holds the block as one cell at each corner, written from
the routed design with its extracted parasitics and the ``func``
constraints of that corner, each corner on its own. It gives the setup and
hold of every input and the clock to output of every output against
``core_clk`` or ``lite_clk``, the insertion delays, the minimum period and
pulse widths of both clocks, and the pin loads.

======  ===================  ==========================================
Corner  Conditions           ``core_clk`` minimum period in the model
                             (run 3)
======  ===================  ==========================================
SS      0.63 V, 100 C        875 ps
TT      0.70 V, 25 C         634 ps
FF      0.77 V, 0 C          504 ps
======  ===================  ==========================================

The model holds no derate. Apply your own derates to it, as the block's
constraints apply 5% early and late to cells and nets. The model was
written without the port drivers, so your drivers at the block's pins
count once. Read into a top with the block as its only instance, with the
derates applied, it gave every port's slack within 1.6 ps of the routed
block under the same constraints (run 3). The clock and reset ports are
not compared, because their slack in the block is that of paths inside it.

Hand-off views
--------------

``make views`` writes every view from the final results into
``build/views/``, and ``make views_check`` reads each one back against the
routed design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS (``gds/``)
     - The layout, merged with the kit's cells and macros, which stay
       instances.
   * - Abstract LEF (``lef/``)
     - Outline, signal pins, supply pins under the bumps and obstructions,
       for placement and routing at the chip level.
   * - Liberty timing model (``lib/``)
     - The block's timing at its ports, one model each for SS, TT and FF.
   * - Routed netlist (``netlist/``)
     - The final gate-level netlist with the scan chains, with and without
       supply pins.
   * - SPEF (``spef/``)
     - Parasitics extracted from the final layout, one file a corner.
   * - SDC (``sdc/``)
     - Constraints of the ``func`` and ``scan_shift`` modes at each corner,
       with port delays as numbers.
   * - South pin order
     - The south edge's pins in order with their routed positions.

The power and IR figures come from ``make signoff``, which runs the
sign-off and the project's own power checks, not from ``make views``.

What the views rest on
----------------------

The two SRAM macros have a typical view only, which stands in at SS, TT and
FF with a 10% derate. The timing models, the numbers of the SDC views and
every slack and period in these notes rest on it wherever a macro lies on a
path or in a clock tree, and are estimates there. The kit has one set of
extraction rules, so the SPEF is the same at every corner, and the wires'
RC does not change with the corner. The GDS, the abstract, the netlists and
the pin order depend on neither.

Open items
----------

- The die changes to 276.480 x 172.800 um. Every figure marked (run 3),
  and every view, must be taken again from the final run.
- With the 30 ps clock port skew allowance, hold at FF misses by 0.44 ps
  in both modes on the run 3 layout, from ``core_clk`` to ``lite_clk``
  (``u_control.irq_level`` to ``u_regs.interrupt``). Run 3 was repaired
  without the allowance, and the next run must repair it.
- The partial-load power is 68.8% of full load against 45% (run 3).
