Specification
=============

The subsystem ``nfc`` is the four-channel NAND flash controller of an industrial SSD controller,
built in IHP SG13G2 with the kit's standard cells and single-port SRAMs. Firmware hands it 64-bit
command descriptors. It runs them on four independent ONFI NV-DDR channels of four SLC dies each,
moves page data between the flash and the buffer DRAM over one 64-bit AXI4 master, and posts one
32-bit completion for every descriptor.

The design has two levels. The top ``nfc`` holds the descriptor and completion queues, the AXI4
master and the ring node of the top, about 12,000 cells and two SRAMs. The channel partition
``nfc_channel`` is hardened once and placed four times as ``u_chan0`` to ``u_chan3``, west to east.
Each holds about 17,000 cells and two page-buffer SRAMs. Ports, formats and every rule that is
visible at a port are given in the interface specification (``doc/interface.rst``), and the port
budgets in the port budgets document (``doc/budgets.rst``). This document describes how the design
meets them.

The sizes above are the requirements' estimates. The first full builds counted more: 20,921 logic
cells in the partition at a die-queue depth of 4 (23,024 with buffers and ties after synthesis), and
17,790 placed cells of the top's own without buffers and ties (24,139 with them). The partition's BCH
decoder with its error table and the top's write-merge skid storage (then 16 beats for each channel
in the merge, now 8 in each slice) take most of the difference. The die-queue depth is therefore set to 2, the smallest accepted and the
nearest to the estimate, which gives 19,619 logic cells (21,541 with buffers and ties, 3,538
registers). The planned sizes are taken as these counts.

.. list-table:: Main figures
   :header-rows: 1

   * - item
     - value
   * - core clock ``clk``
     - 117.5 MHz (8.51 ns) at the slow corner, 1.08 V, 125 C
   * - ring clock ``ring_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
   * - modes
     - ``func``, and ``shift`` with both clocks at 40 ns
   * - flash bus
     - ONFI NV-DDR timing mode 2, 100 MT/s, one byte per 1.175 cycles
   * - page
     - 4,320 bytes on the flash, 4,096 bytes in DRAM
   * - read throughput
     - one page per channel every 5,300 cycles or less, all four channels at once
   * - command latency
     - at most 6 cycles from ``cmd_valid`` to the first command byte at the PHY port
   * - per-die queue depth
     - ``NFC_DIE_QUEUE_DEPTH``, 2 planned, 2 to 8 accepted

Data flow
---------

A descriptor enters at ``desc_*`` and is written into the descriptor SRAM of the top, which is
organized as 16 FIFOs of 16 entries, one for each die of the subsystem. The dispatcher holds one
credit counter for each die and sends, round-robin, the head of every die FIFO for which it holds a
credit. A busy die therefore never blocks another die, and order is kept for each die only.

In the channel the descriptor waits in its die's queue. The scheduler splits a read into its array
read and its data-out, following "Efficient Flash Memory Read Request Handling Based on Split
Transactions", sections 4 and 4.1. It issues array reads as early as possible and keeps the pending
data-outs in one in-order FIFO, so that the array read time of one die is hidden behind the
transfers of the others. The page arrives from the PHY at up to one byte per 10 ns. Its bytes pass
the syndrome unit as they arrive and are packed into one of two ping-pong page buffers. The key
equation solver and the Chien search find at most four error locations per sector while the next
sector arrives. When the page has been decoded it drains north, 64 bits a cycle. The error
locations are applied by XOR on the way, and the corrected words leave on ``rd_*`` against per-beat
credits.

The top merges the ``rd_*`` streams of the four channels onto the AXI4 write channels in whole
bursts. Each channel's skid FIFO sits in its own slice above the partition, so AWREADY or WREADY
stalls only slow the drains, and the merge at the centre reads registered heads only. A read's
completion is held in its slice until every write response of its page has returned.

A program runs the other way. The channel takes a page buffer and requests the page on ``wr_*``.
The top fetches it with eight AXI4 read bursts and returns the data, the buffer fills, and the
sequencer streams it to the flash through the BCH encoder, which appends the parity after each
sector's data. An erase needs no buffer.

Channel partition
-----------------

