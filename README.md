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

## Releases

| Release | Commit | What it brought | Record |
|---|---|---|---|
| 1.0 | f54d546 | both levels signed off, hand-off package | `runs/release_1.0.rst` |
| 1.1 | cff59cd | each SRAM clocked only when selected, its clock placed ahead of the registers that drive it, APB pins in one ordered group, cells by kind | `runs/release_1.1.rst` |

Each release is rebuilt, signed off and packaged from its commit:

    git checkout cff59cd        # or f54d546 for release 1.0
    make signoff SIGNOFF_FLAGS=--release

The package lands in `build/handoff/` (`make views` builds it alone), with a
`MANIFEST` that names the commit and each file's checksum. The chip team's
guide to it is `doc/integration.rst`, and the package's own timing is
recorded in `runs/handoff_timing.rst`.

## Release 1.1

Release 1.1 is commit cff59cd. Its power figures showed the 19 SRAMs drawing
an estimated 76.1 mW at idle in 1.0, almost all of it on their clock pins,
which were charged on every edge (`runs/memory_power.rst`). Each SRAM
wrapper now clocks its macro through a clock gate enabled only in cycles in
which the macro is selected and held off in test mode (`doc/plan.rst`,
section Memory clocks). The clock tree places each memory's clock 55 ps
ahead of the registers that drive it at SS, so that the memories' 50 ps
hold is met by the clock rather than by buffers on their inputs, and a
timing ECO stage on the routed top takes surplus hold buffers off the
near-critical port inputs (`runs/memory_clock.rst`). The APB port's pins
now stand on the north edge as one group in bit order, which the floorplan
check holds. The package's parasitics are extracted from each level's routed
DEF by the step that `tools/README.rst` names, and the package now times
within 1.0 ps of sign-off. The tile did not change.

Both levels give SIGNOFF PASS with the release bars at cff59cd, and `make
signoff SIGNOFF_FLAGS=--release` from a clean clone rebuilt both levels,
byte for byte as in the checkout (the tile as in release 1.0), signed them
off, built and timed the package and passed every check of its own in 76
minutes (`runs/release_1.1.rst`, excerpts in `runs/dnr_tile_release.txt`
and `runs/dnr_top_release.txt`).

## Targets and results

