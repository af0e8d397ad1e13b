# Gingersnap-BF

Gingersnap-BF is a 64-element, 16-beam digital receive beamformer core for one 8 x 8 tile of an
aperture array, built as a hard macro in IHP SG13G2 at 140 MHz. It takes 2-bit complex samples at
70 MS/s, forms 16 beams by a per-element delay and phase, and streams 4-bit complex beam samples to
the framer in frames of 256 samples. Weights and control are loaded over AHB-Lite. The design has
two levels: `gsbf_tile`, a hardened partition placed four times, and `gsbf_core`, the macro with
the four tiles, eight SRAMs and its own logic.

<img src="runs/core_final.png" width="480" alt="routed gsbf_core, core run 29 (09c1eec): four tall tiles, weight SRAMs on the north edge, output SRAMs at the east edge, own cells coloured by unit">

The design is **not signed off**. Main carries two RTL repairs made after release 1.4:
`STATUS.staged` clears at a pointing switch, and the registers that drive the weight SRAMs'
enable and write pins take the core reset synchronously, so that the reset's entry into those
pins is a timed path (`make check-sram-reset`). The last finished layout is run 29
(`runs/reset_repair.rst`), one `make signoff` of 09c1eec from a clean clone into an empty build
folder. Every step ran. `gsbf_tile` signs off, `SIGNOFF PASS`. `gsbf_core` is routed with no DRC
or LVS error and meets the antenna rule and hold (+0.036 ns, fast), but its sign-off ends
`SIGNOFF FAIL`: weight SRAM 1's `A_DOUT[22]` drives 73.14 fF against 64, and setup misses by
0.014 ns at the slow corner on 3 endpoints, weight SRAM 1's reads into the staging words. Flat
timing fails by 0.040 ns on `bo_ready` into `u_out_buffer.bank_busy[0]`, and the strict antenna
deck finds three core nets above 1.1 times its limit. The sign-off misses, the strict deck, the
die area and the core's utilization (38.1% against 52%) stand in `signoff/pending`; the flat
timing miss is listed in the table below. Every other own check passes on run 29.

The flow at main's head (its flow files as at 552c2c6) has not been run to the end. Its closing ECO rounds clock late
capture registers found by a timing query, repair only a result below 0, and keep repair off the
SRAM outputs' nets and cells. A development probe of those rounds on run 29's second-ECO
database (probe 29a, `runs/reset_repair.rst`) read core setup +0.015 ns, flat timing +0.015 ns
and no electrical or antenna-rule failure at the core's sign-off, and left the strict antenna
deck's three nets as they were; it is not a clean run and is not main's design. No step of the
flow picks a cell by a name that synthesis or repair numbered (`make check-eco-names`). The
second-ECO sizes of run 27d (e35c5a8), named that way, are kept outside the build in
`flow/core/retired/eco_sizes_run26.mk` and run at commit cd90399. Release 1.4 (69710b7,
`runs/release.rst`) has the `staged` fault and the untimed reset path. Five RTL changes were
made after the freeze (`doc/plan.rst`, RTL freeze).

