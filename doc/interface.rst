Saponite-R2C interface
======================

Saponite-R2C takes row-format records from an AXI4-Stream slave port and
writes each field of every record to its own column in memory through an
AXI4 write master. You set up and start a job through an AXI4-Lite slave
port on a clock of half the core frequency. This document gives what is
seen at the ports and in the registers, in enough detail to verify the
block from it. The record format, the error rules and the throughput rule
are given in the specification, which this document follows.

Ports
-----

Every port is synchronous to the clock in the third column. Inputs are
sampled and outputs are launched by a register of that clock, except the
clocks and the resets. The scan ports are used only in scan shift mode,
with both clocks at 10 ns.

============================  =====  =========  ==========================================
Port                          Dir    Clock      Description
============================  =====  =========  ==========================================
``core_clk``                  in                Core clock, 1.125 GHz
``lite_clk``                  in                Register port clock, ``core_clk`` divided
                                                by two outside the block, rising edges on
                                                every other ``core_clk`` rising edge
``core_rst_n``                in     async      Core reset, active low, also ARESETn of
                                                both AXI4 ports
``lite_rst_n``                in     async      Register port reset, active low, ARESETn
                                                of the AXI4-Lite port
``s_axis_tdata[255:0]``       in     core       Stream data, byte 0 in bits 7:0
``s_axis_tkeep[31:0]``        in     core       Byte qualifiers
``s_axis_tlast``              in     core       Last beat of the job's stream
``s_axis_tvalid``             in     core
``s_axis_tready``             out    core
``m_axi_awaddr[47:0]``        out    core       Burst address, 32-byte aligned
``m_axi_awlen[7:0]``          out    core       Beats minus one, 0 to 15
``m_axi_awvalid``             out    core
``m_axi_awready``             in     core
``m_axi_wdata[255:0]``        out    core
``m_axi_wstrb[31:0]``         out    core
``m_axi_wlast``               out    core
``m_axi_wvalid``              out    core
``m_axi_wready``              in     core
``m_axi_bresp[1:0]``          in     core
``m_axi_bvalid``              in     core
``m_axi_bready``              out    core
``s_axil_awaddr[11:0]``       in     lite
``s_axil_awvalid``            in     lite
``s_axil_awready``            out    lite
``s_axil_wdata[31:0]``        in     lite
``s_axil_wstrb[3:0]``         in     lite
``s_axil_wvalid``             in     lite
``s_axil_wready``             out    lite
``s_axil_bresp[1:0]``         out    lite       OKAY (0) or SLVERR (2)
``s_axil_bvalid``             out    lite
``s_axil_bready``             in     lite
``s_axil_araddr[11:0]``       in     lite
``s_axil_arvalid``            in     lite
``s_axil_arready``            out    lite
``s_axil_rdata[31:0]``        out    lite
``s_axil_rresp[1:0]``         out    lite       OKAY (0) or SLVERR (2)
``s_axil_rvalid``             out    lite
``s_axil_rready``             in     lite
``irq``                       out    lite       Interrupt, level, active high
``scan_en``                   in     shift      Scan shift enable, 0 in functional mode
``scan_in[15:0]``             in     shift      Scan chain inputs, chains 0 to 14 on
                                                ``core_clk``, chain 15 on ``lite_clk``
``scan_out[15:0]``            out    shift      Scan chain outputs
============================  =====  =========  ==========================================

The write master issues only INCR bursts of full 32-byte beats, so AWSIZE
and AWBURST are not ports and take their AXI4 defaults. AWID, BID, AWPROT,
AWCACHE, AWLOCK and the AXI4-Lite PROT signals are not used. The master
never reads.

Registers
---------

Addresses are byte addresses on the AXI4-Lite port. Address bits 1:0 are
ignored. Every register is 32 bits wide, and a bit not listed reads as 0
and ignores writes. A write sets the bytes whose WSTRB bit is 1. CONTROL
and IRQ_STATUS act on a write only if WSTRB[0] is 1.

