# Salakot-MLSD

Salakot-MLSD is a soft-output sequence detector for one quarter of a 53.125 GBd PAM8 optical lane, built as an
ASAP7 hard macro. It takes 12 equalized 8-bit samples per core cycle at 1.107 GHz and returns, for every symbol,
three Gray-mapped bits with a sign and a 3-bit reliability each. The macro `mlsd_top` cuts the stream into
overlapping blocks of 60 symbols, broadcasts them up a central spine to sixteen hardened copies of `mlsd_tile`,
and reassembles the output in order. Each tile decodes two blocks interleaved with four survivors, a two-cycle
survivor-select loop and a register exchange for the soft output. Configuration sits behind a 32-bit AHB-Lite
port on a 400 MHz fabric clock. There are no memories.

<img src="runs/images/top-route-4-layout.png" width="160" alt="mlsd_top routed in the smaller outline: sixteen tiles beside the spine">

The specification is in `doc/plan.rst` (formats, algorithm, floorplan, clocking and budgets), the ports and
registers in `doc/interface.rst`, the design review in `doc/design_review.rst` and integration notes in
`doc/integration.rst`. Run records are in `runs/`, listed in `runs/index.rst`.

**Release 1.3.1** is commit 28459c7 (`runs/release-1-3-1.rst`), metal revision 1 of release 1.3's base.
**The design is not signed off**, for release 1.3's one item: the tile has SIGNOFF PASS, and the changed top
is SIGNOFF OPEN on the n-well item of its `lvs` alone, a fault of the sign-off command listed in
`signoff/pending`, for which the project's own well check stands in. Revision 1 answers AHB-Lite reads of 8
bits at any byte and of 16 bits at an even address with OKAY and the whole register, and its ID reads
0x4D4C_0101 (interface, Changes; specification, Metal revisions). Clock, constraints of both modes, outlines,
depth and every target are release 1.3's, and so are the tile and every base layer of the top:

- the frozen RTL and flows stay as release 1.3 has them; the RTL and bench changes are patches in
  `eco/narrow_reads`, applied to a copy, and the bench adds every legal and illegal narrow transfer, with six
  planted faults of the new rule, each caught;
- the change is the top's `top-change` stage on the routed base, from a committed change list that moves 37
  pins and one via and puts ten spares of group `south2` into the logic, 13.4 to 28.2 um from it, with no cell
  added, removed, moved or resized (`runs/metal-rev1-1.rst`);
- every base layer of the changed top, tiles merged, M1 and V0 included, equals release 1.3's; V1 to M6 differ
  by 0.0015 to 3.48 um2 a layer, and M7 and above are the same. The new paths keep at least +691.1 ps of setup
  at SS and +55.7 ps of hold at FF, and the top's worst paths are the base's.

From a clean checkout of 28459c7, left untouched while it ran, `make signoff` rebuilt release 1.3's base from an
empty build folder, held both final DEFs to release 1.3's checksums and the tile's GDS to its geometry, made
the change, and gave SIGNOFF PASS at the tile and SIGNOFF OPEN at the changed top on that item alone in
4 h 14 min, and every own check passed: scan shift through all 17 chains, the four-state simulation of both RTLs,
the base-layer comparison with its moved-cell, unlisted-spare and reclocked-register bad inputs, the RTL
against the base (naming exactly `ahb_hrdata`, `u_ahb_slave.hreadyout` and `u_ahb_slave.hresp`), the macro's
power and flat timing (`runs/clean-signoff-8.rst`). `make handoff` then wrote the views of that build and read
each back; against release 1.3's, every view of the tile and the top's SDC files are the same, the top's LEF
holds the same macro and pins with its supply pins written first, and the top's netlist, Liberty, SPEF and
GDS differ (`runs/handoff-5.rst`). After 28459c7 the head adds the comparison of the views to `make handoff`,
design review V2 with a pending row for the changed top's mutant survivor, and records; of the files that
`make signoff` reads, only `signoff/pending` (that row, which is the project's own) and
`scripts/gds_digest.py` (the same digest, now from a function) changed.

| Release 1.3 against release 1.3.1 | Release 1.3 (`clean-signoff-6`, rebuilt exactly by `clean-signoff-7`) | Release 1.3.1 (`clean-signoff-8`) |
|---|---|---|
| 8- and 16-bit AHB-Lite reads; ID | ERROR; 0x4D4C_0100 | OKAY with the whole register; 0x4D4C_0101 |
| Base layers of the top, up to and including M1; tile GDS | n/a | release 1.3's (V0 and M1 included); release 1.3's geometry |
| Layers changed, um2 of XOR | n/a | V1 0.0045, M2 0.853, V2 0.047, M3 1.165, V3 0.019, M4 2.623, V4 0.020, M5 3.477, V5 0.0015, M6 0.0045 |
| Cells added / removed / moved / resized | n/a | 0 / 0 / 0 / 0 |
| Spares used at the top | none | 10 of group `south2` (9 of 19 left), 0 of the other eleven groups |
| Top's synthesized cells, sign-off's reference | 9,445 | 9,510 (the changed RTL) |
| Placed cells: tile / top's own / macro | 31,919 / 12,161 / 522,865 | the same |
| Top's nets; wire / vias at sign-off | 14,479; 316,089 um / 157,010 | 14,489; 316,335 um / 157,127 |
| Setup at SS / hold at FF, sign-off: tile; top | +4.0 / +10.7 ps; +89.9 / +16.4 ps | the same |
| Through the used spares: setup at SS / hold at FF | n/a | at least +691.1 / +55.7 ps |
| Flat: setup at SS / hold at FF | +9.97 / +13.34 ps | +9.97 / +13.34 ps, the same |
| Power at TT: macro / top's own | 152.835 / 9.096 mW | 152.838 / 9.099 mW |
| Power at SS: macro / top's own | 133.117 / 7.504 mW | 133.119 / 7.506 mW |
| Static IR drop: tile / top | 0.26% / 1.42% | the same |
| Top's bench / gatesim items; planted faults | 15 / 22; none | 16 / 24; 6 of 6 caught |
| Top's mutants: all / control | 30 of 30 / 18 of 20 | 29 of 30 / 18 of 20 (design review V2) |
| Hand-off views that differ from release 1.3's | n/a | top's netlist, Liberty, SPEF and GDS; LEF the same but for the supply pins' order |
| CI / `make signoff` from an empty build folder | 19 min 59 s / 5 h 17 min | 24 min 32 s (7f89d2d, beside the release run) / 4 h 14 min |

The top's own power rose 0.003 mW at TT, where the ten spares now switch (not traced further). The changed RTL draws other
mutants than the base's, and its one new survivor, `step_slot[i-1]` inverted in a tile's control, renames the
tile's two slots from the update stage on and changes no output (argued, not proved; both benches pass with it
planted).

