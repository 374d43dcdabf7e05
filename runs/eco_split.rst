Second ECO pass and the largest-buffer twin
===========================================

In the rebuild of commit 544ab34, 14 load pins of one net were up to 2.3 ps over the 0.32 ns slew limit at FF after the ECO stage (runs/signoff_closure.rst). The net, ``net12355``, carries the retry buffer's index queue head select. Placement repair built it as ``index_queue_head[1]`` through a ``BUFx6f`` into 60 buffers, one of them the ``BUFx24`` ``place12357`` with 122 loads. Before the ECO its pins were under the stage's 304 ps target, so the stage did not touch it. The ECO then routed 4,006 nets again, this one among them since some of its loads sit within 2 um of a new hold cell, and its new wires took it over the limit. The stage's slew step had no move for a ``BUFx24`` in any case, because no stronger buffer exists.

Fix
---

- A largest buffer over the target gets a twin of the same cell on the same input net, placed at the centroid of the loads that lie beyond the middle of the net along its longer side, and those loads move to the twin. No stage is added to the paths, and the input net gains one load.
- ``make eco`` runs ``flow/eco.tcl`` a second time from the first pass's database and extracted SPEF, with margins of 0, so that only what is still over a limit is changed. Shift hold is left to the first pass. A second pass that finds nothing writes the first pass's database unchanged.

Test on the routed database of commit 544ab34
---------------------------------------------

The second pass ran alone on that run's ``6_1_fill.odb`` and ``6_eco_after.spef``, copied into a scratch build of commit e67b58f, at 8 threads, in 13 minutes (detailed routing 7 minutes, 17.7 GB peak):

.. code-block:: text

   [INFO FLW-0990] eco: 0 endpoints under 0.0 ps of hold slack in function and 0 in shift, 14 pins over 320.0 ps of slew
   [INFO FLW-0979] eco: eco_split_0 beside place12357, the largest buffer, takes 61 of its 122 loads for _083458_/A at 322.3 ps
   [INFO FLW-0997] eco: 180 nets routed again, with those of 113 cells near changed ones and 0 split on a pin
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0998] eco: after the ECO 0 endpoints under 0.0 ps and 0 under 0 ps of hold slack in function, 0 pins over 320.0 ps and 0 over 320.0 ps of slew

.. list-table::
   :header-rows: 1

   * - ECO session figures, both corners loaded
     - After the first pass
     - After the second pass
   * - Setup WNS (ps)
     - +10.51
     - +10.73
   * - Hold WNS (ps)
     - +9.57
     - +9.55
   * - Pins over 320 ps of slew
     - 14
     - 0
   * - Router markers
     - 0
     - 0

``signoff`` was not run on this scratch database. The pass was judged by the ECO session's own counts, and the clean rebuild of the commit that carries it is recorded in the run table. The first pass's new branch, a twin made before the first routing, has not yet been seen to fire.
