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

The sections up to Speed grade 1.2 GHz describe release 1.2, which is
release 1.1 with ECO 1 made on its routed layout. The ECO keeps the
outline, the pins, the placement of every released cell and the clock
tree, so the figures of the layout come from run 16, the final layout of
release 1.1, except where the ECO changed them (run 18). The last sections
describe the speed grade of release 1.3 and the spare-cell base and ECO 2
of release 1.4, which keep release 1.2's outline, pins and pin order. A
figure from another run names its run.

Placement
---------

The abstract LEF gives the block as one macro of class BLOCK with its
origin at the lower left corner of the die. Place it unrotated (R0), so
that the south edge faces the fabric switch and the west edge the
configuration bus. Do not mirror it, because the fabric switch and the
block share the pin order from west to east.

=========================  ===============================================
Quantity                   Value (run 16)
=========================  ===============================================
Die, width x height        276.480 x 172.800 um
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
     - Pin centres (run 16)
   * - ``s_axis_*``
     - south
     - M3 and M5, alternating
     - 2.988 to 137.724 um from the west edge, 0.465 um apart on average
   * - ``m_axi_*``
     - south
     - M3 and M5, alternating
     - 138.753 to 273.465 um from the west edge, 0.383 um apart on average
   * - Register port, ``irq``, resets, scan
     - west
     - M4 and M6
     - 2.988 to 59.408 um from the south edge
   * - ``core_clk``, ``lite_clk``
     - west
     - M6
     - 85.136 and 87.696 um from the south edge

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
its constraints time the paths between them on the block's built clock
trees as ordinary synchronous paths of one core period. You must deliver
the two clocks so that their rising edges reach the two ports at most
30 ps apart, at every corner. The block's constraints allow for that skew
on every path between the two clocks, in both directions and in both
modes, with 57 ps of setup and 38 ps of hold uncertainty against the
ordinary 27 and 8 ps.

In the ``scan_shift`` mode both clock ports run at 10 ns.

The Liberty timing models give the insertion delay of each tree from its
port to the registers, as ``min_clock_tree_path`` and
``max_clock_tree_path`` on the clock pins, and your own tree must balance
against it. The values below are for a rising edge with no transition at
the port and hold no derate.

=========  ==============  ==============  ==============
Clock      SS (run 16)     TT (run 16)     FF (run 16)
=========  ==============  ==============  ==============
core_clk   343 to 473 ps   246 to 327 ps   188 to 247 ps
lite_clk   139 to 150 ps   105 to 113 ps   83 to 92 ps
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

Every data input enters the block through one buffer placed at its pin,
so your drivers see a buffer's input and a short wire: the TT model gives
the data inputs at most 1.36 fF (run 16). The clock, reset and scan
enable pins drive their trees and synchronizers directly.

The stream and write ports leave about 480 ps inside the block to the first
register and about 400 ps from the last register to the pin, because the
fabric switch is adjacent. The register port leaves 861 ps on each side,
because the configuration bus crosses the die. Each register port pin and
``irq`` is launched or captured by a ``lite_clk`` register.

The SDC views give these budgets counted from the clock ports instead, as
numbers for each mode and corner. Each clock's budgets are moved by the
clock arrival at the register nearest its mean arrival, which the head of
each file names. A maximum input delay and a minimum output delay take that
register's late arrival, and the other two its early one. At SS (run 16)
the stream inputs get 783.043 ps of maximum input delay and the write
outputs -5.482 ps of maximum output delay. Read with the views, a path at a
port can be up to that register's spread of early and late arrival worse
than the block's own constraints give, because the numbers cannot credit
the clock path that the two registers share. At SS that spread is 67.6 ps
(run 16), and the readback found port slacks at most 36.9 ps worse in
``func`` (``s_axis_tready``, hold) and 56.1 ps in ``scan_shift``.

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
(IRQ_STATUS bit 0 AND IRQ_ENABLE bit 0) OR (IRQ_STATUS bit 1 AND
IRQ_ENABLE bit 1). IRQ_STATUS bit 0 is set at the end of every job and bit
1 at the end of a job with an error, and software clears each by writing
1 to it. Release 1.1 has bit 0 alone, and its ID reads 0x52324301 against
0x52324302 in release 1.2. Sample ``irq`` with ``lite_clk`` or pass it
through a synchronizer of the receiving clock.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 hold the core flops, and chain 15 holds the ``lite_clk``
flops. ``scan_en`` is 1 in shift and 0 in functional operation. Shift runs
at 100 MHz with both clock ports at 10 ns, and every port then has 2 ns on
each side.

