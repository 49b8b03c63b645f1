==========================
Salakot-MLSD Specification
==========================

Salakot-MLSD is the soft-output sequence detector for one quarter of a 53.125 GBd PAM8 lane. It takes 12
equalized samples per core cycle and returns three Gray-mapped bits per symbol, each with a hard value and a
3-bit reliability, for the FEC decoder. The macro ``mlsd_top`` holds sixteen copies of one hardened tile,
``mlsd_tile``, in two columns beside a central spine, together with the top's own input, control and output
logic. There are no memories, and every buffer is made of flip-flops. At the core clock of 1.107 GHz (the symbol
clock divided by 48) the sustained rate of 12 symbols per cycle is 13.28 GBd.

The top cuts the sample stream into overlapping blocks of 60 symbols and sends each block to one tile. A tile
decodes two blocks at a time, interleaved, and at every symbol keeps the best four of sixteen candidate paths.
Every format, rounding and saturation below is fixed, so the RTL and the reference model agree bit for bit. What
is seen at the ports and registers, cycle by cycle, is given in the Salakot-MLSD Interface.


Samples and blocks
==================

A beat is one cycle of ``smp_data`` with ``smp_valid`` high. It holds 12 samples of 8 bits in two's complement,
and sample 0, in bits [7:0], is the earliest. The stream has no backpressure.

After every restart of decoding the first accepted beat is beat 0. Block k is made of beats 4k to 4k+4, so it
holds 60 symbols, and its symbol s = 12p + n is sample n of its beat p (p = 0 to 4). The last beat of block k is
also the first beat of block k+1, so the spine carries every beat once. A block delivers only its symbols 6 to 53.
The first six warm the detector up, and the last six are look-ahead, because a decision at the end of a block is
poor without the samples that follow it. Block k therefore delivers stream symbols 48k+6 to 48k+53. Within a
run every stream symbol from 6 on is delivered by exactly one block, and the first six are never delivered.

Output beats carry 12 soft symbols each, in stream order. Output beat m of a run carries stream symbols 12m+6 to
12m+17, which are samples 6 to 11 of input beat m followed by samples 0 to 5 of input beat m+1. Block k supplies
output beats 4k to 4k+3.

Block k goes to tile k mod 16, slot (k div 16) mod 2. Block numbers travel on the spine modulo 32, so bits [3:0]
of the number select the tile and bit 4 selects the slot. Block 17 goes to tile 1, slot 1, and block 33 (number
1) to tile 1, slot 0. With a continuous stream a tile receives a new block every 64 cycles and each of its slots
every 128 cycles, while a decode takes 120.

Each beat on the spine is tagged with the block for which it is new data and its position in that block, and
separately with the block for which it is the overlap beat (position 0). For beat b the tags are:

=========================  ==================  ===============  ==========  ===========================
Beat                       ``bc_new_block``    ``bc_new_pos``   ``bc_ovl``  ``bc_ovl_block``
=========================  ==================  ===============  ==========  ===========================
b = 0                      ignored             0                1           0
b >= 1, (b-1) mod 4 < 3    (b-1) div 4 mod 32  (b-1) mod 4 + 1  0           ignored
b >= 1, (b-1) mod 4 = 3    (b-1) div 4 mod 32  4                1           ``bc_new_block`` + 1 mod 32
=========================  ==================  ===============  ==========  ===========================

The first beats of a run are tagged as follows.

====  ==========================  =================
Beat  New data (block, position)  Overlap for block
====  ==========================  =================
0     none                        0
1     0, 1
2     0, 2
3     0, 3
4     0, 4                        1
5     1, 1
8     1, 4                        2
====  ==========================  =================

A tile captures a beat when bits [3:0] of a block number equal its ``tile_id``. New data goes to position
``bc_new_pos`` of slot ``bc_new_block[4]``, and an overlap beat to position 0 of slot ``bc_ovl_block[4]``. A
decode starts only when position 4 has been captured, so beat 0 never starts one.


Branch-metric table
===================

The channel model has one post-cursor tap. The expected sample for new level i after previous level j is::

    r(i,j) = LEVEL[i] + ((TAP * LEVEL[j] + 64) >>> 7)

LEVEL[0..7] and TAP are 8-bit two's complement values, the tap stands for TAP/128, and >>> is an arithmetic
shift, so the rounding is half up. TAP = 4 with a level of 16 gives 0.5, which rounds to 1, and with a level of
-16 gives -0.5, which rounds to 0. Every entry lies in -255 to 255 and is held as 9-bit two's complement without
saturation. The levels are expected in ascending order, but every rule below is defined for any values.

With the reset levels (-112 to 112 in steps of 32) and TAP = 32 (0.25), the post-cursor term for j = 0 to 7 is
-28, -20, -12, -4, 4, 12, 20 and 28, so for instance r(3,5) = -16 + 12 = -4.

The top's table generator computes the table from the configuration that the core captured at the start of
generation and writes it to all tiles at once over the table bus, one address per cycle in the order 0 to 64.
Address 8j + i holds r(i,j) in ``tbl_data[8:0]``. Address 64 holds METRIC_SHIFT in ``tbl_data[2:0]`` and
REL_SHIFT in ``tbl_data[5:3]``. Tiles ignore addresses 65 to 127. The table bus is pipelined up the spine in the
same stages as the broadcast, so a table write reaches every row before any beat that the core accepted after it.


Branch metrics
==============

For every sample y the branch-metric unit (BMU) picks, for each of the eight previous levels j, a window of four
consecutive candidate levels. Moving the window from start t to t+1 swaps level t for level t+4, which is the
better choice exactly when y lies above the midpoint of r(t,j) and r(t+4,j). The window start is therefore::

    w_j = number of t in 0..3 with 2y > r(t,j) + r(t+4,j)

The comparison is strict, so a sample on a midpoint takes the lower window. The count is formed in the same way
when the levels are not ascending. For m = 0 to 3 the candidate is level i = w_j + m, with the metric::

    a      = min(|y - r(i,j)|, 255)
    M(j,m) = min(255, (a * a) >> METRIC_SHIFT)

Branch metrics are 8 bits and saturate at B = 255. Each sample gives 32 metrics. They are formed for all eight
previous levels ahead of the survivor select, so the BMU stays outside the loop.

As an example, take the reset levels, TAP = 32, METRIC_SHIFT = 4 and y = 24, for the four previous levels that
the worked step below needs.

