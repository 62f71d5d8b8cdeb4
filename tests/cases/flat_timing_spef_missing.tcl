# Tile r1c2 is read without its parasitics, so its drivers carry none.
dict unset parasitics u_tile_r1c2
