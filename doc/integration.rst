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
one core period. Inside the block both trees are balanced together, so you
must deliver the two clocks to their ports with matching arrival, as two
leaves of one balanced tree. The misalignment that the block tolerates at
its ports follows from the slack of the paths between the clocks at SS and
FF. The routed timing gives it, and the timing model shows it as the setup
and hold of the register port's paths.

In the ``scan_shift`` mode both clock ports run at 10 ns.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Minimum length
     - Function
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Core reset, active low. It is also the ARESETn of the AXI4-Stream
       input and the AXI4 write master.
   * - ``lite_rst_n``
     - 8 ``lite_clk`` cycles
     - Register port reset, active low, the ARESETn of the AXI4-Lite port.

Both resets may fall at any time. Inside the block each passes through a
synchronizer, so it takes effect within three cycles of its own clock and is
released four cycles after the pin rises. A shorter pulse than the minimum
has no specified effect.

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

Edges and pins
--------------

The south edge carries 644 signal pins in the fabric switch's order. The
stream input (291 pins) takes the west half and the write master (353 pins)
the east half. Within each group the pins go byte lane by byte lane, eight
data bits and then that lane's TKEEP or WSTRB bit, with the low lane at the
west, and each group's control bits stand beside its lanes. The west edge
carries the register port, ``irq``, the resets and the scan pins on its
southern half, and the two clock pins at its middle. The pin order file in
the constraints folder gives the exact order, which your fabric switch and
the block must share. The pin placement gives the layers and pitch of every
pin.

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
Chains 0 to 14 hold the core flops, balanced within 1% and at most 800 flops
each, and chain 15 holds the ``lite_clk`` flops. ``scan_en`` is 1 in shift
and 0 in functional operation, and the clock gates take it on their test
enable, so every gated flop shifts. Shift runs at 100 MHz with both clock
ports at 10 ns. Hold both resets high during shift, because the first two
flops of each reset synchronizer are not on a chain. The kit's scan flops
have only an inverted output, so the data is inverted at every flop along a
chain. The scan stitching step writes the chain description with the order
of every chain, and gives the chain lengths.

Power and IR
------------

The block takes its supply from VDD and VSS bumps that alternate on a 50 um
pitch over it. The power grid feeds from source points on the M9 straps under
each bump, so the chip's bump map must put bumps at the sites that the
block's grid assumes. M8 and M9 carry only supplies, and signals use M1 to
M7.

The static drop limit is 3% per rail at 1.25 times full-load power, which
sign-off holds as 2.4% at the full-load workload's power. The block is flat,
so its grid takes the whole share from the bumps down to the cells. Drops
above the bumps are yours to budget.

The power budgets are ratios of standard-cell power at TT on the routed
design: idle at most 15% and partial load at most 45% of full load. The
power runs on the routed design, with the activity of the full-load,
partial-load and idle workloads, give the figures in milliwatts, and the IR
check gives the drop. For IR the macros count at one access a cycle, 5 mW
for each of the eight 64x256 macros and 3 mW for each of the two 256x128,
46 mW in all. These macro figures, and every figure that includes them, are
estimates, because the SRAM model is typical only.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - The layout, merged with the kit's cells and macros.
   * - Abstract LEF
     - Outline, pins and obstructions for placement and routing at the
       chip level.
   * - Liberty timing model
     - The block's timing at its ports, one model for each sign-off corner,
       each written on its own.
   * - Routed netlist
     - The final gate-level netlist, with the scan chains.
   * - SPEF
     - Parasitics extracted from the final layout.
   * - SDC
     - Constraints of the ``func`` and ``scan_shift`` modes.
   * - Pin order file
     - The south edge order that the fabric switch shares.
   * - Power and IR reports
     - Full load, partial load and idle, with the macro figures marked as
       estimates.

Figures from later runs
-----------------------

These figures are not fixed yet:

- The die and core size come from the floorplan run on the synthesized
  netlist, and are frozen with the RTL.
- The layers and pitch of the pins come from the pin placement.
- The clock insertion delays and the misalignment allowed between the two
  clock ports come from the clock tree run and the routed timing.
- The scan chain lengths come from the scan stitching step.
- The standard-cell power of each workload comes from the power runs, and
  the static drop from the IR check.
- The cell count and the SLVT share come from trial synthesis and the
  routed design.
