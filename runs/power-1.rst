Where the tile's power goes
===========================

Run ``power-1``: the power check of the routed tile of release 1.1 at TT on the workload, split by class and by
unit with ``scripts/power_table.tcl``, and the same for the tile with the first two power changes. Each
instance's power is the check's own (``power/instances.tsv`` of ``signoff run signoff/mlsd_tile.toml --only
power``), so the classes add up to its figure. The tile of release 1.1 was rebuilt by ``make signoff`` from a
clean clone of ceb0dcf (release 1.1 with the locked limits of release 1.2) and gave the release's 9.894 mW.

The check counts the activity of tile 0 over the whole workload run of 762 cycles: reset, configuration over
AHB-Lite, the table generation and the stream of 281 beats, and the decode of its five blocks. Tile 0 issues a
decode step on 39.4% of the cycles, so the tile idles for most of the run, and what toggles then (the free
clock tree, the ungated flip-flops and the broadcast) weighs as much as the decode itself.

Release 1.1, by class
---------------------

::

                                        cells  internal switching   leakage     total  (mW)
    clock gates                           175    0.0800    0.0016    0.0008    0.0824
    clock tree                            989    1.1309    0.8917    0.0062    2.0288
    flip-flops                           4961    2.3248    0.4437    0.0157    2.7842
      of which the clock pins            4961    1.1186                        1.1186
    hold buffers, chain inputs              4    0.0003    0.0005    0.0000    0.0008
    hold buffers, functional paths         21    0.0017    0.0013    0.0000    0.0030
    hold buffers, input ports             556    0.1105    0.0730    0.0000    0.1835
    hold buffers, scan hops              1673    0.0542    0.0232    0.0001    0.0776
    inverters                            1985    0.0448    0.2551    0.0009    0.3008
    synthesis logic                     19419    1.6228    1.2723    0.0266    2.9217
    port buffers                          287    0.0309    0.0210    0.0003    0.0522
    repair buffers                       2972    0.3597    1.0914    0.0082    1.4592
    total                               33042    5.7606    4.0748    0.0588    9.8942

The clock tree splits into the ungated tree, which drives the 175 gates and 479 flip-flops in every cycle, and
the branches below the gates::

    ungated tree                          156    0.8027    0.6430    0.0008    1.4465
    below the BMU's gates                  80    0.1493    0.1207    0.0004    0.2705
    below the register exchange's gates    94    0.0832    0.0642    0.0004    0.1478
    below the survivor select's gate       40    0.0748    0.0558    0.0003    0.1309
    below the output buffer's gates       328    0.0170    0.0064    0.0022    0.0257
    below the input buffer's gates         96    0.0020    0.0012    0.0007    0.0039
    below the table's gates               195    0.0017    0.0005    0.0013    0.0035

By unit, each cell counted with the registers, gates or outputs that its output reaches first::

    BMU                                 11566    1.4085    1.1438    0.0132    2.5656
    survivor select                      7384    1.0409    0.8470    0.0177    1.9056
    register exchange                    4382    0.7934    0.5054    0.0065    1.3053
    input buffer                         2145    0.7303    0.3630    0.0035    1.0969
    output buffer                        3867    0.3478    0.1843    0.0073    0.5394
    control                               514    0.2031    0.0608    0.0007    0.2646
    symbol read                           836    0.0323    0.0629    0.0011    0.0963
    table                                1059    0.0671    0.0084    0.0023    0.0778
    clock tree                            989    1.1309    0.8917    0.0062    2.0288

Clock gates, share of cycles with the enable high: BMU (2 gates) 39.4%, survivor select (1) 39.4%, register
exchange (2) 15.7% and 23.6%, output register 6.4%, output buffer's 92 commit and two flush gates 0.3% to 0.4%,
input buffer (10) 0.3% to 0.4%, table (65) 0.1%.

