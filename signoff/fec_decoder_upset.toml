# Release 1.1 of fec_decoder: the upset-recovery ECO on the routed 1.0 design.
# Same limits as 1.0; the RTL is the patched copy that make upset-rtl writes.

include = "signoff/fec_decoder.limits.toml"
design = "build/upset/src/design.json"
patience = 3

[vars]
layout = "build/route/results/sky130hd/fec_decoder/upset"
netlist = "build/upset/synth/fec_decoder.synth.v"

# The ECO starts from the 1.0 ECO stage's routed database, before fill. Cells
# of 1.0 that it may remove or move are listed under except: the 27 registers
# that the triplicated copies replace, the 79 cells of their old logic (and its
# hold and load buffers) that nothing reads any more, listed by the ECO script
# in build/upset/work/removed.txt, the one trunk driver upsized for slew, and
# two 1.0 cells that the ECO's repair sessions resize, which the legalizer then
# moves by a few microns.
[frozen]
start = "build/upset/work/start.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "u_line_registers.acknowledge$_DFFE_PP0P_", "u_line_registers.control[0]$_DFFE_PP1P_",
  "u_line_registers.control[1]$_DFFE_PP0P_", "u_registers.abandoned$_DFFE_PP0P_",
  "u_registers.apb_pready$_DFF_PP0_", "u_registers.apb_pslverr$_DFF_PP0_",
  "u_registers.control_copy[0]$_DFFE_PP1P_", "u_registers.control_copy[1]$_DFFE_PP0P_",
  "u_registers.line_wait$_DFFE_PP0P_", "u_registers.request$_DFFE_PP0P_",
  "u_registers.request_address[0]$_DFFE_PP0P_", "u_registers.request_address[1]$_DFFE_PP0P_",
  "u_registers.request_address[2]$_DFFE_PP0P_", "u_registers.request_address[3]$_DFFE_PP0P_",
  "u_registers.request_data[0]$_DFFE_PP0P_", "u_registers.request_data[1]$_DFFE_PP0P_",
  "u_registers.request_write$_DFFE_PP0P_", "u_registers.resend_pending$_DFFE_PP1P_",
  "u_registers.user_in_flight$_DFFE_PP0P_", "u_registers.wait_cycles[0]$_DFFE_PP0P_",
  "u_registers.wait_cycles[1]$_DFFE_PP0P_", "u_registers.wait_cycles[2]$_DFFE_PP0P_",
  "u_registers.wait_cycles[3]$_DFFE_PP0P_", "u_registers.wait_cycles[4]$_DFFE_PP0P_",
  "u_registers.wait_cycles[5]$_DFFE_PP0P_", "u_registers.wait_cycles[6]$_DFFE_PP0P_",
  "u_registers.wait_cycles[7]$_DFFE_PP0P_",
  "_31507_", "_31515_", "_31516_", "_31517_", "_31518_", "_31521_", "_31522_", "_31724_",
  "_31766_", "_32058_", "_32727_", "_32728_", "_32729_", "_32730_", "_32731_", "_32732_",
  "_32733_", "_32734_", "_33057_", "_33059_", "_42946_", "_43424_", "_45202_", "_45203_",
  "_45204_", "_45205_", "_45206_", "_45207_", "_46002_", "_46003_", "_47770_", "_47771_",
  "_47772_", "_47773_", "_50353_", "_50427_", "_50428_", "_50429_", "_50430_", "_50431_",
  "_59193_", "_59194_", "_59195_", "_59196_", "_60992_", "_60993_", "_60994_", "_61001_",
  "_61002_", "_61005_", "_61015_", "_61016_", "_61270_", "load_slew11185", "load_slew11186",
  "load_slew11192", "load_slew11202", "load_slew9640", "rebuffer11236", "rebuffer11237",
  "rebuffer3401", "rebuffer3410", "rebuffer3411", "rebuffer3444", "rebuffer5401", "rebuffer561",
  "rebuffer567", "rebuffer6687", "rebuffer8079", "rebuffer8080", "rebuffer8233", "rebuffer8236",
  "rebuffer8238", "rebuffer8369", "rebuffer8924", "rebuffer8925", "rebuffer8928", "rebuffer9569",
  "rebuffer9773",
  "clk_line_spine_2_buffer",
  "_55576_", "rebuffer1835", "rebuffer9767"
]
reason = "removed by the upset patch: registers replaced by their triplicated copies and logic left without loads; clk_line_spine_2_buffer is upsized from clkinv_4 to clkinv_8 for clock slew and moved to fit; _55576_, rebuffer1835 and rebuffer9767 are resized by the ECO's repair sessions and moved to fit"

# The ECO's own targets: cells added and nets rerouted with room over the
# first ECO run (488 and 2,771), cells moved only where a resized cell needs
# room (the trunk driver and the cells that the repairs resize: two in the
# first ECO run, three since spine 0's repeaters, so at most four in all).
[[goal]]
figure = "cells_added"
max = 750

[[goal]]
figure = "cells_moved"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 4000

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
reason = "held from before the request toggles until the acknowledge is seen, and taken only on the synchronized toggle; the line side votes the three copies of the request fields"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held low in functional use and high through scan test"

# Redundancy
[[mutants.keep]]
module = "fec_voted_register"
reason = "its function is redundancy that no port shows: the upset bench flips each copy and checks that all three agree again within one cycle"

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
