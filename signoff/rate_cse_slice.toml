include = "signoff/cse_slice.limits.toml"
design = "designs/rate_cse_slice.json"
patience = 4

[files]
synth = "build/rate/cse_slice/cse_slice.v"
def = "build/rate/cse_slice/final.def"
gds = "build/rate/cse_slice/final.gds"

# UPDATED KIT
# The kit update's copies: Liberty with the banned cells marked dont_use, and
# extraction rules and technology LEF with the added capacitance.
[[corner]]
name = "slow_1p08V_125C"
lib = ["build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/kit/IHP_rcx_patterns.rules"

[platform]
lef = ["build/kit/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/cse_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cse_slice_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the top's memory, for the bench that tests the slice where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# PORT BUDGETS
# The slice's own budgets: the stream comes through the top's port strip and
# gets 60% of the period, every other port 50%, and every port 30% of the
# shift clock.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.615]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.846]
output_ns = [0.0, 3.846]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_2"
load_ff = 20

# LONG RUNS
[[extra_bench]]
top = "uvira_cse_long_tb"
files = ["build/rate/src/rtl/top/ahb_crossing.sv", "build/rate/src/rtl/top/ahb_slave.sv", "build/rate/src/rtl/top/classifier.sv", "build/rate/src/rtl/top/classifier_log.sv", "build/rate/src/rtl/top/dwell_sequencer.sv", "build/rate/src/rtl/top/record_emitter.sv", "build/rate/src/rtl/top/refiner.sv", "build/rate/src/rtl/top/refiner_frequency_detector.sv", "build/rate/src/rtl/top/refiner_lock_detector.sv", "build/rate/src/rtl/top/refiner_lookup.sv", "build/rate/src/rtl/top/refiner_loop_filter.sv", "build/rate/src/rtl/top/refiner_nco.sv", "build/rate/src/rtl/top/reset_pipeline.sv", "build/rate/src/rtl/top/table_arbiter.sv", "build/rate/src/rtl/top/top_regs.sv", "build/rate/src/rtl/top/uvira_cse.sv", "build/rate/src/model/carrier_gen_pkg.sv", "build/rate/src/model/cse_model_pkg.sv", "build/rate/src/model/refiner_model.sv", "build/rate/src/tb/uvira_tb_pkg.sv", "build/rate/src/tb/census_scoreboard_pkg.sv", "build/rate/src/tb/stream_driver.sv", "build/rate/src/tb/ahb_master.sv", "build/rate/src/tb/record_monitor.sv", "build/rate/src/tb/cse_harness.sv", "build/rate/src/tb/uvira_cse_long_tb.sv"]
plusargs = ["+test=absent_from_reset +seed=1", "+test=resets +seed=2", "+test=resets +seed=3", "+test=lanes_bank +seed=1", "+test=classify +seed=3"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset is synchronous and comes from the top's reset pipeline, which the top bypasses in test mode; the port keeps the slice's scan interface complete"

# FROZEN
# The functional ECO starts from the kit-update ECO'd layout: ports, pins, their
# order, the outline and the place of every start cell stay. Its new cells,
# named rate_eco_*, change no start cell's place; the start cells that it
# removes or moves are listed below by scripts/rate_frozen from the ECO's own
# list of changes, build/rate/LEVEL/changes.txt, since synthesis's names of
# the removed cells fit no wildcard.
[frozen]
start = "build/eco/cse_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# BEGIN CHANGED CELLS (written by scripts/rate_frozen)
except = [
    "_34267_",
    "_34283_",
    "_34471_",
    "_58422_",
    "_58476_",
    "_58477_",
    "_58478_",
    "_58479_",
    "_58480_",
    "_58481_",
    "_58482_",
    "_58483_",
    "rebuffer21256",
]
# END CHANGED CELLS
reason = "the cells of the old cones that nothing reads after the function change, removed by the ECO's sweep, and any start cell that its repair moved"

# GOALS
[[goal]]
figure = "die_area_um2"        # 958.08 x 1,995.84 um, as signed off
max = 1912200

# At most 1% of the kit-update ECO'd layout's 41,499 instances, fill aside,
# added, removed or resized, as make rate-budget counts them.
[[goal]]
figure = "cells_added"
max = 414

[[goal]]
figure = "cells_removed"
max = 414

[[goal]]
figure = "cells_resized"
max = 414

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 414
