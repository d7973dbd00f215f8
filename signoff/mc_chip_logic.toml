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

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------
# Each reset port is asserted asynchronously and reaches the partitions'
# reset synchronisers only, ANDed with the power-on reset where a domain
# needs both (test chip specification, section 11.5). The synchronisers
# lie inside the partitions, which this check sees as models, so the
# scheme is other and the entries stand on their reasons.
[[crossing]]
scheme = "other"
from   = ["por_n"]
to     = ["u_ch*.por_n", "u_ecc*.por_n", "u_fe.por_n"]
reason = "power-on reset, synchronised inside every partition"

[[crossing]]
scheme = "other"
from   = ["rst_ctrl_n"]
to     = ["u_ch*.rst_ctrl_n", "u_ecc*.rst_ctrl_n", "u_fe.rst_ctrl_n"]
reason = "controller domain reset, synchronised to clk_ctrl"

[[crossing]]
scheme = "other"
from   = ["rst_host_n"]
to     = ["u_fe.rst_host_n"]
reason = "host domain reset, synchronised to clk_host"

[[crossing]]
scheme = "other"
from   = ["rst_div_n"]
to     = ["u_ch*.rst_div_n"]
reason = "divided clock domain reset, synchronised to clk_div"
