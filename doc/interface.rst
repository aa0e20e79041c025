Interface
=========

The subsystem ``nfc`` has one core clock ``clk`` (117.5 MHz, 8.51 ns) and one ring clock ``ring_clk``
(25 MHz), asynchronous to each other. Every port below is synchronous to ``clk`` unless its table says
otherwise. All outputs of both levels come straight from flip-flops, and no combinational path runs
from an input to an output. Data inputs go straight into a flip-flop; a few control inputs (the AXI4
and completion ready inputs at the top, the ring inputs of each node) pass a few gates first.

Firmware talks to the subsystem through three interfaces: descriptors in, completions out, and the
register ring. Page data moves over the AXI4 master. Each of the four channel partitions
(``u_chan0`` to ``u_chan3``) drives one PHY port on the south edge.

Descriptors and completions
---------------------------

A descriptor is one 64-bit word. The channel and die fields select one of 16 dies; the tag is returned
unchanged in the completion.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - ``opcode``
     - 0 read page, 1 program page, 2 erase block, 3 reserved (completes with status 7)
   * - 61:60
     - ``channel``
     - channel 0 to 3
   * - 59:58
     - ``die``
     - die 0 to 3 of the channel, one chip enable each
   * - 57:50
     - ``tag``
     - returned in the completion
   * - 49:44
     - reserved
     - ignored, returned as zero nowhere
   * - 43:20
     - ``row``
     - row address, sent as three address bytes, low byte first
   * - 19:0
     - ``buffer``
     - DRAM buffer address bits 31:12; the page's 4 KB data area lies at ``buffer * 4096``

A read writes the page's eight 512-byte sectors, corrected, to the buffer in order. A program reads the
4 KB buffer and programs it with parity. An erase ignores ``buffer``. The column address of every
operation is zero.

.. list-table:: Completion
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:24
     - ``tag``
     - the descriptor's tag
   * - 23:22
     - ``channel``
     - the descriptor's channel
   * - 21:20
     - ``die``
     - the descriptor's die
   * - 19:16
     - ``status``
     - see below
   * - 15:8
     - ``corrected``
     - read: bits corrected in data and parity of the correctable sectors (0 to 32); otherwise 0
   * - 7:0
     - ``failed_sectors``
     - read: one bit per sector (bit 0 is sector 0) that had more than four errors; otherwise 0

``corrected`` and ``failed_sectors`` are 0 in every completion whose status is not ``OK``,
``CORRECTED`` or ``UNCORRECTABLE``.

.. list-table:: Completion status
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - done, no bit corrected
   * - 1
     - ``CORRECTED``
     - read done, at least one bit corrected, every sector correctable
   * - 2
     - ``UNCORRECTABLE``
     - read done, at least one sector uncorrectable; that sector is written to DRAM as read
   * - 3
     - ``PROGRAM_FAIL``
     - status byte bit 0 set after the program
   * - 4
     - ``ERASE_FAIL``
     - status byte bit 0 set after the erase
   * - 5
     - ``TIMEOUT``
     - the die stayed busy past the busy timeout, or read data stopped arriving; the die is reset before
       its next operation, possibly after this completion
   * - 6
     - ``DIE_FAILED``
     - the die is marked failed; the operation was not started
   * - 7
     - ``BAD_OPCODE``
     - opcode 3; nothing was done

Every descriptor gets exactly one completion. Completions of one die come in descriptor order;
completions of different dies may come in any order. A read's completion is posted only after every
AXI4 write response for its page has returned, so firmware may use the buffer as soon as it sees the
completion. Order between dies is not kept anywhere: a descriptor that depends on another die's
operation (a copy from die 0 to die 1, say) must be sent only after that operation's completion.

On one die, a program that uses the buffer of an earlier read on the same die always sees that read's
data: the program's AXI4 reads are issued only after every write response of every earlier read of
that die has returned.

Top ports
---------