===  ===========================  ===  ================  =====================  ===================
j    r(t,j) + r(t+4,j), t = 0..3  w_j  Candidate levels  r(i,j)                 M(j,0..3)
===  ===========================  ===  ================  =====================  ===================
2    -120, -56, 8, 72             3    3, 4, 5, 6        -28, 4, 36, 68         169, 25, 9, 121
3    -104, -40, 24, 88            3    3, 4, 5, 6        -20, 12, 44, 76        121, 9, 25, 169
4    -88, -24, 40, 104            3    3, 4, 5, 6        -12, 20, 52, 84        81, 1, 49, 225
5    -72, -8, 56, 120             2    2, 3, 4, 5        -36, -4, 28, 60        225, 49, 1, 81
===  ===========================  ===  ================  =====================  ===================

With y = 28 and j = 5, 2y = 56 equals r(2,5) + r(6,5), so the window starts at 2, and level 2, which lies 64
away, saturates at 255.


Survivor select
===============

Each slot keeps four survivors k = 0 to 3 in rank order. Survivor k has a 10-bit path metric PM_k, kept modulo
1024 and never normalized, and its last level lev_k. At the start of a block PM_k = 0 and lev_k = 1, 3, 5 and 7.
At step n (symbol n of the block, n = 0 to 59) the following is done.

Extensions
   Extension e = 4k + m has parent k, level L_e = w_{lev_k} + m and metric P_e = (PM_k + M(lev_k, m)) mod 1024.

Comparison
   Extension a beats extension b (a != b) when ((P_a - P_b) mod 1024) >= 512, that is when P_a < P_b as a modular
   difference, or when P_a = P_b and a < b.

Merge
   Extension e is dropped when another extension with the same level beats it, and the others are live. Two paths
   that end on the same level have the same future, so the worse of them could never win again. Every level that
   occurs keeps exactly one live extension. The four extensions of survivor 0 end on four different levels, so at
   least four extensions are always live.

Rank
   The rank of a live extension is the number of live extensions that beat it. Exactly one live extension holds
   each rank 0 to 3, and these become survivors 0 to 3 of the next step, with PM = P_e, lev = L_e and their
   parent k.

Competitor
   The competitor c is the best extension that is not kept (dropped, or live with rank 4 or more), that is the one
   that beats every other extension that is not kept. With 16 extensions and four kept it always exists.

The path-metric width follows from the spread of the extensions. The survivors that enter a step lie within B of
each other. The four extensions of survivor 0 end on four different levels with metrics of at most PM_0 + B. Each
of them is live or is beaten at its level by a live extension with a smaller metric, so at least four live
extensions lie at or below PM_0 + B, and so do the new survivors. No extension lies below PM_0, because PM_0 is
the smallest path metric and branch metrics are never negative. The sixteen extensions of one step therefore
spread over at most 2B = 510, and the modular comparison is correct when 2^(w-1) > 2B. A width of 10 bits gives
512 > 510. With 9 bits, survivors at 0, 9, 18 and 45 that all end on the top level give extensions of 0 and 264,
and 264 wraps to -248, so the worst extension outranks the best. The same bound makes every difference P_c - P_r
a valid signed 10-bit number, and the differences between kept survivors lie in 0 to B.

Worked step
-----------

Take the metrics of the example above (y = 24) and survivors entering the step with PM = 100, 112, 150, 190 and
lev = 4, 3, 5, 2. Survivor 0 uses the row j = 4, survivor 1 the row j = 3, and so on.

==  ======  =====  ====  =======================================
e   Parent  Level  P_e   Outcome
==  ======  =====  ====  =======================================
0   0       3      181   live, rank 2, new survivor 2
1   0       4      101   live, rank 0, new survivor 0
2   0       5      149   dropped (e6 at level 5 beats it)
3   0       6      325   dropped (e7)
4   1       3      233   dropped (e0)
5   1       4      121   dropped (e1), competitor
6   1       5      137   live, rank 1, new survivor 1
7   1       6      281   live, rank 3, new survivor 3
8   2       2      375   live, rank 4, not kept
9   2       3      199   dropped (e0)
10  2       4      151   dropped (e1)
11  2       5      231   dropped (e6)
12  3       3      359   dropped (e0)
13  3       4      215   dropped (e1)
14  3       5      199   dropped (e6)
15  3       6      311   dropped (e7)
==  ======  =====  ====  =======================================

Extension 5 is better than new survivors 1 to 3, but it is dropped because extension 1 ends on the same level
with a smaller metric. It is still the best extension that is not kept, so it is the competitor. Survivors 2 and
3 leave no descendant, because none of their extensions is both live and among the best four.

The two-cycle loop
------------------

The survivor select is the one true recursion in the design, and it takes two cycles. The first cycle holds the
8:1 selection of each survivor's window and metrics by lev_k, the sixteen additions, and the 120 pairwise
comparisons together with the level-equality tests. The second holds the merge, the rank counts and the 16:1
selection of path metric, level and parent for each new survivor. Slot 0 steps on one phase of a free-running
phase bit and slot 1 on the other, so each of the two register stages of the loop holds one slot, and the tile
completes one symbol step per cycle. The competitor, the reliability differences and the register exchange work
on registered results of the loop and lie outside the recursion. The phase is a data bit, not a divided clock,
and every register of the tile runs on ``clk``.


Register exchange and soft output
=================================

The register exchange (RE) holds, for each survivor of a slot, a row of D entries with the survivor's decisions
for its last D symbols (symbols n-D+1 to n after step n). D is the RTL parameter SURVIVOR_DEPTH, 8 to 16. It
is set to 8 by the first synthesis (the depth nearest the planned 27,000 cells, see the run record
``tile-synth-depth``). An entry is a 12-bit soft symbol, that is the
three Gray bits of a level, each with a 3-bit reliability. Before step 0 every entry holds zero bits with
reliability 7.

Levels are mapped to bits by g = i XOR (i >> 1), so neighbouring levels differ in one bit.

==========  ===  ===  ===  ===  ===  ===  ===  ===
Level i     0    1    2    3    4    5    6    7
Gray g      000  001  011  010  110  111  101  100
==========  ===  ===  ===  ===  ===  ===  ===  ===

Two reliability values come from the survivor select. For kept survivor r, D_r = (P_c - P_r) mod 1024, read as
a signed 10-bit number and clamped at 0 (it can be negative only for r > 0), and q_r = min(7, D_r >> REL_SHIFT).
For the new survivors j = 1 to 3, d_0j = (PM_j - PM_0) mod 1024 (0 to 255) and q0_j = min(7, d_0j >> REL_SHIFT).

At step n the RE does the following.

1. The extended row of kept survivor r is the D stored entries of its parent's row (symbols n-D to n-1) followed
   by a new entry for symbol n, which holds Gray(L_r) with reliability 7 on each bit. It has D+1 entries.
2. The competitor's path is the D stored entries of the competitor's parent row followed by Gray(L_c).
3. On every bit of every one of the D+1 entries where the competitor's path differs from extended row r, the
   reliability becomes min(reliability, q_r).
