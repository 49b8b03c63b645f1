# Salakot-MLSD

Salakot-MLSD is a soft-output sequence detector for one quarter of a 53.125 GBd PAM8 optical lane, built as an
ASAP7 hard macro. It takes 12 equalized 8-bit samples per core cycle at 1.107 GHz and returns, for every symbol,
three Gray-mapped bits with a sign and a 3-bit reliability each. The macro `mlsd_top` cuts the stream into
overlapping blocks of 60 symbols, broadcasts them up a central spine to sixteen hardened copies of `mlsd_tile`,
and reassembles the output in order. Each tile decodes two blocks interleaved with four survivors, a two-cycle
survivor-select loop and a register exchange for the soft output. Configuration sits behind a 32-bit AHB-Lite
port on a 400 MHz fabric clock. There are no memories.

<img src="runs/images/release-1-4-top-layout.png" width="160" alt="mlsd_top of release 1.4, routed, M4 to M9: sixteen tiles beside the spine">

The specification is in `doc/plan.rst` (formats, algorithm, floorplan, clocking and budgets), the ports and
registers in `doc/interface.rst`, the design review in `doc/design_review.rst` and integration notes in
`doc/integration.rst`. Run records are in `runs/`, listed in `runs/index.rst`.

## Status

**Release 1.4** (commit 7516b9e, `runs/release-1-4.rst`) is the current release, a new layout of the top.
**The design is not signed off**: the tile has SIGNOFF PASS, and `signoff run --release` fails the top on the
n-well item of its `lvs` alone, a fault of the sign-off command listed in `signoff/pending`, for which the
project's own well check stands in.

- The enable handshake behind STATUS.BUSY is four-phase across the core reset. The core holds its
  acknowledgement until the request falls, and the core reset leaves the request synchronizer and the
  acknowledgement alone. BUSY no longer clears and sets again with no event, nor clears before the core has
  settled (`runs/busy-handshake-1.rst`, design review B1 to B4).
- The narrow AHB-Lite reads of release 1.3.1 are in the RTL, and ID reads 0x4D4C_0200 (interface, Changes).
- The top's bench checks on every STATUS read that BUSY stays 0 once it has read 0 and reads 0 only with the
  core settled; its `ahb` run works through changes of ENABLE on consecutive transfers and resets at their
  minimum length, with STATUS read on every `hclk` cycle. It fails on release 1.3.1's enable core and on each of
  three planted faults of the handshake, which stand in the sign-off configuration with the six of the narrow
  reads.
- The interface gives the BUSY figures of the repaired handshake; those counted from the settle and from the
  resets are measured by `scripts/busy_figures.sh` (`runs/busy-figures-1.rst`).

`make signoff` from a clean checkout of a2dd360, whose design inputs release 1.4 keeps byte for byte, with an
empty build folder (`runs/clean-signoff-9.rst`) rebuilt release 1.3's tile exactly and laid out the top again;
every part passed but the top's `record` (3.0% more wire, six fewer excepted endpoints, `runs/exceptions-1.rst`),
whose figures were then renewed. `signoff run --release` on that build with release 1.4's bench and record then
passed every check of both levels but the n-well item, and `make handoff` wrote and read back every view
(`runs/handoff-6.rst`). `make signoff` of the release commit itself, from a clean checkout and an empty build
folder, then passed every part in 4 h 42 min with the same layouts and figures (`runs/clean-signoff-10.rst`).

**Since release 1.4** the head changes the tile's input budget: the spine side gives `rst_n`, `bc_*`, `tbl_*`
and `tile_id` at least 30 ps on the hold side (specification, Tile port budgets), in the tile's SDCs and
sign-off configuration. At global route the tile's hold buffers on those inputs fall from 528 to 194, with
setup at +5.0 ps at SS against +4.8. Routed, the tile has 452 hold buffers against 784 and 31,594 cells
against 31,919, and `signoff run --only slack,clocks,electrical` passes it at +3.1 ps setup at SS and +7.9 ps
hold at FF (`runs/input-budget-1.rst`). The head's top is not rebuilt with that tile, and the head is not
signed off; every figure below is release 1.4's or earlier.

