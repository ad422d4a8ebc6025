=================================================
r16 one make signoff of release 1.1's database
=================================================

Run r15, release 1.1 as first signed off, was r13's database with the ECO stage rerun. Run r16 asks
whether the flow gives the same database in one command: a clean checkout of commit fd9453e, an empty
build folder, and ``make signoff NUM_CORES=8`` (the compact outline is the default at that commit).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis, floorplan
     - 171, 29
   * - Global placement (with the output stage and scan stitching), legalization, placement repair
     - 443, 109, 67
   * - Clock tree
     - 206
   * - Routing, final
     - 3,498, 408
   * - ECO, GDS of the ECO
     - 1,082, 21

A second full run (r18) and an ECO trial (r17) ran on the same machine for most of it. Every stage key equals
r13's (up to ``final``) and r15's (ECO), and the DEF files of ``6_final`` and ``7_eco`` are byte for byte
those of r13 and r15. The ECO's log repeats r15's: -0.155 ns of setup and +0.032 ns of hold before it, 2
clock buffers, 15 cells resized and 11 delay cells.

Sign-off
--------

The sign-off step of the same command (``signoff run signoff/llrf_compact.toml --record``) ended SIGNOFF
PASS: 29 checks pass, the goals among them (die 2,835,937.5 um\ :sup:`2`), and frozen, rebuilt, levels,
faults and record have nothing to judge. Every figure equals r15's: setup +0.148 ns (func, slow), hold
+0.047 ns (func, fast, ``drive_q[14]``) and +0.032 ns (shift, fast, ``test_si[0]``), 958,831 um\ :sup:`2`
of cells, 3,365,559 um of wire, 441,839 vias, 120.5 mW, IR drop 0.313%, DRC 0 and LVS 11 of 11.

The same command then ran ``make checks`` with the check scripts of commit fd9453e, whose timing-model
check fails at the slow corner as on r15. The check of commit a417971, which writes the models with the
test clock multiplexers' select arcs disabled and times the block with the same additions, was then run on
r16's database from that commit (``make timing-model-check`` with ``SIGNOFF_DB`` and ``SIGNOFF_OUT`` set to
r16's): see Own checks below.

Own checks
----------

Six of the seven own checks of commit fd9453e passed on r16's database, as on r15: every chain shifts its
pattern; the capture of each functional clock matches all 4,929 flops; no output is unknown after any
reset (6,237 samples); the hold buffers are 309 delay cells, 0.53% of the cell area; the skew schedule
holds (insertion 2.363 ns, skew 0.246 ns, S1 -0.830 to -0.839 ns, S2 -0.806 and -0.819 ns, both loops at
0.000 ns); and the floorplan check passes. The timing-model check failed at the slow corner with r15's 62
misses (early arrivals up to 11.3 ps late).

The timing-model check of commit a417971 on the same database passed at every corner:

::

    model check: slow_1p08V_125C: largest late difference -1.9 ps (apb_prdata[31])
    model check: slow_1p08V_125C: largest early difference -1.6 ps (apb_prdata[12])
    model check: slow_1p08V_125C: 245 ports compared, tolerance 10 ps
    model check: slow_1p08V_125C: PASS
    model check: typ_1p20V_25C: largest late difference -2.0 ps (apb_prdata[31])
    model check: typ_1p20V_25C: PASS
    model check: fast_1p32V_m40C: largest late difference -1.9 ps (apb_pready)
    model check: fast_1p32V_m40C: PASS

Without the additions the block's late clock path to the APB read-data registers is 0.8908 ns at the slow
corner and its early path 0.8795 ns, on the same wires: the root multiplexer ``u_clk_apb_mux.u_cell`` gets
a late slew of 0.104 ns from its select arc (the ``test_mode`` net reaches ``S`` with 1.014 ns of slew)
against 0.084 ns from its clock input. The one-table model cannot hold both.

Decision
--------

The flow gives release 1.1's database in one command from an empty folder, as release 1.0's did. The ECO of
commit c807c76 (run r17) changes the ECO stage only; run r18 is that commit's full run.
