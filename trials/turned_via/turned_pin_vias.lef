VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# EXITS ACROSS THE BANK EDGE
# The origin is the centre of a 24 nm bank pin, and the pin is the whole M4
# pad inside the bank, because the bank's M4 obstruction covers the rest.
# Outside, a 72 nm stub of M4 runs across the edge. The deck sets its size:
# 44 nm of M4 in x (M4.W.5), no height of 48 or 96 nm (M4.W.3), and 11 nm of
# M4 beside the cut (V4.M4.EN.1). The cut and the 24 by 46 nm M5 pad
# (V4.M5.AUX.2, M5.W.5) lie 24 nm or more outside the bank.
VIA TURNED_PIN_SOUTH
  LAYER M4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
    RECT -0.023 -0.084 0.023 -0.012 ;
  LAYER V4 ;
    RECT -0.012 -0.071 0.012 -0.047 ;
  LAYER M5 ;
    RECT -0.012 -0.082 0.012 -0.036 ;
END TURNED_PIN_SOUTH

VIA TURNED_PIN_NORTH
  LAYER M4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
    RECT -0.023 0.012 0.023 0.084 ;
  LAYER V4 ;
    RECT -0.012 0.047 0.012 0.071 ;
  LAYER M5 ;
    RECT -0.012 0.036 0.012 0.082 ;
END TURNED_PIN_NORTH

END LIBRARY