.. list-table:: Units of ``nfc_channel``
   :header-rows: 1

   * - unit
     - module
     - job
   * - command intake
     - ``chan_cmd``
     - port registers, decode, per-die credit return
   * - die queues
     - ``chan_die_queue`` (x4)
     - ``DIE_QUEUE_DEPTH`` entries of 64 bits each
   * - read scheduler
     - ``chan_sched``
     - split transactions, data-out FIFO, window timer, program and erase ordering, page-buffer
       allocation, bring-up, busy timeout
   * - NV-DDR sequencer
     - ``chan_seq``
     - command, address and data cycles, every timing counter at the PHY port, 100 MT/s pacing,
       status reads
   * - BCH encoder
     - ``chan_bch_enc``
     - 8-bit parallel, parity after each sector's data
   * - syndromes
     - ``chan_bch_syn``
     - 8-bit parallel, S1 to S8, ready after the last parity byte
   * - key equation
     - ``chan_bch_kes``
     - inversion-free Berlekamp-Massey for t = 4
   * - Chien search
     - ``chan_bch_chien``
     - 8 positions a cycle over 4,148 positions, up to four locations per sector
   * - page buffers
     - ``chan_page_buf``
     - ping-pong control of ``u_page0`` and ``u_page1`` (``sram_512x64``), error tables, read
       completion words
   * - drain
     - ``chan_drain``
     - buffer read, correction by XOR, ``rd_*`` port registers
   * - program fill
     - ``chan_fill``
     - ``wr_*`` request and data intake
   * - completions
     - ``chan_cpl``
     - completion words, ``cpl_*`` port registers and credits
   * - ring node
     - ``chan_ring``
     - ``ring_clk`` registers, hop-count addressing, ``sync_bus`` crossing of the committed values

Command path
~~~~~~~~~~~~

The command path is laid out for the command latency. Each stage below is one register, and the
chip enable of the selected die is driven from the grant register, so that t_cs is covered by the
two cycles that follow the grant. The first command byte therefore reaches the PHY port at edge 5,
one cycle inside the specification's 6, for a change of die as well.

.. list-table:: Command latency (edges as counted in the interface specification)
   :header-rows: 1

   * - edge
     - register loaded
     - unit
   * - 0
     - command port register
     - ``chan_cmd``
   * - 1
     - die queue entry, or the head register directly when the queue is empty
     - ``chan_die_queue``
   * - 2
     - grant register and the die's ``phy_ce_n``
     - ``chan_sched``
   * - 3
     - sequencer state with the first byte (00h) selected
     - ``chan_seq``
   * - 4
     - PHY output register (``phy_dout_valid``, ``phy_cle``, ``phy_dout`` 00h)
     - ``chan_seq``
   * - 5
     - first edge at which the PHY port shows the byte
     -

Scheduler
~~~~~~~~~

The scheduling rules are those of the interface specification (section "Scheduling"). The
scheduler applies them in one grant stage that reads its tables and makes at most one grant per
cycle. Its tables are the die queues, the state of each die (idle, owing a data-out, in a data-out,
program fetching or filled, program or erase busy, reset, failed), the data-out FIFO of up to four
entries, the state of each page buffer, the window timer of the FIFO head and one ``program_wait``
counter for each die. Grants that use the bus are made only while it is free, in the order of the
interface specification's Scheduling list. The page buffer for the program at the head of a die
queue is a separate grant that uses no bus. Giving array reads priority over the head data-out keeps
every die's array read time overlapped with transfers. The data-out at the head
still goes within a bounded time. Each array read leaves its die owing a data-out, and at most
three can pass it.

Three hazards of the pipeline are closed by the scheduler itself.

- A buffer granted in one cycle shows as taken in ``pb_free`` only two cycles later, because
  ``chan_page_buf`` registers the grant. The scheduler keeps its own mark on the buffer from the
  grant until ``pb_free`` falls. Without the mark the pipeline model gives one buffer to two
  programs in consecutive cycles.
- A die's R/B# is ignored for t_wb cycles after the last command byte of a busy operation, as the
  interface specification requires. Without this the pipeline model starts a data-out on the
  stale R/B# of a die that has not yet begun its array read.
- ``wr_req_valid`` for a program is held while ``pb_die_draining`` shows a read page of the same die
  in a buffer. The top counts the write bursts it has taken from the channel before the request
  and issues the program's AR bursts only after their write responses. The ``rd_*``, ``cpl_*`` and
  ``wr_req_*`` ports cross ``nfc_slice`` in the same number of register stages. The top therefore
  sees them in the order the channel sent them, which the count relies on.

Completions of one die must leave in descriptor order. Read completions come from
``chan_page_buf`` after the last beat of the page, while every other completion of a die (program,
erase, ``TIMEOUT``, ``DIE_FAILED``, ``BAD_OPCODE``) comes from the control side. ``chan_sched``
therefore holds a control-side completion of die d in the die's state while a read page of die d is
in a buffer or its completion is still waiting to be posted, and the page buffers drain in the order
in which their data-outs ended. Once it has moved into the scheduler's completion register, the die
may start its next read. ``chan_cpl`` therefore sends the register's completion ahead of a read
completion of the same die. Completions of different dies take turns at ``chan_cpl``, and the
scheduler's register takes the dies' control-side completions in turn, starting from the die after
the last one it took, so no completion waits while others keep coming. A descriptor with opcode 3
passes through its die queue like any other and completes when it reaches the head.