=========  ==================  ======  ===========  =====================================
Address    Name                Access  Reset        Description
=========  ==================  ======  ===========  =====================================
0x000      ID                  RO      0x52324302   Block identifier, revision in bits 7:0
0x004      CONTROL             WO      0            Bit 0 START: writing 1 starts a job,
                                                    reads as 0
0x008      STATUS              RO      0            Bit 0 BUSY, bit 1 DONE, bit 2 ERROR,
                                                    bits 11:8 ERROR_CODE
0x00C      FIELDS              RW      8            Bits 3:0, fields per record (1 to 8)
0x010      IRQ_ENABLE          RW      0            Bit 0 enables ``irq`` on IRQ_STATUS
                                                    bit 0, bit 1 on IRQ_STATUS bit 1
0x014      IRQ_STATUS          RW1C    0            Bit 0 DONE, set at the end of every
                                                    job. Bit 1 ERROR, set at the end of
                                                    a job with ERROR_CODE not 0
0x020      OFFSET_BASE_LO      RW      0            Bits 31:5 of the offsets base address
0x024      OFFSET_BASE_HI      RW      0            Bits 15:0 are address bits 47:32
0x040+8c   COLUMN_BASE_LO[c]   RW      0            Bits 31:5 of column c's base address,
                                                    c = 0 to 7
0x044+8c   COLUMN_BASE_HI[c]   RW      0            Bits 15:0 are address bits 47:32
0x080      RECORDS             RO      0            Records completed in the job
0x084      BEATS_IN            RO      0            Stream beats accepted in the job
0x088      WRITE_BEATS         RO      0            W beats sent in the job
0x08C      BURSTS              RO      0            AW transfers sent in the job
0x090      STALL_CYCLES        RO      0            BUSY cycles after the first with
                                                    TVALID high and TREADY low
0x094      JOB_CYCLES          RO      0            Core cycles in which BUSY is 1
0x0C0+4c   COLUMN_BYTES[c]     RO      0            Bytes written to column c in the job,
                                                    c = 0 to 7
=========  ==================  ======  ===========  =====================================

Bits 4:0 of the base address registers read as 0, so every base address
is 32-byte aligned. The counters and COLUMN_BYTES are 32 bits, wrap
around, are cleared when a job starts and keep their values after it
ends, except that STALL_CYCLES counts a stall of the job's last cycle in
the first cycle after DONE, because the stall is registered before it is
counted. From release 1.4, STALL_CYCLES and JOB_CYCLES stop at 0xFFFFFFFF
instead (see ECO 2 (release 1.4)). STATUS.ERROR is 1 exactly when
ERROR_CODE is not 0.

BEATS_IN, WRITE_BEATS and BURSTS count a transfer one core cycle after it.
RECORDS and COLUMN_BYTES count a record and its bytes when the front end
takes them, so during a job they run ahead of the W channel, and at DONE
every byte and row that they count has been written.

The ID register gives the revision of the register map in its low byte.
Release 1.1 reads 0x52324301 and has bit 0 alone in IRQ_ENABLE and
IRQ_STATUS, where bit 1 reads as 0 and ignores writes. Release 1.2 (ECO
1) reads 0x52324302 and has bit 1 in both registers as well, and release
1.4 (ECO 2) reads 0x52324303. A driver should check the low byte of ID
before it uses bit 1. The six-column engine of release 1.5 reads
0x52324310, gives its column count in FIELDS bits 11:8 and answers OKAY at
the registers of columns 6 and 7 (see Six-column derivative (release 1.5)).

Software written for release 1.1 runs unchanged on release 1.2 if it
writes 0 to IRQ_ENABLE bits 31:1, tests IRQ_STATUS bit 0 alone, and
clears IRQ_STATUS with 0x1 or with the value that it read. A driver that
writes 0xFFFFFFFF to IRQ_ENABLE and clears with 0x1 is interrupted
again without end after a job with an error, because bit 1 stays set.
A driver that waits for IRQ_STATUS to be non-zero returns early after
such a job, for the same reason.

