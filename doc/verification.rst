Saponite-R2C verification
=========================

The testbench checks the block at its ports against the reference model,
a SystemVerilog package that follows the specification and the interface
document. It was written from those documents, apart from the RTL. The
sign-off command runs it in Verilator, and it also runs in the project's
four-state simulator.

Reference model
---------------

For a job's settings and a stream, the model gives the bytes of each
column, the offsets rows, every written 32-byte row with its address and
strobes, the error code, RECORDS, BEATS_IN, COLUMN_BYTES and the ideal
cycle count of the throughput rule. It also builds the streams: records
from field lengths, the full-load and partial-load workloads, and
directed streams. A seed gives the same stimulus in every simulator.

Runs
----

Every run checks the AXI4 write rules, that each expected row is written
exactly once with exactly its strobes and data, that nothing else is
written, the AXI4-Lite responses, and STATUS, the counters and
COLUMN_BYTES after every job. For every column, COLUMN_BYTES and the
bytes written to its rows must equal the sum of its field lengths over
the job's good records, as the model gives it. After an error the bytes
written may exceed that sum by at most the failing record's bytes, and
after a write response error they may fall short of it. A watchdog ends
a hung run. The RTL holds two rules by assertion in every run: no
staging or offsets macro is selected in a cycle without a write or a
requested read, and every beat is merged into its column rows within 10
cycles of its handshake.

============  ========================================================  ==============
Run           What it adds                                              Review finding
============  ========================================================  ==============
workload      600 full-load records, prints the throughput figure and   R8, R9
              fails it below 950 or above 1000
idle          STATUS read back to back, no job, nothing written and
              COLUMN_BYTES 0, every clock gate closed but the result
              bank (see Clock gate checks)
partial       three-field records at one beat every two cycles          R10
backpressure  16 jobs, FIELDS 1 to 8, random TVALID, AWREADY, WREADY    P2
              and response delays. A partial-load job whose input
              stops for 400 cycles after every 200 beats, five times,
              where the W channel must be quiet at the end of each gap
multirecord   16-byte records with a 17-byte first record, so every     R1, R2, P3
              beat holds three records; header-only records. Jobs of a
              single TLAST beat with one record of 20 or 32 bytes or
              two of 16
offsets       16-byte one-field records filling the offsets pair with   R3, R9
              the write slave stalled; 512-byte single-column records
maxlen        65,535-byte records at every start lane                   R6
longfield     a 400-byte field 0 while egress sends column 0 with       S1
              column 1's burst next; long fields in 4 and 8 columns
errors        codes 1 to 7, a record that breaks three rules, a later   R2
              error that must not replace the first, a clean job
              after. Code 4 on beats that hold a record boundary, with
              a hole at the next record's first byte, a short TKEEP on
              a beat of three records, and a hole in a TLAST beat that
              ends one record and holds another
registers     every register, WSTRB, SLVERR cases, RW1C, writes and
              START while BUSY, a write and a read in the same cycle
reset_core    core reset in mid-burst with register accesses through    R4, R5, R7, S2,
              it, swept over an access, then complete jobs. A job       S3, P2
              after 4,000 idle cycles of STATUS reads. Core resets of
              8 cycles after 4,000 idle cycles, and in a partial load
              3 cycles into a 20-cycle input gap and 300 cycles into a
              400-cycle one, each followed by a complete job
reset_lite    lite reset in mid-job, swept over an access, both resets  R4, S2
              together
============  ========================================================  ==============

ECO 1 bench
-----------

The ECO level's bench is the release bench with the patch in eco/, which
changes the model and three bench files and keeps the same twelve runs.
Its model has both ID values and the two bits of IRQ_STATUS and
IRQ_ENABLE. In every run a monitor checks ``irq`` in each core cycle
against those registers as the bench last set them. ``irq`` may move only
once for each cause, never before it, and must show the modelled level
within two ``lite_clk`` cycles of the write's response or of DONE.

