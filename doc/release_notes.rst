Saponite-R2C release notes
==========================

After release 1.5
-----------------

No level's function or layout has changed since release 1.5. The checks
and documents have:

- The power check judges each budget, each workload's activity floor and
  split as an item of its own, and only the partial-load budget is open
  under its pending key. A missed idle budget, activity floor or IR limit
  now fails the level and ``make signoff``, which counted any failure of
  the power check as the listed partial-load miss before.
- The mutant check is open again at the five released levels
  (signoff/pending): its proof of mutant 13, an OR operand that a one-hot
  select holds at zero, runs under a 20 s CPU limit and did not end in run
  34, so that check caught 25 of 30 against 26 there. The same happened at
  the derivative, which caught 22 of 30 in run 34 (23 in runs 32 and 33). ``make select_proof`` and ``make
  c6_select_proof`` prove the one-hot selects that make mutant 13 change
  nothing.
- The specification marks the single-port rates as upper bounds, corrects
  the one-field example to about 531, and says when W can idle while rows
  are held; the interface settles the register answer at a core reset, a
  CONTROL write while BUSY without START, which cycles JOB_CYCLES and
  STALL_CYCLES count, when the counters count during a job, the counters
  after code 6 and the bytes written with code 4.

Release 1.5
-----------

Release 1.5 is release 1.4.1 with the six-column derivative (level
``saponite_r2c_c6``), the engine of a second controller whose DDR5
channels hold at most six fields per record. It has ECO 2's function at
six columns and runs at 1.125 GHz. Its RTL, model and testbench are
patches on ECO 2's sources (``eco/c6``), and it has memories, an outline,
a floorplan, a grid, bumps, a tree and spare cells of its own. The five
levels of release 1.4.1 are unchanged and are still built and signed off
from the same checkout. The interface document gives the derivative's
register differences, and the integration notes its views, memories and
what a driver does to serve both engines.

=============================  ====================================
Item                           Six-column derivative (run 32)
=============================  ====================================
ID, FIELDS at reset            0x52324310, 0x00000606
Macros                         Six 64x256, one 256x128, one 256x64
Die                            245.376 x 153.36 um, 37,631 um2
Setup at SS, sign-off          +14.1 ps
Hold at FF, sign-off           +14.9 ps
Synthesized cells              46,448 (plan 42,000)
Cells of the final netlist     64,098, 1,106 of them spares
Cell power, full load          21.17 mW
Partial load                   55.8%
Idle                           6.1%
SLVT share                     2.25%
Static IR at 1.25 x            1.47%
Clock slew at SS               104.3 ps
Core tree behind lite tree     207.2 ps
Gate lead from a pin           158.2 ps
Core chains, lite chain        865-866, 115
Furthest cell from a spare     17.1 um, reach 22 um
Throughput, full load          958 permille
Timing models against block    1.09 ps at most
Mutants caught                 23 of 30 (open)
=============================  ====================================

Cell power is measured at TT, and partial load and idle are shares of full
load. The IR drop rests on the macros' power estimates.

Run 33, a clean ``make signoff`` of the release commit, gave SIGNOFF PASS
at the five released levels and SIGNOFF OPEN at the derivative, open only
on its mutant check, with every own check passing but partial-load power.
It built the five released layouts bit for bit as run 28 and the
derivative's as run 32.

Changes shared with the released levels
  The derivative's settings reach the shared scripts through variables
  whose defaults are the released values: the macro kinds of the
  constraints, synthesis, the flow and the gate-level models
  (``MACRO_KINDS``), row B's columns and the register port box of the
  density bands, the west pin pitch, the spares' cover distance and the
  step back of a spare place that rounds past its interval. Two scripts
  now find their reference among a kind of macro: the tree script puts the
  unit gates under the lowest column macro, and the pin script keeps the
  west pins below the lowest macro of the west half. Both give the
  released levels the same places as before, since there the lowest macro
  is a column macro of the west half. The views script fills a constraint
  setting of several words in as one list. The power monitor's select
  counters, the select count and the power units are taken from the
  design's macros. The released levels' layouts and reports come out as
  before (run 33).