An access to an address that is not in the table is answered with SLVERR.
A read then returns 0, and a write changes nothing. A write to a
read-only register changes nothing and is answered with OKAY.

Jobs
----

To run a job, you write FIELDS and the base addresses, then write 1 to
CONTROL.START. The block clears its data path, the counters, DONE and
ERROR_CODE, sets BUSY, and then accepts stream beats. The job ends when
the beat with TLAST has been processed, every column's last row has been
written and every write has its response. BUSY then falls and DONE and
IRQ_STATUS bit 0 are set in the same cycle. IRQ_STATUS bit 1 is set at
the same edge exactly when the ERROR_CODE that STATUS shows together with
DONE is not 0, for every code from 1 to 7. ERROR_CODE has its final value
at least one core cycle before that edge, also for an error in the job's
last write response. A job that ends without an error leaves bit 1 as it
was, and START does not clear it. ERROR_CODE belongs to the last job
started and is cleared by START, so a handler must read STATUS before the
next START to learn why a job failed.

``irq`` is (IRQ_STATUS bit 0 AND IRQ_ENABLE bit 0) OR (IRQ_STATUS bit 1
AND IRQ_ENABLE bit 1). The OR is registered on ``core_clk`` and then
launched to the pin by a ``lite_clk`` register. ``irq`` therefore takes
the new value at the second ``core_clk`` edge after the edge that changes
IRQ_STATUS or IRQ_ENABLE when that second edge is also a ``lite_clk``
edge, and at the third otherwise. For a register write this is the
``lite_clk`` edge at which BVALID rises or the next one, so a handler that
must see ``irq`` low before it returns reads IRQ_STATUS back first.

Each status bit is cleared by a write with WSTRB[0] set and a 1 in that
bit, and a 0 leaves its bit unchanged. An interrupt handler reads
IRQ_STATUS, then STATUS for the code, and writes back the IRQ_STATUS
value that it read. Clear IRQ_STATUS before you set IRQ_ENABLE bit 1,
because a bit 1 left from an earlier job raises ``irq`` at once.

``s_axis_tready`` is low whenever no job is running, and from the cycle
after the TLAST beat's transfer to the end of the job. Beats sent before
START wait.

Error codes
-----------

An error ends the job's processing of records. The rest of the stream is
accepted and dropped up to and including the TLAST beat, the data
already accepted is written, and the job then ends with DONE and the
code in STATUS.ERROR_CODE. Only the first error's code is kept, and where one record or beat
breaks several rules at once, the lowest code is kept.

====  =================  =====================================================
Code  Name               Cause
====  =================  =====================================================
0     NONE               No error
1     RECORD_SHORT       A record length below 16 bytes
2     RECORD_HEADER      A record length below the header length, 2 + 2 x FIELDS
3     FIELD_SUM          Header plus field lengths differ from the record length
4     KEEP               TKEEP not all ones on a beat without TLAST, or not a
                         non-empty contiguous run from byte 0 on the TLAST beat
5     LAST               TLAST before the end of a record, including inside a
                         header
6     WRITE_RESPONSE     A write response other than OKAY
7     CONFIG             START with FIELDS equal to 0 or above 8
====  =================  =====================================================

After an error, the offsets rows of exactly the records that ended before
the record with the error are written, and each column holds at least
the bytes that those rows give. Bytes of the failing record can also be
written, up to its last accepted byte, and with code 4 no byte at or
after the bad beat's first null byte. Code 7 is set at START, and no
record is processed. With code 4, the failing record is the one in
progress at the bad beat's first byte, so no record that ends in that
beat is counted. After code 6 the block still completes every burst
that it has started and waits for every response, and which later rows
are written is not specified, and RECORDS and COLUMN_BYTES count the
offsets rows and column bytes that are written.

Output layout
-------------

Column c receives the bytes of field c of every record, concatenated in
record order, written from COLUMN_BASE[c]. Row k of column c, bytes 32k
to 32k+31 of the column, goes to COLUMN_BASE[c] + 32k. Every row is
written exactly once with all 32 strobes set, except the column's last
row, whose strobes are set for its valid bytes only, starting at byte 0.
A column with no bytes is not written. A field length of 0 is legal and
adds no bytes to its column.

