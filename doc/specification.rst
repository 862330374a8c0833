Saponite-R2C specification
==========================

Saponite-R2C is the row-to-column pivot engine of a CXL memory-expansion
controller. The controller carries four engines, one for each DDR5 channel,
and this block is one of them. Row-format records arrive on a 256-bit
AXI4-Stream from the memory-side fabric. The block writes the bytes of each
field to a column of its own in memory, and one row of field end offsets for
each record to an offsets table, through a 256-bit AXI4 write master. You set
up and start a job through an AXI4-Lite register port. The block is built
flat in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C), with about 50,000
instances and ten SRAM macros.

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

Egress sends one write beat in every cycle. Ingress accepts one beat in every
cycle while egress keeps up, and a beat that holds bytes of several records
takes one cycle for each record. The ideal cycle count of a stream is the
larger of two counts:

- the ingress cycles, which are the sum over all beats of the number of
  records with bytes in the beat,
- the write beats, which are every column row and offsets row written.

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

At full load the mean record is 288 bytes, which is 9 beats, and a record
boundary falls inside a beat in 31 cases out of 32, which adds a cycle. A
record therefore costs 9.97 ingress cycles. Its body of 270 bytes gives each
column 33.75 bytes, or 1.05 rows, so the eight columns and the offsets take
9.44 write beats a record. Ingress sets the ideal, and egress has 0.53 cycles
a record to spare. The limit of 950 allows 9.97 / 0.95 = 10.49 cycles a
record, or 0.52 cycles of loss.

Single-port limit
~~~~~~~~~~~~~~~~~

Every staging and offsets macro has one port, and every row costs one write
and one read of it. A column that receives a share f of the stream's bytes
for longer than its staging can buffer needs 2f accesses a cycle at one beat
a cycle. When f is above one half, ingress slows to 1 / (2f) beats a cycle,
which is one beat per two cycles as f nears 1. One-field records of 512
bytes at full rate, for example, need 31.9 accesses of column 0 in 17 cycles,
and would give a throughput figure of about 535. The offsets pair has the
same limit per record: each record costs a write and a read of the pair, so
records shorter than 32 bytes are held to about one record per two cycles.
At full load each column's share is about 0.12 and each record has 9.97
cycles for its two offsets accesses, so neither limit applies.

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

A beat that holds bytes of one record takes 6 cycles:

=====  ===============================================  ========
Cycle  Work                                             Unit
=====  ===============================================  ========
1      handshake register at the pins                   ingress
2      record-start loop                                ingress
3      header capture and prefix sum                    parser
4      byte ranges, rotate amounts, fills and counts    parser
5      rotator                                          column
6      merge into the write-combining row               column
=====  ===============================================  ========

The worst beat adds 4 cycles. With 16-byte one-field records, a first record
of 17 bytes and TVALID held high, every beat holds three records. A beat
accepted right behind such a beat waits two cycles for that beat's last two
parts and takes two more for its own, 10 cycles in all. This holds only if
TREADY falls in the cycle after the record-start loop sees a second record
start in a beat, and exactly one more beat (the skid entry) can be accepted
after that decision. A second skid entry would give 13 cycles. The worst case
has no spare cycle, so any stage added to the front end or the column must
come out of another.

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
edge that follows the pin's fall, so every register is reset at the third
edge, and it is released after the fourth edge that follows the pin's rise.
A pulse of L cycles therefore keeps the internal reset asserted for about
L + 2 cycles.