Gate checker at every level
  The gate checker and its gating mutants ran only on release 1.1's RTL
  and bench before. They now run at every level on its own patched
  sources: ECO 1, the speed grade and the base with the released checker,
  and ECO 2 and the derivative with a checker that also holds the three
  counter gates closed once their counts stop at all ones, with eight new
  gating mutants (two more at six columns). The speed grade reads ECO 1's
  sources, so its runs repeat ECO 1's cycle for cycle under its own name.

Weaknesses found and not changed
  - The mutant check catches 23 of 30 at the derivative against 26
    (signoff/pending). Four survivors (3, 5, 7 and 27) only open a clock
    gate in a cycle without work, which no port shows and which the gate
    checker's own mutant cases at the same terms catch. Three (2, 15 and
    25) lie in ingress's header window and lane merge at lanes 14 to 31,
    which a header of at most 14 bytes never reads at six columns: a header
    that starts in a new beat starts at lane 0, and one that wraps from the
    previous beat reaches lane 12 at most. That logic served eight columns
    and is redundant at six. It was left in the design, since a survivor
    is answered with a test and never with a change of the design, and the
    outline was frozen by then.
  - The derivative's full-load throughput is 958 permille against 950,
    955 to 963 over four seeds, with the ten read-ahead slots that it
    needed (942 with eight).
  - The pin-fed gates lead their registers by up to 158.2 ps against the
    160 ps limit, and the core tree stands 207.2 ps behind the lite tree
    against the target's 200 ps floor. Both are checked by the tree stage,
    which stops on a miss.
  - The worst static drop of the derivative lies on VSS beside column 4's
    pin edge and reads 0.88% at idle, so it comes from a weak stretch of
    rail rather than from load. It is within the limit.
  - The synthesized count is 10.6% above the plan's 42,000, as release
    1.1's was above its plan. The plan was kept in the specification beside
    the measured count.
  - The review of the derivative's specification and change took place
    after the trial placements and before the full layout, not before all
    layout work.
  - The base's spare islands were placed without the step back, so the
    places that rounding pushed past an interval's end were lost there.
    The base is kept as released, and its furthest cell still lies
    22.0 um from an island against its 22 um reach.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 with corrected Liberty timing models. The
layouts, netlists, constraints and every other view of the five levels are
release 1.4's. Only the timing models change, and only where a port's
worst path runs through a full adder's ``CON`` to ``SN`` arc: the model
writer does not follow a cell's output-to-output arcs, so such a port read
easier in the model than in the block. The views script now measures each
port's setup and hold slacks with and without those arcs, under the model
writer's own conditions, and adds the difference to the port's constraint
arcs (run 29). Each model's header comment lists the tables it changed.

====================  ================================  ===========================
Level                 Table                             Added at SS, TT, FF (ps)
====================  ================================  ===========================
1.1, 1.2              none                              -
1.3 (speed grade)     ``s_axis_tvalid`` hold, rising    0.03, 0.07, 0.09
1.4 base, 1.4 ECO 2   ``m_axi_wready`` setup, rising    8.16, 5.26, 3.76
1.4 base, 1.4 ECO 2   ``m_axi_wready`` setup, falling   8.08, 5.18, 3.71
1.4 base, 1.4 ECO 2   ``s_axis_tvalid`` hold, rising    2.19, 0.26, none
====================  ================================  ===========================

Read back against the routed block under the views' constraints, the base's
and ECO 2's models now give ``m_axi_wready``'s setup at SS within 0.24 ps
(8.3 ps optimistic in release 1.4), and every port of every level lies
within 2.62 ps of the block at every corner, against the readback's 3 ps
bound (run 29). A model whose arcs were written by the model writer alone
is kept beside each model as ``work/saponite_r2c_CORNER.written.lib``.

Run 30, a clean ``make signoff`` of the release commit, gave SIGNOFF PASS
at all five levels with every own check passing but partial-load power,
and built the five layouts bit for bit as release 1.4's run 28.

