# Arugula-DNR denoiser

The denoiser cleans one plane of an interventional X-ray fluoroscopy sequence
with a fixed six-layer recurrent convolutional network. It takes the image in
128-column strips on AXI4-Stream, warps the previous frame's hidden state by
the motion vectors with bilinear interpolation, runs the network in INT8 on
sixteen MAC tiles, and returns the denoised pixel and the new hidden state
at a 1.44 GHz clock: one pixel every 39.7 cycles in a 128-column strip, and
42.3 cycles a pixel over a whole frame (Known limits). It is hardened in ASAP7 in two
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
| 1.2 | d34b3ef | repair cells cut at their causes (275,197 routed cells against 303,700), interrupt events kept across a core reset and APB accesses closed before the APB reset, the package's constraints and timing for each corner; full-load power missed by 0.6 mW | `runs/release_1.2.rst`, `runs/reset_mend.rst` |

Each release is rebuilt, signed off and packaged from its commit:

    git checkout d34b3ef        # or cff59cd for release 1.1, f54d546 for 1.0
    make signoff SIGNOFF_FLAGS=--release

The package lands in `build/handoff/` (`make views` builds it alone), with a
`MANIFEST` that names the commit and each file's checksum. The chip team's
guide to it is `doc/integration.rst`, and the package's own timing is
recorded in `runs/handoff_timing.rst`.

## Release 1.2

Release 1.2 is declared at d34b3ef. `make signoff SIGNOFF_FLAGS=--release`
from a clean clone of that commit, with an empty HOME, gave SIGNOFF PASS for
`dnr_tile` (27 checks) and `dnr_top` (29 checks) with the release bars, and
passed every step of the project's own, in 85 minutes
(`runs/reset_mend.rst`; excerpts in `runs/release_1.2.txt`). Of its own
targets, the standard-cell power at full load is missed: 150.6 mW against
150.0 mW, after the attempts that `runs/release_1.2.rst` lists, whose best
was 150.2 mW on the candidate d9850cc.

Since release 1.1 the function changed in one place, and the layout flow
took out most of the repair cells at their causes (`runs/release_1.2.rst`,
with the 1.1 classes in `runs/repair_cells.rst`):

- A core reset no longer drops an interrupt event that the core raised
  before the reset acts, and an APB access that is under way as `presetn`
  falls completes only after the APB reset (`runs/reset_mend.rst`). The top
  was laid out again for it.
- The layout tool's stock placement cured every net into or over a
  hardened block, and the resets, against noise from their neighbours,
  which neither the specification nor sign-off asks for. With the cures off
  in the top's placement settings (`tools/README.rst`), the top's
  design-repair buffers fell from 20,108 to 4,401. The scan enable gets a
  tree of its own by place (600 buffers in three levels).
- The clock tree stage stitches each scan chain again by clock arrival,
  with the same flops, ports and lengths, so the scan hops no longer run
  between clock gates' branches that the tree clocks apart.
- The tile's chain outputs must hold 30 ps past its mean clock arrival, and
  its chain and hub inputs are credited with 20 ps of hold, which the top's
  sign-off and flat timing check on every hop (`doc/timing.rst`). Each tile
  holds 320 hold buffers instead of 915.
- The clock tree stage balances the tiles' trunk after the memory clock
  gates have moved and after legalization, and again on the routed wires.
  The timing ECO gives the clock path of port registers that the routed
  tree clocks late SLVT cells, which keeps them within sign-off's bound of
  34.7 ps.
- The hand-off package carries constraints for each mode and corner, and
  its timing agrees with sign-off within 1.8 ps (`runs/handoff_timing.rst`).

Standard-cell power at full load is 150.6 mW (153.8 mW in 1.1). The tiles
hold 90% of it, in their flops, logic and clock trees, and none of the
changes tried on them gained (`runs/release_1.2.rst`, section Targets of
this release).

## Since release 1.2

