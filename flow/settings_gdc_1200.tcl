# ----------------------------------------------------------------------------
# settings_gdc_1200.tcl    Layout settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Skew target at SS with margin to the specification's 41.7 ps (5% of 833 ps)
set clock_max_skew     36

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The distance rule of the 1.06 GHz block, derived again for the 833 ps
# cycle: 30 um of M2 and one flop input load a spare with 6.2 fF. The x1
# gates give 92 to 99 ps of slew into that at SS, more than a tenth of the
# cycle (83 ps), and their x2 twins 51 to 58 ps, so the grade's groups hold
# the x2 gates and scan flops. The set and reset flop has no x2 twin. It
# gives 81 ps at 20 um, so a longer net from it takes the group's buffer.
set spare_cells {
  inv    INVx2_ASAP7_75t_R        1
  buf    BUFx2_ASAP7_75t_R        1
  nand2  NAND2x2_ASAP7_75t_R      2
  nor2   NOR2x2_ASAP7_75t_R       2
  ao21   AO21x2_ASAP7_75t_R       1
  oa21   OA21x2_ASAP7_75t_R       1
  xor2   XOR2x2_ASAP7_75t_R       1
  ao22   AO22x2_ASAP7_75t_R       1
  sdfh   SDFHx2_ASAP7_75t_R       1
  sdfl   SDFLx2_ASAP7_75t_R       1
  dffasr DFFASRHQNx1_ASAP7_75t_R  1
}

# Repair sized the free x2 spare flops down to x1, at placement or after
# the clock tree, so they are held.
set spare_flops_held    1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Repair closes every stage to 20 ps of setup slack rather than to zero. At
# zero, the first layout of the grade signed off at +11.4 ps, and the flow's
# timer and sign-off's have parted by up to 10 ps on this block.
set setup_margin       20
