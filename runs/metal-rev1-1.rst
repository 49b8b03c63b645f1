Metal revision 1 of release 1.3: narrow AHB reads made on metal alone
=====================================================================

Run ``metal-rev1-1``: the narrow-read change (Salakot-MLSD Specification, Metal revisions) made by the top's
``top-change`` stage on release 1.3's routed top, then sign-off of the changed top with
``signoff/mlsd_top_narrow_reads.toml`` and the project's own checks. The change is not yet clean: the first
routing that the router left without markers failed sign-off on two corner-to-corner spacings, and none of the
stage's later versions has yet routed without a marker of either kind. The build folder began as a copy of
``clean-signoff-7``'s build of release 1.3 (commit 1186038). ``make base-check`` then found both final DEFs
byte for byte those of ``clean-signoff-7`` and the tile's GDS of the same geometry (digest f387617...), so no
base stage ran again. Routers on eight threads, sign-off on six, beside other runs of this record.

The change
----------

The change list (``eco/narrow_reads/changes.txt``) moves 35 pins and makes nine new nets, all in the AHB-Lite
slave and spare group ``south2``:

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
``eco_haddr1_n``,          ``spare_south2_nand21/Y`` through ``spare_south2_inv0`` to ``_14440_/D`` and
``eco_haddr1``             ``_12425_/B``
``eco_hsize0``             ``spare_south2_ao221/Y`` to ``_12451_/A``
``eco_hsize1``             ``spare_south2_xnor20/Y`` to ``_12455_/B``
``eco_hrdata0``            ``spare_south2_xor20/Y`` (bit 0's next value XOR the ID register's) to the D
                           pin of ``u_ahb_slave.hrdata[0]``
=========================  =========================================================================

Nine base nets change pins as well: the outputs of the input buffers of ``ahb_haddr[1:0]``,
``ahb_hsize[2:0]`` and ``ahb_hwrite`` (``net95``, ``net98``, ``net108`` to ``net110``, ``net119``), bit 0's
next value ``_03846_``, the ID register's next value ``_03837_`` and the group's tie net. No cell is added,
removed, moved or resized: sign-off's ``frozen`` check counts 0 of each and 18 rerouted nets.

The nine spares lie 14.0 to 28.2 um from the logic that they join (specification, Metal revisions, for each
spare). Group ``south2`` keeps 10 of its 19 cells (both flip-flops, AO22 ``ao220``, AOI22, OAI21, NOR2
``nor21``, BUF, INV ``inv1``, TIEHI and TIELO), and the other eleven groups keep all of theirs
(``scripts/check_spares.tcl``).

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
