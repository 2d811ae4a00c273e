# ============================================================================
# liberty_drop_pin.awk
# A Liberty view without the group of one pin
# ============================================================================

# Usage: awk -v pin=NAME -f liberty_drop_pin.awk VIEW.lib
index($0, "pin(\"" pin "\")") && !depth {
    depth = 1
    dropped = 1
    next
}
depth {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    next
}
{ print }
END { if (!dropped) exit 1 }
