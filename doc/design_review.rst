Saponite-R2C design review
==========================

Before design work started, the plan was reviewed against the statement of
work by working concrete cases through it, and only faults that a case
could show were kept. Rows R1 to R14 come from that review, and rows S1 to
S5 from a second review of the plan. After the first full pass missed the
partial-load power budget, the change to two-level clock gating was reviewed
the same way before its RTL was written. Rows P1 to P4 come from that
review of the plan, and rows Q1 to Q5 from a review of the specification
that followed, also before the RTL. Every finding held, and the
specification describes the design with each fix in place, except where
the fix column gives the reason for none.

The runs named in the last column are the testbench runs ``workload``,
``idle``, ``partial``, ``backpressure``, ``multirecord``, ``offsets``,
``maxlen``, ``longfield``, ``errors``, ``registers``, ``reset_core`` and
``reset_lite``, together with the placed and routed timing, the scan flush
simulation and the four-state simulation after reset.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One-field records of 16 bytes behind a 17-byte first record, with
       TVALID high, put three records in every beat. A beat accepted right
       behind another such beat reached its buffer 11 cycles after its
       handshake, and 13 if a second skid entry filled.
     - high
     - A one-record beat is budgeted at 6 cycles, plus 4 for the wait and
       serialization. TREADY falls in the cycle after the record-start loop
       sees a second record start in a beat, with one skid entry.
     - Latency assertion (at most 10 cycles) in every run, and
       ``multirecord`` with exactly this stream.
   * - R2
     - The statement of work allows a 14-byte record (two 4-byte fields).
       A beat can then hold four records, and no design that serializes one
       record a cycle meets the 10-cycle limit.
     - medium
     - The specification sets a 16-byte minimum record, states the reason
       and treats a shorter record as error code 1.
     - ``errors`` with a 15-byte record, ``multirecord`` at exactly 16
       bytes.
   * - R3
     - Aligned one-field records of 16 bytes end a record in every cycle,
       so an offsets row is written every cycle while column 0 never fills.
       TREADY watched only the columns, so record 257 overwrote an offsets
       row that was not yet sent.
     - high
     - TREADY also falls when the offsets pair has fewer than two free rows
       per beat in flight, plus one.
     - ``offsets``, held long enough to fill the pair and checked against
       the model.
   * - R4
     - In idle every clock gate is closed, so a short reset gives the gated
       registers no edge. Egress state, staging pointers and fill counts
       keep their power-up values, and a column idle at a core reset
       carries its partial row into the next job.
     - high
     - Every gate enable is forced on while its domain's synchronized reset
       is asserted.
     - ``reset_core`` and ``reset_lite`` from a random start state, on RTL
       and netlist, and the four-state simulation after reset.
   * - R5
     - A core reset alone after 8 of 16 beats of a burst, with a response
       owed. The slave, which is not reset, waits for the rest, the next
       job's beats complete the old burst, and the responses are
       miscounted.
     - high
     - ``core_rst_n`` is the ARESETn of both AXI4 ports, and the fabric
       resets its ends with it (integration notes). Keeping protocol
       counters through the reset was not taken, because a block in reset
       must not drive a transfer.
     - ``reset_core`` in mid-burst, with the bench's fabric models reset by
       ``core_rst_n``, then a whole job checked against the model.
   * - R6
     - One field, a 33-byte record and then a 65,535-byte record. The next
       header lies 65,536 bytes from the start of its beat, which a 16-bit
       sum wraps to 0, so data is parsed as a header.
     - high
     - The record-start sum is 17 bits wide, and its upper bits count the
       beats to skip.
     - ``maxlen``, with 65,535-byte records at every start lane from 0 to
       31.
   * - R7
     - A register write arrives while ``core_rst_n`` is low. The lite
       slave, which is not in reset, completes it with SLVERR and so accepts
       a transfer while the register file is in reset, and a request held
       over the reset could start a job on cleared registers.
     - medium
     - AWREADY, WREADY and ARREADY stay low while the core's synchronized
       reset is asserted, and a request in flight is dropped.
     - ``reset_core``, with an access in every cycle of the reset and in
       the first cycle after it.
   * - R8
     - At full load a column macro is written about one cycle in ten, and
       each write takes egress's read of that macro. That costs about 0.9
       write beats a record against 0.53 cycles of slack (9.44 beats in
       9.97 ingress cycles), and one read-ahead row cannot absorb two
       conflicts in one burst.
     - medium
     - Egress reads one row every cycle. When the current burst's macro is
       written, it reads a row of the next burst from another macro into a
       reorder slot of an eight-row read-ahead.
     - ``workload``, with ``throughput_permille`` at least 950.
   * - R9
     - One-field records of 512 bytes at full rate need 31.9 accesses of
       column 0's single port in 17 cycles, so the throughput figure would
       read about 535.
     - medium
     - The specification states the single-port limit, and the figure
       applies to the full-load workload with its field split fixed (seven
       uniform cut points).
     - ``workload`` as defined, and ``offsets`` for the single-column case,
       data only.
   * - R10
     - After the TLAST beat the parser is idle, so enables driven by the
       parser alone keep the column gates closed and egress can never read
       the last rows. In partial load a burst stalls in the parser's gaps.
     - high
     - A column's enable is the parser's write look-ahead or egress's read
       request, both registers, and egress keeps its own enable until the
       job's last response.
     - ``partial`` and the end of every job, on RTL and netlist.
   * - R11
     - The plan gave about 500 ps from the egress output register to the
       pin, but the clock to output (about 95 ps at SS) and the port
       registers' skew come off that. The review also took off the tree's
       insertion delay, which does not apply, because port budgets count
       from the mean clock arrival at the port registers.
     - medium
     - Corrected to about 400 ps, with the output registers at the pins.
     - Placed and routed timing in ``func`` at SS.
   * - R12
     - Sixteen chains that each stay in one clock domain cannot be balanced
       within 1%, because the lite domain holds only about 150 flops, far
       fewer than a core chain.
     - medium
     - Fifteen core chains balanced within 1%, and one lite chain that is
       not held to the balance.
     - Scan flush simulation through every chain, and the floorplan and
       scan check in CI.
   * - R13
     - The macros have typical-only Liberty with a 10% derate (240 ps), but
       the kit's SS cells are about 1.47 times slower than TT, so the real
       read clock to output is about 323 ps.
     - medium
     - The read path is designed for 330 ps, the read data is registered
       beside each macro, and figures that rest on the macro model are
       marked as estimates.
     - Placed and routed timing at SS with the read path reported.
   * - R14
     - The register port budget left out the uncertainty (861 ps, not
       888), and the 256x128 pins were given at a 48 nm pitch instead of
       288 nm.
     - low
     - Figures corrected.
     - None needed.
   * - S1
     - Rows read ahead for the next burst can fill the egress read-ahead
       and hang the block. Egress sends a 16-row burst of column 0, the
       next burst is 16 rows of column 1, and a 400-byte field 0 writes
       macro 0 in about 12 consecutive cycles. Every slot fills with column
       1 rows, which cannot leave before the column 0 burst ends.
     - high
     - A read for the next burst never takes a slot that the current burst
       needs, counting the reads in flight. Egress asserts that the current
       burst's next beat always has a slot.
     - ``longfield``.
   * - S2
     - The synchronizer's output asserted asynchronously, so its edge
       reached the D pins of synchronously reset registers at any time.
       Some registers of a handshake could take the reset and others not,
       a core register could be written with a wrong value while a job
       runs, and AWREADY could change near a lite edge.
     - high
     - Each reset passes through two more flops before it reaches any
       register, so it asserts and releases at a clock edge. The minimum
       reset length covers the delay.
     - ``reset_core``, ``reset_lite`` and the crossings check.
   * - S3
     - A core reset while the register port holds an accepted access loses
       its response, because the acknowledge never comes. If the lite side
       keeps its request instead, the core carries out the old access after
       the reset.
     - medium
     - A core reset cancels the request on both sides, the lite side answers
       every accepted access with SLVERR, and the port opens again only when
       both halves are idle (the interface document, Resets).
     - ``reset_core``.
   * - S4
     - ``lite_clk`` is divided outside the block and enters on its own port.
       With external branches of about 200 ps after the divider, 5% OCV
       lets the two ports see edges 20 ps apart. A lite-to-core request
       path repaired to zero hold slack then fails by 20 ps when
       ``core_clk`` arrives late, and the opposite skew breaks core-to-lite
       paths. Block sign-off sees ideal ports, and the timing model does
       not show these paths to the chip.
     - high
     - Paths between the two clocks take a 30 ps allowance on their setup
       and hold uncertainty, in both directions and both modes, and the
       integration notes require the two clocks to reach their ports
       within 30 ps of each other.
     - Routed timing at SS and FF in ``func`` and ``scan_shift`` with the
       allowance in the SDC.
   * - S5
     - One gate per unit cannot bring partial load to 45% of full load.
       Partial load accepts about half the beats of full load, but egress
       stays enabled until the job's last response and ingress whenever a
       beat may arrive, so their clocks do not fall. Even with no clock
       power elsewhere, the columns would need about 70% of full-load power
       to reach 45%.
     - high
     - Two-level clock gating, designed under P1 to P3: unit gates enabled
       by pending work, bank gates on every wide bank that loads on a
       condition, and fewer wide registers per beat.
     - Power at placement and on the routed design for ``workload``,
       ``partial`` and ``idle``.
   * - P1
     - Bank gates and isolation alone leave partial load near 49%. About
       2.9 mW runs whatever the load, the rest follows the beat ratio of
       0.55, and only the columns (0.38) pull below it, so 45% needs the
       column share at 0.75 of the variable power against about 0.5.
     - high
     - The fixed power is cut first: job-control counters are clocked on
       their events, and the gates of columns at or above ``FIELDS`` stay
       closed for the job. Each beat is written once into a window slot
       instead of through every front-end stage, and the read-ahead rows
       are bypassed when empty. A budget per unit is set from the measured
       split before the RTL changes.
     - Per-unit power of ``workload``, ``partial`` and ``idle``, before and
       after, at placement and on the routed design.
   * - P2
     - Egress enabled by its own pending work, with the state that forms
       the enable under its own gate, never wakes. At the start of a job
       its gate is closed, the written-row count never moves, no row is
       read, TREADY falls after 53 rows and the job hangs. The same happens
       after any input pause long enough for egress to drain.
     - high
     - Each unit gate's enable register, and the state that forms it
       (written-row counts, responses owed, free-row counts, valid bits),
       runs on the ungated clock beside the gates.
     - A job started after a long idle period, and a partial-load job with
       input gaps longer than egress takes to drain.
   * - P3
     - A stage gated by its own valid bit keeps its old beat while the valid
       rises, so the old beat is processed twice and the new one lost.
       Gated by the feeding stage's valid with its own valid inside the
       bank, a beat is taken twice by the next stage. A column that keeps a
       held non-zero mask rewrites 22 bytes, and its count and offset come
       out high.
     - high
     - Each stage's bank is gated by the feeding stage's valid. Valid and
       receive bits stay outside the banks, clocked in every cycle of a job,
       and merges and counts are qualified by the receive bit, never by a
       held mask.
     - ``partial``, a one-beat job, and an assertion that each column's
       byte count equals the sum of its field lengths.
   * - P4
     - The outline still gave a 255 x 159 um core from 0.125 um2 a cell,
       which starts at 56% with the measured cells, and the unit split added
       to 62,100 against 59,500 flat. Isolation registers (up to 2,344
       flops) would raise the utilization of the frozen core further.
     - medium
     - Core and die are stated from the measured 9,155 um2 of cells, module
       and flat counts are both given, and every RTL change counts its area
       against the frozen core before it is made.
     - Floorplan check of the die ratio, the die area and the utilization
       on the changed RTL.
   * - Q1
     - Partial load carries 0.55 of full load's beats. With shares f (any
       load), b (beat rate) and c (column captures), 45% needs c of at
       least 0.59 + 2.65 f. Counting the bank loads of the specified
       design at full load gives about 950 flop loads a cycle at the
       capture rate against 1,640 at the beat rate, so c is about 0.4 to
       0.5 and partial load lands near 50%.
     - high
     - The specification states the floor and the expected figure, and
       that 45% is likely missed by design. The measures stay, because
       each cuts real power at both loads. Dropping the egress arrival
       register (about 250 flop loads a cycle) is kept for a second
       attempt, measured on its own.
     - Per-unit power at placement and on the routed design.
   * - Q2
     - Read from the latency table, the record-start loop sees a beat two
       cycles after its handshake, so with 16-byte records behind a
       17-byte first record the TREADY rule lets two beats in behind a
       three-record beat, and the second merges 11 cycles after its
       handshake.
     - medium
     - The latency table is restated from the RTL's actual stages, which
       the latency assertion already holds for exactly this stream.
     - Latency assertion in every run; ``multirecord``.
   * - Q3
     - The 4-to-1 slot selection lies on the data leg of the record-start
       loop. The one-hot current-slot select drives about 550 selection
       bits through a buffer tree, so the data leg gains two AO levels and
       a buffer level, about 60 to 90 ps at SS, against +23 ps of margin.
     - medium
     - The current-slot select is replicated for each byte lane, and the
       loop is timed in synthesis before the rest of the change is
       built.
     - Synthesis and placed timing of the loop.
   * - Q4
     - ``lite_clk`` is divided outside the block, and a divide-by-two flop
       alone adds about 60 ps. If ``lite_clk`` reaches its port 60 ps late,
       a core-to-lite path with 35 ps of hold slack passes sign-off with
       the 30 ps allowance and fails on silicon.
     - medium
     - The 30 ps is a requirement on the chip, not an estimate of the
       divider: the integration notes require the two clocks to reach
       their ports within 30 ps of each other at every corner, which the
       chip's clock tree must balance, the divider's delay included.
     - Routed timing at SS and FF with the allowance.
   * - Q5
     - At partial load a column collects 16 rows in about 100 cycles and
       egress is idle half the time, so the short-burst rule sends almost
       every row as a burst of one or two, about 0.5 bursts a cycle
       against 0.06 at full load, each loading about 300 flops.
     - low
     - Not changed. Holding short bursts back until a source has 16 rows
       delays the first bursts of a full-load job by about 150 cycles,
       which the throughput figure (960 against 950, egress with no cycle
       to spare) cannot absorb. Burst work is counted in the measured
       split.
     - Per-unit power of ``partial``; ``workload`` throughput figure.

