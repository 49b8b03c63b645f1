Hand-off views of release 1.1
=============================

Run ``handoff-2``: ``make handoff`` in the clone of commit 96ce457 in which ``make signoff`` had just built both
levels from an empty build folder (run ``clean-signoff-3``), with nothing in the clone changed. Every stage
reported itself up to date, so the views were written from that build's final databases. It took 6 min 32 s
(04:00 to 04:07), beside the two release runs of ``release-1-1``. None of the views is committed.

The manifest (``build/handoff/MANIFEST.txt``, sizes in bytes)::

    Commit: 96ce457facc4e8b2af90de4966e0c5186421d09f (clean working tree)
    Tile timing models written from the tile's final database; the top's from its final database

         2375  mlsd_tile/mlsd_tile.func.sdc           4150  mlsd_top/mlsd_top.func.sdc
     55663222  mlsd_tile/mlsd_tile.gds            115409060  mlsd_top/mlsd_top.gds
        44600  mlsd_tile/mlsd_tile.lef                59720  mlsd_top/mlsd_top.lef
         1785  mlsd_tile/mlsd_tile.shift.sdc          4034  mlsd_top/mlsd_top.shift.sdc
      4240196  mlsd_tile/mlsd_tile.v                1555889  mlsd_top/mlsd_top.v
       413488  mlsd_tile/mlsd_tile_ff.lib             288533  mlsd_top/mlsd_top_ff.lib
     64839969  mlsd_tile/mlsd_tile_ff.spef          32459139  mlsd_top/mlsd_top_ff.spef
       414153  mlsd_tile/mlsd_tile_ss.lib             289355  mlsd_top/mlsd_top_ss.lib
     64839969  mlsd_tile/mlsd_tile_ss.spef          32459139  mlsd_top/mlsd_top_ss.spef
       414105  mlsd_tile/mlsd_tile_tt.lib             288850  mlsd_top/mlsd_top_tt.lib
     64839969  mlsd_tile/mlsd_tile_tt.spef          32459139  mlsd_top/mlsd_top_tt.spef

The tile's Liberty and LEF are copies of the views in ``build/flow_tile/views``, which the top's build and
sign-off read. Every read-back passed (no line of the log starts with FAIL)::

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
    PASS block content: 9934675 shapes under mlsd_tile here, 9934675 in its own GDS
    PASS model ss clk insertion: rise 538.57000 to 648.14000 ps, fall 580.60000 to 706.99000 ps
    PASS model tt clk insertion: rise 429.58000 to 509.06000 ps, fall 455.44000 to 543.31000 ps
    PASS model ff clk insertion: rise 367.22000 to 428.50000 ps, fall 385.16000 to 451.21000 ps
    PASS model ss clk insertion: rise 193.47696 to 260.35886 ps, fall 208.78654 to 288.17297 ps    (tile)
    PASS model ff clk insertion: rise 128.17503 to 162.01657 ps, fall 131.24724 to 167.32942 ps    (tile)
    readback: mlsd_tile func, worst setup slack at SS 7.7 ps
    readback: mlsd_tile func, worst hold slack at FF 10.9 ps
    readback: mlsd_top func, worst setup slack at SS 66.7 ps
    readback: mlsd_top func, worst hold slack at FF 7.0 ps
    readback: mlsd_top shift, worst setup slack at SS 5559.3 ps
    readback: mlsd_top shift, worst hold slack at FF 7.0 ps

The read-back's slacks come from the hand-off SDC, whose port budgets count from one register's clock pin near
the mean arrival; here they equal sign-off's within 0.1 ps (+66.7 ps setup and +6.9 ps hold at the top).

Against the views written earlier from the databases of ``tile-route-3`` and ``signoff-top-4`` (release record),
the LEF, Liberty, netlist and SDC files have the same SHA-256. The SPEF files differ only in their ``*DATE``
line (a ``diff`` of the files), and the GDS files only in the timestamps of their BGNLIB and BGNSTR records (a
record-by-record comparison: 210 records of the top's and 148 of the tile's differ, all of them timestamps).

Not done: no chip-level tool other than the read-backs above has read the views.
