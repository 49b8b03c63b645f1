========================
Salakot-MLSD Integration
========================

``mlsd_top`` is an ASAP7 hard macro of 247.644 x 661.23 um that detects one quarter of a 53.125 GBd PAM8 lane.
These notes describe release 1.4, and their figures were measured on the build from an empty folder of its design
inputs (runs ``clean-signoff-9`` and ``handoff-6``) unless another run is named. Releases 1.1 to 1.3.1 have the same outline,
pins and straps, and release 1.4's abstract is release 1.3's byte for byte. Release 1.0 (commit bf98a08) is
269.68 x 728.73 um, with its pins and straps at the positions that its own notes give.
Its south edge abuts the lane equalizer, and the samples, AHB-Lite, the clocks, the resets and the test pins enter
there. The soft bits leave at the north edge for the FEC decoder. Inside, sixteen copies of the hardened tile
``mlsd_tile`` sit in two columns beside a central spine. Ports, registers and cycle figures are defined in the
Salakot-MLSD Interface, and formats, floorplan and budgets in the Salakot-MLSD Specification.


Placement and pins
==================

The macro is placed unrotated, with its sample edge facing the equalizer. Its supply straps run on M9, which is
vertical in this kit, so the macro must not be turned by 90 degrees. A mirror about the vertical axis is legal but
reverses the bit order along both edges. The abstract blocks M1 to M9 over the macro apart from its pins, so no
chip wiring crosses it.

Every signal pin is on M5, 0.024 um wide and reaching 0.192 um in from the edge, at a pitch of 0.72 um (15 M5
tracks). Each bus runs from bit 0 in the west to its top bit in the east, and one empty pitch separates the groups.
The sample bus is centred on the spine, where the input stage sits, with ``clk`` next to it on the west side. The
positions below are pin centres from the macro's south-west corner, and the LEF gives every rectangle.

.. list-table::
   :header-rows: 1
   :widths: 10 56 8 26

   * - Edge
     - Pins, west to east
     - Count
     - x (um)
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``
     - 38
     - 60.83 to 87.47
   * - South
     - ``smp_valid``, ``smp_data``
     - 97
     - 88.91 to 158.03
   * - South
     - ``hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hburst``, ``ahb_hprot``, ``ahb_hready``, ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata``
     - 95
     - 159.47 to 227.15
   * - North
     - ``soft_valid``, ``soft_data``
     - 145
     - 71.63 to 175.31

The east and west edges have no pins.


Supplies
========

The macro has one supply net, ``VDD``, and one ground, ``VSS``. Their pins are the macro's M9 straps, 1.6 um wide
and running from y = 1.071 um to 660.159 um. The two nets alternate with a strap of each every 21.6 um, ``VSS``
from x = 5.68 um (12 straps) and ``VDD`` from x = 16.48 um (11 straps).

The chip grid connects only to these M9 pins, either with V9 vias from its own straps on Pad, the layer above M9,
or with M9 straps of its own in line with them. Inside the macro, M8 straps of the same width and pitch run east to
west under M9, and M7 straps every 10.8 um carry the current down. The M7 straps drop onto the cell rails on M1 and
M2 of the top's own logic and, through vias at every crossing, onto the M6 supply pins of the tiles.

Static IR drop from the M9 pins to any cell is held to 3% of the supply per rail, 2% in the top's grid and 1% in
each tile's (Salakot-MLSD Specification, Power). The chip grid's drop down to the pins is not part of it.


Clocks and resets
=================

============  ========  ===========================================  ==========
Clock         Port      Functional                                   Scan shift
============  ========  ===========================================  ==========
Core          ``clk``   0.903 ns (1.107 GHz)                         10 ns
Fabric        ``hclk``  2.5 ns (400 MHz), asynchronous to ``clk``    10 ns
============  ========  ===========================================  ==========

``clk`` is the lane's symbol clock divided by 48. The macro builds its own clock trees from the two pins. The
port budgets below count from the mean clock arrival at the macro's registers rather than from the pin, so the
chip's tree must deliver ``clk`` to the pin earlier by the macro's insertion delay. The macro's netlist and SPEF
give it at each corner, and so do the clock tree paths of its Liberty models (run ``handoff-6``), from the pin
to the earliest and the latest register, the registers inside the tiles included, without on-chip variation:

