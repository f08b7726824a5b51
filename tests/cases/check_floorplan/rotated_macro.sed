# Lane 5's SRAM in row M turned to FS
s/^\( *- g_lane\\\[5\\\]\.u_lane\.u_bank\.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + [A-Z]* ( [0-9-]* [0-9-]* )\) N ;/\1 FS ;/
