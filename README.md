# Gingersnap-BF

Gingersnap-BF is a 64-element, 16-beam digital receive beamformer core for one 8 x 8 tile of an
aperture array, built as a hard macro in IHP SG13G2 at 140 MHz. It takes 2-bit complex samples at
70 MS/s, forms 16 beams by a per-element delay and phase, and streams 4-bit complex beam samples to
the framer in frames of 256 samples. Weights and control are loaded over AHB-Lite. The design has
two levels: `gsbf_tile`, a hardened partition placed four times, and `gsbf_core`, the macro with
the four tiles, eight SRAMs and its own logic.

<img src="runs/core_final.png" width="480" alt="routed gsbf_core, release 1.4 build (run 22): four tall tiles, weight SRAMs on the north edge, output SRAMs at the east edge, own cells coloured by unit">

The design is **not signed off**: the core's die stays above its area goal. Release 1.4 is one
`make signoff` on 2026-12-27 from a clean clone of main at 69710b7 into an empty build folder
(`runs/release.rst`), which ended "every step passed" in 3 h 34 min. It rebuilt core run 22
byte for byte, so every figure below marked "release build" comes from it and is run 22's.
`gsbf_tile` signs off: `SIGNOFF PASS` (29 checks, lock among them), also at the release bars.
`gsbf_core` run 22 is routed with no violation and has its GDS and hand-off views. Its sign-off
ends `SIGNOFF OPEN` on the die-area goal alone, with setup met by +0.034 ns and hold by
+0.022 ns in every mode and corner, and every other check passing, lock and `record` among them.
Every own check of `make signoff` passes, flat timing across both levels and the strict antenna
deck on both GDS included. The die area and the core's utilization (38.2% against 52%) stand in
`signoff/pending` with their causes and the attempts made (`runs/core_utilization.rst`). Four
RTL changes were made after the freeze, each from a report (`doc/plan.rst`, RTL freeze).

Power. Release 1.4 draws 242.3 mW at the typical corner on the bench's workload: the four tiles
at 43.0 mW each and 70.4 mW in the core's own cells, of which 28.8 mW is its clock network
(`runs/power.rst`, where the power goes). Core run 23 built the core's clock trees from
`sg13g2_buf_4` and `sg13g2_buf_8` with `sg13g2_buf_4` trunk pads and read 229.4 mW at sign-off
(clock 16.2 mW), but missed hold at the output SRAMs' enables by 0.015 ns. With the hold cells
counted per enable (run 24) core sign-off passed but for the die-area goal, at 229.43 mW, and
flat timing failed there instead (setup -0.049 ns; run 25, with sized drivers, -0.028 ns),
because run 23's trunk leaves the tiles' registers up to 0.33 ns after the core's own mean. A lighter tile tree
saved 1.1 mW a tile but missed the tile's sign-off at two ports. Neither holds closure yet, so
main keeps release 1.4's design, every figure in the table is release 1.4's, and the power
target of release 1.5 (218 mW) is open.

## Targets and results

