# ============================================================================
# def_move_pin.awk
# A DEF with one pin moved along x
# ============================================================================

# Usage: awk -v pin=NAME -v shift=UNITS -f def_move_pin.awk LEVEL.def
/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && $1 == "-" { current = $2 }
pins && current == pin && $1 == "+" && ($2 == "PLACED" || $2 == "FIXED") {
    $4 = $4 + shift
    $0 = "        " $0
    moved = 1
}
{ print }
END { if (!moved) exit 1 }
