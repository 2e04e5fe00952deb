.. ===========================================================================
.. 018_release.rst : release run of release 1.1 from a clean clone
.. ===========================================================================

==============================================
Run 018: release run of release 1.1
==============================================

Release 1.1 is commit 94b8210, tagged ``v1.1``. Its release run cloned that
commit into an empty folder, with ``build/`` absent, and ran ``make
release`` at the pinned thread counts: synthesis and layout of release 1.0,
sign-off's extraction of it, the patched sources and their synthesis, both
ECO steps, the hand-off views, the whole sign-off of
``signoff/rfe_release.toml`` with the release bars, the own checks, and the
own checks' bad inputs. It took 37 minutes 57 seconds and ended as below.

::

    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS rfe-release: 31 passed; not applicable: antenna, levels, faults

The DEF of release 1.0 equals that of run 014 byte for byte, and the DEFs
of both ECO steps equal those of runs 016 and 017, so every figure of run
017 holds for the release (setup +15.49 ps, hold +10.99 ps, 109.65 mW). The
spare table built in the run equals the committed one. Every own check
passed: floorplan, route (1.0 and both ECO steps), Vt (SLVT 22.2%), clock,
bump files, scan shift through all 16 chains, the four-state reset
simulation, the equivalence proof of the release netlist (EQUIVALENT in 109 s), the
top-level route trial and the mutant proof. Each bad input failed as it
must, 27 cases in all, among them the scan shift with two scan inputs
swapped and both equivalence cases.

The first attempt, at commit 65f3f10, stopped before sign-off: the
extraction step of the release configuration found no design description,
because the release target did not build the patched sources. The release
and sign-off targets now build them and their synthesis first, and the run
was started again from an empty folder.

``make signoff`` was then run as one command from another clean clone of
commit e588a83, which changes only documents after the release. It signed
off release 1.0, the metal step and release 1.1 in turn, each in a whole
run, and ran the own checks and their bad inputs on release 1.1, in 56
minutes, with CI running beside it for part of the time.

::

    SIGNOFF PASS rfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfe-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rfe-release: 31 passed; not applicable: antenna, levels, faults
