include = ["signoff/ruian_scb_eco.limits.toml", "signoff/ruian_scb.limits.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ruian_scb/base/1_2_yosys.v"
odb = "build/revision_eco/final/ruian_scb.odb"
gds = "build/revision_eco/final/ruian_scb.gds"

# Modes: each mode file sets its case analysis, the rest is shared
[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/clocks.sdc", "constraints/environment.sdc", "constraints/sample_ports.sdc", "constraints/fabric_ports.sdc", "constraints/test_ports.sdc", "constraints/crossings.sdc", "eco/revision.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/clocks.sdc", "constraints/environment.sdc", "constraints/sample_ports.sdc", "constraints/fabric_ports.sdc", "constraints/test_ports.sdc", "constraints/crossings.sdc", "eco/revision.sdc"]

# The demapper reads ing_ready like any other west-edge signal
[[timing.port]]
name = "ing_ready"
modes = ["func"]
output_ns = [0.0, 5.0]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_column_*/u_bank_*/u_macro/addr0*", "u_column_*/u_bank_*/u_macro/addr1*", "u_column_*/u_bank_*/u_macro/wmask0*"]
reason = "the SRAM view limits these pins to a 0.04 ns transition, which no kit cell drives; the SDC's 1.2 ns limit applies"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "the port has zero wait states and always answers OKAY, and no register of the map uses these read-data bits"

# Inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "a transfer is taken on htrans[1] alone (NONSEQ or SEQ), and every register holds at most 16 bits"

# Clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_fabric.ack_q", "u_regs.u_fabric.ready_q", "u_regs.u_fabric.request_q", "u_regs.u_sample.ack_q", "u_regs.u_sample.ready_q", "u_regs.u_sample.request_q"]
reason = "handshake flags of the configuration and snapshot crossings, each into a two-flop scb_sync"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_reset_sync.stage_first", "u_reset_sync.stage_second"]
modes = ["func"]
reason = "asynchronous sample reset, released through scb_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fabric.held_q"]
to = ["u_regs.u_sample.timeout_q", "u_regs.u_sample.window_q"]
reason = "held configuration, loaded on the sample side only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_sample.snapshot_q"]
to = ["u_regs.u_fabric.shadow_q"]
reason = "counter snapshot, loaded into the fabric shadows only after the synchronised request"

[power]
workload = "test=workload"

# The revision starts from the signed-off base database. Sizes, buffers and
# moves are its own; ports, logic, the clock tree, pins and the outline stay.
[frozen]
start = "build/flow/final/ruian_scb.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# Budget: 3% of the base's instances, fill, taps and decap aside, rounded
# down. Run 32's final database holds 78,042 (release 1.0's run 13: 74,583).
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_resized + cells_moved"
max = 2341

# The revision's own bars must bite: a core net between 0.8 and 1.2 ns fails
# the revision's transition limit, and the base's 40 ps fails its uncertainty
[[fault]]
name = "eco_slow_net"
build = "openroad -exit -no_init -threads 4 tests/faults/eco_slow_net.tcl"
fails = "electrical"
needs = ["build/revision_eco/final/ruian_scb.odb", "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8__ss_100C_1v60.lib"]

[[fault]]
patch = "tests/faults/eco_hold_40ps.patch"
fails = "sdc"
