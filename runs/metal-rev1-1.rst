Metal revision 1 of release 1.3: narrow AHB reads made on metal alone
=====================================================================

Run ``metal-rev1-1``: the narrow-read change (Salakot-MLSD Specification, Metal revisions) made by the top's
``top-change`` stage on release 1.3's routed top, then sign-off of the changed top with
``signoff/mlsd_top_narrow_reads.toml`` and the project's own checks. The first routing that the router left
without markers failed sign-off on two corner-to-corner spacings. The stage now checks those corners itself and
routes again with them guarded, and its last version (``eco_top11``, the change list as committed) came out
clean in two rounds: no router marker, no corner marker, held layout and clock spacing kept. Its whole
sign-off (``signoff run signoff/mlsd_top_narrow_reads.toml --record``, run ``rec11`` below) gave SIGNOFF OPEN
on the command's n-well item alone, with 30 checks passing, ``drc``, ``routing``, ``frozen`` and ``rtl``
among them. The build folder began as a copy of
``clean-signoff-7``'s build of release 1.3 (commit 1186038). ``make base-check`` then found both final DEFs
byte for byte those of ``clean-signoff-7`` and the tile's GDS of the same geometry (digest f387617...), so no
base stage ran again. Routers on eight threads, sign-off on six, beside other runs of this record.

The change
----------

The change list (``eco/narrow_reads/changes.txt``, as committed) moves 37 pins and one via and makes ten new
nets, all in the AHB-Lite slave and spare group ``south2``. The first version, whose sign-off is given below,
made the second AND with the group's second NAND2 and an inverter instead of the NOR2 and two inverters:

=========================  =========================================================================
Net                        Pins after the change
=========================  =========================================================================
``eco_small_size``         ``spare_south2_aoi210/Y`` (AOI21 of ``ahb_hsize[0]``, ``ahb_haddr[0]``,
                           ``ahb_hsize[2]``) to the NAND2
``eco_small_read``         ``spare_south2_nor20/Y`` (NOR2 of ``ahb_hsize[1]``, ``ahb_hwrite``) to the
                           NAND2
``eco_not_narrow``         ``spare_south2_nand20/Y`` to the AND2, the second NAND2, the AO22 (A2 and
                           B2) and the XNOR2
``eco_haddr0``             ``spare_south2_and20/Y`` to ``_14440_/C`` and ``_12425_/A``, the base
                           decode's loads of ``ahb_haddr[0]``
``eco_haddr1_n``,          ``spare_south2_inv1/Y`` (``ahb_haddr[1]`` inverted) and
``eco_narrow``             ``spare_south2_inv0/Y`` (not_narrow inverted) into ``spare_south2_nor21``
``eco_haddr1``             ``spare_south2_nor21/Y`` to ``_14440_/D`` and ``_12425_/B``
``eco_hsize0``             ``spare_south2_ao221/Y`` to ``_12451_/A``
``eco_hsize1``             ``spare_south2_xnor20/Y`` to ``_12455_/B``
``eco_hrdata0``            ``spare_south2_xor20/Y`` (bit 0's next value XOR the ID register's) to the D
                           pin of ``u_ahb_slave.hrdata[0]``
=========================  =========================================================================

Nine base nets change pins as well: the outputs of the input buffers of ``ahb_haddr[1:0]``,
``ahb_hsize[2:0]`` and ``ahb_hwrite`` (``net95``, ``net98``, ``net108`` to ``net110``, ``net119``), bit 0's
next value ``_03846_``, the ID register's next value ``_03837_`` and the group's tie net. No cell is added,
removed, moved or resized: sign-off's ``frozen`` check counts 0 of each and 18 rerouted nets.

The ten spares lie 13.4 to 28.2 um from the logic that they join (specification, Metal revisions, for each
spare). Group ``south2`` keeps 9 of its 19 cells (both flip-flops, AO22 ``ao220``, AOI22, OAI21, NAND2
``nand21``, BUF, TIEHI and TIELO), and the other eleven groups keep all of theirs.