ECO 1 review
------------

ECO 1 adds IRQ_STATUS bit 1, IRQ_ENABLE bit 1 and revision 2 of the ID
register to release 1.1 as a change on its routed layout. Rows E1 to E4
come from the review of the plan's ECO section, and rows F1 to F6 from a
review of the changed interface specification by a reviewer who was given
only the statement of work, the specification and the change. Every row
held. The interface specification and the ECO stage include each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A write of 0x2 to IRQ_ENABLE or IRQ_STATUS, or a read of ID, sends
       ``lite_clk`` register outputs into new core registers. The core
       tree reaches its registers about 200 ps after the lite tree, so a
       few gates placed beside their fan-in miss hold by 100 to 180 ps.
     - high
     - The ECO stage times both modes on its extracted layout and repairs
       hold and setup on its own endpoints with every released cell and
       net held. Hold is repaired to 15 ps, above the 3.7 ps by which the
       sign-off extraction read hold worse than the flow's in run 16. The
       hold buffers count in the cells-added goal.
     - ECO level sign-off slack in both modes (run 18).
   * - E2
     - The nearest ``core_clk`` leaf can be a gated one. On the
       configuration gate's leaf IRQ_STATUS bit 1 gets no edge at a job's
       end, and on a counter's leaf an IRQ_ENABLE write is lost.
     - medium
     - Each new flop takes the clock net that the resynthesized copy gives
       its register (the free core clock for IRQ_STATUS bit 1, the
       configuration gate for IRQ_ENABLE bit 1), at that net's nearest
       leaf.
     - ECO level equivalence and gate-level simulation; the bench's
       interrupt cases in ``registers`` and ``errors``.
   * - E3
     - The register block's own scan chain is chain 15 on ``lite_clk``.
       Two core flops in it break the one-clock-per-chain rule and miss
       shift hold by about 200 ps, which the zero-delay scan flush does
       not show.
     - medium
     - Each new flop is stitched into the core chain whose band holds it,
       between the two adjacent flops of that chain nearest to it. The
       chain file and the integration notes give the new lengths.
     - Scan flush and floorplan check on the ECO layout; ``scan_shift``
       hold at sign-off.
   * - E4
     - Listing new gates under the frozen check's exceptions fails it,
       because the placement item compares only the start database's
       cells and an exception must match a change.
     - low
     - Only the two new flops are listed as added clock sinks, and the
       other new cells are bounded by goals. The gates that the ECO sweeps
       are removals of start cells, which the placement item does count,
       so they are listed by name too.
     - ECO level frozen check and goals.
   * - F1
     - Release 1.1 lets software write 1 to unlisted bits. A driver that
       writes 0xFFFFFFFF to IRQ_ENABLE and clears with 0x1 is interrupted
       without end after a job with an error on release 1.2, and one that
       waits for IRQ_STATUS to be non-zero returns early.
     - high
     - The interface specification states the conditions under which
       release 1.1 software runs unchanged, and tells a driver to check
       the ID's revision and to clear IRQ_STATUS before it sets IRQ_ENABLE
       bit 1.
     - None needed, a statement of the specification.
   * - F2
     - An error in the job's last write response reaches ERROR_CODE and
       DONE by paths of different length. If the code were written at the
       edge that sets DONE, logic reading the register would leave bit 1
       at 0 while STATUS shows the error.
     - high
     - The specification defines bit 1 by the ERROR_CODE that STATUS shows
       with DONE and states that the code is in place at least a cycle
       before that edge. In the RTL the write error reaches ERROR_CODE at
       the same edge as egress's own done flag, one edge before DONE.
     - ``errors``, with an error response on the last burst.
   * - F3
     - START clears ERROR_CODE but not IRQ_STATUS bit 1, so a handler that
       runs after the next START reads another job's code.
     - medium
     - The specification states that ERROR_CODE belongs to the last job
       started and that a handler must read STATUS before the next START.
     - ``registers``, bit 1 held across a job without an error.
   * - F4
     - The change gave ``irq`` a delay of two ``lite_clk`` cycles, which
       the registered path never has exactly, and ``irq`` can fall one
       ``lite_clk`` cycle after BVALID of the clearing write.
     - medium
     - The specification gives the delay in core cycles and against
       BVALID, and tells a handler that must see ``irq`` low to read
       IRQ_STATUS back first.
     - ``registers``, ``irq`` checked after each write.
   * - F5
     - ``irq`` can pulse for one ``lite_clk`` cycle after ``core_rst_n``
       falls at a job's end, which the first wording ruled out.
     - low
     - The specification states when ``irq`` is low under each reset.
     - ``reset_core`` and ``reset_lite`` at a job's end.
   * - F6
     - The specification did not say where the two new flops go on the
       chains or which clock they take, so a scan simulation written from
       it expects the release's chain lengths.
     - low
     - The integration notes give the ECO's chain lengths and clocks, and
       the chain file is rewritten by the ECO stage.
     - Scan flush on the ECO layout (run 18).

