# drops the timing groups of pin scan_in[0] from a Liberty model, for
# make model-compare-bad
/^ *pin\(/ { in_pin = ($0 ~ /pin\("scan_in\[0\]"\)/) }
in_pin && /^ *timing\(\) *\{/ { skipping = 1; depth = 0 }
skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) skipping = 0
  next
}
{ print }
