include = "signoff/marimba_htll.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/marimba_htll/base/1_2_yosys.v"
odb = "build/flow/results/asap7/marimba_htll/base/6_final.odb"
gds = "build/flow/results/asap7/marimba_htll/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# SCAN
# The chains are stitched in function too, where the scan ports keep the shift budget of 30%
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.273]
output_ns = [0.0, 0.273]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low, and scan_mode is low in function"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's reset asserts asynchronously and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_ack_toggle", "u_registers.core_alive", "u_ring_node.ring_alive", "u_ring_node.ring_request_toggle"]
reason = "register handshake: the ring node's request toggle and the core's acknowledge toggle, and each side's alive flag, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
to = ["u_registers.access_write", "u_registers.access_address", "u_registers.access_data"]
reason = "the ring node holds the request from its toggle until the acknowledge toggle returns; the core captures it once the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_error", "u_registers.response_killed"]
to = ["u_ring_node.reply_data", "u_ring_node.reply_status"]
reason = "the core holds the response from its acknowledge toggle until the next request; the ring node captures it once the synchronized acknowledge toggle agrees with its request. A core reset sets the killed flag at the edge that clears the toggle, and the start window then copies the request toggle, so after a reset too the flag has settled before the agreement has passed the two synchronizer stages; an access cut after a core that stays in reset takes no core value"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
modes = ["func"]
reason = "chain 15 holds the ring_clk domain and ends at scan_out[15], which the function SDC times against clk only to give the scan ports a budget; nothing samples scan_out in function, where scan_en is low"

# POWER
[power]
mode = "func"
# The full-load window of the workload run: sustained 8-byte packets both ways at line rate
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Two copies of the block linked through a PHY model, so each end's far side is the RTL itself
[[extra_bench]]
top = "marimba_htll_pair_tb"
files = ["tb/htll_tb_pkg.sv", "tb/htll_hub_model.sv", "tb/marimba_htll_pair_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=pair_traffic", "+test=pair_errors", "+test=pair_park", "+test=pair_park +ready=eight_in_eleven", "+test=pair_park_open", "+test=pair_reset",
            "+test=pair_drops", "+test=pair_drops +skew=2", "+test=pair_drops +skew=8", "+test=pair_traffic +skew=2", "+test=pair_errors +skew=3",
            "+test=pair_park_open +skew=1", "+test=pair_park_open +skew=3"]

# The main bench's list is full at twelve runs, so its later tests run as a bench of their own
[[extra_bench]]
top = "marimba_htll_tb"
files = ["tb/htll_tb_pkg.sv", "tb/htll_reference.sv", "tb/htll_hub_model.sv", "tb/marimba_htll_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=short_drop", "+test=ring_short_reset", "+test=hub_before_ready", "+test=held_channels", "+test=rx_overflow_pairs",
            "+test=cut_data_credit", "+test=toggling_readies", "+test=phased_readies", "+test=stop_fall_sweep"]

# FAULTS
# Bad inputs of tests/cases/, planted again in a copy by the release run. A bench case
# runs the whole bench again (13 minutes), so three of the seven stand for the rest
# (runs/release.rst). A copy of the build lacks the platform's large Liberty files
# while keeping its digest, so the database checks set the platform copy up anew.
[[fault]]
patch = "tests/cases/reinit_late_receiver.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/cases/retry_replay_stale_row.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/cases/pair_replay_off_by_one.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/cases/fourstate_no_state_reset.patch"
command = "make fourstate"
says = "FOURSTATE FAIL"
release = true

[[fault]]
name = "grid_doubled_straps"
build = "rm -f build/platform/asap7/.stack_digest && make platform && scripts/spoil_db.sh tests/cases/check_grid_doubled_straps.tcl"
command = "rm -f build/platform/asap7/.stack_digest && make platform && make -f checks.mk grid"
says = "GRID FAIL"
release = true

[[fault]]
name = "clock_late_phy_clock"
build = "rm -f build/platform/asap7/.stack_digest && make platform && scripts/spoil_db.sh tests/cases/clock_report_late_phy_clock.tcl"
command = "rm -f build/platform/asap7/.stack_digest && make platform && make -f checks.mk clock-report"
says = "CLOCK FAIL"
needs = ["build/flow/results/asap7/marimba_htll/base/6_final.spef"]
release = true

[[fault]]
name = "scan_enable_tied_low"
build = "rm -f build/platform/asap7/.stack_digest && make platform && scripts/spoil_db.sh tests/cases/scan_flush_enable_tied_low.tcl"
command = "rm -f build/platform/asap7/.stack_digest && make platform && make -f checks.mk scan-flush"
says = "SCAN FLUSH FAIL"
release = true

[[fault]]
name = "idle_gates_open"
build = "rm -f build/platform/asap7/.stack_digest && make platform && scripts/spoil_db.sh tests/cases/idle_power_gates_open.tcl"
command = "rm -f build/platform/asap7/.stack_digest && make platform && make -f checks.mk idle-power"
says = "POWER FAIL"
needs = ["build/flow/results/asap7/marimba_htll/base/6_final.spef"]
release = true

[[fault]]
name = "gds_m8_strap"
build = "python3 tests/cases/gds_layers_m8_strap.py build/flow/results/asap7/marimba_htll/base/6_final.gds"
command = "rm -f build/platform/asap7/.stack_digest && make platform && make -f checks.mk gds-layers"
says = "GDS FAIL"
release = true
