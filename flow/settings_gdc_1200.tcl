# ----------------------------------------------------------------------------
# settings_gdc_1200.tcl    Layout settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Skew target at SS with margin to the specification's 41.7 ps (5% of 833 ps).
# The routed tree came out 5.2 ps over the target of 36 ps on the layout of
# the repaired sources (41.2 ps), so the target leaves that much and more.
set clock_max_skew     32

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

# Control-unit registers out of reach of the grid's groups take groups of
# their own this far inside the 20 um distance. On the layout of the
# repaired sources a control-unit register's distance grew by up to 4.4 um
# from the spares stage to the final layout (the input receiver's beat clock
# gate, which the tree builder moves), and two ended 0.87 and 1.98 um beyond
# it.
set spare_unit_margin   5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Repair closes every stage to 20 ps of setup slack rather than to zero. At
# zero, the first layout of the grade signed off at +11.4 ps, and the flow's
# timer and sign-off's have parted by up to 10 ps on this block.
set setup_margin       20