Every target of the specification, and the targets of release 1.1, are
listed below with the measured figure and the run that made it. The figures
come from the release runs at cff59cd (`runs/release_1.1.rst`, figures in
`runs/signoff.csv`). Every target is met and no item is open; the known
limits below stand beside them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | both levels | `dnr_tile`: SIGNOFF PASS, 28 checks; `dnr_top`: SIGNOFF PASS, 30 checks, with the levels, goals and record checks; both with the release bars | `signoff run --release` and `make signoff` at cff59cd |
| Core clock, setup | 1.44 GHz (694 ps) at SS, 0.63 V, 100 C, 5% OCV; release 1.1: at least +20 ps at each level and flat | tile +23.9 ps, top +28.1 ps; flat across both levels +24.0 ps; weight-chain hop from tile 8 to tile 9 around the keep-out +142.5 ps (hold +96.2 ps at FF) | sign-off slack; `runs/flat_timing.rst` |
| Hold | at SS and FF; release 1.1: at least +5 ps | tile +5.7 ps, top +7.9 ps (FF); flat +5.6 ps | sign-off slack; `runs/flat_timing.rst` |
| APB clock | 100 MHz, asynchronous | `pclk` at 10 ns; every crossing through a synchronizer or handshake, each bounded to one core period | sign-off crossings and exceptions (12 and 3 items) |
| Uncertainty | 21 ps setup, 8 ps hold | in every clock of both modes at both levels | sign-off clocks |
| Port budgets | 312 ps in (pixel, hidden state), 278 ps in (motion vectors), 347 ps out, APB 5 ns each way | as given, from the mean clock arrival at the top's registers; port-register skew 21.0 ps at the top, 14.7 ps in the tile | sign-off sdc (21 items) and clocks |
| Modes | functional, and scan shift at 100 MHz | both signed off: shift setup +6,779.5 ps (top), +7,727.9 ps (tile), hold as in functional mode; 20 chains shifted through the final netlists, 65,643 bits, 0 mismatches, no memory clocked or enabled | sign-off slack; scan-shift check |
| Outline | rectangle, 2:1 | die 552.960 x 276.480 um; tile 49.302 x 77.760 um, within the die-area goals | sign-off goals; `doc/plan.rst` |
| Utilization | tiles 68%, top 62% | tile 67.6%, top 61.6% (routed) | floorplan check |
| Channels | at most 10 um between tiles | 9.978 um across, 9.984 um between rows | floorplan check |
| Keep-out | 45 x 45 um, off centre in the tile field, where the die runs hottest | 45.000 x 45.000 um at (315.738, 106.110) um, row 2, column 3 of the field; 97.6% of the hottest tile slot's power density (rank 4 of 17) | floorplan check; `make power-map` |
| Edges | input streams west, outputs east, APB north; release 1.1: each interface one group in bit order | as specified, no pin on the south edge; APB port in 8.64 um of the north edge, every bus in bit order | floorplan check (pin sides, pin order); `doc/integration.rst` |
| Routing layers | tiles M1 to M6, top to M7 | tile to M6, top to M7 | sign-off routing |
| Static IR drop | 3% a rail, 3 mW per active SRAM | tile 0.38%, top 0.56%, against 1.5% each | sign-off ir |
| SLVT | at most 28% of cells | tile 20.8%, top 19.0%, 20.5% in all | cell-mix check |
| Power | idle at most 15%, half rate at most 60% of full load, standard cells at TT; release 1.1: full load at most 156.5 mW | 153.8 mW full load (153.4 in 1.0), idle 13.8 mW (9.0%), half rate 83.1 mW (54.1%) | `make power-figures` |
| SRAM power | release 1.1: at most 7.6 mW at idle, a tenth of 1.0's 76.1 mW | idle 2.4 mW, half rate 6.6 mW, full load 11.0 mW, estimates from typical-only views (1.0: 76.1, 76.2, 76.4); with the standard cells 16.3, 89.8 and 164.7 mW | `make power-figures`; `runs/memory_power.rst` |
| Memory hold buffers | release 1.1: on the memories' inputs at most a quarter of 1.0's | 158 against 912 (17%); 5,342 hold buffers in the top against 5,632 | `make memory-timing` on each layout; `runs/memory_clock.rst` |
| Clock gating | at least 95% of flops | tile 99.0%, top 98.0%, 98.8% in all; each SRAM behind a clock gate of its own | cell-mix check |
| Throughput | one pixel every 40 cycles | 39.69 cycles a pixel (5,080 cycles a 128-column row) | sign-off bench, `workload` |
| Reduced-strip runs | idle and half rate on one reduced strip, each under 50,000 cycles | idle 11,057 cycles, half rate 29,132 cycles | sign-off bench |
| Cells | about 14,500 a tile, 33,000 in the top, 265,000 placed | tile 13,687 synthesized and 15,614 routed; top 25,869 synthesized and 53,876 routed; 303,700 routed in all, by kind below | sign-off size; cell-mix check |
| MAC lanes | 16 planned, 8 to 16 | 16 (`LANES`) | `runs/trial_synthesis.rst` |
| SRAMs | 19: weights 3 x 256x128, line buffers 8 x 256x128, warp 8 x 256x64 | 11 `fakeram_256x128` and 8 `fakeram_256x64`, each clocked through its own gate and held inactive in test mode | sign-off macros (15 items) |
| Coverage and mutants | sign-off's bars: 90% of lines and branches, 85% of mutants, 70% in control | top 99.7% and 99.0%, mutants 30/30 and 19/20 in control; tile 98.2% and 96.2%, mutants 30/30 and 17/20 from the top bench alone (release), 100%, 100% and 20/20 with the tile's own bench | sign-off coverage and mutants; `runs/tile_bench.rst` |
| Hand-off | GDS, LEF, netlists, SPEF, power figures, model | `make views` into `build/handoff/`, with the power table, the model and its vectors; the package's timing, from its own files, within 1.0 ps of sign-off at SS and FF | `runs/handoff_timing.rst` |

The worst paths of each level and mode are in `runs/worst_paths.rst`.

## Cells by kind

The specification estimates about 265,000 cells placed. The routed design
holds 303,700 cells without taps, because design repair adds 28,796
buffers on long and heavily loaded nets, 20,108 of them in the top, and
hold repair adds 19,982, 14,640 of them in the tiles. The table counts every
routed cell but fill and decaps, from the final layouts of both levels
(`make top-mix`, which writes it to `build/checks/dnr_top/cell_kinds.md`).

