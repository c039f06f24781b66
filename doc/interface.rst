=====================================================
fbc_chip: Fail-Bitmap Signature Classifier
=====================================================

Interface
=========

1 Ports
=======

``fbc_chip`` receives fail bitmaps on the capture port, sends records on the result port and is configured over the
register ring. The following table gives its ports. The reset value holds while the port's clock domain is in
``rst_n`` reset.

===============  ====  =====  ==========  =======  ========================================================
Port             Dir   Width  Clock       Reset    Description
===============  ====  =====  ==========  =======  ========================================================
``clk``          in    1                           Core clock, 133 MHz (7.5 ns), 25 MHz in scan shift
``rst_n``        in    1      async                Chip reset, low active
``test_mode``    in    1      static               1 in scan, 0 in func and mbist
``scan_en``      in    1      static               Scan enable
``cap_clk``      in    1                           Capture clock, 100 MHz, forwarded by the sender
``cap_valid``    in    1      cap_clk              A word is presented
``cap_data``     in    32     cap_clk              Fail bits of one word
``cap_ready``    out   1      cap_clk     0        Flow control, sampled one cycle late by the sender
``ring_clk``     in    1                           Ring clock, 25 MHz
``ring_in``      in    1      ring_clk             Ring frames in
``ring_out``     out   1      ring_clk    0        Ring frames out
``res_clk``      out   1                  0        Result clock, ``clk`` / 2
``res_valid``    out   1      res_clk     0        A record byte is presented
``res_data``     out   8      res_clk     0        Record byte
===============  ====  =====  ==========  =======  ========================================================

Every output drives a 10 pF board load. ``rst_n`` should change away from the rising edges of the three input clocks.
``cap_clk`` may run slower than 100 MHz and may stop between words, within the limits of sections 7.2 and 8.

2 Capture port
==============

2.1 Transfer and framing
------------------------

A word is taken at a rising ``cap_clk`` edge at which ``cap_valid`` is 1. ``cap_valid`` and ``cap_data`` are
registered at the port, and the word is counted and written into the FIFO one cycle later. ``cap_ready`` is not part
of the transfer condition. Bit i of word w of row r holds the fail bit of column 32*w + i of row r. Rows come in
ascending order, 4 words a row, 1,024 words a block.

After ``rst_n`` the port is closed until the capture side has seen the core side of the FIFO out of reset, and
``cap_ready`` rises one cycle after that. Words are ignored and not counted while the port is closed. The sender must
therefore keep ``cap_valid`` at 0 after ``rst_n`` until it has sampled ``cap_ready`` high, and the first word it sends
after that is word 0 of the first block.

A 10-bit word counter frames the blocks. From the time the port first opens it counts every word taken, and only
``rst_n`` clears it. The datapath reset, a closed capture port and a full FIFO never stop it. Word index i is the
counter's value when the word is taken, so row = i[9:2] and w = i[1:0]. A block boundary is the point at which the
counter reads 0.

2.2 Flow control
----------------

``cap_ready`` is a register on the capture clock. It is 1 when neither side of the capture FIFO is in reset, the
capture side has seen the core side out of reset, capture is not closed for BIST, and at least 7 entries are free as
seen on the capture side. The word in the port register counts as held, so ``cap_ready`` falls at the rising edge at
which the FIFO and the port register together leave 6 entries free. The sender samples ``cap_ready`` one cycle late and
may send up to 4 more words after the edge at which it fell. A sender that keeps to this and then sends no word until
it has sampled ``cap_ready`` high again never loses a word.

The following table shows a fall of ``cap_ready`` with no word read from the FIFO, starting with 9 entries in use and
a word in the port register.

=========================  =====  =====  =====  =====  =====  =====
Rising edge                k      k+1    k+2    k+3    k+4    k+5
=========================  =====  =====  =====  =====  =====  =====
``cap_valid``              1      1      1      1      1      0
Entries in use after       10     11     12     13     14     15
Port register held after   1      1      1      1      1      0
``cap_ready`` after        0      0      0      0      0      0
=========================  =====  =====  =====  =====  =====  =====

``cap_ready`` rises again once reads have brought the entries in use, with the port register, down to 9 and the read
pointer has crossed the two-flop synchronizer, within 4 capture cycles after the read.

Once the port has opened, words are dropped but still counted while the core side of the FIFO is in a datapath
reset or has not yet been seen out of it. A word that arrives while all 16 entries are full is dropped and sets the overflow flag (``STATUS[0]``).
The counter still counts it, so the framing is kept and the block that lost the word is received with a gap
(section 10).

2.3 Timing
----------