What the runs found
-------------------

The stage was run five times before it came out clean. Each fault and its fix:

1. ``connect.tcl`` stopped on the tie net, which is do-not-touch (ODB-0372). It now lifts the mark on every
   instance and net that it rewires and sets it again.
2. No via point was found on ``spare_south2_xnor20/Y``: the rehearsal's keep-out took a neighbour on the next
   M2 track, at exactly the 18 nm spacing, as a conflict. The keep-out now asks 18 nm across the track, 31 nm
   between line ends along it and 20 nm between corners, and of the points that qualify takes the one with the
   most free track.
3. The router left three markers (an M2 short and two end-of-line keep-outs) between ``eco_not_narrow`` and
   the tie net at the AO22s. Their A2 and B2 pins lie 54 nm apart on one M2 track, and their kept vias then
   stood 8 nm apart on different nets. The AO22 now takes B2 with A2; in ``ao220``, whose B2 also lies 54 nm
   from B1, a NAND2 and an inverter took the gate's place. ``held_shapes.py`` now checks every pair of via
   targets before routing (design review N2).
4. The router left one short on V2 beside ``spare_south2_nand21/Y``, whose new via was boxed in on its track;
   the via point with the most free track cured it.
5. Sign-off of the first clean routing (all 33 checks run) failed in ``routing`` and ``drc`` on two
   corner-to-corner spacings, which the router does not keep against held shapes::

       fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (162.93, 17.11)
       fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (162.85, 17.11)

   The M2 one was a kept via whose base wire had gone with its old net: ``held_shapes.py`` now gives each via
   target a patch (side and length) clear of every held wire, M2 pin and other target. The M3 one was the
   router's own wire at a held corner beside a target, where the corner obstructions leave room for the
   router. Guarding those corners too left 12 to 31 markers after 24 passes, so the stage now checks the
   corners itself (``eco/metal/check_corners.py``, the deck's M2.S.6 and M3.S.6 on the DEF's wiring round the
   change) and routes again with the corners that it names guarded.

Every other check of that sign-off passed on the first clean routing: ``rtl``, ``equiv`` (against the changed
RTL synthesized by the base's flow), ``gatesim`` (24 of 24), ``bench``, ``mutants``, ``coverage``, the six
planted faults of the new rule, ``frozen`` (7 of 7), ``slack`` (+89.9 ps setup at SS, +16.4 ps hold at FF, as
release 1.3), ``ir`` (1.42%), ``power`` (152.8 mW at TT) and the rest, with ``lvs`` open only on the n-well
item that ``signoff/pending`` lists as a fault of the command.

Versions after the first sign-off
---------------------------------

Each later version was routed by the stage on the same base (build folders ``eco_top4`` to ``eco_top9``), with
the corner check in the stage. None has yet come out clean:

=====================================================  ========================  ==============================
Version                                                Router markers            Corner markers (own check)
=====================================================  ========================  ==============================
first sign-off's list and scripts                      0                         2 (M2 and M3 at the AND2)
patch placement, corner rule taken as a square         0, then 14 after 27       1 (M3 beside ``nand21/B``),
                                                       passes of the guarded     guarded in round 2
                                                       round
OAI21 in place of the second NAND2                     0, then 12 after 25       1 (the same spot, now on the
                                                       passes                    tie net)
Euclidean corner rule, second NAND2 again              0                         1 (the same spot)
``nand21/B``'s via moved up its pin                    2 end-of-line keep-outs   n/a
                                                       on M2 after 50 passes
M2 end-of-line keep-out added to the target check      1 short after 64 passes   n/a
                                                       (see below)
M3 exit added to the new-via score                     1 short after 64 passes   n/a
                                                       (the same)
NOR2 and two inverters for ``haddr[1]'``, the unused   0 in both rounds          1 (M3 beside the NOR2's
NAND2's B via moved (as committed)                                               output), guarded; 0 in
                                                                                 round 2
=====================================================  ========================  ==============================

The last version's marker is a short on M2 between ``eco_haddr1_n`` and the held net ``net115`` at (164.821 to
164.867, 17.082 to 17.100) um: the NAND2's new output via took the point that the moved B via left, 35 nm from
``net115``'s via on the same track, and with a held M3 wire above the router found no other way out.