## Targets and results

Release 1.3.1's figures come from `clean-signoff-8`, the run of `make signoff` from a clean checkout of 28459c7
with an empty build folder, and from `handoff-5` on its build; release 1.4's from `clean-signoff-9` (a2dd360),
`handoff-6` and the release bars run on that build (`runs/release-1-4.rst`); the figures of earlier releases are in their
release records. The specification's limits are the locked sign-off limits of each level.

| Target | Specification | Release 1.3.1 | Release 1.4 |
|---|---|---|---|
| Sustained throughput | 12 symbols per cycle | 12.000 | 12.000 |
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 0.903 ns | tile +4.0 ps setup, +10.7 ps hold at FF; top +89.9 ps setup, +16.4 ps hold at FF; through the used spares at least +691.1 ps setup and +55.7 ps hold at FF | tile +4.0 ps setup, +10.7 ps hold at FF; top +83.6 ps setup, +16.8 ps hold at FF |
| Flat timing, top with its sixteen tiles | met in every mode and corner | every mode and corner met, worst +9.97 ps of setup at SS and +13.34 ps of hold at FF, both inside a tile, as release 1.3 | every mode and corner met, worst +9.36 ps of setup at SS and +13.34 ps of hold at FF, both inside a tile |
| Chain inputs, flat against the top alone | none set | within 1 ps: +110.7 / +111.7 ps setup at SS, +73.9 / +74.0 ps hold at FF, as release 1.3 | within 1.1 ps: +133.4 / +134.5 ps setup at SS, +74.3 / +74.4 ps hold at FF |
| Tile cells (planning figure) | about 36,500 (first estimate 27,000) | 26,515 at synthesis, 31,919 routed (456 spares), release 1.3's tile | 26,515 at synthesis, 31,919 routed, release 1.3's tile |
| Tile cell area | none set | 3,943 um2 at synthesis, 5,004 um2 routed | 3,943 um2 at synthesis, 5,004 um2 routed |
| Top's own cells (planning figure) | about 7,500 (first estimate 12,000) | 9,510 at synthesis of the changed RTL, 12,161 routed as in release 1.3 (10 of the 228 spares in use) | 9,442 at synthesis, 12,042 routed (228 spares) |
| Placed cells in the macro, taps aside (planning figure) | about 605,000 (first estimate 444,000) | 522,865 (16 x 31,919 + 12,161) | 522,746 (16 x 31,919 + 12,042) |
| Logic cells in the macro, buffers and ties aside (sign-off's `all_levels_cells`) | none set | 433,333 (16 x 26,510 + 9,173), from the changed RTL | 433,274 |
| Tile outline | about 1.6:1, 54% at floorplan | 115.182 x 72.630 um (8,366 um2), 63.2% routed | 115.182 x 72.630 um (8,366 um2), 63.2% routed |
| Top outline | two columns of eight, channels at most 10 um | 247.644 x 661.23 um (163,750 um2), 5.13 um channels | 247.644 x 661.23 um (163,750 um2), the LEF release 1.3's |
| SLVT share | at most 28% of cells per level | tile 3.27%, top 7.09% | tile 3.27%, top 7.78% |
| Slice-column registers outside their column | 0 | 0 of 3,320 | 0 of 3,320 |
| Routing layers | tile M1 to M6, top M1 to M7 | as required; the change on V1 to M6 | as required |
| Static IR drop | 1% tile, 2% top | tile 0.26%, top 1.42% | tile 0.26%, top 1.44% |
| Power at TT, workload | none set | 152.8 mW (31.3 mW clock) | 152.8 mW (31.2 mW clock) |
| Power at SS, workload | none set | 133.1 mW (26.5 mW clock) | 133.1 mW (26.4 mW clock) |
| Clock insertion, `clk` pin to registers, SS / FF | none set | macro 621.96 to 723.25 ps / 408.47 to 470.91 ps; tile 264.6 to 322.9 ps / 158.9 to 193.0 ps (as release 1.3, `handoff-5`) | macro 625.74 to 725.57 ps / 410.79 to 469.44 ps; tile as release 1.3 (`handoff-6`) |
| Clock slew at TT | at most 60 ps | tile 22.6 ps, top 34.4 ps | tile 22.6 ps, top 36.6 ps |
| Slew at SS | Liberty's 320 ps | met at both levels | met at both levels |
| Scan chains | 17 at the top, none mixing clocks | 17 shifted through the routed netlists | 17 shifted through the routed netlists |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (changed top; the new survivor changes no output, design review V2), 100% (tile) | 29 of 30 and 18 of 20 (top; survivors design review V1, V2), 100% (tile) |
| RTL coverage, lines and branches | 90% each | 100% and 100% at both levels | 100% and 100% at both levels |
| Router and deck DRC | clean | 0 at both levels | 0 at both levels |
| LVS (metal traced to pins) | clean | tile clean; top clean but for the check's n-well fault, own well check passes | tile clean; top clean but for the check's n-well fault, own well check passes |
| Gate-level simulation | every run passes | 22 of 22 at the tile, 24 of 24 at the changed top | 22 of 22 at the tile, 24 of 24 at the top (release 1.4's bench, release bars run) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | all written and read back; the tile's views and the top's SDC and LEF (pin order aside) are release 1.3's | all written and read back; the tile's views and the top's LEF are release 1.3's |
| `make signoff` from an empty build folder | none set | 4 h 14 min (`clean-signoff-8`, with the change and its checks) | 5 h 12 min, every part passed but the top's `record` (since renewed) |
| CI (`bash .ci/run`) | about 20 minutes | 24 min 32 s (clean clone of 7f89d2d, beside the release run) | 19 min 38 s (clean clone of f733c4e, beside `make signoff`) |

## What is closed and what is open

In release 1.4, closed at the tile: every check of `signoff run --release` (SIGNOFF PASS), the record check
included. Closed at the top: every check but the n-well item of `lvs`, the record, gate-level runs of release
1.4's bench and the nine planted faults included (`runs/release-1-4.rst`). Own checks passing on the build of
`clean-signoff-9`: scan shift through all 17 chains, the four-state simulation, the n-well tap check of both GDS
files, slice columns, SLVT share, utilization, spares, the clock network, the macro's power at TT and SS, and
flat timing of the top with its sixteen tiles in both modes and three corners. `make handoff` writes and reads
back every view (`runs/handoff-6.rst`). Open for the release process: one `make signoff` of the release commit
showing every part passing (`runs/release-1-4.rst`, Not seen).

At the head, `make ci` passes from a clean clone (f733c4e, 19 min 38 s): the bench, mutants and coverage of both
levels, and the flow through placement with `signoff run --early` on both levels. The planted faults of the top
(nine) are caught (release bars run).

Open, each in `signoff/pending` with its figure and cause:

- the top's `lvs` item `wells`, a fault of the sign-off command: it reports the n-wells inside the tiles (2,096),
  which the tile's own run finds tapped, and `scripts/check_wells.py` finds every well of the top tapped
  (`runs/wells-1.rst`, `runs/wells-3.rst`);
- two control mutants of the top's draw (the table's write enable) that no sequence at the top's ports can
  show, answered by the tile-level bench and argued in the design review (V1);
- one mutant of the top's draw (`step_slot[i-1]` inverted in a tile's control), which renames the tile's two
  slots from the update stage on and changes no output: argued in the design review (V2), not proved; both
  benches pass with it planted.

