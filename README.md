# Mevagissey-RFE read front end, release 2.3

Mevagissey-RFE is the read front end of one actuator of a two-reader TDMR
hard-disk SoC, on ASAP7. Two readers each deliver two 7-bit ADC samples per
cycle. The block aligns them down-track, interpolates both onto the symbol
grid with coupled timing loops, combines them in one adaptive equalizer
with sign-sign LMS, and demodulates the servo fields. Contexts for 128
bands live in SRAM macros and are switched on servo-gate edges, and a
register-ring node on its own 200 MHz clock loads them. The block is one
flat level, `rfe`, and the SoC carries two instances of it. It is built in
four configurations from one RTL:

| Configuration | Taps per reader | `clk_core` | Macros | Sign-off | Hand-off views |
|---|---|---|---|---|---|
| `rfe` (release 1.x) | 20 | 1.5 GHz | 12 | `signoff/rfe_release.toml` | `views/` |
| `rfe18` (release 2.0) | 18 | 1.5 GHz | 11 | `signoff/rfe18.toml` | `views/rfe18/` |
| `rfe18_power` (release 2.1), macro clock gates | 18 | 1.5 GHz | 11 | `signoff/rfe18_power.toml` | `views/rfe18_power/` |
| `rfe18_1600` (release 2.2), speed grade | 18 | 1.6 GHz | 11 | `signoff/rfe18_1600.toml` | `views/rfe18_1600/` |

![Cells of rfe by unit and macros by function in the release layout, drawn by make pictures with runs/rfe_density.png and runs/rfe_routed.png](runs/rfe_placement.png)

The pictures of each layout (`runs/*_placement.png`, `*_density.png`,
`*_routed.png`) are drawn by `make pictures` and the `_pictures` target of
each configuration. The specification is in `doc/` (datasheet `spec.rst`,
`interface.rst`, `integration.rst`, `design_review.rst`), and the run
records are in `runs/`.

## Release 2.3

Release 2.3 is commit d0bfec5. It repairs the write-back of adapted taps in
the shared RTL and lays out all four configurations again.

- **Write-back of each tap word.** A ring write to one tap word of the data
  entry in use used to disarm the write-back of the whole entry, so the
  adaptation of every other tap word was lost at the next servo gate. The
  write-back is now armed for each tap word (datasheet, section 7.3;
  interface specification, sections 2 and 4): a data load arms every word,
  a servo load and a core reset disarm all, a ring write disarms its own
  word, and a switch writes back only the armed words. `test=switch` of the
  locked bench checks both a one-word write and writes to every word, and
  fails on the old RTL. The change was reviewed (design review, section
  12, cases WB-1 to WB-11).
- **New layouts.** Each configuration is laid out again from synthesis with
  its released scripts, and keeps the pins of its committed abstract
  (`flow/place_keep_pins.tcl`), so every `rfe.lef` is unchanged. Release
  1.x was an ECO on release 1.0's layout, whose RTL the repair replaces, so
  it is now a new layout of its patched sources (`build/rfe/src`), handed
  over with sign-off's extraction like the rfe18 configurations.
- **Bench.** The placed servo fields and their checks (run 035) apply to
  every configuration (`eco/bench_marks.patch`), so the workload at 1.5 GHz
  decodes and requires 6 marks and 6 results in its 6 wedges, where it
  found 4 before. Each 1.5 GHz configuration runs the bad-input case of the
  stimulus check (`make marks_case`, `make rfe18_marks_case`, `make
  rfe18_power_marks_case`).
- **Specification.** Seven statements of the interface specification and
  the datasheet were added or corrected (handshake edges and hold times,
  ring reset, NODE and control-register reads, the servo gate at 0, marks
  after a change of alignment delay).

Each configuration's whole sign-off with `--record` ended **SIGNOFF PASS**
(run 038, `runs/038_release_2_3_signoff.rst`). The release run (run 039,
`runs/039_release_2_3.rst`) cloned d0bfec5 into a build folder that started
empty and ran `make release` once, to exit 0 in 151 minutes: all four
configurations from synthesis to their hand-off views ended **SIGNOFF PASS**
under the release bars (29 checks each, the record within 2% of run 038),
every own check passed and every bad input failed as it must, and the four
layouts equal those of run 038 (12 of 12 files). **Release 2.3 is signed
off.** The commits after d0bfec5 change documents and run records, and
make the shift simulation depend on the final netlist that it reads (commit
7b127f4), which the release run built earlier by its order and CI did not.

## Results

Figures come from the whole sign-off of each configuration in run 038
(`signoff run ... --record`, both modes, SS, TT and FF) and the own checks
on the same layouts. Sign-off timing uses extracted parasitics, 5% OCV and
typical-only SRAM views with 10% derate, so every figure that rests on the
SRAMs is an estimate.