==========  ======  ===================  ===================  ===================
Pin         Level   SS (ps)              TT (ps)              FF (ps)
==========  ======  ===================  ===================  ===================
``clk``     macro   625.7 to 725.6       489.2 to 563.0       410.8 to 469.4
``hclk``    macro   79.8 to 96.9         60.2 to 74.4         49.1 to 61.9
``clk``     tile    264.6 to 322.9       197.3 to 240.2       158.9 to 193.0
==========  ======  ===================  ===================  ===================

The figures are for a rising edge at the pin. The tile's row is its own insertion from its ``clk`` pin, which
the lane integration times against with the tile's SS and FF models; inside the macro the top's clock trunk
reaches the tiles' pins first (in release 1.1 at SS 673 to 705 ps after the macro's ``clk`` pin with on-chip
variation, run ``signoff-top-4``; not measured again since). Since release 1.2 the tile gates its table and
commit gates under parent gates, which adds about 50 ps to the tile's insertion; release 1.3 gave the macro 621.96
to 723.25 ps at SS (run ``handoff-4``), release 1.1 538.6 to 648.1 ps and the tile 193.5 to 260.4 ps (run
``handoff-2``), and release 1.0's tree builder gave the macro 737.9 to 894.6 ps (run ``handoff-1``).

Both resets are active low and synchronous, and each can be applied alone. ``rst_n`` may come from any domain,
because it is synchronized inside. ``ahb_hresetn`` must be deasserted synchronously to ``hclk``, as AHB requires.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - Applied alone
   * - ``rst_n``
     - Low at 4 consecutive rising ``clk`` edges
     - The core control returns to IDLE and every block in flight is lost. The registers and the tiles' tables
       are untouched, so with CTRL.ENABLE set the core generates the table again and resumes by itself.
   * - ``ahb_hresetn``
     - Low at 3 consecutive rising ``hclk`` edges
     - The AHB-Lite slave and every register return to their reset values, which clears CTRL.ENABLE and sets
       STATUS.BUSY. The core drains and stops as after a write of 0 to ENABLE, with its tables untouched.

The cycle at which each reset takes effect at each port is given in the Salakot-MLSD Interface, section Resets.


Port budgets
============

Each budget is the delay outside the macro, counted from the mean clock arrival at the macro's registers. Every
minimum delay is 0. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every port is loaded with 4 fF, except
``soft_valid`` and ``soft_data`` with 10 fF. The clock periods and uncertainties, the sample, soft-bit and
AHB-Lite budgets, and this driver and these loads are locked sign-off limits of the macro.

=============================================  ========  ===========================  ==================
Ports                                          Clock     ``func``                     ``shift``
=============================================  ========  ===========================  ==================
``smp_valid``, ``smp_data``                    ``clk``   input 360 ps                 as ``func``
``soft_valid``, ``soft_data``                  ``clk``   output 450 ps                as ``func``
``ahb_*``, ``ahb_hresetn`` included            ``hclk``  input and output 1.2 ns      as ``func``
``scan_in[15:0]``, ``scan_out[15:0]``          ``clk``   input and output 90 ps       4 ns each way
``scan_in[16]``, ``scan_out[16]``              ``hclk``  input and output 250 ps      4 ns each way
``rst_n``                                      none      settles within 903 ps        within 10 ns
``scan_en``, ``test_mode``                     static    both 0                       both 1
=============================================  ========  ===========================  ==================

The clock uncertainties are 30 ps for setup and 8 ps for hold on ``clk``, and 75 ps and 8 ps on ``hclk``. Timing
is checked with 5% on-chip variation on cells and wires. ``rst_n`` has no hold check, and the paths between the
two clocks are bounded to one core period (one shift period in ``shift``) with no hold check.


Timing views and corners
========================

The macro is timed from its own netlist with the tile's Liberty models and the macro's SPEF, under the hand-off
SDC of each mode. Sign-off checks setup and hold in both modes at SS and FF. For the chip, each level also has a
Liberty timing model at each corner.

