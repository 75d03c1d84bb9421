include = ["signoff/kclock_resampler.limits.toml", "signoff/kclock_resampler.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The run-time copy adds ANTENNAGATEAREA to the input pins, so that the flow protects the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

# PORTS
# The specification bounds the asynchronous inputs to the west pins' in-block share of a clk_core cycle.
[timing]
max_delay_ns = 6.5

# In func mode the last flop of each chain drives scan_out, so the port gets the west edge's budget.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.6]

# SRAM PINS
[[timing.macro_pin]]
name = ["u_history.u_ch*_bank*.u_macro/addr0", "u_history.u_ch*_bank*.u_macro/addr1", "u_history.u_ch*_bank*.u_macro/wmask0"]
reason = "the macro's Liberty limits these inputs to 0.04 ns, which no sky130hd cell meets at ss; the run-time view drops it, the SDC sets 0.5 ns, and a final driver sits within about 20 um of each pin"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"

# GATE PROBE
# The bench may not reach into the design, so a probe bound to the clock gate cells reports the idle and clk_qtr
# gates' edges to it. This bench counts for the mutants and coverage, not at a release.
[[extra_bench]]
top = "kclock_resampler_tb"
files = ["tb/kclock_resampler_tb.sv", "tb/clock_gate_probe.sv"]
plusargs = ["+test=idle_after_sweep", "+test=line_end", "+test=wake"]

# COVERAGE
[[coverage.exclude]]
module = "farrow_interpolator"
text = ["farrow_coefficient = "]
reason = "the coefficient table is a constant function read only at elaboration; all its rows are left out, and those for 4 and 5 taps and the default are never selected at TAPS = 6"

[[coverage.exclude]]
module = "farrow_interpolator"
text = ["positive_part = (value > 0) ? value : 0;", "negative_part = (value < 0) ? value : 0;", "if (power == 3)"]
reason = "inside constant functions that split the coefficients into signed digits at elaboration"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the slave answers every access with OKAY, unmapped addresses included, as the interface specification states"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[28]", "s_axi_rdata[29]"]
reason = "no register has a field in bits 29 and 28; the register map reads them as 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-aligned, and the interface specification ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field lies in bits 31 to 27"
