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

The timing, area and Vt figures come from the routed layout of commit
2cbb099 (sign-off run 003-2), the drop figures from the flow of commit
75e629e on the same netlist (run 004), and the bench, coverage and mutant
figures from the sign-off command on the RTL and bench of commit e01843b.
Sign-off timing uses extracted parasitics, 5% OCV and typical-only SRAM
views with 10% derate, so every figure that rests on the SRAMs is an
estimate.

| Target | Limit | Measured |
|---|---|---|
| Clock, `clk_core` | 0.6667 ns | met: setup slack +4.2 ps (func, SS) |
| Hold at FF, both modes | 0 ps | +11.7 ps |
| Detector samples per cycle | at least 1.96 | 1.9612 (bench, workload) |
| Interpolator input to phase update | at most 14 cycles | 13, one hold inside (bench) |
| Servo-gate edge to new context | at most 8 cycles | 6 (bench) |
| SLVT share of cells | at most 35% | 19.6% (LVT 29.9%, RVT 50.5%) |
| Static drop per rail | at most 3% | VDD 2.81%, VSS 3.95%: **open** (run 004) |
| Outline | 1.6:1, 63% | 197.3 x 123.4 um core, 1.599:1, 63.3% placed, 65.0% final |
| Die area | | 25,044 um2 |
| Router and DRC markers | 0 | 0 and 0 |
| Bench runs | 12 of 12 | 12 pass, every output compared in every cycle |
| Coverage, lines and branches | 90% | 99.2% and 96.4% |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95% |
| Bench on synthesized and final netlists | pass | pass, from three random starts and all ones (netlists of commit 75e629e) |
| Synthesized cells | about 81,000 planned | 48,527 at `EQ_TAPS` = 20 (run 001) |

## Status

The design is **not signed off**. Closed: the specification and review
table, the RTL of every unit, the reference model and bench with coverage
and mutants, the flow to GDS, and every sign-off check of the logic, timing,
layout and deck groups but the static drop. Open, each listed in
`signoff/pending`:

- static drop over 3% on VSS at the south-west delay macro;
- the locked planned size of 162,000 cells, twice the requirements' 81,000.

Open cases of the design review that are not yet fixed (RS-5, RS-6, RS-7,
RS-9) are listed in `doc/design_review.rst`. No whole sign-off run has been
made yet: the groups were run separately (runs 003 and 004).

Flat timing across a hierarchy does not apply: the block is one flat level.
RTL freeze has not been declared.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench through
the sign-off command, the flow to GDS, the floorplan, route and Vt checks
(each also on a bad input), the early constraint check and the equivalence
proof of the final netlist. `make` rebuilds every result from committed
files into `build/`, and `make signoff` runs the whole sign-off.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts on ASAP7, OpenROAD, Verilator, Yosys and Python 3. The
synthesis, layout, simulation and equivalence tools and how each step uses
them are described in `tools/README.rst`.