======  ================  ==============================================
Corner  Conditions        Views
======  ================  ==============================================
SS      0.63 V, 100 C     SPEF and Liberty of both levels
TT      0.70 V, 25 C      SPEF and Liberty of both levels
FF      0.77 V, 0 C       SPEF and Liberty of both levels
======  ================  ==============================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same parasitics, and each says
so in its header. Each Liberty model is written from the level's final layout and extraction in a session of its
own, because a session with several corners loaded gives every corner the slow clock-to-output. It includes the
level's clock insertion delay. It is written from the functional constraints without their driving cell, so the
user's own drivers set the slews at the pins; the models describe the ``func`` mode only.

The macro's model is written with the tiles' models inside it. OpenSTA's model writer chooses the earliest and
latest clock sinks with a tile's own tree included, but writes only the arrival at that tile's pin, which gave a
latest insertion below the earliest at SS and TT. The hand-off step therefore replaces each clock's
``min_clock_tree_path`` and ``max_clock_tree_path`` with the bounds of the clock latency report, which adds the
tiles' trees; the log lists each value before and after.

Views that are estimates or partial:

- SPEF: one extraction at the kit's single set of rules serves all three corners.
- The tile's models: they give each input's setup and hold as tables of clock and pin slew, with the on-chip
  variation derates in. On the tiles' scan chain inputs, flat timing of the macro with its sixteen tile netlists
  and the macro timed alone with the models agree within 1.1 ps in ``func`` and ``shift`` (run
  ``clean-signoff-9``; within 1.5 ps in release 1.2, run ``clean-signoff-5``). Release 1.0's models read
  those inputs about 52 ps optimistic at the 133 ps slew of the wire from the south edge.
- The models hold no ``shift`` timing: scan shift is timed from the netlist, the SPEF and the ``shift`` SDC.
- Power figures come from a zero-delay simulation of the workload, so glitch power is left out. The macro takes
  152.8 mW at TT and 133.1 mW at SS in release 1.4, counting each tile with the figure of tile 0, which every
  beat passes (run ``clean-signoff-9``).

The sign-off constraints take the mean clock arrival from a script that measures it on the layout. The hand-off
SDC replaces that measurement with the clock pin of the register nearest the mean at SS, TT and FF in the final
layout (``-reference_pin``), and propagates every clock, so it needs no other file.


Bring-up
========

After both resets the core is idle, and STATUS.BUSY is set until the core has answered the fabric's handshake. The
register map, with addresses, reset values and the ID value, is given in the Salakot-MLSD Interface, section
AHB-Lite slave.

1. Read ID and check it against the register map.
2. Wait until STATUS.BUSY reads 0. CTRL.ENABLE is 0 after the fabric reset.
3. Write LEVEL0 to LEVEL7, TAP and SCALE.
4. Write 1 to CTRL.ENABLE.
5. Wait until STATUS.RUNNING reads 1 and STATUS.BUSY reads 0.

The core accepts samples from the moment it is running. The equalizer can keep its stream going throughout,
because beats before that point are dropped, and the first beat accepted becomes beat 0.


Output alignment
================

Output beat m of a run carries stream symbols 12m+6 to 12m+17 of that run, that is samples 6 to 11 of input beat m
followed by samples 0 to 5 of input beat m+1, with the earliest symbol in bits [11:0]. The first six symbols of
every run are never delivered, and the symbols after the last complete block of a run are dropped when it stops,
so a run of N accepted beats delivers 48 x ((N-1) div 4) symbols. Symbol continuity is therefore lost at every
restart, and the FEC decoder must find its frame alignment again.

Output arrives in bursts of four beats, one burst per block of 48 symbols, L cycles after the block's last input
beat. A continuous input gives a continuous output, and gaps in ``smp_valid`` appear as gaps between bursts.
``soft_data`` is zero when ``soft_valid`` is low.

Each soft symbol holds the three Gray bits of the decided level, each with a hard value and a reliability from 0
(least) to 7 (most), as given in the Salakot-MLSD Specification, section Register exchange and soft output. The
levels are numbered in the order of LEVEL0 to LEVEL7 and mapped by g = i XOR (i >> 1), so the FEC's bit mapping
must use the same Gray code.


