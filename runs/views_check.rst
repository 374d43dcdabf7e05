Hand-off view check and the tree stage report
=============================================

``make views-check`` loads the LEF abstract and each Liberty model of ``build/views/`` under a top netlist of one ``marimba_htll`` instance, with every port on a top port, and checks them against the RTL, the pin order and the block's own timing of the final database (doc/integration.rst, "Hand-off views"). No final database existed while the check was written. The rebuild running on the machine at the time was stopped by the kernel's out-of-memory killer in detailed routing (``Command terminated by signal 9``, peak 22 GB), so the check has been run only on development views, and its run on a final database is still to be made.

Development views
-----------------

We copied that rebuild's placed database (``3_place.odb`` and ``3_place.sdc``) into a build folder of commit 4784c6d and ran the clock tree stage again at 4 threads. The rebuild's checkout has since been removed, so its commit is not recorded here. Its ``4_1_cts.odb`` was copied to ``6_final.odb`` of a flow variant ``dev``, and ``make views FLOW_VARIANT=dev FLOW_CORES=4`` wrote the abstract. The database has no wires, so extraction found nothing and ``views_corner.tcl`` stopped at ``read_spef``. The two timing views were then written by a scratch copy of ``flow/views_corner.tcl``, not committed, in which extraction is replaced by ``estimate_parasitics -placement -spef_file``. These views share the final views' format and the block's tree, but their SPEF holds placement estimates, so none of their timing figures describes the hand-off.

``make views-check FLOW_VARIANT=dev`` of commit 76e7806 took 6 minutes 23 seconds at 4 threads, with at most 1.2 GB resident, and failed with 7 checks passed and 8 failed (lines shortened):

.. code-block:: text

   VIEWS PASS layers: LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP, none above M7
   VIEWS PASS pins: 1129 RTL port bits are pins of the abstract on the edge, span and layer of the pin order
   VIEWS PASS size: abstract 223.992 x 150.120 um, as the final database's die and the frozen outline
   VIEWS PASS slow setup: 552 ports within 1 ps or 1% of the block without OCV, largest difference -0.00 ps at phy_rx_data[83]
   VIEWS FAIL slow setup OCV: 552 of 552 ports off against the block with the function SDC's OCV, ... largest difference -31.59 ps at hub_tx_posted_valid
   VIEWS PASS slow hold: 552 ports within 1 ps or 1% of the block without OCV, largest difference +0.00 ps at phy_rx_data[82]
   VIEWS FAIL slow hold OCV: 552 of 552 ports off ..., largest difference -23.93 ps at hub_tx_posted_data[30]
   VIEWS FAIL slow output: 9 of 409 ports off against the block without OCV, largest difference -18.56 ps at hub_core_ready
   VIEWS FAIL slow output OCV: 9 of 409 ports off ..., largest difference -19.49 ps at hub_core_ready
   VIEWS PASS fast setup: 552 ports within 1 ps or 1% of the block without OCV, largest difference +0.00 ps at phy_rx_data[127]
   VIEWS FAIL fast setup OCV: 552 of 552 ports off ..., largest difference -18.78 ps at hub_tx_posted_valid
   VIEWS PASS fast hold: 552 ports within 1 ps or 1% of the block without OCV, largest difference +0.00 ps at phy_rx_data[61]
   VIEWS FAIL fast hold OCV: 552 of 552 ports off ..., largest difference -14.11 ps at hub_tx_posted_data[30]
   VIEWS FAIL fast output: 15 of 409 ports off against the block without OCV, largest difference -19.58 ps at hub_core_ready
   VIEWS FAIL fast output OCV: 15 of 409 ports off ..., largest difference -20.56 ps at hub_core_ready

A negative difference means that the model is optimistic. Three findings stand, and we expect each of them on the final views as well:

- ``write_timing_model`` writes the models without the SDC's derates. Timed without them, the block and the models agree on every setup and hold figure to 0.01 ps, so the models are exact in that sense. With the 5% OCV of the function SDC the block needs up to 31.6 ps more setup and 23.9 ps more hold at SS than the models give, because the hub's derate of its own cells scales no setup or hold value of a model. The hand-off SDC carries no ``set_timing_derate`` either.
- The clock-to-output figures are up to 19.6 ps optimistic on a few outputs, even without OCV. Each of them has a port net with 14.5 to 18.7 fF of load inside the block (``hub_core_ready``, ``hub_stop_ack``, ``phy_park``, ``hub_rx_read_data[64]`` and ``[65]``), against 0.2 to 3.5 fF on the outputs that agree, so the model's load table does not hold the delay of that internal net.
- The models give the clock pin its insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and every setup and hold value already holds that insertion. In ideal clock mode OpenSTA then moves each check by the tree path (the first top-level session read ``phy_rx_valid`` setup as +120.8 ps instead of -140.9 ps), so the hub must time the block with propagated clocks, as the check does.

