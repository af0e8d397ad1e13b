# Gingersnap-BF

Gingersnap-BF is a 64-element, 16-beam digital receive beamformer core for one 8 x 8 tile of an
aperture array, built as a hard macro in IHP SG13G2 at 140 MHz. It takes 2-bit complex samples at
70 MS/s, forms 16 beams by a per-element delay and phase, and streams 4-bit complex beam samples to
the framer in frames of 256 samples. Weights and control are loaded over AHB-Lite. The design has
two levels: `gsbf_tile`, a hardened partition placed four times, and `gsbf_core`, the macro with
the four tiles, eight SRAMs and its own logic.

<img src="runs/core_final.png" width="480" alt="routed gsbf_core, run 13: four tall tiles, weight SRAMs on the north edge, output SRAMs at the east edge, own cells coloured by unit">

The design is **not signed off**. Both levels were rebuilt in this pass around a taller tile
(aspect 2.30), which brings the core's outline to 1.65:1. The core (run 13) is routed with no
violation, has a GDS and hand-off views, and its sign-off at 40f00ee was cut off
before its verdict, when the machine that held the build was replaced; the items it had
finished are below. Its clock tree and fixes at the causes of run 11's misses took setup from -0.630 to
-0.439 ns (now only the weight SRAMs' reads into their AHB half words), recovery from -0.132 to
+2.43 ns, and global-route overflow from 5 GCells to none. The tall tile routes clean but its
sign-off at f621bdf is `SIGNOFF OPEN` on setup (-0.887 ns on its tied quadrant inputs) and five
port-buffer loads, and its history region reaches 93.5% after global routing; the first tile
(5775a32, `SIGNOFF PASS`) met all three, so these are regressions of the taller outline, listed
with their causes in `signoff/pending` and `runs/tile_route.rst`. RTL freeze stands
(`doc/plan.rst`, RTL freeze): no RTL changed in this pass. Release 1.0 has not been made.

## Targets and results

Figures name the run and commit that produced them. "Estimate" marks a figure from placement or
global-route parasitics. The tile's figures are from the tall tile's sign-off at f621bdf
(`runs/tile_route.rst`), the core's from run 13 (`runs/core_route.rst`), whose sign-off ran at
40f00ee; the first tile's and run 11's figures are in `runs/signoff.csv` and the run records.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| beams per cycle, steady state | 8.0 | 8.000 | core and tile sign-off bench, 40f00ee | met |
| bench on both levels | pass | 12 of 12 runs pass | core sign-off, 40f00ee; `.ci/run` on a clean clone, 81eaca1 | met |
| mutants caught, all / control | 85% / 70% | core 30/30, 19/20; tile 30/30, 3/4 | `.ci/run` on a clean clone, 81eaca1 | met |
| line and branch coverage | 90% | 100% and 100%, both levels | `.ci/run` on a clean clone, 81eaca1 | met |
| sample count across its carries (OP-4) | reads consistent | 96 read pairs around bits 16, 32 and the wrap | `tb/gsbf_count_tb.sv` in `.ci/run`, 81eaca1 | met |
| latency, sample to output SRAM | at most 15 cycles, the same every slot | 12 cycles for all 264 slots | `make check-latency`, 1bcf0c7 | met |
| no unknown control output after reset | none | none in 1,055 clk and 377 hclk cycles | `make check-xprop`, 1bcf0c7 | met |
| scan chains flushed | every chain | tile 2 chains; core 6 chains, 17,587 flops | `make check-scan-tile`, `check-scan-core` on the final databases, 40f00ee | met |
| tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack, electrical | tall tile sign-off with `--record`, f621bdf | open |
| tile setup / hold, slow and fast | met | -0.887 ns (108 endpoints, quadrant inputs) / +0.053 ns | tile sign-off, f621bdf | open |
| tile load limits | within limits | 5 port input buffers over 300 fF, worst 326.1 fF | tile sign-off, f621bdf | open |
| tile DRC, LVS, antennas, grid, gate-level bench | clean | clean, gatesim 24 of 24 | tile sign-off, f621bdf | met |
| tile static IR drop | 1.0% (the tile's share of 3%) | 0.149% | tile sign-off, f621bdf | met |
| tile clock skew at port registers | 0.3 ns | 0.275 ns | tile sign-off, f621bdf | met |
| tile die area | at most 975,000 um2 | 972,613 um2 (654.72 x 1,485.54 um) | tile sign-off, f621bdf | met |
| tile utilization | 54% | 54.1% placed, 56.7% routed | `make check-floorplan`; tile sign-off, f621bdf | met |
| history-region congestion | no GCell above 90% after global routing | worst 93.5%, 5 GCells above 90% | `make congestion-tile`, tall tile | open |
| core sign-off | SIGNOFF PASS | no verdict: the run was cut off; setup, clocks and gatesim had failed | core sign-off with `--record`, 40f00ee | open |
| core setup, slow | met | -0.439 ns, 71 of 12,523 endpoints (weight SRAM reads into the AHB half words) | core sign-off, 40f00ee | open |
| core hold, every mode and corner | met | +0.013 ns (shift, fast) | core sign-off, 40f00ee | met |
| core recovery | met | +2.43 ns | core sign-off, 40f00ee | met |
| core skew at port registers | 0.5 ns | within the limit | core sign-off, 40f00ee | met |
| core clock-pin slew, typical | 150 ps | 201.6 ps on 1 of 4,783 pins (`u_regs.u_request_sync.first_stage_reg`) | core sign-off, 40f00ee | open |
| core slew and load limits | within limits | within limits | core sign-off, 40f00ee | met |
| core gate-level bench on the final netlist | pass | 8 of 12 runs fail from one random start (seed2); synthesized netlist passes | core sign-off, 40f00ee | open |
| flat timing across both levels | met | not obtained: the run was cut off | `make check-flat-timing` on the sign-off runs' netlists and SPEF, 40f00ee | open |
| core register clock insertion, slow | | not obtained: the run was cut off | `make check-clocks`, 40f00ee | see skew |
| core DRC, LVS, equivalence, antennas, IR | pass | equivalence, LVS, IR, grid and routing passed; DRC not reached | core sign-off, 40f00ee | open |
| core die area | at most 6,040,000 um2 | 6,452,732 um2 (3,264 x 1,976.94 um) | run 13 | open |
| weight SRAM escape at core global route (BU-3) | no overflow, A_DOUT within 64 fF | no overflow at the SRAMs; worst A_DOUT 56.1 fF | core run 13, `make check-bu3`, 66a6b68 | met |
| core global-route overflow | none | none | core run 13, 66a6b68 | met |
| core utilization (own cells over free area) | 52% | 36.7% placed; band heights and two other arrangements overflowed (`runs/core_utilization.rst`) | core run 13, `make check-floorplan` | open |
| outline aspect | near 1.6:1 (within 0.1) | 1.65 (3,264 x 1,976.94 um) | core run 13, `make check-floorplan` | met |
| channels between tiles | at most 30 um | 29.76 um | core runs | met |
| strict antenna deck, both GDS | no ratio above 220 | not obtained on run 13 (run 11: none above 220) | `make check-antenna-strict` (`runs/antenna_strict.rst`) | open |
| core views against layout, port paths | within 50 ps | not obtained on run 13 (run 11: 41 ps worst) | `make check-views` (`runs/core_views.rst`) | open |
| tile cells (planned 18,000 at 8 beam units) | estimate | 36,292 synthesized, 41,600 placed | tile sign-off, f621bdf | see `doc/plan.rst`, Sizes |
| core own cells (planned 15,000) | estimate | 17,129 synthesized | `make synth-core`, 90b9025 | near |
| TopMetal2 spacing in the core's GDS | 5 um beside wide lines | no TopMetal2 line wider than 5 um, no miss | `make check-tm2` on run 13's GDS, 40f00ee | met |
| core detailed route | no violation | no violation after the ECO, no antenna violation | core run 13, cef8aeb | met |

`BEAM_UNITS` is 8. Six beam units come nearest the 18,000-cell estimate but form only 12 beams,
below the 16 beams and 8.0 beams per cycle that the requirements ask for (`doc/plan.rst`, Sizes).

## Documents

- `doc/plan.rst`: the plan, with the pipeline, clocking, floorplan and derived sizes
- `doc/interface.rst`: ports, registers and behaviour, complete enough to verify from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something

## Building and testing

Tools needed: the `signoff` sign-off command, Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, Python 3 with KLayout's module (`$PYTHON_EXE`), and the IHP SG13G2 kit in
`$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench` on both levels, the unit bench of the sample
count across its carries (`tb/gsbf_count_tb.sv`), the mutant and coverage checks,
the tile flow through global placement (`make ci-flow`), `signoff run --early` on the placed tile
and on the synthesized core, the floorplan check (`make check-floorplan`), and the latency,
four-state and TopMetal2 checks.

`make signoff` rebuilds both levels from the committed files to GDS, writes the hand-off views,
runs `signoff run` on the tile and then on the core, and then every own check below, the view
check and the strict antenna deck on both GDS among them. It runs every step even when one
fails, and fails if any did. Only `SIGNOFF PASS` from `signoff` is a sign-off.

Other targets:

| target | result |
|---|---|
| `make synth-tile`, `make synth-core` | netlists and per-unit counts in `build/<level>/` |
| `make place-tile`, `make tile` | placed tile; routed tile with GDS, LEF, Liberty a corner, netlist, SPEF and SDC |
| `make place-core`, `make cts-core`, `make groute-core` | core placement, clock tree, global route |
| `make route-core`, `make eco-core`, `make core` | core detailed route, ECO on extracted parasitics, GDS, report and hand-off views |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make check-bu3` | BU-3 on the core's global route |
| `make check-latency`, `check-xprop`, `check-tm2` | latency, four-state reset, TopMetal2 spacing (each with a `-bad` target) |
| `make check-scan-tile`, `check-scan-core` | scan shift simulation of every chain |
| `make check-flat-timing`, `check-clocks` | flat timing and clock tree across both levels, from sign-off's netlists and SPEF |
| `make congestion-tile` | history-region congestion after global routing |
| `make handoff` | the chip top's files in `build/handoff/`: GDS, LEF with antenna figures, Liberty and SPEF at slow, typical and fast, netlists with and without supplies, SDC for `func` and `shift` |
| `make check-views` | the core's Liberty against its netlist and SPEF on the port paths, slow and fast (`runs/core_views.rst`) |
| `make check-antenna-strict GDS=... TOP=...` | the kit's antenna deck in its stricter form (`runs/antenna_strict.rst`) |
| `python3 model/test_model.py` | self-checks of the reference model |