Reconfiguration and resets in operation
=======================================

To reconfigure, write 0 to CTRL.ENABLE and wait until STATUS.BUSY reads 0. The core stops accepting samples at
once, drops the block that was not yet complete, and delivers every complete block with the old table before it
stops. Then write the new values and set CTRL.ENABLE again as in steps 3 to 5 of the bring-up. A table-forming
write while ENABLE or BUSY is set gets an AHB ERROR and has no effect.

A core reset in operation loses every block in flight, and an output burst that was leaving can be cut at a beat
boundary. STATUS.RUNNING reads 0 until the core runs again. After a fabric reset the configuration must be written
again before decoding is enabled.


Scan
====

Every flip-flop is on one of 17 scan chains, and no chain mixes clocks. To shift, hold ``scan_en`` and
``test_mode`` high and run both clocks at 10 ns (100 MHz). ``scan_en`` also holds every clock gate open, and
``test_mode`` takes the core reset straight from ``rst_n``, past its synchronizer, so that the tester controls it.

==========  ====================================  ========  =============================================  ==============
Chain       Pins                                  Clock     Contents, in shift order                       Flip-flops
==========  ====================================  ========  =============================================  ==============
c = 0..15   ``scan_in[c]``, ``scan_out[c]``       ``clk``   One flip-flop of the south band beside the     about 5,120
                                                            pin, the four chains of tile c, then about
                                                            161 of the top's own, from beside the tile's
                                                            row to the south band
16          ``scan_in[16]``, ``scan_out[16]``     ``hclk``  The top's ``hclk`` flip-flops                  110
==========  ====================================  ========  =============================================  ==============

Each tile chain holds about 1,240 flip-flops. Every stage shifts through the inverting output (QN) of its scan
flip-flop, so the data inverts at every flip-flop, which the test tool reads from the netlist. One load of the
longest chain takes about 51 us at 100 MHz. The chains are stitched by the layout flow, since the RTL ties every
``scan_out`` low, and the top's scan check traces each of them from pin to pin on the layout (``make top-checks``).


Spare cells
===========

Both levels carry spare cells for a change on metal alone (Salakot-MLSD Specification, Spare cells). Each group
holds two scan flip-flops, two AO22, an XOR2, an XNOR2, an AOI22, an AOI21, an OAI21, two NAND2, two NOR2, an
AND2, a buffer, two inverters, a TIEHI and the group's TIELO, which ties every spare input but the flip-flops'
clocks. The flip-flops are sinks of the clock tree and sit on no scan chain.

=============  ======  ===========================================================================
Level          Groups  Names
=============  ======  ===========================================================================
``mlsd_tile``  24      ``spare_g<column><row>_<kind><n>``, columns 0 to 5 from the pin edge, rows 0 to 3
                       from the south; inside each tile instance
``mlsd_top``   12      ``spare_spine<row>_...`` (rows 0 to 7), ``spare_south<n>_...`` (0 to 2 from the
                       west, flip-flop 1 on ``hclk``), ``spare_north0_...``
=============  ======  ===========================================================================

A change may touch V1 and every metal and via above it. Every layer up to and including M1 is a base layer. A
change inside the tile changes the hardened tile, and so all sixteen copies.

Release 1.4
===========

Release 1.4 is a new layout of the macro from RTL that carries release 1.3.1's narrow reads and a repaired
enable handshake. Its outline and pins are release 1.3's (Salakot-MLSD Interface, Changes).

For software:

- ID reads 0x4D4C_0200. ID[31:16] (0x4D4C) names the design, ID[15:8] its base layers (1 up to release
  1.3.1, 2 in release 1.4), and ID[7:0] the metal revision of that base (1 in release 1.3.1, 0 otherwise). Boot
  code that serves every release compares ID[31:16] and takes ID[15:0] as the version.
- Reads of 8 bits at any byte and of 16 bits at an even address are OKAY and return the whole register, so each
  byte arrives on its usual lane (a byte read of 0x009 finds ID[15:8] in ``ahb_hrdata[15:8]``). Release 1.3
  answers them with ERROR, so code that must run on it reads ID with a word read first. Writes must be words at
  word addresses; a byte or halfword write gets ERROR and has no effect.