Every clock-gate enable includes the internal reset, so every gated register
sees the edges that reset it, even in idle. Every ready and valid output is
ANDed with the internal reset of its clock, so no port accepts or offers a
transfer while the logic behind it is in reset.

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
balanced within 1% and at most 800 flops each, and the lite domain has one
chain (``scan_in[15]`` to ``scan_out[15]``) that is not held to the balance.
The clock gates take ``scan_en`` on their test enable. The chains are
stitched in the layout, and the RTL ties ``scan_out`` low.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Unit
     - Module
     - Planned cells
     - Function
   * - Ingress
     - ``r2c_ingress``
     - 4,000
     - Pin registers, skid entry, two-beat carry window, record-start loop
   * - Header parser
     - ``r2c_parser``
     - 4,000
     - Header capture, prefix sum of the field lengths, byte ranges, rotate
       amounts, record checks
   * - Column (x8)
     - ``r2c_column``
     - 28,000
     - 32-byte rotator, write-combining row, staging macro and its read path
   * - Offsets
     - ``r2c_offsets``
     - 3,000
     - Offsets row writer and read path over two macros
   * - Egress
     - ``r2c_egress``
     - 6,000
     - Nine-source burst scheduler, read-ahead, AW, W and B channels
   * - Registers and control
     - ``r2c_regs``, ``r2c_control``
     - 5,000
     - AXI4-Lite slave, register file, counters, job state, interrupt
   * - Wrappers
     - ``r2c_sram_64x256``, ``r2c_sram_256x128``, ``r2c_clock_gate``,
       ``r2c_reset_sync``
     -
     - One module for each macro kind, the ICG cell and the synchronizer

The planned total is 50,000 cells. The statement of work accepts 6 to 9
columns after trial synthesis, but the full-load workload has eight fields
and the offsets row of the two 256x128 macros holds exactly eight 32-bit
offsets. ``COLUMNS`` therefore stays at 8, and trial synthesis records the
cell count against the estimate instead of moving it.

Front end
~~~~~~~~~

The front end is ingress and the header parser, clocked by one gate. Ingress
registers every ``s_axis_*`` input at the pins, holds one skid entry for the
beat that can arrive after TREADY is decided low, and keeps the previous beat
beside the current one in a two-beat carry window, so that a header that
straddles a beat boundary, or a record length that starts at lane 31, can be
read.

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

With the parser's outputs valid in cycle t, a column rotates the slice into
its lane order and registers it at the end of t. In cycle t + 1 it merges the
new bytes into its open row. A completed row, or a non-empty open row at the
flush, is loaded into the macro's input registers at the end of t + 1, and
the macro writes it at the end of t + 2. The staging macro is a ring of 64
rows. Each column counts its stored rows (rows written and not yet requested
by egress) and raises its almost-full flag from that count.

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
which ``r2c_regs`` registers again to drive ``irq``. At START, control
sends a one-cycle clear that resets the job state of every unit (pointers,
fill counts and flags), then holds the job running until egress reports
that every row is written and every response received.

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
     - Clock gates, each holding the ICG cell ``u_icg``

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
at SS (an estimate), and each macro's read data is registered beside its
output pins. That register has 889 - 330 - 27 = 532 ps, about 500 ps after
its setup, for a short wire (estimate). The long path to egress starts from
the register and has a whole cycle.

A read takes three cycles. With egress's read request in cycle k, the
macro's input registers load the read at the end of k, the macro reads at
the end of k + 1, the register beside it loads the data at the end of k + 2,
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
cost about 0.9 write beats a record, more than the 0.53 cycles that egress
has to spare. Egress therefore reads one row in every cycle into a read-ahead
of eight rows with reorder slots in front of the W channel. In a cycle in
which the current burst's macro is written, egress reads a row of the next
burst from another macro into the slot of its place in the W order, so the W
beats keep their order.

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

There are eleven clock gates near the root: one for the front end, one for
each column, one for the offsets and one for egress. The register port, job
control and the reset synchronizers run on the free clocks. Each gated unit
drives its gate's enable as the OR of register outputs only:

- the internal reset and the clear at START,
- the upstream registers that hand it work at the end of the current cycle
  (for a column the parser's slice and flush and egress's read request),