Record r writes one offsets row at OFFSET_BASE + 32r. Its 32-bit word c
(bytes 4c to 4c+3, little-endian) is COLUMN_BYTES[c] after record r, and
0 for c at or above FIELDS. Offsets rows are written with all strobes.

Every burst is INCR, AWLEN 0 to 15, of consecutive rows of one column or
of the offsets, and never crosses a 4 KB boundary. The order of bursts
between columns and offsets is free. Within one column, and within the
offsets, rows are written in ascending address order. Write responses
may return in any timing, and BREADY is high whenever
the block is out of reset.

Resets
------

Both resets are asserted asynchronously at the pin and take effect
inside the block synchronously, within three cycles of their own clock.
Release is synchronous, four cycles of the reset's own clock after the
pin rises. Each reset must be held low for at least 8 cycles of its own
clock (8 ``core_clk`` cycles for ``core_rst_n``, 8 ``lite_clk`` cycles
for ``lite_rst_n``). A shorter pulse has no specified effect.

``core_rst_n`` alone aborts any job, returns every core register and
counter to its reset value and clears the data path. It is the ARESETn
of the AXI4-Stream and AXI4 ports, so a burst cut by it is abandoned on
both sides and no response is owed after it. While the core reset is
active inside the block, ``s_axis_tready``, ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_bready`` are low, and from the first
``lite_clk`` edge after it takes effect the AXI4-Lite port holds
AWREADY, WREADY and ARREADY low. An AXI4-Lite access that the port has
not answered when the core reset takes effect is answered with SLVERR
(RDATA 0) and has no effect. One answered before then is answered as
usual. The register port accepts a new access only after both the core
reset has ended and no access is left to answer.

``lite_rst_n`` alone returns the AXI4-Lite port and ``irq`` to reset
(every READY and VALID output low while it is active) and cancels an
access that has not reached the core registers. A running job goes on,
and the core registers keep their values. An access whose write had
already reached the core registers keeps its effect, and its response
is not given.

Both resets together act as ``core_rst_n`` alone plus ``lite_rst_n``
alone.

Because a reset takes effect at a clock edge, a VALID output can stay
high for up to three cycles of its clock after the reset pin falls. The
far end of the interface is in reset by then, since it shares the reset,
and ignores it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Write to FIELDS or a base register while BUSY
     - Ignored, answered with SLVERR
   * - START while BUSY
     - Ignored, answered with SLVERR, the running job is unchanged
   * - Write to CONTROL while BUSY without START (bit 0 or WSTRB[0] is 0)
     - No effect, answered with OKAY
   * - START with FIELDS 0 or above 8
     - The job starts and ends with code 7
   * - Write of 1 to IRQ_STATUS bit 0 in the cycle in which a job ends
     - The job end wins, and bit 0 stays set
   * - Write of 1 to IRQ_STATUS bit 1 in the cycle in which a job ends
     - The job end wins when the job ends with an error, and bit 1 stays
       set. When it ends without one, bit 1 is cleared
   * - Write to IRQ_ENABLE in the cycle in which a job ends
     - The new enables and the new status bits are both taken, and ``irq``
       follows them as for any change of the two
   * - Write response error on the job's last burst
     - ERROR_CODE is 6 before DONE is set, and IRQ_STATUS bit 1 is set with
       bit 0
   * - START after a job that ended with an error, before the handler has
       run
     - ERROR_CODE is cleared and IRQ_STATUS bit 1 stays set, so the failed
       job's code is lost
   * - ``core_rst_n`` alone at the end of a job
     - The reset wins. Whether the job ended just before the reset took
       effect or was aborted by it, IRQ_STATUS and IRQ_ENABLE are 0 after
       the reset. ``irq`` can pulse for one ``lite_clk`` cycle after the
       pin falls, and is low from the third ``lite_clk`` edge after it
   * - ``lite_rst_n`` alone while a job ends
     - The job ends and sets IRQ_STATUS as usual. ``irq`` is low from the
       third ``lite_clk`` edge after the pin falls, and follows IRQ_STATUS
       and IRQ_ENABLE again from the fifth ``lite_clk`` edge after it rises
   * - Read of a counter while BUSY
     - The value at one core cycle during the access, each register read on
       its own
   * - A write and a read both waiting on the AXI4-Lite port in the same
       ``lite_clk`` cycle
     - The write is carried out first
   * - AW and W of one write arrive in different cycles
     - The write is carried out when both have arrived, and each channel
       takes at most one transfer until the response
   * - A column write and an egress read of the same staging macro in one
       cycle
     - The write takes the macro, because nothing after the stream
       handshake may stall. The read of another macro's row can be done
       instead, and the order of the W beats is unchanged
   * - A record ends and the offsets pair is read in one cycle
     - As for a column macro
   * - An error while a previous error's job is still draining
     - Only the first code is kept

