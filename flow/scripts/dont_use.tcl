# The floorplan and the repair after placement run timing repair before any stage of the stock flow sets the
# don't-use list, and picked the weak *xp* cells that the list bars.
set_dont_use $::env(DONT_USE_CELLS)
