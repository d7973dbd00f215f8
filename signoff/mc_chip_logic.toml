# ------------------------------------------------------------------
# mc_chip_logic.toml: logic checks of the top level
# ------------------------------------------------------------------

include = "signoff/mc_chip.toml"

# Some checks read cell functions and pins from a typical library, which
# the partitions' slow models stand in for. Run only macros, equiv,
# structure, size and crossings from this file, because it times
# nothing right.
[[corner]]
name = "TT"
role = "typical"
