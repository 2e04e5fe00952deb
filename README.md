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

The figures come from the first whole sign-off run (run 005) on the layout
built from the RTL of commit e01843b and the flow of commit 75e629e, in
both modes at SS, TT and FF. Sign-off timing uses extracted parasitics, 5%
OCV and typical-only SRAM views with 10% derate, so every figure that rests
on the SRAMs is an estimate.

| Target | Limit | Measured |
|---|---|---|
| Setup, `clk_core` 0.6667 ns, func SS | 0 ps | -3.35 ps on one input-port path: **open** |
| Hold, FF, both modes | 0 ps | +12.9 ps |
| Detector samples per cycle | at least 1.96 | 1.9612 (bench workload) |
| Interpolator input to phase update | at most 14 cycles | 13, one hold inside (bench) |
| Servo-gate edge to new context | at most 8 cycles | 6 (bench) |
| SLVT share of cells | at most 35% | 16.3% (LVT 32.4%, RVT 51.4%) |
| Static drop per rail | at most 3% | VSS 3.93%: **open**; VDD within |
| Outline | 1.6:1 at 63% | 196.9 x 123.1 um core, 1.600:1; 63.3% placed, 65.1% routed |
| Die area | | 24,943 um2 |
| Router and DRC markers | 0 | 0 and 0 |
| Clock skew, port register spread | 30 ps spread | 29.6 ps skew, 13.1 ps spread |
| Bench runs | 12 of 12 | 12 pass, on RTL and on both netlists |
| Coverage, lines and branches | 90% | 99.2% and 96.4% |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95% |
| Power, workload at TT | | 109.4 mW |
| Synthesized cells | about 81,000 planned | 47,939 at `EQ_TAPS` = 20 (run 001) |

## Status

The design is **not signed off**: the whole sign-off run passed 26 checks,
and these stay open in `signoff/pending`:

- one setup miss of 3.35 ps on an AFE input path, caused by hold buffers;
- static drop of 3.93% on VSS at the south-west delay macro;
- the locked planned size of 162,000 cells, twice the requirements' 81,000.

Open cases of the design review (RS-5, RS-6, RS-7, RS-9) are listed in
`doc/design_review.rst`. Flat timing across a hierarchy does not apply: the
block is one flat level. The hand-off Liberty and LEF views and the ECO
stage are not written yet.

**RTL freeze** is declared at this commit, after the whole sign-off run
005 on the RTL of commit e01843b. The outline derived from it is a
196.938 x 123.120 um core (1.600:1) in a 199.098 x 125.280 um die, as the
datasheet's section 9.5 gives. From now on an RTL change needs a reason from
a report, a review or a failing test.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench through
the sign-off command, the flow to GDS, the floorplan, route and Vt checks
(each also on a bad input), the scan shift simulation through every chain,
the four-state reset simulation, the early constraint check and the
equivalence proof of the final netlist. `make` rebuilds every result from committed
files into `build/`, and `make signoff` runs the whole sign-off.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts on ASAP7, OpenROAD, Verilator, Yosys and Python 3. The
synthesis, layout, simulation and equivalence tools and how each step uses
them are described in `tools/README.rst`.