Once a program has waited ``program_wait`` cycles for a buffer, no new array read starts. The FIFO
then empties, at most three data-outs of one page each, and the buffers drain. The program has a
buffer within about 18,000 cycles after ``program_wait`` has run out (an estimate: three transfers
of 5,200 cycles and one drain of 2,100 cycles with all four channels draining at once).

Read data path
~~~~~~~~~~~~~~

``chan_seq`` requests the 4,320 bytes of a data-out and passes each arriving byte to
``chan_page_buf`` with its position. The 512 data bytes and the 7 parity bytes of a sector go to
``chan_bch_syn``. The data bytes are packed into 64-bit words and written to the buffer once every 8
bytes. The 21 reserved bytes are dropped. When a sector's syndromes are ready they are latched for
``chan_bch_kes``, and the Chien search of that sector runs while the next sector arrives. Its error
locations go into the error table of the buffer, up to four entries of word and 64-bit mask for
each sector. A location in the parity bytes is counted in ``corrected`` but needs no change in the
buffer.

``chan_drain`` starts on a buffer when its page has arrived and the last sector's Chien search has
finished. The SRAM's read data (6.4 ns from the clock at the slow corner) goes straight into a
register placed at the macro's pins. The next stage applies the error mask by XOR, and the third is
the ``rd_*`` port register. Each burst is a header beat and 64 data beats, sent only against
``rd_credit``. The drain stalls cleanly and never loses or repeats a beat. After the last beat of
the page the buffer is free and the read completion, with the corrected-bit count and the failed
sector mask, goes to ``chan_cpl``.

Program path
~~~~~~~~~~~~

A program takes a free buffer under the rules of the interface specification. ``chan_fill`` raises
``wr_req_valid`` with the DRAM buffer address, takes the 512 beats of ``wr_*`` into the buffer and
reports it filled. The scheduler then grants the data phase. For each sector ``chan_page_buf``
streams the 512 data bytes through ``chan_bch_enc``, then its 7 parity bytes, then 21 bytes of FFh,
one byte a cycle as the sequencer takes them. The buffer is free after the 4,320th byte. The die's
status is read when R/B# rises and the completion carries ``OK`` or ``PROGRAM_FAIL``.

Ring node
~~~~~~~~~

``chan_ring`` is hop 1 to 4 of the register ring and holds the channel registers of the interface
specification in the ``ring_clk`` domain. A commit copies registers 01h to 06h into the ``clk``
domain through one ``sync_bus``.

Top
---

.. list-table:: Units of ``nfc``
   :header-rows: 1

   * - unit
     - module
     - job
   * - descriptor queue
     - ``nfc_desc_q``
     - ``desc_*`` port, 16 die FIFOs of 16 entries in ``u_desc_ram`` (``sram_256x64``)
   * - dispatcher
     - ``nfc_dispatch``
     - 16 credit counters, round-robin among dies with a credit and a descriptor
   * - channel slices
     - ``nfc_slice`` (x4)
     - a register on every partition port, ``rd_*`` and ``cpl_*`` credits, the channel's skid FIFO
       and held completions, placed over the partition
   * - AXI write merge
     - ``nfc_axi_wr``
     - whole-burst arbitration among the slices by tokens, landing FIFO, AW and W, write responses
       counted per channel
   * - pipeline registers
     - ``nfc_pipe``, ``nfc_delay``
     - one register stage for each partition width that a path crosses beyond the first
   * - AXI read
     - ``nfc_axi_rd``
     - program fetches on AR and R, routed to ``wr_*`` by ID
   * - completion queue
     - ``nfc_cpl_q``
     - takes released completions from the slices one at a time into ``u_cpl_ram``
       (``sram_256x32``), ``cpl_*`` port
   * - ring node
     - ``nfc_ring``
     - hop 0, the top's registers, ring routing to ``u_chan0`` and back out

The descriptor SRAM is addressed by die and entry, ``{channel, die, entry}``, with a read and a
write pointer for each die in registers. Every input of both top SRAMs is driven by a register
placed at the macro's pins, and every output is captured in one, because the SRAMs sit at the ends
of the strip and their pins would otherwise carry strip-long wires. A descriptor therefore reaches
``cmd_data`` four cycles after its pop, and a completion reaches ``cpl_data`` four cycles after
its read is issued. The queues issue one SRAM operation a cycle, writes first, in the order decided.

Each slice grants its partition's initial ``rd_*`` and ``cpl_*`` credits as the interface
specification gives them, and one more for every beat or completion that leaves the slice. The skid
FIFO holds every beat for which the slice has granted a credit. Its depth of 8 is the credit loop's
round trip: a beat issued by the drain in cycle 0 is in the drain's port register after 3 edges, in
the slice's capture register after 4 and in the FIFO after 5. Leaving in cycle 5, it sets the
slice's ``rd_credit`` register at edge 6, the drain's credit register at 7 and its credit count at
8, so the next issue against that credit comes in cycle 8. Eight credits therefore keep one beat a
cycle, and fewer would not.

