Rehearsal of a metal-only change on the tile
============================================

Run ``rehearsal-1``: ``eco/rehearsal/run.sh`` (``make rehearsal``) on a copy of ``clean-signoff-6``'s routed
tile (953ed36), eight threads, beside that run's top sign-off. The change is one of the kinds of the
specification's Spare cells section, a changed saturation constant: the reliability of Gray bit 0 of soft symbol
0 saturates at 6 (``eco/rehearsal/output_buffer.patch``). The design is not changed; the patch is applied to a
copy of the RTL in the build folder.

The change
----------

``eco/rehearsal/metal_change.tcl`` finds the output flip-flops of ``out_data[0]`` to ``[2]``, whose D nets carry
``beat_next[0]`` to ``[2]`` (each port is driven from QN through one inverter), takes the NAND2 and AND2 of the
nearest unused spare group, ``g01``, and rewires them as ``D0 = beat_next[0] & !(beat_next[1] & beat_next[2])``.
Only nets and wires change::

    rehearsal: spare_g01_nand20 (NAND2x1_ASAP7_75t_SL) is 14.8 um from u_output_buffer.out_data\[0\]$_DFF_P_
    rehearsal: spare_g01_and20 (AND2x2_ASAP7_75t_SL) is 14.7 um from u_output_buffer.out_data\[0\]$_DFF_P_
    rehearsal: 0 router markers after the change
    rehearsal: 0 cells placed, moved, sized or removed
    rehearsal: ss setup WNS 3.9 ps, hold WNS 37.0 ps
    rehearsal: ff setup WNS 179.4 ps, hold WNS 13.5 ps
    rehearsal: setup slack through the change 301.7 ps at ss
    rehearsal: hold slack through the change 50.4 ps at ff

Six nets were touched (the three values, the group's tie net and two new nets). The router's global route and
detailed route ran incrementally on the routed database, and the detailed route took about 45 minutes (13 GB).

Results
-------

=================================================  ======================================================
Check                                              Result
=================================================  ======================================================
Changed RTL against the changed netlist            sign-off's ``rtl``: PASS, 5 of 5 items
Changed RTL against the base netlist               sign-off's ``rtl``: FAIL, as it must; among the 46
                                                   registers reported as differing is
                                                   ``u_output_buffer.out_data[0]``
Routing of the changed tile                        sign-off's ``routing``: PASS (antenna: N/A, the kit has
                                                   no antenna rules); 0 router markers
Setup at SS / hold at FF, sign-off                 +3.9 / +10.6 ps (``slack``: PASS, 30 of 30), against
                                                   +4.0 / +10.7 ps before the change
Base layers of the changed GDS against the base    FAIL: M1 differs (one shape more, 0.18 um2), every
                                                   other base layer is the same
The same comparison with one cell moved two sites  FAIL, as it must: 13 base layers differ
Distance of the used spares from the flip-flop     14.7 and 14.8 um
=================================================  ======================================================

The base netlist's comparison also reports registers of the branch-metric unit and the survivor select as
differing (45), unmatched (87), only in the netlist (48) or undecided (9), which the passing comparison matches
without remark. Those are registers that synthesis renamed or merged; why the check leaves them unmatched once
one register differs was not traced.

Finding: the router does not keep M1
------------------------------------

The only base layer that changed is M1, in small patches (18 nm wide, 11 to 22 nm long) far from the change,
at about (103, 67) um against the spares' (12, 28) um. The detailed router reran its passes over the whole tile: 911 nets have other wiring in
the DEF's text (485 of them clock nets, which may be a change of order only), and M2 to M6 differ by 0.2 to 18
um2 a layer. Patches on M1 at V1 landings come with that rerouting. So a change routed this way would need a new
M1 mask, against the specification's base layers (design review E8, whose failing case this is).

The spares and their spread served: the nearest group lay 15 um from the logic, the change closed timing with
room, and no cell moved. The fault is in how the change is routed. The next rehearsal holds every unchanged net
as it is: in a scratch session from the DEF, each held net becomes a special net with its shapes as special
wires, only the changed nets are routed, and their wiring is spliced into the changed DEF. The base-layer
comparison then has to pass with M1 included. Until it does, the specification's base layers stand and the
rehearsal stays open.
