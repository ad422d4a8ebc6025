=============================
r07 rebuild, ECO and sign-off
=============================

The build folder was empty at the start of this run, so the frozen RTL (07870c5) went through the whole
flow again from synthesis, with the flow of commit 2e145fb: the scan outputs now pass an AND gate with
``test_mode``, and ``make eco`` runs sign-off's parasitics group on the final database and gives the
ECO sign-off's SDC and both corners' parasitics. Eight threads throughout.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement repair
     - 988 s
     - chains of 741 (six in clk_dsp), 29 and 456 flops, check-floorplan PASS
   * - clock tree
     - 284 s
     - 43 branch buffers; SRAM clock offsets -0.796 to -0.867 ns in the tree stage
   * - global and detailed routing
     - 4,062 s
     - overflow 0 on every layer (Metal2 55.5%, Metal3 54.8%); setup +0.005 ns after the repair at
       global routing, 16 hold buffers; detailed routing 0 violations, 4 antenna nets repaired and
       routed clean; 3,406,538 um of wire, 436,149 vias
   * - final, GDS
     - 590 s
     -
   * - ECO (``make eco``)
     - 2,097 s
     - 44 buffers at SRAM outputs and 13 resized drivers, 114 nets rerouted in 819 s, one antenna
       round with 2 diodes; setup +0.038 ns before and +0.338 ns after, hold +0.046 ns, on the ECO's
       own view

Sign-off
--------

``signoff run signoff/llrf.toml --record`` ran in full on the ECO database at commit 17e1ff8, both modes,
slow, typical and fast corners. It came after the tests of 17e1ff8, which were written after the freeze
and find two faults in the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Verdict
     - Figure or cause
   * - lock, design, size, structure, crossings, equiv, rtl, corners, parasitics, clocks, sdc,
       constrained, placement, macros, grid, antenna, power, ir, lvs
     - PASS
     - LVS 11 of 11 with the kit's SRAMs as black boxes; static drop within the limit
   * - bench, gatesim
     - FAIL
     - ``test=resets``: a POSITION read cut by ``rst_dsp_n`` 82 ns after its start ends with neither
       PSLVERR nor the served word. ``test=align``: the sweep of a turn-length change starts two edges
       late (cycle 1923 drive 2364 -1724, expected 1632 -1520). Same on both netlists, every seed
   * - coverage, mutants
     - ERROR
     - not measured while a bench run fails
   * - slack
     - FAIL
     - only the stale pending row of the r05 setup miss; func setup at the slow corner is +0.120 ns
   * - exceptions
     - FAIL
     - the two func exceptions to ``test_so`` match no path, since the gate holds it at 0
   * - electrical
     - FAIL
     - one SRAM output, ``u_capture.u_buffer1.u_macro/A_DOUT[36]``, at 67.8 fF against 64 fF
   * - routing
     - FAIL
     - 8,576 Min_Area markers on Metal2, 811 on Metal3 and 272 on Metal4, 12 Metal2 spacing and one
       NS_Metal marker
   * - drc
     - no verdict
     - main rules: 6 markers (M2.a 2, M2.b 4), none in the front-end and well rules. Extra rules, which
       run flat with one file to a core: files 1 to 3 found nothing, file 5 found 63,982 min-area
       markers (M2.d, M3.d, M4.d), and files 0 and 4 had not finished after 90 minutes, here and in a
       run on the flow's own GDS

The own checks on the ECO database all passed: scan shift through every chain, the four-state reset
simulation (6,237 samples of the outputs, none unknown), 314 hold buffers (0.54% of the standard-cell
area), the skew schedule (insertion 2.332 ns, skew 0.222 ns, S1 -0.814 to -0.832 ns, S2 -0.800 and
-0.806 ns, both loops net to 0.000 ns) and the floorplan check.

Causes and fixes
----------------

The ECO script extracted parasitics before it wrote the database, and extraction drops the router's
patches, so the min-area patches were lost. It now writes the database first. The SRAM output that
missed its load limit was not among those the ECO buffered (all under 85% of the limit), and came out
longer after the reroute around the new cells, so the ECO now takes pins from 75% of their limit. The
two exceptions to ``test_so`` were removed from the func constraints, and the extra DRC rules are left
out, as the release leaves them out above 10,000 cells. Run r08 repeats the ECO with these changes.

The two bench faults were fixed in the RTL after this run (b51fdf3). The layout still holds the frozen
RTL, so the bench rows stand for it in r08.
