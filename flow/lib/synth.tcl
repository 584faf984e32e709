yosys -import

set block  $::env(FLOW_BLOCK)
set top    $::env(FLOW_TOP)
set out    $::env(FLOW_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# SS LIBERTY, LVT FIRST
set libs {}
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib]

# Scan flops are swapped in later, so no register may map to DFFHQx4, which has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }

# CELLS AND MACROS AS BLACK BOXES
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# RTL
set files [split [string trim [read [open $::env(FLOW_FILES)]]] "\n"]
# Hardened blocks stay black boxes, timed later by their own views. The netlist readers take no
# parameters on an instance, so the defaults that the frontend writes on them are dropped.
set hardened {}
set hardened_parameters {}
source flow/$block/setup.tcl
set blackbox_args {}
foreach module $hardened { lappend blackbox_args --blackboxed-module $module }
read_slang --top $top --ignore-assertions {*}$blackbox_args {*}$files
setattr -unset init
foreach module $hardened {
  foreach parameter $hardened_parameters {
    setparam -unset $parameter t:$module
  }
}
hierarchy -check -top $top

# GENERIC SYNTHESIS
# The coarse steps of synth are written out to run memory with -nowiden. Widened, the per-port
# array u_record.state maps to two words of four bits (state[1][3] for the RTL's state[3][1]), and
# the sign-off comparison with the RTL pairs registers by name.
procs
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean
opt -purge
# Adders and comparators get a prefix carry network: the default ripple carry of a 57-bit increment
# alone is longer than the clock.
synth -top $top -run fine:check -noabc -extra-map flow/lib/lcu_prefix.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# REGISTERS AND GATES
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
# ABC's delays have no wires. Given the whole period it trades the prefix adders back for ripple
# carries, so its target keeps back what placement, buffering, setup and uncertainty take.
# The script goes inline (+cmd;cmd), where yosys fills in {D}; a sourced file keeps it literal.
set script "+[join [split [string trim [read [open $::env(FLOW_ABC_SCRIPT)]]] "\n"] {;}]"
abc -D $::env(FLOW_ABC_DELAY_PS) -script $script {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS AND NETLIST
tee -o $out/check.txt check -assert -mapped
tee -o $out/stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $out/$block.v
