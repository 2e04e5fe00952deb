# Mevagissey-RFE read front end

Mevagissey-RFE is the read front end of one actuator of a two-reader TDMR
hard-disk SoC, on ASAP7 at 1.5 GHz. Two readers each deliver two 7-bit ADC
samples per cycle. The block aligns them down-track, interpolates both onto
the symbol grid with coupled timing loops, combines them in one adaptive
20-tap-per-reader equalizer with sign-sign LMS, and demodulates the servo
fields. Contexts for 128 bands live in ten 256x64 macros and are switched on
servo-gate edges; a register-ring node on its own 200 MHz clock loads them.
The block is one flat level, `rfe`, with 12 SRAM macros.

![Routed layout of rfe](runs/rfe_layout.png)

The specification is in `doc/` (datasheet `spec.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), and the run records are in `runs/`.

## Targets and results

The figures come from run 008, `make signoff` on a clean clone of commit
46cb193 (RTL of commit e01843b), which rebuilt the layout, ran the whole
sign-off in both modes at SS, TT and FF and then the own checks. The layout
is byte-identical in DEF to that of run 007 at commit c771dd1. Sign-off
timing uses extracted parasitics, 5% OCV and typical-only SRAM views with
10% derate, so every figure that rests on the SRAMs is an estimate.

| Target | Limit | Measured |
|---|---|---|
| Setup, `clk_core` 0.6667 ns, func SS | 0 ps | +4.77 ps |
| Hold, FF, both modes | 0 ps | +12.9 ps |
| Detector samples per cycle | at least 1.96 | 1.9612 (bench workload) |
| Interpolator input to phase update | at most 14 cycles | 13, one hold inside (bench) |
| Servo-gate edge to new context | at most 8 cycles | 6 (bench) |
| SLVT share of cells | at most 35% | 16.3% (LVT 32.3%, RVT 51.4%) |
| Static drop per rail | at most 3% | VDD 1.48%, VSS 2.71% |
| Outline | 1.6:1 at 63% | 196.9 x 123.1 um core, 1.600:1; 63.3% placed, 65.1% routed |
| Die area | | 24,943 um2 |
| Router and DRC markers | 0 | 0 and 0 |
| Port registers about the mean register arrival | within 30 ps | 13.1 ps (SS), 7.9 ps (FF) |
| Clock insertion to the mean register arrival, `clk_core` | published | 289 ps (SS), 160 ps (FF) |
| Bench runs | 12 of 12 | 12 pass, on RTL and on both netlists |
| Coverage, lines and branches | 90% | 99.2% and 96.4% |
| Mutants caught, all and control | 85% and 70% | 96.7% and 100% |
| Power, workload at TT | | 109.4 mW |
| Synthesized cells | about 81,000 planned | 47,939 at `EQ_TAPS` = 20 (run 001) |

## Status

`make signoff` from a clean clone (run 008) gave **SIGNOFF PASS** (28
checks passed) and every own check passed, so the block is signed off at
commit 46cb193. The lock check is not applicable in a clone without the
reference copy of the limits beside it, and passed in run 007.
`signoff/pending` keeps one own row: the locked planned size of 162,000
cells is twice the requirements' 81,000, which loosens the size check only.

Closed since run 005: the setup miss (an ECO stage on the routed database
now repairs on extracted wires), the VSS drop (the analysis feeds each bump
pad along the straps it covers, as the integration notes state), the
hand-off views, the clock check against the published insertion, and two
of the three mutants that had survived (the impulse and switch tests now
catch them).

Still open:

- one surviving mutant, the read enable of reader B's delay macro held at 1,
  which changes the read data only in cycles that nothing reads (reasoned
  and proved outside the project's build in run 008, so no test can catch
  it);
- design review cases RS-5, RS-6, RS-7 and RS-9 and the unadopted SP-9,
  listed in `doc/design_review.rst`;
- in the hand-off views, the reset inputs have setup arcs only, and the LEF
  has not been used in a top-level route; the open timer leaves the
  registers behind clock gates untimed in shift mode (integration notes,
  section 1);
- the VSS drop keeps only 0.29 points of the 3% limit and rests on the SoC's
  pads joining the M9 straps over the whole pad.

Flat timing across a hierarchy does not apply: the block is one flat level.

**RTL freeze** was declared after run 005 on the RTL of commit e01843b, and
the RTL has not changed since. The outline derived from it is a 196.938 x
123.120 um core (1.600:1) in a 199.098 x 125.280 um die, as the datasheet's
section 9.5 gives. An RTL change needs a reason from a report, a review or a
failing test.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench, mutants
and coverage through the sign-off command, the flow to GDS with its ECO
stage, the floorplan, route, Vt and clock checks (each also on a bad input),
the scan shift simulation through every chain, the four-state reset
simulation, the early constraint check, the equivalence proof of the final
netlist, and the hand-off views with their read-backs. `make` rebuilds every
result from committed files into `build/`, hand-off views included (`make
handoff` writes them into `build/handoff`), and `make signoff` rebuilds,
runs the whole sign-off and then the own checks (about 15 minutes on a
clean clone, run 008). CI took about 13 minutes on a clean clone of commit
6642681.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts on ASAP7, OpenROAD, the open timer `sta`, Verilator,
Yosys and Python 3. The synthesis, layout, simulation and equivalence tools
and how each step uses them are described in `tools/README.rst`.