============  ==========================================================
Run           What the patch adds
============  ==========================================================
every run     IRQ_ENABLE steps through 0 to 3 from job to job, and the
              handler reads IRQ_STATUS, then STATUS, and writes back the
              value that it read
errors        a code 6 job leaves bit 1 set, and a clean job after it
              with IRQ_ENABLE 2 keeps ``irq`` high; code 7 through FIELDS
              0 and 9; SLVERR on the job's last write response, in a job
              of 13 bursts and in a job of one, with the slave answering
              at once: STATUS 0x606, IRQ_STATUS 3 and ``irq`` high under
              IRQ_ENABLE 2; the run fails if an enable setting missed a
              job with or without an error
registers     each status bit cleared alone under every enable, writes of
              0, with WSTRB[0] low and to bits above 1 clear nothing, the
              ID of release 1.2 (a read of release 1.1's value fails);
              writes in the job-end cycle, below
reset_core    ``core_rst_n`` swept over a job's end: IRQ_STATUS,
              IRQ_ENABLE and STATUS read 0, ``irq`` low from the first
              ``lite_clk`` edge after the reset has taken effect
reset_lite    ``lite_rst_n`` swept over a job's end: ``irq`` low through
              the reset and the fourth ``lite_clk`` edge after it, right
              at the fifth, and IRQ_STATUS reads 3
============  ==========================================================

A write that meets a job's end is aimed from the ports. The write slave
holds the response of a one-beat job's only burst, and the bench releases
it one core cycle later at each step while a FIELDS write is offered at a
fixed point. The step at which that write's answer turns from SLVERR to
OKAY marks the job-end cycle, since the job is still BUSY in that cycle.
Five cases then place a write one cycle before, in and one cycle after
the job end: a clear of bit 0 on a clean job, of bit 1 on an error job,
of both bits, of bit 1 already set on a clean job (which clears it), and
an IRQ_ENABLE write (taken with the new status bits).

The bench was seen to fail on deliberately wrong copies of the patched
RTL, none of them committed: the old ID, ERROR set without an error or
with its condition inverted, ERROR not set for code 7, the clear winning
over the set for either bit, ``irq`` ignoring IRQ_ENABLE bit 1 in three
forms, a clean job clearing bit 1, bit 1 cleared by data bit 0 or
without WSTRB[0] or never, either new flop losing its reset, IRQ_ENABLE
bit 1 not written, stuck at 1 or read as 0, IRQ_STATUS bit 1 read as 0,
``irq`` not reset by ``lite_rst_n``, ``irq`` one ``lite_clk`` cycle
late, bit 1 set from the error code of one cycle earlier, egress's done
flag one cycle early, and an error on the last response dropped. The last
three pass the bench without the last-response jobs. One copy passed: an ``irq`` one core cycle early, with the OR not
registered on ``core_clk``. It still meets the two ``lite_clk`` cycles
that the specification allows, so no test at the ports tells it apart.

On the patched sources, before the last-response jobs, the sign-off
command measured 100% of lines and 99.7% of branches, the missed branch
being release 1.1's second error while an error job drains. Its mutant
check caught 25 of 30 over all modules in one run, with the survivors 7,
12, 13, 24 and 29 of the release, and 26 in another (run 18), where 13 was
not a survivor. Both drew two mutants inside the ECO's logic and caught
them.

Six-column bench
----------------

The derivative's bench is ECO 2's with the patches in eco/c6 (model and
testbench), and its model has six columns, ID 0x52324310, FIELDS reset
to 6 with the column count in bits 11:8, no code 2, and offsets rows of
six words padded with zeros to 32 bytes. It keeps the twelve runs and
adds these cases.

=============  ===============================================================
Run            What the patch adds
=============  ===============================================================
``workload``   Six-column records of 64 to 512 bytes, 600 records, so the
               offsets ring wraps, and a check that the job holds more than
               256 records
every run      Every offsets row checked whole at the write port: all 32
               strobes, six offsets, bytes 24 to 31 zero
``registers``  FIELDS bits 11:8 read 6 and ignore writes, the reset value 6,
               the registers of columns 6 and 7 reading 0 and answering OKAY
               idle and while BUSY, COLUMN_BYTES[6] and [7] 0 after each
               job, and columns 0 to 5 still answering SLVERR while BUSY
``errors``     CONFIG for FIELDS 0, 7, 8 and 15, code 1 for records of 13
               and 15 bytes, and 22 jobs whose last record is cut by TLAST
               inside the header (code 5) or after it with a wrong field sum
               (code 3 wins)
=============  ===============================================================

Each new check was seen to fail on a deliberately wrong copy of the
derivative's RTL, none of them committed: ID revision 0x03, FIELDS reset
to 8, the column count reading 0 or taking writes, CONFIG only above 8,
columns 6 and 7 unmapped or answering SLVERR while BUSY, COLUMN_BYTES[6]
not 0, a base register of column 5 taking a write while BUSY, bytes 24 to
31 not zero, word 5 of an offsets row zeroed, a row with 24 strobes, code
2 for a 15-byte record, and a workload of 200 records.

On the derivative's sources the bench passes its twelve runs at
958 permille, and the sign-off command's coverage check reads 99.55% of
the lines and 99.24% of the branches (run 32). Its mutant check catches
23 of 30 against 26 (22 in run 34, where the proof of mutant 13 did not
end; see below), and 18 of 20 in control logic. The records cut by
TLAST caught mutant 26, which had survived the first draw. Of the seven
survivors, 3, 5, 7 and 27 and the control survivors 93 and 104 only open
a clock gate in a cycle without work, and the gate checker's mutant cases
at the same terms catch them (see Mutants below). Survivors 2, 15 and
25 lie in ingress's header window and lane merge at lanes 14 to 31. A
header of at most 14 bytes that starts in a new beat starts at lane 0, and
one that wraps from the previous beat reaches lane 12 at most, so at six
columns nothing reads those lanes there and no test at the ports can show
the change. The mutant check stays open at the derivative with this cause
(signoff/pending).

Clock gate checks
-----------------

The gate checker ``r2c_gate_checks`` (tb/r2c_gate_checks.sv) is bound
into ``saponite_r2c`` and holds each of the 11 unit gates and 97 bank
gates to the rule of the specification (Clock gating and power, Gates).
It was written from the specification, not from the RTL, and it reaches
each gate and its load condition through the instance and signal names
given there, so it runs on the RTL only. It is listed in the bench's
file list, tb/saponite_r2c_tb.f, and every build from that list carries
it, in Verilator and in the four-state simulator. The sign-off
command's bench does not include it, because that bench is held to the
ports and also runs on the netlists, where these names do not exist.

A gate is taken as open at an edge of its clock when the ``enable`` or
``scan_en`` port of its ``r2c_clock_gate`` is not 0 just before the
edge, which is the value that the ICG latches. An unknown enable counts
as open. A bank gate below a unit gate is judged only at the edges at
which the unit gate is open, because it receives no edge otherwise.
Nothing is checked while the internal core reset is asserted.

===============  =======================================  ===========================================
Check            Gates                                    Cycles
===============  =======================================  ===========================================
Gate rule        all 108                                  every cycle outside reset, in every run
Unused columns   ``g_column[c].u_gate_column``, c at or   from the cycle after the clear to the last
                 above FIELDS                             cycle of ``job_running``, in every job
Idle             all but ``u_regs.u_gate_result``         idle run, from the first STATUS read to the
                                                          end of polling, and the two 4,000-cycle
                                                          polls of reset_core
===============  =======================================  ===========================================

The gate rule is the last column of the Unit gates and Bank gates
tables. A unit gate may also be open in the cycle after the internal
reset and in the clear. A bank gate's load event is the enable that the
Bank gates table gives it, with the handshake of the window slots and of
the waiting-beat bank (``u_ingress.u_gate_waiting``) taken at the ports
(``s_axis_tvalid`` and ``s_axis_tready``). Note these points:

- Egress's pending work is rebuilt from the four conditions of the
  specification (Enable state) rather than read from the RTL's
  ``pending``, so that an enable that also follows the job is caught.
- A column's open row may load only in the cycle after the column
  received bytes (``column_valid[c]``), and the offsets macro write data
  only in the cycle after a record's row (``record_valid``), which is
  the pipeline of the specification (Columns and offsets). The bench
  takes these from the parser rather than from ``c0_valid`` and
  ``o0_valid``, so that a wrong C0 or O0 valid bit is caught.
- Checking starts at the first internal reset, because a two-state
  simulator starts with the reset synchronizer at 0.
- A source's stored-row bank (``u_egress.g_source[s].u_gate_stored``)
  may open only when ``stored_q`` differs from the stored-row count of
  its column or of the offsets unit (``stored_rows``). The bench reads
  that count in the unit rather than egress's ``stored_in``, so that a
  count wired from the wrong unit is caught.
- The change of a burst choice is the RTL's ``choice_moves``, which the
  specification names. That term of the burst bank rule therefore
  checks only that the enable uses it, and not the compare behind it.
- Neither a column gate nor the offsets gate may open for
  ``slice_flush`` alone, and a column gate may not open for
  ``read_returning`` alone, because the specification's rules for these
  gates list neither.
- In an idle window the result bank may open only for single cycles. A
  window of fewer than 1,000 cycles, or one in which the result bank
  never opened, fails.

A failure prints ``BENCH FAIL gate NAME open at cycle N`` with the rule
that was broken and the sampled ``enable`` and ``scan_en``. The first
five failures of a gate are printed and the rest are counted. After
every job with FIELDS below 8, and at the end of every idle window, the
checker prints how many cycles it held those gates closed.

Running the gate checks
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's bench leaves the checker out, so two make targets
run it in the four-state simulator. Both are own checks of ``make
signoff``, and ``make gate_checks`` is also a CI step.

=======================  ===================================================
Target                   Runs
=======================  ===================================================
``make gate_checks``     The twelve runs on rtl/, built from the bench's
                         file list, logs in build/gate_checks/
``make gate_mutants``    The twelve runs on a copy of rtl/, model/, tb/ and
                         sim/, then on a fresh copy for each patch in
                         tests/cases/gate_mutants/, logs in
                         build/gate_mutants/
=======================  ===================================================

A run passes when its log ends in ``BENCH PASS`` within 120 s, the
checker has announced its gates (11 unit gates and 97 bank gates on
release 1.1), and the
simulator has printed no error, fatal stop or failed assertion. The RTL's
own assertions stay on. ``make gate_checks`` prints the result of each
run as it ends and fails if any run fails. The twelve runs take about
11 s one after another.

``make gate_mutants`` first requires the unchanged copy to pass all
twelve runs. Each patch must then apply to a fresh copy and change it,
and at least one run of the patched copy must print a failure of the gate
checker (``BENCH FAIL gate``, or a failed idle window). A patched copy
that fails only other checks counts as a survivor, because the target
stands in for the gate checker alone. For each mutant the target prints
the runs that caught it and the first gate failure, and it fails on any
survivor. Seven copies take about 85 s.

A patch holds a one-line description of the change, a blank line and a
unified diff of rtl/ (``a/rtl/FILE`` against ``b/rtl/FILE``), named by the
change it makes. These variables point the targets at other inputs:

=====================  =========================================  ============================
Variable               Meaning                                    Default
=====================  =========================================  ============================
``GATE_SOURCES``       Folder with rtl/, model/, tb/ and sim/     the checkout
                       that both targets run or copy
``GATE_MUTANT_CASES``  Folders of the mutant patches              tests/cases/gate_mutants/
``GATE_CHECKS_DIR``    Run folder of ``gate_checks``              build/gate_checks/
``GATE_MUTANTS_DIR``   Run folder of ``gate_mutants``             build/gate_mutants/
``GATE_BANNER``        Line in which the checker announces its    release 1.1's
                       gates
``GATE_SATURATION``    Any value adds the ``saturation`` run      empty
``GATE_PERIOD_NS``     Core clock period given to the benches     the bench's, 0.889
=====================  =========================================  ============================

Other levels
~~~~~~~~~~~~

Each level runs the checker on its own patched copy of the sources, so
that its RTL is judged with its own bench and models. Run ``make
LEVEL_gate_checks`` and ``make LEVEL_gate_mutants``, where LEVEL is one
of the names below. Results go to build/LEVEL/gate_checks/ and
build/LEVEL/gate_mutants/, and the levels from the speed grade on run at
the clock period of their settings. ``make gate_checks`` with another
``LEVEL`` and no ``GATE_SOURCES`` stops with an error.

=========  =========================  ===============================  ==========================
LEVEL      Sources                    Checker                          Mutant folders
=========  =========================  ===============================  ==========================
eco1       build/eco1/src/            release 1.1's                    gate_mutants
speed1200  build/eco1/src/ at 833 ps  release 1.1's                    gate_mutants
base1200b  build/base1200b/src/       release 1.1's                    gate_mutants
eco2       build/eco2/gate_sources/   counter rules                    gate_mutants,
                                                                       gate_mutants_eco2
c6         build/c6/src/              counter rules at six columns     gate_mutants,
                                                                       gate_mutants_eco2,
                                                                       gate_mutants_c6
=========  =========================  ===============================  ==========================

ECO 1 and the base add no gate. ECO 1's new IRQ_ENABLE bit sits in the
configuration bank, whose rule (a register write) is unchanged, and its
error flag is on the free clock. The base adds only tie cells. The speed
grade has ECO 1's sources, and because the bench derives ``lite_clk``
from ``core_clk``, its runs follow ECO 1's cycle for cycle.

ECO 2 stops the STALL_CYCLES gate and both JOB_CYCLES gates once the count
is all ones (interface document, ECO 2). Release 1.1's checker does not
judge that, and ECO 2's files are released, so the eco2 targets make a
copy of its sources of their own and patch the checker there with
eco/gate_checks/eco2.patch. At these three gates the patched checker
holds the enable both ways: the gate must be open with the clear or with
its event below all ones, and closed otherwise. A closed gate prints
``BENCH FAIL gate NAME closed at cycle N``. The 32-bit counts reach all
ones only in the saturation bench, which loads them near it, so the eco2
and c6 targets add a thirteenth run, ``saturation``, on that bench with
the checker bound in. It passes when the bench prints ``saturation:
PASS`` within 600 s and the checker has seen both counters at all ones
with their events still coming. The derivative's own copy carries the
same rules at six columns, with egress channel 0 reading columns 0, 1, 3
and 4, channel 1 reading columns 2 and 5, and ten read-ahead slots
(eco/c6/gate_checks.patch), and it announces 9 unit gates and 85 bank
gates.

tests/cases/gate_mutants_eco2/ holds eight mutants of the counter gates:
each stop term held at 1 or inverted, and each saturation register set
one count early. With release 1.1's checker all eight survive ECO 2's
twelve runs. tests/cases/gate_mutants_c6/ holds two of the derivative's
egress gates.

Results
-------

On commit 99c0506 and later, all twelve runs pass in Verilator and in
the four-state simulator. The sign-off command's coverage check passes
(lines and branches above 90%). With the cases added for the review
rows P2 and P3 and for a bad TKEEP at a record boundary, all twelve runs
pass in both simulators on the RTL of commit 863d33e.

The full-load run first printed ``FIGURE throughput_permille 1014``,
because the ideal count took a cycle for every record with bytes in a
beat. A header that runs past the end of its beat costs the front end no
cycle, so that count was not a lower bound. With the count of the
specification, Throughput, the run (seed 1, RTL of commit 863d33e) gives
5,570 ingress cycles against 5,911 before, 5,597 write beats, which now
set the ideal, and 5,829 measured cycles, so it prints ``FIGURE
throughput_permille 960``.

On commit adad713, which gates the core clock at two levels, all twelve
runs pass in Verilator and in the four-state simulator, each built from
the bench's file list and so with the gate checker, and no gate rule
fails. The sign-off command's design and bench checks pass as well, on
its bench without the checker. The full-load run still prints ``FIGURE
throughput_permille 960``. In the idle run the result bank opened in 250
of the 3,000 checked cycles, once for each STATUS read, and no other
gate opened. The gates of unused columns stayed closed in every job with
FIELDS below 8, for example columns 3 to 7 for 3,811 cycles of the
partial run.

Each kind of gate check was seen to fail. A scratch copy of the bench,
not kept in the repository, forced one enable to 1 for 1 to 40 cycles on
the same RTL, and every case ended in BENCH FAIL in both simulators:

=========================================  ========  ==============================================
Enable forced to 1                         Run       Failure printed
=========================================  ========  ==============================================
``u_gate_front``, 3 cycles                 idle      open at cycle 249 with no reset, handshake,
                                                     beat in the window or step, stage or flush
                                                     bit in the cycle before, and no clear
``g_column[5].u_gate_column``, 2 cycles    partial   open at cycle 782 during a job whose FIELDS
                                                     is at or below its column
``u_gate_egress``, 1 cycle after the job   partial   open at cycle 4144 with no reset and no
                                                     pending work in the cycle before, and no clear
``u_ingress.g_window[2].u_gate_window``    idle      open at cycle 149 without a handshake into
                                                     its slot
``u_parser.u_gate_record``, 40 cycles      partial   open at cycle 782 without a record's end
``g_column[1].u_column.u_gate_capture``    workload  open at cycle 791 without bytes for the column
``u_egress.u_gate_w``, 40 cycles           workload  open at cycle 790 without a W beat taken
``u_control.u_gate_config``, 1 cycle       idle      open at cycle 349 without a register write
``u_regs.u_gate_result``, 1 cycle          idle      open at cycle 56 without a register access
=========================================  ========  ==============================================

With the 20 bank gates of the ingress window pointers and of egress's
sources added to the RTL, all twelve runs pass in Verilator and in the
four-state simulator, again built from the bench's file list, and no
gate rule fails. The sign-off command's design and bench checks pass.
The full-load run prints ``FIGURE throughput_permille 960``, the result
bank opens in 250 of the 3,000 idle cycles and no other gate opens, and
the gates of columns 3 to 7 stay closed for 3,811 cycles of the partial
run. A scratch copy of the bench forced one enable of each new kind to 1
on that RTL, and each case ended in BENCH FAIL in both simulators at the
same cycle:

==================================================  ========  ===========================================
Enable forced to 1                                  Run       Failure printed
==================================================  ========  ===========================================
``u_ingress.u_gate_current``, 40 cycles             partial   open at cycle 783 without the clear or a
                                                              beat that the loop starts
``u_ingress.u_gate_waiting``, 1 cycle               idle      open at cycle 199 without the clear, a
                                                              handshake or a beat that the loop starts
``u_egress.g_source[4].u_gate_stored``, 1 cycle     idle      open at cycle 299 without the clear or a
                                                              change of the source's stored rows
``u_egress.g_source[5].u_gate_burst``, 40 cycles    partial   open at cycle 782 without the clear, a
                                                              grant or a row read of its source, or a
                                                              change of its burst choice
==================================================  ========  ===========================================

Mutants
~~~~~~~

In its last run on the gated RTL the sign-off command drew 30 mutants
over all modules and caught 25, one short of its bar of 26, and 20 in
control logic, of which it caught 18 against a bar of 14. These seven
survived (line numbers of the current RTL):

======  =======  ========================  ==================================================
Mutant  Draw     Line                      Change
======  =======  ========================  ==================================================
7       all      rtl/r2c_offsets.sv:200    ``u_offsets.enable_next`` stuck at 1
12      all      rtl/r2c_parser.sv:326     Reset stuck at 1 in ``reset | clear`` of
                                           ``u_parser.output_enable``
13      all      rtl/r2c_ingress.sv:153    Bit 5 of the earlier slots' value stuck at 0 in
                                           ``new_data``
24      all      rtl/r2c_column.sv:99      ``g_column[5].u_column.c0_valid`` loaded with 1
                                           on reset or clear
29      all      rtl/r2c_egress.sv:228     ``reset || clear`` inverted in
                                           ``u_egress.g_source[2].stored_enable``
93      control  rtl/r2c_ingress.sv:427    ``reset | clear`` inverted in
                                           ``u_ingress.waiting_enable``
103     control  rtl/r2c_egress.sv:840     ``active && !done_q`` stuck at 1 in the done
                                           term of ``u_egress.pending``
======  =======  ========================  ==================================================

All but mutant 13 change only the cycles in which a clock gate is open.
An extra edge loads the value that a bank already holds, and where a
reset term is inverted, the bank still loads in every cycle in which its
input moves, so it reaches the same values without the reset load.
Mutant 24 also merges stale bytes into column 5's open row, at lanes
that every later slice overwrites before the row is written or that the
last row's strobes leave out. No port shows any of these. The sign-off command then tries
to prove each survivor equal to the design at its outputs, and on a
design of this size that proof does not finish, so the mutants stay
survivors. Its bench has no gate checker, and it builds its mutants from
a flattened copy of the RTL in which the checker's names do not exist,
so the gate checks cannot count there even as an additional bench.

``make gate_mutants`` stands in for the sign-off command on the six
gating survivors. Each is a patch in tests/cases/gate_mutants/ that makes
exactly the change listed above, and each is caught by the gate checker
with the RTL's own assertions on:

======  ===============================================  ========  ============================================
Mutant  Patch                                            Runs      First gate failure (workload run)
                                                         failed
======  ===============================================  ========  ============================================
7       ``offsets_enable_next_stuck_at_1``               12 of 12  ``u_gate_offsets`` open at cycle 31 with
                                                                   none of its record, read request, O0,
                                                                   macro or read data bits set
12      ``parser_output_enable_reset_stuck_at_1``        12 of 12  ``u_parser.g_output[0].u_gate_output``
                                                                   open at cycle 30 without the clear or
                                                                   bytes for its column
24      ``column5_c0_valid_set_on_reset``                12 of 12  ``g_column[5].u_column.u_gate_open_row``
                                                                   open at cycle 30 without a merge
29      ``egress_source2_stored_enable_reset_inverted``  12 of 12  ``u_egress.g_source[2].u_gate_stored``
                                                                   open at cycle 30 without the clear or a
                                                                   change of the source's stored rows
93      ``ingress_waiting_enable_reset_inverted``        12 of 12  ``u_ingress.u_gate_waiting`` open at
                                                                   cycle 30 without the clear, a handshake
                                                                   or a beat that the loop starts
103     ``egress_pending_done_term_stuck_at_1``          11 of 12  ``u_gate_egress`` open at cycle 6121 with
                                                                   no pending work in the cycle before
======  ===============================================  ========  ============================================

Mutant 103 passes the idle run, because no job starts there. Mutants 7
and 24 also trip the RTL's own assertions (``offsets: gate open without
work``, and ``column 5: gate closed with work`` and ``row done disagrees
with fill and count``), but they count only through the gate checker.