=======  ============  ====================  ====================  =============
Chains   Clock         Flops, release 1.1    Flops, release 1.2    Balance
=======  ============  ====================  ====================  =============
0 to 14  ``core_clk``  974 or 975            974 to 976            within 1%
15       ``lite_clk``  89                    89                    not balanced
=======  ============  ====================  ====================  =============

ECO 1 stitches IRQ_STATUS bit 1 into chain 6 (975 flops) and IRQ_ENABLE
bit 1 into chain 7 (976 flops), each between the two adjacent flops of
that chain nearest to it. A pattern takes one chain length of shift
cycles, so 9.76 us of shift for the longest chain of release 1.2. The scan
stitching step writes the chain description with the order of every chain
beside the flow's results, and the ECO stage writes release 1.2's beside
its own.

Each ``scan_in`` pin passes a port buffer and then an AND with ``scan_en``
before the first flop of its chain, and each chain's last flop drives an AND
with ``scan_en`` and then a port buffer to its ``scan_out`` pin. In
functional operation the chains are therefore cut off from the pins, every
``scan_out`` is held low, and no chain end is a port register. The clock
is gated at two levels, by 11 unit gates and 97 bank gates, and every gate
takes ``scan_en`` on its test enable, so every gated flop shifts.

Hold both resets high during shift, because the first two flops of each
reset synchronizer are not on a chain. The kit's scan flops have only an
inverted output, so the data is inverted at every flop along a chain.

Power and IR
------------

The block takes its supply from VDD and VSS bumps that alternate on a 50 um
pitch over it, each taken as a 16 um pad. The bump grid is centred on the
die, with a VDD bump nearest the lower left corner. Your bump map must put
bumps of the right rail at these sites, because the grid and the IR figures
assume them.

=========================  ===============================================
Quantity                   Value (run 16)
=========================  ===============================================
Bumps                      6 columns by 4 rows, 12 a rail
Bump centres, x            13.240 um from the west edge, then every 50 um
Bump centres, y            11.400 um from the south edge, then every 50 um
First VDD bump             13.240, 11.400 um
Feed points                108 a rail, three on each M9 strap under a bump
Supply pins of a rail      36 on M9 and 21 on M8
=========================  ===============================================

The power grid stage of the flow lays the bumps out from the die
(``flow/bumps.tcl``) and writes their feed points on the M9 straps beside
the results (``bump_sources.toml``), which the IR analysis and the
abstract both read. The abstract's supply pins lie under the bumps, on each
M9 strap under a bump over the span of its three feed points, and on each
M8 strap that crosses that span.

The static drop limit is 3% per rail at 1.25 times full-load power, which
sign-off holds as 2.4% at the full-load workload's power. The block is flat,
so its grid takes the whole share from the bumps down to the cells. Drops
above the bumps are yours to budget.

The sign-off command found the following static drop at the full-load
workload's 79.4 mW, which includes the 46 mW of macro estimates below
(run 16).

====  ===============  =============  =====
Rail  Worst drop       Of 0.70 V      Limit
====  ===============  =============  =====
VDD   7.6 mV           1.08%          2.4%
VSS   5.8 mV           0.83%          2.4%
====  ===============  =============  =====

For IR the macros count at one access a cycle, 5 mW for each of the eight
64x256 macros and 3 mW for each of the two 256x128, 46 mW in all. These
macro figures, and every figure that includes them, are estimates, because
the SRAM model is typical only.