| Target | Limit | rfe (release 1.x) | rfe18 | rfe18_power | rfe18_1600 |
|---|---|---|---|---|---|
| `clk_core` period | 0.6667 ns, 0.625 ns for the speed grade | 0.6667 ns | 0.6667 ns | 0.6667 ns | 0.625 ns |
| Setup, func SS | 0 ps | +15.2 ps | +17.4 ps | +17.4 ps | +12.1 ps |
| Hold, FF, both modes | 0 ps | +12.4 ps | +10.0 ps | +11.8 ps | +12.0 ps |
| Detector samples per cycle | at least 1.96 | 1.9612 | 1.9612 | 1.9612 | 1.9614 |
| Interpolator input to phase update | at most 14 cycles | 13 | 13 | 13 | 13 |
| Servo-gate edge to new context | at most 8 cycles | 6 | 6 | 6 | 6 |
| Bench runs on the RTL, gate-level items | 12 of 12, 24 of 24 | 12, 24 | 12, 24 | 12, 24 | 12, 24 |
| Workload marks and results at 1.5 GHz (1.6 GHz) | 6 of 6 | 6 and 6 | 6 and 6 | 6 and 6 | 6 and 6 |
| Coverage, lines and branches | 90% | 99.19%, 96.47% | 99.19%, 96.47% | 99.19%, 96.47% | 99.19%, 96.47% |
| Mutants caught, all and control | 85% and 70% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% |
| Power, workload at TT | at most 65 mW for rfe18_power and rfe18_1600 | 109.80 mW | 101.62 mW | **53.63 mW** | **56.55 mW** |
| Leakage at TT | at most 1.5593 mW for rfe18_power | 1.699 mW | 1.542 mW | 1.540 mW | 1.596 mW |
| SLVT share of cells | at most 35%, 21.83% for rfe18_power, by unit for rfe18_1600 | 21.4% | 16.3% | 17.2% | 25.35%, every unit within its allowance |
| Static drop, worse rail, stated alignment | at most 3% | 1.77% | 1.56% | 0.73% | 0.76% |
| Die area | release 1.x 24,900 to 24,943 um2, rfe18 22,990 to 23,033 um2 | 24,943 um2 | 23,032.49 um2 | 23,032.49 um2 | 23,032.49 um2 |
| Pins against the committed abstract | all in place | 225 of 225 | 225 of 225 | 225 of 225 | 225 of 225 |
| Port registers about the mean arrival, `clk_core` SS | within 30 ps | 10.6 ps | 11.8 ps | 12.5 ps | 23.5 ps |
| Scan shift, reset simulation, equivalence, top route trial (own checks) | pass | pass | pass | pass | pass |
| Synthesized cells | about 48,500 (20 taps), 44,600 (18 taps) | 49,338 | 44,920 | 44,793 | 46,265 |

Every macro figure of the power rests on the macro views, which charge a
clock edge whatever the access, and on the limits' fixed power per macro,
so the power is an estimate. The margins by path group are in
`runs/path_groups.rst` and `runs/rfe18*_path_groups.rst`.

## Status

Closed in release 2.3:

- the write-back of tap words that no ring write reached is kept when
  firmware writes one tap word of the entry in use, in all four
  configurations;
- the 1.5 GHz benches require 6 of 6 marks and results in the workload
  (review case BR-3), on placed servo fields;
- the seven specification statements above;
- review case SR-7 holds for every configuration's bench.

Still open:

