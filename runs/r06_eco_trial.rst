==================
r06 ECO trial
==================

The ECO stage (``flow/eco.tcl``) was tried on a copy of run r05's routed database, with sign-off's
parasitics of r05 and ``constraints/llrf_func.sdc``. It repairs setup by upsizing, puts an
``sg13g2_buf_4`` at every SRAM output pin whose load is above 85% of its Liberty limit, upsizes the
drivers of SRAM input pins whose slew is near the limit, legalizes only the new and resized cells with
every other cell locked, reroutes the touched nets incrementally, refills and reconnects the supplies.

.. list-table::
   :header-rows: 1

   * - Item
     - r05
     - After the ECO
   * - Setup, func, slow corner
     - -0.0127 ns (1 endpoint)
     - +0.1433 ns
   * - Hold, worst (func, fast corner)
     - +0.0329 ns
     - +0.0265 ns
   * - Slew misses at SRAM inputs (slow, typical)
     - 3, 1
     - 0, 0
   * - Load misses at SRAM outputs (slow, typical, fast)
     - 24, 13, 6
     - 0, 0, 0
   * - ``check_antennas``
     - 0
     - 2 nets over (ratios 256.7 and 246.7 against 200)

54 cells changed: 43 new buffers at SRAM outputs, 10 input drivers resized and one setup resize. The
largest move was 16.1 um and 112 nets were rerouted, in 22 minutes, most of it the router's pin access
over the whole block. In sign-off's timing group on this database (``--only timing``) every check passes
but for the pending rows of slack and electrical, under which nothing fails there.

What is not done: the trial ran an earlier revision of the script, which stopped with a Tcl error after
writing the database; the committed revision, with up to three rounds of antenna repair after routing and
a stop on any new miss, has not run end to end. ``make eco`` passes only the database, so the script
then reads the flow's own SDC and parasitics, under which the setup path shows +0.26 ns and nothing is
repaired; the target still has to pass the sign-off SDC and parasitics. The GDS of the ECO database
(``make eco-gds``) has not been streamed, and the layout, DRC and LVS groups have not run on it. Sign-off's
files still name run r05's final database, so the pending rows stand.
