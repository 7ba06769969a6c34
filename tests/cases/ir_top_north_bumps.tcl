# Only the bumps in the north band, as if the top were fed from the edge that carries its signal pins.
set bump_area {0 560 180 613}
