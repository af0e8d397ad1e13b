# Gingersnap-BF

Gingersnap-BF is a 64-element, 16-beam digital receive beamformer core for one 8 x 8 tile of an
aperture array, built as a hard macro in IHP SG13G2 at 140 MHz. It takes 2-bit complex samples at
70 MS/s, forms 16 beams by a per-element delay and phase, and streams 4-bit complex beam samples to
the framer in frames of 256 samples. Weights and control are loaded over AHB-Lite. The design has
two levels: `gsbf_tile`, a hardened partition placed four times, and `gsbf_core`, the macro with
the four tiles, eight SRAMs and its own logic.

<img src="runs/tile_placed.png" width="240" alt="placed gsbf_tile">

The design is **not signed off**. It is at the trial-netlist stage: the RTL, the testbench and the
constraints are complete at full size, and both levels are placed at the real clock. What is open is
listed below and in `signoff/pending`.

## Targets and results

Figures name the run and commit that produced them. "Estimate" marks a figure from placement
parasitics and ideal clocks.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| beams per cycle, steady state | 8.0 | 8.000 | bench `workload`, 7afd5be | met |
| bench on both levels | pass | 12 of 12 runs pass | `.ci/run` on a clean clone, 7afd5be | met |
| mutants caught, all / control | 85% / 70% | core 30/30, 19/20; tile 30/30, 3/4 | `.ci/run` on a clean clone, 7afd5be | met |
| line and branch coverage | 90% | 100% and 100%, both levels | `.ci/run` on a clean clone, 7afd5be | met |
| tile setup slack at placement | within 5% of 7.142 ns | +0.011 ns (estimate) | tile run 5, c7c4265 | met at placement |
| core setup slack at placement | within 5% of 7.142 ns | -0.284 ns (estimate), TNS -5.4 ns | core run 5, 7afd5be | met at placement |
| tile utilization | 54% | 54.1% placed | tile run 5, c7c4265 | met at placement |
| core utilization (own cells over free area) | 52% | 35.5% at the floorplan | core runs, 7afd5be | open |
| outline aspect | near 1.6:1 | 1.95 (3,404 x 1,754 um) | core runs, 7afd5be | open |
| weight SRAM escape at core global route (BU-3) | no overflow, A_DOUT within 64 fF | global route did not finish | core probe, earlier placement | open |
| history-region congestion | no GCell above 90% | worst 87.1% (probe at placement) | tile run 5, c7c4265 | met at the probe |
| channels between tiles | at most 30 um | 29.76 um | core runs, 7afd5be | met |
| latency, sample to output SRAM | at most 15 cycles | 12 cycles by construction | not measured by an own check yet | open |
| tile cells (planned 18,000 at 8 beam units) | estimate | 38,550 synthesized, 39,740 placed | `make synth-tile`, 90b9025; tile run 5 | see `doc/plan.rst`, Sizes |
| core own cells (planned 15,000) | estimate | 17,129 synthesized | `make synth-core`, 90b9025 | near |
| setup and hold at slow and fast corners, both modes | met | not run | | open |
| static IR drop | 3% a rail | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |
| clock trees, routing, GDS, hand-off views | built | not built | | open |

`BEAM_UNITS` is 8. Six beam units come nearest the 18,000-cell estimate but form only 12 beams,
below the 16 beams and 8.0 beams per cycle that the requirements ask for (`doc/plan.rst`, Sizes).

## Documents

- `doc/plan.rst`: the plan, with the pipeline, clocking, floorplan and derived sizes
- `doc/interface.rst`: ports, registers and behaviour, complete enough to verify from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something

## Building and testing

Tools needed: the `signoff` sign-off command, Yosys (with `read_slang`), OpenROAD, Verilator,
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform in
`$FLOW_HOME`.

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench` on both levels, the mutant check, the tile flow
through global placement (`make ci-flow`), `signoff run --early` on the placed tile and on the
synthesized core, and the floorplan check (`make check-floorplan`).

Other targets:

| target | result |
|---|---|
| `make synth-tile`, `make synth-core` | netlists and per-unit counts in `build/<level>/` |
| `make place-tile` | placed tile, timing reports |
| `make abstract-tile` | tile LEF and one Liberty a corner, for the core |
| `make congestion-tile` | history-region congestion probe |
| `make place-core` | core floorplan, grid and placement with four placed tiles |
| `make groute-core` | core global-route probe at the weight SRAMs (BU-3) |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `python3 model/test_model.py` | self-checks of the reference model |
