# Words after the first *RES header, which no SPEF reader takes
0,/^\*RES$/s//*RES cut here/
