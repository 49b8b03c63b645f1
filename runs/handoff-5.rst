Hand-off views of release 1.3.1
===============================

Run ``handoff-5``: ``make handoff`` in the clone of commit 28459c7 in which ``make signoff`` (run
``clean-signoff-8``) had built both levels and the changed top from an empty build folder. It was started once
that run's sign-off of the changed top had ended, beside the run's power and flat timing parts, which read the
same final databases; every stage reported itself up to date, so the views were written from that build, the
top's from the changed top (``build/eco_top``). It took 8 min 2 s (17:08 to 17:17), exit 0, with 116 PASS lines
and no line starting with FAIL. None of the views is committed.

The read-back gives the figures of release 1.3's hand-off (``handoff-4``)::

    PASS pins: 375 signal pins for 375 ports, missing none, extra or reversed none
    PASS block content: 9915333 shapes under mlsd_tile here, 9915333 in its own GDS
    PASS model ss clk insertion: rise 621.96000 to 723.25000 ps, fall 683.57000 to 790.23000 ps
    PASS model ff clk insertion: rise 408.47000 to 470.91000 ps, fall 429.13000 to 496.04000 ps
    readback: mlsd_tile func, worst setup slack at SS 4.0 ps
    readback: mlsd_tile func, worst hold slack at FF 11.5 ps
    readback: mlsd_top func, worst setup slack at SS 89.7 ps
    readback: mlsd_top func, worst hold slack at FF 16.4 ps
    readback: mlsd_top shift, worst setup slack at SS 5393.9 ps
    readback: mlsd_top shift, worst hold slack at FF 16.4 ps

Views against release 1.3's
---------------------------

The commit's ``make handoff`` does not yet compare its views with release 1.3's; the comparison
(``eco/narrow_reads/handoff_views.sh`` and ``scripts/compare_views.py``, which ``make handoff`` runs from the
following commits on) was run by hand on this hand-off against the digests of ``handoff-4``'s views
(``eco/narrow_reads/base_views.txt``)::

    compare_views: same     mlsd_tile/mlsd_tile.func.sdc      (and the other ten views of the tile)
    compare_views: same     mlsd_top/mlsd_top.func.sdc
    compare_views: differs  mlsd_top/mlsd_top.gds
    compare_views: same     mlsd_top/mlsd_top.lef, bytes differ
    compare_views: same     mlsd_top/mlsd_top.shift.sdc
    compare_views: differs  mlsd_top/mlsd_top.v
    compare_views: differs  mlsd_top/mlsd_top_ff.lib          (and the SS and TT models)
    compare_views: differs  mlsd_top/mlsd_top_ff.spef         (and the SS and TT files)
    compare_views: 14 views the same, 8 differ
    compare_views: PASS
    handoff_views: PASS, and the comparison fails with the top's LEF's size or a pin rectangle changed, as it must

Every view of the tile is release 1.3's (its GDS by geometry, its SPEF files but for their date line, the
rest byte for byte), and so are the top's two SDC files. Of the top's views:

- **LEF**: the same macro, pins, rectangles and obstructions as release 1.3's, but the two supply pins ``VDD``
  and ``VSS`` stand first instead of last, so the files differ byte for byte. The first version of the
  comparison took a LEF byte for byte and failed on it; the comparison now takes a macro's PIN blocks in the
  order of their names, since a macro's pins are read by name, and still fails on a changed size or pin
  rectangle. The changed top's database is read from the spliced DEF (``flow/mlsd_top/change_finish.tcl``),
  which most likely gives the other pin order; that was not traced.
- **Netlist**: the same 12,177 instances of the same masters; 15 of them connect otherwise (the ten spares,
  ``u_ahb_slave.hrdata[0]`` and the base cells ``_12425_``, ``_12451_``, ``_12455_`` and ``_14440_``), and ten
  wires are new (``eco_haddr0``, ``eco_haddr1``, ``eco_haddr1_n``, ``eco_hrdata0``, ``eco_hsize0``,
  ``eco_hsize1``, ``eco_narrow``, ``eco_not_narrow``, ``eco_small_read``, ``eco_small_size``). The file differs
  in 2,892 lines, since the wire declarations also come in another order.
- **Liberty**: the AHB-Lite inputs' arcs change with the new paths through the spares. At SS the largest
  change of a figure is 297 ps on ``ahb_hwrite``, 239 to 268 ps on ``ahb_hsize[2:0]``, 126 and 77 ps on
  ``ahb_haddr[0]`` and ``[1]``, 23 to 39 ps on ``ahb_haddr[11:2]``, 40 ps on ``ahb_hwdata[0]`` (not traced) and 32 ps on ``ahb_hresetn``, ``ahb_htrans[1]``, ``ahb_hready``
  and ``ahb_hsel``; every other pin moves by under 0.7 ps. The ``hclk`` insertion moves by 0.1 to 0.2 ps, the cell area by 0.266 um2
  (81,906.773 to 81,907.039 um2; not traced), and the supply pins stand first.
- **SPEF**: 14,489 nets against 14,479 (the ten new ones), and the rerouted nets' parasitics.
- **GDS**: the change's wiring on V1 to M6 (``clean-signoff-8``, base layers).

On release 1.3's own hand-off the comparison fails, as it must for a hand-off of the base top::

    compare_views: FAIL mlsd_top/mlsd_top.v is the record's but must differ
    compare_views: FAIL mlsd_top/mlsd_top.gds is the record's but must differ
