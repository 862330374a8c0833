Run 22: first layout of the speed grade
=======================================

The level ``saponite_r2c_1200`` was synthesized from release 1.2's patched
copy at 833 ps and taken to GDS by the released stages (``make
LEVEL=saponite_r2c_1200 gds``, 8 threads, 3.2 minutes), with the flow's
hold margin of 10 ps and no clock tree targets or clock slew limit yet.
Synthesis gave 55,803 cells (45.6% LVT, 51.7% RVT, 2.6% SLVT) against
release 1.2's 55,587.

The flow's own extraction read +21.2 ps of setup at SS and +12.8 ps of hold
at FF, and the sign-off command's timing checks (``--only timing``) read::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  exceptions   1 of 3 items passed
    figures: period_ns=0.833 setup_slack_ns=0.028834 hold_slack_ns=0.012301 max_delays_ns=0.416

The worst setup path ran from ``u_egress.choice_length[0]`` to
``u_egress.g_source[3].row_count[26]`` (+28.8 ps), and the worst hold path
from ``g_column[0].u_column.macro_write_data[24]`` into its macro at FF
(+12.3 ps). The core to lite crossings kept +157.9 ps.

The exceptions check failed because the constraint files were edited
while it ran: it reported the case analysis and the reset bounds at line
numbers that no longer held them. It was not a fault of the layout, and
run 24 passed it on unchanged files.

This layout also showed the clock slew problem. With the speed grade's
160 ps limit, ``make clock_slew`` on this final layout failed at SS::

    clock_slew: func at SS, 16609 pins, worst 195.2 ps at macro_clock6693/Y, 4 over 160 ps
    clock_slew: FAIL 4 clock pins over the limit

The macros' clock pins are driven by copies of their input registers' leaf
buffers, here BUFx2 cells, whose outputs reach 195 ps on the macros' 25 fF
pins at SS. The check's first form read only input pins and found 146.5 ps
at the macro pins, below the limit, so it was changed to read the outputs
of every tree cell too. Run 23 added the limit and the tree targets, and
run 24 the stronger macro clock buffers.