Figures name the run and commit that produced them. "Estimate" marks a figure from placement or
global-route parasitics. "Release build" is the `make signoff` of release 1.4 (`runs/release.rst`):
the tile's third tall run (118892e's flow and figures) and the core's run 22
(`runs/core_route.rst`), built from a clean clone of main at 69710b7, whose flow is that of
62b3f84 and whose RTL is that of 07f5a04.
Earlier runs' figures are in the run records.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| beams per cycle, steady state | 8.0 | 8.000 | both sign-offs' benches, release build, 69710b7 | met |
| bench on both levels | pass | 16 of 16 items (core), 15 of 15 (tile) | both sign-offs, release build, 69710b7 | met |
| mutants caught, all / control | 85% / 70% | core 30 of 30 / 19 of 20, tile passes; one survivor each (core 110, tile 95, `doc/test_plan.rst`) | same runs | met |
| line and branch coverage | 90% | core 100% of lines and 98.5% of branches (202 of 205: `gsbf_out_buffer.sv` line 75, `gsbf_sample_in.sv` lines 88 and 111 not taken); tile 100% and 100% | both sign-offs, release build, 69710b7 | met |
| sample count across its carries (OP-4) | reads consistent | 96 read pairs around bits 16, 32 and the wrap | `tb/gsbf_count_tb.sv`, fa0f639 | met |
| RTL bench from random starts | every run passes | 120 of 120 (the 12 bench runs from 8 starts, and `workload`, `datapath`, `stream` from 8 more) | `make check-random-starts` (sign-off's RTL bench binary, Verilator's `+verilator+rand+reset+2`, starts 1 to 16) on the bench of f3df025 and the RTL of 07f5a04; not part of `make signoff` | met |
| latency, sample to output SRAM | at most 15 cycles, the same every slot | 12 cycles for every slot | `make check-latency`, release build, 69710b7 | met |
| held output SRAM enable terms equal the full terms | proven | proven by induction, 5 registers | `make check-enables`, release build, 69710b7 | met |
| no unknown control output after reset | none | none | `make check-xprop`, release build, 69710b7 | met |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, lock among them, and at the release bars | tile sign-offs, release build, 69710b7; first at 118892e with `--record` | met |
| tile setup / hold | met | +0.071 ns (slow, func) / +0.044 ns (fast) | tile sign-off, release build, 69710b7 | met |
| tile static IR drop | 1.0% (the tile's share of 3%) | 0.150% | tile sign-off, release build, 69710b7 | met |
| tile clock skew at port registers | 0.3 ns | 0.278 ns | tile sign-off, release build, 69710b7 | met |
| tile die area | at most 975,000 um2 | 972,613 um2 (654.72 x 1,485.54 um) | tile sign-off, release build, 69710b7 | met |
| tile utilization | 54% | 56.9% routed | tile sign-off, release build, 69710b7 | met |
| history-region congestion | no GCell above 90% after global routing | worst 87.1% | `make congestion-tile`, third tall run | met |
| tile scan chains flushed | every chain | 2 chains, 1,600 and 1,601 flops | `make check-scan-tile`, third tall run | met |
| tile strict antenna deck | no ratio above 220 | no net above the limit | `make check-antenna-strict` on the tile's GDS | met |
| core sign-off | SIGNOFF PASS | SIGNOFF OPEN: open goals (die area) under its pending row, 29 checks pass, `record` among them; `--release`: 29 pass, FAIL on goals alone | core sign-offs on the release build, 69710b7 | open |
| core setup, slow | met | +0.034 ns (weight SRAM 1 into a staged word) | core sign-off, release build, 69710b7 | met |
| core hold, every mode and corner | met | +0.022 ns (fast, both modes, `bo_ready` into output SRAM 1 high's enable) | core sign-off, release build, 69710b7 | met |
| core skew at port registers | 0.5 ns | 0.346 ns | core sign-off, release build, 69710b7 | met |
| core clock-pin slew, typical | 150 ps | 65.4 ps | core sign-off, release build, 69710b7 | met |
| core slew and load limits | within limits | within limits | core sign-off, release build, 69710b7 | met |
| core gate-level bench, synthesized and final netlists | every run from every start | all pass (24 runs) | core sign-off, release build, 69710b7 | met |
| core equivalence, LVS, IR, grid, routing | pass | pass; static IR drop 1.29% (15.5 mV) against the core's 2.0% share | core sign-off, release build, 69710b7 | met |
| core DRC | clean | clean (0) | core sign-off, release build, 69710b7 | met |
| core antennas | within the rule | within the rule | core sign-off, release build, 69710b7 | met |
| core scan chains flushed | every chain | 6 chains, 17,595 flops | `make check-scan-core`, release build, 69710b7 | met |
| flat timing across both levels | met | setup +0.034 ns (slow, `func`, weight SRAM 1 into a staged word), hold +0.027 ns (fast, into `u_tile0`'s feed register); every path through the tile boundary meets | `make check-flat-timing`, release build, 69710b7 | met |
| core register clock insertion, slow | | 3.81 to 4.41 ns, mean 4.05 ns (late); tile means within 0.28 ns of the core's | `make check-clocks`, release build, 69710b7, passes | see skew |
| core views against layout, port paths | within 50 ps | within 50 ps on every judged row | `make check-views`, release build, 69710b7 | met |
| core strict antenna deck | no ratio above 220 | 5 nets above 200, none above 220 (worst 208.0, Metal3); a second diode at `u_tile1`'s `bc_data[123]` cleared run 21's 256.4 | `make check-antenna-strict`, release build, 69710b7 | met |
| weight SRAM escape at core global route (BU-3) | no overflow, A_DOUT within 64 fF | no overflow at the SRAMs; worst A_DOUT 31.5 fF | `make check-bu3`, release build, 69710b7 | met |
| core global-route overflow | none | none | core run 19's global route, which run 22 keeps, release build, 69710b7 | met |
| core utilization (own cells over free area) | 52% | 38.2% placed; band heights and two other arrangements overflowed, three more worked through by arithmetic (`runs/core_utilization.rst`) | `make check-floorplan`, release build, 69710b7 | open |
| core own cells (planned 15,000) | estimate | 15,808 synthesized, 33,365 placed | core sign-off, release build, 69710b7 | near |
| core die area | at most 6,040,000 um2 | 6,452,732 um2 (3,264 x 1,976.94 um) | core runs 13 to 22 | open |
| outline aspect | near 1.6:1 (within 0.1) | 1.65 | core runs 13 to 22 | met |
| channels between tiles | at most 30 um | 29.76 um | core runs | met |
| macro power at the workload, typical (`power_mw`) | at most 218 mW (release 1.5) | 242.259 mW; core run 24 229.43 mW, which fails flat timing by 0.049 ns | core sign-off, release build, 69710b7; runs 23 to 25 at 79f7891 and 471dd45; `runs/power.rst` | open |
| tile power at the workload | below 42.964 mW (release 1.5) | 42.964 mW; 41.826 mW with a 65 um tree that misses sign-off | tile sign-off, release build, 69710b7; development tile of 3e6cde4 | open |
| tile cells (planned 18,000 at 8 beam units) | estimate | 36,279 synthesized, 41,634 placed | tile sign-off, release build, 69710b7 | see `doc/plan.rst`, Sizes |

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
four-state, enable-proof (with its bad input) and TopMetal2 checks.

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
| `make route-core`, `make eco-core`, `make eco-final-core`, `make core` | core detailed route, first and second ECO on extracted parasitics, GDS, report and hand-off views |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make check-bu3` | BU-3 on the core's global route |
| `make check-latency`, `check-xprop`, `check-tm2` | latency, four-state reset, TopMetal2 spacing (each with a `-bad` target) |
| `make check-enables` | induction proof that the output buffer's held enable terms equal the terms they stand for (with a `-bad` target) |
| `make check-random-starts` | the core's RTL bench, as the core's sign-off built it, from 16 of Verilator's random starts (with a `-bad` target) |
| `make check-scan-tile`, `check-scan-core` | scan shift simulation of every chain |
| `make check-flat-timing`, `check-clocks` | flat timing and clock tree across both levels, from sign-off's netlists and SPEF |
| `make congestion-tile` | history-region congestion after global routing |
| `make handoff` | the chip top's files in `build/handoff/`: GDS, LEF with antenna figures, Liberty and SPEF at slow, typical and fast, netlists with and without supplies, SDC for `func` and `shift` |
| `make check-views` | the core's Liberty against its netlist and SPEF on the port paths, slow and fast (`runs/core_views.rst`) |
| `make power-estimate-tile`, `power-estimate-core` | the flow's power estimate of the tree stage (typical corner, placement parasitics, a flat input activity), for judging a change before routing |
| `make power-breakdown` | sign-off's power of each level by kind of cell, unit, clock part and flow step, in `build/power/` |
| `make check-antenna-strict GDS=... TOP=...` | the kit's antenna deck in its stricter form (`runs/antenna_strict.rst`) |
| `python3 model/test_model.py` | self-checks of the reference model |
