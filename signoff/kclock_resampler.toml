include = "signoff/kclock_resampler.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["sweep_trig"]
stages = 2
reason = "sweep trigger from the laser, asynchronous; two stages from the MTBF calculation in the specification"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_aresetn"]
modes = ["func"]
reason = "both resets pass a two-flop synchronizer in their own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"

# COVERAGE
[[coverage.exclude]]
module = "farrow_interpolator"
text = ["farrow_coefficient = "]
reason = "the coefficient table is a constant function read only at elaboration; all its rows are left out, and those for 4 and 5 taps and the default are never selected at TAPS = 6"

[[coverage.exclude]]
module = "farrow_interpolator"
text = ["positive_part = (value > 0) ? value : 0;", "negative_part = (value < 0) ? value : 0;", "if (power == 3)"]
reason = "inside constant functions that split the coefficients into signed digits at elaboration"
