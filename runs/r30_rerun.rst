=====================================================
Runs r30 and r31: release 1.4 again, and read_release
=====================================================

Run r30 is ``make signoff NUM_CORES=8`` in a clean checkout of commit a00faf6 with an empty build
folder, the first run of release 1.4's flow since r27 on this machine. The flow and the ECO took
2,451 s (first synthesis result at 10:35:33, ``7_eco.odb`` at 11:16:24). Sign-off ended SIGNOFF PASS
with 29 checks, and ``make checks`` passed all eight own checks. The figures that sign-off wrote to
``runs/signoff.csv`` are r28's record byte for byte, so the file did not change.

::

   PASS  slack        39 of 39 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 578 s
   figures: ... power_mw=101.68 period_ns=8.333 setup_slack_ns=0.2373 hold_slack_ns=0.063308 ...
   SIGNOFF PASS llrf-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   checks: all passed

``make views NUM_CORES=8`` on r30 gave 10 of the 13 views with r27's sha256 (``llrf.lef``, both
netlists, the three timing models, both SDC files and both schedule files). ``llrf.gds`` and the two
SPEF files differ. Each carries the time at which it was written (the GDS library header and the
SPEF ``*DATE`` line), and r27's files are no longer on the machine, so the rest of their contents was
not compared.

Run r31 is ``make signoff NUM_CORES=8`` at commit a150715 on r30's build folder. That commit adds the
rule bench's run ``read_release`` and changes no RTL or flow file, so every stage was up to date and no
flow step ran. Sign-off ended SIGNOFF PASS with 29 checks, with the same figures and record, and the
own checks passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r28 (a6ace3e)
     - r31 (a150715)
   * - Lines, branches covered
     - 99.21%, 98.84%
     - 99.21%, 98.84%
   * - Mutants caught, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Setup, hold (sign-off)
     - +0.2373, +0.0633 ns
     - +0.2373, +0.0633 ns

The fault that ``read_release`` was written for (``rtl/llrf_capture.sv``, ``if (rd_pulse)`` inverted)
is not in the default draw of mutants, so sign-off's figures do not show it. It was run on a copy of
``rtl/`` with the change, built by the Verilator command of sign-off's bench build with the rule bench
as top: ``read_release`` failed with three errors (three of 25 reads answered with the previous read's
word and no PSLVERR), and the other 14 rule runs passed. On ``rtl/`` all 15 pass, and ``read_release``
passed from random initial values (``+verilator+rand+reset+2``) at seven seeds.

Not run: a release run at a150715, since extra benches do not count at a release and the record is
unchanged.
