# MARIMBA-HTLL

MARIMBA-HTLL is the HyperTransport 3 retry-mode link layer for one x16 port of the server I/O hub. It frames the hub's posted, non-posted and response packets onto the PHY with a CRC-32 each, keeps them in a retry buffer until the far side acknowledges them, checks and stores received packets for the hub, and retrains and replays after a CRC error. It is one flat block, `marimba_htll`, in ASAP7 on a seven-layer stack (M1 to M7) at 1.1 GHz, with 13 SRAM macros. The hub places four copies.

**Status: not signed off.** The RTL, the testbench, the protocol models, the constraints and the flow to GDS are in. A whole rebuild of commit 126867f went from synthesis through detailed routing to GDS (runs/route_full.rst), and `signoff` judged its final database in both modes (runs/signoff_full.rst). The RTL changed once more after that rebuild: the transmit arbiter and the receive store now stop in park (commit 47d0617), which has been taken through the clock tree but not routed. The open items stand in `signoff/pending` and below.

![Routed layout of marimba_htll](runs/layout.png)

*Routed layout of the rebuild of commit 126867f (runs/route_full.rst): retry SRAMs in two columns at the west edge, receive SRAM pairs in two rows in the east half, hub pins on the north edge, PHY pins on the south edge, ring and scan pins on the east edge.*

## Targets and results

