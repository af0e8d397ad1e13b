# Gingersnap-BF

Gingersnap-BF is a 64-element, 16-beam digital receive beamformer core for one 8 x 8 tile of an
aperture array, built as a hard macro in IHP SG13G2 at 140 MHz. It takes 2-bit complex samples at
70 MS/s, forms 16 beams by a per-element delay and phase, and streams 4-bit complex beam samples to
the framer in frames of 256 samples. Weights and control are loaded over AHB-Lite. The design has
two levels: `gsbf_tile`, a hardened partition placed four times, and `gsbf_core`, the macro with
the four tiles, eight SRAMs and its own logic.

<img src="runs/core_final.png" width="480" alt="routed gsbf_core, run 16: four tall tiles, weight SRAMs on the north edge, output SRAMs at the east edge, own cells coloured by unit">

The design is **not signed off**. `gsbf_tile` signs off: its third run on the tall outline,
with the RTL of fa0f639, gives `SIGNOFF PASS` (118892e). `gsbf_core` run 16 is routed with no
violation and has its GDS and views, but its sign-off (3cb828e) ends `SIGNOFF OPEN`. It misses
setup by 0.345 ns on 69 endpoints (the slot issue into the pointing accumulators 1.7 mm away,
`bo_ready` into the output SRAMs, and weight SRAM 1's reads), port-register skew by 34 ps and
the antenna rule on one net, and its die stays above the area goal with 36.8% utilization. Of the
project's own checks, the strict antenna deck finds 4 core nets above 220, the view check one row
1 ps outside its 50 ps, and flat timing the core's own setup misses. These stand in
`signoff/pending` with their causes. Two RTL
changes were made after the freeze in this pass, each from a report: the counts form their
stepped value from their own registers (proven equal to the frozen RTL), and three clock gates
open during reset, which cured the gate-level bench's failure from a random start
(`runs/core_route.rst`). Release 1.0 has not been made: the figures below come from the runs of
this pass, not from one `make signoff` on a clean checkout.

## Targets and results

Figures name the run and commit that produced them. "Estimate" marks a figure from placement or
global-route parasitics. The tile's figures are from its third tall run, signed off at 118892e
(`runs/tile_route.rst`), and the core's from run 16 (`runs/core_route.rst`), both built from the
committed flow at fa0f639 and after with the RTL of fa0f639. Earlier runs' figures are in the run
records.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| beams per cycle, steady state | 8.0 | 8.000 | tile sign-off bench, 118892e | met |
| bench on both levels | pass | 16 of 16 items (core), 15 of 15 (tile) | `signoff run --only lock,design,bench,mutants,coverage` on both levels, fa0f639 | met |
| mutants caught, all / control | 85% / 70% | core and tile pass, one survivor each (core 110, tile 95, `doc/test_plan.rst`) | same runs, fa0f639 | met |
| line and branch coverage | 90% | 100% and 100%, both levels | same runs, fa0f639 | met |
| sample count across its carries (OP-4) | reads consistent | 96 read pairs around bits 16, 32 and the wrap | `tb/gsbf_count_tb.sv`, fa0f639 | met |
| RTL bench from random starts | every run passes | 144 of 144 (12 runs from 8 starts, three runs from 16) | RTL bench built by sign-off's command with Verilator's random start, fa0f639 | met |
| latency, sample to output SRAM | at most 15 cycles, the same every slot | 12 cycles for every slot | `make check-latency`, fa0f639 | met |
| no unknown control output after reset | none | none | `make check-xprop`, fa0f639 | met |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | tile sign-off with `--record`, 118892e | met |
| tile setup / hold | met | +0.071 ns (slow, func) / +0.044 ns (fast) | tile sign-off, 118892e | met |
| tile static IR drop | 1.0% (the tile's share of 3%) | 0.150% | tile sign-off, 118892e | met |
| tile clock skew at port registers | 0.3 ns | 0.278 ns | tile sign-off, 118892e | met |
| tile die area | at most 975,000 um2 | 972,613 um2 (654.72 x 1,485.54 um) | tile sign-off, 118892e | met |
| tile utilization | 54% | 56.9% routed | tile sign-off, 118892e | met |
| history-region congestion | no GCell above 90% after global routing | worst 87.1% | `make congestion-tile`, third tall run | met |
| tile scan chains flushed | every chain | 2 chains, 1,600 and 1,601 flops | `make check-scan-tile`, third tall run | met |
| tile strict antenna deck | no ratio above 220 | no net above the limit | `make check-antenna-strict` on the tile's GDS | met |
| core sign-off | SIGNOFF PASS | SIGNOFF OPEN: open antenna, slack, clocks, goals, each under its pending row; 26 checks pass (the first run at 26785cc, before the pending rows were corrected, ended SIGNOFF FAIL on the same figures) | core sign-off with `--record`, 3cb828e | open |
| core setup, slow | met | -0.345 ns, 69 of 12,523 endpoints (slot issue into the pointing accumulators; `bo_ready` into the output SRAMs) | core sign-off, 26785cc | open |
| core hold, every mode and corner | met | +0.029 ns (fast) | core sign-off, 26785cc | met |
| core skew at port registers | 0.5 ns | 0.534 ns at the slow corner (output registers, clocked 0.3 ns late for `bo_ready`) | core sign-off, 26785cc | open |
| core clock-pin slew, typical | 150 ps | 64.8 ps worst | core sign-off, 26785cc | met |
| core slew and load limits | within limits | within limits | core sign-off, 26785cc | met |
| core gate-level bench, synthesized and final netlists | every run from every start | all pass (24 runs) | core sign-off, 26785cc | met |
| core equivalence, LVS, IR, grid, routing | pass | pass; static IR drop 1.29% (15.5 mV) against the core's 2.0% share | core sign-off, 26785cc | met |
| core DRC | clean | clean (0) | core sign-off, 26785cc | met |
| core antennas | within the rule | one net at 236.77 against 200 (`u_weight_mem.staged_words[269]_reg/D`) | core sign-off, 26785cc | open |
| core scan chains flushed | every chain | 6 chains, 17,587 flops | `make check-scan-core` on run 16 | met |
| flat timing across both levels | met | hold met at every corner and mode (+0.022 ns, fast); setup -0.389 ns at the slow corner (the core's own misses); the shift-mode fast session stopped early and was not looked into | `make check-flat-timing` on run 16's sign-off netlists and SPEF | open |
| core register clock insertion, slow | | 0.87 to 4.64 ns (the flow's extraction; the minimum is the AHB clock); tile means within 0.30 ns of the core's | run 16's final stage; `make check-clocks` passes | see skew |
| core views against layout, port paths | within 50 ps | within 50 ps but one row: slow, ideal clocks, `bo_*` inputs, hold, view 51 ps below the layout | `make check-views` on run 16 (`runs/core_views.rst`) | open |
| core strict antenna deck | no ratio above 220 | 9 nets above 200, 4 above 220, worst 353.7 (Metal3 near the top edge of `u_tile1`) | `make check-antenna-strict` on run 16's GDS | open |
| weight SRAM escape at core global route (BU-3) | no overflow, A_DOUT within 64 fF | no overflow at the SRAMs; worst A_DOUT 50.7 fF | `make check-bu3` on run 16 | met |
| core global-route overflow | none | none | core run 16 | met |
| core utilization (own cells over free area) | 52% | 36.8% placed; band heights and two other arrangements overflowed (`runs/core_utilization.rst`) | `make check-floorplan` on run 16 | open |
| core own cells (planned 15,000) | estimate | 15,831 synthesized, 33,288 placed | core sign-off, 26785cc | near |
| core die area | at most 6,040,000 um2 | 6,452,732 um2 (3,264 x 1,976.94 um) | core runs 13 to 16 | open |
| outline aspect | near 1.6:1 (within 0.1) | 1.65 | core runs 13 to 16 | met |
| channels between tiles | at most 30 um | 29.76 um | core runs | met |
| tile cells (planned 18,000 at 8 beam units) | estimate | 36,279 synthesized, 41,634 placed | tile sign-off, 118892e | see `doc/plan.rst`, Sizes |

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