The power budgets are ratios of standard-cell power at TT on the routed
design, idle at most 15% and partial load at most 45% of full load. The
project's power check simulates the routed netlist under the full-load,
partial-load and idle workloads and reads the activity of each steady
window into the routed design. Its IR check, from the same bump points,
read at most 1.20% at full-load power and 1.50% at 1.25 times it, against
3% (runs 16 and 18). Release 1.1's notes gave the 1.20% as the figure at
1.25 times full load, which was a misreading of its report.
The worst spot on VDD, at sign-off and in the project's check alike, is
a BUFx24 clock leaf buffer at the end of a row beside column 6's macro,
whose drop changes little with the workload (0.94% at idle).

============  ====================  =============  ===========
Workload      Cells at TT (run 16)  Of full load   Limit
============  ====================  =============  ===========
Full load     22.94 mW              100%
Partial load  12.45 mW              54.3%          at most 45%
Idle          1.05 mW               4.6%           at most 15%
============  ====================  =============  ===========

Timing model
------------

The Liberty models hold the block as one cell, ``saponite_r2c``, one model
for each of SS, TT and FF. Each model was written in a timing run of its
own from the routed design with its extracted parasitics and the
``func`` constraints of that corner. It gives the setup and hold of every
input and the clock to output of every output against ``core_clk`` or
``lite_clk``, the insertion delays, the minimum period and pulse widths of
both clocks, and the pin capacitances.

======  ===================  =================  =================
Corner  Conditions           ``core_clk``       ``lite_clk``
                             minimum period     minimum period
======  ===================  =================  =================
SS      0.63 V, 100 C        871 ps (run 16)    767 ps (run 16)
TT      0.70 V, 25 C         623 ps (run 16)    525 ps (run 16)
FF      0.77 V, 0 C          515 ps (run 16)    389 ps (run 16)
======  ===================  =================  =================

The clock-to-output arcs and the insertion delays hold no derate. Apply
your own derates to them, as the block's constraints apply 5% early and
late to cells and nets. The setup and hold arcs already hold the block's
paths with those derates, because no delay derate reaches a constraint
arc: written from constraints without the derates, ``m_axi_wready``'s
setup arc at SS came out 36 ps smaller on the spare-cell base (run 29).
Don't derate the constraint arcs again. The models were written without
the port drivers, so your drivers at the block's pins count once.

The model writer does not follow a cell's output-to-output arcs, here the
full adders' ``CON`` to ``SN`` arcs. The views script measures each port's
setup and hold slacks with and without those arcs and adds the difference
to the port's constraint arcs, and each model's header comment names the
tables it changed. Since release 1.4.1 this corrects ``m_axi_wready``'s
setup by up to 8.16 ps and ``s_axis_tvalid``'s hold by up to 2.19 ps on the
spare-cell base and ECO 2 (see the release notes); the other levels change
by less than 0.1 ps. The readback compares every port of each model with
the routed block and allows 3 ps. All three models name the cell ``saponite_r2c`` (in the libraries
``saponite_r2c_ss``, ``saponite_r2c_tt`` and ``saponite_r2c_ff``), so you
must read each corner in a timing run of its own, never two models in one.

The readback reads each model into a top with the block as its only
instance, applies the derates, and compares every port's slack with the
routed block under the same numeric constraints. The clock and reset ports
are not compared, because their slack in the block is that of paths inside
it. In run 16 the largest difference was 2.6 ps, at ``s_axil_rresp[1]``
(setup, SS), against the readback's 3 ps bound. In run 13 the models had
missed it by up to 1.4 ps at the register port's write data inputs, whose
first cells then lay 40 to 86 um from their pins; every data input now
enters through a buffer at its pin.

Hand-off views
--------------