- Once STATUS.BUSY reads 0 it stays 0 until the next CTRL write that changes ENABLE or the next fabric reset, and
  it reads 0 only with the core settled, so a table-forming write issued right after that read is accepted. The
  figures for BUSY after changes of ENABLE on consecutive transfers and after resets are in the Salakot-MLSD
  Interface, section Resets.

For the chip, release 1.4 is a new layout, so every mask differs from release 1.3.1's. Its outline and pins are
those of release 1.3, placed by the same scripts, and its views are written and read back by ``make handoff`` as
for every release.


Hand-off views
==============

``make handoff`` builds both levels from a clean checkout through routing and GDS and writes the views below into
``build/handoff/mlsd_top`` and ``build/handoff/mlsd_tile``. The netlists are the final, scan-stitched ones, written
from the final databases without fill and tap cells, which hold no logic. The GDS keeps them. The top's views
refer to the tile by the tile's own views, and the top's netlist instantiates ``mlsd_tile`` as a cell.

=======  ==========================================  ===========================================  ============
View     ``mlsd_top``                                ``mlsd_tile``                                Read back by
=======  ==========================================  ===========================================  ============
GDS      ``mlsd_top.gds``, with the tile's cell      ``mlsd_tile.gds``                            KLayout
LEF      ``mlsd_top.lef``, abstract                  ``mlsd_tile.lef``, abstract                  OpenROAD
Netlist  ``mlsd_top.v``                              ``mlsd_tile.v``                              OpenSTA
SPEF     ``mlsd_top_ss.spef``, ``_tt``, ``_ff``      ``mlsd_tile_ss.spef``, ``_tt``, ``_ff``      OpenSTA
SDC      ``mlsd_top.func.sdc``, ``.shift.sdc``       ``mlsd_tile.func.sdc``, ``.shift.sdc``       OpenSTA
Liberty  ``mlsd_top_ss.lib``, ``_tt``, ``_ff``       ``mlsd_tile_ss.lib``, ``_tt``, ``_ff``       OpenSTA
=======  ==========================================  ===========================================  ============

Every view is read back by the tool that consumes it, and the target fails if one cannot be read:

- OpenROAD reads each LEF with the kit's technology LEF and links the level's netlist on it. Every port must
  have a pin of the same direction on the outline, with no other signal pin, and ``VDD`` and ``VSS`` must be there.
- OpenSTA links each netlist on the kit's cells at SS, TT and FF, the top's with the tile's Liberty, and reads each
  corner's SPEF and each mode's SDC. Any warning fails the step. A driver may stay without parasitics only where its
  net has no load, such as an unused AHB-Lite input. Each level's Liberty pins must match its netlist's ports,
  and each clock pin's earliest insertion must not exceed its latest on either edge.
- KLayout finds one top cell of the level's name, with content, whose bounding box equals the LEF size. In the
  top's GDS it finds sixteen instances of the tile's cell, with the same content as the tile's own GDS.

The target then writes ``build/handoff/MANIFEST.txt`` with the size and SHA-256 of every file, the commit, and the
database from which the tile's timing models were written. The logs of every step are kept in
``build/handoff/logs``.


Open items
==========

The macro is not signed off. The tile passes every sign-off check. At the macro, every check passes but one item
of LVS: the sign-off command reports the n-wells inside the sixteen tiles (2,096 since release 1.1, 2,304 in
release 1.0) as untapped, although each holds taps and the tile's own run finds them tapped. The project's
pending list carries it as a fault of the command, and the project's own well check, which finds every well of
the macro's GDS tapped, stands in for it. The views of each release were written from builds that began with an
empty build folder: release 1.4 in runs ``clean-signoff-9`` and ``handoff-6``, release 1.3.1 in
``clean-signoff-8`` and ``handoff-5``, release 1.3 in ``clean-signoff-7`` and ``handoff-4``, release 1.2 in
``clean-signoff-5`` and ``handoff-3``, release 1.1 in ``clean-signoff-3`` and ``handoff-2``, release 1.0 in
``clean-signoff-1`` and ``handoff-1``.