4. The oldest entry of extended row 0 (symbol n-D), after this update, is lowered on every bit where extended row
   j (j = 1 to 3, same position, after its own update) differs, to min(reliability, q0_j). The result is the
   committed soft symbol of symbol n-D.
5. The D newest entries of each extended row are stored.

Step 4 is the kept-survivor rule. Survivors 1 to 3 are close competitors too, and without it a bit on which
survivors 0 and 1 disagree with equal metrics would be delivered with reliability 7.

After step 59 the stored rows hold symbols 60-D to 59. The flush lowers every entry of row 0 against rows 1 to 3
at the same position with q0_j, as in step 4, using q0_j of the survivors after step 59. Committed and flushed
symbols s with 6 <= s <= 53 go to output position s - 6 (0 to 47), and the others are dropped. With D = 8,
symbols 6 to 51 come from commits at steps 14 to 59 and symbols 52 and 53 from the flush.

A soft symbol has, for Gray bit b (b = 2, 1, 0), the nibble {hard bit value, reliability[2:0]} in bits
[4b+3:4b]. Bit 11 is therefore the value of g[2] and bits [10:8] its reliability, and reliability 7 is the most
reliable. Level 4 (Gray 110) with reliability 7 on every bit is 0xFF7, and with the reliability of bit 2 lowered
to 2 it is 0xAF7.

To continue the worked step with REL_SHIFT = 3, the competitor (P = 121) gives q_0 = (121 - 101) >> 3 = 2, and
q_1 to q_3 are 0 because the competitor is better than those survivors. New survivor 0 extends parent 0 (last
level 4) and the competitor extends parent 1 (last level 3). The paths agree at symbol n, where both end on level
4, but at symbol n-1 they hold levels 4 and 3 (Gray 110 and 010), so only bit 2 of that entry is lowered, to 2.
New survivor 1 extends parent 1 to level 5 (111) while the competitor, from the same parent, ends on level 4
(110), so bit 0 of its newest entry gets reliability 0. For the commit, d_01 = 137 - 101 = 36 gives q0_1 = 4,
and q0_2 and q0_3 saturate at 7.


Tile operation
==============

A tile registers every input in its first stage and drives every output straight from a flip-flop. Captured
beats go to the input buffers, which hold two slots of 60 x 8-bit flip-flops with one clock gate per slot and
position (10 gates). When position 4 of a slot is captured the decode starts on that slot's next phase. A
registered 60:1 read supplies the next symbol of the slot to the BMU, the BMU pipeline feeds the loop, and the RE
follows the loop by one or two cycles. Committed and flushed symbols are written to the output buffers, which
hold two slots of 48 x 12 bits and are read out as four beats of 144 bits. The table registers hold the 64
entries and the two scales.

A block's four output beats end after the next block of its slot has begun to arrive, so a tile can hold three
blocks at once, two of them in one slot. Each block's output sequence is therefore armed at its own flush, never
by one timer per slot, and padded to the tile latency LT. The four output beats leave the tile on four
consecutive cycles, starting exactly LT cycles after the cycle in which the block's position-4 beat is at the
tile's ``bc_*`` ports. LT is a constant of the tile RTL, the same in every tile and for both phases, and covers
the worst phase wait.

The tile latency is LT = 148 cycles. The pipeline itself needs 132, and the other 16 are padding that leaves room for
more stages.

Two margins hold at full rate. The next block of the same slot overwrites the input buffer from 124 cycles after
this block's position-4 beat (its overlap beat, at position 0) to 128 cycles after it (position 4), one position
per cycle. Symbol 59 is read at step 59, about 119 cycles after the start, so every position has been read before
it is overwritten. The output buffer of a slot is read out by cycle LT + 3 (151 with the working LT), and the next
block of that slot writes its first delivered symbol (symbol 6, committed at step 6 + D) no earlier than
128 + 2(6 + D) cycles, that is 164 at D = 12 and 156 at D = 8. The tile drives ``out_data`` to zero whenever
``out_valid`` is low.

Most of the tile's registers sit behind clock gates that open only when they load: the input buffer's 10 (one
per slot and position), the BMU's two, the survivor select's one, the register exchange's two (one per slot),
the output buffer's 92 commit gates, two flush gates and the output register's gate, and the table's 65. The
table's gates and each slot's 46 commit gates hang below a parent gate of their own, which opens only in the
cycles of a table write or of a commit into that slot. Without the parents, 154 gates that open on at most
0.4% of the cycles loaded the free-running tree in every cycle, which with its 479 ungated flip-flops took
1.45 mW of the tile's 9.89 mW in the workload (run ``power-1``).


Top
===

The south band holds the input register, which ``smp_valid`` and ``smp_data`` enter directly, the framer, which
numbers and tags each accepted beat on its way from the input register to the spine stage of row 0, the core control, the table generator, and on ``hclk`` the AHB-Lite slave with the
configuration registers. The spine has one register stage per tile row, from row 0 in the south to row 7 in the
north, for the broadcast (``bc_*``), the table bus (``tbl_*``) and the tile reset. The output chain runs north,
also one stage per row, and each stage is the OR of the two tiles' ``out_*`` of its row and the stage below. The
north output register drives ``soft_valid`` and ``soft_data``. Tile c sits in row c div 2, west for even c and
east for odd c, and its ``tile_id`` is tied to c.

The broadcast toggles only where a beat is taken. The framer tags each beat with ``bc_last_row``, the row of the
northernmost tile that takes it: the larger of the rows of its new-data block and, for an overlap beat, of the
block that it overlaps. Spine stage r loads the beat and its tags only when ``bc_valid`` is high below it and
``bc_last_row`` is at least r, and otherwise keeps its last beat with ``bc_valid`` low. Only the input register
follows ``smp_data`` in every cycle, so that ``smp_valid`` drives no load enable straight from its pin. A beat for tile 5 (row 2) thus passes stages 0 to 2, and
stages 3 to 7 and the tiles beside them keep their inputs. The beat that completes block 15 (tile 15, row 7)
and overlaps block 16 (tile 0, row 0) passes all eight stages. Since a tile captures only a valid beat whose
tags name it, every tile still captures exactly the beats that it did when every stage passed every cycle,
with the same latency. In the workload this took tile 0's ``bc_data`` from 48.0 to 17.7 bit toggles per cycle
and tile 15's from 47.6 to 2.3, in RTL simulation (run ``power-1``).