Weaknesses found and not changed
  - The second timing run of the correction disables the output-to-output
    arcs, so it also loses their slews at the full adders' ``SN`` pins,
    which the model writer keeps. At ``m_axi_wready`` the two agreed to
    0.01 ps (run 29), and the script takes differences below 0.01 ps as
    rounding.
  - An output port whose clock-to-output path ran through such an arc
    would need its delay arcs corrected, which the script refuses rather
    than makes. No output port needed it at any level.

The sign-off command's mutant check no longer has pending rows at releases
1.1, 1.2 and 1.3. It caught 26 of 30 at each of them in runs 25, 28 and
29 and in CI, and its proof of mutant 13, whose time limit had decided the
count, ended in 0.03 s at each level in run 29.

Release 1.4
-----------

Release 1.4 adds two levels to release 1.3, a spare-cell base of the speed
grade and ECO 2, a metal-only change of that base. The base (level
``saponite_r2c_1200b``) is the speed grade's function laid out again from
synthesis at 833 ps, with 60 islands of spare cells and an ID revision
field built from tie cells. ECO 2 (level ``saponite_r2c_eco2``) makes
JOB_CYCLES and STALL_CYCLES stop at 0xFFFFFFFF and reads ID 0x52324303. It
is built from the base's spare cells in the metal layers alone. Both keep
release 1.2's outline, pins, pin order and bump sites, so either takes the
speed grade's slot in the chip. The three levels of release 1.3 are
unchanged and are still built and signed off from the same checkout. The
figures of all five levels are in the README.

=============================  ============  ============  ============
Item                           Speed grade   Base          ECO 2
=============================  ============  ============  ============
ID                             0x52324302    0x52324302    0x52324303
Setup at SS                    +15.5 ps      +10.3 ps      +11.8 ps
Hold at FF                     +15.8 ps      +15.1 ps      +15.1 ps
Synthesized cells              55,803        55,927        56,399
Cell area                      11,049 um2    11,178 um2    11,178 um2
Cell power, full load          24.64 mW      25.08 mW      25.08 mW
Partial load                   54.3%         54.8%         54.9%
Idle                           4.8%          6.5%          6.5%
SLVT share                     6.20%         4.58%         4.58%
Static IR at 1.25 x            1.35%         0.94%         0.94%
Power with macros              84.85 mW      85.27 mW      85.28 mW
Clock slew at SS               124.6 ps      134.5 ps      134.5 ps
Core tree behind lite tree     271.5 ps      255.1 ps      255.1 ps
Gate lead from a pin           155.2 ps      153.6 ps      153.6 ps
Core chains, lite chain        974-975, 89   982-983, 103  982-983, 103
Throughput, full load          960 permille  960 permille  960 permille
=============================  ============  ============  ============

The speed grade's figures are from run 25, the base's from run 26 and ECO
2's from run 27. Cell power is measured at TT, and partial load and idle
are shares of full load. The IR drop and the power with macros rest on the
macros' power estimates. ECO 2's netlist holds the base's cells, so its
synthesized count is that of its own synthesis, the reference of its
equivalence check.

Spare cells
  The placement stage inserts the islands after the first global placement
  and before the scan chains are cut, so the spare flops are spread over
  the chains. The 60 islands hold 1,094 cells in 144.2 um2 (60 TIELO, 900
  gates and 134 scan flops). Of the flops, 120 are on ``core_clk`` and 14
  on ``lite_clk`` in the 7 islands over the register port. The spare flops
  sit on ungated leaves and draw 0.48 mW at full load (0.29 mW in their
  leaf buffers and 0.19 mW at their clock pins), 0.48 mW at partial load
  and 0.47 mW idle. Idle cell power therefore rises from 1.18 to 1.62 mW. All spares
  are RVT, which lowers the SLVT share to 4.58% (4.65% without them). The
  14 clock gates whose enables start at a pin are ICGx3 on the base, which
  keeps their worst lead at 153.6 ps against the 160 ps limit.

