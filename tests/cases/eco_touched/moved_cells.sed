# Every cell named _1NNNNN_ (about a third of the logic) moves 5 nm along x
s/^\(    - _1[0-9]\{5\}_ [^ ]* + PLACED ( [0-9]*\)0 /\15 /