**Release 1.3** is commit 1186038 (`runs/release-1-3.rst`). **The design is not signed off**: the tile has
SIGNOFF PASS, and the top is SIGNOFF OPEN on one item of its `lvs` alone, where the sign-off command counts the
n-wells inside the sixteen tiles as untapped although every one holds taps (`runs/wells-1.rst`,
`runs/wells-3.rst`). That row stands in `signoff/pending` as a fault of the command, the project's own well check
stands in for it, and `signoff run --release` on the top fails on it alone. Release 1.3 adds spare cells to both
levels for changes on metal alone and mends the ECO stage, at release 1.2's function, clocks, constraints of
both modes, outlines and targets, with the bench and cases unchanged:

- each level carries groups of 19 spare cells (two scan flip-flops, AO22, XOR2, XNOR2, AOI/OAI, NAND2, NOR2,
  AND2, buffer, inverters and ties), 24 groups in the tile and 12 at the top, fixed before global placement
  with their inputs tied but the flip-flops' clocks, and their outputs open (specification, Spare cells; design
  review E1 to E8;
  `runs/spares-1.rst`);
- the ECO stage swaps data-path cells by gain and leaves the clock network and FF hold alone: 4 swaps in one
  round on the tile against release 1.2's 800 (`runs/eco-swaps-1.rst`), and `scripts/check_clock_network.tcl`
  holds the clock network of the final database to the routed one;
- a rehearsal of a metal-only change on a copy of the routed tile (`make rehearsal`, `runs/rehearsal-2.rst`):
  two spares 15 um from the logic take the change, every unchanged net is held, the changed nets are routed on
  M2 and up between their kept V1 vias, and every base layer of the changed GDS, M1 included, equals the base's
  (specification, Routing a change).

From a clean checkout of 1186038, left untouched while it ran, `make signoff` rebuilt both levels from an
empty build folder in 5 h 17 min and gave SIGNOFF PASS at the tile and SIGNOFF OPEN at the top on that item
alone, and every own check passed, flat timing of the top with its sixteen tiles included
(`runs/clean-signoff-7.rst`). It rebuilt the final databases of `clean-signoff-6` (953ed36) exactly (the same
final DEF at both levels), so the figures of that run and of the runs made on its databases hold for the
release. `make handoff` then wrote the views of that build and read each back (`runs/handoff-4.rst`). After
1186038 the rehearsal's held-net routing (`eco/rehearsal`, `runs/rehearsal-2.rst`) and then release 1.3.1's
change were added; `make signoff` of release 1.3.1 rebuilds release 1.3's base exactly.