- its own registers that show its pipeline still holds work (for egress a
  pending-work register, set from the job's start until done).

The gate therefore opens in the cycle in which the unit's registers must
capture, and stays open until the unit is empty. The enable must come
straight from registers, because the gate sits near the root and sees the
early clock there, while its enable is launched by a register at the end of
the tree. An enable from logic late in the cycle would miss the gate's
setup.

In idle only the root trunk, the reset synchronizers, job control and the
lite domain toggle. The budgets are these:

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

Floorplan
---------

The outline is a 1.6:1 rectangle at 53% starting utilization, which counts
the cells and macros over the core area. For a cell area A\ :sub:`c` and a
macro area A\ :sub:`m`, the core area is A = (A\ :sub:`c` + A\ :sub:`m`) /
0.53, its width sqrt(1.6 A) and its height sqrt(A / 1.6).

=====================================  ==============
Quantity                               Value
=====================================  ==============
Cells, 50,000 at 0.125 um2             6,250 um2
Eight 64x256 macros                    12,449 um2
Two 256x128 macros                     2,809 um2
Core area at 53%                       40,580 um2
Core, width x height                   about 255 x 159 um
=====================================  ==============

Trial synthesis replaces the cell area, the floorplan script computes the
outline from the synthesized netlist, and the outline is frozen with the
RTL. Utilization then grows. The scan swap adds 0.073 um2 a flop (SDFHx1
against DFFHQNx1), 2.2 points for 12,000 flops, and the hold buffers at the
macro inputs may add about as much (estimate). Taps, the clock tree and
timing repair come on top.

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

The macros fill 166.4 um of the 255 um width, which leaves about 88.6 um for
the three channels. Beside each row of macros, a column channel holds two
columns (about 7,000 instances, 875 um2) and the hold buffers of two macros
(about 170 um2, estimate) over 46.8 um, so at 60% density it needs about 37
um. The offsets channel needs about 9 um. That is 83 um of the 88.6, so the
channels are tight, and the column logic may spill into the strip below the
macros. Routing is the scarcer resource in the channels. Below the macros a
strip of about 65 um holds the register port, ingress, parser and egress, at
about 14% cell density. Macros lie on the placement grid and flush with the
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
only. Hold is met at FF as well. Port budgets count from the mean clock
arrival at the port registers, so the tree's insertion delay does not come
off them.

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
   * - Write and TREADY outputs, register to pin
     - about 400 ps
     - 507 ps less about 95 ps of clock to output at SS and the port
       registers' skew. The output registers sit at the pins.
   * - Register port, in and out
     - 861 ps
     - 1778 - 890 - 27 ps on each side of the ``lite_clk`` registers.
   * - Between the two clocks
     - 889 ps
     - One core period, the worst case, for a path launched on a core edge
       that is not a lite edge.
   * - Macro read to the register beside it
     - about 500 ps (estimate)
     - 889 - 330 - 27 = 532 ps, less setup.
   * - Clock gate enable
     - from a register
     - 889 - 27 ps, less the gate's setup and the difference between the
       leaf and gate clock arrivals. The clock tree run gives the
       difference.
   * - Scan shift
     - 2 ns in and out
     - Of the 10 ns shift period, on every port.

The per-column outputs of the parser fan out across the die and are
registers. The rotator is five levels of 2-to-1 multiplexers over 256 bits,
whose select lines each drive 256 loads.

Flop and scan budget
~~~~~~~~~~~~~~~~~~~~

The 15 core chains of at most 800 flops hold at most 12,000 core flops. The
registers that the data path needs take most of that: four 256-bit registers
in each column (rotated data, open row, macro write data, read data) make
8,192 flops, the offsets unit's three 256-bit registers 768, and the eight
rows of the read-ahead 2,048. That is 11,008 before the ingress pin
registers, skid entry and carry window, the parser's pipeline, the egress
output registers and the register file. Trial synthesis gives the count. If
it is above 12,000, either the chains grow beyond 800 flops, which lengthens
the shift time in proportion, or flops must be saved in the units. The lite
domain holds about 150 flops in its own chain.
