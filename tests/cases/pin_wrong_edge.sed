/^    - in_tvalid + NET in_tvalid/,/;$/s/+ \(PLACED\|FIXED\) ( [0-9]* [0-9]* ) [NSEW]* ;/+ PLACED ( 1000000 100 ) N ;/
