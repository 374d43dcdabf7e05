# MARIMBA-HTLL

MARIMBA-HTLL is the HyperTransport 3 retry-mode link layer for one x16 port of the server I/O hub. It frames the hub's posted, non-posted and response packets onto the PHY with a CRC-32 each, keeps them in a retry buffer until the far side acknowledges them, checks and stores received packets for the hub, and retrains and replays after a CRC error. It is one flat block, `marimba_htll`, in ASAP7 on a seven-layer stack (M1 to M7) at 1.1 GHz, with 13 SRAM macros. The hub places four copies.

**Status: not signed off.** A fall of `hub_stop_req` before park now sends the block back to state 4 only when it has formed no disconnect nop in the link-up period, and otherwise retrains, so no sequenced packet follows a disconnect nop without a retrain (runs/park_stop_fall.rst). The layout of record holds this RTL: `make finish FLOW_CORES=12` on a clean checkout of commit d24bf0e, `make eco FLOW_CORES=14` of the same commit, then `make eco-straps FLOW_CORES=8` of commit fa2f3ae, which adds two M7 VSS straps at the peak of the static drop (runs/park_layout.rst). The RTL of the final commit is that of commit d24bf0e. `signoff run signoff/marimba_htll.toml -j 10 --record` of commit fa2f3ae on that database gave SIGNOFF OPEN: 27 checks passed, six did not apply (frozen, antenna, rebuilt, levels, and faults and the record comparison, which only a release run makes), with setup +5.4 ps and hold +10.5 ps in both modes at every corner and the hub ports at their 450 ps budget, and mutants stay open at 24 of 30 caught with 26 needed, so the block cannot be signed off by this draw. The project's own checks and `make views-check` pass on the same database. Release 1.0 of commit b59f69f predates the beat cut, the port fixes, the lane mend and the park return (runs/release.rst). No release run of the new layout has been made.

![Routed layout of marimba_htll](runs/layout.png)

*Final layout of the park return, `make finish` and `make eco` of commit d24bf0e, standard cells coloured by unit and the 13 SRAMs named, drawn with `make picture` of commit 44eb6b3 before `make eco-straps`, which changes only supply straps and signal wires: retry SRAMs in two columns at the west edge with the index SRAM at the south edge, receive SRAM pairs in two rows in the east half, transmit units west and receive units east. runs/layout_grid.png shows the M6 and M7 straps of the release build (`make picture-grid`), whose grid this layout keeps apart from the two added VSS straps.*

## Targets and results