At the pins, ``cap_data`` and ``cap_valid`` are valid from 4.5 ns after a rising ``cap_clk`` edge until 1.0 ns after
the next one, which takes them. ``cap_ready`` changes after a rising edge and is valid 5.0 ns before the second rising
edge after it, where the sender samples it.

3 Result port
=============

``res_clk`` is ``clk`` divided by 2, toggled by a register on the falling edge of ``clk``. ``res_data`` and
``res_valid`` are launched on every second rising ``clk`` edge, 0.5 core cycles after ``res_clk`` has risen, and the
host samples them on the rising edge of ``res_clk``. Each launch thus comes 11.25 ns before the next rise of
``res_clk``, and the outputs hold for 3.75 ns after it. At the pins they are valid from 7.0 ns before to 0 ns after
each rising ``res_clk`` edge.

One byte is sent per ``res_clk`` cycle with ``res_valid`` at 1. The six bytes of a record always go out in six
consecutive cycles, byte 0 first. ``res_valid`` can be 0 between records and between blocks. The port has no flow
control, so the host must take every byte. A record starts only when all six of its bytes are buffered in the result
unit. While ``res_valid`` is 0, ``res_data`` keeps the last byte sent. While the core domain is in ``rst_n`` reset
``res_clk`` is held at 0, and it toggles from the first falling ``clk`` edge after the reset ends. In ``test_mode`` ``res_data`` carries the scan
chain outputs.

4 Records
=========

4.1 Format
----------

Every record is 6 bytes, and bits [7:4] of byte 0 give the class. The following table gives the classes and fields.

=====  ===============  ===========================  ========  =============  ===========  =============  ===========
Class  Name             Byte 0 [3:0]                 Byte 1    Byte 2         Byte 3       Byte 4         Byte 5
=====  ===============  ===========================  ========  =============  ===========  =============  ===========
0      Header           {engine, passes-1 [1:0], 0}  sequence  records after  lines        cycles [15:8]  cycles [7:0]
1      Single bit       0                            row_min   col_min        row_max      col_max        count [7:0]
2      Pair             0                            row_min   col_min        row_max      col_max        count [7:0]
3      Row line         0                            row       count          longest run  0              0
4      Column line      0                            0         column         0            0              0
5      Cross            0                            row       column         row count    row run        0
6      Block signature  {count [8], reason [2:0]}    row_min   col_min        row_max      col_max        count [7:0]
=====  ===============  ===========================  ========  =============  ===========  =============  ===========

The header gives the engine (0 or 1), the number of passes less one, the block sequence number, the number of
records after the header, the lines found (row lines plus column lines, saturating at 255) and the analysis cycles
defined in the *fbc_chip Specification*, section 2.4. A row line record gives the row's unmasked fail count and
longest run from the pass that found it, and the cross record gives the same for its row. A bounding box is given by
its smallest and largest row and column, and a count by the number of fail bits.

4.2 Classes and order
---------------------

Lines and clusters are found by the analysis of the *fbc_chip Specification*, section 2. They are classified as
follows:

- A cluster of 1 bit is a single bit, of 2 bits a pair, and of 3 bits or more a block signature with reason 0.
- Every row line gives a row line record and every column line a column line record.
- A block with exactly one row line and exactly one column line gives one cross record in place of the two line
  records. With two or more lines of either orientation no cross record is made, whether the lines meet or not.
- A block fail gives the header, with 1 record after it, and one block signature that covers the whole bitmap, with
  box (0, 0) to (255, 127) and count 0. Its reason bits are [0] for bits, [1] for clusters and [2] for lines. Bits
  [0] and [1] are both set when the 257th remaining bit also needs a 65th label.

The records of a block leave in this order: the header, the row lines in ascending row order, the column lines in
ascending column order (or the cross), then the clusters. The clusters leave in ascending order of their root label,
but the host must not rely on that order. A block has at most 96 records after its header.

4.3 Blocks
----------

A block that starts while no engine is enabled is discarded whole, up to the next word 0, and gets no sequence number
and no records. Every other block is dispatched and gives records. When word 0 of a block reaches the head of the FIFO,
the dispatcher samples the engine enables and picks the next enabled engine after the one that took the previous block
(engine 0 first after a reset). It then waits in the FIFO's output register, outside the 16 entries, until that engine
has a free bank and the order queue has room. The thresholds of that engine and the line cap are taken when word 0 is
handed to the engine, at the end of the wait. Enables and settings hold for the whole block. The sequence number is 0
for the first dispatched block after ``rst_n`` or a datapath reset and counts up by 1, wrapping at 256. Records leave in
sequence order. Words that arrive after a reset and before the first word 0 are discarded.

