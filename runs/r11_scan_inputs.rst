Run 11: scan inputs gated
=========================

The layout of commit 4340693, from placement to GDS, and the sign-off
command, 8 threads, stopped after its DRC check once the failures below
were known. The scan inputs now pass a port buffer and an AND with
``scan_en``, the scan outputs an AND and a port buffer, and the ECO stage
holds every pin to 320 ps of slew.

The port skew check passed (16 of 16 clock items), so no chain end is a
port register in functional mode any more, and DRC, LVS, routing, IR and
the gate-level simulations passed. With ``scan_en``'s case analysis lifted
the ECO stage saw, and mended, hold on the new scan input paths::

    before setup_ps 13.8 hold_ps -34.4 setup_missed 0 hold_missed 1 slew 18 capacitance 0 fanout 0
    after  setup_ps 13.9 hold_ps 13.2 setup_missed 0 hold_missed 0 slew 0 capacitance 0 fanout 0

The sign-off command still failed three items::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 14 pins over; worst g_column[2].u_column.c0_rotate[0]$_DFF_P_/SE 0.3274 ns (at most 0.32)
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        39 of 42 items passed
            fail hold/scan_shift/SS: -0.087255 ns (at least 0), scan_in[6] to g_column[4].u_column.write_pointer[2]$_SDFFE_PP0P_/SI; 8 of 31904 endpoints miss

The ECO stage's functional view times the scan input paths only with
functional input delays and at the fast corner, while sign-off times them
in scan shift at every corner, where they missed hold by up to 87 ps. The
placer's buffer removal had taken out the new port buffers, which were not
dont_touch. The slew misses lay 2% above the 320 ps that the stage had
held on its own extraction. CI's placement check also found the new
cells' supplies unconnected in the placed design. Run 12 takes the fixes:
the scan port cells are dont_touch and their supplies connected, the ECO
stage holds 300 ps and runs a second pass in scan shift that judges hold
at both corners.
