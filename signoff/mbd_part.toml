include = "signoff/mbd_part.limits.toml"
design = "designs/mbd_part.json"
# The proof of an equivalent mutant (a countdown in mbd_record whose bit 3 flips at every step) ran past
# its time-out on a loaded machine, so the tools get twice their time.
patience = 2

[files]
synth = "build/mbd_part/synth/mbd_part.v"
odb = "build/mbd_part/final/mbd_part.odb"
gds = "build/mbd_part/final/mbd_part.gds"

[power]
workload = "test=workload,seed=1"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# SCAN AND UNREAD INPUTS
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

[[allow]]
what = "unread_input"
names = [
  "desc_tdata[82]", "desc_tdata[83]", "desc_tdata[84]", "desc_tdata[85]", "desc_tdata[86]",
  "desc_tdata[87]", "desc_tdata[88]", "desc_tdata[89]", "desc_tdata[90]", "desc_tdata[91]",
  "desc_tdata[92]", "desc_tdata[93]", "desc_tdata[94]", "desc_tdata[95]", "desc_tdata[96]",
  "desc_tdata[97]", "desc_tdata[98]", "desc_tdata[99]", "desc_tdata[100]", "desc_tdata[101]",
  "desc_tdata[102]", "desc_tdata[103]", "desc_tdata[104]", "desc_tdata[105]", "desc_tdata[106]",
  "desc_tdata[107]", "desc_tdata[108]", "desc_tdata[109]", "desc_tdata[110]", "desc_tdata[111]",
  "desc_tdata[112]", "desc_tdata[113]", "desc_tdata[114]", "desc_tdata[115]", "desc_tdata[116]",
  "desc_tdata[117]", "desc_tdata[118]", "desc_tdata[119]", "desc_tdata[120]", "desc_tdata[121]",
  "desc_tdata[122]", "desc_tdata[123]", "desc_tdata[124]", "desc_tdata[125]", "desc_tdata[126]",
  "desc_tdata[127]",
  "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
  "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
  "tod[0]", "tod[1]", "tod[2]", "tod[3]", "tod[4]", "tod[5]", "tod[6]"
]
reason = "the descriptor's reserved bits and timestamp (time comes from tod), the configuration registers' unused top byte, and the time bits below the 128 ns bucket"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
# The kit's view without power groups (scripts/macro_power_libs.py): the macro's power is macro_mw alone.
lib = { slow = "build/macro_libs/fakeram_256x128.lib", typical = "build/macro_libs/fakeram_256x128.lib", fast = "build/macro_libs/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
# The kit's view without power groups (scripts/macro_power_libs.py): the macro's power is macro_mw alone.
lib = { slow = "build/macro_libs/fakeregfile_128x64.lib", typical = "build/macro_libs/fakeregfile_128x64.lib", fast = "build/macro_libs/fakeregfile_128x64.lib" }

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
