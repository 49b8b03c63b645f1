======================
Salakot-MLSD Interface
======================

``mlsd_top`` takes a 96-bit sample stream at its south edge and returns a 144-bit soft-bit stream at its north
edge, both on the core clock ``clk``. It is configured and started through a 32-bit AHB-Lite slave on the fabric
clock ``hclk``, which is asynchronous to ``clk``. The formats of beats, blocks, the branch-metric table and soft
symbols, and the latency L, are defined in the Salakot-MLSD Specification and are not repeated here.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 22 40

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 0.903 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low, synchronized inside
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, deasserted synchronously to ``hclk``
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - A beat is on ``smp_data``
   * - ``smp_data``
     - in
     - 96
     - ``clk``
     - 12 samples, sample 0 in [7:0]
   * - ``soft_valid``
     - out
     - 1
     - ``clk``
     - An output beat is on ``soft_data``
   * - ``soft_data``
     - out
     - 144
     - ``clk``
     - 12 soft symbols, symbol 0 in [11:0], zero when ``soft_valid`` is low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 52
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - 7
     - ``hclk``
     - Ignored
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - 34
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - Scan shift enable, also holds the clock gates open
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, makes ``rst_n`` the core reset without the synchronizer
   * - ``scan_in[16:0]``
     - in
     - 17
     - ``shift``
     - Scan chain inputs, chain 16 on ``hclk`` and the others on ``clk``
   * - ``scan_out[16:0]``
     - out
     - 17
     - ``shift``
     - Scan chain outputs, tied low in RTL

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF, except ``soft_*`` with 10 fF. The budgets
below count from the mean clock arrival at the macro's registers.

===============  ========================  =========================
Ports            Delay outside the macro   Clock
===============  ========================  =========================
``smp_*``        input 360 ps              ``clk``
``soft_*``       output 450 ps             ``clk``
``ahb_*``        input and output 1.2 ns   ``hclk``
===============  ========================  =========================


Samples and soft bits
=====================

A beat on ``smp_data`` is accepted only when the core is in RUN. Beats that arrive in any other state, or while
the core is in reset, are dropped and do not count. The first beat accepted after the core enters RUN is beat 0 of
the run, and it starts no decode. Block 0 starts with beat 4, so the first output beat of a run follows beat 4 by
L cycles.

``soft_valid`` is high for one cycle per output beat. A block's four output beats come on four consecutive cycles,
so a continuous input gives a continuous output, and gaps in ``smp_valid`` appear as gaps between the four-beat
bursts. ``soft_data`` is zero whenever ``soft_valid`` is low.


AHB-Lite slave
==============

The slave follows AHB-Lite. An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at a rising edge of ``hclk``, and its data phase follows. ``ahb_hburst`` and ``ahb_hprot`` are ignored,
so bursts work as single transfers. OKAY responses have no wait state. An ERROR response takes two cycles, the
first with ``ahb_hreadyout`` low and ``ahb_hresp`` high and the second with both high. Outside a data phase the
slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low. ``ahb_hrdata`` is zero except in the data phase of an
OKAY read.

A write takes effect at the edge that ends its data phase. Every transfer sees the effect of every earlier one, so
a read right after a write returns the written value, and the checks below use CTRL.ENABLE and STATUS.BUSY as
they stand after all earlier transfers.

A transfer addresses the register whose word address is ``ahb_haddr[11:2]``. A word (``ahb_hsize`` = 010) must
have ``ahb_haddr[1:0]`` = 0. A read may also be narrow: a byte (000) at any address, or a halfword (001) with
``ahb_haddr[0]`` = 0. A narrow read returns the whole register on ``ahb_hrdata``, so the byte lanes that the
master takes hold the bytes that it addressed (byte 1 of LEVEL 0 at 0x011 is ``ahb_hrdata[15:8]``, which reads
0). Writes are words only.

