Saponite-R2C specification
==========================

Saponite-R2C is the row-to-column pivot engine of a CXL memory-expansion
controller. The controller carries four engines, one for each DDR5 channel,
and this block is one of them. Row-format records arrive on a 256-bit
AXI4-Stream from the memory-side fabric. The block writes the bytes of each
field to a column of its own in memory, and one row of field end offsets for
each record to an offsets table, through a 256-bit AXI4 write master. You set
up and start a job through an AXI4-Lite register port. The block is built
flat in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C), with about 60,000
cells (50,000 planned) and ten SRAM macros.

The ports, registers, jobs, error codes, output layout, resets and the
outcome of requests that meet are given in the interface document. This
document gives the record format and the rules for throughput and latency,
and the design that meets them with its floorplan, clocking, power and
timing budgets. Figures that rest on the typical-only SRAM model are marked
as estimates.

Record format
-------------

A job's stream is a sequence of records with no gap or alignment between
them. Byte 0 of a beat is ``s_axis_tdata[7:0]``, and every multi-byte value
is little-endian.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Rule
   * - Header
     - A 16-bit record length in bytes, header included, then one 16-bit
       length for each field. FIELDS (1 to 8) gives the number of fields, so
       the header holds 2 + 2 x FIELDS bytes.
   * - Body
     - The data of each field in field order, without padding. The field
       lengths add up to the record length less the header. A field length
       of 0 is legal.
   * - Record length
     - 16 to 65,535 bytes.
   * - TKEEP
     - All ones on every beat without TLAST. On the TLAST beat, a non-empty
       run from byte 0 that ends with the last byte of the last record.
   * - TLAST
     - Marks the job's last beat.

Column c receives field c of every record, and the offsets row of a record
holds the running byte count of every column after that record (the
interface document, Output layout).

Minimum record length
~~~~~~~~~~~~~~~~~~~~~

A record must hold at least 16 bytes. The front end handles one record's part
of a beat in each cycle, so a beat that holds bytes of k records takes k
cycles, and a beat that follows another such beat also waits k - 1 cycles.
The worst beat therefore reaches its column buffers 6 + 2(k - 1) cycles after
its handshake (see Latency). A record length n allows up to
k = 2 + floor(30 / n) records in a 32-byte beat: the tail of one record, the
whole records that fit in the remaining 30 bytes, and the head of the next.
For n = 16, k is 3 and the worst beat takes exactly 10 cycles. For n = 15, k
is 4 and it takes 12, which breaks the fabric's limit. The statement of work
would allow a 14-byte record (two fields of 4 bytes), so the 16-byte minimum
is a restriction of this design, and a shorter record ends the job with
code 1.

Errors
~~~~~~

The front end checks every record as it parses it (codes 1 to 5), egress
checks every write response (code 6), and job control checks FIELDS at
START (code 7). The conditions, the codes and what is written after an error
are given in the interface document, Error codes. After the first error the
front end accepts and drops every beat up to and including the TLAST beat,
so the fabric is never left with a stream that nobody takes, and the data
already accepted is written before DONE.

Throughput
----------

Egress can send one write beat in every cycle. W can idle while rows are held
when a column write takes the macro of the current burst (see Read-ahead).
Ingress accepts one beat in every cycle while egress keeps up. The
record-start loop takes one step for each beat, and one more for each record
header that starts after the beat's byte 0 and ends in the same beat. A header
that runs past the end of its beat is read in the first step of the next beat,
together with that beat's bytes, so it costs no cycle of its own. The ideal
cycle count of a stream is the larger of two counts:

- the ingress cycles, which are the sum over all beats of one plus the
  number of record headers that start after the beat's byte 0 and end in
  the beat,
- the write beats, which are every column row and offsets row written.

Both counts are lower bounds of the measured count. The loop takes at most
one step in a cycle and the W channel carries at most one beat, and every
step and every W beat falls between the first accepted beat and the last
write response. The throughput figure (N below) therefore cannot exceed
1000, and the ``workload`` run fails if it does, because the rule would then
not describe the front end.

The throughput figure is measured on the full-load workload only. It holds
FIELDS = 8, record lengths drawn uniformly from 64 to 512 bytes, and each
record body cut into eight fields at seven points drawn uniformly over the
body. TVALID is held high, and the write slave never stalls (AWREADY and
WREADY held high, every response returned without delay). The
``workload`` run counts the cycles from the first accepted beat to the last
write response and prints ``FIGURE throughput_permille N``, with N = 1000 x
ideal / measured. The specification's limit is N of at least 950. The run
holds enough records that the pipeline fill and the final drain cost less
than 2% of the count.

At full load the mean record is 288 bytes, which is 9 beats. Its header of
18 bytes adds a cycle when it starts at byte 1 to 14 of a beat, in 14 cases
out of 32, so a record costs 9.44 ingress cycles. Its body of 270 bytes gives
each column 33.75 bytes, or 1.05 rows, so the eight columns and the offsets
also take 9.44 write beats a record. Ingress and egress are balanced, and the
drawn records decide which of the two sets the ideal. The limit of 950 allows
9.44 / 0.95 = 9.93 cycles a record, or 0.50 cycles of loss.

Single-port limit
~~~~~~~~~~~~~~~~~

Every staging and offsets macro has one port, and every row costs one write
and one read of it. A column that receives a share f of the stream's bytes
for longer than its staging can buffer needs 2f accesses a cycle at one beat
a cycle. When f is above one half, ingress slows to 1 / (2f) beats a cycle,
which is one beat per two cycles as f nears 1. One-field records of 512
bytes at full rate, for example, need 31.75 accesses of column 0 for 16.875
write beats, and would give a throughput figure of about 531. The offsets
pair has the same limit per record: each record costs a write and a read of
the pair, so records shorter than 32 bytes are held to about one record per
two cycles. At full load each column's share is about 0.12 and each record
has 9.44 cycles for its two offsets accesses, so neither limit applies.

These are upper bounds. Because W beats leave in burst order and the
read-ahead keeps the current burst's slots, the design reaches less than
them wherever a column or the offsets pair is busy in most cycles; only the
full-load figure is held.

Power workloads
~~~~~~~~~~~~~~~

Two more workloads set the power budgets (see Clock gating and power). The
partial load holds FIELDS = 3, record lengths drawn uniformly from 64 to 512
bytes, each body cut at two points drawn uniformly over it, and TVALID high
in every second cycle, with the write slave never stalling. In idle the clock
runs, no job is started, and the register port reads STATUS back to back.

Latency
-------

The fabric credits only ten beats in flight, so the bytes of every beat must
reach their column write-combining rows within 10 cycles of its handshake.
The count runs from the edge at which the handshake completes to the edge at
which the column merges the beat's last bytes. It includes the wait behind
the beat ahead and the beat's own serialization. Nothing after the handshake
stalls, and TREADY is the only flow control.

The handshake writes the beat into its window slot, and the record-start
loop reads it from there in the next cycle, so the slot and the loop share
cycle 1. A beat that holds bytes of one record takes 5 cycles:

=====  ===============================================  ========
Cycle  Work                                             Unit
=====  ===============================================  ========
1      window slot at the pins, record-start loop       ingress
2      header capture and prefix sum                    parser
3      byte ranges, rotate amounts, fills and counts    parser
4      capture of the beat, rotate amount and fill      column
5      rotator and merge into the write-combining row   column
=====  ===============================================  ========

The worst beat adds 4 cycles. With 16-byte one-field records, a first record
of 17 bytes and TVALID held high, every beat holds three records. The loop
sees such a beat in cycle 1 and finds its second record start there, so
TREADY is low from cycle 2. Only the beat accepted at the end of cycle 1, the
skid entry, gets in behind it. That beat waits two cycles for the last two
parts of the beat ahead and takes two more for its own, 9 cycles in all. A
second skid entry would give 11 cycles. The worst case has one spare cycle,
which a stage added to the front end or the column would use up. The
``multirecord`` run drives exactly this stream.

The front end asserts this count on every beat. With the handshake at the
edge that ends cycle h and a beat's last part in the parser's output
registers during cycle t, the column merges it at the edge that ends cycle
t + 1, and t + 1 - h must be at most 10. A beat never waits for the next beat
to arrive, because TVALID can stay low for a long time.

Flow control
------------

TREADY is a register at the pins, ANDed with the core's synchronized reset.
It is low in these cases:

- while no job runs, and from the cycle after the TLAST beat's transfer to
  the end of the job (the interface document, Jobs),
- from the cycle after the record-start loop sees a second record start in
  a beat, until the front end can take a beat again,
- while any column or the offsets pair is almost full.

The TLAST case needs TREADY low in the cycle right after the transfer, so the
register's next value depends on TVALID and TLAST at the pins, within the
input budget (see Timing budgets).

A column is almost full when its stored rows reach 64 less a margin of N + 1
rows, where N is the number of beats that can still reach the merge once the
flag is set. The offsets pair is almost full at 256 less 2N + 1 rows, because
one beat can end two records. One beat adds at most one row to a column,
because it carries at most 32 bytes. N is the 10 beats that the latency rule
allows between handshake and merge, plus the beats accepted while the
registered flag and the registered TREADY take effect, 2 with both as plain
registers, so N is 12. The column margin is 13 rows, which leaves 51 rows of
staging before TREADY falls, three full bursts. The offsets margin is 25
rows, which leaves 231. The front end's design states its own N, and the
margins follow it if it differs.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 889 ps
     - Data path, register file, counters and job control.
   * - ``lite_clk``
     - 1778 ps
     - AXI4-Lite slave and ``irq``. Divided from ``core_clk`` outside the
       block, with its rising edges on every other rising edge of
       ``core_clk``.

Both clocks enter at the middle of the west edge, and one trunk takes each
to the root gates at the centre of the die. Both trees are balanced
together, and the constraints time the pair as related clocks. Every
``s_axil_*`` port and ``irq`` is launched or captured by a ``lite_clk``
register, because a core register would get 889 ps less the 890 ps port
budget. The register file, counters and job control are core registers. A
four-phase level handshake carries one register access at a time between
the two halves, and its paths are timed as ordinary synchronous paths, with
no synchronizer and no multicycle path.

Resets
~~~~~~

Each clock has its own reset. Its synchronizer (``r2c_reset_sync``) holds
two flops with asynchronous assertion and synchronous release, then two
plain flops, so that the internal reset both asserts and releases at a clock
edge and no register sees an asynchronous edge. Every other register resets
synchronously from the internal reset of its own clock, because ASAP7 scan
flops have no reset pin. The internal reset is asserted after the second
edge that follows the pin's fall, and it is released after the fourth edge
that follows the pin's rise. A pulse of L cycles therefore keeps the
internal reset asserted for about L + 2 cycles.

A register on the free clock, or behind a bank gate on the free clock, is
reset at the third edge that follows the pin's fall. A unit gate's enable
register is set at that same edge, and the gate latches it in the low phase
that follows, so the registers behind a unit gate are reset from the fourth
edge. Until then their gate's enable is unknown.

Every clock-gate enable includes the internal reset, so every gated register
sees the edges that reset it, even in idle. Every ready and valid output is
ANDed with the internal reset of its clock, so no port accepts or offers a
transfer while the logic behind it is in reset. The other control outputs
(``m_axi_awlen`` and ``m_axi_wlast``) come from registers on the free clock,
so every control output is known from the third edge of its clock.

``core_rst_n`` alone aborts the job, returns every core register and counter
to its reset value and clears the data path. It is the ARESETn of the
stream and write ports, and the fabric resets its ends of them with it, so a
burst cut by the reset is abandoned on both sides. The register port holds
AWREADY, WREADY and ARREADY low while it lasts, answers every access that it
had accepted with SLVERR, and opens again only when both halves of the
handshake are idle. ``lite_rst_n`` alone clears the AXI4-Lite slave, ``irq``
and the lite half of the handshake, and a running job goes on. The interface
document, Resets, gives the exact behaviour at the ports.

Each reset must be held low for at least 8 cycles of its own clock, which is
7.1 ns for ``core_rst_n`` and 14.2 ns for ``lite_rst_n``. The internal reset
then lasts about 10 cycles. That covers the four synchronizer stages, one
edge at every register through its forced-open gate, and at least two
``lite_clk`` edges for the register handshake, in which the lite half sees a
core reset, withdraws its request and answers with SLVERR while the core
half is still in reset.

