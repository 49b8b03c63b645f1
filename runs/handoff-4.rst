Hand-off views of release 1.3
=============================

Run ``handoff-4``: ``make handoff`` in the clone of commit 1186038 in which ``make signoff`` (run
``clean-signoff-7``) had built both levels from an empty build folder. It was started once that run's sign-off of
the top had ended, beside the run's power and flat timing parts, which read the same final databases; every
stage reported itself up to date, so the views were written from that build. It took 12 min 4 s (05:07 to
05:19), exit 0. None of the views is committed.

The manifest (``build/handoff/MANIFEST.txt``, sizes in bytes; its SHA-256 column left out here)::

    Commit: 1186038c693ca2003b42fcbbaac738433a57809a (clean working tree)
    Tile timing models written from the tile's final database; the top's from its final database

         2374  mlsd_tile/mlsd_tile.func.sdc           4155  mlsd_top/mlsd_top.func.sdc
     55438718  mlsd_tile/mlsd_tile.gds            118975706  mlsd_top/mlsd_top.gds
        44600  mlsd_tile/mlsd_tile.lef                59720  mlsd_top/mlsd_top.lef
         1784  mlsd_tile/mlsd_tile.shift.sdc          4044  mlsd_top/mlsd_top.shift.sdc
      4183213  mlsd_tile/mlsd_tile.v                1772082  mlsd_top/mlsd_top.v
       418083  mlsd_tile/mlsd_tile_ff.lib             288501  mlsd_top/mlsd_top_ff.lib
     64634740  mlsd_tile/mlsd_tile_ff.spef          38989515  mlsd_top/mlsd_top_ff.spef
       421254  mlsd_tile/mlsd_tile_ss.lib             289450  mlsd_top/mlsd_top_ss.lib
     64634740  mlsd_tile/mlsd_tile_ss.spef          38989515  mlsd_top/mlsd_top_ss.spef
       419594  mlsd_tile/mlsd_tile_tt.lib             288789  mlsd_top/mlsd_top_tt.lib
     64634740  mlsd_tile/mlsd_tile_tt.spef          38989515  mlsd_top/mlsd_top_tt.spef

Every read-back passed (116 PASS lines; no line of the log starts with FAIL)::

    PASS: build/handoff/mlsd_tile/mlsd_tile.lef read back
    PASS: mlsd_tile views read back in OpenSTA with the func constraints
    PASS: mlsd_tile views read back in OpenSTA with the shift constraints
    PASS: build/handoff/mlsd_top/mlsd_top.lef read back
    PASS: mlsd_top views read back in OpenSTA with the func constraints
    PASS: mlsd_top views read back in OpenSTA with the shift constraints
    PASS: build/handoff/mlsd_tile/mlsd_tile.gds read back
    PASS: build/handoff/mlsd_top/mlsd_top.gds read back

    PASS size: 247.644 x 661.23 um
    PASS pins: 375 signal pins for 375 ports, missing none, extra or reversed none
    PASS tiles: 16 instances of mlsd_tile, linked to its Liberty
    PASS block instances: 16 instances of mlsd_tile in mlsd_top
    PASS block content: 9915333 shapes under mlsd_tile here, 9915333 in its own GDS
    PASS model ss clk insertion: rise 621.96000 to 723.25000 ps, fall 683.57000 to 790.23000 ps
    PASS model tt clk insertion: rise 486.32000 to 562.41000 ps, fall 520.12000 to 601.88000 ps
    PASS model ff clk insertion: rise 408.47000 to 470.91000 ps, fall 429.13000 to 496.04000 ps
    PASS model ss clk insertion: rise 264.55890 to 322.88135 ps, fall 299.10764 to 359.13477 ps    (tile)
    PASS model ff clk insertion: rise 158.94127 to 192.99715 ps, fall 163.60669 to 198.71748 ps    (tile)
    PASS spef annotation: unannotated drivers without load 435 (test_mode, place5445/Y, place5500/Y,
         spare_g00_and20/Y, spare_g00_ao220/Y, ...), with a load none, partially annotated 0    (tile)
    readback: mlsd_tile func, worst setup slack at SS 4.0 ps
    readback: mlsd_tile func, worst hold slack at FF 11.5 ps
    readback: mlsd_top func, worst setup slack at SS 89.7 ps
    readback: mlsd_top func, worst hold slack at FF 16.4 ps
    readback: mlsd_top shift, worst setup slack at SS 5393.9 ps
    readback: mlsd_top shift, worst hold slack at FF 16.4 ps

The read-back's slacks stand within 1 ps of sign-off's: +4.0 ps setup at the tile and +16.4 ps hold at the top
equal them, the top's setup reads 0.2 ps less (+89.7 against +89.9 ps) and the tile's hold 0.8 ps more (+11.5
against +10.7 ps). Release 1.2's read-back agreed within 0.1 ps (``handoff-3``); why the tile's hold now differs
by 0.8 ps (the read-back times the netlist with the handed-off SPEF and SDC in OpenSTA, sign-off with its own
extraction) was not traced. The spares' open outputs are among the drivers without load in the tile's SPEF, as
they must be. The insertion figures equal those of the hand-off of ``clean-signoff-6``'s build: against release
1.2 the macro's insertion at SS is 22 ps later at the earliest register and 34 ps at the latest (599.7 to 689.5
ps before), and the tile's model 21 and 11 ps later (243.7 to 312.2 ps).
