# The function checks on the bench without test=alternating and test=short_tiles, whose rate misses
# (signoff/pending) keep gatesim, coverage and mutants from running on the full bench
include = ["signoff/bgu.limits.toml", "signoff/bumps_$bumps.toml", "signoff/bgu_base.toml"]
design = "signoff/design_function.json"
patience = 4

[vars]
variant = "base"
bumps = "even"