Weaknesses found and not yet mended:

- Release 1.4's tile input budget gives every input a minimum delay of 0 ps, so the tile pads each input to hold
  on its own: flat, each tile input holds 43 to 63 ps more at FF than the tile alone finds, and the tile carries
  466 to 528 hold buffers behind its inputs (`runs/input-hold-1.rst`). The head's budget gives the spine inputs a
  minimum of 30 ps, which leaves 194 in the routed tile (`runs/input-budget-1.rst`); the top is not yet rebuilt
  with it, and it is not signed off.
- 144 of the top's 147 functional hold buffers sit on the `out_data` nets of row 0's east tile, one a bit
  (14.7 um2). That tile's clock pin gets no balancing stage at global route, being less than half a stage
  early, so it sees the clock 13.9 ps before row 0's west tile at FF, and row 0's chain OR has two inputs where
  the other rows have three; unbuffered, its worst path would hold 19.3 ps, under the repair's 25 ps margin
  (`runs/chain-hold-1.rst`). Not mended. The top's worst clock slew at TT, 36.6 ps (limit 60 ps) at a row-4
  spine register, is not traced.
- The tile's insertion grew by about 50 ps with the parent clock gates in release 1.2; the clock tree lever of
  the power review (skew target, leaf fanout, buffer sizes) was not tried.
