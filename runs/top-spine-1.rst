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
