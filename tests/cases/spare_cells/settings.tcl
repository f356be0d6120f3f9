# Spare settings of the small case: the flow's mix and ties, a reach of 36 um
set spare_prefix spare
set spare_mix {
  reg   SDFHx1_ASAP7_75t_R  4
  ao22  AO22x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  2
  or2   OR2x2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx1_ASAP7_75t_L   2
  ao222 AO222x2_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  buf   BUFx4_ASAP7_75t_L   2
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
set spare_pitch {22.68 22.68}
set spare_reach 36.0
set spare_units {
  "register file" {^u_register_file\.}
  "lane"          {^gen_lane\[(\d+)\]\.}
}