The framing of each input transfer is now checked at its port, ahead of the
input buffers, so that a misplaced transfer still held in a buffer when a
core reset acts sets `FRAMING` (the bench run `held_framing`, which failed
before the change; `runs/framing_mend.rst`). The interface specification
gives the hidden-state lead as ten rows and two transfers. The top was laid
out again, and its flow now repairs slew and capacitance on the nets that
`test_mode` holds constant, which sign-off judges as if they switched. The
new layout came from the flow alone, so no ECO script or metal patch stands
outside it.

The sign-off of the layout of 974ee6f gave SIGNOFF PASS for `dnr_tile`
(28 checks) and `dnr_top` (30 checks) with the ordinary bars, and every
step of the project's own passed. The tile's run came from `make signoff`,
and the top's run and the later steps of `make signoff` were run by the same
commands on the same build, after a stopped earlier run had left files in
the top's sign-off folder (`runs/framing_mend.rst`; excerpts in
`runs/framing_mend.txt`). The top's hold at FF is +1.4 ps, which meets the
specification but misses the +5 ps that releases 1.1 and 1.2 set.
Standard-cell power at full load is 149.9 mW, within release 1.2's
150.0 mW, which release 1.2 itself missed.

## Targets and results

Every target of the specification, and the targets of releases 1.1 and
1.2, are listed below with the measured figure and the run that made it.
The figures come from the sign-off of the layout of 974ee6f
(`runs/framing_mend.rst`), release 1.2's from its clean-clone release run at
d34b3ef (`runs/reset_mend.rst`), and the signed-off figures of release 1.1
are in `runs/release_1.1.rst`. Every target of the specification is met but
the throughput, which the 128-column strips meet and a whole frame misses.
Of the targets of releases 1.1 and 1.2, the top's hold at FF is missed: +1.4
ps against +5 ps.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | both levels | SIGNOFF PASS at both levels: `dnr_tile` 28 checks, `dnr_top` 30 checks (974ee6f); with the release bars, 27 and 29 checks at d34b3ef (release 1.2) and cff59cd (release 1.1) | the steps of `make signoff` at 974ee6f (`runs/framing_mend.rst`); `make signoff SIGNOFF_FLAGS=--release` at d34b3ef and cff59cd |
| Core clock, setup | 1.44 GHz (694 ps) at SS, 0.63 V, 100 C, 5% OCV; releases 1.1 and 1.2: at least +20 ps at each level and flat | +26.8 ps tile, +26.4 ps top; flat across both levels +26.8 ps; weight-chain hop from tile 8 to tile 9 around the keep-out +216.7 ps (hold +83.5 ps at FF) | sign-off slack; `make flat-compare` |
| Hold | at SS and FF; releases 1.1 and 1.2: at least +5 ps | tile +7.4 ps (TT; +8.3 ps at FF), top +1.4 ps (FF), missing the releases' +5 ps; flat +1.5 ps. The worst path runs from `m_pix_tready` to `pix_row_seen`, whose clock arrives 53 ps after the registers' mean | sign-off slack; `make flat-compare` |
| APB clock | 100 MHz, asynchronous | `pclk` at 10 ns; every crossing through a synchronizer or handshake, each bounded to one core period | sign-off crossings and exceptions (13 and 3 items) |
| Uncertainty | 21 ps setup, 8 ps hold | in every clock of both modes at both levels | sign-off clocks |
| Port budgets | 312 ps in (pixel, hidden state), 278 ps in (motion vectors), 347 ps out, APB 5 ns each way | as given, from the mean clock arrival at the top's registers; port-register skew 20.7 ps at the top, 15.0 ps in the tile | sign-off sdc (21 items) and clocks |
| Modes | functional, and scan shift at 100 MHz | both signed off: shift setup +6,849.1 ps (top), +7,754.2 ps (tile), hold as in functional mode; 20 chains shifted through the final netlists, 65,607 bits, 0 mismatches, no memory clocked or enabled | sign-off slack; scan-shift check |
| Outline | rectangle, 2:1 | die 552.960 x 276.480 um; tile 49.302 x 77.760 um, within the die-area goals | sign-off goals; `doc/plan.rst` |
| Utilization | tiles 68%, top 62% | tile 66.5%, top 60.4% (routed), outlines unchanged | floorplan check |
| Channels | at most 10 um between tiles | 9.978 um across, 9.984 um between rows | floorplan check |
| Keep-out | 45 x 45 um, off centre in the tile field, where the die runs hottest | 45.000 x 45.000 um at (315.738, 106.110) um, row 2, column 3 of the field; 96.6% of the hottest tile slot's power density (rank 5 of 17) | floorplan check; `make power-map` |
| Edges | input streams west, outputs east, APB north; release 1.1: each interface one group in bit order | as specified, no pin on the south edge; APB port in 8.64 um of the north edge, every bus in bit order | floorplan check (pin sides, pin order); `doc/integration.rst` |
| Routing layers | tiles M1 to M6, top to M7 | tile to M6, top to M7 | sign-off routing |
| Static IR drop | 3% a rail, 3 mW per active SRAM | tile 0.39%, top 0.44%, against 1.5% each | sign-off ir |
| SLVT | at most 28% of cells | tile 19.7%, top 14.8%, 19.1% in all | cell-mix check |
| Power | idle at most 15%, half rate at most 60% of full load, standard cells at TT; release 1.2: full load at most 150.0 mW | 149.9 mW full load (149.905; 150.6 in 1.2, 153.8 in 1.1); idle 13.0 mW (8.7%), half rate 80.8 mW (53.9%) | `make power-figures` |
| SRAM power | release 1.1: at most 7.6 mW at idle, a tenth of 1.0's 76.1 mW | idle 2.4 mW, half rate 6.9 mW, full load 11.5 mW, estimates from typical-only views (1.0: 76.1, 76.2, 76.4); with the standard cells 15.4, 87.7 and 161.4 mW | `make power-figures`; `runs/memory_power.rst` |
| Memory hold buffers | release 1.1: on the memories' inputs at most a quarter of 1.0's | 51 against 912 (6%); 2,220 hold buffers in the top | `make memory-timing` on each layout; `runs/memory_clock.rst` |
| Clock gating | at least 95% of flops | tile 99.0%, top 98.0%, 98.8% in all; each SRAM behind a clock gate of its own | cell-mix check |
| Throughput | one pixel every 40 cycles | missed over a frame: 44,337,848 cycles a 1,024 x 1,024 frame against the detector's 41,943,040, 42.28 cycles a frame pixel (5.7% over); 64-column strip 2,648 cycles a row (41.38 a pixel); 128-column strips 5,080 (39.69 a pixel) | `make frame-cycles`; `make throughput` (RTL, every row); sign-off bench, `workload`; `runs/throughput.rst` |
| Reduced-strip runs | idle and half rate on one reduced strip, each under 50,000 cycles | idle 11,057 cycles, half rate 29,132 cycles | sign-off bench |
| Cells | about 14,500 a tile, 33,000 in the top, 265,000 placed; release 1.2: at most 288,000 routed, the top's design repair at most 10,000, each tile's hold buffers at most 400 | tile 13,687 synthesized, 14,490 placed and 15,012 routed; top 25,662 synthesized, 30,794 placed and 34,029 routed; 262,634 placed and 274,221 routed in all, by kind below; the top's design repair 4,337, each tile's hold buffers 320 | sign-off size; cell-mix check |
| MAC lanes | 16 planned, 8 to 16 | 16 (`LANES`) | `runs/trial_synthesis.rst` |
| SRAMs | 19: weights 3 x 256x128, line buffers 8 x 256x128, warp 8 x 256x64 | 11 `fakeram_256x128` and 8 `fakeram_256x64`, each clocked through its own gate and held inactive in test mode | sign-off macros (15 items) |
| Coverage and mutants | sign-off's bars: 90% of lines and branches, 85% of mutants, 70% in control | top 99.7% and 99.0%, mutants 30/30 and 19/20 in control; tile 98.2% and 96.2%, mutants 30/30 and 17/20 from the top bench alone (release), 100%, 100% and 20/20 with the tile's own bench | sign-off coverage and mutants; `runs/tile_bench.rst` |
| Hand-off | GDS, LEF, netlists, SPEF, power figures, model | `make views` into `build/handoff/`, with the power table, the model and its vectors; the package's timing, from its own files, within 2.2 ps of sign-off on all 16 slacks at SS and FF (974ee6f; 1.8 ps at d34b3ef) | `make handoff-compare`; `runs/handoff_timing.rst` |

