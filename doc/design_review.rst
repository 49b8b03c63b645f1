============================
Salakot-MLSD Design Review
============================

The plan was reviewed before any design work by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the detector's
own hazards. Only faults that could be shown with a failing case were reported. A second review of the plan found
three more cases (R13 to R15), and all three were accepted. Every fix below is in the Salakot-MLSD Specification
or the Salakot-MLSD Interface.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The 9-bit path metric covered the spread of the kept survivors but not of the sixteen extensions. Survivors
       at 0, 9, 18 and 45 that all end on the top level give extensions of 0 and 264, and 264 wraps to -248, so
       the worst extension outranks the best and the ranks are no longer one-hot.
     - Serious
     - 10-bit path metrics, derived from 2^(w-1) > 2B over the spread of the extensions.
     - ``+test=directed`` (a saturated extension beside a zero one), the RTL assertion that exactly one extension
       holds each rank 0 to 3, ``model/test_model.py``.
   * - R2
     - One output timer per slot, armed at capture, was restarted by the next block of the slot (captured 128
       cycles later) before the old block's beats had left, about 130 cycles after its first beat.
     - Serious
     - Each block's output sequence is armed at its own flush and padded to the fixed tile latency LT.
     - ``+test=workload`` (full rate, more than 64 blocks, all checked in order), ``+test=gaps``, the RTL
       assertion that no two tiles drive the output chain in one cycle.
   * - R3
     - Disabling, writing the tap and enabling again takes about eight core cycles, while captured blocks decode
       for about 125 more. The generator rewrote the tables under them, and a new block 0 could land in a slot
       that was still being read.
     - Serious
     - On a rise of enable the core drains, then generates, and only then restarts the numbering and accepts
       samples.
     - ``+test=reconfig`` (old blocks checked against the old table, new ones against the new).
   * - R4
     - Writes that set enable, clear it and write a level on consecutive ``hclk`` cycles: the level write saw
       enable clear and the synchronized busy flag not yet set, got OKAY, and changed a value under generation.
       A fabric reset during generation also cleared that flag.
     - Serious
     - BUSY is kept on the fabric side, set by every change of enable and by the fabric reset, and cleared by a
       handshake with the settled core. A fall of enable abandons a generation, and RUN follows only a complete
       one.
     - ``+test=reconfig`` (back-to-back sequences), ``+test=reset_fabric`` (fabric reset during generation).
   * - R5
     - With a synchronized fabric reset, a transfer in the first ``hclk`` cycle after the reset met a slave still
       in reset with HREADYOUT high, completed as OKAY and was lost.
     - Serious
     - ``ahb_hresetn`` resets the slave and the registers directly, and only the copies to the core are
       synchronized.
     - ``+test=reset_fabric``, ``+test=reset_min`` (a write and a read-back in the first cycle after each
       reset).
   * - R6
     - When survivors 0 and 1 had equal metrics and differed in one bit, that bit was delivered with reliability
       7, because the only competitor was the best extension not kept, so coin-flip decisions at the end of a
       block went out as fully reliable.
     - Serious
     - At every commit and at the flush, a bit where survivor 1, 2 or 3 differs from survivor 0 is lowered to
       their scaled metric difference.
     - ``+test=directed`` (a sample midway between two levels at the last step), ``model/check_soft.py`` (no bit
       error carries reliability 7 in ``directed_r6`` and ``workload``). On noisier vectors a few errors do carry
       reliability 7, where noise of about three standard deviations makes a wrong level clearly nearer, so the
       check is held on those two cases only.
   * - R7
     - About 4,800 flip-flops at D = 12 take 1,750 um2 alone, and with the other cells the tile holds about
       4,000 um2, which needs about 109 x 68 um at 54% instead of the planned 102 x 64 um.
     - Serious
     - The flip-flop list, the tile outline and the spine length (0.62 mm) were updated. The first synthesis
       replaces these figures.
     - The synthesis cell and area report, and the utilization script on the placed tile.
   * - R8
     - The full insertion delay from the south clock pin to the north output register, counted against the
       450 ps output budget, left it 1 to 109 ps short.
     - Not a fault
     - Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels, and each
       port register is held within 5% of the period of that mean. The plan states that the tree balances the
       input register, the spine stages and the output register.
     - The clocks check of the sign-off run, and the flat timing script across the hierarchy.
   * - R9
     - The core reset is pipelined up the spine, so ``soft_valid`` can stay high for about a dozen cycles after
       ``rst_n`` falls, and one block can be cut at a beat boundary.
     - Minor
     - The Interface states when each reset takes effect at each port.
     - ``+test=reset_core`` and ``+test=reset_min``, which check the stated cycles.
   * - R10
     - A fabric reset alone clears ENABLE, so decoding stops.
     - Minor
     - Stated in the Interface. The core drains and stops, and its state and tables are otherwise untouched.
     - ``+test=reset_fabric`` (fabric reset in mid-traffic).
   * - R11
     - A sample equally far from two candidate windows gave two possible sets of extensions.
     - Minor
     - Ties go to the lower window (strict comparison).
     - ``+test=directed`` (a sample on a midpoint), ``model/test_model.py``.
   * - R12
     - Comparing level indices lowers all three bits of a decision between levels 3 and 4 (011 and 100).
     - Minor
     - The RE stores and compares Gray-mapped bits.
     - ``model/test_model.py``, and the bit-exact ``+test=workload``.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - Two extensions that end on the same level (101 and 121 on level 4 in the specification's worked step)
       were both kept. They share every future branch metric, so the worse can never win again, and the slot
       went on with one survivor fewer.
     - Serious
     - Before ranking, every extension beaten by another with the same level is dropped. At least four levels
       always remain.
     - ``model/test_model.py``, the RTL one-hot rank assertion, ``+test=directed``, the bit-exact
       ``+test=workload``.
   * - R14
     - A block delivered its last symbols (up to symbol 59) from the flush, decided without any of the samples
       that follow them, although the detector relies on that look-ahead.
     - Serious
     - Each block delivers symbols 6 to 53 only. The next block decides the following six with six warm-up
       symbols before them.
     - ``model/test_model.py`` (delivered symbols and output alignment), the bit-exact ``+test=workload``.
   * - R15
     - Clearing enable while ``smp_valid`` stayed low: the framer waited for the next block boundary, which
       needs further valid beats, so the core never drained, BUSY stayed set and every table-forming write got
       ERROR.
     - Serious
     - When the core sees enable low in RUN it stops accepting at once, discards the partial block and drains.
     - ``+test=idle_disable``.

Review of the smaller outlines
==============================

The area-recovering synthesis of the tile and the outlines derived from it (Salakot-MLSD Specification, Floorplan)
were reviewed in the same way before detailed routing, from the requirements and the change alone. The reviewer
recomputed the outlines, rows and sites, scan-swap area, pin spacing, column heights, channels, spine tracks and
top bands and found them as stated. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - The change said that ABC maps with the 903 ps clock as its delay target, but the script's ``&nf`` has no
       ``-D``, and Yosys passes its ``-D`` only into a script's ``{D}``. The mapping is for the least delay.
     - Minor
     - The documents say that the mapping has no target. The netlist measured in ``tile-map-1`` is that
       mapping, so no figure moves. A 903 ps target would be about 200 ps too loose for the loop.
     - ``tile-map-1``; setup at SS of the routed tile.
   * - A2
     - 54% x 1.2 is 64.8%, not the 65% ceiling stated. The new tile has 5,125 um2 of cells with taps at global
       route, 64.35% of its 7,965 um2 core, so less than 40 um2 remains for later repair.
     - Minor
     - The ceiling is 65% of the core with taps, as the routed check applies it, and the specification no longer
       calls it exactly 1.2 times the start. The routed figure is recorded.
     - ``make signoff`` utilization check of the routed tile (``CHECK_MAX_PCT=65``).
   * - A3
     - At 0.25 um a pin, the 149 pins of the lower group need 37.25 um, more than the 36.3 um half of the
       72.63 um edge.
     - Minor
     - The pin script spreads the 145 output pins over 31.3 um of the lower half and the 16 control and test pins
       over the middle 5 um, so every group fits with more than four M4 tracks a pin. The specification now gives
       those figures.
     - The pin stage's own fit check; CI's pin-side check.
   * - A4
     - The top's die shrinks by 16.7% while the tiles draw about the same current. If the top's static drop
       scales with current density, release 1.0's 1.73% becomes 1.97 to 2.08% against the top's 2% share.
     - Minor, serious if measured over 2%
     - None before a measurement. The split of 1% and 2% stays. If the top's drop is over 2%, the top's M8 and
       M9 straps are made denser.
     - The ``ir`` check of the top's sign-off in the new outline.
   * - A5
     - With the kit's hold buffers freed, hold repair would insert HB4xp67 everywhere, the best delay per area,
       so a fix that needed one BUFx2 costs 40% more area, and HB4's 73 to 110 ps at SS can make repair refuse
       endpoints with little setup slack.
     - Minor
     - Taken out. The build with the hold buffers freed had the same hold area (167.7 against 168.0 um2), and
       port buffering also took HB cells, so they stay barred in the tile.
     - ``tile-map-1``.
   * - A6
     - "54% starting utilization" does not say whether taps count. With the tap cells it reads 54.4 to 54.6%.
     - Minor
     - The specification says that the 54% counts the logic cells without taps, as the floorplan check does,
       and that the 65% ceiling counts them.
     - CI's utilization check of the floorplan.

Review of the clock trunk and the chain inputs
==============================================

The top's clock trunk and the proposed move of the chain inputs' hold padding from the tile to the top were
reviewed from the requirements and the changes alone, before the top was routed in the new outline. The reviewer
timed the kit's buffers and a trunk stage at SS, TT and FF, and found the trunk's wire lengths, the paths between
tiles and spine stages, the clock gate's branch and the trunk's current sound. The move of the padding is not in
the flow yet; its rows say what it must meet when it is.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - ``scan_in[c]`` had no register at the top, so its port register was the tile's first scan flop, which
       can sit anywhere in the tile's own clock spread (209 to 283 ps at SS, 37 ps either side of its middle),
       up to 47 ps from the mean arrival against the 45 ps allowed.
     - Serious
     - Each chain now starts on a ``clk`` flop of the south band next to its ``scan_in`` pin, ahead of its
       tile, so the port register is clocked at the mean and the wire up the spine is a path between two
       registers.
     - ``scripts/check_top_scan.tcl``; the clocks check of the top's sign-off; flat timing.
   * - C2
     - With the padding moved, the top's estimate needs 50 ps of padding at SS against 4 ps at FF. A repair at
       FF alone leaves the southern chain inputs about 43 ps short of hold at SS.
     - Serious if so
     - The top's flow repairs hold over all its corners together, SS among them, in both modes. To be kept when
       the padding moves.
     - Hold at SS in the top's sign-off and in flat timing.
   * - C3
     - The padding estimate cannot follow from the 45 ps rule itself, since every delay shrinks at FF. It came
       from the tile models' own hold checks.
     - Minor
     - The top's duty is to meet the tile model's hold checks at SS and FF in both modes. The 45 ps stays the
       tile's own assumption.
     - Flat hold at SS and FF on ``scan_in[0..3]`` of all sixteen tiles.
   * - C4
     - 48 of the 64 chain inputs are loopbacks from the same tile's ``scan_out``, which need the same padding
       in the top as in the tile, so the saving holds only for the 16 ``scan_in[0]`` pins.
     - Minor
     - With C1 every ``scan_in[0]`` is driven by a register as well. The move is to be weighed per pin when it
       is taken up.
     - Hold-buffer counts of both levels.
   * - C5
     - A tile still early against the mean of all the top's registers gets a BUFx12 (23.6 ps at SS) at its
       pin, although its row's registers already follow it, which can leave it 24 ps late against its own
       spine stage.
     - Minor
     - None yet. The trial met hold with +13.2 ps at FF. The per-tile report of the top's flow shows what the
       stages do.
     - The top's clock-tree and global-route reports; hold at FF in sign-off.
   * - C6
     - Where the climb and three tree levels run side by side, the trunk takes 17 M5 tracks, not 5.
     - Minor
     - None needed: the spine has 312 M5 tracks and routed clean in the trial.
     - Global-route overflow and the deck's DRC of the top.
   * - C7
     - The shift budgets give the tile 5 ns on ``scan_out`` and 5 ns on ``scan_in``, the whole 10 ns period,
       with nothing left for the top's wire between them. The real paths are about 0.2 ns.
     - Minor
     - None now; the budgets are to be split 4.5 ns each way with the next change of the tile's constraints.
     - Shift setup in flat timing.

Review of the spread output buffer columns
==========================================

The change that spreads the output buffer's flip-flops over the output pins' span (Salakot-MLSD Specification,
Floorplan) was reviewed from the requirements and the change alone, on the placed and globally routed tile with
and without it. The reviewer found that every column fits its box with the room of the largest scan flop, that
the order along each column is kept, that the slice-column check still counts the same 1,152 registers against
the same boxes, and that every commit gate sits within 0.54 um of its row of flip-flops. The output buffer's clock
arrivals spread over 27.1 ps at SS against 36.4 ps with the stack. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The change spoke of 96 commit clock gates. At D = 8 each slot commits 46 symbols and flushes two, so the
       netlist has 92 commit gates of 12 flip-flops and two flush gates of 24.
     - Minor
     - The specification and the run records give 92 and two.
     - The clock gates under ``u_output_buffer`` in the synthesized netlist.
   * - S2
     - "All the gates landed below the block" is too strong. With the stack, 53 of the 92 commit gates sat
       below it.
     - Minor
     - The specification says most of the gates, with the count.
     - ``tile-route-3``.
   * - S3
     - "That corner held every marker" is true of no recorded count. The first route's record puts all but two
       of 723 there, and its 15th iteration all but one of 31.
     - Minor
     - The specification says all but one or two.
     - ``tile-route-2``.
   * - S4
     - The change cited a run with no record, so its 280 mm and +4.4 ps rested on a log.
     - Minor
     - ``runs/tile-route-3.rst`` records the run and its figures.
     - ``tile-route-3``.
   * - S5
     - The flush flip-flops now sit in the columns' bottom rows, and the flush path becomes the output buffer's
       tightest at +7.9 ps at SS after repair at global route (the worst endpoint, -37.8 ps, before repair).
     - Minor
     - None needed while it is met. It is watched at extraction.
     - Setup at SS in the tile's sign-off.

No script checks the order of the registers along a column, or their rows inside the box, for either layout. A
register far from its place in the column but inside the box passes the check. The requirement counts registers
outside their column, which the check does.

Review of the power changes of release 1.2
==========================================

Three changes of release 1.2 were reviewed from the requirements and the changes alone, on the RTL, the placed
tile and the globally routed tile: the chains stitched again along the tile's clock tree, the broadcast passed
only as far north as the beat's last tile, and the parent gates over the table's and the commit gates
(Salakot-MLSD Specification, Tile operation, Top, and Clocks, resets and modes). Every tile capture was worked through for the beats of blocks 0 to 17, including the beat that
completes block 15 in row 7 and overlaps block 16 in row 0, the first beat after a restart, a beat cut by a core
reset, and idle cycles with random data at ``smp_data``. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The tile's power is measured on tile 0, which sits in row 0, and every beat passes row 0. Its
       ``bc_data`` still toggles on every valid beat (17.7 bit toggles per cycle in the workload against 2.3 at
       tile 15), so the measured figure of the macro, which counts tile 0 sixteen times, shows only the held
       idle stream and none of the saving in rows 1 to 7.
     - Minor
     - None to the design. The power record gives the measured figure and the per-row toggles beside it, and
       the README says how the figure is formed.
     - ``power-1``.
   * - P2
     - With each spine stage loaded only on a beat, the spine's data and tags keep their power-up values
       until the first valid beat reaches each row, so a tile that read ``bc_data`` without ``bc_valid``
       would carry unknowns into its decode.
     - Minor
     - None needed. A tile reads the tags only with its registered ``bc_valid``, and the data only into a beat
       register whose clock gate a tag match opens.
     - ``make xprop`` (922 checks, no unknown control output).
   * - P3
     - Stage r now loads from a compare of the stage below's ``bc_last_row`` with r, which fans out to about 110
       multiplexer selects, on a path that crosses the channel between two rows.
     - Minor
     - None needed if the top meets setup at SS at global route, which is judged there. The extra
       multiplexer only lengthens the hold side of the tiles' inputs.
     - The top's global route and sign-off.
   * - P4
     - The chains along the tree are cut at equal lengths wherever the walk stands, so chains 1 to 3 start and
       end away from the chain pins, and their ``scan_in`` and ``scan_out`` nets cross the tile (up to about
       115 um). Those ports keep the spine budget in ``func`` (361 ps inside the tile at SS).
     - Minor
     - None needed. A net of that length with its port buffer takes well under the budget. The walk
       starts at the pin of ``scan_in[0]``, so chain 0 starts near it.
     - The tile's sign-off (``func`` setup at SS on the scan ports).
   * - P5
     - A cut can fall on a synchronizer's first stage, which must not end a chain.
     - Minor
     - The restitch moves such a flip-flop one place up, as the stitch by location does.
     - ``scripts/check_floorplan_scan.tcl`` in the scan shift check, on the routed tile.
   * - P6
     - A gate below a parent gate adds the parent's delay and its branch to its registers' clock, so the
       flow's step that delays early gated branches found the latest register at 415.5 ps at SS instead of
       367.3 ps, and a parent gate, whose registers lie below its children, would have been given stages
       for the same registers as each child.
     - Minor
     - Parent gates get no delay stages, only the gates that clock registers do. The tree's spread at SS
       stays 40.5 ps (35.6 ps before) and setup and hold at the tree are unchanged, at the cost of 48 ps more
       insertion, which the tile's views carry to the top.
     - ``tile-gates-1``, the top's clock balance at each corner.
   * - P7
     - A child gate's enable is now sampled against the parent's gated clock. In a cycle with the parent
       closed the child's latch is open and its enable free, and the child must still be closed when the
       parent opens.
     - Minor
     - None needed. The parent's enable (a table write, a commit into the slot) holds in every cycle in which
       a child's enable holds, since each child's enable is the parent's condition and its own address. The
       child latches its enable while the parent's clock is low, as a gate on the free clock does.
     - The benches of both levels and the tile's gate-level runs in sign-off.

Review of the spare cells and the ECO stage
===========================================

The spare-cell plan and the mended ECO stage of release 1.3 were reviewed from the requirements and the plan
alone (Salakot-MLSD Specification, Spare cells). Each change that the spares must serve was worked through one
group's cells, and the group's loads, the Vt choice, the clocking of a used spare flip-flop and the ECO's hold rule
were checked against the kit's Liberty and the tile's release 1.2 figures. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A configuration bit at a new register address needs a decode of ``ahb_haddr[11:2]``, ten bits, which is
       at least nine two-input gates and inverters for the zero bits. With the load-or-hold select, the reset
       gate and the read data, that is more than the eight two-input gates of one group, although the plan
       said one group serves one configuration bit.
     - Minor
     - The plan now puts a new bit into an unused bit of a register whose write strobe and read path exist
       (CTRL bits 31 to 1), which fits one group, and says that a bit at a new address takes a second group.
       The south band holds three groups 40 um apart.
     - Not rehearsed; the rehearsal changes the tile.
   * - E2
     - One group has a single AND2 for the synchronous reset of two spare flip-flops.
     - Minor
     - None needed. The scan flip-flop stores QN, the inverse of D, so a NAND2 of the data and ``rst_n`` gives
       the same reset with the opposite polarity at QN, which the change's logic takes as it takes every
       other register's QN.
     - The functional comparison of a rehearsed change.
   * - E3
     - The group's TIELO drives every spare input of its group but the flip-flops' clocks (41), about 34 fF with the wire (pin capacitances
       0.46 to 1.05 fF in the kit's Liberty), far above the load that a tie cell in the logic drives.
     - Minor
     - None needed. The kit gives the tie cell no capacitance or fanout limit, and the net is constant. The
       electrical check of sign-off judges it with the rest.
     - Sign-off's electrical check at both levels.
   * - E4
     - A used spare flip-flop on a short path may need hold padding at FF, and the SLVT gates of a group add
       the least delay of any flavour (a BUFx2 about 6 ps at FF).
     - Minor
     - None in the mix. One group's buffer and two inverters give about 15 ps; a longer pad takes a
       neighbouring group's, 19 um away in the tile.
     - The rehearsal's hold at FF.
   * - E5
     - The spares add 58.4 um2 to the tile's 7,964.7 um2 core, about 0.7 points of utilization on release
       1.2's 62.4% (taps included), against the routed ceiling of 65%.
     - Minor
     - None needed; the margin is about 1.8 points.
     - ``scripts/check_utilization.tcl`` on the routed tile.
   * - E6
     - The ECO stage keeps hold at FF at or above its value before the ECO, but that floor is the flow's own
       figure, which can differ from sign-off's by a few ps.
     - Minor
     - None needed. The stage leaves hold untouched when no swap lies on a hold path near the floor (3 ps
       around it), and sign-off judges hold at FF on the final database.
     - Sign-off's hold at FF, the ECO record's hold before and after.
   * - E7
     - Spare flip-flops with the clock pin tied low are registers that no clock reaches. Sign-off's constrained
       check on the placed tile reports "48 register clock pins have no clock" and "48 registers are clocked in
       no mode", so the tile cannot sign off with them.
     - Serious
     - The spare flip-flops are sinks of the functional clock tree, with D, SE and SI tied (south band: one
       on ``hclk``). The cost is their clock power, about 0.3 mW in the macro, which the power figures carry.
       A gate held closed ahead of them would stop the clock in the timer too, so it was not taken.
     - Sign-off's constrained and clocks checks at both levels; ``scripts/check_spares.tcl``.
   * - E8
     - A metal-only change may not touch M1, but every V1 via draws an M1 enclosure, which the router places
       at pin ends and beside pins. The first rehearsal, routed by the detailed router on the routed tile,
       rewired 911 nets and changed M1 far from the change (0.18 um2); holding the other nets alone still
       moved the changed nets' vias and left 0.0025 um2 of M1 changed at their pins.
     - Serious
     - The specification's Routing a change: every base V1 via stays where it is and follows its pin to the
       new net, an open pin gets a via with its enclosure inside the pin, every other net is held, and the
       changed nets are routed on M2 and up between the vias. The second rehearsal keeps every base layer,
       M1 included.
     - The rehearsal's base-layer and held-layout comparisons, each seen to fail on a moved cell.

Review of the narrow-read change
================================

The narrow-read change of release 1.3.1 (Salakot-MLSD Specification, Metal revisions) was reviewed from the
requirements, the change request and release 1.3's routed top alone. Each legal and illegal size and alignment
was worked through the base decode with the gated inputs, and each moved pin, kept via and new wire through the
kit's M2 rules and the clock nets' rules. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - A halfword read at 0x002 must be OKAY, but the base decode compares all twelve address bits, so gating
       only the size would still find no register. A byte read at an unmapped word (0x00D) must stay ERROR.
     - Serious
     - Both low address bits reach the decode gated by not_narrow, so a legal narrow read selects its word and
       an unmapped word stays unmapped. The bench reads every register at every byte and halfword and every
       unmapped test word at every byte.
     - ``+test=narrow``; the planted fault ``accepted_misaligned_half``.
   * - N2
     - Two pins 54 nm apart on one M2 track that the change puts on different nets keep their base V1 vias, whose
       M2 line ends then stand 8 nm apart where the layer asks 31 (AO22 A2 on not_narrow beside B2 on the tie
       net). The router cannot move a kept via and left three markers.
     - Serious
     - Such pins share a net: each AO22 used as an AND2 takes B2 with A2. Where a pin lies 54 nm from pins of
       two other nets (B2 of ``spare_south2_ao220``) the gate is not used, and a NOR2 with two inverters makes
       the AND. ``held_shapes.py`` checks every pair of via targets before routing.
     - The target check in the change stage.
   * - N3
     - A kept via whose base wire ran on along the track loses that wire with its old net, and its enclosure
       corner then stands 13 and 18 nm from a held wire's corner, under the 20 nm of convex corners
       (sign-off's routing check on the first change: ``Corner_Spacing/M2``).
     - Serious
     - ``held_shapes.py`` gives each via target an M2 patch on the side, and of the length (23, 37 or 50 nm),
       that keeps every rule to held wires, cells' M2 pins and other targets, and fails where none does.
     - Sign-off's routing check on the changed top.
   * - N4
     - A held clock net loses its non-default rule, so a new wire may pass the top's trunk or a clock tree's
       upper levels at the kit's spacing (24 nm on M4) where the rule asks 48 or 72.
     - Serious
     - Every shape of a net with a wider rule spacing carries an obstruction wider by the difference while the
       change is routed, and ``eco/metal/check_clock_spacing.py`` measures every new shape against the rule.
     - The clock-spacing check, seen to fail on ``tests/cases/narrow_reads/clock_spacing_near.def``.
   * - N5
     - Synthesis merged the read-data registers of the ID's set bits into one, so bit 0 cannot take the
       revision bit from a register of its own, and a second register was not in the group's reach.
     - Minor
     - The merged register's next value, ``read_ok & select_id``, excludes every other register's selection,
       so an XOR2 with bit 0's next value sets bit 0 in an ID read alone.
     - The bench's ID reads; the RTL comparison of the changed top.

Enable handshake
================

The settle handshake behind STATUS.BUSY (Salakot-MLSD Specification, Clocks, resets and modes) was worked through
cycle by cycle on the RTL of release 1.3.1, with STATUS read on every ``hclk`` cycle, both clocks at their
nominal periods and each reset at its minimum length. The faults below are the failing cases. The fix, a
four-phase acknowledgement that the core reset leaves alone, changes the reset of the crossing and is part of
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - A fabric reset of three edges with the core idle, then CTRL writes of 1 and 0 on the next two transfers.
       STATUS reads BUSY = 1, 1, 1, 1, 1, 0, 1 from the first read after the writes, and a LEVEL write issued on
       the 0 gets ERROR. The core's acknowledgement followed ``settled`` in every cycle, so it fell when enable
       changed under an open request and rose again for the same request, and the fabric started its next
       request in the gap and retired it on the stale pulse.
     - Serious
     - The acknowledgement holds until the request falls. The fabric already starts a request only when the
       last one has returned to idle on both sides.
     - The ``ahb`` run of the top's bench, cases A and B, and the planted fault ``ack_not_held``.
   * - B2
     - A write of 1, then 0 and 1 on consecutive transfers 29 cycles later (the core in GEN). BUSY reads 0 with
       RUNNING = 0 about 24 ``hclk`` cycles before the core reaches RUN.
     - Serious
     - As B1.
     - Case C of the ``ahb`` run, which requires RUNNING to equal ENABLE whenever BUSY reads 0.
   * - B3
     - A write of 0 with the core in RUN and a core reset of four edges from the 7th or 8th ``clk`` edge after
       H, or a core reset just after a fabric reset with the core idle. BUSY reads 0 and then 1 again, and a
       LEVEL write right after gets ERROR. The core reset cleared the acknowledgement and the request
       synchronizer while the fabric kept its request, so the core answered a retired request a second time.
     - Serious
     - The request synchronizer, its extra flop and the acknowledgement take no core reset. After the reset the
       acknowledgement waits two edges, until the enable synchronizer holds the fabric's value again, since the
       control would otherwise settle at the reset value of enable.
     - Case D of the ``ahb`` run, and the planted faults ``reset_clears_handshake`` and ``ack_before_enable``.
   * - B4
     - The interface gave one BUSY figure, 8 ``hclk`` edges after the settle, which holds only when no handshake
       is open at the last change. With changes on consecutive transfers, or a change during a core reset, the
       figure was not bounded from any event.
     - Minor
     - The interface gives 16 edges after the settle when a handshake is open at the last change, 10 edges after
       edge R for ENABLE cleared during a core reset, and 8 edges after a fabric reset with the core idle, all
       with both clocks at their nominal periods.
     - Case E of the ``ahb`` run checks the last two; ``scripts/busy_figures.sh`` measures all of them (run
       ``busy-figures-1``).


Verification findings
=====================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Two mutants of the tile's table write enable (``u_table.we_q`` stuck at 1, at reset and in entry 48's
       enable) change no output of the top, so the top's bench cannot catch them.
     - Minor
     - None possible at the top. The table is read only by decodes of blocks accepted in RUN, and the core
       enters RUN only straight from a generation that writes all 65 addresses in order. The faults can only add
       writes at other times. Outside a generation the generator holds ``tbl_addr`` at 119, which addresses no
       entry, and it shows an entry address with ``tbl_we`` low only in the cycle or two in which a fall of
       enable or a core reset cuts a generation, with that generation's own data. The reset travels up the
       spine beside the table bus, so every row sees the same order. Every such write therefore comes before
       the complete generation that must precede the next RUN, which overwrites it. The mutants stay listed as
       open in the sign-off's pending list.
     - ``tb/mlsd_tile_tb.sv`` catches both at the tile's ports.
   * - V2
     - In the top's mutant draw, as before in that of the changed top of metal revision 1, one mutant of a
       tile's control survives the whole bench: ``step_slot[i-1]`` inverted in the slot pipeline of the row-4 east tile, so that
       ``update_slot`` is the inverse of the slot that issued the step.
     - Minor
     - None possible: the mutant renames the two slots from the update stage on and changes no output. Every
       register after that stage that belongs to a slot (the output timers and beat strobes, the output
       buffer's commit indices and entries, the register exchange's banks) is chosen by ``update_slot`` alone,
       and nothing before the update stage reads it. The slots are alike in reset, timer value and beat order,
       and the output ports carry no slot, so the mutated tile is the original with those registers of the two
       slots swapped. This is an argument, not a proof: the sign-off command tries no survivor of a design this
       large for equivalence. The mutant stays listed in the sign-off's pending list.
     - The top's bench with the mutation in all sixteen tiles passes all 16 runs, and the tile's bench with it
       all 14, as the argument predicts.
