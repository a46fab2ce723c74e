# Don't-use list for stock steps that repair timing before they load one

set_dont_use $::env(DONT_USE_CELLS)
