# drops the parasitics of the root net of the lane's clk_ln tree
BEGIN { net = "clknet_0_clk_ln" }
$1 ~ /^\*[0-9]+$/ && $2 == net && id == "" { id = $1 }
$1 == "*D_NET" && id != "" && $2 == id { skip = 1 }
!skip { print }
skip && $1 == "*END" { skip = 0 }
