Run 21: trial of release 1.2's netlist at 833 ps
================================================

Release 1.2's own synthesized netlist, built for 889 ps, went through the
flow's floorplan, placement and clock tree stages with the speed grade's
constraints (``CORE_CLK_PERIOD`` 833) in a results folder of its own,
with scan flops, gates, derates and uncertainty in, at 8 threads. The
stage report ``make classes`` (``flow/path_classes.tcl``) sorted the
worst setup endpoints by class at SS with estimated wires.

Before the tree, with ideal clocks, 20 endpoints failed, all in the
parser's prefix sum, from ``u_parser.stage_prefix`` to
``u_parser.record_row``::

   -39.2  other                      u_parser.stage_prefix[80]$_DFF_P_/QN -> u_parser.record_row[174]$_DFF_P_/D
   -38.0  other                      u_parser.stage_prefix[80]$_DFF_P_/QN -> u_parser.record_row[175]$_DFF_P_/D
   ...
   -20.7  other                      u_parser.stage_prefix[32]$_DFF_P_/QN -> u_parser.record_row[124]$_DFF_P_/D

After the tree and its repair every path met. The 20 worst endpoints
fell into these classes:

===========================  =========  ==============================================================
Class                        Endpoints  Worst (ps) and path
===========================  =========  ==============================================================
Port                         2          +3.1, ``s_axis_tvalid`` to ``u_parser.clock_enable``
Register read crossing       2          +4.2, ``u_regs.access_address[7]`` to
                                        ``u_regs.core_read_data[5]``
Other lite to core crossing  9          +5.6, ``u_regs.access_wdata[6]`` to
                                        ``u_control.column_base_value[162]``
Other (parser prefix sum)    3          +6.3, ``u_parser.stage_prefix[115]`` to ``u_parser.record_row[229]``
Gate enable from a pin       4          +8.1, ``s_axis_tvalid`` to the window slot 0 gate
===========================  =========  ==============================================================

The other classes lay further off: gate enables from registers +18.3 ps,
the parser's per-column outputs +63.6 ps, macro reads +64.3 ps, core to
lite crossings +130.5 ps, and the record-start loop was not among the
2,000 worst core endpoints. The core tree's mean arrival stood 247.5 ps
behind the lite tree's, and the gates fed from pins led their registers
by 150 to 156 ps.

Diagnosis and fixes
-------------------

The released netlist met 833 ps after the tree by a few picoseconds, so
the speed grade needed no change to the RTL, and no fix aimed at one
class. Taken from the table, in order:

- The register read crossing and the other lite to core paths take the
  core tree's offset behind the lite tree as margin. The tree stage now
  states that offset as a target (200 to 300 ps), and the crossing
  budgets follow from it.
- The gate enables from ``s_axis_tvalid`` depend on the gates' leads,
  which the tree stage now holds to at most 160 ps.
- The parser's prefix sum and the port paths are left to the level's own
  synthesis at 833 ps, which maps them for the shorter period.

Run 22 is the speed grade's first layout, from its own synthesis at 833 ps.
The tree targets came in with run 23.
