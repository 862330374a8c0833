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
COLUMN_BYTES after every job. A watchdog ends a hung run. The RTL holds
two rules by assertion in every run: no staging or offsets macro is
selected in a cycle without a write or a requested read, and every beat
is merged into its column rows within 10 cycles of its handshake.

============  ========================================================  ==============
Run           What it adds                                              Review finding
============  ========================================================  ==============
workload      600 full-load records, prints the throughput figure       R8, R9
idle          STATUS read back to back, no job; nothing written          
partial       three-field records at one beat every two cycles          R10
backpressure  16 jobs, FIELDS 1 to 8, random TVALID, AWREADY, WREADY
              and response delays
multirecord   16-byte records with a 17-byte first record, so every     R1, R2
              beat holds three records; header-only records
offsets       16-byte one-field records filling the offsets pair with   R3, R9
              the write slave stalled; 512-byte single-column records
maxlen        65,535-byte records at every start lane                   R6
longfield     a 400-byte field 0 while egress sends column 0 with       S1
              column 1's burst next; long fields in 4 and 8 columns
errors        codes 1 to 7, a record that breaks three rules, a later   R2
              error that must not replace the first, a clean job after
registers     every register, WSTRB, SLVERR cases, RW1C, writes and
              START while BUSY, a write and a read in the same cycle
reset_core    core reset in mid-burst with register accesses through    R4, R5, R7, S2,
              it, swept over an access, then complete jobs              S3
reset_lite    lite reset in mid-job, swept over an access, both resets  R4, S2
              together
============  ========================================================  ==============

Results
-------

On commit 99c0506 and later, all twelve runs pass in Verilator and in
the four-state simulator, and the full-load run prints ``FIGURE
throughput_permille 1014``. The sign-off command's coverage check
passes (lines and branches above 90%).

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
- A bad TKEEP on a beat that holds a record boundary is not tested.
