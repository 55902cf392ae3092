# An M4 obstruction over the north-east corner, where the keep-out lies for either outline
/^    LAYER M4 ;/a\      RECT 150.000 180.000 230.000 240.000 ;