``make views`` writes the hand-off views of every level, release 1.2's
into ``build/views_eco1/`` from the ECO level's final results, release
1.1's into ``build/views/`` and the speed grade's into
``build/views_1200/``. ``make views_check`` reads each set back once
against its routed design and leaves the slacks that it compares in the
folder's ``check/``. ``make eco1_views``, ``make release_views`` and
``make speed1200_views`` write the views of one level, and the same
targets with ``_check`` read them back. Every folder holds the same files
under the same names, and ports, pin order, outline and grid are the same
in all, so release 1.2's views replace release 1.1's one for one, and the
speed grade's replace release 1.2's, with its own clocks. The final results are those of the ECO stage that follows the
detailed route, which judges and mends timing in the ``func`` and
``scan_shift`` modes.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - File
     - Use
   * - GDS
     - ``gds/saponite_r2c.gds``
     - The layout, merged with the kit's cells and macros, which stay
       instances.
   * - Abstract LEF
     - ``lef/saponite_r2c.lef``
     - Outline, signal pins, supply pins under the bumps and obstructions,
       for placement and routing at the chip level.
   * - Liberty timing models
     - ``lib/saponite_r2c_CORNER.lib``
     - The block's timing at its ports, one model each for SS, TT and FF
       in ``func``.
   * - Routed netlist
     - ``netlist/saponite_r2c.pg.v``, ``netlist/saponite_r2c.v``
     - The final gate-level netlist with the scan chains, with and without
       supply pins.
   * - SPEF
     - ``spef/saponite_r2c_CORNER.spef``
     - Parasitics extracted from the final layout, one file a corner.
   * - SDC
     - ``sdc/saponite_r2c_MODE_CORNER.sdc``
     - Constraints of the ``func`` and ``scan_shift`` modes at each corner,
       with port delays as numbers.
   * - South pin order
     - ``saponite_r2c_south_pins.txt``
     - The south edge's pins in order with their routed positions.

``make eco1_power`` and ``make power`` write the power and IR reports of
release 1.2 into ``build/eco1/power/`` and of release 1.1 into
``build/power/``. The power report gives cell power by unit and class for
the three workloads, the macros' estimates, and the ratios against full
load, and judges each budget, each workload's share of simulated pins
against the 95% floor and each workload's split as an item of its own. A
failed item whose key stands in signoff/pending (only ``partial_power``,
the partial-load budget) is reported as open; any other failed item fails
the report. The IR report gives the static drop per rail at 1.25 times
each workload's power, with the worst spots, and fails on any drop over
the limit. The power and IR figures come from ``make signoff``, which runs
the sign-off and the project's own power checks, and from ``make power``,
not from ``make views``.

What the views rest on
----------------------

Both SRAM macro types have a typical view only, which stands in at SS, TT
and FF with a 10% derate. The timing models, the numbers of the SDC views and
every slack and period in these notes rest on it wherever a macro lies on a
path or in a clock tree, and are estimates there. The kit has one set of
extraction rules, so the SPEF is the same at every corner, and the wires'
RC does not change with the corner. The GDS, the abstract, the netlists and
the pin order depend on neither.

Speed grade 1.2 GHz
-------------------

Release 1.3 adds the speed grade, release 1.2 laid out again from synthesis
for a 1.2 GHz core clock (level ``saponite_r2c_1200``). It replaces release
1.2 in the same slot. Its function, registers, ports, pins, pin order,
outline, bump sites and supply pins are release 1.2's, so everything in the
sections above holds for it except the figures below, which are those of
run 24. ``make speed1200_views`` writes its hand-off views into
``build/views_1200/`` under the same names as release 1.2's, and ``make
speed1200_views_check`` reads them back. Its Liberty models and SDC views
are written at the new clock.

=========  ==========  ============  =====================================
Port       Period      Release 1.2   Source
=========  ==========  ============  =====================================
core_clk   833 ps      889 ps        The controller's core clock, 1.2 GHz
lite_clk   1666 ps     1778 ps       ``core_clk`` divided by two outside
                                     the block, as before
=========  ==========  ============  =====================================

The rule for the two clock ports is unchanged: their rising edges must
reach the ports at most 30 ps apart at every corner. The scan shift clock
stays at 10 ns, and the port delays stay at 355 ps for the stream and write
ports and 890 ps for the register port, so the budgets inside the block
shrink to about 424 ps from a stream or write input to its first register,
about 345 ps from the last register to a stream or write output, and
749 ps on each side of the register port.

