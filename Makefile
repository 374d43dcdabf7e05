SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_TIMEOUT ?= 3h
# Threads of every flow stage. Runs repeat exactly only at one count: the recorded
# rebuilds ran at 8, and `make signoff` is run at 14 (runs/runs.rst names each run's count).
FLOW_CORES ?= 8
WORK_HOME := $(ROOT)/build/flow
PLATFORM_COPY := $(ROOT)/build/platform/asap7
RESULTS := $(WORK_HOME)/results/asap7/marimba_htll/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/marimba_htll/$(FLOW_VARIANT)

# Yosys would map every flop to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS itself, so the full list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Expanded where it is used, so that a target's own FLOW_TIMEOUT counts.
ORFS = timeout $(FLOW_TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(FLOW_CORES)

OPENROAD_SESSION := cd $(ROOT) && ROOT=$(ROOT) RESULTS=$(RESULTS) REPORTS=$(REPORTS) \
	PLATFORM_COPY=$(PLATFORM_COPY) timeout 30m openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

.PHONY: platform synth floorplan place cts route finish eco eco-straps views views-check sizes flow-ci early check-floorplan ir-floorplan timing-place test fourstate model ci ci-function ci-fourstate ci-flow picture picture-grid bench-ends signoff

# PLATFORM
platform:
	tclsh $(ROOT)/flow/setup_stack.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)
	$(ROOT)/flow/setup_scripts.sh $(FLOW_HOME)/scripts $(ROOT)/build/orfs_scripts $(ROOT)/flow/abc_map.script

# FLOW STAGES
synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

cts: platform
	$(ORFS) cts

route: platform
	$(ORFS) route

finish: platform
	$(ORFS) finish

# ECO
# Mends the hold and slew misses that only the extracted wires show, and reroutes the
# nets at the router's last markers, then runs the router's checker afresh on the result
# and reroutes the signal nets at its markers, and writes the final database and GDS again.
# The stage routes again the nets whose kept wires would stop the router on a pin
# (runs/eco_pin_access.rst). Should a try still stop with DRT-1231, it adds the stopped
# pins' nets to a list, and the next try, from the same finished database, routes them
# again too. Each try may stop on one more pin, so there are five.
ECO_TRIES := 1 2 3 4 5

#
# A second pass starts from the first pass's routed and extracted result and mends only
# what is still over a limit (margins of 0), since routing in the first pass can lengthen
# wires of nets it did not change. Where the first pass found nothing to change, it
# extracted nothing, and the second pass has nothing to look at.
ECO_PASS2 := HTLL_ECO_PASS=2 HTLL_ECO_HOLD_MARGIN=0 HTLL_ECO_SLEW_MARGIN=0 HTLL_ECO_SETUP_MARGIN=0

eco: platform
	rm -f $(RESULTS)/6_eco_unroute.txt $(RESULTS)/6_eco_after.spef $(RESULTS)/6_eco_pass1.*
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_eco_shift
	for try in $(ECO_TRIES); do \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_$$try && break; \
		test $$try != $(lastword $(ECO_TRIES)) && test -s $(RESULTS)/6_eco_unroute.txt || exit 1; \
	done
	if [ -f $(RESULTS)/6_eco_after.spef ]; then \
		cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_eco_pass1.odb; \
		mv $(RESULTS)/6_eco_after.spef $(RESULTS)/6_eco_pass1.spef; \
		rm -f $(RESULTS)/6_eco_unroute.txt; \
		for try in $(ECO_TRIES); do \
			$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_pass2_$$try $(ECO_PASS2) && break; \
			test $$try != $(lastword $(ECO_TRIES)) && test -s $(RESULTS)/6_eco_unroute.txt || exit 1; \
		done; \
	fi
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_markers.tcl RUN_LOG_NAME_STEM=6_eco_markers
	$(ORFS) do-6_report do-gds

# Two more M7 VSS straps at the peak of the static drop, on the ECO stage's result. The
# router's checker then runs again and the signal nets at its markers are routed again.
eco-straps: platform
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_straps.tcl RUN_LOG_NAME_STEM=6_eco_straps
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_markers.tcl RUN_LOG_NAME_STEM=6_eco_straps_markers
	$(ORFS) do-6_report do-gds

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session with only that corner's libraries loaded.
# write_timing_model leaves out the SDC's derates, so a second session loads the raw model
# alone under a one-instance top and moves its port tables onto the block's derated timing.
VIEWS := $(ROOT)/build/views
VIEWS_WORK := $(ROOT)/build/views_work
VIEW_FILES := marimba_htll.gds marimba_htll.lef marimba_htll.v marimba_htll.sdc \
	$(foreach corner,slow fast,marimba_htll_$(corner).lib marimba_htll_$(corner).spef)
