Rehearsal of a metal-only change on the tile, with held nets
============================================================

Run ``rehearsal-2``: ``eco/rehearsal/run.sh`` (``make rehearsal``) on a copy of ``clean-signoff-6``'s routed tile
(953ed36), eight threads for the routers and four for sign-off, beside the next ``make signoff``. The change is
the one of ``rehearsal-1``: the reliability of Gray bit 0 of soft symbol 0 saturates at 6
(``eco/rehearsal/output_buffer.patch``), ``D0 = beat_next[0] & !(beat_next[1] & beat_next[2])``, made with the
NAND2 and AND2 of spare group ``g01``. The design is not changed; the patch is applied to a copy of the RTL in the
build folder.

What changed since rehearsal-1
------------------------------

``rehearsal-1`` routed the change with the detailed router on the routed database. It reran over the whole tile,
rewired 911 nets and moved M1 far from the change. The change is now routed as the specification's Routing a
change section says:

1. ``metal_change.tcl`` reconnects pins only. Every V1 via of the base stays where it is, and a pin that moves to
   another net takes its via with it (35 vias: the three values' drivers, the four spare inputs that leave the
   tie net, and the tie net's 28 other pins on M1; the flip-flops' D pins and some spare inputs have M2 of their
   own and are reached there). The two spare outputs, which had none, get a
   new via each on a vertical strip of their M1 pin, at an M2 track, with the enclosure inside the strip and an
   M2 patch for the layer's minimum area::

       rehearsal: new via on spare_g01_and20/Y at 12015 27855, M2 patch -23 -9 0 9
       rehearsal: new via on spare_g01_nand20/Y at 11907 27621, M2 patch 0 -9 23 9

2. ``held_shapes.py`` reads every other net's wiring from the DEF (782,835 segments, vias and patches of 31,620
   routed nets) and ``route_held.tcl``, in a scratch session read from the DEF, makes each of them a special net
   with those shapes. The six changed nets' M1 pins become block pins on their vias' M2 (37 targets), and only
   those nets are routed, on M2 to M6::

       route_held: 31620 nets held with 782835 shapes, 6 nets to route
       route_held: 37 via targets
       route_held: 128913 corner obstructions near the change
       route_held: 0 router markers

3. ``splice_def.py`` puts the six nets' wiring, their V1 vias and M2 patches into the changed DEF;
   ``timing.tcl`` reads it into the changed database.

Three trials led there. With the held nets alone (the router placing its own V1 vias), M1 still differed at the
changed nets' pins (13 pieces, 0.0025 um2), since the router moves a rerouted net's vias and lands new ones at
pin ends, where their enclosure adds M1. Keeping every via cured M1, but sign-off's routing check then found two
M2 minimum-area faults at kept vias whose base patch had gone (hence the patches) and three M3 corner-spacing
faults between the new wires and held shapes: the router keeps the kit's convex-corner spacing between its own
wires but not against special shapes. Each held corner within 1 um of the change's pins now carries an
obstruction as large as the corner spacing exceeds the plain spacing (2 nm on M2 and M3, 16 on M4 and M5, 8 on
M6), which the router's plain spacing keeps clear; corners within 40 nm of a changed pin stay free.

Results
-------

=================================================  ======================================================
Check                                              Result
=================================================  ======================================================
Changed RTL against the changed netlist            sign-off's ``rtl``: PASS, 5 of 5 items
Changed RTL against the base netlist               sign-off's ``rtl``: FAIL, as it must: 133 of 4,961
                                                   registers differ, among them ``u_bmu.distance_q``
                                                   bits (see below)
Routing of the changed tile                        sign-off's ``routing``: PASS, 6 of 6 items (antenna:
                                                   N/A, the kit has no antenna rules); 0 router markers
DRC and LVS of the changed tile                    sign-off's ``drc``: PASS, 3 of 3 items; ``lvs``: PASS,
                                                   7 of 7 items (a run of its own, ``--only drc,lvs``;
                                                   ``run.sh`` now runs them with the rest)
Setup at SS / hold at FF, sign-off                 +4.0 / +10.7 ps (``slack``: PASS, 30 of 30), as before
                                                   the change (+4.0 / +10.7 ps)
Through the change (flow's timer)                  setup +303.7 ps at SS, hold +50.7 ps at FF
Cells, block pins, supplies and nets held          ``check_held.py``: PASS; every one of 138,879
                                                   components, 291 pins, 2 supply nets and 31,625 nets
                                                   that the change does not name is the same entry in the
                                                   changed DEF as in the base DEF
Base layers of the changed GDS against the base    ``compare_base_layers.py``: PASS, every base layer the
                                                   same, M1 and V0 included
The same two comparisons with one cell moved       both FAIL, as they must: one component differs; 13
two sites                                          base layers differ
Distance of the used spares from the flip-flop     14.7 and 14.8 um (group ``g01``)
=================================================  ======================================================

Of the layers that a change may touch, V1 differs by the two new vias (0.0006 um2), M2 to M6 by the changed nets'
wiring (0.17 to 1.14 um2 a layer) and V2 to V5 by their vias (0.006 to 0.03 um2 a layer); M7 and above are the
same. The changed nets' wire lengths, base to changed:

===================================  ==========  ===========
Net                                  Base (um)   Changed (um)
===================================  ==========  ===========
``u_output_buffer.beat_next[0]``     11.95       17.50
``u_output_buffer.beat_next[1]``     0.52        14.21
``u_output_buffer.beat_next[2]``     27.93       29.33
``spare_g01_tielo``                  11.71       11.73
``eco_rel_saturated`` (new)          n/a         16.38
``eco_rel_low_bits`` (new)           n/a         1.16
===================================  ==========  ===========

The rehearsal took 18 min 33 s, of which the scratch route took about 6 min and sign-off's rtl, routing and slack
about 9 min; DRC and LVS took 8 min more.

.. image:: images/rehearsal-2-change.png

The changed nets over the tile's cells near the change (``eco/rehearsal/change_image.tcl``): the tie net of group
``g01`` in yellow, the values and the two new nets in green, from the spares (middle right) to the output
flip-flops at the pin edge (left).

Not settled here
----------------

- The comparison of the changed RTL with the base netlist fails, as it must, but it lists 133 registers, most of
  them in the branch-metric unit, where only ``u_output_buffer.out_data[0]`` can differ. The passing comparison
  matches them all. Why the check names them once one register differs was not traced (also in ``rehearsal-1``).
- The corner obstructions are drawn for each rectangle of a held shape, so they also block some places where two
  rectangles of one wire meet and no corner exists; the router found its way all the same. Clock nets are held with
  their shapes, but their non-default rule's double spacing is not enforced against the new wires; the kit's
  rules are.
- The rehearsal is on the tile only. A change at the top would go the same way with the top's layers (M2 to M7).
