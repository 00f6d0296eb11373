include = "signoff/negombo_mev.common.toml"

# The main and the extra rules of the kit's deck on the final GDS: signoff run
# signoff/negombo_mev_extra.toml --only drc.
[decks]
extra_rules = true