A block ends in its engine at word 1023. When word 1023 was lost, the block ends when its engine receives its next
word 0.

5 Register ring
===============

5.1 Frames
----------

Frames enter on ``ring_in``, sampled on rising ``ring_clk`` edges, most significant bit first. The line idles at 0,
and at least one idle bit separates two frames. The following table gives a frame.

=========  ======  ==================================================================
Bits       Field   Meaning
=========  ======  ==================================================================
26         start   1
25         write   1 for a write, 0 for a read
24:17      addr    Register address
16:1       data    Write data, or read data on the way back
0          ack     Sent as 0, set to 1 by the station that holds the address
=========  ======  ==================================================================

``ring_in`` is registered once and then passes three stations (station 0 for the chip registers, stations 1 and 2
for engines 0 and 1), each of which delays the stream by one ``ring_clk`` cycle. ``ring_out`` is the last station's
register. A bit sampled from ``ring_in`` at rising edge n is thus sampled back from ``ring_out`` at rising edge n+4,
or n+3 with one engine. ``ring_clk`` may stop between frames.

On a read the addressed station replaces the data bits with the register's value and sets ack. On a write it sets ack,
passes the data bits on unchanged and takes them into the register as the ack bit passes. An unknown address leaves
the frame unchanged, with ack 0. A write to a read-only register is acknowledged and ignored. Frames that enter while
the ring domain is in reset are lost.

At the pins, ``ring_in`` must be valid 16 ns after the rising ``ring_clk`` edge that launches it, and ``ring_out`` is
valid 16 ns before the rising edge that follows its launch.

5.2 When settings apply
-----------------------

A ring write reaches the core clock through a request and acknowledge handshake. It applies to a block when the core
side has taken it before the dispatcher samples the enables or settings for that block (section 4.3). For the host
this gives two bounds:

- A write whose frame has left ``ring_out`` at least 1 us before word 0 of a block is sent applies to that block and
  every later one. While the core domain is in reset, the 1 us counts from its release.
- A write whose frame starts after word 32 of a block has been taken, with no overflow since, does not apply to that
  block.

Between these bounds either outcome is possible. The requests of CONTROL[8] and CONTROL[9] likewise reach the core
and capture domains within 1 us after the frame has left ``ring_out``. In the other direction, STATUS, E0_MAX_CYCLES,
E0_BIST and their engine 1 counterparts are copied from the core and capture domains continuously, and a read shows
values that are less than 1 us old.

6 Registers
===========

Registers are 16 bits. Bits not listed read 0, and writes to them are ignored, so CONTROL stores only bits [1:0].
With one engine, CONTROL[1] is stored and enables no engine.
The ring registers are reset by ``rst_n`` only. The following table gives the register map.

==========  =================  ======  ========  ==============================================================
Address     Name               Access  Reset     Bits
==========  =================  ======  ========  ==============================================================
0x00        CONTROL            rw      0x0003    [1:0] engine enables, [8] datapath reset, [9] BIST start
0x01        LINE_CAP           rw      0x0020    [5:0] line cap, values above 32 act as 32
0x02        STATUS             ro      0x0000    [0] FIFO overflow, [1] capture closed, [2] BIST running,
                                                 [3] BIST done
0x03        ID                 ro      0xFBC2    Chip identifier, low nibble = number of engines
0x10        E0_ROW_THRESH      rw      0x1020    [15:8] row run threshold, [7:0] row count threshold
0x11        E0_COL_THRESH      rw      0x2040    [15:8] column run threshold, [7:0] column count threshold
0x12        E0_MAX_CYCLES      ro      0x0000    Longest analysis cycles since ``rst_n`` or a datapath reset
0x13        E0_BIST            ro      0x0000    [5:0] fail per SRAM, [13:8] done per SRAM, [15] running
0x20-0x23   E1_*                                 As 0x10-0x13, for engine 1
==========  =================  ======  ========  ==============================================================

A line is found when its value exceeds the threshold. CONTROL[8] and CONTROL[9] act when written with 1 and read
as 0, and a CONTROL write also writes the enables, so the host writes the enables it wants with them. The overflow
flag is sticky and is cleared by ``rst_n`` and by the datapath reset. STATUS[1] is 1 from the block boundary at which
capture closes for BIST until a datapath reset.

The ring keeps its own copy of E0_BIST and E1_BIST. A BIST start write clears the copy and the running BIST updates
it. A datapath reset keeps it, apart from clearing bit 15. STATUS[2] is 1 while the BIST of any engine runs. STATUS[3]
is 1 once every SRAM of every engine is done, and it is cleared by the next BIST start. The six done bits of an engine
are set together when its BIST ends.

