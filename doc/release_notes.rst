Saponite-R2C release notes
==========================

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, an error interrupt and a new
revision of the ID register. The change was made on release 1.1's final
routed layout, whose ports, pins, outline, cell placement and clock tree
it keeps. Release 1.1 is still built and signed off from the same
checkout, unchanged. The figures and open items of both are in the
README.

=======================  ==============================================
Register or port         Change
=======================  ==============================================
ID (0x000)               Reads 0x52324302, revision 2 (0x52324301 in
                         release 1.1)
IRQ_ENABLE (0x010)       Bit 1 enables ``irq`` on IRQ_STATUS bit 1
IRQ_STATUS (0x014)       Bit 1 ERROR is set with bit 0 when a job ends
                         with ERROR_CODE not 0, and is cleared by
                         writing 1 with WSTRB[0]
``irq``                  (IRQ_STATUS[0] AND IRQ_ENABLE[0]) OR
                         (IRQ_STATUS[1] AND IRQ_ENABLE[1])
=======================  ==============================================

Software written for release 1.1 runs unchanged if it writes 0 to
IRQ_ENABLE bits 31:1 and tests IRQ_STATUS bit 0 alone. The interface
specification gives the full rules.

Layout
  The ECO adds two flops and 39 gates of the changed registers' fan-in,
  83 buffers that carry the new loads of released nets from beside their
  drivers, and 30 repair and hold buffers (154 cells), and removes the
  35 gates that drove only the old inputs. No released cell moved or
  changed size, and 356 nets were routed again.

Scan chains
  IRQ_STATUS bit 1 joins chain 6 and IRQ_ENABLE bit 1 chain 7, so the
  core chains hold 974 to 976 flops.

Sign-off
  ``make signoff`` signs off both levels, and the make step of each takes
  the sign-off command's exit status as its verdict. The mutant check's
  open row is now listed under the key that the command reads.

Release 1.1
-----------

Release 1.1 changes the layout flow only; the RTL, the constraints and
the outline are those of release 1.0. Its figures and its open items are
in the README.

ECO edits reach the layout
  In release 1.0 the key of the GDS stage ran the flow's whole default
  goal with its output hidden, which rebuilt the route and undid the ECO
  stage's edits, so the final layout lacked a port buffer that the ECO had
  put back (run 15). The key no longer does, and the sign-off command's
  port buffer check passes.

Data inputs buffered at their pins
  Every data input whose first cell lay more than 5 um from its pin gets a
  buffer at the pin after the clock tree, held from later repair (83
  ports). The register port's write data pins showed up to 12.6 fF of
  wire before; the data inputs now show at most 1.36 fF, and the Liberty
  models come within 2.6 ps of the block's own timing at every port,
  inside the views readback's 3 ps.

Global route
  Global placement holds cell density to 40% beside the column macros'
  pin edges and to 45% where the register port's wires cross the logic.
  The global route's first pass leaves 1 edge one track over the
  router's reserve (4 before), its stage ends with none, and the routed
  stage's hold repair, whose incremental route had left 2 edges over,
  has nothing to add.

Figures that moved
  Setup at SS +22.1 ps (+23.1), hold +6.7 ps (+12.3), partial-load power
  54.3% (54.2%), idle 4.6% (4.4%), static drop at 1.25 times full load
  1.20% (0.95%).

Release 1.0
-----------

Release 1.0 is the block as chip integration receives it: the routed
layout with its hand-off views, the power and IR reports of the three
workloads, and the integration notes. ``make views`` and ``make power``
build them from a clean checkout, and ``make signoff`` builds everything
and judges it. The release's figures and its open items are in the README.

Changes since the first full pass
---------------------------------

The first full pass (run 3) routed the frozen RTL and gave SIGNOFF PASS
from the sign-off command, but partial load drew 68.8% of full-load cell
power against the specification's 45%. Release 1.0 changes the following.

Power
  The core clock is gated at two levels. Eleven unit gates take their
  enables from registers on the free clock, and egress is enabled by its
  pending work instead of the job. 97 bank gates clock the wide banks only
  in the cycles in which they load, each beat is written once into one of
  four window slots, and a column captures the beat only when it receives
  bytes. The change was specified and reviewed before its RTL was written
  (review rows P1 to P4 and Q1 to Q5). Partial load fell to the figure the
  README gives, which still misses 45%: partial load carries 0.55 of full
  load's beats, and only the column captures scale below that (review row
  Q1).

Read path and congestion
  The four column macros of each channel share one read data register, so
  256 wires instead of 1,024 leave each channel, and 1,536 flops are gone.
  With a band of lower density below the lower macro row during global
  placement, the global route's edges over the router's reserve fell from
  818 (the old RTL in the new outline) to the figure the README gives.

Outline
  The die, which is the outline handed to the chip, is a 1.6:1 rectangle
  of 276.480 x 172.800 um (47,776 um2, against the frozen 48,241 um2). It
  was 275.724 x 174.960 um, because the core had been sized to 1.6:1.

Clocks
  Paths between ``core_clk`` and ``lite_clk`` take a 30 ps allowance for
  skew between the two clock ports on their setup and hold uncertainty,
  and the integration notes require the chip to deliver the two clocks
  within 30 ps of each other.

Scan
  The 800-flop chain cap is withdrawn. The 15 core chains hold the flop
  count in balance within 1%, about 975 flops each.

Verification
  The throughput figure is bounded by construction (its ideal count now
  follows the record-start loop's rule, run 7). New cases cover a bad
  TKEEP on a record boundary, a job after a long idle period, input gaps
  longer than egress takes to drain, one-beat jobs and the column byte
  counts, and a checker holds every clock gate to its rule in every run.

Flow and hand-off
  An ECO stage reads the extracted routes after the detailed route, in
  both modes, and mends what is left (its edits reached the final layout
  only from release 1.1 on). ``make views`` writes the routed netlists, the
  abstract LEF, Liberty models at SS, TT and FF, SPEF, the SDC of each
  mode as the chip reads it and the south pin order, and ``make
  views_check`` reads each back. ``make power`` reports cell power by unit
  and class and the static IR drop at 1.25 times each workload's power.
