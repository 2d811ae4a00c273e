# ============================================================================
# eco_new_master.awk
# A change stage report with one cell's new master swapped
# ============================================================================

# Usage: awk -v master=NAME -f eco_new_master.awk eco.rpt
$1 == "cell" && ($2 == "added" || $2 == "resized") && !swapped {
    $5 = master
    swapped = 1
}
{ print }
END { if (!swapped) exit 1 }
