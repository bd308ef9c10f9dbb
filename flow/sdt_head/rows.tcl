# ROWS BESIDE THE SRAMS
# Rows stop at the SRAMs' halos (10 um at the sides, 20 um at the pin edge),
# where no cell is placed anyway. A rail that ran on under a TopMetal1 strap
# at a macro's edge took a via stack there that clashed with the macro grid's
# vias to the same strap, and the bare halos take the front-end fill.
cut_rows -halo_width_x 10.0 -halo_width_y 20.0