Revision field
  Bits 7:0 of ID come from eight RVT tie cells,
  ``u_control.u_revision.u_bit0`` to ``u_bit7``, which synthesis keeps as
  they are. On the base only ``u_bit1`` is a TIEHI cell, so ID reads
  0x52324302 as in release 1.2. A later change sets the revision by moving
  a bit's load to a tie net of the other kind, and the read multiplexer
  does not change. ECO 2 moves bit 0's load from ``u_bit0``'s TIELO net
  onto ``u_bit1``'s TIEHI net.

ECO 2
  ECO 2 connects 53 spare cells in 14 islands around the job control with
  184 pin connections, which ``eco/eco2/spare_map.tsv`` lists. Two spare
  flops hold the saturated state of the two counters, and trees of NOR and
  NAND gates over the counter bits detect all ones. The enables of the
  clock gates ``u_control.u_gate_stall_cycles``, ``u_gate_job_cycles_low``
  and ``u_gate_job_cycles_high`` move onto new AND2 outputs. No cell is
  added, removed, moved or resized. The ECO stage routes the 140 touched
  nets again, and the detailed router also rerouted six neighbouring nets,
  so the wires of 146 nets changed. M1 changed on 141 of them, the 140
  touched nets and the neighbour ``_019487_``.

  The first map missed setup by 26.7 ps on the path from a counter bit
  through the compare to a spare flop's D, because its next state ended in
  a NAND2 and an AND2. The second map ends in one AOI22 with the clear on
  its second pair and takes the first level's NOR gates from the nearest
  islands. At the ECO stage's extraction it has +6.3 ps of setup and
  +15.1 ps of hold in ``func`` (+360.9 and +15.1 ps in ``scan_shift``), and
  it needs no hold delay.

Checks
  A new spare check passes on both levels. Each logic cell lies within
  22.0 um of an island, and no spare input floats. The check was seen to
  fail on the speed grade's layout, which has no spares, at a reach of
  15 um, and with one spare input disconnected. A new saturation bench
  passes on ECO 2's RTL and on its routed netlist, where the counters are
  loaded by forcing their flops' D pins. It fails on the base's routed
  netlist, which reads ID 0x52324302 and lets the counters wrap. The
  sign-off's frozen check holds ECO 2 to the base's ports, pins, pin order,
  outline, base layers and clock tree, and its goals allow no added,
  removed, moved or resized cell. The mutant check passed at both new
  levels. The readback of the views found both levels' Liberty models up
  to 8.3 ps optimistic at ``m_axi_wready``'s setup, which release 1.4.1
  corrects.

Weaknesses found and not changed
  - The spare check's furthest logic cell lies at 22.0 um, the reach
    itself, so the base has no margin on it.
  - The spares are 1.9% of the cells, not the 1% first estimated, because
    a grid of 30 um squares over this core alone needs 45 islands.
  - The spare flops raise idle power from 4.8% to 6.5% of full load,
    within the 15% limit.
  - The detailed router rerouted six nets beyond the 140 that ECO 2
    touched, and one of them changed on M1. The ECO goal on rerouted nets
    now counts them.
  - ECO 2's furthest gate, ``spare_009_nor3`` in the job counter's compare,
    lies 44.9 um from the centre of its inputs. It meets timing, but the
    14 islands that ECO 2 used have one NOR3 gate left for a later change.
  - The timer takes tie outputs as constants, so the select terms of the
    revision bits on TIELO cells are not timed on the base. ECO 2's move of
    bit 0 made its term timed for the first time, at the ECO level.

Release 1.3
-----------

Release 1.3 adds a speed grade of release 1.2 at 1.2 GHz, the level
``saponite_r2c_1200``, for channels that need more bandwidth per engine.
Its function, registers and ports are release 1.2's, and so are its
outline, pins, pin order and bump sites, so it takes release 1.2's slot in
the chip. Releases 1.1 and 1.2 are still built and signed off from the same
checkout, and their layouts rebuild bit for bit. The figures of all three
are in the README.