The north edge carries every port but the four PHY ports, which are on the south edge, each under its
partition. The order of every pin is given in the pin order document.

.. list-table:: ``nfc`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, active low
   * - ``ring_clk``
     - in
     - 1
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous assertion, active low
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable, scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 64
     - descriptors, valid/ready
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 32
     - completions, valid/ready
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring output, on ``ring_clk``
   * - ``m_axi_aw*``
     - 
     - 
     - ``awvalid``, ``awready``, ``awid[3:0]``, ``awaddr[31:0]``, ``awlen[7:0]``, ``awsize[2:0]``,
       ``awburst[1:0]``, ``awcache[3:0]``, ``awprot[2:0]``
   * - ``m_axi_w*``
     - 
     - 
     - ``wvalid``, ``wready``, ``wdata[63:0]``, ``wstrb[7:0]``, ``wlast``
   * - ``m_axi_b*``
     - 
     - 
     - ``bvalid``, ``bready``, ``bid[3:0]``, ``bresp[1:0]``
   * - ``m_axi_ar*``
     - 
     - 
     - ``arvalid``, ``arready``, ``arid[3:0]``, ``araddr[31:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
       ``arburst[1:0]``, ``arcache[3:0]``, ``arprot[2:0]``
   * - ``m_axi_r*``
     - 
     - 
     - ``rvalid``, ``rready``, ``rid[3:0]``, ``rdata[63:0]``, ``rresp[1:0]``, ``rlast``
   * - ``phyN_*``, N = 0 to 3
     - 
     - 
     - channel N's PHY port, same names and widths as the partition's ``phy_*`` below

Descriptor port
~~~~~~~~~~~~~~~

A descriptor is taken in a cycle with ``desc_valid`` and ``desc_ready`` both high. ``desc_ready``
comes from a register and does not depend on ``desc_valid`` or ``desc_data`` in the same cycle. The
descriptor queue holds 16 descriptors for each of the 16 dies. A descriptor whose die queue is full
waits at the port, and ``desc_ready`` stays low until it has been written, so a full queue of one die
stalls the port for all. Two descriptors for one die are executed in the order they were taken.

Completion port
~~~~~~~~~~~~~~~

A completion is delivered in a cycle with ``cpl_valid`` and ``cpl_ready`` both high. Once
``cpl_valid`` is high, it stays high and ``cpl_data`` stays stable until taken. The completion queue
holds 256 entries. While it is full, the channels hold their completions. A channel holds one
completion in its scheduler's register and one in its page buffers' register. A die whose operation
has ended on the bus, or whose descriptor cannot be run, starts nothing new until its completion has
moved into the scheduler's register. A page buffer whose read has ended stays occupied until the
read's completion has moved into the page buffers' register, so once both page buffers hold ended
reads, the channel starts no data-out and no program. Other operations go on until they reach one of
these points.

AXI4 master
~~~~~~~~~~~

Every burst is INCR, 64 beats of 8 bytes (``len`` 63, ``size`` 3), 512-byte aligned, so none crosses a
4 KB boundary. ``awid`` and ``arid`` are ``{2'b00, channel}``; write responses and read data are routed
back by the low two bits of the ID. ``wstrb`` is all ones. ``awcache``, ``arcache``, ``awprot`` and
``arprot`` come from the top's ``AXI_ATTR`` register, and a request keeps the attributes committed when
it was presented until its handshake. Bursts are sent in the order of their ``aw``
handshakes, and beats of two bursts never interleave. A burst's ``awvalid`` rises no later than its
first ``wvalid``, and ``wvalid`` never waits for ``awready``, since the AXI4 write dependency rules
let the slave wait for ``wvalid`` before it raises ``awready``. The ``w`` beats of a burst may
therefore complete before its ``aw`` handshake. ``wvalid`` may drop between beats of one burst while its channel's data is still
arriving. ``rready`` and ``bready`` are held high outside reset. A read page is
written as eight bursts to ``buffer * 4096 + 512 * sector``. A program page is fetched as eight bursts
in the same order. A response other than OKAY is not reported; the bench's memory always answers OKAY.

During ``rst_n`` all AXI4 valids are low. A burst in flight when ``rst_n`` is asserted is abandoned;
the buffer manager shares ``rst_n``.

Partition ports
---------------

``nfc_channel`` has every port but the PHY port on its north edge. The top registers every partition
port in ``nfc_slice``, so each of these ports is driven by a flip-flop on one side and captured by a
flip-flop on the other.

.. list-table:: ``nfc_channel`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - clocks and raw resets, synchronized inside
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable, scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 64
     - one descriptor; always taken
   * - ``cmd_credit_valid``, ``cmd_credit_die``
     - out
     - 1, 2
     - one die-queue entry of that die is free
   * - ``wr_req_valid``, ``wr_req_buffer``
     - out
     - 1, 20
     - request to fetch one 4 KB page from ``buffer * 4096``
   * - ``wr_valid``, ``wr_data``
     - in
     - 1, 64
     - fetched data, in address order; always taken
   * - ``rd_valid``, ``rd_header``, ``rd_last``, ``rd_data``
     - out
     - 1, 1, 1, 64
     - read data: a header beat then 64 data beats for each burst
   * - ``rd_credit``
     - in
     - 1
     - one beat of space in the skid FIFO of the top's slice
   * - ``cpl_valid``, ``cpl_data``
     - out
     - 1, 32
     - one completion
   * - ``cpl_credit``
     - in
     - 1
     - one entry of space in the top's completion queue
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - 1, 8
     - register ring, on ``ring_clk``
   * - ``phy_*``
     - 
     - 
     - PHY port, see below

