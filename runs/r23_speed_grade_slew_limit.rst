Run 23: speed grade with the clock slew limit and tree targets
==============================================================

The level's settings gained the clock slew limit (``CLOCK_PATH_SLEW``
160 ps), the tree targets (core tree 200 to 300 ps behind the lite tree,
gate leads from pins at most 160 ps) and the hold margin of 14 ps, the
flow's 10 ps and the 3.7 ps by which sign-off read hold worse than the flow
in release 1.1. The flow ran again from synthesis, 8 threads.

The tree stage met its targets::

    [INFO FLW-0761] Core tree 271.5 ps behind the lite tree, target 200 to 300 ps.
    [INFO FLW-0763] Gate u_egress.g_slot[0].u_gate_slot.u_icg leads its 261 registers by 155.2 ps, limit 160 ps.
    [INFO FLW-0763] Gate u_ingress.g_window[3].u_gate_window.u_icg leads its 289 registers by 148.0 ps, limit 160 ps.

The ECO stage on the routed design then stopped, because eight clock pins
stayed over the new limit, which its repair does not touch on clock nets::

    [INFO FLW-0780] Routed design in func before the ECO: setup_ps 13.3 hold_ps 16.5 ... slew 55 ...
    [INFO FLW-0782] Routed design in func after ECO round 3: setup_ps 13.3 hold_ps 16.5 ... slew 8 ...
    [ERROR FLW-0783] The ECO left 8 items open.

The eight were the outputs of the column macros' clock buffers, BUFx2
copies of leaf buffers, at 194 to 195 ps on the macros' 25 fF clock pins.
The offsets macros' copies were BUFx4 and met the limit. The tree stage
now takes the level's ``MACRO_CLOCK_BUFFER`` (BUFx4) for every macro copy
(run 24).

The same limit, given to every level in a first form of the constraints,
stopped release 1.1's rebuild in the same stage with 11 clock pins over it.
The limit was then made a setting of the speed grade alone, and release
1.1 and release 1.2 rebuilt bit for bit (run 24's record).
