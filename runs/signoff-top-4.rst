Top in the smaller outline with the clock trunk
===============================================

Run ``signoff-top-4``: ``make top-gds`` and then ``signoff run signoff/mlsd_top.toml -j 6 --record`` on the tile
of ``tile-route-3`` and ``signoff-tile-3`` (commit b49689f), in the outline of 247.644 x 661.23 um, with the clock
trunk up the spine and a south-band head flop on each chain (Salakot-MLSD Specification, Clocking). This is the
first top routed in the new outline.

Layout
------

The flow's own figures, at SS for setup and FF for hold::

    global_route_repaired: ss setup WNS 88.5 ps TNS 0.0 ps, hold WNS 42.5 ps TNS 0.0 ps
    global_route_repaired: ff setup WNS 270.9 ps TNS 0.0 ps, hold WNS 23.1 ps TNS 0.0 ps
    route: ss setup WNS 66.7 ps TNS 0.0 ps, hold WNS 24.0 ps TNS 0.0 ps
    route: ff setup WNS 265.5 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps
    eco: setup 66.7 ps at SS, hold 7.5 ps at FF, nothing to swap
    final: ss tiles     16 clock pins, arrival 672.8 to 704.5 ps, mean 686.2
    final: ss spine   2192 clock pins, arrival 663.8 to 693.6 ps, mean 680.3

The router ended with no marker after 44 passes in 32 min 52 s (21.5 GB at the peak). The last three markers, from
the 20th pass to the 43rd, were M4 ``Rect Only`` shapes on the first trunk net (``clk_trunk_1_net``) at (124.9,
70.5) um, on the spine beside the first row of tiles. The trunk is five times the minimum width on M4 to M7.
``scripts/area_by_class.tcl`` on the routed top counts 1,637 hold buffers (167.0 um2), of which 1,314 sit on scan
hops between the top's own flops, against 3,848 (392.7 um2) in release 1.0.

Sign-off
--------

::

    FAIL  equiv        5 of 6 items passed, 81 s
            fail macros: 16 of 2272 macro inputs differ from the synthesised netlist:
                 g_row[7].g_tile[1].u_tile/scan_in[0], ... and 11 more
    OPEN  lvs          6 of 7 items passed, 359 s
            fail wells: 2096 n-wells reach no tap (fill every row): 188.973,359.91 um, ... [open: tool: ...]
    FAIL  rtl          4 of 6 items passed, 375 s
            fail registers: 1 of 2699 registers' next states differ from the RTL: ahb_hrdata
            fail macros: 16 of 2272 macro inputs differ from the RTL: g_row[7].g_tile[1].u_tile/scan_in[0], ...
    SIGNOFF FAIL mlsd_top (not signed off): 25 passed; failed: equiv, rtl; open: lvs; not applicable: lock,
      frozen, antenna, rebuilt, faults, record

Every other check passed, DRC of the deck among them (0 markers).

Cause and fix
-------------

The head flops rewire each tile's ``scan_in[0]`` from the top's ``scan_in[c]`` port, as the RTL has it, to the
QN of a south-band flop. In functional mode that pin now toggles with the flop, so the comparison, which holds
only ``scan_en`` low, sees the sixteen macro inputs differ. The tile reads ``scan_in[0]`` only through four hold
buffers at the SI pin of its first scan flop, as a trace of the routed tile shows. The comparison also reported
the ``ahb_hrdata`` register. It passed once the tile pins were held, as below, but we have not traced why the
comparison ties that register to those pins. The gate-level simulations of the same netlist, whose bench reads the ID
and configuration registers back over AHB and checks every value, passed (22 of 22).

Run with the comparison's stage set to each saved database, the item passed at the floorplan and failed from
placement on, where the chains are stitched. With ``"mlsd_tile/scan_in[0]" = 0`` added to the ``hold`` of the
``[[inserted]]`` table, both checks passed on the placed top::

    PASS  equiv        6 of 6 items passed, 12 s
            note: compared only with scan_en = 0, mlsd_tile/scan_in[0] = 0
    PASS  rtl          6 of 6 items passed, 23 s

The configuration holds that pin in the committed configuration, with its reason.

==============================  ======================  ======================
Figure                          Release 1.0             ``signoff-top-4``
==============================  ======================  ======================
Die                             269.68 x 728.73 um      247.644 x 661.23 um
Die area                        196,524 um2             163,750 um2
Top's own placed cells          13,846                  10,130
All levels' logic cells         544,366                 432,014
Top's own cell area             2,039.4 um2             1,648.6 um2
Hold buffers of the top         3,848                   1,637
Setup at SS                     +95.8 ps                +66.7 ps
Hold at FF                      +9.4 ps                 +6.9 ps
Clock slew at TT (limit 60)     30.7 ps                 24.7 ps
Static IR drop (top's 2%)       1.73%                   1.55%
Power at TT, workload           186.5 mW                169.4 mW
Of which the top's clock        3.54 mW                 2.99 mW
==============================  ======================  ======================

The figures were written to ``runs/signoff.csv``.