Credits
~~~~~~~

Every transfer across the partition boundary that the receiver could refuse uses credits, and each
credit is one pulse of one cycle. The sender counts the credits it holds and sends only against a
credit. A credit is granted only by a receiver that is out of reset, so no transfer reaches logic in
reset.

.. list-table:: Credits
   :header-rows: 1

   * - transfer
     - granted by
     - initial grant
   * - ``cmd_*``
     - channel, ``cmd_credit_valid`` with the die
     - ``DIE_QUEUE_DEPTH`` for each die, after the die's bring-up has ended (also for a failed die)
   * - ``rd_*`` beats (header included)
     - top, ``rd_credit``
     - 8 for each channel
   * - ``cpl_*``
     - top, ``cpl_credit``
     - 4 for each channel
   * - ``wr_*`` beats
     - channel, by ``wr_req_valid``
     - a request grants 512 beats: the channel has a free page buffer for them

The top grants its initial credits during the 20 cycles that start 8 cycles after its own reset has
been released, so a channel whose release comes a cycle later still counts every one. A channel
returns a credit for each descriptor once its die-queue entry is freed.

Read data
~~~~~~~~~

Each burst on ``rd_*`` is a header beat (``rd_header`` high, ``rd_data[31:0]`` the burst's AXI4
address, ``rd_data[63:32]`` zero) and 64 data beats, the last with ``rd_last`` high. Beats of one
burst need not be in consecutive cycles. A page is eight bursts, sector 0 first. Data byte ``k`` of a
sector is in ``rd_data[8*(k%8)+7 : 8*(k%8)]`` of beat ``k/8``, which is little-endian AXI4 order. The
channel posts the read's completion after the last beat of its page.

The channel raises ``wr_req_valid`` for a program only after the last beat of every earlier read of
the same die has been sent on ``rd_*``. The top issues the program's ``ar`` bursts only after every
write burst that the channel sent before the request has its write response.

Command latency
~~~~~~~~~~~~~~~

``cmd_latency_cycles`` is counted in rising edges of ``clk``. Edge 0 is the one at which the channel
samples ``cmd_valid`` high for a read. Edge N is the first at which the PHY port shows that read's
first command byte (``phy_dout_valid`` and ``phy_cle`` high, ``phy_dout`` 00h). For a die that is
idle, with an empty die queue, on a bus with no transfer in progress and no other operation waiting,
N is at most 6, whichever die was selected last. The latency from a read's ``desc_*`` handshake at
the top to its first command byte at ``phyN_*`` is free.