The latency from a block's last beat at ``smp_data`` to its first beat at ``soft_data`` is one constant L for
every block, because a beat reaches row r after r+1 spine stages and the output of row r needs 8-r chain stages
to reach the north end. If a block's last beat is sampled by the input register at clk edge t, spine stage r samples it
at t+1+r. The tile of row r sees it in the cycle that ends at edge t+2+r and sends its first output beat in the
cycle that ends at edge t+2+r+LT. Chain stage r samples that beat at this edge, chain stage 7 at t+9+LT and the
north output register at t+10+LT, and the receiver samples ``soft_data`` at edge t+11+LT, whatever the row.
Therefore L = LT + 11.

If a block's last beat is sampled at clk edge t, its first output beat is sampled at clk edge t + L, with the
L = 159, and the other three beats at the next three edges.

Since L is constant and the last beats of two blocks are at least four cycles apart, output order equals input
order. No two tiles drive the output chain in the same cycle, because a block's beats pass chain stage r' at
edges t + r' + LT + 2 to t + r' + LT + 5, where t is the edge at which the input register samples its last beat,
whatever the row of its tile. Gaps in ``smp_valid`` appear as gaps between the four-beat bursts of the output.

Decoding is started and stopped by CTRL.ENABLE. The core control runs the states IDLE, DRAIN, GEN and RUN. On a
rise of enable it waits until the last complete block has left ``soft_data``, generates the table, and only then
restarts the block numbering at 0 and accepts samples, so the table never changes under a block in flight and a
new block never lands in a busy slot. A fall of enable stops the acceptance of samples at once. The rules at the
ports are given in the Salakot-MLSD Interface, section Decoding control.


Clocks, resets and modes
========================

=====  ======  =====================================  ==========
Clock  Port    Functional                             Scan shift
=====  ======  =====================================  ==========
clk    clk     0.903 ns (1.107 GHz)                   10 ns
hclk   hclk    2.5 ns (400 MHz), asynchronous to clk  10 ns
=====  ======  =====================================  ==========

The figures of the Salakot-MLSD Interface that count ``hclk`` edges hold with both clocks at these periods.

``clk`` enters at the south edge. Its sinks are the south input register and the core logic of the south band,
the eight spine stages, the north output register and the sixteen tile ``clk`` pins. Port budgets count from the
mean clock arrival at the registers, so the insertion delay cancels, but every register on a port path must be
clocked within 5% of the period (45 ps) of that mean at every corner. The tree therefore balances the south input
register, the spine stages and the north output register to one arrival. Each tile ``clk`` pin is driven earlier
than the spine stage of its row by the tile's own insertion delay, taken from the tile's timing views at each
corner, so the tile's port registers and the spine stage that drives them share one edge. ``hclk`` has its own
small tree in the south band.

The core clock climbs the spine on a trunk of its own. BUFx16f stages, at most 90 um apart, carry it from the
south pin up the middle of the spine to the middle of the tile stack, where it forks as a binary tree down to one
tap per row, level with that row's two tile ``clk`` pins. The tap drives the two tiles directly, and the table
generator's clock gate hangs on the first row's tap. A second stage beside each tap drives the row's registers:
its spine stage, in the first row also the south band, and in the last row also the output register. The tree
builder builds only the trees below these register stages, below the clock gate and on ``hclk``. Each row's
register branch then gets BUFx12 stages ahead of its root until its registers' mean arrival at SS equals that of
its tiles' registers (pin arrival plus the tile's insertion from its view), the gate's registers get stages after
the gate, and a tile still early against the mean of all the top's registers gets stages ahead of its pin, after
the tree and again at global route. A tile and the spine stage that it exchanges data with thus part at their
row's tap, and the 5% derates act on the tile's own tree and a short branch rather than on two trees that split
near the root. The trunk's wires, not the tap nets, are five times the minimum width with 72 nm spacing, since
the kit allows wide wires on M4 to M7 only at 1, 5, 9 or more times the minimum (an odd number of tracks), and a
double width broke the deck's width rule.

Release 1.0 used the tree builder for the whole clock, with the tile pins on a branch of their own that parted
from the registers' branch about 130 ps from the root at FF. The derates on that unshared latency cost about
44 ps of hold on every path between a tile and its spine stage, and hold repair added 3,848 buffers (run
``top-route-3``). On the release-1.0 outline and tile the trunk left 1,590 hold buffers, brought the port
registers within 10 ps of the mean at SS (35 ps before), drew 3.06 mW of clock power at TT against 3.54 mW, and
met flat timing with +7.81 ps of setup at SS against +0.20 ps (run ``top-trunk-legal-1``).

The chain inputs on ``clk`` carry 90 ps of input delay in ``func``, but the flow bounds them at 130 ps. The wires
from the south pins to the northern tiles are about 0.6 mm long, and flat timing with the tiles' netlists reads
them about 95 ps worse than the top does through the tile's view. With the tighter bound they meet flat timing
with +0.2 ps.

The clocks meet only at these crossings, all in the south band:

- ``en_xfer``, the copy of CTRL.ENABLE that the core follows, through a two-flop synchronizer into ``clk``,
- the handshake request through a two-flop synchronizer and one more core flop, so the core's copy of enable is
  current when it sees the request,
- the core's acknowledgement and its RUN state through two-flop synchronizers into ``hclk``,
- the configuration values, which the core captures at the start of generation, qualified by its synchronized
  enable.

The request and the acknowledgement form a four-phase handshake, in which each side holds its level until the
other has answered, so each passes its synchronizer as a level. The fabric keeps its request through a core
reset, so the core reset leaves the request's synchronizer, its extra flop and the acknowledgement running.
After the reset the acknowledgement waits two edges, until the enable synchronizer holds the fabric's value again.

Every path between the clocks is bounded to one core period with ``set_max_delay -ignore_clock_latency`` and has no
hold check. The configuration values cannot change while enable is set or a handshake is open, and they have been
stable for at least one hclk cycle and two clk cycles when the core captures them, so that bound is conservative.

Both resets are active low and synchronous. Data flip-flops have no reset, nor do the handshake's request
synchronizer, its extra flop and the acknowledgement, which the fabric reset clears through the request. ``rst_n`` may come from another
domain, so it passes a two-flop synchronizer at the south end and is then pipelined up the spine beside the
broadcast, one stage per row, and registered again inside each tile. ``ahb_hresetn`` is deasserted synchronously to
``hclk`` and resets the AHB-Lite slave and the configuration registers directly. In ``test_mode`` the core reset
comes straight from ``rst_n``, bypassing the synchronizer, so that it can be controlled from the pin.

The modes are ``func`` and ``shift``, set in the SDC by case analysis. In ``func``, ``scan_en`` and ``test_mode``
are low. In ``shift`` both are high and both clocks run at 10 ns. The clock gates are kit ICG cells behind a
wrapper, and ``scan_en`` holds them open.