| Kind | 1.0 `dnr_top` | 1.1 `dnr_top` | `dnr_tile` | 1.0 whole design | 1.1 whole design |
|---|---:|---:|---:|---:|---:|
| Logic | 15,802 | 14,897 | 10,698 | 186,970 | 186,065 |
| Flops | 9,033 | 9,033 | 2,709 | 52,377 | 52,377 |
| Clock gates | 310 | 329 | 97 | 1,862 | 1,881 |
| Clock tree | 1,052 | 1,181 | 236 | 4,828 | 4,957 |
| Design repair | 19,782 | 20,108 | 543 | 28,470 | 28,796 |
| Setup repair | 632 | 2,646 | 115 | 2,472 | 4,486 |
| Hold repair | 5,632 | 5,342 | 915 | 20,272 | 19,982 |
| Port buffers | 224 | 266 | 301 | 5,040 | 5,082 |
| Tie cells | 55 | 74 | 0 | 55 | 74 |
| **Cells without taps** | **52,522** | **53,876** | **15,614** | **302,346** | **303,700** |
| Tap cells | 20,054 | 20,054 | 701 | 31,270 | 31,270 |
| **All cells** | **72,576** | **73,930** | **16,315** | **333,616** | **334,970** |

The whole design is the top and sixteen tiles. Design repair holds the
buffers that the router's repair names `rebuffer`, which placement's design
repair makes nearly all of, with the `max_length` and `load_slew` buffers.
Setup repair holds the `remap`, `split` and `clone` cells, and cells that it
only resized stay logic.

## RTL freeze

The RTL is frozen from this commit on, with the outline above (derived in
`doc/plan.rst`, section RTL freeze). A later change to `rtl/` needs a reason
from a sign-off report, the design review or a failing test, and coverage
runs in CI from here on. Two changes have been made since. The first, which
holds every SRAM inactive in test mode, has its reason in finding F4 of the
design review (`runs/block_review.rst`). The second, in release 1.1, puts a
clock gate in front of each SRAM, with its reason in the 1.0 power figures
(`runs/memory_power.rst`).

## Known limits

- The keep-out is judged against the field's slots (`runs/freeze.rst`).
  The die's hottest 50 um window, at (222, 132) um, lies in tile 10 at the
  field's west end, in row 2 like the keep-out.
- The memories' power is an estimate from typical-only views. The power
  targets count standard cells only, as the specification states them.
- The memories' hold is met by a clock arrival measured against the mean
  of the registers that drive each memory, so the pixel ring, whose
  write-data registers are clocked ahead of that mean, keeps 79 hold
  buffers (`runs/memory_clock.rst`).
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
| `make views` | the hand-off package in `build/handoff/`: each level's GDS, LEF, Liberty per corner, netlist, SPEF and stand-alone SDC of each mode, the power table, the model with its vectors, the integration notes and a manifest of checksums (`doc/integration.rst`) |
| `make handoff-timing`, `make handoff-compare` | timing of the package from its own files and the kit's libraries at SS, TT and FF, and its slack against each level's sign-off |
| `make layout-tables` | the pin, supply, macro and keep-out tables of the integration notes, from the routed top |
| `make flat-timing` | timing of the top with its tiles flat, at SS and FF in both modes (`FLAT_SOURCE=signoff` reads the sign-off's netlists and parasitics) |
| `make flat-compare` | flat timing against each level's own sign-off, after both whole runs |
| `make signoff` | both levels rebuilt to GDS, sign-off of each, flat timing against both, the project's own checks and the hand-off package with its timing (`SIGNOFF_FLAGS=--release` applies the release bars) |
| `make tile-equiv`, `make top-equiv` | equivalence of each level's last netlist with the RTL |
| `make memory-timing` | each memory's clock arrival against the registers that drive it, its slacks and the hold buffers on its inputs, on the routed top (`MEMORY_DB` and `MEMORY_SPEF` name another layout) |
| `signoff run signoff/NAME.toml` | the sign-off of one level (`dnr_tile` first, then `dnr_top`) |

CI runs `.ci/run`, which installs the Python packages and calls `make
check`, within the 30 minutes that it aims at: it took 22 minutes (1,315 s)
on a clean clone of a1ec2bc with an empty HOME, and 25 minutes (1,497 s)
at cff59cd beside a release build. The bench runs take about 55 s in all, above the 40 s
that the sign-off advises, because the reset and warp runs cover every reset
phase and vector range that the specification fixes.

The documents are in `doc/`: the interface specification
(`doc/interface.rst`), the implementation plan (`doc/plan.rst`), the
integration notes (`doc/integration.rst`), the floorplan, the timing budgets,
the verification and the design review.