The worst paths of each level and mode are in `runs/worst_paths.rst`.

## Cells by kind

The specification estimates about 265,000 cells placed. The placed design
holds 262,634 cells without taps and the routed design 274,221, against
303,700 in release 1.1. Design repair adds 12,401 buffers, 4,337 of them in
the top, and hold repair 7,340, 5,120 of them in the tiles. The table counts
every routed cell but fill and decaps, from the final layouts of both levels
at 974ee6f (`make top-mix`, which writes it to
`build/checks/dnr_top/cell_kinds.md`). The 1.1 columns come from its release
layouts.

| Kind | 1.1 `dnr_top` | `dnr_top` | 1.1 `dnr_tile` | `dnr_tile` | 1.1 whole design | Whole design |
|---|---:|---:|---:|---:|---:|---:|
| Logic | 14,897 | 15,614 | 10,698 | 10,667 | 186,065 | 186,286 |
| Flops | 9,033 | 9,029 | 2,709 | 2,709 | 52,377 | 52,373 |
| Clock gates | 329 | 329 | 97 | 97 | 1,881 | 1,881 |
| Clock tree | 1,181 | 1,160 | 236 | 236 | 4,957 | 4,936 |
| Scan enable tree | 0 | 587 | 0 | 0 | 0 | 587 |
| Design repair | 20,108 | 4,337 | 543 | 504 | 28,796 | 12,401 |
| Setup repair | 2,646 | 355 | 115 | 178 | 4,486 | 3,203 |
| Hold repair | 5,342 | 2,220 | 915 | 320 | 19,982 | 7,340 |
| Port buffers | 266 | 324 | 301 | 301 | 5,082 | 5,140 |
| Tie cells | 74 | 74 | 0 | 0 | 74 | 74 |
| **Cells without taps** | **53,876** | **34,029** | **15,614** | **15,012** | **303,700** | **274,221** |
| Tap cells | 20,054 | 20,054 | 701 | 701 | 31,270 | 31,270 |
| **All cells** | **73,930** | **54,083** | **16,315** | **15,713** | **334,970** | **305,491** |

