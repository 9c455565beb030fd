include = "signoff/sfs_eco.limits.toml"
design = "build/eco/design.json"
# Over 1 mm2 each KLayout deck job may run 180 minutes times patience. The longest, the extra
# rules on one core, took 39 minutes in the release 1.0 run and would take about 65 on a machine
# 1.65 times slower, so patience 2 gives it over five times that.
patience = 2

[files]
synth = "build/eco/synth/sfs_synth.v"
def = "build/sfs_eco/final/sfs_final.def"
gds = "build/sfs_eco/final/sfs_final.gds"

# Release 1.3.1 changes release 1.3's routed layout in metal alone: spare and revision cells are wired in
# where they stand, and only the changed nets are routed again, on Metal1 to Metal4. Their old wires may
# have used Metal5, so the layers kept whole are those of the supply above it.
[frozen]
start = "build/sfs/final/sfs_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3.1 resets AVG_COUP to 13 by a metal-only change of release 1.3's signed-off layout"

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

# The first runs of the ECO on release 1.3's layout routed 19 nets again: the eight spare inverters'
# inputs and outputs, the registers' D and Q nets, the two revision nets and the spare ties.
[[goal]]
figure = "nets_rerouted"
max = 25

# Release 1.2's goals hold for the changed layout too.
[[goal]]
figure = "power_mw"
max = 64.0

[[goal]]
figure = "synth_cells"
max = 57300

[[mode]]
name = "func"
sdc = ["constraints/sfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfs_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Ports that the specification gives no budget. sync_in is launched by the chip's
# clk_core tree and captured at the next core edge; scan pins in func mode and every
# pin in shift mode are timed against the test clock or the core clock with a quarter
# of the period left to the chip.
[[timing.port]]
name = "sync_in"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The register port decodes word addresses: the byte within a 32-bit register is given
# by the write strobes, so the two low address bits are not read.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "word-addressed registers; the byte lanes come from the write strobes, as AXI4-Lite allows"

# rst_n is asserted asynchronously everywhere and released through a two-stage
# synchronizer in each domain; the divided domains' synchronizers run on clk_core and
# release only after the first sync_in.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset, released through a two-stage synchronizer per domain"

# The phase counter is reset only when rst_n and s_axi_aresetn are both low; that
# reset is released through its own two-stage synchronizer on clk_core.
[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_clkgen.u_sync_phase.stage1", "u_clkgen.u_sync_phase.stage2"]
modes = ["func"]
reason = "the phase counter's reset, released through a two-stage synchronizer on clk_core"

# The hand-off views kept in the repository must equal the ones that 'make handoff' writes from the
# ECO's layout.
[[rebuilt]]
committed = "handoff/sfs.lef"
built = "build/sfs_eco/handoff/sfs.lef"

[[rebuilt]]
committed = "handoff/sfs_*.lib"
built = "build/sfs_eco/handoff/sfs_*.lib"

[[rebuilt]]
committed = "handoff/sfs_*.sdc"
built = "build/sfs_eco/handoff/sfs_*.sdc"