The speed grade's trees are built anew, so your tree must balance against
its own insertion delays. The Liberty models give them as before (rising
edge, no transition at the port, no derate):

=========  ==============  ==============  ==============
Clock      SS (run 24)     TT (run 24)     FF (run 24)
=========  ==============  ==============  ==============
core_clk   365 to 486 ps   261 to 349 ps   198 to 270 ps
lite_clk   159 to 169 ps   117 to 124 ps   92 to 99 ps
=========  ==============  ==============  ==============

The models' minimum ``core_clk`` period is 816 ps at SS, 594 ps at TT and
501 ps at FF. The readback of the models found at most 1.5 ps of difference
from the routed block, at ``m_axi_wdata[127]`` (setup, SS). Every clock
tree pin stays within 160 ps of slew at SS (124.6 ps at worst), and the SDC
views of the speed grade carry that limit.

=================================  ==============================================
Quantity                           Speed grade (run 24)
=================================  ==============================================
Synthesized cells                  55,803
SLVT share of cells                6.20%
Scan chains                        15 core chains of 974 or 975 flops, 89 lite
Hold inside the block, FF          +15.8 ps
Cell power at TT, full load        24.64 mW (22.95 mW in release 1.2)
Partial load and idle              54.3% and 4.8% of full load
Leakage at TT, full load and idle  0.061 and 0.079 mW
Macro power for IR (estimate)      5.34 mW for each 64x256, 3.2 mW for each
                                   256x128, 49.1 mW in all
Static drop at 1.25 x full load    1.35% (estimate), against 3%
Power at sign-off, full load       84.9 mW, macro estimates included
=================================  ==============================================

Spare-cell base and ECO 2
-------------------------

Release 1.4 adds two levels built on the speed grade. The spare-cell base
(level ``saponite_r2c_1200b``) is the speed grade's function laid out again
from synthesis with 60 islands of spare cells and a revision field of tie
cells. ECO 2 (level ``saponite_r2c_eco2``) is a metal-only change of the
base, and the interface document gives its register changes under ECO 2
(release 1.4). Both levels keep release 1.2's outline, pins, pin order,
bump sites and supply pins, and both run at the speed grade's clocks with
its port delays. They take the speed grade's slot, and the clock rule and
the budgets given above for the speed grade hold for them unchanged.

======================  ======================  =========================
Level                   Views                   Written by
======================  ======================  =========================
``saponite_r2c_1200b``  ``build/views_1200b/``  ``make base1200b_views``
``saponite_r2c_eco2``   ``build/views_eco2/``   ``make eco2_views``
======================  ======================  =========================

The same targets with ``_check`` read the views back. Both folders hold
the files listed under Hand-off views, and ECO 2's views replace the
base's one for one. ``make base1200b_power`` and ``make eco2_power`` write
the power and IR reports into ``build/base1200b/power/`` and
``build/eco2/power/``.

The base's trees are built anew and ECO 2 keeps them, so your tree must
balance against the insertion delays below, which the Liberty models of
both levels give alike (runs 26 and 27, rising edge, no transition at the
port, no derate). The models' minimum ``core_clk`` period is 819 ps at SS,
596 ps at TT and 491 ps at FF. Where a macro lies on a path or in a tree,
these figures are estimates (see What the views rest on).

=========  ==============  ==============  ==============
Clock      SS              TT              FF
=========  ==============  ==============  ==============
core_clk   369 to 507 ps   266 to 353 ps   205 to 265 ps
lite_clk   153 to 164 ps   113 to 121 ps   89 to 97 ps
=========  ==============  ==============  ==============

Spare cells
~~~~~~~~~~~

An island is one row of fixed RVT cells, 8.59 um wide, with one TIELO
cell, 15 spare gates and two scan flops on ``core_clk``. The specification
lists its cells under Spare-cell base. The gates' inputs and the flops' D
are tied to the island's TIELO net (``spare_017_low`` in island
``spare_017``), and the names give island and kind, for example
``spare_017_nand3``, ``spare_053_nor2_0`` and ``spare_018_flop_0``.

