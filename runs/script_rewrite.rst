Script rewrite
==============

Five scripts of the flow and the checks were rewritten to read as plain steps, with no change of behaviour: scripts/idle_power.sh, scripts/cell_models.sh, scripts/netlist_cut.py, flow/abc_map.script and scripts/check_floorplan.tcl. We ran the old version (commit f3bfa35) and the new one on the same inputs, one after the other, in one export of the project under the build folder, and compared every output byte for byte. Logs that hold run times were compared line by line, and only the time figures differ.

What changed
------------

- idle_power.sh: the fatal failures go through one ``stop`` function, the netlist, build and dump steps are if blocks, the two awk programs are laid out over several lines and held in named variables, and the dump step is a function called once for each window. The thread count is set beside the Verilator build, where it is first used. The digest of the database is still taken before the inputs are checked, on the same line 12, so a missing database still gives the shell's own message with that line number.
- cell_models.sh: labels for the Yosys script and the model step, and the Yosys failure as an if block. ``out=$1`` stays on line 5, so the message for a missing argument is unchanged.
- netlist_cut.py: the width of each cut port and its two declaration lines are written out in steps.
- abc_map.script: comment labels for the two mapping rounds and for buffering and sizing, and a sentence on why only GIA passes are used. ABC's ``source`` skips lines that begin with ``#`` (checked with ``source -x`` in yosys-abc, which echoes the comment lines and runs only the commands). The commands, their order and their options are the same.
- check_floorplan.tcl: the keep-out test (formerly line 237) compares named row and halo edges, and the other long conditions are split. The ``lmap`` with ``continue``, the ternary ``expr`` and the ``dict filter`` script are plain loops and if blocks, and the six SDC query wrappers call one ``checked_query`` proc.

How each script is run
----------------------

``make -f checks.mk idle-power`` runs ``scripts/idle_power.sh $(CHECK_DB)``, and the case ``tests/cases/idle_power_gates_open.tcl`` goes in as the script's second argument. idle_power.sh, scan_flush.sh and netlist_cec.sh call cell_models.sh with one output path. netlist_cec.sh calls netlist_cut.py with a netlist and an output path. ``make platform`` copies abc_map.script into build/orfs_scripts as the speed script, which ORFS's synthesis passes to ``abc -script``. ``make check-floorplan`` runs check_floorplan.tcl in an OpenROAD session. No script was run in the release build, whose databases were read in place or copied.

Results
-------

Every run was pinned to CPUs 0 to 2 with 3 threads (``CHECK_THREADS=3``, ``FLOW_CORES=3``). The release database is 6_final.odb of the release build, and the placed and synthesized databases are its 3_3_place_gp.odb and 1_synth.odb.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Old and new result
     - Comparison
   * - idle_power.sh
     - release database
     - pass, 2.040 mW is 5.0% of 41.100 mW, exit 0
     - output, exit status, dumps, toggle counts, netlist, cell models and simulator identical (665 files); Verilator, Yosys and simulator logs differ in their time lines only
   * - idle_power.sh
     - release database with idle_power_gates_open.tcl
     - FAIL, 29.121 mW is 70.9% of 41.100 mW, exit 1
     - output and exit status identical, files identical but for the same time lines
   * - idle_power.sh
     - missing database, missing edit script, no openroad on the path, an edit script that stops the netlist session
     - the same FAIL line and exit 1 in each case
     - output, exit status and digest file identical
   * - cell_models.sh
     - normal run, no argument, no yosys, no platform copy, one typical Liberty missing
     - models written, exit 0, or the same CELLS FAIL line (exit 1), or the shell's message (exit 2)
     - models, Yosys script, output and exit status identical; the Yosys log differs in its time line only
   * - netlist_cut.py
     - 1_2_yosys.v of the release build
     - cut netlist written, exit 0
     - cut netlist identical (16,568,533 bytes)
   * - netlist_cut.py
     - 6_final.v, a netlist without marimba_htll, a missing file, no argument
     - Python traceback, exit 1
     - the same exception and exit status; the traceback's line number and quoted source line differ
   * - check_floorplan.tcl
     - placed database
     - ``check_floorplan: 0 failures in 3_3_place_gp.odb``
     - output, exit status and check_setup report identical
   * - check_floorplan.tcl
     - check_floorplan_rotated_macro.tcl applied to the placed database
     - five FAIL lines on u_retry_data_0 (orientation R90, outside the core, pins, west edge, row), exit 1
     - output, exit status and check_setup report identical
   * - check_floorplan.tcl
     - func.sdc with a ``get_ports`` that matches nothing and a ``get_nets -quiet`` that matches nothing
     - ``FAIL get_ports no_such_port_for_test in the SDC matches nothing``, 1 failure
     - output and exit status identical
   * - abc_map.script
     - ``make synth`` of this RTL
     - exit 0 for both, ABC given build/orfs_scripts/abc_speed.script
     - 1_2_yosys.v, 1_synth.odb, 1_synth.sdc and the RTLIL identical; 1_2_yosys.v also equals the release netlist once the source path in its attributes is set aside, and 1_synth.odb equals the release one byte for byte

Commands
--------

The comparison folder is build/compare. ``use.sh old`` or ``use.sh new`` copies one set of the five scripts into the export, and the runs were:

.. code-block:: text

   CHECK_THREADS=3 taskset -c 0-2 scripts/idle_power.sh .../base/6_final.odb
   CHECK_THREADS=3 taskset -c 0-2 scripts/idle_power.sh .../base/6_final.odb tests/cases/idle_power_gates_open.tcl
   taskset -c 0-2 make check-floorplan FLOW_CORES=3
   taskset -c 0-2 make check-floorplan FLOW_CORES=3 CHECK_DB=.../rotated_macro.odb
   taskset -c 0-2 scripts/cell_models.sh build/cm/cells.v
   taskset -c 0-2 python3 scripts/netlist_cut.py .../base/1_2_yosys.v build/cm/cut_synth.v
   taskset -c 0-2 make synth FLOW_CORES=3

A good idle power run took 21 to 24 minutes, most of it in the Verilator build, and a gates-open run 20 to 23 minutes. Both gates-open runs were made although they take longer than 20 minutes. Synthesis took 7 to 9 minutes. The Verilator build log lists the same compile lines in another order, as the parallel build finishes them, and the built simulator is the same file.

Differences and what was not run
--------------------------------

- A Python traceback of netlist_cut.py names the failing line and quotes it, so on a bad input it cannot match once lines have moved. The exception and the exit status are the same.
- A shell diagnostic of idle_power.sh or cell_models.sh also carries a line number. The two that a wrong call can give (a missing database, a missing argument) were kept on their lines, and others (a CHECK_THREADS that is not a number) were not tried.
- netlist_cec.sh was not run end to end, so netlist_cut.py was compared on its own.
- The signoff fault entry for idle power, which plants the case in a copy of the database with scripts/spoil_db.sh, was not run. The case was given to idle_power.sh as its second argument instead.
