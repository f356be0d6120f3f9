# Flow settings with signals allowed up to M8, which the check must refuse
source flow/settings.tcl
set signal_layers {M2 M8}