=====================  ============  ============
Item                   Release 1.2   Speed grade
=====================  ============  ============
``core_clk``           889 ps        833 ps
``lite_clk``           1778 ps       1666 ps
Port delays            355, 890 ps   355, 890 ps
Setup at SS            +16.2 ps      +15.5 ps
Hold at FF             +6.7 ps       +15.8 ps
Cell power, full load  22.95 mW      24.64 mW
SLVT share             2.75%         6.20%
=====================  ============  ============

Layout
  The speed grade is synthesized from release 1.2's patched sources at
  833 ps and laid out by release 1.1's stages with settings of its own.
  Release 1.2's own netlist, placed at 833 ps as a trial, already met the
  period after the clock tree by 3 ps, so the RTL did not change.

Clock trees
  The tree stage holds the core tree 200 to 300 ps behind the lite tree,
  from which the budgets of the paths between the clocks follow, and the
  gates whose enables start at a pin to at most 160 ps ahead of their
  registers. Each macro's clock buffer is a BUFx4, so that every clock
  tree pin stays within the speed grade's 160 ps slew limit at SS.

Constraints
  Both modes' constraints take the core period and the clock slew limit
  from the level's settings. Without them they are release 1.2's
  constraints exactly.

Checks
  A new own check reads the slew at every clock tree pin in both modes at
  SS, TT and FF. The stage report ``make classes`` gives the worst paths by
  class, the crossings each way and the gate enables from pins.