| Release 1.2 against release 1.3 | Release 1.2 (`clean-signoff-5`) | Release 1.3 (`clean-signoff-6`, rebuilt exactly by `clean-signoff-7`) |
|---|---|---|
| Spares: tile / top (cells, area, share of the level's cells) | none | 456, 58.4 um2, 1.17% / 228, 29.2 um2, 1.58% |
| Placed cells: tile / top's own / macro | 31,411 / 11,775 / 514,351 | 31,919 / 12,161 / 522,865 |
| Cell area: tile / top's own | 4,941.7 / 1,792.0 um2 | 5,004.4 / 1,844.5 um2 |
| Utilization routed, taps included: tile / top's own area | 62.4% / 7.0% | 63.2% / 7.2% |
| Power at TT: macro (clock) / tile (clock) / top's own (clock) | 151.5 (30.8, 20.3%) / 8.923 (1.728) / 8.772 (3.118) mW | 152.8 (31.3, 20.5%) / 8.984 (1.744) / 9.096 (3.421) mW |
| Power at SS: macro (clock) / tile (clock) / top's own (clock) | 133.2 (26.5, 19.9%) / 7.875 (1.498) / 7.226 (2.516) mW | 133.1 (26.5, 19.9%) / 7.851 (1.481) / 7.504 (2.766) mW |
| ECO swaps (by round) and SLVT share: tile; top | 800 (66, 734), 4.06%; none, 5.77% | 4 (4), 3.27%; none, 7.09% |
| Setup at SS / hold at FF, sign-off: tile; top | +6.6 / +8.2 ps; +94.6 / +17.8 ps | +4.0 / +10.7 ps; +89.9 / +16.4 ps |
| Flat: setup at SS / hold at FF | +12.00 / +9.81 ps | +9.97 / +13.34 ps |
| Tile hold buffers: scan hops / input ports / functional / chain inputs | 712: 213 / 473 / 24 / 2 | 784: 220 / 528 / 33 / 3 |
| Top's hold buffers: scan hops / input ports / functional / chain inputs | 1,085: 801 / 211 / 57 / 16 | 1,151: 781 / 211 / 143 / 16 |
| Tile insertion at SS, flow (spread) | 321.1 to 387.3 ps (66.2 ps) | 352.0 to 404.5 ps (52.6 ps) |
| Macro insertion, model, SS / FF | 599.7 to 689.5 / 404.7 to 455.9 ps | 621.96 to 723.25 / 408.47 to 470.91 ps |
| Clock slew at TT: tile / top | 16.9 / 25.6 ps | 22.6 / 34.4 ps |
| Static IR drop: tile / top | 0.30% / 1.27% | 0.26% / 1.42% |
| CI / `make signoff` from an empty build folder | 16 min 13 s / 4 h 19 min | 19 min 59 s (11d1ad7) / 5 h 17 min (`clean-signoff-7`, beside other runs) |

The macro's power rose 1.3 mW at TT (0.85%) and fell 0.1 mW at SS, against a rise of the spares' leakage alone
that the plan put at 0.01 mW at TT. Leakage fell (tile 0.062 against 0.066 mW at TT), since the ECO no longer
swaps 800 cells to SLVT. The rise is in switching and clock power: the spare flip-flops must be clocked (sign-off
rejects a register without a clock, design review E7), about 0.02 mW a tile, and the rest comes with the new
placement and tree of both levels, which was not traced further. The tile's insertion is about 20 ps longer at
SS, most likely because the ECO no longer speeds up 34 clock buffers as release 1.2's did (not traced buffer by
buffer).

**Release 1.2** is commit cd25c13 (`runs/release-1-2.rst`), with the same single open item. It took power back
from release 1.1 at the same function, depth, clocks, constraints of both modes, outlines and targets, with the
bench and cases of release 1.1 unchanged:

- the tile's scan chains are stitched again along its clock tree, so that few scan hops need hold buffers
  (`runs/tile-stitch-1.rst`);
- the spine passes a beat only as far north as the row of its last tile and holds its stages otherwise;
- parent clock gates over the tile's table gates and over each output slot's commit gates keep 154 rarely
  opened gates off the free-running clock tree (`runs/tile-gates-1.rst`);
- the project's own checks add up the macro's power at TT and SS by script (`scripts/macro_power.py`) and time
  the tiles' chain inputs in flat `shift` timing (`runs/flat-shift-1.rst`).

From a clean checkout of cd25c13, left untouched while it ran, `make signoff` rebuilt both levels from an
empty build folder and gave SIGNOFF PASS at the tile and SIGNOFF OPEN at the top on that item alone, and every
own check passed, flat timing of the top with its sixteen tiles included (`runs/clean-signoff-5.rst`).
`make handoff` then wrote the views of that build and read each back (`runs/handoff-3.rst`). The macro takes
151.5 mW at TT (30.8 mW clock), 10.5% below release 1.1's 169.4 mW, and 133.2 mW at SS (26.5 mW clock) against
146.6 mW, with 514,351 placed cells against 538,802.

| Release 1.1 against release 1.2 | Release 1.1 (`clean-signoff-3`, `power-ss-2`) | Release 1.2 (`clean-signoff-5`) |
|---|---|---|
| Power at TT: macro / tile / top's own (clock) | 169.4 (36.8, 21.7%) / 9.894 (2.111) / 11.048 (2.987) mW | 151.5 (30.8, 20.3%) / 8.923 (1.728) / 8.772 (3.118) mW |
| Power at SS: macro / tile / top's own (clock) | 146.6 (31.2, 21.3%) / 8.59 (1.80) / 9.06 (2.41) mW | 133.2 (26.5, 19.9%) / 7.875 (1.498) / 7.226 (2.516) mW |
| Glitch power | not measured | not measured (`runs/glitch-1.rst`) |
| Tile hold buffers: scan hops / input ports / functional / chain inputs | 2,254: 1,673 / 556 / 21 / 4 | 712: 213 / 473 / 24 / 2 |
| Top's hold buffers: scan hops / input ports / functional / chain inputs | 1,637: 1,312 / 213 / 96 / 16 | 1,085: 801 / 211 / 57 / 16 |
| Tile insertion at SS, flow (spread) | 274.6 to 336.9 ps (62.3 ps) | 321.1 to 387.3 ps (66.2 ps) |
| Macro insertion, model, SS / FF | 538.6 to 648.1 / 367.2 to 428.5 ps | 599.7 to 689.5 / 404.7 to 455.9 ps |
| Placed cells: tile / top's own / macro | 33,042 / 10,130 / 538,802 | 31,411 / 11,775 / 514,351 |
| Cell area: tile / top's own | 5,045.6 / 1,648.6 um2 | 4,941.7 / 1,792.0 um2 |
| Outlines: tile / top | 8,366 / 163,750 um2 | the same |
| Setup at SS / hold at FF: tile; top | +7.7 / +10.9 ps; +66.7 / +6.9 ps | +6.6 / +8.2 ps; +94.6 / +17.8 ps |
| Flat: setup at SS / hold at FF | +13.57 / +6.94 ps | +12.00 / +9.81 ps |
| Static IR drop: tile / top | 0.33% / 1.55% | 0.30% / 1.27% |
| CI / `make signoff` from an empty build folder | 11 min 14 s / 2 h 35 min to 2 h 40 min | 16 min 13 s / 4 h 19 min (beside other runs) |

