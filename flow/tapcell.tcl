# ============================================================================
# tapcell.tcl                  Rows cut around the macros and their halos
# ============================================================================

# The kit has no tap or endcap cells. Cutting the rows 10 um around each macro
# keeps every cell out of the halos.
cut_rows -halo_width_x 10 -halo_width_y 10