======================================================  ========  ======================================
Transfer (taken as above)                               Response  Effect
======================================================  ========  ======================================
Read of a mapped register, a word, halfword or byte     OKAY      ``ahb_hrdata`` holds the whole
at a legal alignment                                              register, unused bits 0
Write to CTRL, a word                                   OKAY      ENABLE = ``ahb_hwdata[0]``
Table-forming write, a word, ENABLE and BUSY clear      OKAY      register written
Table-forming write, ENABLE or BUSY set                 ERROR     none
Write to STATUS or ID                                   ERROR     none
Write of a byte or halfword                             ERROR     none
``ahb_hsize`` of 011 or more, in a read or a write      ERROR     none
Misaligned word or halfword                             ERROR     none
Unmapped word address                                   ERROR     none
======================================================  ========  ======================================

IDLE and BUSY transfers, and cycles with ``ahb_hsel`` low, get OKAY and have no effect.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 12 18 16 42

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0001
     - [0] BUSY, [1] RUNNING
   * - 0x008
     - ID
     - RO
     - 0x4D4C_0200
     - [31:8] 0x4D4C02, [7:0] metal revision of the base
   * - 0x010 + 4i
     - LEVEL i (i = 0 to 7)
     - RW, table-forming
     - see below
     - [7:0] level value, two's complement
   * - 0x030
     - TAP
     - RW, table-forming
     - 0x0000_0000
     - [7:0] post-cursor tap, two's complement, value TAP/128
   * - 0x034
     - SCALE
     - RW, table-forming
     - 0x0000_0304
     - [2:0] METRIC_SHIFT, [10:8] REL_SHIFT

ID[31:8] names the design and its base layers, and ID[7:0] counts the metal-only revisions of those base layers.
A revision changes no base layer, so software can tell two macros of one base apart only by this byte. The values
of each release are listed in section Changes.

Unused bits read 0 and are ignored on writes. The levels reset to -112, -80, -48, -16, 16, 48, 80 and 112, which
read as 0x90, 0xB0, 0xD0, 0xF0, 0x10, 0x30, 0x50 and 0x70. The levels are expected in ascending order, but any
values give defined results.

ENABLE starts and stops decoding. BUSY is set by every CTRL write that changes ENABLE and by the fabric reset. It
clears only when a handshake with the core, begun after the last such event, completes, which means that the core
has settled at the latest value of ENABLE (RUN for 1, IDLE for 0). Once BUSY reads 0 it stays 0 until the next
such event. RUNNING is the core's RUN state through a two-flop synchronizer on ``hclk``.

A STATUS read returns BUSY and RUNNING as they stand at the ``hclk`` edge that samples its address phase. The core
is in RUN from the first ``clk`` edge whose beat it can accept to the edge after the first edge whose beat it
drops, and it settles at 1 when RUN begins and at 0 when it leaves DRAIN.


Decoding control
================

The core control runs on ``clk`` in four states. It follows ENABLE through a two-flop synchronizer, and since one
``hclk`` cycle spans more than two ``clk`` cycles, it sees every change of ENABLE, even one that lasts a single
``hclk`` cycle.

BUSY follows a four-phase handshake with the core. The fabric raises its request only when the last handshake has
returned to idle on both sides. The core raises its acknowledgement once it has settled at the enable that it
sees and holds it until the request falls, so each request is answered exactly once. A change of ENABLE while a
handshake is open leaves it to complete and starts a new one after it.

======  ==============================================  ======================================================
State   Work                                            Next state
======  ==============================================  ======================================================
IDLE    nothing in flight, samples dropped              DRAIN when it sees enable high
DRAIN   waits until the last complete block has left    GEN when drained with enable high, IDLE when drained
        ``soft_data``, samples dropped                  with enable low
GEN     table generator writes addresses 0 to 64,       RUN after address 64, DRAIN at once when it sees
        samples dropped                                 enable low
RUN     samples accepted, beats numbered from 0         DRAIN at once when it sees enable low
======  ==============================================  ======================================================