Hold buffers are counted by `scripts/hold_buffers.tcl` (release 1.1's on `clean-signoff-4`, its rebuild); the
release record `runs/release-1-2.rst` gives the sources of each row.

Where the power goes in release 1.1 and what each change was worth is in `runs/power-1.rst`; the design review's
rows P1 to P7 (`doc/design_review.rst`) review the two RTL changes from the requirements and the change.

**Release 1.1** is commit 96ce457 (`runs/release-1-1.rst`), with the same single open item. It recovered area from
release 1.0: the tile is mapped with one delay-driven ABC pass that neither buffers nor sizes, its output buffer
columns are spread over the output pins, both outlines are smaller (tile 16.8%, top 16.7%), and the top is clocked
by its own trunk up the spine. It takes 169.4 mW at TT, and still builds from its own commit.

**Release 1.0** is commit bf98a08 (`runs/release-1.rst`), with the same single open item, and still builds from
its own commit.

## RTL freeze and outlines

Releases 1.0 and 1.1 hold the RTL frozen at commit 493cc55; the logic itself did not change from 01bf86c to
then. The testbench has changed since (assertions armed after the first core reset, two new cases), not the
design. Release 1.2 changes the RTL for power in two places (commit 929d408, its RTL freeze), the spine's
forwarding and the tile's parent clock gates, each reviewed from the requirements and the change (design review
P1 to P7), with both levels' benches, mutants, coverage and functional comparisons passing unchanged. The
outlines are fixed figures in the floorplan scripts, derived in the specification (Floorplan). In releases 1.1
and 1.2 they are the tile 115.182 x 72.630 um (8,366 um2) and the top 247.644 x 661.23 um (163,750 um2), which
the locked limits now hold as die-area goals of both levels. Release 1.0 has the tile 126.198 x 79.650 um (10,052
um2) and the top 269.68 x 728.73 um (196,524 um2).

## Targets and results

