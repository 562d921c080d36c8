# The stock flow bars DONT_USE_CELLS only in some stages, so repair in the
# others would still pick the fractional drives and the cells without a scan
# twin. Each stage that repairs sources this first.
set_dont_use $::env(DONT_USE_CELLS)