Of the 479 flip-flops on the ungated clock, 407 hold their value on more than half of the cycles: control 94,
survivor select 105 (the loop's stage A), input buffer 63, register exchange 56, BMU 32, output buffer 32, table
17 and symbol read 8. Their clock pins take 0.458 mW. The survivor select's 105 (0.118 mW) are the largest group
that one enable could gate.

Release 1.1, the top's own cells
--------------------------------

The top's power check on the routed top of the same build (11.048 mW at TT, the sixteen tiles counted apart)::

                                        cells  internal switching   leakage     total  (mW)
    clock tree                            324    1.6344    1.2969    0.0010    2.9322
    flip-flops                           2710    4.2390    0.6173    0.0070    4.8633
      of which the clock pins            2710    2.8899                        2.8899
    hold buffers, scan hops              1312    0.1210    0.0993    0.0000    0.2204
    hold buffers, input ports             213    0.0291    0.0351    0.0000    0.0642
    hold buffers, other                   112    0.0013    0.0021    0.0000    0.0034
    inverters                            2514    0.0699    2.3630    0.0002    2.4331
    synthesis logic                      2165    0.0518    0.0867    0.0044    0.1429
    port and repair buffers               701    0.1453    0.2409    0.0014    0.3877
    total                               10146    6.2923    4.7413    0.0141   11.0477

By unit, the spine takes 6.88 mW: its 2,192 flip-flops (2.47 mW at their clock pins alone, none of them gated),
and the inverters that repeat the broadcast and the output chain up 0.6 mm of spine, whose switching (2.36 mW)
is most of the top's. The sample input takes 0.43 mW, the output register 0.26 mW, the table generator 0.16 mW,
and the configuration and AHB-Lite slave on ``hclk`` under 0.1 mW together.

The macro's power by script
---------------------------

``scripts/macro_power.py`` adds the macro up from the two levels' power checks, taking the top's own cells as the
top's figure less the tiles that its check counts, and sixteen tiles at the corner asked for. On the clean build
of ceb0dcf, with the sign-off runs at TT and ``signoff run ... --only power -D power_corner=SS`` at SS::

    Power at TT (mW)
    level                            total     clock   share   leakage
    mlsd_tile, each                  9.894     2.111   21.3%     0.059
    mlsd_top, own cells             11.048     2.987   27.0%     0.014
    macro, 16 tiles and top        169.354    36.766   21.7%     0.955

    Power at SS (mW)
    mlsd_tile, each                  8.594     1.797   20.9%     0.536
    mlsd_top, own cells              9.059     2.408   26.6%     0.117
    macro, 16 tiles and top        146.566    31.164   21.3%     8.688

These equal the top's own figure at TT (169.354 mW) and the sum by hand of ``power-ss-2`` (146.6 mW, 31.2 mW of
clock). Given a folder without a report, the script stops with ``macro_power: FAIL
(.../report.json is missing)``, and given an SS report where TT was asked for, with ``... is at SS, not TT``.

What each step is worth
-----------------------

- The broadcast. Every tile registers ``bc_data`` in every cycle, and the spine passes the stream whether or not a
  beat is valid (63% of the workload's cycles are not). The input buffer takes 1.10 mW, of which 0.18 mW in the
  556 hold buffers of the input ports, and in RTL simulation tile 0's ``bc_data`` makes 48.0 bit toggles per
  cycle, 47.8 of them in the first 250 cycles, before any beat. Passing a beat only up to the row of its last
  tile, and holding each stage otherwise, leaves tile 0 (row 0) 17.7 toggles per cycle and tile 15 (row 7) 2.3.
  Worth about 0.6 mW of tile 0, more in the northern tiles, and the spine's own switching at the top.
- The ungated clock tree, 1.45 mW. It drives 154 gates that open on at most 0.4% of the cycles (the table's 65
  and the output buffer's 92 commit gates, less the table's one) beside 21 others and 479 flip-flops, with 2.27 fF
  at each gate's clock pin against 0.49 fF at a flip-flop's. A parent gate over each group (the table's write
  cycles, each slot's commit cycles) takes 154 gate pins off that tree. Worth an estimated 0.4 to 0.7 mW, to be
  measured.
- Scan hops. Their 1,673 hold buffers take only 0.078 mW, since a hold buffer is small and its flip-flop's data
  is what toggles, but they are 5% of the tile's cells. Stitching along the tree (``tile-stitch-1``) is worth
  about 0.07 mW and 1,500 cells.
- At the top, the spine's broadcast repeaters and stages switch with every cycle's idle stream too, so the
  same change of the spine is worth a large part of its 6.88 mW. Gating the spine stages' clocks (2.47 mW at
  their clock pins) is a further step, not taken here, since it puts gates into the trunk's balanced rows.
- Not taken: the repair buffers (1.46 mW, mostly the switching of the nets that they drive), the flip-flops'
  clock pins under open gates, and the BMU and the survivor select, which are the decode itself.

Results of the first two steps
------------------------------

The tile stitched along its tree (``tile-stitch-1``, routed to 0 markers, +10.4 ps setup at SS and +12.2 ps hold
at FF in the flow's own extraction), with the broadcast change in the top's RTL, which the check's workload
simulates around tile 0::

    clock tree                            989    1.1310    0.8916    0.0062    2.0287
    flip-flops                           4961    2.0767    0.4383    0.0158    2.5308
    hold buffers, input ports             549    0.0428    0.0270    0.0000    0.0698
    hold buffers, scan hops               205    0.0046    0.0020    0.0000    0.0066
    input buffer (unit)                  1996    0.3720    0.1342    0.0035    0.5097
    total                               31573    5.3777    3.8388    0.0599    9.2764

==========================  ============  ============
Tile 0 at TT, workload      Release 1.1   Both steps
==========================  ============  ============
Power                       9.894 mW      9.276 mW
Input buffer (unit)         1.097 mW      0.510 mW
Hold buffers                2,254         773
Cells, taps aside           33,042        31,573
==========================  ============  ============

Glitch power is not in these figures, since the check's activity comes from a run without delays.

The third step, the parent clock gates, took tile 0 to 8.923 mW (clock 1.728 mW, ungated tree 1.073 mW), in
``tile-gates-1``. With the top's own 8.760 mW of ``top-spine-1`` the macro adds up to 151.5 mW at TT, 10.5%
below release 1.1's 169.4 mW. That top was built on the tile of the second column, and neither level has been
through the full sign-off, so the figure is a trial's until one clean ``make signoff`` gives it.