Bad inputs
----------

Each check was seen to fail on a bad input, made from the development views by ``tests/cases/views_spoil.tcl`` or given as a spoiled pin order. Every run was ``make views-check FLOW_VARIANT=dev`` of commit 73b07f5 or later with ``VIEWS`` set to the spoiled copy, and each took 6 to 9 minutes beside other jobs.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing line
   * - ``lef_m8``: an obstruction on M8
     - ``VIEWS FAIL layers: layers not in the seven-layer stack: M8``
   * - ``lef_pins``: ``hub_stop_ack`` on M4, ``phy_rx_valid`` 1 um off the south edge
     - ``VIEWS FAIL pins: 2 misses, first: hub_stop_ack is on M4, not on M3,M5; phy_rx_valid does not reach the south edge``
   * - ``lef_size``: ``SIZE 224.1 BY 150.12``
     - ``VIEWS FAIL size: abstract 224.100 x 150.120 um, final database's die 223.992 x 150.120 um, frozen outline 223.992 x 150.120 um``, and ``pins`` with 166 east pins off the edge
   * - ``lib_timing``: setup of ``phy_rx_valid``, hold of ``phy_link_up`` and clock-to-output of ``phy_tx_data[5]`` at SS, setup of ``hub_tx_posted_valid``, hold of ``hub_stop_req`` and clock-to-output of ``hub_rx_read_data[0]`` at FF, checks 5 ps and tables 20 ps up
     - ``VIEWS FAIL slow setup: 1 of 552 ports off ..., largest difference +5.00 ps at phy_rx_valid``, the same for ``slow hold`` at ``phy_link_up``, ``fast setup`` at ``hub_tx_posted_valid`` and ``fast hold`` at ``hub_stop_req``, ``VIEWS FAIL slow output: 10 of 409 ports off ..., largest difference +18.70 ps at phy_tx_data[5]`` and ``VIEWS FAIL fast output: 16 of 409 ports off ..., largest difference +19.59 ps at hub_rx_read_data[0]``
   * - ``spef_missing``: no fast SPEF
     - ``VIEWS FAIL files: .../marimba_htll_fast.spef is missing or empty``, the fast block session stops and the compare reports its two arc files missing
   * - ``HTLL_PIN_ORDER=tests/cases/views_pin_order_unparsed.cfg``: the ``phy_rx_*`` line without its span end
     - ``VIEWS FAIL pins: unparsed line 20 of .../views_pin_order_unparsed.cfg``, then 129 bits with no line in the pin order

The checks with ``OCV`` fail on the development views themselves, for the first finding above.

Tree stage report
-----------------

The clock tree stage of the same placed database ran with the new report in ``flow/cts_post.tcl``:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow FLOW_VARIANT=base \
     DONT_USE_CELLS="<as in the Makefile>" NUM_CORES=4 do-cts

It took 9 minutes 38 seconds. ``4_cts_final.rpt`` reads ``worst slack max -233.55`` and ``tns max -28058.06``, and the new ``4_cts_after_repair.rpt`` reads:

.. code-block:: text

   worst slack max 2.10
   worst slack min 14.69
   tns max 0.00
   tns min 0.00

These are the figures that the hook prints after its repair in the log, so the report describes the database that global routing starts from. The rebuild that supplied the placement ran the same stage at 11 threads without the report and logged the same figures, and its ``4_1_cts.odb`` has the same SHA-1 as ours (``96c68b85f371``). We also wrote the database, ran the report commands and wrote it again in one session, and the two files were byte-identical. A session that reads ``4_1_cts.odb`` and ``4_cts.sdc`` afresh does not reproduce the hook's figures (-23.75 ps), so the report has to be written inside the hook.

Not run
-------

- ``make views`` and ``make views-check`` on a final database after the ECO stage.
- Pin access to the abstract by a router at the hub level. The abstract's obstructions cover the pin shapes.
- The GDS and the netlist of the views are not checked by ``make views-check``.

