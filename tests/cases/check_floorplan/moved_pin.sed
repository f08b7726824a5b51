# fe_sample[0] moved from the west edge to the north edge
/^ *- fe_sample\[0\] + NET/,/PLACED/s/PLACED ( [0-9-]* \([0-9-]*\) )/PLACED ( 400000 \1 )/
