# Mevagissey-RFE read front end, release 1.0

Mevagissey-RFE is the read front end of one actuator of a two-reader TDMR
hard-disk SoC, on ASAP7 at 1.5 GHz. Two readers each deliver two 7-bit ADC
samples per cycle. The block aligns them down-track, interpolates both onto
the symbol grid with coupled timing loops, combines them in one adaptive
20-tap-per-reader equalizer with sign-sign LMS, and demodulates the servo
fields. Contexts for 128 bands live in ten 256x64 macros and are switched on
servo-gate edges; a register-ring node on its own 200 MHz clock loads them.
The block is one flat level, `rfe`, with 12 SRAM macros, and the SoC
carries two instances of it.

![Cells of rfe by unit and macros by function in the final layout, drawn by make pictures with runs/rfe_density.png and runs/rfe_routed.png](runs/rfe_placement.png)

The placement picture above, the wire density (`runs/rfe_density.png`) and
the routing (`runs/rfe_routed.png`) are drawn from the final layout by
`make pictures`. The specification is in `doc/` (datasheet `spec.rst`,
`interface.rst`, `integration.rst`, `design_review.rst`), the run records
are in `runs/`, and the hand-off views are in `views/`.

## Release 1.0

Release 1.0 is commit c98155f, tagged `v1.0`, with the layout of run 014.
Its release run (run 015) rebuilt it from a clean clone with `build/`
empty, ran the whole sign-off with the release bars and the own checks, and
ended in **SIGNOFF PASS** (30 checks, record included) in 18 minutes. It
reproduced run 014's layout byte for byte and every sign-off figure, so the
figures below hold for the release. The later commits on the branch change
documents only.

## Targets and results

Every figure below comes from run 014: `make final` at commit ed4c39a and
the whole sign-off with `--record` on that layout (both modes, SS, TT and
FF), with the own checks and `make margins` on the same layout. Sign-off
timing uses extracted parasitics, 5% OCV and typical-only SRAM views with
10% derate, so every figure that rests on the SRAMs is an estimate.

| Target | Limit | Measured |
|---|---|---|
| Setup, `clk_core` 0.6667 ns, func SS | 0 ps | +15.6 ps (`afe_adc_b[6]` into its port register) |
| Setup inside the block, func SS | 0 ps | +19.1 ps (equalizer row a, `runs/path_groups.rst`) |
| Hold, FF, both modes | 0 ps | +11.0 ps |
| Detector samples per cycle | at least 1.96 | 1.9612 (bench workload) |
| Interpolator input to phase update | at most 14 cycles | 13, one hold inside (bench) |
| Servo-gate edge to new context | at most 8 cycles | 6 (bench) |
| SLVT share of cells | at most 35% | 22.2% (LVT 30.7%, RVT 47.1%) |
| Static drop per rail, stated bump alignment | at most 3% | VDD 1.20%, VSS 1.77% |
| Static drop, every supported alignment | at most 3% | at most 1.77% (integration notes, section 5) |
| Outline | 1.6:1 at 63% | 196.9 x 123.1 um core, 1.600:1 (frozen); 64.3% placed, 65.7% routed |
| Die area | 24,900 to 24,943 um2 | 24,943 um2 |
| Router and DRC markers | 0 | 0 and 0 |
| Port registers about the mean register arrival | within 30 ps | 6.9 ps (SS), 10.4 ps (FF) |
| Clock insertion to the mean register arrival, `clk_core` | published | 208 ps (SS), 132 ps (FF) |
| Clock-pin slew at TT | at most 60 ps | 33.1 ps |
| Bench runs | 12 of 12 | 12 pass, on RTL and on both netlists |
| Coverage, lines and branches | 90% | 99.2% and 96.5% |
| Mutants caught, all and control | 85% and 70% | 96.7% and 100% |
| Power, workload at TT | | 109.65 mW, of which the clock tree 5.74 mW |
| Synthesized cells | about 48,500 planned, at most 97,000 | 48,472 at `EQ_TAPS` = 20 |
| Spare cells | about 1% | 600 in 40 groups (1.2%) |

## Status

Run 014 gave **SIGNOFF PASS** (29 checks passed; frozen, antenna, levels and
faults do not apply, and the record was written by that run), and every own
check passed on the same layout. `signoff/pending` is empty. The release
run (run 015, `runs/015_release.rst`) passed with the release bars.

Closed in this release (runs 010 to 014):

- the clock tree is planned in the datasheet's section 2.4 and built by the
  flow's own hook: an SLVT trunk on M6 and M7 under a wide rule, LVT
  leaves, copies of spread clock gates, and a branch of its own for each
  macro, which took `clk_core` insertion from 281 to 208 ps at SS and the
  hold buffers from 3,382 to 2,025 (run 010);
