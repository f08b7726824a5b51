# The first buf_2 of the layout goes back to the banned clkbuf_1
0,/ sky130_fd_sc_hd__buf_2 + /s// sky130_fd_sc_hd__clkbuf_1 + /
