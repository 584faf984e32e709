include = "signoff/mbd_top.limits.toml"
design = "designs/mbd_top.json"

[files]
synth = "build/mbd_top/synth/mbd_top.v"
odb = "build/mbd_top/final/mbd_top.odb"
gds = "build/mbd_top/final/mbd_top.gds"

[[macro]]
name = "mbd_part"
lef = "build/mbd_part/abstract/mbd_part.lef"
gds = "build/mbd_part/final/mbd_part.gds"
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