- Power is measured on tile 0, which every beat passes, so the spine's saving in the northern tiles is not in
  the macro's figure, and glitch power is not measured (`runs/glitch-1.rst`).
- The hand-off read-back of the tile reads hold at FF 0.8 ps better than sign-off (+11.5 against +10.7 ps,
  `runs/handoff-4.rst`). Not traced.
- The STATUS.BUSY figures hold with both clocks at their nominal periods; other periods were not simulated.
  The figure for a change that meets an open handshake (16 `hclk` edges after the settle) is derived and
  measured (at most 15 seen), not checked by the bench, since the settle is not seen at a port. The bound of
  the 9th `hclk` edge after the CTRL write, for a request that reaches a core already settled (a write of 0
  just after a core reset with ENABLE set), is neither measured by `scripts/busy_figures.sh`, whose probe
  counts from the settle, nor checked by the bench; whether the 16-edge figure needs a like bound in that case
  was not examined.
- The general fixes for routing a boxed-in metal change (movable kept vias, cutting tie-net branches) listed in
  `runs/metal-rev1-1.rst` are not written.

Not tried: gating the spine stages' clocks (2.9 mW of the top's own power is at its flip-flops' clock pins), a
clock-aware stitch of the top's own chains, gating the survivor select's first stage, the move of the chain
inputs' hold padding from the tile to the top (`runs/tile-chain-1.rst`), and the top's trunk on M5 to M7.

## Releases

Each release holds its RTL, testbenches, constraints of both modes, flows of both levels, sign-off
configurations and hand-off target, and builds from its own commit. None is signed off: at each,
`signoff run --release` gives SIGNOFF PASS at the tile and fails the top on the n-well item of `lvs` alone, a
fault of the command that stays in `signoff/pending`.

| Release | Commit | What it is | `make signoff` from a clean checkout | Record |
|---|---|---|---|---|
| 1.4 | 7516b9e | new layout of the top: four-phase enable handshake, narrow reads in the RTL, ID 0x4D4C_0200 | 4 h 42 min, every part passed (`clean-signoff-10`); 5 h 12 min of a2dd360, `record` failed and renewed (`clean-signoff-9`), release bars on that build | `runs/release-1-4.rst` |
| 1.3.1 | 28459c7 | metal revision 1 of release 1.3's base: narrow AHB-Lite reads, ID 0x4D4C_0101 | 4 h 14 min (`clean-signoff-8`) | `runs/release-1-3-1.rst` |
| 1.3 | 1186038 | spare cells at both levels, ECO stage that leaves the clock network alone | 5 h 17 min (`clean-signoff-7`) | `runs/release-1-3.rst` |
| 1.2 | cd25c13 | power: spine forwarding and the tile's parent clock gates | 4 h 19 min (`clean-signoff-5`) | `runs/release-1-2.rst` |
| 1.1 | 96ce457 | area: one-pass tile mapping, smaller outlines, the top's clock trunk | 2 h 35 min (`clean-signoff-3`) | `runs/release-1-1.rst` |
| 1.0 | bf98a08 | first release | 4 h 15 min to 4 h 50 min (`clean-signoff-1`) | `runs/release-1.rst` |