The core reset puts the control in IDLE with nothing in flight. The drain is a counter, reloaded on every
accepted position-4 beat with the cycles until that block's last output beat has left ``soft_data``, and the core
is drained when it reaches zero. The core captures LEVEL, TAP and SCALE at the start of GEN. Because table-forming
writes are refused while ENABLE or BUSY is set, these values are stable from before the core sees enable high until
it has settled again.

When the core sees enable low in RUN it stops accepting samples in that cycle. The block that does not yet have
all five beats is discarded and never starts a decode, and no further valid beat is needed to finish the stop.
Blocks that are already complete are decoded with the old table and delivered. A generation that is cut short is
never used, since RUN always follows a generation that ran to its end with enable high throughout.


Resets
======

Each reset can be applied alone, and both can overlap in any order.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - Low at 4 consecutive rising ``clk`` edges. The synchronizer can lose one sample at each end, and the
       output chain must then still be held in reset for the two cycles that a tile needs to drop ``out_valid``.
     - Puts the core control in IDLE and resets the framer, the table generator, the drain counter, the core's
       enable synchronizer and every tile's control. Every block in flight is lost, and a block whose output beats
       were leaving can be cut at a beat boundary. The configuration registers, CTRL, STATUS.BUSY and the tiles'
       tables, buffers and RE contents are untouched. So are the handshake's request synchronizer and the core's
       acknowledgement, since the fabric keeps its request through the reset. A request open at the reset is
       answered once, after the reset and two more edges for the enable synchronizer, when the core has settled.
       With ENABLE set the core regenerates the table and runs again by itself, and STATUS.RUNNING falls and
       rises again meanwhile.
   * - ``ahb_hresetn``
     - Low at 3 consecutive rising ``hclk`` edges. The core needs up to 5 ``clk`` cycles (4.5 ns) to see the
       cleared handshake request and drop its acknowledgement, so the handshake is idle on both sides when the
       reset ends.
     - Resets the AHB-Lite slave and every register to its reset value, clears ENABLE, which the core follows,
       and sets BUSY. The core sees enable low, so it stops and drains as on a fall of enable, and a generation in
       progress is abandoned. The core's state otherwise and the tiles' tables are untouched. BUSY
       clears once the core has settled in IDLE. With the core idle and no core reset, BUSY reads 0 at most 8
       ``hclk`` edges after the first edge with ``ahb_hresetn`` high.