=====  =======  ==========  ==================================================
Kind   Islands  Cells each  Place
=====  =======  ==========  ==================================================
grid   45       18          Centre of a 27.22 by 28.08 um square with row space
dense  7        20          Register port, 2 more flops on ``lite_clk``
dense  2        18          Job control (``u_control``)
cover  6        18          Added where a row lay beyond 22 um of the others
=====  =======  ==========  ==================================================

The placement stage writes the island table
``build/flow/results/asap7/saponite_r2c/base1200b/spare_islands.txt``. It
gives each island's lower left corner, width, kind, lite flops, cell count
and distance to its nearest island (12.4 to 28.1 um). The spare flops are
in the scan chains and on their clock's ungated tree, so a change that uses
one rewires only its D and QN.

Later metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~

A later fix of the base in its metal layers is built as ECO 2 was:

- Map each new gate onto a free spare of its kind in an island near its
  inputs.
- Write each connection as a row of island, cell, pin and net, as in
  ``eco/eco2/spare_map.tsv``, where an island of ``-`` marks a cell of the
  design. Leave unused spare inputs on their island's TIELO net, because
  the spare check fails on a floating input.
- Add, remove, move or resize no cell, and route only the nets that gain
  or lose a pin.
- Close hold with a spare HB1xp67 or a pair of spare buffers.
- Set the revision by moving a revision bit's load to a tie net of the
  other kind.

ECO 2 took 53 cells in the 14 islands around the job control, among them
13 of their 14 NOR3 and 17 of their 28 NOR2 gates, so a change there must
reach further for those kinds. Each tap on a register's QN adds load, and
over the 64 counter bits ECO 2 lowered the worst setup to the rest of the
logic from 94.8 to 43.8 ps (run 27), as the ECO stage's report shows. The
detailed router can also rip up neighbours of the touched nets (six in
ECO 2), so compare the two layouts by layer and count those nets in the
goal on rerouted nets.

Revision field
~~~~~~~~~~~~~~

Bit N of ID comes from tie cell ``u_control.u_revision.u_bitN`` over the
net ``u_control.u_revision.revision[N]`` to one pin of the read
multiplexer.

===  ===============  ====================  =========================
Bit  Load             Base                  ECO 2
===  ===============  ====================  =========================
0    ``_071254_ B1``  ``u_bit0``, TIELO, 0  ``u_bit1``'s TIEHI net, 1
1    ``_071265_ B1``  ``u_bit1``, TIEHI, 1  As the base
2    ``_071280_ A2``  ``u_bit2``, TIELO, 0  As the base
3    ``_071295_ A2``  ``u_bit3``, TIELO, 0  As the base
4    ``_071317_ A3``  ``u_bit4``, TIELO, 0  As the base
5    ``_071329_ B1``  ``u_bit5``, TIELO, 0  As the base
6    ``_071345_ A2``  ``u_bit6``, TIELO, 0  As the base
7    ``_086534_ B1``  ``u_bit7``, TIELO, 0  As the base
===  ===============  ====================  =========================

On ECO 2 ``u_bit0`` drives no load, and its net is free for a later move.
Revision 0x04, for example, moves bit 2's load onto the TIEHI net and the
loads of bits 0 and 1 onto a TIELO net. Note that the timer takes a tie
cell's output as a constant, so a bit's select term is not timed while its
load sits on a TIELO net. A move onto the TIEHI net makes that term timed
for the first time, as bit 0's was on ECO 2, so the change's own timing
run and its sign-off must cover it.

Figures
~~~~~~~

