source flow/load.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

write_db $::env(OUTPUT_DB)