The spot that keeps failing is the base via of ``spare_south2_nand21/B`` at (164.727, 17.091) um, under the
lower end of a held M3 wire (``_07845_``), whatever net the pin carries: the tie net reaches it when the gate is
unused. In the base the tie net's M2 wire ran through it along the track; rerouted from scratch, the net must
leave the via upwards, where the held wire's corner stands. Guarding all four corners of every shape inside the
marker blocked the pin's access as well and left markers that the router could not mend.

The committed version avoids that NAND2 altogether: it stays on the tie net, with its B via moved up its pin.
It ran as ``eco_top11`` from the same list before its comment lines were reworded (``connect.tcl`` skips
comments).

.. image:: images/metal-rev1-1-change.png
   :width: 640
   :alt: the changed nets of the committed version, from spare group south2 down to the AHB-Lite input buffers


::

    route_held: 51007 corner obstructions near the change, 4 of them guarded after an earlier round
    route_held: 0 router markers
    check_corners: PASS no corner-to-corner marker on M2 or M3 beside the change
    check_held: PASS every cell, block pin, supply and unchanged net is as it was
    check_clock_spacing: closest net109 to clknet_0_hclk on M5, 120.0 nm against 48
    check_clock_spacing: PASS every changed wire keeps the clock nets' spacing (239580 pairs measured)

Sign-off of the committed version
---------------------------------

``signoff run signoff/mlsd_top_narrow_reads.toml -D odb=build/eco_top11/final.odb -D
gds=build/eco_top11/final.gds -j 4 --record`` (run ``rec11``, 1 h 40 min beside the release run's tile
build) wrote its figures to ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 154 s
    PASS  slack        30 of 30 items passed, 449 s
    OPEN  lvs          6 of 7 items passed, 581 s
            fail wells: 2096 n-wells reach no tap (fill every row): ... [open: tool: as for mlsd_top, ...]
    PASS  routing      6 of 6 items passed, 715 s
    PASS  rtl          6 of 6 items passed, 1226 s
    PASS  gatesim      24 of 24 items passed, 1229 s
    PASS  mutants      2 of 2 items passed, 2396 s
            note: survivor 29 (all): .../mlsd_tile_control.sv:153: 'step_slot[i-1]' inverted, in the logic of
              g_row[4].g_tile[1].u_tile.u_control.step_slot
    PASS  drc          3 of 3 items passed, 4574 s
    PASS  faults       6 of 6 items passed, 439 s
    SIGNOFF OPEN mlsd_top_narrow_reads (not signed off): 30 passed; open: lvs; not applicable: antenna, rebuilt, record

Its figures: setup +89.9 ps at SS, hold +16.4 ps at FF, 152.84 mW at TT, cell area 1,844.5 um2 (the base's),
wire 316,335 um. The wire is 246 um (0.08%) longer than release 1.3's top in its own sign-off (316,089 um in
``clean-signoff-6`` and ``clean-signoff-7``), with 117 vias more (157,127 against 157,010); the 313,431 um that ``runs/signoff.csv`` held for ``mlsd_top`` comes from ``signoff-record-1``, an
earlier base, which is why the first version's 316,334 um looked 0.9% longer.

The mutant draw on the changed RTL differs from the base's, and of its 30 mutants one survives the whole
bench: ``step_slot[i-1]`` inverted in the row-4 east tile, which makes ``update_slot`` the inverse of the slot
that issued each step. Every register after the update stage that belongs to a slot is chosen by
``update_slot`` alone, so the mutant renames the two slots from there on and changes no output (design review
V2, an argument and not a proof). Planted by hand in a copy of the changed RTL (line 153 of
``mlsd_tile_control.sv``, every iteration), the top's bench passed all 16 runs with it in all sixteen tiles and
the tile's bench all 14; it stands in ``signoff/pending`` as ``step_slot_mutant``. The two control mutants of
the table's write enable survive as in release 1.3 (design review V1).