VIEWS_RUN = $(ORFS) run HTLL_VIEWS=$(VIEWS) HTLL_VIEWS_WORK=$(VIEWS_WORK) HTLL_FUNC_SDC=$(ROOT)/flow/constraints/func.sdc

views: platform
	rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(RESULTS)/6_final.gds $(VIEWS)/marimba_htll.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/marimba_htll.v
	$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout
	$(foreach corner,slow fast,\
		$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/flow/views_corner.tcl RUN_LOG_NAME_STEM=views_$(corner) HTLL_VIEW_CORNER=$(corner) && \
		$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/flow/views_shift.tcl RUN_LOG_NAME_STEM=views_shift_$(corner) HTLL_VIEW_CORNER=$(corner) &&) true
	cd $(VIEWS) && for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done

# UNIT SIZES
# The flow's own synthesis, with each instance u_* of the top kept as a module, in a
# work folder of its own for each PACKET_ENDS. Yosys runs on one thread.
PACKET_ENDS ?= 2

sizes: WORK_HOME = $(ROOT)/build/sizes
sizes: FLOW_VARIANT = ends_$(PACKET_ENDS)
sizes: FLOW_CORES = 1
sizes: FLOW_TIMEOUT = 1h
sizes: platform
	$(ORFS) VERILOG_TOP_PARAMS="PACKET_ENDS $(PACKET_ENDS)" SYNTH_CANONICALIZE_TCL=$(ROOT)/flow/keep_units.tcl \
		do-yosys-canonicalize do-yosys
	$(ORFS) VERILOG_TOP_PARAMS="PACKET_ENDS $(PACKET_ENDS)" run-yosys RUN_YOSYS_ARGS="-q -c $(ROOT)/scripts/unit_sizes.tcl"

# HAND-OFF VIEW CHECK
# The abstract and each timing model are loaded under a top netlist of one instance, as
# the hub top reads them, and held to the RTL, the pin order and the block's own timing
# of the final database at the same corner. Every session runs even after a failure.
VIEWS_CHECK := $(ROOT)/build/views_check
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_CHECK_CORES ?= 4
VIEWS_SESSION = $(ORFS) run HTLL_VIEWS=$(VIEWS) HTLL_VIEWS_CHECK=$(VIEWS_CHECK) HTLL_VIEWS_DB=$(VIEWS_DB) \
	HTLL_RTL_TOP=$(ROOT)/rtl/marimba_htll.sv

views-check: FLOW_CORES = $(VIEWS_CHECK_CORES)
views-check: platform
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	@failed=""; \
	for corner in slow fast; do \
	  for side in top block; do \
	    session=$${side}_$$corner; \
	    layout=$$(test $$corner = slow && echo 1 || echo 0); \
	    $(VIEWS_SESSION) RUN_SCRIPT=$(ROOT)/scripts/views_$$side.tcl RUN_LOG_NAME_STEM=views_check_$$session \
	      HTLL_VIEW_CORNER=$$corner HTLL_VIEWS_LAYOUT=$$layout > $(VIEWS_CHECK)/$$session.log 2>&1; \
	    status=$$?; \
	    grep '^VIEWS ' $(VIEWS_CHECK)/$$session.log; \
	    if [ $$status != 0 ]; then \
	      echo "VIEWS FAIL $$session: session exited with $$status ($(VIEWS_CHECK)/$$session.log)"; \
	      failed="$$failed $$session"; \
	    fi; \
	  done; \
	done; \
	tclsh $(ROOT)/scripts/views_compare.tcl $(VIEWS_CHECK) || failed="$$failed compare"; \
	if [ -n "$$failed" ]; then echo "VIEWS CHECK FAIL:$$failed"; exit 1; fi; \
	echo "VIEWS CHECK PASS"

# CONTINUOUS INTEGRATION
flow-ci: platform
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan

early:
	signoff run signoff/marimba_htll.toml --early $(RESULTS)/3_3_place_gp.odb -j $(FLOW_CORES)

check-floorplan:
	$(OPENROAD_SESSION) scripts/check_floorplan.tcl

ir-floorplan:
	$(OPENROAD_SESSION) flow/ir_floorplan.tcl

timing-place:
	$(OPENROAD_SESSION) flow/report_timing.tcl

# PROTOCOL MODELS
model:
	$(MAKE) -C model

# FUNCTION
# The sign-off command judges the bench, its coverage and its mutants; the four-state run is the project's own
TEST_JOBS ?= 6

test:
	signoff run signoff/marimba_htll.toml --only lock,design,bench,coverage,mutants --out build/signoff/test -j $(TEST_JOBS)

fourstate:
	scripts/fourstate.sh

