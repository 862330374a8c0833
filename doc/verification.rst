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
              COLUMN_BYTES 0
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

Mutants: the sign-off command drew 30 mutants over all modules and 20 in
control logic and caught all but two. Both survivors change nothing at
the ports:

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
- Whether a write to IRQ_STATUS in the very cycle in which a job ends
  loses the event cannot be aimed at from the ports; the register unit's
  own bench forced that cycle.
- The bench sees the block only at its ports, so it does not observe
  whether every clock gate is closed in a long idle period or an input
  gap. The idle periods of 4,000 cycles and the input gaps of 400 cycles,
  in which the W channel is quiet for more than 300 cycles, are long
  enough for the gates to close, but that is inferred and not checked.
