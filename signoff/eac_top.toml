# Sign-off of the cluster top eac_top, with four hardened eac_part instances
include = ["signoff/eac_top.limits.toml", "signoff/eac_top.bumps.toml"]
design = "designs/eac_top.json"

# An early look at crossings or timing may take another stage's database:
# -D top_stage=3_3_chains.
[files]
synth = "build/eac_top/1_synth.v"
odb = "build/eac_top/$top_stage.odb"
gds = "build/eac_top/6_final.gds"

# Bank SRAM inside every partition
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]

# Staging and output line buffer SRAM
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

# Hardened partition; its views come from its own placed and routed run.
# An early run may take views from elsewhere: -D part_views=FOLDER.
[vars]
part_views = "build/eac_part"
top_stage = "6_final"

[[macro]]
name = "eac_part"
lef = "$part_views/eac_part.lef"
gds = "build/eac_part/6_final.gds"
lib = { slow = "$part_views/eac_part_slow.lib", typical = "$part_views/eac_part_typical.lib", fast = "$part_views/eac_part_fast.lib" }

# scan_en keeps its test budget in functional mode, where test_mode holds it
# off; scan_in and scan_out are asynchronous there, bounded in the SDC.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/eac_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eac_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eac_top_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops replace the plain ones after the floorplan, and its chains are stitched after placement"

# Test structures that the functional bench cannot judge
[[mutants.keep]]
module = "eac_delay_line"
reason = "its delays are its function, and every bench simulation runs its cells without delay, so all taps read alike; the test clock unit bench measures the taps on a mapped netlist"

[[mutants.keep]]
module = "eac_lockup_latch"
reason = "it lies only on scan connections between shift groups, which are idle in the functional and capture modes that the bench runs; the scan shift simulation through every chain covers it"

# Lockup latches on the scan connections between shift groups, one for each
# partition chain, placed by the RTL (eac_lockup_latch)
[[allow]]
what = "latch"
names = ["*u_latch*"]
reason = "the scan plan's lockup latches (DLLx1) hold each chain that crosses between the top's shift group and a partition's for half a test period"

# AXI read fields that the specification fixes: INCR bursts of 32-byte beats,
# ARID 0 or 1, ARLEN 1 or 127, and addresses on 64-byte lines
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arsize", "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_arlen[0]", "m_axi_arlen[7]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every read is an INCR burst (ARBURST 1) of 32-byte beats (ARSIZE 5) with ARID 0 or 1 and ARLEN 1 or 127, and starts on a 64-byte descriptor line or a 4 KB tile page, as the specification's descriptor and tile reads state"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the register port decodes reg_addr[11:2] and the byte offset is not read"