Mutant 13 has no patch, because no test can tell it from the design.
It holds bit 5 at 0 of the value that the earlier slots give in the
running OR of ingress's slot selection, ``new_data[8*lane +: 8] |
window_data[slot][8*lane +: 8]`` under ``if (new_select[lane][slot])``.
Each lane's ``new_select`` is either its copy of ``window_current`` or
that copy rotated by one slot (``held_select``). Every copy of
``window_current`` is set to ``4'b0001`` by reset and clear and only
rotates afterwards, so ``new_select`` is one-hot in every lane. The OR
of a lane is therefore taken for exactly one slot, while the value that
the earlier slots give is still the 0 that the loop starts from, and a
bit held at 0 in that value changes nothing. Only a scan load can break
the one-hot pointer, and the data path is not in use in scan shift. The
same change written as a patch passes all twelve runs of ``make
gate_mutants``, which then reports it as a survivor and fails.

``make select_proof`` proves the premise of that argument, and stands in
for the sign-off command, whose own proof of mutant 13 runs under a 20 s
CPU limit and ends in time in some runs only (signoff/pending). A checker
bound into ``r2c_ingress`` asserts that each lane's ``window_current``,
``new_select`` and ``held_select`` have at most one bit set (96
assertions), and an induction proof by sby (abc pdr) holds them in every
state reachable from all registers at zero, the sign-off command's own
start, with every input free and the kit's clock gate modelled as a latch
and an AND. It then proves the same of two patched copies in
tests/cases/select_proof/, one whose reset loads two bits into every
pointer and one that selects the held and the current slot together, and
fails unless both are caught. ECO 1, the speed grade, the base and ECO 2
change neither ``r2c_ingress.sv`` nor ``r2c_clock_gate.sv``, so the proof
covers all five levels. The six-column derivative's patched ingress draws
the same mutant, and ``make c6_select_proof`` proves its copy in the same
way. Both are own checks of their levels, and ``select_proof`` is a step
of CI.

