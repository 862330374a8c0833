Run 18: ECO 1 on release 1.1's routed database
===============================================

ECO 1's patched RTL was synthesized, and its changed registers' fan-in
cones were brought into release 1.1's final database (run 17's, which a
rebuild repeated to the last bit) by the ECO stage. Comparing every
register's next state in both netlists over 65,536 patterns found
exactly the five expected endpoints: the D pins of the new flops
``u_control.irq_error`` and ``u_control.irq_error_enable``, and of
``u_control.irq_level``, ``u_regs.core_read_data[0]`` and
``u_regs.core_read_data[1]``. Four plans of the cones were tried at the
stage's own timing (extracted routes, func, SS for setup, SS and FF for
hold), one after another, each from the cause that the last one showed.

=====  ==============================================  ======  ==============  =============  ==============
Plan   Reuse of released nets                          Cells   ECO setup (ps)  ECO hold (ps)  Design setup
=====  ==============================================  ======  ==============  =============  ==============
A      any net of the function, fewest loads           39      -213.6, -84.5   -82.9, +23.2   -84.7
B      only nets with 150 ps of setup slack            137     -659.9, -659.0  -81.9, +5.6    -659.0
C      60 ps of slack and an arrival bound             122     -500.8, -500.0  -85.7, +4.3    -500.0
D      any net, earliest arrival, each tapped net      39+83   -121.8, +8.9    -57.7, +22.1   +1.8
       buffered beside its driver
=====  ==============================================  ======  ==============  =============  ==============

Each pair of figures is before and after the stage's repair. Cells are the
cones' gates without the two flops; plan D adds one buffer for each of 83
tapped released nets.

Plan A took each function from the released net with the fewest loads.
Its new loads slowed released paths: the released path to
``u_regs.core_read_data[9]`` failed by 84.7 ps after repair, through an
INVx1 (``_064941_``) whose net the cones now loaded with 14.4 fF. Repair
could not mend a released path with released cells held, and took its
own steps back ("timed in full, it ended worse than it began").

Plans B and C kept the cones off released nets with little slack and
rebuilt those functions from earlier nets instead. The rebuilt logic
followed the patched netlist's own decode of the register address and
``access_error``, 15 levels deep from ``u_regs.access_address[7]``,
and its x1 cells on long wires missed by 500 to 660 ps.

Plan D reuses every released net of the wanted function, the earliest by
release 1.1's own arrival times, and gives the new loads of each tapped
net a BUFx2 beside its driver, so that released paths see one more pin
and no more wire. Two rounds of repair met setup and hold on every new
endpoint in func, and scan_shift had nothing to mend::

    func after round 2: ECO endpoints setup 8.9 hold 22.1 ps, design setup 1.8 hold 10.2 ps
    scan_shift before: ECO endpoints setup 9119.8 hold 22.1 ps, design setup 384.5 hold 10.4 ps

The 35 gates that drove only the old inputs were swept, the two flops
were clocked at the nearest leaves of the free core clock (3.2 um) and
of the configuration gate (18.8 um), and stitched into chains 6 and 7.

Sign-off of plan D
------------------

The sign-off command's layout, logic and timing checks passed on plan D
(function, decks and power left out)::

    PASS  frozen       7 of 7 items passed, 174 s
            note: placement: frozen.except allows 35 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  slack        42 of 42 items passed, 234 s
    PASS  routing      6 of 6 items passed, 490 s
    figures: cells_added=154 cells_removed=35 cells_resized=0 cells_moved=0 nets_rerouted=356

==================  ================  =====================
Figure              Release 1.1 (17)  ECO 1, plan D (18)
==================  ================  =====================
Setup at SS         +22.1 ps          +16.2 ps
Hold at FF          +6.7 ps           +6.7 ps
Cell area           10,813 um2        10,822 um2
Wire length         713,002 um        714,670 um
==================  ================  =====================

The worst setup path is now the released path to
``u_regs.core_read_data[9]`` (+16.2 ps at sign-off, +1.8 ps at the
stage's own extraction, +25.2 ps there before the ECO), which shares the
address decode that the cones tap and lost time to the buffer pin and the
rerouted nets. The worst hold path is unchanged, release 1.1's column
register to its macro's write data at FF. The ECO's own endpoints hold
at least 22.1 ps at the stage's extraction, against the 3.7 ps by which
sign-off read hold worse than the flow in run 16.

The first full check of the frozen table failed on placement, because
the swept gates are removals of start cells::

    fail placement: 35 changes: _064950_ (removed), _064951_ (removed), ...

They are listed under the table's exceptions by name, with the two new
flops.

ECO endpoints at sign-off's extraction
--------------------------------------

``make eco1_endpoints`` timed the register pins on the ECO's own nets with
the parasitics that the sign-off command extracted from plan D::

    func: worst ECO setup 18.0 ps at u_control.irq_error$_SDFFE_PP0P_/D, worst ECO hold 22.5 ps at u_egress.g_source[3].last_row_q$_SDFF_PP0_/SI
    scan_shift: worst ECO setup 9129.0 ps at u_control.irq_error$_SDFFE_PP0P_/D, worst ECO hold 22.5 ps at u_egress.g_source[3].last_row_q$_SDFF_PP0_/SI

The worst hold of the ECO's pins is a scan input whose net the isolation
buffer of ``u_control.irq_enable`` split, 22.5 ps at FF. The new paths
from ``lite_clk`` registers into core registers hold more.

Mutants
-------

The mutant check ran four times on the configurations of this run:

==========================  ========  ==============  ==================================
Level and setting           Caught    Control logic   Survivors over all modules
==========================  ========  ==============  ==================================
saponite_r2c, patience 5    25 of 30  18 of 20        7, 12, 13, 24, 29
saponite_r2c, patience 20   25 of 30  18 of 20        7, 12, 13, 24, 29
saponite_r2c_eco1, 5        25 of 30  18 of 20        7, 12, 13, 24, 29
saponite_r2c_eco1, 5        26 of 30  18 of 20        7, 12, 24, 29 (13 proved equivalent)
==========================  ========  ==============  ==================================

Every proof ran as ``prlimit --cpu=20 ... dprove`` whatever the patience,
and the logs of the survivors' proofs are empty, so patience does not
reach them. Both rows stay open as faults of the command.