ECO 2 (release 1.4)
-------------------

Release 1.4 (ECO 2) is a metal-only change of the spare-cell base that the
specification describes under Spare-cell base. It changes the value of ID and makes
STALL_CYCLES and JOB_CYCLES stop at all ones. Nothing else at the ports or
in the registers changes.

ID reads 0x52324303 on ECO 2 and 0x52324302 on the base, which has release
1.2's register map. Check the low byte of ID before you rely on the
counters stopping.

JOB_CYCLES (0x094) and STALL_CYCLES (0x090) stop at 0xFFFFFFFF instead of
wrapping to 0, and START clears them as before. A read of 0xFFFFFFFF means
at least that many cycles. At 1.2 GHz a 32-bit count of cycles wraps after
2^32 / 1.2 GHz = 3.58 s, which a long or stalled job can exceed. The other
counters and COLUMN_BYTES still wrap.

Each of the two counters has a saturation register. It is set in the cycle
in which the count steps from 0xFFFFFFFE to 0xFFFFFFFF and then stops the
counter's clock gate. Only the counters' clear, one core cycle after
START, and the core reset clear it. JOB_CYCLES is split into a low 4-bit
part and a high 28-bit part behind two clock gates. Its saturation register
is set when the high part is all ones, the low part is 0xE and the job
runs, and it stops both gates.

=====================================  ==================================================
Case                                   Outcome
=====================================  ==================================================
START in the cycle of saturation       The clear, one core cycle after START as for
                                       every counter, wins. The count restarts from 0,
                                       JOB_CYCLES from 1, and can saturate again.
                                       JOB_CYCLES itself cannot saturate in that
                                       cycle, because it counts only while BUSY
A count at 0xFFFFFFFE when a job ends  JOB_CYCLES counts only while the job runs, so it
                                       keeps 0xFFFFFFFE until the next START clears it.
                                       STALL_CYCLES counts a stall of the job's last
                                       cycle one cycle late, in the first cycle after
                                       DONE, so it can still step to 0xFFFFFFFF and
                                       saturate then. A read carried out in that cycle
                                       returns 0xFFFFFFFE, and a later one 0xFFFFFFFF.
                                       With no such stall it keeps 0xFFFFFFFE
``core_rst_n`` alone at saturation     Both counters and their saturation registers are
                                       cleared, and the counters read 0
``lite_rst_n`` alone at saturation     The counters are in the core domain and keep
                                       0xFFFFFFFF, still saturated
JOB_CYCLES steps to 0xFFFFFFFF         Both gates stop, so the value stays exactly
                                       0xFFFFFFFF. It reads neither 0xFFFFFFF0 or
                                       0xFFFFFFF1 (the low part wrapping) nor
                                       0x0000000F or 0x0000001F (the carry stepping the
                                       high part on)
=====================================  ==================================================

Six-column derivative (release 1.5)
-----------------------------------

