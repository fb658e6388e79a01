# rows stop a halo short of every macro; taps every 25 um keep each cell well within 30 um of one
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y
