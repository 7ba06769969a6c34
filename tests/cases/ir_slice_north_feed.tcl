# Only the top's vias over the north 10 um of the slice feed it, as if the M6 straps stopped there.
set slice_source_area {0 130 70 141}
