# Sign-off configuration of the beamformer slice, 1.2 GHz grade: the same
# cell dmas_slice at a core period of 833 ps, from design_1g2.json and its
# own build folder and hand-off views
include = "signoff/dmas_slice_1g2.limits.toml"
design = "design_1g2.json"
patience = 4

[vars]
flow = "build/flow_1g2"

[files]
synth = "$flow/synth/synth.v"
odb = "$flow/final/final.odb"
gds = "$flow/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Register file bits that carry nothing
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "the widest register is 24 bits, and reserved bits read 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ are served alike, and no writable field is wider than 12 bits"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, and scan_out is gated by test_mode"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside pin, synchronized to core_clk for assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the pin drives the core reset directly and the tester holds it"

# START and status handshakes, and the reset flags that gate them
[[crossing]]
scheme = "synchroniser"
from = ["u_start_cdc.request*", "u_start_cdc.acknowledge*", "u_status_cdc.request*", "u_status_cdc.acknowledge*", "u_reset_sync.registered_reset*", "u_regs.fabric_reset*"]
reason = "four-phase request and acknowledge, and the reset state of each domain seen by the other"

[[crossing]]
scheme = "qualified"
from = ["u_start_cdc.destination_data*", "u_status_cdc.destination_data*"]
reason = "held data copy, taken under the synchronized request"

# Scan ports in functional mode carry the delay stream's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

# The fabric reset is released on hclk with the AHB-Lite budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.5]

# Static drop fed at the bumps, 48 um apart for each rail in both
# directions over the whole block, each on a crossing of its rail's M8 and
# M9 straps, where the bump's via stack lands. The easternmost column has
# no point at the third row: the VDD straps there end below the keep-out,
# and the VSS crossing lies at the keep-out's corner, where no bump goes.
[power]
sources.VDD = [["M9", 30.28, 30.28], ["M9", 30.28, 78.28], ["M9", 30.28, 126.28], ["M9", 78.28, 30.28], ["M9", 78.28, 78.28], ["M9", 78.28, 126.28], ["M9", 126.28, 30.28], ["M9", 126.28, 78.28], ["M9", 126.28, 126.28], ["M9", 174.28, 30.28], ["M9", 174.28, 78.28], ["M9", 174.28, 126.28], ["M9", 222.28, 30.28], ["M9", 222.28, 78.28]]
sources.VSS = [["M9", 27.08, 27.08], ["M9", 27.08, 75.08], ["M9", 27.08, 123.08], ["M9", 75.08, 27.08], ["M9", 75.08, 75.08], ["M9", 75.08, 123.08], ["M9", 123.08, 27.08], ["M9", 123.08, 75.08], ["M9", 123.08, 123.08], ["M9", 171.08, 27.08], ["M9", 171.08, 75.08], ["M9", 171.08, 123.08], ["M9", 219.08, 27.08], ["M9", 219.08, 75.08]]

# The hand-off views committed for the top level, which the run checks
# against the ones just built by make views
[[rebuilt]]
committed = "views_1g2/dmas_slice.lef"
built = "build/flow_1g2/views/dmas_slice.lef"

[[rebuilt]]
committed = "views_1g2/dmas_slice_SS.lib"
built = "build/flow_1g2/views/dmas_slice_SS.lib"

[[rebuilt]]
committed = "views_1g2/dmas_slice_FF.lib"
built = "build/flow_1g2/views/dmas_slice_FF.lib"

# The project's own checks, each planted with a fault it must catch
[[fault]]
name = "bank_orientation"
build = "GRADE=1g2 FLOW_DIR=build/flow_1g2 CHECK_SOURCE=build/flow_1g2/final/final.odb CHECK_DAMAGED=build/flow_1g2/final/final.odb openroad -no_init -exit scripts/damage_floorplan.tcl"
command = "make check-floorplan GRADE=1g2 CHECK_ODB=build/flow_1g2/final/final.odb"
says = "FAIL macro orientation"

[[fault]]
name = "utilization_off"
build = "GRADE=1g2 FLOW_DIR=build/flow_1g2 CHECK_FAULT=utilization CHECK_SOURCE=build/flow_1g2/final/final.odb CHECK_DAMAGED=build/flow_1g2/final/final.odb openroad -no_init -exit scripts/damage_floorplan.tcl"
command = "make check-floorplan GRADE=1g2 CHECK_ODB=build/flow_1g2/final/final.odb"
says = "FAIL utilization at start"

[[fault]]
name = "slvt_over_limit"
needs = ["build/flow_1g2/final/final.def"]
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/flow_1g2/final/final.def"
command = "python3 scripts/slvt_share.py build/flow_1g2/final/final.def"
says = "SLVT SHARE FAIL"

[[fault]]
patch = "tests/faults/no_pix_valid_reset.patch"
command = "python3 scripts/four_state_sim.py --design design_1g2.json"
says = "FOUR STATE FAIL"

[[fault]]
name = "chain_order"
build = "sed -i '2{h;d};3{G}' build/flow_1g2/stitch/scan_chains.txt"
command = "python3 scripts/scan_shift_sim.py --chains build/flow_1g2/stitch/scan_chains.txt --odb build/flow_1g2/final/final.odb"
says = "SCAN SHIFT FAIL"

[[fault]]
name = "pin_in_keepout"
build = "sed -i '/^  PIN pix_valid/,/^  END pix_valid/s/RECT .*/RECT  235.102 127.056 235.602 127.088 ;/' views_1g2/dmas_slice.lef"
command = "make check-handoff GRADE=1g2"
says = "FAIL keep-out"

[[fault]]
patch = "tests/faults/phase_copy_enable.patch"
command = "python3 scripts/check_copies.py"
says = "COPY CHECK FAIL"