The cycle figures below count rising edges of the named clock, and those in ``hclk`` edges hold with both clocks
at their nominal periods. Edge 0 of ``rst_n`` is the first ``clk`` edge at which it is sampled low, and edge R the
first at which it is sampled high again. H is the ``hclk`` edge that ends the data phase of a CTRL write, or the
first ``hclk`` edge at which ``ahb_hresetn`` is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Figure
   * - ``rst_n`` falls
     - Beats sampled up to edge 1 can still enter the spine, but every block in flight is lost, and beats
       sampled from edge 2 on are dropped. The tiles of row r are in reset from edge 4 + r. ``soft_valid`` is
       low after edge 10 at the latest (11 when the synchronizer resolves late) and stays low until the first
       block of the next run.
   * - ``rst_n`` rises, ENABLE set
     - The control acts again from edge R + 2. The first accepted beat (beat 0) is the first one sampled at or
       after edge R + 79.
   * - ENABLE changes
     - The control acts on the change at the third ``clk`` edge after H (the fourth when the synchronizer
       resolves late). A drain with nothing in flight ends at the next edge, and RUN begins 74 edges after the
       core leaves DRAIN with enable high.
   * - ENABLE rises, core in IDLE
     - The first accepted beat is the first one sampled at or after the 78th ``clk`` edge after H, or the 79th
       when the synchronizer resolves late.
   * - ENABLE falls, or ``ahb_hresetn`` falls, core in RUN
     - Beats sampled at the first ``clk`` edge after H are accepted, and beats sampled from the third on are
       dropped. The second depends on the synchronizer.
   * - Drain ends
     - The core leaves DRAIN at the ``clk`` edge after the last output beat of the last complete block is
       sampled at ``soft_data``, that is at most L + 4 edges after that block's last input beat.
   * - ``ahb_hresetn`` rises
     - An address phase sampled at the first ``hclk`` edge with ``ahb_hresetn`` high is accepted.
   * - STATUS.RUNNING
     - Shows a change of the core's RUN state at most 3 ``hclk`` edges after it.
   * - STATUS.BUSY
     - Reads 0 at most 8 ``hclk`` edges after the core has settled, or at the 9th ``hclk`` edge after H if that
       is later, when no handshake is open at the last change of ENABLE. When one is, as after changes on
       consecutive transfers or a change soon after a fabric reset, it reads 0 at most 16 ``hclk`` edges after
       the core has settled.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - AHB transfer whose address or data phase includes an ``hclk`` edge at which ``ahb_hresetn`` is sampled
       low
     - Lost. A write has no effect, and every register takes its reset value at that edge.
   * - AHB transfer in the first cycle after ``ahb_hresetn`` rises
     - Accepted and completed normally.
   * - AHB transfer while ``rst_n`` is low
     - Order free. The transfer completes as if the core were running, and the core acts on ENABLE when it
       leaves reset. A table-forming write with ENABLE and BUSY clear gets OKAY and is used at the next
       generation.
   * - CTRL write that changes ENABLE during a core reset
     - BUSY is set and clears only after the core has left reset and settled at the new value. With ENABLE
       clear and no earlier handshake open, it reads 0 at most 10 ``hclk`` edges after edge R. With ENABLE set
       the core settles when RUN begins and the STATUS.BUSY figure applies.
   * - Core reset while the core acknowledges a handshake
     - The acknowledgement is held through the reset, the handshake completes once, and BUSY, once it has read
       0, stays 0.
   * - CTRL writes that change ENABLE while a handshake is open, such as 0-1-0 or 1-0-1 on consecutive
       transfers
     - The open handshake completes and a new one follows. BUSY stays set until the core has settled at the last
       value, and a table-forming write issued on the first read of BUSY = 0 gets OKAY.
   * - ``rst_n`` and ``ahb_hresetn`` overlapping
     - Order free. The registers are at their reset values, ENABLE is clear, the core is in IDLE with the blocks
       in flight lost, and BUSY stays set until both resets have ended and the core has answered the handshake.
   * - Core reset during GEN
     - The generation is abandoned. With ENABLE set a complete generation follows the reset, and otherwise the
       next rise of enable generates the table.
   * - Fabric reset during GEN
     - As a fall of enable. The generation is abandoned, the core goes through DRAIN to IDLE, and BUSY stays set
       until then. The registers return to their reset values, so they must be programmed again before the next
       rise of enable.
   * - Enable falls in RUN, with or without valid beats
     - Samples stop at once, the partial block is discarded, and the complete blocks are delivered with the old
       table.
   * - Enable falls in GEN or DRAIN
     - The generation is abandoned, or the drain goes on, and the core goes to IDLE once drained.
   * - Enable rises again in DRAIN
     - The drain goes on, then GEN and RUN follow, and the numbering restarts at 0.
   * - Enable falls and rises before the core has reacted
     - The core sees the low level, stops, drains and starts again as above.
   * - Table-forming write while ENABLE or BUSY is set
     - ERROR with no effect. A write right after the CTRL write that sets ENABLE gets ERROR, and so does a write
       right after a set and a clear of ENABLE on consecutive transfers.
   * - STATUS read right after a CTRL write that changes ENABLE
     - BUSY reads 1.
   * - Two tiles of a row, or a tile and the chain below, on one output chain stage
     - Never in the same cycle, because the beats of different blocks are at least four cycles apart at every
       chain stage. An RTL assertion checks that no two tiles drive the chain in one cycle.
   * - Table writes and decodes in a tile
     - Never at the same time, because the core generates only when no block is in flight.
   * - First beat after a restart
     - Beat 0 is the overlap beat of block 0 and new data for no block, so it starts no decode.


