Run 15: the lost ECO edits and the register port's input wires
===============================================================

Two clean builds to GDS in fresh clones, 8 threads: the first of commit
e34a57a to find where the ECO's edits were lost, the second with the fix
(commit 9c07c7c). The sign-off command's electrical check and the views
readback were then run on the second.

Where the edits went
--------------------

The first build repeated run 14's loss: the ECO's functional pass put a
buffer on ``s_axil_wdata[15]`` and mended 55 slew misses in its result,
yet the final database held no trace of the buffer. The file dates
showed why. The ECO had saved the detailed route's database at 14:17:59,
and the final stage's key was written at 14:18:50; the flow's own logs of
every stage, from synthesis to the final report, were then written again
between 14:18:51 and 14:20:49, and 5_2_route.odb, 5_3_fillcell.odb,
5_route.odb, 6_1_fill.odb and 6_final.odb carry those later dates. The
whole flow had run a second time, with its output hidden, and its route
had replaced the ECO's result.

It ran inside the GDS stage's key. A stage key asks the flow's make for
the values of the stage's settings (``print-NAME`` for each); the GDS
stage has none, so the make call named no target at all and ran the
flow's default goal, which rebuilds every stage whose files are older
than their inputs, and the key's capture of the output hid it. Run as
three separate calls (route, eco, final) in run 14's clone, the stages
never computed the GDS key, which is why the edits survived there.

The key now asks the flow nothing when a stage has no setting, and stops
when the flow prints no value for a setting that it asked. The second
build then took 3.4 minutes instead of 6.1, the ECO's result reached the
final database (2 references to the port buffer in the database, 3 in
the DEF, none before), and the sign-off command's electrical check
passed::

    PASS  electrical   13 of 13 items passed, 195 s

The register port's input wires
-------------------------------

The views readback of the second build still failed at all three corners,
as in run 13::

    compare: s_axil_wdata[19] setup block 722.570 ps, model 718.130 ps, FAIL
    compare: 784 ports, 4 clock and reset ports left out, largest difference 4.440 ps
             (s_axil_wdata[19] setup block 722.570 ps, model 718.130 ps), allowed 3.0 ps

The misses were all at the write data and strobe inputs, and in each the
model read the setup slack lower and the hold slack higher by about the
same amount, as a longer path both ways. The models' pin capacitances
gave the cause: 12.59 fF at ``s_axil_wdata[19]`` and 9.66 fF at
``[31]``, against 0.84 fF at ``[15]`` (behind the ECO's buffer) and at
the stream inputs. A script that measured each input's distance to its
first cell found the write data and strobe inputs on inverters and
buffers 40 to 86 um from their pins already in the placed design (cells
named ``rebuffer*`` by placement's setup repair), the write address 13 to
20 um away, and every other input on a buffer beside its pin. The model
lumps such a wire's load at the pin, and the chip's driver sees the full
capacitance, where the block's own timing sees the wire's resistance
shield part of it.

What the next run changes
-------------------------

- After the tree, every data input whose net does not end in one cell
  within 5 um of its pin gets a buffer at the pin, held from later
  repair (``flow/cts_repair.tcl``).
- Density bands for global placement at the column macros' pin edges and
  where the register port's wires cross the logic (``flow/density_band.tcl``),
  from the global-route trials recorded in run 16.
