# ============================================================
# vt_mix.awk : threshold flavour mix of a mapped netlist
# ============================================================

$1 ~ /_ASAP7_75t_(R|L|SL)$/ {
    flavour = $1
    sub(/.*_ASAP7_75t_/, "", flavour)
    count[flavour]++
    total++
}

END {
    if (total == 0) {
        print "vt_mix: no standard cells found" > "/dev/stderr"
        exit 1
    }
    printf "%-6s %8s %7s\n", "Vt", "cells", "share"
    printf "%-6s %8d %6.1f%%\n", "RVT",  count["R"],  100 * count["R"]  / total
    printf "%-6s %8d %6.1f%%\n", "LVT",  count["L"],  100 * count["L"]  / total
    printf "%-6s %8d %6.1f%%\n", "SLVT", count["SL"], 100 * count["SL"] / total
    printf "%-6s %8d\n", "total", total
    if (100 * count["SL"] / total > limit) {
        printf "vt_mix: SLVT share above %d%%\n", limit > "/dev/stderr"
        exit 1
    }
}
