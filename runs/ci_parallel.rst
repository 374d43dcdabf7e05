CI parts side by side
=====================

``make ci`` ran its parts one after another: the function checks through ``signoff`` (6 jobs), the four-state run, and the flow through global placement with its floorplan check and the early sign-off. The parts read nothing of each other's output, so the target now starts all three at once and waits for them. Threads are pinned per part: 6 sign-off jobs, 1 for Icarus and 8 for the flow stages, the floorplan check and the early sign-off, 15 in all. Each part writes build/ci/PART.log and a status file with its exit code and time. Every part runs to its end, and the target fails when any status is not 0 or is missing.

Failing part
------------

The full CI was not run, because the machine was shared with a placement run. In a scratch clone of commit fd9dbc5 the function part was replaced by a 20 s stand-in that passes, and the flow part was given a bad flag (``flow-ci FLOW_CORES=8 --no-such-flag``). The four-state run was the real one. The flow part failed first, and the two parts that passed later did not hide it:

.. code-block:: text

   ci: function exit 0 after 20 s, log build/ci/function.log
   ci: fourstate exit 0 after 33 s, log build/ci/fourstate.log
   ci: flow exit 2 after 0 s, log build/ci/flow.log
   CI FAIL: flow

``sh .ci/run`` in the same clone returned 2. With the stand-in made to fail after 20 s and the flow part replaced by one that passes at once, ``make ci`` returned 2 with ``CI FAIL: function``, and with all three passing it returned 0 with ``CI PASS function fourstate flow``.

Pinned threads
--------------

The flow part's two checks ran with the thread count given to them, on copies of the synthesized and globally placed databases of the ``make place`` run of commit 370d2cb (runs.rst, "Pictures"), at 4 threads because the machine was shared:

.. code-block:: text

   make early FLOW_CORES=4            SIGNOFF PARTIAL marimba_htll (not signed off): 5 passed    2 min 0 s, 4 min 40 s of CPU
   make check-floorplan FLOW_CORES=4  check_floorplan: 0 failures in 3_3_place_gp.odb            1 min 33 s

Full run
--------

``.ci/run`` on a clean clone of commit 79ee289, with an empty HOME, passed in 1,180 s (19 min 40 s), against about 51 to 56 minutes for the serial CI before. The machine had the end of a sign-off run's checks beside it for part of the time.

.. code-block:: text

   ci: function exit 0 after 553 s, log build/ci/function.log
   ci: fourstate exit 0 after 27 s, log build/ci/fourstate.log
   ci: flow exit 0 after 1180 s, log build/ci/flow.log
   CI PASS function fourstate flow

The flow part through global placement and the early sign-off binds the time. The function part ended ``OPEN mutants`` with 25 of 30 caught, which the pending list holds, and ``make bench-ends`` is not part of CI (runs/bench_ends.rst).

Release commit
--------------

``.ci/run`` on a clean clone of commit 6382dc8, with an empty ``HOME``, passed in 1,348 s (22 min 28 s) while two flow runs of the release build shared the machine. The parts ended with exit 0: function after 587 s, four-state after 32 s and flow after 1,348 s. Later commits change only documents, run records, ``runs/signoff.csv`` and the layout pictures.

Not checked
-----------

- Whether ``signoff`` holds each of its jobs to one core, and the threads of Verilator builds inside it.
- Running the function checks and the flow on one machine at once. They write to different folders (build/signoff/test, build/signoff/marimba_htll.early, build/flow, build/fourstate).

Testbench at every setting
--------------------------

``make ci`` now runs ``make bench-ends`` as a fourth part with 4 jobs. ``.ci/run`` on a clean clone of commit ad97287, with an empty ``HOME``, passed in 1,013 s (16 min 53 s)::

   ci: function exit 0 after 547 s, log build/ci/function.log
   ci: fourstate exit 0 after 23 s, log build/ci/fourstate.log
   ci: flow exit 0 after 1013 s, log build/ci/flow.log
   ci: ends exit 0 after 231 s, log build/ci/ends.log
   CI PASS function fourstate flow ends

The function part ended ``OPEN mutants`` with 24 of 30 caught, which the pending list holds. Later commits change only documents, run records and the text of a pending row.
