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
	PLATFORM_COPY=$(PLATFORM_COPY) timeout 30m openroad -no_init -no_splash -threads 8 -exit

.PHONY: platform synth floorplan place cts route finish eco views flow-ci early check-floorplan ir-floorplan timing-place test model signoff bench-ends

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
# nets at the router's last markers, then writes the final database and GDS again.
# The stage routes again the nets whose kept wires would stop the router on a pin
# (runs/eco_pin_access.rst). Should a try still stop with DRT-1231, it adds the stopped
# pins' nets to a list, and the next try, from the same finished database, routes them
# again too. Each try may stop on one more pin, so there are five.
ECO_TRIES := 1 2 3 4 5

eco: platform
	rm -f $(RESULTS)/6_eco_unroute.txt
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_eco_shift
	for try in $(ECO_TRIES); do \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_$$try && break; \
		test $$try != $(lastword $(ECO_TRIES)) && test -s $(RESULTS)/6_eco_unroute.txt || exit 1; \
	done
	$(ORFS) do-6_report do-gds

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session with only that corner's libraries loaded.
VIEWS := $(ROOT)/build/views
VIEW_FILES := marimba_htll.gds marimba_htll.lef marimba_htll.v marimba_htll.sdc \
	$(foreach corner,slow fast,marimba_htll_$(corner).lib marimba_htll_$(corner).spef)

views: platform
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/marimba_htll.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/marimba_htll.v
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout HTLL_VIEWS=$(VIEWS)
	$(foreach corner,slow fast,$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views_corner.tcl \
		RUN_LOG_NAME_STEM=views_$(corner) HTLL_VIEWS=$(VIEWS) HTLL_VIEW_CORNER=$(corner) HTLL_FUNC_SDC=$(ROOT)/flow/constraints/func.sdc &&) true
	cd $(VIEWS) && for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done

# CONTINUOUS INTEGRATION
flow-ci: platform
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan

early:
	signoff run signoff/marimba_htll.toml --early $(RESULTS)/3_3_place_gp.odb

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
test:
	signoff run signoff/marimba_htll.toml --only lock,design,bench,coverage,mutants --out build/signoff/test -j 6

fourstate:
	scripts/fourstate.sh

# The main testbench at the other PACKET_ENDS settings; BENCH_ENDS_NEAR=model runs it against the far-end model alone
BENCH_ENDS ?= 1 2 3 4
BENCH_ENDS_NEAR ?= design

bench-ends:
	BENCH_NEAR=$(BENCH_ENDS_NEAR) scripts/bench_ends.sh $(BENCH_ENDS)

# CONTINUOUS INTEGRATION
ci: test fourstate flow-ci early

# LAYOUT PICTURE
picture:
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_DB=$(RESULTS)/3_3_place_gp.odb PICTURE=$(ROOT)/runs/layout.png \
		timeout 10m openroad -no_init -no_splash -exit scripts/layout_picture.tcl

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
	mkdir -p $(dir $(SIGNOFF_STATUS)) && rm -f $(SIGNOFF_STATUS) $(CHECKS_STATUS)
	cd $(ROOT) && { signoff run signoff/marimba_htll.toml --out build/signoff/full -j $(SIGNOFF_CORES); echo $$? > $(SIGNOFF_STATUS); } & \
	{ if [ -f $(ROOT)/checks.mk ]; then $(MAKE) -C $(ROOT) -f checks.mk checks; fi; echo $$? > $(CHECKS_STATUS); }; \
	wait
	test "$$(cat $(CHECKS_STATUS))" = 0 && exit $$(cat $(SIGNOFF_STATUS))
