# The flow bars DONT_USE_CELLS only in some stages, so the stages that repair
# timing without it get the list here.
set_dont_use $::env(DONT_USE_CELLS)
