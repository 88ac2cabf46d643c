# Gladstone-ICU sign-off configuration

include = "signoff/gladstone_icu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gladstone_icu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gladstone_icu_shift.sdc"]

# Own behavioural model: the kit's ORs every write into the stored word
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Bits the interface leaves unread
[[allow]]
what = "unread_input"
names = ["s_eq_tdata[40]", "s_eq_tdata[41]", "s_eq_tdata[42]", "s_eq_tdata[43]"]
reason = "bits [43:40] of the s_eq beat are read by neither beat kind: an error vector ignores [47:37] and a configuration packet reads only the opcode [47:44], the address [39:32] and the data or entry [15:0] (interface specification, Error and configuration stream)"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by placement; scan_out is tied low in the RTL"

# Clock gate activity, probed inside the design and so apart from the design's bench
[[extra_bench]]
top = "gladstone_icu_gating_tb"
files = ["tb/gladstone_icu_tb.sv", "tests/gating/gladstone_icu_gating_tb.sv"]
plusargs = ["+test=release", "+test=reset"]

# The depth run of the design's own bench, past the twelve runs that the design description may list
[[extra_bench]]
top = "gladstone_icu_tb"
files = ["tb/gladstone_icu_tb.sv"]
plusargs = ["+test=depth"]

[power]
workload = "test=workload"