The following table gives the SRAM index used by the E0_BIST and E1_BIST bits.

=====  ==========================================
Index  SRAM
=====  ==========================================
0      Bank 0, columns 0 to 63
1      Bank 0, columns 64 to 127
2      Bank 1, columns 0 to 63
3      Bank 1, columns 64 to 127
4      Row summary, 256x16
5      Cluster table, 64x64
=====  ==========================================

7 Resets
========

7.1 Chip reset
--------------

``rst_n`` clears every flop asynchronously. Its minimum low time is 2 ``ring_clk`` cycles (80 ns), and the clocks may
run or stop meanwhile. Each of the core, capture and ring domains leaves reset at the second rising edge of its own
clock after ``rst_n`` rises, in any order between the domains. The first accesses are then as follows:

- ``cap_ready`` rises once the capture side has seen the core side out of reset, within 8 capture cycles after
  ``rst_n`` rises with ``clk`` running, and the sender starts the first block as given in section 2.1,
- the first frame may start at the third rising ``ring_clk`` edge, and the host waits that long, because a frame that
  overlaps the reset release can be misread,
- ``res_clk`` starts toggling at the first falling ``clk`` edge after the core domain leaves reset.

After ``rst_n`` the registers hold their reset values, both engines are enabled, and the dispatcher starts with
engine 0 and sequence number 0.

7.2 Datapath reset
------------------

Writing CONTROL[8] = 1 starts a datapath reset as the ack bit passes station 0. It holds the core datapath in reset
for 8 core cycles (dispatch, engines, BIST controllers, result unit, FIFO read side, order queue, sequence counter)
and the capture datapath for 8 capture cycles (FIFO write side, overflow flag, closed state). Each side times its own
reset from a synchronized request, so ``clk`` and ``cap_clk`` must run from the write frame until the reset has ended,
``cap_clk`` with a period of at most 16 ns. With ``cap_clk`` stopped or slower, blocks from before the reset can be
reported again. The ring registers, the settings and the word counter are kept, so blocks after the reset use the
settings in the ring registers and stay framed. A pending BIST request is cleared. With all clocks running, the reset
has ended in both domains 1 us after the write frame has left ``ring_out``.

Words are discarded from the reset up to the next block boundary, so the block in which the reset lands is lost, as
are the blocks in the FIFO and the engines. Capture resumes with the first block whose word 0 arrives after the reset
has ended in both domains. A block whose word 0 is sent 1 us or more after the write frame has left ``ring_out`` is
taken whole and gets sequence number 0.

The result port registers and ``res_clk`` run on the chip reset and keep going through a datapath reset, so a record
that is being sent can be cut short. Records can follow each other with no gap, so the bytes of a cut record can come
straight after whole records. The host takes the bytes of each run with ``res_valid`` at 1 in groups of six and drops
a last group of fewer than six bytes.

7.3 Behaviour in reset
----------------------

The following table gives what each domain does while in reset. No port accepts a transfer while the logic behind it
is in reset.

=========  ================================================  ================================================
Domain     In ``rst_n`` reset                                In datapath reset
=========  ================================================  ================================================
Core       ``res_clk``, ``res_valid`` and ``res_data`` at 0  ``res_valid`` at 0 from the next byte slot,
                                                             ``res_data`` kept, ``res_clk`` toggles,
                                                             BIST stops
Capture    ``cap_ready`` at 0, words ignored and not         ``cap_ready`` at 0, words discarded and counted
           counted
Ring       ``ring_out`` at 0, frames lost                    Not affected, frames pass and registers keep
                                                             their values
=========  ================================================  ================================================

``cap_ready`` is 0 while either side of the FIFO is in either reset, and it rises within 5 capture cycles after both
sides have left reset, once the capture side has seen the core side's release through its synchronizer. After a
datapath reset it can therefore be 1 while words are still discarded up to the next block boundary.

When ``rst_n`` falls during a datapath reset, the chip reset takes over and no datapath reset remains after it.

8 Memory BIST
=============

BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) at the core clock on all six SRAMs of
each engine in parallel, through their BIST ports, whether the engine is enabled or not. It takes 2,565 core cycles
(19.2 us), 10 operations at each of 256 addresses and the compare pipeline. The 64-word cluster SRAM sits out
addresses 64 to 255. The host runs it as follows:

1. Write CONTROL with bit 9 set and the enables unchanged. The write clears E0_BIST, E1_BIST and STATUS[3:2].
2. Capture closes when the word counter next reads 0, or at once when it reads 0 already, also with no traffic. Capture
   closes only while ``cap_clk`` runs, so BIST waits for it. From then on ``cap_ready`` is 0, every word is discarded,
   and STATUS[1] is 1. Blocks received before that point are analysed and reported. If the sender stops within a block,
   capture stays open and BIST waits. The words that a sender still sends after ``cap_ready`` has fallen at the boundary
   begin a block that is lost whole. It gets no sequence number and no records, also when the sender finishes it after
   step 6.
3. BIST starts in both engines once capture is closed, the FIFO is empty, and dispatch, both engines and the result
   unit are idle. E0_BIST[15], E1_BIST[15] and STATUS[2] are 1 while it runs.
4. Poll STATUS until bit 3 is 1. With no block waiting and ``cap_clk`` running, this happens within 100 us of the write
   frame. The BIST request clears when BIST finishes.
5. Read E0_BIST and E1_BIST. Bits [13:8] read 0x3F, and a 1 in bits [5:0] marks a failing SRAM.
6. Write CONTROL with bit 8 set to reopen capture, and clear the enable of an engine whose SRAMs failed. Capture
   resumes at the next block boundary after the reset, and STATUS[1] clears.

The BIST results stay in the ring registers until the next BIST start, also over the datapath reset of step 6. BIST
overwrites the banks, which is why capture reopens only after a datapath reset. A BIST start written after step 4 and
before step 6 runs BIST again.

9 Scan
======

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at 25 MHz. Every register, including those of the
capture and ring domains, is then clocked from ``clk``. Chain k (k = 0 to 7) enters on ``cap_data[k]`` and leaves on
``res_data[k]``. ``rst_n`` must be held at 1, because it reaches every register's reset directly in ``test_mode``,
and the datapath reset is held inactive. Inputs are valid 10 ns after a rising ``clk`` edge, and outputs are valid
10 ns before the next. The chain lengths are set by scan insertion.

10 Concurrent requests
======================

The following table gives the outcome wherever two requests can meet on one resource.

=====================================  ====================================================================
Requests                               Outcome
=====================================  ====================================================================
Ring write and block start             The bounds of section 5.2. Between them the order is free.
Enable cleared during a block          The block finishes on its engine. Later blocks go to the enabled
                                       engines in turn. The disabled engine sends the records of the blocks
                                       it holds.
No engine enabled at word 0            The block is discarded whole and gets no sequence number.
                                       Enabling an engine during it does not recover it.
Datapath reset and BIST start in one   Both act. The datapath reset is carried out and discards words up to
write                                  the next block boundary, capture closes at that boundary, and BIST
                                       then runs.
BIST start during a datapath reset     The request is kept and acts once the reset has ended.
Datapath reset while BIST is           The reset clears the request and stops BIST, and capture resumes at
requested or running                   the next boundary. Within 1 us E0_BIST[15], E1_BIST[15] and
                                       STATUS[2] are 0. The done bits read 0 and STATUS[3] stays 0, while
                                       the fail bits are not defined.
BIST start and a block in flight       The block is received, analysed and reported, then capture closes at
                                       its end. BIST waits until then.
Words after the BIST close             Discarded and counted. The block that they begin is lost whole, and
                                       the datapath reset discards its remaining words up to the next
                                       boundary.
BIST start while BIST is requested     BIST runs once. The write clears E0_BIST, E1_BIST and STATUS[3:2],
or running                             and a running BIST shows in them again within 1 us. STATUS[3] and
                                       the results follow when BIST ends.
Word while the FIFO is full            The word is dropped, STATUS[0] is set and the word counter keeps
                                       the framing. The records of the block that lost the word are not
                                       defined, and a block that lost word 0 gives none. A block that lost
                                       word 1023 sends its records, and holds back those of every later
                                       block, only when its engine receives its next word 0. A datapath
                                       reset restores the stream.
Engine bank busy or order queue full   Dispatch waits, the FIFO fills and ``cap_ready`` falls. No word is
at word 0                              lost.
Two datapath resets                    A second one written before the first has closed its handshake in
                                       both domains is merged into it. With all clocks running the handshake
                                       closes within 8 ring cycles, well inside one frame, so every later
                                       write is a new reset with the same outcome.
Datapath reset and a record on the     The record can be cut short (section 7.2).
result port
Datapath reset and a settings write    The write applies. Settings are not reset.
Records of both engines ready          Sent in sequence order, as dispatched.
``rst_n`` and any other request        ``rst_n`` wins, and nothing pending survives it.
=====================================  ====================================================================