Modes
~~~~~

==============  ==========================================  =============
Mode            Clocks                                      Case analysis
==============  ==========================================  =============
``func``        ``core_clk`` 889 ps, ``lite_clk`` 1778 ps   ``scan_en`` 0
``scan_shift``  both clock ports at 10 ns                   ``scan_en`` 1
==============  ==========================================  =============

Scan chains stay within one clock domain. The core domain has 15 chains
balanced within 1%, and the lite domain has one
chain (``scan_in[15]`` to ``scan_out[15]``) that is not held to the balance.
The clock gates take ``scan_en`` on their test enable. The chains are
stitched in the layout, and the RTL ties ``scan_out`` low.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 20 11 12 41

   * - Unit
     - Module
     - Planned cells
     - Cells in run 1
     - Function
   * - Front end
     - ``r2c_ingress``, ``r2c_parser``
     - 8,000
     - 12,100
     - Pin registers, window slots, record-start loop, header capture,
       prefix sum of the field lengths, byte ranges, rotate amounts, record
       checks
   * - Column (x8)
     - ``r2c_column``
     - 28,000
     - 29,800
     - Capture bank, 32-byte rotator, write-combining row, staging macro
       and its read path
   * - Offsets
     - ``r2c_offsets``
     - 3,000
     - 1,700
     - Offsets row writer and read path over two macros
   * - Egress
     - ``r2c_egress``
     - 6,000
     - 15,000
     - Nine-source burst scheduler, read-ahead, AW, W and B channels
   * - Registers and control
     - ``r2c_regs``, ``r2c_control``
     - 5,000
     - 3,500
     - AXI4-Lite slave, register file, counters, job state, interrupt
   * - Wrappers
     - ``r2c_sram_64x256``, ``r2c_sram_256x128``, ``r2c_clock_gate``,
       ``r2c_reset_sync``
     -
     -
     - One module for each macro kind, the ICG cell and the synchronizer

The planned total is 50,000 cells. Trial synthesis (run 1) gave 59,500
cells for the flat design. Its unit counts come from a synthesis that keeps
the units as modules, where they add up to 62,100, because logic is not
shared across module boundaries. Both counts are of the RTL before the
clock gating change.

The statement of work accepts 6 to 9 columns after trial synthesis, but the
full-load workload has eight fields and the offsets row of the two 256x128
macros holds exactly eight 32-bit offsets. ``COLUMNS`` therefore stays at 8.

Front end
~~~~~~~~~

The front end is ingress and the header parser, clocked by one unit gate.
Ingress writes every accepted beat once into one of four window slots at the
pins. The slots hold the skid entry for the beat that can arrive after
TREADY is decided low, and they give the record-start loop the previous beat
beside the current one, so that a header that straddles a beat boundary, or
a record length that starts at lane 31, can be read. The later stages carry
a slot number instead of the beat (see Clock gating and power, Window
slots).

The record-start loop is one cycle. The next start is the current start lane
plus the record length, a 17-bit sum because 31 + 65,535 needs the carry. Its
low five bits select the next header's byte lane in the window (a 32-to-1
selection of 16 bits), and its upper bits count the beats to skip. Nothing
else joins this loop.

In each cycle the front end emits one slice, which is one record's part of
one beat. The parser captures the header and sums the field lengths in a
three-level tree, then gives each column its byte range in the slice as a
rotate amount, the fill of the column's open row, a byte count (1 to 32) and
a row-done flag, all from registers. The row-done flag is also the write
look-ahead for egress. The parser keeps each column's running byte count,
which feeds COLUMN_BYTES, the strobes of the column's last row and the
offsets row. A record's offsets row is emitted in the slice that holds the
record's last byte, and never for a record with an error. One cycle after the
job's last slice the parser signals a flush, in which every column writes its
open row if it is not empty.

Columns and offsets
~~~~~~~~~~~~~~~~~~~

With the parser's outputs valid in cycle t and bytes for the column, a
column captures the beat with its rotate amount, fill and count at the end
of t. In cycle t + 1 it rotates the captured beat into its lane order and
merges the new bytes into its open row. A completed row, or a non-empty open
row at the flush, is loaded into the macro's input registers at the end of
t + 1, and the macro writes it at the end of t + 2. The staging macro is a
ring of 64 rows. Each column counts its stored rows (rows written and not
yet requested by egress) and raises its almost-full flag from that count.

The offsets unit has the same shape. A record's row is registered at the end
of cycle t, loaded into both macros' input registers at the end of t + 1
(row bits 127:0 to one macro and 255:128 to the other, at one address) and
written at the end of t + 2. The pair is a ring of 256 rows.

Registers and control
~~~~~~~~~~~~~~~~~~~~~

``r2c_regs`` is the AXI4-Lite slave on ``lite_clk``. It passes one access at
a time to ``r2c_control`` through the handshake, and the core carries out the
access in one cycle. ``r2c_control`` runs on the free ``core_clk`` and holds
the register file, the counters, the job state and the interrupt level,
which ``r2c_regs`` registers again to drive ``irq``. The register file and
each counter have a bank gate of their own, and only the job state runs in
every cycle. At START, control sends a one-cycle clear that resets the job
state of every unit (pointers, fill counts and flags), then holds the job
running until egress reports that every row is written and every response
received. The START decode also goes out as ``clear_next``, one cycle
ahead of the clear, so that every unit gate is open for it.

Instance names
~~~~~~~~~~~~~~

The layout scripts find units and macros by these names.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Instance
     - Contents
   * - ``u_core_reset_sync``, ``u_lite_reset_sync``
     - Reset synchronizers
   * - ``u_regs``, ``u_control``
     - Register port and job control
   * - ``u_ingress``, ``u_parser``
     - Front end
   * - ``g_column[c].u_column``
     - Column c, with its staging macro ``u_staging.u_macro``
   * - ``u_offsets``
     - Offsets, with the macros ``u_offsets_low.u_macro`` (row bits 127:0)
       and ``u_offsets_high.u_macro`` (row bits 255:128)
   * - ``u_egress``
     - Egress
   * - ``u_gate_front``, ``g_column[c].u_gate_column``, ``u_gate_offsets``,
       ``u_gate_egress``
     - Unit gates near the root, each holding the ICG cell ``u_icg``
   * - ``u_ingress.g_window[s].u_gate_window`` (s = 0 to 3),
       ``u_ingress.u_gate_current``, ``u_ingress.u_gate_waiting``,
       ``u_ingress.u_gate_step``, ``u_ingress.u_gate_header``
     - Bank gates of ingress: window slots, slot pointer, waiting flag,
       step bank, header bank
   * - ``u_parser.u_gate_stage``, ``u_parser.u_gate_prefix``,
       ``u_parser.u_gate_slice``, ``u_parser.g_output[c].u_gate_output``,
       ``u_parser.u_gate_record``
     - Bank gates of the parser: stage bank, prefix bank, slice data,
       column c's outputs, offsets row
   * - ``g_column[c].u_column.u_gate_capture``,
       ``g_column[c].u_column.u_gate_open_row``,
       ``g_column[c].u_column.u_gate_write_data``
     - Bank gates of column c: capture bank, open row, macro write data
   * - ``u_offsets.u_gate_record``, ``u_offsets.u_gate_write_data``,
       ``u_offsets.u_gate_read_data``
     - Bank gates of the offsets unit: row register, macro write data, read
       data
   * - ``u_egress.g_channel[p].u_gate_channel`` (p = 0 to 1),
       ``u_egress.u_gate_arrival``, ``u_egress.g_slot[i].u_gate_slot``
       (i = 0 to 7), ``u_egress.u_gate_w``, ``u_egress.u_gate_aw``,
       ``u_egress.u_gate_choice``, ``u_egress.g_source[s].u_gate_row_count``,
       ``u_egress.g_source[s].u_gate_stored``,
       ``u_egress.g_source[s].u_gate_burst`` (s = 0 to 8)
     - Bank gates of egress: channel read data, arrival register,
       read-ahead slots, W and AW registers, burst choice and queue, row
       counts, written-row counts, each source's claims and burst choice
   * - ``u_control.u_gate_config``, ``u_control.u_gate_records``,
       ``u_control.u_gate_beats_in``, ``u_control.u_gate_write_beats``,
       ``u_control.u_gate_bursts``, ``u_control.u_gate_stall_cycles``,
       ``u_control.u_gate_job_cycles_low``,
       ``u_control.u_gate_job_cycles_high``, ``u_regs.u_gate_result``
     - Bank gates on the free clock: register file, counters, access result

Memories and the read path
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 8 30 22

   * - Macro
     - Size
     - Count
     - Use
     - Footprint
   * - ``fakeram7_64x256``
     - 64 x 256 bits
     - 8
     - Staging, one for each column
     - 33.25 x 46.80 um
   * - ``fakeram_256x128``
     - 256 x 128 bits
     - 2
     - Offsets, one row across the pair
     - 16.72 x 84.00 um

Both macros are single-port. Every pin of a 64x256 is on M4 on its west edge
at a 48 nm pitch, and every pin of a 256x128 on its west edge at a 288 nm
pitch. Their Liberty is typical only (TT, 0.7 V, 25 C), with 218 ps from
clock to output and 50 ps of setup and of hold. Sign-off derates the macros
by 10%, which gives 240 ps, but the kit's SS cells are about 1.5 times slower
than TT. The read path is therefore designed for 330 ps from clock to output
at SS (an estimate), and the read data is registered in the macro's
channel. The four column macros that face one channel (columns 0, 1, 4
and 5, or 2, 3, 6 and 7) share one channel register, because egress reads
one row a cycle. Each macro's output is masked with its own read bit and
the four are ORed into the register, so 256 wires, not 1,024, leave each
channel for egress. The offsets pair has its own register. A channel
register has 889 - 330 - 27 = 532 ps, about 500 ps after its setup, for
the mask, the OR and a wire of up to about 100 um from the farthest macro
(estimate). The long path to egress starts from the register and has a
whole cycle.

A read takes three cycles. With egress's read request in cycle k, the
macro's input registers load the read at the end of k, the macro reads at
the end of k + 1, the channel register loads the data at the end of k + 2,
and the data is valid with its valid flag in cycle k + 3.

A macro is selected (``ce_in``) only in a cycle with a write or with a read
that egress requested, and each macro's user asserts this. A write always
takes the port, because nothing after the stream handshake may stall. Egress
never requests a read of a macro in the cycle in which that macro's input
registers load a write. It sees this one cycle ahead, because the parser's
row-done flag (or the record flag for the offsets) in cycle t means a write
load at the end of t + 1, so a read request in t + 1 is forbidden. The
column and offsets units assert that this never happens.

Every macro input needs 50 ps of hold, 55 ps with the derate, at every
corner, and the registers that drive the inputs sit beside the macro. Hold
repair will put buffers on most of the 264 inputs of a 64x256 and the 138
inputs of a 256x128, 2,388 inputs in all. At five buffers an input, an
estimate that the placed hold repair will replace, that is about 12,000
buffers and 700 to 900 um2, so the macro halos must leave room for them.

Egress
------

Egress has nine sources: the eight columns and the offsets pair. It writes
INCR bursts of 1 to 16 beats, each of consecutive rows of one source, and
never across a 4 KB boundary (128 rows). A source is eligible when it holds a
full burst (16 rows, or the rows left to the next 4 KB boundary), or once it
is flushed and holds any rows. To shorten the tail of a job, a source may
also take a shorter burst when no source is eligible and egress would
otherwise stand idle. Egress chooses among eligible sources round-robin, and
each source's rows go out in ascending order. Column rows carry all strobes
except the last row of a flushed column, and offsets rows always carry all
strobes. AW may run ahead of W. BREADY is high whenever the core is out of
reset, and egress counts the bursts that still owe a response. Egress is
done when every source is flushed and empty and every response has arrived.

Read-ahead
~~~~~~~~~~

At full load each column macro is written in about one cycle in ten. If each
write took egress's read of the macro that the current burst needs, it would
cost about 0.9 write beats a record, and egress has no cycle to spare at
full load, where ingress and egress both need 9.44 cycles a record (see
Throughput). Egress therefore reads one row in every cycle into a read-ahead
of eight rows with reorder slots in front of the W channel. In a cycle in
which the current burst's macro is written, egress reads a row of the next
burst from another macro into the slot of its place in the W order, so the W
beats keep their order. This hides most such writes, not all: when the
current burst's next row is not yet read because its macro was written, W
idles in that cycle although rows of later bursts are held.

