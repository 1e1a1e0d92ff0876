# ===========================================================================
# units.awk : cells by unit in a netlist written with module paths
# ===========================================================================

# A cell line is "master name (" with the name escaped, such as
# \u_corr_h11._123_ ; the unit is the part before the first dot
$1 ~ /^sg13g2_/ && $3 == "(" {
  name = $2
  sub(/^\\/, "", name)
  unit = index(name, ".") ? substr(name, 1, index(name, ".") - 1) : "top"
  cells[unit]++
  total++
}

END {
  for (unit in cells) {
    printf "%-22s %8d\n", unit, cells[unit] | "sort -k2 -rn"
  }
  close("sort -k2 -rn")
  printf "%-22s %8d\n", "total", total
}