The release run (``clean-signoff-8``) then made the same change from a clean checkout, with the same final
DEF and netlist, and ran every own check on it, and ``make handoff`` its views (``handoff-5``). For a change
that does not come out clean, the next steps would be:

1. The M3 term of the new-via score left the NAND2's output via where it was, 35 nm from ``net115``'s via on
   its track. Require room on both sides of a new via's track (or an M3 exit that the held wires leave open
   for a route, not only for the via), let any kept via whose M1 enclosure lies wholly inside its pin move the
   same way, or take the second AND from a gate whose pins are clear (group ``south1``'s AO22, 40 um west,
   has some 700 ps of setup to spare on these paths).
2. Failing those, keep the tie net's base wiring and cut only the branches to the pins that leave it.
3. Then the stage's sign-off and own checks again, ``make handoff`` on the changed top, and a release run.

On the committed version the hand-off views, the macro's power, flat timing, scan shift and the other own
checks ran in ``clean-signoff-8`` and ``handoff-5``. Scan shift
(17 chains), the four-state simulation of the changed RTL, the n-well, slice-column, SLVT, utilization and spare
checks and the base-layer comparison passed on the first version (``make scan-shift xprop-change final-checks
change-base-layers``); the clock-network check failed there on the hrdata[0] register's D pin, which the change
rewires, and now compares only a register's clock pin (it fails on a register moved to another clock net).
``eco/narrow_reads/moved_cell.sh`` ran there too: the held-layout check and the base-layer comparison each
failed on the top with ``spare_south0_inv0`` moved by two sites, the spare check on the changed top with no
spare listed as used, and the clock-network check on ``u_ahb_slave.hrdata[0]`` moved to another ``hclk`` leaf::

    check_clock_network: FAIL u_ahb_slave.hrdata\[0\]$_SDFF_PN0_ is connected {CLK clknet_4_4__leaf_hclk}, was {CLK clknet_4_3__leaf_hclk}
    moved_cell: PASS every comparison fails on its bad input

Base layers
-----------

On the committed version every base layer of the changed top, tiles merged, is the base's as well (V0 and M1
included), and the upper layers differ by V1 0.0045, M2 0.8530, V2 0.0473, M3 1.1651, V3 0.0194, M4 2.6230, V4
0.0196, M5 3.4773, V5 0.0015 and M6 0.0045 um2; M7 and above are the same.

On the first version every base layer of the changed top, tiles merged, is the base's: ``well`` to ``LVT``, M1
and V0 included (M1 holds 7 shapes more in the same area, the enclosures of the new vias inside their pins). The
layers that differ, in um2 of XOR against the base: V1 0.0036, M2 0.8618, V2 0.0444, M3 1.1796, V3 0.0220, M4
2.5475, V4 0.0179, M5 3.4001, V5 0.0015, M6 0.0045; M7 and above are the same.

Slack through the spares
------------------------

The flow's extraction of the first version, through each used spare's output (ps); the AHB-Lite inputs have 1.2
ns of the 2.5 ns period outside the macro:

========================  ========  ======  ======  =======  =====  =====
Spare                     Setup SS  TT      FF      Hold SS  TT     FF
========================  ========  ======  ======  =======  =====  =====
``spare_south2_aoi210``   695.5     852.7   938.9   143.3    101.6  73.8
``spare_south2_nor20``    690.9     846.4   934.3   148.5    104.6  75.6
``spare_south2_nand20``   690.9     846.4   934.3   143.3    101.6  73.8
``spare_south2_and20``    690.9     846.4   934.3   124.5    89.2   65.7
``spare_south2_nand21``   692.9     850.4   938.0   116.8    83.4   60.9
``spare_south2_inv0``     692.9     850.4   938.0   116.8    83.4   60.9
``spare_south2_ao221``    806.2     928.8   995.4   152.0    105.5  75.0
``spare_south2_xnor20``   823.9     943.6   1006.7  114.9    80.7   57.0
``spare_south2_xor20``    690.9     846.4   934.3   124.5    86.7   61.4
========================  ========  ======  ======  =======  =====  =====

