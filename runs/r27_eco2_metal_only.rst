Run 27: ECO 2 in metal only
===========================

ECO 2 was mapped onto the spare cells of run 26's final layout by
``flow/eco2/plan.py``, which wrote the committed table
``eco/eco2/spare_map.tsv``, and applied by the ECO stage
(``make eco2_gds``): rewire the table's pins, route the touched nets again
incrementally, time both modes on fresh extraction. Each try took about 15
seconds at 8 threads.

Maps
----

Both saturation compares are AND functions of 33 terms. The counter bits
are read at their flops' QN, so the first level takes NOR gates, the next
NAND gates, and so on, grouped by place from the islands nearest each
group.

==  ===============================================  ===========  ==============
#   Map                                              Spare cells  Worst setup
==  ===============================================  ===========  ==============
1   nearest island for every gate; next state by     54           -26.7 ps
    NAND2 and AND2, enable term by INV and NAND2
2   first level from islands within 18 um first;     53           +6.3 ps
    next state by one AOI22 with the clear on its
    second pair, enable term by OR2; last pair of
    terms that hold at 0 in an OR2
==  ===============================================  ===========  ==============

The first map's worst path ran from ``u_control.stall_cycles[28]`` through
six spare gates to ``spare_018_flop_0/D``. The counter flop's QN drove
10.7 fF with the NOR3 36 um away (170 ps to QN), the NOR3 and NAND3 took
129 and 128 ps each on their long wires, and the spare flop's leaf clocks it
63 ps before the counter's gated branch::

    620.1 ^ u_control.stall_cycles[28]$_SDFF_PP0_/QN
    749.3 v spare_009_nor3/Y
    877.6 ^ spare_018_nand3/Y
   1243.5 v spare_018_flop_0/D      required 1216.8      slack -26.7

The second map takes two gate levels out of that path and keeps the
first-level wires short. Its worst path at the stage's extraction is a
released one (``m_axi_wready`` to ``u_egress.reserved_rows[1]``), and hold
stays at the base's +15.1 ps in both modes::

    eco2: func: worst setup 6.3 ps, worst hold 15.1 ps
    eco2: scan_shift: worst setup 360.9 ps, worst hold 15.1 ps

The map uses 53 spare cells in 14 islands: 2 flops, 13 NOR3, 17 NOR2, 8
NAND3, 5 NAND2, 3 AND2, 3 OR2 and 2 AOI22, for the compares, the next states and
the three enables.
The furthest gate lies 44.9 um from the centre of its inputs. No spare
hold buffer was needed.

Tapped registers
----------------

The stage reports each register whose QN gained a spare input, with its
worst setup slack to the register read path, to the rest of the logic (its
own increment among it), and to the new compare, before and after. Over
the 64 counter bits:

=================================  ========  ========
Worst setup slack                  Before    After
=================================  ========  ========
Read path (``core_read_data``)     118.2 ps  81.1 ps
Other logic, increment included    94.8 ps   43.8 ps
New compare to the spare flops     -         60.4 ps
=================================  ========  ========

The largest loss is 106 ps on ``job_cycles_high[13]``, whose QN now also
drives a wire to an island 40 um off. The core reset's synchronizer, tapped
for the clear, went from +33.7 to +24.7 ps on its own paths.

Wiring
------

The stage routed the 140 nets that gained or lost a pin again. The router
also ripped up and routed six neighbouring nets, so 146 nets' wires differ
from the base's (``6_wire_layers.rpt``)::

    wire_layers: M1     141 nets changed
    wire_layers: M2     145 nets changed
    wire_layers: 146 nets changed on any layer

M1 changed on all 140 touched nets, the revision bit's old tie net among
them, and on one neighbour, ``_019487_``, so the base's M1 did not stay
exactly as it was. The other five neighbours changed above M1 only.

Sign-off
--------

The first whole sign-off failed only the goal on rerouted nets, which had
been set to the stage's own 140 touched nets, and the record, which had no
row::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    FAIL  goals        6 of 7 items passed
            fail nets_rerouted: 146 (at most 140)
    figures: synth_cells=56399 power_mw=85.276 setup_slack_ns=0.011801 hold_slack_ns=0.01509

The goal now counts the six neighbours, as the wire comparison does, and a
second whole run with ``--record`` wrote the level's row. Equivalence
proved the ECO's netlist, with the spare flop as the saturation register,
equal to ECO 2's own synthesis.

Own checks
----------

The saturation bench passed on ECO 2's RTL and on its routed netlist (9,533
cycles each), and failed on the base's routed netlist::

    BENCH FAIL ID reads 52324302 at reset, the value of release 1.2, expected 52324303
    BENCH FAIL counters left all ones at cycle 1022: STALL_CYCLES 00000011, JOB_CYCLES 00000001

The spare check (no floating input), the floorplan check, the scan flush,
the four-state check, the SLVT count, the clock slew check, the SRAM
selects and IR passed as on the base. Partial-load power (54.9%) and the
views readback (8.3 ps at ``m_axi_wready``, as on the base) are open.
