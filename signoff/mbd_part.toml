include = "signoff/mbd_part.limits.toml"
design = "designs/mbd_part.json"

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
