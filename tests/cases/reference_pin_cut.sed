# the first -reference_pin of a written SDC, cut off after the pin's name
0,/-reference_pin/s/\(-reference_pin \[get_pins {[^}]*\)}.*/\1/
