=========================
Verona-LLRF integration
=========================

Verona-LLRF is delivered as one flat hard block, ``llrf``, in IHP SG13G2. It contains 56,896 logic cells,
4,933 flops (run r32) and six SRAM macros, and it runs its data path at 120 MHz on ``clk_dsp``. The
chip places one block per RF station, between the IQ detector on the west side and the klystron DAC
interface on the east side, with the system controller's APB4 and the timing receiver on the north
side. This guide tells you what the block needs from the chip and what it leaves to the chip. What the
block does at its ports is specified in the Verona-LLRF interface, and its internals in the Verona-LLRF
design and plan.

Figures in this guide name the run that measured them. Run r32 is release 1.5 (commit 552ad50), the
database that the views come from. It lays out release 1.5's RTL with the unchanged flow of release 1.4
in the compact outline, which the Makefile builds with ``OUTLINE=compact``, the default. The die,
macros, pin edges and supply grid are those of release 1.2, and every figure of the layout was measured
again on r32. The outline of release 1.0 stays selectable with ``OUTLINE=base``. Its figures are those of
release 1.0 (run r12, commit c17782e), as given in the run record r12 release 1.0, and it has not been
laid out with the RTL of any later release.

Release 1.5
===========

Release 1.5 is release 1.4 with one change of the RTL, in the way each clock domain sees the resets of
the other domains. The whole design was laid out again by release 1.4's flow, run r32's sign-off passed,
and so did the release run on the same database. The chip sees these changes against release 1.4:

* Function. After ``rst_apb_n`` ends while ``rst_dsp_n`` is still asserted, a ``COMMIT`` write or a read
  of a readback register or ``CAPTURE`` gets PSLVERR from the first access that the slave takes, as the
  interface specification says (section Errors). Release 1.4 could take such an access as if
  ``clk_dsp`` ran. The block behaves as before while the other domain runs, and the interface, register
  map and port list are unchanged.
* Pins. The die, core, macros, the 52 TopMetal2 supply straps and the LEF obstructions are release
  1.4's, and no pin changed edge, layer or size. The pin placer placed the pins again, however, and 116
  of the 266 pins moved along their edges (table below). Route the chip's wires to release 1.5's LEF.
* Models. The block has the flops and scan chains of release 1.4, but its clock tree and port paths were
  built again. At the slow corner the setup times of the APB inputs moved by -0.79 to +0.89 ns, the
  clock to output of the drive ports by -0.74 to +0.52 ns at 10 fF, and the setup and hold times of the
  probe inputs by up to 0.13 ns. The mean clock arrivals moved by up to 0.049 ns (section Clocks). Every
  port still meets its budget in sign-off. Take release 1.5's Liberty models, SPEF and SDC together with
  its LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 44

   * - Edge
     - Pins
     - Moved
     - Largest move (um)
     - Pins that stayed
   * - North
     - 113
     - 101
     - 90.24 (``apb_pready``)
     - ``apb_paddr[1:0]``, ``apb_pprot[2:0]``, ``apb_prdata[27]``, ``apb_pwdata[20]``,
       ``apb_pwdata[23]``, ``apb_pwdata[27:26]``, ``evt_code[3]``, ``rst_apb_n``
   * - West
     - 97
     - 0
     -
     - All
   * - East
     - 33
     - 14
     - 19.32 (``drive_i[10]``)
     - ``drive_i[0]``, ``drive_i[8:2]``, ``drive_i[11]``, ``drive_i[15:13]``, ``drive_q[1:0]``,
       ``drive_q[8]``, ``drive_q[13:10]``
   * - South
     - 21
     - 1
     - 24.96 (``test_si[0]``)
     - All but ``test_si[0]``

The table compares the pin centres of run r32 with those of run r30, a rebuild of release 1.4 whose LEF
is release 1.4's byte for byte. Eight of the 14 moved east pins moved by 2.52 um or less. Among the
moved pins are the clock entries of ``clk_evt`` and ``clk_apb``, which lie 5.76 and 7.68 um further
west. ``VDD`` and ``VSS`` are the other two pins.

Outline
=======

