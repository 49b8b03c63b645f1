Top sign-off, second run
========================

Run ``signoff-top-2``: ``signoff run signoff/mlsd_top.toml -j 6 --record`` (``patience = 3``) on the routed top of
``top-route-2`` and the tile of ``signoff-tile-2``, with the flow of commit 50fa5fa and the testbench of commit
716b0e1. Both modes, SS, TT and FF; the tiles are read through their Liberty views. It took 55 minutes, 36 of them
the DRC deck, with other runs on the machine. The verdict::

    SIGNOFF OPEN mlsd_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt,
    faults, record

Everything that failed in ``signoff-top-1`` now passes except the n-well item of ``lvs``, which stays open as a
fault of the check (``wells-1``)::

    OPEN  lvs  6 of 7 items passed, 600 s
          fail wells: 2304 n-wells reach no tap (fill every row): 205.497,379.89 um, 205.497,380.43 um, ...

=============================  ==============================================  ======================
Check                          ``signoff-top-1``                               ``signoff-top-2``
=============================  ==============================================  ======================
slack, setup at SS             +88.8 ps                                        +87.5 ps, PASS
slack, hold at FF              -2.5 ps, 2 endpoints, FAIL                      +10.8 ps, PASS
electrical, slew at SS         156 pins over 320 ps, worst 433 ps, FAIL        worst 257 ps, PASS
gatesim                        every run stops on an assertion, FAIL           22 of 22, PASS
levels                         the tile's run failed, FAIL                     PASS
lvs                            2,304 n-wells, FAIL                             same, OPEN (tool)
drc, routing                   0 markers                                       0 markers
=============================  ==============================================  ======================

=============================  ==================================================
Figure                         Value
=============================  ==================================================
Clock arrival, top registers   821 ps SS, 636 TT, 534 FF (mean)
Port registers against mean    36 ps at SS (limit 45 ps)
Clock slew at TT               32.3 ps (limit 60 ps)
Power at TT, workload          186.5 mW, 173.9 mW of it the tiles, 3.55 mW the
                               top's clock
Static IR drop                 1.82% (12.7 mV), limit 2%
Logic cells, all levels        544,366 (13,875 placed of the top's own)
=============================  ==================================================

The worst hold path at FF is now the sample input ``smp_data[68]`` into ``u_sample_input.bc_data[68]``, and the
worst setup path at SS the scan input ``scan_in[14]`` into the row-7 tile. The DRC deck ran on a fifth of the
die's windows, as in the first run; 266,204 markers lie in rules that stock blocks break too and are not judged.
``--record`` updated the top's rows of ``runs/signoff.csv``.
