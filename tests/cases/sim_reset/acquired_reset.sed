# acquired loses its reset, so fe_acquired stays unknown until the first result
/if (!rst_n) begin/,/end else begin/{/acquired *<= 1'b0;/d}