The outline is fixed. The flow uses the same die and core coordinates in each run, so the macros and
supply straps do not move between runs. The pins keep their edges and segments, but they are placed
again in each run (section Pins).

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 20 16

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Area (um\ :sup:`2`)
   * - Die
     - 0, 0
     - 2062.5, 1375.0
     - 2062.5 x 1375.0
     - 2,835,938
   * - Core
     - 17.76, 18.9
     - 2044.8, 1353.24
     - 2027.04 x 1334.34
     - 2,704,761

Signals use Metal1 to Metal5, and the supply grid uses Metal5, TopMetal1 and TopMetal2. The LEF abstract
obstructs Metal1 to Metal5 and TopMetal1 over the whole outline, so you can't route chip wires across
the block below TopMetal2. TopMetal2 carries the block's own supply straps from the west to the east
core edge.

Pins
====

Every signal pin lies on the die edge, as a rectangle of 0.2 x 0.72 um on Metal2 (north and south) or
0.72 x 0.2 um on Metal3 (west and east). The segments are fixed by the macro positions. Within a segment
the pin placer chooses each pin's place, so take the exact places from the LEF abstract of the drop. The
probe and drive pins follow their registers, which the flow fixes at the west and east core edges before
the pins are placed. The spans below are the pin centres of the r32 database.

.. list-table::
   :header-rows: 1
   :widths: 9 9 34 8 20 20

   * - Edge
     - Layer
     - Ports
     - Pins
     - Segment (um)
     - Pins in run r32 (um)
   * - North
     - Metal2
     - ``apb_paddr[15:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
       ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``,
       ``evt_strobe``, ``evt_code[15:0]``, ``clk_evt``, ``rst_evt_n``, ``clk_apb``, ``rst_apb_n``
     - 113
     - x 802.24 to 1260.0
     - x 803.04 to 1260.0
   * - West
     - Metal3
     - ``probe_valid``, ``probe_cav1_i[15:0]``, ``probe_cav1_q[15:0]``, ``probe_cav2_i[15:0]``,
       ``probe_cav2_q[15:0]``, ``probe_kly_i[15:0]``, ``probe_kly_q[15:0]``
     - 97
     - y 18.9 to 434.7
     - y 307.02 to 429.66
   * - East
     - Metal3
     - ``drive_valid``, ``drive_i[15:0]``, ``drive_q[15:0]``
     - 33
     - y 18.9 to 434.7
     - y 371.7 to 429.66
   * - South
     - Metal2
     - ``clk_dsp``, ``rst_dsp_n``
     - 2
     - x 1000.85 to 1061.28
     - x 1001.76 to 1002.72
   * - South
     - Metal2
     - ``scan_clk``, ``test_mode``, ``test_se``, ``test_si[7:0]``, ``test_so[7:0]``
     - 19
     - x 17.76 to 315.36
     - x 18.72 to 314.4

In the r32 database each input drives one cell besides any antenna diode, a ``sg13g2_buf_1`` except on
the clocks and ``test_si[0]``. The functional clocks drive their root multiplexer (``sg13g2_mux2_2``),
``scan_clk`` drives a ``sg13g2_buf_16``, and ``test_si[0]`` drives a hold delay cell
(``sg13g2_dlygate4sd3_1``) that the hold repair at global routing placed at the pin. ``apb_paddr[1:0]``
and ``apb_pprot[2:0]`` are accepted and not read, so they have no load. Every output, ``drive_valid``
included, is driven by a ``sg13g2_buf_1``. The drive registers and their port buffers sit next to the
pins, so no ``drive_*`` port net is longer than 89 um (``drive_q[6]``, routed, run r32), and the ECO left
their drivers as placed.

Supplies
========

The block's supply pins are its horizontal TopMetal2 straps, 4.0 um wide, which run across the core
from x 17.76 to 2044.8 um. Each net has one strap every 50.4 um, and the two nets alternate 25.2 um
apart. The y values below are strap centres.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Net
     - Straps
     - Lowest (um)
     - Highest (um)
     - Pitch (um)
   * - ``VDD``
     - 26
     - 69.3
     - 1329.3
     - 50.4
   * - ``VSS``
     - 26
     - 44.1
     - 1304.1
     - 50.4

You must feed each strap at both ends, at the west and the east core edge, because sign-off's static
IR analysis assumes this. It takes every one of the 52 straps as fed over x 18 to 22 um and 2040.56 to
2044.56 um and not along its length. The cells get no supply from the chip except through these straps.

The specification allows a static drop of 3% per rail. The drops of the chip's grid and of the block
add, so the limit is shared between them. The block's own share, from the strap ends to the worst cell,
is given below for 101.90 mW on the bench's workload at the typical corner (1.20 V), about 85 mA per
rail, as measured in run r32.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Drop
     - Share of 1.2 V
     - Left for the chip within 3%
   * - ``VDD``
     - 3.00 mV
     - 0.250%
     - 2.75%
   * - ``VSS``
     - 2.94 mV
     - 0.245%
     - 2.76%

Clocks
======

Each functional clock enters at its pin and passes a test multiplexer (``u_clk_dsp_mux``,
``u_clk_evt_mux``, ``u_clk_apb_mux``). The block's own clock tree starts at the multiplexer output.
``scan_clk`` reaches all three multiplexers and runs only in scan test. The wire from the pin to its
multiplexer is 219 um long on ``clk_evt``, 451 um on ``clk_apb`` and 708 um on ``clk_dsp`` (run r32), and
the arrivals below include it.

The table gives the mean arrival at the block's registers after the clock pin in the func mode, from
sign-off's clock check of run r32. The mean is the reference edge of the port budgets. Against release
1.4 the means of ``clk_dsp`` and ``clk_evt`` are up to 0.029 and 0.049 ns later and those of ``clk_apb``
up to 0.021 ns earlier (run r27 at the slow corner: 2.075, 0.496 and 1.002 ns). A chip that balanced its
clocks to release 1.4 must therefore balance them again to these figures or to release 1.5's views.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 14 14 13 13

   * - Clock
     - Entry pin
     - Period (ns)
     - Registers
     - Slow mean (ns)
     - Typical mean (ns)
     - Fast mean (ns)
   * - ``clk_dsp``
     - South, x 1002.72 um
     - 8.333
     - 4,444
     - 2.104
     - 1.302
     - 0.853
   * - ``clk_evt``
     - North, x 815.52 um
     - 8.0
     - 29
     - 0.545
     - 0.337
     - 0.219
   * - ``clk_apb``
     - North, x 812.64 um
     - 20.0
     - 460
     - 0.981
     - 0.605
     - 0.391

The ``clk_dsp`` count leaves out the ten scheduled SRAM clock pins. The skew schedule check, which takes
the midpoint of early and late arrival, reads a ``clk_dsp`` insertion delay of 2.239 ns and a skew of
0.354 ns among the unscheduled registers on sign-off's extraction (run r32, the arrivals delivered in
``skew_arrivals.csv``), against the specification's 2.7 ns and 0.6 ns. The port registers lie within
0.102 ns (``clk_dsp``), 0.005 ns (``clk_evt``) and 0.178 ns (``clk_apb``) of their clock's mean at the
slow corner (run r32).

