# Gingersnap-BF

Gingersnap-BF is a 64-element, 16-beam digital receive beamformer core for one 8 x 8 tile of an
aperture array, built as a hard macro in IHP SG13G2 at 140 MHz. It takes 2-bit complex samples at
70 MS/s, forms 16 beams by a per-element delay and phase, and streams 4-bit complex beam samples to
the framer in frames of 256 samples. Weights and control are loaded over AHB-Lite. The design has
two levels: `gsbf_tile`, a hardened partition placed four times, and `gsbf_core`, the macro with
the four tiles, eight SRAMs and its own logic.

<img src="runs/core_final.png" width="480" alt="routed gsbf_core, run 11: four tiles, weight SRAMs on the north edge, output SRAMs at the east edge, own cells coloured by unit">

The design is **not signed off**. The tile is routed, has a GDS and its hand-off views, and its
full sign-off ends `SIGNOFF PASS` (5775a32, `runs/tile_route.rst`). The core (run 11) is routed
with no violation, has passed through its ECO stage and has a GDS and hand-off views; its full
sign-off ends `SIGNOFF OPEN` (62d21b9, `runs/signoff.csv`, `runs/core_route.rst`). Hold, the skew
at the port registers and every other group pass, among them DRC, LVS, equivalence, antennas,
grid, IR drop, crossings, the bench on RTL and on the routed netlists, coverage and mutants.
Three groups stay open by small margins: setup (-0.630 ns on 90 endpoints, the partial sums of
beam 1 crossing the die) and recovery (-0.132 ns, the core reset into the pointing words), one
clock pin's slew (173 ps against 150 ps at the typical corner, on the AHB reset synchronizer),
and two pins over the slew limit (2.57 ns against 2.507 ns on one long net). Run 11's clock tree
(region taps joined by a balanced trunk) replaced run 10's, whose 2 ns of skew had left setup
at -1.626 ns and hold at -1.131 ns. RTL freeze is declared (`doc/plan.rst`, RTL freeze): the pass
called for no RTL change. What is open is listed below and in `signoff/pending`.

## Targets and results

Figures name the run and commit that produced them. "Estimate" marks a figure from placement or
global-route parasitics. The tile's sign-off figures are from its full run at 5775a32, after
the ECO stage (`runs/tile_route.rst`); the core's from run 11 (`runs/core_route.rst`), whose
sign-off ran at 62d21b9.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| beams per cycle, steady state | 8.0 | 8.000 | bench `workload`, 7afd5be | met |
| bench on both levels | pass | 12 of 12 runs pass | `.ci/run` on a clean clone, 7afd5be | met |
| mutants caught, all / control | 85% / 70% | core 30/30, 19/20; tile 30/30, 3/4 | `.ci/run` on a clean clone, 7afd5be | met |
| line and branch coverage | 90% | 100% and 100%, both levels | `.ci/run` on a clean clone, 7afd5be | met |
| latency, sample to output SRAM | at most 15 cycles, the same every slot | 12 cycles for all 264 slots | `make check-latency`, 1bcf0c7 | met |
| no unknown control output after reset | none | none in 1,055 clk and 377 hclk cycles | `make check-xprop`, 1bcf0c7 | met |
| scan chains flushed | every chain | tile 2 chains, core 6 chains (17,587 flops) | `make check-scan-tile` at dab2939, `check-scan-core` on run 11's final database at 62d21b9 | met |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile sign-off with `--record`, 5775a32 | met |
| tile setup / hold, both modes, slow and fast | met | +0.0326 / +0.0483 ns | tile sign-off, 5775a32 | met |
| tile DRC, LVS, antennas, grid | clean | clean | tile sign-off, 5775a32 | met |
| tile static IR drop | 1.0% (the tile's share of 3%) | 0.233% | tile sign-off, f4546b1 | met |
| tile clock skew at port registers | 0.3 ns | 0.249 ns | tile sign-off, f4546b1 | met |
| tile slew, capacitance, fanout | within limits | worst slew 1.815 ns of 2.507 ns | tile sign-off, 5775a32 | met |
| tile utilization | 54% | 54.1% placed, 56.5% routed | tile run 5, c7c4265; `runs/tile_route.rst` | met at placement |
| history-region congestion | no GCell above 90% after global routing | worst 80.6% | tile global route, f4546b1 | met |
| core sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack, clocks and electrical open by small margins, every other group passes | core sign-off with `--record`, 62d21b9 | open |
| core setup, slow | met | -0.630 ns, 90 of 12,523 endpoints (partial sums of beam 1 from `u_tile0` to the east column) | core sign-off, 62d21b9 | open |
| core hold, slow and fast | met | +0.027 ns at the worst corner | core sign-off, 62d21b9 | met |
| core recovery | met | -0.132 ns, 17 endpoints (core reset to the pointing words) | core sign-off, 62d21b9 | open |
| core skew at port registers | 0.5 ns | within the limit | core sign-off, 62d21b9 | met |
| core clock-pin slew, typical | 150 ps | 173 ps on 1 of 4,783 pins (`u_ahb_reset.stages[1]_reg`) | core sign-off, 62d21b9 | open |
| core slew and load limits | within limits | 2 pins at 2.57 ns against 2.507 ns (one long net with a tile diode); loads within limits | core sign-off, 62d21b9 | open |
| flat timing across both levels | met | setup -0.630 ns (func, slow); hold -0.018 ns (func and shift, fast) on a partial sum from `u_tile1`; boundary groups otherwise met | `make check-flat-timing` on the sign-off run's netlists and SPEF, 62d21b9 | open |
| core register clock insertion, slow | | core 3.92 to 5.16 ns (0.82 ns spread); tiles' means -0.23 to +0.51 ns from the core's mean | `make check-clocks` (passes), 62d21b9 | see skew |
| core DRC, LVS, equivalence, antennas, IR, gate-level bench | pass | pass | core sign-off, 62d21b9 | met |
| weight SRAM escape at core global route (BU-3) | no overflow, A_DOUT within 64 fF | no overflow at the SRAMs; worst A_DOUT 52.8 fF | core run 11, 092e500; `make check-bu3` | met |
| core global-route overflow | none | 5 GCells (Metal4), none near an SRAM; routed with no violation | core run 11, 092e500 | open |
| core utilization (own cells over free area) | 52% | 36.0% placed; three attempts at a lower north band failed (`runs/core_utilization.rst`) | core run 11, 092e500 | open |
| outline aspect | near 1.6:1 | 1.84 (3,454 x 1,879 um) | core runs 10 and 11 | open |
| channels between tiles | at most 30 um | 29.76 um | core runs | met |
| tile cells (planned 18,000 at 8 beam units) | estimate | 38,550 synthesized, 39,740 placed | `make synth-tile`, 90b9025; tile run 5 | see `doc/plan.rst`, Sizes |
| core own cells (planned 15,000) | estimate | 17,129 synthesized | `make synth-core`, 90b9025 | near |
| TopMetal2 spacing in the core's GDS | 5 um beside wide lines | no TopMetal2 line wider than 5 um, no miss | `make check-tm2` on run 11's GDS, 62d21b9 | met |
| core detailed route | no violation | no violation, no antenna violation after three rounds of diodes | core run 11, 092e500 | met |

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
