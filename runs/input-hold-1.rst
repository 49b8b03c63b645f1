Hold at the tiles' spine inputs, flat against the tile alone
============================================================

Run ``input-hold-1``: ``scripts/input_hold.tcl`` in OpenSTA on release 1.2's final netlists and SPEF
(``clean-signoff-5``), ``func`` at FF, once with the tile alone under its own constraints (``INPUT_HOLD_VIEW=tile``,
``constraints/mlsd_tile.func.sdc``) and once flat, the top with its sixteen tiles read from their netlists and
SPEF (``INPUT_HOLD_VIEW=flat``, ``constraints/mlsd_top.func.sdc``). For every tile input (``bc_*``, ``tbl_*``,
``rst_n``, ``tile_id``) it gives the worst hold slack of the paths from the port (tile alone) or through the pin
(flat, each of the 16 tiles). ``scripts/port_hold_buffers.tcl`` counts the hold buffers behind each input in
the tile's final database. This is a record only; nothing was changed.

Question
--------

The tile's hold buffers of release 1.2 are 213 on scan hops, 473 on input ports, 24 functional and 2 on the
chain inputs (``scripts/hold_buffers.tcl``). Is the tile's input budget the cause of the 473? The budget gives
every input a minimum input delay of 0 ps from the mean clock arrival (Salakot-MLSD Specification, Tile port
budgets), so the tile alone must hold every input path by itself, as the spine side must.

Result
------

================  =====  ============  ====================  ====================  =====================
Inputs            Ports  Hold buffers  Tile alone, worst     Flat, worst of 16     Flat less alone,
                                       (ps)                  tiles (ps)            median (ps)
================  =====  ============  ====================  ====================  =====================
``bc_data``       96     332           +23.0                 +69.3                 +47.6
``bc_new_block``  5      20            +32.6                 +80.6                 +46.9
``bc_new_pos``    3      12            +38.5                 +85.4                 +46.8
``bc_ovl``        1      4             +39.9                 +86.8                 +46.9
``bc_ovl_block``  5      20            +31.4                 +77.5                 +46.5
``bc_valid``      1      2             +34.1                 +81.8                 +47.6
``rst_n``         1      1             +34.6                 +91.4                 +56.8
``tbl_addr``      7      25            +28.6                 +73.4                 +46.3
``tbl_data``      9      36            +31.5                 +76.3                 +45.7
``tbl_we``        1      2             +29.4                 +78.0                 +48.6
All               129    454           +23.0 (median +32.1)  +69.3 (median +80.2)  +47.2 (43.3 to 62.7)
================  =====  ============  ====================  ====================  =====================

The four ``tile_id`` inputs are tied at the top, so flat timing has no path through them; behind them are the
other 12 of the 466 buffers that the count finds (the class ``input_port`` of ``scripts/hold_buffers.tcl``
counts 473, since it also takes buffers that repair named otherwise). Every input has hold buffers, about 3.5 on
average.

Flat, every one of the 2,064 tile inputs holds at least 43 ps more at FF than the tile alone finds at the same
pin. That margin is the spine's own part of the path, which the budget leaves out: the spine stage's
clock-to-output and the wire across the channel, with the spine stage clocked within a few ps of the tile's
registers. So the budget is the cause. The tile pads every input to hold on its own from a zero input delay,
while the spine stage already delivers each input more than 40 ps after the clock edge. A minimum input delay
near the spine's shortest clock-to-output and wire at FF (about 40 ps) in the tile's SDC would let hold repair
leave out most of these buffers. That is a change of the tile's budget in the specification, with a review of
the spine side's own minimum, and is not made in this release.

Not checked: the same figures at SS and TT, and in ``shift`` (the spine budgets hold there too). The flat
session took about 75 minutes at two threads for 2,064 queries.