Every flip-flop is on a scan chain, and no chain mixes clocks. The tile has four chains of about 1,200 flip-flops,
which the flow stitches twice. After global placement they are stitched by location, so that repair sees short
chain nets. Once the clock tree is built they are stitched again along the tree: the walk starts at the clock
pin, takes at each net of the tree the nearest of its flip-flops and of the subtrees below it, and is cut into
four chains of equal length (1,240 or 1,241). A hop between two flip-flops of one leaf net sees almost no skew, so
hold repair pads only the hops between leaves. In the tile this cut the hold buffers on scan hops at the tree
from 1,623 to 197 and all hold buffers after global route from 2,254 to 773 (run ``tile-stitch-1``). The pads of a
scan hop toggle with the data in functional mode as well, since ``QN`` drives ``SI`` whatever ``scan_en``
holds. The top has 17 chains. Chain c (c = 0 to 15) enters at ``scan_in[c]``, passes one
``clk`` flip-flop of the south band next to that pin, runs through the four chains of tile c in order and then
through an equal share of the top's other ``clk`` flip-flops, starting with tile c's half of its row's spine
stage, and leaves at ``scan_out[c]``. The flip-flop at the head is the port register of ``scan_in[c]``, clocked
at the mean arrival like the other port registers. Without it the first register on the port path would be the
tile's first scan flip-flop, up to 0.6 mm away and anywhere in the tile's own clock spread. Chain 16 holds the ``hclk`` flip-flops.
Chains 0 to 15 then have about 5,000 flip-flops each and chain 16 about 100, and one load takes about 50 us at
100 MHz. In RTL the top connects ``scan_in[c]`` to tile c's ``scan_in[0]`` and each ``scan_out[i]`` of the tile to
its ``scan_in[i+1]``, and the flow completes the chains, putting each head flip-flop between ``scan_in[c]`` and
the tile. ``scan_out`` is tied low in the RTL of both levels.


Floorplan
=========

Tile outline
------------

The plan counted about 4,800 scan flip-flops of 0.36 um2 and about 22,000 other cells, about 4,000 um2 of cells,
which at 54% and 1.6:1 gave about 109 x 68 um. The outline is derived from the synthesized netlist. Its cell area
after the scan swap, divided by 0.54, is the core area. The core is 1.6 times as wide as it is tall, in whole rows
of 0.27 um and sites of 0.054 um, and a 1.08 um margin for the supply rings' rows surrounds it.

Synthesis maps the tile with one delay-driven ABC pass that neither buffers nor sizes, and placement repair
buffers and sizes on the real wire loads (run ``tile-map-1``). The netlist has 4,961 flip-flops and 4,300 um2 of
cells after the scan swap. At 54% that needs 7,964 um2 of core, so the core is 261 rows of 2,093 sites,
113.022 x 70.470 um, and the die 115.182 x 72.630 um (8,366 um2). The outline is fixed at these figures, so a
later netlist changes the utilization and not the outline. Release 1.0 was mapped with the platform's speed
script, which buffered and sized every net for the synthesis load model and gave 5,176 um2 after the scan swap, a
core of 124.04 x 77.49 um and a die of 126.20 x 79.65 um (10,052 um2). The 54% counts the logic cells without
the tap cells, which add about 30 um2. The clock tree and repair add up to a fifth of the cell area, so the routed
tile is held to at most 65% of its core, taps included, about 1.2 times the starting 54%, and the top's cells to
the same share of the core outside the tiles. All pins are on the west edge, one of the
short edges, which faces the spine. The tile routes on M1 to M6, with power straps on M5 and M6 and its supply pins
on M6.

The data flow is a U. The broadcast and table pins are in the upper half of the west edge and feed the input
buffers. The BMU follows eastward, the loop and the RE sit at the east end, and the output buffers come back west to
the output pins in the lower half. Of the 289 signal pins on the 72.63 um edge, the 128 broadcast and table pins
spread over 31.3 um of the upper half and the 145 output pins over 31.3 um of the lower half, 0.22 to 0.25 um
apart, which is more than four M4 tracks at the 48 nm pitch. The clock, reset, tile number and test pins (16)
sit in the middle 5 um.

The registers of the RE, the path metrics and the block buffers are placed by our own Tcl into bit-slice columns,
and placement puts the logic around them. A column is a stack of flip-flops in consecutive rows, in the order
given, with the logic of its slice beside it. A script counts every such register outside its column.

The output buffer columns are the exception. Their 48 flip-flops are spread in order over the 31.3 um of the output
pins, one in every second or third row, instead of being stacked in 13 um. Each slot has 46 commit clock gates, one
for each committed symbol, which drive a row of 12 flip-flops across the slot's 12 columns, and one flush gate for its
last two symbols (24 flip-flops). With the stack, most of the gates (53 of 92), their enables and the read
multiplexers landed in the rows below the block, and that corner held all but one or two of the markers of the first
detailed route in the smaller outline. Spread, every commit gate sits within one row of its flip-flops, and the read
logic fills the free rows between them. At global route the tile's wire fell from 300 to 280 mm and the slow
corner's slack rose from -0.9 to +4.4 ps (runs ``tile-route-2`` and ``tile-route-3``).

================  ===========================  ==================================  ===============  =======
Registers         One column per               Order                               Flops / column   Columns
================  ===========================  ==================================  ===============  =======
Input buffers     slot and sample bit          slot 0 bits 0 to 7, then slot 1     60, by symbol    16
Path metrics      path-metric bit              bits 0 to 9                         8, by slot and   10
                                                                                   survivor
RE                entry bit and survivor       bits 11 to 0, within a bit          2D, by slot and  48
                                               survivors 0 to 3                    symbol
Output buffers    slot and soft-symbol bit     slot 0 bits 0 to 11, then slot 1    48, by symbol    24
================  ===========================  ==================================  ===============  =======

The four survivors of one RE bit sit in neighbouring columns, so the four-way parent select spans four columns.
The RE columns of each Gray bit (its value and three reliability bits for four survivors, 16 columns) form one
tier, because the update of one Gray bit never reads another. The input buffer columns are next to the broadcast
pins, the output buffer columns next to the output pins, and the RE and path-metric columns at the east end.

Top outline
-----------