The routed figures come from the rebuild of commit 126867f (runs/route_full.rst) and from `signoff` on its final database (runs/signoff_full.rst). That layout has the RTL of commit 4b5e9ee, one change behind the park gates of commit 47d0617, whose figures come from its post-tree database (runs/idle_power.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, 8-byte packets, PHY at 8 in 11 | at least 99% | 100% | bench `+test=workload`, commit 4b5e9ee |
| Ack latency | at most 11 cycles | 9 cycles (all 11 PHY phases, transmitter idle and busy) | bench `+test=workload`, commit 4b5e9ee |
| Core clock, setup | 0.909 ns at SS | WNS 0 after routing in the flow's own report (worst +19.9 ps, rebuild); +0.5 ps at SS from signoff on the earlier routed run | runs/route_full.rst, runs/signoff_routed.rst |
| Hold | no violation at SS, TT and FF | met, worst +4.8 ps at FF | runs/signoff_routed.rst |
| Scan shift at 100 MHz | no violation | the earlier routed run missed on chain 15's two ports only (-2.4 ns), which its shift SDC timed against clk; commit 126867f times them against ring_clk, not yet judged on the rebuild | runs/signoff_routed.rst |
| Port registers about the mean arrival | within the port budgets | spread 16.1 ps north, 17.8 ps south (limit 45.5 ps), routed and extracted | scripts/clock_report.tcl, runs/signoff_full.rst |
| Instances | about 50,000 planned, at most 100,000 | 84,323 after synthesis, 90,897 after global route with 6,416 hold buffers from the tree (signoff's size check passes) | runs/route_full.rst, runs/signoff_full.rst |
| Outline | 3:2, long edges north and south | core 221.78 x 147.96 um, die 223.94 x 150.12 um (33,617 um2); at the RTL of commit 47d0617 core 221.83 x 147.96 um, die 223.99 x 150.12 um (33,626 um2) | runs/route_full.rst, runs/idle_power.rst |
| Utilization | 48% at the start | 48.00% of the synthesized netlist, 53% routed | runs/route_full.rst |
| Static IR drop | 3% per rail (21 mV) | 29.8 mV VDD, 35.9 mV VSS from signoff on the earlier routed run, which adds the fakeram Liberty power to the specification's SRAM figures; floorplan estimate 13.9 and 17.3 mV at the specification's power | runs/signoff_routed.rst, runs/ir_grid.rst |
| SLVT share | at most 35% of cells | 15.88% of logic cells, routed | scripts/check_grid.tcl, runs/signoff_full.rst |
| Grid tracks | M7 at most 25%, M6 at most 20% | M7 24.04%, M6 18.94% | scripts/check_grid.tcl, runs/signoff_full.rst |
| No M8 or M9 shape in the GDS | none | none of 28,982,626 shapes on V7, M8, V8 or M9 in the routed GDS | scripts/check_gds_layers.py, runs/signoff_full.rst |
| Idle power | at most 15% of full load | 44.4% on the post-tree database of the older RTL; the park gates of commit 47d0617 leave 576 of 10,750 flip-flops on the free clock, not measured yet | scripts/idle_power.sh, runs/idle_power.rst |
| DRC and LVS | clean | LVS clean on the rebuild's GDS; the router keeps 3 spacing markers (runs/route_full.rst); the kit's DRC deck passed the GDS of the earlier routed run | runs/signoff_full.rst, runs/signoff_routed.rst |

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
| `make signoff` | a rebuild from synthesis to GDS and the ECO stage, then `signoff run` of every check in both modes, then the project's own checks |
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

The hub also needs the pin order, flow/pin_order.cfg, and the stack set-up script, flow/setup_stack.tcl. The views have not been written from a routed database yet.

## Repository

| Path | Contents |
|---|---|
| rtl/ | the RTL, one module per file, top `marimba_htll` |
| models/ | behavioural models of the SRAM macros whose shipped models have wrong or missing ports, and of the clock-gate cell |
| tb/ | the self-checking testbench and the far-side reference model |
| model/ | Murphi models of the link protocol and the ack and retry pipeline |
| flow/ | ORFS configuration, constraints by mode, floorplan, pin, grid and scan hooks, pin order |
| scripts/ | the project's own checks (floorplan, four-state run, scan flush, GDS layers, grid and SLVT shares, clock report, idle power) and the layout picture |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | the plan, interface, units, floorplan, protocol models and design review |
| runs/ | run table, run records and the layout picture |
| tests/ | benches of the scan flush and power runs; tests/cases/ holds inputs that show the project's own checks failing |

## Open items

- Idle power: 44.4% of full load on the routed RTL, where only the transmit and checker clocks stopped in park. Commit 47d0617 also stops the transmit arbiter and gates the receive store, which leaves 576 flip-flops on the free clock; its figure from the post-tree database is in runs/idle_power.rst. Clock gates from synthesis (`HTLL_CLOCK_GATES=1`) left the tree unbalanced and stay off.
- Static IR drop: signoff counts the fakeram Liberty power on top of the specification's SRAM figures, about twice the SRAM power that the specification assumes. The floorplan estimate is 17.3 mV at the specification's power and 30.5 mV at signoff's, against 21 mV; denser M5 straps take about a fifth off (runs/ir_grid.rst) and are not in the flow yet. `scripts/ir_drop.sh` measures the routed database with the specification's SRAM figures.
- The router keeps 3 spacing markers (one M3 at a scan-enable leaf net, two M4 at retry SRAM pins), with no ECO stage for them yet.
- The rebuild was judged by `signoff` with checks still running when this was written (runs/signoff_full.rst lists those that ended). `make signoff` itself stopped at its flow time-out in detailed routing (fixed in the Makefile), so the rebuild was finished with `make finish` and the sign-off commands were started by hand.
- The layout is one RTL change behind the park gates of commit 47d0617, and the hand-off views (`make views`) have not been written from it. RTL freeze is not declared, since the idle share of the park gates is not measured yet. At 48% the RTL of commit 47d0617 gives a core of 221.83 x 147.96 um and a die of 223.99 x 150.12 um (33,626 um2).
- Mutants: 25 of 30 drawn over all modules are caught, 26 are needed (`signoff/pending`). None of the five survivors changes a port while the far side keeps the protocol, so a better bench cannot reach the bar with this draw (runs/mutant_survivors.rst). The control-logic draw passes.
- After a one-cycle drop of `phy_link_up` the block keeps its receiver off for its 4-cycle credit flush, so nops that the far side sends at once are missed and their freed counts are lost until the next retrain. The bench's `retrain_credits` run shows it and prints it without failing.
- `PACKET_ENDS` = 1 does not work: two nops in an idle word make two CRC dwords. The block is built and tested at 2 only; 3 and 4 build the same receive logic as 2.
- Two blocks back to back are tested with the bench's far-side reference model as the second block, not with a second copy of the RTL.