A slice raises ``burst_ready`` when its FIFO holds the header of a burst that it has not started
and fewer than 64 of its bursts await their write responses. The merge chooses one ready slice
round-robin and hands it exactly 65 tokens, one for the header and one for each beat, and the slice
sends one item into its link register for each token. Tokens go out only while the merge's landing
FIFO has room for every item whose token is out. The next burst is chosen only after the last item
of the current one has landed, so the landing FIFO holds whole bursts in order and the AXI4 side
needs no channel arbitration. The slice drops ``burst_ready`` in the same cycle as its last item
enters the link register, and both cross the same pipeline registers, so the merge never reads a
stale flag. The landing FIFO's depth of 6 is the token loop's round trip for an outer slice: the
token register at edge 1, the pipeline register at 2, the slice's token count at 3, its link
register at 4, the pipeline register at 5 and the landing FIFO at 6, whose place is free again for
the token decided in cycle 7. The inner slices need 4. A burst's AWVALID rises when its header
is taken from the landing FIFO, and its W beats follow without waiting for AWREADY, as the
interface specification requires. A WREADY stall never drops a beat.

Every completion waits in its slice until the write responses of all bursts that the slice
captured before it have returned. The slice tags each completion and each page request with its
8-bit count of captured headers, and compares it with the write-response count of its channel,
which reaches it through the same pipeline registers as its tokens. A late count only delays a
release. ``nfc_cpl_q`` takes one released completion at a time, round-robin among the slices, and
reserves its place in ``u_cpl_ram`` with the take. ``nfc_axi_rd`` issues a program's AR bursts only
when the write-response count of its channel has reached the request's tag.

The strip is 6.8 mm long and one partition width is 1.7 mm, which takes about 1 ns at the slow
corner from register to register. Every path between a slice and a central unit therefore gets one
register stage for each partition width that it crosses beyond the first.

.. list-table:: Pipeline registers between each slice and the central units
   :header-rows: 1

   * - path
     - slice 0
     - slice 1
     - slice 2
     - slice 3
   * - ``nfc_axi_wr`` and ``nfc_axi_rd`` (centre): read data, tokens, ``burst_ready``, response
       counts, page requests, program data
     - 1
     - 0
     - 0
     - 1
   * - ``nfc_cpl_q`` (east end): completions, takes, release flags
     - 3
     - 2
     - 1
     - 0
   * - ``nfc_dispatch`` (west end): descriptors (a chain of relays), command credits
     - 0
     - 1
     - 2
     - 3

Descriptors and program data have no back-pressure inside the top, and command credits return
thousands of cycles apart, so their extra latency costs no throughput. The partition pins see the
same budgets in all four positions.

Page layout and BCH
-------------------

A page on the flash is eight sectors of 540 bytes. Only the 4 KB data area is kept in a page buffer.
The code and its bit order are defined in the interface specification (section "ONFI operations").

.. list-table:: Sector layout
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 511
     - data, 4,096 bits
   * - 512 to 518
     - BCH parity, 52 bits, then four ones in parity byte 6 bits 3 to 0
   * - 519 to 539
     - reserved, programmed as FFh, dropped on a read

The code is binary BCH over GF(2^13) with t = 4, shortened from length 8,191 to 4,148 bits. Word w
of a page buffer (0 to 511) holds sector w/64, data bytes 8(w mod 64) to 8(w mod 64)+7, byte k in
bits 8(k mod 8)+7 to 8(k mod 8). This is also the order of the data beats on ``rd_*`` and ``wr_*``.

The decoder must keep pace with the bus. At 100 MT/s and 8.51 ns a byte takes 1.175 cycles, and a
sector takes 635 cycles to arrive. Each sector's decode runs while the next one arrives.

.. list-table:: Decoder timing for one sector
   :header-rows: 1

   * - step
     - cycles
   * - arrival of 540 bytes
     - 635
   * - syndromes after the 519th byte
     - at most 4
   * - key equation
     - at most 60
   * - Chien search, 4,148 positions at 8 a cycle
     - 519, at most 530 from start to done
   * - decode after the last parity byte
     - at most 594, below the 635 of the next sector

The last sector is decoded about 570 cycles after the page's last byte. The drain of a page then
takes 520 beats, or up to about 2,080 cycles when all four channels share the AXI4 write channel.
Both fit well inside the 5,076 cycles in which the other buffer receives the next page.

Throughput
----------

With reads spread over the four dies of a channel, every page costs the bus one array read (of
some other die) and one data-out. The data-out is 4,320 bytes at 0.851 byte a cycle, 5,076 cycles.
The rest is command bytes and turnaround at the default NV-DDR timing.