Power. Run 29 draws 241.9 mW at the typical corner on the bench's workload (release 1.4:
242.3 mW): the four tiles at 43.0 mW each and the rest in the core's own cells
(`runs/power.rst` for release 1.4's breakdown). The power targets of the power recovery
(218 mW for the core, below 42.964 mW for the tile) are open; runs 23 to 25 and a lighter tile
tree are recorded in `runs/power.rst`, none of them taken.

## Targets and results

Figures name the run and commit that produced them. "Estimate" marks a figure from placement or
global-route parasitics. "Run 29" is the last finished layout (`runs/reset_repair.rst`): one
`make signoff` of 09c1eec from a clean clone into an empty build folder, whose sign-offs and own
checks are the ones named. Its `signoff run` had no lock file beside that folder and marked the
lock check not applicable; in the working copy, `signoff run --only lock` passes on both levels.
"Release build" is the `make signoff` of release 1.4 (`runs/release.rst`) at 69710b7. Rows that
name it were not measured again on run 29.
Earlier runs' figures are in the run records.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| beams per cycle, steady state | 8.0 | 8.000 | both sign-offs' benches, release build, 69710b7 | met |
| bench on both levels | pass | 16 of 16 items (core), 15 of 15 (tile), with the bench that checks `staged` after a switch | core and tile sign-offs, run 29 | met |
| mutants caught, all / control | 85% / 70% | core 100% / 95%, one survivor (111, control, `u_ahb_slave`); tile passes, one survivor (95, `doc/test_plan.rst`) | core and tile sign-offs, run 29 | met |
| line and branch coverage | 90% | core 100% of lines and 98.5% of branches; tile 100% and 100% | core and tile sign-offs, run 29 | met |
| sample count across its carries (OP-4) | reads consistent | 96 read pairs around bits 16, 32 and the wrap | `tb/gsbf_count_tb.sv`, fa0f639 | met |
| RTL bench from random starts | every run passes | 120 of 120 (the 12 bench runs from 8 starts, and `workload`, `datapath`, `stream` from 8 more) | `make check-random-starts` (sign-off's RTL bench binary, Verilator's `+verilator+rand+reset+2`, starts 1 to 16) on the bench and RTL of 1c23452; not part of `make signoff` | met |
| latency, sample to output SRAM | at most 15 cycles, the same every slot | 12 cycles for every slot | `make check-latency`, run 29 | met |
| held output SRAM enable terms equal the full terms | proven | proven by induction, 5 registers | `make check-enables`, run 29 | met |
| no unknown control output after reset | none | none, the weight SRAMs' controls checked from the third `clk` edge of reset and the rest from the second | `make check-xprop`, run 29 | met |
| registers at weight SRAM pins without asynchronous clear or preset | none | none of 5 | `make check-sram-reset`, run 29 | met |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, lock not applicable in that folder and passed on its own | tile sign-off, run 29 (cb4ce3b); release build, 69710b7, at the release bars; first at 118892e with `--record` | met |
| tile setup / hold | met | +0.071 ns (slow, func) / +0.044 ns (fast) | tile sign-off, run 29 and release build | met |
| tile static IR drop | 1.0% (the tile's share of 3%) | 0.150% | tile sign-off, release build, 69710b7 | met |
| tile clock skew at port registers | 0.3 ns | 0.278 ns | tile sign-off, release build, 69710b7 | met |
| tile die area | at most 975,000 um2 | 972,613 um2 (654.72 x 1,485.54 um) | tile sign-off, release build, 69710b7 | met |
| tile utilization | 54% | 56.9% routed | tile sign-off, release build, 69710b7 | met |
| history-region congestion | no GCell above 90% after global routing | worst 87.1% | `make congestion-tile`, third tall run | met |
| tile scan chains flushed | every chain | 2 chains, 1,600 and 1,601 flops | `make check-scan-tile`, run 29 | met |
| tile strict antenna deck | no ratio above 220 | no net above the limit | `make check-antenna-strict` on run 29's tile GDS | met |
| core sign-off | SIGNOFF PASS | SIGNOFF FAIL on electrical (one SRAM output load) and on the antenna check's pending row, under which nothing fails; open on slack and the die-area goal; 26 checks pass, lock not applicable in that folder | core sign-off, run 29 | missed |
| core setup, slow | met | -0.014 ns on 3 of 12,539 endpoints, TNS -0.022 ns (weight SRAM 1's `A_DOUT[27]` into `u_weight_mem.staged_words[347]`); run 28 -0.099 ns on the accumulator carry chain, closed in run 29; probe 29a of the head's closing rounds met it (`runs/reset_repair.rst`) | core sign-off, run 29 | missed |
| core hold, every mode and corner | met | +0.036 ns (fast) | core sign-off, run 29 | met |
| core skew at port registers | 0.5 ns | 0.378 ns | core sign-off, run 29 | met |
| core clock-pin slew, typical | 150 ps | 71.4 ps | core sign-off, run 29 | met |
| core slew and load limits | within limits | weight SRAM 1's `A_DOUT[22]` drives 73.14 fF against 64 (slow; 68.14 fF typical), in both modes, after the second closing round sized its one buffer up; every other pin within limits | core sign-off, run 29 | missed |
| core gate-level bench, synthesized and final netlists | every run from every start | all pass (24 runs) | core sign-off, run 29 | met |
| core equivalence, LVS, IR, grid, routing | pass | pass; static IR drop 1.29% (15.5 mV) against the core's 2.0% share | core sign-off, run 29 | met |
| core DRC | clean | clean (0) | core sign-off, run 29 | met |
| core antennas | within the rule | no net over the rule; run 28's two nets were repaired by the first closing round | core sign-off, run 29 | met |
| core scan chains flushed | every chain | 6 chains, 92 to 4,699 flops | `make check-scan-core`, run 29 | met |
| flat timing across both levels | met | setup -0.040 ns (slow, `func`, `bo_ready` into `u_out_buffer.bank_busy[0]`), TNS -0.061 ns; hold +0.044 ns | `make check-flat-timing`, run 29 | missed |
| core register clock insertion, slow | | tile means within the clock check's bounds | `make check-clocks`, run 29, passes | see skew |
| core views against layout, port paths | within 50 ps | within 50 ps on every judged row | `make check-views`, run 29 | met |
| core strict antenna deck | no ratio above 220 | 3 nets above 220: 236.4 and 222.4 on Metal4 inside output SRAM 1 high and 0 high at (3166.4, 1217.6) and (2911.6, 1196.2) um, 234.9 on Metal3 at (1617.3, 1524.1) um (`u_tile2`'s `bc_data[141]`); runs 26 to 27d read 261.5 and 234.9 at the first and third | `make check-antenna-strict`, run 29 | missed |
| weight SRAM escape at core global route (BU-3) | no overflow, A_DOUT within 64 fF | no overflow at the SRAMs; worst A_DOUT 48.6 fF | `make check-bu3`, run 29 | met |
| core global-route overflow | none | none | core run 29's global route | met |
| core utilization (own cells over free area) | 52% | 38.1% placed; band heights and two other arrangements overflowed, three more worked through by arithmetic (`runs/core_utilization.rst`) | `make check-floorplan`, run 29 | open |
| core own cells (planned 15,000) | estimate | 15,889 synthesized | core sign-off, run 29 | near |
| core die area | at most 6,040,000 um2 | 6,452,732 um2 (3,264 x 1,976.94 um) | core runs 13 to 29 | open |
| outline aspect | near 1.6:1 (within 0.1) | 1.65 | core runs 13 to 29 | met |
| channels between tiles | at most 30 um | 29.76 um | core runs | met |
| macro power at the workload, typical (`power_mw`) | at most 218 mW | 241.94 mW (release 1.4: 242.259 mW); core run 24 229.43 mW, which fails flat timing by 0.049 ns | core sign-off, run 29; runs 23 to 25 at 79f7891 and 471dd45; `runs/power.rst` | open |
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
and on the synthesized core, the floorplan check (`make check-floorplan`), and the ECO-name,
latency, four-state, enable-proof and SRAM-reset (each with its bad input) and TopMetal2 checks.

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
| `make route-core`, `make eco-core`, `make eco-final-core`, `make eco-close-core`, `make core` | core detailed route, first and second ECO and the closing ECO rounds on extracted parasitics, GDS, report and hand-off views |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make check-bu3` | BU-3 on the core's global route |
| `make check-eco-names` | every name in the core's ECO lists a register or macro of the RTL in the synthesized netlist, none a cell that synthesis or repair numbered (with a `-bad` target) |
| `make check-latency`, `check-xprop`, `check-tm2` | latency, four-state reset, TopMetal2 spacing (each with a `-bad` target) |
| `make check-sram-reset` | every register whose output reaches a weight SRAM pin, none with an asynchronous clear or preset (with a `-bad` target) |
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
