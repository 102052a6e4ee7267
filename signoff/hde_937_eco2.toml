include = ["signoff/hde_937.limits.toml", "signoff/hde_937_power.toml"]
design = "eco/hde_937_eco2.json"

# ECO 2 on the grade: the sources in build/eco2/src come from make eco2-source, and the database from make eco2-gds

# the directory's SRAM, simulated from the kit's model
[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout database, so the RTL ties scan_out low and reads no scan_in"

# mutants of the drain idle bit, planted in the patched copy; the bench's drain run holds the drain_idle run
[[fault]]
patch = "tests/cases/eco2_polarity.patch"
fails = "bench:run/drain"

[[fault]]
patch = "tests/cases/eco2_bit_position.patch"
fails = "bench:run/drain"

[[fault]]
patch = "tests/cases/eco2_reset_value.patch"
fails = "bench:run/drain"

[[fault]]
patch = "tests/cases/eco2_address_wait.patch"
fails = "bench:run/drain"

[[fault]]
patch = "tests/cases/eco2_no_response_wait.patch"
fails = "bench:run/drain"

[[fault]]
patch = "tests/cases/eco2_enable_gated.patch"
fails = "bench:run/drain"

[[fault]]
patch = "tests/cases/eco2_error_idle.patch"
fails = "bench:run/drain"

# the rising edge one or two edges early: a read that the failed response meets at its sample edge shows drain idle
# without drain error, which rise at the same edge
[[fault]]
patch = "tests/cases/eco2_rise_at_handshake.patch"
fails = "bench:run/drain"

[[fault]]
patch = "tests/cases/eco2_rise_on_bvalid.patch"
fails = "bench:run/drain"

# an edge one edge late: the bench can't place a read's sample edge exactly, so these are caught by the drain's own
# simulation, which compares drain_idle at every edge
[[fault]]
patch = "tests/cases/eco2_fall_late.patch"
command = "make -f Makefile -f flow/eco2.mk eco2-window-sim"
says = "WINDOW FAIL drain_idle 1, expected 0"

[[fault]]
patch = "tests/cases/eco2_rise_late.patch"
command = "make -f Makefile -f flow/eco2.mk eco2-window-sim"
says = "WINDOW FAIL drain_idle 0, expected 1"

# the grade's final database, which the ECO starts from, the ECO's folder beside it, and the spliced reference of
# equivalence that make eco2-map writes
[vars]
build = "build/hde_937"
eco = "build/eco2"
reference = "$eco/reference.v"

[files]
synth = "$reference"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hde_937_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hde_937_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hde_937_capture.sdc"]

[platform]
lef = [
  "build/kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# a metal-only change: every cell, fill included, keeps its master, place and orientation, and the new wiring stays
# on M2 to M5; M1 is left out, because every new pin connection files a V1 via under M1 as well, and is judged by the
# layer-by-layer comparison of make eco2-masks instead
[frozen]
start = "$build/final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6", "V6", "M7"]
reason = "ECO 2 rewires spare gates of the grade in metal alone, so every cell and the fill stay where the grade placed them, and its nets are routed on M2 to M5 with every other wire held"

# the edit lists 47 changed nets in build/eco2/reports/eco2_nets.txt: 20 new, the 15 register outputs and the old D
# net that the patch joins, and the 11 tie nets of the spares that it takes; routing adds the held net that it
# releases, _10564_ (a two-pin logic net beside the changed cells), so build/eco2/reports/eco2_routed_nets.txt
# lists 48
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48

# the power sources of the grade's grid, which the ECO keeps
[[rebuilt]]
committed = "signoff/hde_937_power.toml"
built = "$build/hde_power.toml"

# hand-off views of the ECO database
[[rebuilt]]
committed = "views/eco2/hde.lef"
built = "$eco/views/hde.lef"

[[rebuilt]]
committed = "views/eco2/hde_slow_late.lib"
built = "$eco/views/hde_slow_late.lib"

[[rebuilt]]
committed = "views/eco2/hde_slow_early.lib"
built = "$eco/views/hde_slow_early.lib"

[[rebuilt]]
committed = "views/eco2/hde_typical_late.lib"
built = "$eco/views/hde_typical_late.lib"

[[rebuilt]]
committed = "views/eco2/hde_typical_early.lib"
built = "$eco/views/hde_typical_early.lib"

[[rebuilt]]
committed = "views/eco2/hde_fast_late.lib"
built = "$eco/views/hde_fast_late.lib"

[[rebuilt]]
committed = "views/eco2/hde_fast_early.lib"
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
