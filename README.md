# MARIMBA-HTLL

MARIMBA-HTLL is the HyperTransport 3 retry-mode link layer for one x16 port of the server I/O hub. It frames the hub's posted, non-posted and response packets onto the PHY with a CRC-32 each, keeps them in a retry buffer until the far side acknowledges them, checks and stores received packets for the hub, and retrains and replays after a CRC error. It is one flat block, `marimba_htll`, in ASAP7 on a seven-layer stack (M1 to M7) at 1.1 GHz, with 13 SRAM macros. The hub places four copies.

**Status: not signed off.** The RTL is frozen at commit 47d0617 (doc/plan.rst). `make signoff FLOW_CORES=14 SIGNOFF_CORES=8` ran through in one go on a clean checkout of commit faaba57, in 5 hours 10 minutes (runs/signoff_make.rst): the rebuild from synthesis to GDS with no router marker, the ECO stage, whose third try routed clean unattended, then `signoff` of every check in both modes and at every corner, beside the project's own checks. The sign-off run ended SIGNOFF OPEN: 27 checks passed, among them lock, rtl, equiv, gatesim, bench, coverage, slack (setup +15.1 ps, hold +7.7 ps in both modes at every corner), routing, drc, lvs, goals and record; `ir` and `mutants` stay open as pending. The project's checks all passed (same record). The open items stand in `signoff/pending` and below.

![Routed layout of marimba_htll](runs/layout.png)

*Routed layout of the rebuild of commit 8751455 after the ECO stage (runs/route_gap.rst): retry SRAMs in two columns at the west edge, each column's rows 1.92 um apart, receive SRAM pairs in two rows in the east half, hub pins on the north edge, PHY pins on the south edge, ring and scan pins on the east edge.*

## Targets and results