The top holds two columns of eight tiles beside a spine about 15 um wide, with plain channels of 5 um (at most
10 um) between rows and between each column and the spine. West tiles are mirrored so that their pins face the
spine. The plan's stack of 68 um tiles came to about 250 x 630 um. The rows stand on a 2.16 um grid, a whole
number of rows (0.27 um) and of M4 tracks (0.048 um), at the tile's height plus 5 um rounded up to that grid.
With the tile of 115.182 x 72.630 um the rows stand 77.76 um apart (5.13 um channels), and the stack is
7 x 77.76 + 72.63 = 616.95 um. A south band of 31.32 um holds the input stage, the core control, the table
generator and the AHB-Lite slave with the configuration, and a north band of 10.80 um holds the output register.
With the 15.12 um spine and a 1.08 um margin all round, the die is 2 x 1.08 + 2 x 115.182 + 15.12 = 247.644 um
wide and 2 x 1.08 + 31.32 + 616.95 + 10.80 = 661.23 um tall (163,750 um2). Release 1.0, with its tile of
126.20 x 79.65 um, had rows 86.40 um apart and a die of 269.68 x 728.73 um (196,524 um2, run ``top-place-1``).
Signals route on M1 to M7, and M8 and M9 carry power, with vias through M7 down to the tiles' M6 supply pins.

Each row of the spine carries north the broadcast, table and reset (129 bits) and the output chain (145 bits).
These 274 wires fit on M5 and M7 in the 15 um spine (312 and 234 tracks), and each row stage drives the two tiles
of its row across the 5 um channels.

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - Edge
     - Pins
     - Count
   * - Top, south
     - ``clk``, ``hclk``, ``rst_n``, ``ahb_hresetn``, ``smp_*`` (97), ``ahb_*`` (93), ``scan_en``,
       ``test_mode``, ``scan_in`` (17), ``scan_out`` (17)
     - 230
   * - Top, north
     - ``soft_valid``, ``soft_data`` (145)
     - 145
   * - Tile, west, upper half
     - broadcast (111), table (17), ``clk``, ``rst_n``, ``tile_id`` (4), ``scan_en``, ``test_mode``,
       ``scan_in`` (4)
     - 140
   * - Tile, west, lower half
     - ``out_valid``, ``out_data`` (145), ``scan_out`` (4)
     - 149

The other edges have no pins.


Spare cells
===========

The die carries 32 macros, so a fault found after tape-out is cheapest to fix on metal alone, reusing every
base layer. Both levels therefore carry groups of spare cells, placed with the logic and wired to nothing but
their own tie cell. A change then reconnects spares on the layers that it may touch and adds no cell.

Changes to serve
----------------

The mix is sized for the changes that the design is most likely to need, one or two at a time:

- a gate or two on one bit of a branch metric, a survivor compare or a reliability update, such as a rounding fix
  (XOR or XNOR), a changed compare term (AOI, OAI, NAND, NOR) or a select between two values (AO22 as a 2:1
  multiplexer, with an inverter for the select);
- an inverted or re-gated enable, such as a clock gate's enable or a commit condition (inverter, NAND2, NOR2,
  AND2);
- a changed saturation or rounding constant. Synthesis folds constants into the logic, so a changed constant
  becomes a few gates and a tie. TIEHI gives a 1, and the group's TIELO a 0;
- one configuration bit more in the top's register file, in an unused bit of a register whose write strobe and
  read path exist (CTRL bits 31 to 1). It takes a flip-flop on ``hclk``, a load-or-hold select (AO22), an AND2
  for the synchronous reset and an AO22 or AOI into the read data. A bit at a new address also needs a decode of
  ten address bits, about nine gates more, and so takes a second group;
- a flip-flop more to hold a state bit or to retime a path, with an AND2 for the synchronous reset.

One group holds enough for the register bit or for two of the smaller changes:

================  =====  ===========  ==========================================================
Cell              Count  Area (um2)   Serves
================  =====  ===========  ==========================================================
SDFHx1 (LVT)      2      0.729        state bit, retiming, configuration bit
AO22x1            2      0.262        2:1 select, load-or-hold, read data
XOR2x1, XNOR2x1   1, 1   0.350        bit flip, rounding
AOI22x1           1      0.146        compare term, read data
AOI21x1, OAI21x1  1, 1   0.233        compare term, enable
NAND2x1, NOR2x1   2, 2   0.350        enable, decode
AND2x2            1      0.087        synchronous reset, enable
BUFx2             1      0.073        hold fix, repeater
INVx2             2      0.117        inverted enable, select
TIEHIx1 (LVT)     1      0.044        changed constant
TIELOx1 (LVT)     1      0.044        ties the group's inputs, changed constant
Group             19     2.435
================  =====  ===========  ==========================================================

The gates are SLVT. A change on metal alone cannot swap a Vt later, and the tile's slowest paths close at SS
with a few ps to spare (+6.6 ps in release 1.2), so a gate added to such a path must be the fastest one. An SLVT
gate at SS is about 17% faster than LVT and a third faster than RVT (INVx2 19.6, 23.2 and 28.7 ps in the kit's
Liberty at the middle of its tables). The cost is leakage: about 1.5 nW a gate at TT against 0.15 nW in LVT, or
about 0.01 mW at TT and 0.08 mW at SS for the 7,500 spares of the macro. The flip-flops are LVT like the design's 4,809 own, so a used
one launches and holds like its neighbours. SLVT stays far below its cap of 28%: the spares add about 1.4% of the
tile's cells.

Spare flip-flops
----------------

A spare flip-flop has D, SE and SI tied low and its clock pin on the functional clock, so it is an ordinary sink
of the tree, balanced with the registers around it. A change that uses one rewires D and QN only, and its clock
arrives within the tree's spread of its new neighbours'. In the south band each group's second flip-flop is on
``hclk``, for a configuration bit, and every other spare flip-flop is on ``clk``.