Rows read ahead for the next burst must never take the slots that the
current burst needs, counting the reads in flight. W beats leave in order, so
a slot that holds a next-burst row frees only after the current burst ends.
If every slot held such a row, the current burst could never read its next
row and egress would stop for good. The case that shows it is a 16-row burst
of column 0 while the next burst is 16 rows of column 1, when a 400-byte
field 0 arrives and macro 0 is written in about 12 consecutive cycles.
Egress asserts that the current burst's next beat always has a slot, and the
``longfield`` run drives this case.

Clock gating and power
----------------------

The core clock is gated at two levels. Eleven unit gates stand near the
root, one for the front end (ingress and parser), one for each column, one
for the offsets unit and one for egress. Below them, a bank gate stands
beside every wide bank that loads on a condition, and it is open only in
the cycles in which its bank loads. The window slots at the stream pins,
the lane copies of the waiting-beat flag, egress's written-row counts and
the counters and configuration registers of job control have bank gates
that hang straight from the root. Every gate is an instance of
``r2c_clock_gate`` in the RTL, never a gate inferred by synthesis, and takes
``scan_en`` on its test enable.

Only the root trunk, the reset synchronizers, the lite domain and the
enable registers with the state that forms them run in every cycle. This
ungated core clock is called the free clock, and a unit that holds enable
state takes it on a port ``free_clk`` beside its gated ``clk``.

Load rates
~~~~~~~~~~

A full-load record of 288 bytes took about 9.8 cycles in run 3's
``workload`` run, and a partial-load record takes 18 (9 beats at one beat
in two cycles). Both loads make about 9.4 loop steps, 8.44 column rows and
one offsets row a record. A field of L bytes reaches its column in
(L + 31) / 32 beats on average, so a record gives 8 x 2.02 = 16.2 column
captures at full load (fields of 33.75 bytes) and 3 x 3.78 = 11.3 at
partial load (fields of 90 bytes).

=================================  =========  ============  =====
Event, per cycle                   Full load  Partial load  Ratio
=================================  =========  ============  =====
Beats accepted                     0.92       0.50          0.55
Loop steps (slices)                0.96       0.52          0.55
Headers and offsets rows           0.10       0.056         0.55
Column captures, all columns       1.65       0.63          0.38
Column captures, each column used  0.21       0.21          1.0
Column rows written, all columns   0.86       0.47          0.55
Column rows read, W beats          0.96       0.52          0.55
=================================  =========  ============  =====

Partial load therefore does 0.55 of full load's work for each beat and
0.38 for each column capture. Power that runs at any load counts in full at
both loads. Take shares f (any load), b (beat rate) and c (column captures)
of full-load standard-cell power. Partial load then draws
f + 0.55 b + 0.38 c, and 45% needs c of at least 0.59 + 2.6 f. A watt that
runs at any load uses as much of the budget as (1 - 0.45) / (0.55 - 0.45),
about five, watts at the beat rate. Run 4 left about 2.9 mW of 37 mW
running at any load, which asks for c near 0.8. The fixed power is
therefore cut first, and the column captures are kept apart from the beat
rate.

Gates
~~~~~

A unit gate takes its enable from a register, and a bank gate from logic
beside its bank (see Enable timing). Every enable includes the internal
reset of ``core_clk``, so each gated register sees the edges that reset it.
A unit gate's enable register takes reset on its input and is 1 from the
edge after reset rises. A bank gate ORs reset into its enable. The clear at
START needs the same edge, so each unit enable register also takes
``clear_next``, the START decode of ``r2c_control`` that loads ``clear``.

The last column gives the rule that the testbench asserts for each gate
outside reset. A bank gate is open exactly in the cycles in which its bank
loads. Every unit gate is open in the clear. Otherwise a column or offsets
gate is closed in exactly the cycles in which none of the listed bits is
set, because its enable register loads the next value of each. The front end and egress enable registers load present
values instead, to keep the enable off the record-start loop and egress's
long paths, so their gates stay open for one cycle after the work ends.

.. list-table:: Unit gates
   :header-rows: 1
   :widths: 16 24 30 30

   * - Instance
     - Registers clocked directly
     - Enable register and its input (free clock)
     - Closed in every cycle in which
   * - ``u_gate_front``
     - Record-start loop, header sizing, the parser's field enables and
       error code (59 flops), and the front-end bank gates
     - ``u_parser.clock_enable``, set by reset, ``clear_next``, a
       handshake, a beat in the window (``window_count`` not zero) or any
       of ``step_valid``, ``step_flush``, ``step_beat_end``,
       ``flush_pending``, ``stage_valid``, ``stage_flush``,
       ``stage_beat_end``
     - the cycle before had no reset, handshake, beat in the window or any
       of those bits, and ``clear`` is low
   * - ``g_column[c].u_gate_column``
     - Macro inputs, pointers and ``flushed`` (21 flops), the clock of
       ``u_staging.u_macro``, and the column's bank gates
     - ``g_column[c].u_column.clock_enable``, set by reset and
       ``clear_next``, and otherwise, outside the clear, by the parser's
       ``active[c]``, egress's ``read_request_next[c]``,
       ``column_valid[c]``, ``read_request[c]``, ``c0_write`` and
       ``slice_flush`` when c is below FIELDS
     - none of ``column_valid[c]``, ``read_request[c]``, ``c0_valid``,
       ``c0_flush``, ``c0_write``, ``macro_ce`` is set. For c at or above
       FIELDS, every cycle from the one after the clear to the end of the
       job.
   * - ``u_gate_offsets``
     - Macro inputs, pointers and ``flushed`` (27 flops), the clock of both
       macros, and the unit's bank gates
     - ``u_offsets.clock_enable``, set by reset and ``clear_next``, and
       otherwise, outside the clear, by the parser's ``record_done``,
       ``read_request_next[8]``, ``record_valid``, ``slice_flush``,
       ``o0_valid``, ``read_request[8]`` and a read in ``macro_ce``
     - none of ``record_valid``, ``read_request[8]``, ``o0_valid``,
       ``o0_flush``, ``macro_ce``, ``read_returning`` is set
   * - ``u_gate_egress``
     - Read side (``head_pointer``, rows read, ``read_request_q``,
       ``read_request_delayed``, ``request_tag``, ``read_select``), W
       counters (74 flops), and egress's bank gates
     - ``u_egress.clock_enable``, set by reset, ``clear_next`` or
       ``pending``
     - the cycle before had no reset and no pending work, and ``clear`` is
       low

.. list-table:: Bank gates
   :header-rows: 1
   :widths: 26 30 26 18

   * - Instance
     - Bank (flops)
     - Enable, on the clock of the unit
     - Closed in every cycle without
   * - ``u_ingress.g_window[s].u_gate_window``, s = 0 to 3, on the free
       clock
     - ``window_data[s]``, ``window_keep[s]``, ``window_last[s]`` (289
       each)
     - ``window_load[s]``, the handshake (``s_axis_tvalid`` and
       ``ready``) with ``window_write`` equal to s
     - a handshake into slot s
   * - ``u_ingress.u_gate_current``
     - ``window_current`` (128, four for each byte lane)
     - ``clear`` or ``beat_taken``
     - the clear or a beat that the loop starts
   * - ``u_ingress.u_gate_waiting``, on the free clock
     - ``lane_waiting`` (32, one for each byte lane)
     - ``clear``, the handshake or ``beat_taken``
     - the clear, a handshake or a beat that the loop starts
   * - ``u_ingress.u_gate_step``
     - ``step_start``, ``step_header``, ``step_record_end``,
       ``step_error``, ``step_cut``, ``step_slot``, ``step_beat_start``
       (15)
     - ``step_go``
     - a loop step
   * - ``u_ingress.u_gate_header``
     - ``step_length``, ``step_fields`` (144)
     - ``step_go`` and ``header_due``
     - a header step
   * - ``u_parser.u_gate_stage``
     - ``stage_base``, ``stage_header``, ``stage_record_end``,
       ``stage_code``, ``stage_cut``, ``stage_slot``,
       ``stage_beat_start`` (27)
     - ``step_valid``
     - a step
   * - ``u_parser.u_gate_prefix``
     - ``stage_prefix``, ``stage_body_length``, ``stage_overflow`` (145)
     - ``step_valid`` and ``step_header``
     - a header step
   * - ``u_parser.u_gate_slice``
     - ``slice_data`` (256)
     - ``slice_live`` and ``stage_beat_start``
     - a beat's first live slice
   * - ``u_parser.g_output[c].u_gate_output``
     - ``column_bytes[c]``, ``column_rotate[c]``, ``column_fill[c]``,
       ``column_count[c]`` (48 each)
     - ``clear`` or ``active[c]``
     - the clear or bytes for column c
   * - ``u_parser.u_gate_record``
     - ``record_row`` (256)
     - ``record_done``
     - a record's end
   * - ``g_column[c].u_column.u_gate_capture``
     - ``c0_data``, ``c0_rotate``, ``c0_fill``, ``c0_count`` (272)
     - ``column_valid[c]``
     - bytes for column c
   * - ``g_column[c].u_column.u_gate_open_row``
     - ``open_row`` (256), with its lane masks inside
     - ``c0_valid``
     - a merge
   * - ``g_column[c].u_column.u_gate_write_data``
     - ``macro_write_data`` (256)
     - ``c0_write``
     - a row write
   * - ``u_offsets.u_gate_record``
     - ``o0_row`` (256)
     - ``record_valid``
     - a record's row
   * - ``u_offsets.u_gate_write_data``
     - ``macro_write_data`` (256)
     - ``o0_valid``
     - a row write
   * - ``u_offsets.u_gate_read_data``
     - ``read_data`` (256)
     - ``read_returning``
     - read data at the macros
   * - ``u_egress.g_channel[p].u_gate_channel``, p = 0 to 1
     - ``channel_data[p]`` (256 each)
     - ``read_returning`` of any of the channel's four columns
     - read data at one of the channel's macros
   * - ``u_egress.u_gate_arrival``
     - ``arrival_data``, ``arrival_tag`` (261)
     - ``request_valid[3]``
     - a row arriving
   * - ``u_egress.g_slot[i].u_gate_slot``, i = 0 to 7
     - ``slot_data[i]``, ``slot_tag[i]`` (261 each)
     - ``arrival_valid``, not ``arrival_bypass``, and
       ``slot_free_select[i]``
     - a row parked in slot i
   * - ``u_egress.u_gate_w``
     - ``wdata_q``, ``wstrb_q`` (288)
     - ``w_take``
     - a W beat taken
   * - ``u_egress.u_gate_aw``
     - ``awaddr_q`` (43)
     - ``aw_load``
     - an AW load
   * - ``u_egress.u_gate_choice``
     - ``choice_select``, ``choice_length``, ``choice_row``,
       ``choice_base`` and the four queue entries (160)
     - ``fire``
     - a grant
   * - ``u_egress.g_source[s].u_gate_row_count``, s = 0 to 8
     - ``row_count`` (27, or 32 for the offsets)
     - ``clear``, or ``choice_new`` and ``choice_select[s]``
     - the clear or a burst of source s
   * - ``u_egress.g_source[s].u_gate_stored``, s = 0 to 8, on the free
       clock
     - ``stored_q`` (7, or 9 for the offsets)
     - ``clear``, or ``stored_in`` not equal to ``stored_q``
     - the clear or a change of the source's stored rows
   * - ``u_egress.g_source[s].u_gate_burst``, s = 0 to 8
     - ``claimed``, ``page_row``, ``eligible_q``, ``waiting_q``,
       ``last_row_q``, ``length_q`` (22, or 24 for the offsets)
     - ``clear``, ``fire`` with ``grant_select[s]``,
       ``read_request_delayed[s]``, or a next burst choice that differs
       from the registered one (``choice_moves``)
     - the clear, a grant or a row read of source s, or a change of its
       burst choice
   * - ``u_control.u_gate_config``, on the free clock
     - ``fields_value``, ``irq_enable``, ``offset_base_value``,
       ``column_base_value`` (392)
     - ``write_enable``
     - a register write
   * - ``u_control.u_gate_records``, ``u_gate_beats_in``,
       ``u_gate_write_beats``, ``u_gate_bursts``, ``u_gate_stall_cycles``,
       on the free clock
     - ``records``, ``beats_in``, ``write_beats``, ``bursts``,
       ``stall_cycles`` (32 each)
     - ``clear`` or the counter's event (``record_valid``,
       ``beat_accepted``, ``write_beat``, ``burst_issued``,
       ``stall_cycle``)
     - the clear or the event
   * - ``u_control.u_gate_job_cycles_low``, on the free clock
     - ``job_cycles_low`` (4)
     - ``clear`` or ``job_running``
     - the clear or a job cycle
   * - ``u_control.u_gate_job_cycles_high``, on the free clock
     - ``job_cycles_high`` (28)
     - ``clear``, or ``job_running`` with ``job_cycles_low`` at 15
     - the clear or a carry
   * - ``u_regs.u_gate_result``, on the free clock
     - ``core_read_data``, ``core_error`` (33)
     - ``access_valid``
     - a register access