# The main testbench at the other PACKET_ENDS settings; BENCH_ENDS_NEAR=model runs it against the far-end model alone
BENCH_ENDS ?= 1 2 3 4
BENCH_ENDS_NEAR ?= design

bench-ends:
	BENCH_NEAR=$(BENCH_ENDS_NEAR) scripts/bench_ends.sh $(BENCH_ENDS)

# CONTINUOUS INTEGRATION
# The function checks, the four-state run and the flow through global placement with its
# checks run side by side, each into its own log in build/ci/, with the main testbench at every
# PACKET_ENDS setting as a fourth part. Their threads add up to 19 on the 15 cores: 6 sign-off
# jobs, 1 for Icarus, 8 for the flow and 4 for the testbench at every setting. Every part runs to its end, and the
# target fails if any of them failed.
CI_PARTS := function fourstate flow ends
CI_LOGS := $(ROOT)/build/ci

ci-function:
	$(MAKE) --no-print-directory test TEST_JOBS=6

ci-fourstate: fourstate

ci-ends:
	$(MAKE) --no-print-directory bench-ends BENCH_ENDS_JOBS=4

ci-flow:
	$(MAKE) --no-print-directory flow-ci FLOW_CORES=8
	$(MAKE) --no-print-directory early FLOW_CORES=8

ci:
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	for part in $(CI_PARTS); do \
		{ start=$$(date +%s); \
		  $(MAKE) --no-print-directory ci-$$part > $(CI_LOGS)/$$part.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$part.status; } & \
	done; \
	wait
	@failed=""; \
	for part in $(CI_PARTS); do \
		status=missing; seconds=0; \
		if [ -s $(CI_LOGS)/$$part.status ]; then read status seconds < $(CI_LOGS)/$$part.status; fi; \
		echo "ci: $$part exit $$status after $$seconds s, log build/ci/$$part.log"; \
		if [ "$$status" != 0 ]; then failed="$$failed $$part"; tail -n 40 $(CI_LOGS)/$$part.log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS $(CI_PARTS)"

# LAYOUT PICTURES
# OpenROAD's viewer draws offscreen. A failed write only warns, so the picture is drawn
# into build/ and copied once it exists.
PICTURE_DB ?= $(RESULTS)/6_final.odb
PICTURE ?= $(ROOT)/runs/layout.png
PICTURE_WIDTH ?= 800
PICTURE_SESSION = cd $(ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PICTURE_DB) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE=$(ROOT)/build/picture.png timeout 10m openroad -no_init -no_splash -gui -threads 1 -exit

picture:
	rm -f $(ROOT)/build/picture.png
	$(PICTURE_SESSION) scripts/layout_picture.tcl
	test -s $(ROOT)/build/picture.png
	cp $(ROOT)/build/picture.png $(PICTURE)

# The M6 and M7 straps, whose track shares the specification caps, over the macros
picture-grid: PICTURE = $(ROOT)/runs/layout_grid.png
picture-grid:
	rm -f $(ROOT)/build/picture.png
	$(PICTURE_SESSION) scripts/grid_picture.tcl
	test -s $(ROOT)/build/picture.png
	cp $(ROOT)/build/picture.png $(PICTURE)

# SIGN-OFF
# A full rebuild from synthesis to GDS; a flow failure stops here. The sign-off run and
# the project's checks then run side by side on the final database, since neither reads
# the other's output. The sign-off run is OPEN or FAIL while items are pending, so the
# checks run to their end either way; the target fails if either failed.
SIGNOFF_CORES ?= 4
SIGNOFF_STATUS := $(ROOT)/build/signoff/full.status
CHECKS_STATUS := $(ROOT)/build/signoff/checks.status

# The rebuild alone took about five hours to the end of the ECO stage on 8 threads (runs/signoff_clean.rst).
signoff: FLOW_TIMEOUT = 6h
signoff: platform
	rm -rf $(foreach kind,results logs reports objects,$(WORK_HOME)/$(kind)/asap7/marimba_htll/$(FLOW_VARIANT))
	$(ORFS) finish
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-straps
	mkdir -p $(dir $(SIGNOFF_STATUS)) && rm -f $(SIGNOFF_STATUS) $(CHECKS_STATUS)
	cd $(ROOT) && { signoff run signoff/marimba_htll.toml --out build/signoff/full -j $(SIGNOFF_CORES); echo $$? > $(SIGNOFF_STATUS); } & \
	{ if [ -f $(ROOT)/checks.mk ]; then $(MAKE) -C $(ROOT) -f checks.mk checks; fi; echo $$? > $(CHECKS_STATUS); }; \
	wait
	test "$$(cat $(CHECKS_STATUS))" = 0 && exit $$(cat $(SIGNOFF_STATUS))