The first plan tied the clock pin low as well, so that a spare would draw no clock power. Sign-off rejects that:
its constrained check reports every register that no clock reaches ("48 register clock pins have no clock:
spare_g00_flop0/CLK ..." on the placed tile), and the specification requires every register to be timed. A gate
held closed ahead of the spares does not help, because its constant enable stops the clock in the timer as well.
The cost of a clocked spare is the clock power of one flip-flop, about 0.35 uW at TT (the tile's clock power
divided by its registers), or about 17 uW per tile for its 48 spares and 0.3 mW in the macro (0.2%). The tree
builder stops on a do-not-touch sink, so the spare flip-flops are fixed in place but left touchable; no stage
has cause to size them, since they start and end no timed path.

Spare flip-flops stay off the scan chains. A change can thread a used one into its neighbour's chain with two
more connections (SI from the chain's previous QN, SE to the scan enable). Without that, faults in its cone are
not tested.

Count, spread and names
-----------------------

=============  ======  =====  ==========  =======================================================
Level          Groups  Cells  Area (um2)  Placement
=============  ======  =====  ==========  =======================================================
``mlsd_tile``  24      456    58.4        a grid of 6 x 4 over the core, one group per cell of
                                          about 18.8 x 17.6 um, about 1.2% of the tile's cells
``mlsd_top``   12      228    29.2        one in the spine at the middle of each tile row, three
                                          in the south band 40 um apart about the spine and one
                                          in the north band, about 1.6% of the top's own cells
=============  ======  =====  ==========  =======================================================

In the tile every register is within about 14 um of a group's middle, well inside the 20 um that a change's
wiring should not exceed. The macro holds 16 x 456 + 228 = 7,524 spare cells. A change inside the tile is a
change of the hardened tile, so all 16 copies take it.

Each group is placed at its point before global placement as fixed instances on free sites between the tap
cells and the slice columns, so the logic is placed around it. Every spare but the flip-flops is also
do-not-touch. No later stage sizes, buffers, moves, removes or swaps a spare, and ``scripts/check_spares.tcl``
holds the routed database to the placed one and each spare's pins to its tie net, its clock and its supplies.

A spare is named ``spare_<group>_<kind><n>``, and its group's tie net ``spare_<group>_tielo``. The kinds are
``flop``, ``ao22``, ``xor2``, ``xnor2``, ``aoi22``, ``aoi21``, ``oai21``, ``nand2``, ``nor2``, ``and2``, ``buf``,
``inv``, ``tiehi`` and ``tielo``. Tile groups are ``g<column><row>``, column 0 at the west (pin) edge and row 0 at
the south. Top groups are ``spine<row>`` for tile rows 0 to 7 from the south, ``south0`` to ``south2`` from the
west, and ``north0``. In the macro's netlist a tile's spares sit inside each tile instance.

Base layers
-----------

A metal-only change keeps every base layer of the kit's layer map as it is: ``well`` (1), ``fin`` (2), ``Gate``
(7), ``Dummy`` (8), ``GCut`` (10), ``Active`` (11), ``Nselect`` (12), ``Pselect`` (13), ``LIG`` (16), ``LISD``
(17), ``V0`` (18), ``M1`` (19), ``SDT`` (88), ``SLVT`` (97) and ``LVT`` (98). Every cell's pins and rails are on
M1 inside the cell, and signals route from M2 upwards, so a spare's pin is reached from M2 through V1. The first
layer that a change may touch is therefore ``V1`` (21), and with it ``M2`` (20) and every via and metal above. M1,
a layer of several exposures in this process, stays in the base.

Routing a change
----------------

Every V1 via of this kit draws an M1 enclosure of 18 x 22 nm, and the router lands vias at pin ends and beside
pins, where the enclosure adds M1 of its own. A change routed by the flow's detailed router on the routed
database reruns that router over the whole level and moves such enclosures far from the change, so it alters
M1. A change is therefore routed in three steps (``eco/metal``, from a change list of pin moves):

1. On a copy of the routed database, the change reconnects pins only. Every V1 via of the base stays where it
   is, and a pin that moves to another net takes its via with it. A pin that had none, an open spare output,
   gets one on a vertical strip of its M1, at an M2 track, with the enclosure inside the strip and clear of
   every V1 via and M2 shape near it. The change list may also move a base via whose enclosure lies wholly
   inside its pin's M1, since that via drew no M1 of its own.
2. In a scratch session read from the DEF, every net that the change does not touch becomes a special net with
   its wires, vias and patches as special shapes, which the routers leave alone. Each changed net's M1 pins
   become block pins on the M2 enclosures of their vias, with the M2 patch that the layer's minimum area asks
   for, and only the changed nets are routed, on M2 and up. The router keeps the kit's convex-corner spacing
   between its own wires but not against held shapes, so each held corner near the change carries a small
   obstruction that its plain spacing then keeps clear. A held net also loses its non-default rule, so every
   shape of a clock net with a wider spacing (the top's trunk, its spine taps and the upper levels of both
   trees) carries an obstruction wider by the difference, and the new wires keep the rule's spacing.
   Two kept vias of different nets on one M2 track must lie at least 31 nm apart, the spacing between M2 line
   ends, because the router cannot move them. Pins 54 nm apart, such as two inputs of one gate, therefore
   need the same net, and the change list is checked for it before routing.
3. The changed nets' wiring, with their vias, is spliced into the changed DEF. Every cell, block pin, supply
   and unchanged net stays as it was, entry for entry, and the base layers of the changed GDS equal the
   base's. The changed wires are then measured against every clock net's shapes for its rule's spacing, and
   the kit's corner-to-corner rule on M2 and M3 is applied round the change as the DRC deck writes it. A held
   corner that it names is guarded by an obstruction and the changed nets are routed again, up to three
   rounds.


Timing ECO
----------

After detailed routing each level's ECO stage extracts the routed wires and, where setup at SS is under +3 ps,
swaps cells to the SLVT flavour of the same cell, whose footprint and pins are the same, so the wires stand. On
each path under the target the stage takes the cells with the largest estimated gain first (the cell's stage
delay at SS times 17% from LVT or 34% from RVT) until the gain covers the miss. It never swaps a cell on the clock
network, found by walking the clock from its port through buffers, inverters and clock gates to the registers,
nor a register or a spare, since a clock cell's swap moves the arrivals that setup and hold were closed with.
Hold at FF may not fall below its value before the ECO: a cell within 3 ps of that floor is left alone, and a
round's swap that lands on a hold path below it is taken back. ``scripts/check_clock_network.tcl`` compares every
clock-network cell's master and connections between the routed and the final database.


Metal revisions
===============

A metal revision changes the function of a released macro on the layers from V1 up, with the spare cells, and
keeps every base layer of that release (section Base layers). ID[7:0] counts the revisions of one base
(Salakot-MLSD Interface, register map). The base is rebuilt by the release's own flows from its own sources and
must equal the release's final DEF of each level byte for byte before a revision is made on it. The frozen RTL
and scripts stay as they are, and the revision's RTL and bench changes are patches that the build applies to a
copy.

Release 1.3.1 is revision 1 of release 1.3's base, which added narrow AHB-Lite reads with ten gates of spare
group ``south2`` (Salakot-MLSD Interface, change 1). Its change list, patches, change stage and sign-off
configuration (``eco/narrow_reads``, ``eco/metal``, ``flow/mlsd_top/change.mk``,
``signoff/mlsd_top_narrow_reads.toml``) build it at commit 28459c7 and are outside the build of later commits.
Release 1.4 carries the narrow reads in its RTL and is a new base with no revision.


Budgets
=======

Cells and flip-flops
--------------------

The planned size is that of the trial synthesis at D = 8 (run ``tile-synth-depth``): about 36,500 cells and
4,961 flip-flops per tile, about 7,500 cells of the top's own, and about 605,000 placed cells in the macro
(16 x 37,285 + 8,898, runs ``tile-place-1`` and ``top-place-1``). The tables below are the first estimates at
D = 12, which came to 27,000 cells per tile and 444,000 in the macro. They were low because the BMU's 32 squarers
take about 11,000 cells and the survivor select about 5,700, and neither depends on D. The depth itself costs
about 96 flip-flops and 400 to 900 cells per symbol, so D = 8 was taken as the depth nearest the first estimate
(36,492 cells at D = 8, 39,989 at D = 12). A cell count is a planning figure and not a limit, since synthesis
settings alone move it by about a third (26,320 to 36,492 cells at D = 8 in the same run). The ceiling of the
size check is twice each level's first estimate. The delay-only mapping that the flow now uses gives the tile
26,544 cells and 3,939 um2 at synthesis, and 34,531 placed cells (taps included) and 5,125 um2 at global route
(run ``tile-map-1``). Release 1.1, built with it, has 33,042 placed cells per tile without taps, 10,130 of the
top's own and 538,802 placed cells in the macro, taps aside (run ``clean-signoff-3``); release 1.2 has 31,411 per
tile, 11,775 of the top's own and 514,351 in the macro (run ``clean-signoff-5``).

==========================================  ===========  =======
Tile unit                                   Flip-flops   Cells
==========================================  ===========  =======
Input buffers (2 x 60 x 8)                  960          1,000
Output buffers (2 x 48 x 12)                1,152        1,750
RE (2 x 4 x D x 12)                         1,152        4,150
Table registers (64 x 9 + 6)                582          700
Symbol read, BMU and survivor select        700          18,500
Control and delay stages                    250          900
Tile, first estimate at D = 12              4,800        27,000
Tile, planned (trial synthesis at D = 8)    4,961        36,500
==========================================  ===========  =======

==========================================  ===========  =======
Top unit                                    Flip-flops   Cells
==========================================  ===========  =======
Spine stages (8 x (129 + 145))              2,192        3,600
Spine repeaters and hold buffers            0            5,000
Input register, framer and core control     200          700
Table generator and configuration capture   160          900
AHB-Lite slave and configuration (hclk)     100          1,500
Output register                             145          300
Top's own, first estimate                   2,800        12,000
Top's own, planned (trial synthesis)        2,710        7,500
Macro, first estimate                       79,600       444,000
Macro, planned (placed, trial)              82,086       605,000
==========================================  ===========  =======

The BMU's 32 squarers and the 120 comparisons of the survivor select make up most of the tile's logic.

Loop timing
-----------

The loop must close in two cycles of 0.903 ns at SS 0.63 V 100 C, with 5% OCV and 30 ps setup uncertainty.
The clock-to-output and setup of an LVT scan flip-flop together are about 95 ps at SS, read from the kit's Liberty
at a mid-table slew and load.

===========================================  ========
Item                                         ps
===========================================  ========
Period                                       903
Setup uncertainty                            -30
Flip-flop clock-to-output and setup          -95
Left for logic and wire before derating      778
Left after the 5% late derate (778 / 1.05)   about 740
===========================================  ========

Each loop cycle thus has about 740 ps of logic and wire, about 1.48 ns for the whole loop. SLVT is limited to 28%
of the cells at each level, so it is kept for the loop's critical cells and LVT is used elsewhere. Hold is checked
at FF as well.

Tile port budgets
-----------------

Every tile input is registered in the tile's first stage and every output comes straight from a flip-flop, so a
port path at the tile boundary runs from one flip-flop to one flip-flop across the pin. The driving side is the
spine stage of the tile's row. The spine side has the longer part of the path: up to 20 um of wire across half
the spine and the channel, the three-input OR of the output chain, and the offset of up to 45 ps that each side's
registers may have from the mean clock arrival. Inside the tile the port registers sit next to the pins. The tile
therefore gets 40% of the period and the spine 60%.

============================================  ====================================  =========================
Ports                                         Tile side                             Tile SDC
============================================  ====================================  =========================
``bc_*``, ``tbl_*``, ``rst_n``, ``tile_id``   40% (361 ps), pin to first register   input delay 542 ps, at
                                                                                    least 30 ps
``out_valid``, ``out_data``                   40% (361 ps), register to pin         output delay 542 ps
``scan_in``, ``scan_out``, ``scan_en``        50% of 10 ns in ``shift``             5 ns each way
============================================  ====================================  =========================

On the hold side the spine's part of each path into ``bc_*``, ``tbl_*``, ``rst_n`` and ``tile_id`` is at least
30 ps: the spine stage's clock-to-output and the wire across the channel deliver each of these inputs at least
30 ps after the mean clock arrival at the tile's registers, and the tile keeps the rest of its hold requirement
behind the pin. Every other hold budget is zero. Each side keeps its own part of the path at least as long as its
own register's offset from the mean clock arrival plus the hold requirement, with 30 ps moved from the tile's
side to the spine's at those inputs, so the two halves add to a safe path. The tile's timing views give
the tile's own hold requirement at each pin, timed from an input delay of zero, so the top's timing checks the
spine's part against it directly, and flat timing checks the whole path. The spine's part was at least 43 ps
more than a zero budget needs at every tile input at FF in run ``input-hold-1``; with a zero budget the tile
padded each of these inputs with about four hold buffers of its own.

``test_mode`` and, in ``func``, ``scan_en`` are constant by case analysis.

Power
-----

Static IR drop is limited to 3% per rail for the macro. A tile cell sees the drop of the top's grid down to the
tile's supply pins plus the tile's own, so the limit is split into 1% inside the tile and 2% in the top.

The power below comes from the switching activity of the sustained workload (``+test=workload``) on the routed
databases, with no glitch power. The top's check counts each tile with the tile's own TT figure, so the macro's
figure at SS is added up from the two levels' power checks at SS by ``scripts/macro_power.py`` (``make
macro-power``). Release 1.4's figures (run ``clean-signoff-9``):

=========================  ===============  ===============
Level                      TT 0.7 V 25 C    SS 0.63 V 100 C
=========================  ===============  ===============
``mlsd_tile``, each        8.984 mW         7.851 mW
of it clock                1.744 mW         1.481 mW
``mlsd_top``, own cells    9.072 mW         7.487 mW
of it clock                3.334 mW         2.692 mW
Macro, 16 tiles and top    152.8 mW         133.1 mW
of it clock                31.2 mW          26.4 mW
=========================  ===============  ===============

Release 1.2 took 151.5 mW at TT and 133.2 mW at SS (runs ``signoff-record-1`` and ``clean-signoff-5``), release
1.1 169.4 mW and 146.6 mW (run ``power-ss-2``), release 1.0 186.5 mW and 157.4 mW (run ``power-ss-1``). Leakage
is 0.06 mW a tile at TT and 0.55 mW at SS, so the SS figure is lower than the TT one
only because the supply is 10% lower. The tile's figure is that of tile 0, in the spine's first row, which every
beat passes; the tiles further north see fewer broadcast toggles, so the macro's figure counts the tiles high.