There are 97 bank gates over 14,065 flops. ``JOB_CYCLES`` reads as
``job_cycles_high`` above ``job_cycles_low``, so that the upper 28 bits are
clocked once in 16 job cycles. A bank's registers load on every edge of
their gated clock, with no enable of their own in the RTL, so that synthesis
puts no hold multiplexer before them. There are two exceptions: the open
row, whose lane masks choose the lanes that a merge writes, and egress's
``page_row``, which moves only with a grant of its source while its bank
also opens for row reads.

The enable of an egress burst bank compares the next burst choice with the
registered one. The bank therefore loads in exactly the cycles in which a
register of it would change, and it needs no state of its own to notice
rows that were stored while the egress gate was closed.

Enable state
~~~~~~~~~~~~

A unit whose clock has stopped cannot see the work that would wake it. Each
enable register therefore runs on the free clock beside its gate, and so
does every register that forms it or that changes while the gate is closed:

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - Unit
     - Registers on the free clock
     - Flops
   * - Front end
     - ``ready``, ``stream_closed``, ``beat_accepted``, ``stall_cycle``,
       ``window_write``, ``window_count``, the step and stage valid bits
       (``step_valid``, ``step_beat_end``, ``step_flush``,
       ``flush_pending``, ``stage_valid``, ``stage_flush``,
       ``stage_beat_end``), the parser's output valid bits
       (``column_valid``, ``column_row_done``, ``record_valid``,
       ``slice_flush``, ``record_error``) and ``clock_enable``
     - 36
   * - Column, each
     - ``c0_valid``, ``c0_flush``, ``c0_write``, ``read_returning``, the
       stored-row count ``stored_rows`` and ``almost_full``, and
       ``clock_enable``
     - 13
   * - Offsets
     - ``o0_valid``, ``o0_flush``, ``read_returning``, ``stored_rows``,
       ``almost_full`` and ``clock_enable``
     - 14
   * - Egress
     - Each source's ``flushed_delayed``, ``outstanding``,
       ``reserved_rows``, ``push_pointer``, ``send_pointer``,
       ``choice_valid``, ``awvalid_q``, ``wvalid_q``,
       ``request_valid``, ``arrival_valid``, ``slot_valid``, the B and
       counter pulses (``b_response_q``, ``b_error_q``, ``write_error_q``,
       ``error_seen``, ``write_beat_q``, ``burst_issued_q``), ``active``,
       ``done_q``, ``clock_enable``, and the port registers ``awlen_q``
       and ``wlast_q``
     - 55
   * - Job control, register port
     - ``clear``, ``job_running``, ``done``, ``error_code``,
       ``drop_stream``, ``irq_status``, ``irq_level``, ``access_valid``,
       ``acknowledge``
     - 12
   * - Reset
     - The core reset synchronizer
     - 4

These 225 flops, the 34 gate clock pins on the free clock and the root
trunk are the core's whole fixed clock load. Each source's written-row
count ``stored_q`` also follows its column while the egress gate is
closed, but it sits behind a bank gate of its own on the free clock, which
opens only when the column's ``stored_rows`` differs from it. In the same
way the front end's ``lane_waiting`` copies take each handshake on a bank
gate of the free clock.

Egress is enabled by its pending work, never by the job. ``pending`` is set
in a cycle with any of these:

- a row to read, which is a source whose ``stored_q`` is not zero. Each
  source keeps its written rows less the rows that egress has read as
  ``stored_rows``, and ``stored_q`` is egress's registered copy of it.
- a beat to send, which is a burst in the queue, ``choice_valid``,
  ``reserved_rows`` not zero (rows requested and not yet in the W
  register), ``awvalid_q`` or ``wvalid_q``.
- a response owed, which is ``outstanding`` not zero or ``b_response_q``.
- the done to report, which is ``active`` without ``done_q`` once every
  source that the job uses is flushed.

At the start of a job egress is closed, and it opens a few cycles after
the first row is written, because ``stored_q`` counts on the free clock. A
pause in the stream long enough for egress to drain closes it again. If
the written-row count ran on egress's own clock, it would never move while
egress is closed, no row would be read, TREADY would fall after 53 rows and
the job would hang.

Logic on a gated clock that loads a free-clock register must be zero while
its gate is closed, and each unit asserts this. For egress that is
``fire``, ``read_any``, ``w_take`` and ``aw_load``, and ``outstanding``
counts ``fire`` only with the gate open.

The gate of a column at or above FIELDS stays closed for the whole job,
after the clear. Its flush input is masked with its field enable, so it
never sets ``flushed``, and egress takes it as flushed and empty. Egress
therefore takes FIELDS from job control.

Window slots
~~~~~~~~~~~~

Ingress writes each accepted beat once, at the handshake, into one of four
window slots at the pins. Beat n of the job goes to slot n mod 4
(``window_write``), and no later stage copies the beat. The stages carry a
slot number instead:

=======================  ==================================================
Register                 Selects from the slots
=======================  ==================================================
Record-start loop        The current beat (``window_current``), the
                         previous beat for a header that began there, and
                         byte 0 of the next slot for a length at lane 31
``step_slot``            The step's beat, carried to the stage
``stage_slot``           The stage's beat, which ``slice_data`` loads in
                         the first live slice of each beat
=======================  ==================================================

Four slots are enough. The loop advances at most one beat a cycle, and the
stage is two cycles behind it, so a cycle refers to at most three beats in
the loop, the step and the stage. A fourth beat can wait behind a beat of
several records, and TREADY is low while it waits. A slot is written again
four beats later, at the earliest in the cycle in which ``slice_data``
takes the last slice of its old beat, so the margin is zero. A slot is
therefore free only once ``slice_data`` has taken its beat, and TREADY,
which is registered, looks ahead exactly one cycle and counts the slots
that will still be held then. The front end asserts that no slot is
written while the loop, the step or the stage refers to it.

The slot selection lies on the data leg of the record-start loop. Its
selects are registers, decoded one cycle ahead, so the loop path from
``record_start`` through the lane selection and the 17-bit sum gains no
logic level on that leg. The data leg does gain the 4-to-1 selection and
the buffering of the one-hot current-slot select, so that select is
replicated for each byte lane. That loop had +23 ps at SS in run 3, and it
must be checked in
synthesis before the rest of the change is built.

While no beat waits (``window_current`` equal to ``window_write``), the
select of the new beat stays on the slot of the beat that the loop started
last. The slot at ``window_current`` then still holds the beat of four
beats before, and selecting it would move the whole lane selection, the
length read and the header capture twice for each beat at partial load,
once to the old beat and once to the new. Each lane takes this choice from
its own copy of the waiting flag (``lane_waiting``), a register loaded at
every handshake and every beat that the loop starts, so the data leg gains
one 2-to-1 select level and no wide net.

``step_fields`` and ``step_length`` load only with a header step, and the
stage's prefix bank only with a header. The prefix-sum adders therefore hold
their inputs between headers.

Read path
~~~~~~~~~

A row that arrives as the next W beat, while the W register can take it,
goes from the arrival register straight to the W register and loads no
read-ahead slot. The read-ahead slots then load only when a row arrives out
of its W order (a reorder) or when WREADY is low.

The two channel registers (``u_egress.channel_data[p]``, p = 0 for
columns 0, 1, 4 and 5, p = 1 for columns 2, 3, 6 and 7) and the offsets
read data register load only when one of their macros returns a read
(``read_returning``). Each column's macro output leaves the column
unregistered, masked with its ``read_returning``. The read multiplexer is
then three-way (the two channels and the offsets), and its select
``read_select`` (3 flops, one-hot) loads with ``request_valid[2]`` and holds
between reads, so the multiplexer's output changes only when a new row
arrives. The channel registers replace the eight column read data
registers of the first full pass, whose nets from each macro to its
register ran across the strip below the macros to egress and were the
most crowded edges of its global route.

Column receive rules
~~~~~~~~~~~~~~~~~~~~

``column_valid[c]`` is column c's receive bit. The column captures the beat
(``slice_data``), its rotate amount, fill and count in the capture bank only
in a cycle in which the bit is set, and it rotates from the capture bank in
the next cycle. A column that receives nothing therefore holds its rotator
still. The parser's per-column outputs load only with ``active[c]`` and
otherwise keep their last values.

Because the capture bank and the parser's outputs hold old values, every
merge, byte count and offset is qualified by that cycle's receive bit
(``c0_valid`` in the column, ``active[c]`` in the parser), never by a held
fill, count or lane mask. A column that merged from a held non-zero mask
would rewrite up to 22 bytes of its open row, and its count and offset
would come out high.

Enable timing
~~~~~~~~~~~~~

A unit gate stands near the root and sees the early clock, about 100 ps
after the port, while the registers see it at about 370 ps (run 3, SS). Its
enable therefore comes straight from its enable register, which stands
beside the gate, and all the logic lies before that register. A bank gate
stands beside its bank and sees the clock one leaf level before the bank's
registers, so its enable may come from logic that meets the gate's setup
at that clock. Enables that start at a stream or write pin
(``s_axis_tvalid`` for the window slots, ``m_axi_wready`` through
``w_take`` and ``arrival_bypass``) must also fit within the input delay.
The front end's enable register takes the handshake, so ``s_axis_tvalid``
must also reach that register within the input budget. Timing budgets
gives the budgets.

Idle and partial load
~~~~~~~~~~~~~~~~~~~~~

In idle every unit gate and every bank gate is closed, except the result
bank for one cycle at each register access. What toggles is the root trunk,
the free clock to the 225 flops and 34 gate clock pins above, the reset
synchronizers, the lite domain and the register handshake.

At partial load the gates of columns 3 to 7 stay closed. The front-end gate
is open in most cycles of the job, because a beat every second cycle keeps
its pipeline busy, and egress's gate too, because a row or a response is
pending nearly always. Columns 0 to 2 are open in roughly three cycles of
four (estimate). Below the unit gates, each bank loads at the rate of its
event in the load rate table: the window slots, the slot pointer, the
waiting flag, step, stage and slice banks at the beat rate, the header, prefix and record banks once a record, the
capture and open-row banks at the column capture rate, the write-data,
read-data, arrival and W banks and each source's written-row count and
burst bank at the row rate, and the read-ahead slots only on a reorder.

Area
~~~~

The change is counted before it is made, against the frozen core of
45,853 um2 (see Floorplan). Cells are counted at the kit's areas
(ICGx1 0.262 um2, DFFHQNx1 0.292 um2, AO32x1 0.117 um2). A slot selection
bit is taken as AO22x1 and AO221x1 (0.277 um2). The removed hold
multiplexers are those that synthesis of the frozen RTL put before these
banks, counted in its netlist. Where a multiplexer was merged with other
logic, or is expected to leave logic behind, half its area is counted.

===========================================================  ===========
Item                                                         Area (um2)
===========================================================  ===========
77 bank gates                                                +20.2
11 enable registers and their logic, less two busy flags     +6.2
Window slots, 1,156 flops, less 1,090 flops of beat copies   +19.2
Slot numbers and beat-start bits (13 flops)                  +5.1
Slot selection, 801 bits of 4 to 1, with select buffers      +231.5
Rotate amount in each capture bank (40 flops)                +11.7
Two channel read registers, masks and ORs, three-way select  +300
Eight column read data registers (2,048 flops), 9-way mux    -700
Hold multiplexers of the gated banks                         -430.9
Hold multiplexers of the removed copies                      -118.9
Net                                                          about -650
===========================================================  ===========