On commit adad713 the sign-off command caught 26 of 30 mutants over all
modules and 19 of 20 in control logic, after setting aside a constant in
a column macro's write enable that changes only the macro's idle pins.
Its five survivors were the changes of mutants 7, 12, 13, 24 and 103
above. The four gating ones failed the same runs by hand then, with the
RTL's own assertions off as in the sign-off command.

The two survivors of the previous draw were applied by hand to the
gated RTL in the same way. Inverting ``step_flush`` in the front end's
busy term fails all twelve runs on the ``u_gate_front`` rule, and an
egress ``pending`` that also follows ``job_running`` fails the eleven
runs that start a job on the ``u_gate_egress`` rule.

Before the clock gating (RTL of commit 863d33e), the sign-off command
drew 30 mutants over all modules and 20 in control logic and caught all
but two. Both survivors change nothing at the ports:

- Inverting ``step_flush`` in the parser's busy term only keeps the front
  clock gate open for longer. The gate is open through the whole job
  anyway, because ``job_running`` is in the same enable.
- Holding a column's ``c0_valid`` at 1 after reset or START merges stale
  bytes into the open row at lanes that every later slice overwrites
  before the row is written, or that the last row's strobes leave out.

An earlier survivor, the offsets macros' write enable held at 1, was
invisible because the macro models returned the old word in a write
cycle. The models now leave the read data unknown after a write, and
the mutant is caught.

Limits
------

- The RTL assertions assume a start from reset. From a random two-state
  start they can fire in the first cycles, before the reset synchronizer
  has acted, so random starts are run on the netlists, which carry no
  assertions (the sign-off command's gate-level check).
- The release bench does not aim a write at the very cycle in which a
  job ends. The ECO bench does, through the held write response above,
  and relies on a write in that cycle seeing BUSY still set.
- The sign-off command's bench sees the block only at its ports. The
  gate checker observes every clock gate, but on the RTL only, in the
  runs built from the bench's file list. It holds every gate closed in
  the idle windows. In the input gaps of 400 cycles each gate is held to
  its rule, but nothing asserts that the gates have closed by the end of
  the gap.