Release 1.3.1's figures come from `clean-signoff-8`, the run of `make signoff` from a clean checkout of 28459c7
with an empty build folder, and from `handoff-5` on its build. Release 1.3's come from `clean-signoff-6` (953ed36), whose final databases `clean-signoff-7`, the run of
`make signoff` from a clean checkout of 1186038 with an empty build folder, rebuilt exactly, and from the
hand-off of each; `clean-signoff-7` gives the time of `make signoff`. Release 1.2's come from `clean-signoff-5`,
the run of `make signoff` from a clean checkout of cd25c13 with an empty build folder, and from `handoff-3` on
its build, unless another run is named; `signoff-record-1`
built the same final databases. Release 1.1's come from `clean-signoff-3` (96ce457), whose routed tile and top
are those of `tile-route-3` and `signoff-top-4` (same final DEF and netlist), so the figures of runs made on
those databases hold for it; release 1.0's from `clean-signoff-1` (commit 0f8b8e2). The Run column names the
runs of releases 1.0 and 1.1 where another run gives the figure.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.3.1 | Run |
|---|---|---|---|---|---| --- |---|
| Sustained throughput | 12 symbols per cycle | 12.000 | 12.000 | 12.000 | 12.000 | 12.000 | |
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 0.903 ns | tile +7.8 ps setup, +8.9 ps hold at FF; top +95.8 ps setup, +9.4 ps hold at FF | tile +7.7 ps setup, +10.9 ps hold at FF; top +66.7 ps setup, +6.9 ps hold at FF | tile +6.6 ps setup, +8.2 ps hold at FF; top +94.6 ps setup, +17.8 ps hold at FF | tile +4.0 ps setup, +10.7 ps hold at FF; top +89.9 ps setup, +16.4 ps hold at FF | as release 1.3: tile +4.0 ps setup, +10.7 ps hold at FF; top +89.9 ps setup, +16.4 ps hold at FF; through the used spares at least +691.1 ps setup and +55.7 ps hold at FF | |
| Flat timing, top with its sixteen tiles | met in every mode and corner | worst +0.20 ps of setup at SS (chain input `scan_in[14]`), +8.89 ps of hold at FF | every mode and corner met, worst +13.57 ps of setup at SS (inside a tile) and +6.94 ps of hold at FF (`scan_in[16]` into the fabric synchronizer) | every mode and corner met, worst +12.00 ps of setup at SS and +9.81 ps of hold at FF, both inside a tile | every mode and corner met, worst +9.97 ps of setup at SS and +13.34 ps of hold at FF, both inside a tile | every mode and corner met, worst +9.97 ps of setup at SS and +13.34 ps of hold at FF, both inside a tile, as release 1.3 | |
| Chain inputs, flat against the top alone | none set | the tile model up to 52 ps optimistic against its netlist | within 1 ps: +65.7 / +66.7 ps setup at SS, +114.3 / +115.0 ps hold at FF | within 1.5 ps: +140.1 / +141.3 ps setup at SS, +77.1 / +78.2 ps hold at FF, and now timed in `shift` too | within 1 ps: +110.7 / +111.7 ps setup at SS, +73.9 / +74.0 ps hold at FF | within 1 ps: +110.7 / +111.7 ps setup at SS, +73.9 / +74.0 ps hold at FF, as release 1.3 | |
| Tile cells (planning figure) | about 36,500 (first estimate 27,000) | 36,505 at synthesis, 40,713 routed | 26,544 at synthesis, 33,042 routed | 26,515 at synthesis, 31,411 routed | 26,515 at synthesis, 31,919 routed (456 spares) | the tile of release 1.3 | |
| Tile cell area | none set | 4,814 um2 at synthesis, 5,753 um2 routed | 3,939 um2 at synthesis, 5,046 um2 routed | 3,943 um2 at synthesis, 4,942 um2 routed | 3,943 um2 at synthesis, 5,004 um2 routed | the tile of release 1.3 | |
| Top's own cells (planning figure) | about 7,500 (first estimate 12,000) | 7,506 at synthesis, 13,846 routed (3,848 hold buffers) | 7,506 at synthesis, 10,130 routed (1,637 hold buffers) | 9,445 at synthesis, 11,775 routed (1,085 hold buffers) | 9,445 at synthesis, 12,161 routed (1,151 hold buffers, 228 spares) | 9,510 at synthesis of the changed RTL, 12,161 routed as in release 1.3 (10 of the 228 spares in use) | `signoff-top-4` |
| Placed cells in the macro, taps aside (planning figure) | about 605,000 (first estimate 444,000) | 665,254 (16 x 40,713 + 13,846) | 538,802 (16 x 33,042 + 10,130) | 514,351 (16 x 31,411 + 11,775) | 522,865 (16 x 31,919 + 12,161) | 522,865, as release 1.3 | |
| Logic cells in the macro, buffers and ties aside (sign-off's `all_levels_cells`) | none set | 544,366 (16 x 33,561 + 7,390) | 432,014 (16 x 26,539 + 7,390) | 433,275 (16 x 26,510 + 9,115) | 433,275, as in release 1.2: the spares, added in the layout, are not in the figure | 433,333 (16 x 26,510 + 9,173), from the changed RTL | |
| Tile outline | about 1.6:1, 54% at floorplan | 126.198 x 79.650 um (10,052 um2), 60.2% routed | 115.182 x 72.630 um (8,366 um2), 63.7% routed | the same, 62.4% routed | the same, 63.2% routed | the same, 63.2% routed | |
| Top outline | two columns of eight, channels at most 10 um | 269.68 x 728.73 um (196,524 um2) | 247.644 x 661.23 um (163,750 um2), 5.13 um channels | the same | the same | the same | |
| SLVT share | at most 28% of cells per level | tile 2.37%, top 3.23% | tile 2.14%, top 3.66% | tile 4.06%, top 5.77% | tile 3.27%, top 7.09% | tile 3.27%, top 7.09% | |
| Slice-column registers outside their column | 0 | 0 of 3,320 | 0 of 3,320 | 0 of 3,320 | 0 of 3,320 | 0 of 3,320 | |
| Routing layers | tile M1 to M6, top M1 to M7 | as required | as required | as required | as required | as required; the change on V1 to M6 | |
| Static IR drop | 1% tile, 2% top | tile 0.32%, top 1.73% | tile 0.33%, top 1.55% | tile 0.30%, top 1.27% | tile 0.26%, top 1.42% | tile 0.26%, top 1.42% | |
| Power at TT, workload | none set | 186.5 mW (38.1 mW clock) | 169.4 mW (36.8 mW clock) | 151.5 mW (30.8 mW clock), -10.5% | 152.8 mW (31.3 mW clock), +0.85% | 152.8 mW (31.3 mW clock), +0.003 mW | `power-ss-2` |
| Power at SS, workload | none set | 157.4 mW (32.4 mW clock), added up by hand | 146.6 mW (31.2 mW clock), added up by hand | 133.2 mW (26.5 mW clock), by script, -9.1% | 133.1 mW (26.5 mW clock), by script, -0.1% | 133.1 mW (26.5 mW clock), +0.002 mW | `power-ss-2` |
| Clock insertion, `clk` pin to registers, SS / FF | none set | macro 738 to 895 ps / 482 to 583 ps; tile 209 to 283 ps / 134 to 176 ps | macro 539 to 648 ps / 367 to 429 ps; tile 193 to 260 ps / 128 to 162 ps | macro 599.7 to 689.5 ps / 404.7 to 455.9 ps; tile 243.7 to 312.2 ps / 157.1 to 190.8 ps | macro 621.96 to 723.25 ps / 408.47 to 470.91 ps; tile 264.6 to 322.9 ps / 158.9 to 193.0 ps | as release 1.3 (`handoff-5`) | `handoff-2` |
| Clock slew at TT | at most 60 ps | tile 20.4 ps, top 30.7 ps | tile 17.0 ps, top 24.7 ps | tile 16.9 ps, top 25.6 ps | tile 22.6 ps, top 34.4 ps | tile 22.6 ps, top 34.4 ps | |
| Slew at SS | Liberty's 320 ps | met at both levels | met at both levels | met at both levels | met at both levels | met at both levels | |
| Scan chains | 17 at the top, none mixing clocks | 17 shifted through the routed netlists | 17 shifted through the routed netlists | 17 shifted through the routed netlists | 17 shifted through the routed netlists | 17 shifted through the routed netlists | |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 (top), 100% (tile) | 30 of 30 and 18 of 20 (top), 100% (tile) | 30 of 30 and 18 of 20 (top), 100% (tile) | 30 of 30 and 18 of 20 (top), 100% (tile) | 29 of 30 and 18 of 20 (changed top; the new survivor changes no output, design review V2), 100% (tile) | |
| RTL coverage, lines and branches | 90% each | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% at both levels | |
| Router and deck DRC | clean | 0 at both levels | 0 at both levels | 0 at both levels | 0 at both levels | 0 at both levels | |
| LVS (metal traced to pins) | clean | tile clean; top clean but for the check's n-well fault, own well check passes | the same | the same | the same | the same | `wells-3` |
| Gate-level simulation | every run passes | 22 of 22 at each level | 22 of 22 at each level | 22 of 22 at each level | 22 of 22 at each level | 22 of 22 at the tile, 24 of 24 at the changed top | |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | all written and read back | all written and read back | all written and read back | all written and read back | all written and read back; the tile's views and the top's SDC and LEF (pin order aside) are release 1.3's | `handoff-2` |
| `make signoff` from an empty build folder | none set | 4 h 15 min to 4 h 50 min | 2 h 35 min (`clean-signoff-3`), 2 h 40 min (`clean-signoff-2`) | 4 h 19 min (`clean-signoff-5`, beside other runs, with the macro's power added) | 5 h 17 min (`clean-signoff-7`, beside other runs) | 4 h 14 min (`clean-signoff-8`, with the change and its checks) | |
| CI (`bash .ci/run`) | about 20 minutes | 14.2 min (clean clone of d34482b) | 11 min 14 s (clean clone of 96ce457) | 16 min 13 s (clean clone of cd25c13) | 19 min 59 s (clean clone of 11d1ad7) | 24 min 32 s (clean clone of 7f89d2d, beside the release run) | |

## What is closed and what is open

In release 1.3.1, closed at the tile: every check of `signoff run` (SIGNOFF PASS), the record check included.
Closed at the changed top: every check but the n-well item of `lvs`, `frozen` (no cell added, removed, moved or
resized), `rtl` (the changed RTL against the changed top), the six planted faults and the record check included.
Own checks passing on the same build (`runs/clean-signoff-8.rst`): release 1.3's base rebuilt and held to its
final DEFs and tile GDS, the held layout, clock-rule and corner spacing of the change, every base layer of the
changed GDS the base's (with its bad inputs), the spares used and left by group, the RTL against the base
naming exactly the registers that the change reaches, scan shift through all 17 chains, the four-state
simulation of both RTLs, the n-well tap check of both GDS files, slice columns, SLVT share, utilization, the
clock network held, the macro's power at TT and SS, and flat timing of the changed top with its sixteen tiles
in both modes and three corners. `make handoff` writes and reads back every view (`runs/handoff-5.rst`).

In release 1.3, closed at the tile: every check of `signoff run` (SIGNOFF PASS), the record check against the
figures in `runs/signoff.csv` included. Closed at the top: every check but the n-well item of `lvs`, the record
check included. Own checks passing on the same build: scan shift through all 17 chains of the routed netlists,
the four-state simulation, the n-well tap check of both GDS files, slice columns, SLVT share, utilization, the
spares as placed, tied, clocked and supplied, the clock network held through the ECO, the macro's power at TT
and SS, and flat timing of the top with its sixteen tiles in both modes and three corners, the tiles' chain
inputs in `shift` included (`runs/clean-signoff-7.rst`, `runs/release-1-3.rst`). The rehearsal of a metal-only
change passes on a copy of the release's routed tile (`runs/rehearsal-2.rst`). The same holds for release 1.2
without the spare and clock-network checks, and for releases 1.1 and 1.0, but that their flat timing left the
chain inputs untimed in `shift` and their power at SS was added up by hand.

Open, each in `signoff/pending` with its figure and cause:

- the top's `lvs` item `wells`, a fault of the sign-off command: it reports the n-wells inside the tiles (2,096
  in releases 1.3, 1.2 and 1.1), which the tile's own run finds tapped, and `scripts/check_wells.py` finds every
  well of the top tapped (`runs/wells-1.rst`, `runs/wells-3.rst`, and again in `clean-signoff-7` with the same
  command, 1.6d);
- two control mutants of the top's draw (the table's write enable) that no sequence at the top's ports can
  show, answered by the tile-level bench and argued in the design review (V1);