.. list-table:: Bus cycles per page in a sustained read
   :header-rows: 1

   * - item
     - cycles
   * - array read: 00h, two column bytes, three row bytes, 30h, at t_ca = 3
     - 21
   * - data-out: 05h, two column bytes, E0h, then t_ccs = 59 to the first read byte
     - 68
   * - 4,320 read bytes
     - 5,076
   * - return of the last byte from the PHY
     - 2 to 8
   * - t_rhw before the next command byte
     - 12
   * - grant, sequencer start and chip-enable change, two operations
     - 0 to 8
   * - total
     - 5,179 to 5,193

The command and turnaround overhead is 103 to 117 cycles, and a page takes at most 5,193 cycles
against the 5,300 required, a margin of about 2%.

The array read time of 25 us is 2,938 cycles. In the sustained read a die's array read starts
right after its own data-out, and its next data-out follows the data-outs of the three other dies,
at least 15,500 cycles later. The array read is therefore hidden with room to spare, and would stay
hidden behind a single other data-out. The die queue needs to hold only the next read of its die
when the die becomes idle. The credit of that entry was returned when the previous read's array
read started, about 15,500 cycles before, while the top answers a credit within a few tens of
cycles. This holds at every depth from 2 to 8, and a deeper queue only lets firmware queue more.
The four channels together write 2,048 beats to the AXI4 write channel per 5,193 cycles, about 40%
of its rate.

Die bring-up and busy timeout
-----------------------------

After ``rst_n`` is released each channel runs the bring-up of the interface specification. It sends
RESET to dies 0 to 3 without waiting for R/B#, because a die accepts RESET while busy and RESET also
returns a die in NV-DDR to SDR mode 0. It waits for each die, sends SET FEATURES 01h with 12h to
each die that is ready and waits again, all with ``phy_ddr`` low and the fixed SDR mode 0 timing. It
then raises ``phy_ddr``, loads the committed timing and grants the command credits of all four dies,
failed ones included. A die still busy after ``busy_timeout`` x 256 cycles in either wait is marked
failed. A die that never becomes ready thus costs one timeout (8.9 ms at the default 4096) and never
holds the channel. Every descriptor for a failed die completes with ``DIE_FAILED`` without touching
the bus.

In operation the same timeout runs whenever the scheduler waits for R/B#. On expiry the operation
completes with ``TIMEOUT``, a pending data-out of that die leaves the FIFO, and the die is sent
RESET. Because RESET leaves the die in SDR mode 0, the die then gets SET FEATURES 01h with 12h,
sent with ``phy_ddr`` low for that operation only, before it is used again. If it is still busy a
timeout after the RESET, it is marked failed. A data-out that waits 64 cycles for a requested byte
stops, sends nothing on ``rd_*``, frees its buffer and completes with ``TIMEOUT``.

Resets
------

Each domain has its own reset, synchronized inside each level by ``reset_sync``. What a reset does
at the ports is given in the interface specification (section "Resets"). Inside, the domains behave
as follows.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - state
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - top queues, dispatcher credits, AXI4 units, slices
     - cleared, AXI4 valids low, credits granted again after release
     - kept
   * - channel queues, scheduler, sequencer, page buffers, BCH, completions
     - cleared, bring-up after release
     - kept
   * - ring registers and packet parsing
     - kept
     - defaults, partial packet dropped
   * - ``sync_bus`` held data (``ring_clk`` side)
     - kept
     - kept, it has no reset
   * - committed timing and attributes (``clk`` side)
     - reloaded from the held data after release, defaults if nothing was committed
     - kept until the next commit

``sync_bus`` loads its destination only on the rising edge of the synchronized request. A
``ring_rst_n`` that drops a request in flight therefore never loads a partial value, and the clk
domain keeps the timing it runs with. After ``rst_n`` the destination reloads the held data once
its valid flag has passed the synchronizer. The valid flag is cleared by ``ring_rst_n``, and after
``ring_rst_n`` alone a following ``rst_n`` therefore brings the clk domain up with the defaults.

Clocking
--------