PHY port
--------

The PHY port is synchronous to ``clk`` and is the same at every partition (``phy_*``) and at the top
(``phyN_*``). The PHY converts it to SDR or NV-DDR timing as ``phy_ddr`` selects, and synchronizes
R/B#. The sequencer counts every ONFI timing in ``clk`` cycles.

.. list-table:: PHY port
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``phy_ce_n``
     - out
     - 4
     - chip enables, at most one low
   * - ``phy_dout_valid``
     - out
     - 1
     - a byte is written to the bus this cycle
   * - ``phy_dout``
     - out
     - 8
     - the byte
   * - ``phy_cle``, ``phy_ale``
     - out
     - 1
     - the byte is a command or an address; neither means data; never both
   * - ``phy_wr_n``
     - out
     - 1
     - bus direction: 0 the PHY drives the bus, 1 the die drives it
   * - ``phy_rd_req``
     - out
     - 1
     - read one data byte from the selected die
   * - ``phy_ddr``
     - out
     - 1
     - 0 SDR, 1 NV-DDR
   * - ``phy_din_valid``, ``phy_din``
     - in
     - 1, 8
     - a byte read from the die, in request order, 2 to 8 cycles after its ``phy_rd_req``
   * - ``phy_rb_n``
     - in
     - 4
     - ready/busy of each die, already synchronized, low when busy

Rules at the port, each counted in rising edges at which the port is sampled:

- ``phy_dout_valid`` needs ``phy_wr_n`` low, and ``phy_rd_req`` needs ``phy_wr_n`` high. Both need
  exactly one ``phy_ce_n`` low, and are never high in the same cycle.
- ``phy_ce_n`` of a die is low for at least ``t_cs`` edges before the first byte after it falls.
  ``phy_ce_n`` changes only when no read byte is outstanding.
- Command and address bytes start at least ``t_ca`` edges apart, and a data byte written after an
  address byte waits ``t_adl`` edges.
- Data bytes in NV-DDR (``phy_dout_valid`` with neither ``phy_cle`` nor ``phy_ale``, or
  ``phy_rd_req``) are paced by an accumulator that gains ``data_step`` each cycle and spends 1000 for
  each byte. At the default 851 this is 100 MT/s at 8.51 ns: any 21 consecutive data bytes of one
  transfer span at least 23 cycles.
- The first ``phy_rd_req`` after a command byte waits ``t_whr`` edges, and ``t_ccs`` edges after the
  E0h of a change-read-column. The first ``phy_dout_valid`` after a ``phy_rd_req`` waits ``t_rhw``
  edges after the last read byte has arrived.
- After the last command byte of a busy operation (30h, 10h, D0h, FFh, the last parameter of EFh),
  sampled at edge E, the die may keep R/B# high up to edge E + ``t_wb`` - 1; the sequencer does not
  take R/B# high as ready before edge E + ``t_wb`` + 1.
- ``phy_ddr`` changes only while every ``phy_ce_n`` is high, except when ``rst_n`` is asserted while
  ``phy_ddr`` is low (in bring-up, or in the SDR SET FEATURES of a recovery). The reset then raises a
  chip enable and ``phy_ddr`` at the same moment.

In SDR mode 0 (bring-up), fixed values are used in place of the ring's: ``t_ca`` 12, ``t_whr`` 15,
``t_rhw`` 24, ``t_adl`` 24, ``t_ccs`` 59, ``t_wb`` 24, ``t_cs`` 9, and one data byte per 12 cycles.

ONFI operations
~~~~~~~~~~~~~~~

