include = "signoff/mbd_part.limits.toml"
design = "designs/mbd_part.json"

[files]
synth = "build/mbd_part/synth/mbd_part.v"
odb = "build/mbd_part/final/mbd_part.odb"
gds = "build/mbd_part/final/mbd_part.gds"

# Power and IR drop in shift, on the layout of signoff/mbd_part.toml, with every macro at its shift
# figure. The partition's twelve bench runs leave no place for the shift run, so it comes in as an
# extra bench here.
[power]
mode = "shift"
workload = "+test=shift +seed=1"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.fakeram_256x128 = 0.2
macro_mw.fakeregfile_128x64 = 0.2

[[extra_bench]]
top = "mbd_part_tb"
files = ["model/mbd_model_pkg.sv", "tb/mbd_part_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=shift +seed=1"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/mbd_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mbd_part.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/mbd_part.sdc"]

# Port budgets as the top leaves them: of the 521 ps inside the top for the descriptor, 20 ps go to the
# top's port buffer and the short wire to the strip; the east ports meet a spine register every two
# strips. The test modes give 40% of the 5 ns tester cycle outside, except the functional ports in
# shift, which reach group B half a cycle after group A and get 1 ns.
[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
