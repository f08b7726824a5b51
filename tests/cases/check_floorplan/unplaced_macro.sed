# Lane 1's SRAM left without a place
s/^\( *- g_lane\\\[1\\\]\.u_lane\.u_bank\.u_macro sky130_sram_2kbyte_1rw1r_32x512_8\) + [A-Z]* ( [0-9-]* [0-9-]* ) [A-Z]* ;/\1 + UNPLACED ;/