Speed grade review
------------------

The speed grade lays release 1.2 out again for an 833 ps core clock as the
level ``saponite_r2c_1200``. Rows G1 to G4 come from the review of the
plan's speed grade section, and rows H1 to H10 from a review of the changed
specification and constraints by a reviewer who was given only the
statement of work, the specification and the change, before the layout
work. Every row held except where the fix column says otherwise, and the
specification's Speed grade 1.2 GHz section includes each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The paths between the clocks were given one core period less 57 ps
       both ways, but the core tree reaches its registers about 200 to
       330 ps after the lite tree, so at 833 ps a core to lite path keeps
       only 440 to 580 ps, and release 1.2's worst path, the register read
       from ``u_regs.access_address`` to ``u_regs.core_read_data``, falls
       to about -40 ps with the released trees.
     - high
     - The tree stage states the core tree's offset behind the lite tree
       as a target (200 to 300 ps at the mean, SS) and stops when the
       built tree misses it, and both crossing budgets follow from it.
       The register read path came first in the trial's table.
     - Trial table (run 21), tree stage and placement report of the
       crossings (run 24), setup at SS at sign-off (run 24).
   * - G2
     - An enable is captured at its gate's own clock edge, so a gate
       clocked early for its enable's sake loses budget: from a pin the
       enable has 386 ps less the gate's lead, 286 ps at a 100 ps lead.
     - high
     - The tree is balanced at the registers, so each gate's clock
       arrives as late as its bank allows. The gates fed from a pin may
       lead their registers by at most 160 ps, the tree stage stops
       beyond it, and the placement report gives these enables' slacks
       less that lead.
     - Tree stage leads and placement report (run 24), gate setup at
       sign-off (run 24).
   * - G3
     - The plan's 451 ps input and 476 ps macro read budgets left out the
       first register's setup, the port registers' skew and the channel
       register's setup.
     - medium
     - The specification states about 424 and 444 ps, derived as the
       released table is, with ``s_axis_tvalid`` to the front end's enable
       register inside the input budget.
     - Placement report and setup at sign-off (run 24).
   * - G4
     - A skew schedule between internal registers moves the mean arrival
       from which the port budgets count, by about 3.4 ps for 1,000 flops
       clocked 50 ps later, which comes off the input budgets and toward
       the 41.65 ps bound on the port registers.
     - medium
     - The speed grade schedules no skew. The specification states how
       a later schedule must count its shift of the mean and keep the
       port registers within 41.65 ps of it.
     - Port skew item of sign-off's clock check (run 24).
   * - H1
     - The change edited the released levels' constraints, and its first
       form added a clock-path slew limit for every level. Rebuilt under
       that limit, release 1.1's ECO stage found 11 clock pins over it and
       stopped, so the released database could no longer be rebuilt.
     - high
     - The clock slew limit comes only from the level's settings
       (``CLOCK_PATH_SLEW``), and the period's default is release 1.2's
       889 ps. Without the settings the constraints are the released
       ones, and both released levels rebuild bit for bit.
     - Rebuild of both released levels with the final constraints, final
       DEFs equal to run 19's (run 24's record); clean ``make signoff``
       (run 25).
   * - H2
     - With the core tree 200 to 300 ps behind the lite tree, a path from
       a ``lite_clk`` register to a core register must take at least the
       offset plus 38 ps and the flop's hold time, less the lite register's
       clock to output, or it fails hold at the coinciding edge.
     - high
     - Kept: balancing the trees would take the same time from the
       setup of the register read and write paths, which the trial showed
       to be the tightest crossings. The specification states the hold
       floor, and hold repair puts delay cells on these paths as it does
       in release 1.1.
     - Hold in both modes at SS and FF at sign-off (run 24).
   * - H3
     - The port budgets take about 11 ps of port register skew, but
       sign-off allows 41.65 ps, and a register at that bound has 393,
       314 and 195 ps for inputs, outputs and gate enables from a pin.
     - medium
     - The specification gives both figures, for a register near the
       mean and for one at the bound.
     - Setup at SS and the port skew item at sign-off (run 24).
   * - H4
     - Read without its setting, the shared constraint file gives 889 ps,
       so a speed grade netlist timed that way would pass at the wrong
       period.
     - medium
     - The level's sign-off configuration sets the variables for both
       modes, and sign-off's timing check holds the created period to the
       level's 833 ps limit. The hand-off constraint views are written
       with the values filled in.
     - Sign-off period figure (run 24) and ``make views_check`` of the
       level (run 24).
   * - H5
     - The section said that the level is built by release 1.1's flow,
       which synthesizes the unpatched RTL.
     - medium
     - The specification states that synthesis, the testbench, the
       equivalence check and sign-off read the patched copy.
     - Sign-off's equivalence and testbench checks of the level (run 24).
   * - H6
     - The record-start loop had +23 ps at 889 ps, about -33 ps at 833 ps
       with the same cells, and the unit gate and bank gate enable budgets
       were missing from the table.
     - medium
     - The trial placed release 1.2's netlist at 833 ps: the loop was not
       among the 2,000 worst core endpoints after the tree. Both enable
       rows are in the table.
     - Trial table (run 21).
   * - H7
     - The port reference was defined two ways, at the mean over the port
       registers and at the register nearest the mean over all registers,
       which a skew schedule separates.
     - low
     - Timing budgets now uses the second, which sign-off uses.
     - None needed, a statement of the specification.
   * - H8
     - The grid and bumps are kept, so the speed grade passes IR only if
       release 1.2's drop leaves room for 1.067 times the power.
     - low
     - The specification states release 1.2's 1.50% at 1.25 times full
       load, about 1.6% at the new rate against 3%.
     - IR report of the level (run 24).
   * - H9
     - More SLVT raises leakage, which counts at every load against the
       idle and partial-load ratios.
     - low
     - The SLVT mapping keeps the release's leakage price, and the power
       report gives the leakage at TT for full load and idle.
     - Power report and SLVT count of the level (run 24).
   * - H10
     - The change added a clock slew limit but no check that reads every
       clock pin in each mode and corner, and did not say that the tree is
       built to it at SS.
     - medium
     - ``make clock_slew`` reads every pin of the trees in both modes at
       SS, TT and FF on the final layout and fails on any over the limit.
       It failed on run 22's layout, whose macro clock buffers gave 195 ps
       at SS, and the tree stage now clocks each macro through a BUFx4.
     - Clock slew check (runs 22 and 24).

