# ==============================================================================
# miter.ys : miter of the two copies as an AIGER model
# ==============================================================================

miter -equiv -flatten gold gate miter
hierarchy -top miter
delete t:$scopeinfo

# Both copies start from zeros, as the sign-off's mutant check does.
setundef -init -zero

# ------------------------------------------------------------------------------
# AIGER model
# ------------------------------------------------------------------------------

techmap
opt -fast
dfflegalize -cell $_DFF_P_ 01
aigmap
opt_clean
stat
write_aiger -zinit miter.aig
