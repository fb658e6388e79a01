# ECO stage, read after the grade's settings
# passes in which each new cell moves to the mean place of its drivers and loads
set eco_spread_passes 12
# setup margin of the repair of the new logic on global routes
set eco_setup_margin 20
# buffers that the repair of the new nets may not use: each buffer is an added cell, and within the
# 1,200 MHz grade's 90 ps slew these took 10 to 24 loads of a select net each, where BUFx6f and larger
# take 16 to 45 (the select nets' trees fell from 30 buffers to 21)
set eco_repair_dont_use {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_*}
# metal-only stage: the spare kinds that synthesis maps the cone onto; the strong kinds (INVx3, BUFx8 and
# the x2 copies of OA331 and OA332) are kept for the drive of long nets
set eco_spare_map_kinds {
  INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  NOR3x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R OA331x1_ASAP7_75t_R OA22x2_ASAP7_75t_R OA332x1_ASAP7_75t_R
  AND3x1_ASAP7_75t_R AND4x1_ASAP7_75t_R AND5x1_ASAP7_75t_R AO21x1_ASAP7_75t_R AO221x1_ASAP7_75t_R
  AO32x1_ASAP7_75t_R OR3x1_ASAP7_75t_R OA222x2_ASAP7_75t_R
}
# metal-only stage: a new cell takes a free spare within this Manhattan distance of its place, twice the
# spare reach of the plan, and a new net longer than the drive length gets a strong driver; each x1 kind
# with the strong copy that stands in for it
set eco_spare_reach 60.0
set eco_spare_drive_length 30.0
set eco_spare_strong_copies {
  INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx8_ASAP7_75t_R
  OA331x1_ASAP7_75t_R OA331x2_ASAP7_75t_R
  OA332x1_ASAP7_75t_R OA332x2_ASAP7_75t_R
}
# metal-only stage: the layers that the touched nets route on. A net that gains a load is routed again
# whole, so its old wires above M4 change too
set eco_metal_bottom_layer M2
set eco_metal_top_layer M4