Spare-cell base and ECO 2 review
--------------------------------

The spare-cell base lays the speed grade out again with islands of spare
cells and a revision field of tie cells, as the level
``saponite_r2c_1200b``, and ECO 2 changes it in metal alone as the level
``saponite_r2c_eco2``. Rows M1 to M4 come from the review of the plan's
section on spare cells and ECO 2. Rows N1 to N8 come from a review of the
changed specification, interface document and RTL patches by a reviewer
who was given only the statement of work, the specification and the
change. That review took place while the base's first trial layouts ran,
before the ECO's layout work. The specification's Spare-cell base section
and the interface document's ECO 2 section include each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A first plan changed STATUS bit 3 and ID bit 0 with spare gates on
       the address decode, which put two spare stages on
       ``u_regs.core_read_data``, the speed grade's tightest class of path.
       ECO 1 measured one tap of 14.4 fF there at -84.7 ps, mended only by
       a new buffer, which a metal-only change cannot add.
     - high
     - STATUS bit 3 is dropped, the base takes ID bits 7:0 from tie cells,
       so a revision moves a load between tie cells and no read
       multiplexer input changes. The island mix holds AND2, OR2 and a
       hold buffer.
     - The ECO's table, which rewires no read multiplexer input (run 27),
       and setup and hold of the ECO level at sign-off in both modes
       (run 27).
   * - M2
     - With JOB_CYCLES split into a low 4-bit and a high 28-bit part behind
       two gates, stopping only the low gate lets the carry clock the high
       part (0x0000000F, 0x0000001F), and stopping only the high gate lets
       the low part wrap (0xFFFFFFF0, 0xFFFFFFF1).
     - medium
     - One saturation register, set when the high part is all ones, the
       low part 0xE and the job runs, stops both gates.
     - The saturation bench on the ECO's RTL and on its routed netlist,
       which reads JOB_CYCLES for 216 cycles after saturation (run 27).
   * - M3
     - Spare flops stitched after the chains are cut into 15 bands put a
       row of islands into one band, 995 flops against 975.
     - medium
     - The islands are inserted after the first global placement and
       before the band cut, so the cut counts the spare flops.
     - Chain lengths of 982 and 983 (the stitch stage, run 26), the
       floorplan check and the scan flush through every chain (run 26).
   * - M4
     - Laying out ``saponite_r2c_1200`` again with spares would replace
       release 1.3 and leave it unbuilt and unsigned.
     - medium
     - The base is a level of its own with its own limits, and ECO 2
       starts from it. The speed grade's scripts and settings are
       unchanged: the base's own steps come in through its settings.
     - ``make signoff`` at all five levels, with the released levels'
       final layouts equal to run 25's (run 28).
   * - N1
     - The timer takes a TIELO output as a constant and turns off the
       multiplexer arc that it gates, so the base never times the ID term
       of bits 0 and 2 to 7. Moving bit 0 onto the TIEHI net makes that
       term timed for the first time.
     - medium
     - The specification no longer says that a move keeps the crossing's
       timing. It says that the move adds no load and that the change's
       timing run and sign-off must time the new term. No constraint was
       added, since the released levels share the constraint files.
     - The ECO stage's timing of both modes and the ECO level's setup at
       sign-off, which time the term (run 27).
   * - N2
     - STALL_CYCLES counts a stall of the job's last cycle in the first
       cycle after DONE, because ``stall_cycle`` is registered, so the
       count can step to 0xFFFFFFFF and saturate after DONE.
     - medium
     - The interface document gives this outcome in the ECO 2 table and,
       for every release, in the counters' description.
     - The saturation bench's job-end cases, which allow the one late
       count (run 27).
   * - N3
     - With column channels of about 45 um, the offsets channel would be
       15.7 um and 5.7 um between its hold bands, too narrow for an island
       of 8.59 um.
     - medium
     - The specification gives the channels' widths: 42.7 um for each
       column channel and 20.1 um for the offsets channel, 10.1 um between
       its bands.
     - The island stage's reach of 21.0 um over every row (run 26) and
       the spare check on the final layout (run 26).
   * - N4
     - Nothing showed that the islands near the job control can build two
       33-term compares with their registers and three gate enables, about
       64 two-input reductions, with counter bits read only at QN.
     - medium
     - ECO 2's map is committed and the specification gives its size: 53
       spare cells in 14 islands, NOR gates at the first level.
     - The ECO's table and its timing at 833 ps (run 27).
   * - N5
     - The RTL patch turned ``u_bit0`` into a TIEHI, which the metal-only
       change cannot do, so the RTL and the layout disagreed on the cell
       and a later revision read from the RTL would go wrong.
     - low
     - The patch keeps ``u_bit0`` as a TIELO that drives nothing and
       takes revision bit 0 from ``u_bit1``'s TIEHI, as the layout does.
     - Equivalence of the ECO's netlist with its synthesized RTL at
       sign-off (run 27).
   * - N6
     - The 134 spare flops sit on ungated leaves, about 1.2 uW each at
       1.2 GHz, which adds to the fixed clock load that the idle and
       partial-load budgets rest on.
     - low
     - Kept, since the flops must be on the tree for a metal-only change.
       The release notes give the base's idle and full-load power against
       the speed grade's.
     - Power reports of the base and the speed grade (runs 25 and 26).
   * - N7
     - The specification gave no chain lengths for the base, which the
       scan flush needs.
     - low
     - It gives 982 and 983 core flops and 103 lite flops, 9.83 us a
       pattern.
     - Floorplan check and scan flush (run 26).
   * - N8
     - The 1,094 RVT spares sit in the SLVT share's denominator and raise
       the share that the functional logic may take.
     - low
     - The specification states the effect, and the release notes give
       the share with and without the spares.
     - SLVT count of the base (run 26).

