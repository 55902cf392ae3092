# An M6 obstruction over the first reserved track (k = 2, y = 0.144 um) along the west half
/^    LAYER M6 DESIGNRULEWIDTH/a\      RECT 0.000 0.120 100.000 0.168 ;