- The stimulus check compares each mark with the placement and a margin,
  but no mark holds samples that round to 0 from small negative sums (a
  mutant that takes the mark bit from the joint sum's sign escapes), no
  servo field runs with a rate offset under the loop, and the zero-sample
  marks are judged by their outcome only (review cases BR-4, BR-5, BR-6
  and BR-12).
- `test=switch` with a random start at seed 7 reports a context loaded
  before ENABLE, in every configuration (outside the design file's runs,
  review case BR-10). At 0.8 ns it now passes.
- Release 1.x's `clk_ring` insertion is 96 ps at SS and 61 ps at FF, 18 and
  13 ps later than release 1.1's, so an SoC that balances `clk_ring` to the
  published insertion must take the new figure (integration notes,
  section 2).
- The speed grade's AFE input registers lie 13.9 to 23.5 ps after the mean
  arrival at SS, more than the 0.4 ps asked; its SLVT allowance by unit was
  re-split once after closure (run 031), and its servo and ring units meet
  it through the last repair's Vt swaps (run 038).
- The reviewer of the write-back change read the requirements, the plan
  and a description of the change after it had been written and
  simulated, not before (design review, section 12).
- Every macro figure of the power is an estimate.
- The surviving mutant (reader b's delay-macro read enable held at 1 at the
  macro pin) is shown unobservable by a proof on the ungated wrapper only,
  which the configurations with macro clock gates do not use.
- The top-level route trial places one instance and leaves the supplies
  unjoined; the bench case of review case DV-15 runs one capture edge, one
  tap word and one seed; the MANIFEST sums of GDS and SPEF hold only for the
  build that wrote them; the equivalence proofs cover the states after
  reset; no scan patterns or fault coverage were made.
- Review cases SP-9 (the odd output of a pair uses the pair's phase) and
  ECO-6 (gate levels below 10 cycles) stay as stated in the datasheet.
- The macro clock pins of release 2.1's configuration miss the 20 ps
  target against release 2.0's arrivals at three pins (the reader-a
  context macro by 7.5 ps at SS, tap macros 3 and 4 by 0.5 ps at FF;
  integration notes, section 2), and the speed grade's tap macro 1 lies
  28.6 ps after its release 2.0 arrival at SS, 8.6 ps past the target
  (integration notes, section 9.4); sign-off timing holds every macro path
  in both.
- The static drop at the bump alignments other than the stated one was not
  read again for the release 2.3 layouts (integration notes, section 5).
- The release 2.3 views were not compared arc by arc with those of the
  earlier releases.
- `make rfe18_1600_trial_margins` lays out release 2.1's configuration of
  the current sources at 0.625 ns, so it no longer repeats the trial of
  run 030.

## Earlier releases

Releases up to 2.2.1 stay as released at their commits: release 1.0
c98155f, release 1.1 94b8210, rfe18 release 2.0 7b4853d, release 2.1
84b6e14, release 2.2 1b546fb and release 2.2.1 f14492c. Their layouts are
rebuilt and compared with their sums by `make release` at commit e7d419b,
which also holds release 1.1's two ECO steps on the 1.0 database. The ECO
steps stay in the tree outside the build (`eco/release_1_1.mk`,
`flow/eco_metal.tcl`, `flow/eco_reset.tcl`, `tools/equiv_eco.mk`,
`signoff/rfe.toml`, `signoff/rfe_metal.toml`), and run at that commit.
Their run records are `runs/001` to `runs/037`.

## Hand-off

`make handoff` writes every view of release 1.x from its layout into
`build/handoff`, and `make views` copies the text views into `views/`,
where they are committed. The rfe18 configurations do the same with
their prefix (`make rfe18_handoff`, `make rfe18_views` and so on) into
`build/CONFIGURATION/handoff` and `views/CONFIGURATION/`.

| File | View |
|---|---|
| `rfe.lef` | abstract of the routed block |
| `rfe_SS.lib`, `rfe_FF.lib` | timing models at SS and FF, each from a session of its own |
| `rfe_func.sdc`, `rfe_shift.sdc` | constraints of both modes with their reference registers |
| `rfe_scan.txt` | scan chains, enable and synchronizer stages |
| `rfe_spares.txt` | spare cells with master, location and use, and the slack around each group |
| `MANIFEST` | size and sha256 of the GDS, netlist, SPEF and DEF, and the commit that built them |

The GDS, netlist, SPEF (sign-off's extraction, on which the timing views
are written) and DEF stay build products. The integration notes
(`doc/integration.rst`) say how to place, clock, reset, feed and test two
instances of any configuration from these views.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. `make
ci_release` lays out release 1.x to GDS and runs its floorplan, route, Vt,
clock and bump-file checks, the scan shift simulation, the four-state reset
simulation, the early constraint check, the equivalence proof of the final
netlist, the hand-off views with their read-backs, the proof that the
committed views equal them, and the top-level route trial. Beside it, `make
ci_side` runs release 1.x's bench with mutants and coverage through the
sign-off command, the proof of the surviving mutant, and `make
rfe18_1600_ci`: the speed grade's bench with mutants and coverage at
0.625 ns, its flow through detailed routing with the route check, its early
constraint check and the equivalence proof of its final netlist. The two
rfe18 configurations at 1.5 GHz are laid out only by `make release`.
CI passed in 24.7 minutes (1,480 s) on a clean clone of commit 7b127f4,
with nothing else running.

`make release` builds every configuration from synthesis to its hand-off
views, runs its whole sign-off under the release bars, its own checks and
their bad inputs, two configurations at a time, and then compares the four
layouts with the sums of the signed-off runs in `runs/layouts.sha256`
(`make check_layouts`, written by `make layouts_sums`). `make signoff` runs
the whole sign-off and own checks of each configuration in turn, and `make
cases` runs each own check of release 1.x on a bad input, which must fail.
Each rfe18 configuration has the same stages and checks under its prefix
(`make rfe18_final`, `make rfe18_power_checks`, `make rfe18_1600_cases` and
so on). `make margins` writes a margin table, `make ir_alignments` runs the
static drop at every supported bump alignment (`make -j4` runs four at
once), and `make pictures` draws the layout.

From a clean clone, `make` rebuilds every result from committed files into
`build/`. The project needs the installed `signoff` command, which is its
sign-off, OpenROAD-flow-scripts on ASAP7, OpenROAD, the open timer `sta`,
KLayout, Verilator, Yosys and Python 3. The synthesis, layout, simulation
and equivalence tools and how each step uses them are described in
`tools/README.rst`.
