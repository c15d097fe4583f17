# fec_decoder release 1.4: files, modes, macros and crossings. The layout is
# a metal-only ECO of release 1.3, itself a metal-only ECO of release 1.2
# (Makefile.metal_eco.mk), judged against the 1.4 RTL and its synthesized
# netlist.

include = "signoff/fec_decoder.limits.toml"
design = "design.json"
patience = 3

# A frozen copy of a routed result can be judged with -D layout=FOLDER and
# -D netlist=FILE.
[vars]
layout = "build/route/results/sky130hd/fec_decoder/release14"
netlist = "build/synth/fec_decoder.synth.v"

# The start is release 1.3's final DEF, copied by the ECO stage as released.
# The rewired nets route on li1 to met3, so via3 and above, where the clock
# trunk and the supply straps lie, are held as well as the base layers and
# the clock tree. Two reset nets of the APB side lose their met4 wire and are
# excepted there; the ECO's DEF comparison holds that they gain none.
[frozen]
start = "build/metal_eco14/work/start.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
except = ["net5325", "net11339"]
reason = "a metal-only ECO: spare cells and three revision ties are rewired, the reset pins of the request field flip-flops move to a spare cluster's high tie, and only the nets so touched are routed again, on li1 to met3; two of them, reset nets of the APB side, lose their met4 wire"

# Nothing is added, removed, resized or moved. The nets rerouted are at most
# the 20 that the edits touch (build/metal_eco14/work/touched.txt: the patch's
# own nets, the existing nets that its gates load or whose pins it takes over,
# the spares' tie nets, the revision nets and the APB side's reset nets).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The grade step's copy of the kit's view, with antenna gate area on every input.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_line_n", "rst_apb_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan test, and the tester holds both resets high while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_line_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous assertion, release through fec_reset_sync in each domain, which votes three synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_reset.stage", "u_line_reset.stage_1", "u_line_reset.stage_2", "u_apb_reset.stage", "u_apb_reset.stage_1", "u_apb_reset.stage_2"]
stages = 2
reason = "each of the three reset synchronizers of a domain reaches the other domain through a synchronizer of its own in fec_sync_2ff, voted there and used only to clear the handshake registers"

# Handshake between the register blocks
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_request_toggle.copy_0", "u_registers.u_request_toggle.copy_1", "u_registers.u_request_toggle.copy_2", "u_line_registers.u_acknowledge.copy_0", "u_line_registers.u_acknowledge.copy_1", "u_line_registers.u_acknowledge.copy_2"]
stages = 3
reason = "toggle request and acknowledge, three copies of each, every copy through its own synchronizer in fec_sync_3ff and voted after them"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_request_fields.copy_0", "u_registers.u_request_fields.copy_1", "u_registers.u_request_fields.copy_2", "u_line_registers.hold_data"]
reason = "the request fields and hold_data have no reset and load only with their own side's toggle, so each holds from before the toggle until the other side has seen it, whatever either reset does; each is taken only on the synchronized toggle, and the line side votes the three copies of the fields"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held low in functional use and high through scan test"

# Redundancy
[[mutants.keep]]
module = "fec_voted_register"
reason = "its function is redundancy that no port shows, and its copy detector (differ) is high only when copies disagree, which the sign-off bench cannot make: the upset bench flips each copy, checks that all three agree again within one cycle and that the UPSET flag over the watched copies sets, and catches the detector's mutants on mutated copies"

[[mutants.keep]]
module = "fec_reset_sync"
reason = "three synchronizers and their vote: a fault in one copy shows at no port, and the upset bench flips each stage of each copy and checks that the voted reset never moves"

[[mutants.keep]]
module = "fec_sync_3ff"
reason = "three synchronizers of the copies of a handshake toggle and their vote: a fault in one copy shows at no port, and the upset bench flips each stage of each copy and checks that the vote never moves"

[[mutants.keep]]
module = "fec_sync_2ff"
reason = "three synchronizers of one reset's copies and their vote: a fault in one copy shows at no port, and the upset bench flips each stage of each copy and checks that the vote never moves"

# Inputs that the register map ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and no register has a writable bit above bit 1"
