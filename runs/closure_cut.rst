Closure run with the beat cut
=============================

``make signoff FLOW_CORES=10 SIGNOFF_CORES=5`` ran on a clean checkout of commit 94f0e54, the RTL with the beat cut at the credit limit, the rotation of scarce retry room and the ack pair check. For much of the time it shared the machine with a release run, bench runs and single-thread synthesis runs. It ended::

   FAIL  routing      5 of 6 items passed, 1668 s
           fail rules/Metal_Spacing/M3: 1 in .../signoff/full/routing/violations.txt: VSS and scan_en_tree_0_93 at 114.489 50.196 um
   OPEN  mutants      1 of 2 items passed, 2022 s
   SIGNOFF FAIL marimba_htll (not signed off): 24 passed; failed: routing; open: mutants, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build (commit b59f69f)
     - This run (commit 94f0e54)
   * - Synthesized cells
     - 84,042
     - 85,261
   * - Setup slack, both modes, every corner (signoff)
     - +15.1 ps
     - +12.1 ps
   * - Hold slack (signoff)
     - +10.4 ps
     - +7.9 ps
   * - Wire length (signoff)
     - 620,070 um
     - 620,900 um
   * - Static drop, project script (VDD, VSS)
     - 16.8, 19.2 mV
     - 16.7, 19.3 mV
   * - Idle power (project script)
     - 5.0%
     - 4.9% (2.008 of 41.300 mW)
   * - SLVT share
     - 13.71%
     - 11.17%
   * - Router and signoff routing markers
     - 0
     - 1 (M3 spacing)

Global placement and global routing came out better than those of the release build (worst slack +22.3 ps after detailed placement against -12.4, +2.4 ps at global route against -2.1), so the cut did not cost timing. The project's own checks all passed (``CHECKS PASS scan-flush gds-layers grid clock-report idle-power ir-drop``).

The one miss is an M3 spacing marker between a VSS rail and a net of the scan-enable tree, ``scan_en_tree_0_93``, which ``signoff``'s routing check found and the router's own check and the ECO stage did not. No ECO was tried on it. The ECO stage routes again only the nets of the router's own markers (6_eco_drc.rpt), so this net would need to be named to it.

Not done: the RTL moved on after this run by one change in the retry buffer (counts after one outside the window are held off until the initialization, commit ad97287), so this database is one RTL change behind, and no clean ``make signoff`` of the final RTL was run. No release run was made on this build. The mutant draw on the RTL of commit 94f0e54 caught 24 of 30 (``signoff run --only lock,design,bench,coverage,mutants``), and so did CI on commit ad97287, with a new survivor in the cut's data credit (``data_added[13]`` stuck at 0 in ``data_after_cut``, a data credit of 32 or more on channel 1 at a cut of a data packet), for which no test was written.
