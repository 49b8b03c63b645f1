Release 1.3.1
=============

Release 1.3.1 is commit 28459c7. It is metal revision 1 of release 1.3's base: AHB-Lite reads of 8 bits at any
byte and of 16 bits at an even address answer OKAY with the whole register, and ID reads 0x4D4C_0101 (Salakot-MLSD
Register Interface, Changes; Salakot-MLSD Specification, Metal revisions). The change is made on the routed top
by its spare cells and metal alone. Clock, constraints of both modes, outlines, depth and every target are those
of release 1.3, and the tile is release 1.3's. ``make signoff`` from a clean checkout of that commit, with an
empty build folder and left untouched while it ran, rebuilt release 1.3's base and held it to release 1.3's
final DEFs and tile GDS, made the change, and gave SIGNOFF PASS at the tile and SIGNOFF OPEN on the changed top
on the command's n-well item alone, and every own check passed (``clean-signoff-8``); ``make handoff`` then
wrote the views of that build and read each back (``handoff-5``). This record compares that build with release
1.3 (1186038, ``clean-signoff-6`` and ``clean-signoff-7``).

What changed
------------

- The RTL and the top's bench, as patches on a copy of the frozen sources (``eco/narrow_reads/rtl.patch``,
  ``bench.patch``): the slave decodes the word from ``ahb_haddr[11:2]`` and accepts reads of 8 bits at any byte
  and 16 bits at an even address; writes keep the word-only rule; ID's low byte counts metal revisions. The
  bench adds ``+test=narrow`` (every legal byte and halfword read of all 13 registers, every illegal size and
  alignment with the next transfer checked, narrow writes with read-back, random transfers against the register
  model), and sign-off's ``[[fault]]`` table plants six faults of the new rule, each caught.
- The change on metal: ``make top-change`` (``flow/mlsd_top/metal_change.sh``) reads the committed change list
  ``eco/narrow_reads/changes.txt`` (37 pin moves and one via move, ten new nets) and routes the changed nets
  between held shapes on M2 to M7 with the scripts of ``eco/metal``. Ten spares of group ``south2`` take the
  logic, 13.4 to 28.2 um from it; the group keeps 9 of its 19 cells and the other eleven groups all of theirs.
- Checks of the change, each seen to fail on a bad input: the base held to release 1.3 (``make base-check``),
  held layout, clock-rule spacing, corner spacing round the change, base layers of the changed GDS, spares
  used, clock network, RTL against the base (``make change-rtl-base``), and the hand-off views against release
  1.3's (``eco/narrow_reads/handoff_views.sh``, committed after the release commit and run on its build).

Before and after
----------------

===========================================  ==================================  ==================================
Figure                                       Release 1.3 (``clean-signoff-6``)   Release 1.3.1 (``clean-signoff-8``)
===========================================  ==================================  ==================================
8- and 16-bit AHB-Lite reads                 ERROR                               OKAY, the whole register
ID                                           0x4D4C_0100                         0x4D4C_0101
Base layers, up to and including M1          n/a                                 release 1.3's (V0 and M1 included)
Layers changed (um2 of XOR)                  n/a                                 V1 0.0045, M2 0.853, V2 0.047, M3
                                                                                 1.165, V3 0.019, M4 2.623, V4
                                                                                 0.020, M5 3.477, V5 0.0015, M6
                                                                                 0.0045
Tile GDS                                     n/a                                 release 1.3's (geometry digest)
Cells added / removed / moved / resized      n/a                                 0 / 0 / 0 / 0 (``frozen``)
Spares used at the top, by group             none                                10 of ``south2`` (9 of 19 left);
                                                                                 0 of the other eleven groups
Top's nets                                   14,479 (SPEF)                       14,489 (ten new)
Top's synthesized cells (sign-off's          9,445                               9,510 (the changed RTL)
reference)
Placed cells: tile / top's own / macro       31,919 / 12,161 / 522,865           the same
Cell area: tile / top's own (um2)            5,004.4 / 1,844.5                   the same
Top's wire / vias, sign-off                  316,089 um / 157,010                316,335 um / 157,127
Setup at SS, sign-off: tile / top            +4.0 / +89.9 ps                     the same
Hold at FF, sign-off: tile / top             +10.7 / +16.4 ps                    the same
Through the used spares, setup SS / hold FF  n/a                                 at least +691.1 / +55.7 ps
Flat: setup at SS / hold at FF               +9.97 / +13.34 ps                   +9.97 / +13.34 ps
Power at TT: macro / top's own               152.835 / 9.096 mW                  152.838 / 9.099 mW
Power at SS: macro / top's own               133.117 / 7.504 mW                  133.119 / 7.506 mW
Static IR drop: tile / top                   0.26% / 1.42%                       the same
Clock slew at TT: tile / top                 22.6 / 34.4 ps                      the same
Macro insertion, model, SS / FF              621.96 to 723.25 / 408.47 to        the same
                                             470.91 ps
Top's bench / gatesim items                  15 / 22                             16 / 24
Top's mutants: all / control                 30 of 30 / 18 of 20                 29 of 30 / 18 of 20
Planted faults of the new rule               n/a                                 6 of 6 caught
Hand-off views that differ from 1.3's        n/a                                 top's netlist, Liberty (3),
                                                                                 SPEF (3), GDS; the LEF has the
                                                                                 same pins with the supply pins
                                                                                 first
CI                                           19 min 59 s (11d1ad7)               24 min 32 s (7f89d2d, beside the
                                                                                 release run)
``make signoff``                             5 h 17 min (``clean-signoff-7``)    4 h 14 min
===========================================  ==================================  ==================================

The release 1.3 column gives ``clean-signoff-6``'s figures, which ``clean-signoff-7`` rebuilt exactly, and the
top's nets and hand-off from ``handoff-4``. The top's own power rose 0.003 mW at TT, where the ten spares now
switch (not traced further). The mutant draw follows the changed RTL; its one new survivor changes no output (design review
V2). Interface and integration notes: Salakot-MLSD Register Interface, Changes; Salakot-MLSD Integration Notes,
Metal revision 1.

Release bars
------------

``signoff run --release`` on the build of ``clean-signoff-8``, after it had ended (``-j 3`` for the tile, ``-j
6`` for the changed top, beside each other and a CI dry run of 5474304, which passed in 23 min 52 s)::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  lvs          6 of 7 items passed, 419 s
    SIGNOFF FAIL mlsd_top_narrow_reads (not signed off): 31 passed; failed: lvs; not applicable: antenna, rebuilt

The changed top fails the release bars on the n-well item alone, as release 1.3's top did; ``lock``, ``goals``,
``record``, ``coverage``, ``mutants``, ``faults`` and ``drc`` pass under them.

Open
----

- The n-well item of the changed top's ``lvs``, a fault of the command, as in every release, tried again with
  signoff 1.6d and unchanged (2,096 wells); ``scripts/check_wells.py`` stands in and passes.
- The two control mutants of the table's write enable (design review V1), and one mutant of the changed top's
  draw, ``step_slot[i-1]`` inverted in a tile's control, argued to change no output (design review V2).