The change removes about 650 um2 of cells (estimate) and about 1,400 core
flops. The scan swap then costs about 100 um2 less than before, and the
clock tree below the new gates comes on top.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Limit
   * - Idle power
     - At most 15% of full-load standard-cell power
   * - Partial-load power
     - At most 45% of full-load standard-cell power
   * - SLVT cells
     - At most 28% of cells
   * - SRAM select
     - No staging or offsets macro selected in a cycle without an access

Power is measured at TT on the routed design, with the activity of the
``workload``, ``partial`` and ``idle`` runs. The macro figures in every power
report rest on the typical-only model and are estimates.

The load rates set a floor under the ratio. Partial load carries 0.55 of
full load's beats, so only power that follows the column captures (0.38)
pulls the ratio below 0.55, and 45% needs those captures to carry at least
59% of full-load power even with no fixed power left. A count of the bank
loads in the table above puts them at about 40 to 50%, so partial load is
expected near 50% of full load (estimate), and the 45% limit is likely to
be missed by design. The measures below are still taken, because each cuts
real power at both loads, and the measured figure decides.

Each unit has a partial-load budget, set from run 3's measured split, which
the changed design is held to:

.. list-table:: Power budget by unit, partial load, cells at TT
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Run 3 (mW)
     - Budget (mW)
   * - Front end (ingress and parser)
     - 7.88
     - 4.60
   * - Columns 0 to 2
     - 7.75
     - 6.30
   * - Columns 3 to 7
     - 1.99
     - 0.25
   * - Offsets
     - 0.43
     - 0.35
   * - Egress
     - 8.59
     - 4.50
   * - Registers and control
     - 1.51
     - 0.82
   * - Clock root and reset synchronizers
     - 0.16
     - 0.22
   * - Total
     - 28.31 (68.8%)
     - 17.04 (41.4%)

The budgets come from run 5, which splits run 3's routed power by unit and
class. Together they are 41.4% of run 3's full load of 41.17 mW. The
measures also lower full-load power, so the budget holds only if full load
falls by no more than 3.3 mW, and the ratio measured on the changed design
is what counts.

Floorplan
---------

The outline handed to the chip is the die, so the die is the 1.6:1
rectangle. It was frozen with the RTL at 53% starting utilization, which
counts the cells and macros of the freeze netlist over the core area.

The core height is a whole number of 8-row groups, which is also a whole
number of 48 nm M4 pitches, so a macro flush with the north edge has its M4
pins on track in both rows (46.8 um and 84 um are multiples of 48 nm too).
The die height is the core height and two margins of 2.16 um, the die width
is 1.6 times the die height, and the core width is the die width less the
two margins, a whole number of 0.054 um sites. On this grid, 78 groups come
nearest to 53%. 77 groups give 54.6%, and 79 groups give 51.9% with a die
of 48,978 um2, above the goal of 48,241 um2 frozen with the RTL.

=====================================  ==================================
Quantity                               Value
=====================================  ==================================
Cells at the freeze (run 3)            9,155 um2
Eight 64x256 macros                    12,449 um2
Two 256x128 macros                     2,809 um2
Core height                            168.48 um, 624 rows of 0.27 um
                                       (78 groups of 8)
Core width                             272.16 um, 5,040 sites of 0.054 um
Core area                              45,853 um2
Die, width x height                    276.480 x 172.800 um
Die area                               47,776 um2, goal at most 48,241
Starting utilization at the freeze     53.2%
=====================================  ==================================

Cells added after the freeze raise the utilization inside the frozen core,
because the outline does not move. The clock gating change removes about
650 um2 of cells (estimate, see Clock gating and power), which takes the
starting utilization to about 51.8%. The scan swap then adds 0.073 um2 a
flop (SDFHx1 against DFFHQNx1), 2.3 points for about 14,500 core flops, and
the hold buffers at the macro inputs may add about as much (estimate).
Taps, the clock tree and timing repair come on top.

::

                                    north
    +--------+-------+--------+--------+-------+--------+------+-----+------+
    | C0 MY  |  col  | C1 R0  | C2 MY  |  col  | C3 R0  |  O0  | off |  O1  |
    +--------+  0 1  +--------+--------+  2 3  +--------+  MY  |     |  R0  |
    | C4 MY  |  4 5  | C5 R0  | C6 MY  |  6 7  | C7 R0  |      |     |      |
    +--------+-------+--------+--------+-------+--------+------+-----+------+
    | regs  | ingress | parser |  beat north, read data south  |     egress   |
    +------ s_axis pins, west half -----+------ m_axi pins, east half ------+
                                    south

The column macros stand in two rows at the north edge, columns 0 to 3 in
row A at the edge and columns 4 to 7 in row B below it. Each pair (0 and 1,
2 and 3, 4 and 5, 6 and 7) faces one vertical channel, with the left macro
mirrored (MY) and the right one at R0, so both pin edges open onto the
channel that holds the two columns' rotators and buffers in both rows. The
offsets pair stands at the north-east above egress, facing its own channel
in the same way. The beat, its byte ranges and rotate amounts go north up
the channels, and the read data comes south down them to the nine-way read
multiplexer, which is reduced in the channels before it reaches egress.

The macros fill 166.4 um of the 272.16 um width, which leaves about 105.7 um
for the three channels. Beside each row of macros, a column channel holds
two columns (3,730 cells and about 550 um2 each in run 1, units kept as
modules) and the hold buffers of two macros (about 170 um2, estimate) over
46.8 um, so at 60% density it needs about 45 um. The offsets channel needs
about 7 um. That is about 97 um of the 105.7, so the channels are tight, and
the column logic may spill into the strip below the macros. Routing is the
scarcer resource in the channels. Below the macros a strip of about 72 um
holds the register port, ingress, parser and egress, at about 20% cell
density. Macros lie on the placement grid and flush with the
core edge where they touch it, because rows narrower than 14 um beside a
macro get no tap. They are placed by script from instance queries.

Pins
~~~~

The south edge carries the 644 signal pins of the fabric switch, in its pin
order: ingress (291 pins) on the west half and egress (353 pins) on the east
half. Within each group the order goes byte lane by byte lane, eight data
bits and then that lane's TKEEP or WSTRB bit, with the low lane at the west,
so that each lane's bits enter next to the logic that handles them. The
control bits of each group stand beside that group's lanes, at the end that
the pin order file gives. For ingress they are TVALID, TREADY and TLAST, and
for egress the AW and B channels with WLAST, WVALID and WREADY. On 127.5 um
a half, the ingress pins are 0.44 um apart and the egress pins 0.36 um,
about one pin in every seven tracks of M5.

The west edge carries the register port (106 pins), ``irq``, the two resets
and the 33 scan pins on its southern half, next to the register block, 0.56
um apart. The two clock pins sit at the middle of the west edge. The pin
order file is part of the constraints.

Power grid and IR
-----------------

M1 and M2 carry the rails, M5 and M6 the lower straps (M5 also over each
macro to its M4 supply pins), and M7, M8 and M9 the upper mesh. M8 and M9
carry only supplies, and signals stay on M1 to M7. VDD and VSS bumps
alternate on a 50 um pitch over the block, so each rail's bumps lie 70 to
100 um apart. Depending on where the bump grid falls, the core holds 15 to
24 bump sites, 7 to 12 for each rail. Sign-off takes them as source points on
the M9 straps under each bump, never as the whole top layer.

The statement of work allows a static drop of 3% per rail at 1.25 times
full-load power. Static drop grows in proportion to the current, so
sign-off holds 3 / 1.25 = 2.4% at the full-load workload's power, 16.8 mV of
the 0.7 V TT supply. The block is signed off flat, so this one level takes
the whole share of the on-die drop below the bumps. For IR the macros count
at one access a cycle, 5 mW for each 64x256 and 3 mW for each 256x128, 46 mW
in all (estimates). At roughly 2 W/mm2 over a 0.041 mm2 core (estimate), the
upper mesh must be wide and dense.

Timing budgets
--------------

Setup uncertainty is 27 ps and hold uncertainty 8 ps. Cells and nets take a
5% derate early and late, and the macros 10% because their Liberty is typical
only. Hold is met at FF as well. Port budgets count from the clock arrival
at the register nearest the mean arrival over all registers of the clock,
so the tree's insertion delay does not come off them, and the port
registers stay within 5% of the period of that mean.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Path
     - Budget
     - Derivation
   * - Stream and write inputs to the first register
     - about 480 ps
     - 889 - 355 input delay - 27 = 507 ps, less the register's setup and
       the skew of the port registers. The first register sits at the pins.
       ``s_axis_tvalid`` also reaches the front end's enable register near
       the root within this budget.
   * - Write and TREADY outputs, register to pin
     - about 400 ps
     - 507 ps less about 95 ps of clock to output at SS and the port
       registers' skew. The output registers sit at the pins.
   * - Register port, in and out
     - 861 ps
     - 1778 - 890 - 27 ps on each side of the ``lite_clk`` registers.
   * - Between the two clocks
     - 832 ps, hold 38 ps
     - One core period, the worst case, for a path launched on a core edge
       that is not a lite edge, less 57 ps. Paths between the two clocks
       take 57 ps of setup and 38 ps of hold uncertainty, in both
       directions and both modes, which is the ordinary 27 and 8 ps and
       30 ps for the skew between the two clock ports.
   * - Macro read to the channel register
     - about 500 ps (estimate)
     - 889 - 330 - 27 = 532 ps, less setup, for the mask, the four-way OR
       and up to about 100 um of wire.
   * - Clock gate enable, unit gate
     - about 470 ps from its register
     - 889 + 100 - 370 - 27 - 65 = 527 ps from the enable register's clock
       to the gate, with the gate's clock about 100 ps and the register's
       about 370 ps after the port (run 3, SS) and 65 ps of ICGx1 setup at
       SS. About 60 ps of clock to output leaves 470 ps, and the register
       stands beside the gate, so all logic lies before the register.
   * - Clock gate enable, bank gate
     - about 640 ps of logic (estimate), 340 ps from a pin
     - 889 - 27 - 65 - 100 = 697 ps from the clock of the register that
       launches the enable, with the gate's clock about 100 ps (one gate
       and one leaf buffer, estimate) ahead of that register's. About 60
       ps of clock to output leaves 640 ps. An enable from
       ``s_axis_tvalid`` or ``m_axi_wready`` has 697 - 355 = 342 ps after
       the input delay. The clock tree run gives the arrivals.
   * - Scan shift
     - 2 ns in and out
     - Of the 10 ns shift period, on every port.

The per-column outputs of the parser fan out across the die and are
registers. The rotator is five levels of 2-to-1 multiplexers over 256 bits,
whose select lines each drive 256 loads.

Flop and scan budget
~~~~~~~~~~~~~~~~~~~~

