Size by unit
============

The flow synthesizes the block flat, and synthesis numbers most cells (``_12345_``) without the unit they came from, so the flat netlist cannot be split by unit. ``make sizes`` runs the flow's own synthesis steps again in build/sizes/ with each instance ``u_*`` of the top kept as a module (``flow/keep_units.tcl`` in the canonicalize step), then sums cells and Liberty area per unit (``scripts/unit_sizes.tcl``). The front end elaborates one module per instance, so each kept module is exactly one unit.

Runs
----

All four runs used the RTL of commit 370d2cb and the scripts of commit bfb532c, one Yosys thread each. The run at 1 started at commit bfb532c, the others while later commits changed only other targets of the Makefile. Each took 7 to 8 minutes.

.. code-block:: text

   make sizes PACKET_ENDS=2
   u_tx_arbiter          22076       2734.8       0          0.0
   u_rx_store            22622       2629.3       8       2201.5
   ...
   total                 85458      10540.5      13       5297.4

   Instances 85471, area 15837.8 um2 with macros

.. list-table::
   :header-rows: 1

   * - Run
     - Instances
     - Area with macros (um2)
   * - Flat, the flow's synthesis of commit 370d2cb in the ``make place`` run of ``layout_placed.png``
     - 84,325
     - 15,655.4
   * - Units kept, ``PACKET_ENDS`` = 1 (current RTL, to be replaced)
     - 84,878
     - 15,786.5
   * - Units kept, 2
     - 85,471
     - 15,837.8
   * - Units kept, 3
     - 85,587
     - 15,848.7
   * - Units kept, 4
     - 85,548
     - 15,838.8

The unit view at 2 is 1,146 instances above the flat netlist, because no optimization crosses a kept port and ABC maps each unit alone. Tie cells alone account for 9 of them (11 against 2). We did not break the rest down further.

At 3 and 4 the written netlists of ``u_rx_checker``, ``u_rx_store``, ``u_tx_framer``, ``u_retry_buffer`` and ``u_nop_builder`` are identical to those at 2 (equal checksums of each module's text). Only ``u_tx_arbiter`` differs, by +116 and +77 cells, from its retry room terms in ``PACKET_ENDS``.

A first attempt ran the settings 1 and 3 side by side, and the run at 3 stopped at once in ``make platform``, where both runs rebuilt build/orfs_scripts:

.. code-block:: text

   ln: failed to create symbolic link '/work/size/build/orfs_scripts/README.md': File exists
   make: *** [Makefile:32: platform] Error 1

The settings were then run one after another, which the README asks for.

Checks
------

The report stops when the netlist has no kept unit, when the rows do not add up to the design's cell count or area, or when ``PACKET_ENDS`` is not given. Given the flow's flat netlist of commit 370d2cb, it stopped as it should:

.. code-block:: text

   ERROR: TCL interpreter returned an error: unit_sizes: marimba_htll has no unit kept as a module

Not checked: that the front end took the parameter. Slang ignores an override of a parameter that the top does not have, so only the different result at 1 shows that the value arrives. The report step was later given a folder check and a clearer stop for a missing ``PACKET_ENDS`` (commit 29f86b6), and gives the same table at 2.
