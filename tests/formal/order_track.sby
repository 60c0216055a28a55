[options]
mode prove

[engines]
abc pdr

[script]
read -formal pob_order_track.sv
read -formal pob_order_track_mutant.sv
prep
miter -equiv -flatten -make_assert pob_order_track pob_order_track_mutant miter
hierarchy -top miter
zinit -all

[files]
pob_order_track.sv
pob_order_track_mutant.sv
