.. ===========================================================================
.. 031_rfe18_1600_closure.rst : closure of release 2.2 at 0.625 ns
.. ===========================================================================

=============================================
Run 031: closure of release 2.2 at 0.625 ns
=============================================

The trial (run 030) showed that the flow's own repair closes release 2.1's
netlist at 625 ps, but with 68 SLVT cells over the servo's allowance, 200
pins away from release 2.1's positions and the core reset synchronizer at
231.8 ps of resolution time. Four layouts were then made, each from
synthesis or placement on in ``build/rfe18_1600`` with eight threads, and
each read on sign-off's parasitics (``signoff run signoff/rfe18_1600.toml
--only timing`` and ``make rfe18_1600_margins``). No RTL was retimed and no
useful skew was used for closure, so no patch follows release 2.1's.

- **A** (commit 580ec9f): synthesis against the speed grade's 625 ps
  constraints (46,022 cells, 49 ps short by synthesis's own estimate,
  against 45,050 and 29 ps at 666.7 ps) and the scan flip-flops of capture,
  interpolators, timing loops, equalizer and servo made LVT at the scan
  swap (the plan's first lever). Setup +13.2 ps at SS and hold +12.1 ps at
  FF, 14,225 SLVT cells (26.43%), every unit within its allowance, and
  56.46 mW at TT in a whole sign-off without views. Its pins were still
  placed by the flow's pin placer, so its abstract differed from release
  2.1's.
- **B** (commit 824da1f without its last two changes): A with every pin at
  its release 2.1 position, read from release 2.1's committed abstract
  before global placement. Setup fell to +4.5 ps, and the worst path was
  now an AFE input: the tree clocked the 28 AFE input registers 3.3 to
  6.3 ps before the mean arrival at SS (release 2.1: -0.8 to +1.8 ps), so
  the AFE inputs kept +4.50 ps against release 2.1's +6.41 ps at 625 ps,
  which the plan forbids to spend. The core reset synchronizer had
  216.8 ps: its first stage (RVT, 152 ps from clock to output into 11 fF),
  an inverter and the OR of the second stage's input were placed up to
  80 um apart.
- **C** (commit 2425823): B with the core reset synchronizer's flip-flops
  LVT and its stage-to-stage path bounded at 300 ps in the layout's
  constraints only, and a BUFx2 LVT in front of the AFE input registers'
  clock pins on each of their four leaf nets after the tree (the SG-3 rule
  that those registers keep at least release 2.1's offset from the mean).
  Its macro arrival table (``make rfe18_1600_macro_arrivals``) then showed
  tap macros 3 and 4 at 164.7 and 163.6 ps at SS, 28.0 and 26.2 ps before
  their release 2.0 arrivals, against the datasheet's 20 ps.
- **D** (commit a8327b2): C with one BUFx2 LVT in front of the clock pin of
  the gates of tap macros 3 and 4, placed by the same hook. Those macros
  then lie 4.4 and 3.9 ps before release 2.0 at SS and every macro pin
  within 13.5 ps of its release 2.0 arrival at SS and 11.6 ps at FF
  (integration notes, section 9.4). This is release 2.2.

Margins by group
================

Worst slack by group in ps on sign-off's parasitics, setup at SS (columns
2.1 at 625 to D) and hold at FF in ``func``. A's and B's hold were not
tabled by group; their sign-off hold was +12.1 ps.

=================== ========== ====== ====== ====== ====== ====== ====== ======
Group               2.1 at 625 Trial  A      B      C      D      C hold D hold
=================== ========== ====== ====== ====== ====== ====== ====== ======
Equalizer row a     -24.1      +17.8  +13.2  +11.2  +14.9  +18.2  +14.2  +13.1
Equalizer row b     -26.3      +14.2  +15.1  +9.2   +16.7  +18.8  +13.1  +13.7
Interpolators       -18.9      +21.6  +13.9  +14.0  +15.8  +26.8  +14.2  +14.8
Servo               -19.3      +21.2  +20.8  +7.2   +20.9  +23.4  +14.4  +14.7
Row sums and slicer -9.7       +31.1  +30.0  +36.3  +29.2  +36.1  +14.2  +14.4
Capture             -5.2       +26.4  +37.9  +38.9  +39.6  +40.6  +14.6  +14.6
Timing loops        -3.2       +31.6  +35.5  +18.6  +39.0  +41.4  +13.8  +14.1
AFE inputs          +6.4       +17.3  +17.4  +4.5   +6.8   +6.5   +14.0  +14.7
Reset synchronizers +210.5     +231.8 +162.9 +216.8 +369.5 +364.5 +22.3  +18.8
Context             +15.7      +48.0  +45.6  +39.9  +46.2  +52.7  +13.3  +13.2
Into the macros     +23.8      +60.2  +44.3  +71.2  +60.7  +58.8  +23.8  +20.4
Out of the macros   +24.9      +73.6  +92.1  +72.2  +67.1  +68.3  +145.1 +146.1
=================== ========== ====== ====== ====== ====== ====== ====== ======

In C every group keeps at least +6.8 ps of setup and +9.9 ps of hold (a
scan input). In D, release 2.2, the worst setup is the AFE inputs' +6.47 ps,
just above release 2.1's +6.41 ps at 625 ps, and the worst hold is a
formatter input's +10.12 ps. The whole sign-off of D (run 032) gives
+6.5 ps of setup at SS and +10.1 ps of hold at FF in both modes.

Clock, Vt and fences of release 2.2
===================================

The readings below are on D unless they name C.

- Clock (``make rfe18_1600_check_clock``): mean arrival of ``clk_core``
  209.6 ps at SS and 133.9 ps at FF, ``clk_ring`` 99.4 and 62.8 ps; skew
  over the flip-flops 37.7 ps at SS (release 2.1: 19.2 ps), of which the
  AFE input registers' buffers make the top, since they now lie +16.0 to
  +19.8 ps from the mean at SS and +11.6 to +12.9 ps at FF (at least +0.4
  and +1.9 ps asked). Every port register lies within 19.8 ps of the mean.
  A BUFx2 adds more than the 5 ps that were missing, and no smaller step
  was tried.
- Vt (``make rfe18_1600_check_vt``, ``make rfe18_1600_vt_units``): on C,
  the check by unit failed in the timing loops, with 615 SLVT cells
  against the first split's 500, while row a used 4,632 of its 5,800. The
  timing loops may use only Vt and placement, so 300 cells of row a's
  allowance were moved to them (datasheet 9.7, sum unchanged at 17,905).
  On D: SLVT 25.35% (13,950 of 55,039 cells), LVT 36.0%, RVT 38.7%, every
  unit within its allowance, the fullest the servo at 1,639 of 1,800 and
  row b at 5,018 of 5,800.
- Tap-row fences after hold repair: 64.0% to 66.8% full in the six row
  fences with 72 to 145 hold buffers each, and 38.6% in the servo's (trial:
  61.0% to 64.0% with 18 to 91), so the LVT flip-flops took about twice
  the trial's hold buffers into the fences, within the 90% bound.
- Resolution time at SS: ring request 447.1 ps, core reset 364.5 ps,
  ``clk_ring`` synchronizers 4,799 ps or more.
- Macro clock pins: within 13.5 ps of release 2.0 at SS and 11.6 ps at FF
  (integration notes, section 9.4).
- Pins: all 225 signal pins where release 2.1 has them (``pin_places``),
  and the abstract equals release 2.1's but for its banner.

What was not done
=================

Register retiming and useful skew for closure were not needed and not
built. The AFE registers' offset was set with one buffer size only. The
power of B was not measured, and B's margins were read at SS only. The
bench item that fails at 0.625 ns (``test=hold``, ``signoff/pending``) was
found on A and is the same on every layout, since it is a property of the
RTL and the locked bench at this period (run 032).
