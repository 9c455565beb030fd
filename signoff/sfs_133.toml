include = "signoff/sfs_133.limits.toml"
design = "design.json"
# Over 1 mm2 each KLayout deck job may run 180 minutes times patience. The longest, the extra
# rules on one core, took 39 minutes in the release 1.0 run and would take about 65 on a machine
# 1.65 times slower, so patience 2 gives it over five times that.
patience = 2

[files]
synth = "build/synth/sfs_synth.v"
def = "build/sfs/final/sfs_final.def"
gds = "build/sfs/final/sfs_final.gds"

# The 133.33 MHz speed grade of the same layout: the same design, files and SDCs as signoff/sfs.toml,
# with the func SDC's grade variable at 133 and the speed grade's limits, which differ from the
# specification's in the three periods alone.
[[mode]]
name = "func"
sdc = ["constraints/sfs_func.sdc"]
vars = { SFS_GRADE = "133" }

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
# of the period left to the chip. In func mode the scan pins keep half a core period, 3.75 ns at
# this grade (specification, Speed grades).
[[timing.port]]
name = "sync_in"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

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
# layout. The abstract serves both speed grades, and the timing models and SDCs are this grade's.
[[rebuilt]]
committed = "handoff/sfs.lef"
built = "build/sfs/handoff/sfs.lef"

[[rebuilt]]
committed = "handoff/grade_133/sfs_*.lib"
built = "build/sfs/handoff/grade_133/sfs_*.lib"

[[rebuilt]]
committed = "handoff/grade_133/sfs_*.sdc"
built = "build/sfs/handoff/grade_133/sfs_*.sdc"

# Goals of this grade, set from the first layout of the 7.5 ns synthesis (run record Release 1.4):
# 67.98 mW on the workload at 7.5 ns and typical, and 56,224 synthesized cells, with 5.2% room on
# power and 1.9% on cells. At grade 120 the same layout draws 61.20 mW against release 1.2's 64.0 mW.
[[goal]]
figure = "power_mw"
max = 71.5

[[goal]]
figure = "synth_cells"
max = 57300

# The workload runs clk_core at this grade's period.
[power]
workload = "test=workload,case=sustained +period_ns=7.5"