- one mutant of the changed top's draw (`step_slot[i-1]` inverted in a tile's control), which renames the
  tile's two slots from the update stage on and changes no output: argued in the design review (V2), not
  proved; both benches pass with it planted.

Weaknesses found and not yet mended:

- The tile's input budget gives every input a minimum delay of 0 ps, so the tile pads each input to hold on its
  own: flat, each tile input holds 43 to 63 ps more at FF than the tile alone finds, and the tile carries 466 to
  528 hold buffers behind its inputs (`runs/input-hold-1.rst`). Recorded only.
- In release 1.3 the top's functional hold buffers rose from 57 to 143 and its clock slew at TT from 25.6
  to 34.4 ps (limit 60 ps). All 143 sit on the `out_data` outputs of row 0's east tile, ahead of the top's gates
  that take both tiles of the row; release 1.2's 48 sat on the west tile's. Why the tree moved the padding from
  one tile to the other, and the slew, were not traced.
- Release 1.2's tile ECO swapped 34 clock buffers to SLVT among its 800 swaps (`runs/eco-swaps-1.rst`); the
  ECO stage of release 1.3 no longer does, and release 1.2 keeps it.
- The tile's insertion grew by about 50 ps with the parent clock gates, at the same spread; the clock tree
  lever of the power review (skew target, leaf fanout, buffer sizes) was not tried.