Release 1.3.1's metal change, its base check, change stage, checks and sign-off configuration
(`flow/mlsd_top/change.mk`, `flow/mlsd_top/metal_change.sh`, `flow/mlsd_top/change_finish.tcl`, `eco/metal`,
`eco/narrow_reads`, `tests/cases/narrow_reads`, `signoff/mlsd_top_narrow_reads.toml`) stay in the tree outside
the build and CI; they run at commit 28459c7, where `make signoff` includes them. The tile rehearsal of a metal
change (`make rehearsal`, `eco/rehearsal`) still runs on the head's routed tile.

## Test command

    bash .ci/run

`.ci/run` installs what the checks use and calls `make ci`, which runs `signoff lock`, the model's unit tests and
vector check, a four-state Icarus simulation of the RTL (`make xprop`), the bench, mutants and coverage at each
level (`signoff run --only lock,design,bench,mutants,coverage`), the tile's flow through placement with its
constraint, supply, floorplan, scan, utilization, SLVT and slice-column checks, `signoff run --early` on the
placed tile and the placed top, and the top's floorplan and scan checks. It took 16 min 29 s from a clean clone of 01578e1 on 15 cores, with an empty home, `CI=true` and a `make signoff`
run beside it (the top's build and the tile's sign-off). With a third job beside the
flow, the top's synthesis ran two Yosys steps at once and failed twice, so `make ci` keeps two.

## Other targets

- `make signoff` builds both levels to GDS (`tile-gds`, `top-gds`), runs `signoff run` on each level, then the
  project's own checks, and fails if any part failed: the scan shift simulation through all 17 chains of the
  routed netlists (`scripts/scan_shift_sim.sh`), the four-state simulation, flat timing of the routed top with
  its sixteen routed tiles in OpenSTA against each level alone (`scripts/flat_timing.sh`), the n-well tap check
  of each final GDS (`scripts/check_wells.py`, which stands in for the command's `wells` item at the top), the
  slice-column, SLVT, utilization, spare-cell and clock-network checks of each routed level, and the macro's
  power at TT and SS added up from both levels' power checks (`make macro-power`, `scripts/macro_power.py`). The
  tile's sign-off runs beside the top's build, the top's beside the scan, X and layout checks, the macro's power
  after both, and flat timing alone, since its two sessions take up to 14 GB each. No SDC of the project limits
  clock-path slew, so no own clock-slew check runs; the kit's 60 ps limit at TT is judged by `signoff`.
- `make handoff` writes the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode of both
  levels into `build/handoff` and reads each back (`doc/integration.rst`).
- `scripts/busy_figures.sh` measures the STATUS.BUSY figures of the RTL with a probe inside the top's bench
  (`runs/busy-figures-1.rst`).
- `make model`, `make vectors` (rewrites `tests/cases/` from `model/gen_cases.py`), `make tile-place`,
  `make top-place`, `make tile-checks`, `make top-checks`, `make rehearsal`.
- Power analysis, run by hand on a routed level: `scripts/power_table.tcl` splits a power check's figure by class
  and unit, with the clock gates' enable rates, `scripts/hold_buffers.tcl` counts hold buffers by what they
  protect, and `scripts/glitch_power.sh` compares the tile's power from a simulation with its SDF delays against
  one without (`runs/power-1.rst`). Icarus annotates the routed tile's SDF too slowly for that comparison to
  finish here, so no glitch figure is given (`runs/glitch-1.rst`).
- Timing probes, run by hand on the top's databases: `scripts/excepted_endpoints.tcl` lists the endpoints under
  each timing exception (`runs/exceptions-1.rst`), and `scripts/chain_hold.tcl` gives hold at FF from each
  tile's `out_data` into its row's output chain register, with the clock arrivals and the hold buffers' share
  (`runs/chain-hold-1.rst`).

## Tools

- `signoff` (1.6d), the sign-off command that judges both levels; `signoff/mlsd_tile.toml` and
  `signoff/mlsd_top.toml` configure it and include the locked limits.
- OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, and OpenROAD and OpenSTA for the project's own stages.
- Yosys (with read_slang), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and
  Python 3 with NumPy and pytest.
- The ASAP7 kit as installed with OpenROAD-flow-scripts.
