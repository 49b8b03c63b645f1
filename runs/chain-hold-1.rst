The top's functional hold buffers on one tile's outputs
=======================================================

Run ``chain-hold-1``: ``scripts/chain_hold.tcl`` and ``scripts/hold_buffers.tcl`` on the routed top of release
1.4, the build of ``clean-signoff-9`` (a2dd360), with its tile views; the stages' own logs of that build; and
a count of the hold buffers on the tiles' ``out_data`` nets in its ``cts.odb`` and ``grt.odb``. The probe
reads only the FF Liberty of the kit and the tile's FF view, in one corner, with the functional constraints,
propagated clocks and the routed top's SPEF. Its slacks are the probe's, not the sign-off's: it applies no
OCV derate of its own, and it judged nothing.

What is there
-------------

``scripts/hold_buffers.tcl`` on the final database: 1,176 hold buffers, of which 801 on scan hops, 212 behind
input ports, 16 on chain inputs and 147 on functional paths. Of the 147, 144 are on the 144 ``out_data`` nets
of the row-0 east tile (``g_row[0].g_tile[1]``), one on every bit; one more follows the row-0 chain OR of bit
142, and two are elsewhere in the spine. No other tile has one on its ``out_data``. The clock-tree database
has none there; the global-route stage added all 144.

Hold at FF through each tile's ``out_data`` into its row's ``chain_data`` register (ps; clock pin earliest,
capture clock latest before pessimism removal)::

    tile               clk pin  hold bufs  capture   slack  hold-buffer delay  without them
    g_row[0] west        266.4          0    487.1    32.9                0.0          32.9
    g_row[0] east        252.5        144    487.1    62.6               43.3          19.3
    g_row[1] west        261.2          0    487.4    43.4                0.0          43.4
    g_row[1] east        261.1          0    487.3    42.4                0.0          42.4
    rows 2 to 6          261.5 to 264.6  0   486.3 to 490.4  39.3 to 45.8  0.0    39.3 to 45.8
    g_row[7] west        260.4          0    471.0    58.0                0.0          58.0
    g_row[7] east        260.2          0    471.1    58.3                0.0          58.3

Cause
-----

Two things make the row-0 east tile's outputs the shortest paths of the top:

- **Its clock pin has no balancing stage.** The global-route stage (``flow/mlsd_top/grt.tcl``,
  ``balance_tiles`` in ``flow/mlsd_top/corners.tcl``) gives each tile's clock pin as many BUFx12 stages
  (about 22 ps each at SS) as bring its registers to the mean of the top's own, rounded to the nearest stage.
  Its log for this build: the row-0 east tile at 721.6 ps against 729.2 gets 0 stages (7.6 ps is 0.35 of a
  stage); every other tile, at 710.5 to 715.5 ps, gets one. The tile's pin is then fed straight from the
  trunk buffer ``clk_trunk_9`` (fanout 4), and at FF it sees the clock 13.9 ps before the row-0 west tile's.
  At TT its clock pin's slew is 29.3 ps against 13.2 to 13.9 ps at the other tiles' pins.
- **Row 0's chain OR has two inputs.** ``chain_data`` below row 0 is zero, so synthesis keeps a two-input OR
  for row 0 where the other rows have three, about 10 ps less on the data path (row-0 west 32.9 ps against 39
  to 46 ps in rows 1 to 6).

Without its hold buffers the east tile's worst path would be at 19.3 ps on the routed top, under the 25 ps hold
margin of the global-route repair, and every bit is alike, so the repair buffered all 144 (one HB4xp67, 36 to
44 ps each), which leaves them at 62.6 ps, the best-held outputs of any tile. The buffers take 14.7 um2 of the
top's 15.0 um2 of functional hold buffers; their power was not measured.

The rounding is as written: a tile less than half a stage early gets no stage. Not tried: rounding up for a
tile whose own row's chain registers it feeds are late against it, a half-strength stage for fractions, or
balancing each tile against its own row's registers. Each would change the top's layout. Why release 1.2 had
57 functional hold buffers and release 1.3 had 143 was not read from release 1.2's logs; release 1.3's list
was not kept.

The sign-off's worst clock slew of release 1.4 at TT, 36.6 ps (limit 60 ps), is at
``g_row[4].u_spine.bc_last_row[2]$_DFFE_PP_/CLK``, not at this tile's clock pin; it was not traced.