- Power is measured on tile 0, which every beat passes, so the spine's saving in the northern tiles is not in
  the macro's figure.
- The tile rehearsal's comparison of the changed RTL with the base netlist fails as it must but names 133
  registers where one can differ: read from its list, the other 132 are elements of three two-dimensional
  arrays that the netlist names differently (`u_bmu.distance_q[1][*]` as `distance_q[0][32+]`) and the
  registers that they feed, which the comparison pairs only when nothing differs; how the command pairs them
  was not looked into. The top's change names exactly the three registers that it can reach
  (`runs/metal-rev1-1.rst`). The clock nets' non-default spacing is now kept and checked for every change
  (`eco/metal`).
- The hand-off read-back of the tile reads hold at FF 0.8 ps better than sign-off (+11.5 against +10.7 ps,
  `runs/handoff-4.rst`); release 1.2's agreed within 0.1 ps. Not traced.

Not in the flow: the move of the chain inputs' hold padding from the tile to the top (`runs/tile-chain-1.rst`,
design review C2 to C4). The chain inputs hold +73.9 ps at FF, flat (`clean-signoff-7`), with the tile's hold buffers on each. The top's functional comparison holds each tile's `scan_in[0]` low, because the chain's head flop now
drives it. Without the hold the comparison with the RTL also names the `ahb_hrdata` register, whose cone in the
netlist reads no tile pin and no chain head and which the comparison with the synthesized netlist proves equal,
so the finding lies in how the comparison treats the tiles and not in the netlist (`runs/hrdata-trace-1.rst`).

Not tried: gating the spine stages' clocks (2.9 mW of the top's own power is at its flip-flops' clock pins), a
clock-aware stitch of the top's own chains, gating the survivor select's first stage, and the top's trunk on M5
to M7 (the trunk was not touched).

## Releases

