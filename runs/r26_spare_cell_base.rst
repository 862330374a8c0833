Run 26: spare-cell base
=======================

The level ``saponite_r2c_1200b`` was synthesized from release 1.2's
patched sources with the revision field's tie cells (55,927 cells against
the speed grade's 55,803) and laid out by the speed grade's stages, with
the islands inserted in the placement stage and the gates whose enables
start at a pin sized up ahead of the tree. Each trial below ran to the tree
stage at 8 threads in about a minute.

Islands
-------

The island stage cut the core into 10 by 6 squares, placed 45 islands at
the squares' centres and 9 at grid points over the job control and the
register port, and then 6 more until every row point lay within the reach::

    [INFO FLW-0791] Spare grid of 10 by 6 squares of 27.22 by 28.08 um.
    [INFO FLW-0792] Dense islands over the job control, 186.4 37.5 to 221.1 59.4 um.
    [INFO FLW-0792] Dense islands over the register port, 3.4 25.6 to 202.2 43.7 um.
    [INFO FLW-0795] Every row lies within 21.0 um of an island (reach 22.0 um).
    [INFO FLW-0796] Inserted 60 islands: 1094 spare cells, 134 of them scan flops.

The first trial placed no dense islands over the register port, because
the south band was a whole square high and the port's grid points lie on
its edge, and gave the register port no lite flops. The band is now half a
square, which the specification states. The chains came out at 982 and
983 core flops and 103 lite flops.

Clock tree trials
-----------------

The tree stage stopped on the lead of a pin-fed gate over its registers
until the cause was found. The islands among the stream logic moved the
front end's and egress's registers, and the tree builder then chose weaker
leaf buffers and more clusters under the same ICGx1, whose delay into a
BUFx12 to BUFx16f trunk grew.

==  =========================================  =======================  ========================
#   Change                                     Worst lead (limit 160)   Result
==  =========================================  =======================  ========================
a   spares on the core root, ICGx1             160.1 ps, ingress        stopped
b   no dense islands over the register port    176.8 ps, egress slot 0  stopped
c   spares off the tree, nearest leaf after    161.4 ps, ingress        stopped
d   as c, pin-fed gates ICGx3                  154.3 ps                 27 clock pins at 239 ps
e   spares on the core root, ICGx3             153.6 ps                 adopted
==  =========================================  =======================  ========================

Trial d met the leads, but each spare flop hung on the nearest existing
leaf took that leaf's wire across up to 50 um, and the routed design's ECO
stage was left with 27 clock pins at up to 239 ps against the 160 ps limit
(``spare_056_flop_1/CLK 239.3``), some on functional registers of the same
leaf. In trial e the tree builder places leaves for the spare flops as for
any register on the free clock, the core tree stands 255.1 ps behind the
lite tree, and the worst clock tree pin reads 134.5 ps at SS.

Sign-off
--------

The routed design came out at +10.8 ps setup and +15.1 ps hold at the flow's
extraction, with no slew left after the ECO stage's first round. The whole
sign-off passed every check that it judged but the record, since the level
had no row yet::

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: synth_cells=55927 cell_area_um2=11178 power_mw=85.27 period_ns=0.833
             setup_slack_ns=0.010296 hold_slack_ns=0.01509

A second whole run with ``--record`` wrote the level's row of
runs/signoff.csv. A rebuild from synthesis after a settings file changed
gave the same final DEF, netlist, island table and chains bit for bit.

Own checks
----------

The spare check passed, with every logic cell within 22.0 um of an island,
exactly the reach, and no floating spare input. It failed as it should on
the speed grade's layout (no spare cells), at a reach of 15 um (6,254 cells
beyond it), and on a copy of the base with one input of ``spare_017_nand3``
disconnected. The floorplan check, the scan flush through all 16 chains,
the four-state check, the SLVT count (4.58%, 4.65% without the spares), the
clock slew check, the SRAM selects and IR (0.94% at 1.25 times full load)
passed. Partial-load power missed, as at every level. The power check first
failed on 927 unannotated drivers, the outputs of the unused spares, which
have no wire; it now leaves out drivers with no load, and its split gives
the spares a unit of their own.

The views readback found the Liberty model 8.3 ps more optimistic than the
block at ``m_axi_wready``'s setup at SS (18.5 against 10.1 ps), against the
3 ps bound. The block's worst path from that pin runs through full adders
to ``u_egress.reserved_rows[1]``, which is clocked 68 ps before the mean
arrival from which the port budget counts. In the readback the model's setup arc, at the 19 ps slew of the clock
port, reads 4.4 ps easier than the block's path (-19.4 against -15.0 ps),
and the clock port's driver adds 4.0 ps at the model's clock pin on top,
so the model's arc follows the clock slew more than this deep path does. No change was
tried for it, and the item is open.

What the spares cost
--------------------

=============================  ======================  ======================
Figure                         Speed grade (run 25)    Base (run 26)
=============================  ======================  ======================
Cells of the final netlist     75,078                  75,891 (1,094 spares)
Cell area at sign-off          11,049 um2              11,178 um2
Utilization, cells and macros  57.37%                  57.65%
Setup at SS, sign-off          +15.5 ps                +10.3 ps
Hold at FF, sign-off           +15.8 ps                +15.1 ps
Cell power, full load, TT      24.64 mW                25.08 mW
Idle, share of full load       1.18 mW, 4.8%           1.62 mW, 6.5%
Partial load                   54.3%                   54.8%
Spares' own power              -                       0.48 mW at every load
=============================  ======================  ======================

The spares' power is the 134 flops' clock pins (0.19 mW) and the leaf
buffers that drive them (0.29 mW), which run at every load, so idle rises
by about 0.44 mW.