The chain length follows from the flop count, and no cap is set on it. The
core domain has 15 chains balanced within 1%, and the lite domain one chain
(``scan_in[15]`` to ``scan_out[15]``) that is not held to the balance. Run 3
has 15,875 core flops, so each core chain holds 1,058 or 1,059, and 91 lite
flops. The clock gating change added flops and the channel read registers
removed 1,536, and synthesis of the changed RTL gives 14,618 core flops
(run 10), so each core chain holds 974 or 975, and the lite chain 89 of
the 91 lite flops (the reset synchronizer's asynchronous flops stay out).

A pattern takes one chain length of cycles of the 100 MHz shift clock, so
the shift time per pattern is the chain length x 10 ns, 9.75 us for the
975 flops of the longest chain (10.6 us for the 1,059 of run 3).

Most of the flops are wide data banks. Three 256-bit registers in each
column (capture, open row, macro write data) make 6,144 flops, the two
channel read data registers 512, the
offsets unit's three 768, egress's read-ahead rows with the arrival and W
registers 2,637, and the four window slots 1,156.

Speed grade 1.2 GHz
-------------------

The speed grade is release 1.2 laid out again from synthesis for a 1.2 GHz
core clock, for channels that need more bandwidth per engine. Its function,
reference model and testbench are those of release 1.2, and its outline,
pins, pin order, macro places, power grid and bumps are release 1.2's, so
the chip can place it in the same slot. It is the level
``saponite_r2c_1200``. Synthesis, the testbench, the equivalence check and
the sign-off command all read the copy of the release sources with ECO 1's
patches applied, the same copy that the ECO level reads. From synthesis to
GDS the level runs the stages and scripts of release 1.1 with settings of
its own (results folder, sources, clock period, clock slew limit, clock
tree targets and hold margin). Throughput is counted in cycles and keeps its
limit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.2
     - Speed grade
   * - ``core_clk`` at SS, 0.63 V, 100 C
     - 889 ps
     - 833 ps
   * - ``lite_clk``
     - 1778 ps
     - 1666 ps, still ``core_clk`` divided by two outside the block
   * - Scan shift
     - 10 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 27 and 8 ps
     - 27 and 8 ps
   * - Stream and write port delays
     - 355 ps
     - 355 ps, since the switch's own delay and wire do not scale
   * - Register port and ``irq`` delays
     - 890 ps
     - 890 ps, the wire across the die
   * - Macro power for IR, one access per cycle (estimates)
     - 5 and 3 mW
     - 5.34 and 3.2 mW, the same energy per access at 1.067 times the rate

The constraints of both modes take the core period from the level's
settings (``CORE_CLK_PERIOD``), and every figure that follows from it (the
register port clock, the scan ports' half period in ``func`` and the reset
pins' bound) is derived from that one value. Without the setting they give
release 1.2's 889 ps and its derived figures exactly, and set no clock slew
limit, so the released levels read the same constraints as before and
rebuild unchanged. The sign-off configuration of the speed grade sets both
variables for both modes, and its timing check holds the created clocks to
the level's 833 ps limit, so constraints read without them fail sign-off.
The hand-off constraint views are written with the values filled in. No
multicycle or false path is added.

Every pin of the speed grade's clock trees, the gates' and the macros'
clock pins included, stays within 160 ps of slew in both modes at every
corner (``CLOCK_PATH_SLEW``), because the kit's slew tables step from 160 to
320 ps and a larger slew would be read from their coarsest interval. The
tree is built to meet it at SS, where the slews are largest, and the
level's own clock slew check reads every clock pin in each mode at SS, TT
and FF on the final layout and fails on any pin over the limit.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The budgets are derived as in Timing budgets above. The first register's
setup and the port registers' skew come off the input budget, and the
channel register's setup comes off the macro read. The port budgets are
given for a port register whose clock arrives within about 11 ps of the
mean. Sign-off allows a port register up to
41.65 ps from the mean, and one at that bound has 30 ps less on the side
where its clock is early (inputs, gate enables from a pin) or late
(outputs): 393, 314 and 195 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Path
     - Budget
     - Derivation
   * - Stream and write inputs to the first register
     - about 424 ps
     - 833 - 355 - 27 = 451 ps, less setup and port register skew.
       ``s_axis_tvalid`` must also reach the front end's enable register,
       about 75 um from its pin, within this budget.
   * - Write and TREADY outputs, register to pin
     - about 345 ps
     - 451 ps less about 95 ps of clock to output and the port registers'
       skew.
   * - Macro read to the channel register
     - about 444 ps (estimate)
     - 833 - 330 - 27 = 476 ps, less setup, for the mask, the four-way OR
       and the wire.
   * - Gate enable from a pin
     - 386 ps less the gate's lead, at least 226 ps
     - 833 - 355 - 27 - 65 = 386 ps to the gate's own clock edge, which leads
       its bank's registers by at most 160 ps (below).
   * - Clock gate enable, unit gate
     - about 410 ps from its register
     - 833 + 100 - 370 - 27 - 65 = 471 ps from the enable register's clock
       to the gate, with the arrivals of release 1.1's tree (gate about
       100 ps and registers about 370 ps after the port), less about 60 ps
       of clock to output.
   * - Clock gate enable, bank gate, from a register
     - at least 521 ps of logic
     - 833 - 27 - 65 - 160 = 581 ps from the clock of the register that
       launches the enable, at the largest lead of 160 ps, less about 60 ps
       of clock to output.
   * - Register port, in and out
     - 749 ps
     - 1666 - 890 - 27 ps on each side of the ``lite_clk`` registers.
   * - ``lite_clk`` to ``core_clk``
     - at least 976 ps
     - 833 - 57 ps plus the core tree's offset of at least 200 ps.
   * - ``core_clk`` to ``lite_clk``
     - at least 476 ps
     - 833 - 57 ps less the core tree's offset of at most 300 ps.

Clock trees
~~~~~~~~~~~

The core tree is about twice as deep as the lite tree, because it reaches
14,620 flops and 108 gates across the die while the lite tree reaches 91
flops beside the register port. The core clock therefore reaches its
registers later than the lite clock, and that offset lengthens every path
from a ``lite_clk`` register to a core register and shortens every path the
other way. The tree stage states the offset as a target: the mean arrival
at the core registers must stand 200 to 300 ps behind the mean arrival at
the lite registers at SS, and the stage stops when the built tree misses
it. The crossing budgets above follow from the two ends of that range. A
single pair of registers can stand further apart than the means, so each
crossing path is timed on its own registers' arrivals.

The offset also sets a floor under every path from a ``lite_clk`` register
to a core register. A core register's edge that coincides with the launching
lite edge arrives 200 to 300 ps later, so for hold the path must take at
least the offset, 38 ps of uncertainty and the capturing flop's hold time,
less the lite register's clock to output. The layout's hold repair puts
delay cells on these paths (the handshake request, the address and the write
data into the register file), as it does in release 1.1, where the core
tree stands about 220 ps behind. The paths the other way gain as much hold
margin as the offset takes from their setup.

An enable is captured at its gate's own clock edge, so every picosecond by
which a gate's clock leads its registers comes off the enable's budget. The
tree is balanced at the registers, so a gate's clock arrives as late as its
bank allows, and its lead is only the gate's own delay and the tree below
it. For the gates whose enables start at a pin (``s_axis_tvalid`` to the
window slot gates and the waiting gate, ``m_axi_wready`` through ``w_take``
to the W and read-ahead slot gates), the lead is at most 160 ps at SS, which
covers a gate and a three-level tree below it for up to 289 registers. The
tree stage stops when a lead exceeds it, and the placement and tree reports
give these enables' slacks.

Port delays count from the clock arrival at the register nearest the mean
arrival over all registers of the clock, and the port registers stay within
5% of the period of that mean, 41.65 ps at 833 ps. The speed grade schedules
no skew between internal registers, so the mean moves only with the tree.
Any later skew schedule must count its shift of the mean against the input
budgets (1,000 flops clocked 50 ps later move it about 3.4 ps) and keep the
port registers within 41.65 ps of the new mean.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The flops, the clock tree, the ties and the fillers are LVT, as in the
release. Synthesis maps the logic over LVT, RVT and SLVT with the release's
leakage price on the leakiest twin of each cell (three times the default),
so SLVT goes only to the paths that need it, and the layout's repair may
swap more. The share of SLVT cells is counted on the final netlist and must
stay at or below 28%. Leakage runs at every load, so it counts against the
idle and partial-load ratios as fixed power does (see Budgets under Clock
gating and power), and the power report gives the leakage at TT for full
load and idle, so that a larger SLVT share shows there.

A trial placed release 1.2's own netlist, synthesized for 889 ps, at 833 ps
with scan flops, gates, derates and uncertainty in. Before the tree its 20
worst endpoints all lay in the parser's prefix sum (to 39 ps short), and
after the tree and its repair every path met, the worst by 3 ps (an input to
the parser's enable register), with the register read crossing at 4 ps and
the record-start loop not among the 2,000 worst endpoints. The runs
records give the tables.

Hold
~~~~

SLVT on short paths makes hold at FF harder. The layout repairs hold to a
margin of 14 ps, the flow's 10 ps and the 3.7 ps by which sign-off's
extraction read hold worse than the flow's in release 1.1, and the worst
hold path at sign-off's extraction is recorded for the level.

Power and IR
~~~~~~~~~~~~

The workloads do the same work per cycle at 1.067 times the rate, so
full-load cell power and the IR drop rise by about that much, and the idle
and partial-load ratios keep their meaning. The partial-load ratio keeps its
floor (see Budgets under Clock gating and power). For IR the macros count at
5.34 mW for each 64x256 and 3.2 mW for each 256x128, 49.1 mW in all
(estimates), at 1.25 times full-load power. Release 1.2's static drop at
1.25 times full-load power is 1.50% (run 19), so the same grid and bumps at
1.067 times the power give about 1.6%, within the 3% limit.

Spare-cell base
---------------

A chip that has taped out can change a block only in its metal layers,
because new base masks cost a full respin. A later fix must therefore be
built from cells that already stand in the base layers, so the block's base
for the next tapeout holds spare cells.

The spare-cell base is the speed grade laid out again from synthesis with
spare cells and a metal-programmable revision field. It is the level
``saponite_r2c_1200b``. Its function is release 1.2's, its core clock is
the speed grade's 833 ps, and its outline, pins and pin order are release
1.2's, so it takes the same slot of the chip. Synthesis reads release 1.2's
patched sources with the revision field added, and the layout runs the
speed grade's stages and settings with a results folder of its own. The
level has its own sign-off limits, set to the speed grade's, so the speed
grade stays as released. Releases 1.1, 1.2 and 1.3 do not change.

Revision field
~~~~~~~~~~~~~~

Bits 7:0 of ID come from a wrapper of tie cells (module ``r2c_revision``,
instance ``u_control.u_revision``) with one RVT TIEHIx1 or TIELOx1 per bit,
named ``u_bit0`` to ``u_bit7``. The base reads 0x52324302, with bit 1 from
a TIEHI cell and the other seven bits from TIELO cells. A constant revision
would be folded by synthesis into the read multiplexer, and a later change
of it would then touch the multiplexer's gates. Synthesis keeps the tie
cells as dont_touch, and they keep their names through the flow because
the flow's tie repair handles only the library's LVT tie cell.

A later metal-only change sets its revision by moving a bit's load to a tie
cell of the other kind, for example bit 0's load onto the net of bit 1's
TIEHI cell. The base holds one TIEHI and seven TIELO cells, so any
revision from 0x00 to 0xFF can be reached this way. No gate and no net of
the read multiplexer changes, so the register read crossing
(``u_regs.core_read_data``), the speed grade's tightest class of path, gets
no new load. In ECO 1 one extra tap on that crossing cost 110 ps at 889 ps.
Note that the timer takes a tie cell's output as a constant, so the ID
select term of a bit on a TIELO is not timed in the base. A move to a
TIEHI makes that bit's term timed for the first time, so the change's own
timing run and its sign-off must time it.

Island grid
~~~~~~~~~~~

The spare cells stand in islands on a grid over the whole standard-cell
area, the channels between the macros included. The two column channels
are 42.7 um wide, and the offsets channel between the two 256x128 macros is
20.1 um wide, which leaves 10.1 um between its hold bands for an island of
8.59 um. The core (272.16 by
168.48 um) is cut into the fewest squares whose sides do not exceed 30 um,
10 by 6 squares of 27.22 by 28.08 um. An island goes at the free row place
nearest each square's centre. With the island at the centre, every point of
the square lies within half a square diagonal of it,
sqrt(27.22^2 + 28.08^2) / 2 = 19.6 um. A square with no row space within
half a square of its centre gets no island, which leaves out 15 of the 60
squares, those under the macros.

Every row is then sampled every 2 um. Where a row point lies more than the
reach of 22 um from every island, an island is added at the free place
nearest that point, and this repeats until every row point is within 22 um
of an island. The reach covers a square whose island sits up to 2.4 um off
its centre.

The job control and the register port get islands at twice the density.
An island also goes at every inner grid point (a corner of four squares)
inside the box of the job control's registers (``u_control``) and inside
the box of the registers on ``lite_clk``. Each box spans the 5th to the
95th percentile of its registers' places after the first global placement.
The south band under the stream pins, half a square (14 um) high, keeps the
plain grid. Islands stay out of the tap cells and out of the 5 um hold
bands beside the macros' pin edges. No island lies more than 30 um from its
nearest neighbour.

Island contents
~~~~~~~~~~~~~~~

Every island holds the 18 cells below in one row, 8.59 um wide in rows of
0.27 um. An island inside the register port's box holds two more SDFHx1 on
``lite_clk`` and is 11.29 um wide. All spare cells are RVT.

================================  ===========  ===================================
Cell                              Count        Use
================================  ===========  ===================================
TIELOx1                           1            Ties every spare gate input and the
                                               spare flops' D low
INVx2, BUFx2                      2, 1         Polarity and drive
NAND2x1, NOR2x1, NAND3x1, NOR3x1  2, 2, 1, 1   Wide compares, AND and OR trees
AND2x2, OR2x2                     1, 1         An enable that keeps its polarity
AOI22x1, OAI22x1                  1, 1         A multiplexer or a set and clear
                                               term
XOR2x2                            1            A count or parity bit
HB1xp67                           1            A hold delay
SDFHx1                            2            State
================================  ===========  ===================================

The spare gates and tie cells are dont_touch with their outputs
unconnected. The islands are placed as fixed cells, so placement and
repair leave them where they are.

Spare flops
~~~~~~~~~~~

The spare flops are in the scan chains and on the clock tree from the
start, so a change that uses one rewires only its D and QN. D is tied low.
Each spare flop is put on its clock's root net (``core_clk``, or
``lite_clk`` for the register port's pair) when it is inserted, ahead of
any clock gate, so the tree builder gives it a leaf of the ungated tree
near it, as it does for every other register on the free clock.

The islands are inserted after the first global placement and before the
scan chains are cut into 15 equal bands. The equal-count cut then includes
the spare flops, and each core chain stays within 1% (see Flop and scan
budget). Spares stitched after the cut put a whole row of islands into one
band, 995 flops against 975. The 14,738 core flops, 120 of them spares,
make chains of 982 and 983 flops, 9.83 us a pattern at 100 MHz, and the
lite chain holds 103 flops with its 14 spares.

Count, area and power
~~~~~~~~~~~~~~~~~~~~~

=====================  ==================================================
Quantity               Value
=====================  ==================================================
Islands                60 (45 on the grid squares, 9 dense, 6 added to
                       cover rows)
Tie cells              60
Spare gates            900, 15 an island
Spare scan flops       134 (120 on ``core_clk``, 14 on ``lite_clk`` in 7
                       islands)
Cells                  1,094 (60 x 18 + 7 x 2)
Cell area              144.2 um2, 0.31% of the 45,853.5 um2 core
=====================  ==================================================

The spares stand in the frozen outline of release 1.2 and raise its
utilization by 0.31 points. They are about 1.9% of the cells and 1.3% of
the cell area, more than the 1% first estimated, because a 30 um grid over
this core alone needs 45 islands. The spares draw power at the clock pins
of the 134 flops, which sit on ungated leaves, and as the leakage of all
their cells. The base's power
reports measure it, and the release notes give the figures.

The spares count in the cell count and in the SLVT share. Since they are
all RVT, they lower the share that the functional logic may take by about
1.9% of itself, which the release notes give both ways.

Building a change
~~~~~~~~~~~~~~~~~

The island mix can build ECO 2, which needs two 33-term AND functions with
their saturation registers and three gate enables. Its map uses 53 spare
cells in 14 islands around the job control, the furthest gate 45 um from
the centre of its inputs, and closes timing at 833 ps with no hold delay
(see the table of ECO 2 in the integration notes). Counter bits are read
only at their flops' QN, so the first level of such a compare is made of
NOR gates, and a wide compare takes the NOR3 and NOR2 gates of several
islands.

Pin-fed clock gates
~~~~~~~~~~~~~~~~~~~

With the islands among the stream logic, the gates whose enables start at
a pin (see Clock trees under Speed grade 1.2 GHz) led their registers by
160.1 to 176.8 ps in three trial trees, against the speed grade's limit of
160 ps. Each of these 14 gates drives a trunk buffer of BUFx10 to BUFx16f
over 32 to 289 registers, so on this level they are ICGx3 instead of
ICGx1. The size-up keeps the gate's function and is made before the tree
is built, and the release notes give the worst lead that it leaves.

Metal-only changes
~~~~~~~~~~~~~~~~~~

When you change this base in its metal layers, keep to these rules:

* No cell is added, removed, moved or resized.
* Only nets and pins are rewired, and the nets that are touched are routed
  again.
* Setup and hold are closed with spare cells alone. A spare hold buffer or
  a pair of spare buffers serves as a hold delay.

Six-column derivative
---------------------

A second controller serves DDR5 channels whose tables hold at most six
fields per record, and it takes a smaller engine. The six-column derivative
is that engine, the level ``saponite_r2c_c6`` of release 1.5. It has ECO 2's
function (JOB_CYCLES and STALL_CYCLES stop at all ones, and the revision
field comes from tie cells) at six columns. It is built for a new tapeout,
so its synthesis, memories, outline and layout are its own, and it holds
spare cells as on the base. Release 1.5 is release 1.4.1 with this level
added, and releases 1.1 to 1.4.1 do not change.

The record format, the ports and their order, the clocks and the budgets
are release 1.2's at 889 ps, and every rule of function and timing in this
document that does not depend on the column count holds as written. The
interface document gives the register changes under Six-column derivative
(release 1.5).

=================================  ======================  ===========================
Item                               Release 1.4 (ECO 2)     Six-column derivative
=================================  ======================  ===========================
``COLUMNS``                        8                       6
``core_clk`` and ``lite_clk``      833 and 1666 ps         889 and 1778 ps
ID                                 0x52324303              0x52324310
FIELDS at START, reset value       1 to 8, 8               1 to 6, 6
FIELDS bits 11:8                   0 (eight columns)       6
Staging macros                     Eight 64x256            Six 64x256
Offsets macros                     Two 256x128             One 256x128, one 256x64
Egress read sources                9                       7
Error code 2                       Can occur               Cannot occur
Outline                            Release 1.2's           Its own (see Outline)
=================================  ======================  ===========================

Function
~~~~~~~~

``COLUMNS`` is 6. FIELDS accepts 1 to 6 and resets to 6, and a START with
FIELDS 0 or above 6 ends the job with CONFIG (code 7) before any record is
processed. Error code 2 (RECORD_HEADER) cannot occur, because a header holds
at most 2 + 2 x 6 = 14 bytes, less than the 16-byte minimum that code 1
checks first. The parser's header check is taken out, and the ``errors``
run expects codes 1 and 3 to 7.

FIELDS bits 11:8 give the column count. They read 6 here and 0 at every
released level, where 0 means eight columns, so one driver can serve both
engines. ID bits 31:8 cannot carry the count because drivers match them,
and a new address would answer SLVERR on the released engines. The
registers of columns 6 and 7 keep their addresses. They read 0 and ignore
writes with OKAY in every state, BUSY included.

ID reads 0x52324310. Revision 0x10 opens the six-column line and leaves
0x04 to 0x0F to later changes of the eight-column line. The revision comes
from the tie cells of ``u_control.u_revision`` as on the base, with bit 4 on
a TIEHI cell and the other seven bits on TIELO cells, so the ID select term
of bit 4 is timed and that of bit 1 is not.

Offsets row
~~~~~~~~~~~

A record's offsets row holds six 32-bit end offsets, 192 bits. Bits 127:0
go to a 256x128 (``u_offsets.u_offsets_low``) and bits 191:128 to a 256x64
(``u_offsets.u_offsets_high``, behind its own wrapper ``r2c_sram_256x64``).
Both macros take the same address, chip enable and write enable, so a row
is written and read in one cycle with the timing given under Columns and
offsets. Egress writes every offsets row as 32 bytes with every WSTRB bit
set, and bytes 24 to 31 are zero, as the words at or above FIELDS are.

The kit's behavioural model of the 256x64 ORs a write into the old word, as
the models of the released kinds do. The full-load run writes 600 records
into the ring of 256 rows, so from record 257 on, words 4 and 5 would read
back as the OR of two records' offsets. Simulation therefore uses the
project's plain-write model of the 256x64, which the level's sign-off
settings name in the same way as the models of the other two kinds.

Memories
~~~~~~~~

===================  =========  =====  =====================  ==============  =======
Macro                Size       Count  Use                    Footprint (um)  IR (mW)
===================  =========  =====  =====================  ==============  =======
``fakeram7_64x256``  64 x 256   6      Staging, one a column  33.25 x 46.80   5
``fakeram_256x128``  256 x 128  1      Offsets bits 127:0     16.72 x 84.00   3
``fakeram_256x64``   256 x 64   1      Offsets bits 191:128   16.72 x 42.00   3
===================  =========  =====  =====================  ==============  =======

The macros cover 6 x 1,556.1 + 1,404.5 + 702.2 = 11,443 um2. The IR column
gives each macro's power at one access a cycle, 36 mW in all, and every
figure in it is an estimate. The 256x64 counts at the 256x128's figure
because the kit's Liberty gives both the same energy per access (1.345).
Its timing tables are also the 256x128's, so the read path under Memories
and the read path holds for it unchanged. Its pins are on M4 on its west
edge at a 0.288 um pitch.

Sizes
~~~~~

=============================  =============  ==================================
Unit                           Planned cells  Basis
=============================  =============  ==================================
Scatter and column buffers     21,000         6 x 3,500
Ingress and parser             8,000          As for eight columns
Egress                         5,500          Seven read sources instead of nine
Offsets                        2,500          One 192-bit row a record
Registers and control          5,000          As released
Total                          42,000
Spare cells                    about 850      About 2% of the cells, as on the
                                              base
=============================  =============  ==================================

Release 1.1 synthesized 55,733 cells for a plan of 50,000, 11% over, so
about 47,000 cells was the likely count here. The first synthesis of the
derivative gave 46,448 cells, 10.6% over the plan, with ten read-ahead
slots (45,226 with eight, see Read-ahead at six columns below), so the
planned size is corrected to about 46,500 cells, split by unit as below,
and the outline was frozen on the measured netlist. The specification's
ceiling stays 84,000 cells, twice the first plan.

A synthesis that keeps the units as modules, and so counts some cells
twice at their borders, gives this split against ECO 2's sources. Egress
and the front end hold most of the difference from the first plan.

=============================  ===========  ==================
Unit                           Derivative   ECO 2, 8 columns
=============================  ===========  ==================
Ingress and parser             10,797       12,717
Columns                        22,525       30,658
Offsets                        1,360        1,746
Egress                         10,810       10,960
Registers and control          2,828        3,221
Total                          48,368       59,353
=============================  ===========  ==================

Read-ahead at six columns
~~~~~~~~~~~~~~~~~~~~~~~~~

Egress keeps ten read-ahead slots (``g_slot[0]`` to ``g_slot[9]``) instead
of eight. At six columns each macro is written about one cycle in seven,
and eight slots left the next burst too few credits to read around those
writes: the full-load run measured 942 permille with eight slots and 958
with ten, against the limit of 950 (seeds 2 to 6 gave 939 to 948 and 955 to
963). The two slots cost about 1,220 cells and 525 flops. Their gates take
their enables from ``m_axi_wready`` like the other slots, so the
derivative has 16 gates whose enables start at a pin, all ICGx3.

Clocks and budgets at 889 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, modes, uncertainties, port delays and corners are release
1.2's, and the budgets under Timing budgets hold. The clock trees are new,
however, and the budgets between the two clocks rest on them.

Release 1.2's worst path runs from the ``lite_clk`` address register
through the decode to ``u_regs.core_read_data``. It met by 16.2 ps only
because the core tree reached its registers 193 to 334 ps after the lite
tree. A new tree on a narrower die with fewer sinks comes earlier, and every
picosecond of that comes off this path. The derivative also changes its
read multiplexer, since the column count puts the FIELDS select on read
data bits 9 and 10, and the timed ID select moves from bit 1 to bit 4. The
tree stage therefore keeps the speed grade's target (see Clock trees under
Speed grade 1.2 GHz). The mean arrival at the core registers stands 200 to 300 ps behind the
mean arrival at the lite registers at SS, and the project's check measures
it on the built tree. The register read path is closed first, and its slack
is read as soon as the tree is built, ahead of the rest of the timing work.

=================================  ======================  ===================================
Path                               Budget                  Derivation
=================================  ======================  ===================================
``lite_clk`` to ``core_clk``       at least 1032 ps        889 - 57 + 200, at the offset's
                                                           lower end
``core_clk`` to ``lite_clk``       at least 532 ps         889 - 57 - 300, at the offset's
                                                           upper end
Gate enable from a pin             at least 282 ps         889 - 355 - 27 - 65 = 442 ps to
                                                           the gate's edge, less a lead of
                                                           at most 160 ps
Bank gate enable from a register   at least 577 ps         889 - 27 - 65 - 160 = 637 ps, less
                                                           about 60 ps of clock to output
=================================  ======================  ===================================

The offset also sets a floor under every path from a ``lite_clk`` register
to a core register. The core edge that coincides with the launching lite
edge arrives 200 to 300 ps later, so for hold the path must take at least
the offset and 38 ps of uncertainty, 238 to 338 ps, plus the capturing
flop's hold time and less the lite register's clock to output. The hold
repair puts delay on these paths, and the paths the other way gain as much
hold margin as the offset takes from their setup. Hold is repaired to the
speed grade's margin of 14 ps.

Every pin of both trees, the gates' and the macros' clock pins included,
stays within 160 ps of slew in both modes at SS, TT and FF, for the reason
given under Speed grade 1.2 GHz. The tree is built to meet the limit at SS,
and the level's clock slew check reads every clock pin at each corner and
mode on the final layout. The gates whose enables start at a pin lead their
registers by at most 160 ps, and they are ICGx3 as on the base.

Outline
~~~~~~~

The outline is a 1.6:1 rectangle at 53% starting utilization, counted from
the trial netlist with the spares in, and it was fixed at the level's RTL
freeze. The core's top stands on the M4 track grid, so that every macro's
pins do, and its height is a whole number of 8-row groups (2.16 um, also a
whole number of M4 pitches). The core keeps 2.16 um to the north, east and
west edges and 4.32 um to the south edge, where the stream pins enter.

===================================  ======================================
Quantity                             Value
===================================  ======================================
Trial netlist                        46,448 cells, 7,220.0 um2
Spare cells                          1,106 in 60 islands, 148.6 um2
Macros                               11,443.3 um2
Die, width x height                  245.376 x 153.36 um, 568 rows
Die area                             37,631 um2, under the 40,000 bound
Core                                 241.056 x 146.88 um, 68 groups
Starting utilization                 (7,220.0 + 148.6 + 11,443.3) /
                                     35,406 = 53.1%
===================================  ======================================

With a 2.16 um margin on every side, this die puts the same cells and
macros at 52.4% of its core and the next smaller one (241.92 x 151.2 um)
at 53.9%, both further than 0.5 from 53%, so this die takes a doubled
margin on the south edge instead. The floorplan check holds the ratio within 0.5%,
the starting utilization within 0.5 of 53% and the die under the frozen
area, which the level's sign-off settings carry as a goal on
``die_area_um2`` (37,631 um2).

Floorplan
~~~~~~~~~

::

                                   north
    +-------+-------------+-------+-------+-----------+------+
    | C0 MY |             | C1 R0 | C2 MY |           | O lo |
    +-------+  channel 1  +-------+-------+ channel 2 |  R0  |
    | C3 MY |  col 0 1 3 4| C4 R0 | C5 MY |  col 2 5  |      |
    +-------+             +-------+-------+  offsets  +------+
    |                                                 | O hi |
    |                                                 +------+
    | regs | ingress | parser |                  egress      |
    +---- s_axis pins, west half ---+--- m_axi pins, east half --+
                                   south

Row A, flush with the north edge, holds columns 0, 1 and 2, and row B, 8
rows (2.16 um) below it, holds columns 3, 4 and 5. Columns 0 and 3 are
mirrored (MY, pins east) and columns 1 and 4 stand at R0 (pins west), so
these four face channel 1, which holds their rotators and buffers in both
rows. Columns 2 and 5 are mirrored and face channel 2. The backs of columns
1 and 2, and of 4 and 5, stand two sites apart.

The offsets pair forms the east side of channel 2. The 256x128 stands flush
with the north-east corner and the 256x64 directly below it, 8 rows apart,
both at R0 with their pins west into the channel. One address and select
bundle in one channel serves both, and the pair reaches down the east edge
towards egress's half of the south edge. Ingress, the parser, the register
port's logic and egress stand in the band below row B, ingress to the west
and egress to the east, as released. The band is 51.1 um high, from the
core's south edge at 4.32 um to row B at 55.44 um, and 18.7 um of rows
remain below the 256x64, whose bottom stands at 23.04 um.

The width that the macros leave is split between the channels by the cells
that each serves. Channel 1 serves four columns (about 14,000 cells) and
channel 2 two columns and the offsets (about 9,500), so they take 14/23.5
and 9.5/23.5 of it.

====================================  =======================================
Quantity, on the frozen core          Value
====================================  =======================================
Core width                            4,464 sites, 241.056 um
Columns across the width              3 x 618 sites (33.25 um and two
                                      sites), 100.116 um
Offsets pair, flush east              310 sites, 16.74 um
Width left for the channels           2,300 sites, 124.2 um
Channel 1, 14/23.5                    1,370 sites, 73.98 um
Channel 2, 9.5/23.5                   930 sites, 50.22 um
====================================  =======================================

Each channel must be at least 30 um wide. The macros are placed by script
from instance queries, on the placement grid and flush with the core edge
where they touch it, and every macro's pins lie on the M4 tracks. A soft
keep-out of 5 um along each macro's pin edge holds room for the hold
buffers at its inputs, as released. During global placement the cells
below row B and within 8 um of each column's pin edge are held to 40%, as
released, because the first global route's only edges over capacity lay
at the pin edges of columns 4 and 5 (run 31). The released register port
band is drawn for release 1.1's floorplan and is not used.

The nine unit clock gates (one for each column, the front end, the offsets
and egress) stand in a line 2 um apart in the third row under row B,
centred under column 4, which stands over the die centre, so that the
trunk from the west edge ends there as released. The gates are placed
under the lowest column macro, not the lowest macro, because the 256x64
reaches lower at the east edge.

Pins
~~~~

The ports and the fabric switch's order of the 644 stream pins are the
released ones, and the level has a pin order file of its own for its views.
The stream pins stand on the long south edge, ``s_axis_`` in the west half
and ``m_axi_`` in the east half, each group at an even pitch from 3 um off
the corner to 0.5 um off the middle, alternating M5 and M3. The south edge
is shorter than release 1.1's, so the pins stand closer.

======================================  ===========  ===========
Quantity                                Release 1.1  Derivative
======================================  ===========  ===========
South edge                              276.48 um    245.376 um
Span of each half                       134.74 um    119.19 um
Ingress pitch, 291 pins                 0.465 um     0.411 um
Egress pitch, 353 pins                  0.383 um     0.339 um
Egress pins per um                      2.61         2.95
Pitch of the pins on one layer          0.766 um     0.677 um
M5 tracks (0.048 um) per pin, share     16.0, 6.3%   14.1, 7.1%
M3 tracks (0.036 um) per pin, share     21.3, 4.7%   18.8, 5.3%
======================================  ===========  ===========

The pins are about 13% denser than release 1.1's and take about 7% of
M5's tracks and 5% of M3's at the edge. The congestion of the south band
comes from the wires that fan in from the pins rather than from the pins
themselves, and the global route of the first placement measures it.

The register port, ``irq``, the two resets and the 33 scan pins, 142 pins
in all, rise on the west edge from 3 um above the south-west corner,
alternating M4 and M6. They must end at least 1 um below column 3, the
lowest macro of the west half, whose bottom stands 151.2 - 95.76 = 55.44 um
above the die's south edge. The released 0.4 um would need 59.4 um, so the
pins rise at 0.3 um and end at 45.3 um, which leaves 10 um for their wires
to turn below the macro. The pin script takes the lowest macro of the west
half, since the 256x64 at the east edge stands lower. The two clock pins
stand at the middle of the west edge on M6, which runs over the macros.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the released one, with M1 and M2 rails, M5, M6 and M7 straps,
and 1.6 um straps of each rail every 5.4 um on M8 and M9. The macro grid
(M5 straps over each macro to its M4 supply stripes) reaches the 256x64 as
well. VDD and VSS bumps alternate on a 50 um pitch centred on the new
outline, 5 by 3 bumps (8 VDD and 7 VSS) with 72 VDD and 63 VSS feed points
on the M9 straps under them. The grid stage writes the bump
feed points into the level's own bump file, which is committed as
``signoff/saponite_r2c_c6.bumps.toml``, and sign-off's rebuilt check holds
the committed copy to the built one. The static drop is held to
3 / 1.25 = 2.4% per rail at the full-load workload's power, 16.8 mV of the
0.7 V TT supply.

Spare cells
~~~~~~~~~~~

The islands follow the base's rules and mix (see Island grid and Island
contents under Spare-cell base). The base used squares of at most 30 um and
reached every logic cell within 22.0 um, its whole reach bound, because it
added islands only where a row lay further than the bound itself. The
derivative keeps the 22 um bound for the spare check, and places islands
to a nearer cover distance of 18 um:

