# Deliberate test bug: a clock-path slew limit, which scripts/check_targets.tcl must refuse until a script
# measures it.
source flow/sdc/mbd_part.sdc
set_max_transition -clock_path 60 [all_clocks]