``clk`` enters at the north centre of the top. A buffer at the pin drives a trunk along a lane
above the slices, built as an H with buffers at most 400 um apart, to one tap over each partition's
clock pin. Each tap drives its partition's pin and the tree of the top's registers in that quarter
of the strip. The quarter's tree is then delayed until its registers' mean arrival equals the
arrival at the partition's pin plus the partition's own latency from its timing view (the mean of
the view's shortest and longest clock paths), so that a slice's registers are clocked with the
partition's port registers below them. ``ring_clk`` follows the same plan with its own trunk. Clock gates (``clock_gate``) sit at the root
of each register bank that loads rarely, such as the die queue entries and the ring registers, with
their test enable on ``scan_en``. The only crossings between the
clocks are the ``sync_bus`` of each ring node and the reset synchronizers. R/B# reaches the port
already synchronized by the PHY. The constraints for the crossings are in the port budgets document.

Power
-----

The partition has Metal1 followpins, Metal5 straps across the whole partition, which also cross the
Metal4 supply pins of the SRAMs, and TopMetal1 straps that are the partition's supply pins. The top
has the same grid in the strip and in the south band, and TopMetal2 straps over the whole die that
connect to every partition's TopMetal1 pins. Signals stay on Metal1 to Metal5 at both levels. The
static IR-drop limit of 3% per rail is split into 2% inside the partition and 1% in the top grid,
because the drops of the two levels add. The strap pitches are set by the grid scripts to meet
these limits.

Floorplan
---------

The partition outline is fixed at RTL freeze from 52% utilization, counted as the standard cells of
the scan-inserted netlist plus the macros, over the core area. The top's die follows from it.

Partition outline
~~~~~~~~~~~~~~~~~

The two page buffers sit side by side along the south edge, flush with the west, east and south
core edges, mirrored (MX) so that their pins face north into the logic. The gap between them
carries the PHY signals from the PHY pins, at the centre of the south edge, to the sequencer. North
of the buffers, the decoder and the page-buffer control sit next to the SRAM pins, the scheduler
and sequencer in the middle, and the port registers along the north edge. All wide pins are on the
north edge in groups (``cmd``, ``wr``, ``rd``, ``cpl``, ``ring``, test) with ``clk`` at the centre.
The corrected read path therefore runs north through the logic band and never around a buffer.

.. list-table:: Partition sizes
   :header-rows: 1

   * - item
     - size
     - derivation
   * - page buffer
     - 784.48 x 191.34 um
     - kit macro 512x64
   * - standard cells of the scan netlist
     - 372,382 um2, 19,622 cells
     - synthesis at a die-queue depth of 2 with the scan flops in place
   * - macro area
     - 300,205 um2
     - two buffers
   * - core
     - 1,660.8 x 778.68 um, 1,293,232 um2
     - two buffers and their gap wide (3,460 sites), and 206 rows of 3.78 um, the fewest that keep
       utilization at 52% or less: (372,382 + 300,205) / 1,293,232 = 52.0%
   * - gap between the buffers
     - 91.84 um
     - 1,660.8 - 2 x 784.48
   * - logic band
     - 587.34 um tall
     - 778.68 - 191.34
   * - outline
     - 1,680 x 801.36 um
     - 9.6 um core margin west and east, three rows (11.34 um) south and north for the pins
   * - pins
     - 288 north, 31 south
     - the port list

Top die
~~~~~~~

The four partitions sit in a row in orientation R0, 20 um apart. Below them a south band has its
own rows and grid and holds the buffer of every PHY port right under its pin. The top strip runs
along the north over all four partitions. The AXI4 pins are at the centre of the north edge with the
write merge and read router under them. The centre of the strip carries the converging channel
buses on Metal3 and Metal5, and the SRAMs are kept out of it. ``u_desc_ram`` and the descriptor pins
are at the west end, ``u_cpl_ram`` and the completion pins at the east end, each SRAM with its pins
facing south. Every top port has a buffer or register of the top next to its pin.

The strip's units are placed in exclusive regions, made after scan replacement and before global
placement, each sized from the cell area of the unit's registers and of the logic that feeds only
them, filled to 45% so that repair and the tree still fit. Every ``nfc_slice`` has a region above
its partition's north pins, as wide as they are. ``nfc_axi_wr`` and ``nfc_axi_rd`` sit under the
AXI4 pins, ``nfc_cpl_q`` beside ``u_cpl_ram`` and ``nfc_desc_q`` and ``nfc_dispatch`` beside
``u_desc_ram``. The pipeline registers stay free, so that the placer puts each between the two
units that it joins. The regions are released before the clock tree is legalized.

.. list-table:: Top sizes
   :header-rows: 1

   * - item
     - size
     - derivation
   * - die
     - 6,820.32 x 1,134 um
     - the two rows below
   * - width
     - 6,820.32 um
     - 20.16 + 4 x 1,680 + 3 x 20 + 20.16 (edge margins, partitions, channels)
   * - height
     - 1,134 um
     - 18.9 + 30.24 + 801.36 + 264.6 + 18.9 (margin, south band of 8 rows, partitions, channel and
       strip, margin)
   * - channels between partitions and below the strip
     - 20 um, at most 25 um
     - power straps only
   * - south band
     - 30.24 um
     - eight rows of 3.78 um and the grid, 31 buffers under each partition
   * - top strip
     - 244.6 um above the 20 um channel
     - about 600 channel wires converge at the centre, 582 Metal3 and 582 Metal5 horizontal tracks
       at 0.42 um, and room beside the 118.78 um tall SRAMs
   * - ``u_desc_ram``
     - 784.48 x 118.78 um
     - kit macro 256x64, west end
   * - ``u_cpl_ram``
     - 416.64 x 118.78 um
     - kit macro 256x32, east end
   * - strip utilization
     - about 22%
     - about 250,000 um2 of cells and 142,669 um2 of macros over 6,780 x 244.6 um

The strip's height is set by routing and not by area, which is why its utilization is low.

Design for test
---------------

Every flop of both levels is scanned. Chains are stitched by placement, one clock domain per chain,
and none ends on the first stage of a synchronizer. The partition has four chains, 0 to 2 on
``clk`` (about 1,000 flops each) and 3 on ``ring_clk`` (about 350 flops), all estimates. At the
top, chains 0 to 5 run on ``clk`` and chains 6 and 7 on ``ring_clk``, each through partition
segments on its clock and top flops, as the integration notes list them.
Clock gates take ``scan_en`` as test enable, and ``scan_mode`` takes the reset synchronizers out of
the reset path. Shift runs at 25 MHz on both clocks. A scan shift simulation flushes every chain of
both levels.

Spare cells
-----------

Both levels hold clusters of spare cells, so that a late change of function can be made in metal
alone. A cluster is sized for three kinds of fix: a next-state fix in a ``clk`` state machine (a
flop with the design's reset, a few gates and a multiplexer), a hold fix, which in metal can only
take a buffer or a delay cell that is already placed, and the change of revision 02h (a comparator
and a clamp of ten bits, and a decode of eight bits for ``ID``). Each cluster holds one antenna
diode, since a rerouted net that breaks an antenna rule can take no new cell.

.. list-table:: One spare cluster
   :header-rows: 1

   * - cells
     - count
     - area (um2)
     - for
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.5
     - a register with the reset of most ``clk`` registers
   * - ``sg13g2_mux2_1``
     - 1
     - 18.1
     - next-state select, or an AND with an inverted input on the tie
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 2 each
     - 36.3
     - decodes and clamps
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 32.7
     - inverting logic
   * - ``sg13g2_inv_1``
     - 2
     - 10.9
     - polarity
   * - ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - 25.4
     - a load split or a hold fix
   * - ``sg13g2_antennanp``
     - 1
     - 5.4
     - an antenna repair
   * - ``sg13g2_tielo``
     - 4
     - 29.0
     - the ties of the 26 inputs, at most 8 on each for the kit's fanout limit
   * - total
     - 19
     - 221.4
     -

The gates, the diode and the ties of a cluster stand on two rows, placed fixed, with every input
tied low and every output open, and are marked ``dont_touch``, so that resizing, buffering and
timing and hold repair leave them alone. ``flow/scripts/spares.tcl`` places them after global
placement, at the centres that ``flow/LEVEL/spares.tcl`` gives, moved to the nearest footprint
that is clear of macros and their keep-outs and lies wholly inside one placement region or outside
all of them. The flop is placed on the row above and is not fixed, because a fixed flop stops the
clock tree builder. It is a scan flop on ``clk`` with the reset of most ``clk`` registers, and only
its D input is tied. It is added before the chains are stitched, so it joins a chain and the clock
tree like every other flop.

A used spare flop keeps its place on its chain, since the change connects only its D input and its
output. Shift is therefore unchanged, and capture then observes the new logic. An unused spare
flop captures 0, and the stuck-at-0 faults of its tied D input cannot be detected.

.. list-table:: Spare clusters
   :header-rows: 1

   * - level
     - clusters
     - place
     - spare area (um2)
     - utilization before and after
     - farthest register
   * - ``nfc_channel``
     - 48
     - a grid of 12 by 4 over the logic band above the page buffers, 138.4 by 144.3 um
     - 10,625
     - 52.0 to 52.9% by the floorplan check (limit 53.0%)
     - 140 um
   * - ``nfc``
     - 48
     - two rows of 24 along the strip, 282.5 um apart, at y = 924 and 1,051 um; clusters that meet
       the descriptor or completion SRAM move below them
     - 10,625
     - 29.5 to 30.0% of the strip outside macros; 81.7 to 81.8% with the partitions as macros
     - 204 um

The partition's floorplan check counts every standard cell but the repair buffers and fails more
than 1.0 point from 52.0%. That leaves about 12,500 um2 for spares. The grid of 48 clusters takes
10,625 um2 and keeps 0.15 point of margin. The farthest register is the distance from a register's
centre to the nearest cluster's centre, Manhattan, on the placed databases of the base.

A two-gate fix at that distance adds two cells of the weakest drive and two wires of the distance
to a path. At the slow corner an ``sg13g2_and2_1`` into a short wire and an ``sg13g2_or2_1`` into
31 fF, the wire of 140 um, take 0.52 ns, and the path's own driver sees about 31 fF more, which
costs about 0.2 ns. Such a fix therefore takes about 0.75 ns in the partition and about 0.85 ns in
the strip, where the wire is 204 um. A fix in a ``clk`` path fits in metal where the path has that
much slack at 8.51 ns.

Protocol models
---------------

Two Murphi models check the protocol and the scheduler pipeline at the smallest size at which
requests collide: two dies, two page buffers and a die queue depth of 2. ``make model`` builds and
runs both with rumur.

``model/murphi/messages.m`` has the descriptor, credit, array read, data-out, program fill, page
buffer, write response and completion messages between firmware, the top, the channel, the page
buffers, the dies and the DRAM. A message that its receiver does not expect in its state is an
error. Each die has its own DRAM buffer, and firmware may refill it while none of the die's
descriptors is outstanding. The model checks one owner for each page buffer, that a die's page
register is read only by the data-out of the read that loaded it and is never overwritten before,
that the page written to DRAM is the page read, that a program after a read of the same buffer on
the same die sends that read's data, that a read completes only after its page is in DRAM, and the
order of completions of each die. Runs of two descriptors per die repeat without end, and a run must
complete before the next starts. A deadlock therefore shows as a state that no rule can leave. One
die may stick busy once, anywhere, including during bring-up.

``model/murphi/sched_pipeline.m`` has the scheduler one ``clk`` cycle per step, with the port
register, the die queues, the die table, the data-out FIFO, the buffer table with its marks, the
``program_wait`` counters, the grant register, the bus, the page buffers and the dies. It has only
the stalls and bypasses of this document. Operation lengths are shrunk (array read 2 cycles, data
phases 2, drains up to 7, fetches up to 2) and the window may run out in any cycle, which covers
every setting of the window register, the large window of DR-3 included. It checks buffer
ownership, the page register of each die, that a program gets a buffer within 16 cycles once
``program_wait`` has run out, and that all work completes once descriptors stop arriving.

.. list-table:: Model runs (rumur with 4 threads)
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - ``messages``
     - 10,267,997
     - 64 s
     - no error
   * - ``sched_pipeline``
     - 2,902,696
     - 35 s
     - no error

The first two findings below are rules that the interface specification does not state, and both
are given in this document. Setting ``HOLD_BEHIND_READS`` or ``FEATURES_AFTER_RESET`` to false in
``messages.m`` leaves that rule out and reproduces its counterexample. The other two are hazards of
the pipeline that the scheduler closes.

.. list-table:: Findings of the models
   :header-rows: 1

   * - finding
     - counterexample
     - fix
     - test
   * - completions of one die out of order
     - die 0 gets reads R0 and R1. R0's page is still draining when R1's array read sticks, and the
       busy timeout posts R1's ``TIMEOUT`` ahead of R0's completion
     - control-side completions of a die wait for its read completions (section "Scheduler")
     - channel bench ``dr5`` and ``program_order`` with ``rd_credit`` held back
   * - die used in the wrong interface mode
     - die 0 sticks in an array read, times out and recovers after RESET in SDR mode 0, and the
       next array read is sent in NV-DDR
     - SET FEATURES after the RESET of a timeout (section "Die bring-up and busy timeout")
     - channel bench ``dr5`` with a die that recovers after its RESET
   * - buffer given twice
     - two programs ask for buffers in consecutive cycles and both see buffer 0 free in ``pb_free``
     - the scheduler's mark from grant until ``pb_free`` falls
     - channel bench ``program_erase``
   * - data-out on stale R/B#
     - without the t_wb rule the data-out of die 0 is granted the cycle after its array read command
     - R/B# ignored for t_wb (interface specification)
     - channel bench ``latency`` and the die model's t_wb check

Removing a rule confirms that the models see what it prevents. Without both program rules of DR-3
the pipeline model deadlocks on R0, R1, P0, P1 with both buffers held by programs. Without the
``program_wait`` rule it finds a program starved by the reads of the other die. Each time a buffer
comes free, that die's next array read wins the grant, and the program may not take the last free
buffer while the data-out FIFO is not empty. Without either half of the fetch ordering the message
model fetches a program's page from DRAM before the earlier read's write. Either program rule of
DR-3 alone already prevents the deadlock, and the forcing of a data-out by another operation to its
die is a latency measure that the free window of the model subsumes.

.. list-table:: What the models leave out
   :header-rows: 1

   * - model
     - left out
   * - ``messages``
     - erase (its completion path is that of a program), the other three channels, resets of either
       domain, the read-data timeout, status failures, the top's descriptor queue, and beat-level
       credits (``rd_*`` credits are a bound of two pages at the top, ``cpl_*`` credits one entry).
       Bus operations are atomic, and a page moves as one message.
   * - ``sched_pipeline``
     - data values, completions and the top, erase, bring-up, timeouts and failed dies, and more
       than two dies. Real cycle counts are shrunk. It checks order and ownership but measures no
       throughput or latency.
