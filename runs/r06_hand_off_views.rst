Run 6: hand-off views of run 3
==============================

The hand-off views were written by ``make views`` from a saved copy of
run 3's final results (``VIEWS_SOURCE``, the layout of commit e3ed7ef)
and read back by ``make views_check``, both at 4 threads. The
constraints were those of commit a872778, with the 30 ps allowance for
clock port skew between ``core_clk`` and ``lite_clk`` (the specification,
Timing budgets), which run 3 was not laid out with. Writing took
53 s and the readback 47 s. Every comparison passed, and the readback ended
``views_check: 0 failed``.

=====================  ============================================  ===========================
View                   Written from                                  Read back by
=====================  ============================================  ===========================
GDS                    The flow's final GDS, cells kept as           not read back
                       instances, copied
Routed netlist         The final database, with and without supply   Linked against the kit's
                       pins                                          LEFs, counts against the DEF
Abstract LEF           The router's abstract writer, with the        Read into the router beside
                       supply pins and obstructions replaced         the routed DEF
Liberty model          A run of its own for SS, TT and FF, from the  A top with the block as one
                       routed design and parasitics and the          instance, against the block
                       corner's ``func`` SDC without port drivers
SPEF                   The final extraction, one copy a corner       Read by every timing run
SDC                    ``func`` and ``scan_shift`` at each corner,   Read into the routed design
                       port delays as numbers                        against the project's SDC
South pin order        The routed DEF in the order file's order      Compared with the DEF
=====================  ============================================  ===========================

What the views needed
---------------------

The router's abstract writer gives every M9 strap as a supply pin, no M8
pin, and obstructions over the whole block on every layer up to M9 and
on the threshold layers, so the chip could reach no supply pin. The
script keeps its signal pins and writes the supply pins itself: on M9
each strap under a bump over the span of its three feed points (the bump
feed points of the flow, 108 a rail), and on M8 each strap that crosses
that span over the width of the M9 straps under the bump, 36 pins on M9
and 24 on M8 a rail. M1 to M7 are obstructed over the whole block, and
M8 and M9 only where the straps run outside the pins.

The project's SDC counts port delays from the clock arrival at a
reference register, which only the routed design can give. The SDC
views hold that arrival as a number at each corner, the late one for a
maximum input delay and a minimum output delay and the early one
otherwise. The numbers lose the credit for the clock path that the
reference register shares with the register at the port, so output
paths read worse with the view by up to 36.8 ps at SS, never better.
That credit cannot exceed the spread between early and late arrival at
the reference register (58.0 ps at SS, 41.5 at TT, 30.9 at FF), which is
the bound that the check allows. The worst slacks of the design are
equal where an internal path is worst. At TT and FF the worst setup path
ends at a port, and the view reads it 10.3 and 8.0 ps worse.

The model is written without the derates of the constraints, so the
chip's derates apply to its arcs. The first readback took the derates off
the model in the top and read output slacks 25 to 43 ps better than the
block. With the derates applied, as the chip will apply them, the model
is within 1.6 ps of the block at every port.

Readback
--------

The model is compared with the routed block under the same numeric
constraints, which leaves only the model's own error. Clock and reset
ports are left out, because the slack of a clock port is that of the
paths inside the block and a reset pin is only bounded by a maximum
delay to its synchronizer. The model must stay within 3 ps, which is
small against the 8 ps hold uncertainty and the 10 ps hold margin of the
layout. The differences come from interpolation in the model's tables.

======  =================  =================  =================  ==============
Corner  Setup, project     Hold, project      Port loss, SDC     Model, largest
        / view (ps)        / view (ps)        view (allowed)     difference
======  =================  =================  =================  ==============
SS      +13.99 / +13.99    +26.51 / +26.51    36.8 (58.0) ps     1.56 ps
TT      +175.85 / +165.52  +14.25 / +14.25    18.9 (41.5) ps     1.05 ps
FF      +242.42 / +234.41  -0.44 / -0.44      22.3 (30.9) ps     1.11 ps
======  =================  =================  =================  ==============

The figures are ``func``. In ``scan_shift`` the worst slacks are equal
at every corner (setup +401.0, +416.2 and +423.7 ps, hold as in
``func``). From the readback::

  check_lef: 788 signal pins equal in name, layer, edge and shape
  check_lef:   M6 W 73
  check_lef:   M4 W 71
  check_lef:   M3 S 322
  check_lef:   M5 S 322
  check_lef: VDD 36 pins on M9 and 24 on M8, 108 of 108 feed points under them
  check_lef: VSS 36 pins on M9 and 24 on M8, 108 of 108 feed points under them
  check_lef: obstructions cover the block on M1 M2 M3 M4 M5 M6 M7
  saponite_r2c.pg.v: 194565 instances, 790 ports, 73974 nets
  pin_order: 644 south pins equal to the DEF, in order
  compare: worst setup 175.852 ps, with the view 165.520 ps, ok, 10.332 ps worse on a port path
  compare: 784 ports, 4 clock and reset ports left out, largest difference 1.563 ps
    (s_axil_rdata[10] setup block 575.699 ps, model 574.137 ps), allowed 3.0 ps

Each check was seen to fail on a bad input. An abstract with
``s_axis_tdata[0]`` moved 0.144 um east failed ``make views_check
VIEWS_LEF=...`` (``s_axis_tdata[0] is {M5 3120 0 3144 84} in the
abstract, {M5 2976 0 3000 84} in the DEF``). An SDC view with the
ingress input delay 20 ps short failed on 290 ports, one that sourced a
file from outside failed, the FF model compared with the SS block failed
on 1,536 comparisons, a pin order file with two pins swapped failed, and
a netlist that was missing stopped its check.

Estimates and open items
------------------------

The macros have a typical view only, which stands in at SS, TT and FF.
The Liberty models, the numbers of the SDC views and every slack above
therefore rest on it wherever a macro lies on a path or in the clock
tree, and are estimates there. The GDS, the abstract, the netlists, the
SPEF and the pin order do not depend on it. The kit has one set of
extraction rules, so the SPEF of every corner is the same file, and the
wires' RC is the same at every corner.

With the skew allowance, hold at FF misses by 0.44 ps in both modes, on
the path from ``u_control.irq_level`` (``core_clk``) to
``u_regs.interrupt`` (``lite_clk``), which now takes 38 ps of hold
uncertainty. Run 3 was repaired without the allowance, so the next layout
run must repair it. These slacks are the flow's timer on the saved
layout, not the sign-off command's.

Not done: ``make views`` on the flow's own results (the default
``VIEWS_SOURCE``), and a chip-level placement that routes to the
abstract. The views of the next run replace these, because the die
changes from 275.724 x 174.960 um to 276.480 x 172.800 um.
