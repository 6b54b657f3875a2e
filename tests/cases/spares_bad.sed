# One spare gate resized and one spare input taken off its tie net
s/^\(    - spare_grid_05_nand2 \)NAND2x1_ASAP7_75t_L/\1NAND2x2_ASAP7_75t_L/
/^    - spare_grid_05_low /s/( spare_grid_05_inv1 A ) //