.. list-table:: Operations on the PHY port
   :header-rows: 1

   * - operation
     - bytes
   * - array read
     - 00h, column 00h 00h, row (3 bytes), 30h; the die goes busy for tR
   * - data-out
     - 05h, column 00h 00h, E0h, ``t_ccs``, 4,320 read bytes
   * - program
     - 80h, column 00h 00h, row (3 bytes), ``t_adl``, 4,320 data bytes, 10h; busy; then status
   * - erase
     - 60h, row (3 bytes), D0h; busy; then status
   * - status
     - 70h, ``t_whr``, one read byte (bit 0 FAIL)
   * - reset
     - FFh; busy
   * - set features
     - EFh, address 01h, ``t_adl``, 4 data bytes 12h 00h 00h 00h; busy

Page layout: eight sectors of 540 bytes, each 512 data bytes, 7 parity bytes and 21 reserved bytes.
Reserved bytes are programmed as FFh and are read but not stored.

The code is binary BCH over GF(2^13) with the primitive polynomial x^13 + x^4 + x^3 + x + 1, t = 4,
generator g(x) the least common multiple of the minimal polynomials of alpha, alpha^3, alpha^5 and
alpha^7 (degree 52). A sector's 4,096 data bits, byte 0 first and bit 7 of each byte first, are the
coefficients of x^4147 down to x^52 of the code word; the remainder of that polynomial modulo g(x) is
the parity, x^51 first, in parity byte 0 bit 7 onwards. Parity byte 6 carries x^3 to x^0 in bits 7 to
4, and ones in bits 3 to 0, which are not part of the code word.

Die bring-up
~~~~~~~~~~~~

After ``rst_n`` is released, a channel brings its dies up without waiting for R/B# first: with
``phy_ddr`` low and SDR mode 0 timing it sends RESET (FFh) to dies 0 to 3 in turn, waits until each is
ready, sends SET FEATURES 01h with 12h (NV-DDR timing mode 2) to each die as it becomes ready, the
lowest first among dies ready together, waits until each is ready, then
sets ``phy_ddr`` and the ring's committed timing. A die still busy after the busy timeout is marked
failed and left out. Only then does the channel grant its command credits, for failed dies too.
Every descriptor for a failed die, opcode 3 included, completes with ``DIE_FAILED`` without touching
the bus. During reset ``phy_ddr`` is high, as in normal running, so that a reset during a transfer in
NV-DDR never moves it in the same edge as a chip enable; bring-up sets it low, with every chip enable high, before the first
RESET.

Scheduling
----------

Each die has a queue of ``DIE_QUEUE_DEPTH`` descriptors (2; 2 to 8 accepted). The scheduler starts an
array read for the read at the head of a die's queue as soon as that die is idle, owes no data-out,
and the bus is free. The data-out of a read waits in one in-order FIFO until its die is ready and a
page buffer is free. Another operation for the same die waits behind that data-out, which is what
forces it. When the bus is free, the scheduler takes, in this order:

#. a status read;
#. the head data-out, if it has been passed over for ``window`` cycles in which it could have
   started and the bus was free;
#. an array read (lowest die first);
#. an erase;
#. the data phase of a program whose page has been fetched;
#. the head data-out.

An array read takes the bus for under 30 cycles and each die has at most one ahead of its data-out,
so a ready data-out waits for at most three of them, and each die's next tR runs behind the other
dies' transfers. Giving a forced data-out the bus ahead of array reads would expose tR once in every
round of four pages, (4 x 5,076 + 2,938) / 4 = 5,810 cycles a page before command overhead, against
the target of 5,300, so forcing orders a die's operations and does not preempt other dies' array
reads.

A program takes a page buffer only when its die owes no data-out, and never the last free buffer while
the data-out FIFO is not empty. When a program has waited ``program_wait`` cycles for a buffer, no
new array read starts in the channel until the program has its buffer, and the program gets a buffer
once the data-outs already in the FIFO (at most three) have ended and their pages have drained.
Erase needs no buffer.