Layout figures come from the final database of the park return (runs/park_layout.rst), judged by the whole `signoff run` of commit fa2f3ae and by `make -f checks.mk checks` and `make views-check` of the same commit. Function figures come from the same sign-off run. The release build of commit b59f69f is recorded in runs/release.rst, and earlier rebuilds in runs/runs.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, 8-byte packets, PHY at 8 in 11 | at least 99% | 100% | bench `+test=workload`, sign-off of the park return's layout |
| Ack latency without contention | at most 11 cycles | 7 cycles with no sequenced packet waiting, all 11 PHY phases; the bench's figure of 9 has the near side's packets waiting and the far side idle, and no figure with traffic from the far side is measured | bench `+test=workload` at 2, `make bench-ends` of commit 541257b |
| Coverage | lines and branches at least 90% | lines 98.6%, branches 96.7% | `signoff` coverage, sign-off of the park return's layout |
| Core clock, setup | 0.909 ns at SS | met, +5.4 ps worst over both modes and every corner | runs/park_layout.rst |
| Hold | no violation at SS, TT and FF | met, +10.5 ps worst | runs/park_layout.rst |
| Slew and capacitance | Liberty limits | met (signoff electrical) | runs/park_layout.rst |
| Port registers about the mean arrival | within the port budgets | north edge 25.4 ps about the clk mean, south 14.1 ps (limit 45.5 ps), routed and extracted | scripts/clock_report.tcl, runs/park_layout.rst |
| Instances | about 90,000 planned (the requirements estimated 50,000), at most 100,000 | 91,417 after synthesis (signoff size passes) | runs/park_layout.rst |
| Outline | 3:2, long edges north and south | core 221.832 x 147.960 um, die 223.992 x 150.120 um (33,626 um2), the outline frozen with the RTL | runs/port_fixes.rst |
| Utilization | 48% at the start | 48.00% of the netlist at the freeze; 50.13% of the netlist with the lane mend in the same core, 53% placed | runs/lane_ready.rst |
| Static IR drop | 3% per rail (21 mV) | VDD 18.3 mV (2.62%), VSS 20.0 mV (2.85%) with the two added VSS straps, `signoff` ir passes; VSS 21.2 mV (3.03%) without them | runs/park_layout.rst |
| Power at the workload | reported | 118.1 mW, the record's figure (the power check passes) | runs/park_layout.rst |
| SLVT share | at most 35% of cells | 13.18% of logic cells | scripts/check_grid.tcl, runs/park_layout.rst |
| Grid tracks | M7 at most 25%, M6 at most 20% | M7 24.67% with the two added VSS straps, M6 18.94% | scripts/check_grid.tcl, runs/park_layout.rst |
| No M8 or M9 shape in the GDS | none | none of 29,503,518 shapes on V7, M8, V8 or M9 | scripts/check_gds_layers.py, runs/park_layout.rst |
| Scan flush | every chain | 16 chains, 11,149 flops, no wrong bit | scripts/scan_flush.sh, runs/park_layout.rst |
| Idle power | at most 15% of full load | 5.8% (2.474 of 42.400 mW of standard-cell power) | scripts/idle_power.sh, runs/park_layout.rst |
| DRC and LVS | clean | LVS passes; the kit's DRC deck passes on the 74 windows that signoff drew, and signoff's routing check passes | runs/park_layout.rst |
| Hand-off views | read back as the hub reads them | `make views-check` passes all 15 lines, every timing line within 0.00 ps | runs/park_layout.rst |

Figures that rest on the SRAM Liberty views, which are typical only, are estimates.

### Size by unit

`make sizes PACKET_ENDS=2` synthesizes the RTL as the flow does but keeps every unit `u_*` as a module, and writes cells and area per unit into build/sizes/. On commit 1c0de53, whose RTL holds the port fixes, it gives 91,195 instances and 16,433 um2 with the 13 SRAMs, 1.8% more instances than the flat synthesis (89,570), because nothing is optimized across the kept unit ports. The plan page (section "Size") has the whole table.

| Unit | Cells | Cell area (um2) | SRAMs |
|---|---|---|---|
| `u_rx_store` | 26,789 | 3,073 | 8 (2,202 um2) |
| `u_tx_arbiter` | 22,949 | 2,835 | |
| `u_tx_framer` | 16,167 | 1,965 | |
| `u_retry_buffer` | 10,219 | 1,212 | 5 (3,096 um2) |
| `u_rx_checker` | 9,907 | 1,377 | |
| other units and top level | 5,151 | 673 | |

## Release 1.0

Release 1.0 is the design, flow and check files of commit b59f69f, before the beat cut and the port fixes (runs/release.rst). Its figures are those of the targets table, from one clean `make signoff` of that commit.

- Signed off by `signoff`: nothing, since its verdict is not SIGNOFF PASS. The clean run ended SIGNOFF FAIL on the record's wire length alone, which was renewed in `runs/signoff.csv`, and `signoff run --release` of the release files on the same build gave no verdict: the out-of-memory killer stopped the first try, and the second was stopped before its end, after every check had run (25 passed, mutants failed, power and ir stopped) and eight of the nine release faults had failed again, with idle power still running (runs/release.rst). Its bars allow no open item, so with the rows of `signoff/pending` it cannot pass.
- Passed in `signoff`: 25 checks, among them lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals.
- Open at the release: mutants at 25 of 30 caught with 26 needed, power and ir, which `signoff` could not run with the SRAM power of 0 mW that the locked limits then gave, and the record's power figure for the same reason. The locked limits now give 0.01 mW, and both checks run.
- Passed in the project's own checks: scan flush of all 16 chains, GDS layers, grid and SLVT shares, clock arrival at the port registers, idle power, and static drop with the specification's SRAM figures (the stand-in for ir), as well as `make views-check` on the release views.