Balance each clock so that the block's registers and the chip registers that talk to them are clocked
together. Your clock tree must therefore reach the block's clock pin earlier than those chip registers
by the block's mean arrival, at each corner. The Liberty models carry the block's insertion delay in
their arcs, so timing through them is correct either way. If you balance the block's clock pin with your
own registers instead, the block's registers are clocked late by the whole insertion delay. The probe
inputs then lose that much hold margin, and the drive outputs that much setup margin. Note also that
``clk_dsp`` must be locked to RF, as the interface specifies.

Skew schedule
-------------

Inside the block the SRAM clock pins are clocked early on purpose. Each offset is measured against the
mean ``clk_dsp`` arrival at the unscheduled registers.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 32

   * - Offset
     - Clock pins
     - Plan
     - Routed (run r32, sign-off's extraction)
   * - S1
     - ``A_CLK`` and ``B_CLK`` of the four two-port macros
     - -0.8 ns
     - -0.877 to -0.896 ns
   * - S2
     - ``A_CLK`` of the two capture buffers
     - -0.8 ns
     - -0.861 and -0.876 ns

The schedule never reaches the boundary. No SRAM pin connects to a port, no register group carries an
offset, and every port register is on the balanced tree. The chip therefore sees one balanced arrival
per clock, and the offsets need nothing from you. The offsets are tuned on the routed tree, where both
the comb and the feedforward loop net to 0.000 ns (run r32), so the block's clock tree must stay as
delivered. The schedule (``constraints/skew_schedule.csv``) comes with the routed arrivals that
``make check-schedule`` read, as a record.

Port budgets
============

The port budgets count from the mean clock arrival at the block's registers, the reference edge of the
clock table. An input delay is the time after that edge at which the chip's data reach the pin, at the
earliest (min) and the latest (max). An output delay is the time that the chip needs after the pin
before the next edge (max), and the negative of the hold time that the chip needs (min).

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 10 15 15

   * - Interface
     - Ports
     - Clock
     - Mode
     - Input min / max (ns)
     - Output min / max (ns)
   * - Probe
     - ``probe_*``
     - ``clk_dsp``
     - func
     - 0.4 / 3.75
     -
   * - Drive
     - ``drive_*``
     - ``clk_dsp``
     - func
     -
     - -0.2 / 3.3
   * - Events
     - ``evt_*``
     - ``clk_evt``
     - func
     - 0.5 / 4.0
     -
   * - APB
     - ``apb_*``
     - ``clk_apb``
     - func
     - 0 / 11
     - 0 / 11
   * - Scan
     - ``test_si[7:0]``, ``test_so[7:0]``
     - ``scan_clk_dsp`` (chains 0 to 5), ``scan_clk_evt`` (6), ``scan_clk_apb`` (7)
     - shift
     - 0 / 10
     - 0 / 10

The budgets hold for a ``sg13g2_buf_4`` driving each input and a load of 10 fF on each output, as the
SDC sets them. The resets, ``test_mode`` and ``test_se``
have no budget. The resets are asynchronous, and the test signals are static within a mode.

Both SDC files place the reference edge with ``-reference_pin`` on the register nearest the mean
arrival. The project's own files find that register through a helper of the sign-off command, so the
hand-off views carry them resolved instead: ``make views`` reads them on the routed tree at the slow
corner and writes them out with the chosen register named, and those copies read without the helper.

Modes and test
==============

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 40 22

   * - Mode
     - ``test_mode``
     - ``test_se``
     - Clocks
     - Constraints
   * - func
     - 0
     - 0
     - ``clk_dsp``, ``clk_evt``, ``clk_apb`` on their own trees
     - ``constraints/llrf_func.sdc``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on all three trees, as ``scan_clk_dsp``, ``scan_clk_evt`` and ``scan_clk_apb``
     - ``constraints/llrf_shift.sdc``

In functional use you tie ``test_mode`` and ``test_se`` low. ``test_so`` is then held at 0 by an AND gate
with ``test_mode`` at the end of each chain.

Scan is full scan with eight chains, each inside one clock tree. ``scan_clk`` runs at 25 MHz. The
lengths below are those of the r32 database, as the floorplan check traced them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Tree
     - Flops per chain
   * - 0 to 4
     - ``clk_dsp``
     - 741
   * - 5
     - ``clk_dsp``
     - 739
   * - 6
     - ``clk_evt``
     - 29
   * - 7
     - ``clk_apb``
     - 460

``test_mode`` may change only while all three resets are asserted, or while all three functional clocks
and ``scan_clk`` are stopped low with the resets inactive. The test multiplexers could otherwise cut a
clock pulse shorter than the macros' minimum pulse width. In ``test_mode`` the reset synchronizers are
bypassed, so the reset ports act directly on the flops, and you hold them inactive through shift and
capture. Capture each pattern as follows:

#. With the functional clocks stopped low, shift the pattern in on ``scan_clk`` with ``test_mode`` and
   ``test_se`` high.
#. Stop ``scan_clk`` low, then lower ``test_mode`` and ``test_se``.
#. Pulse one functional clock (``clk_dsp``, ``clk_evt`` or ``clk_apb``) once.
#. With all clocks stopped low again, raise ``test_mode`` and ``test_se``, and shift the result out
   while the next pattern goes in.

The first captured bit of a chain appears on ``test_so`` once ``test_mode`` has risen. The SRAM enables
are held low while ``test_se`` is high, so shifting leaves the memories untouched. The shift is simulated
through each chain by ``make scan-sim``, and the capture procedure by ``make scan-capture`` (review
finding R15).

Resets
======

Each clock domain has its own active-low reset (``rst_dsp_n``, ``rst_evt_n``, ``rst_apb_n``). A reset is
asserted asynchronously and released through a two-stage synchronizer on its own clock, so the chip's
reset needs no timing relation with the clock. At power-up, assert all three resets together with the
clocks running, which also clears the staged registers. The minimum assertion time, what a reset of one
domain alone does to the other two, and what software must do afterwards are specified in the
Verona-LLRF interface, sections Resets and Reset requirements. No port accepts a transfer while the
logic behind it is in reset. While ``rst_apb_n`` is asserted ``apb_pready`` stays low, and while
``rst_dsp_n`` is asserted ``drive_valid`` is low.

SRAMs
=====

The six macros are the kit's RM_IHPSG13_2P_512x32_c2_bm_bist (four) and RM_IHPSG13_1P_512x64_c2_bm_bist
(two). Their wrappers tie all BIST inputs to 0 and ``A_DLY`` and ``B_DLY`` to 1. No memory BIST is
reachable from the block's ports, so the memories can be tested only through their function, for
example by a capture and its readback over APB. Their contents are random at power-up, and the block
clears the four two-port macros itself after each ``rst_dsp_n``. Sign-off's DRC does not look inside the
macros, and LVS compares only their pins.

What the chip must do
=====================

The block leaves these checks and layers to the chip:

* Fill and density. The block has filler cells in its rows, but no metal or active fill is drawn, and
  the density rules were not run. Fill the block's area with the chip and run the density rules there.
* The kit's extra DRC rules. Sign-off ran the kit's main rules (590 rules, 0 markers in run r32) and left
  the extra rules out, as the kit's release does for designs of over 10,000 cells. Run them on the chip
  if your sign-off needs them.
* Antenna across the boundary. The block's antenna check saw only the block's own wire to each input.
  The flow's antenna repair placed a diode (``sg13g2_antennanp``) on 12 of the 189 input nets where that
  wire needed it (run r32), and the other inputs have none. Check each net that crosses the boundary
  with your wire included, and add diodes on the chip side where the ratio is broken.
* The supply drop up to the strap ends, within your share of the limit.

Views
=====

``make views OUTLINE=compact`` builds the views of the drop into ``build/compact/handoff/``, from the
routed database after the ECO and a sign-off output folder, by default ``build/signoff/llrf-compact/``.
Release 1.5's views were built from the database of run r32 and the sign-off folder of its release run,
and its run record (r32 release 1.5) lists each file's sha256.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - The routed layout after the ECO, with the kit's cell and SRAM layouts merged in
     -
   * - LEF
     - Abstract with the signal pins on their edges and layers, the TopMetal2 straps as ``VDD`` and
       ``VSS`` pins, and obstructions on Metal1 to Metal5 and TopMetal1
     -
   * - Liberty
     - Timing model of the ports with the clock insertion delay in the arcs
     - func at slow, typical and fast
   * - Verilog
     - Netlist with supply pins and netlist without, both without filler and decap cells
     -
   * - SPEF
     - Sign-off's extraction
     - slow, fast
   * - SDC
     - ``constraints/llrf_func.sdc`` and ``constraints/llrf_shift.sdc``, resolved on the routed tree at
       the slow corner
     - func, shift
   * - Skew schedule
     - ``constraints/skew_schedule.csv`` and the routed arrivals of the scheduled pins
     - slow
   * - Manifest
     - Name, size and sha256 of every file of the drop
     -

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit's fast SRAM view)

The kit's SRAM layouts leave a few sub-cells empty (the corner, edge, tap and power cells of
``RM_IHPSG13_1P_BITKIT_16x2`` and ``RM_IHPSG13_2P_BITKIT_16x2``), and the stream keeps them empty, as the
platform's own GDS step does.

The Liberty models keep one clock-to-output table for early and late arrival. They are written with the
select arcs of the three test clock multiplexers disabled (``constraints/llrf_func_model.sdc``):
``test_mode`` is held at 0 in mode ``func``, but the delay calculator still adds the select arc's output
slew, from the slow ``test_mode`` net, to the late slew of each clock root. At the slow corner the
select arcs add 13 ps to the late arrival at every ``clk_apb`` output (without derates, run r32), which
a single table can't carry. The timing-model check, which times the block with the same additions, finds
all 245 ports of every corner within 2.2 ps (run r32). Timed through the models, the late arrivals at the
``clk_apb`` outputs are therefore 13 ps earlier than in the block's sign-off, which keeps the pessimistic
slew. These outputs have over 7.1 ns of setup slack (run r32).

Check each file against the manifest when you take the drop. The run records in ``runs/`` belong to the
drop and say which checks passed on the database that the views come from.
