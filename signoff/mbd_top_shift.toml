include = ["signoff/mbd_top.limits.toml", "signoff/mbd_top.bumps.toml"]
design = "designs/mbd_top.json"

[files]
synth = "build/mbd_top/synth/mbd_top.v"
odb = "build/mbd_top/final/mbd_top.odb"
gds = "build/mbd_top/final/mbd_top.gds"

# SCAN AND UNREAD INPUTS
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-addressed, and a transfer is taken in its first cycle with psel high, whatever penable says (mbd_apb, DECODE)"

[[macro]]
name = "mbd_part"
lef = "build/mbd_part/abstract/mbd_part.lef"
gds = "build/mbd_part/final/mbd_part.gds"
report = "build/signoff/mbd_part_shift/report.json"   # each partition counts with its own shift power
lib = { slow = "build/mbd_part/abstract/mbd_part_slow.lib", typical = "build/mbd_part/abstract/mbd_part_typical.lib", fast = "build/mbd_part/abstract/mbd_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/mbd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mbd_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/mbd_top.sdc"]

# Budgets of the ports that the specification's limits leave open: the east-edge test and clock ports
# in functional mode, and every port in the test modes, where the tester's 200 MHz cycle applies.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Power and IR drop in shift, on the layout of signoff/mbd_top.toml
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
