====================
Pequin-OVD interface
====================

1 Ports
=======

The block ``ovd`` has one parameter, ``ARRAY_WIDTH`` (2 or 4, default 4). All
ports are synchronous to ``clk``, except the AXI4-Lite ports, which are
synchronous to ``clk_axi``. Every output except ``scan_out`` is driven
straight from a register. The port budgets are derived in doc/specification.rst,
section 12.2, and the pin edges and layers in section 9 of that document.

1.1 Core and test ports
-----------------------

The clock, reset and test ports are listed in the following table.

===============  ===  =====  ============================================================
Port             Dir  Width  Description
===============  ===  =====  ============================================================
``clk``          in   1      core clock, 1.066 GHz
``rst_n``        in   1      core reset, active low, synchronous to ``clk``
``axi_phase``    in   1      phase of the NPU's 533 MHz clock (section 2)
``test_mode``    in   1      1 in scan modes, where ``clk_axi`` follows every ``clk`` pulse
``scan_en``      in   1      scan shift enable and test enable of every clock gate
``scan_in``      in   16     scan chain inputs
``scan_out``     out  16     scan chain outputs
===============  ===  =====  ============================================================

``test_mode`` and ``scan_en`` are 0 in the functional mode.

1.2 Feature stream
------------------

The feature stream carries the BEV cells of the strip, as listed below.

==============  ===  =====  ==========================================
Port            Dir  Width  Description
==============  ===  =====  ==========================================
``feat_valid``  in   1      a beat is offered
``feat_data``   in   256    beat of 32 INT8 channels (section 3)
``feat_ready``  out  1      the beat is taken
==============  ===  =====  ==========================================

1.3 AXI4-Lite
-------------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. It has no
protection inputs. Its ports are listed below.

==================  ===  =====  ============================================
Port                Dir  Width  Description
==================  ===  =====  ============================================
``s_axi_aresetn``   in   1      AXI4-Lite reset, active low, on ``clk_axi``
``s_axi_awvalid``   in   1      write address valid
``s_axi_awready``   out  1      write address ready
``s_axi_awaddr``    in   12     write address
``s_axi_wvalid``    in   1      write data valid
``s_axi_wready``    out  1      write data ready
``s_axi_wdata``     in   32     write data
``s_axi_wstrb``     in   4      byte strobes
``s_axi_bvalid``    out  1      write response valid
``s_axi_bready``    in   1      write response ready
``s_axi_bresp``     out  2      ``2'b00`` OKAY or ``2'b10`` SLVERR
``s_axi_arvalid``   in   1      read address valid
``s_axi_arready``   out  1      read address ready
``s_axi_araddr``    in   12     read address
``s_axi_rvalid``    out  1      read data valid
``s_axi_rready``    in   1      read data ready
``s_axi_rdata``     out  32     read data
``s_axi_rresp``     out  2      ``2'b00`` OKAY or ``2'b10`` SLVERR
==================  ===  =====  ============================================

1.4 Halo links
--------------

Each long edge has one receive and one transmit link of 64 bits. The west
ports are listed below, and the east ports are the same with the prefix
``east_``.

=================  ===  =====  ===============================================
Port               Dir  Width  Description
=================  ===  =====  ===============================================
``west_rx_valid``  in   1      a word from the west neighbour is offered
``west_rx_data``   in   64     eastbound halo word
``west_rx_ready``  out  1      the word is taken
``west_tx_valid``  out  1      a word for the west neighbour is offered
``west_tx_data``   out  64     westbound halo word
``west_tx_ready``  in   1      the west neighbour takes the word
=================  ===  =====  ===============================================

1.5 Records
-----------

Records leave on the south edge through the ports below.

=============  ===  =====  ================================
Port           Dir  Width  Description
=============  ===  =====  ================================
``rec_valid``  out  1      a record is offered
``rec_data``   out  64     record (section 5)
``rec_ready``  in   1      the record is taken
=============  ===  =====  ================================

1.6 Handshake rule
------------------

