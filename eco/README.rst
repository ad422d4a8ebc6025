Drive mute ECO of release 1.3
=============================

These files made release 1.3, the drive mute added to release 1.2's routed database as a functional ECO
(run r26). They run at commit 6eaa5d2, where ``mute.mk`` stood in ``mk/`` and the two configurations in
``signoff/``, and rtl/ was still release 1.2's. From release 1.4 on, the drive mute is in ``rtl/`` and is
laid out by the flow, so neither the build nor CI reads this folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``fault_mute.patch``
     - The drive mute as a change of release 1.2's RTL
   * - ``fault_mute.registers``
     - The registers whose next state the patch changes
   * - ``mute_netlist.py``, ``mute_eco.tcl``
     - Netlist change, placement, repair, routing and checks of the ECO
   * - ``mute.mk``
     - The make targets ``mute-rtl``, ``mute-synth``, ``mute``, ``mute-gds``, ``views-compare`` and
       ``mute-function``
   * - ``llrf_mute.toml``, ``llrf_mute_function.toml``, ``design.json``, ``design_function.json``
     - Sign-off configuration of release 1.3 with its ``[frozen]`` table, and the function checks without
       the locked ``test=apb``
