include = ["signoff/hde_937.limits.toml", "signoff/hde_937_power.toml"]
design = "grade/hde_937.json"

# the build folder, so that a second build can be judged with -D build=FOLDER
[vars]
build = "build/hde_937"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hde_937_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hde_937_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hde_937_capture.sdc"]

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

# power sources come from the M7 feed points of the built grid
[[rebuilt]]
committed = "signoff/hde_937_power.toml"
built = "$build/hde_power.toml"

# hand-off views kept in the repository
[[rebuilt]]
committed = "views/hde_937/hde.lef"
built = "$build/views/hde.lef"

[[rebuilt]]
committed = "views/hde_937/hde_slow_late.lib"
built = "$build/views/hde_slow_late.lib"

[[rebuilt]]
committed = "views/hde_937/hde_slow_early.lib"
built = "$build/views/hde_slow_early.lib"

[[rebuilt]]
committed = "views/hde_937/hde_typical_late.lib"
built = "$build/views/hde_typical_late.lib"

[[rebuilt]]
committed = "views/hde_937/hde_typical_early.lib"
built = "$build/views/hde_typical_early.lib"

[[rebuilt]]
committed = "views/hde_937/hde_fast_late.lib"
built = "$build/views/hde_fast_late.lib"

[[rebuilt]]
committed = "views/hde_937/hde_fast_early.lib"
built = "$build/views/hde_fast_early.lib"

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

# mutants of the grade's response register, planted in the patched copy; each must fail the bench
[[fault]]
patch = "tests/cases/hde_937_status_bypassed.patch"
fails = "bench:run/drain"

[[fault]]
patch = "tests/cases/hde_937_status_late.patch"
fails = "bench:run/drain"

[[fault]]
patch = "tests/cases/hde_937_response_late.patch"
fails = "bench:run/drain"

# the locked bench's drain test never has a record waiting when an error response arrives, so these two are caught
# by the grade's own simulation of the drain, which releases records in each cycle around the error handshake
[[fault]]
patch = "tests/cases/hde_937_no_error_stop.patch"
command = "make GRADE=hde_937 error-window-sim"
says = "WINDOW FAIL a burst started"

[[fault]]
patch = "tests/cases/hde_937_error_window_wide.patch"
command = "make GRADE=hde_937 error-window-sim"
says = "WINDOW FAIL a burst started 2 cycles after the error handshake"

# the mutant of entry 8's write survives the locked bench at the grade's clock, so the queue's own simulation,
# which rests the queue with its write pointer on every entry, stands as its test
[[fault]]
patch = "tests/cases/hde_937_response_entry_write.patch"
command = "make GRADE=hde_937 response-queue-sim QUEUE_RUN_ARGS=+verilator+noassert"
says = "QUEUE FAIL a response with tag"