The feature stream, the halo links, the records and every AXI4-Lite channel
use valid and ready. A transfer happens at each rising edge of the port's
clock at which both are high. Once valid is high, valid and the data stay
unchanged until the transfer. The block keeps this rule on its own outputs
and expects it on its inputs.

2 Clock phase
=============

The NPU's clock controller drives ``axi_phase`` high for exactly one ``clk``
cycle in every two, in the cycle that begins at each rising edge of the NPU's
own 533 MHz AXI4-Lite clock. The block builds ``clk_axi`` from it, as shown
in the following table for the ``clk`` edges e0 to e4.

========================  ======  ======  ======  ======  ======
Cycle beginning at        e0      e1      e2      e3      e4
========================  ======  ======  ======  ======  ======
NPU 533 MHz clock         rises           rises           rises
``axi_phase``             1       0       1       0       1
divider enable            0       1       0       1       0
``clk_axi``                               pulse           pulse
========================  ======  ======  ======  ======  ======

``clk_axi`` thus rises together with the NPU's AXI4-Lite clock, and the
AXI4-Lite ports are timed against it. The ``clk`` edges at which ``clk_axi``
rises (e2 and e4 above) are called even edges, and the others odd edges. The
divider enable has no reset and settles in the first cycle in which
``axi_phase`` is low. If ``axi_phase`` sticks high, ``clk_axi`` still pulses
at most every second cycle, but its phase is then no longer tied to the NPU
clock.

3 Feature stream
================

A cell of 128 channels arrives as four beats. Channel ``8z + j`` of the cell
is channel ``j`` of voxel ``z``. The contents of each beat are given in the
following table.

======  ===============  ============
Beat    Channels         Voxels
======  ===============  ============
0       0 to 31          0 to 3
1       32 to 63         4 to 7
2       64 to 95         8 to 11
3       96 to 127        12 to 15
======  ===============  ============

Voxel ``z`` lies at bits ``[64*(z mod 4)+63 : 64*(z mod 4)]`` of beat
``z div 4``, with its channel ``j`` at bits ``[8j+7:8j]`` of the voxel. Channel
``c`` of the cell thus lies at bits ``[8*(c mod 32)+7 : 8*(c mod 32)]``
of beat ``c div 32``. The 40 cells of a row arrive west to east (strip columns
0 to 39), and the rows arrive in order from 0 to ``ROW_COUNT - 1``. A row is
160 beats and a frame ``ROW_COUNT * 160`` beats.

``feat_ready`` is low while the engine is idle, after the last beat of the
frame has been taken, and while the slab slot of the next row still holds a
row that the convolution needs.

4 Halo links
============

4.1 Words and order
-------------------

A halo word is one voxel of 64 bits, channel ``j`` at bits ``[8j+7:8j]``. A
column crosses as 16 words from ``z`` = 0 to 15, and the columns cross in row
order. Each link carries ``ROW_COUNT * 16`` words in a frame. The columns on
the four links are given in the following table.

=============  ======================  ========================================
Link           Global column           Use
=============  ======================  ========================================
``west_tx``    ``COL_BASE``            strip column 0, sent to the west
``east_tx``    ``COL_BASE + 39``       strip column 39, sent to the east
``west_rx``    ``COL_BASE - 1``        west halo column (slab column 0)
``east_rx``    ``COL_BASE + 40``       east halo column (slab column 41)
=============  ======================  ========================================

A sender offers the edge column of a row as soon as that row's cell is in its
slab. A side whose PRESENT bit is clear neither sends nor receives, so its
``*_tx_valid`` and ``*_rx_ready`` stay low, and its halo column reads as
zero.

4.2 Pin protocol
----------------

No logic lies between two abutted instances. ``*_tx_valid`` and
``*_tx_data`` come straight from the sender's port register, which loads
while ``*_tx_ready`` is high or ``*_tx_valid`` is low. ``*_rx_ready`` is a
register output, and the receiver's port register captures while
``*_rx_valid`` and that register are both high. Each enable is formed by one
gate.

4.3 Slot parity and latency
---------------------------

The receivers take words only on their own parity of ``clk`` edge, so that
the two halo writes never meet at a bank. The parity rule is given in the
following table.