The whole design is the top and sixteen tiles. Design repair holds the
buffers that the layout tool's repairs name `rebuffer`, `max_length` and
`load_slew`. Setup repair holds the `remap`, `split` and `clone` cells, and
cells that it only resized stay logic. The scan enable tree is the top's own
tree for `scan_en`.

## RTL freeze

The RTL is frozen from this commit on, with the outline above (derived in
`doc/plan.rst`, section RTL freeze). A later change to `rtl/` needs a reason
from a sign-off report, the design review or a failing test, and coverage
runs in CI from here on. Four changes have been made since. The first, which
holds every SRAM inactive in test mode, has its reason in finding F4 of the
design review (`runs/block_review.rst`). The second, in release 1.1, puts a
clock gate in front of each SRAM, with its reason in the 1.0 power figures
(`runs/memory_power.rst`). The third keeps the interrupt events across a
core reset and closes APB accesses before the APB reset, with its reason in
the bench runs `reset_events` and `apb_reset`, which failed without it
(`runs/reset_mend.rst`). The fourth checks the framing of each input
transfer at its port, ahead of the input buffers, so that a misplaced
transfer still held in a buffer when a core reset acts sets `FRAMING`. Its
reason is the bench run `held_framing`, which failed without it
(`runs/framing_mend.rst`).

## Known limits

