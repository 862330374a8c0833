Run 8: two-level clock gating and channel read registers
========================================================

The first layout of the RTL of commit adad713 (flow of commit cfeaeb4),
from synthesis to GDS and a whole ``make signoff``, 8 threads. The RTL
gates the core clock at two levels, with eleven unit gates whose enables
are registers on the free clock and 77 bank gates, and reads each macro
channel into one register. Its measure of partial-load power was judged
at placement first (``make power_place``) and only then routed.

Power
-----

At TT on the routed design, partial load fell from 68.8% to 57.3% of
full-load cell power. Full load fell further than partial load, because
the measures cut real power at both loads, as review row Q1 expected.

==================  =============  =============  =============
Cells at TT (mW)    Run 3 routed   Run 8 placed   Run 8 routed
==================  =============  =============  =============
Full load           41.17          20.62          24.77
Partial load        28.31 (68.8%)  11.57 (56.1%)  14.20 (57.3%)
Idle                1.66 (4.0%)    0.58 (2.8%)    1.30 (5.2%)
==================  =============  =============  =============

The split by unit shows what still runs above the beat ratio of 0.55 at
partial load::

    unit          workload   partial   ratio
    ingress          4.362     3.121   71.5%
    parser           2.608     1.548   59.4%
    egress           7.147     4.331   60.6%
    columns 0-2      4.563     3.788   83.0%
    columns 3-7      5.047     0.631   12.5%
    clock_tree       0.179     0.175   97.5%

A per-instance split at placement traced the ingress excess to the 128
``window_current`` flops clocked in every cycle of the job and to the lane
selection that moved twice a beat, and the egress excess to the sources'
burst state clocked in every cycle. The used columns run above full load's
per-column figure because three columns take all the bytes at partial
load. Run 9 takes the fix.

Layout
------

Synthesis gave 55,288 cells (59,917 in run 3) and 14,585 core flops, so
the 15 core chains hold 972 or 973 flops. The channel read registers took
the global route from 818 edges over the router's reserve (the unchanged
RTL in the new outline) to 18 after the first pass and 7 after repair,
all at the lower pin corners of the row B macros and the channel mouths.

=========  ==============  ============  ===========
Stage      Setup at SS     Hold at FF    Overflow
=========  ==============  ============  ===========
groute     +22.0 ps        +9.9 ps       18, then 7
route      +13.7 ps        +12.5 ps
sign-off   +20.3 ps        +11.5 ps
=========  ==============  ============  ===========

Sign-off
--------

The sign-off command failed three checks::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 14 pins over; worst g_column[3].u_gate_column.u_icg/SE 0.3905 ns (at most 0.32)
    FAIL  rebuilt      0 of 1 items passed
    FAIL  record       11 of 16 items passed
    SIGNOFF FAIL saponite_r2c (not signed off): 27 passed; failed: electrical, rebuilt, record

The slew misses are at the clock gates' test enables: both modes hold
``scan_en`` constant, so no repair sized the buffers that placement had
strung on it in front of 88 gates. The committed bump points still held
the old outline's (``rebuilt``), and the recorded figures are run 3's
(``record``). Of the own checks, the scan flush passed on all 16 chains,
and the four-state check failed on the netlist only: ``m_axi_awlen`` and
``m_axi_wlast`` were unknown in one sample after reset. The power check
is open as listed. The views were not written, because the run was
stopped once the next layout had started.