Six-column derivative review
----------------------------

The six-column derivative lays ECO 2's function out again at six columns,
with a 256x64 as the high half of the offsets pair, as the level
``saponite_r2c_c6``. Rows D1 to D5 come from the review of the plan's
section on the derivative. Rows K1 to K5 come from a review of the
derivative's specification, interface section, patches and layout settings
by a reviewer who was given only the statement of work, the specification
and the change. That review took place after the trial placements and
global routes of run 31 and before the derivative's full layout (run 32).
The specification's Six-column derivative section and the interface
document's section on it include each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Release 1.2's worst path, the ``lite_clk`` address register through
       the decode to ``u_regs.core_read_data`` (+16.2 ps), meets only
       because the core tree reaches its registers 193 to 334 ps after the
       lite tree. A new tree on a narrower die comes earlier, every
       picosecond comes off this path, and the column count joins the same
       read multiplexer.
     - high
     - The derivative keeps the speed grade's rule: a core-behind-lite
       offset of 200 to 300 ps at SS as a tree target that stops the tree
       stage, both crossing budgets derived from it at 889 ps, and the
       register read path read first. The column count shares the STATUS
       select, so it adds no input to the read data's OR.
     - The placement report of the crossings against the offset (run 31),
       the tree stage's offset (207.2 ps, run 32) and setup at SS at
       sign-off (run 32).
   * - D2
     - With FIELDS at most 6 a header is at most 14 bytes, below the
       16-byte minimum of code 1, which is checked first, so code 2 can
       never occur. An errors run for codes 1 to 7 cannot pass, and any
       mutant in the compare survives.
     - medium
     - The error table says code 2 cannot occur, the RTL patch takes the
       check out of the record-start loop, and the errors run expects
       codes 1 and 3 to 7.
     - ``errors`` at six columns and the mutant check of the level (run
       32).
   * - D3
     - Release 1.2's limits bound the die at 48,241 um2, so a 45,000 um2
       outline would pass a copied limits file.
     - medium
     - The derivative's locked limits bound the die at 40,000 um2, the
       floorplan check holds 53% and 1.6:1, and the level's configuration
       carries the frozen 37,631 um2 as a goal.
     - The goals at sign-off and the floorplan check (run 32).
   * - D4
     - The kit's model of ``fakeram_256x64`` ORs a write into the old
       word, so from record 257 words 4 and 5 of the offsets rows would
       read back as the OR of two records. The kit's Liberty gives the
       256x64 the 256x128's energy per access.
     - high
     - A plain-write model of the 256x64 stands behind its own wrapper
       and is named in the level's sign-off settings, and the limits take
       3 mW per 256x64 for IR.
     - ``workload`` at six columns past record 256, on RTL and netlists,
       and the IR check (run 32).
   * - D5
     - A driver reads eight offset words and expects 0 above FIELDS, a
       column count in ID bits 31:8 or at a new address breaks the
       released engines' ID match or answers SLVERR, and the rule that a
       base register write while BUSY answers SLVERR gave the unused
       column registers two outcomes.
     - medium
     - Egress writes bytes 24 to 31 of each offsets row as zero with every
       strobe, the column count sits in FIELDS bits 11:8 (0 at every
       released level, meaning eight), ID reads 0x52324310, and the
       registers of columns 6 and 7 read 0 and answer OKAY to a write in
       every state.
     - The bench's check of every offsets row at the write port,
       ``registers`` with the unused addresses idle and BUSY and the
       column count (run 32).
   * - K1
     - The committed bump file of the level was release 1.1's with a new
       title: 216 feed points of 6 by 4 bumps, 81 of them outside the
       derivative's 245.376 x 153.36 um die, where the grid stage gives 5
       by 3 bumps.
     - high
     - The file that the level's grid stage writes is committed (15 bumps,
       72 VDD and 63 VSS feed points), and the rebuilt check holds it.
     - The rebuilt check and IR at sign-off (run 32).
   * - K2
     - The power monitor names ``g_column[6]``, ``g_column[7]`` and
       ``read_request_q[8]``, and the select and power scripts expect ten
       macros and units for eight columns, so the derivative's activity
       runs cannot elaborate and its power and select checks cannot run.
     - high
     - The monitor's counters and the scripts' macro and unit lists are
       taken from the design, with the released levels' names and
       figures unchanged.
     - The level's power, SRAM select and IR checks (run 32), and the
       released levels' power reports repeated (run 33).
   * - K3
     - The tree script put the unit clock gates in the third row under the
       lowest macro. At six columns that is the 256x64 at the east edge,
       23.04 um above the die's edge, so the nine gates stood at
       y = 22.14 um in the crowded south band, and every gated branch
       climbed about 33 um further than planned.
     - medium
     - The gates stand under the lowest column macro (row B, y = 54.0 um),
       centred under column 4, as the specification now says.
     - The tree stage's gate places and leads (run 32, against run 31's
       y = 22.14 um).
   * - K4
     - The constraints derate only the two released macro kinds unless
       ``MACRO_KINDS`` is set, and the level's sign-off settings did not
       set it, so sign-off would have timed the 256x64 at 5% where the
       flow derated it by 10%, about 11 ps optimistic on its
       218 ps clock-to-output.
     - medium
     - Both modes of the level's sign-off settings set ``MACRO_KINDS`` to
       all three kinds.
     - The constraint check and timing at sign-off (run 32).
   * - K5
     - The specification still gave eight read-ahead slots and 14 gates
       whose enables start at a pin, where the patch has ten slots and 16
       such gates, and the full-load margin is small (955 to 963 permille
       over four seeds against 950).
     - low
     - The derivative's section gives the ten slots, their reason and
       measured figures, and the 16 pin-fed gates.
     - ``workload`` at six columns with the throughput figure (run 32).