On the final database of commit 544ab34
---------------------------------------

``make views FLOW_CORES=4`` and then ``make views-check`` ran from a checkout of commit e1a1f54 on copies of the final files of the clean run of commit 544ab34 (runs/signoff_closure.rst). ``make views`` wrote all eight files (``views: fast corner worst slack max 168.19 worst slack min 9.86``). ``make views-check`` ended ``VIEWS CHECK FAIL: compare``:

.. code-block:: text

   VIEWS PASS layers: LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP, none above M7
   VIEWS PASS pins: 1129 RTL port bits are pins of the abstract on the edge, span and layer of the pin order
   VIEWS PASS size: abstract 223.992 x 150.120 um, as the final database's die and the frozen outline
   VIEWS PASS slow setup: 552 ports within 1 ps or 1% of the block without OCV, largest difference +0.00 ps at phy_rx_data[104]
   VIEWS FAIL slow setup OCV: 552 of 552 ports off ..., largest difference -29.99 ps at hub_tx_nonposted_valid
   VIEWS PASS slow hold: 552 ports within 1 ps or 1% of the block without OCV, largest difference +0.00 ps at phy_rx_data[127]
   VIEWS FAIL slow hold OCV: 552 of 552 ports off ..., largest difference -23.58 ps at hub_tx_posted_data[101]
   VIEWS FAIL slow output: 3 of 409 ports off against the block without OCV, largest difference -6.18 ps at hub_rx_read_data[65]
   VIEWS FAIL fast output: 10 of 409 ports off against the block without OCV, largest difference -7.37 ps at hub_stop_ack

The abstract and the timing models without derates agree with the block, as on the development views. The models carry no OCV, so every input's setup and hold is off by up to 30 ps at SS, and 3 outputs at SS and 10 at FF are up to 7.4 ps optimistic. Both are open items of the views, not of the check.

The models with OCV and the internal port loads
-----------------------------------------------

``make views`` now corrects each timing model after ``write_timing_model``. The corner session times the block again with the function SDC's derates, per port and per data edge, and a second session loads the written model alone under a one-instance top with the hub's 5% derates and moves each PHY and hub port's rise and fall tables by the difference (doc/integration.rst, "Timing models"). Setup and hold values take the whole OCV. A clock-to-output shift is divided by the late cell derate, since the hub's derate scales that arc.

``write_timing_model`` times the block without the derates and leaves those arrivals in the session. The first version measured the block after it and read every clock-to-output up to 34 ps low, so the output tables moved by up to -29 ps. The corner session now reads the SPEF again before it measures. The raw models of that run are byte-identical to the views of the run before the change.

The check's lines for the model as written held setup and hold to the block without OCV. No cell derate reaches a check value, so a model that carries the OCV can no longer meet that. Those two lines now hold the model as written to the block with the function SDC's OCV. The ``output`` lines and every ``OCV`` line are unchanged, with the same tolerance.

``make views FLOW_CORES=4`` of commit 967ed7a took 11 minutes at 4 threads with at most 1.9 GB resident, on links to the final files of the clean run of commit 544ab34 (runs/signoff_closure.rst), and moved every table towards pessimism:

.. code-block:: text

   views: slow setup moved in 1104 tables, largest +29.99 ps at hub_tx_nonposted_valid rise
   views: slow hold moved in 1104 tables, largest +23.69 ps at hub_rx_read_word[1] fall
   views: slow output moved in 818 tables, largest +6.18 ps at hub_rx_read_data[65] rise
   views: fast setup moved in 1104 tables, largest +19.38 ps at hub_tx_nonposted_valid fall
   views: fast hold moved in 1104 tables, largest +13.62 ps at hub_tx_posted_data[101] fall
   views: fast output moved in 818 tables, largest +7.37 ps at hub_stop_ack fall

``make views-check VIEWS_CHECK_CORES=4`` then passed in 8 minutes 38 seconds, ending ``VIEWS CHECK PASS``:

