# Homer-ACQ sign-off

include = "signoff/homer_acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Project model: plain overwrite, unknown at power-up, unknown output without ce_in
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the sixteen chains are stitched in the placement stage; scan_in and scan_out stand in the RTL as unused ports"

# AXI4-Lite bits that the register map doesn't use
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored, and no writable field is wider than 16 bits, so the upper data half and its strobes are never stored (interface, AXI4-Lite slave and Registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every response is OKAY (interface, AXI4-Lite slave): writes to read-only or unmapped addresses are ignored and unmapped reads return 0"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Hand-off views committed from a build, written by make views and copied by make views-commit
[[rebuilt]]
committed = "views/homer_acq.lef"
built = "build/flow/views/homer_acq.lef"

[[rebuilt]]
committed = "views/homer_acq_*.lib"
built = "build/flow/views/homer_acq_*.lib"
