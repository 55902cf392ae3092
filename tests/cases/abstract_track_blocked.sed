# An M6 obstruction over reserved track k = 258 (y = 16.528 um) along the west half.
# The track is in the sample of every TRACK_STEP that divides 64, and away from
# the block's edge, where a chip net could step round it outside the block.
/^    LAYER M6 DESIGNRULEWIDTH/a\      RECT 0.000 16.504 100.000 16.552 ;
