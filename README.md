# MARIMBA-HTLL

MARIMBA-HTLL is the HyperTransport 3 retry-mode link layer for one x16 port of the server I/O hub. It frames the hub's posted, non-posted and response packets onto the PHY with a CRC-32 each, keeps them in a retry buffer until the far side acknowledges them, checks and stores received packets for the hub, and retrains and replays after a CRC error. It is one flat block, `marimba_htll`, in ASAP7 on a seven-layer stack (M1 to M7) at 1.1 GHz, with 13 SRAM macros. The hub places four copies.

**Status: not signed off.** The RTL, the testbench, the protocol models, the constraints and the flow to GDS are in. The retimed RTL has been placed, given its clock trees and routed on M2 to M7, and `signoff` has judged the routed database in parts (below). Function-mode timing closes at every corner. Static IR drop, idle power, two slews at the clock gates' test pins, chain 15's scan ports in shift mode, two router markers and one missing mutant catch are open, and a whole `make signoff` run from a clean checkout has not been made yet. The open items stand in `signoff/pending` and below.

![Routed layout of marimba_htll](runs/layout.png)

*Routed layout of the retimed RTL (commit 8ce2944 with the hooks of commit 0131e52, runs/route_retimed.rst): retry SRAMs in two columns at the west edge, receive SRAM pairs in two rows in the east half, hub pins on the north edge, PHY pins on the south edge, ring and scan pins on the east edge.*

## Targets and results

The routed figures come from one run of the RTL of commit 8ce2944 through the flow of commit 0131e52 (runs/route_retimed.rst) and from `signoff` on its final database (runs/signoff_routed.rst). The RTL fixes of commit 4b5e9ee came after that run, so its layout is one RTL change behind.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, 8-byte packets, PHY at 8 in 11 | at least 99% | 100% | bench `+test=workload`, commit 4b5e9ee |
| Ack latency | at most 11 cycles | 9 cycles (all 11 PHY phases, transmitter idle and busy) | bench `+test=workload`, commit 4b5e9ee |
| Core clock, setup | 0.909 ns at SS | met in function at SS, TT and FF, worst +0.5 ps at SS (signoff, extracted); WNS 0 at global placement | runs/signoff_routed.rst, runs/place_retimed.rst |
| Hold | no violation at SS, TT and FF | met, worst +4.8 ps at FF | runs/signoff_routed.rst |
| Scan shift at 100 MHz | no violation | misses on chain 15's two ports only (-2.4 ns), which the shift SDC times against clk though the chain is on ring_clk | runs/signoff_routed.rst |
| Port registers about the mean arrival | within the port budgets | spread 4.8 ps north, 20.7 ps south (limit 45.5 ps), after the tree | scripts/clock_report.tcl, runs/route_retimed.rst |
| Instances | about 50,000 planned, at most 100,000 | 84,182 after synthesis, 95,551 routed with 4,080 hold buffers | runs/place_retimed.rst, runs/route_retimed.rst |
| Outline | 3:2, long edges north and south | core 221.62 x 147.69 um, die 223.78 x 149.85 um (33,533 um2) | runs/place_retimed.rst |
| Utilization | 48% at the start | 48.00% of the synthesized netlist, 53% routed | runs/route_retimed.rst |
| Static IR drop | 3% per rail (21 mV) | 29.8 mV (4.26%) VDD, 35.9 mV (5.12%) VSS at the workload's power of 171.3 mW, routed (estimate: typical-only SRAM figures); 15.6 and 17.7 mV on the floorplan with assumed cell power | runs/signoff_routed.rst, runs/ir_floorplan.rst |
| SLVT share | at most 35% of cells | 14.5% of logic cells after the tree | scripts/check_grid.tcl, runs/route_retimed.rst |
| Grid tracks | M7 at most 25%, M6 at most 20% | M7 24.05%, M6 18.98% | scripts/check_grid.tcl, runs/route_retimed.rst |
| No M8 or M9 shape in the GDS | none | none of 28,818,582 shapes on V7, M8, V8 or M9 in the routed GDS | scripts/check_gds_layers.py, runs/signoff_routed.rst |
| Idle power | at most 15% of full load | 44.4% (standard cells at TT, post-tree database of the older RTL) | scripts/idle_power.sh, runs/idle_power.rst |
| DRC and LVS | clean | the kit's DRC deck and LVS clean on the routed GDS; the router's own check keeps 2 M4 spacing markers at a retry SRAM's pins | runs/signoff_routed.rst |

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
| `make views` | the hand-off views from the final database into build/views/ (below) |
| `make signoff` | a rebuild from synthesis to GDS, then `signoff run` of every check in both modes, then the project's own checks |
| `make -f checks.mk checks` | the project's own checks on the final database: scan flush through all 16 chains, GDS layers, grid and SLVT shares, clock report, idle power; each also as its own target (`scan-flush`, `gds-layers`, `grid`, `clock-report`, `idle-power`) |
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

- Idle power is 44.4% of full load against 15%: in park only the transmit and checker clocks stop, and 6,382 registers stay on the free clock. Clock gates inserted by synthesis on every shared load enable (82 gates) cut the cells by 17% but left the tree unbalanced (-105 ps after repair), so they are not in the flow yet (runs/idle_power.rst).
- The test pins of the two RTL clock gates exceed the slew limit (0.38 ns against 0.32 at SS), and chain 15's scan ports have no port buffer and are timed against clk in shift though the chain is on ring_clk (`signoff/pending`).
- Static IR drop at the workload's power is 29.8 mV on VDD and 35.9 mV on VSS against 21 mV, worst at the receive SRAM pair near the south edge. The floorplan estimate with assumed cell power was about half of that.
- Two M4 spacing markers are left after detailed routing, at the pins of a retry SRAM. The kit's DRC deck passes the GDS.
- `gatesim`, `equiv`, `rtl` and `record` have not been judged on the routed database in this run, and no whole `make signoff` from a clean checkout has been made. RTL freeze is not declared.
- Mutants: 25 of 30 drawn over all modules are caught, 26 are needed (`signoff/pending`). None of the five survivors changes a port while the far side keeps the protocol, so a better bench cannot reach the bar with this draw (runs/mutant_survivors.rst). The control-logic draw passes.
- After a one-cycle drop of `phy_link_up` the block keeps its receiver off for its 4-cycle credit flush, so nops that the far side sends at once are missed and their freed counts are lost until the next retrain. The bench's `retrain_credits` run shows it and prints it without failing.
- `PACKET_ENDS` = 1 does not work: two nops in an idle word make two CRC dwords. The block is built and tested at 2 only; 3 and 4 build the same receive logic as 2.
- Two blocks back to back are tested with the bench's far-side reference model as the second block, not with a second copy of the RTL.