A die that stays busy for ``busy_timeout`` x 256 cycles from the last command byte of the operation
(up to 256 cycles more, from a shared prescaler) completes its operation with ``TIMEOUT`` and is sent RESET and then SET FEATURES in SDR mode
0 timing, since RESET returns it to SDR mode 0; if it is still busy a timeout later it is marked
failed. A data-out or status read that has waited 64 cycles for a requested
byte stops, the operation completes with ``TIMEOUT``, and the die is reset. A data-out stopped so
sends nothing on ``rd_*``.

Register ring
-------------

The ring runs on ``ring_clk``: top port ``ring_in_*``, the top's node (hop 0), ``u_chan0`` (hop 1)
to ``u_chan3`` (hop 4), and back out of ``ring_out_*``. Each partition's node registers the ring once
and the top's node twice, on the way to ``u_chan0`` and on the way out, so a byte reaches
``ring_out_*`` six ``ring_clk`` cycles after ``ring_in_*``.

A packet is six bytes in six consecutive cycles with ``valid`` high, followed by at least one cycle
with ``valid`` low.

.. list-table:: Ring packet
   :header-rows: 1

   * - byte
     - bits
     - meaning
   * - 0
     - 7
     - taken: 0 when sent, set by the node that took the packet
   * - 0
     - 6:0
     - hop count: a node takes a packet whose hop count is 0 and forwards others with it decremented
   * - 1
     - 7
     - 1 write, 0 read
   * - 1
     - 6:0
     - register address
   * - 2 to 5
     -
     - data, least significant byte first; a read returns the register here

A node that takes a write changes the register after the last byte and forwards the data unchanged.
A taken packet passes the later nodes unchanged, so byte 0 returns as 80h. A
packet that returns with taken 0 reached no node. A packet shorter than six bytes changes nothing and
may be forwarded cut short. After ``ring_rst_n`` is released, a node ignores ``ring_in_*`` until it has
seen ``ring_in_valid`` low, so a packet already under way is dropped whole. Counted in ``ring_clk``
cycles at the top's ``ring_in_*`` port, with cycle 1 the first after ``ring_rst_n`` rises, a packet
that starts in cycles 1 to 3 is dropped whole (two cycles of reset synchronization, then one cycle
with valid low must be seen), and one that starts in cycle 4 or later is taken. While in reset a node holds ``ring_out_valid`` low.

.. list-table:: Channel registers
   :header-rows: 1

   * - addr
     - name
     - bits
     - reset
     - description
   * - 00h
     - ``ID``
     - 31:0
     - 4E43_0102h
     - read only; fields in the ``ID`` table
   * - 01h
     - ``TIMING_CA``
     - ``t_ca`` 7:0, ``t_whr`` 15:8, ``t_rhw`` 23:16, ``t_adl`` 31:24
     - 090C_0A03h
     - NV-DDR command, address and turnaround timing in cycles
   * - 02h
     - ``TIMING_XFER``
     - ``t_ccs`` 7:0, ``t_wb`` 15:8, ``t_cs`` 23:16
     - 0002_0C3Bh
     - cycles
   * - 03h
     - ``PACE``
     - ``data_step`` 9:0
     - 851
     - data rate accumulator step; a write above 851 stores 851
   * - 04h
     - ``WINDOW``
     - ``window`` 19:0
     - 4096
     - data-out window in cycles
   * - 05h
     - ``BUSY_TIMEOUT``
     - ``busy_timeout`` 15:0
     - 4096
     - in units of 256 cycles
   * - 06h
     - ``PROGRAM_WAIT``
     - ``program_wait`` 19:0
     - 65536
     - cycles
   * - 07h
     - ``COMMIT``
     - write: bit 0; read: bit 0 busy
     - 0
     - a write with bit 0 set copies 01h to 06h to the clk domain
   * - 08h
     - ``SCRATCH``
     - 31:0
     - 0
     - 

