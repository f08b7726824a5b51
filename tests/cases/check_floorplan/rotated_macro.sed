# Lane 4's SRAM in row N turned from FS to N
s/^\( *- g_lane\\\[4\\\]\.u_lane\.u_bank\.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + [A-Z]* ( [0-9-]* [0-9-]* )\) FS ;/\1 N ;/
