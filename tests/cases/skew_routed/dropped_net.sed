# The first net of the name map (*3, the clk_fabric port's net) loses its wires
/^\*D_NET \*3 /,/^\*END$/d
