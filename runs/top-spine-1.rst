Top with the spine that passes a beat only as far as its last tile
==================================================================

Run ``top-spine-1``: the top's flow from synthesis on the RTL of 929d408, with the tile of ``tile-stitch-1``
(its views written from its final database), in a build folder of its own. The reference is the top of the
clean build of ceb0dcf (release 1.1's netlist).

Cause
-----

In ``power-1`` the top's own cells took 11.05 mW at TT, 6.88 mW of it in the spine. The input register took
``smp_data`` in every cycle, valid or not, and every spine stage passed it on, so the broadcast's 96 bits and the
repeaters on 0.6 mm of spine toggled with the idle stream, as did every tile's input register and the hold
buffers behind its pins.

Change, and a first version that was dropped
--------------------------------------------

A first version also loaded the input register only on ``smp_valid``. At global route its worst path ran from
the ``smp_valid`` pin, through a 113 ps hold buffer that repair had put on that port, to the enables of the 96
data flip-flops, with +9.2 ps at SS::

    smp_valid (in)                      1022.1
    hold899/Y (HB4xp67_ASAP7_75t_R)     1135.1
    input233/Y (BUFx2_ASAP7_75t_L)      1183.6
    _12369_/Y, _12403_/Y (BUFx2)        1308.6
    _12417_/Y (NOR2x1), _12418_/Y (AO21x1)
    u_sample_input.bc_data[74]$_DFFE_PP_/D   1407.2    slack 9.2

The input register now takes ``smp_data`` in every cycle as before, and the stage of row 0, which loads only on a
beat, keeps the idle stream off the spine. The enables of every stage come from registers.

At global route
---------------

==========================================  ====================  ====================
Top                                         Release 1.1           Spine change
==========================================  ====================  ====================
Setup at SS, repaired                       +88.5 ps              +104.4 ps
Setup at TT / FF                            +214.6 / +270.9 ps    +220.3 / +275.0 ps
Hold at FF, repaired                        +23.1 ps              +17.0 ps
Hold buffers                                1,637                 1,091
- on scan hops                              1,312                 803
- on input ports                            213                   211
- on chain inputs                           16                    16
- on functional paths                       96                    61
Slew misses                                 0                     0
==========================================  ====================  ====================

The worst path at SS is now the ``smp_data`` pins into the input register (+104.4 ps), and the spine's new enables
are not among the worst.

Routed, and its power
---------------------

The detailed route reached 0 markers (its first attempt was stopped by the machine's memory beside another
route, and the second ran to the end), and the ECO stage had nothing to swap::

    final: ss setup WNS 86.2 ps TNS 0.0 ps, hold WNS 43.4 ps TNS 0.0 ps
    final: ff setup WNS 282.2 ps TNS 0.0 ps, hold WNS 16.7 ps TNS 0.0 ps

These are the flow's own figures. The power check (``signoff run signoff/mlsd_top.toml --only power``, with the
tile of ``tile-stitch-1`` as its hardened block) gave the top's own cells at TT::

                                        cells  internal switching   leakage     total  (mW)
    clock tree                            343    1.7327    1.3342    0.0011    3.0680
    flip-flops                           2731    3.7741    0.5266    0.0071    4.3078
      of which the clock pins            2731    2.9139                        2.9139
    hold buffers                         1091    0.0420    0.0464    0.0000    0.0885
    inverters                            2416    0.0176    0.3817    0.0002    0.3995
    synthesis logic                      3967    0.1332    0.3091    0.0061    0.4484
    port and repair buffers              1104    0.1674    0.2762    0.0032    0.4468
    total                               11747    5.8678    2.8743    0.0176    8.7597

=============================  ============  ============
Top's own cells at TT          Release 1.1   Spine change
=============================  ============  ============
Total                          11.048 mW     8.760 mW
Spine (unit)                   6.882 mW      4.478 mW
Inverters, switching           2.363 mW      0.382 mW
Clock tree and gates           2.933 mW      3.069 mW
Cells                          10,146        11,747
=============================  ============  ============

The broadcast's repeaters now switch only with valid beats and only as far as they go. The spine's clock pins
and tree did not change, and the multiplexers of the stage enables add 1,600 cells. The sign-off command has not
been run on this top beyond its power check, and the check found no sign-off run of the tile, so it counted the
tiles at 0 mW and the figure above is the top's own.