* The grid takes squares of at most 26 um, 10 by 6 squares of 24.1 by
  24.5 um on the frozen core, 17.2 um from centre to corner.
* Where a macro leaves a square without row space, islands are added at
  the furthest row point until every row lies within 18 um of one. An
  island is sought within the 22 um reach of that point.
* A place that rounds up to the site grid past the end of its free
  interval steps back a site. The base lost such places, and without the
  step a point in the row gap beside column 1's hold band found no place
  within reach.

The trial placement held 60 islands of 1,106 cells (146 of them scan
flops), 2.4% of the cells, with every row within 17.1 um of an island,
so the furthest logic cell keeps a margin of about 4 um under the bound.
The spare check measures it on the final layout.

Verification
~~~~~~~~~~~~

The derivative's RTL, model and testbench changes are patches on ECO 2's
sources, which make applies to a copy, and every check runs at six columns.

==============================  =================================================
Check                           At six columns
==============================  =================================================
Testbench, twelve runs          ``workload`` with FIELDS 6 past record 256,
                                ``errors`` with codes 1 and 3 to 7 and FIELDS 7
                                and 8 at START, ``registers`` with the column
                                count and the registers of columns 6 and 7 idle
                                and BUSY, every offsets row checked over 32
                                bytes
Mutants, coverage               The patched RTL, without the header check
Equivalence, gate simulation    Synthesized and routed netlists, by the sign-off
                                command
