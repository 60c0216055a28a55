# constraints that match nothing are errors here, not warnings
set sdc $::env(SDC)
tee -variable sdc_messages [list read_sdc $sdc]
foreach line [split $sdc_messages \n] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    error "constraints: $sdc: $line"
  }
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