=================================  ============================  ==============
Quantity                           Base (run 26)                 ECO 2 (run 27)
=================================  ============================  ==============
Setup at SS, sign-off              +10.3 ps                      +11.8 ps
Hold inside the block, FF          +15.1 ps                      +15.1 ps
Cells of the final netlist         75,891 (1,094 spares)         75,891
SLVT share of cells                4.58% (4.65% without spares)  4.58%
Scan chains                        982 or 983 core, 103 lite     As the base
Clock slew at SS, worst            134.5 ps                      134.5 ps
Cell power at TT, full load        25.08 mW                      25.08 mW
Partial load and idle              54.8% and 6.5%                54.9% and 6.5%
Leakage at TT, full load and idle  0.052 and 0.067 mW            As the base
Static drop at 1.25 x full load    0.94% (estimate), against 3%  0.94%
Power with macros (estimate)       85.27 mW                      85.28 mW
=================================  ============================  ==============

Six-column derivative
---------------------

Release 1.5 adds the six-column derivative (level ``saponite_r2c_c6``),
the engine of a second controller whose DDR5 channels hold at most six
fields per record. It has ECO 2's function at six columns, runs at
1.125 GHz with release 1.2's clocks, port delays and budgets, and has an
outline, floorplan, grid, bumps, tree and spare cells of its own, so it
does not take the slot of the eight-column levels. The interface document
gives its register differences under Six-column derivative (release 1.5).

====================  ====================  ====================
Level                 Views                 Written by
====================  ====================  ====================
``saponite_r2c_c6``   ``build/views_c6/``   ``make c6_views``
====================  ====================  ====================

``make c6_views_check`` reads the views back, and ``make c6_power``
writes the power and IR reports into ``build/c6/power/``. The folder holds
the files listed under Hand-off views, with the south pin order file
written from the derivative's own layout.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 245.376 by 153.36 um (37,631 um2). The ports are the released
ones in the released order, so the derivative's pin order file lists the
same names as the eight-column levels'. The stream pins stand closer on
the shorter south edge, at 0.411 um (ingress) and 0.339 um (egress), still
alternating M5 and M3, and the 142 pins of the west edge rise at 0.3 um
from 3.0 to 45.3 um. The clock pins stand at the middle of the west
edge on M6, as released.
Supplies enter on M9 from bumps at a 50 um pitch centred on the die, 5 by
3 bumps in all.

Memories
~~~~~~~~

The block holds eight macros: six ``fakeram7_64x256`` for the staging of
columns 0 to 5, and the offsets pair, a ``fakeram_256x128``
(``u_offsets.u_offsets_low``, offsets 0 to 3) and a ``fakeram_256x64``
(``u_offsets.u_offsets_high``, offsets 4 and 5) on one address and select.
The kit's Verilog model of the 256x64 ORs a write into the old word, so
simulate the derivative with the plain-write model that its patched
sources carry (``sim/fakeram_256x64.v`` in ``build/c6/src``). For IR and
power the 256x64 is taken at 3 mW at one access a cycle, the 256x128's
figure, because the kit's Liberty gives both the same energy per access.
Every macro figure is an estimate.

Serving both engines
~~~~~~~~~~~~~~~~~~~~

A driver that serves both engines reads FIELDS bits 11:8 once after reset.
The derivative reads 6, and every eight-column level reads 0, which means
eight columns. The driver then programs FIELDS with at most that many
fields, since START with more gives CONFIG (code 7) with no record
processed, and leaves the base registers of columns 6 and 7 alone, which
on the derivative read 0 and answer OKAY to any write. The offsets rows
are 32 bytes at both, written with every strobe, and on the derivative
offsets 6 and 7 (bytes 24 to 31) are always 0, as offsets at or above
FIELDS are at every level. ID reads 0x52324310, and a driver that tests
the revision for IRQ_STATUS bit 1 must take any revision of 2 or more.

Clocks
~~~~~~

The derivative's trees are its own, so your tree must balance against
these insertion delays of its Liberty models (run 32, rising edge, no
transition at the port, no derate). The models' minimum ``core_clk``
period is 876 ps at SS, 629 ps at TT and 502 ps at FF. Where a macro
lies on a path or in a tree, these figures are estimates.