.. code-block:: text

   VIEWS PASS slow setup: 552 ports within 1 ps or 1% of the block with the function SDC's OCV, the model as written, largest difference +0.00 ps at phy_rx_data[117]
   VIEWS PASS slow hold OCV: 552 ports within 1 ps or 1% of the block with the function SDC's OCV, the model derated as the hub derates it, largest difference +0.00 ps at hub_tx_posted_end[0]
   VIEWS PASS fast output: 409 ports within 1 ps or 1% of the block without OCV, the model as written, largest difference +0.00 ps at phy_retrain
   VIEWS PASS fast output OCV: 409 ports within 1 ps or 1% of the block with the function SDC's OCV, the model derated as the hub derates it, largest difference -0.00 ps at hub_rx_command_data[96]

The views of the same database before the change, checked with commit 1b236e3, failed as in the section above.

.. list-table:: Largest difference of the models against the block (ps)
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``slow setup OCV``
     - -29.99, 552 of 552 off
     - +0.00, all within
   * - ``slow hold OCV``
     - -23.58, 552 of 552 off
     - +0.00, all within
   * - ``slow output``
     - -6.18, 3 of 409 off
     - -0.00, all within
   * - ``fast setup OCV``
     - -19.38, 552 of 552 off
     - +0.00, all within
   * - ``fast hold OCV``
     - -13.62, 552 of 552 off
     - -0.00, all within
   * - ``fast output``
     - -7.37, 10 of 409 off
     - +0.00, all within

Layers, pins, size and the other lines passed before and after. A bad input still fails: ``tests/cases/views_spoil.tcl lib_timing`` on the new views, checked with ``VIEWS`` and ``VIEWS_CHECK`` set to its own folders, took 8 minutes 41 seconds and ended ``VIEWS CHECK FAIL: compare`` with every timing line failing at the spoiled port alone, for example:

.. code-block:: text

   VIEWS FAIL slow setup: 1 of 552 ports off against the block with the function SDC's OCV, the model as written, largest difference +5.00 ps at phy_rx_valid, ...
   VIEWS FAIL slow output OCV: 1 of 409 ports off against the block with the function SDC's OCV, the model derated as the hub derates it, largest difference +21.00 ps at phy_tx_data[5], ...
   VIEWS FAIL fast hold: 1 of 552 ports off against the block with the function SDC's OCV, the model as written, largest difference +5.00 ps at hub_stop_req, ...

A scratch session, not committed, also timed the block at FF without derates with 2 fF and 40 fF on every PHY and hub output, against the moved FF model at the same loads. The model was 0.06 to 5.9 ps pessimistic at 2 fF and 0.2 to 36 ps at 40 fF, and optimistic on no output.

Not run on these views: the other spoiled cases (``lef_m8``, ``lef_pins``, ``lef_size``, ``spef_missing`` and the unparsed pin order), whose checks this change does not touch, the load sweep at SS and with derates, and any timing of the ``ring_*``, ``scan_*`` and reset ports, whose tables are not moved.

On the release database
-----------------------

``make views FLOW_CORES=4`` and ``make views-check VIEWS_CHECK_CORES=4`` of commit 5e3cfc6 ran on a copy of the final database of the clean ``make signoff`` of commit b59f69f (runs/release.rst), beside that run's sign-off and a second flow run. The views took 16 minutes and the check 13. The largest moves of the tables were:

.. code-block:: text

   views: slow setup moved in 1104 tables, largest +31.59 ps at hub_tx_response_valid rise
   views: slow hold moved in 1104 tables, largest +25.34 ps at hub_rx_read_word[0] fall
   views: slow output moved in 818 tables, largest +5.39 ps at hub_stop_ack fall
   views: fast setup moved in 1104 tables, largest +20.94 ps at hub_tx_nonposted_valid fall
   views: fast hold moved in 1104 tables, largest +14.27 ps at hub_tx_posted_data[47] fall
   views: fast output moved in 818 tables, largest +6.80 ps at hub_stop_ack fall

All 15 lines passed, and the check ended ``VIEWS CHECK PASS``, with every timing line within 0.00 ps, for example:

.. code-block:: text

   VIEWS PASS size: abstract 223.992 x 150.120 um, as the final database's die and the frozen outline
   VIEWS PASS slow setup OCV: 552 ports within 1 ps or 1% of the block with the function SDC's OCV, the model derated as the hub derates it, largest difference +0.00 ps at phy_rx_data[112]
   VIEWS PASS fast output OCV: 409 ports within 1 ps or 1% of the block with the function SDC's OCV, the model derated as the hub derates it, largest difference -0.00 ps at phy_tx_data[3]
   VIEWS CHECK PASS

No bad input was run again on these views.
