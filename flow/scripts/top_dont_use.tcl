# The stock floorplan step repairs setup before any step has read the
# don't-use list, and its buffers then take the HB cells that the list bars.
set_dont_use $::env(DONT_USE_CELLS)