Gate checker and its mutants    Every run with the checker at six columns (nine
                                unit and 85 bank gates, the counter gates held
                                closed at saturation), and the released, ECO 2
                                and six-column gating mutants
Scan flush                      Every chain, the spare flops included
Four-state simulation           No control output unknown after reset
Floorplan and spare checks      Ratio, 53%, die area, macro places, pin sides,
                                the 22 um reach and no floating spare input
Clock slew check                Every tree pin at each corner and mode
Power, SLVT, SRAM selects, IR   The targets below, IR per rail
Views                           Hand-off views written and read back
==============================  =================================================

Workloads and power
~~~~~~~~~~~~~~~~~~~

Full load is six-column records of 64 to 512 bytes at the sustained rate,
past record 256 so that the offsets ring wraps. Partial load is
three-column records at one beat every two cycles, and idle is as stated
under Power workloads. The targets are the block's: throughput at least 950
permille, idle at most 15% and partial load at most 45% of full-load
standard-cell power, SLVT at most 28% of cells, static IR at most 3% per
rail at 1.25 times full load, and no macro selected in a cycle without an
access.

Partial-load power misses its limit at every released level because much
of the power follows the beat rate (see Load rates), and that holds here
as well. A full-load record has six fields of about 45.7 bytes, 2.40
captures each, or 14.4 captures in 9.8 cycles. A partial-load record has
three fields of about 93.3 bytes, 3.89 captures each, or 11.7 captures in
18 cycles. Partial load therefore does 0.44 of full load's column captures
(0.38 at eight columns) and 0.55 of its beats. Even with no power that runs
at any load, 45% would need the column captures to carry
(0.55 - 0.45) / (0.55 - 0.44) = 91% of full-load power. The ratio is
measured on the routed design, and if it misses, it is listed with its
figure and this cause.