Weaknesses found and not changed
  - The gates whose enables start at a pin lead their registers by up to
    155.2 ps against the 160 ps limit (run 24), so a later tree with a
    deeper branch below one of them stops the tree stage. The limit is a
    check, not a steering of the tree builder, and the same holds for the
    core tree's offset.
  - Before the tree, with ideal clocks and the offset's far end of
    300 ps, the core reset's path into the lite half of the register
    handshake reads 1.3 ps short (run 24's placement report), because the
    reset synchronizer's output is not yet buffered across the die. After
    the tree it has +87.4 ps, and +157.9 ps at sign-off (run 22).
  - The clock slew check reads the flow's own extraction of the final
    layout, not sign-off's. Its worst figure, 124.6 ps at SS, leaves
    35 ps to the limit.
  - The four-state check simulates the speed grade's netlist with its
    clock at 889 ps, as for the released levels. The simulation has no
    cell delays, so the period does not change what it checks.
  - The mutant check caught 26 of 30 at the speed grade in both of run
    24's sign-off runs, and its row stays open for the same reason as at
    the other levels.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, an error interrupt and a new
revision of the ID register. The change was made on release 1.1's final
routed layout, whose ports, pins, outline, cell placement and clock tree
it keeps. Release 1.1 is still built and signed off from the same
checkout, unchanged. The figures and open items of both are in the
README.

=======================  ==============================================
Register or port         Change
=======================  ==============================================
ID (0x000)               Reads 0x52324302, revision 2 (0x52324301 in
                         release 1.1)
IRQ_ENABLE (0x010)       Bit 1 enables ``irq`` on IRQ_STATUS bit 1
IRQ_STATUS (0x014)       Bit 1 ERROR is set with bit 0 when a job ends
                         with ERROR_CODE not 0, and is cleared by
                         writing 1 with WSTRB[0]
``irq``                  (IRQ_STATUS[0] AND IRQ_ENABLE[0]) OR
                         (IRQ_STATUS[1] AND IRQ_ENABLE[1])
=======================  ==============================================

Software written for release 1.1 runs unchanged if it writes 0 to
IRQ_ENABLE bits 31:1 and tests IRQ_STATUS bit 0 alone. The interface
specification gives the full rules.

Layout
  The ECO adds two flops and 39 gates of the changed registers' fan-in,
  83 buffers that carry the new loads of released nets from beside their
  drivers, and 30 repair and hold buffers (154 cells), and removes the
  35 gates that drove only the old inputs. No released cell moved or
  changed size, and 356 nets were routed again.

Scan chains
  IRQ_STATUS bit 1 joins chain 6 and IRQ_ENABLE bit 1 chain 7, so the
  core chains hold 974 to 976 flops.

Sign-off
  ``make signoff`` signs off both levels, and the make step of each takes
  the sign-off command's exit status as its verdict. The mutant check's
  open row is now listed under the key that the command reads.

Power
  ECO 1 adds no cell power worth the name, 22.95 against 22.94 mW at full
  load and TT (run 19).

ECO goals
  The ECO's own goals bound its edits of the release 1.1 layout. They are
  estimates of each kind of edit, written after the ECO stage's trials and
  before the recorded sign-off of run 18.

  ====================================  ========  ========  ====
  ECO goal                              Bound     Measured  Run
  ====================================  ========  ========  ====
  Cells added, hold buffers included    200       154       19
  Cells removed                         40        35        19
  Released cells moved                  0         0         19
  Released cells resized                0         0         19
  Nets routed again                     400       356       19
  ====================================  ========  ========  ====

Mutant check
  The sign-off command's mutant check, listed in signoff/pending as
  ``saponite_r2c:mutants:all`` and ``saponite_r2c_eco1:mutants:all``,
  catches 25 or 26 of 30 mutants at each level against its bar of 26. At
  the release level it caught 25 with patience 5 and with patience 20
  (run 18's record), and 26 in runs 19 and 20 and in CI. At the ECO level
  it caught 25 in one run and 26 in runs 18, 19 and 20 and in CI. The
  survivors change only clock gate enables (7, 12, 24 and 29), which no
  port shows, or an operand that a one-hot select holds at zero (13).
  Every proof that would replace them runs under a 20 s CPU limit that
  the configuration's patience does not raise, so whether the proof of
  mutant 13 ends in time decides the count. The SIGNOFF PASS of runs 19
  and 20 therefore holds only in some runs, as release 1.1's does.
  ``make gate_mutants`` stands in, and the testbench's gate checker
  catches every gating survivor.

Weaknesses found in release 1.2 and not changed:

- ECO 1 cost a released path setup margin. The worst setup path of
  release 1.2 is the released path from the register address to
  ``u_regs.core_read_data[9]`` (+16.2 ps at sign-off, against release
  1.1's worst of +22.1 ps elsewhere), because the ECO's cones read the
  address decode that it shares. One buffer pin on a tapped net and the
  rerouted nets of the swept gates took about 23 ps from it at the flow's
  own extraction (run 18).
- The ECO's bench cannot tell an ``irq`` that is one core cycle early (the
  OR not registered on ``core_clk``) from the design, because both lie
  within the two ``lite_clk`` cycles that the specification allows.
- Hold at FF is +6.7 ps at both levels, on a column register's path to
  its macro's write data, and the flow's extraction reads it 3.7 ps better
  than sign-off does (run 16). A chip that times the block flat keeps that
  margin only if its own timing of the block's inner paths agrees with
  the block's within it. The ECO's own register pins hold at least
  22.5 ps at sign-off's extraction (run 18).
- The worst static drop sits at a BUFx24 clock leaf buffer beside column
  6's macro at both levels and changes little with the workload. Release
  1.1's README and notes gave its 1.20% as the figure at 1.25 times full
  load. That
  was the drop at full-load power, and 1.50% is the figure at 1.25 times.
- The frozen table excepts the 35 gates that the ECO swept as well as the
  two new flops, because the placement item counts a removed start cell
  as a change (review row E4).
- A search for repeated code reports 88 pairs of repeated or same-shaped
  code. The largest are the power monitor's ten per-macro counter
  instances, the column and offsets buffers' pointer logic, and
  neighbouring test bodies in the test package. The one pair that ECO 1
  added, the rerouting loop of its repair stage against the release's ECO
  script, was left, because merging it would change the release's own
  stage. The rest were not merged after the freeze.

Release 1.1
-----------

Release 1.1 changes the layout flow only; the RTL, the constraints and
the outline are those of release 1.0. Its figures and its open items are
in the README.

ECO edits reach the layout
  In release 1.0 the key of the GDS stage ran the flow's whole default
  goal with its output hidden, which rebuilt the route and undid the ECO
  stage's edits, so the final layout lacked a port buffer that the ECO had
  put back (run 15). The key no longer does, and the sign-off command's
  port buffer check passes.

Data inputs buffered at their pins
  Every data input whose first cell lay more than 5 um from its pin gets a
  buffer at the pin after the clock tree, held from later repair (83
  ports). The register port's write data pins showed up to 12.6 fF of
  wire before; the data inputs now show at most 1.36 fF, and the Liberty
  models come within 2.6 ps of the block's own timing at every port,
  inside the views readback's 3 ps.

Global route
  Global placement holds cell density to 40% beside the column macros'
  pin edges and to 45% where the register port's wires cross the logic.
  The global route's first pass leaves 1 edge one track over the
  router's reserve (4 before), its stage ends with none, and the routed
  stage's hold repair, whose incremental route had left 2 edges over,
  has nothing to add.

Figures that moved
  Setup at SS +22.1 ps (+23.1), hold +6.7 ps (+12.3), partial-load power
  54.3% (54.2%), idle 4.6% (4.4%), static drop at 1.25 times full load
  1.20% (0.95%).

Mutant check
  A clean ``make signoff`` of commit 96fd84d gave SIGNOFF FAIL on the
  mutant check alone (25 of 30 against 26), so the SIGNOFF PASS of run 17
  holds only in some runs. The notes of release 1.2 give the cause.

Release 1.0
-----------

Release 1.0 is the block as chip integration receives it: the routed
layout with its hand-off views, the power and IR reports of the three
workloads, and the integration notes. ``make views`` and ``make power``
build them from a clean checkout, and ``make signoff`` builds everything
and judges it. The release's figures and its open items are in the README.

Changes since the first full pass
---------------------------------

The first full pass (run 3) routed the frozen RTL and gave SIGNOFF PASS
from the sign-off command, but partial load drew 68.8% of full-load cell
power against the specification's 45%. Release 1.0 changes the following.

Power
  The core clock is gated at two levels. Eleven unit gates take their
  enables from registers on the free clock, and egress is enabled by its
  pending work instead of the job. 97 bank gates clock the wide banks only
  in the cycles in which they load, each beat is written once into one of
  four window slots, and a column captures the beat only when it receives
  bytes. The change was specified and reviewed before its RTL was written
  (review rows P1 to P4 and Q1 to Q5). Partial load fell to the figure the
  README gives, which still misses 45%: partial load carries 0.55 of full
  load's beats, and only the column captures scale below that (review row
  Q1).

Read path and congestion
  The four column macros of each channel share one read data register, so
  256 wires instead of 1,024 leave each channel, and 1,536 flops are gone.
  With a band of lower density below the lower macro row during global
  placement, the global route's edges over the router's reserve fell from
  818 (the old RTL in the new outline) to the figure the README gives.

Outline
  The die, which is the outline handed to the chip, is a 1.6:1 rectangle
  of 276.480 x 172.800 um (47,776 um2, against the frozen 48,241 um2). It
  was 275.724 x 174.960 um, because the core had been sized to 1.6:1.

Clocks
  Paths between ``core_clk`` and ``lite_clk`` take a 30 ps allowance for
  skew between the two clock ports on their setup and hold uncertainty,
  and the integration notes require the chip to deliver the two clocks
  within 30 ps of each other.

Scan
  The 800-flop chain cap is withdrawn. The 15 core chains hold the flop
  count in balance within 1%, about 975 flops each.

Verification
  The throughput figure is bounded by construction (its ideal count now
  follows the record-start loop's rule, run 7). New cases cover a bad
  TKEEP on a record boundary, a job after a long idle period, input gaps
  longer than egress takes to drain, one-beat jobs and the column byte
  counts, and a checker holds every clock gate to its rule in every run.

Flow and hand-off
  An ECO stage reads the extracted routes after the detailed route, in
  both modes, and mends what is left (its edits reached the final layout
  only from release 1.1 on). ``make views`` writes the routed netlists, the
  abstract LEF, Liberty models at SS, TT and FF, SPEF, the SDC of each
  mode as the chip reads it and the south pin order, and ``make
  views_check`` reads each back. ``make power`` reports cell power by unit
  and class and the static IR drop at 1.25 times each workload's power.