Release 1.5 adds a six-column engine with ECO 2's function (see ECO 2
(release 1.4)) for channels whose records hold at most six fields. Its
ports, resets, jobs, record format and output layout are those of the
eight-column engine, and its clocks are release 1.2's (``core_clk`` at
1.125 GHz). This section gives what differs. Column c
receives field c for c = 0 to 5, and no column 6 or 7 is ever written.

=========  ==================  ======  ==========  ==========================================
Address    Name                Access  Reset       On the six-column engine
=========  ==================  ======  ==========  ==========================================
0x000      ID                  RO      0x52324310  Revision 0x10 in bits 7:0
0x00C      FIELDS              RW      0x00000606  Bits 3:0, fields per record, 1 to 6 accepted
                                                   at START. Bits 11:8, COLUMNS, read-only,
                                                   read 6
0x040+8c   COLUMN_BASE_LO[c]   RW      0           c = 0 to 5 as released. For c = 6 and 7 a
                                                   read returns 0 and a write changes nothing,
                                                   both with OKAY in every state, BUSY
                                                   included
0x044+8c   COLUMN_BASE_HI[c]   RW      0           As COLUMN_BASE_LO[c]
0x0C0+4c   COLUMN_BYTES[c]     RO      0           c = 0 to 5 as released. For c = 6 and 7 a
                                                   read returns 0 with OKAY in every state
=========  ==================  ======  ==========  ==========================================

FIELDS bits 11:8 read 0 on every released engine, and 0 there means eight
columns. A write to FIELDS changes bits 3:0 alone when WSTRB[0] is 1, and
bits 11:8 ignore it. Every other address keeps its released access and
response, so an address outside the released map still answers SLVERR.

====  =================  ==================================================
Code  Name               On the six-column engine
====  =================  ==================================================
2     RECORD_HEADER      Cannot occur. A header holds at most 2 + 2 x 6 =
                         14 bytes, so a record that passes code 1 (16 bytes
                         or more) always holds its header
7     CONFIG             START with FIELDS equal to 0 or above 6
====  =================  ==================================================

Each offsets row is written as 32 bytes with every WSTRB bit set. Words 0
to 5 follow the released rule (COLUMN_BYTES[c] after the record, or 0 for
c at or above FIELDS), and bytes 24 to 31 (words 6 and 7) are always 0.

To serve both engines, a driver does the following:

* It reads FIELDS bits 11:8 once after reset and takes 0 as eight columns.
* It programs FIELDS at most that count, and the base registers of those
  columns only. A value above the count is stored and read back, and the
  next START ends the job with code 7.
* It reads the low byte of ID for the register map's features. 0x10 and
  above belong to the six-column line, which has bit 1 of IRQ_ENABLE and
  IRQ_STATUS and the stopping counters of revision 0x03. The eight-column
  line uses 0x04 to 0x0F for its later changes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Write to FIELDS while BUSY
     - Ignored and answered with SLVERR, as on the released engines. Bits
       11:8 read 6 throughout
   * - Write to FIELDS while idle with bits 11:8 other than 6
     - Bits 3:0 take the write, bits 11:8 still read 6, and the write is
       answered with OKAY
   * - START with FIELDS 0 or 7 to 15
     - The job starts and ends with code 7, and no record is processed
   * - Write to COLUMN_BASE_LO[c] or COLUMN_BASE_HI[c] while BUSY
     - SLVERR and no change for c = 0 to 5, as released. OKAY and no change
       for c = 6 and 7
   * - Write to a register of column 6 or 7 and a START, one after the other
     - The port takes one write at a time, so the two never share a cycle.
       The column register write answers OKAY and changes nothing, before
       or after START, and the job is not affected
   * - START and a read of a register of column 6 or 7 waiting in the same
       ``lite_clk`` cycle
     - The write is carried out first, as for any write and read. The read
       returns 0 with OKAY
   * - Read of COLUMN_BYTES[6] or COLUMN_BYTES[7] during a job
     - 0 with OKAY
   * - Read of FIELDS during a job
     - The job's FIELDS in bits 3:0 and 6 in bits 11:8