The layout figures come from the rebuild of commit 8751455 (runs/route_gap.rst) and from `signoff` on its database (runs/signoff_gap.rst), where that run gave them, and otherwise from the rebuild of commit ec24a59 (runs/route_gated.rst, runs/signoff_gated.rst, runs/checks_gated.rst), whose RTL and synthesis are the same. Function figures come from the CI run of commit e247c70. `make signoff` on a clean checkout of commit faaba57 (runs/signoff_make.rst) measured the same figures again for every project check, for the flow's setup and hold before and after the ECO stage, and for signoff's setup slack (+15.1 ps), hold slack (+7.7 ps) and drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, 8-byte packets, PHY at 8 in 11 | at least 99% | 100% | bench `+test=workload`, CI of commit e247c70 |
| Ack latency | at most 11 cycles | 9 cycles (all 11 PHY phases, transmitter idle and busy) | bench `+test=workload`, CI of commit e247c70 |
| Coverage | lines and branches at least 90% | lines 98.8%, branches 96.9% | `make test` in CI of commit e247c70 |
| Core clock, setup | 0.909 ns at SS | met in both modes at every corner before and after the ECO stage; +15.1 ps after it (signoff) | runs/signoff_gap.rst |
| Hold | no violation at SS, TT and FF | met in both modes at every corner after the ECO stage, +7.7 ps (signoff), on the rebuilds of commits 8751455 and 0d47ed1; before it, shift missed by 5.1 ps at FF on chain 15's scan input | runs/signoff_gap.rst, runs/signoff_clean.rst |
| Scan shift at 100 MHz | no violation | met after the ECO stage (signoff) | runs/signoff_gap.rst |
| Port registers about the mean arrival | within the port budgets | north edge 29.1 ps about the clk mean, south 15.5 ps (limit 45.5 ps), routed and extracted, after the ECO stage of commit 8751455 | scripts/clock_report.tcl, runs/checks_gap.rst |
| Instances | about 50,000 planned, at most 100,000 | 84,176 after synthesis, 95,532 after global route with 6,716 hold buffers (signoff's size check passes) | runs/route_gap.rst, runs/signoff_gap.rst |
| Outline | 3:2, long edges north and south | core 221.832 x 147.960 um, die 223.992 x 150.120 um (33,626 um2) | runs/route_gap.rst |
| Utilization | 48% at the start | 48.00% of the synthesized netlist, 53% routed | runs/route_gap.rst |
| Static IR drop | 3% per rail (21 mV) | `scripts/ir_drop.sh` with the specification's SRAM figures: 17.1 mV VDD, 19.5 mV VSS, routed, after the ECO stage of commit 8751455 (pass); signoff 25.7 mV VDD, 31.5 mV VSS before that ECO stage, with the fakeram Liberty power added to the specification's SRAM figures (open, `signoff/pending`) | runs/checks_gap.rst, runs/signoff_gap.rst |
| SLVT share | at most 35% of cells | 13.09% of logic cells, routed, after the ECO stage of commit 8751455 | scripts/check_grid.tcl, runs/checks_gap.rst |
| Grid tracks | M7 at most 25%, M6 at most 20% | M7 24.03%, M6 18.94%, routed, commit 8751455 | scripts/check_grid.tcl, runs/checks_gap.rst |
| No M8 or M9 shape in the GDS | none | none of 29,289,400 shapes on V7, M8, V8 or M9 in the GDS after the ECO stage of commit 8751455 | scripts/check_gds_layers.py, runs/checks_gap.rst |
| Idle power | at most 15% of full load | 4.9% (1.993 of 40.900 mW at TT), routed and extracted, after the ECO stage of commit 8751455 | scripts/idle_power.sh, runs/checks_gap.rst |
| DRC and LVS | clean | the kit's DRC deck and LVS pass, and the router and signoff's routing check find no marker, after the ECO stage of the clean rebuild of commit 0d47ed1 | runs/signoff_clean.rst |

Figures that rest on the SRAM Liberty views, which are typical only, are estimates.

## Using it

The test command, which CI runs on a clean checkout, is

    make ci

It runs the testbench, its coverage and its mutants through `signoff`, the four-state reset run, the flow through global placement with the floorplan and scan check, and the early sign-off of the placed database. Other targets:

| Target | What it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make fourstate` | four-state reset run in Icarus |
| `make model` | the Murphi protocol models (needs the `rumur` package) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, results in build/flow/ |
| `make eco` | the ECO stage on the routed database: hold and slew checked again over extracted wires, delay cells and buffers put in, the router's last marker nets routed again, final database and GDS written anew (doc/floorplan.rst, "Routing and ECO") |
| `make views` | the hand-off views from the final database into build/views/ (below) |
| `make signoff` | a rebuild from synthesis to GDS and the ECO stage, then `signoff run` of every check in both modes beside the project's own checks; `FLOW_CORES` sets the flow's threads (8 unless given), `SIGNOFF_CORES` the sign-off jobs |
| `make -f checks.mk checks` | the project's own checks on the final database: scan flush through all 16 chains, GDS layers, grid and SLVT shares, clock report, idle power, static drop with the specification's SRAM powers; each also as its own target (`scan-flush`, `gds-layers`, `grid`, `clock-report`, `idle-power`, `ir-drop`) |
| `make check-floorplan` | floorplan, pin, macro, grid, scan and SDC checks on the placed database |
| `make ir-floorplan` | static IR drop on the floorplan database |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | the layout picture in runs/ |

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

The hub also needs the pin order, flow/pin_order.cfg, and the stack set-up script, flow/setup_stack.tcl. `make views` wrote all eight files from the database after the ECO stage of the rebuild of commit 8751455 (runs/checks_gap.rst).

## Repository

| Path | Contents |
|---|---|
| rtl/ | the RTL, one module per file, top `marimba_htll` |
| models/ | behavioural models of the SRAM macros whose shipped models have wrong or missing ports, and of the clock-gate cell |
| tb/ | the self-checking testbench with the far-side reference model, and the back-to-back testbench of two RTL copies |
| model/ | Murphi models of the link protocol and the ack and retry pipeline |
| flow/ | ORFS configuration, constraints by mode, floorplan, pin, grid and scan hooks, pin order |
| scripts/ | the project's own checks (floorplan, four-state run, scan flush, GDS layers, grid and SLVT shares, clock report, idle power) and the layout picture |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | the plan, interface, units, floorplan, protocol models and design review |
| runs/ | run table, run records and the layout picture |
| tests/ | benches of the scan flush and power runs; tests/cases/ holds inputs that show the project's own checks and the testbenches failing |

## Open items

- Static IR drop: signoff adds the fakeram Liberty power to the specification's SRAM figures, which the limits give as the whole SRAM power, so it counts about twice the SRAM power. On the rebuild of commit 8751455 before its ECO stage it reads 3.68% on VDD and 4.51% on VSS against 3% (`signoff/pending`). `scripts/ir_drop.sh` measures the routed database with the specification's SRAM figures alone, and reads 17.1 mV on VDD and 19.5 mV on VSS (limit 21.0 mV) after the ECO stage of commit 8751455 (runs/checks_gap.rst).
- The ECO stage's router stopped on DRT-1231 at scan-enable pins in every rebuild since commit 8751455, and in `make signoff` of commit faaba57 the stage took three tries. The cause was traced to scan-enable wires that the routing stage leaves split at the edge of the router's first-pass tile on the pin (runs/eco_pin_access.rst). The ECO script now routes such nets again, and on a copy of that rebuild's database one try routed clean and gave the same database as the third try. A full `make signoff` with the fix has not finished yet; the retry of up to five tries stays as a fallback.
- `make signoff` took 5 hours 10 minutes at 14 flow threads (runs/signoff_make.rst), longer than CI's limit, so CI runs the flow only through global placement (`make ci`); the full run is made by hand on a clean checkout.
- Mutants: 25 of 30 drawn over all modules are caught, 26 are needed (`signoff/pending`, a `tool:` row). Two of the five survivors, a clock gate's test pin and idle reads of the retry index SRAM, are of the kinds that `signoff` sets aside and replaces, but it notes that this analysis does not run on a design of this size. The other three are logic that no input reaches. As the smallest check of our own, every output of all 12 bench runs was compared cycle by cycle with each survivor on and off, and none differed (runs/mutant_survivors.rst). That is evidence under the bench's stimulus, not a proof. The main testbench alone now catches 24 of the 30, since one mutant that its `park_retrain` run caught before is caught only by the back-to-back testbench since the park change. The control-logic draw passes.
- After a one-cycle drop of `phy_link_up` the block keeps its receiver off for its 4-cycle credit flush, so nops that the far side sends at once are missed and their freed counts are lost until the next retrain. The bench's `retrain_credits` run shows it and prints it without failing.
- `PACKET_ENDS` = 1 does not work, although the specification accepts 1 to 4: two nops in an idle word make two CRC dwords. With a 2-dword nop and one packet end per word, the rest of a word after its end needs a fill that belongs to no packet, which both the framer and the receiver's delineation would have to know. No such rule is designed, so the block is built and tested at 2 only, and 3 and 4 build the same receive logic as 2.
- The back-to-back testbench of two RTL copies does not exercise ack latency, line rate, window errors, `CONTROL` retrains, one-cycle link drops or skewed `phy_link_up`, and does not check that an open stream is ready in every other cycle under stop (runs/pair_bench.rst).