=============  ================  ==========================================
Link           Words             Transfer completes at
=============  ================  ==========================================
``west_rx``    eastbound         even edges only
``east_rx``    westbound         odd edges only
=============  ================  ==========================================

``west_rx_ready`` is therefore high only in cycles that end at an even edge,
and ``east_rx_ready`` only in cycles that end at an odd edge. Each is also
low while the engine is idle, while the row slot of the next word is not yet
free, and after the side's last word of the frame has been taken. A link thus
carries at most one word every two cycles.

A word taken at edge ``t`` moves through the receiver as shown below.

==========  ================================================
Edge        Word held in
==========  ================================================
``t - 1``   sender's port register
``t``       receiver's port register
``t + 1``   receiver's write register
``t + 2``   written to its slab bank
==========  ================================================

The latency is three cycles from the cycle in which the sender's port register
holds the word, within the bound of four. In its slot the halo write takes the
bank ahead of every other user, so the latency never grows.

5 Records
=========

A record is 64 bits wide. Its fields are given in the following table.

=======  ===========  ===========================================
Bits     Field        Content
=======  ===========  ===========================================
7:0      row          grid row ``r``
15:8     column       global column, ``COL_BASE`` + 0 to 39
19:16    height       ``z``
24:20    class        0 to 16 (17, free, is never sent)
31:25    zero         always 0
47:32    flow x       INT16
63:48    flow y       INT16
=======  ===========  ===========================================

Records leave in compute order, by row, then strip column, then height, and
voxels of class 17 are skipped. ``rec_valid`` and ``rec_data`` come from an
output register that an 8-entry output FIFO feeds. While ``rec_ready`` is low
the block holds up to nine records, eight in the FIFO and one in the output
register, and the array stops at a voxel boundary. No record is lost or
reordered, however long ``rec_ready`` stays low.

The last voxel of each row but the frame's last is computed only once the row
two below has arrived whole (its 160 beats and both halo columns), because
the planes of the next cell are fetched ahead during it. Its record therefore
waits for that row.

6 AXI4-Lite
===========

6.1 Access rules
----------------

Address bits 1:0 are ignored. The byte strobes apply to every writable byte,
so a field changes only where its byte strobe is set. Bits that cannot be
written read as 0.

