# The floorplan stage resizes cells for setup, and set_dont_use holds only for the session
# that sets it
set_dont_use $::env(DONT_USE_CELLS)
