run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
mbd_part_first_place,mbd_part,place,-262,-297320,-11.8,1.049,,8875,ripple carries from the default adder map
mbd_part_prefix_adders,mbd_part,place,-145,-61138,-11.8,1.025,,9033,prefix carry map; ABC returned ripple chains
mbd_part_pin_access,mbd_part,floorplan,,,,,,,DRT-0073 on both rotated macro types
mbd_part_abc_delay,mbd_part,place,-146,-296,-11.8,0.998,,9390,delay-driven ABC script; three port paths through rst_n fail
