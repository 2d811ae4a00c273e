# ============================================================================
# lef_move_pin.awk
# A LEF with one pin's shapes moved along x
# ============================================================================

# Usage: awk -v pin=NAME -v shift=UNITS -f lef_move_pin.awk LEVEL.lef
# The shift is in the LEF's database units, as def_move_pin.awk takes it.
$1 == "DATABASE" && $2 == "MICRONS" { scale = $3 + 0 }
$1 == "PIN" { current = $2 }
$1 == "END" && $2 == current { current = "" }
current == pin && $1 == "RECT" && scale {
    $2 = sprintf("%.3f", $2 + shift / scale)
    $4 = sprintf("%.3f", $4 + shift / scale)
    $0 = "        " $0
    moved = 1
}
{ print }
END { if (!moved) exit 1 }