The slave serves one access at a time. A write is pending once both its
address and its data have been taken, and a read once its address has been
taken. Whenever the slave is free and a write is pending, the write is served
next. Every accepted access gets exactly one response, and every write takes
effect exactly once. A response is either OKAY (``2'b00``) or SLVERR
(``2'b10``). A read answered with SLVERR returns zero data.

The response latency is not fixed. It is under 16 ``clk_axi`` cycles from its
acceptance while the core is out of reset.

6.2 Register map
----------------

The register map is given in the following table. All other addresses are
unmapped.

=======================  =================  ===============  =============
Offset                   Register           Access           Reset
=======================  =================  ===============  =============
0x000                    CTRL               W, reads 0       0
0x004                    STATUS             RO, W1C          0
0x008                    GEOMETRY           RW               none
0x00C                    INFO               RO               build values
0x010 + 4c               REQUANT[c]         RW               none
0x100 + 8k + 4m          HEAD_WEIGHT[k][m]  RW               none
0x200 + 4k               HEAD_BIAS[k]       RW               none
0x800 + 32w + 4l         WEIGHT[w][l]       RW, idle only    SRAM contents
=======================  =================  ===============  =============

The indices run over ``c`` = 0 to 7, ``k`` = 0 to 19, ``m`` = 0 and 1,
``w`` = 0 to 63 and ``l`` = 0 to 7. Registers without a reset are undefined
until written and keep their values through both resets. The weight SRAM also
keeps its contents. CTRL and STATUS are cleared by the core reset.

6.3 Fields
----------

The fields of each register are given in the following table.

===================  =====  ======================================================
Register             Bits   Field
===================  =====  ======================================================
CTRL                 0      START, written 1 while idle to start a frame
STATUS               0      BUSY, read only
STATUS               1      DONE, set when BUSY falls, cleared by writing 1
GEOMETRY             7:0    ``COL_BASE``, global column of strip column 0
GEOMETRY             15:8   ``ROW_COUNT``, rows in a frame, 1 to 200
GEOMETRY             16     ``WEST_PRESENT``, west neighbour present
GEOMETRY             17     ``EAST_PRESENT``, east neighbour present
INFO                 3:0    ``ARRAY_WIDTH`` of the build
INFO                 7:4    ``REVISION``, 0 in release 1.0, 1 in release 1.1
REQUANT[c]           15:0   SCALE of output channel ``c``, unsigned
REQUANT[c]           20:16  SHIFT of output channel ``c``, 0 to 31
HEAD_WEIGHT[k][m]    31:0   byte ``i`` holds ``HW[k][4m+i]``, INT8
HEAD_BIAS[k]         15:0   ``bias[k]``, INT16
WEIGHT[w][l]         31:0   bits ``[32l+31:32l]`` of weight word ``w``
===================  =====  ======================================================

The heads with ``k`` from 0 to 17 give the class logits, head 18 gives flow x
and head 19 flow y. In the weight window, byte ``i`` of lane ``l`` of word
``w`` is the weight of tap ``w div 2`` from input channel ``4 * (w mod 2) + i``
to output channel ``l``. Words 54 to 63 can be written and read but are not
used. A write to the window is a read-modify-write of one 256-bit SRAM word.

``COL_BASE`` is 40 times the position of the instance in the array, from 0
for the west edge to 160 for the east edge. The block does not check
``COL_BASE``, and a value outside this range gives undefined results.

Release 1.1 refuses a write of GEOMETRY whose ``ROW_COUNT`` byte is strobed
and lies outside 1 to 200 (section 6.4), so ``ROW_COUNT`` always holds a
valid count once it has been written. Release 1.0 takes such a write, and a
frame started with ``ROW_COUNT`` 0 then never ends (doc/specification.rst,
section 1.2). Software can tell the releases apart by ``REVISION``.

6.4 Errors
----------

An access answered with SLVERR has no effect. The cases are listed in the
following table, in which START counts as set when bit 0 and ``wstrb[0]`` are
both 1, and ``ROW_COUNT`` counts as written when ``wstrb[1]`` is 1.

=====================================================  ================
Access                                                 Response
=====================================================  ================
any access to an unmapped address                      SLVERR
write of INFO                                          SLVERR
read or write of the weight window while busy          SLVERR
write of GEOMETRY, REQUANT or HEAD_* while busy        SLVERR
write of CTRL with START set while busy                SLVERR
write of GEOMETRY with ``ROW_COUNT`` 0 or above 200    SLVERR (1.1)
access accepted and cut off by a core reset            SLVERR
write of CTRL with START clear, at any time            OKAY
write of STATUS, at any time                           OKAY
read of a mapped register below 0x800, at any time     OKAY
=====================================================  ================

Release 1.0 answers the write of GEOMETRY with an invalid ``ROW_COUNT`` with
OKAY and takes it. Every other case is the same in both releases.

6.5 Busy and done
-----------------

BUSY rises when a start is accepted. It falls once the last voxel of the frame
has been computed, with its record, if any, in the output FIFO, and the last
halo word of the frame has been sent on both links. DONE is set in the cycle in which BUSY falls and stays set
until it is cleared by a write of 1 or by a core reset. A start does not clear
DONE. After BUSY falls the FIFO may still hold records of the frame, which
leave ahead of any record of the next frame.

7 Reset at the ports
====================

A reset of either domain alone has the effects given here. The edges E0, R0,
A0 and AR0 are defined in doc/specification.rst, section 6, which also lists
the internal effects.

7.1 Core reset
--------------

The effect of ``rst_n`` at the ports is given in the following table.

+----------------------------------------------+------------------------------------------------------------------------+
| Ports                                        | Effect                                                                 |
+==============================================+========================================================================+
| ``feat_ready``, ``west_rx_ready``,           | Low from E0. A beat or word taken at E0 is lost. They stay low until   |
| ``east_rx_ready``                            | the next start, which can come at the earliest from R0+3.              |
+----------------------------------------------+------------------------------------------------------------------------+
| ``west_tx_valid``, ``east_tx_valid``         | Low from E0. A word taken at E0 leaves normally. The rest of the frame |
|                                              | is lost.                                                               |
+----------------------------------------------+------------------------------------------------------------------------+
| ``rec_valid``                                | Low from E0. A record taken at E0 leaves normally. The records in the  |
|                                              | FIFO are lost.                                                         |
+----------------------------------------------+------------------------------------------------------------------------+
| ``s_axi_awready``, ``s_axi_wready``,         | Low from the first ``clk_axi`` edge at or after E0 (E0 or E0+1), and   |
| ``s_axi_arready``                            | an access accepted at that edge is answered with SLVERR. They are free |
|                                              | to rise again from the first ``clk_axi`` edge after R0+3 (R0+4 or      |
|                                              | R0+5).                                                                 |
+----------------------------------------------+------------------------------------------------------------------------+
| ``s_axi_bvalid``, ``s_axi_rvalid``           | Each access accepted and not yet answered at the edge that first       |
|                                              | samples the core in reset is answered with SLVERR. A write answered in |
|                                              | this way may or may not have taken effect. A write of which only the   |
|                                              | address or only the data has been taken is completed once the readys   |
|                                              | return and is served normally.                                         |
+----------------------------------------------+------------------------------------------------------------------------+

The parameter registers and the SRAM contents are kept. No transfer completes
on a core port from E0+1 until the port is enabled again after the next start.

7.2 AXI4-Lite reset
-------------------

The effect of ``s_axi_aresetn`` at the ports is given in the following table.

+----------------------------------------------+------------------------------------------------------------------------+
| Ports                                        | Effect                                                                 |
+==============================================+========================================================================+
| ``s_axi_awready``, ``s_axi_wready``,         | Low from A0, and high again from AR0+1 at the earliest.                |
| ``s_axi_arready``                            |                                                                        |
+----------------------------------------------+------------------------------------------------------------------------+
| ``s_axi_bvalid``, ``s_axi_rvalid``           | Low from A0. A write accepted and not yet answered at A0 may or may    |
|                                              | not take effect, and no response is sent for it.                       |
+----------------------------------------------+------------------------------------------------------------------------+
| every port on ``clk``                        | Unaffected. The frame in progress continues.                           |
+----------------------------------------------+------------------------------------------------------------------------+

An access offered in the first cycle after AR0 waits for the readys and is then
served normally.

8 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is fixed
as given in the following table, or the order is stated to be free.

========================================  ============================================================
Requests                                  Outcome
========================================  ============================================================
halo write against other bank users       The halo write wins in its slot. Lift write, window read and
                                          transmit read follow in that order.
west against east halo write              They never meet, since they use opposite edge parities.
AXI4-Lite against sequencer, weight SRAM  Served only while idle. While busy the access is answered
                                          with SLVERR and has no effect.
parameter write while busy                Answered with SLVERR, no effect.
start while busy                          Answered with SLVERR, no effect on the running frame.
DONE clear against DONE set, same cycle   The set wins and DONE reads 1.
STATUS read against BUSY or DONE change   The read returns the value before or after. The order is
                                          free.
write and read pending together           Whenever the slave is free, a pending write is served next,
                                          so a read returns the value of every write that was pending
                                          when the read was served.
start after earlier writes                Served in the order of acceptance, so the frame uses every
                                          value written before the start.
access cut off by a core reset            Answered with SLVERR. A write may or may not have taken
                                          effect.
write accepted at an AXI4-Lite reset      It may or may not take effect. No response is sent for it.
halo words or beats before the start      They wait, because every receive ready is low while idle.
new voxel against a full output FIFO      The sequencer holds the voxel until the FIFO has room for
                                          every voxel in flight.
new frame against records in the FIFO     The old records leave first, in order.
========================================  ============================================================

9 Array rule
============

A core reset of one instance aborts its frame, and its neighbours then wait
for halo words that never come. After any core reset, every instance of the
array must be reset and started again together (doc/integration.rst,
section 3). A neighbour that starts earlier than another waits, as section 8
states, so the starts need not fall in the same cycle.