The whole top's worst paths are those of the base (+88.6 ps setup at SS, +14.1 ps hold at FF in the flow;
+89.9 and +16.4 ps in sign-off). The committed version gives, in the same way, at least +691.1 ps of setup at SS
and +55.7 ps of hold at FF through every used spare (the NOR2 +691.8 / +62.6 ps, its inverters +743.9 / +62.6
and +691.8 / +84.5 ps), and the same worst paths of the whole top.

The RTL against the base top
----------------------------

Sign-off's ``rtl`` comparison of the changed RTL with the base top's netlist fails, as it must, and names three
registers, which ``eco/narrow_reads/rtl_against_base.sh`` holds to ``eco/narrow_reads/reached_registers.txt``::

    fail outputs: 11 of 179 outputs differ from the RTL: ahb_hrdata[0], ahb_hrdata[1], ahb_hrdata[2], ...
    fail registers: 3 of 2720 registers' next states differ from the RTL: u_ahb_slave.hreadyout,
      u_ahb_slave.hresp, ahb_hrdata

These are the registers that the change reaches: a narrow read turns ERROR (``hreadyout`` low, ``hresp`` high)
into OKAY with data. The write strobes are not named, and must not be, since writes keep the word-only rule and
their next state is the same function of the inputs. On the changed top the same comparison passes, so the
script fails there (its bad input).

The tile rehearsal's comparison names 133 registers for one that can differ. Its list of points
(``points.txt`` of that run) was read: one is the changed register (``u_output_buffer.out_data[0]``); 45 are
elements of two-dimensional arrays whose netlist names run on in the first row (the RTL's
``u_bmu.distance_q[1][0]`` to ``[31]``, ``u_bmu.window_q[1][0]`` to ``[2]`` and
``u_survivor_select.ext_pm_q[1][0]`` to ``[9]``, where the netlist has ``distance_q[0][32]`` to ``[63]``,
``window_q[0][3]`` to ``[5]`` and ``ext_pm_q[0][10]`` to ``[19]``, listed as "only in the final netlist"); and
the other 87 are the registers that those feed (``u_bmu.metric[32]`` to ``[63]``, ``u_bmu.window_hot[5]`` to
``[9]``, ``u_survivor_select.competitor_pm`` and ``pm_state``). When no register differs, the comparison pairs
the renamed elements and passes; with one differing register it leaves them unpaired. So the 132 others follow
from the names of those arrays, not from the change (how the command pairs registers was not looked into
further). The top's comparison names exactly the three.

Other checks of the change
--------------------------

- Clock spacing: the closest changed wire to a clock net with a wider rule is ``net109`` to ``clknet_0_hclk`` on
  M5, 120 nm against 48 (238,266 pairs measured). The check fails on ``tests/cases/narrow_reads/clock_spacing_near.def``
  (24 nm against 48) and passes at exactly 48 nm.
- The held-layout check: 536,990 components, 377 pins, both supplies and 14,501 nets as in the base.
- The tile's GDS digest (``scripts/gds_digest.py``) is the same for ``clean-signoff-6`` and ``clean-signoff-7``
  (f38761733a66...) and differs on the rehearsal's tile with a moved cell.
- The bench on the changed RTL: 16 of 16 runs, ``+test=narrow`` among them, coverage and mutants passing, and
  each of the six planted faults of the new rule (an accepted 64-bit read, an accepted odd halfword, an
  accepted byte write, an accepted word at a halfword address, the base's ID, the addressed byte moved to lane 0)
  fails the bench.

