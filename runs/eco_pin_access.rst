ECO pin access stops
====================

The ECO stage of every full rebuild since commit 8751455 stopped on DRT-1231 in its first routing try, and in ``make signoff`` of commit faaba57 in its second too (runs/signoff_make.rst). Each stop cost 13 minutes at 14 threads. We traced the two stops of that rebuild on its own routed database, with its finish and ECO stages run again at 4 threads in a scratch copy of its build folder.

Cause
-----

Both stopped pins are scan-enable pins of flops that the ECO did not touch. The nearest new cell was 22.1 um from the first and 38.3 um from the second, neither flop moved, and neither net was among those that the first try routed again. The cause is in the wires that the routing stage left:

- The router's first pass over a block that already has wires works in tiles of 7 by 7 gcells from the origin (3.990 um with the 0.570 um gcell). A kept wire with a square end (no extension) on a pin makes that pin a terminal of the tile in which the end lies, and the router then looks for the pin's access points inside that tile only.
- The routing stage left the scan-enable wires of both flops in two square-ended pieces, split exactly at a tile edge that crosses the pin's M2 strap. ``scan_en_tree_0_67`` is cut at x = 87.780 um (22 tiles) on ``u_nop_builder.nop_crc[8]`` SE, whose strap runs from 86.773 to 87.791 um, and ``scan_en_tree_0_124`` at x = 103.740 um (26 tiles) on ``u_retry_buffer.replay_beat_last[1]`` SE.
- The tile beyond the cut holds none of the pin's access points, so the router stops with DRT-1231 after it has taken up every wire.

The ``SDFHx1`` scan-enable pin has the only 1 um M2 strap in use, which is why the stops fell on scan enables. The routing stage itself never met this, because its first pass starts from no wires and its later passes revisit only tiles with markers. Three other scan-enable nets are also cut at a tile edge on a pin, but there only one piece has a square end, and the router did not stop on them.

Fix
---

flow/eco.tcl now reads every kept wire before the changed nets lose theirs, finds square ends that lie on a tile edge and on one of the net's own pins where the wire goes on from the same point, and routes those nets again (message FLW-983). The retry through ``6_eco_unroute.txt`` stays as a fallback.

.. code-block:: text

   [INFO FLW-0983] eco: scan_en_tree_0_67 routed again, its wire is split on u_nop_builder.nop_crc\[8\]$_SDFF_PP1_/SE at (87.780, 28.575) um
   [INFO FLW-0983] eco: scan_en_tree_0_124 routed again, its wire is split on u_retry_buffer.replay_beat_last\[1\]$_DFFE_PP_/SE at (103.740, 80.955) um
   [INFO FLW-0997] eco: 1331 nets routed again, with those of 793 cells near changed ones and 2 split on a pin

Runs
----

Both ECO tries started from the same finished database, rebuilt from that rebuild's routed database, at 4 threads.

.. list-table::
   :header-rows: 1

   * - ECO try
     - Nets routed again
     - Result
     - Wall time
   * - Script of commit faaba57
     - 1,329
     - ``[ERROR DRT-1231] Pin u_nop_builder.nop_crc\[8\]$_SDFF_PP1_/SE does not have access point``
     - 27 min 40 s
   * - Script with the check
     - 1,331
     - no DRT-1231, router markers 5100, 807, 469, 30, 3, 3, 0
     - 54 min 14 s (routing 34 min 31 s)

The try with the check wrote a database identical byte for byte to that of the third try in ``make signoff`` of commit faaba57, with the same figures (setup +15.12 ps and hold +7.70 ps after the stage, 6 endpoints under 10 ps of hold and none under 0). The report and GDS steps of the stage and a sign-off run were not repeated on it.

The check depends on the router's first-pass tile of 7 gcells and on a square end being a point with no extension, both read from the router's code in this OpenROAD version. Should either change, the check would find nothing and the retry would take over again. The stops on the rebuild of commit 8751455 were not traced again.
