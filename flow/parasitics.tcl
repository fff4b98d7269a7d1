# Wire values of the kit's platform, and the layers that signals may use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
