Run 13: scan inputs delayed, the release layout
===============================================

The layout of commit e788362, from placement to GDS, and the sign-off
command, 8 threads, with the own power, SLVT, SRAM select and view checks
run on it afterwards. Each gated scan input now passes three HB4xp67
cells before the chain's first flop.

The ECO stage mended 55 slew violations in its functional pass and found
nothing left in scan shift. The sign-off command passed slack in every
mode and corner, clocks, DRC, LVS, routing, IR and the gate-level
simulations, and its mutant check caught 26 of 30 over all modules::

    figures: ... setup_slack_ns=0.023055 hold_slack_ns=0.012285 ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_wdata[15]
    FAIL  record       10 of 16 items passed
    SIGNOFF FAIL saponite_r2c (not signed off): 28 passed; failed: electrical, record

Timing repair's unbuffering had taken out the port buffer of
``s_axil_wdata[15]``, so the port drove an AO32 directly. The ECO stage
now counts input ports that drive logic other than buffers, inverters and
registers, and puts a buffer back on each; on this database it found that
one, and setup and hold stayed at +14.5 and +12.3 ps in its own view. The
recorded figures were run 9's and now hold this run's.

=========================  =====================
Own check                  Result
=========================  =====================
Cell power at TT           23.25 mW full load
Partial load               12.61 mW, 54.2%
Idle                       1.02 mW, 4.4%
IR at 1.25 x power         0.95% worst (VDD)
SLVT share                 3.03%
SRAM selects               no select without an access
Views readback             model within 4.4 ps of the block, 3 ps allowed
=========================  =====================

The views readback passed the abstract, both netlists, the pin order and
the constraint views, and failed the Liberty models at the register
port's data inputs (3.8, 4.1 and 4.4 ps at SS, TT and FF), which
signoff/pending lists.