- the power grid has M8 and M9 straps of each net every 5.4 um, so the
  drop stays under 1.8% at each of the 14 supported bump alignments, two
  orientations included, and the feed points are generated from the layout
  by `make bumps` (run 011);
- the margin of each path group is tabled in `runs/path_groups.rst` by
  `make margins`, and the AFE inputs' hold padding is trimmed to the flow's
  hold margin (run 012);
- the two tap rows interleave over their macros as the datasheet's
  floorplan plans them (run 013);
- 40 groups of spare cells are placed for metal-only fixes, with a
  generated table;
- the hand-off views, the scan chain table, the spare-cell table and a
  manifest of the build products are committed in `views/`, and sign-off
  proves the committed views equal to a rebuild;
- the integration notes cover two instances: placement grid and
  orientations, clocks, resets and ring order, drop per alignment, port
  budgets and scan;
- the open timer now times the registers behind the clock gates in shift
  mode from the hand-off constraints, and the reset inputs' setup-only arcs
  are explained (integration notes, section 1);
- the planned size is the measured one, and the lock's 97,000 cells is
  twice it.

Still open:

- review case RS-6: the ring node takes a request in the first two or three
  ring cycles of a core reset, and then reports it failed;
- review case RS-9: after the servo gate rises, the SAM search uses the
  previous context's pattern for 5 cycles;
- review case SP-9 (not adopted): the odd output of a pair uses the pair's
  phase, so it sits up to 0.01 sample early at the highest frequency;
- gate levels below 10 cycles have no context-load bound, and the bench runs
  them without asserting one;
- the macros' clock arrival against the flip-flops around them was not
  measured apart (review case CR-6);
- no metal-only fix has been made with the spares, and the rules for using
  a spare flip-flop are untested (review cases SC-1, SC-2, SC-7), and the
  spare table gives no slack for each group (SC-13);
- the top trial leaves the supplies unjoined, and the drop at bump offsets
  rounded to the track grid was not analysed (integration notes, sections
  6 and 8);
- the committed Liberty views are still those of run 014, written on
  `rfe.spef`, the layout tool's own extraction, which puts the SS insertion of
  `clk_core` 12.6 ps later than sign-off's parasitics do. `make handoff` now
  writes the views on sign-off's parasitics, while `rfe.spef` and the
  constraint views still come from the layout tool's extraction, and which
  extraction is nearer the real clock trunk was not settled (integration
  notes, section 1);
- no scan patterns or fault coverage were made.

Flat timing across a hierarchy does not apply: the block is one flat level.

**RTL freeze** was declared after run 005 on the RTL of commit e01843b. The
RTL changed once since, at commit e94e1e5, for review cases RS-5 and RS-7
(run 009). The outline derived at freeze is kept: a 196.938 x 123.120 um core
(1.600:1) in a 199.098 x 125.280 um die, as the datasheet's section 9.5
gives. An RTL change needs a reason from a report, a review or a failing
test.

## Hand-off

`make handoff` writes every view from the final layout into `build/handoff`,
and `make views` copies the text views into `views/`, where they are
committed:

| File | View |
|---|---|
| `views/rfe.lef` | abstract of the routed block |
| `views/rfe_SS.lib`, `views/rfe_FF.lib` | timing models at SS and FF, each from a session of its own |
| `views/rfe_func.sdc`, `views/rfe_shift.sdc` | constraints of both modes with their reference registers |
| `views/rfe_scan.txt` | scan chains, enable and synchronizer stages |
| `views/rfe_spares.txt` | spare cells with master, location and use, and the slack around each group |
| `views/MANIFEST` | size and sha256 of the GDS, netlist, SPEF and DEF, and the commit that built them |

The GDS, netlist, SPEF and DEF stay build products of `make handoff`. The
integration notes (`doc/integration.rst`) say how to place, clock, reset,
feed and test two instances from these views.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench, mutants
and coverage through the sign-off command, the flow to GDS with its ECO
stage, the floorplan, route, Vt, clock and bump-file checks (each also on a
bad input), the scan shift simulation through every chain, the four-state
reset simulation, the early constraint check, the equivalence proof of the
final netlist, the hand-off views with their read-backs, the proof that the
committed views equal the rebuilt ones, the top-level route trial, and the
proof of the surviving mutant. CI took 15 minutes on a clean clone of
commit c98155f.

From a clean clone, `make` rebuilds every result from committed files into
`build/`, hand-off views and pictures included. `make signoff` rebuilds,
runs the whole sign-off and then the own checks, and `make release` does
the same with the release bars (`signoff run signoff/rfe.toml --release`),
under which nothing may be open. `make margins` writes the margin table,
and `make ir_alignments` runs the static drop at every supported bump
alignment.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts on ASAP7, OpenROAD, the open timer `sta`, KLayout,
Verilator, Yosys and Python 3. The synthesis, layout, simulation and
equivalence tools and how each step uses them are described in
`tools/README.rst`.