Each release holds its RTL (releases 1.0 and 1.1 frozen at 493cc55, releases 1.2, 1.3 and 1.3.1 at 929d408, with
release 1.3.1's change as patches in `eco/narrow_reads`), its testbenches,
the constraints of both modes, the flows of both levels, the sign-off configurations and the hand-off target.
None is signed off: `signoff run --release` gives SIGNOFF PASS at the tile and SIGNOFF FAIL at the top, on the
n-well item of `lvs` alone, which is a fault of the command and stays in `signoff/pending`.

**Release 1.3.1** is commit 28459c7. From a clean checkout, `make signoff` rebuilds release 1.3's base, holds it
to release 1.3's final DEFs and tile GDS, makes the narrow-read change on metal, and signs off and checks both
levels in 4 h 14 min on 15 cores (`runs/clean-signoff-8.rst`); `make handoff` then writes and reads back the views
(`runs/handoff-5.rst`). The release record is `runs/release-1-3-1.rst`. Besides the limits of release 1.3:

- A die of release 1.3 becomes release 1.3.1 with new masks from V1 up; ID[7:0] reads the metal revision.
- The top's Liberty models differ from release 1.3's in the AHB-Lite inputs' arcs (within their 1.2 ns budget),
  and its LEF lists the same pins with the supply pins first.

**Release 1.3** is commit 1186038. From a clean checkout, `make signoff` rebuilds both levels and runs every
check in 5 h 17 min on 15 cores beside other runs (`runs/clean-signoff-7.rst`), and `make handoff` then writes
and reads back the views (`runs/handoff-4.rst`). The release record is `runs/release-1-3.rst`. Besides the
limits of release 1.2 below:

- Each level carries spare groups named `spare_<group>_<kind><n>` (`doc/integration.rst`); a change on metal
  alone keeps every layer up to and including M1, and `make rehearsal` shows how one is routed so that it does.
- The macro's clock insertion is about 25 ps longer than release 1.2's at SS (621.96 to 723.25 ps against
  599.7 to 689.5 ps).

**Release 1.2** is commit cd25c13. From a clean checkout, `make signoff` rebuilds both levels and runs every
check in 4 h 19 min on 15 cores beside other runs (`runs/clean-signoff-5.rst`), and `make handoff` then writes and reads back the
views (`runs/handoff-3.rst`). The release record is `runs/release-1-2.rst`. Chip integration should know these
limits:

- The three SPEF files of a level hold one extraction, since the kit has one set of rules.
- The Liberty models describe the `func` mode only. The top's model has its clock insertion taken from the clock
  latency report, because the model writer leaves the tiles' trees out of it (`doc/integration.rst`).
- Power comes from a zero-delay simulation of the workload; glitch power is not measured (`runs/glitch-1.rst`).
- The macro's clock insertion is about 60 ps longer than release 1.1's at SS (599.7 to 689.5 ps against 538.6 to
  648.1 ps), from the tile's parent clock gates.

**Release 1.1** is commit 96ce457. From a clean checkout, `make signoff` rebuilds both levels and runs every
check in 2 h 35 min to 2 h 40 min on 15 cores (`runs/clean-signoff-3.rst`; 2 h 40 min in `clean-signoff-2`), and
`make handoff` then writes and reads back the views in 6 min 32 s (`runs/handoff-2.rst`). The release runs are in
`runs/release-1-1.rst`. Besides the first two limits above, its top's power at SS was added up by hand, and its
flat timing in `shift` mode times no path through the tiles' `scan_in[0]`, since OpenSTA disables the kit clock
gate's rising arc once SE is held at 1; the top alone times those pins against the tile model
(`runs/flat-shift-1.rst`).

**Release 1.0** is commit bf98a08. From a clean checkout, `make signoff` rebuilds both levels and runs every check
in 4 h 15 min to 4 h 50 min on 15 cores (4 h 14 min in `clean-signoff-1`, 4 h 52 min in a later run from a clean
checkout of bf98a08), and `make handoff` then writes the views in under 10 minutes (`runs/clean-signoff-1.rst`,
`runs/handoff-1.rst`, `runs/release-1.rst`). Besides the limits of release 1.1, flat timing of its top meets
setup at SS with only +0.20 ps on the chain input `scan_in[14]`, and its tile's Liberty model reads the chain
inputs of the northern tiles about 52 ps optimistic at the 133 ps slew of the wire from the south edge.

## Test command

    bash .ci/run

`.ci/run` installs what the checks use and calls `make ci`, which runs `signoff lock`, the model's unit tests
and vector check, a four-state Icarus simulation of the base RTL and of the changed RTL (`make xprop`,
`make xprop-change`), the clock-spacing check of a metal change on a wire too near and one just clear
(`make change-checks`), the bench, mutants and coverage at each level (`signoff run --only
lock,design,bench,mutants,coverage`), the same with the six planted faults of the narrow-read rule on the
changed RTL (`make bench-change`), the tile's flow through placement with its
constraint, supply, floorplan, scan, utilization, SLVT and slice-column checks, `signoff run --early` on the
placed tile and the placed top, and the top's floorplan and scan checks. It took 31 min from a clean clone of
84423f6 on 15 cores, with an empty home, `CI=true` and a routing run, a sign-off run and a GDS comparison beside
it (the changed RTL's mutants take about 13 minutes of it), 23 min 52 s for 5474304 beside two sign-off runs,
24 min 32 s for 7f89d2d beside the release run's sign-off, 19 min 59 s for 11d1ad7 and 16 min 13 s for cd25c13.
With a third job beside the flow, the top's synthesis ran two Yosys steps at once and failed twice, so `make ci`
keeps two.

## Other targets

- `make signoff` builds both levels to GDS (`tile-gds`, `top-gds`), runs `signoff run` on each level, then the
  project's own checks, and fails if any part failed: the scan shift simulation through all 17 chains of the
  routed netlists (`scripts/scan_shift_sim.sh`), the four-state simulation, flat timing of the routed top with
  its sixteen routed tiles in OpenSTA against each level alone (`scripts/flat_timing.sh`), the n-well tap check
  of each final GDS (`scripts/check_wells.py`, which stands in for the command's `wells` item at the top), and
  the slice-column, SLVT and utilization checks of each routed level, and the macro's power at TT and SS added
  up from both levels' power checks (`make macro-power`, `scripts/macro_power.py`). The tile's sign-off runs
  beside the top's build, the top's beside the scan, X and layout checks, the macro's power after both, and flat
  timing alone, since its two sessions take up to 14 GB each. No SDC of the project limits clock-path slew, so no own clock-slew check runs; the kit's 60 ps
  limit at TT is judged by `signoff`.
- Since the narrow-read change, `make signoff` also holds release 1.3's rebuilt base to its final DEFs and its
  tile's GDS (`make base-check`), makes the change on the routed top (`make top-change`, stage script
  `flow/mlsd_top/metal_change.sh` on the change list `eco/narrow_reads/changes.txt`), synthesizes the changed
  RTL as sign-off's reference (`make change-synth`), signs off the changed top (`make signoff-change`), and runs
  the own checks on the changed top: the base-layer comparison with the moved-cell, unlisted-spare and
  reclocked-register bad inputs (`make change-base-layers`), and sign-off's RTL comparison of the changed RTL
  with the base top, which must name the slave's read data and response alone (`make change-rtl-base`).
  `make signoff-top` still signs off the base top alone.
- `make handoff` writes the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode of both
  levels into `build/handoff` and reads each back (`doc/integration.rst`); the top's views come from the
  changed top. It then compares each view by content with release 1.3's (`scripts/compare_views.py`, the
  digests in `eco/narrow_reads/base_views.txt`: a GDS by its geometry, a SPEF without its date line): the
  tile's views and the top's LEF must be release 1.3's and the top's netlist and GDS must differ, and the
  comparison must fail on a copy with one line of the top's LEF changed.
- `make model`, `make vectors` (rewrites `tests/cases/` from `model/gen_cases.py`), `make tile-place`,
  `make top-place`, `make tile-checks`, `make top-checks`.
- Power analysis, run by hand on a routed level: `scripts/power_table.tcl` splits a power check's figure by class
  and unit, with the clock gates' enable rates, `scripts/hold_buffers.tcl` counts hold buffers by what they
  protect, and `scripts/glitch_power.sh` compares the tile's power from a simulation with its SDF delays against
  one without (`runs/power-1.rst`). Icarus annotates the routed tile's SDF too slowly for that comparison to
  finish here, so no glitch figure is given (`runs/glitch-1.rst`).

## Tools

- `signoff` (1.6d), the sign-off command that judges both levels; `signoff/mlsd_tile.toml`,
  `signoff/mlsd_top.toml` and, for the changed top, `signoff/mlsd_top_narrow_reads.toml` configure it and
  include the locked limits.
- OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, and OpenROAD and OpenSTA for the project's own stages.
- Yosys (with read_slang), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and
  Python 3 with NumPy and pytest.
- The ASAP7 kit as installed with OpenROAD-flow-scripts.