=========  ==============  ==============  ==============
Clock      SS              TT              FF
=========  ==============  ==============  ==============
core_clk   318 to 400 ps   229 to 278 ps   175 to 209 ps
lite_clk   155 to 165 ps   115 to 123 ps   92 to 99 ps
=========  ==============  ==============  ==============

Spare cells
~~~~~~~~~~~

The islands are the base's (see Spare cells under Spare-cell base and ECO
2), on a 26 um grid and covered to 18 um. A later metal-only change of the
derivative follows the rules given there for the base.

=====  =======  ==========  ==================================================
Kind   Islands  Cells each  Place
=====  =======  ==========  ==================================================
grid   46       18 or 20    Centre of a 24.1 by 24.5 um square with row space
dense  6        20          Register port, 2 more flops on ``lite_clk``
dense  2        18          Job control (``u_control``)
cover  6        18          Added where a row lay beyond 18 um of the others
=====  =======  ==========  ==================================================

Thirteen islands inside the register port's box hold two more flops on
``lite_clk``, so 146 of the 1,106 spare cells are scan flops, 26 of them
on ``lite_clk``. The island table is
``build/flow/results/asap7/saponite_r2c/c6/spare_islands.txt``, and the
nearest islands stand 12.0 to 22.7 um apart. Revision bit 4 of ID comes
from the TIEHI cell ``u_control.u_revision.u_bit4`` and the other seven
bits from TIELO cells.

Figures
~~~~~~~

=================================  ===================================
Quantity                           Derivative (run 32)
=================================  ===================================
Setup at SS, sign-off              +14.1 ps
Hold inside the block, FF          +14.9 ps
Cells of the final netlist         64,098 (1,106 spares)
SLVT share of cells                2.25% (2.29% without spares)
Scan chains                        865 or 866 core, 115 lite
Clock slew at SS, worst            104.3 ps
Cell power at TT, full load        21.17 mW
Partial load and idle              55.8% and 6.1%
Leakage at TT, full load and idle  0.026 and 0.034 mW
Static drop at 1.25 x full load    1.47% on VSS (estimate), against 3%
Power with macros (estimate)       66.76 mW at sign-off
=================================  ===================================

The worst static drop lies on VSS at 107.6, 65.3 um, beside column 4's
pin edge, and reads 0.88% even when idle, so that spot is fed through a
weak stretch of rail rather than loaded. It is within the limit.

Open items
----------

Three items are open at sign-off:

- Partial load draws 54.3% of full-load standard-cell power at the three
  released levels, 54.8% on the spare-cell base, 54.9% on ECO 2 and 55.8%
  on the six-column derivative, against 45%. At TT this is 12.45 of 22.94 mW in run 16, 13.37 of
  24.64 mW on the speed grade in run 24, 13.75 of 25.08 mW on the base in
  run 26 and 13.76 of 25.08 mW on ECO 2 in run 27. Partial load carries
  0.55 of full load's beats, and only the column captures scale below that
  (review row Q1). Two-level gating (run 8, 57.3%) and holding the front
  end's slot select and egress's source state between beats (run 9, 54.6%)
  were the measured attempts, and what remains follows the beat rate in
  the front end and egress.
- The sign-off command's mutant check catches 25 of 30 at the five
  released levels against 26 (run 34). Mutant 13 changes no output, since
  it holds a bit at zero in an OR whose one-hot select leaves only one term,
  but the command's time-limited proof of that ends in some runs only;
  ``make select_proof`` proves the one-hot selects. The other four
  survivors only open a clock gate in a cycle without work.
- The same check catches 22 of 30 at the six-column derivative against 26
  (run 34; 23 in run 32). Mutant 13 is the same as above
  (``make c6_select_proof``), four survivors only open a clock gate in a
  cycle without work, which the project's gate checker catches, and three
  sit in ingress logic that a header of at most 14 bytes never reads. The
  release notes give each.

Hold inside the block is +6.7 ps at FF (runs 16 and 18), on a column
register's path to its macro's write data, and at least 22.5 ps on the
register pins that ECO 1 added or rewired (run 18). If you time the block
flat, keep your own margin for the difference between your timing of its
inner paths and the block's.
