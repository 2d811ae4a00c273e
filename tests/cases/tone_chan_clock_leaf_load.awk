# ============================================================================
# tone_chan_clock_leaf_load.awk
# Parasitics edit that loads one clock leaf with 0.5 pF
# ============================================================================

BEGIN {
    net = "clknet_leaf_87__00257_"
}

$2 == net && $1 ~ /^\*[0-9]+$/ {
    id = $1
}

$1 == "*D_NET" && id != "" && $2 == id {
    inside = 1
}

inside && $1 == "*CAP" {
    in_caps = 1
}

in_caps && $1 == "2" {
    $3 = 0.5
    changed = 1
    inside = 0
    in_caps = 0
}

{
    print
}

END {
    if (!changed) {
        print "no clock leaf " net " in the parasitics" > "/dev/stderr"
        exit 1
    }
}