- One pixel every 40 cycles is missed over a whole frame. A 1,024 x 1,024
  frame takes 44,337,848 cycles against the detector's 41,943,040 (30.8 ms
  against 29.1 ms), 42.28 cycles a frame pixel, and the 64-column strip
  takes 41.38 cycles a pixel. The 8-column overlap of the strips adds 6.25%
  to the pixels, and the 216 cycles that a row waits at its six layer
  changes do not shrink with the width, so they weigh twice as much a pixel
  in the 64-column strip. Even with no wait, the tiles need 38 cycles a
  strip pixel, 40.38 a frame pixel (`runs/throughput.rst`).
- The keep-out is judged against the field's slots (`runs/freeze.rst`).
  The die's hottest 50 um window, at (222, 132) um, lies in tile 10 at the
  field's west end, in row 2 like the keep-out.
- The memories' power is an estimate from typical-only views. The power
  targets count standard cells only, as the specification states them.
- The memories' hold is met by a clock arrival measured against the mean
  of the registers that drive each memory. The memories' inputs keep 51
  hold buffers, 19 of them at weight bank 1 and 18 at line-buffer bank 7,
  whose cause on this layout was not traced (`make memory-timing`;
  `runs/memory_clock.rst` for release 1.1).
- The top's hold at FF, +1.4 ps in sign-off, misses the +5 ps of releases
  1.1 and 1.2, although the flow's own timing read +7.6 ps. The worst path
  runs from the input `m_pix_tready` to `pix_row_seen`, whose clock arrives
  53 ps after the registers' mean, and sign-off's input delays count from
  another reference register than the flow's. It was not mended
  (`runs/framing_mend.rst`).
- At idle the tiles draw 9.4 of the 13.0 mW of standard-cell power.
- Neither the flow nor sign-off analyses noise or crosstalk, and since
  release 1.2 the top's layout no longer carries the layout tool's noise
  cures on the nets into and over the tiles and memories.
- The top's placement starts anew whenever the tile's views change, and its
  timing moved by up to 16 ps of setup between such rebuilds in release
  1.2's trials (`runs/release_1.2.rst`). Flat setup reads 0.4 ps above the
  top's own sign-off, within the flat compare's tolerance of 3.0 ps.
- `test_mode` must be low in functional operation: while it is high, no
  memory is read or written (the interface specification, section Test
  mode).
- The bench's eight runs took 79 s of simulation in all in the sign-off
  run of 974ee6f, with other jobs beside it, above the 40 s that the
  sign-off advises, which slows its gate-level and mutant checks.
- Synthesis warns that some memory addresses are unknown after power-up,
  before the first reset, behind the collector's selection registers, which
  the reset clears.

## Using the repository

You need the installed `signoff` command (the project's sign-off), Python 3
with NumPy and pytest, the open tools of the flow (OpenROAD, OpenSTA, KLayout) and the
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
| `make frame-cycles`, `make throughput` | strip and frame cycles from the sequencer's phase schedule, and every output row of the RTL against them (`runs/throughput.rst`) |
| `make memory-timing` | each memory's clock arrival against the registers that drive it, its slacks and the hold buffers on its inputs, on the routed top (`MEMORY_DB` and `MEMORY_SPEF` name another layout) |
| `signoff run signoff/NAME.toml` | the sign-off of one level (`dnr_tile` first, then `dnr_top`) |

CI runs `.ci/run`, which installs the Python packages and calls `make
check`, and aims at 30 minutes: it took 22 minutes (1,315 s)
on a clean clone of a1ec2bc with an empty HOME, 25 minutes (1,497 s)
at cff59cd beside a release build, 25 minutes (1,475 s) at 00d067e and
23 minutes (1,409 s) at ab8e53c, both beside a release build, and 27
minutes (1,649 s) at d34b3ef beside a release build, and 47 minutes (2,817
s) at a64f869 beside the sign-off of the top. The bench runs take longer
than the 40 s that the sign-off advises, because the reset and warp runs
cover every reset phase and vector range that the specification fixes.

The documents are in `doc/`: the interface specification
(`doc/interface.rst`), the implementation plan (`doc/plan.rst`), the
integration notes (`doc/integration.rst`), the floorplan, the timing budgets,
the verification and the design review.
