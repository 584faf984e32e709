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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from the core clock tree to the APB tree"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives both resets directly, in step with the capture clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.acknowledge", "u_cfg_cdc.request"]
reason = "request and acknowledge of the configuration handshake, each into a two-register synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "g_reset_pair[0].copy", "g_reset_pair[1].copy", "g_reset_pair[2].copy", "g_reset_pair[3].copy"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer; the copy for each pair of strips asserts with the pin and releases one edge after the synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
reason = "the synchronized core reset, taken into the APB domain through a synchronizer so that APB accesses to core registers end with pslverr during it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.request_write", "u_cfg_cdc.request_wdata", "u_cfg_cdc.request_address"]
reason = "held stable while the request is up, and taken in the core domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cdc_rdata"]
reason = "read data held in the core domain until the acknowledge, and taken in the APB domain only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_cfg_cdc.request_wdata[22]"]
to = ["scan_out"]
reason = "the last register of a top chain drives its scan_out port, which carries data only in shift mode"

[[macro]]
name = "mbd_part"
lef = "build/mbd_part/abstract/mbd_part.lef"
gds = "build/mbd_part/final/mbd_part.gds"
report = "build/signoff/mbd_part_shift/report.json"   # each partition counts with its own shift power
lib = { slow = "build/mbd_part/abstract/mbd_part_slow.lib", typical = "build/mbd_part/abstract/mbd_part_typical.lib", fast = "build/mbd_part/abstract/mbd_part_fast.lib" }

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
# The partition's shift run is a variant with --only power,ir, so its figure is not taken by itself:
# each partition counts with the 10.21 mW of that run (build/signoff/mbd_part_shift, run macro_power,
# with every macro at 0.2 mW).
macro_mw.mbd_part = 10.21
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
