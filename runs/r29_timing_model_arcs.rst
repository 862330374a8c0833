Run 29: the timing models' output-to-output arcs
================================================

An analysis of the Liberty models of the spare-cell base, whose readback
had found ``m_axi_wready``'s setup at SS 8.3 ps more optimistic than the
routed block (runs 26 to 28), and the views of all five levels written
again with the correction it led to. It used the working checkout's final
databases, which are run 28's bit for bit (the same DEF checksums), and
8 threads for the views. No layout ran.

Cause
-----

Each experiment read the base's final database and parasitics at SS with
the constraints that the model is written from (the ``func`` view without
its driving cells), and read the model back in a wrapper top under the
same constraints.

==========================================  ===========  ===========
``m_axi_wready`` setup slack (ps)           Block        Model
==========================================  ===========  ===========
No transition at either port                5.75         13.83
19 ps at ``core_clk``                       12.22        20.31
19 ps at ``m_axi_wready``                   0.83         8.94
19 ps at both                               7.30         15.42
40 ps at ``core_clk``                       19.99        28.07
==========================================  ===========  ===========

The model is 8.1 ps optimistic under the model writer's own conditions, with
no transition at either port, and the offset stays at every slew; hold at
the same port agrees within 0.03 ps. So the model's slew tables are right,
and its anchor is wrong. The release 1.4 record's reading (4.4 ps from the
arc's clock slew and 4.0 ps from the clock driver) compared the model at
the readback's slews with the block's path and was wrong.

The block's worst path runs from the pin through ``_096874_``, an FAx1
cell, from ``CI`` to ``CON`` and then over the cell's ``CON`` to ``SN``
arc, to ``u_egress.reserved_rows[1]``. Its worst setup slack for a rising
and a falling port was 14.19 and 5.75 ps; the model gave 22.34 and 13.83.
With ``set_disable_timing -from CON -to SN`` on that one cell, the block
gave 22.35 and 13.83 ps, the model's slacks. The model writer does not
follow a cell's output-to-output arcs, and the FAx1 cells (333 on the base,
in three threshold flavours) are the design's only cells that have them.

Two more models were written to see how the model writer treats the
constraints. Without the clock uncertainty the model was the same. Without
the derates its setup arc at that port was 35.8 ps smaller; all 714 setup
and hold arcs and the minimum period and pulse width arcs changed, and all
760 clock-to-output arcs and the 4 insertion delay arcs stayed the same.
The constraint arcs hold the derated paths, and the delay arcs hold none. The integration notes
said that the models hold no derate, and now say which arcs do.

OpenSTA 3.1.0 (``sta``) wrote a model from the routed netlist and the same
parasitics and constraints. It follows the ``CON`` to ``SN`` arc, but its
constraint arcs hold no derate (setup -52.48 and -44.44 ps at no
transition, against the corrected -16.38 and -7.95 ps), and a chip's
delay derates don't reach a constraint arc, so it was not taken.

Correction
----------

``flow/views/write_model.tcl`` keeps the model writer's output as
``work/saponite_r2c_CORNER.written.lib`` and takes every port's setup and
hold slack for a rising and a falling port twice, with every arc and with
every output-to-output arc disabled, under the model's constraints. The
difference goes to ``work/saponite_r2c_CORNER.omitted.tsv``, and
``flow/views/model_arcs.py`` adds it to every entry of the port's
constraint table of that side and transition. Taking paths away can only
raise a slack, so a constraint only grows.

====================  ================================  ======  ======  ======
Level                 Table (ps added)                  SS      TT      FF
====================  ================================  ======  ======  ======
1.1, 1.2              none                              -       -       -
1.3 (speed grade)     ``s_axis_tvalid`` hold, rising    0.029   0.073   0.086
base, ECO 2           ``m_axi_wready`` setup, rising    8.158   5.259   3.755
base, ECO 2           ``m_axi_wready`` setup, falling   8.080   5.177   3.707
base, ECO 2           ``s_axis_tvalid`` hold, rising    2.188   0.255   -
====================  ================================  ======  ======  ======

``model_arcs.py`` was seen to fail on each bad input it guards against,
with the base's SS model and table: a negative difference, an output port
with a difference, a port that the model lacks, a port timed in only one
of the two runs, and a model whose ``m_axi_wready`` had no setup table.
The good table gave the same model as ``make views``.

Readback
--------

``make views`` and ``make views_check`` at all five levels (the
``*_views`` and ``*_views_check`` targets) then passed, 0 failed at each.

=============  ===============================  ========================
Level          ``m_axi_wready`` setup at SS,    Largest difference of
               block and model (ps)             any port, SS / TT / FF
=============  ===============================  ========================
1.1            22.77, 23.22                     2.61 / 2.48 / 2.40
1.2            22.12, 22.57                     2.62 / 2.48 / 2.39
1.3            21.42, 21.99                     1.47 / 1.17 / 0.93
base           10.14, 10.38 (18.46 before)      1.92 / 1.66 / 1.41
ECO 2          12.03, 12.27 (20.35 before)      1.92 / 1.66 / 1.41
=============  ===============================  ========================

The largest differences are setup at register port outputs and stream
data, where the model is pessimistic, as in run 25. Release 1.1's and 1.2's
models differ from release 1.4's only in the header comment.

Mutant check
------------

``signoff run --only mutants`` at releases 1.1, 1.2 and 1.3, each with its
own output folder, caught 26 of 30 at each level (survivors 7, 12, 24 and
29) and printed that nothing fails under the pending rows. The proof of
mutant 13 ended in 0.03 s at each level. The three ``tool:`` rows were
taken out of signoff/pending.

Not done: the ECO 1 level's final database was rebuilt in the working
checkout by ``make eco1_views`` (its stages' inputs were found changed);
the rebuilt DEF has run 25's checksum.