To rebuild the release on a clean checkout:

    ln -s /path/to/a/cache/folder build      # optional, keeps the checkout small
    make signoff FLOW_CORES=10 SIGNOFF_CORES=5
    make views FLOW_CORES=4 && make views-check VIEWS_CHECK_CORES=4
    signoff run signoff/marimba_htll.toml --release --out build/signoff/release -j 8

Runs repeat exactly only at the same `FLOW_CORES`. A second clean `make signoff` at 10 threads, of commit 6382dc8 with the same design, flow and check files, repeated every figure of the table and every sign-off item (runs/release.rst, "Second clean run").

## Using it

The test command, which CI runs on a clean checkout, is

    make ci

It runs four parts side by side, each with its thread count pinned: the testbench, its coverage and its mutants through `signoff` (6 jobs), the four-state reset run (1 thread), the flow through global placement with the floorplan and scan check and the early sign-off of the placed database (8 threads), and the main testbench at `PACKET_ENDS` 1 to 4 (`make bench-ends`, 4 jobs). Each part writes its own log and exit status into build/ci/. Every part runs to its end, and `make ci` fails if any part failed, printing the end of that part's log. On a clean clone of commit fa2f3ae with an empty HOME, `.ci/run` passed in 27 min 38 s while the sign-off run of the park return's layout shared the machine for its first 15 minutes (function 20 min, flow 28 min, bench at every setting 8 min, four-state 36 s). Later commits change documents and records only. Alone it took 16 min 53 s on commit ad97287 (runs/ci_parallel.rst).

Other targets:

| Target | What it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,coverage,mutants` (`TEST_JOBS` jobs, 6 unless given) |
| `make fourstate` | four-state reset run in Icarus |
| `make bench-ends` | the main testbench built at `PACKET_ENDS` 1, 2, 3 and 4 with its bench list, the later tests of the second sign-off bench, `idle_even` and `beat_cut`, and at 1 the size sweep and `fill_errors` (runs/bench_ends.rst, runs/port_fixes.rst); `BENCH_ENDS_NEAR=model` runs it against the far-end model in the design's place |
| `make model` | the Murphi protocol models (needs the `rumur` package) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, results in build/flow/ |
| `make eco` | the ECO stage on the routed database: hold and slew checked again over extracted wires, delay cells and buffers put in, the router's last marker nets routed again, then the router's checker run afresh on the result and the signal nets at its markers routed again, final database and GDS written anew (doc/floorplan.rst, "Routing and ECO") |
| `make eco-straps` | on the ECO stage's result: two more M7 VSS straps, with vias and edge pins, in the grid gaps nearest the peak of the static drop, then the router's checker and the signal nets at its markers routed again, final database and GDS written anew (runs/park_layout.rst) |
| `make views` | the hand-off views from the final database into build/views/ (below) |
| `make views-check` | loads the abstract and both timing models under a one-instance top netlist and checks pins, layers, size and port timing against the RTL, the pin order and the block's own timing of the final database (doc/integration.rst) |
| `make signoff` | a rebuild from synthesis to GDS, the ECO stage and the added VSS straps, then `signoff run` of every check in both modes beside the project's own checks; `FLOW_CORES` sets the flow's threads (8 unless given), `SIGNOFF_CORES` the sign-off jobs |
| `make -f checks.mk checks` | the project's own checks on the final database: scan flush through all 16 chains, GDS layers, grid and SLVT shares, clock report and idle power, each also as its own target (`scan-flush`, `gds-layers`, `grid`, `clock-report`, `idle-power`); `make -f checks.mk ir-drop` is the static drop with the specification's SRAM powers, kept as a floorplan tool now that `signoff` judges the drop |
| `make check-floorplan` | floorplan, pin, macro, grid, scan and SDC checks on the placed database |
| `make ir-floorplan` | static IR drop on the floorplan database |
| `make early` | `signoff run --early` on the placed database |
| `make sizes PACKET_ENDS=2` | synthesis with the units kept as modules, and a table of cells and area per unit and of the SRAMs in build/sizes/reports/ (about 8 minutes on one thread; one setting at a time, since each run sets up the platform copy again) |
| `make picture` | the layout picture runs/layout.png from the final database (`PICTURE_DB` and `PICTURE` override the database and the file): SRAMs outlined and named, cells coloured by unit (unnamed cells by the unit they drive), grid and wires hidden |
| `make picture-grid` | the M6 and M7 power straps over the SRAM outlines, runs/layout_grid.png |

Tools needed: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the block off), OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout's Python module, and rumur for `make model`. The stack set-up script (`flow/setup_stack.tcl`) copies the asap7 platform into build/ and removes M8, M9 and their vias at build time, so nothing of the kit is kept in the repository. `make platform` also links ORFS's scripts into build/orfs_scripts with our ABC mapping script in place of the speed script, because both stock scripts stop yosys-abc on this netlist (runs/synth_abc.rst).

### Hand-off views

`make views` writes the views of the finished block into build/views/. Each timing view is written in an OpenROAD session with only its own corner's libraries loaded, from the functional SDC with the clock ports left undriven.

| File | Contents |
|---|---|
| marimba_htll.gds | layout, streamed by the flow from 6_final.odb |
| marimba_htll.lef | abstract |
| marimba_htll.v | final netlist |
| marimba_htll_slow.lib, marimba_htll_fast.lib | timing models at SS and FF |
| marimba_htll_slow.spef, marimba_htll_fast.spef | extracted parasitics (the kit has one rule set, so the two are equal) |
| marimba_htll.sdc | functional constraints as read with the built tree |

The hub also needs the pin order, flow/pin_order.cfg, and the stack set-up script, flow/setup_stack.tcl. `make views FLOW_CORES=4` of commit 63308d4 wrote all eight files in 30 minutes from the final database of the port fixes, beside other runs (runs/port_fixes.rst). Each timing model is written without the SDC's derates and then moved onto the block's derated timing, port by port (doc/integration.rst, "Timing models").

`make views-check` loads the abstract and both models under a top netlist of one instance and checks them against the RTL, the pin order and the block's own timing. On the views of the port fixes all 15 of its lines pass, every timing line within 0.00 ps (runs/port_fixes.rst; runs/views_check.rst for the method).

## Repository

| Path | Contents |
|---|---|
| rtl/ | the RTL, one module per file, top `marimba_htll` |
| models/ | behavioural models of the SRAM macros whose shipped models have wrong or missing ports, and of the clock-gate cell |
| tb/ | the self-checking testbench with the far-side reference model, and the back-to-back testbench of two RTL copies |
| model/ | Murphi models of the link protocol and the ack and retry pipeline |
| flow/ | ORFS configuration, constraints by mode, floorplan, pin, grid and scan hooks, pin order |
| scripts/ | the project's own checks (floorplan, four-state run, scan flush, GDS layers, grid and SLVT shares, clock report, idle power), the unit size table and the layout pictures |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | the plan, interface, units, floorplan, protocol models and design review |
| runs/ | run table, run records and the layout pictures |
| tests/ | benches of the scan flush and power runs; tests/cases/ holds inputs that show the project's own checks and the testbenches failing |

## Open items

- Lane tests: the hub model cannot see which channels have commands waiting, and no test pattern raises all three readies at once, so the rule that a channel is never left out twice in a row is not checked directly; `phased_readies` and `toggling_readies` bound the longest wait at 40 cycles, and the model checks that every lane holds a channel whose ready was high in the cycle before (runs/lane_ready.rst).
- Mutants: 24 of 30 drawn over all modules are caught on the current RTL, 26 are needed (`signoff/pending`, the sign-off run of commit fa2f3ae). The lane survivor of the earlier draw went with the held lanes. The survivor in the ring node's count of cycles that an access waits for a core seen in reset cuts such an access after four cycles of the wait in place of six. A core can still perform an access only if its whole reset and start window fit in two ring cycles, so the node never sees it in reset for more than three cycles of the wait, and the early cut answers only accesses that the core never performs, two ring cycles sooner and within the interface page's bound. `ring_short_reset` reaches the wait and the cut with core resets of 48 and 300 cycles, and the mutant still passes it over 1,680 trials of reset lengths and starts (runs/port_fixes.rst). This is an argument and a sweep, not a proof. Two survivors, a clock gate's test pin and idle reads of the retry index SRAM, are of the kinds that `signoff` sets aside, but it notes that this analysis does not run on a design of this size. The other three are logic that no input reaches, and one of them was proved equal to the RTL by a module-level Yosys equivalence run (runs/mutant_survivors.rst). The control-logic draw passes.
- The two added VSS straps sit at fixed places (x = 138.080 and 144.080 um), chosen from this layout's drop map. Without them this placement read 21.2 mV on VSS against 21 mV, so the grid as the floorplan builds it leaves no margin, and another placement may put the peak elsewhere. The M7 share of 24.67% leaves room for no third strap (runs/park_layout.rst).
- `stop_fall_sweep` drops only the design's stop request, with the PHY ready in every cycle and one traffic pattern, and no test of the main bench drops the far end's request before park. The Murphi model does not model a fall before park (runs/park_stop_fall.rst).
- `cut_data_credit` covers the cut's data credit on the non-posted channel only. The same fault on the posted or response channel would pass every run (runs/port_fixes.rst).
- The tests of the port fixes have weaknesses listed in runs/port_fixes.rst: `ring_short_reset` accepts either status where the ports cannot tell whether a write came before the reset.
- The starting utilization was 48.00% of the frozen RTL's netlist. The port fixes and the lane mend fill the same outline, since the die area of the frozen outline is a limit: 49.72% of the core with the port fixes, 50.13% with the lane mend, whose select adds about 3,600 cells. The floorplan check holds the core to its frozen size and the netlist to 47.5 to 51% of it, a bound raised from 50% for the lane mend.
- Release 1.0 (commit b59f69f) predates the port fixes, the lane mend and the park return. No release run (`signoff run --release`) and no clean `make signoff` of one commit has been made on the new layout.
- The ECO stage's closing check (`flow/eco_markers.tcl`) reads 180 markers with the router's own checker after it routes the nets at them again, and 174 after `make eco-straps` (runs/park_layout.rst). Sign-off's drc and routing checks pass on that database, so the stage does not fail on them and sign-off judges the result.
- `flow/eco_port_nets.tcl` renames the scan input port nets on the final database of the layout of commit 126867f (runs/route_full.rst). Later layouts keep each input port on its own net, so neither the build nor CI runs it.
- `make signoff` takes about three hours at 8 to 10 flow threads, longer than CI's aim of 20 minutes, so CI runs the flow only through global placement (`make ci`). The layout of record was built in stages, `make finish`, `make eco`, `make eco-straps` and `signoff run`, which together are what `make signoff` runs, and `make signoff` itself has not been run since the straps step was added. `make finish` keeps the flow's default time-out of three hours; the park return's run at 12 threads took 1 hour 41 minutes, and the lane mend's reached the time-out in its final report while CI ran beside it. `make signoff` sets six hours.
- The back-to-back testbench of two RTL copies does not exercise ack latency, line rate, window errors, `CONTROL` retrains or core resets with skewed `phy_link_up` (runs/pair_bench.rst).
