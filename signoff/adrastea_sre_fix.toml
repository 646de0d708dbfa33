# Adrastea-SRE functional ECO revision
include = "signoff/adrastea_sre_fix.limits.toml"
design = "build/adrastea_sre_fix/src/design.json"
patience = 4

# make fix-src copies the RTL, bench and reference model into build/adrastea_sre_fix/src and applies the patches in
# eco/fix. The netlist to compare with is the patched RTL synthesized by the base's script.
[files]
synth = "build/adrastea_sre_fix/1_synth.v"
odb = "build/adrastea_sre_fix/6_final.odb"
gds = "build/adrastea_sre_fix/6_final.gds"

# Ports, pins, pin order, outline, clock tree and placement are frozen against the copy of the 1,100 MHz revision's
# final database that the patch starts from. Netlist and logic are left out, since the function of eight registers
# changes, and base_layers too, since the patch's nets are routed again and the fill is placed again. The
# exceptions are the gates that the patch leaves without a load and removes (the old next-state logic of
# u_channel0.ev_repeat, u_channel1.ev_repeat and u_regs.irq_enable[5:0]), and the spare cells (spare_*). The
# spares are added on free sites, which placement allows, but clock_tree counts each spare flop as an added flop,
# although its clock pin is tied low and no clock net reaches it. The removed gates are named as in the layout of
# run R19, whose plan (build/adrastea_sre_fix/plan/plan.json, key dead) lists these 14 and eco/fix/patch.tcl
# removes exactly those. The names are the base layout's gate names, so a change of the RTL or of the base's flow
# renames them, and this list must then be taken again from the new layout's plan.json.
[frozen]
start = "build/adrastea_sre_fix/0_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_099756_", "_099757_", "_099759_", "_099760_", "_099762_", "_099763_", "_099765_", "_099766_", "_099768_", "_099769_", "_099904_", "_099905_", "_100532_", "_103563_", "spare_*"]
reason = "gates of the old next-state logic, removed by the patch because nothing reads them any more, and the spare flops, added with their clock pins tied low and on no clock net"

# scan chain ends in functional mode: half the period of each chain's clock, as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# functional mode, the main one, with the core clock at 1,100 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "909" }

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "909" }

# shadow banks
[[macro]]
name = "fakeregfile_128x64"
model = ["build/adrastea_sre_fix/src/tb/models/sre_macro_hooks_pkg.sv", "build/adrastea_sre_fix/src/tb/models/fakeregfile_128x64.sv"]

# repair queues
[[macro]]
name = "fakeregfile_64x64"
model = ["build/adrastea_sre_fix/src/tb/models/sre_macro_hooks_pkg.sv", "build/adrastea_sre_fix/src/tb/models/fakeregfile_64x64.sv"]

# error logs
[[macro]]
name = "fakeram_256x64"
model = ["build/adrastea_sre_fix/src/tb/models/fakeram_256x64.sv"]

# scan chains, stitched in the base's layout and kept by both ECOs; functional mode holds shift and the reset bypass off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops were swapped in and the 17 chains stitched by location in the base's layout, which both ECO revisions keep"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words: the interface ignores apb_paddr[1:0]"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]"]
reason = "no writable register field lies above bit 19 (the widest is the 20-bit scrub address)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "sre_apb takes an access from its setup phase (apb_psel) and holds apb_pready low until the core side answers, so the access phase needs no apb_penable"

# clock-domain crossings: sre_apb (apb_clk) and sre_regs (core_clk) talk by a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["req", "ack", "irq_core", "core_in_reset"]
reason = "request and acknowledge levels of the APB handshake, the interrupt level, and the core reset state that sre_regs hands to the APB domain, each through a two-flop sre_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_sync"]
reason = "the APB side's view of the core reset state, back into the core domain through a two-flop sre_sync2; sre_regs holds requests and core_in_reset until it has followed"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata"]
reason = "request fields, held stable while the request is high; sre_regs takes them on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ack_rdata", "ack_error"]
reason = "read data and error, held with the acknowledge; sre_apb takes them once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset port reaches only the two asynchronous-clear flops of its sre_reset_sync"

# hand-off views, committed under views/adrastea_sre_fix and written again by make fix-views
[[rebuilt]]
committed = "views/adrastea_sre_fix/adrastea_sre.lef"
built = "build/adrastea_sre_fix/views/adrastea_sre.lef"

[[rebuilt]]
committed = "views/adrastea_sre_fix/adrastea_sre_*.lib"
built = "build/adrastea_sre_fix/views/adrastea_sre_*.lib"