.. list-table:: Timing defaults (NV-DDR timing mode 2 at 8.51 ns)
   :header-rows: 1

   * - field
     - cycles
     - ns
   * - ``t_ca``
     - 3
     - 25.5
   * - ``t_whr``
     - 10
     - 85
   * - ``t_rhw``
     - 12
     - 102
   * - ``t_adl``
     - 9
     - 76.6
   * - ``t_ccs``
     - 59
     - 502
   * - ``t_wb``
     - 12
     - 102
   * - ``t_cs``
     - 2
     - 17

.. list-table:: Top registers
   :header-rows: 1

   * - addr
     - name
     - bits
     - reset
     - description
   * - 00h
     - ``ID``
     - 31:0
     - 4E43_0002h
     - read only; fields in the ``ID`` table
   * - 01h
     - ``AXI_ATTR``
     - ``awcache`` 3:0, ``arcache`` 7:4, ``awprot`` 10:8, ``arprot`` 14:12
     - 0000_0033h
     - AXI4 attributes
   * - 07h
     - ``COMMIT``
     - as in the channel
     - 0
     - copies 01h to the clk domain
   * - 08h
     - ``SCRATCH``
     - 31:0
     - 0
     -

Bits outside the fields are ignored on a write and read as 0. Reading or writing another address
takes the packet and changes nothing, and a read returns zero.

.. list-table:: ``ID`` fields
   :header-rows: 1

   * - bits
     - value
     - meaning
   * - 31:16
     - 4E43h
     - the subsystem
   * - 15:8
     - 01h in the channel, 00h at the top
     - level
   * - 7:0
     - 02h
     - revision

``PACE`` stores a written ``data_step`` (bits 9:0 of the write) of 851 or less as written. A
``data_step`` above 851 stores 851, and a read then returns 851, so the committed step never exceeds
the rate at which the decoder keeps pace (100 MT/s). Revision 02h is the metal-only change of revision 01h, which stored any ``data_step``
as written and whose ``ID`` reads 4E43_0101h in the channel and 4E43_0001h at the top.

The clk domain uses the values of the last commit. Writes to 01h to 06h take effect only at the next
commit. A commit that lands during an operation applies to that operation's later waits, while
``data_step`` and ``t_cs`` are taken only at an operation's start. A commit while another is crossing
is sent when that one ends, with the register values of that moment, and further commits before then
are merged into it. The crossing carries held data with a request that returns to zero, and loads only on
the request's rising edge.

Resets
------

``rst_n`` alone clears every clk-domain state of both levels. The ring registers keep their values.
A few cycles after release, before any wait of the die bring-up, every channel loads the last
committed timing again, so the bring-up uses the committed ``busy_timeout``, with the fixed SDR mode 0
values for the bus timing. Until the first commit after power-on the defaults above apply. ``ring_rst_n`` alone returns every
ring register to its default and drops a partial packet; the clk domain keeps the timing it has, and
the next commit replaces it. After ``ring_rst_n`` alone, a following ``rst_n`` alone brings the clk
domain up with the defaults.

Both resets clear their reset synchronizers asynchronously, so a pulse on ``rst_n`` or ``ring_rst_n``
needs no width beyond the minimum pulse width of the kit's flops. A domain leaves reset two edges of
its clock after release.

.. list-table:: First transfer after a reset
   :header-rows: 1

   * - port
     - after ``rst_n``
     - after ``ring_rst_n``
   * - ``desc_*``
     - ``desc_ready`` rises at the third ``clk`` edge after release, so a descriptor offered from
       release is taken at the fourth; it is held until its channel has granted credits
     - unaffected
   * - ``cpl_*``
     - no completion until a descriptor has completed
     - unaffected
   * - partition ``rd_credit``, ``cpl_credit``
     - a credit in cycle 3 after release or later is counted; cycles 1 and 2 drop it
     - unaffected
   * - ``ring_in_*``
     - unaffected
     - a packet that starts in ring cycle 4 after release or later is taken; cycles 1 to 3 drop it whole
   * - AXI4
     - valids low during reset
     - unaffected
