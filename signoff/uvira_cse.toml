include = "signoff/uvira_cse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/uvira_cse/uvira_cse.v"
def = "build/flow/uvira_cse/final.def"
gds = "build/flow/uvira_cse/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/uvira_cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/uvira_cse_shift.sdc"]

# MEMORIES AND PARTITION
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "cse_slice"
lef = "build/flow/cse_slice/cse_slice.lef"
gds = "build/flow/cse_slice/final.gds"
lib = { slow = "build/flow/cse_slice/cse_slice.slow.lib", fast = "build/flow/cse_slice/cse_slice.fast.lib", typical = "build/flow/cse_slice/cse_slice.typ.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["hresetn", "rst_n"]
reason = "asynchronous reset ports, each released through its own domain's synchronizer"

# PORT BUDGETS
# The scan ports stand behind the slices' own in functional mode, and the
# clocks and resets get the same drivers and loads as the data ports.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.308]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.538]
output_ns = [0.0, 1.538]
driver = "sg13g2_buf_2"
load_ff = 20

# LONG RUNS
[[extra_bench]]
top = "uvira_cse_long_tb"
files = ["model/carrier_gen_pkg.sv", "model/cse_model_pkg.sv", "model/refiner_model.sv", "tb/uvira_tb_pkg.sv", "tb/census_scoreboard_pkg.sv", "tb/stream_driver.sv", "tb/ahb_master.sv", "tb/record_monitor.sv", "tb/cse_harness.sv", "tb/uvira_cse_long_tb.sv"]
plusargs = ["+test=absent_from_reset +seed=1", "+test=resets +seed=2", "+test=resets +seed=3", "+test=lanes_bank +seed=1", "+test=classify +seed=3"]
