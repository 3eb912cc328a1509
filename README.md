# Arugula-DNR denoiser

The denoiser cleans one plane of an interventional X-ray fluoroscopy sequence
with a fixed six-layer recurrent convolutional network. It takes the image in
128-column strips on AXI4-Stream, warps the previous frame's hidden state by
the motion vectors with bilinear interpolation, runs the network in INT8 on
sixteen MAC tiles, and returns the denoised pixel and the new hidden state,
one pixel every 40 cycles of a 1.44 GHz clock. It is hardened in ASAP7 in two
levels: `dnr_tile`, a 16-lane MAC tile placed sixteen times, and `dnr_top`,
which holds 19 SRAMs, the warp unit, the sequencer, the stream ports and the
APB registers.

![Routed top level: SRAM band on the west, 3 x 6 tile field with the empty keep-out, output slot in the south-east](doc/images/dnr_top.png)

The picture shows the routed top (`build/dnr_top/6_final.def`), drawn by `make readme-image`.

## Targets and results

Each figure names the run that made it; the run records are in `runs/`.
The outlines are those of the freeze (`runs/freeze.rst`). The RTL changed
once since, for finding F4 of the design review, so that every SRAM is held
inactive in test mode, and the top was laid out again
(`runs/block_review.rst`). The tile `dnr_tile` and the top `dnr_top` each
give SIGNOFF PASS in a whole run of the sign-off command at commit 7505d82,
in `make signoff` from a clean clone (`runs/make_signoff.rst`, excerpts in
`runs/dnr_tile_signoff.txt` and `runs/dnr_top_signoff.txt`, figures in
`runs/signoff.csv`). Flat timing of both levels lies within 0.1 ps of the
tile's own sign-off (`runs/flat_timing.rst`), and the worst paths of each
level and mode are in `runs/worst_paths.rst`. The project's own checks pass
on the same layouts, so no item is listed as open; the known limits below
stand beside them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.694 ns at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty | tile +23.9 ps setup, +5.7 ps hold; top +32.8 ps setup, +7.8 ps hold, both modes and all corners (sign-off); flat across both levels +24.0 ps setup at SS, +5.6 ps hold at FF; weight-chain hop from tile 8 to tile 9 around the keep-out +178.5 ps setup, +98.8 ps hold (flat) | `make signoff` at 7505d82, `runs/flat_timing.rst` |
| Throughput | at most 40 cycles a pixel | 39.69 (bench `workload`, 5,080 cycles a row) | sign-off bench |
| Cells | 14,500 a tile, 33,000 top, about 265,000 placed | tile 13,687 synthesized, 15,614 routed; top 25,667 synthesized, 52,522 routed; 302,346 routed in all | `make signoff` at 7505d82 (sign-off size, cell-mix check) |
| MAC lanes | 8 to 16 | 16 (`LANES`) | `runs/trial_synthesis.rst` |
| Utilization | tile 68%, top 62%, channels at most 10 um | tile 67.6%, top 61.5% (routed); channels 9.978 and 9.984 um | floorplan check in `make signoff` at 7505d82 |
| Die | 2:1, wider than tall | 552.960 x 276.480 um (152,883 um2); tile 49.302 x 77.760 um (3,833.7 um2), both within the die-area goals of the limits | `doc/plan.rst`, RTL freeze; goals item of both sign-off runs |
| SLVT share | at most 28% of cells | tile 20.8%, top 19.4%, 20.5% in all | cell-mix check in `make signoff` at 7505d82 |
| Clock gating | at least 95% of flops | tile 99.0%, top 98.0%, 98.8% in all | cell-mix check in `make signoff` at 7505d82 |
| Static IR drop | 1.5% a level | tile 0.38%, top 0.51% (sign-off, workload activity) | tile and top sign-off at 7505d82 |
| Power | idle at most 15%, half rate at most 60% of full load | standard cells at TT: 153.4 mW full load, idle 13.8 mW (9.0%), half rate 82.9 mW (54.0%); memories 76.4 mW beside, an estimate from typical-only views | `make power-figures` in `make signoff` at 7505d82 |
| Keep-out | where the die runs hottest, off centre in the tile field | row 2, column 3 of the field: 1,282 mW/mm2 over 150 um at full load, 96.7% of the hottest tile slot (rank 6 of 17); the die's hottest window lies in the memory band, outside the field | `make power-map` in `make signoff` at 7505d82 |
| Coverage | at least 90% of lines and branches | top 99.7% of lines, 99.0% of branches; tile 100% of both with its own bench, 98.2% and 96.2% from the top bench alone; mutants caught: top 30/30 and 19/20 in control, tile 30/30 and 20/20 | sign-off coverage and mutants at 7505d82 (`runs/tile_bench.rst`, `runs/bench_cases.rst`) |

## RTL freeze

The RTL is frozen from this commit on, with the outline above (derived in
`doc/plan.rst`, section RTL freeze). A later change to `rtl/` needs a reason
from a sign-off report, the design review or a failing test, and coverage
runs in CI from here on. The one change since, which holds every SRAM
inactive in test mode, has its reason in finding F4 of the design review
(`runs/block_review.rst`).

## Known limits

- The die's hottest 50 um window lies in the memory band on the west edge,
  outside the tile field where the specification puts the keep-out; the
  keep-out is judged against the field's slots only (`runs/freeze.rst`).
- The memories' power is an estimate from typical-only views, and draws
  about 76 mW at idle as at full load; the power targets count standard
  cells only, as the specification states them.
- At idle the tiles draw 9.4 of the 13.8 mW of standard-cell power.
- `test_mode` must be low in functional operation: while it is high, no
  memory is read or written (the interface specification, section Test
  mode).
- The bench runs take about 55 s in all, above the 40 s that the sign-off
  advises, which slows its gate-level and mutant checks.
- Synthesis warns that some memory addresses are unknown after power-up,
  before the first reset, behind the collector's selection registers, which
  the reset clears.

## Using the repository

You need the installed `signoff` command (the project's sign-off), Python 3
with NumPy and pytest, the open tools of the flow (OpenROAD, KLayout) and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and steps. `make` builds every result from the
committed files into `build/`.

| Command | What it does |
|---|---|
| `make check` | the project's checks, as CI runs them (`tests/run_checks.sh`) |
| `make tile`, `make top top-gds` | each level through its last stage, with views, pictures and GDS |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/handoff/` |
| `make flat-timing` | timing of the top with its tiles flat, at SS and FF in both modes (`FLAT_SOURCE=signoff` reads the sign-off's netlists and parasitics) |
| `make flat-compare` | flat timing against each level's own sign-off, after both whole runs |
| `make signoff` | both levels rebuilt to GDS, sign-off of each, flat timing against both and the project's own checks (114 minutes from a clean clone, `runs/make_signoff.rst`) |
| `make tile-equiv`, `make top-equiv` | equivalence of each level's last netlist with the RTL |
| `signoff run signoff/NAME.toml` | the sign-off of one level (`dnr_tile` first, then `dnr_top`) |

The documents are in `doc/`: the interface specification
(`doc/interface.rst`), the implementation plan (`doc/plan.rst`), the
floorplan, the timing budgets, the verification and the design review.
