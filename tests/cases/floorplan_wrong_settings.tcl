# Wrong flow settings for the floorplan check (must fail): utilization 0.60 and signal layers up to M8
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set settings(utilization) 0.60
set settings(signal_layers) {M1 M8}