Test ports
==========

In ``func`` both ``scan_en`` and ``test_mode`` are low. In ``shift`` both are high, both clocks run at 10 ns, the
clock gates are held open, and the core reset comes from ``rst_n`` without the synchronizer. The 17 scan chains
are described in the Salakot-MLSD Specification, section Clocks, resets and modes.


Tile ports
==========

``mlsd_tile`` is seen only by the top. Every input is registered in the tile's first stage, and every output
comes straight from a flip-flop. Its clock, budgets and reset come from the spine stage of its row.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Tile reset from the spine, active low, synchronous
   * - ``bc_valid``
     - in
     - 1
     - A beat for a tile in this row or further north is on ``bc_data``
   * - ``bc_data[95:0]``
     - in
     - 96
     - The beat
   * - ``bc_new_block[4:0]``
     - in
     - 5
     - Number of the block for which the beat is new data
   * - ``bc_new_pos[2:0]``
     - in
     - 3
     - Its position 1 to 4, or 0 for none
   * - ``bc_ovl``
     - in
     - 1
     - The beat is also the overlap beat of a block
   * - ``bc_ovl_block[4:0]``
     - in
     - 5
     - Number of that block
   * - ``tbl_we``
     - in
     - 1
     - Table write
   * - ``tbl_addr[6:0]``
     - in
     - 7
     - Table address, 0 to 64 used
   * - ``tbl_data[8:0]``
     - in
     - 9
     - Table entry or scales
   * - ``out_valid``
     - out
     - 1
     - An output beat is on ``out_data``
   * - ``out_data[143:0]``
     - out
     - 144
     - Output beat, zero when ``out_valid`` is low
   * - ``tile_id[3:0]``
     - in
     - 4
     - Tile number c, tied at the top
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     - As at the top
   * - ``scan_in[3:0]``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - Scan chain outputs, tied low in RTL

The tags, the capture rule and the table addresses are those of the Salakot-MLSD Specification, sections Samples
and blocks and Branch-metric table. The tags are ignored when ``bc_valid`` is low, and ``tbl_data`` when
``tbl_we`` is low. The spine passes a beat only as far north as the row of the last tile that takes it, so the
tiles further north see ``bc_valid`` low and their other ``bc_*`` inputs unchanged. A write to address 64 sets the scales for every decode that starts after it.

A block's four output beats leave on four consecutive cycles, exactly LT cycles after the cycle in which its
position-4 beat is at ``bc_*``. Beat q (q = 0 to 3) carries the block's symbols 12q+6 to 12q+17, the earliest in
bits [11:0].

The tile reset clears the capture state, the decodes, the output sequences and the slot phase, so every block in
the tile is lost and ``out_valid`` goes low. The table, the buffers and the RE contents are not reset. One cycle
of ``rst_n`` low at the tile's pin must last at least two cycles, and ``out_valid`` is low from the second cycle
after ``rst_n`` falls. The spine carries the reset beside the broadcast and the table bus, and the framer and the
table generator drive no beat and no table write while they are in reset, so a tile never sees either while it is
in reset. A beat or table write at the tile's pins in the first cycle with ``rst_n`` high is accepted.


Changes
=======

Changes to the interface after release 1.3 are numbered.

====  =============  ======================================================================================
No.   Release        Change
====  =============  ======================================================================================
1     1.3.1          Reads of 8 bits at any byte and of 16 bits at an even address are OKAY and return the
                     whole register (they were ERROR). Made in metal on release 1.3's base, so ID reads
                     0x4D4C_0101 (was 0x4D4C_0100), its low byte the metal revision. Writes, word reads and
                     every other fault are unchanged.
2     1.4            A new base with change 1 in it, so ID reads 0x4D4C_0200. The outline and pins are
                     those of release 1.3.
====  =============  ======================================================================================
