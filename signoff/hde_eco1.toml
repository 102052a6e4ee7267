include = ["signoff/hde.limits.toml", "signoff/hde_power.toml", "signoff/hde_eco1_frozen.toml"]
design = "eco/hde_eco1.json"

# release 1.1's build, the folder of ECO 1 beside it, and the spliced reference for equivalence (make eco1-reference)
[vars]
build = "build/hde"
eco = "build/eco1"
reference = "$eco/reference.v"

[files]
synth = "$reference"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hde_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hde_capture.sdc"]

[[macro]]
name = "fakeram_256x64"

[platform]
lef = [
  "build/kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout database, so the RTL ties scan_out low and reads no scan_in"

# the ECO edits release 1.1's final database and keeps every cell of it in place (signoff/hde_eco1_frozen.toml);
# the bounds on cells added and nets rerouted are derived in the ECO's run record before the run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 1500

# the power sources are those of release 1.1's grid, which the ECO keeps
[[rebuilt]]
committed = "signoff/hde_power.toml"
built = "$build/hde_power.toml"

[[rebuilt]]
committed = "signoff/hde_eco1_frozen.toml"
built = "$eco/hde_eco1_frozen.toml"

# hand-off views of the ECO database
[[rebuilt]]
committed = "views/eco1/hde.lef"
built = "$eco/views/hde.lef"

[[rebuilt]]
committed = "views/eco1/hde_slow_late.lib"
built = "$eco/views/hde_slow_late.lib"

[[rebuilt]]
committed = "views/eco1/hde_slow_early.lib"
built = "$eco/views/hde_slow_early.lib"

[[rebuilt]]
committed = "views/eco1/hde_typical_late.lib"
built = "$eco/views/hde_typical_late.lib"

[[rebuilt]]
committed = "views/eco1/hde_typical_early.lib"
built = "$eco/views/hde_typical_early.lib"

[[rebuilt]]
committed = "views/eco1/hde_fast_late.lib"
built = "$eco/views/hde_fast_late.lib"

[[rebuilt]]
committed = "views/eco1/hde_fast_early.lib"
built = "$eco/views/hde_fast_early.lib"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters a two-flop reset synchroniser in each clock domain and is applied synchronously after it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["capture"]
reason = "in the capture cycle test_mode passes each reset pin past its synchronisers as data, which the tester drives against the pulse of one clock; the other clock pulses 5 ns apart, and capture mode times these paths between the two clocks for setup and hold"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_apb.acknowledge_reg"]
reason = "the APB request and acknowledge toggles, each taken by a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["access_addr[*]_reg", "access_write_reg", "access_wdata[*]_reg", "u_apb.held_rdata[*]_reg", "u_apb.held_error_reg"]
reason = "address, write data and direction are held on the pclk side, and read data and error on the clk_core side, before the toggle that announces them, and are taken only when the synchronised toggle says so"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "records are 16 bytes, so every burst address is 16-byte aligned, and a burst has at most four beats, so awlen stays below 4; the port keeps the AXI4 widths"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "split_prefix[11]"]
reason = "registers are word-aligned, so the byte address bits are ignored; a split reaches its writes only with a local depth below 12, so prefix bit 11 is never used"

# mutants of the new logic, planted in the patched copy; each must fail the bench
[[fault]]
patch = "tests/cases/eco1_dropped_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_capture_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_index_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_no_valid_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_source_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_index_current_g.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_engine_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_register_unmapped.patch"
fails = "bench"

